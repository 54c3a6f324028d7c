// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_BITS = 32768;
  localparam time HALF_PERIOD = 5ns;

  // Clocks, resets and test pins
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Functional inputs held idle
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

  // Functional outputs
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

  // Run both clocks in phase at the shift rate
  always #(HALF_PERIOD) clk = ~clk;
  always #(HALF_PERIOD) pclk = ~pclk;

  // Chain lengths and pattern state
  int length [CHAINS];
  int pattern_bits [CHAINS];
  bit sent [CHAINS][MAX_BITS];
  logic [31:0] lfsr [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  int extra;
  int cycles;
  int misses;
  logic expected;

  initial begin
    // Read the chain lengths
    if (!$value$plusargs("extra=%d", extra)) begin
      extra = 64;
    end
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      int value;
      name = $sformatf("length%0d=%%d", chain);
      value = 0;
      if ($value$plusargs(name, value)) begin
        length[chain] = value;
      end else begin
        length[chain] = 0;
      end
      pattern_bits[chain] = length[chain] + extra;
      if (length[chain] <= 0 || 2 * length[chain] + extra > MAX_BITS) begin
        $display("scan: chain %0d has length %0d, which the bench cannot shift", chain, length[chain]);
        $display("scan: bench FAIL");
        $finish;
      end
      if (2 * length[chain] + extra > cycles) begin
        cycles = 2 * length[chain] + extra;
      end
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      checked[chain] = 0;
      errors[chain] = 0;
      first_error[chain] = -1;
    end
    $display("scan: shifting %0d cycles, %0d pattern bits beyond each chain length", cycles, extra);

    // Shift, driving each scan_in before the edge and checking each scan_out after it
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = cycle + 1 - length[chain];
        if (position >= 0 && position < pattern_bits[chain]) begin
          // Each SDFH stage inverts, so an odd chain returns the pattern inverted
          expected = sent[chain][position] ^ length[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (first_error[chain] < 0) begin
              first_error[chain] = cycle + 1;
            end
          end
        end
      end
      if ((cycle + 1) % 500 == 0) begin
        $display("scan: %0d of %0d cycles shifted", cycle + 1, cycles);
      end
    end

    // Report each chain
    misses = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && checked[chain] == pattern_bits[chain]) begin
        $display("scan: chain %0d ok, %0d bits after %0d cycles", chain, checked[chain], length[chain]);
      end else begin
        misses++;
        $display("scan: chain %0d MISS, %0d of %0d bits wrong, first after edge %0d (length %0d)",
                 chain, errors[chain], checked[chain], first_error[chain], length[chain]);
      end
    end
    if (misses == 0) begin
      $display("scan: bench PASS");
    end else begin
      $display("scan: bench FAIL, %0d chains missed", misses);
    end
    $finish;
  end

endmodule
