// Table walker

module mtt_walker #(
  parameter int NUM_WALKS = 16
) (
  input  logic         clk,
  input  logic         rst,

  input  logic [63:5]  key_base,
  input  logic [3:0]   ar_cache,
  input  logic [2:0]   ar_prot,

  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [63:0]  axi_araddr,
  output logic [4:0]   axi_arid,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [255:0] axi_rdata,
  input  logic [4:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         axi_rlast,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         req_valid,
  input  logic [1:0]   req_op,
  input  logic [4:0]   req_slot,
  input  logic [9:0]   req_queue,
  input  logic [8:0]   req_park_slot,
  input  logic         req_port,
  input  logic [1:0]   req_access,
  input  logic [23:0]  req_key_index,
  input  logic [127:0] req_key_entry,
  input  logic [8:0]   req_key_slot,
  input  logic [7:0]   req_key_generation,
  input  logic [63:5]  req_line_address,
  input  logic [1:0]   req_line_entry,
  output logic         slot_free,

  input  logic [1:0]   response_free,
  output logic         result_next_valid,
  output logic         result_next_port,
  output logic         result_valid,
  input  logic         result_ready,
  output logic [4:0]   result_slot,
  output logic         result_kind,
  output logic [2:0]   result_fault,
  output logic [9:0]   result_queue,
  output logic [8:0]   result_park_slot,
  output logic         result_port,
  output logic [1:0]   result_access,
  output logic [23:0]  result_key_index,
  output logic [127:0] result_key_entry,
  output logic [8:0]   result_key_slot,
  output logic [7:0]   result_key_generation,
  output logic [63:0]  result_xlate_entry,

  input  logic         invalidate,
  input  logic         flush_lines,
  output logic         inv_busy
);

  localparam int LINES = 64;

  // Slot states
  localparam logic [2:0] SLOT_FREE          = 3'd0;
  localparam logic [2:0] SLOT_LOOKUP        = 3'd1;
  localparam logic [2:0] SLOT_WAIT_READ     = 3'd2;
  localparam logic [2:0] SLOT_OUTSTANDING   = 3'd3;
  localparam logic [2:0] SLOT_READY         = 3'd4;
  localparam logic [2:0] SLOT_RESULT        = 3'd5;
  localparam logic [2:0] SLOT_WAIT_CONTINUE = 3'd6;

  // Walk kinds and request operations
  localparam logic       KIND_KEY      = 1'b0;
  localparam logic       KIND_TABLE    = 1'b1;
  localparam logic [1:0] OP_KEY        = 2'd0;
  localparam logic [1:0] OP_TABLE      = 2'd1;
  localparam logic [1:0] OP_CONTINUE   = 2'd2;
  localparam logic [1:0] OP_RELEASE    = 2'd3;

  // Fault causes
  localparam logic [2:0] FAULT_NONE         = 3'd0;
  localparam logic [2:0] FAULT_KEY_INVALID  = 3'd1;
  localparam logic [2:0] FAULT_PAGE_INVALID = 3'd2;
  localparam logic [2:0] FAULT_READ_ONLY    = 3'd3;
  localparam logic [2:0] FAULT_KEY_BUS      = 3'd4;
  localparam logic [2:0] FAULT_TABLE_BUS    = 3'd5;

  // Round-robin and one-hot helpers for slots
  // The prefix ORs double their span on each step, so that a pick takes logarithmic depth.
  function automatic logic [NUM_WALKS-1:0] slots_above(input logic [NUM_WALKS-1:0] grant);
    slots_above = grant << 1;
    for (int step = 1; step < NUM_WALKS; step = step * 2) begin
      slots_above = slots_above | (slots_above << step);
    end
  endfunction

  function automatic logic [NUM_WALKS-1:0] first_slot(input logic [NUM_WALKS-1:0] request);
    first_slot = request & ~slots_above(request);
  endfunction

  function automatic logic [NUM_WALKS-1:0] pick_slot(input logic [NUM_WALKS-1:0] request,
                                                     input logic [NUM_WALKS-1:0] above);
    if ((request & above) != '0) begin
      pick_slot = first_slot(request & above);
    end else begin
      pick_slot = first_slot(request);
    end
  endfunction

  function automatic logic [4:0] slot_number(input logic [NUM_WALKS-1:0] onehot);
    logic [NUM_WALKS-1:0] members;
    for (int b = 0; b < 5; b++) begin
      for (int i = 0; i < NUM_WALKS; i++) begin
        members[i] = ((i >> b) & 1) == 1;
      end
      slot_number[b] = (onehot & members) != '0;
    end
  endfunction

  // Round-robin and one-hot helpers for lines
  function automatic logic [LINES-1:0] lines_above(input logic [LINES-1:0] grant);
    lines_above = grant << 1;
    for (int step = 1; step < LINES; step = step * 2) begin
      lines_above = lines_above | (lines_above << step);
    end
  endfunction

  function automatic logic [LINES-1:0] first_line(input logic [LINES-1:0] request);
    first_line = request & ~lines_above(request);
  endfunction

  function automatic logic [LINES-1:0] pick_line(input logic [LINES-1:0] request,
                                                 input logic [LINES-1:0] above);
    if ((request & above) != '0) begin
      pick_line = first_line(request & above);
    end else begin
      pick_line = first_line(request);
    end
  endfunction

  function automatic logic [5:0] line_number(input logic [LINES-1:0] onehot);
    logic [LINES-1:0] members;
    for (int b = 0; b < 6; b++) begin
      for (int e = 0; e < LINES; e++) begin
        members[e] = ((e >> b) & 1) == 1;
      end
      line_number[b] = (onehot & members) != '0;
    end
  endfunction

  function automatic logic [LINES-1:0] line_bit(input logic [5:0] index);
    line_bit = '0;
    line_bit[index] = 1'b1;
  endfunction

  // Slot registers
  logic [2:0]           slot_state_q [NUM_WALKS];
  logic [NUM_WALKS-1:0] slot_kind_q;
  logic [NUM_WALKS-1:0] slot_stale_q;
  logic [NUM_WALKS-1:0] slot_from_buffer_q;
  logic [NUM_WALKS-1:0] slot_bus_error_q;
  logic [9:0]           slot_queue_q [NUM_WALKS];
  logic [8:0]           slot_park_slot_q [NUM_WALKS];
  logic [NUM_WALKS-1:0] slot_port_q;
  logic [1:0]           slot_access_q [NUM_WALKS];
  logic [23:0]          slot_key_index_q [NUM_WALKS];
  logic [127:0]         slot_key_entry_q [NUM_WALKS];
  logic [8:0]           slot_key_slot_q [NUM_WALKS];
  logic [7:0]           slot_key_generation_q [NUM_WALKS];
  logic [63:5]          slot_line_address_q [NUM_WALKS];
  logic [1:0]           slot_line_entry_q [NUM_WALKS];
  logic [5:0]           slot_line_index_q [NUM_WALKS];

  logic [2:0]           slot_state_d [NUM_WALKS];
  logic [NUM_WALKS-1:0] slot_kind_d;
  logic [NUM_WALKS-1:0] slot_stale_d;

  // Slot state summaries
  logic [NUM_WALKS-1:0] slot_is_free;
  logic [NUM_WALKS-1:0] slot_wants_read;
  logic [NUM_WALKS-1:0] slot_is_outstanding;
  logic [NUM_WALKS-1:0] slot_is_ready;
  logic [NUM_WALKS-1:0] slot_waits_continue;

  always_comb begin
    for (int i = 0; i < NUM_WALKS; i++) begin
      slot_is_free[i] = slot_state_q[i] == SLOT_FREE;
      slot_wants_read[i] = slot_state_q[i] == SLOT_WAIT_READ;
      slot_is_outstanding[i] = slot_state_q[i] == SLOT_OUTSTANDING;
      slot_is_ready[i] = slot_state_q[i] == SLOT_READY;
      slot_waits_continue[i] = slot_state_q[i] == SLOT_WAIT_CONTINUE;
    end
  end

  // Register the walk request
  // CMT decides a request late in its cycle, so the walker acts on it one edge later. The free
  // flag below counts a request still in this register.
  logic         req_valid_q;
  logic [1:0]   req_op_q;
  logic [4:0]   req_slot_q;
  logic [9:0]   req_queue_q;
  logic [8:0]   req_park_slot_q;
  logic         req_port_q;
  logic [1:0]   req_access_q;
  logic [23:0]  req_key_index_q;
  logic [127:0] req_key_entry_q;
  logic [8:0]   req_key_slot_q;
  logic [7:0]   req_key_generation_q;
  logic [63:5]  req_line_address_q;
  logic [1:0]   req_line_entry_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid_q <= 1'b0;
    end else begin
      req_valid_q <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      req_op_q <= req_op;
      req_slot_q <= req_slot;
      req_queue_q <= req_queue;
      req_park_slot_q <= req_park_slot;
      req_port_q <= req_port;
      req_access_q <= req_access;
      req_key_index_q <= req_key_index;
      req_key_entry_q <= req_key_entry;
      req_key_slot_q <= req_key_slot;
      req_key_generation_q <= req_key_generation;
      req_line_address_q <= req_line_address;
      req_line_entry_q <= req_line_entry;
    end
  end

  // Decode walk requests
  logic [NUM_WALKS-1:0] allocate_onehot;
  logic [4:0]           allocate_number;
  logic                 request_new;
  logic                 request_table;
  logic [NUM_WALKS-1:0] new_walk;
  logic [NUM_WALKS-1:0] continue_walk;
  logic [NUM_WALKS-1:0] release_walk;
  logic                 continue_fresh;

  assign allocate_onehot = first_slot(slot_is_free);
  assign allocate_number = slot_number(allocate_onehot);
  assign request_new = req_valid_q && (req_op_q == OP_KEY || req_op_q == OP_TABLE);
  assign request_table = req_valid_q && req_op_q == OP_TABLE && slot_is_free != '0;

  always_comb begin
    for (int i = 0; i < NUM_WALKS; i++) begin
      new_walk[i] = request_new && allocate_onehot[i];
      continue_walk[i] = req_valid_q && req_op_q == OP_CONTINUE && req_slot_q == 5'(i) && slot_waits_continue[i];
      release_walk[i] = req_valid_q && req_op_q == OP_RELEASE && req_slot_q == 5'(i) && slot_waits_continue[i];
    end
  end

  assign continue_fresh = (continue_walk & ~slot_stale_q) != '0;

  // Report a free slot for the next cycle
  // A new request arriving on this edge still takes one of the slots that stay free.
  logic                 slot_free_q;
  logic [NUM_WALKS-1:0] free_after;
  logic                 incoming_new;

  assign free_after = request_new ? (slot_is_free & ~allocate_onehot) : slot_is_free;
  assign incoming_new = req_valid && (req_op == OP_KEY || req_op == OP_TABLE);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_free_q <= 1'b0;
    end else if (incoming_new) begin
      slot_free_q <= (free_after & ~first_slot(free_after)) != '0;
    end else begin
      slot_free_q <= free_after != '0;
    end
  end

  assign slot_free = slot_free_q;

  // Register the returned beat
  logic         beat_valid_q;
  logic [255:0] beat_data_q;
  logic [4:0]   beat_id_q;
  logic         beat_error_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= axi_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_rvalid) begin
      beat_data_q <= axi_rdata;
      beat_id_q <= axi_rid;
      beat_error_q <= axi_rresp != 2'b00;
    end
  end

  assign axi_rready = !rst;

  // Match the beat to its slot
  logic [NUM_WALKS-1:0] beat_return;
  logic                 beat_stale;
  logic                 beat_table;
  logic                 beat_kept;
  logic                 beat_keep_line;
  logic [63:5]          beat_line_address;

  always_comb begin
    beat_line_address = '0;
    for (int i = 0; i < NUM_WALKS; i++) begin
      beat_return[i] = beat_valid_q && beat_id_q == 5'(i) && slot_is_outstanding[i];
      beat_line_address = beat_line_address | (slot_line_address_q[i] & {59{beat_return[i]}});
    end
  end

  assign beat_stale = (beat_return & slot_stale_q) != '0;
  assign beat_table = (beat_return & slot_kind_q) != '0;
  assign beat_kept = beat_return != '0 && !beat_stale && !beat_error_q;
  assign beat_keep_line = beat_kept && beat_table;

  // Line tags
  logic [LINES-1:0] tag_valid_q;
  logic [63:5]      tag_address_q [LINES];

  // Replacement state
  logic [5:0]       victim_q;
  logic [LINES-1:0] victim_onehot_q;
  logic [LINES-1:0] victim_above_q;
  logic [LINES-1:0] last_write_q;
  logic [LINES-1:0] last_hit_q;
  logic [LINES-1:0] line_pinned_q;
  logic [LINES-1:0] line_pinned_d;
  logic [LINES-1:0] lookup_hold;
  logic [LINES-1:0] victim_exclude;
  logic [LINES-1:0] victim_next;

  // Lookup pipeline
  logic             lookup1_valid_q;
  logic [4:0]       lookup1_slot_q;
  logic [63:5]      lookup1_address_q;
  logic             lookup2_valid_q;
  logic [4:0]       lookup2_slot_q;
  logic [LINES-1:0] lookup2_match_q;
  logic             lookup3_valid_q;
  logic [4:0]       lookup3_slot_q;
  logic             lookup3_hit_q;
  logic [5:0]       lookup3_index_q;
  logic [LINES-1:0] lookup3_onehot_q;
  logic             lookup_start;
  logic [LINES-1:0] lookup_match;
  logic [LINES-1:0] lookup2_usable;
  logic             lookup_hit;
  logic [NUM_WALKS-1:0] lookup_done;

  // Extract stage signals used by the tags
  logic             extract_refetch;
  logic [5:0]       extract_index_q;

  // Start a lookup on every table walk
  assign lookup_start = !invalidate && (request_table || continue_fresh);

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup1_valid_q <= 1'b0;
    end else begin
      lookup1_valid_q <= lookup_start;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_start) begin
      lookup1_slot_q <= request_table ? allocate_number : req_slot_q;
      lookup1_address_q <= req_line_address_q;
    end
  end

  // Compare the line address with every tag
  always_comb begin
    for (int e = 0; e < LINES; e++) begin
      lookup_match[e] = tag_valid_q[e] && tag_address_q[e] == lookup1_address_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || invalidate) begin
      lookup2_valid_q <= 1'b0;
    end else begin
      lookup2_valid_q <= lookup1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup1_valid_q) begin
      lookup2_slot_q <= lookup1_slot_q;
      lookup2_match_q <= lookup_match;
    end
  end

  // Pick one matching line that is not the write victim
  assign lookup2_usable = lookup2_match_q & ~victim_onehot_q;

  always_ff @(posedge clk) begin
    if (rst || invalidate) begin
      lookup3_valid_q <= 1'b0;
    end else begin
      lookup3_valid_q <= lookup2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup2_valid_q) begin
      lookup3_slot_q <= lookup2_slot_q;
      lookup3_hit_q <= lookup2_usable != '0;
      lookup3_index_q <= line_number(first_line(lookup2_usable));
      lookup3_onehot_q <= first_line(lookup2_usable);
    end
  end

  // Drop a hit on the line that the victim pointer has just reached
  assign lookup_hit = lookup3_hit_q && lookup3_index_q != victim_q;

  always_comb begin
    for (int i = 0; i < NUM_WALKS; i++) begin
      lookup_done[i] = lookup3_valid_q && lookup3_slot_q == 5'(i);
    end
  end

  // Collect the lines that slots still read
  always_comb begin
    line_pinned_d = '0;
    for (int i = 0; i < NUM_WALKS; i++) begin
      if ((slot_state_q[i] == SLOT_READY || slot_state_q[i] == SLOT_RESULT) && !slot_bus_error_q[i]) begin
        line_pinned_d = line_pinned_d | line_bit(slot_line_index_q[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_pinned_q <= '0;
    end else begin
      line_pinned_q <= line_pinned_d;
    end
  end

  // Choose the next victim after a kept beat
  // The pinned set is one cycle old, so the lines pinned on the last two edges are excluded separately.
  // The search starts above the victim of the previous cycle, which only affects the replacement order.
  assign lookup_hold = lookup3_onehot_q & {LINES{lookup3_valid_q}};
  assign victim_exclude = line_pinned_q | victim_onehot_q | last_write_q | last_hit_q | lookup_hold;
  assign victim_next = pick_line(~victim_exclude, victim_above_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      victim_q <= '0;
      victim_onehot_q <= LINES'(1);
      victim_above_q <= '0;
      last_write_q <= '0;
      last_hit_q <= '0;
    end else begin
      if (beat_kept) begin
        victim_q <= line_number(victim_next);
        victim_onehot_q <= victim_next;
      end
      victim_above_q <= lines_above(victim_onehot_q);
      last_write_q <= beat_kept ? victim_onehot_q : '0;
      last_hit_q <= lookup3_valid_q && lookup_hit ? lookup3_onehot_q : '0;
    end
  end

  // Update the tags
  // A new victim loses its tag at once, so that no lookup can hit a line about to be overwritten.
  always_ff @(posedge clk) begin
    if (rst || invalidate || flush_lines) begin
      tag_valid_q <= '0;
    end else begin
      for (int e = 0; e < LINES; e++) begin
        if (beat_keep_line && victim_onehot_q[e]) begin
          tag_valid_q[e] <= 1'b1;
        end else if (beat_kept && victim_next[e]) begin
          tag_valid_q[e] <= 1'b0;
        end else if (extract_refetch && extract_index_q == 6'(e)) begin
          tag_valid_q[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < LINES; e++) begin
      if (beat_keep_line && victim_onehot_q[e]) begin
        tag_address_q[e] <= beat_line_address;
      end
    end
  end

  // Copy the key base with its upper part incremented
  // Both copies load on the same edge, so the address stage only selects and never increments 35 bits.
  logic [63:5]  key_base_q;
  logic [63:29] key_base_upper_next_q;

  always_ff @(posedge clk) begin
    key_base_q <= key_base;
    key_base_upper_next_q <= key_base[63:29] + 35'd1;
  end

  // Read pipeline: pick, fetch, address
  logic                 pick_valid_q;
  logic [NUM_WALKS-1:0] pick_onehot_q;
  logic [NUM_WALKS-1:0] pick_above_q;
  logic                 fetch_valid_q;
  logic [4:0]           fetch_slot_q;
  logic                 fetch_kind_q;
  logic [23:12]         fetch_key_index_q;
  logic [12:0]          fetch_key_low_sum_q;
  logic [63:5]          fetch_line_address_q;
  logic                 address_valid_q;
  logic [63:5]          address_q;
  logic [4:0]           address_id_q;
  logic [3:0]           address_cache_q;
  logic [2:0]           address_prot_q;
  logic                 address_accept;
  logic                 fetch_accept;
  logic                 fetch_moves;
  logic                 pick_accept;
  logic                 pick_moves;
  logic [NUM_WALKS-1:0] pick_grant;
  logic [NUM_WALKS-1:0] read_pick;

  assign address_accept = !address_valid_q || axi_arready;
  assign fetch_moves = fetch_valid_q && address_accept;
  assign fetch_accept = !fetch_valid_q || address_accept;
  assign pick_moves = pick_valid_q && fetch_accept;
  assign pick_accept = !pick_valid_q || fetch_accept;
  assign pick_grant = pick_slot(slot_wants_read, pick_above_q);
  assign read_pick = pick_accept ? pick_grant : '0;

  // Pick a slot that waits to read
  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid_q <= 1'b0;
    end else if (pick_accept) begin
      pick_valid_q <= slot_wants_read != '0;
    end
  end

  // Move the boundary behind the last pick
  always_ff @(posedge clk) begin
    if (rst) begin
      pick_above_q <= '0;
    end else if (pick_valid_q) begin
      pick_above_q <= slots_above(pick_onehot_q);
    end
  end

  always_ff @(posedge clk) begin
    if (pick_accept) begin
      pick_onehot_q <= pick_grant;
    end
  end

  // Fetch the picked slot's address fields
  logic                 fetch_kind_d;
  logic [23:0]          fetch_key_index_d;
  logic [63:5]          fetch_line_address_d;

  always_comb begin
    fetch_kind_d = 1'b0;
    fetch_key_index_d = '0;
    fetch_line_address_d = '0;
    for (int i = 0; i < NUM_WALKS; i++) begin
      fetch_kind_d = fetch_kind_d | (slot_kind_q[i] && pick_onehot_q[i]);
      fetch_key_index_d = fetch_key_index_d | (slot_key_index_q[i] & {24{pick_onehot_q[i]}});
      fetch_line_address_d = fetch_line_address_d | (slot_line_address_q[i] & {59{pick_onehot_q[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid_q <= 1'b0;
    end else if (fetch_accept) begin
      fetch_valid_q <= pick_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_moves) begin
      fetch_slot_q <= slot_number(pick_onehot_q);
      fetch_kind_q <= fetch_kind_d;
      fetch_key_index_q <= fetch_key_index_d[23:12];
      fetch_key_low_sum_q <= {1'b0, key_base_q[16:5]} + {1'b0, fetch_key_index_d[11:0]};
      fetch_line_address_q <= fetch_line_address_d;
    end
  end

  // Form the read address
  // The key line address is a carry-select sum whose low part is added in the fetch stage,
  // so that no carry ripples through more than 12 bits in either cycle.
  logic [12:0] key_middle_sum;
  logic [12:0] key_middle_sum_carry;
  logic        key_middle_carry;
  logic [63:5] key_line_address;

  assign key_middle_sum = {1'b0, key_base_q[28:17]} + {1'b0, fetch_key_index_q};
  assign key_middle_sum_carry = {1'b0, key_base_q[28:17]} + {1'b0, fetch_key_index_q} + 13'd1;
  assign key_middle_carry = fetch_key_low_sum_q[12] ? key_middle_sum_carry[12] : key_middle_sum[12];
  assign key_line_address[16:5] = fetch_key_low_sum_q[11:0];
  assign key_line_address[28:17] = fetch_key_low_sum_q[12] ? key_middle_sum_carry[11:0] : key_middle_sum[11:0];
  assign key_line_address[63:29] = key_middle_carry ? key_base_upper_next_q : key_base_q[63:29];

  always_ff @(posedge clk) begin
    if (rst) begin
      address_valid_q <= 1'b0;
    end else if (address_accept) begin
      address_valid_q <= fetch_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_moves) begin
      address_q <= fetch_kind_q == KIND_KEY ? key_line_address : fetch_line_address_q;
      address_id_q <= fetch_slot_q;
      address_cache_q <= ar_cache;
      address_prot_q <= ar_prot;
    end
  end

  assign axi_arvalid = address_valid_q && !rst;
  assign axi_araddr = {address_q, 5'b00000};
  assign axi_arid = address_id_q;
  assign axi_arlen = 8'd0;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'b01;
  assign axi_arcache = address_cache_q;
  assign axi_arprot = address_prot_q;

  // Decode pipeline: pick, read, extract
  logic                 decode_valid_q;
  logic [NUM_WALKS-1:0] decode_onehot_q;
  logic [NUM_WALKS-1:0] decode_above_q;
  logic [NUM_WALKS-1:0] decode_request;
  logic                 decode_go;
  logic                 decode_accept;
  logic [NUM_WALKS-1:0] decode_grant;
  logic [NUM_WALKS-1:0] decode_pick;
  logic [5:0]           decode_index;
  logic                 extract_valid_q;
  logic [NUM_WALKS-1:0] extract_onehot_q;
  logic                 extract_kind_q;
  logic [1:0]           extract_entry_q;
  logic                 extract_write_q;
  logic                 extract_error_q;
  logic                 extract_from_buffer_q;
  logic                 result_valid_q;
  logic [NUM_WALKS-1:0] result_onehot_q;
  logic                 result_take;
  logic                 result_withdraw;

  // Read only into an empty result register, on a cycle without a beat write
  assign decode_go = decode_valid_q && !extract_valid_q && !result_valid_q && !beat_valid_q;
  assign decode_accept = !decode_valid_q || decode_go;
  assign decode_grant = pick_slot(decode_request, decode_above_q);
  assign decode_pick = decode_accept ? decode_grant : '0;

  // Pass over slots whose port has no response entry free
  // Their results cannot be taken, and offering them would hold up the results of the other port.
  always_comb begin
    for (int i = 0; i < NUM_WALKS; i++) begin
      decode_request[i] = slot_is_ready[i] && response_free[slot_port_q[i]];
    end
  end

  // Pick a slot whose line waits in the buffer
  always_ff @(posedge clk) begin
    if (rst || invalidate) begin
      decode_valid_q <= 1'b0;
    end else if (decode_accept) begin
      decode_valid_q <= decode_request != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      decode_above_q <= '0;
    end else if (decode_valid_q) begin
      decode_above_q <= slots_above(decode_onehot_q);
    end
  end

  always_ff @(posedge clk) begin
    if (decode_accept) begin
      decode_onehot_q <= decode_grant;
    end
  end

  // Fetch the picked slot's line fields
  logic       decode_kind;
  logic [1:0] decode_entry;
  logic       decode_write;
  logic       decode_error;
  logic       decode_from_buffer;

  always_comb begin
    decode_index = '0;
    decode_kind = 1'b0;
    decode_entry = '0;
    decode_write = 1'b0;
    decode_error = 1'b0;
    decode_from_buffer = 1'b0;
    for (int i = 0; i < NUM_WALKS; i++) begin
      decode_index = decode_index | (slot_line_index_q[i] & {6{decode_onehot_q[i]}});
      decode_kind = decode_kind | (slot_kind_q[i] && decode_onehot_q[i]);
      decode_entry = decode_entry | (slot_line_entry_q[i] & {2{decode_onehot_q[i]}});
      decode_write = decode_write | (slot_access_q[i][0] && decode_onehot_q[i]);
      decode_error = decode_error | (slot_bus_error_q[i] && decode_onehot_q[i]);
      decode_from_buffer = decode_from_buffer | (slot_from_buffer_q[i] && decode_onehot_q[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || invalidate) begin
      extract_valid_q <= 1'b0;
    end else begin
      extract_valid_q <= decode_go;
    end
  end

  always_ff @(posedge clk) begin
    if (decode_go) begin
      extract_onehot_q <= decode_onehot_q;
      extract_kind_q <= decode_kind;
      extract_entry_q <= decode_entry;
      extract_write_q <= decode_write;
      extract_error_q <= decode_error;
      extract_from_buffer_q <= decode_from_buffer;
      extract_index_q <= decode_index;
    end
  end

  // Line buffer port: beat writes first, decode reads in free cycles
  logic         line_enable;
  logic [5:0]   line_address;
  logic [255:0] line_data;

  assign line_enable = beat_valid_q || decode_go;
  assign line_address = beat_valid_q ? victim_q : decode_index;

  mtt_sram_1rw #(
    .DEPTH (LINES),
    .WIDTH (256)
  ) u_line_buffer (
    .clk   (clk),
    .ce    (line_enable),
    .we    (beat_valid_q),
    .addr  (line_address),
    .wdata (beat_data_q),
    .rdata (line_data)
  );

  // Extract and check the entry
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]  table_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]   key_fault;
  logic [2:0]   table_fault;
  logic [2:0]   extract_fault;
  logic         result_load;

  always_comb begin
    case (extract_entry_q)
      2'd0:    table_entry = line_data[63:0];
      2'd1:    table_entry = line_data[127:64];
      2'd2:    table_entry = line_data[191:128];
      default: table_entry = line_data[255:192];
    endcase
  end

  always_comb begin
    if (extract_error_q) begin
      key_fault = FAULT_KEY_BUS;
    end else if (!line_data[4]) begin
      key_fault = FAULT_KEY_INVALID;
    end else begin
      key_fault = FAULT_NONE;
    end
  end

  always_comb begin
    if (extract_error_q) begin
      table_fault = FAULT_TABLE_BUS;
    end else if (!table_entry[0]) begin
      table_fault = FAULT_PAGE_INVALID;
    end else if (extract_write_q && !table_entry[1]) begin
      table_fault = FAULT_READ_ONLY;
    end else begin
      table_fault = FAULT_NONE;
    end
  end

  assign extract_fault = extract_kind_q == KIND_KEY ? key_fault : table_fault;

  // Send a line-buffer entry that would fault back to memory
  assign extract_refetch = extract_valid_q && extract_from_buffer_q && extract_fault != FAULT_NONE;
  assign result_load = extract_valid_q && !extract_refetch && !invalidate;

  // Fetch the extracted slot's result fields
  logic [9:0]   extract_queue;
  logic [8:0]   extract_park_slot;
  logic         extract_port;
  logic [1:0]   extract_access;
  logic [23:0]  extract_key_index;
  logic [127:0] extract_key_entry;
  logic [8:0]   extract_key_slot;
  logic [7:0]   extract_key_generation;

  always_comb begin
    extract_queue = '0;
    extract_park_slot = '0;
    extract_port = 1'b0;
    extract_access = '0;
    extract_key_index = '0;
    extract_key_entry = '0;
    extract_key_slot = '0;
    extract_key_generation = '0;
    for (int i = 0; i < NUM_WALKS; i++) begin
      extract_queue = extract_queue | (slot_queue_q[i] & {10{extract_onehot_q[i]}});
      extract_park_slot = extract_park_slot | (slot_park_slot_q[i] & {9{extract_onehot_q[i]}});
      extract_port = extract_port | (slot_port_q[i] && extract_onehot_q[i]);
      extract_access = extract_access | (slot_access_q[i] & {2{extract_onehot_q[i]}});
      extract_key_index = extract_key_index | (slot_key_index_q[i] & {24{extract_onehot_q[i]}});
      extract_key_entry = extract_key_entry | (slot_key_entry_q[i] & {128{extract_onehot_q[i]}});
      extract_key_slot = extract_key_slot | (slot_key_slot_q[i] & {9{extract_onehot_q[i]}});
      extract_key_generation = extract_key_generation | (slot_key_generation_q[i] & {8{extract_onehot_q[i]}});
    end
  end

  // Offer the result
  // A result that is not taken is withdrawn when another slot waits, so a result that waits for an
  // event entry or a response entry of its port never blocks the results behind it.
  logic [4:0]   result_slot_q;
  logic         result_kind_q;
  logic [2:0]   result_fault_q;
  logic [9:0]   result_queue_q;
  logic [8:0]   result_park_slot_q;
  logic         result_port_q;
  logic [1:0]   result_access_q;
  logic [23:0]  result_key_index_q;
  logic [127:0] result_key_entry_q;
  logic [8:0]   result_key_slot_q;
  logic [7:0]   result_key_generation_q;
  logic [63:0]  result_xlate_entry_q;

  assign result_take = result_valid_q && result_ready;
  assign result_withdraw = result_valid_q && !result_ready && decode_valid_q;

  always_ff @(posedge clk) begin
    if (rst || invalidate) begin
      result_valid_q <= 1'b0;
    end else if (result_load) begin
      result_valid_q <= 1'b1;
    end else if (result_take || result_withdraw) begin
      result_valid_q <= 1'b0;
    end
  end

  // Load the fields on every extract; the register is empty then, and only the valid bit waits
  // for the checks.
  always_ff @(posedge clk) begin
    if (extract_valid_q) begin
      result_onehot_q <= extract_onehot_q;
      result_slot_q <= slot_number(extract_onehot_q);
      result_kind_q <= extract_kind_q;
      result_fault_q <= extract_fault;
      result_queue_q <= extract_queue;
      result_park_slot_q <= extract_park_slot;
      result_port_q <= extract_port;
      result_access_q <= extract_access;
      result_key_index_q <= extract_key_index;
      result_key_slot_q <= extract_key_slot;
      result_key_generation_q <= extract_key_generation;
      if (extract_kind_q == KIND_TABLE) begin
        result_key_entry_q <= extract_key_entry;
      end else if (key_fault == FAULT_NONE) begin
        result_key_entry_q <= line_data[127:0];
      end else begin
        result_key_entry_q <= '0;
      end
      if (extract_kind_q == KIND_TABLE && table_fault == FAULT_NONE) begin
        result_xlate_entry_q <= {15'd0, table_entry[1], table_entry[15:8], table_entry[63:24]};
      end else begin
        result_xlate_entry_q <= '0;
      end
    end
  end

  assign result_next_valid = extract_valid_q;
  assign result_next_port = extract_port;
  assign result_valid = result_valid_q;
  assign result_slot = result_slot_q;
  assign result_kind = result_kind_q;
  assign result_fault = result_fault_q;
  assign result_queue = result_queue_q;
  assign result_park_slot = result_park_slot_q;
  assign result_port = result_port_q;
  assign result_access = result_access_q;
  assign result_key_index = result_key_index_q;
  assign result_key_entry = result_key_entry_q;
  assign result_key_slot = result_key_slot_q;
  assign result_key_generation = result_key_generation_q;
  assign result_xlate_entry = result_xlate_entry_q;

  // Advance the slot states
  // An invalidation turns every allocated slot back to a key read, except a slot whose beat is
  // still due or that waits for the core; those are marked stale and turned back when they move on.
  always_comb begin
    for (int i = 0; i < NUM_WALKS; i++) begin
      slot_state_d[i] = slot_state_q[i];
      slot_kind_d[i] = slot_kind_q[i];
      case (slot_state_q[i])
        SLOT_FREE: begin
          if (new_walk[i]) begin
            slot_state_d[i] = req_op_q == OP_TABLE ? SLOT_LOOKUP : SLOT_WAIT_READ;
            slot_kind_d[i] = req_op_q == OP_TABLE ? KIND_TABLE : KIND_KEY;
          end
        end
        SLOT_LOOKUP: begin
          if (lookup_done[i]) begin
            slot_state_d[i] = lookup_hit ? SLOT_READY : SLOT_WAIT_READ;
          end
        end
        SLOT_WAIT_READ: begin
          if (read_pick[i]) begin
            slot_state_d[i] = SLOT_OUTSTANDING;
          end
        end
        SLOT_OUTSTANDING: begin
          if (beat_return[i] && slot_stale_q[i]) begin
            slot_state_d[i] = SLOT_WAIT_READ;
            slot_kind_d[i] = KIND_KEY;
          end else if (beat_return[i]) begin
            slot_state_d[i] = SLOT_READY;
          end
        end
        SLOT_READY: begin
          if (decode_pick[i]) begin
            slot_state_d[i] = SLOT_RESULT;
          end
        end
        SLOT_RESULT: begin
          if (extract_refetch && extract_onehot_q[i]) begin
            slot_state_d[i] = SLOT_WAIT_READ;
          end else if (result_take && result_onehot_q[i]) begin
            // Keep a key walk, faulting or not, until CMT continues or releases it with op 2 or 3,
            // so that its slot is freed once. Only a table result frees its slot here.
            if (result_kind_q == KIND_KEY) begin
              slot_state_d[i] = SLOT_WAIT_CONTINUE;
            end else begin
              slot_state_d[i] = SLOT_FREE;
            end
          end else if (result_withdraw && result_onehot_q[i]) begin
            slot_state_d[i] = SLOT_READY;
          end
        end
        SLOT_WAIT_CONTINUE: begin
          if (continue_walk[i] && slot_stale_q[i]) begin
            slot_state_d[i] = SLOT_WAIT_READ;
            slot_kind_d[i] = KIND_KEY;
          end else if (continue_walk[i]) begin
            slot_state_d[i] = SLOT_LOOKUP;
            slot_kind_d[i] = KIND_TABLE;
          end else if (release_walk[i]) begin
            slot_state_d[i] = SLOT_FREE;
          end
        end
        default: begin
          slot_state_d[i] = SLOT_FREE;
        end
      endcase

      // Restart from the key read on an invalidation
      if (invalidate) begin
        case (slot_state_d[i])
          SLOT_LOOKUP, SLOT_WAIT_READ, SLOT_READY, SLOT_RESULT: begin
            slot_state_d[i] = SLOT_WAIT_READ;
            slot_kind_d[i] = KIND_KEY;
          end
          default: begin
          end
        endcase
      end

      slot_stale_d[i] = (slot_state_d[i] == SLOT_OUTSTANDING || slot_state_d[i] == SLOT_WAIT_CONTINUE)
                        && (slot_stale_q[i] || invalidate);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_WALKS; i++) begin
      if (rst) begin
        slot_state_q[i] <= SLOT_FREE;
        slot_stale_q[i] <= 1'b0;
      end else begin
        slot_state_q[i] <= slot_state_d[i];
        slot_stale_q[i] <= slot_stale_d[i];
      end
    end
  end

  // Update slot flags and payload
  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_WALKS; i++) begin
      slot_kind_q[i] <= slot_kind_d[i];

      if (lookup_done[i]) begin
        slot_from_buffer_q[i] <= lookup_hit;
        slot_bus_error_q[i] <= 1'b0;
      end else if (beat_return[i]) begin
        slot_from_buffer_q[i] <= 1'b0;
        slot_bus_error_q[i] <= beat_error_q;
      end

      if (lookup_done[i] && lookup_hit) begin
        slot_line_index_q[i] <= lookup3_index_q;
      end else if (beat_return[i] && beat_kept) begin
        slot_line_index_q[i] <= victim_q;
      end

      if (new_walk[i]) begin
        slot_queue_q[i] <= req_queue_q;
        slot_park_slot_q[i] <= req_park_slot_q;
        slot_port_q[i] <= req_port_q;
        slot_access_q[i] <= req_access_q;
        slot_key_index_q[i] <= req_key_index_q;
      end

      if (new_walk[i] || continue_walk[i]) begin
        slot_key_entry_q[i] <= req_key_entry_q;
        slot_key_slot_q[i] <= req_key_slot_q;
        slot_key_generation_q[i] <= req_key_generation_q;
        slot_line_address_q[i] <= req_line_address_q;
        slot_line_entry_q[i] <= req_line_entry_q;
      end
    end
  end

  // Hold the invalidation busy until its beats are back
  assign inv_busy = (slot_stale_q & slot_is_outstanding) != '0;

endmodule
