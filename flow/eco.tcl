# Chital-MTT timing ECO on the routed database
read_db $::env(FLOW_DIR)/5_2_route.odb
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports

source flow/eco_setup.tcl
extract 5_2_route
set misses [report_slack "after routing"]

# Report the worst routed paths before any repair
report_checks -corner ss -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} \
    -format full_clock_expanded > $reports/5_3_eco_routed_paths.txt

# Repair what routing left and drop the wires of the changed nets
if {!$::env(ECO_REPAIR)} {
    puts "flow: ECO repair is off (ECO_REPAIR 0), so what routing left is left as it is"
}
if {$::env(ECO_REPAIR)} {
    # A cell that keeps its place and changes only its threshold voltage keeps its footprint and pins (the
    # kit's three flavours of a cell differ only in the name and the threshold-voltage layer), so its nets keep
    # their routed wires and parasitics. In run 15 the round dropped the wires of every resized cell's nets,
    # timed them on the placement estimate, and read a 121 um net 43 ps faster than its routing.
    # The net on each pin of a cell
    proc connections {inst} {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        return $pins
    }
    # A cell whose pins changed nets, as the repair's pin swaps do, leaves the routed wires of those nets on
    # the wrong pins: in a stage trial after run 18 the setup repair swapped the B and C inputs of an
    # OA211x2, and detailed routing of the ECO's nets stopped on both nets (DRT-0206, a pin not reached)
    proc same_connections {before inst} {
        set name [$inst getName]
        return [expr {[dict exists $before $name] && [lindex [dict get $before $name] 2] eq [connections $inst]}]
    }
    proc same_footprint {before inst} {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            return 0
        }
        lassign [dict get $before $name] master location
        regsub {_ASAP7_75t_(L|R|SL)$} $master {} master
        regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} now
        return [expr {$master eq $now && $location eq [$inst getLocation]}]
    }
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [connections $inst]]
    }

    # Mend the clock leaves on the routed parasitics
    # One round each, measured on the extraction: slow leaves are split or step up a size, and port registers
    # outside the window are tapped higher or delayed.
    source flow/clock_tune.tcl

    # Give the slow far sinks of a leaf a buffer of their own
    # Where the sinks' slew exceeds the driver's own output slew by over half the limit, they are slow
    # through the wire, and a larger driver barely helps (run 15: three sinks at the end of a 91 um leaf read
    # 84, 81 and 80 ps at SS, TT and FF after a step up). Leaves whose driver is slow are stepped up below.
    set split 0
    foreach leaf [clock_leaves $block] {
        lassign $leaf net sinks
        set output [$net getFirstOutput]
        set worst [leaf_slew $sinks]
        if {$worst <= $::env(ECO_CLOCK_SLEW_PS)} {
            continue
        }
        set own [sta::get_property [iterm_pin $output] slew_max]
        puts [format "flow: leaf %s at %.1f ps, its driver's output at %.1f ps" [$net getName] $worst $own]
        if {$worst - $own <= $::env(ECO_CLOCK_SLEW_PS) / 2.0} {
            continue
        }
        set far {}
        set x 0
        set y 0
        foreach iterm $sinks {
            if {[sta::get_property [iterm_pin $iterm] slew_max] > $::env(ECO_CLOCK_SLEW_PS)} {
                lappend far [iterm_pin $iterm]
                set box [[$iterm getInst] getBBox]
                set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
                set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
            }
        }
        set dbu [$block getDbUnitsPerMicron]
        set location [list [expr {$x / [llength $far] / $dbu}] [expr {$y / [llength $far] / $dbu}]]
        insert_buffer -buffer_cell $::env(ECO_LEAF_SPLIT_BUFFER) -load_pins $far -location $location \
            -buffer_name clkbuf_eco_split_$split -net_name clknet_eco_split_$split
        incr split
        puts [format "flow: %s split, %d of %d sinks over %s ps moved to a buffer at (%.2f, %.2f)" [$net getName] \
            [llength $far] [llength $sinks] $::env(ECO_CLOCK_SLEW_PS) {*}$location]
    }
    # Give the slow far sinks of a clock net above the leaves a repeater
    # repair_design leaves clock nets alone, and the tree builder drives the levels of a gated tree with one
    # buffer over a wide area: on run 20's routing, clknet_2_0_0_u_xlate_cache.cmt_clock (a BUFx12f, 16 leaf
    # buffers over 163 um of half-perimeter, 54.4 fF of wire on M5 and M6) reads 36.0 ps at its driver and
    # 337.0 ps at its farthest sink at SS, over the pins' 0.32 ns limit. The sinks over ECO_TRUNK_SLEW_PS move to
    # a buffer halfway between the driver and their centre, which halves the wire that each stage drives.
    set trunk_split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        set far {}
        set worst 0.0
        set x 0.0
        set y 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [[[$iterm getInst] getMaster] isSequential]} {
                continue
            }
            set slew [sta::get_property [iterm_pin $iterm] slew_max]
            if {$slew ne "" && $slew > $::env(ECO_TRUNK_SLEW_PS)} {
                lappend far [iterm_pin $iterm]
                set worst [expr {max($worst, $slew)}]
                lassign [$iterm getAvgXY] found px py
                set x [expr {$x + $px}]
                set y [expr {$y + $py}]
            }
        }
        if {![llength $far]} {
            continue
        }
        lassign [[$net getFirstOutput] getAvgXY] found dx dy
        set dbu [$block getDbUnitsPerMicron]
        set location [list [expr {($dx + $x / [llength $far]) / 2.0 / $dbu}] [expr {($dy + $y / [llength $far]) / 2.0 / $dbu}]]
        insert_buffer -buffer_cell $::env(ECO_TRUNK_SPLIT_BUFFER) -load_pins $far -location $location \
            -buffer_name clkbuf_eco_trunk_$trunk_split -net_name clknet_eco_trunk_$trunk_split
        incr trunk_split
        puts [format "flow: %s at %.1f ps at its sinks, %d sinks over %s ps moved to a buffer at (%.2f, %.2f)" \
            [$net getName] $worst [llength $far] $::env(ECO_TRUNK_SLEW_PS) {*}$location]
    }
    puts "flow: $trunk_split clock nets above the leaves split for sink slew over $::env(ECO_TRUNK_SLEW_PS) ps"
    foreach net [$block getNets] {
        if {[string match clknet_eco_split_* [$net getName]] || [string match clknet_eco_trunk_* [$net getName]]} {
            $net setSigType CLOCK
        }
    }
    puts "flow: $split clock leaves split for slew in their wires"
    set sized [size_slow_leaves $block $::env(ECO_CLOCK_SLEW_PS)]
    puts "flow: [llength $sized] clock leaf drivers stepped up for slew over $::env(ECO_CLOCK_SLEW_PS) ps at SS"

    # Step up clock gates whose output is slow
    # The tree builder leaves every gate at ICGx1, and one that drives its branch's root buffer from far off
    # read 147 ps of output slew and 82 ps of delay at SS on the worst routed path of run 16.
    set gates 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set pin [sta::find_pin "[$inst getName]/GCLK"]
        set start [sta::get_property $pin slew_max]
        set slew $start
        while {$slew > $::env(ECO_CLOCK_SLEW_PS)} {
            set master [next_size [[$inst getMaster] getName] 1]
            if {$master eq ""} {
                break
            }
            $inst swapMaster [[ord::get_db] findMaster $master]
            set slew [sta::get_property $pin slew_max]
        }
        if {$slew != $start} {
            puts [format "flow: clock gate %s at %.1f ps, now %s at %.1f ps" [$inst getName] $start \
                [[$inst getMaster] getName] $slew]
            incr gates
        }
    }
    puts "flow: $gates clock gates stepped up for output slew over $::env(ECO_CLOCK_SLEW_PS) ps at SS"
    set clock_nets [balance_port_registers $block $::env(ECO_PORT_WINDOW_PS) 1 $::env(CTS_PORT_DELAY_BUFFER) {}]

    repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PERCENT)
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -max_utilization 85
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_utilization 85
    # Report the slew and capacitance misses left on the round's estimate: routed values on the nets that the
    # round kept, and the placement estimate on those that it made or changed
    report_check_types -max_slew -max_capacitance -violators > $reports/5_3_eco_electrical.txt
    set file [open $reports/5_3_eco_electrical.txt]
    set violated [regexp -all {VIOLATED} [read $file]]
    close $file
    puts "flow: $violated slew or capacitance misses after the repair, on the round's estimate"
    report_slack "after the repair, on the round's estimate"
    # Report the port registers furthest from the register mean on the round's estimate, to be set against
    # the sign-off's figures on the routed design
    set ports [port_registers $block]
    lassign [::clock_arrival::measure clk] name pins means
    set offsets {}
    dict for {pin corners} $pins {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {![dict exists $ports [$inst getName]]} {
            continue
        }
        dict for {corner time} $corners {
            lappend offsets [list [expr {($time - [dict get $means $corner]) * 1e12}] $corner [$inst getName]]
        }
    }
    set offsets [lsort -real -index 0 $offsets]
    foreach offset [concat [lrange $offsets 0 2] [lrange $offsets end-4 end]] {
        puts [format "flow: port register %s at %s %+.1f ps from the register mean, on the round's estimate" \
            [lindex $offset 2] [lindex $offset 1] [lindex $offset 0]]
    }
    # Legalise only new and re-footprinted cells: every unchanged cell, and every cell that changed only its
    # threshold voltage, is locked, so that no routed cell moves under
    # the wires that stay. In the first trial, legalising everything moved cells by 6,029 um in all, and the
    # router's first pass then met 400,969 markers.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [same_footprint $before $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    puts "flow: [llength $locked] unchanged cells locked for legalisation"
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement

    # Drop the wires of every net on a new, moved or re-footprinted cell, and of each pin that changed nets
    set touched [dict create]
    set reconnected 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[same_footprint $before $inst]} {
            # Of a cell that kept its place and footprint, only the nets of pins that changed nets
            if {![same_connections $before $inst]} {
                foreach {pin old} [lindex [dict get $before $name] 2] {new now} [connections $inst] {
                    if {$old eq $now} {
                        continue
                    }
                    incr reconnected
                    foreach changed [list $old $now] {
                        if {$changed eq ""} {
                            continue
                        }
                        set net [$block findNet $changed]
                        if {$net ne "NULL" && ![$net isSpecial]} {
                            dict set touched $changed $net
                        }
                    }
                }
            }
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach name $clock_nets {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            dict set touched $name $net
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "flow: $reconnected pins of cells that kept their place changed nets"
    puts "flow: [dict size $touched] nets to route again"
    # Route the nets without wires globally, with the layer adjustments and iterations of the global-route stage
    # Incremental global routing, started in this session on a database routed in another, sent two nets of
    # run 18's round around the die (744.0 and 745.2 um of guides for 21.0 and 25.0 um of half-perimeter, on
    # M2 for the most part), which cost 1,036 ps of setup at SS. On the same database and nets, a plain global
    # route in a new session gave those two nets their straight guides, left the guides of every routed net
    # as they were, and its worst net had 5.8 times its half-perimeter plus two GCells of guides.
    foreach {layer adjustment} $::env(GRT_ADJUSTMENT) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion \
        -congestion_report_file $reports/5_3_eco_congestion.rpt
    # Report the nets whose guides run furthest beyond their pins' half-perimeter
    set detours {}
    dict for {name net} $touched {
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {[llength $xs] < 2} {
            continue
        }
        set dbu [$block getDbUnitsPerMicron]
        set hpwl [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
        set length 0.0
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set length [expr {$length + double(max([$box dx], [$box dy])) / $dbu}]
        }
        lappend detours [list [expr {$length / ($hpwl + 2.0)}] $length $hpwl $name]
    }
    set detours [lsort -real -decreasing -index 0 $detours]
    set far 0
    foreach detour $detours {
        if {[lindex $detour 0] > 3.0} {
            incr far
        }
    }
    puts "flow: $far of [llength $detours] ECO nets have guides over 3 times their half-perimeter plus 2 um"
    foreach detour [lrange $detours 0 4] {
        puts [format "flow: guides %.1f um for %.1f um of half-perimeter on %s" {*}[lrange $detour 1 3]]
    }
    global_connect
}

# Routing of the changed nets follows in a stage of its own
write_db $::env(FLOW_DIR)/5_3_eco.odb
