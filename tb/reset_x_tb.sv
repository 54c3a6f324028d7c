// Reset X testbench

`timescale 1ns/1ps

module reset_x_tb;

  localparam int CONTROLS = 9;
  localparam real CLK_HALF_NS = 0.5555;
  localparam real PCLK_HALF_NS = 5.0;

  // Clocks, resets and test pins
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic presetn;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Inputs held idle
  logic txreq_valid = 1'b0;
  logic [127:0] txreq_data = '0;
  logic rxreq_valid = 1'b0;
  logic [127:0] rxreq_data = '0;
  logic txrsp_ready = 1'b0;
  logic rxrsp_ready = 1'b0;
  logic [511:0] ftin_data = '0;
  logic [63:0] ftin_be = '0;
  logic [23:0] ftin_side = '0;
  logic axi_arready = 1'b0;
  logic axi_rvalid = 1'b0;
  logic [255:0] axi_rdata = '0;
  logic [4:0] axi_rid = '0;
  logic [1:0] axi_rresp = '0;
  logic axi_rlast = 1'b0;
  logic evt_ready = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;

  // Outputs
  logic txreq_ready;
  logic rxreq_ready;
  logic txrsp_valid;
  logic [95:0] txrsp_data;
  logic rxrsp_valid;
  logic [95:0] rxrsp_data;
  logic [511:0] ftout_data;
  logic [63:0] ftout_be;
  logic [23:0] ftout_side;
  logic axi_arvalid;
  logic [63:0] axi_araddr;
  logic [4:0] axi_arid;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic [3:0] axi_arcache;
  logic [2:0] axi_arprot;
  logic axi_rready;
  logic evt_valid;
  logic [127:0] evt_data;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  chital_mtt dut (.*);

  // Run both clocks at their functional rates
  always #(CLK_HALF_NS) clk = ~clk;
  always #(PCLK_HALF_NS) pclk = ~pclk;

  // Handshake outputs
  logic [CONTROLS-1:0] controls;
  string control_names [CONTROLS] = '{"txreq_ready", "rxreq_ready", "txrsp_valid", "rxrsp_valid",
                                     "axi_arvalid", "axi_rready", "evt_valid", "apb_pready", "apb_pslverr"};
  assign controls = {apb_pslverr, apb_pready, evt_valid, axi_rready, axi_arvalid, rxrsp_valid, txrsp_valid,
                     rxreq_ready, txreq_ready};

  int unknown_cycles [CONTROLS];
  int first_unknown [CONTROLS];
  int reset_cycles;
  int check_cycles;
  int checked;
  int misses;

  // Record the handshakes that are not 0 or 1
  task automatic check_controls(input string phase, input int cycle);
    checked++;
    for (int index = 0; index < CONTROLS; index++) begin
      if (controls[index] !== 1'b0 && controls[index] !== 1'b1) begin
        unknown_cycles[index]++;
        if (first_unknown[index] < 0) begin
          first_unknown[index] = cycle;
          $display("reset: %s is %b in cycle %0d %s", control_names[index], controls[index], cycle, phase);
        end
      end
    end
  endtask

  // Count the unknown bits of a data output
  function automatic int unknown_bits(input logic [511:0] value, input int width);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic report_data(input string name, input logic [511:0] value, input int width);
    $display("reset: data %s has %0d of %0d bits unknown", name, unknown_bits(value, width), width);
  endtask

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = 64;
    end
    if (!$value$plusargs("check_cycles=%d", check_cycles)) begin
      check_cycles = 800;
    end
    for (int index = 0; index < CONTROLS; index++) begin
      unknown_cycles[index] = 0;
      first_unknown[index] = -1;
    end

    // Assert both resets before the first clock edge
    // They fall from X after time 0, so that the asynchronous resets of the RTL see an edge.
    #0.1ns;
    rst_n = 1'b0;
    presetn = 1'b0;

    // Hold both resets through several edges of each clock, checking from the first edge
    checked = 0;
    $display("reset: both resets low for %0d clk cycles", reset_cycles);
    for (int cycle = 0; cycle < reset_cycles; cycle++) begin
      @(negedge clk);
      check_controls("of the reset", cycle);
    end
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    $display("reset: both resets released at %0.1f ns", $realtime);

    // Look for unknown handshakes in every cycle after the release
    for (int cycle = 0; cycle < check_cycles; cycle++) begin
      @(negedge clk);
      check_controls("after the release", cycle);
      if ((cycle + 1) % 100 == 0) begin
        $display("reset: %0d of %0d cycles checked", cycle + 1, check_cycles);
      end
    end

    // Report each handshake, then the data as information
    misses = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_cycles[index] == 0) begin
        $display("reset: control %s ok, known in all %0d cycles", control_names[index], checked);
      end else begin
        misses++;
        $display("reset: control %s MISS, unknown in %0d of %0d cycles", control_names[index],
                 unknown_cycles[index], checked);
      end
    end
    report_data("txrsp_data", txrsp_data, 96);
    report_data("rxrsp_data", rxrsp_data, 96);
    report_data("ftout_data", ftout_data, 512);
    report_data("ftout_be", ftout_be, 64);
    report_data("ftout_side", ftout_side, 24);
    report_data("axi_araddr", axi_araddr, 64);
    report_data("axi_ar fields", {axi_arid, axi_arlen, axi_arsize, axi_arburst, axi_arcache, axi_arprot}, 25);
    report_data("evt_data", evt_data, 128);
    report_data("apb_prdata", apb_prdata, 32);
    report_data("scan_out", scan_out, 16);
    if (misses == 0) begin
      $display("reset: bench PASS");
    end else begin
      $display("reset: bench FAIL, %0d handshakes unknown", misses);
    end
    $finish;
  end

endmodule
