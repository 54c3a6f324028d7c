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

# Save the globally placed database
write_db $::env(FLOW_DIR)/3_1_global.odb
