# Chital-MTT pin placement
read_db $::env(FLOW_DIR)/2_2_macros.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set pin_length 0.3

# Spread pins evenly over the free tracks of one layer between two edge coordinates
proc place_edge_pins {names layer_name side low high} {
    global block tech die_width die_height pin_length
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set width [ord::dbu_to_microns [$layer getWidth]]
    if {$side eq "west" || $side eq "east"} {
        set coordinates [$grid getGridY]
    } else {
        set coordinates [$grid getGridX]
    }
    set tracks {}
    foreach coordinate $coordinates {
        set position [ord::dbu_to_microns $coordinate]
        if {$position >= $low && $position <= $high && ![info exists ::used($layer_name,$side,$coordinate)]} {
            lappend tracks $coordinate
        }
    }
    set count [llength $names]
    if {$count > [llength $tracks]} {
        error "pins: $count pins do not fit on [llength $tracks] $layer_name tracks of the $side edge"
    }
    set step [expr {double([llength $tracks]) / $count}]
    set index 0
    foreach name $names {
        set coordinate [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
        set ::used($layer_name,$side,$coordinate) 1
        set position [ord::dbu_to_microns $coordinate]
        switch $side {
            west  { place_pin -pin_name $name -layer $layer_name -location [list 0 $position] -pin_size [list $pin_length $width] -force_to_die_boundary }
            east  { place_pin -pin_name $name -layer $layer_name -location [list $die_width $position] -pin_size [list $pin_length $width] -force_to_die_boundary }
            north { place_pin -pin_name $name -layer $layer_name -location [list $position $die_height] -pin_size [list $width $pin_length] -force_to_die_boundary }
            south { place_pin -pin_name $name -layer $layer_name -location [list $position 0] -pin_size [list $width $pin_length] -force_to_die_boundary }
        }
        incr index
    }
    puts [format "flow: %3d pins on %s, %s edge, %.2f to %.2f um, every %.1f tracks" $count $layer_name $side $low $high $step]
}

# Name the bits of a bus from bit 0 up
proc bits {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# Find the band above the macro row
set band_bottom 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set band_bottom [expr {max($band_bottom, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
    }
}
set core [$block getCoreArea]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set band_bottom [expr {$band_bottom + $::env(MACRO_ROW_HALO_Y)}]

# Order the feedthrough by byte lane, each lane's enable beside its data
proc feedthrough_pins {prefix} {
    set names {}
    for {set lane 0} {$lane < 64} {incr lane} {
        for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} {
            lappend names "${prefix}_data\[$bit\]"
        }
        lappend names "${prefix}_be\[$lane\]"
    }
    return [concat $names [bits ${prefix}_side 24]]
}

# Place the feedthrough on M6 at matching heights west and east
# It runs straight across the block on M6, over the macros where it must, so its pins use the whole edge.
place_edge_pins [feedthrough_pins ftin] M6 west $core_bottom $core_top
place_edge_pins [feedthrough_pins ftout] M6 east $core_bottom $core_top

# Place the request ports west and the response ports east, on M4 in the band
set requests [concat rxreq_valid rxreq_ready [bits rxreq_data 128] txreq_valid txreq_ready [bits txreq_data 128]]
set responses [concat rxrsp_valid rxrsp_ready [bits rxrsp_data 96] txrsp_valid txrsp_ready [bits txrsp_data 96]]
place_edge_pins $requests M4 west $band_bottom $core_top
place_edge_pins $responses M4 east $band_bottom $core_top

# Find the line buffer's pin channel, under the AXI pins
set line_buffer ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        set line_buffer $inst
    }
}
set axi_centre [ord::dbu_to_microns [[$line_buffer getBBox] xMin]]

# Place AXI over the walker, APB at the north-west and events at the north-east, on M5
# AXI gets three M5 tracks a pin, so its 357 pins stay within the width of the walker's band.
set axi_address [concat axi_arvalid axi_arready [bits axi_arid 5] [bits axi_arlen 8] [bits axi_arsize 3] \
    [bits axi_arburst 2] [bits axi_arcache 4] [bits axi_arprot 3] [bits axi_araddr 64]]
set axi_read [concat axi_rvalid axi_rready axi_rlast [bits axi_rresp 2] [bits axi_rid 5] [bits axi_rdata 256]]
set axi [concat $axi_address $axi_read]
set axi_span [expr {[llength $axi] * 0.144}]
set axi_left [expr {max(20.0, $axi_centre - $axi_span / 2)}]
set axi_right [expr {$axi_left + $axi_span}]
set apb [concat pclk presetn apb_psel apb_penable apb_pwrite [bits apb_paddr 12] [bits apb_pwdata 32] \
    [bits apb_prdata 32] apb_pready apb_pslverr]
set events [concat evt_valid evt_ready [bits evt_data 128]]
place_edge_pins $apb M5 north 4.0 [expr {4.0 + [llength $apb] * 0.288}]
place_edge_pins $axi M5 north $axi_left $axi_right
place_edge_pins $events M5 north [expr {$die_width - 4.0 - [llength $events] * 0.192}] [expr {$die_width - 4.0}]

# Find the pin channels between paired macro columns
set edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend edges [list [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] xMax]]]
    }
}
set edges [lsort -real -index 0 $edges]
set channels {}
set reach [ord::dbu_to_microns [$core xMin]]
foreach edge $edges {
    lassign $edge left right
    if {$left - $reach > 5.0} {
        lappend channels [list $reach $left]
    }
    set reach [expr {max($reach, $right)}]
}

# Place the clock and reset in the channel mouth nearest the middle, and scan in the others
set middle [expr {$die_width / 2}]
set channels [lsort -command {apply {{a b} {
    set middle $::middle
    expr {abs(([lindex $a 0] + [lindex $a 1]) / 2 - $middle) < abs(([lindex $b 0] + [lindex $b 1]) / 2 - $middle) ? -1 : 1}
}}} $channels]
lassign [lindex $channels 0] left right
place_edge_pins [list rst_n clk scan_en test_mode] M5 south [expr {$left + 2.0}] [expr {$right - 2.0}]
set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend chains [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
set scan_channels [lsort -real -index 0 [lrange $channels 1 end]]
set count [llength $scan_channels]
for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $scan_channels $index] left right
    set first [expr {$index * 16 / $count}]
    set last [expr {($index + 1) * 16 / $count - 1}]
    place_edge_pins [concat {*}[lrange $chains $first $last]] M5 south [expr {$left + 2.0}] [expr {$right - 2.0}]
}

# Check that every pin is placed
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "pins: [$bterm getName] is not placed"
    }
}

write_db $::env(FLOW_DIR)/2_3_pins.odb
