# Chital-MTT clock trunk spacing
# The tree builder puts a gated branch's root buffer beside its clock gate, and chains buffers side by side.
# Global routing then gives such a net only the guide stacks of its pin GCells, which touch, and detailed
# routing joins the pins on M2 to M4 inside them (run 15: 1,246 trunk nets with pins in the same or touching
# GCells, and 99% of them broke the trunk layer rule). Pins that stand at least TRUNK_PIN_SPACING_UM apart
# leave two GCells of 0.57 um between their stacks, which carry only the M5 and M6 guides of the clock layers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spacing [expr {round($::env(TRUNK_PIN_SPACING_UM) * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::core [$block getCoreArea]

proc is_repeater {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match BUF* $name] || [string match INV* $name] || [string match HB* $name]}]
}

proc move_rank {iterm} {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] ne "PLACED"} {
        return 3
    }
    if {[is_repeater $inst]} {
        return [expr {[$iterm isOutputSignal] ? 1 : 0}]
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return 2
    }
    return 3
}

# Find the trunk nets from the clock ports through buffers, inverters and clock gates
set trunk_nets {}
set queue {}
foreach port {clk pclk} {
    lappend queue [[$block findBTerm $port] getNet]
}
set seen [dict create]
while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    set trunk 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {[string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
            set output [[$inst findITerm GCLK] getNet]
        } elseif {[is_repeater $inst]} {
            set output "NULL"
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal]} {
                    set output [$pin getNet]
                }
            }
        } else {
            continue
        }
        set trunk 1
        if {$output ne "NULL"} {
            lappend queue $output
        }
    }
    if {$trunk} {
        lappend trunk_nets $net
    }
}
puts "flow: [llength $trunk_nets] clock trunk nets"

# Pin centres, kept up to date as cells move
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc trunk_conflicts {net iterm dx dy spacing} {
    lassign [pin_centre $iterm] x y
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
    set inst [$iterm getInst]
    set found 0
    foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} {
            continue
        }
        lassign [pin_centre $other] ox oy
        if {max(abs($ox - $x), abs($oy - $y)) < $spacing} {
            incr found
        }
    }
    return $found
}

proc trunk_close_pairs {nets spacing} {
    set pairs {}
    foreach net $nets {
        set iterms [$net getITerms]
        set count [llength $iterms]
        for {set i 0} {$i < $count} {incr i} {
            lassign [pin_centre [lindex $iterms $i]] x y
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                lassign [pin_centre [lindex $iterms $j]] ox oy
                if {max(abs($ox - $x), abs($oy - $y)) < $spacing} {
                    lappend pairs [list $net [lindex $iterms $i] [lindex $iterms $j]]
                }
            }
        }
    }
    return $pairs
}

set ::is_trunk [dict create]
foreach net $trunk_nets {
    dict set ::is_trunk [$net getName] 1
}

# M5 power straps, widened by the clearance that trunk pins keep from them
# A trunk pin under or beside an M5 strap pair cannot stack its vias straight up to the clock layers, so the
# detailed router walks on M4 to the next free M5 track. In run 18's routed database, 511 of the 1,527 trunk
# wire pieces over 0.5 um long on M2 to M4 lay under an M5 strap or within 0.25 um of one, a band that held
# 14% of the trunk pins: 0.33 such pieces for each pin there, against 0.10 elsewhere. Trunk pins keep
# TRUNK_STRAP_CLEARANCE_UM from each strap's edge.
set clearance [expr {round($::env(TRUNK_STRAP_CLEARANCE_UM) * $dbu)}]
set ::strap_spans {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDY] <= [$box getDX]} {
                continue
            }
            lappend ::strap_spans [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}] \
                [$box yMin] [$box yMax]]
        }
    }
}
set ::strap_spans [lsort -integer -index 0 $::strap_spans]
set ::strap_lefts {}
foreach span $::strap_spans {
    lappend ::strap_lefts [lindex $span 0]
}
set ::strap_reach 0
foreach span $::strap_spans {
    set ::strap_reach [expr {max($::strap_reach, [lindex $span 1] - [lindex $span 0])}]
}
puts "flow: [llength $::strap_spans] M5 straps, trunk pins keep $::env(TRUNK_STRAP_CLEARANCE_UM) um from them"

proc strap_conflict {iterm dx dy} {
    global strap_spans strap_lefts strap_reach
    set box [$iterm getBBox]
    set x0 [expr {[$box xMin] + $dx}]
    set x1 [expr {[$box xMax] + $dx}]
    set y0 [expr {[$box yMin] + $dy}]
    set y1 [expr {[$box yMax] + $dy}]
    # Spans that start left of the pin's right edge and may reach it
    set last [lsearch -integer -sorted -bisect $strap_lefts $x1]
    for {set i $last} {$i >= 0} {incr i -1} {
        lassign [lindex $strap_spans $i] a b c d
        if {$a < $x0 - $strap_reach} {
            break
        }
        if {$b > $x0 && $a < $x1 && $d > $y0 && $c < $y1} {
            return 1
        }
    }
    return 0
}

# Trunk pins of a cell
proc trunk_pins {inst} {
    global is_trunk
    set pins {}
    foreach iterm [$inst getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net ne "NULL" && [dict exists $is_trunk [$pin_net getName]]} {
            lappend pins $iterm
        }
    }
    return $pins
}

# A spot is clear when every trunk pin of the cell is far enough from its nets' other pins and from the straps
proc spot_clear {inst dx dy spacing} {
    foreach iterm [trunk_pins $inst] {
        if {[strap_conflict $iterm $dx $dy] || [trunk_conflicts [$iterm getNet] $iterm $dx $dy $spacing] > 0} {
            return 0
        }
    }
    return 1
}

# Occupied sites, in buckets of rows and 1 um of width. A cell moves into a gap that holds it with a site to
# spare on each side where there is one, since legalisation otherwise pushes it back, often next to the strap
# again; where there is none, it moves anyway and legalisation finds it a place
set ::bucket_width [expr {$dbu}]
set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ::row_pitch $row_height
set ::occupancy [dict create]
proc bucket_keys {xmin ymin xmax ymax} {
    set keys {}
    for {set r [expr {$ymin / $::row_pitch}]} {$r * $::row_pitch < $ymax} {incr r} {
        for {set b [expr {$xmin / $::bucket_width}]} {$b * $::bucket_width < $xmax} {incr b} {
            lappend keys "$r,$b"
        }
    }
    return $keys
}
proc occupy {inst sign} {
    set box [$inst getBBox]
    foreach key [bucket_keys [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        if {$sign > 0} {
            dict lappend ::occupancy $key $inst
        } elseif {[dict exists $::occupancy $key]} {
            set list [dict get $::occupancy $key]
            set index [lsearch -exact $list $inst]
            if {$index >= 0} {
                dict set ::occupancy $key [lreplace $list $index $index]
            }
        }
    }
}
foreach inst [$block getInsts] {
    occupy $inst 1
}
# Rows by their lower edge; rows are cut around the macros
set ::row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
proc on_row {xmin ymin xmax} {
    if {![dict exists $::row_spans $ymin]} {
        return 0
    }
    foreach span [dict get $::row_spans $ymin] {
        if {[lindex $span 0] <= $xmin && [lindex $span 1] >= $xmax} {
            return 1
        }
    }
    return 0
}
proc spot_free {inst dx dy} {
    set box [$inst getBBox]
    if {![on_row [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}]]} {
        return 0
    }
    set xmin [expr {[$box xMin] + $dx - $::site_width}]
    set xmax [expr {[$box xMax] + $dx + $::site_width}]
    set ymin [expr {[$box yMin] + $dy}]
    set ymax [expr {[$box yMax] + $dy}]
    foreach key [bucket_keys $xmin $ymin $xmax $ymax] {
        if {![dict exists $::occupancy $key]} {
            continue
        }
        foreach other [dict get $::occupancy $key] {
            if {$other eq $inst} {
                continue
            }
            set obox [$other getBBox]
            if {[$obox xMax] > $xmin && [$obox xMin] < $xmax && [$obox yMax] > $ymin && [$obox yMin] < $ymax} {
                return 0
            }
        }
    }
    return 1
}
proc move_cell {inst dx dy} {
    occupy $inst -1
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    occupy $inst 1
}

proc inside_core {inst dx dy} {
    global core
    set box [$inst getBBox]
    return [expr {[$box xMin] + $dx >= [$core xMin] && [$box xMax] + $dx <= [$core xMax]
        && [$box yMin] + $dy >= [$core yMin] && [$box yMax] + $dy <= [$core yMax]}]
}

# Move one cell of each close pair to the nearest spot where all its trunk pins are far enough apart
# A load buffer moves before its driver, and both before a clock gate. Registers and macros stay. Offsets
# are whole GCell widths and pairs of rows, so that legalisation keeps the spacing and the row orientation.
set offsets {}
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set step [expr {int(ceil(0.57 * $dbu / $site)) * $site}]
for {set i -8} {$i <= 8} {incr i} {
    for {set j -8} {$j <= 8} {incr j} {
        set dx [expr {$i * $step}]
        set dy [expr {$j * 2 * $row_height}]
        lappend offsets [list [expr {abs($dx) + abs($dy)}] $dx $dy]
    }
}
set offsets [lsort -integer -index 0 $offsets]

# Offsets of whole sites along the row and pairs of rows, for cells that only need to clear a strap
set strap_offsets {}
for {set i -20} {$i <= 20} {incr i} {
    for {set j -2} {$j <= 2} {incr j} {
        set dx [expr {$i * $site}]
        set dy [expr {$j * 2 * $row_height}]
        lappend strap_offsets [list [expr {abs($dx) + abs($dy)}] $dx $dy]
    }
}
set strap_offsets [lsort -integer -index 0 $strap_offsets]

# The buffers and clock gates on the trunk that may move
proc trunk_cells {nets} {
    set cells [dict create]
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[move_rank $iterm] <= 2} {
                dict set cells [[$iterm getInst] getName] [$iterm getInst]
            }
        }
    }
    return [dict values $cells]
}

proc strap_cells {cells} {
    set found {}
    foreach inst $cells {
        foreach iterm [trunk_pins $inst] {
            if {[strap_conflict $iterm 0 0]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}
set movable [trunk_cells $trunk_nets]

for {set round 1} {$round <= 5} {incr round} {
    set pairs [trunk_close_pairs $trunk_nets $spacing]
    set near [strap_cells $movable]
    set limit $::env(TRUNK_PIN_SPACING_UM)
    puts "flow: trunk spacing round $round, [llength $pairs] trunk pin pairs closer than $limit um,\
        [llength $near] of [llength $movable] trunk cells with a pin near an M5 strap"
    if {[llength $pairs] == 0 && [llength $near] == 0} {
        break
    }
    set moved 0
    set stuck 0
    foreach pair $pairs {
        lassign $pair net first second
        if {[trunk_conflicts $net $second 0 0 $spacing] == 0} {
            continue
        }
        set choice [list [list [move_rank $second] $second] [list [move_rank $first] $first]]
        set choice [lsort -integer -index 0 $choice]
        lassign [lindex $choice 0] rank iterm
        if {$rank > 2} {
            incr stuck
            continue
        }
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        set placed 0
        foreach need_gap {1 0} {
            foreach offset [lrange $offsets 1 end] {
                lassign $offset cost dx dy
                if {![inside_core $inst $dx $dy] || ($need_gap && ![spot_free $inst $dx $dy])} {
                    continue
                }
                if {[spot_clear $inst $dx $dy $spacing]} {
                    move_cell $inst $dx $dy
                    incr moved
                    set placed 1
                    break
                }
            }
            if {$placed} {
                break
            }
        }
        if {!$placed} {
            incr stuck
        }
    }
    # Then move the cells that still have a trunk pin near a strap, by the smallest offset that clears it
    set cleared 0
    set kept 0
    foreach inst [strap_cells $movable] {
        lassign [$inst getLocation] x y
        set placed 0
        foreach need_gap {1 0} {
            foreach offset [lrange $strap_offsets 1 end] {
                lassign $offset cost dx dy
                if {![inside_core $inst $dx $dy] || ($need_gap && ![spot_free $inst $dx $dy])} {
                    continue
                }
                if {[spot_clear $inst $dx $dy $spacing]} {
                    move_cell $inst $dx $dy
                    incr cleared
                    set placed 1
                    break
                }
            }
            if {$placed} {
                break
            }
        }
        if {!$placed} {
            incr kept
        }
    }
    puts "flow: trunk spacing round $round moved $moved cells, $stuck pairs left as they are;\
        $cleared cells moved off straps, $kept left"
    detailed_placement
    set ::occupancy [dict create]
    foreach inst [$block getInsts] {
        occupy $inst 1
    }
}
set pairs [trunk_close_pairs $trunk_nets $spacing]
set near [strap_cells $movable]
puts "flow: trunk spacing leaves [llength $pairs] trunk pin pairs closer than $::env(TRUNK_PIN_SPACING_UM) um\
    and [llength $near] trunk cells with a pin within $::env(TRUNK_STRAP_CLEARANCE_UM) um of an M5 strap"
