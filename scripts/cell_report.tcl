# SLVT share of the standard cells on a database (CELL_DB), against the specification's
# 32%, with the cell count by threshold flavour. Exits non-zero on a miss.
#
# Filler cells are left out: they only fill the gaps of a routed database, and counting
# them would lower the share. Taps count, like every other placed cell.

read_db $::env(CELL_DB)
set block [ord::get_db_block]
set limit 32.0

set counts [dict create L 0 R 0 SL 0]
set other {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match FILLER* $name]} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        lappend other $name
        continue
    }
    dict incr counts $flavour
}
if {[llength $other]} {
    puts "FAIL cells of no known flavour: [lsort -unique $other]"
    exit 1
}
set total [tcl::mathfunc::round [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]]
if {$total == 0} {
    puts "FAIL no standard cells in $::env(CELL_DB)"
    exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "standard cells %d: LVT %d, RVT %d, SLVT %d" $total \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
set result [expr {$share <= $limit ? "met" : "MISSED"}]
puts [format "SLVT share %.1f%% against at most %.0f%%: %s" $share $limit $result]
if {$result ne "met"} {
    exit 1
}
