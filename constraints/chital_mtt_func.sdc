# Chital-MTT functional mode
# Times in ps, loads in fF.

# Core clock
create_clock -name clk -period 1111 [get_ports clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]

# Clock margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs further
# Their Liberty has only a typical view, which is read at the slow and fast corners alike.
set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeram_256x128 */fakeram7_256x34 */fakeram_256x64 */fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Hold scan shift and test bypass off
# The flow leaves both free so that one session also times and repairs the shift paths.
if {![info exists ::scan_ports_free] || !$::scan_ports_free} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
# Leave the inputs undriven for the hand-off timing model
# write_timing_model would count a driver on the clock port into every arc.
if {![info exists ::views_no_driver] || !$::views_no_driver} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Request ports
set_input_delay {*}$core -max 445 [get_ports {txreq_valid txreq_data[*] rxreq_valid rxreq_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {txreq_valid txreq_data[*] rxreq_valid rxreq_data[*]}]
set_output_delay {*}$core -max 445 [get_ports {txreq_ready rxreq_ready}]
set_output_delay {*}$core -min 0 [get_ports {txreq_ready rxreq_ready}]

# Response ports
set_output_delay {*}$core -max 500 [get_ports {txrsp_valid txrsp_data[*] rxrsp_valid rxrsp_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {txrsp_valid txrsp_data[*] rxrsp_valid rxrsp_data[*]}]
set_input_delay {*}$core -max 500 [get_ports {txrsp_ready rxrsp_ready}]
set_input_delay {*}$core -min 0 [get_ports {txrsp_ready rxrsp_ready}]

# AXI read master
set_output_delay {*}$core -max 610 [get_ports {axi_arvalid axi_araddr[*] axi_arid[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arcache[*] axi_arprot[*] axi_rready}]
set_output_delay {*}$core -min 0 [get_ports {axi_arvalid axi_araddr[*] axi_arid[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arcache[*] axi_arprot[*] axi_rready}]
set_input_delay {*}$core -max 610 [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast}]
set_input_delay {*}$core -min 0 [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast}]

# Fault events
set_output_delay {*}$core -max 445 [get_ports {evt_valid evt_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {evt_valid evt_data[*]}]
set_input_delay {*}$core -max 445 [get_ports evt_ready]
set_input_delay {*}$core -min 0 [get_ports evt_ready]

# Feedthrough
set_input_delay {*}$core -max 500 [get_ports {ftin_data[*] ftin_be[*] ftin_side[*]}]
set_input_delay {*}$core -min 0 [get_ports {ftin_data[*] ftin_be[*] ftin_side[*]}]
set_output_delay {*}$core -max 500 [get_ports {ftout_data[*] ftout_be[*] ftout_side[*]}]
set_output_delay {*}$core -min 0 [get_ports {ftout_data[*] ftout_be[*] ftout_side[*]}]

# APB on its own clock
set_input_delay {*}$apb -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb -max 4000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Bound the asynchronous resets to one period of their own clock
# Both are asserted without a clock and released through a two-flop reset synchroniser, so only their reach
# into the synchronisers is bounded and no hold check applies.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Bound the command and status crossings to one core period
# mtt_cdc holds each word steady through a four-phase handshake whose request and acknowledge pass two-flop
# synchronisers, so a held bit must only settle within the synchroniser delay of at least one core period.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
