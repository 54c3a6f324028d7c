# Chital-MTT view session at one corner
read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
set top [$block getName]
set corner $::env(VIEWS_CORNER)

# Read one corner of the cell libraries, and the macros
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set kit_corner [string toupper $corner]
foreach flavour $::env(SYNTH_VT) {
    foreach group $::env(CELL_LIB_GROUPS) {
        set name asap7sc7p5t_[string map [list VT_CORNER ${flavour}_$kit_corner] $group]
        foreach lib [glob $::env(PLATFORM_DIR)/lib/NLDM/$name.lib*] {
            read_liberty $lib
        }
    }
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}

# Set the clock state for the constraints
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
if {$::clock_tree_built} {
    puts "views: corner $kit_corner, clocks propagated through the tree"
} else {
    puts "views: corner $kit_corner, ideal clocks as CLOCK_TREE_BUILT is 0"
}
