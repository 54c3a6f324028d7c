# Chital-MTT parasitics
source flow/views_load.tcl

# Count the routed nets
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}

# Extract the routed nets, or estimate them from placement
# The kit has one set of extraction rules, so one SPEF serves every corner.
if {$routed} {
    puts "views: extracting $routed routed nets"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(VIEWS_SPEF)

    # Remove the capacitance summary that write_spef leaves in the working directory
    file delete $top.totCap
} else {
    puts "views: no net is routed, so the SPEF holds placement estimates"
    source $::env(PLATFORM_DIR)/setRC.tcl
    set ::rules_stage 0
    source flow/rules.tcl
    estimate_parasitics -placement -spef_file $::env(VIEWS_SPEF)
}
puts [format "views: wrote %s, %.1f MB" $::env(VIEWS_SPEF) [expr {[file size $::env(VIEWS_SPEF)] / 1e6}]]
