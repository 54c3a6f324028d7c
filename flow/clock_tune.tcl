# Chital-MTT clock leaf tuning

# Find the clock leaves
# A leaf is a clock net that drives register, gate or macro clock pins; its sinks are those pins.
proc clock_leaves {block} {
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        set sinks {}
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && ![regexp {^(BUF|INV)} [$master getName]]} {
                lappend sinks $iterm
            }
        }
        if {[llength $sinks]} {
            lappend leaves [list $net $sinks]
        }
    }
    return $leaves
}

proc iterm_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Report the worst sink slew of a leaf over the corners, in ps
proc leaf_slew {sinks} {
    set worst 0.0
    foreach iterm $sinks {
        set slew [sta::get_property [iterm_pin $iterm] slew_max]
        if {$slew ne ""} {
            set worst [expr {max($worst, $slew)}]
        }
    }
    return $worst
}

# Step a buffer or clock gate one drive strength up or down, in its own threshold voltage
proc next_size {master step} {
    if {![regexp {^(BUF|ICG)x([0-9]+f?)_ASAP7_75t_(L|R|SL)$} $master -> kind size vt]} {
        return ""
    }
    set ladder [dict get {BUF {2 3 4 5 6f 8 10 12f 16f 24} ICG {1 2 3 4 5}} $kind]
    set index [expr {[lsearch -exact $ladder $size] + $step}]
    while {$index >= 0 && $index < [llength $ladder]} {
        set name ${kind}x[lindex $ladder $index]_ASAP7_75t_$vt
        if {[[ord::get_db] findMaster $name] ne "NULL"} {
            return $name
        }
        incr index $step
    }
    return ""
}

# Find the registers on port paths
# The search walks the netlist through logic cells from each data port. The scan ports count, since mode func
# times them, so the first and last flop of each chain are port registers once the chains are stitched.
# The scan enable and test mode are held at zero in mode func, and the reset ports are timed without clock
# latency, so their paths make no port register.
proc port_registers {block} {
    set found [dict create]
    set seen [dict create]
    set queue {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"
                || [regexp {^(clk|pclk|rst_n|presetn|scan_en|test_mode)$} [$bterm getName]]} {
            continue
        }
        lappend queue [list [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT"}]]
    }
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net forward
        if {[dict exists $seen "[$net getName] $forward"]} {
            continue
        }
        dict set seen "[$net getName] $forward" 1
        foreach iterm [$net getITerms] {
            if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock]} {
                dict set found [$inst getName] 1
                continue
            }
            foreach other [$inst getITerms] {
                if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
                    lappend queue [list [$other getNet] $forward]
                }
            }
        }
    }
    return $found
}

# Step up the drivers of leaves whose worst sink slew is over the limit
# Returns the instances that changed.
proc size_slow_leaves {block limit} {
    set changed {}
    foreach leaf [clock_leaves $block] {
        lassign $leaf net sinks
        if {[leaf_slew $sinks] <= $limit} {
            continue
        }
        set driver [[$net getFirstOutput] getInst]
        set master [next_size [[$driver getMaster] getName] 1]
        if {$master eq ""} {
            puts [format "flow: %s on %s is at its largest size, %.1f ps" [$driver getName] [$net getName] [leaf_slew $sinks]]
            continue
        }
        $driver swapMaster [[ord::get_db] findMaster $master]
        lappend changed $driver
    }
    return $changed
}

# Tap a late leaf higher in the tree
# Under a clock gate the gate itself moves one level up, past the buffer that drives its clock pin, so that
# the whole gated tree arrives earlier without longer wires (run 14: a gate 67 um from part of its
# registers, where sizing the leaves or raising them only slowed the long branch). Elsewhere the leaf moves
# up. Returns the names of the nets whose connections changed, or nothing where the level above is no
# buffer.
proc input_of {inst} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
        set input [$inst findITerm CLK]
    }
    return $input
}

proc tap_point {leaf} {
    set inst $leaf
    while {![string match ICG* [[$inst getMaster] getName]]} {
        set driver [[[input_of $inst] getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return $leaf
        }
        set inst [$driver getInst]
    }
    return $inst
}

proc raise_leaf {block inst} {
    set input [input_of $inst]
    set net [$input getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        return {}
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    if {$upper eq "NULL" || [$upper getFirstOutput] eq "NULL"} {
        return {}
    }
    $input disconnect
    $input connect $upper
    set touched [list [$net getName] [$upper getName]]

    # Remove the buffer above once it drives nothing
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
        set touched [list [$upper getName]]
    }
    return $touched
}

# Put a buffer in front of a leaf to delay it
proc delay_leaf {block leaf master index} {
    set input [input_of $leaf]
    set feed [$input getNet]
    lassign [$leaf getLocation] x y
    while {[$block findInst "clkbuf_port_delay_$index"] ne "NULL"} {
        append index _1
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clkbuf_port_delay_$index"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "clkbuf_port_delay_${index}_out"]
    $output setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $output
    $input connect $output
    return [list [$feed getName] [$output getName]]
}

# Bring the leaves of port registers within a window of the register mean
# Each leaf whose port registers arrive later than the window is tapped higher, and each whose port
# registers arrive earlier gets a delay buffer in front. The caller updates the parasitics through
# the estimate command it passes. Returns the names of the nets whose connections changed.
proc balance_port_registers {block window rounds delay_master estimate} {
    set ports [port_registers $block]
    set touched {}
    for {set round 0} {$round < $rounds} {incr round} {
        {*}$estimate
        lassign [::clock_arrival::measure clk] name pins means
        set late [dict create]
        set early [dict create]
        set worst 0.0
        dict for {pin corners} $pins {
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {![dict exists $ports [$inst getName]]} {
                continue
            }
            set leaf [[[$inst findITerm CLK] getNet] getFirstOutput]
            if {$leaf eq "NULL"} {
                continue
            }
            dict for {corner time} $corners {
                set offset [expr {($time - [dict get $means $corner]) * 1e12}]
                set worst [expr {max($worst, abs($offset))}]
                if {$offset > $window} {
                    dict set late [[$leaf getInst] getName] 1
                } elseif {$offset < -$window} {
                    dict set early [[$leaf getInst] getName] 1
                }
            }
        }
        puts [format "flow: port registers within %.1f ps of the mean, %d leaves late and %d early by over %.1f ps" \
            $worst [dict size $late] [dict size $early] $window]
        if {![dict size $late] && ![dict size $early]} {
            break
        }
        set taps [dict create]
        foreach name [dict keys $late] {
            if {![dict exists $early $name]} {
                dict set taps [[tap_point [$block findInst $name]] getName] 1
            }
        }
        set raised 0
        foreach name [dict keys $taps] {
            set nets [raise_leaf $block [$block findInst $name]]
            if {[llength $nets]} {
                lappend touched {*}$nets
                incr raised
            }
        }
        set delayed 0
        foreach name [dict keys $early] {
            if {[dict exists $late $name]} {
                continue
            }
            lappend touched {*}[delay_leaf $block [$block findInst $name] $delay_master "${round}_$delayed"]
            incr delayed
        }
        puts "flow: round $round raised $raised gates or leaves and delayed $delayed leaves"
        if {!$raised && !$delayed} {
            break
        }
    }
    return $touched
}
