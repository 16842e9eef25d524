# Port budgets of a level, read from its constraints into a table: tclsh sdc_budgets.tcl SDC TABLE
# Each row gives a port pattern, its direction, its latest and earliest delay outside (ps), and the
# clock's period and setup and hold uncertainty. The constraints run in an interpreter of their own
# in which only the commands that set these figures do anything.
lassign $argv sdc table

interp create reader
reader eval {rename source {}}
reader eval {proc unknown {args} {return ""}}
reader eval {proc get_ports {args} {return [lindex $args end]}}
reader eval {proc get_clocks {args} {return [lindex $args end]}}

set rows {}
set clock {period "" setup "" hold ""}

proc delay {direction args} {
    set value ""
    set kind ""
    set ports ""
    foreach arg $args {
        if {$arg in {-max -min}} {
            set kind $arg
        } elseif {$kind ne "" && $value eq ""} {
            set value $arg
        } elseif {$value ne ""} {
            set ports $arg
        }
    }
    if {$kind eq "" || $value eq "" || $ports eq ""} {
        error "cannot read set_${direction}put_delay $args"
    }
    foreach port $ports {
        dict set ::rows [list $port $direction] [string range $kind 1 end] $value
    }
}
proc clock_period {args} {
    set at [lsearch $args -period]
    dict set ::clock period [lindex $args $at+1]
}
proc clock_uncertainty {args} {
    foreach side {setup hold} {
        set at [lsearch $args -$side]
        if {$at >= 0} {
            dict set ::clock $side [lindex $args $at+1]
        }
    }
}
interp alias reader set_input_delay {} delay in
interp alias reader set_output_delay {} delay out
interp alias reader create_clock {} clock_period
interp alias reader set_clock_uncertainty {} clock_uncertainty

set file [open $sdc]
reader eval [read $file]
close $file

dict for {name value} $clock {
    if {$value eq ""} {
        error "$sdc sets no clock $name"
    }
}
set out [open $table w]
puts $out "# port\tdirection\tmax\tmin\tperiod\tsetup_uncertainty\thold_uncertainty (ps), read from $sdc"
dict for {key limits} $rows {
    lassign $key port direction
    foreach side {max min} {
        if {![dict exists $limits $side]} {
            error "$port has no -$side delay in $sdc"
        }
    }
    puts $out [join [list $port $direction [dict get $limits max] [dict get $limits min] \
                         {*}[dict values $clock]] \t]
}
close $out
puts "[dict size $rows] port budgets read from $sdc"
