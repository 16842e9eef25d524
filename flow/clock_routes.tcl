# The clock network at each step of a stage: for every net of the built tree its driver, where
# that stands, the latest rising arrival at SS at the driver's input and output and at its latest
# load, and the net's length by layer, so that a clock that moves between the clock tree stage and
# global route is traced to the nets and cells that moved it. clock_route_record TAG takes one
# step, clock_route_write FILE writes every step taken as a table, and clock_route_compare writes
# the register clock spread of the stages side by side with the nets whose delay grew most.

set ::clock_route_steps {}

# latest rising arrival at a pin, SS
proc clock_route_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow $pin }
    if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
        return ""
    }
    return $late
}

# Clock nets of the built tree with their driver and loads, from the clk port down
proc clock_route_nets {} {
    set block [ord::get_db_block]
    set nets {}
    set queue [list [[$block findBTerm clk] getNet]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                continue
            }
            lappend loads $iterm
            if {[[$inst getMaster] isBlock]} continue
            if {![regexp {^(BUF|CKBUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            }
        }
        lappend nets [list $net $driver $loads]
    }
    return $nets
}

# Length of a net's global routes by layer, from its guides (um), or its half perimeter where it
# has none
proc clock_route_length {net} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set lengths [dict create]
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set layer [[$guide getLayer] getName]
        set span [expr {max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
        dict incr lengths $layer [expr {round(double($span) / $dbu)}]
    }
    if {![dict size $lengths]} {
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        dict set lengths hpwl [expr {round($hpwl)}]
    }
    return $lengths
}

proc clock_route_record {tag} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set rows {}
    foreach item [clock_route_nets] {
        lassign $item net driver loads
        set name [string map {\\ ""} [$net getName]]
        if {$driver ne ""} {
            set driver_pin [sta::db_to_sta_pin $driver]
            set driver_name [string map {\\ ""} [get_full_name $driver_pin]]
            set driver_master [[$driver getInst] getMaster]
            set driver_cell [$driver_master getName]
            set box [[$driver getInst] getBBox]
            set place [format "%.1f,%.1f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
            set driver_arrival [clock_route_arrival $driver_pin]
            # the driver's input, for its cell delay
            set input_arrival ""
            foreach iterm [[$driver getInst] getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                    set input_arrival [clock_route_arrival [sta::db_to_sta_pin $iterm]]
                }
            }
        } else {
            set driver_name clk
            set driver_cell port
            set place port
            set driver_arrival 0
            set input_arrival 0
        }
        set latest ""
        set latest_pin ""
        foreach iterm $loads {
            set arrival [clock_route_arrival [sta::db_to_sta_pin $iterm]]
            if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
                set latest $arrival
                set latest_pin [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
            }
        }
        set lengths [clock_route_length $net]
        lappend rows [list $name $driver_name $driver_cell $place [llength $loads] $input_arrival \
            $driver_arrival $latest $latest_pin $lengths]
    }
    lappend ::clock_route_steps $tag $rows
    return [llength $rows]
}

proc clock_route_write {file} {
    if {![llength $::clock_route_steps]} {
        error "no step of the clock network was recorded"
    }
    set out [open $file w]
    puts $out [join {step net driver cell place loads input_ss output_ss latest_load_ss latest_load length_by_layer_um} \t]
    foreach {tag rows} $::clock_route_steps {
        foreach row $rows {
            lassign $row name driver cell place loads input output latest pin lengths
            set text [join [lmap {layer length} $lengths { expr {"$layer:$length"} }] " "]
            puts $out [join [list $tag $name $driver $cell $place $loads $input $output $latest $pin $text] \t]
        }
    }
    close $out
}

# Delay of a recorded net at SS: its driver's cell delay and the wire to its latest load
proc clock_route_delay {input output latest} {
    if {$input eq "" || $output eq "" || $latest eq ""} {
        return ""
    }
    expr {$latest - $input}
}

# Rows of a table that clock_route_write wrote, by step and net
proc clock_route_read {file} {
    set rows [dict create]
    set in [open $file]
    gets $in header
    if {[lindex [split $header \t] 0] ne "step"} {
        error "$file is no table of the clock network"
    }
    while {[gets $in line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != 11} {
            error "unparsed line in $file: $line"
        }
        dict set rows [lindex $fields 0] [lindex $fields 1] $fields
    }
    close $in
    return $rows
}

# The first slow and fast register lines of a latency report
proc clock_route_spread {file} {
    set lines {}
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {[regexp {^(slow|fast)\s+registers\s} $line]} {
            lappend lines $line
        }
    }
    close $in
    if {[llength $lines] != 2} {
        error "no register latency lines in $file"
    }
    return $lines
}

# Register clock spread of the clock tree stage and of this stage's steps side by side, tree
# cells that this stage moved, and the clock nets whose delay at SS grew most from the clock
# tree stage's table (before_file, step before_step) to this stage's last step
proc clock_route_compare {file stages before_file before_step count} {
    set out [open $file w]
    puts $out "Register clock latency at each stage (ps; spread is the furthest register from the mean)"
    foreach {stage latency} $stages {
        foreach line [clock_route_spread $latency] {
            puts $out [format "%-28s %s" $stage $line]
        }
    }
    set before [dict get [clock_route_read $before_file] $before_step]
    set after [lindex $::clock_route_steps end]
    set after_step [lindex $::clock_route_steps end-1]
    set rows {}
    set moved {}
    foreach row $after {
        lassign $row name driver cell place loads input output latest pin lengths
        set length_now [join [lmap {layer length} $lengths { expr {$length ? "$layer:$length" : [continue]} }] " "]
        if {![dict exists $before $name]} {
            set now [clock_route_delay $input $output $latest]
            lappend rows [list 1e9 $name $driver $cell new $place $loads "" \
                [expr {$now eq "" ? "" : [format %.1f $now]}] new $length_now]
            continue
        }
        lassign [dict get $before $name] - - - - place_then - input_then output_then latest_then - lengths_then
        set then [clock_route_delay $input_then $output_then $latest_then]
        set now [clock_route_delay $input $output $latest]
        set growth [expr {$then ne "" && $now ne "" ? $now - $then : 0}]
        if {$place ne $place_then} {
            lassign [split $place ,] x1 y1
            lassign [split $place_then ,] x0 y0
            if {$x0 ne "port"} {
                lappend moved [list [expr {abs($x1 - $x0) + abs($y1 - $y0)}] $driver $place_then $place]
            }
        }
        lappend rows [list $growth $name $driver $cell $place_then $place $loads \
            [expr {$then eq "" ? "" : [format %.1f $then]}] [expr {$now eq "" ? "" : [format %.1f $now]}] \
            $lengths_then $length_now]
    }
    set moved [lsort -real -decreasing -index 0 $moved]
    set far [lmap item $moved { expr {[lindex $item 0] > 2.0 ? $item : [continue]} }]
    puts $out ""
    puts $out "Cells of the clock tree that moved over 2 um since the clock tree stage: [llength $far]"
    foreach item [lrange $far 0 [expr {$count - 1}]] {
        lassign $item distance driver from to
        puts $out [format "  %-40s %6.1f um from %s to %s" $driver $distance $from $to]
    }
    puts $out ""
    puts $out "Clock nets by growth of their delay at SS (driver's input to latest load, ps) from $before_step to $after_step, $count largest"
    puts $out [join {growth net driver cell place_then place_now loads delay_then delay_now length_then_um length_now_um} \t]
    foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 [expr {$count - 1}]] {
        set growth [lindex $row 0]
        puts $out [join [concat [list [expr {$growth == 1e9 ? "new" : [format %.1f $growth]}]] [lrange $row 1 end]] \t]
    }
    close $out
}
