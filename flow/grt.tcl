# Chital-MTT global route
read_db $::env(FLOW_DIR)/5_0_space.odb
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports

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

set ::clock_tree_built 1
set ::scan_ports_free 1
read_sdc $::env(SDC_FUNC)
read_sdc $::env(SDC_FUNC_SCAN)

# Hold the clock tree's cells in place through this stage
# Legalising after each repair moved clock buffers and gates, and incremental global routing then routed their
# nets again: in run 14, 143 clock trunk nets came out with guides on M2 to M4 and M7 (1,696.8 um), against 1
# after a plain global route. A whole new route at the end of the stage (run 15's first trial) left 91 such
# nets, and one gated trunk then took 95 um of M4 and read 100 ps slower, so that hold repaired before it no
# longer held (FF hold -74.4 ps). With the tree's cells locked, their nets keep the first route.
set clock_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend clock_cells $inst
    }
}
puts "flow: [llength $clock_cells] clock tree cells locked through global routing"

# Route globally
# Congestion is reported and left for detailed routing rather than stopping the stage. Over the macro row
# only M6 runs east-west, so the upper layers keep more of their capacity.
foreach {layer adjustment} $::env(GRT_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose

# Repair timing on the global-route estimate, then route the changed nets again
# In run 05 the estimate here read SS setup -112.2 ps and FF hold -79.9 ps, and every repair was left to the
# ECO stage after detailed routing, whose first round moved routed cells and was stopped. Repairing here
# lets detailed routing take the new cells once. Routed slack was 58 ps (setup) and 11 ps (hold) below this
# estimate in run 05, hence the margins.
estimate_parasitics -global_routing
foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    puts [format "flow: before repair, %s setup WNS %.1f ps, hold WNS %.1f ps" $corner \
        [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}
set_max_fanout $::env(MAX_FANOUT) [current_design]
repair_design -slew_margin $::env(SLEW_MARGIN_PERCENT)
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN_PS) -max_utilization 80

# Repair hold on the global-route estimate, with placement estimates for the nets that repair changes
# Under global-route parasitics every hold buffer reroutes its nets globally (40 minutes in run 06 without
# an end in sight), so the estimate is written out and read back over placement parasitics. Incremental
# routing starts ahead of the repair, so that the router hears of every new net.
estimate_parasitics -global_routing -spef_file $::env(FLOW_DIR)/5_1_grt_estimate.spef
estimate_parasitics -placement
foreach corner {ss ff} {
    read_spef -corner $corner $::env(FLOW_DIR)/5_1_grt_estimate_$corner.spef
}
foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    puts [format "flow: before hold repair, %s setup WNS %.1f ps, hold WNS %.1f ps" $corner \
        [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}
global_route -start_incremental
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN_PS) -max_utilization 80 -max_buffer_percent 30
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_1_grt_congestion_repaired.rpt
check_placement
foreach inst $clock_cells {
    $inst setPlacementStatus PLACED
}

global_connect

# Report timing on the routed estimate
estimate_parasitics -global_routing
set timing $reports/5_1_grt_timing.txt
report_checks -corner ss -path_delay max -group_path_count 5 -fields {fanout cap slew} -format full_clock_expanded > $timing
report_checks -corner ff -path_delay min -group_path_count 5 -format full_clock_expanded >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    puts [format "flow: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
        [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
        [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
}
report_design_area

write_db $::env(FLOW_DIR)/5_1_grt.odb
