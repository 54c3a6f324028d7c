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
set core [$block getCoreArea]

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

# Move one cell of each close pair to the nearest spot where all its trunk pins are far enough apart
# A load buffer moves before its driver, and both before a clock gate. Registers and macros stay. Offsets
# are whole GCell widths and pairs of rows, so that legalisation keeps the spacing and the row orientation.
set is_trunk [dict create]
foreach net $trunk_nets {
    dict set is_trunk [$net getName] 1
}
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

for {set round 1} {$round <= 5} {incr round} {
    set pairs [trunk_close_pairs $trunk_nets $spacing]
    set limit $::env(TRUNK_PIN_SPACING_UM)
    puts "flow: trunk spacing round $round, [llength $pairs] trunk pin pairs closer than $limit um"
    if {[llength $pairs] == 0} {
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
        foreach offset [lrange $offsets 1 end] {
            lassign $offset cost dx dy
            set box [$inst getBBox]
            if {[$box xMin] + $dx < [$core xMin] || [$box xMax] + $dx > [$core xMax]
                || [$box yMin] + $dy < [$core yMin] || [$box yMax] + $dy > [$core yMax]} {
                continue
            }
            set clear 1
            foreach iterm [$inst getITerms] {
                set pin_net [$iterm getNet]
                if {$pin_net ne "NULL" && [dict exists $is_trunk [$pin_net getName]]
                    && [trunk_conflicts $pin_net $iterm $dx $dy $spacing] > 0} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
                incr moved
                set placed 1
                break
            }
        }
        if {!$placed} {
            incr stuck
        }
    }
    puts "flow: trunk spacing round $round moved $moved cells, $stuck pairs left as they are"
    detailed_placement
}
set pairs [trunk_close_pairs $trunk_nets $spacing]
puts "flow: trunk spacing leaves [llength $pairs] trunk pin pairs closer than $::env(TRUNK_PIN_SPACING_UM) um"
