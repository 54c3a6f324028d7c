// Order state and commit decision

module mtt_order (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Order state read in ARB
  input  logic         read_valid,
  input  logic [9:0]   read_queue,
  output logic [11:0]  chk_domain,

  // KC, CHK and TC stages, for the link read and the bypass select
  input  logic [8:0]   kc_slot,
  input  logic         chk_valid,
  input  logic         tc_valid,
  input  logic [3:0]   tc_kind,
  input  logic [9:0]   tc_queue,
  input  logic [8:0]   tc_slot,
  output logic [8:0]   link_read_slot,
  input  logic [8:0]   link_read_next,

  // CMT stage
  input  logic         cmt_valid,
  input  logic [3:0]   cmt_kind,
  input  logic [127:0] cmt_request,
  input  logic         cmt_port,
  input  logic [8:0]   cmt_slot,
  input  logic [89:0]  cmt_aux,
  input  logic         cmt_key_hit,
  input  logic [127:0] cmt_key_entry,
  input  logic [8:0]   cmt_key_slot,
  input  logic [7:0]   cmt_key_generation,
  input  logic [3:0]   cmt_status,
  input  logic         cmt_xlate_hit,
  input  logic [63:0]  cmt_xlate_entry,
  input  logic [12:0]  cmt_grant_length,
  input  logic [63:5]  cmt_line_address,
  input  logic [1:0]   cmt_line_entry,

  // Walk requests
  input  logic         slot_free,
  output logic         req_valid,
  output logic [1:0]   req_op,
  output logic [4:0]   req_slot,
  output logic [9:0]   req_queue,
  output logic [8:0]   req_park_slot,
  output logic         req_port,
  output logic [1:0]   req_access,
  output logic [23:0]  req_key_index,
  output logic [127:0] req_key_entry,
  output logic [8:0]   req_key_slot,
  output logic [7:0]   req_key_generation,
  output logic [63:5]  req_line_address,
  output logic [1:0]   req_line_entry,

  // Responses
  output logic         tx_enq_valid,
  output logic         rx_enq_valid,
  output logic [95:0]  enq_data,
  output logic         rsp_return_valid,
  output logic         rsp_return_port,

  // Events
  output logic         event_enq_valid,
  output logic [127:0] event_enq_data,
  output logic         event_credit_return,

  // Park store and lists
  output logic         park_write_valid,
  output logic [8:0]   park_write_slot,
  output logic [127:0] park_write_data,
  output logic         park_credit_return,
  output logic         link_write_valid,
  output logic [8:0]   link_write_slot,
  output logic [8:0]   link_write_next,
  output logic         free_valid,
  output logic [8:0]   free_slot,

  // Replay unit notices
  output logic         tail_valid,
  output logic [9:0]   tail_queue,
  output logic [8:0]   tail_slot,
  output logic         stop_valid,
  output logic [9:0]   stop_queue,
  output logic         start_valid,
  output logic         start_ok,
  output logic [8:0]   start_head,
  output logic [8:0]   start_tail,
  output logic         pending_valid,
  output logic [9:0]   pending_queue,
  output logic         deferred_valid,
  output logic [9:0]   deferred_queue,

  // Counters
  output logic [15:0]  dropped
);

  localparam logic [3:0] KIND_PORT = 4'd0;
  localparam logic [3:0] KIND_REPLAY = 4'd1;
  localparam logic [3:0] KIND_KEY_RESULT = 4'd2;
  localparam logic [3:0] KIND_TABLE_RESULT = 4'd3;
  localparam logic [3:0] KIND_RESOLVE = 4'd4;
  localparam logic [3:0] KIND_FETCH = 4'd5;
  localparam logic [3:0] KIND_SET_DOMAIN = 4'd6;
  localparam logic [3:0] KIND_RESET = 4'd9;

  localparam logic [1:0] OPEN = 2'd0;
  localparam logic [1:0] BLOCKED = 2'd1;
  localparam logic [1:0] FAULTED = 2'd2;
  localparam logic [1:0] REPLAY = 2'd3;

  localparam logic [3:0] STATUS_ABORTED = 4'd6;

  localparam logic [1:0] WALK_KEY = 2'd0;
  localparam logic [1:0] WALK_TABLE = 2'd1;
  localparam logic [1:0] WALK_CONTINUE = 2'd2;
  localparam logic [1:0] WALK_RELEASE = 2'd3;

  // Register file banks
  logic [3:0]  bank_read;
  logic [63:0] bank_data [4];
  logic [3:0]  bank_write;
  logic [6:0]  write_row;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  logic        kc_read;
  logic [1:0]  kc_bank;
  logic        kc_half;
  logic [31:0] kc_word;
  logic [31:0] chk_word;
  logic [31:0] tc_word;
  logic [31:0] cmt_word;
  logic        chk_word_valid;
  logic        word_clock;

  // Bypass history, newest first
  logic [4:0]  history_valid;
  logic [9:0]  history_queue [5];
  logic [31:0] history_word [5];
  logic [4:0]  select_next;
  logic [4:0]  select;
  logic        cmt_writes;
  logic        tc_reads;
  logic        reset_write;
  logic [8:0]  reset_row;

  logic [8:0]  tc_link;
  logic [8:0]  cmt_link;
  logic        last_link_valid;
  logic [8:0]  last_link_slot;
  logic [8:0]  last_link_next;

  // Decision
  logic [31:0] current;
  logic [1:0]  state;
  logic [8:0]  head;
  logic [8:0]  tail;
  logic [31:0] next_word;
  logic [9:0]  queue;
  logic        is_head;
  logic        is_last;
  logic        complete;
  logic        faulting;
  logic [8:0]  next_head;
  logic        answer;
  logic [3:0]  answer_status;
  logic        park;
  logic        walk_new;
  logic [1:0]  walk_op;
  logic        release_walk;
  logic        continue_walk;
  logic        advance;
  logic        event_send;
  logic        drop_resolve;
  logic        drop_counted;
  logic        takes_response;
  logic        has_queue;
  logic        resync;

  // Fault tags
  logic [3:0]  event_tag;
  logic [3:0]  fault_tag [512];
  logic        tag_write_valid;
  logic [8:0]  tag_write_slot;
  logic [3:0]  tag_write_value;
  logic [3:0]  tc_fault_tag;
  logic [3:0]  cmt_fault_tag;
  logic        tag_match;

  assign queue = cmt_request[9:0];

  // Read the bank of the queue in ARB
  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bank_read[b] = read_valid && (read_queue[1:0] == 2'(b));

    mtt_rf_1r1w u_file (
      .clk          (clk),
      .read_enable  (bank_read[b]),
      .read_addr    (read_queue[8:2]),
      .read_data    (bank_data[b]),
      .write_enable (bank_write[b]),
      .write_addr   (write_row),
      .write_data   (write_data),
      .write_mask   (write_mask)
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      kc_read <= 1'b0;
      chk_word_valid <= 1'b0;
    end else begin
      kc_read <= read_valid;
      chk_word_valid <= kc_read;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      kc_bank <= read_queue[1:0];
      kc_half <= read_queue[9];
    end
  end

  assign kc_word = kc_half ? bank_data[kc_bank][63:32] : bank_data[kc_bank][31:0];

  // Carry the read word to CMT
  mtt_clock_gate u_word_gate (
    .clk_in      (clk),
    .enable      (kc_read || chk_word_valid || tc_valid),
    .test_enable (scan_en),
    .clk_out     (word_clock)
  );

  always_ff @(posedge word_clock) begin
    chk_word <= kc_word;
    tc_word <= chk_word;
    cmt_word <= tc_word;
  end

  assign chk_domain = chk_word[11:0];

  // Compare queue numbers one stage ahead of CMT
  assign has_queue = (cmt_kind <= KIND_SET_DOMAIN);
  assign cmt_writes = cmt_valid && has_queue;
  assign tc_reads = tc_valid && (tc_kind <= KIND_SET_DOMAIN);

  always_comb begin
    select_next = 5'b00000;
    if (tc_reads) begin
      if (cmt_writes && (queue == tc_queue)) begin
        select_next = 5'b00001;
      end else if (history_valid[0] && (history_queue[0] == tc_queue)) begin
        select_next = 5'b00010;
      end else if (history_valid[1] && (history_queue[1] == tc_queue)) begin
        select_next = 5'b00100;
      end else if (history_valid[2] && (history_queue[2] == tc_queue)) begin
        select_next = 5'b01000;
      end else if (history_valid[3] && (history_queue[3] == tc_queue)) begin
        select_next = 5'b10000;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select <= 5'b00000;
      history_valid <= 5'b00000;
    end else begin
      select <= select_next;
      history_valid <= {history_valid[3:0], cmt_writes};
    end
  end

  always_ff @(posedge clk) begin
    history_queue[0] <= queue;
    history_word[0] <= next_word;
    for (int i = 1; i < 5; i++) begin
      history_queue[i] <= history_queue[i-1];
      history_word[i] <= history_word[i-1];
    end
  end

  // Correct the read word with the five newest writes
  always_comb begin
    current = select == 5'b00000 ? cmt_word : 32'd0;
    for (int i = 0; i < 5; i++) begin
      current = current | (select[i] ? history_word[i] : 32'd0);
    end
  end

  assign state = current[13:12];
  assign head = current[22:14];
  assign tail = current[31:23];

  // Read the head's link in CHK and forward the newer link writes in TC and CMT
  // The park's port A takes the address one cycle ahead, from KC.
  assign link_read_slot = kc_slot;

  always_ff @(posedge clk) begin
    if (chk_valid) begin
      tc_link <= link_read_next;
    end
  end

  always_ff @(posedge clk) begin
    if (tc_valid) begin
      cmt_link <= (last_link_valid && (last_link_slot == tc_slot)) ? last_link_next : tc_link;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_link_valid <= 1'b0;
    end else begin
      last_link_valid <= link_write_valid;
    end
  end

  always_ff @(posedge clk) begin
    last_link_slot <= link_write_slot;
    last_link_next <= link_write_next;
  end

  assign next_head = (last_link_valid && (last_link_slot == cmt_slot)) ? last_link_next : cmt_link;

  assign is_head = (head == cmt_slot);
  assign is_last = (tail == cmt_slot);
  assign complete = (cmt_status != 4'd0) || (cmt_key_hit && cmt_xlate_hit);
  assign faulting = (cmt_aux[7:5] != 3'd0);
  assign takes_response = (cmt_kind <= KIND_RESOLVE);
  assign tag_match = (cmt_fault_tag == cmt_aux[3:0]);

  // Decide the operation
  always_comb begin
    next_word = current;
    answer = 1'b0;
    park = 1'b0;
    walk_new = 1'b0;
    walk_op = cmt_key_hit ? WALK_TABLE : WALK_KEY;
    release_walk = 1'b0;
    continue_walk = 1'b0;
    advance = 1'b0;
    event_send = 1'b0;
    drop_resolve = 1'b0;
    resync = 1'b0;
    tail_valid = 1'b0;
    tail_slot = tail;
    stop_valid = 1'b0;
    start_valid = 1'b0;
    start_ok = 1'b0;
    pending_valid = 1'b0;

    if (cmt_valid) begin
      case (cmt_kind)
        KIND_PORT: begin
          if (state == OPEN) begin
            if (complete) begin
              answer = 1'b1;
            end else begin
              park = 1'b1;
              walk_new = 1'b1;
              next_word[13:12] = BLOCKED;
              next_word[22:14] = cmt_slot;
              next_word[31:23] = cmt_slot;
            end
          end else begin
            park = 1'b1;
            next_word[31:23] = cmt_slot;
            tail_valid = (state == REPLAY);
            tail_slot = cmt_slot;
          end
        end

        KIND_REPLAY: begin
          if ((state == REPLAY) && is_head) begin
            if (complete) begin
              answer = 1'b1;
              advance = 1'b1;
            end else begin
              walk_new = 1'b1;
              stop_valid = 1'b1;
              next_word[13:12] = BLOCKED;
            end
          end else if (state == REPLAY) begin
            resync = 1'b1;
          end
        end

        KIND_KEY_RESULT: begin
          release_walk = 1'b1;
          if ((state == BLOCKED) && is_head) begin
            if (faulting) begin
              event_send = 1'b1;
              next_word[13:12] = FAULTED;
            end else if (cmt_status != 4'd0) begin
              answer = 1'b1;
              advance = 1'b1;
            end else begin
              release_walk = 1'b0;
              continue_walk = 1'b1;
            end
          end
        end

        // A failed re-run check outranks the page fault, as the checks come before the page entry
        KIND_TABLE_RESULT: begin
          if ((state == BLOCKED) && is_head) begin
            if (faulting && (cmt_status == 4'd0)) begin
              event_send = 1'b1;
              next_word[13:12] = FAULTED;
            end else begin
              answer = 1'b1;
              advance = 1'b1;
            end
          end
        end

        KIND_RESOLVE: begin
          if ((state == FAULTED) && is_head && tag_match) begin
            if (cmt_aux[89]) begin
              answer = 1'b1;
              advance = 1'b1;
            end else begin
              pending_valid = 1'b1;
              next_word[13:12] = REPLAY;
            end
          end else begin
            drop_resolve = 1'b1;
          end
        end

        KIND_FETCH: begin
          start_valid = 1'b1;
          if (state == REPLAY) begin
            start_ok = 1'b1;
          end else if (cmt_aux[89] && (state == BLOCKED)) begin
            start_ok = 1'b1;
            next_word[13:12] = REPLAY;
          end
        end

        KIND_SET_DOMAIN: begin
          next_word[11:0] = cmt_aux[11:0];
        end

        default: begin
        end
      endcase

      // Move the head on, or open an emptied list
      if (advance) begin
        if (is_last) begin
          next_word[13:12] = OPEN;
          stop_valid = (state == REPLAY);
        end else begin
          next_word[22:14] = next_head;
          next_word[13:12] = REPLAY;
          tail_valid = (state == REPLAY);
          pending_valid = (state != REPLAY);
        end
      end

      // Hand a replay that lost its place back for a fresh start
      if (resync) begin
        stop_valid = 1'b1;
        pending_valid = 1'b1;
      end
    end
  end

  assign start_head = current[22:14];
  assign start_tail = current[31:23];

  // Write the order state one edge after CMT
  // The write comes from the newest history entry, so the late decision reaches only that
  // register. The bypass covers the extra edge with its fifth entry.
  always_ff @(posedge clk) begin
    if (rst) begin
      reset_write <= 1'b0;
    end else begin
      reset_write <= cmt_valid && (cmt_kind == KIND_RESET);
    end
  end

  always_ff @(posedge clk) begin
    reset_row <= cmt_aux[8:0];
  end

  always_comb begin
    bank_write = 4'b0000;
    write_row = history_queue[0][8:2];
    write_data = {history_word[0], history_word[0]};
    write_mask = history_queue[0][9] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    if (reset_write) begin
      bank_write[reset_row[1:0]] = 1'b1;
      write_row = reset_row[8:2];
      write_data = 64'd0;
      write_mask = {64{1'b1}};
    end else if (history_valid[0]) begin
      bank_write[history_queue[0][1:0]] = 1'b1;
    end
  end

  // Start walks, or defer them when no slot is free
  assign req_valid = (walk_new && slot_free) || continue_walk || release_walk;
  assign req_op = continue_walk ? WALK_CONTINUE : (release_walk ? WALK_RELEASE : walk_op);
  assign req_slot = cmt_aux[4:0];
  assign req_queue = queue;
  assign req_park_slot = cmt_slot;
  assign req_port = cmt_port;
  assign req_access = cmt_request[127:126];
  assign req_key_index = cmt_request[41:18];
  assign req_key_entry = cmt_key_entry;
  assign req_key_slot = cmt_key_slot;
  assign req_key_generation = cmt_key_generation;
  assign req_line_address = cmt_line_address;
  assign req_line_entry = cmt_line_entry;

  assign deferred_valid = walk_new && !slot_free;
  assign deferred_queue = queue;

  // Enqueue the response
  // Only a resolution answers with ABORTED, so the word never waits for the decision.
  assign tx_enq_valid = answer && !cmt_port;
  assign rx_enq_valid = answer && cmt_port;
  assign answer_status = (cmt_kind == KIND_RESOLVE) ? STATUS_ABORTED : cmt_status;

  always_comb begin
    enq_data = 96'd0;
    enq_data[9:0] = queue;
    enq_data[13:10] = answer_status;
    enq_data[87:86] = cmt_request[127:126];
    if (answer_status == 4'd0) begin
      enq_data[65:14] = {cmt_xlate_entry[39:0], cmt_request[53:42]};
      enq_data[85:66] = {7'd0, cmt_grant_length};
      enq_data[95:88] = cmt_xlate_entry[47:40];
    end
  end

  assign rsp_return_valid = cmt_valid && takes_response && !answer;
  assign rsp_return_port = cmt_port;

  // Send the fault event
  assign event_enq_valid = event_send;
  assign event_credit_return = cmt_valid && (cmt_kind == KIND_KEY_RESULT || cmt_kind == KIND_TABLE_RESULT) && faulting && !event_send;

  always_comb begin
    event_enq_data = 128'd0;
    event_enq_data[9:0] = queue;
    event_enq_data[18:10] = cmt_slot;
    event_enq_data[21:19] = cmt_aux[7:5];
    event_enq_data[23:22] = cmt_request[127:126];
    event_enq_data[55:24] = cmt_request[41:10];
    event_enq_data[103:56] = cmt_request[89:42];
    event_enq_data[123:104] = cmt_request[125:106];
    event_enq_data[127:124] = event_tag;
  end

  // Number the events modulo 16
  always_ff @(posedge clk) begin
    if (rst) begin
      event_tag <= 4'd0;
    end else if (event_send) begin
      event_tag <= event_tag + 4'd1;
    end
  end

  // Keep each faulted head's tag by park slot
  // The write is applied one edge after the event, which keeps the late event decision off the
  // 512 write enables. The read in TC forwards both that pending write and the event in CMT.
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_write_valid <= 1'b0;
    end else begin
      tag_write_valid <= event_send;
    end
  end

  always_ff @(posedge clk) begin
    if (event_send) begin
      tag_write_slot <= cmt_slot;
      tag_write_value <= event_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_write_valid) begin
      fault_tag[tag_write_slot] <= tag_write_value;
    end
  end

  always_comb begin
    tc_fault_tag = fault_tag[tc_slot];
    if (tag_write_valid && (tag_write_slot == tc_slot)) begin
      tc_fault_tag = tag_write_value;
    end
    if (event_send && (cmt_slot == tc_slot)) begin
      tc_fault_tag = event_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (tc_valid && (tc_kind == KIND_RESOLVE)) begin
      cmt_fault_tag <= tc_fault_tag;
    end
  end

  // Park a request and link it behind the tail
  assign park_write_valid = park;
  assign park_write_slot = cmt_slot;
  assign park_write_data = {9'd0, cmt_port, cmt_request[127:10]};
  assign park_credit_return = cmt_valid && (cmt_kind == KIND_PORT) && !park;
  assign link_write_valid = park && (state != OPEN);
  assign link_write_slot = tail;
  assign link_write_next = cmt_slot;

  // Free an answered slot, or a new request's unused slot
  assign free_valid = advance || (cmt_valid && (cmt_kind == KIND_PORT) && !park);
  assign free_slot = cmt_slot;

  assign tail_queue = queue;
  assign stop_queue = queue;
  assign pending_queue = queue;

  // Count dropped resolutions one edge later
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_counted <= 1'b0;
      dropped <= 16'd0;
    end else begin
      drop_counted <= drop_resolve;
      if (drop_counted) begin
        dropped <= dropped + 16'd1;
      end
    end
  end

endmodule
