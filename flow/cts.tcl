# Chital-MTT clock trees
read_db $::env(FLOW_DIR)/3_place.odb
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# Read the slow and fast corners, macros in both
define_corners ss ff
foreach {corner kit_corner} {ss SS ff FF} {
    foreach lib [lsort [glob $::env(RUN_LIB_DIR)/asap7sc7p5t_*_$kit_corner\_*.lib]] {
        read_liberty -corner $corner $lib
    }
    foreach lib $::env(MACRO_LIBS) {
        read_liberty -corner $corner $lib
    }
}
set_dont_use $::env(PLACE_DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::rules_stage 0
source flow/rules.tcl

set ::scan_ports_free 1
read_sdc $::env(SDC_FUNC)
read_sdc $::env(SDC_FUNC_SCAN)

# Take the SRAM clock pins off the clock net
# The tree builder would give the macros a tree of their own, balanced apart from the registers. Their pins
# go back on the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![string match -nocase *clk [[$iterm getMTerm] getName]]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne "clk"} {
            error "cts: [$inst getName]/[[$iterm getMTerm] getName] is not on clk"
        }
        $iterm disconnect
        lappend macro_clocks $iterm
    }
}
puts "flow: [llength $macro_clocks] macro clock pins held off the tree"

# Record the clock pins on the ports' nets
set port_sinks {}
foreach port {clk pclk} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        lappend port_sinks [list $iterm $port]
    }
}

# Build both trees
# SLVT buffers keep the insertion delay, and with it the derated part of the clock paths, short.
# With -distance_between_buffers 60 the tree builder still left branches of 143 and 160 um (trial on run
# 11's placement), so slow sinks are mended after the tree instead.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -balance_levels -apply_ndr none -dont_use_dummy_load

# Join clock pins that the tree builder left open to the nearest leaf of their clock
# On run 11's placement the tree builder dropped the clock pin of one clock gate (_160310_/CLK) without a
# message.
proc net_root {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set input [[$driver getInst] findITerm CLK]
        if {$input eq "NULL"} {
            set input [[$driver getInst] findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}
set open_pins {}
foreach entry $port_sinks {
    if {[[lindex $entry 0] getNet] eq "NULL" && ![[[[lindex $entry 0] getInst] getMaster] isBlock]} {
        lappend open_pins $entry
    }
}
if {[llength $open_pins]} {
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
            continue
        }
        set drives_registers 0
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set drives_registers 1
                break
            }
        }
        if {$drives_registers} {
            lassign [$inst getLocation] x y
            lappend leaves [list $output [net_root $output] $x $y]
        }
    }
    foreach entry $open_pins {
        lassign $entry iterm port
        lassign [[$iterm getInst] getLocation] x y
        set best ""
        set best_distance 0
        foreach leaf $leaves {
            lassign $leaf net root leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$root eq $port && ($best eq "" || $distance < $best_distance)} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "cts: no leaf of $port for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        $iterm connect $best
        puts [format "flow: %s/%s was left open by the tree builder and joins %s, %.1f um away" \
            [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] [ord::dbu_to_microns $best_distance]]
    }
}

# Trace the clock nets from the ports
# Each entry is a net, whether it feeds buffers or gates (a trunk), and whether a clock gate lies above it.
proc clock_nets {block} {
    set found {}
    set queue {}
    foreach port {clk pclk} {
        lappend queue [list [[$block findBTerm $port] getNet] $port 0]
    }
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net port gated
        set trunk 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
                continue
            }
            if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
                continue
            }
            set trunk 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] $port [expr {$gated || [string match ICG* [[$inst getMaster] getName]]}]]
                }
            }
        }
        lappend found [list $net $port $trunk $gated]
    }
    return $found
}

# Hang the macros on the register tree
# Each macro gets a buffer beside its clock pins, and groups of macros along the row share a branch buffer.
# Each branch is fed from the ungated register tree above the register leaf nearest it, at the lowest level
# that is early enough, and delay buffers in front of it then set its macros a lead of CTS_MACRO_LEAD_PS
# ahead of the register mean, which covers the macros' input hold. The paths between the macros and the
# registers share the tree down to the feed, so the derates of that part cancel. Feeding each macro beside
# its nearest register leaf instead left the macros 30 to 83 ps behind the register mean, since those
# leaves' own feeds run 30 to 140 um from the macros' clock pins (trial on the placement of f12f131). In the
# same trial every branch rose to the root of the ungated register tree, after the tree builder's delay
# chain there (250 to 280 ps of the 423 ps register mean at SS).
proc add_buffer {block master name x y input} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${name}_out"]
    $output setSigType CLOCK
    if {$input ne ""} {
        [$buffer findITerm A] connect $input
    }
    [$buffer findITerm Y] connect $output
    return $buffer
}

# Place the macro leaves and branches
set macro_pins [dict create]
foreach iterm $macro_clocks {
    dict lappend macro_pins [$iterm getInst] $iterm
}
set offset [ord::microns_to_dbu 2.0]
set leaf_width [[[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)] getWidth]
set leaves {}
set index 0
dict for {inst pins} $macro_pins {
    lassign [[lindex $pins 0] getAvgXY] found x y
    set box [$inst getBBox]
    set x [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - $offset - $leaf_width : [$box xMax] + $offset}]
    set leaf [add_buffer $block $::env(CTS_MACRO_BUFFER) "clkbuf_macro_leaf_$index" $x $y ""]
    foreach iterm $pins {
        $iterm connect [[$leaf findITerm Y] getNet]
    }
    lappend leaves [list $leaf $x $y $pins]
    incr index
}
set branch_count $::env(CTS_MACRO_BRANCHES)
set leaves [lsort -integer -index 1 $leaves]
set branches {}
for {set branch 0} {$branch < $branch_count} {incr branch} {
    set members [lrange $leaves [expr {$branch * [llength $leaves] / $branch_count}] \
        [expr {($branch + 1) * [llength $leaves] / $branch_count - 1}]]
    set x [expr {([lindex $members 0 1] + [lindex $members end 1]) / 2}]
    set y 0
    set pins {}
    foreach member $members {
        incr y [lindex $member 2]
        lappend pins {*}[lindex $member 3]
    }
    set y [expr {$y / [llength $members]}]
    set buffer [add_buffer $block $::env(CTS_MACRO_BRANCH_BUFFER) "clkbuf_macro_branch_$branch" $x $y ""]
    foreach member $members {
        [[lindex $member 0] findITerm A] connect [[$buffer findITerm Y] getNet]
    }
    lappend branches [dict create buffer $buffer x $x y $y pins $pins]
}

# Find the leaf buffers of the ungated register tree
set register_leaves {}
foreach entry [clock_nets $block] {
    lassign $entry net port trunk gated
    set driver [$net getFirstOutput]
    if {$port ne "clk" || $gated || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
            lappend register_leaves [$driver getInst]
            break
        }
    }
}

# List the nets from a buffer's input up to the clock port
proc feed_chain {buffer} {
    set chain {}
    while {1} {
        set input [[$buffer findITerm A] getNet]
        lappend chain $input
        set driver [$input getFirstOutput]
        if {[llength [$input getBTerms]] || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return $chain
        }
        set buffer [$driver getInst]
    }
}

# Feed each branch above the register leaf nearest it
set fed {}
foreach branch $branches {
    set nearest ""
    set nearest_distance 0
    foreach register_leaf $register_leaves {
        lassign [$register_leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - [dict get $branch x]) + abs($leaf_y - [dict get $branch y])}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $register_leaf
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} {
        error "cts: no register leaf of clk for [[dict get $branch buffer] getName]"
    }
    dict set branch chain [feed_chain $nearest]
    dict set branch level 0
    dict set branch input [[dict get $branch buffer] findITerm A]
    [dict get $branch input] connect [lindex [dict get $branch chain] 0]
    lappend fed $branch
}
set branches $fed
puts "flow: macro tree of [llength $leaves] leaves on $branch_count branches, fed from the register tree"

# Measure the register mean and the macro means at the slow corner
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_sdc $::env(SDC_FUNC_SCAN)
proc macro_mean {pins} {
    sta::worst_slack_cmd max
    set total 0.0
    foreach iterm $pins {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        set total [expr {$total + [dict get $arrival clk ss]}]
    }
    return [expr {$total / [llength $pins]}]
}
proc macro_target {} {
    estimate_parasitics -placement
    lassign [::clock_arrival::measure clk] name pins means
    return [expr {[dict get $means ss] - $::env(CTS_MACRO_LEAD_PS) * 1e-12}]
}

# Raise each late branch's feed a level at a time
set tolerance [expr {$::env(CTS_MACRO_TOLERANCE_PS) * 1e-12}]
for {set round 0} {$round < 12} {incr round} {
    set target [macro_target]
    set raised 0
    set updated {}
    foreach branch $branches {
        set level [dict get $branch level]
        if {[macro_mean [dict get $branch pins]] > $target + $tolerance && $level + 1 < [llength [dict get $branch chain]]} {
            incr level
            [dict get $branch input] disconnect
            [dict get $branch input] connect [lindex [dict get $branch chain] $level]
            dict set branch level $level
            incr raised
        }
        lappend updated $branch
    }
    set branches $updated
    if {!$raised} {
        break
    }
}

# Delay each early branch until its macros reach the target
set delays 0
for {set round 0} {$round < 20} {incr round} {
    set target [macro_target]
    set changed 0
    foreach branch $branches {
        set mean [macro_mean [dict get $branch pins]]
        set input [dict get $branch input]
        set feed [$input getNet]
        set feeder [[$feed getFirstOutput] getInst]
        if {$mean < $target - $tolerance} {
            $input disconnect
            set delay [add_buffer $block $::env(CTS_MACRO_BUFFER) "clkbuf_macro_delay_$delays" \
                [dict get $branch x] [dict get $branch y] $feed]
            $input connect [[$delay findITerm Y] getNet]
            incr delays
            incr changed
        } elseif {$mean > $target + $tolerance && [string match clkbuf_macro_delay_* [$feeder getName]]} {
            set upstream [[$feeder findITerm A] getNet]
            $input disconnect
            odb::dbInst_destroy $feeder
            odb::dbNet_destroy $feed
            $input connect $upstream
            incr changed
        }
    }
    if {!$changed} {
        break
    }
}

# Report the macros' lead
set target [macro_target]
set register_mean [expr {$target + $::env(CTS_MACRO_LEAD_PS) * 1e-12}]
foreach branch $branches {
    set chain_length 0
    set feed [[dict get $branch input] getNet]
    while {[string match clkbuf_macro_delay_* [[[$feed getFirstOutput] getInst] getName]]} {
        incr chain_length
        set feed [[[[$feed getFirstOutput] getInst] findITerm A] getNet]
    }
    puts [format "flow: %s fed from %s, %d levels above a register leaf, with %d delay buffers, macros %.1f ps ahead of the registers" \
        [[dict get $branch buffer] getName] [$feed getName] [expr {[dict get $branch level] + 1}] $chain_length \
        [expr {($register_mean - [macro_mean [dict get $branch pins]]) * 1e12}]]
}

# Split clock nets whose sinks see slow edges
# The tree builder left leaf nets of up to 24 sinks over 50 to 160 um, and routed leaf wires on M2 and M3 are
# slower than the placement estimate (run 10: 47 sink pins over 60 ps at TT after the tree, 108 once routed).
# Each net whose worst sink slew at SS exceeds CTS_LEAF_SLEW_PS keeps the half of its sinks on one side of
# its longer axis, and hands the other half to a copy of its driver at their centre. A lone sink at the end
# of a long branch gets such a copy beside it. With new buffers one level below the leaves instead, a trial
# with 48 of them on run 11's placement ended global route 33 ps worse in setup at SS and 56 ps worse in
# hold at FF than one with 38. The estimate here takes clock wires at M2's resistance, 2.4 times M5's, as
# leaf wires route low; the tree's own estimate at M5 came out under 40 ps on nets that the global route put
# at 95 to 230 ps (run 11).
proc sink_slews {net} {
    set sinks {}
    set worst 0.0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$iterm isInputSignal] || [$master isBlock] || [regexp {^(BUF|INV)} [$master getName]]} {
            continue
        }
        set slew [sta::get_property [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] slew_max]
        if {$slew eq ""} {
            continue
        }
        set worst [expr {max($worst, $slew)}]
        lappend sinks $iterm
    }
    return [list $worst $sinks]
}
set_wire_rc -clock -layer M2
set split 0
set moved 0
for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set splits {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        lassign [sink_slews $net] worst sinks
        if {$worst > $::env(CTS_LEAF_SLEW_PS) && [llength $sinks]} {
            lappend splits [list $net $sinks]
        }
    }
    if {![llength $splits]} {
        break
    }
    foreach entry $splits {
        lassign $entry net sinks
        set points {}
        set centre_x 0
        set centre_y 0
        foreach iterm $sinks {
            lassign [$iterm getAvgXY] found x y
            lappend points [list $iterm $x $y]
            incr centre_x $x
            incr centre_y $y
        }
        set centre_x [expr {$centre_x / [llength $points]}]
        set centre_y [expr {$centre_y / [llength $points]}]

        # Move a leaf buffer that stands away from its sinks to their centre first
        # Leaves of the small gated trees stand at the tree's branch points, up to 60 um from their sinks
        # (run 11). Moving every such leaf upset the tree's balance (trial on run 11's placement: FF hold
        # -77.3 ps at global route), so only the slow ones move.
        set driver [[$net getFirstOutput] getInst]
        lassign [$driver getLocation] driver_x driver_y
        if {[string match BUF* [[$driver getMaster] getName]] && [llength $sinks] == [llength [$net getITerms]] - 1
                && abs($driver_x - $centre_x) + abs($driver_y - $centre_y) > [ord::microns_to_dbu $::env(CTS_LEAF_REACH_UM)]} {
            $driver setLocation [expr {$centre_x - [[$driver getMaster] getWidth] / 2}] $centre_y
            incr moved
            continue
        }
        set box [$net getTermBBox]
        set axis [expr {[$box dx] >= [$box dy] ? 1 : 2}]
        set points [lsort -integer -index $axis $points]
        set groups [list $points]
        if {[llength $points] > 1} {
            set half [expr {[llength $points] / 2}]
            set groups [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]]
        }

        # Clone a buffer driver onto its own input net, so that the moved sinks keep their level of the
        # tree; the first half stays with the driver. Below a gate or a port, new buffers go in instead.
        set driver [[$net getFirstOutput] getInst]
        set master [[$driver getMaster] getName]
        set feed $net
        if {[string match BUF* $master] && [$driver findITerm A] ne "NULL" && [[$driver findITerm A] getNet] ne "NULL"} {
            set feed [[$driver findITerm A] getNet]
            if {[llength $groups] > 1} {
                set groups [lrange $groups 1 end]
            }
        } else {
            set master $::env(CTS_SPLIT_BUFFER)
        }
        foreach group $groups {
            set x 0
            set y 0
            foreach point $group {
                incr x [lindex $point 1]
                incr y [lindex $point 2]
            }
            set x [expr {$x / [llength $group]}]
            set y [expr {$y / [llength $group]}]
            set buffer [add_buffer $block $master "clkbuf_split_$split" $x $y $feed]
            foreach point $group {
                set iterm [lindex $point 0]
                $iterm disconnect
                $iterm connect [[$buffer findITerm Y] getNet]
            }
            incr split
        }
    }
    puts "flow: round $round split [llength $splits] clock nets"
}
estimate_parasitics -placement
set worst 0.0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
        set worst [expr {max($worst, [lindex [sink_slews $net] 0])}]
    }
}
puts [format "flow: %d leaf buffers moved, %d split buffers, worst clock sink slew %.1f ps at SS on the placement estimate with M2 wires" $moved $split $worst]

# Bring the port registers near the register mean
# The gated trees start at their clock gates, which placement may leave far from the registers (run 14:
# 36 AXI read data registers 47 ps late at SS behind a gate 67 um away). The window leaves room for the
# routed wires, which the ECO stage measures again.
source flow/clock_tune.tcl
balance_port_registers $block $::env(CTS_PORT_WINDOW_PS) 3 $::env(CTS_PORT_DELAY_BUFFER) {estimate_parasitics -placement}
set_wire_rc -clock -layer M5

# Give the trunks their rule
# Nets above the leaf buffers route on M5 and M6 at twice the spacing. The width stays at the minimum: the
# kit's width tables on M5 (0.024, 0.12 um, ...) and M6 (0.032, 0.16 um, ...) allow no double width, and
# double-width trunks broke the rectangle-only rule on M5 in the first detailed routing trial.
create_ndr -name clock_trunk -spacing {M5:M6 *2}
set trunks 0
foreach entry [clock_nets $block] {
    lassign $entry net port trunk gated
    if {$trunk} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunks
    }
}
puts "flow: $trunks clock trunk nets under clock_trunk"

# Report the trees
estimate_parasitics -placement
report_clock_skew > $reports/4_1_cts_skew.txt

# Legalise the clock buffers
detailed_placement
check_placement
global_connect

write_db $::env(FLOW_DIR)/4_1_cts.odb
