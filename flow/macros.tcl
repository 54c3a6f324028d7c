# Chital-MTT macro row
read_db $::env(FLOW_DIR)/2_1_floorplan.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [ord::dbu_to_microns [[lindex [$block getRows] 0] getSpacing]]

# Find the macros by master, in name order
proc find_macros {master_name {pattern *}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}
set key_entries [find_macros fakeram_256x128 *key*]
set key_tags [find_macros fakeram7_256x32]
set way_tags [find_macros fakeram7_256x34]
set way_entries [find_macros fakeram_256x64]
set line_buffer [find_macros fakeram7_64x256]
set order_banks [find_macros fakeregfile_128x64]
set park_halves [find_macros fakeram_256x128 *park*]
foreach {group count} {key_entries 2 key_tags 2 way_tags 4 way_entries 4 line_buffer 1 order_banks 4 park_halves 2} {
    set names [set $group]
    if {[llength $names] != $count} {
        error "macros: expected $count instances for $group, found [llength $names]: $names"
    }
    puts "flow: $group: [join $names {, }]"
}

# List the twelve columns west to east, each bottom to top
set columns [list \
    [list [lindex $key_entries 0]] \
    [list [lindex $key_entries 1]] \
    $key_tags \
    [list [lindex $way_entries 0] [lindex $way_tags 0]] \
    [list [lindex $way_entries 1] [lindex $way_tags 1]] \
    [list [lindex $way_entries 2] [lindex $way_tags 2]] \
    [list [lindex $way_entries 3] [lindex $way_tags 3]] \
    $line_buffer \
    [lrange $order_banks 0 1] \
    [lrange $order_banks 2 3] \
    [list [lindex $park_halves 0]] \
    [list [lindex $park_halves 1]]]

# Measure the columns
set column_widths {}
set total_width 0.0
foreach column $columns {
    set width 0.0
    foreach name $column {
        set width [expr {max($width, [ord::dbu_to_microns [[[$block findInst $name] getMaster] getWidth]])}]
    }
    lappend column_widths $width
    set total_width [expr {$total_width + $width}]
}

# Size the six pin channels from the free width
# Paired columns abut back to back. Channel width outside 10 to 15 um either starves the macro pins of
# routing or strands rows, so a row that leaves less stops here and a wider one puts the rest at both ends.
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set free [expr {$core_right - $core_left - $total_width}]
set channel [expr {floor(min(15.0, $free / 6.0) / $site_width) * $site_width}]
if {$channel < 10.0} {
    error [format "macros: channels of %.2f um leave the macro pins too little room" $channel]
}
set end [expr {floor(($free - 6 * $channel) / 2.0 / $site_width) * $site_width}]
puts [format "flow: macro columns %.2f um, channels %.2f um, ends %.2f um" $total_width $channel $end]

# Place each pair with its pins facing across the channel
# Every macro is flipped about x so that its read data, the start of the tightest paths, comes out next to the
# logic band. The west column of each pair is also flipped about y to face east. The flip moves the pins by
# the macro's height, so each macro is then raised until its pins, not its origin, sit on the M4 tracks.
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set m4_origin [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_origin}]
proc pin_track_offset {inst origin pitch} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set box [$iterm getBBox]
            return [expr {(([$box yMin] + [$box yMax]) / 2 - $origin) % $pitch}]
        }
    }
    return 0
}
set x [expr {$core_left + $end}]
set index 0
foreach column $columns width $column_widths {
    set faces_east [expr {$index % 2 == 0}]
    set y $core_bottom
    set right $x
    foreach name $column {
        set inst [$block findInst $name]
        set master [$inst getMaster]
        set macro_width [ord::dbu_to_microns [$master getWidth]]
        set macro_height [ord::dbu_to_microns [$master getHeight]]
        if {$faces_east} {
            set left [expr {$x + $width - $macro_width}]
            set orientation R180
        } else {
            set left $x
            set orientation MX
        }
        set left [expr {$core_left + ceil(($left - $core_left) / $site_width - 1e-6) * $site_width}]
        place_macro -macro_name $name -location [list $left $y] -orientation $orientation -exact
        set offset [pin_track_offset $inst $m4_origin $m4_pitch]
        if {$offset} {
            set y [expr {$y + [ord::dbu_to_microns [expr {$m4_pitch - $offset}]]}]
            lassign [$inst getLocation] origin_x origin_y
            $inst setPlacementStatus PLACED
            $inst setLocation $origin_x [expr {$origin_y + $m4_pitch - $offset}]
        }
        $inst setPlacementStatus FIRM
        puts [format "flow: %-48s %-6s at %8.3f %8.3f" $name $orientation $left $y]
        # Leave a gap above each macro of a stack: after the flip the lower macro's top pin lies 48 nm below its
        # top edge, and abutting the upper macro there broke M4 spacing in run 05's detailed routing
        set y [expr {$y + $macro_height + $::env(MACRO_STACK_GAP)}]
        set right [expr {max($right, $left + $macro_width)}]
    }
    set x [expr {max($right, $x + $width)}]
    if {$faces_east} {
        set x [expr {$x + $channel}]
    }
    incr index
}

# Cut rows around the macros
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_ROW_HALO_Y)

write_db $::env(FLOW_DIR)/2_2_macros.odb
