source flow/checks.tcl
source flow/load.tcl
read_db $::env(RESULTS)/2_1_floorplan.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails and M5 and M6 straps feed the top's own rows in the strips and channels, under an M8 and
# M9 mesh over the whole die. M7 straps every 12.5 um join the M6 straps, and the partitions' M6
# pins, to the mesh, since a direct stack from M9 leaves M7 pads wider than M7 may be (M7.W.2).
# M8 and M9 carry no signals, so the mesh takes two thirds of each: straps of 2 um, the widest
# that the kit allows, a VSS and VDD pair every 6.25 um. At 12.5 um the top alone dropped about
# 3.2% under eight partitions of 40 mW, each fed at its M7 crossings, and at 6.25 um about 1.8%.
# The vias take the cut pitches that the kit's spacing rules need.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.6 -pitch 12.5 -offset 5
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.25 -offset 5
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.25 -offset 5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions, fed on their M6 supply pins from the M7 straps that cross them
define_pdn_grid -name partition -voltage_domains CORE -macro -cells dpoa_stream -halo {1 1 1 1}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}

# The M8 straps feed no cell directly, so the trim step would drop them and leave the mesh to M9
# alone; we keep them as the mesh's second layer.
pdngen -skip_trim
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS)/2_2_pdn.odb
