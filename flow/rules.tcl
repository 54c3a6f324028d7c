# Chital-MTT manufacturability rules
# The placement and clock settings live only in the session, so each later stage sources this file again.
if {![info exists ::rules_stage]} {
    set ::rules_stage 1
    read_db $::env(FLOW_DIR)/2_4_pdn.odb
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Pad scan flops and logic cells of four or more inputs by one site
set padded {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] ne "CORE"} {
            continue
        }
        set inputs {}
        foreach mterm [$master getMTerms] {
            # A flop's CLK pin has the CLOCK signal type, so both types count as inputs here
            if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
                lappend inputs [$mterm getName]
            }
        }
        set scan [expr {"SE" in $inputs && "SI" in $inputs && "CLK" in $inputs}]
        set logic [expr {"CLK" ni $inputs && [llength $inputs] >= 4}]
        if {$scan || $logic} {
            lappend padded [$master getName]
        }
    }
}
set_placement_padding -masters $padded -left 1 -right 1
puts "flow: one site of padding on [llength $padded] masters"

# Reserve every fourth M7 track from the kit's track origin
# Each blockage is exactly one wire wide on the track, so the router keeps its own wires off the track
# and at legal spacing from a chip-level wire there.
set m7 [$tech findLayer M7]
set reserved 0
foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m7} {
        incr reserved
    }
}
if {$reserved == 0} {
    set die [$block getDieArea]
    set half_width [expr {[$m7 getWidth] / 2}]
    set tracks [[$block findTrackGrid $m7] getGridX]
    for {set index 0} {$index < [llength $tracks]} {incr index 4} {
        set x [lindex $tracks $index]
        odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
        incr reserved
    }
}
puts "flow: $reserved reserved M7 tracks"

# Route signals on M2 to M7 and clock trunks on M5 and M6
set_routing_layers -signal M2-M7 -clock M5-M6
set_wire_rc -clock -layer M5

if {$::rules_stage} {
    write_db $::env(FLOW_DIR)/2_5_rules.odb
}
