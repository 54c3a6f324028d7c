# Chital-MTT standalone constraints
source flow/views_load.tcl
read_spef $::env(VIEWS_SPEF)

# Read the mode's constraints as the block was closed
foreach constraints $::env(VIEWS_SDC_SOURCES) {
    read_sdc $constraints
}

# Write them out with every helper call resolved
set written $::env(VIEWS_SDC)
write_sdc -no_timestamp $written
set handle [open $written]
set text [read $handle]
close $handle
set references [regexp -all -line -- {-reference_pin} $text]
puts [format "views: wrote %s, %d lines, %d port delays against a register clock pin" \
    $written [llength [split $text \n]] $references]
