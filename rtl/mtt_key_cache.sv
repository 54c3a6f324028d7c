// Key cache

module mtt_key_cache (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Set read in ARB
  input  logic         lookup_valid,
  input  logic [7:0]   lookup_set,
  input  logic         reset_valid,

  // KC stage
  input  logic         kc_valid,
  input  logic [3:0]   kc_kind,
  input  logic [127:0] kc_request,
  input  logic         kc_port,
  input  logic [8:0]   kc_slot,
  input  logic [89:0]  kc_aux,
  input  logic [127:0] kc_walk_key_entry,

  // Generation sweep
  input  logic         sweep_take,
  output logic         sweep_request,
  output logic [7:0]   sweep_set,
  output logic [511:0] in_pass,

  // CHK stage
  output logic         chk_valid,
  output logic [3:0]   chk_kind,
  output logic [127:0] chk_request,
  output logic         chk_port,
  output logic [8:0]   chk_slot,
  output logic [89:0]  chk_aux,
  output logic         chk_key_hit,
  output logic [127:0] chk_key_entry,
  output logic [8:0]   chk_key_slot,
  output logic [7:0]   chk_key_generation,
  output logic         chk_fill_ok
);

  localparam logic [3:0] KIND_PORT = 4'd0;
  localparam logic [3:0] KIND_REPLAY = 4'd1;
  localparam logic [3:0] KIND_KEY_RESULT = 4'd2;
  localparam logic [3:0] KIND_TABLE_RESULT = 4'd3;
  localparam logic [3:0] KIND_INVALIDATE = 4'd7;

  // Tag word: valid 24, key index 23:8 in 23:8, generation 7:0
  logic [31:0]  tag_rdata [2];
  logic [127:0] entry_rdata [2];
  logic [1:0]   tag_ce;
  logic [1:0]   tag_we;
  logic [1:0]   entry_ce;
  logic [1:0]   entry_we;
  logic [7:0]   port_addr;
  logic [31:0]  tag_wdata;

  // Planned write, done in the hole while the operation sits in CHK
  logic         write_tag;
  logic         write_entry;
  logic         write_way;
  logic [31:0]  write_word;
  logic         write_cross;
  logic         plan_tag;
  logic         plan_entry;
  logic         plan_way;
  logic [31:0]  plan_word;
  logic         plan_cross;

  logic [1:0]   kc_blocked;
  logic [7:0]   set;
  logic [15:0]  index_high;
  logic [1:0]   tag_valid;
  logic [7:0]   tag_generation [2];
  logic [1:0]   match;
  logic         hit;
  logic         hit_way;
  logic         faulting;
  logic [1:0]   crossing;
  logic [1:0]   usable;
  logic         victim_toggle;
  logic         fill_possible;
  logic         fill_way;
  logic         fill_bump;
  logic [7:0]   fill_generation;

  logic         next_hit;
  logic [127:0] next_entry;
  logic [8:0]   next_key_slot;
  logic [7:0]   next_generation;
  logic         next_fill_ok;
  logic         chk_clock;

  // Sweep state per key slot
  logic [511:0] need;
  logic         pass_active;
  logic         pass_taken;
  logic [2:0]   pass_drain;

  assign set = kc_request[25:18];
  assign index_high = kc_request[41:26];

  // Share the port between ARB reads, reset clears and hole writes
  assign port_addr = (chk_valid && write_tag) ? chk_key_slot[7:0] : lookup_set;
  assign tag_wdata = reset_valid ? 32'd0 : write_word;

  for (genvar w = 0; w < 2; w++) begin : g_way
    assign tag_we[w] = reset_valid || (chk_valid && write_tag && (write_way == 1'(w)));
    assign tag_ce[w] = lookup_valid || tag_we[w];
    assign entry_we[w] = chk_valid && write_entry && (write_way == 1'(w));
    assign entry_ce[w] = (lookup_valid && !reset_valid) || entry_we[w];

    mtt_sram_1rw #(.DEPTH(256), .WIDTH(32)) u_tag (
      .clk   (clk),
      .ce    (tag_ce[w]),
      .we    (tag_we[w]),
      .addr  (port_addr),
      .wdata (tag_wdata),
      .rdata (tag_rdata[w])
    );

    mtt_sram_1rw #(.DEPTH(256), .WIDTH(128)) u_entry (
      .clk   (clk),
      .ce    (entry_ce[w]),
      .we    (entry_we[w]),
      .addr  (port_addr),
      .wdata (chk_key_entry),
      .rdata (entry_rdata[w])
    );

    assign tag_valid[w] = tag_rdata[w][24];
    assign tag_generation[w] = tag_rdata[w][7:0];
    assign match[w] = tag_valid[w] && (tag_rdata[w][23:8] == index_high);
    assign crossing[w] = (tag_generation[w][6:0] == 7'h7F);
    assign usable[w] = !(crossing[w] && kc_blocked[w]);
  end

  // Read the sweep flags of the set's two slots in KC
  // The read runs beside the macro access, so the address in ARB drives only the macros.
  assign kc_blocked[0] = need[{1'b0, set}] || in_pass[{1'b0, set}];
  assign kc_blocked[1] = need[{1'b1, set}] || in_pass[{1'b1, set}];

  assign hit = |match;
  assign hit_way = match[1];
  assign faulting = (kc_aux[7:5] != 3'd0);

  // Pick the fill way: the key's own way, a free way, then the turn
  always_comb begin
    fill_possible = 1'b1;
    fill_bump = 1'b1;
    fill_way = victim_toggle;
    if (hit) begin
      fill_way = hit_way;
      fill_bump = 1'b0;
    end else if (!tag_valid[0] && usable[0]) begin
      fill_way = 1'b0;
    end else if (!tag_valid[1] && usable[1]) begin
      fill_way = 1'b1;
    end else if (usable[victim_toggle]) begin
      fill_way = victim_toggle;
    end else if (usable[!victim_toggle]) begin
      fill_way = !victim_toggle;
    end else begin
      fill_possible = 1'b0;
    end
    fill_generation = tag_generation[fill_way] + {7'd0, fill_bump};
  end

  // Plan the result of each kind
  always_comb begin
    next_hit = hit;
    next_entry = entry_rdata[hit_way];
    next_key_slot = {hit_way, set};
    next_generation = tag_generation[hit_way];
    next_fill_ok = 1'b0;
    plan_tag = 1'b0;
    plan_entry = 1'b0;
    plan_way = fill_way;
    plan_word = {7'd0, 1'b1, index_high, fill_generation};
    plan_cross = 1'b0;
    case (kc_kind)
      KIND_KEY_RESULT: begin
        next_hit = 1'b1;
        next_entry = kc_walk_key_entry;
        next_key_slot = {fill_way, set};
        next_generation = fill_generation;
        if (!faulting && fill_possible) begin
          plan_tag = 1'b1;
          plan_entry = 1'b1;
          plan_cross = fill_bump && crossing[fill_way];
        end
      end
      KIND_TABLE_RESULT: begin
        next_hit = 1'b1;
        next_entry = kc_walk_key_entry;
        next_key_slot = kc_aux[16:8];
        next_generation = kc_aux[24:17];
        next_fill_ok = !faulting && match[kc_aux[16]] && (tag_generation[kc_aux[16]] == kc_aux[24:17]);
      end
      KIND_INVALIDATE: begin
        plan_way = hit_way;
        if (hit) begin
          plan_tag = 1'b1;
          if (kc_aux[89] && usable[hit_way]) begin
            plan_word = {7'd0, 1'b1, index_high, tag_generation[hit_way] + 8'd1};
            plan_cross = crossing[hit_way];
          end else begin
            plan_word = {7'd0, 1'b0, index_high, tag_generation[hit_way]};
          end
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chk_valid <= 1'b0;
      write_tag <= 1'b0;
      write_entry <= 1'b0;
      write_cross <= 1'b0;
      victim_toggle <= 1'b0;
    end else begin
      chk_valid <= kc_valid;
      write_tag <= kc_valid && plan_tag;
      write_entry <= kc_valid && plan_entry;
      write_cross <= kc_valid && plan_cross;
      if (kc_valid && (kc_kind == KIND_KEY_RESULT) && plan_tag && fill_bump) begin
        victim_toggle <= !victim_toggle;
      end
    end
  end

  // Register the operation into CHK
  mtt_clock_gate u_chk_gate (
    .clk_in      (clk),
    .enable      (kc_valid),
    .test_enable (scan_en),
    .clk_out     (chk_clock)
  );

  always_ff @(posedge chk_clock) begin
    chk_kind <= kc_kind;
    chk_request <= kc_request;
    chk_port <= kc_port;
    chk_slot <= kc_slot;
    chk_aux <= kc_aux;
    chk_key_hit <= next_hit && ((kc_kind == KIND_PORT) || (kc_kind == KIND_REPLAY) || (kc_kind == KIND_KEY_RESULT) || (kc_kind == KIND_TABLE_RESULT));
    chk_key_entry <= next_entry;
    chk_key_slot <= (kc_kind == KIND_INVALIDATE) ? {plan_way, set} : next_key_slot;
    chk_key_generation <= next_generation;
    chk_fill_ok <= next_fill_ok;
    write_way <= plan_way;
    write_word <= plan_word;
  end

  // Note a slot that enters a new half of its generation range
  always_ff @(posedge clk) begin
    if (rst) begin
      need <= {512{1'b0}};
      in_pass <= {512{1'b0}};
      pass_active <= 1'b0;
      pass_taken <= 1'b0;
      pass_drain <= 3'd0;
      sweep_set <= 8'd0;
    end else begin
      if (!pass_active && (|need)) begin
        pass_active <= 1'b1;
        pass_taken <= 1'b0;
        sweep_set <= 8'd0;
        in_pass <= need;
        need <= {512{1'b0}};
      end else if (pass_active && !pass_taken) begin
        if (sweep_take) begin
          sweep_set <= sweep_set + 8'd1;
          if (sweep_set == 8'hFF) begin
            pass_taken <= 1'b1;
            pass_drain <= 3'd5;
          end
        end
      end else if (pass_active) begin
        if (pass_drain == 3'd0) begin
          pass_active <= 1'b0;
          in_pass <= {512{1'b0}};
        end else begin
          pass_drain <= pass_drain - 3'd1;
        end
      end
      if (chk_valid && write_cross) begin
        need[{write_way, chk_key_slot[7:0]}] <= 1'b1;
      end
    end
  end

  assign sweep_request = pass_active && !pass_taken;

endmodule
