# Chital-MTT placement repair
read_db $::env(FLOW_DIR)/3_1_global.odb
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports
file mkdir $reports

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

# Bar the cells that synthesis may not use
set_dont_use $::env(PLACE_DONT_USE_CELLS)

# Set wire parasitics and the rules
source $::env(PLATFORM_DIR)/setRC.tcl
set ::rules_stage 0
source flow/rules.tcl

# Merge clock gates that sit behind another gate
# A gate behind a gate would get its clock a whole gated branch ahead of the registers, and its enable
# path would lose that time. Both latches capture at the same rising edge, so one gate on the ungated
# clock with the AND of both enables passes the same edges; the test enables are both scan_en.
set and_master [[ord::get_db] findMaster $::env(GATE_AND)]
set merged 0
foreach outer [$block getInsts] {
    if {![string match ICG* [[$outer getMaster] getName]]} {
        continue
    }
    set gated [[$outer findITerm GCLK] getNet]
    set inner_gates {}
    set other_loads 0
    foreach iterm [$gated getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend inner_gates [$iterm getInst]
        } else {
            incr other_loads
        }
    }
    if {![llength $inner_gates]} {
        continue
    }
    set clock [[$outer findITerm CLK] getNet]
    set outer_enable [[$outer findITerm ENA] getNet]
    foreach inner $inner_gates {
        set enable [odb::dbNet_create $block "[$inner getName]_merged_enable"]
        set gate [odb::dbInst_create $block $and_master "[$inner getName]_merged_and"]
        [$gate findITerm A] connect $outer_enable
        [$gate findITerm B] connect [[$inner findITerm ENA] getNet]
        [$gate findITerm Y] connect $enable
        [$inner findITerm ENA] disconnect
        [$inner findITerm ENA] connect $enable
        [$inner findITerm CLK] disconnect
        [$inner findITerm CLK] connect $clock
        $gate setLocation {*}[$inner getLocation]
        $gate setPlacementStatus PLACED
        incr merged
    }
    if {$other_loads == 0} {
        odb::dbInst_destroy $outer
        odb::dbNet_destroy $gated
    }
}
puts "flow: $merged clock gates merged into the gate above them"

# Read the constraints with the scan controls free
set ::scan_ports_free 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

# Repair slew, load and fanout, then setup
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -max_utilization 80

# Legalise
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report timing at the slow corner
set timing $reports/3_place_timing.txt
report_checks -corner ss -path_delay max -group_path_count 5 -fields {fanout cap slew} \
    -format full_clock_expanded > $timing
report_checks -corner ff -path_delay min -group_path_count 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
set worst [sta::worst_slack_scene [sta::find_scene ss] max]
set total [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]
puts [format "flow: worst setup slack %.1f ps, TNS %.1f ps at ss" [expr {$worst * 1e12}] [expr {$total * 1e12}]]

# List the worst endpoints with their logic depth
set paths_file [open $reports/3_place_worst_paths.txt w]
puts $paths_file [format "%-9s %-6s %-60s %s" slack_ps depth startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -sort_by_slack] {
    set start ""
    set depth 0
    foreach pin [lrange [[$path_end path] pins] 1 end] {
        if {[$pin is_top_level_port] || [get_property $pin is_register_clock]} {
            set start $pin
            break
        }
        if {[$pin is_driver]} {
            incr depth
        }
    }
    puts $paths_file [format "%-9.1f %-6d %-60s %s" [expr {[$path_end slack] * 1e12}] $depth \
        [get_full_name $start] [get_full_name [$path_end pin]]]
}
close $paths_file

# Report area and flavours
set cell_area 0.0
set counts [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
    }
}
report_design_area
puts [format "flow: %d cells, %.1f um2; LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells $cell_area \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]

# Connect the supplies of the cells that repair added
global_connect

# Save the database and the picture
write_db $::env(FLOW_DIR)/3_place.odb
save_image -width 1600 -display_option {{Layers/*} false} $reports/3_place.png
