# Chital-MTT finish
read_db $::env(FLOW_DIR)/5_4_reroute.odb
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports

# Fill the free sites
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Save the final database, DEF and netlist
# The netlist leaves out fill and taps, which have no function.
write_db $::env(FLOW_DIR)/6_final.odb
write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(FLOW_DIR)/final.v

# Save the picture
save_image -width 1600 -display_option {{Layers/*} false} $reports/6_final.png
save_image -width 1600 $reports/6_final_routed.png
