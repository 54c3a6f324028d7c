// Translation cache

module mtt_xlate_cache (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Set read in CHK
  input  logic         lookup_valid,
  input  logic [7:0]   lookup_set,
  input  logic         reset_valid,

  // Key slots under a generation sweep
  input  logic [511:0] in_pass,

  // TC stage
  input  logic         tc_valid,
  input  logic [3:0]   tc_kind,
  input  logic [127:0] tc_request,
  input  logic         tc_port,
  input  logic [8:0]   tc_slot,
  input  logic [89:0]  tc_aux,
  input  logic         tc_key_hit,
  input  logic [127:0] tc_key_entry,
  input  logic [8:0]   tc_key_slot,
  input  logic [7:0]   tc_key_generation,
  input  logic         tc_fill_ok,
  input  logic [7:0]   tc_xlate_set,
  input  logic [3:0]   tc_early_status,
  input  logic         tc_address_bad,
  input  logic [36:0]  tc_relative_first,
  input  logic [36:0]  tc_relative_last,
  input  logic [12:0]  tc_grant_length,

  // CMT stage
  output logic         cmt_valid,
  output logic [3:0]   cmt_kind,
  output logic [127:0] cmt_request,
  output logic         cmt_port,
  output logic [8:0]   cmt_slot,
  output logic [89:0]  cmt_aux,
  output logic         cmt_key_hit,
  output logic [127:0] cmt_key_entry,
  output logic [8:0]   cmt_key_slot,
  output logic [7:0]   cmt_key_generation,
  output logic [3:0]   cmt_status,
  output logic         cmt_xlate_hit,
  output logic [63:0]  cmt_xlate_entry,
  output logic [12:0]  cmt_grant_length,
  output logic [63:5]  cmt_line_address,
  output logic [1:0]   cmt_line_entry
);

  localparam logic [3:0] KIND_TABLE_RESULT = 4'd3;
  localparam logic [3:0] KIND_SWEEP = 4'd8;

  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_BOUNDS = 4'd5;

  // Tag word: valid 33, key slot 32:24, generation 23:16, relative page 23:8 in 15:0
  logic [33:0]  tag_rdata [4];
  logic [63:0]  entry_rdata [4];
  logic [3:0]   tag_ce;
  logic [3:0]   tag_we;
  logic [3:0]   entry_ce;
  logic [3:0]   entry_we;
  logic [7:0]   port_addr;
  logic [33:0]  tag_wdata;

  // Planned write, done in the hole while the operation sits in CMT
  logic [3:0]   write_tag;
  logic [3:0]   write_entry;
  logic [7:0]   write_set;
  logic [33:0]  write_word;
  logic [63:0]  write_data;
  logic [3:0]   plan_tag;
  logic [3:0]   plan_entry;

  logic [3:0]   tag_valid;
  logic [3:0]   match;
  logic [3:0]   clear;
  logic [63:0]  hit_entry;
  logic         hit;
  logic         write_access;
  logic         bounds_bad;
  logic [3:0]   status;
  logic [1:0]   fill_way;
  logic [1:0]   victim_turn;
  logic         filling;
  logic [47:0]  line;
  logic         cmt_clock;

  // Share the port between CHK reads, reset clears and CMT writes
  assign port_addr = (cmt_valid && (|write_tag)) ? write_set : lookup_set;
  assign tag_wdata = reset_valid ? 34'd0 : write_word;

  for (genvar w = 0; w < 4; w++) begin : g_way
    assign tag_we[w] = reset_valid || (cmt_valid && write_tag[w]);
    assign tag_ce[w] = lookup_valid || tag_we[w];
    assign entry_we[w] = cmt_valid && write_entry[w];
    assign entry_ce[w] = lookup_valid || entry_we[w];

    mtt_sram_1rw #(.DEPTH(256), .WIDTH(34)) u_tag (
      .clk   (clk),
      .ce    (tag_ce[w]),
      .we    (tag_we[w]),
      .addr  (port_addr),
      .wdata (tag_wdata),
      .rdata (tag_rdata[w])
    );

    mtt_sram_1rw #(.DEPTH(256), .WIDTH(64)) u_entry (
      .clk   (clk),
      .ce    (entry_ce[w]),
      .we    (entry_we[w]),
      .addr  (port_addr),
      .wdata (write_data),
      .rdata (entry_rdata[w])
    );

    // Compare the tag in the read cycle
    assign tag_valid[w] = tag_rdata[w][33];
    assign match[w] = tag_valid[w] && (tag_rdata[w][32:24] == tc_key_slot) && (tag_rdata[w][23:16] == tc_key_generation)
                      && (tag_rdata[w][15:0] == tc_relative_first[23:8]);

    // Clear translations of swept key slots
    assign clear[w] = tag_valid[w] && in_pass[tag_rdata[w][32:24]];
  end

  // Select the hit way's entry
  always_comb begin
    hit_entry = 64'd0;
    for (int w = 0; w < 4; w++) begin
      hit_entry = hit_entry | (match[w] ? entry_rdata[w] : 64'd0);
    end
  end

  // Treat a write to a page that is not writable as a miss
  assign write_access = tc_request[126];
  assign hit = (|match) && !(write_access && !hit_entry[48]);

  // Finish the bounds check and rank the status
  assign bounds_bad = tc_address_bad || tc_relative_first[36] || tc_relative_last[36]
                      || (tc_relative_last[35:24] != 12'd0) || (tc_relative_last[23:0] >= tc_key_entry[87:64]);

  always_comb begin
    status = tc_early_status;
    if (tc_key_hit && (tc_early_status == STATUS_OK) && bounds_bad) begin
      status = STATUS_BOUNDS;
    end
  end

  // Address the table line of the relative page
  assign line = {1'b0, tc_key_entry[127:88], 7'd0} + {26'd0, tc_relative_first[23:2]};

  // Pick the fill way: the page's own way, a free way, then the turn
  always_comb begin
    fill_way = victim_turn;
    for (int w = 3; w >= 0; w--) begin
      if (!tag_valid[w]) begin
        fill_way = 2'(w);
      end
    end
    for (int w = 3; w >= 0; w--) begin
      if (match[w]) begin
        fill_way = 2'(w);
      end
    end
  end

  assign filling = tc_valid && (tc_kind == KIND_TABLE_RESULT) && tc_fill_ok;

  always_comb begin
    plan_tag = 4'b0000;
    plan_entry = 4'b0000;
    if (filling) begin
      plan_tag[fill_way] = 1'b1;
      plan_entry[fill_way] = 1'b1;
    end else if (tc_valid && (tc_kind == KIND_SWEEP)) begin
      plan_tag = clear;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cmt_valid <= 1'b0;
      write_tag <= 4'b0000;
      write_entry <= 4'b0000;
      victim_turn <= 2'd0;
    end else begin
      cmt_valid <= tc_valid;
      write_tag <= plan_tag;
      write_entry <= plan_entry;
      if (filling && !(|match) && (&tag_valid)) begin
        victim_turn <= victim_turn + 2'd1;
      end
    end
  end

  // Register the operation into CMT
  mtt_clock_gate u_cmt_gate (
    .clk_in      (clk),
    .enable      (tc_valid),
    .test_enable (scan_en),
    .clk_out     (cmt_clock)
  );

  always_ff @(posedge cmt_clock) begin
    cmt_kind <= tc_kind;
    cmt_request <= tc_request;
    cmt_port <= tc_port;
    cmt_slot <= tc_slot;
    cmt_aux <= tc_aux;
    cmt_key_hit <= tc_key_hit;
    cmt_key_entry <= tc_key_entry;
    cmt_key_slot <= tc_key_slot;
    cmt_key_generation <= tc_key_generation;
    cmt_status <= status;
    cmt_xlate_hit <= hit;
    cmt_xlate_entry <= (tc_kind == KIND_TABLE_RESULT) ? tc_aux[88:25] : hit_entry;
    cmt_grant_length <= tc_grant_length;
    cmt_line_address <= {11'd0, line};
    cmt_line_entry <= tc_relative_first[1:0];
    write_set <= tc_xlate_set;
    write_word <= (tc_kind == KIND_SWEEP) ? 34'd0 : {1'b1, tc_key_slot, tc_key_generation, tc_relative_first[23:8]};
    write_data <= tc_aux[88:25];
  end

endmodule
