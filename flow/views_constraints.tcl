# Chital-MTT model constraints
read_spef $::env(VIEWS_SPEF)

# Read the functional constraints without input drivers
# write_timing_model counts a driving cell on the clock port into every arc, which makes hold at the top look
# better than flat timing, so the ports stay undriven here.
set ::views_no_driver 1
foreach constraints $::env(VIEWS_SDC_SOURCES) {
    read_sdc $constraints
}

# Take the derates off
# write_timing_model leaves set_timing_derate out, so the model is nominal and the flat timing that it is
# compared with must be nominal too. The integration notes give the derates for the top level to apply.
unset_timing_derate

# Stop if the constraints still set a driver
set written $::env(VIEWS_DIR)/logs/${session}_$corner.sdc
write_sdc -no_timestamp $written
set handle [open $written]
set text [read $handle]
close $handle
if {[string first set_driving_cell $text] >= 0} {
    error "views: the constraints set a driving cell although ::views_no_driver is 1"
}
