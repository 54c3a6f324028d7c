# Chital-MTT scan shift mode
# Times in ps, loads in fF.

# Core clock
create_clock -name clk -period 10000 [get_ports clk]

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

# Hold scan shift and test bypass on
# Shift mode: every scan flop takes its scan input, every clock gate is open, and the reset synchronisers pass
# rst_n and presetn straight through.
# scan_en is held at the scan flops rather than at its port. Held at 1 on a clock gate's SE pin, it makes the
# timer drop the kit gate's rising CLK to GCLK arc, which has no when condition, because the condition of a
# falling arc (ENA + !ENA * SE) is then true, and the gated registers would lose their rising clock edge.
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
set_case_analysis 1 [get_ports test_mode]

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

# Scan chains
# A quarter of the shift period each way leaves the tester's skew on top of the block's own insertion delay.
# Chain 15 runs on pclk, the others on clk.
set_input_delay {*}$core -max 2500 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_output_delay {*}$core -max 2500 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$apb -max 2500 [get_ports {scan_in[15]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb -max 2500 [get_ports {scan_out[15]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[15]}]

# Scan enable
# It stays free at the clock gates, so it takes the tester's budget of the scan ports there.
set_input_delay {*}$core -max 2500 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Core ports
# They carry no traffic while shifting, so they take the tester's budget of the scan ports.
set core_inputs [get_ports {txreq_* rxreq_* txrsp_ready rxrsp_ready axi_arready axi_rvalid axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast evt_ready ftin_*} -filter "direction == input"]
set core_outputs [get_ports {txreq_ready rxreq_ready txrsp_* rxrsp_* axi_ar* axi_rready evt_valid evt_data[*] ftout_*} -filter "direction == output"]
set_input_delay {*}$core -max 2500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2500 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# APB ports
set_input_delay {*}$apb -max 2500 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb -max 2500 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Bound the resets to one shift period
# With the test bypass on, both reach the registers straight from their ports, which the tester holds steady
# through shift, so only their reach is bounded and no hold check applies.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Bound the command and status crossings to one shift period
# The two clocks are still unrelated in shift, and no chain crosses between them.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
