# Chital-MTT outline
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_verilog $::env(FLOW_DIR)/1_synth.v
link_design $::env(DESIGN_TOP)

# Make the outline and rows
set width $::env(DIE_WIDTH)
set height $::env(DIE_HEIGHT)
set margin $::env(CORE_MARGIN)
initialize_floorplan -site $::env(SITE) \
    -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

# Lay routing tracks as the kit defines them
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Report the starting utilisation
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "flow: die %.2f x %.2f um, core %.2f x %.2f um" $width $height \
    [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
puts [format "flow: cells %.1f um2, macros %.1f um2, utilisation %.1f%%" $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

write_db $::env(FLOW_DIR)/2_1_floorplan.odb
