// Two-flop synchroniser

module mtt_sync #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;

  // Capture the foreign signal alone
  always_ff @(posedge clk) begin
    first_stage <= data_in;
  end

  // Reset only the second stage, so that nothing sits in front of the first
  always_ff @(posedge clk) begin
    if (rst) begin
      data_out <= RESET_VALUE;
    end else begin
      data_out <= first_stage;
    end
  end

endmodule
