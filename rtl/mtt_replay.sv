// Replay of parked lists

module mtt_replay (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Walk results, held with their heads
  input  logic         result_valid,
  output logic         result_ready,
  input  logic         result_kind,
  input  logic [2:0]   result_fault,
  input  logic [4:0]   result_slot,
  input  logic [9:0]   result_queue,
  input  logic [8:0]   result_park_slot,
  input  logic         result_port,
  input  logic [127:0] result_key_entry,
  input  logic [8:0]   result_key_slot,
  input  logic [7:0]   result_key_generation,
  input  logic [63:0]  result_xlate_entry,
  input  logic         accept_block,
  input  logic [1:0]   result_credit,
  input  logic         event_credit,
  output logic         event_credit_take,
  output logic         held_busy,
  output logic         held_valid,
  output logic         held_kind,
  output logic [2:0]   held_fault,
  output logic [4:0]   held_slot,
  output logic [9:0]   held_queue,
  output logic [8:0]   held_park_slot,
  output logic [127:0] held_key_entry,
  output logic [8:0]   held_key_slot,
  output logic [7:0]   held_key_generation,
  output logic [63:0]  held_xlate_entry,
  output logic [117:0] held_head_request,
  output logic         held_head_port,
  input  logic         held_taken,

  // Head named by a resolution
  input  logic         cmd_valid,
  input  logic [3:0]   cmd_opcode,
  input  logic [8:0]   cmd_slot,
  input  logic         resolve_taken,
  output logic         resolve_head_valid,
  output logic [117:0] resolve_head_request,
  output logic         resolve_head_port,

  // Park store and links
  output logic         park_read_valid,
  output logic [8:0]   park_read_slot,
  input  logic [127:0] park_read_data,
  output logic [8:0]   link_slot,
  input  logic [8:0]   link_next,

  // Notices from CMT
  input  logic         tail_valid,
  input  logic [9:0]   tail_queue,
  input  logic [8:0]   tail_slot,
  input  logic         stop_valid,
  input  logic [9:0]   stop_queue,
  input  logic         start_valid,
  input  logic         start_ok,
  input  logic [8:0]   start_head,
  input  logic [8:0]   start_tail,
  input  logic         pending_valid,
  input  logic [9:0]   pending_queue,
  input  logic         deferred_valid,
  input  logic [9:0]   deferred_queue,
  input  logic         slot_free,

  // Replayed requests
  output logic         replay_valid,
  output logic [127:0] replay_request,
  output logic         replay_port,
  output logic [8:0]   replay_slot,
  input  logic         replay_taken,

  // List fetches
  output logic         fetch_valid,
  output logic [9:0]   fetch_queue,
  output logic         fetch_deferred,
  input  logic         fetch_taken
);

  localparam int DEPTH = 3;
  localparam logic [3:0] OP_RESOLVE = 4'd8;

  localparam logic [1:0] READ_NONE = 2'd0;
  localparam logic [1:0] READ_RESULT = 2'd1;
  localparam logic [1:0] READ_RESOLVE = 2'd2;
  localparam logic [1:0] READ_REPLAY = 2'd3;

  // Registered notices
  logic        note_tail_hit;
  logic [8:0]  note_tail_slot;
  logic        note_stop_hit;
  logic [9:0]  next_queue;
  logic        note_start_valid;
  logic        note_start_ok;
  logic [8:0]  note_start_head;
  logic [8:0]  note_start_tail;
  logic        note_pending_valid;
  logic [9:0]  note_pending_queue;
  logic        note_deferred_valid;
  logic [9:0]  note_deferred_queue;

  // Reads
  logic [1:0]   read_kind;
  logic [1:0]   inflight_kind;
  logic [8:0]   inflight_slot;
  logic         holder_full;
  logic         head_fetched;
  logic         held_clock;
  logic         need_resolve;
  logic         need_replay;
  logic         resolve_fetched;
  logic         head_clock;
  logic         resolve_clock;

  // Replay context
  logic         active;
  logic [9:0]   active_queue;
  logic [8:0]   cursor;
  logic [8:0]   last;
  logic         have_next;
  logic         tail_note;
  logic         stop_note;
  logic [8:0]   last_now;
  logic         issue;

  // Replay queue, head at 0
  logic [1:0]   count;
  logic [DEPTH-1:0] entry_load;
  logic         entry_clock;
  logic [118:0] entry_word [DEPTH];
  logic [8:0]   entry_slot [DEPTH];
  logic         push;
  logic [1:0]   push_index;

  // Fetch masks
  logic [1023:0] pending;
  logic [1023:0] deferred;
  logic [4:0]    scan_group;
  logic [31:0]   group_pending;
  logic [31:0]   group_deferred;
  logic [4:0]    group_number;
  logic [31:0]   scan_word;
  logic          scan_found;
  logic [4:0]    scan_bit;
  logic          scan_deferred;
  logic          fetch_outstanding;
  logic          pick;
  logic [9:0]    pick_queue;
  logic          clear_valid;
  logic          clear_deferred;
  logic [9:0]    clear_queue;

  // Register the notices
  // Tail and stop notices are matched against the context's queue before the edge, so the
  // replay valid does not wait for a queue compare.
  assign next_queue = note_start_valid ? fetch_queue : active_queue;

  always_ff @(posedge clk) begin
    if (rst) begin
      note_tail_hit <= 1'b0;
      note_stop_hit <= 1'b0;
      note_start_valid <= 1'b0;
      note_pending_valid <= 1'b0;
      note_deferred_valid <= 1'b0;
    end else begin
      note_tail_hit <= tail_valid && (tail_queue == next_queue);
      note_stop_hit <= stop_valid && (stop_queue == next_queue);
      note_start_valid <= start_valid;
      note_pending_valid <= pending_valid;
      note_deferred_valid <= deferred_valid;
    end
  end

  always_ff @(posedge clk) begin
    note_tail_slot <= tail_slot;
    note_start_ok <= start_ok;
    note_start_head <= start_head;
    note_start_tail <= start_tail;
    note_pending_queue <= pending_queue;
    note_deferred_queue <= deferred_queue;
  end

  assign tail_note = note_tail_hit && active;
  assign stop_note = note_stop_hit && active;
  assign last_now = tail_note ? note_tail_slot : last;

  // Choose the park read: result head, resolution head, then the list
  // Hold one walk result, with a response entry of its port and, if it faults, an event entry
  // Both entries are reserved as the result is taken, which keeps the holder from waiting on either.
  // A result refused for want of its port's entry stays in the walker, where the results behind it
  // pass it.
  assign result_ready = result_valid && !holder_full && !accept_block && result_credit[result_port]
                        && ((result_fault == 3'd0) || event_credit);
  assign event_credit_take = result_ready && (result_fault != 3'd0);

  assign need_resolve = cmd_valid && (cmd_opcode == OP_RESOLVE) && !resolve_fetched
                        && !(inflight_kind == READ_RESOLVE);
  assign need_replay = active && have_next && !stop_note
                       && ({1'b0, count} + {2'd0, inflight_kind == READ_REPLAY} < 3'(DEPTH));

  always_comb begin
    read_kind = READ_NONE;
    park_read_slot = cursor;
    if (result_ready) begin
      read_kind = READ_RESULT;
      park_read_slot = result_park_slot;
    end else if (need_resolve) begin
      read_kind = READ_RESOLVE;
      park_read_slot = cmd_slot;
    end else if (need_replay) begin
      read_kind = READ_REPLAY;
    end
  end

  assign park_read_valid = (read_kind != READ_NONE);
  assign issue = (read_kind == READ_REPLAY);

  always_ff @(posedge clk) begin
    if (rst) begin
      inflight_kind <= READ_NONE;
    end else begin
      inflight_kind <= read_kind;
    end
  end

  always_ff @(posedge clk) begin
    inflight_slot <= park_read_slot;
  end

  // Keep the fetched heads
  always_ff @(posedge clk) begin
    if (rst) begin
      holder_full <= 1'b0;
      head_fetched <= 1'b0;
      resolve_fetched <= 1'b0;
    end else begin
      if (result_ready) begin
        holder_full <= 1'b1;
      end else if (held_taken) begin
        holder_full <= 1'b0;
      end
      if (inflight_kind == READ_RESULT) begin
        head_fetched <= 1'b1;
      end else if (held_taken) begin
        head_fetched <= 1'b0;
      end
      if (inflight_kind == READ_RESOLVE) begin
        resolve_fetched <= 1'b1;
      end else if (resolve_taken) begin
        resolve_fetched <= 1'b0;
      end
    end
  end

  mtt_clock_gate u_held_gate (
    .clk_in      (clk),
    .enable      (result_ready),
    .test_enable (scan_en),
    .clk_out     (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_kind <= result_kind;
    held_fault <= result_fault;
    held_slot <= result_slot;
    held_queue <= result_queue;
    held_park_slot <= result_park_slot;
    held_head_port <= result_port;
    held_key_entry <= result_key_entry;
    held_key_slot <= result_key_slot;
    held_key_generation <= result_key_generation;
    held_xlate_entry <= result_xlate_entry;
  end

  mtt_clock_gate u_head_gate (
    .clk_in      (clk),
    .enable      (inflight_kind == READ_RESULT),
    .test_enable (scan_en),
    .clk_out     (head_clock)
  );

  always_ff @(posedge head_clock) begin
    held_head_request <= park_read_data[117:0];
  end

  mtt_clock_gate u_resolve_gate (
    .clk_in      (clk),
    .enable      (inflight_kind == READ_RESOLVE),
    .test_enable (scan_en),
    .clk_out     (resolve_clock)
  );

  always_ff @(posedge resolve_clock) begin
    resolve_head_request <= park_read_data[117:0];
    resolve_head_port <= park_read_data[118];
  end

  assign held_valid = holder_full && head_fetched;
  assign held_busy = holder_full;
  assign resolve_head_valid = resolve_fetched;

  // Walk the list, never past the newest tail
  // A context without a next entry holds its cursor on the last entry, so the cursor alone
  // names the link to read.
  assign link_slot = cursor;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      have_next <= 1'b0;
    end else if (note_start_valid) begin
      active <= note_start_ok;
      have_next <= note_start_ok;
    end else if (stop_note) begin
      active <= 1'b0;
      have_next <= 1'b0;
    end else if (active) begin
      if (issue) begin
        have_next <= (cursor != last_now);
      end else if (!have_next && tail_note && (note_tail_slot != last)) begin
        have_next <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (note_start_valid) begin
      active_queue <= fetch_queue;
      cursor <= note_start_head;
      last <= note_start_tail;
    end else begin
      last <= last_now;
      if (issue && (cursor != last_now)) begin
        cursor <= link_next;
      end else if (!have_next && tail_note && (note_tail_slot != last)) begin
        cursor <= link_next;
      end
    end
  end

  // Queue the replayed requests
  assign push = (inflight_kind == READ_REPLAY) && !stop_note;
  assign push_index = replay_taken ? count - 2'd1 : count;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
    end else if (stop_note) begin
      count <= 2'd0;
    end else begin
      count <= count + {1'b0, push} - {1'b0, replay_taken};
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_load[i] = (replay_taken && (2'(i) < count - 2'd1)) || (push && (2'(i) == push_index));
    end
  end

  mtt_clock_gate u_entry_gate (
    .clk_in      (clk),
    .enable      (|entry_load),
    .test_enable (scan_en),
    .clk_out     (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (entry_load[i] && push && (2'(i) == push_index)) begin
        entry_word[i] <= park_read_data[118:0];
        entry_slot[i] <= inflight_slot;
      end else if (entry_load[i] && (i < DEPTH - 1)) begin
        entry_word[i] <= entry_word[(i < DEPTH - 1) ? i + 1 : i];
        entry_slot[i] <= entry_slot[(i < DEPTH - 1) ? i + 1 : i];
      end
    end
  end

  assign replay_valid = (count != 2'd0) && !stop_note;
  assign replay_request = {entry_word[0][117:0], active_queue};
  assign replay_port = entry_word[0][118];
  assign replay_slot = entry_slot[0];

  // Read one group of both masks a cycle ahead of the pick
  always_ff @(posedge clk) begin
    group_pending <= pending[scan_group*32 +: 32];
    group_deferred <= deferred[scan_group*32 +: 32];
    group_number <= scan_group;
  end

  // Scan the masks for a queue to fetch
  assign scan_word = group_pending | (group_deferred & {32{slot_free}});

  always_comb begin
    scan_found = 1'b0;
    scan_bit = 5'd0;
    for (int i = 31; i >= 0; i--) begin
      if (scan_word[i]) begin
        scan_found = 1'b1;
        scan_bit = 5'(i);
      end
    end
  end

  assign pick_queue = {group_number, scan_bit};
  assign scan_deferred = group_deferred[scan_bit] && slot_free;
  assign pick = scan_found && !active && !fetch_outstanding && !fetch_valid && !note_start_valid;

  // Step through the groups, holding on a group that waits for the context
  always_ff @(posedge clk) begin
    if (rst) begin
      scan_group <= 5'd0;
      fetch_valid <= 1'b0;
      fetch_outstanding <= 1'b0;
    end else begin
      if (pick) begin
        scan_group <= group_number + 5'd1;
      end else if (scan_found) begin
        scan_group <= group_number;
      end else if (note_pending_valid) begin
        scan_group <= note_pending_queue[9:5];
      end else if (note_deferred_valid && slot_free) begin
        scan_group <= note_deferred_queue[9:5];
      end else begin
        scan_group <= scan_group + 5'd1;
      end
      if (pick) begin
        fetch_valid <= 1'b1;
      end else if (fetch_taken) begin
        fetch_valid <= 1'b0;
      end
      if (fetch_taken) begin
        fetch_outstanding <= 1'b1;
      end else if (note_start_valid) begin
        fetch_outstanding <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      fetch_queue <= pick_queue;
      fetch_deferred <= scan_deferred;
    end
  end

  // Clear a picked bit one edge later
  // The next pick waits for the start notice of this fetch, several cycles away, so the old bit
  // still seen in the group read meanwhile is never picked twice.
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_valid <= 1'b0;
    end else begin
      clear_valid <= pick;
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      clear_deferred <= scan_deferred;
      clear_queue <= pick_queue;
    end
  end

  // Set mask bits from CMT, clear them when picked
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= {1024{1'b0}};
      deferred <= {1024{1'b0}};
    end else begin
      if (clear_valid) begin
        pending[clear_queue] <= 1'b0;
        if (clear_deferred) begin
          deferred[clear_queue] <= 1'b0;
        end
      end
      if (note_pending_valid) begin
        pending[note_pending_queue] <= 1'b1;
      end
      if (note_deferred_valid) begin
        deferred[note_deferred_queue] <= 1'b1;
      end
    end
  end

endmodule
