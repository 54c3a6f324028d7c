# Chital-MTT timing setup for the ECO stages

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

set ::clock_tree_built 1
set ::scan_ports_free 1
read_sdc $::env(SDC_FUNC)
read_sdc $::env(SDC_FUNC_SCAN)

# Extract the routed parasitics for both corners
# Extraction rewrites every wire of the database it reads and drops the router's patches, which broke
# minimum area, DRC and the GDS in run 06. It therefore runs in a session of its own on a written database.
# The kit has one set of extraction rules, so both corners read the same values.
proc extract {name} {
    set ::env(EXTRACT_ODB) $::env(FLOW_DIR)/$name.odb
    set ::env(EXTRACT_SPEF) $::env(FLOW_DIR)/$name.spef
    exec openroad -no_init -no_splash -exit -threads $::env(ROUTE_THREADS) flow/extract.tcl \
        > $::env(FLOW_DIR)/logs/${name}_extract.log 2>@1
    # Estimate every net on the placement first and read the routed parasitics over the estimate: each net
    # in the extraction keeps its routed values, and each net that the round's repair makes or changes is
    # estimated again on the placement. Read alone, the extraction leaves such nets with no wire at all: on a
    # small routed block, after insert_buffer, both the new net and the shortened one read 0 fF of wire
    # capacitance, while the estimate first gave them 0.060 and 0.110 fF and left the other 411 nets on their
    # routed values. In run 19 the round judged its slew and hold buffers on such bare nets, and a BUFx2 that
    # it put near the driver of a 200 um net read 0.434 ns at the far pin once routed.
    # Scale the signal wire estimate to routed length
    # Routed wire capacitance was 1.11 times the placement estimate over 2,810 sampled nets of run 20, and 1.14
    # times on nets over 10 fF, so the nets that the round makes or changes are estimated 1.14 times as long.
    set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
    if {![regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} [read $rc_file] -> resistance capacitance]} {
        error "eco: no signal wire RC in setRC.tcl"
    }
    close $rc_file
    set_wire_rc -signal -resistance [expr {$resistance * $::env(ECO_WIRE_SCALE)}] \
        -capacitance [expr {$capacitance * $::env(ECO_WIRE_SCALE)}]
    estimate_parasitics -placement
    read_spef -corner ss $::env(FLOW_DIR)/$name.spef
    read_spef -corner ff $::env(FLOW_DIR)/$name.spef
}

proc report_slack {label} {
    set misses 0
    foreach corner {ss ff} {
        set scene [sta::find_scene $corner]
        set setup [sta::worst_slack_scene $scene max]
        set hold [sta::worst_slack_scene $scene min]
        puts [format "flow: %s, %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $label $corner \
            [expr {$setup * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
            [expr {$hold * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
        if {$setup < 0 || $hold < 0} {
            incr misses
        }
    }
    return $misses
}
