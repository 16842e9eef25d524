# Synthesis at the slow corner: gatesyn tools/synth.tcl
# Settings come from the environment that tools.mk exports.

set_thread_count $::env(THREADS)

# libraries
# The first library sets the time unit, so the kit's cells (ps, fF) come first and the macros'
# views (the register file's is in ns and pF) last.
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

# cells
# DFFHQx4 has no scan twin; the layout swaps every DFFHQN for an SDFH after the floorplan.
set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# registers
# Registers keep their names, values and polarity, so that sign-off's register-by-register
# comparison with the RTL and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set_reset_inputs $::env(RESET_PORT)
# Hardened partitions stand in the top as boxes, timed by their own views
set boxes {}
foreach module $::env(BLACKBOXES) {
    lappend boxes -blackbox $module
}
# Kept modules are still written as one flat module, but their cells carry the instance path
# (u_demux._123_), by which the floorplan finds each unit.
set kept {}
if {[info exists ::env(SYNTH_KEEP_MODULES)]} {
    set kept $::env(SYNTH_KEEP_MODULES)
}
if {[llength $kept]} {
    set_keep_hierarchy {*}$kept
}
read_rtl -top $::env(DESIGN) {*}$boxes {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize -stages $::env(STAGES)

report_results > $::env(REPORTS)/synth_results.txt
report_cell_usage > $::env(REPORTS)/synth_cells.txt
report_checks -path_count 20 > $::env(REPORTS)/synth_paths.txt
if {[llength $kept]} {
    write_netlist -flat -paths $::env(NETLIST)
} else {
    write_netlist $::env(NETLIST)
}
