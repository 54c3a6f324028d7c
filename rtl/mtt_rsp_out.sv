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
  output logic [DEPTH-1:0]    entry_offered,
  input  logic [DEPTH-1:0]    other_valid,
  input  logic [DEPTH*10-1:0] other_queue,
  input  logic [DEPTH-1:0]    other_offered,
  input  logic                other_deq
);

  // Entries stay in their slot until they leave
  logic [DEPTH-1:0] valid;
  logic [95:0]      data [DEPTH];
  logic [DEPTH-1:0] own_wait [DEPTH];
  logic [DEPTH-1:0] other_wait [DEPTH];
  logic [DEPTH-1:0] older [DEPTH];
  logic [DEPTH-1:0] offered;

  logic [DEPTH-1:0] leave;
  logic [DEPTH-1:0] other_leave;
  logic [DEPTH-1:0] other_gone [2];
  logic [DEPTH-1:0] ready_idle [2];
  logic [DEPTH-1:0] ready_after [2];
  logic [DEPTH-1:0] pick_idle [2];
  logic [DEPTH-1:0] pick_after [2];
  logic [DEPTH-1:0] enq_slot;
  logic [DEPTH-1:0] enq_own;
  logic [DEPTH-1:0] enq_other;
  logic             enq_free_idle [2];
  logic             enq_free_after [2];
  logic             idle_valid [2];
  logic [DEPTH-1:0] idle_offer [2];
  logic             after_valid [2];
  logic [DEPTH-1:0] after_offer [2];

  assign deq = out_valid && out_ready;

  // Drive the port from the offered slot
  always_comb begin
    out_data = 96'd0;
    for (int i = 0; i < DEPTH; i++) begin
      out_data = out_data | (data[i] & {96{offered[i]}});
    end
  end

  // Report the held entries and the offered one
  assign leave = deq ? offered : '0;
  assign other_leave = other_deq ? other_offered : '0;
  assign entry_valid = valid;
  assign entry_offered = offered;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_queue[i*10 +: 10] = data[i][9:0];
    end
  end

  // Mask the other port's offered slot for the case that it leaves
  assign other_gone[0] = '0;
  assign other_gone[1] = other_offered;

  // Find the entries that no older response of their queue holds back
  // Each entry keeps the slots of both ports that held an older response of its queue when it
  // arrived, and forgets a slot when that response leaves. The choice is made from the registers
  // for both outcomes of each port's offer, this port idle or leaving and the other port's offer
  // staying or leaving, so the two readies only select among the four at the end.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < DEPTH; i++) begin
        ready_idle[k][i] = valid[i] && (own_wait[i] == '0) && ((other_wait[i] & ~other_gone[k]) == '0);
        ready_after[k][i] = valid[i] && !offered[i] && ((own_wait[i] & ~offered) == '0) &&
                            ((other_wait[i] & ~other_gone[k]) == '0);
      end
    end
  end

  // Offer the oldest free entry
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < DEPTH; i++) begin
        pick_idle[k][i] = ready_idle[k][i] && ((ready_idle[k] & older[i]) == '0);
        pick_after[k][i] = ready_after[k][i] && ((ready_after[k] & older[i]) == '0);
      end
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

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      enq_free_idle[k] = (enq_own == '0) && ((enq_other & ~other_gone[k]) == '0);
      enq_free_after[k] = ((enq_own & ~offered) == '0) && ((enq_other & ~other_gone[k]) == '0);
    end
  end

  // Choose the next offer for each outcome of the other port's offer
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      if (pick_idle[k] != '0) begin
        idle_valid[k] = 1'b1;
        idle_offer[k] = pick_idle[k];
      end else if (enq_valid && enq_free_idle[k]) begin
        idle_valid[k] = 1'b1;
        idle_offer[k] = enq_slot;
      end else begin
        idle_valid[k] = 1'b0;
        idle_offer[k] = '0;
      end

      if (pick_after[k] != '0) begin
        after_valid[k] = 1'b1;
        after_offer[k] = pick_after[k];
      end else if (enq_valid && enq_free_after[k]) begin
        after_valid[k] = 1'b1;
        after_offer[k] = enq_slot;
      end else begin
        after_valid[k] = 1'b0;
        after_offer[k] = '0;
      end
    end
  end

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
        out_valid <= idle_valid[other_deq];
        offered <= idle_offer[other_deq];
      end else if (deq) begin
        out_valid <= after_valid[other_deq];
        offered <= after_offer[other_deq];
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
