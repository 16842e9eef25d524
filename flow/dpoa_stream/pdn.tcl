source flow/checks.tcl
source flow/load.tcl
read_db $::env(RESULTS)/2_1_floorplan.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M6 straps are the partition's supply pins. M5 straps every 2.7 um put at least two pairs into
# each of the register files' pin channels, whose rows are 6 um long between the halos. At 5.4 um
# one channel kept a single pair at its east end, and inverters at its west end dropped 1.03% on
# VDD. At an offset of 0.3 um the VSS strap of the west pair in the channel between banks 0 and 1
# stood too close to bank 0's halo and was left out, so the VSS rails at that end were fed from
# 2.7 um away. At 0.45 um that channel holds three whole pairs.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.45
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# register files
# Each register file draws its current through its M4 supply pins, so M5 straps cross it five
# times as densely as the core's, each joined to the M4 pins below and the M6 straps above.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {1 1 1 1}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS)/2_2_pdn.odb
