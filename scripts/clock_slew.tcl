# Clock slew probe at TT
# Reports the slew at every clock input of a register, clock gate or macro, at the kit's TT corner, on a
# flow database with its SPEF (or the placement estimate when SPEF is empty), and lists the clock nets with
# pins over SLEW_LIMIT_PS. It measures only; the clocks check of sign-off judges.
set platform $::env(PLATFORM_DIR)
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_TT_*.lib*]] {
    read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_db $::env(PROBE_ODB)
source $platform/setRC.tcl
set ::rules_stage 0
source flow/rules.tcl

set ::clock_tree_built 1
set ::scan_ports_free 1
read_sdc $::env(SDC_FUNC)
read_sdc $::env(SDC_FUNC_SCAN)
if {$::env(PROBE_SPEF) ne ""} {
    read_spef $::env(PROBE_SPEF)
} else {
    estimate_parasitics -placement
}

# Collect the slew at each clock sink
set block [ord::get_db_block]
set limit $::env(SLEW_LIMIT_PS)
set total 0
set over 0
set worst 0.0
set worst_pin ""
set nets [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[string match ICG* $master] ? $pin_name ne "CLK" : ![$iterm isClocked]} {
            continue
        }
        set slew [sta::get_property [sta::find_pin "[$inst getName]/$pin_name"] slew_max]
        if {$slew eq ""} {
            error "probe: no slew at [$inst getName]/$pin_name"
        }
        incr total
        if {$slew > $worst} {
            set worst $slew
            set worst_pin "[$inst getName]/$pin_name"
        }
        if {$slew > $limit} {
            incr over
            dict incr nets [[$iterm getNet] getName]
        }
    }
}
if {!$total} {
    error "probe: no clock sink found"
}

# Report the nets with slow sinks
puts [format "probe: %d clock sinks, %d over %.0f ps on %d nets, worst %.1f ps at %s" $total $over $limit \
    [dict size $nets] $worst $worst_pin]
dict for {name count} $nets {
    set net [$block findNet $name]
    set box [$net getTermBBox]
    set driver [$net getFirstOutput]
    puts [format "probe:   %-50s %3d over, fanout %3d, pins across %4.0f um, driver %s" $name $count \
        [expr {[llength [$net getITerms]] - 1}] [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]] \
        [expr {$driver eq "NULL" ? "port" : [[[$driver getInst] getMaster] getName]}]]
}
