// Operation arbiter

module mtt_arbiter (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Commands
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [3:0]   cmd_opcode,
  input  logic [31:0]  cmd_arg0,
  input  logic [31:0]  cmd_arg1,
  input  logic [31:0]  cmd_arg2,

  // Configuration
  output logic         enabled,
  output logic         sweeping,
  output logic [63:5]  key_base,
  output logic [3:0]   ar_cache,
  output logic [2:0]   ar_prot,
  output logic         invalidate,
  output logic         flush_lines,

  // Request ports
  output logic         port_open,
  input  logic         park_full,
  input  logic         tx_head_valid,
  input  logic [127:0] tx_head_data,
  input  logic         tx_second_valid,
  input  logic [9:0]   tx_second_queue,
  output logic         tx_pop,
  input  logic         rx_head_valid,
  input  logic [127:0] rx_head_data,
  input  logic         rx_second_valid,
  input  logic [9:0]   rx_second_queue,
  output logic         rx_pop,

  // Walk results held with their heads
  input  logic         held_valid,
  input  logic         held_busy,
  output logic         held_taken,
  output logic         accept_block,
  input  logic         held_kind,
  input  logic [2:0]   held_fault,
  input  logic [4:0]   held_slot,
  input  logic [9:0]   held_queue,
  input  logic [8:0]   held_park_slot,
  input  logic [127:0] held_key_entry,
  input  logic [8:0]   held_key_slot,
  input  logic [7:0]   held_key_generation,
  input  logic [63:0]  held_xlate_entry,
  input  logic [117:0] held_head_request,
  input  logic         held_head_port,
  output logic [1:0]   result_credit,
  output logic [1:0]   response_free,
  input  logic         result_reserve,
  input  logic         result_port,
  input  logic         result_next_valid,
  input  logic         result_next_port,

  // Replays, fetches and resolution heads
  input  logic         replay_valid,
  output logic         replay_ready,
  input  logic [127:0] replay_request,
  input  logic         replay_port,
  input  logic [8:0]   replay_slot,
  input  logic         fetch_valid,
  output logic         fetch_ready,
  input  logic [9:0]   fetch_queue,
  input  logic         fetch_deferred,
  input  logic         resolve_head_valid,
  input  logic [117:0] resolve_head_request,
  input  logic         resolve_head_port,
  output logic         resolve_ready,

  // Generation sweep
  input  logic         sweep_request,
  input  logic [7:0]   sweep_set,
  output logic         sweep_take,

  // Credits
  input  logic         slot_available,
  input  logic [8:0]   slot_next,
  output logic         slot_take,
  input  logic         park_credit,
  output logic         park_credit_take,
  input  logic         rsp_return_valid,
  input  logic         rsp_return_port,
  input  logic         tx_deq,
  input  logic         rx_deq,

  // Occupancy of the later stages
  input  logic         chk_valid,
  input  logic         tc_valid,
  input  logic         cmt_valid,

  // Reads in ARB
  output logic         key_lookup_valid,
  output logic [7:0]   key_lookup_set,
  output logic         key_reset_valid,
  output logic         order_read_valid,
  output logic [9:0]   order_read_queue,

  // KC stage
  output logic         kc_valid,
  output logic [3:0]   kc_kind,
  output logic [127:0] kc_request,
  output logic         kc_port,
  output logic [8:0]   kc_slot,
  output logic [89:0]  kc_aux,
  output logic [127:0] kc_walk_key_entry
);

  localparam logic [3:0] KIND_PORT = 4'd0;
  localparam logic [3:0] KIND_REPLAY = 4'd1;
  localparam logic [3:0] KIND_KEY_RESULT = 4'd2;
  localparam logic [3:0] KIND_TABLE_RESULT = 4'd3;
  localparam logic [3:0] KIND_RESOLVE = 4'd4;
  localparam logic [3:0] KIND_FETCH = 4'd5;
  localparam logic [3:0] KIND_SET_DOMAIN = 4'd6;
  localparam logic [3:0] KIND_INVALIDATE = 4'd7;
  localparam logic [3:0] KIND_SWEEP = 4'd8;
  localparam logic [3:0] KIND_RESET = 4'd9;

  localparam logic [3:0] OP_ENABLE = 4'd1;
  localparam logic [3:0] OP_SET_DOMAIN = 4'd2;
  localparam logic [3:0] OP_SET_KEY_BASE = 4'd3;
  localparam logic [3:0] OP_SET_AXI_ATTR = 4'd4;
  localparam logic [3:0] OP_INV_KEY = 4'd5;
  localparam logic [3:0] OP_INV_XLATE = 4'd6;
  localparam logic [3:0] OP_FLUSH_LINES = 4'd7;
  localparam logic [3:0] OP_RESOLVE = 4'd8;

  localparam logic [9:0] SWEEP_OPS = 10'd512;
  localparam logic [9:0] SWEEP_END = 10'd517;

  logic [9:0]  sweep_count;
  logic        reset_op;

  logic        cmd_direct;
  logic        cmd_set_domain;
  logic        cmd_invalidate;
  logic        cmd_resolve;
  logic        pipe_empty;

  logic [4:0]  hole;
  logic [4:0]  hole_add;
  logic [1:0]  recent_fill;
  logic        spacing_ok;
  logic [2:0]  sweep_wait;
  logic        sweep_urgent;

  logic [3:0]  credit [2];
  logic [1:0]  credit_ok;
  logic [1:0]  credit_take;
  logic [1:0]  claim;
  logic        return_valid;
  logic        return_port;
  logic [1:0]  left;

  logic [1:0]  tx_older [2];
  logic [1:0]  tx_stays;
  logic [1:0]  rx_stays;
  logic [1:0]  tx_from;
  logic [1:0]  rx_from;
  logic        tx_blocked;
  logic        rx_blocked;
  logic        tx_ok;
  logic        rx_ok;
  logic        last_rx;
  logic        pick_tx;
  logic        pick_rx;

  logic        take_reset;
  logic        take_invalidate;
  logic        take_result;
  logic        take_replay;
  logic        take_fetch;
  logic        take_set_domain;
  logic        take_resolve;
  logic        take_sweep;
  logic        take_port;
  logic        ahead_reset;
  logic        ahead_result;
  logic        ahead_invalidate;
  logic        ahead_replay;
  logic        ahead_fetch;
  logic        ahead_set_domain;
  logic        ahead_resolve;
  logic        ahead_sweep;
  logic        want_result;
  logic        want_replay;
  logic        want_resolve;
  logic        want_urgent;
  logic        want_port;
  logic        admit;
  logic        fill_op;

  logic [3:0]   next_kind;
  logic [127:0] next_request;
  logic         next_port;
  logic [8:0]   next_slot;
  logic [89:0]  next_aux;
  logic         kc_clock;

  // Sweep the tags and order state after reset
  // Both flags are registered, as they head the choice of the operation.
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_count <= 10'd0;
      sweeping <= 1'b1;
      reset_op <= 1'b1;
    end else if (sweeping) begin
      sweep_count <= sweep_count + 10'd1;
      sweeping <= (sweep_count != SWEEP_END - 10'd1);
      reset_op <= (sweep_count < SWEEP_OPS - 10'd1);
    end
  end

  // Sort the commands
  assign cmd_set_domain = cmd_valid && !sweeping && (cmd_opcode == OP_SET_DOMAIN);
  assign cmd_invalidate = cmd_valid && !sweeping && ((cmd_opcode == OP_INV_KEY) || (cmd_opcode == OP_INV_XLATE));
  assign cmd_resolve = cmd_valid && !sweeping && (cmd_opcode == OP_RESOLVE);
  assign cmd_direct = cmd_valid && !sweeping && !cmd_set_domain && !cmd_invalidate && !cmd_resolve;

  // Apply the configuration commands at once
  always_ff @(posedge clk) begin
    if (rst) begin
      enabled <= 1'b0;
      key_base <= 59'd0;
      ar_cache <= 4'b0011;
      ar_prot <= 3'b000;
      flush_lines <= 1'b0;
      invalidate <= 1'b0;
    end else begin
      flush_lines <= cmd_direct && (cmd_opcode == OP_FLUSH_LINES);
      invalidate <= take_invalidate;
      if (cmd_direct && (cmd_opcode == OP_ENABLE)) begin
        enabled <= cmd_arg0[0];
      end
      if (cmd_direct && (cmd_opcode == OP_SET_KEY_BASE)) begin
        key_base <= {cmd_arg1, cmd_arg0[31:5]};
      end
      if (cmd_direct && (cmd_opcode == OP_SET_AXI_ATTR)) begin
        ar_cache <= cmd_arg0[3:0];
        ar_prot <= cmd_arg0[6:4];
      end
    end
  end

  assign cmd_ready = cmd_direct || take_set_domain || take_invalidate || take_resolve;
  assign resolve_ready = take_resolve;
  assign port_open = enabled && !sweeping && !park_full;

  // Keep the arrival order between the entries of the two ports
  // tx_older[i][j] is 1 when TX entry i (0 head, 1 second) arrived before RX entry j. An entry that
  // stays after this edge keeps its flags from its old place; a new arrival is younger than every
  // entry that stays, and on a shared edge the TX arrival is the older.
  assign tx_stays[0] = tx_pop ? tx_second_valid : tx_head_valid;
  assign tx_stays[1] = !tx_pop && tx_second_valid;
  assign rx_stays[0] = rx_pop ? rx_second_valid : rx_head_valid;
  assign rx_stays[1] = !rx_pop && rx_second_valid;
  assign tx_from = {1'b1, tx_pop};
  assign rx_from = {1'b1, rx_pop};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 2; j++) begin
        if (!rx_stays[j]) begin
          tx_older[i][j] <= 1'b1;
        end else if (!tx_stays[i]) begin
          tx_older[i][j] <= 1'b0;
        end else begin
          tx_older[i][j] <= tx_older[tx_from[i]][rx_from[j]];
        end
      end
    end
  end

  // Hold a head while the other port has an older request of its queue
  assign tx_blocked = (rx_head_valid && (rx_head_data[9:0] == tx_head_data[9:0]) && !tx_older[0][0])
                   || (rx_second_valid && (rx_second_queue == tx_head_data[9:0]) && !tx_older[0][1]);
  assign rx_blocked = (tx_head_valid && (tx_head_data[9:0] == rx_head_data[9:0]) && tx_older[0][0])
                   || (tx_second_valid && (tx_second_queue == rx_head_data[9:0]) && tx_older[1][0]);

  assign tx_ok = tx_head_valid && !tx_blocked && credit_ok[0] && slot_available && park_credit;
  assign rx_ok = rx_head_valid && !rx_blocked && credit_ok[1] && slot_available && park_credit;

  // Keep holes for fills and spacing between them
  assign spacing_ok = (recent_fill == 2'b00);
  assign pipe_empty = !kc_valid && !chk_valid && !tc_valid && !cmt_valid;
  assign sweep_urgent = (sweep_wait == 3'd7);

  // Choose one operation
  // Each choice is its own request gated by the requests above it, so the chain stays flat.
  assign want_result = held_valid && spacing_ok;
  assign want_replay = replay_valid && credit_ok[replay_port];
  assign want_resolve = cmd_resolve && resolve_head_valid && credit_ok[resolve_head_port];
  assign want_urgent = sweep_request && spacing_ok && sweep_urgent;
  assign want_port = tx_ok || rx_ok;

  assign ahead_reset = sweeping || hole[0];
  assign ahead_result = ahead_reset || want_result;
  assign ahead_invalidate = ahead_result || cmd_invalidate;
  assign ahead_replay = ahead_invalidate || want_replay;
  assign ahead_fetch = ahead_replay || fetch_valid;
  assign ahead_set_domain = ahead_fetch || cmd_set_domain;
  assign ahead_resolve = ahead_set_domain || want_resolve;
  assign ahead_sweep = ahead_resolve || want_urgent;

  assign take_reset = sweeping && reset_op;
  assign take_result = !ahead_reset && want_result;
  assign take_invalidate = !ahead_result && cmd_invalidate && pipe_empty && !held_busy;
  assign take_replay = !ahead_invalidate && want_replay;
  assign take_fetch = !ahead_replay && fetch_valid;
  assign take_set_domain = !ahead_fetch && cmd_set_domain;
  assign take_resolve = !ahead_set_domain && want_resolve;
  assign take_sweep = (!ahead_resolve && want_urgent) || (!ahead_sweep && !want_port && sweep_request && spacing_ok);
  assign pick_tx = !ahead_sweep && tx_ok && (!rx_ok || last_rx);
  assign pick_rx = !ahead_sweep && rx_ok && (!tx_ok || !last_rx);

  assign take_port = pick_tx || pick_rx;
  assign admit = take_reset || take_invalidate || take_result || take_replay || take_fetch
              || take_set_domain || take_resolve || take_sweep || take_port;
  assign fill_op = take_invalidate || take_result || take_sweep;

  assign held_taken = take_result;
  assign accept_block = cmd_invalidate || invalidate;
  assign replay_ready = take_replay;
  assign fetch_ready = take_fetch;
  assign sweep_take = take_sweep;
  assign tx_pop = pick_tx;
  assign rx_pop = pick_rx;
  assign slot_take = take_port;
  assign park_credit_take = take_port;

  // Mark the holes that an admitted operation needs
  always_comb begin
    hole_add = 5'b00000;
    if (take_invalidate) begin
      hole_add = 5'b00011;
    end else if (take_set_domain) begin
      hole_add = 5'b11111;
    end else if (fill_op) begin
      hole_add = 5'b00010;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hole <= 5'b00000;
      recent_fill <= 2'b00;
      sweep_wait <= 3'd0;
      last_rx <= 1'b0;
    end else begin
      hole <= {1'b0, hole[4:1]} | hole_add;
      recent_fill <= {recent_fill[0], fill_op};
      if (take_sweep || !sweep_request) begin
        sweep_wait <= 3'd0;
      end else if (!sweep_urgent) begin
        sweep_wait <= sweep_wait + 3'd1;
      end
      if (take_port) begin
        last_rx <= pick_rx;
      end
    end
  end

  // Count response entries per port
  always_comb begin
    credit_take = 2'b00;
    if (take_port) begin
      credit_take[pick_rx] = 1'b1;
    end else if (take_replay) begin
      credit_take[replay_port] = 1'b1;
    end else if (take_resolve) begin
      credit_take[resolve_head_port] = 1'b1;
    end
  end

  // Take the returns of CMT and of the ports one edge late
  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= 1'b0;
      left <= 2'b00;
    end else begin
      return_valid <= rsp_return_valid;
      left <= {rx_deq, tx_deq};
    end
  end

  always_ff @(posedge clk) begin
    return_port <= rsp_return_port;
  end

  // Keep the count and its flags in registers
  // A walk result reserves its entry as the replay unit takes it, in a cycle in which an admitted
  // operation may take another. With one entry left, the flags give it to the walk results from the
  // cycle in which a result of the port is offered until one is taken, and otherwise to the
  // admissions. Walk results thus keep their rank above the other operations.
  for (genvar p = 0; p < 2; p++) begin : g_credit
    logic       back;
    logic       deq;
    logic       reserve;
    logic       coming;
    logic       claim_next;
    logic [3:0] credit_in;

    assign deq = left[p];
    assign back = return_valid && (return_port == 1'(p));
    assign reserve = result_reserve && (result_port == 1'(p));
    assign coming = result_next_valid && (result_next_port == 1'(p));
    assign credit_in = credit[p] + {3'd0, back} + {3'd0, deq} - {3'd0, reserve};
    assign claim_next = !invalidate && (coming || (claim[p] && !reserve));

    always_ff @(posedge clk) begin
      if (rst) begin
        credit[p] <= 4'd8;
        credit_ok[p] <= 1'b1;
        result_credit[p] <= 1'b1;
        response_free[p] <= 1'b1;
        claim[p] <= 1'b0;
      end else begin
        credit[p] <= credit_in - {3'd0, credit_take[p]};
        response_free[p] <= credit_take[p] ? (credit_in > 4'd1) : (credit_in != 4'd0);
        if (credit_take[p]) begin
          credit_ok[p] <= (credit_in > 4'd2) || ((credit_in == 4'd2) && !claim_next);
          result_credit[p] <= (credit_in > 4'd2) || ((credit_in == 4'd2) && claim_next);
        end else begin
          credit_ok[p] <= (credit_in > 4'd1) || ((credit_in == 4'd1) && !claim_next);
          result_credit[p] <= (credit_in > 4'd1) || ((credit_in == 4'd1) && claim_next);
        end
        claim[p] <= claim_next;
      end
    end
  end

  // Build the admitted operation
  // The request word is an AND-OR of one-hot choices, as it addresses the key and order macros.
  always_comb begin
    next_request = ({128{pick_tx}} & tx_head_data)
                 | ({128{pick_rx}} & rx_head_data)
                 | ({128{take_result}} & {held_head_request, held_queue})
                 | ({128{take_replay}} & replay_request)
                 | ({128{take_fetch}} & {118'd0, fetch_queue})
                 | ({128{take_set_domain}} & {118'd0, cmd_arg0[9:0]})
                 | ({128{take_resolve}} & {resolve_head_request, cmd_arg0[9:0]})
                 | ({128{take_invalidate}} & {86'd0, cmd_arg0[23:0], 18'd0});
  end

  always_comb begin
    next_kind = KIND_PORT;
    next_port = pick_rx;
    next_slot = slot_next;
    next_aux = 90'd0;
    if (take_reset) begin
      next_kind = KIND_RESET;
      next_aux[8:0] = sweep_count[8:0];
    end else if (take_invalidate) begin
      next_kind = KIND_INVALIDATE;
      next_aux[89] = (cmd_opcode == OP_INV_XLATE);
    end else if (take_result) begin
      next_kind = held_kind ? KIND_TABLE_RESULT : KIND_KEY_RESULT;
      next_port = held_head_port;
      next_slot = held_park_slot;
      next_aux[4:0] = held_slot;
      next_aux[7:5] = held_fault;
      next_aux[16:8] = held_key_slot;
      next_aux[24:17] = held_key_generation;
      next_aux[88:25] = held_xlate_entry;
    end else if (take_replay) begin
      next_kind = KIND_REPLAY;
      next_port = replay_port;
      next_slot = replay_slot;
    end else if (take_fetch) begin
      next_kind = KIND_FETCH;
      next_aux[89] = fetch_deferred;
    end else if (take_set_domain) begin
      next_kind = KIND_SET_DOMAIN;
      next_aux[11:0] = cmd_arg1[11:0];
    end else if (take_resolve) begin
      next_kind = KIND_RESOLVE;
      next_port = resolve_head_port;
      next_slot = cmd_arg1[8:0];
      next_aux[3:0] = cmd_arg2[7:4];
      next_aux[89] = cmd_arg2[0];
    end else if (take_sweep) begin
      next_kind = KIND_SWEEP;
      next_aux[7:0] = sweep_set;
    end
  end

  // Read the key set and the order state in ARB
  assign key_lookup_valid = take_port || take_result || take_replay || take_invalidate;
  assign key_lookup_set = take_reset ? sweep_count[7:0] : next_request[25:18];
  assign key_reset_valid = take_reset;
  assign order_read_valid = take_port || take_result || take_replay || take_resolve || take_fetch || take_set_domain;
  assign order_read_queue = next_request[9:0];

  // Register the operation into KC
  always_ff @(posedge clk) begin
    if (rst) begin
      kc_valid <= 1'b0;
    end else begin
      kc_valid <= admit;
    end
  end

  mtt_clock_gate u_kc_gate (
    .clk_in      (clk),
    .enable      (admit),
    .test_enable (scan_en),
    .clk_out     (kc_clock)
  );

  always_ff @(posedge kc_clock) begin
    kc_kind <= next_kind;
    kc_request <= next_request;
    kc_port <= next_port;
    kc_slot <= next_slot;
    kc_aux <= next_aux;
    kc_walk_key_entry <= held_key_entry;
  end

endmodule
