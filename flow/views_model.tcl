# Chital-MTT timing model
source flow/views_load.tcl
set session model
source flow/views_constraints.tcl

# Take the load off the outputs
# write_timing_model anchors each output table at the arrival under the constraints' load and adds the driver's
# delay at the table's load on top, so a load left on the port would be counted twice.
set_load 0 [all_outputs]

# Report the block's own slack at this corner
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "views: worst setup slack %.1f ps, hold %.1f ps, ports undriven" [expr {$setup * 1e12}] [expr {$hold * 1e12}]]

# Write the model
set model $::env(VIEWS_DIR)/${top}_$corner.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $model
puts [format "views: wrote %s, %.1f MB" $model [expr {[file size $model] / 1e6}]]
