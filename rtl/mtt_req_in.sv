// Request port skid buffer

module mtt_req_in #(
  parameter bit SECOND_PORT = 1'b0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         open,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [2:0]   stamp_next,
  output logic         accept,
  output logic         head_valid,
  output logic [127:0] head_data,
  output logic [2:0]   head_stamp,
  output logic         second_valid,
  output logic [9:0]   second_queue,
  output logic [2:0]   second_stamp,
  input  logic         pop
);

  logic [127:0] second_data;
  logic [2:0]   head_arrival;
  logic [2:0]   second_arrival;
  logic         head_aged;
  logic         second_aged;
  logic [2:0]   counter_after;
  logic [2:0]   counter;
  logic [2:0]   head_age;
  logic [2:0]   second_age;
  logic         head_oldest;
  logic         second_oldest;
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

  // Recover the arrival count as of the last edge
  // The second port's stamp_next already counts the first port's accept of this cycle, so that
  // port rebuilds the count from its own register instead.
  always_ff @(posedge clk) begin
    if (rst) begin
      counter_after <= 3'd0;
    end else begin
      counter_after <= stamp_next + 3'(accept);
    end
  end

  assign counter = SECOND_PORT ? counter_after : stamp_next;

  // Age each entry by the arrivals since it, up to four
  // Three later arrivals put at least two into the other port, so every older entry there has left
  // and the entry is older than all that remain. Saturating there keeps the live ages within 1 to 4.
  assign head_age = counter - head_arrival;
  assign second_age = counter - second_arrival;
  assign head_oldest = head_aged || head_age >= 3'd4;
  assign second_oldest = second_aged || second_age >= 3'd4;

  // Report the negated age, so that an older entry compares as the smaller stamp
  assign head_stamp = head_oldest ? 3'd4 : 3'd0 - head_age;
  assign second_stamp = second_oldest ? 3'd4 : 3'd0 - second_age;

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_arrival <= promote ? second_arrival : stamp_next;
      head_aged <= promote && second_oldest;
    end else begin
      head_aged <= head_oldest;
    end
    if (second_load) begin
      second_arrival <= stamp_next;
      second_aged <= 1'b0;
    end else begin
      second_aged <= second_oldest;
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
