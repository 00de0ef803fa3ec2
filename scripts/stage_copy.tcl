# Copy of an earlier stage's database for sign-off checks (signoff run ... -D stage=NAME),
# with the net names that the final stage gives

source flow/net_names.tcl
read_db $::env(STAGE_DB)
puts "[rename_clashing_nets [ord::get_db_block]] nets renamed"
write_db $::env(COPY_DB)
