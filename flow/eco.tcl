# Chital-MTT timing ECO on the routed database
read_db $::env(FLOW_DIR)/5_2_route.odb
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports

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
extract 5_2_route
set misses [report_slack "after routing"]

# Repair what routing left, then route the changed nets again
if {$misses && !$::env(ECO_REPAIR)} {
    puts "flow: ECO repair is off (ECO_REPAIR 0), so the misses after routing are left as they are"
}
if {$misses && $::env(ECO_REPAIR)} {
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -max_utilization 85
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_utilization 85
    # Legalise only new and resized cells: every unchanged cell is locked, so that no routed cell moves under
    # the wires that stay. In the first trial, legalising everything moved cells by 6,029 um in all, and the
    # router's first pass then met 400,969 markers.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
                && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    puts "flow: [llength $locked] unchanged cells locked for legalisation"
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement

    # Drop the wires of every net on a new, resized or moved cell
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "flow: [dict size $touched] nets to route again"
    global_route -end_incremental
    global_connect
    detailed_route -droute_end_iter $::env(ROUTE_END_ITERATION) \
        -output_drc $reports/5_3_eco_drc.rpt -verbose 1
    write_db $::env(FLOW_DIR)/5_3_eco.odb
    extract 5_3_eco
    report_slack "after the ECO"
} else {
    write_db $::env(FLOW_DIR)/5_3_eco.odb
}

# Report timing on the routed parasitics
set timing $reports/5_3_eco_timing.txt
report_checks -corner ss -path_delay max -group_path_count 5 -fields {fanout cap slew} -format full_clock_expanded > $timing
report_checks -corner ff -path_delay min -group_path_count 5 -format full_clock_expanded >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
