# A database whose cells are three quarters SLVT, on which scripts/cell_report.tcl must
# fail. Written to build/tests/cell_report_bad.odb by tests/check_scripts.sh.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip bad]
foreach {name master} {a INVx1_ASAP7_75t_SL b INVx1_ASAP7_75t_SL c INVx1_ASAP7_75t_SL d INVx1_ASAP7_75t_L} {
    odb::dbInst_create $block [$db findMaster $master] $name
}
write_db $::env(BAD_DB)
