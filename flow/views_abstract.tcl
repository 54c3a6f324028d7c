# Chital-MTT abstract
read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top [$block getName]
set die [$block getDieArea]
set dbu [$tech getDbUnitsPerMicron]

# Find the M7 strips between the reserved tracks
# A chip wire on a reserved track needs plain spacing to the block's shapes, so each gap is one wire wide
# plus one spacing on either side.
set m7 [$tech findLayer M7]
set half_gap [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set tracks [[$block findTrackGrid $m7] getGridX]
set strips {}
set reserved 0
set left [$die xMin]
for {set index 0} {$index < [llength $tracks]} {incr index 4} {
    set track [lindex $tracks $index]
    incr reserved
    if {$track - $half_gap > $left} {
        lappend strips [list $left [expr {$track - $half_gap}]]
    }
    set left [expr {$track + $half_gap}]
}
if {$left < [$die xMax]} {
    lappend strips [list $left [$die xMax]]
}

# Check that every M7 grid shape lies inside a strip
set outside 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getTechLayer] ne $m7} {
                continue
            }
            set inside 0
            foreach strip $strips {
                if {[$sbox xMin] >= [lindex $strip 0] && [$sbox xMax] <= [lindex $strip 1]} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                incr outside
            }
        }
    }
}
if {$outside} {
    error "views: $outside M7 grid shapes reach into a reserved track's gap"
}

# Write the abstract with every used layer blocked
set abstract $::env(VIEWS_DIR)/$top.lef
write_abstract_lef -bloat_occupied_layers $abstract.full

# Replace the M7 obstruction by the strips and drop the M9 one
# M9 holds nothing but the supply pins, which the abstract shows as pins.
set digits [expr {int(ceil(log10($dbu)))}]
set die_bottom [format %.*f $digits [expr {double([$die yMin]) / $dbu}]]
set die_top [format %.*f $digits [expr {double([$die yMax]) / $dbu}]]
set input [open $abstract.full]
set output [open $abstract w]
set in_obstruction 0
set layer ""
set replaced 0
while {[gets $input line] >= 0} {
    if {[regexp {^  OBS} $line]} {
        set in_obstruction 1
    } elseif {[regexp {^  END\s*$} $line]} {
        set in_obstruction 0
    }
    if {$in_obstruction && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
        if {$layer eq "M9"} {
            continue
        }
        if {$layer eq "M7"} {
            incr replaced
            puts $output $line
            foreach strip $strips {
                lassign $strip strip_left strip_right
                puts $output [format "     RECT  %.*f %s %.*f %s ;" $digits [expr {double($strip_left) / $dbu}] $die_bottom \
                    $digits [expr {double($strip_right) / $dbu}] $die_top]
            }
            continue
        }
    }
    if {$in_obstruction && $layer in {M7 M9} && [regexp {^\s+RECT} $line]} {
        continue
    }
    puts $output $line
}
close $input
close $output
file delete $abstract.full
if {!$replaced} {
    error "views: the abstract has no M7 obstruction to open"
}
puts "views: M7 open on $reserved reserved tracks and blocked in [llength $strips] strips between them"

# Count the pins by layer
set layers {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend layers [[$box getTechLayer] getName] [$bterm getName]
        }
    }
}
dict for {layer names} $layers {
    puts [format "views: %4d pins on %s" [llength [lsort -unique $names]] $layer]
}
puts [format "views: wrote %s, %.1f MB" $abstract [expr {[file size $abstract] / 1e6}]]
