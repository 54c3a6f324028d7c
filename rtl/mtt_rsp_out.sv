// Response port queue

module mtt_rsp_out #(
  parameter int DEPTH = 8
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                enq_valid,
  input  logic [95:0]         enq_data,
  output logic                out_valid,
  input  logic                out_ready,
  output logic [95:0]         out_data,
  output logic [4:0]          count,
  output logic                deq,
  output logic [DEPTH-1:0]    entry_valid,
  output logic [DEPTH*10-1:0] entry_queue,
  output logic [DEPTH-1:0]    entry_leave,
  input  logic [DEPTH-1:0]    other_valid,
  input  logic [DEPTH*10-1:0] other_queue,
  input  logic [DEPTH-1:0]    other_leave
);

  // Entries stay in their slot until they leave
  logic [DEPTH-1:0] valid;
  logic [95:0]      data [DEPTH];
  logic [DEPTH-1:0] own_wait [DEPTH];
  logic [DEPTH-1:0] other_wait [DEPTH];
  logic [DEPTH-1:0] older [DEPTH];
  logic [DEPTH-1:0] offered;

  logic [DEPTH-1:0] leave;
  logic [DEPTH-1:0] ready_idle;
  logic [DEPTH-1:0] ready_after;
  logic [DEPTH-1:0] pick_idle;
  logic [DEPTH-1:0] pick_after;
  logic [DEPTH-1:0] enq_slot;
  logic [DEPTH-1:0] enq_own;
  logic [DEPTH-1:0] enq_other;
  logic             enq_other_any;
  logic             enq_free_idle;
  logic             enq_free_after;

  assign deq = out_valid && out_ready;

  // Drive the port from the offered slot
  always_comb begin
    out_data = 96'd0;
    for (int i = 0; i < DEPTH; i++) begin
      out_data = out_data | (data[i] & {96{offered[i]}});
    end
  end

  // Report the held entries and the one that leaves on this edge
  assign leave = deq ? offered : '0;
  assign entry_valid = valid;
  assign entry_leave = leave;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_queue[i*10 +: 10] = data[i][9:0];
    end
  end

  // Find the entries that no older response of their queue holds back
  // Each entry keeps the slots of both ports that held an older response of its queue when it
  // arrived, and forgets a slot when that response leaves. The choice is made twice from the
  // registers, for an idle port and for the offered entry leaving, so the port's ready only
  // selects between the two at the end. A slot of the other port that leaves on this edge is
  // seen one edge later.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      ready_idle[i] = valid[i] && (own_wait[i] == '0) && (other_wait[i] == '0);
      ready_after[i] = valid[i] && !offered[i] && ((own_wait[i] & ~offered) == '0) && (other_wait[i] == '0);
    end
  end

  // Offer the oldest free entry
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      pick_idle[i] = ready_idle[i] && ((ready_idle & older[i]) == '0);
      pick_after[i] = ready_after[i] && ((ready_after & older[i]) == '0);
    end
  end

  // Place a new response in the first empty slot
  // The credits leave a slot empty for every response in the pipeline, so the slot is chosen
  // from the registered state.
  always_comb begin
    enq_slot = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        enq_slot = '0;
        enq_slot[i] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      enq_own[i] = valid[i] && (data[i][9:0] == enq_data[9:0]);
      enq_other[i] = other_valid[i] && (other_queue[i*10 +: 10] == enq_data[9:0]);
    end
  end

  assign enq_other_any = (enq_other != '0);
  assign enq_free_idle = (enq_own == '0) && !enq_other_any;
  assign enq_free_after = ((enq_own & ~offered) == '0) && !enq_other_any;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      out_valid <= 1'b0;
      offered <= '0;
      count <= '0;
    end else begin
      valid <= (valid & ~leave) | (enq_valid ? enq_slot : '0);
      count <= count + 5'(enq_valid) - 5'(deq);
      if (!out_valid) begin
        if (pick_idle != '0) begin
          out_valid <= 1'b1;
          offered <= pick_idle;
        end else if (enq_valid && enq_free_idle) begin
          out_valid <= 1'b1;
          offered <= enq_slot;
        end
      end else if (deq) begin
        if (pick_after != '0) begin
          offered <= pick_after;
        end else if (enq_valid && enq_free_after) begin
          offered <= enq_slot;
        end else begin
          out_valid <= 1'b0;
          offered <= '0;
        end
      end
    end
  end

  // Forget the slots that leave, and record the new entry's older responses
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (enq_valid && enq_slot[i]) begin
        own_wait[i] <= enq_own & ~leave;
        other_wait[i] <= enq_other & ~other_leave;
        older[i] <= valid & ~leave;
      end else begin
        own_wait[i] <= own_wait[i] & ~leave;
        other_wait[i] <= other_wait[i] & ~other_leave;
        older[i] <= older[i] & ~leave;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (enq_valid && enq_slot[i]) begin
        data[i] <= enq_data;
      end
    end
  end

endmodule
