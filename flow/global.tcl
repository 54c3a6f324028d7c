# Chital-MTT global placement
read_db $::env(FLOW_DIR)/2_5_rules.odb
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports
file mkdir $reports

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

# Bar the cells that synthesis may not use
set_dont_use $::env(PLACE_DONT_USE_CELLS)

# Set wire parasitics and the rules
source $::env(PLATFORM_DIR)/setRC.tcl
set ::rules_stage 0
source flow/rules.tcl

# Insert taps
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_ROW_HALO_Y)

# Replace every flop that has a scan twin
# The scan enable is connected now so that its buffer tree is placed and sized with the logic. Scan inputs stay
# open until the chains are stitched by location after placement.
set scan_enable [$block findNet scan_en]
set replaced 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
        continue
    }
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr replaced
}
puts "flow: $replaced flops replaced by scan flops"

# Join the test enable of every clock gate to scan_en
# Synthesis tied these pins low; in shift mode the gates must pass the clock to the scan flops.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICGx*_ASAP7_75t_* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    set old_net [$test_enable getNet]
    if {$old_net eq $scan_enable} {
        continue
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
}
puts "flow: $gates clock gates joined to scan_en"

# Remove tie cells left without a load
foreach inst [$block getInsts] {
    if {![string match TIE*_ASAP7_75t_* [[$inst getMaster] getName]]} {
        continue
    }
    set output [lindex [$inst getITerms] 0]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
}
global_connect

# Give every constant input its own tie cell
# Synthesis maps each constant to one shared tie cell, whose net would otherwise reach thousands of pins.
foreach {cell port} [concat $::env(TIE_LO) $::env(TIE_HI)] {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 0.5 $library/$cell/$port
}

# Read the constraints with the scan controls free
# Leaving scan_en and test_mode unset lets one session time and repair the shift paths with the functional ones.
set ::scan_ports_free 1
read_sdc $::env(SDC_FUNC)

# Buffer the ports
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# Place globally, driven by timing and routability
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
estimate_parasitics -placement

# Connect the supplies of the buffers that placement added
global_connect

# Stop on a macro that is off the core, off the grid or overlapping another
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "global: macro [$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "global: macro [$inst getName] is off the manufacturing grid"
    }
    foreach {name other} $macro_boxes {
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            error "global: macro [$inst getName] overlaps $name"
        }
    }
    lappend macro_boxes [$inst getName] $box
}
puts "flow: [expr {[llength $macro_boxes] / 2}] macros legal"

# Stop on a supply pin that no net reaches
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    error "global: $open_supplies supply pins are not connected"
}
puts "flow: every supply pin connected"

# Stop on an unconstrained endpoint
set ::scan_ports_free 0
read_sdc $::env(SDC_FUNC)
# Scan inputs stay open until the chains are stitched, so they are left out here.
set unconstrained {}
foreach found [sta::check_timing_cmd 0 0 0 0 1 0 0] {
    foreach endpoint [lrange $found 1 end] {
        if {![string match */SI $endpoint]} {
            lappend unconstrained $endpoint
        }
    }
}
if {[llength $unconstrained]} {
    puts "flow: unconstrained endpoints: [lrange $unconstrained 0 19]"
    error "global: [llength $unconstrained] unconstrained endpoints in mode func"
}
puts "flow: no unconstrained endpoint in mode func"

# Save the globally placed database
write_db $::env(FLOW_DIR)/3_1_global.odb
