# Chital-MTT clock trunk spacing and clock gate sizing, ahead of global routing
# A stage of its own: clock gates that step up in the global-route session left its parasitics in a state
# that repair_design stopped on (EST-0104) in four trials, with sizing before and after the global route.
read_db $::env(FLOW_DIR)/4_3_repair.odb
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports

# Read the slow and fast corners, macros in both
define_corners ss ff
foreach {corner kit_corner} {ss SS ff FF} {
    foreach lib [lsort [glob $::env(RUN_LIB_DIR)/asap7sc7p5t_*_$kit_corner\_*.lib]] {
        read_liberty -corner $corner $lib
    }
    foreach lib $::env(MACRO_LIBS) {
        read_liberty -corner $corner $lib
    }
}
set_dont_use $::env(PLACE_DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::rules_stage 0
source flow/rules.tcl

set ::clock_tree_built 1
set ::scan_ports_free 1
read_sdc $::env(SDC_FUNC)
read_sdc $::env(SDC_FUNC_SCAN)

# Keep the trunk rule on the trunks above the clock gates
# Below a gate the trunks are a few microns long, and double spacing there only takes tracks
# from the crowded channels between the macros.
set cleared 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
        continue
    }
    set driver [$net getFirstOutput]
    while {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            $net setNonDefaultRule NULL
            incr cleared
            break
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            break
        }
        set driver [[$input getNet] getFirstOutput]
    }
}
puts "flow: trunk rule taken off $cleared nets below clock gates"

# Space the pins of each clock trunk net apart
source flow/trunk_spacing.tcl

# Step up the clock gates for the spaced trunk pins
# The spacing moves each gated branch's root buffer away from its clock gate: in run 18 the median
# half-perimeter of the gates' output nets grew from 1.09 um to 3.76 um, and the ECO round stepped up 146
# gates on the routed parasitics and routed 1,427 nets again. With the strap clearance added, a stage trial
# on run 18's repaired database read every one of its 1,193 ICGx1 gates at 41.0 to 121.2 ps of output slew at
# SS on the placement estimate, and the ECO round on its routing stepped up 385 gates (2,351 nets to route
# again); the routed slew of those gates was a median 1.06 times their placement estimate. The gates step up
# here, while the router has not yet routed their nets, until the estimate is within GRT_GATE_SLEW_PS.
source flow/clock_tune.tcl
estimate_parasitics -placement
set stepped [dict create]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set pin [sta::find_pin "[$inst getName]/GCLK"]
    while {[sta::get_property $pin slew_max] > $::env(GRT_GATE_SLEW_PS)} {
        set master [next_size [[$inst getMaster] getName] 1]
        if {$master eq ""} {
            break
        }
        $inst swapMaster [[ord::get_db] findMaster $master]
        dict set stepped [$inst getName] $master
    }
}
set sizes [dict create]
dict for {name master} $stepped {
    dict incr sizes $master
}
puts "flow: [dict size $stepped] clock gates stepped up for output slew over $::env(GRT_GATE_SLEW_PS) ps at SS\
    on the placement estimate ($sizes)"

# Bring the port registers back within the tree stage's window
# The tree stage balances the port registers on the placement estimate (within CTS_PORT_WINDOW_PS), and
# the spacing and the sizing above then move their trunks and gates. The ECO rounds of runs 15 and 16, without
# spacing, found the port registers within 43.0 and 49.4 ps of the register mean on the routed extraction and
# changed nothing; those of runs 18 and 19, with spacing, found 83.4 and 86.2 ps, delayed 64 early leaves and
# then inserted 431 and 638 hold buffers on the routed database, most of them on the kc_request registers, where
# run 19's worst setup path ended (-26.8 ps, with eight of them at its data end). Balanced here, the delayed
# leaves' hold misses are repaired at global route on its estimate, before detailed routing.
set balanced [balance_port_registers $block $::env(CTS_PORT_WINDOW_PS) 3 $::env(CTS_PORT_DELAY_BUFFER) \
    {estimate_parasitics -placement}]
puts "flow: [llength $balanced] clock nets changed to balance the port registers"
if {[dict size $stepped] > 0 || [llength $balanced] > 0} {
    detailed_placement
    set pairs [trunk_close_pairs $trunk_nets $spacing]
    set near [strap_cells $movable]
    puts "flow: after the gates stepped up, [llength $pairs] trunk pin pairs closer than\
        $::env(TRUNK_PIN_SPACING_UM) um and [llength $near] trunk cells near an M5 strap"
}

write_db $::env(FLOW_DIR)/5_0_space.odb
