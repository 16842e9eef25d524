source flow/checks.tcl
source flow/reports.tcl
source flow/load_corners.tcl
source flow/regions.tcl
source flow/clock_routes.tcl
read_db $::env(RESULTS)/3_3_place.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform prices clock wires at 51 ohm/um, but the tree is routed on M5, which has 19.
set_wire_rc -clock -layer M5

# tree
# The partitions' timing views carry their own insertion delay, and the tree builder feeds their
# clk pins that much ahead of the top's registers, so that registers on both sides of every
# boundary see the same arrival.
# The tree builder places its buffers poorly around the units' regions (a skew of 152 ps against
# 7 ps without them), so the regions are lifted while it runs. The buffers that serve one unit
# alone then join its region.
set regions [lift_unit_regions]
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW) -root_buf $::env(CTS_ROOT_BUFFER)
restore_unit_regions $regions
join_unit_regions
detailed_placement

# port budgets against the built tree
# The budgets count from the register nearest the mean clock arrival, which at_mean_arrival picks as
# the constraints are read, so the wires are estimated first. Without them it took a register that
# clocks last at FF once they are in, and hold repair padded the scan outputs against it.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
report_register_latency $::env(REPORTS)/4_1_cts_latency_tree.txt
report_clock_latency -include_internal_latency -digits 1 > $::env(REPORTS)/4_1_cts_latency_inside.txt

# timing repair
# The router inputs get their hold padding only on extracted wires. Placement estimates read
# their capture registers about 10 ps later than extraction does, and padding them here left some
# 21 ps more than need and margin to the end.
# Hold is repaired with the scan enable free, so that the shift paths between scan flops get
# their padding too, and setup with it held, since at this period the scan enable's paths would be
# timed as if shift ran at speed. Its setup paths are set false while hold is repaired, because
# hold repair also mends setup where it took slack. The hold buffers that the platform bars are
# the right cells for hold. The tree's nets are kept from repair, and its cells are held where the
# tree builder put them (TREE_CELLS_HELD).
set tree_nets [built_clock_nets]
set_dont_touch $tree_nets
set tree_cells {}
if {$::env(TREE_CELLS_HELD)} {
    set tree_cells [hold_tree_cells]
}
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
unset_dont_use $::env(HOLD_CELLS)
set_false_path -hold -from [get_ports $::env(HOLD_EXTRACTED_INPUTS)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
unset_path_exceptions -hold -from [get_ports $::env(HOLD_EXTRACTED_INPUTS)]
unset_path_exceptions -setup -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
unset_dont_touch $tree_nets
free_tree_cells $tree_cells
join_unit_regions
detailed_placement
check_placement -verbose
check_supplies

# reports
estimate_parasitics -placement
report_stage 4_1_cts
report_register_latency $::env(REPORTS)/4_1_cts_latency.txt
# The tree's nets as this stage leaves them, which the global route stage compares with its own
if {$::env(CLOCK_ROUTE_REPORT)} {
    clock_route_record cts
    clock_route_write $::env(REPORTS)/4_1_cts_clock_nets.tsv
}

write_db $::env(RESULTS)/4_1_cts.odb
