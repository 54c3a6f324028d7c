# Chital-MTT power grid
read_db $::env(FLOW_DIR)/2_3_pins.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the first M7 stripe position on a free track
# Reserved tracks are every fourth from the kit's origin. The two nets take the first and the third free track
# after one, each one wire wide and centred on its track, so no grid shape touches a reserved track and both keep
# plain spacing to it. The stripe offset counts to the stripe's centre.
set m7 [$tech findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m7_pitch [ord::dbu_to_microns [expr {[lindex $m7_tracks 1] - [lindex $m7_tracks 0]}]]
set m7_width [ord::dbu_to_microns [$m7 getWidth]]
set group [expr {4 * $m7_pitch}]
set first_track [ord::dbu_to_microns [lindex $m7_tracks 0]]
set m7_start [expr {$first_track + (ceil(($core_left - $first_track) / $group) + 1) * $group + $m7_pitch}]
set m7_offset [expr {$m7_start - $core_left}]
set m7_spacing [expr {2 * $m7_pitch - $m7_width}]
set m7_strap_pitch [expr {max(1, round($::env(M7_STRAP_PITCH) / $group)) * $group}]

# Build the standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(M5_STRAP_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(M6_STRAP_PITCH) -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_strap_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $::env(M8_STRAP_PITCH) -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $::env(M9_STRAP_PITCH) -offset 2.0

# Join the layers
# Cut pitches keep the generated via arrays at the deck's spacing above M6.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Strap every macro on M5 over its M4 supply stripes
set macro_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_masters [[$inst getMaster] getName]
    }
}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [lsort -unique $macro_masters] \
    -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# Build and check
pdngen
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $::env(FLOW_DIR)/2_4_pdn.odb
