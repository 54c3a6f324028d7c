// Request port skid buffer

module mtt_req_in (
  input  logic         clk,
  input  logic         rst,
  input  logic         open,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  output logic         head_valid,
  output logic [127:0] head_data,
  output logic         second_valid,
  output logic [9:0]   second_queue,
  input  logic         pop
);

  logic [127:0] second_data;
  logic         accept;
  logic         promote;
  logic         head_after_pop;
  logic         second_after_pop;
  logic         head_load;
  logic         second_load;
  logic         head_valid_next;
  logic         second_valid_next;

  assign accept = in_valid && in_ready;
  assign second_queue = second_data[9:0];

  // Move the second entry up on a pop
  assign promote = pop && second_valid;
  assign head_after_pop = pop ? second_valid : head_valid;
  assign second_after_pop = pop ? 1'b0 : second_valid;

  // Put an accepted request in the first free entry
  assign head_valid_next = head_after_pop || accept;
  assign second_valid_next = second_after_pop || (accept && head_after_pop);
  assign head_load = promote || (accept && !head_after_pop);
  assign second_load = accept && head_after_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      second_valid <= second_valid_next;
      in_ready <= open && !second_valid_next;
    end
  end

  // Register the payload on the accepting edge
  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= promote ? second_data : in_data;
    end
    if (second_load) begin
      second_data <= in_data;
    end
  end

endmodule
