# Chital-MTT routing of the ECO's changed nets
read_db $::env(FLOW_DIR)/5_3_eco.odb
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports
source flow/eco_setup.tcl

# Route the nets that the ECO left without wires
set open 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr open
    }
}
puts "flow: $open nets without wires"
# A pin of an untouched net can lose its access point in an ECO route (DRT-1231, run 08 at
# u_park.link[467][2]/D, run 14 at a scan flop's SE). The router names the pin only in its log. Its partial
# routing stays in the session, so a second attempt there starts from wires that it then keeps: in run 14
# that left 1,293 markers through twelve passes. So the pin is written down, the session ends, and make
# starts the stage again from the ECO's database with that pin's net unrouted.
set retry_file $::env(FLOW_DIR)/5_4_reroute_pins.txt
if {[file exists $retry_file]} {
    set handle [open $retry_file]
    foreach pin [split [string trim [read $handle]] "\n"] {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "no connected pin $pin"
        }
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "flow: $pin had no access point in an earlier attempt, so its net [$net getName] is routed again"
        incr open
    }
    close $handle
}
# The last attempt routes every signal net again from its global-route guides, so that no wire of an earlier
# route is left to hold a pin without an access point (run 18: three attempts each met a new pin, on nets
# that the ECO round had not touched, 30 to 37 um from the nearest cell that it changed)
if {[info exists ::env(REROUTE_ALL)] && $::env(REROUTE_ALL)} {
    set destroyed 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "flow: last attempt, the wires of all $destroyed routed signal nets destroyed; their guides are kept"
    incr open $destroyed
}
if {$open} {
    utl::teeStringBegin
    set failed [catch {detailed_route -droute_end_iter $::env(ROUTE_END_ITERATION) \
        -output_drc $reports/5_4_reroute_drc.rpt -verbose 1} message]
    set output [utl::teeStringEnd]
    if {$failed} {
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
        if {$message ne "DRT-1231" || ![llength $pins]} {
            error $message
        }
        set handle [open $retry_file a]
        foreach {line pin} $pins {
            puts $handle $pin
            puts "flow: retry: $pin has no access point"
        }
        close $handle
        exit 3
    }
}
write_db $::env(FLOW_DIR)/5_4_reroute.odb

# Report timing on the routed parasitics
extract 5_4_reroute
report_slack "after the ECO"
set timing $reports/5_4_reroute_timing.txt
report_checks -corner ss -path_delay max -group_path_count 5 -fields {fanout cap slew} -format full_clock_expanded > $timing
report_checks -corner ff -path_delay min -group_path_count 5 -format full_clock_expanded >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
