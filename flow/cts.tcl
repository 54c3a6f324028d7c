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

# Build both trees
# SLVT buffers keep the insertion delay, and with it the derated part of the clock paths, short.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -balance_levels -apply_ndr none -dont_use_dummy_load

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

# Build a tree of its own for the macros from the clock port
# The tree builder would hang the macros on the clock-gate tree, which runs a whole gated branch ahead of
# the registers. Here each macro gets a buffer beside its clock pins, groups of macros along the row share
# a branch buffer, and a delay chain at the root later sets the macros a fixed lead ahead of the register
# mean: the lead covers the macros' input hold and helps their read paths.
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
    lappend leaves [list $leaf $x $y]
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
    foreach member $members {
        incr y [lindex $member 2]
    }
    set y [expr {$y / [llength $members]}]
    set buffer [add_buffer $block $::env(CTS_MACRO_BRANCH_BUFFER) "clkbuf_macro_branch_$branch" $x $y ""]
    foreach member $members {
        [[lindex $member 0] findITerm A] connect [[$buffer findITerm Y] getNet]
    }
    lappend branches [list $buffer $x $y]
}
set clock_net [[$block findBTerm clk] getNet]
lassign [[lindex [$clock_net getITerms] 0] getAvgXY] found root_x root_y
set macro_root [add_buffer $block $::env(CTS_MACRO_BRANCH_BUFFER) clkbuf_macro_root $root_x $root_y $clock_net]
foreach branch $branches {
    [[lindex $branch 0] findITerm A] connect [[$macro_root findITerm Y] getNet]
}
puts "flow: macro tree of [llength $leaves] leaves on $branch_count branches"

# Measure the register mean and the macro mean at the slow corner
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_sdc $::env(SDC_FUNC_SCAN)
estimate_parasitics -placement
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
lassign [::clock_arrival::measure clk] name pins means
set register_mean [dict get $means ss]
set target [expr {$register_mean - $::env(CTS_MACRO_LEAD_PS) * 1e-12}]
puts [format "flow: registers at %.1f ps, macros at %.1f ps before the delay chain" [expr {$register_mean * 1e12}] \
    [expr {[macro_mean $macro_clocks] * 1e12}]]

# Lengthen the macro root until the macros reach the target
set chain 0
while {[macro_mean $macro_clocks] < $target && $chain < 40} {
    set feed [[$macro_root findITerm A] getNet]
    [$macro_root findITerm A] disconnect
    set delay [add_buffer $block $::env(CTS_MACRO_BUFFER) "clkbuf_macro_delay_$chain" $root_x $root_y $feed]
    [$macro_root findITerm A] connect [[$delay findITerm Y] getNet]
    incr chain
}
estimate_parasitics -placement

# Shorten the chain again where the wires made it overshoot
while {$chain > 0 && [macro_mean $macro_clocks] > $target + $::env(CTS_MACRO_TOLERANCE_PS) * 1e-12} {
    incr chain -1
    set delay [$block findInst "clkbuf_macro_delay_$chain"]
    set link [[$delay findITerm Y] getNet]
    set feed [[$delay findITerm A] getNet]
    [$macro_root findITerm A] disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $link
    [$macro_root findITerm A] connect $feed
    estimate_parasitics -placement
}
puts [format "flow: macros at %.1f ps after %d delay buffers, %.1f ps ahead of the registers" \
    [expr {[macro_mean $macro_clocks] * 1e12}] $chain [expr {($register_mean - [macro_mean $macro_clocks]) * 1e12}]]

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
