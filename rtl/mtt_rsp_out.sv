// Response port queue

module mtt_rsp_out #(
  parameter int DEPTH = 8
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                enq_valid,
  input  logic [95:0]         enq_data,
  input  logic [4:0]          enq_stamp,
  output logic                out_valid,
  input  logic                out_ready,
  output logic [95:0]         out_data,
  output logic [4:0]          count,
  output logic                deq,
  output logic [DEPTH-1:0]    entry_valid,
  output logic [DEPTH*10-1:0] entry_queue,
  output logic [DEPTH*5-1:0]  entry_stamp,
  input  logic [DEPTH-1:0]    other_valid,
  input  logic [DEPTH*10-1:0] other_queue,
  input  logic [DEPTH*5-1:0]  other_stamp
);

  logic [95:0]      data [DEPTH];
  logic [4:0]       stamp [DEPTH];
  logic [DEPTH-1:0] aged;
  logic [4:0]       age [DEPTH];
  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] valid_after_pop;
  logic [DEPTH-1:0] shift_in;
  logic [DEPTH-1:0] enq_here;
  logic [DEPTH-1:0] valid_next;
  logic             head_blocked;
  logic             second_blocked;
  logic             enq_blocked;
  logic             out_valid_next;

  // Find an older response of one queue among the other port's entries
  function automatic logic older_waits(
    input logic [9:0]          queue,
    input logic [4:0]          own_age,
    input logic [DEPTH-1:0]    valids,
    input logic [DEPTH*10-1:0] queues,
    input logic [DEPTH*5-1:0]  ages
  );
    logic found;
    found = 1'b0;
    for (int j = 0; j < DEPTH; j++) begin
      found = found || (valids[j] && queues[j*10 +: 10] == queue && ages[j*5 +: 5] > own_age);
    end
    return found;
  endfunction

  assign deq = out_valid && out_ready;
  assign out_data = data[0];

  // Count the responses enqueued since each entry, up to the point where it must be the oldest
  // Fifteen later responses put at least eight into the other port, so every older one there has
  // left. The entry then reports 31, which keeps the comparison right however long it waits.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      age[i] = aged[i] ? 5'd31 : 5'(enq_stamp - stamp[i]);
    end
  end

  // Report every entry by age, less a head that leaves on this edge
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_valid[i] = valid[i] && !(i == 0 && deq);
      entry_queue[i*10 +: 10] = data[i][9:0];
      entry_stamp[i*5 +: 5] = age[i];
    end
  end

  // Shift on a dequeue, then append behind the last entry
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      shift_in[i] = deq && i < DEPTH - 1 && valid[(i + 1) % DEPTH];
      valid_after_pop[i] = deq ? shift_in[i] : valid[i];
    end
    for (int i = 0; i < DEPTH; i++) begin
      enq_here[i] = enq_valid && !valid_after_pop[i] && (i == 0 || valid_after_pop[(i + DEPTH - 1) % DEPTH]);
      valid_next[i] = valid_after_pop[i] || enq_here[i];
    end
  end

  // Check each candidate for the next head
  assign head_blocked = older_waits(data[0][9:0], age[0], other_valid, other_queue, other_stamp);
  assign second_blocked = older_waits(data[1][9:0], age[1], other_valid, other_queue, other_stamp);
  assign enq_blocked = older_waits(enq_data[9:0], 5'd0, other_valid, other_queue, other_stamp);

  // Offer the next head unless an older response of its queue waits on the other port
  always_comb begin
    if (valid_after_pop[0]) begin
      out_valid_next = deq ? !second_blocked : !head_blocked;
    end else begin
      out_valid_next = enq_valid && !enq_blocked;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      out_valid <= 1'b0;
      count <= '0;
    end else begin
      valid <= valid_next;
      out_valid <= out_valid_next;
      count <= count + 5'(enq_valid) - 5'(deq);
    end
  end

  // Mark entries that have become the oldest of their queue
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (shift_in[i]) begin
        aged[i] <= aged[(i + 1) % DEPTH] || age[(i + 1) % DEPTH] >= 5'd16;
      end else if (enq_here[i]) begin
        aged[i] <= 1'b0;
      end else begin
        aged[i] <= aged[i] || age[i] >= 5'd16;
      end
    end
  end

  // Move the payload only where an entry arrives
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (shift_in[i]) begin
        data[i] <= data[(i + 1) % DEPTH];
        stamp[i] <= stamp[(i + 1) % DEPTH];
      end else if (enq_here[i]) begin
        data[i] <= enq_data;
        stamp[i] <= enq_stamp;
      end
    end
  end

endmodule
