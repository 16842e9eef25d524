# Parasitics of a placed level, estimated from where its cells stand, to try flat timing before
# the levels are routed
source flow/load.tcl
read_db $::env(PLACED_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(PLACED_SPEF)
