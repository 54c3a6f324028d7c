// Chital-MTT top

module chital_mtt #(
  parameter int NUM_WALKS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         txreq_valid,
  output logic         txreq_ready,
  input  logic [127:0] txreq_data,
  input  logic         rxreq_valid,
  output logic         rxreq_ready,
  input  logic [127:0] rxreq_data,

  output logic         txrsp_valid,
  input  logic         txrsp_ready,
  output logic [95:0]  txrsp_data,
  output logic         rxrsp_valid,
  input  logic         rxrsp_ready,
  output logic [95:0]  rxrsp_data,

  input  logic [511:0] ftin_data,
  input  logic [63:0]  ftin_be,
  input  logic [23:0]  ftin_side,
  output logic [511:0] ftout_data,
  output logic [63:0]  ftout_be,
  output logic [23:0]  ftout_side,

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
  input  logic         axi_rlast,

  output logic         evt_valid,
  input  logic         evt_ready,
  output logic [127:0] evt_data,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Core reset
  logic rst_sync_n;
  logic rst;

  // Port handshakes before the reset gate
  logic tx_in_ready;
  logic rx_in_ready;
  logic tx_out_valid;
  logic rx_out_valid;
  logic event_out_valid;
  logic walker_arvalid;

  // APB side and crossing
  logic        apb_reset_n;
  logic        issue;
  logic [3:0]  issue_opcode;
  logic [31:0] issue_arg0;
  logic [31:0] issue_arg1;
  logic [31:0] issue_arg2;
  logic        cmd_busy;
  logic        copy_enabled;
  logic        copy_sweep;
  logic        copy_inv_busy;
  logic        copy_park_full;
  logic [15:0] copy_faults;
  logic [15:0] copy_dropped;
  logic        cmd_valid;
  logic        cmd_ready;
  logic [3:0]  cmd_opcode;
  logic [31:0] cmd_arg0;
  logic [31:0] cmd_arg1;
  logic [31:0] cmd_arg2;

  // Configuration and status
  logic        enabled;
  logic        sweeping;
  logic [63:5] key_base;
  logic [3:0]  ar_cache;
  logic [2:0]  ar_prot;
  logic        invalidate;
  logic        flush_lines;
  logic        inv_busy;
  logic        park_full;
  logic [15:0] faults;
  logic [15:0] dropped;

  // Request ports
  logic         port_open;
  logic         tx_head_valid;
  logic [127:0] tx_head_data;
  logic         tx_second_valid;
  logic [9:0]   tx_second_queue;
  logic         tx_pop;
  logic         rx_head_valid;
  logic [127:0] rx_head_data;
  logic         rx_second_valid;
  logic [9:0]   rx_second_queue;
  logic         rx_pop;

  // Response ports
  logic         tx_enq_valid;
  logic         rx_enq_valid;
  logic [95:0]  enq_data;
  logic [4:0]   tx_count;
  logic [4:0]   rx_count;
  logic         tx_deq;
  logic         rx_deq;
  logic [7:0]   tx_entry_valid;
  logic [79:0]  tx_entry_queue;
  logic [7:0]   tx_entry_offered;
  logic [7:0]   rx_entry_valid;
  logic [79:0]  rx_entry_queue;
  logic [7:0]   rx_entry_offered;
  logic         rsp_return_valid;
  logic         rsp_return_port;

  // Walker
  logic         req_valid;
  logic [1:0]   req_op;
  logic [4:0]   req_slot;
  logic [9:0]   req_queue;
  logic [8:0]   req_park_slot;
  logic         req_port;
  logic [1:0]   req_access;
  logic [23:0]  req_key_index;
  logic [127:0] req_key_entry;
  logic [8:0]   req_key_slot;
  logic [7:0]   req_key_generation;
  logic [63:5]  req_line_address;
  logic [1:0]   req_line_entry;
  logic         slot_free;
  logic         result_valid;
  logic         result_ready;
  logic [4:0]   result_slot;
  logic         result_kind;
  logic [2:0]   result_fault;
  logic [9:0]   result_queue;
  logic [8:0]   result_park_slot;
  logic         result_port;
  logic [1:0]   result_access;
  logic [23:0]  result_key_index;
  logic [127:0] result_key_entry;
  logic [8:0]   result_key_slot;
  logic [7:0]   result_key_generation;
  logic [63:0]  result_xlate_entry;

  // Held walk results
  logic         accept_block;
  logic [1:0]   result_credit;
  logic [1:0]   response_free;
  logic         result_next_valid;
  logic         result_next_port;
  logic         held_busy;
  logic         held_valid;
  logic         held_taken;
  logic         held_kind;
  logic [2:0]   held_fault;
  logic [4:0]   held_slot;
  logic [9:0]   held_queue;
  logic [8:0]   held_park_slot;
  logic [127:0] held_key_entry;
  logic [8:0]   held_key_slot;
  logic [7:0]   held_key_generation;
  logic [63:0]  held_xlate_entry;
  logic [117:0] held_head_request;
  logic         held_head_port;

  // Replays, fetches and resolutions
  logic         replay_valid;
  logic         replay_ready;
  logic [127:0] replay_request;
  logic         replay_port;
  logic [8:0]   replay_slot;
  logic         fetch_valid;
  logic         fetch_ready;
  logic [9:0]   fetch_queue;
  logic         fetch_deferred;
  logic         resolve_head_valid;
  logic [117:0] resolve_head_request;
  logic         resolve_head_port;
  logic         resolve_ready;

  // Credits
  logic         slot_available;
  logic [8:0]   slot_next;
  logic         slot_take;
  logic         park_credit;
  logic         park_credit_take;
  logic         park_credit_return;
  logic         event_credit;
  logic         event_credit_take;
  logic         event_credit_return;

  // Park store
  logic         park_read_valid;
  logic [8:0]   park_read_slot;
  logic [127:0] park_read_data;
  logic         park_write_valid;
  logic [8:0]   park_write_slot;
  logic [127:0] park_write_data;
  logic         free_valid;
  logic [8:0]   free_slot;
  logic         link_write_valid;
  logic [8:0]   link_write_slot;
  logic [8:0]   link_write_next;
  logic [8:0]   link_a_slot;
  logic [8:0]   link_a_next;
  logic [8:0]   link_b_slot;
  logic [8:0]   link_b_next;

  // Replay notices
  logic         tail_valid;
  logic [9:0]   tail_queue;
  logic [8:0]   tail_slot;
  logic         stop_valid;
  logic [9:0]   stop_queue;
  logic         start_valid;
  logic         start_ok;
  logic [8:0]   start_head;
  logic [8:0]   start_tail;
  logic         pending_valid;
  logic [9:0]   pending_queue;
  logic         deferred_valid;
  logic [9:0]   deferred_queue;

  // Events
  logic         event_enq_valid;
  logic [127:0] event_enq_data;

  // Sweep
  logic         sweep_request;
  logic [7:0]   sweep_set;
  logic         sweep_take;
  logic [511:0] in_pass;

  // Reads in ARB and CHK
  logic         key_lookup_valid;
  logic [7:0]   key_lookup_set;
  logic         key_reset_valid;
  logic         order_read_valid;
  logic [9:0]   order_read_queue;
  logic [11:0]  chk_domain;
  logic         xlate_lookup_valid;
  logic [7:0]   xlate_lookup_set;
  logic         xlate_reset_valid;

  // KC stage
  logic         kc_valid;
  logic [3:0]   kc_kind;
  logic [127:0] kc_request;
  logic         kc_port;
  logic [8:0]   kc_slot;
  logic [89:0]  kc_aux;
  logic [127:0] kc_walk_key_entry;

  // CHK stage
  logic         chk_valid;
  logic [3:0]   chk_kind;
  logic [127:0] chk_request;
  logic         chk_port;
  logic [8:0]   chk_slot;
  logic [89:0]  chk_aux;
  logic         chk_key_hit;
  logic [127:0] chk_key_entry;
  logic [8:0]   chk_key_slot;
  logic [7:0]   chk_key_generation;
  logic         chk_fill_ok;

  // TC stage
  logic         tc_valid;
  logic [3:0]   tc_kind;
  logic [127:0] tc_request;
  logic         tc_port;
  logic [8:0]   tc_slot;
  logic [89:0]  tc_aux;
  logic         tc_key_hit;
  logic [127:0] tc_key_entry;
  logic [8:0]   tc_key_slot;
  logic [7:0]   tc_key_generation;
  logic         tc_fill_ok;
  logic [7:0]   tc_xlate_set;
  logic [3:0]   tc_early_status;
  logic         tc_address_bad;
  logic [36:0]  tc_relative_first;
  logic [36:0]  tc_relative_last;
  logic [12:0]  tc_grant_length;

  // CMT stage
  logic         cmt_valid;
  logic [3:0]   cmt_kind;
  logic [127:0] cmt_request;
  logic         cmt_port;
  logic [8:0]   cmt_slot;
  logic [89:0]  cmt_aux;
  logic         cmt_key_hit;
  logic [127:0] cmt_key_entry;
  logic [8:0]   cmt_key_slot;
  logic [7:0]   cmt_key_generation;
  logic [3:0]   cmt_status;
  logic         cmt_xlate_hit;
  logic [63:0]  cmt_xlate_entry;
  logic [12:0]  cmt_grant_length;
  logic [63:5]  cmt_line_address;
  logic [1:0]   cmt_line_entry;

  assign scan_out = 16'd0;

  // Synchronise the core reset
  mtt_reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (rst_sync_n)
  );

  assign rst = !rst_sync_n;

  // Close every port handshake while the core reset is asserted
  // The synchroniser asserts without a clock, so this gate closes the ports before the first edge
  // in reset, while the flops behind them clear only on that edge. Keep the path to one gate.
  assign txreq_ready = tx_in_ready && rst_sync_n;
  assign rxreq_ready = rx_in_ready && rst_sync_n;
  assign txrsp_valid = tx_out_valid && rst_sync_n;
  assign rxrsp_valid = rx_out_valid && rst_sync_n;
  assign evt_valid = event_out_valid && rst_sync_n;
  assign axi_arvalid = walker_arvalid && rst_sync_n;

  // Control on pclk and its crossing
  mtt_apb u_apb (
    .pclk           (pclk),
    .presetn        (presetn),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .apb_reset_n    (apb_reset_n),
    .issue          (issue),
    .issue_opcode   (issue_opcode),
    .issue_arg0     (issue_arg0),
    .issue_arg1     (issue_arg1),
    .issue_arg2     (issue_arg2),
    .cmd_busy       (cmd_busy),
    .copy_enabled   (copy_enabled),
    .copy_sweep     (copy_sweep),
    .copy_inv_busy  (copy_inv_busy),
    .copy_park_full (copy_park_full),
    .copy_faults    (copy_faults),
    .copy_dropped   (copy_dropped)
  );

  mtt_cdc u_cdc (
    .pclk             (pclk),
    .apb_reset_n      (apb_reset_n),
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .issue            (issue),
    .issue_opcode     (issue_opcode),
    .issue_arg0       (issue_arg0),
    .issue_arg1       (issue_arg1),
    .issue_arg2       (issue_arg2),
    .cmd_busy         (cmd_busy),
    .copy_enabled     (copy_enabled),
    .copy_sweep       (copy_sweep),
    .copy_inv_busy    (copy_inv_busy),
    .copy_park_full   (copy_park_full),
    .copy_faults      (copy_faults),
    .copy_dropped     (copy_dropped),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_opcode       (cmd_opcode),
    .cmd_arg0         (cmd_arg0),
    .cmd_arg1         (cmd_arg1),
    .cmd_arg2         (cmd_arg2),
    .status_enabled   (enabled),
    .status_sweep     (sweeping),
    .status_inv_busy  (inv_busy),
    .status_park_full (park_full),
    .status_faults    (faults),
    .status_dropped   (dropped)
  );

  // Feedthrough
  mtt_feedthrough u_feedthrough (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .ftin_data  (ftin_data),
    .ftin_be    (ftin_be),
    .ftin_side  (ftin_side),
    .ftout_data (ftout_data),
    .ftout_be   (ftout_be),
    .ftout_side (ftout_side)
  );

  // Request ports
  mtt_req_in u_tx_request (
    .clk          (clk),
    .rst          (rst),
    .open         (port_open),
    .in_valid     (txreq_valid),
    .in_ready     (tx_in_ready),
    .in_data      (txreq_data),
    .head_valid   (tx_head_valid),
    .head_data    (tx_head_data),
    .second_valid (tx_second_valid),
    .second_queue (tx_second_queue),
    .pop          (tx_pop)
  );

  mtt_req_in u_rx_request (
    .clk          (clk),
    .rst          (rst),
    .open         (port_open),
    .in_valid     (rxreq_valid),
    .in_ready     (rx_in_ready),
    .in_data      (rxreq_data),
    .head_valid   (rx_head_valid),
    .head_data    (rx_head_data),
    .second_valid (rx_second_valid),
    .second_queue (rx_second_queue),
    .pop          (rx_pop)
  );

  // ARB
  mtt_arbiter u_arbiter (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .cmd_valid            (cmd_valid),
    .cmd_ready            (cmd_ready),
    .cmd_opcode           (cmd_opcode),
    .cmd_arg0             (cmd_arg0),
    .cmd_arg1             (cmd_arg1),
    .cmd_arg2             (cmd_arg2),
    .enabled              (enabled),
    .sweeping             (sweeping),
    .key_base             (key_base),
    .ar_cache             (ar_cache),
    .ar_prot              (ar_prot),
    .invalidate           (invalidate),
    .flush_lines          (flush_lines),
    .port_open            (port_open),
    .park_full            (park_full),
    .tx_head_valid        (tx_head_valid),
    .tx_head_data         (tx_head_data),
    .tx_second_valid      (tx_second_valid),
    .tx_second_queue      (tx_second_queue),
    .tx_pop               (tx_pop),
    .rx_head_valid        (rx_head_valid),
    .rx_head_data         (rx_head_data),
    .rx_second_valid      (rx_second_valid),
    .rx_second_queue      (rx_second_queue),
    .rx_pop               (rx_pop),
    .held_valid           (held_valid),
    .held_busy            (held_busy),
    .held_taken           (held_taken),
    .accept_block         (accept_block),
    .held_kind            (held_kind),
    .held_fault           (held_fault),
    .held_slot            (held_slot),
    .held_queue           (held_queue),
    .held_park_slot       (held_park_slot),
    .held_key_entry       (held_key_entry),
    .held_key_slot        (held_key_slot),
    .held_key_generation  (held_key_generation),
    .held_xlate_entry     (held_xlate_entry),
    .held_head_request    (held_head_request),
    .held_head_port       (held_head_port),
    .result_credit        (result_credit),
    .response_free        (response_free),
    .result_reserve       (result_ready),
    .result_port          (result_port),
    .result_next_valid    (result_next_valid),
    .result_next_port     (result_next_port),
    .replay_valid         (replay_valid),
    .replay_ready         (replay_ready),
    .replay_request       (replay_request),
    .replay_port          (replay_port),
    .replay_slot          (replay_slot),
    .fetch_valid          (fetch_valid),
    .fetch_ready          (fetch_ready),
    .fetch_queue          (fetch_queue),
    .fetch_deferred       (fetch_deferred),
    .resolve_head_valid   (resolve_head_valid),
    .resolve_head_request (resolve_head_request),
    .resolve_head_port    (resolve_head_port),
    .resolve_ready        (resolve_ready),
    .sweep_request        (sweep_request),
    .sweep_set            (sweep_set),
    .sweep_take           (sweep_take),
    .slot_available       (slot_available),
    .slot_next            (slot_next),
    .slot_take            (slot_take),
    .park_credit          (park_credit),
    .park_credit_take     (park_credit_take),
    .rsp_return_valid     (rsp_return_valid),
    .rsp_return_port      (rsp_return_port),
    .tx_deq               (tx_deq),
    .rx_deq               (rx_deq),
    .chk_valid            (chk_valid),
    .tc_valid             (tc_valid),
    .cmt_valid            (cmt_valid),
    .key_lookup_valid     (key_lookup_valid),
    .key_lookup_set       (key_lookup_set),
    .key_reset_valid      (key_reset_valid),
    .order_read_valid     (order_read_valid),
    .order_read_queue     (order_read_queue),
    .kc_valid             (kc_valid),
    .kc_kind              (kc_kind),
    .kc_request           (kc_request),
    .kc_port              (kc_port),
    .kc_slot              (kc_slot),
    .kc_aux               (kc_aux),
    .kc_walk_key_entry    (kc_walk_key_entry)
  );

  // KC
  mtt_key_cache u_key_cache (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .lookup_valid       (key_lookup_valid),
    .lookup_set         (key_lookup_set),
    .reset_valid        (key_reset_valid),
    .kc_valid           (kc_valid),
    .kc_kind            (kc_kind),
    .kc_request         (kc_request),
    .kc_port            (kc_port),
    .kc_slot            (kc_slot),
    .kc_aux             (kc_aux),
    .kc_walk_key_entry  (kc_walk_key_entry),
    .sweep_take         (sweep_take),
    .sweep_request      (sweep_request),
    .sweep_set          (sweep_set),
    .in_pass            (in_pass),
    .chk_valid          (chk_valid),
    .chk_kind           (chk_kind),
    .chk_request        (chk_request),
    .chk_port           (chk_port),
    .chk_slot           (chk_slot),
    .chk_aux            (chk_aux),
    .chk_key_hit        (chk_key_hit),
    .chk_key_entry      (chk_key_entry),
    .chk_key_slot       (chk_key_slot),
    .chk_key_generation (chk_key_generation),
    .chk_fill_ok        (chk_fill_ok)
  );

  // CHK
  mtt_check u_check (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .kc_valid           (kc_valid),
    .kc_request         (kc_request),
    .chk_valid          (chk_valid),
    .chk_kind           (chk_kind),
    .chk_request        (chk_request),
    .chk_port           (chk_port),
    .chk_slot           (chk_slot),
    .chk_aux            (chk_aux),
    .chk_key_hit        (chk_key_hit),
    .chk_key_entry      (chk_key_entry),
    .chk_key_slot       (chk_key_slot),
    .chk_key_generation (chk_key_generation),
    .chk_fill_ok        (chk_fill_ok),
    .chk_domain         (chk_domain),
    .xlate_lookup_valid (xlate_lookup_valid),
    .xlate_lookup_set   (xlate_lookup_set),
    .xlate_reset_valid  (xlate_reset_valid),
    .tc_valid           (tc_valid),
    .tc_kind            (tc_kind),
    .tc_request         (tc_request),
    .tc_port            (tc_port),
    .tc_slot            (tc_slot),
    .tc_aux             (tc_aux),
    .tc_key_hit         (tc_key_hit),
    .tc_key_entry       (tc_key_entry),
    .tc_key_slot        (tc_key_slot),
    .tc_key_generation  (tc_key_generation),
    .tc_fill_ok         (tc_fill_ok),
    .tc_xlate_set       (tc_xlate_set),
    .tc_early_status    (tc_early_status),
    .tc_address_bad     (tc_address_bad),
    .tc_relative_first  (tc_relative_first),
    .tc_relative_last   (tc_relative_last),
    .tc_grant_length    (tc_grant_length)
  );

  // TC
  mtt_xlate_cache u_xlate_cache (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .lookup_valid       (xlate_lookup_valid),
    .lookup_set         (xlate_lookup_set),
    .reset_valid        (xlate_reset_valid),
    .in_pass            (in_pass),
    .tc_valid           (tc_valid),
    .tc_kind            (tc_kind),
    .tc_request         (tc_request),
    .tc_port            (tc_port),
    .tc_slot            (tc_slot),
    .tc_aux             (tc_aux),
    .tc_key_hit         (tc_key_hit),
    .tc_key_entry       (tc_key_entry),
    .tc_key_slot        (tc_key_slot),
    .tc_key_generation  (tc_key_generation),
    .tc_fill_ok         (tc_fill_ok),
    .tc_xlate_set       (tc_xlate_set),
    .tc_early_status    (tc_early_status),
    .tc_address_bad     (tc_address_bad),
    .tc_relative_first  (tc_relative_first),
    .tc_relative_last   (tc_relative_last),
    .tc_grant_length    (tc_grant_length),
    .cmt_valid          (cmt_valid),
    .cmt_kind           (cmt_kind),
    .cmt_request        (cmt_request),
    .cmt_port           (cmt_port),
    .cmt_slot           (cmt_slot),
    .cmt_aux            (cmt_aux),
    .cmt_key_hit        (cmt_key_hit),
    .cmt_key_entry      (cmt_key_entry),
    .cmt_key_slot       (cmt_key_slot),
    .cmt_key_generation (cmt_key_generation),
    .cmt_status         (cmt_status),
    .cmt_xlate_hit      (cmt_xlate_hit),
    .cmt_xlate_entry    (cmt_xlate_entry),
    .cmt_grant_length   (cmt_grant_length),
    .cmt_line_address   (cmt_line_address),
    .cmt_line_entry     (cmt_line_entry)
  );

  // CMT
  mtt_order u_order (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .read_valid          (order_read_valid),
    .read_queue          (order_read_queue),
    .chk_domain          (chk_domain),
    .kc_slot             (kc_slot),
    .chk_valid           (chk_valid),
    .tc_valid            (tc_valid),
    .tc_kind             (tc_kind),
    .tc_queue            (tc_request[9:0]),
    .tc_slot             (tc_slot),
    .link_read_slot      (link_a_slot),
    .link_read_next      (link_a_next),
    .cmt_valid           (cmt_valid),
    .cmt_kind            (cmt_kind),
    .cmt_request         (cmt_request),
    .cmt_port            (cmt_port),
    .cmt_slot            (cmt_slot),
    .cmt_aux             (cmt_aux),
    .cmt_key_hit         (cmt_key_hit),
    .cmt_key_entry       (cmt_key_entry),
    .cmt_key_slot        (cmt_key_slot),
    .cmt_key_generation  (cmt_key_generation),
    .cmt_status          (cmt_status),
    .cmt_xlate_hit       (cmt_xlate_hit),
    .cmt_xlate_entry     (cmt_xlate_entry),
    .cmt_grant_length    (cmt_grant_length),
    .cmt_line_address    (cmt_line_address),
    .cmt_line_entry      (cmt_line_entry),
    .slot_free           (slot_free),
    .req_valid           (req_valid),
    .req_op              (req_op),
    .req_slot            (req_slot),
    .req_queue           (req_queue),
    .req_park_slot       (req_park_slot),
    .req_port            (req_port),
    .req_access          (req_access),
    .req_key_index       (req_key_index),
    .req_key_entry       (req_key_entry),
    .req_key_slot        (req_key_slot),
    .req_key_generation  (req_key_generation),
    .req_line_address    (req_line_address),
    .req_line_entry      (req_line_entry),
    .tx_enq_valid        (tx_enq_valid),
    .rx_enq_valid        (rx_enq_valid),
    .enq_data            (enq_data),
    .rsp_return_valid    (rsp_return_valid),
    .rsp_return_port     (rsp_return_port),
    .event_enq_valid     (event_enq_valid),
    .event_enq_data      (event_enq_data),
    .event_credit_return (event_credit_return),
    .park_write_valid    (park_write_valid),
    .park_write_slot     (park_write_slot),
    .park_write_data     (park_write_data),
    .park_credit_return  (park_credit_return),
    .link_write_valid    (link_write_valid),
    .link_write_slot     (link_write_slot),
    .link_write_next     (link_write_next),
    .free_valid          (free_valid),
    .free_slot           (free_slot),
    .tail_valid          (tail_valid),
    .tail_queue          (tail_queue),
    .tail_slot           (tail_slot),
    .stop_valid          (stop_valid),
    .stop_queue          (stop_queue),
    .start_valid         (start_valid),
    .start_ok            (start_ok),
    .start_head          (start_head),
    .start_tail          (start_tail),
    .pending_valid       (pending_valid),
    .pending_queue       (pending_queue),
    .deferred_valid      (deferred_valid),
    .deferred_queue      (deferred_queue),
    .dropped             (dropped)
  );

  // Park store
  mtt_park u_park (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .slot_available   (slot_available),
    .slot_next        (slot_next),
    .slot_take        (slot_take),
    .credit_available (park_credit),
    .credit_take      (park_credit_take),
    .credit_return    (park_credit_return),
    .write_valid      (park_write_valid),
    .write_slot       (park_write_slot),
    .write_data       (park_write_data),
    .free_valid       (free_valid),
    .free_slot        (free_slot),
    .read_valid       (park_read_valid),
    .read_slot        (park_read_slot),
    .read_data        (park_read_data),
    .link_write_valid (link_write_valid),
    .link_write_slot  (link_write_slot),
    .link_write_next  (link_write_next),
    .link_a_slot      (link_a_slot),
    .link_a_next      (link_a_next),
    .link_b_slot      (link_b_slot),
    .link_b_next      (link_b_next),
    .full             (park_full)
  );

  // Replay unit
  mtt_replay u_replay (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .result_valid          (result_valid),
    .result_ready          (result_ready),
    .result_kind           (result_kind),
    .result_fault          (result_fault),
    .result_slot           (result_slot),
    .result_queue          (result_queue),
    .result_park_slot      (result_park_slot),
    .result_port           (result_port),
    .result_key_entry      (result_key_entry),
    .result_key_slot       (result_key_slot),
    .result_key_generation (result_key_generation),
    .result_xlate_entry    (result_xlate_entry),
    .accept_block          (accept_block),
    .result_credit         (result_credit),
    .event_credit          (event_credit),
    .event_credit_take     (event_credit_take),
    .held_busy             (held_busy),
    .held_valid            (held_valid),
    .held_kind             (held_kind),
    .held_fault            (held_fault),
    .held_slot             (held_slot),
    .held_queue            (held_queue),
    .held_park_slot        (held_park_slot),
    .held_key_entry        (held_key_entry),
    .held_key_slot         (held_key_slot),
    .held_key_generation   (held_key_generation),
    .held_xlate_entry      (held_xlate_entry),
    .held_head_request     (held_head_request),
    .held_head_port        (held_head_port),
    .held_taken            (held_taken),
    .cmd_valid             (cmd_valid),
    .cmd_opcode            (cmd_opcode),
    .cmd_slot              (cmd_arg1[8:0]),
    .resolve_taken         (resolve_ready),
    .resolve_head_valid    (resolve_head_valid),
    .resolve_head_request  (resolve_head_request),
    .resolve_head_port     (resolve_head_port),
    .park_read_valid       (park_read_valid),
    .park_read_slot        (park_read_slot),
    .park_read_data        (park_read_data),
    .link_slot             (link_b_slot),
    .link_next             (link_b_next),
    .tail_valid            (tail_valid),
    .tail_queue            (tail_queue),
    .tail_slot             (tail_slot),
    .stop_valid            (stop_valid),
    .stop_queue            (stop_queue),
    .start_valid           (start_valid),
    .start_ok              (start_ok),
    .start_head            (start_head),
    .start_tail            (start_tail),
    .pending_valid         (pending_valid),
    .pending_queue         (pending_queue),
    .deferred_valid        (deferred_valid),
    .deferred_queue        (deferred_queue),
    .slot_free             (slot_free),
    .replay_valid          (replay_valid),
    .replay_request        (replay_request),
    .replay_port           (replay_port),
    .replay_slot           (replay_slot),
    .replay_taken          (replay_ready),
    .fetch_valid           (fetch_valid),
    .fetch_queue           (fetch_queue),
    .fetch_deferred        (fetch_deferred),
    .fetch_taken           (fetch_ready)
  );

  // Walker
  mtt_walker #(.NUM_WALKS(NUM_WALKS)) u_walker (
    .clk                   (clk),
    .rst                   (rst),
    .key_base              (key_base),
    .ar_cache              (ar_cache),
    .ar_prot               (ar_prot),
    .axi_arvalid           (walker_arvalid),
    .axi_arready           (axi_arready),
    .axi_araddr            (axi_araddr),
    .axi_arid              (axi_arid),
    .axi_arlen             (axi_arlen),
    .axi_arsize            (axi_arsize),
    .axi_arburst           (axi_arburst),
    .axi_arcache           (axi_arcache),
    .axi_arprot            (axi_arprot),
    .axi_rvalid            (axi_rvalid),
    .axi_rready            (axi_rready),
    .axi_rdata             (axi_rdata),
    .axi_rid               (axi_rid),
    .axi_rresp             (axi_rresp),
    .axi_rlast             (axi_rlast),
    .req_valid             (req_valid),
    .req_op                (req_op),
    .req_slot              (req_slot),
    .req_queue             (req_queue),
    .req_park_slot         (req_park_slot),
    .req_port              (req_port),
    .req_access            (req_access),
    .req_key_index         (req_key_index),
    .req_key_entry         (req_key_entry),
    .req_key_slot          (req_key_slot),
    .req_key_generation    (req_key_generation),
    .req_line_address      (req_line_address),
    .req_line_entry        (req_line_entry),
    .slot_free             (slot_free),
    .response_free         (response_free),
    .result_next_valid     (result_next_valid),
    .result_next_port      (result_next_port),
    .result_valid          (result_valid),
    .result_ready          (result_ready),
    .result_slot           (result_slot),
    .result_kind           (result_kind),
    .result_fault          (result_fault),
    .result_queue          (result_queue),
    .result_park_slot      (result_park_slot),
    .result_port           (result_port),
    .result_access         (result_access),
    .result_key_index      (result_key_index),
    .result_key_entry      (result_key_entry),
    .result_key_slot       (result_key_slot),
    .result_key_generation (result_key_generation),
    .result_xlate_entry    (result_xlate_entry),
    .invalidate            (invalidate),
    .flush_lines           (flush_lines),
    .inv_busy              (inv_busy)
  );

  // Event queue
  mtt_event u_event (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .credit_available (event_credit),
    .credit_take      (event_credit_take),
    .credit_return    (event_credit_return),
    .enq_valid        (event_enq_valid),
    .enq_data         (event_enq_data),
    .evt_valid        (event_out_valid),
    .evt_ready        (evt_ready),
    .evt_data         (evt_data),
    .faults           (faults)
  );

  // Response ports
  mtt_rsp_out #(.DEPTH(8)) u_tx_response (
    .clk           (clk),
    .rst           (rst),
    .enq_valid     (tx_enq_valid),
    .enq_data      (enq_data),
    .out_valid     (tx_out_valid),
    .out_ready     (txrsp_ready),
    .out_data      (txrsp_data),
    .count         (tx_count),
    .deq           (tx_deq),
    .entry_valid   (tx_entry_valid),
    .entry_queue   (tx_entry_queue),
    .entry_offered (tx_entry_offered),
    .other_valid   (rx_entry_valid),
    .other_queue   (rx_entry_queue),
    .other_offered (rx_entry_offered),
    .other_deq     (rx_deq)
  );

  mtt_rsp_out #(.DEPTH(8)) u_rx_response (
    .clk           (clk),
    .rst           (rst),
    .enq_valid     (rx_enq_valid),
    .enq_data      (enq_data),
    .out_valid     (rx_out_valid),
    .out_ready     (rxrsp_ready),
    .out_data      (rxrsp_data),
    .count         (rx_count),
    .deq           (rx_deq),
    .entry_valid   (rx_entry_valid),
    .entry_queue   (rx_entry_queue),
    .entry_offered (rx_entry_offered),
    .other_valid   (tx_entry_valid),
    .other_queue   (tx_entry_queue),
    .other_offered (tx_entry_offered),
    .other_deq     (tx_deq)
  );

endmodule
