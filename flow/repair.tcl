# Chital-MTT repair after the clock tree
read_db $::env(FLOW_DIR)/4_2_scan.odb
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

# Read the constraints with propagated clocks
# Port budgets now follow the tree, and the scan controls stay free so that shift paths get hold repair.
set ::clock_tree_built 1
set ::scan_ports_free 1
read_sdc $::env(SDC_FUNC)
read_sdc $::env(SDC_FUNC_SCAN)
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair slew, load and fan-out, then setup at the slow corner, then hold at both
# In run 14 a BUFx10 drove 100 loads (76 fF), and the routed extraction read its far load 58 ps later than
# the global-route estimate: the estimate's Steiner tree of so many pins was far shorter than the route. The
# limit holds in the flow's sessions only; the sign-off constraints set none.
set_max_fanout $::env(MAX_FANOUT) [current_design]
repair_design -slew_margin $::env(SLEW_MARGIN_PERCENT)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -max_utilization 80
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_utilization 80 -max_buffer_percent 30

# Legalise
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement
global_connect

# Report timing at both corners
set timing $reports/4_3_repair_timing.txt
report_checks -corner ss -path_delay max -group_path_count 5 -fields {fanout cap slew} -format full_clock_expanded > $timing
report_checks -corner ff -path_delay min -group_path_count 5 -format full_clock_expanded >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_clock_skew >> $timing
foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    puts [format "flow: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
        [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
        [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
}
report_design_area

write_db $::env(FLOW_DIR)/4_3_repair.odb
