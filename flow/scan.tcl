# Chital-MTT scan chains
read_db $::env(FLOW_DIR)/4_1_cts.odb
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

# Find the clock port behind a clock pin
# The trace passes clock gates and buffers up to a block port.
proc clock_root {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Collect the scan flops by clock and by leaf net
# Flops on one leaf net of the tree see almost the same clock arrival, so a chain that finishes one leaf
# before it moves on needs hold buffers only where it changes leaf.
set groups [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    set root [clock_root $leaf]
    if {![dict exists $groups $root]} {
        error "scan: [$inst getName] is clocked from '$root'"
    }
    set location [$inst getLocation]
    dict set groups $root $leaf [concat [expr {[dict exists $groups $root $leaf] ? [dict get $groups $root $leaf] : {}}] \
        [list [list $inst [lindex $location 0] [lindex $location 1]]]]
}

# Describe each leaf group by its flops and centre
proc group_list {leaves} {
    set found {}
    dict for {leaf members} $leaves {
        set x 0
        set y 0
        foreach flop $members {
            incr x [lindex $flop 1]
            incr y [lindex $flop 2]
        }
        set count [llength $members]
        lappend found [list $members [expr {$x / $count}] [expr {$y / $count}] $count]
    }
    return $found
}
foreach clock {clk pclk} {
    set count 0
    foreach group [group_list [dict get $groups $clock]] {
        incr count [lindex $group 3]
    }
    puts "flow: $count scan flops on $clock in [dict size [dict get $groups $clock]] leaf groups"
}

# Order the groups of a strip up one half and down the other
# Group centres are taken in bands of eight rows, and each band is crossed in alternate directions.
set band [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
proc band_order {groups direction band} {
    set bands [dict create]
    foreach group $groups {
        dict lappend bands [expr {[lindex $group 2] / $band}] $group
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
        set keys [lreverse $keys]
    }
    set order {}
    set flip [expr {$direction eq "down"}]
    foreach key $keys {
        set row [lsort -integer -index 1 [dict get $bands $key]]
        if {$flip} {
            set row [lreverse $row]
        }
        lappend order {*}$row
        set flip [expr {!$flip}]
    }
    return $order
}

# Chain the flops of ordered groups, each group from the flop nearest the last one
proc chain_flops {groups band} {
    set groups [lsort -integer -index 1 $groups]
    set half [expr {[llength $groups] / 2}]
    set ordered [concat [band_order [lrange $groups 0 [expr {$half - 1}]] up $band] \
        [band_order [lrange $groups $half end] down $band]]
    set order {}
    set x 0
    set y 0
    foreach group $ordered {
        set members [lindex $group 0]
        while {[llength $members]} {
            set best 0
            set distance -1
            set index 0
            foreach flop $members {
                set length [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
                if {$distance < 0 || $length < $distance} {
                    set best $index
                    set distance $length
                }
                incr index
            }
            set flop [lindex $members $best]
            set members [lreplace $members $best $best]
            lappend order $flop
            set x [lindex $flop 1]
            set y [lindex $flop 2]
        }
    }
    return $order
}

# Split the clk groups into vertical strips of equal flop count, one a chain
# Chain 15 takes the pclk flops; chains 0 to 14 take the clk flops in strips ordered like their south-edge pins.
set clk_chains 15
set clk_groups [lsort -integer -index 1 [group_list [dict get $groups clk]]]
set total 0
foreach group $clk_groups {
    incr total [lindex $group 3]
}
set pin_order {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set pin [$block findBTerm "scan_in\[$chain\]"]
    lappend pin_order [list $chain [lindex [$pin getFirstPinLocation] 1]]
}
set strips {}
set strip {}
set taken 0
foreach group $clk_groups {
    lappend strip $group
    incr taken [lindex $group 3]
    if {$taken >= ([llength $strips] + 1) * $total / $clk_chains && [llength $strips] < $clk_chains - 1} {
        lappend strips $strip
        set strip {}
    }
}
lappend strips $strip
set chains [dict create]
foreach entry [lsort -integer -index 1 $pin_order] strip $strips {
    dict set chains [lindex $entry 0] [list clk [chain_flops $strip $band]]
}
dict set chains 15 [list pclk [chain_flops [group_list [dict get $groups pclk]] $band]]

# Keep a synchroniser's first stage off the end of a chain
# The last flop drives scan_out; a first stage there would leave an asynchronous input one flop from a port.
dict for {chain entry} $chains {
    lassign $entry clock order
    set last [expr {[llength $order] - 1}]
    while {[string match *first_stage* [[lindex $order $last 0] getName]]} {
        incr last -1
    }
    if {$last != [llength $order] - 1} {
        set moved [lrange $order [expr {$last + 1}] end]
        set order [concat [lrange $order 0 [expr {$last - 1}]] $moved [list [lindex $order $last]]]
        dict set chains $chain [list $clock $order]
    }
}

# Return the net on a flop's output, making one where the pin is open
proc output_net {inst} {
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_QN"]
        $output connect $net
    }
    return $net
}

# Stitch each chain from scan_in to scan_out
set listing [open $reports/scan_chains.txt w]
dict for {chain entry} [lsort -stride 2 -integer -index 0 $chains] {
    lassign $entry clock order
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $order {
        set inst [lindex $flop 0]
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [output_net $inst]
    }

    # Replace the scan_out constant by the last flop
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [$out_net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set out_net [[[$driver getInst] findITerm A] getNet]
        set driver [$out_net getFirstOutput]
    }
    if {$driver ne "NULL"} {
        set tie [$driver getInst]
        if {![string match TIE* [[$tie getMaster] getName]]} {
            error "scan: scan_out\[$chain\] is driven by [$tie getName], not a constant"
        }
        odb::dbInst_destroy $tie
    }
    foreach iterm [$out_net getITerms] {
        $iterm disconnect
        $iterm connect $previous
    }
    foreach bterm [$out_net getBTerms] {
        $bterm disconnect
        $bterm connect $previous
    }
    if {[llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
        odb::dbNet_destroy $out_net
    }

    puts $listing "chain $chain clock $clock length [llength $order]"
    foreach flop $order {
        puts $listing [[lindex $flop 0] getName]
    }
    puts "flow: chain $chain on $clock, [llength $order] flops"
}
close $listing

# Stop on a scan flop without a chain
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        error "scan: [$inst getName] is on no chain"
    }
}

# Repair the slew of the new chain wires
set ::scan_ports_free 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
global_connect

# Save the database and the netlist for the scan simulation
write_db $::env(FLOW_DIR)/4_2_scan.odb
write_verilog $::env(FLOW_DIR)/4_2_scan.v
