# Chital-MTT parasitics
source flow/views_load.tcl

# Count the routed nets
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}

# Stop on a database without routing
# Placement estimates are no hand-off parasitics, so a database before routing gets no SPEF.
if {!$routed} {
    error "views: no net of $::env(FINAL_ODB) is routed, so there is nothing to extract"
}

# Extract the routed nets
# The kit has one set of extraction rules, so one SPEF serves every corner.
puts "views: extracting $routed routed nets"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEWS_SPEF)

# Remove the capacitance summary that write_spef leaves in the working directory
file delete $top.totCap
puts [format "views: wrote %s, %.1f MB" $::env(VIEWS_SPEF) [expr {[file size $::env(VIEWS_SPEF)] / 1e6}]]
