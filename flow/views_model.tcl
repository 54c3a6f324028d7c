# Chital-MTT timing model
source flow/views_load.tcl
read_spef $::env(VIEWS_SPEF)

# Read the functional constraints without input drivers
# write_timing_model counts a driving cell on the clock port into every arc, which makes hold at the top look
# better than flat timing, so the ports stay undriven here.
set ::views_no_driver 1
foreach constraints $::env(VIEWS_SDC_SOURCES) {
    read_sdc $constraints
}

# Stop if the constraints still set a driver
set written $::env(VIEWS_DIR)/logs/model_$corner.sdc
write_sdc -no_timestamp $written
set handle [open $written]
set text [read $handle]
close $handle
if {[string first set_driving_cell $text] >= 0} {
    error "views: the constraints set a driving cell although ::views_no_driver is 1"
}

# Report the block's own slack at this corner
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "views: worst setup slack %.1f ps, hold %.1f ps, ports undriven" [expr {$setup * 1e12}] [expr {$hold * 1e12}]]

# Write the model
set model $::env(VIEWS_DIR)/${top}_$corner.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $model
puts [format "views: wrote %s, %.1f MB" $model [expr {[file size $model] / 1e6}]]
