// Park store, links and free slots

module mtt_park (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Slot for a new port request
  output logic         slot_available,
  output logic [8:0]   slot_next,
  input  logic         slot_take,

  // Write buffer credit for a new port request
  output logic         credit_available,
  input  logic         credit_take,
  input  logic         credit_return,

  // Park writes and slot frees from CMT
  input  logic         write_valid,
  input  logic [8:0]   write_slot,
  input  logic [127:0] write_data,
  input  logic         free_valid,
  input  logic [8:0]   free_slot,

  // Store read, data on the next cycle
  input  logic         read_valid,
  input  logic [8:0]   read_slot,
  output logic [127:0] read_data,

  // Links
  input  logic         link_write_valid,
  input  logic [8:0]   link_write_slot,
  input  logic [8:0]   link_write_next,
  input  logic [8:0]   link_a_slot,
  output logic [8:0]   link_a_next,
  input  logic [8:0]   link_b_slot,
  output logic [8:0]   link_b_next,

  output logic         full
);

  localparam int BUFFER_DEPTH = 5;
  localparam int READY_DEPTH = 8;

  // Write buffer, oldest entry at 0
  logic [BUFFER_DEPTH-1:0] buffer_valid;
  logic [8:0]              buffer_slot [BUFFER_DEPTH];
  logic [127:0]            buffer_data [BUFFER_DEPTH];
  logic [BUFFER_DEPTH-1:0] buffer_load;
  logic                    buffer_clock;
  logic [8:0]              shift_slot [BUFFER_DEPTH];
  logic [127:0]            shift_data [BUFFER_DEPTH];
  logic [BUFFER_DEPTH-1:0] shift_valid;
  logic [BUFFER_DEPTH-1:0] kept_valid;
  logic                    drain;
  logic [2:0]              credits;

  // Store macros
  logic [1:0]   store_ce;
  logic [1:0]   store_we;
  logic [7:0]   store_addr [2];
  logic [127:0] store_rdata [2];
  logic         read_half;
  logic         read_from_buffer;
  logic [127:0] buffer_hit_data;
  logic         buffer_hit;
  logic         hit_clock;
  logic [127:0] hit_data;

  // Links
  logic [8:0]   link [512];
  logic         pending_valid;
  logic [8:0]   pending_slot;
  logic [8:0]   pending_next;
  logic [8:0]   a_slot;
  logic [31:0]  a_high;
  logic [15:0]  a_low;
  logic [8:0]   a_group [32];
  logic [8:0]   a_value;

  // Free slots
  logic [511:0] free_map;
  logic [31:0]  group_any;
  logic         pick_valid;
  logic [4:0]   pick_group;
  logic [15:0]  group_bits;
  logic         bit_found;
  logic [3:0]   bit_index;
  logic         pick_commit;
  logic         returned_valid;
  logic [8:0]   returned_slot;
  logic [8:0]   ready_slot [READY_DEPTH];
  logic [3:0]   ready_count;
  logic         ready_push;
  logic [8:0]   ready_push_slot;
  logic         to_map;
  logic [9:0]   free_count;

  // Drain the oldest buffered write when its macro is not being read
  assign drain = buffer_valid[0] && !(read_valid && (read_slot[8] == buffer_slot[0][8]));

  always_comb begin
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      if (drain) begin
        shift_valid[i] = (i < BUFFER_DEPTH - 1) ? buffer_valid[i+1] : 1'b0;
        shift_slot[i] = (i < BUFFER_DEPTH - 1) ? buffer_slot[i+1] : buffer_slot[i];
        shift_data[i] = (i < BUFFER_DEPTH - 1) ? buffer_data[i+1] : buffer_data[i];
      end else begin
        shift_valid[i] = buffer_valid[i];
        shift_slot[i] = buffer_slot[i];
        shift_data[i] = buffer_data[i];
      end
    end
  end

  // Append a new write after the kept entries
  always_comb begin
    kept_valid = shift_valid;
    buffer_load = {BUFFER_DEPTH{1'b0}};
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      if (drain && (i < BUFFER_DEPTH - 1) && buffer_valid[i+1]) begin
        buffer_load[i] = 1'b1;
      end
    end
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      if (write_valid && !shift_valid[i] && ((i == 0) || shift_valid[i-1])) begin
        kept_valid[i] = 1'b1;
        buffer_load[i] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_valid <= {BUFFER_DEPTH{1'b0}};
    end else begin
      buffer_valid <= kept_valid;
    end
  end

  mtt_clock_gate u_buffer_gate (
    .clk_in      (clk),
    .enable      (|buffer_load),
    .test_enable (scan_en),
    .clk_out     (buffer_clock)
  );

  always_ff @(posedge buffer_clock) begin
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      if (buffer_load[i] && shift_valid[i]) begin
        buffer_slot[i] <= shift_slot[i];
        buffer_data[i] <= shift_data[i];
      end else if (buffer_load[i]) begin
        buffer_slot[i] <= write_slot;
        buffer_data[i] <= write_data;
      end
    end
  end

  // Count write buffer credits
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 3'(BUFFER_DEPTH);
    end else begin
      credits <= credits - {2'd0, credit_take} + {2'd0, credit_return} + {2'd0, drain};
    end
  end

  assign credit_available = (credits != 3'd0);

  // Serve reads first, then the buffer drain
  for (genvar h = 0; h < 2; h++) begin : g_store
    assign store_ce[h] = (read_valid && (read_slot[8] == 1'(h))) || (drain && (buffer_slot[0][8] == 1'(h)));
    assign store_we[h] = !(read_valid && (read_slot[8] == 1'(h)));
    assign store_addr[h] = (read_valid && (read_slot[8] == 1'(h))) ? read_slot[7:0] : buffer_slot[0][7:0];

    mtt_sram_1rw #(.DEPTH(256), .WIDTH(128)) u_store (
      .clk   (clk),
      .ce    (store_ce[h]),
      .we    (store_we[h]),
      .addr  (store_addr[h]),
      .wdata (buffer_data[0]),
      .rdata (store_rdata[h])
    );
  end

  // Let a read hit the newest buffered write of its slot
  always_comb begin
    buffer_hit = 1'b0;
    buffer_hit_data = buffer_data[0];
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      if (buffer_valid[i] && (buffer_slot[i] == read_slot)) begin
        buffer_hit = 1'b1;
        buffer_hit_data = buffer_data[i];
      end
    end
  end

  mtt_clock_gate u_hit_gate (
    .clk_in      (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .clk_out     (hit_clock)
  );

  always_ff @(posedge hit_clock) begin
    read_half <= read_slot[8];
    read_from_buffer <= buffer_hit;
    hit_data <= buffer_hit_data;
  end

  assign read_data = read_from_buffer ? hit_data : store_rdata[read_half];

  // Apply link writes one edge after CMT
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= link_write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (link_write_valid) begin
      pending_slot <= link_write_slot;
      pending_next <= link_write_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pending_valid) begin
      link[pending_slot] <= pending_next;
    end
  end

  // Read port A one cycle after its address, through two registered one-hot decodes
  // The decodes replace the 512:1 select tree, whose address fanout does not fit the cycle.
  always_ff @(posedge clk) begin
    a_slot <= link_a_slot;
    for (int g = 0; g < 32; g++) begin
      a_high[g] <= (link_a_slot[8:4] == 5'(g));
    end
    for (int k = 0; k < 16; k++) begin
      a_low[k] <= (link_a_slot[3:0] == 4'(k));
    end
  end

  always_comb begin
    a_value = 9'd0;
    for (int g = 0; g < 32; g++) begin
      a_group[g] = 9'd0;
      for (int k = 0; k < 16; k++) begin
        a_group[g] = a_group[g] | (link[g*16 + k] & {9{a_low[k]}});
      end
      a_value = a_value | (a_group[g] & {9{a_high[g]}});
    end
  end

  assign link_a_next = (pending_valid && (pending_slot == a_slot)) ? pending_next : a_value;
  assign link_b_next = (pending_valid && (pending_slot == link_b_slot)) ? pending_next : link[link_b_slot];

  // Register frees from CMT
  always_ff @(posedge clk) begin
    if (rst) begin
      returned_valid <= 1'b0;
    end else begin
      returned_valid <= free_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (free_valid) begin
      returned_slot <= free_slot;
    end
  end

  // Pick a free group from a summary one edge old
  assign group_bits = free_map[pick_group*16 +: 16];

  always_ff @(posedge clk) begin
    for (int g = 0; g < 32; g++) begin
      group_any[g] <= |free_map[g*16 +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
      pick_group <= 5'd0;
    end else begin
      pick_valid <= 1'b0;
      for (int g = 31; g >= 0; g--) begin
        if (group_any[g]) begin
          pick_valid <= 1'b1;
          pick_group <= 5'(g);
        end
      end
    end
  end

  // Take the first free slot of the picked group
  always_comb begin
    bit_found = 1'b0;
    bit_index = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (group_bits[i]) begin
        bit_found = 1'b1;
        bit_index = 4'(i);
      end
    end
  end

  // Returned slots go to the ready list first, the rest to the map
  assign to_map = returned_valid && (ready_count == 4'(READY_DEPTH)) && !slot_take;
  assign pick_commit = pick_valid && bit_found && !returned_valid && (ready_count < 4'(READY_DEPTH - 1));
  assign ready_push = (returned_valid && !to_map) || pick_commit;
  assign ready_push_slot = returned_valid ? returned_slot : {pick_group, bit_index};

  always_ff @(posedge clk) begin
    if (rst) begin
      free_map <= {512{1'b1}};
    end else begin
      if (pick_commit) begin
        free_map[{pick_group, bit_index}] <= 1'b0;
      end
      if (to_map) begin
        free_map[returned_slot] <= 1'b1;
      end
    end
  end

  // Ready list of free slots, head at 0
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_count <= 4'd0;
    end else begin
      ready_count <= ready_count + {3'd0, ready_push} - {3'd0, slot_take};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < READY_DEPTH; i++) begin
      if (slot_take) begin
        if (ready_push && (4'(i) == ready_count - 4'd1)) begin
          ready_slot[i] <= ready_push_slot;
        end else if (i < READY_DEPTH - 1) begin
          ready_slot[i] <= ready_slot[i+1];
        end
      end else if (ready_push && (4'(i) == ready_count)) begin
        ready_slot[i] <= ready_push_slot;
      end
    end
  end

  assign slot_available = (ready_count != 4'd0);
  assign slot_next = ready_slot[0];

  // Count free slots for the full flag
  // A free is counted from its register one edge after CMT, which only keeps the ports closed a
  // cycle longer.
  always_ff @(posedge clk) begin
    if (rst) begin
      free_count <= 10'd512;
    end else begin
      free_count <= free_count + {9'd0, returned_valid} - {9'd0, slot_take};
    end
  end

  assign full = (free_count == 10'd0);

endmodule
