# Chital-MTT netlists
read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
set top [$block getName]

# Find the cells without a signal pin
# Taps, fillers and decaps carry no function, so the logical netlist leaves them out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
set counts {logical 0 physical 0}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    dict incr counts [expr {$name in $physical ? "physical" : "logical"}]
}

# Write the logical netlist
set logical $::env(VIEWS_DIR)/$top.v
write_verilog -remove_cells $physical $logical
puts [format "views: wrote %s, %d cells without taps, fillers or decaps, %.1f MB" \
    $logical [dict get $counts logical] [expr {[file size $logical] / 1e6}]]

# Write the layout netlist with every cell and the supplies
set layout $::env(VIEWS_DIR)/${top}_lvs.v
write_verilog -include_pwr_gnd $layout
puts [format "views: wrote %s, %d cells with %d physical ones, %.1f MB" \
    $layout [expr {[dict get $counts logical] + [dict get $counts physical]}] \
    [dict get $counts physical] [expr {[file size $layout] / 1e6}]]
