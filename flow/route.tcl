# Chital-MTT detailed route
read_db $::env(FLOW_DIR)/5_1_grt.odb
set reports $::env(FLOW_DIR)/reports
set ::rules_stage 0
source flow/rules.tcl

# Route, then check antennas
detailed_route -droute_end_iter $::env(ROUTE_END_ITERATION) \
    -output_drc $reports/5_2_route_drc.rpt -verbose 1
check_antennas -report_file $reports/5_2_route_antenna.rpt

write_db $::env(FLOW_DIR)/5_2_route.odb
