# Chital-MTT port timing on the flat netlist
source flow/views_load.tcl
set session flat
source flow/views_constraints.tcl

# Take the load off the outputs, as the model session does
# On nets with SPEF parasitics the delay calculation leaves set_load on an output port out: in run 14 at FF
# the arrival at ftout_side[15] was 484.53 ps with 0 fF and with 10 fF. With the constraints' load recorded
# here, the model was read 10 fF further along its load axis than the flat timing stood, and every clock to
# output arc came out 7.6 ps (FF) to 16.1 ps (SS) late. Both sessions now time the outputs without it.
set_load 0 [all_outputs]

# Update the timing
sta::worst_slack_cmd max

# Keep the worst value of each arc
# Arcs are keyed as the model names them: timing type, pin, related pin and the transition of the data pin.
proc keep_arc {type pin related transition seconds} {
    global arcs
    set key [list $type $pin $related $transition]
    if {![dict exists $arcs $key] || $seconds > [dict get $arcs $key]} {
        dict set arcs $key $seconds
    }
}
set arcs {}
set inputs [all_inputs]
set outputs [all_outputs]
puts "views: timing [llength $inputs] inputs and [llength $outputs] outputs at corner [string toupper $corner]"

# Measure setup and hold of each data input against the clock that captures it
# Each path is taken from its own port, without the port's input delay, to the capture check. The value is
# the data delay less the capture clock latency plus the library check, without clock uncertainty, which is
# how the model states a constraint. Paths to output ports belong to the combinational arcs below.
set count 0
foreach port $inputs {
    incr count
    if {[sta::is_clock_src [sta::get_port_pin $port]]} {
        continue
    }
    set name [get_full_name $port]
    foreach transition {rise fall} {
        set ends [find_timing_paths -${transition}_from $port -path_delay min_max -group_path_count 100000 \
                      -endpoint_path_count 1]
        foreach end $ends {
            set edge [$end target_clk_edge]
            if {$edge eq "NULL" || [$end is_output_delay]} {
                continue
            }
            set path [$end path]
            set delay [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
            set sense [expr {[$edge transition] eq "^" ? "rising" : "falling"}]
            if {[$end min_max] eq "max"} {
                keep_arc setup_$sense $name [get_name [$edge clock]] $transition \
                    [expr {$delay - [$end target_clk_delay] + [$end margin]}]
            } else {
                keep_arc hold_$sense $name [get_name [$edge clock]] $transition \
                    [expr {[$end target_clk_delay] - $delay + [$end margin]}]
            }
        }
    }

    # Measure the combinational delays from this input to the outputs
    foreach transition {rise fall} {
        foreach end [find_timing_paths -${transition}_to $outputs -from $port -path_delay max \
                         -group_path_count 100000 -endpoint_path_count 1] {
            set path [$end path]
            keep_arc combinational [get_full_name [$path pin]] $name $transition \
                [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
        }
    }
    if {$count % 200 == 0} {
        puts "views: $count inputs timed, [dict size $arcs] arcs"
    }
}

# Measure clock to output from the registers of each clock edge
# The delay counts from the clock edge at the clock port, so it holds the clock latency.
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach edge {rise fall} {
        set launch [all_registers -clock_pins -${edge}_clock $clock]
        if {![llength $launch]} {
            continue
        }
        set edge_time [$clock time $edge]
        set type [expr {$edge eq "rise" ? "rising_edge" : "falling_edge"}]
        foreach transition {rise fall} {
            foreach end [find_timing_paths -from $launch -${transition}_to $outputs -path_delay max \
                             -group_path_count 100000 -endpoint_path_count 1] {
                keep_arc $type [get_full_name [[$end path] pin]] $clock_name $transition \
                    [expr {[$end data_arrival_time] - $edge_time}]
            }
        }
        puts "views: clock to output from [llength $launch] $clock_name registers on the $edge edge"
    }
}

# Name the ports without an arc
set timed {}
dict for {key seconds} $arcs {
    dict set timed [lindex $key 1] 1
    dict set timed [lindex $key 2] 1
}
set states {}
foreach port [concat $inputs $outputs] {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    set net [[$block findBTerm $name] getNet]
    if {[sta::is_clock_src $pin]} {
        set state clock
    } elseif {[dict exists $timed $name]} {
        set state timed
    } elseif {[sta::pin_sim_logic_value $pin] ne "X"} {
        set state constant
    } elseif {$net eq "NULL" || ![llength [$net getITerms]]} {
        set state open
    } else {
        set state untimed
    }
    dict lappend states $state $name
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        dict lappend states supply [$bterm getName]
    }
}

# Write the arcs in ps and the output loads in fF
set handle [open $::env(VIEWS_FLAT) w]
puts $handle "# Chital-MTT flat port timing, corner [string toupper $corner], [file tail $::env(FINAL_ODB)]"
dict for {key seconds} $arcs {
    puts $handle [format "arc %s %s %s %s %.4f" {*}$key [expr {$seconds * 1e12}]]
}
foreach port $outputs {
    set load [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
    puts $handle [format "load %s %.4f" [get_full_name $port] [expr {$load * 1e15}]]
}
dict for {state names} $states {
    foreach name $names {
        puts $handle "port $name $state"
    }
}
close $handle
puts "views: wrote $::env(VIEWS_FLAT), [dict size $arcs] arcs"
dict for {state names} $states {
    puts "views: [llength $names] ports $state"
}
