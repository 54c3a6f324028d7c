// Host write bus feedthrough

module mtt_feedthrough (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [511:0] ftin_data,
  input  logic [63:0]  ftin_be,
  input  logic [23:0]  ftin_side,
  output logic [511:0] ftout_data,
  output logic [63:0]  ftout_be,
  output logic [23:0]  ftout_side
);

  logic [23:0]  first_side;
  logic [511:0] first_data;
  logic [63:0]  first_be;
  logic         first_clock;
  logic         second_clock;

  // Clock the sideband on every edge
  always_ff @(posedge clk) begin
    if (rst) begin
      first_side <= '0;
      ftout_side <= '0;
    end else begin
      first_side <= ftin_side;
      ftout_side <= first_side;
    end
  end

  // Gate each stage's payload by the write-valid bit entering it
  mtt_clock_gate u_first_gate (
    .clk_in      (clk),
    .enable      (ftin_side[0]),
    .test_enable (scan_en),
    .clk_out     (first_clock)
  );

  mtt_clock_gate u_second_gate (
    .clk_in      (clk),
    .enable      (first_side[0]),
    .test_enable (scan_en),
    .clk_out     (second_clock)
  );

  // Capture data and byte enables
  always_ff @(posedge first_clock) begin
    first_data <= ftin_data;
    first_be <= ftin_be;
  end

  always_ff @(posedge second_clock) begin
    ftout_data <= first_data;
    ftout_be <= first_be;
  end

endmodule
