source flow/checks.tcl
source flow/load.tcl
read_db $::env(RESULTS)/2_2_pdn.odb

# scan flops
# Each DFFHQN becomes the SDFH of its size and threshold under the same name. The two differ in
# pins, so the instance is made anew and its nets, supplies included, and its unit's region are
# joined again. SE and SI stay open until the chains are stitched.
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> size flavour]} continue
    set name [$inst getName]
    if {$::env(SCAN_EXCLUDE) ne "" && [string match $::env(SCAN_EXCLUDE) $name]} continue
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    foreach {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    incr swapped
}
puts "swapped $swapped flip-flops for scan flip-flops"

global_connect
check_supplies

write_db $::env(RESULTS)/2_3_scan_swap.odb
