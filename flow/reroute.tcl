# Chital-MTT routing of the ECO's changed nets
read_db $::env(FLOW_DIR)/5_3_eco.odb
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports
source flow/eco_setup.tcl

# Route the nets that the ECO left without wires
set open 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr open
    }
}
puts "flow: $open nets without wires"
if {$open} {
    detailed_route -droute_end_iter $::env(ROUTE_END_ITERATION) \
        -output_drc $reports/5_4_reroute_drc.rpt -verbose 1
}
write_db $::env(FLOW_DIR)/5_4_reroute.odb

# Report timing on the routed parasitics
extract 5_4_reroute
report_slack "after the ECO"
set timing $reports/5_4_reroute_timing.txt
report_checks -corner ss -path_delay max -group_path_count 5 -fields {fanout cap slew} -format full_clock_expanded > $timing
report_checks -corner ff -path_delay min -group_path_count 5 -format full_clock_expanded >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
