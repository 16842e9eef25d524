# Per-instance power and connectivity of a sign-off run, for scripts/power_table.py
set run $::env(POWER_RUN)
set work $::env(POWER_WORK)

foreach name {layout/final.odb parasitics/TT.spef activity/activity.tcl power/ports.sdc} {
    if {![file exists $run/$name]} {
        puts "FAIL: $run/$name is missing"
        exit 1
    }
}

# kit Liberty at TT, every Vt, and the run's own macro views
set kit_libs [lsort [glob -nocomplain $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{RVT,LVT,SLVT}_TT_nldm_*.lib*]]
if {[llength $kit_libs] != 15} {
    puts "FAIL: expected 15 TT Liberty files of the kit, found [llength $kit_libs]"
    exit 1
}
foreach lib [concat $kit_libs [lsort [glob -nocomplain $run/power/macro*.lib]]] {
    read_liberty $lib
}
read_db $run/layout/final.odb

proc plain {object} {
    string map {\\ {}} [get_full_name $object]
}

# cells
set leaves [sta::network_leaf_instances]
set registers {}
set cells [open $work/cells.tsv w]
foreach inst $leaves {
    set cell [get_property $inst ref_name]
    set lib_cell [$inst liberty_cell]
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
        set kind macro
    } elseif {$lib_cell eq "NULL"} {
        set kind physical
    } elseif {[llength [get_pins -quiet -of_objects $inst -filter "is_register_clock==1"]]} {
        set kind register
        lappend registers $inst
    } elseif {[llength [get_pins -quiet -of_objects $inst -filter "is_clock==1&&direction==input"]]} {
        set kind clock_gate
    } elseif {[$lib_cell is_buffer]} {
        set kind buffer
    } elseif {[$lib_cell is_inverter]} {
        set kind inverter
    } else {
        set kind logic
    }
    puts $cells [join [list [plain $inst] $cell $kind] \t]
}
close $cells

# connectivity, one block a net
set nets [open $work/nets.tsv w]
foreach net [get_nets *] {
    puts $nets "N\t[plain $net]"
    foreach pin [get_pins -quiet -of_objects $net] {
        set flag -
        if {[get_property $pin is_register_clock]} {
            set flag register_clock
        } elseif {[get_property $pin is_clock]} {
            set flag clock
        }
        puts $nets [join [list P [plain [$pin instance]] [get_property $pin lib_pin_name] [get_property $pin direction] $flag] \t]
    }
}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        puts $nets [join [list T [string map {\\ {}} [$bterm getName]] [string tolower [$bterm getIoType]] [string map {\\ {}} [$net getName]]] \t]
    }
}
close $nets

# the run's parasitics, loads and activity
read_spef $run/parasitics/TT.spef
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
# The activity file keeps its figures in an array of the ::so namespace and applies them itself.
namespace eval ::so {}
source $run/activity/activity.tcl

set scene [sta::cmd_scene]
set power [open $work/power.tsv w]
foreach inst $leaves {
    if {[$inst liberty_cell] eq "NULL"} continue
    puts $power [join [list [plain $inst] {*}[sta::instance_power $inst $scene]] \t]
}
close $power

# Clock pin share of each register. Each register is computed again with its clock pin at half
# its density (duty kept, so state-dependent leakage is unchanged), and twice the difference is the
# clock pin's own internal power, which is linear in that density. Zeroing the pin is not used
# because the timer weighs the output's internal energy by the activity of its related pin (CLK),
# so a zero would drop the output's share along with the clock pin's.
set clock_share [open $work/clock_pins.tsv w]
set full {}
foreach inst $registers {
    set clock_pin [get_pins -of_objects $inst -filter "is_register_clock==1"]
    lassign [get_property $clock_pin activity] density duty
    lappend full [list $inst $clock_pin $density $duty [lindex [sta::instance_power $inst $scene] 0]]
}
foreach entry $full {
    lassign $entry inst clock_pin density duty
    sta::set_power_pin_activity $clock_pin [expr {$density / 2.0}] $duty
}
foreach entry $full {
    lassign $entry inst clock_pin density duty internal
    set half [lindex [sta::instance_power $inst $scene] 0]
    puts $clock_share [join [list [plain $inst] [plain $clock_pin] $density [expr {2.0 * ($internal - $half)}]] \t]
}
close $clock_share

puts "POWER TABLE INPUTS [llength $leaves] instances, [llength $registers] registers"
exit 0
