// Chital-MTT top-level testbench

`timescale 1ns/1ps

module chital_mtt_tb;
  import chital_mtt_tb_pkg::*;

  localparam logic [63:0] KEY_BASE = 64'h0000_0001_0000_0000;
  localparam logic [11:0] MAIN_DOMAIN = 12'd5;
  localparam int QUEUES = 1024;
  localparam int PARK_SLOTS = 512;

  // Clocks and resets
  real period_ns = 1.111;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // Request ports
  logic txreq_valid = 1'b0;
  logic txreq_ready;
  logic [127:0] txreq_data = '0;
  logic rxreq_valid = 1'b0;
  logic rxreq_ready;
  logic [127:0] rxreq_data = '0;

  // Response ports
  logic txrsp_valid;
  logic txrsp_ready = 1'b0;
  logic [95:0] txrsp_data;
  logic rxrsp_valid;
  logic rxrsp_ready = 1'b0;
  logic [95:0] rxrsp_data;

  // Feedthrough
  logic [511:0] ftin_data = '0;
  logic [63:0] ftin_be = '0;
  logic [23:0] ftin_side = '0;
  logic [511:0] ftout_data;
  logic [63:0] ftout_be;
  logic [23:0] ftout_side;

  // AXI read master
  logic axi_arvalid;
  logic axi_arready = 1'b0;
  logic [63:0] axi_araddr;
  logic [4:0] axi_arid;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic [3:0] axi_arcache;
  logic [2:0] axi_arprot;
  logic axi_rvalid = 1'b0;
  logic axi_rready;
  logic [255:0] axi_rdata = '0;
  logic [4:0] axi_rid = '0;
  logic [1:0] axi_rresp = '0;
  logic axi_rlast = 1'b0;

  // Fault events
  logic evt_valid;
  logic evt_ready = 1'b0;
  logic [127:0] evt_data;

  // APB
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // Scan, held off
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  chital_mtt dut (.*);

  // Run state
  string test_name = "workload";
  int unsigned seed = 1;
  int errors = 0;
  longint cycle = 0;
  longint core_release_cycle = 0;

  // Generate the clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Report
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL [cycle %0d] %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns, cycle %0d] %s: %s", $realtime, cycle, test_name, message);
  endfunction

  // Host memory

  host_model host = new(KEY_BASE);

  function automatic void make_key(int index, int pages, logic [3:0] rights = 4'hF, logic writable = 1'b1,
                                   logic [11:0] domain = MAIN_DOMAIN, logic key_valid = 1'b1,
                                   logic [35:0] start_page = '1);
    host.make_key(index, pages, rights, writable, domain, key_valid, start_page);
  endfunction

  function automatic void set_key_valid(int index, logic valid);
    host.set_key_valid(index, valid);
  endfunction

  function automatic void set_page(int index, int relative, logic valid, logic writable);
    host.set_page(index, relative, valid, writable);
  endfunction

  function automatic void remap_page(int index, int relative);
    host.remap_page(index, relative);
  endfunction

  function automatic logic [127:0] make_request(int queue, int index, longint relative, int offset = 0,
                                                int length = 64, logic [1:0] access = LOCAL_READ);
    return host.make_request(queue, index, relative, offset, length, access);
  endfunction

  function automatic logic [127:0] random_request(int queue, int index);
    return host.random_request(queue, index);
  endfunction

  function automatic logic [127:0] hit_from(int keys[$], int first_queue, int queue_count);
    return host.hit_from(keys, first_queue, queue_count);
  endfunction

  function automatic longint unsigned line_of_page(int index, int relative);
    return host.line_of_page(index, relative);
  endfunction

  function automatic string describe(logic [127:0] word);
    return host.describe(word);
  endfunction

  // Scoreboard

  localparam int STATE_PENDING = 0;
  localparam int STATE_FAULTED = 1;
  localparam int STATE_ABORTING = 2;

  typedef struct {
    logic [127:0] word;
    bit port;
    longint accept_cycle;
    logic [11:0] domain;
    logic [11:0] domain_old;
    bit domain_either;
    outcome_t alternative[4];
    int alternatives;
    int state;
    logic [8:0] slot;
    logic [3:0] tag;
    logic [2:0] forced_cause;
  } record_t;

  typedef struct {
    int queue;
    logic [8:0] slot;
    logic [3:0] tag;
    logic [2:0] cause;
    longint cycle;
  } event_log_t;

  record_t records[int unsigned];
  int unsigned queue_list[QUEUES][$];
  int unsigned next_record = 0;
  int outstanding = 0;
  logic [11:0] queue_domain[QUEUES];
  logic [11:0] domain_previous[QUEUES];
  bit domain_window[QUEUES];
  bit domain_new_seen[QUEUES];
  logic [2:0] next_forced_cause[QUEUES];
  bit relax_window = 1'b0;
  bit slot_faulted[PARK_SLOTS];
  logic [3:0] slot_tag[PARK_SLOTS];
  logic [3:0] last_event_tag = '0;
  bit event_tag_known = 1'b0;
  logic [3:0] waited_tag = '0;
  event_log_t event_log[$];
  event_log_t auto_events[$];
  bit auto_resolve = 1'b0;
  int auto_abort_pct = 50;

  // Responses that the reference model gave for the cases in tests/cases
  logic [95:0] model_expected[logic [127:0]];

  // Counters
  longint accepted[2] = '{0, 0};
  longint answered[2] = '{0, 0};
  longint responses_total = 0;
  longint last_accept_cycle[2] = '{0, 0};
  longint queue_answered[QUEUES];
  longint queue_answer_cycle[QUEUES];
  longint queue_latency[QUEUES];
  int status_count[16];
  int faults_since_reset = 0;
  int events_total = 0;
  int expected_dropped = 0;

  initial begin
    for (int q = 0; q < QUEUES; q++) begin
      queue_domain[q] = '0;
      domain_previous[q] = '0;
      domain_window[q] = 1'b0;
      domain_new_seen[q] = 1'b0;
      next_forced_cause[q] = '0;
      queue_answered[q] = 0;
      queue_answer_cycle[q] = 0;
      queue_latency[q] = 0;
    end
    for (int s = 0; s < PARK_SLOTS; s++) begin
      slot_faulted[s] = 1'b0;
      slot_tag[s] = '0;
    end
    for (int s = 0; s < 16; s++) status_count[s] = 0;
  end

  // Every outcome that a record may show
  function automatic int outcome_choices(record_t record, output outcome_t choice[8], output bit old_domain[8]);
    int count;
    count = 0;
    for (int i = 0; i < 8; i++) begin
      choice[i] = '0;
      old_domain[i] = 1'b0;
    end
    if (record.forced_cause != CAUSE_NONE) begin
      choice[0] = fault_outcome(record.forced_cause);
      return 1;
    end
    choice[count] = host.predict(record.word, record.domain, 1'b0);
    count++;
    if (record.domain_either) begin
      choice[count] = host.predict(record.word, record.domain_old, 1'b0);
      old_domain[count] = 1'b1;
      count++;
    end
    for (int i = 0; i < record.alternatives; i++) begin
      choice[count] = record.alternative[i];
      count++;
    end
    return count;
  endfunction

  // Keep the outcome a record would get from memory as it is now, or as the snapshot holds it
  function automatic void add_alternatives(int unsigned id, bit old);
    if (records[id].alternatives < 4) begin
      records[id].alternative[records[id].alternatives] = host.predict(records[id].word, records[id].domain, old);
      records[id].alternatives++;
    end
    if (records[id].domain_either && records[id].alternatives < 4) begin
      records[id].alternative[records[id].alternatives] = host.predict(records[id].word, records[id].domain_old, old);
      records[id].alternatives++;
    end
  endfunction

  function automatic string port_name(bit port);
    return port ? "RX" : "TX";
  endfunction

  // Record an accepted request
  function automatic void accept_request(bit port, logic [127:0] word);
    record_t record;
    int queue;
    queue = int'(request_queue(word));
    record.word = word;
    record.port = port;
    record.accept_cycle = cycle;
    record.domain = queue_domain[queue];
    record.domain_old = domain_previous[queue];
    record.domain_either = domain_window[queue];
    record.alternatives = 0;
    for (int i = 0; i < 4; i++) record.alternative[i] = '0;
    record.state = STATE_PENDING;
    record.slot = '0;
    record.tag = '0;
    record.forced_cause = next_forced_cause[queue];
    next_forced_cause[queue] = CAUSE_NONE;
    records[next_record] = record;
    if (relax_window) add_alternatives(next_record, 1'b1);
    queue_list[queue].push_back(next_record);
    next_record++;
    outstanding++;
    accepted[port]++;
    last_accept_cycle[port] = cycle;
  endfunction

  function automatic void finish_record(int queue, int unsigned id);
    void'(queue_list[queue].pop_front());
    records.delete(id);
    outstanding--;
  endfunction

  // Check one response against the oldest request of its queue
  function automatic void check_response(bit port, logic [95:0] data);
    int queue;
    int unsigned id;
    record_t record;
    outcome_t choice[8];
    bit old_domain[8];
    int count;
    bit matched;
    bit matched_new;
    logic [95:0] expected;
    queue = int'(data[9:0]);
    if (queue_list[queue].size() == 0) begin
      fail($sformatf("unexpected %s response %h: queue %0d has no request outstanding", port_name(port), data, queue));
      return;
    end
    id = queue_list[queue][0];
    record = records[id];
    if (record.port != port) begin
      fail($sformatf("order: %s response %h for queue %0d while its oldest request (%s, accepted at cycle %0d) is on %s",
                     port_name(port), data, queue, describe(record.word), record.accept_cycle,
                     port_name(record.port)));
      return;
    end
    matched = 1'b0;
    matched_new = 1'b0;
    expected = '0;
    if (record.state == STATE_ABORTING) begin
      expected = response_word(10'(queue), STATUS_ABORTED, 52'd0, 20'd0, request_access(record.word), 8'd0);
      matched = (data == expected);
    end else if (record.state == STATE_FAULTED) begin
      fail($sformatf("response %h for faulted head %s before its resolution", data, describe(record.word)));
      matched = 1'b1;
    end else begin
      count = outcome_choices(record, choice, old_domain);
      for (int i = 0; i < count; i++) begin
        if (!choice[i].fault && outcome_response(record.word, choice[i]) == data) begin
          matched = 1'b1;
          if (!old_domain[i]) matched_new = 1'b1;
        end
      end
      if (choice[0].fault) expected = {92'd0, 1'b1, choice[0].cause};
      else expected = outcome_response(record.word, choice[0]);
      if (matched && record.domain_either && !matched_new && domain_new_seen[queue])
        fail($sformatf("queue %0d went back to its old domain after a request saw the new one", queue));
      if (matched && record.domain_either && matched_new) begin
        for (int i = 0; i < count; i++)
          if (old_domain[i] && outcome_response(record.word, choice[i]) != data) domain_new_seen[queue] = 1'b1;
      end
    end
    if (!matched) begin
      if (choice[0].fault && record.state == STATE_PENDING)
        fail($sformatf("%s response %h for %s, expected fault cause %0d", port_name(port), data,
                       describe(record.word), choice[0].cause));
      else
        fail($sformatf("%s response %h for %s, expected %h", port_name(port), data, describe(record.word), expected));
    end
    if (model_expected.exists(record.word)) begin
      expected = model_expected[record.word];
      if (data != expected) fail($sformatf("%s response %h for %s differs from the reference model's %h", port_name(port),
                                           data, describe(record.word), expected));
    end
    status_count[data[13:10]]++;
    queue_answered[queue]++;
    queue_answer_cycle[queue] = cycle;
    queue_latency[queue] = cycle - record.accept_cycle;
    answered[port]++;
    responses_total++;
    finish_record(queue, id);
  endfunction

  // True when a record may have been answered already, its response still on the way
  function automatic bit may_be_answered(int unsigned id);
    outcome_t choice[8];
    bit old_domain[8];
    int count;
    if (records[id].state == STATE_ABORTING) return 1'b1;
    if (records[id].state != STATE_PENDING) return 1'b0;
    count = outcome_choices(records[id], choice, old_domain);
    for (int i = 0; i < count; i++) if (!choice[i].fault) return 1'b1;
    return 1'b0;
  endfunction

  // Check one event against the oldest request of its queue that may fault
  function automatic void check_event(logic [127:0] data);
    int queue;
    int unsigned id;
    record_t record;
    outcome_t choice[8];
    bit old_domain[8];
    int count;
    bit matched;
    bit found;
    event_log_t entry;
    queue = int'(data[9:0]);
    found = 1'b0;
    matched = 1'b0;
    foreach (queue_list[queue][i]) begin
      if (!found) begin
        id = queue_list[queue][i];
        record = records[id];
        if (record.state == STATE_FAULTED) begin
          fail($sformatf("second event %h for queue %0d while %s waits for its resolution", data, queue,
                         describe(record.word)));
          return;
        end
        if (record.state == STATE_PENDING) begin
          count = outcome_choices(record, choice, old_domain);
          for (int c = 0; c < count; c++)
            if (choice[c].fault && outcome_event(record.word, choice[c], data[18:10], data[127:124]) == data) matched = 1'b1;
          if (matched || !may_be_answered(id)) found = 1'b1;
        end
      end
    end
    if (!found) begin
      fail($sformatf("unexpected event %h: no request of queue %0d may fault", data, queue));
      return;
    end
    if (!matched) begin
      if (choice[0].fault)
        fail($sformatf("event %h for %s, expected %h", data, describe(record.word),
                       outcome_event(record.word, choice[0], data[18:10], data[127:124])));
      else
        fail($sformatf("event %h (cause %0d) for %s, which should get status %0d", data, data[21:19],
                       describe(record.word), choice[0].status));
    end
    if (slot_faulted[data[18:10]])
      fail($sformatf("event %h names park slot %0d, which another faulted head holds", data, data[18:10]));
    if (event_tag_known && data[127:124] != last_event_tag + 4'd1)
      fail($sformatf("event %h has fault tag %0d after tag %0d", data, data[127:124], last_event_tag));
    last_event_tag = data[127:124];
    event_tag_known = 1'b1;
    slot_tag[data[18:10]] = data[127:124];
    slot_faulted[data[18:10]] = 1'b1;
    records[id].state = STATE_FAULTED;
    records[id].slot = data[18:10];
    records[id].tag = data[127:124];
    faults_since_reset++;
    events_total++;
    entry.queue = queue;
    entry.slot = data[18:10];
    entry.tag = data[127:124];
    entry.cause = data[21:19];
    entry.cycle = cycle;
    event_log.push_back(entry);
    if (auto_resolve) auto_events.push_back(entry);
  endfunction

  // Drop everything that a core reset drops
  function automatic void drop_core_state();
    records.delete();
    for (int q = 0; q < QUEUES; q++) begin
      queue_list[q].delete();
      queue_domain[q] = '0;
      domain_previous[q] = '0;
      domain_window[q] = 1'b0;
      next_forced_cause[q] = '0;
    end
    for (int s = 0; s < PARK_SLOTS; s++) slot_faulted[s] = 1'b0;
    event_tag_known = 1'b0;
    outstanding = 0;
    host.key_base = '0;
    expected_arcache = 4'b0011;
    expected_arprot = 3'b000;
    faults_since_reset = 0;
    expected_dropped = 0;
    event_log.delete();
    auto_events.delete();
  endfunction

  // Let in-flight requests show entries from before a memory change
  function automatic void begin_memory_change();
    host.snapshot();
    foreach (records[id]) add_alternatives(id, 1'b0);
    relax_window = 1'b1;
  endfunction

  function automatic void end_memory_change();
    relax_window = 1'b0;
  endfunction

  bit dump_request = 1'b0;

  always @(posedge clk) begin : outstanding_dump
    if (dump_request) begin
      dump_outstanding();
      dump_request = 1'b0;
    end
  end

  function automatic void dump_outstanding();
    int shown;
    shown = 0;
    foreach (records[id]) begin
      if (shown < 12)
        $display("  outstanding #%0d %s on %s, accepted at cycle %0d, state %0d slot %0d", id,
                 describe(records[id].word), port_name(records[id].port), records[id].accept_cycle,
                 records[id].state, records[id].slot);
      shown++;
    end
  endfunction

  // Request drivers

  typedef struct {
    logic [127:0] word;
    int gap;
  } send_t;

  send_t send_q[2][$];
  int request_idle_pct[2] = '{0, 0};

  function automatic void send(bit port, logic [127:0] word, int gap = 0);
    send_t entry;
    entry.word = word;
    entry.gap = gap;
    send_q[port].push_back(entry);
  endfunction

  function automatic logic [127:0] junk_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  always @(posedge clk) begin : request_driver
    bit take_tx;
    bit take_rx;
    take_tx = txreq_valid && txreq_ready;
    take_rx = rxreq_valid && rxreq_ready;
    if (rst_n) begin
      if (take_tx) accept_request(1'b0, txreq_data);
      if (take_rx) accept_request(1'b1, rxreq_data);
    end
    if (!txreq_valid || (take_tx && rst_n)) begin
      if (send_q[0].size() > 0 && send_q[0][0].gap > 0) begin
        send_q[0][0].gap--;
        txreq_valid <= 1'b0;
        txreq_data <= junk_word();
      end else if (send_q[0].size() > 0 && (request_idle_pct[0] == 0 || $urandom_range(99) >= request_idle_pct[0])) begin
        txreq_valid <= 1'b1;
        txreq_data <= send_q[0].pop_front().word;
      end else begin
        txreq_valid <= 1'b0;
        txreq_data <= junk_word();
      end
    end
    if (!rxreq_valid || (take_rx && rst_n)) begin
      if (send_q[1].size() > 0 && send_q[1][0].gap > 0) begin
        send_q[1][0].gap--;
        rxreq_valid <= 1'b0;
        rxreq_data <= junk_word();
      end else if (send_q[1].size() > 0 && (request_idle_pct[1] == 0 || $urandom_range(99) >= request_idle_pct[1])) begin
        rxreq_valid <= 1'b1;
        rxreq_data <= send_q[1].pop_front().word;
      end else begin
        rxreq_valid <= 1'b0;
        rxreq_data <= junk_word();
      end
    end
  end

  // Response and event monitors

  int txrsp_ready_pct = 100;
  int rxrsp_ready_pct = 100;
  int evt_ready_pct = 100;
  bit txrsp_held = 1'b0;
  bit rxrsp_held = 1'b0;
  bit evt_held = 1'b0;
  logic [95:0] txrsp_held_data;
  logic [95:0] rxrsp_held_data;
  logic [127:0] evt_held_data;
  longint evt_valid_cycles = 0;

  // Event transfers and FAULTS reads, timed for the status crossing check
  bit status_watch = 1'b0;
  real event_left_ns[$];
  real faults_read_ns[$];
  logic [31:0] faults_read_value[$];
  real pclk_rise_ns = 0.0;

  function automatic bit ready_draw(int percent);
    if (percent >= 100) return 1'b1;
    if (percent <= 0) return 1'b0;
    return $urandom_range(99) < percent;
  endfunction

  function automatic bit oldest_on_rx(int queue);
    if (queue_list[queue].size() == 0) return 1'b0;
    return records[queue_list[queue][0]].port;
  endfunction

  always @(posedge clk) begin : response_monitor
    bit take_tx;
    bit take_rx;
    take_tx = rst_n && txrsp_valid && txrsp_ready;
    take_rx = rst_n && rxrsp_valid && rxrsp_ready;
    if (rst_n && txrsp_held && (!txrsp_valid || txrsp_data != txrsp_held_data))
      fail($sformatf("TX response %h withdrawn or changed before its transfer", txrsp_held_data));
    if (rst_n && rxrsp_held && (!rxrsp_valid || rxrsp_data != rxrsp_held_data))
      fail($sformatf("RX response %h withdrawn or changed before its transfer", rxrsp_held_data));
    if (take_tx && take_rx && txrsp_data[9:0] == rxrsp_data[9:0] && oldest_on_rx(int'(rxrsp_data[9:0]))) begin
      check_response(1'b1, rxrsp_data);
      check_response(1'b0, txrsp_data);
    end else begin
      if (take_tx) check_response(1'b0, txrsp_data);
      if (take_rx) check_response(1'b1, rxrsp_data);
    end
    txrsp_held <= rst_n && txrsp_valid && !txrsp_ready;
    rxrsp_held <= rst_n && rxrsp_valid && !rxrsp_ready;
    txrsp_held_data <= txrsp_data;
    rxrsp_held_data <= rxrsp_data;
    txrsp_ready <= ready_draw(txrsp_ready_pct);
    rxrsp_ready <= ready_draw(rxrsp_ready_pct);
  end

  always @(posedge clk) begin : event_monitor
    if (rst_n && evt_held && (!evt_valid || evt_data != evt_held_data))
      fail($sformatf("event %h withdrawn or changed before its transfer", evt_held_data));
    if (rst_n && evt_valid) evt_valid_cycles++;
    if (rst_n && evt_valid && evt_ready) check_event(evt_data);
    if (rst_n && evt_valid && evt_ready && status_watch) event_left_ns.push_back($realtime);
    evt_held <= rst_n && evt_valid && !evt_ready;
    evt_held_data <= evt_data;
    evt_ready <= ready_draw(evt_ready_pct);
  end

  // Check that no port takes a transfer in reset
  int core_reset_edges = 0;
  int core_run_edges = 0;
  int rready_late_edges = 0;
  longint first_open_cycle = -1;
  bit core_started = 1'b0;
  always @(posedge clk) begin : core_reset_monitor
    if (!rst_n) begin
      core_reset_edges++;
      core_run_edges = 0;
      rready_late_edges = 0;
      first_open_cycle = -1;
      if ((core_started || core_reset_edges > 4) && (txreq_ready || rxreq_ready))
        fail($sformatf("request port ready (tx %0d rx %0d, valid tx %0d rx %0d) at edge %0d with rst_n low",
                       txreq_ready, rxreq_ready, txreq_valid, rxreq_valid, core_reset_edges));
      if ((core_started || core_reset_edges > 4) && (txrsp_valid || rxrsp_valid || evt_valid || axi_arvalid))
        fail($sformatf("valid high (txrsp %0d rxrsp %0d evt %0d ar %0d) at edge %0d with rst_n low", txrsp_valid,
                       rxrsp_valid, evt_valid, axi_arvalid, core_reset_edges));
    end else begin
      core_reset_edges = 0;
      core_started = 1'b1;
      core_run_edges++;
      if (core_run_edges > 4 && !axi_rready) fail("axi_rready is low while the core is out of reset");
      if (core_run_edges <= 4 && !axi_rready) rready_late_edges++;
      if (first_open_cycle < 0 && txreq_ready) first_open_cycle = cycle;
    end
  end

  always @(posedge pclk) begin : apb_reset_monitor
    if (!presetn && apb_psel && apb_penable && apb_pready) fail("apb_pready is high while presetn is low");
  end

  // Sample FAULTS reads in their access phase, with the last pclk edge whose copy they can show
  always @(posedge pclk) pclk_rise_ns = $realtime;

  always @(negedge pclk) begin : faults_watch
    if (status_watch && apb_psel && apb_penable && !apb_pwrite && apb_paddr == REG_FAULTS) begin
      faults_read_ns.push_back(pclk_rise_ns);
      faults_read_value.push_back(apb_prdata);
    end
  end

  // Host interface: AXI read slave

  typedef struct {
    logic [4:0] id;
    longint unsigned line;
    longint due;
    logic [255:0] data;
    logic [1:0] response;
    bit held;
  } axi_read_t;

  axi_read_t axi_reads[$];
  bit axi_id_busy[32];
  int axi_latency_min = 4;
  int axi_latency_max = 40;
  int axi_arready_pct = 100;
  int axi_rvalid_pct = 100;
  bit axi_in_order = 1'b0;
  int axi_slverr[longint unsigned];
  bit axi_hold[longint unsigned];
  int axi_line_reads[longint unsigned];
  longint axi_line_return_cycle[longint unsigned];
  longint axi_total_reads = 0;
  int axi_outstanding_max = 0;
  longint unsigned axi_forbid_low[$];
  longint unsigned axi_forbid_high[$];
  bit axi_only_mode = 1'b0;
  longint unsigned axi_only_lines[$];
  logic [3:0] expected_arcache = 4'b0011;
  logic [2:0] expected_arprot = 3'b000;
  logic [3:0] previous_arcache = 4'b0011;
  logic [2:0] previous_arprot = 3'b000;
  bit attribute_window = 1'b0;
  bit axi_ar_held = 1'b0;
  logic [63:0] axi_ar_held_address;
  logic [4:0] axi_ar_held_id;
  bit axi_returning = 1'b0;
  logic [4:0] axi_return_id = '0;
  longint unsigned axi_return_line = 0;

  // Beats with ids that no read of the block carries
  typedef struct {
    logic [4:0] id;
    logic [255:0] data;
  } axi_stray_t;

  axi_stray_t axi_strays[$];

  initial for (int i = 0; i < 32; i++) axi_id_busy[i] = 1'b0;

  // Take one read address
  function automatic void axi_take_read();
    axi_read_t read;
    longint unsigned line;
    line = longint'(axi_araddr[63:5]);
    if (axi_araddr[4:0] != 5'd0) fail($sformatf("AXI read address %h is not aligned to 32 bytes", axi_araddr));
    if (axi_arlen != 8'd0 || axi_arsize != 3'd5 || axi_arburst != 2'd1)
      fail($sformatf("AXI read %h has len %0d size %0d burst %0d", axi_araddr, axi_arlen, axi_arsize, axi_arburst));
    if (axi_id_busy[axi_arid]) fail($sformatf("AXI id %0d reused before its beat returned", axi_arid));
    if (!(axi_arcache == expected_arcache && axi_arprot == expected_arprot) &&
        !(attribute_window && axi_arcache == previous_arcache && axi_arprot == previous_arprot))
      fail($sformatf("AXI read %h has arcache %b arprot %b, expected %b %b", axi_araddr, axi_arcache, axi_arprot,
                     expected_arcache, expected_arprot));
    if (!host.line_allowed(line)) fail($sformatf("AXI read of %h lies in no key or translation table", axi_araddr));
    foreach (axi_forbid_low[i])
      if (line >= axi_forbid_low[i] && line < axi_forbid_high[i])
        fail($sformatf("AXI read of %h, which the test forbids here", axi_araddr));
    if (axi_only_mode) begin
      bit listed;
      listed = 1'b0;
      foreach (axi_only_lines[i]) if (axi_only_lines[i] == line) listed = 1'b1;
      if (!listed) fail($sformatf("AXI read of %h, where only the key lines of the test may be read", axi_araddr));
    end
    read.id = axi_arid;
    read.line = line;
    read.due = cycle + longint'($urandom_range(axi_latency_max, axi_latency_min));
    read.held = axi_hold.exists(line) && axi_hold[line];
    read.response = 2'b00;
    read.data = host.line(line, 1'b0);
    if (axi_slverr.exists(line) && axi_slverr[line] > 0) begin
      axi_slverr[line]--;
      read.response = 2'b10;
      read.data = {4{64'hBADB_AD0B_AD00_FF13}};
    end
    axi_id_busy[axi_arid] = 1'b1;
    axi_reads.push_back(read);
    if (axi_reads.size() > axi_outstanding_max) axi_outstanding_max = axi_reads.size();
    if (axi_line_reads.exists(line)) axi_line_reads[line]++;
    else axi_line_reads[line] = 1;
    axi_total_reads++;
  endfunction

  function automatic int axi_reads_of(longint unsigned line);
    return axi_line_reads.exists(line) ? axi_line_reads[line] : 0;
  endfunction

  function automatic void axi_release(longint unsigned line);
    axi_hold[line] = 1'b0;
    foreach (axi_reads[i]) if (axi_reads[i].line == line) axi_reads[i].held = 1'b0;
  endfunction

  function automatic int axi_pick_return();
    int candidates[$];
    foreach (axi_reads[i]) if (!axi_reads[i].held && axi_reads[i].due <= cycle) candidates.push_back(i);
    if (candidates.size() == 0) return -1;
    if (!ready_draw(axi_rvalid_pct)) return -1;
    if (axi_in_order) return candidates[0];
    return candidates[$urandom_range(candidates.size() - 1)];
  endfunction

  always @(posedge clk) begin : host_interface
    int pick;
    if (!rst_n) begin
      axi_reads.delete();
      for (int i = 0; i < 32; i++) axi_id_busy[i] = 1'b0;
      axi_returning = 1'b0;
      axi_strays.delete();
      axi_ar_held = 1'b0;
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      if (axi_ar_held && (!axi_arvalid || axi_araddr != axi_ar_held_address || axi_arid != axi_ar_held_id))
        fail("AXI read address withdrawn or changed before its transfer");
      axi_ar_held = axi_arvalid && !axi_arready;
      axi_ar_held_address = axi_araddr;
      axi_ar_held_id = axi_arid;
      if (axi_arvalid && axi_arready) axi_take_read();
      if (axi_rvalid && axi_rready && axi_returning) begin
        axi_id_busy[axi_return_id] = 1'b0;
        axi_line_return_cycle[axi_return_line] = cycle;
        axi_returning = 1'b0;
      end
      if (!axi_rvalid || axi_rready) begin
        pick = -1;
        if (axi_strays.size() == 0) pick = axi_pick_return();
        if (axi_strays.size() > 0) begin
          axi_rvalid <= 1'b1;
          axi_rid <= axi_strays[0].id;
          axi_rdata <= axi_strays[0].data;
          axi_rresp <= 2'b00;
          axi_rlast <= 1'b1;
          void'(axi_strays.pop_front());
        end else if (pick >= 0) begin
          axi_rvalid <= 1'b1;
          axi_rid <= axi_reads[pick].id;
          axi_rdata <= axi_reads[pick].data;
          axi_rresp <= axi_reads[pick].response;
          axi_rlast <= 1'b1;
          axi_returning = 1'b1;
          axi_return_id = axi_reads[pick].id;
          axi_return_line = axi_reads[pick].line;
          axi_reads.delete(pick);
        end else begin
          axi_rvalid <= 1'b0;
          axi_rdata <= {8{$urandom}};
          axi_rid <= 5'($urandom);
          axi_rresp <= 2'($urandom);
          axi_rlast <= 1'($urandom);
        end
      end
      axi_arready <= ready_draw(axi_arready_pct);
    end
  end

  // Feedthrough driver and checker

  bit ft_traffic = 1'b0;
  int ft_valid_pct = 50;
  bit ft_probe_request = 1'b0;
  bit ft_probe_driven = 1'b0;
  longint ft_probe_edge = -1;
  int ft_latency = -1;
  logic [511:0] ft_probe_data = {16{32'hC0FF_EE01}};
  logic [23:0] ft_side_stage1 = '0;
  logic [23:0] ft_side_stage2 = '0;
  logic [575:0] ft_beat_stage1 = '0;
  logic [575:0] ft_beat_stage2 = '0;
  bit ft_known_stage1 = 1'b0;
  bit ft_known_stage2 = 1'b0;
  int ft_quiet = 0;
  longint ft_out_beats = 0;
  logic [575:0] ft_out_previous = '0;
  bit ft_run_previous = 1'b0;

  function automatic logic [511:0] random_wide();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) value[32 * i +: 32] = $urandom;
    return value;
  endfunction

  always @(posedge clk) begin : feedthrough_driver
    logic [23:0] side;
    if (ft_probe_request && !ft_probe_driven) begin
      ftin_data <= ft_probe_data;
      ftin_be <= '1;
      ftin_side <= 24'h00_0001;
      ft_probe_driven <= 1'b1;
    end else if (ft_traffic) begin
      side = 24'($urandom);
      side[0] = ready_draw(ft_valid_pct);
      ftin_side <= side;
      if (side[0] || $urandom_range(3) == 0) begin
        ftin_data <= random_wide();
        ftin_be <= {$urandom, $urandom};
      end
    end else begin
      ftin_side <= '0;
    end
  end

  always @(posedge clk) begin : feedthrough_checker
    if (ft_quiet > 0) ft_quiet--;
    if (rst_n && ft_quiet == 0) begin
      if (ftout_side != ft_side_stage2)
        fail($sformatf("ftout_side %h, expected %h from two edges earlier", ftout_side, ft_side_stage2));
      else if (ftout_side[0] && ft_known_stage2 && {ftout_data, ftout_be} != ft_beat_stage2)
        fail("ftout data or byte enables differ from the valid beat of two edges earlier");
    end
    if (!rst_n && core_reset_edges >= (core_started ? 2 : 5) && ftout_side[0]) fail("ftout_side[0] is high in core reset");

    // Check that data and byte enables hold the last valid beat between beats
    if (rst_n && ft_run_previous && !ftout_side[0] && {ftout_data, ftout_be} != ft_out_previous)
      fail("ftout data or byte enables changed on an edge without a valid beat");
    ft_out_previous <= {ftout_data, ftout_be};
    ft_run_previous <= rst_n;

    if (rst_n && ftout_side[0]) ft_out_beats++;
    if (ft_probe_driven && ft_probe_edge < 0 && ftin_side[0] && ftin_data == ft_probe_data) ft_probe_edge = cycle;
    if (ft_probe_edge >= 0 && ft_latency < 0 && ftout_side[0] && ftout_data == ft_probe_data)
      ft_latency = int'(cycle - ft_probe_edge);
    if (!rst_n) begin
      ft_side_stage1 <= '0;
      ft_side_stage2 <= '0;
      ft_quiet <= 4;
    end else begin
      ft_side_stage1 <= ftin_side;
      ft_side_stage2 <= ft_side_stage1;
    end
    if (ftin_side[0]) begin
      ft_beat_stage1 <= {ftin_data, ftin_be};
      ft_known_stage1 <= 1'b1;
    end
    if (ft_side_stage1[0] && rst_n) begin
      ft_beat_stage2 <= ft_beat_stage1;
      ft_known_stage2 <= ft_known_stage1;
    end
  end

  // APB driver and commands

  localparam int APB_READ = 0;
  localparam int APB_WRITE = 1;
  localparam int APB_COMMAND = 2;
  localparam int APB_POLL = 3;
  localparam int APB_WRITE_TWICE = 4;
  localparam int APB_WATCH = 5;

  // One process owns the APB bus; tests hand it operations
  bit apb_client_lock = 1'b0;
  bit apb_go = 1'b0;
  bit apb_done = 1'b0;
  int apb_operation = APB_READ;
  logic [11:0] apb_operation_address = '0;
  logic [31:0] apb_operation_data = '0;
  bit apb_operation_expect_error = 1'b0;
  logic [3:0] apb_operation_opcode = '0;
  logic [31:0] apb_operation_arguments[3];
  int apb_operation_bit = 0;
  logic apb_operation_value = 1'b0;
  logic [31:0] apb_result = '0;
  bit apb_allow_wait = 1'b0;
  logic [31:0] arg_shadow[3];
  bit arg_shadow_valid[3] = '{1'b0, 1'b0, 1'b0};
  logic [3:0] last_opcode = '0;
  int commands_sent = 0;
  bit command_written = 1'b0;
  longint command_written_cycle = 0;
  logic [31:0] last_status = '0;
  bit command_busy = 1'b0;

  initial for (int i = 0; i < 3; i++) arg_shadow[i] = '0;

  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] write_data, bit expect_error,
                              output logic [31:0] read_data);
    int waits;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write_data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waits = 0;
    @(posedge pclk);
    while (!apb_pready) begin
      waits++;
      if (waits > 4000) begin
        fail($sformatf("APB access to %h never completed", address));
        break;
      end
      @(posedge pclk);
    end
    if (waits > 0 && !apb_allow_wait) fail($sformatf("APB access to %h took %0d wait states", address, waits));
    if (apb_pslverr != expect_error)
      fail($sformatf("APB %s %h: pslverr %0d, expected %0d", write ? "write to" : "read of", address, apb_pslverr,
                     expect_error));
    read_data = apb_prdata;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  task automatic apb_poll(int bit_index, logic value, int timeout_reads, output logic [31:0] status);
    int reads;
    reads = 0;
    do begin
      apb_transfer(1'b0, REG_STATUS, 32'd0, 1'b0, status);
      reads++;
      if (reads > timeout_reads) begin
        fail($sformatf("STATUS bit %0d never became %0d", bit_index, value));
        break;
      end
    end while (status[bit_index] != value);
  endtask

  always begin : apb_server
    logic [31:0] data;
    begin
      @(posedge pclk);
      if (apb_go) begin
        case (apb_operation)
          APB_READ: apb_transfer(1'b0, apb_operation_address, 32'd0, apb_operation_expect_error, apb_result);
          APB_WRITE: apb_transfer(1'b1, apb_operation_address, apb_operation_data, apb_operation_expect_error, data);
          APB_COMMAND: begin
            for (int i = 0; i < 3; i++) begin
              if (apb_operation_bit[i] && !(arg_shadow_valid[i] && arg_shadow[i] == apb_operation_arguments[i])) begin
                apb_transfer(1'b1, REG_ARG0 + 12'(4 * i), apb_operation_arguments[i], 1'b0, data);
                arg_shadow[i] = apb_operation_arguments[i];
                arg_shadow_valid[i] = 1'b1;
              end
            end
            apb_transfer(1'b1, REG_CMD, {28'd0, apb_operation_opcode}, 1'b0, data);
            last_opcode = apb_operation_opcode;
            commands_sent++;
            command_written = 1'b1;
            command_written_cycle = cycle;
            apb_poll(STATUS_CMD_BUSY, 1'b0, 2000, apb_result);
            last_status = apb_result;
            command_written = 1'b0;
          end
          APB_WRITE_TWICE: begin
            apb_transfer(1'b1, apb_operation_address, apb_operation_data, 1'b0, data);
            apb_transfer(1'b1, apb_operation_address, apb_operation_arguments[0], apb_operation_expect_error, data);
          end
          APB_WATCH: begin
            // Start each setup phase on the edge that ends the access phase before it
            apb_psel <= 1'b1;
            apb_pwrite <= 1'b0;
            apb_paddr <= apb_operation_address;
            apb_penable <= 1'b0;
            while (status_watch) begin
              @(posedge pclk);
              apb_penable <= 1'b1;
              @(posedge pclk);
              if (!apb_pready) fail($sformatf("APB read of %h waited in a back-to-back run", apb_operation_address));
              apb_penable <= 1'b0;
            end
            apb_psel <= 1'b0;
          end
          default: apb_poll(apb_operation_bit, apb_operation_value, 4000, apb_result);
        endcase
        apb_go = 1'b0;
        apb_done = 1'b1;
      end
    end
  end

  // Hand one operation to the APB process and wait for it
  task automatic apb_call(int operation);
    apb_operation = operation;
    apb_go = 1'b1;
    while (!apb_done) @(posedge pclk);
    apb_done = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0);
    while (apb_client_lock) @(posedge pclk);
    apb_client_lock = 1'b1;
    apb_operation_address = address;
    apb_operation_data = data;
    apb_operation_expect_error = expect_error;
    apb_call(APB_WRITE);
    apb_client_lock = 1'b0;
  endtask

  // Write twice back to back, the second write expecting pslverr as given
  task automatic apb_write_twice(logic [11:0] address, logic [31:0] first, logic [31:0] second, bit expect_error);
    while (apb_client_lock) @(posedge pclk);
    apb_client_lock = 1'b1;
    apb_operation_address = address;
    apb_operation_data = first;
    apb_operation_arguments[0] = second;
    apb_operation_expect_error = expect_error;
    apb_call(APB_WRITE_TWICE);
    apb_client_lock = 1'b0;
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    while (apb_client_lock) @(posedge pclk);
    apb_client_lock = 1'b1;
    apb_operation_address = address;
    apb_operation_expect_error = expect_error;
    apb_call(APB_READ);
    data = apb_result;
    apb_client_lock = 1'b0;
  endtask

  // Read one register back to back while status_watch is set
  task automatic apb_watch(logic [11:0] address);
    while (apb_client_lock) @(posedge pclk);
    apb_client_lock = 1'b1;
    apb_operation_address = address;
    apb_call(APB_WATCH);
    apb_client_lock = 1'b0;
  endtask

  task automatic wait_status(int bit_index, logic value);
    while (apb_client_lock) @(posedge pclk);
    apb_client_lock = 1'b1;
    apb_operation_bit = bit_index;
    apb_operation_value = value;
    apb_call(APB_POLL);
    apb_client_lock = 1'b0;
  endtask

  task automatic write_argument(int index, logic [31:0] value);
    if (arg_shadow_valid[index] && arg_shadow[index] == value) return;
    apb_write(REG_ARG0 + 12'(4 * index), value);
    arg_shadow[index] = value;
    arg_shadow_valid[index] = 1'b1;
  endtask

  task automatic wait_command_done();
    wait_status(STATUS_CMD_BUSY, 1'b0);
  endtask

  // Issue one command and wait for CMD_BUSY to fall
  task automatic command(logic [3:0] opcode, logic [31:0] arg0 = 0, logic [31:0] arg1 = 0, logic [31:0] arg2 = 0);
    while (apb_client_lock) @(posedge pclk);
    apb_client_lock = 1'b1;
    command_busy = 1'b1;
    apb_operation_opcode = opcode;
    apb_operation_arguments[0] = arg0;
    apb_operation_arguments[1] = arg1;
    apb_operation_arguments[2] = arg2;
    apb_operation_bit = 0;
    if (opcode inside {OP_ENABLE, OP_SET_DOMAIN, OP_SET_KEY_BASE, OP_SET_AXI_ATTR, OP_INV_KEY, OP_INV_XLATE, OP_RESOLVE})
      apb_operation_bit[0] = 1'b1;
    if (opcode inside {OP_SET_DOMAIN, OP_SET_KEY_BASE, OP_RESOLVE}) apb_operation_bit[1] = 1'b1;
    if (opcode == OP_RESOLVE) apb_operation_bit[2] = 1'b1;
    apb_call(APB_COMMAND);
    command_busy = 1'b0;
    apb_client_lock = 1'b0;
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(REG_STATUS, status);
  endtask

  task automatic set_domain(int queue, logic [11:0] domain);
    foreach (queue_list[queue][i]) begin
      records[queue_list[queue][i]].domain_old = records[queue_list[queue][i]].domain;
      records[queue_list[queue][i]].domain = domain;
      records[queue_list[queue][i]].domain_either = 1'b1;
    end
    domain_previous[queue] = queue_domain[queue];
    queue_domain[queue] = domain;
    domain_window[queue] = 1'b1;
    domain_new_seen[queue] = 1'b0;
    command(OP_SET_DOMAIN, queue, {20'd0, domain});
    domain_window[queue] = 1'b0;
  endtask

  task automatic set_key_base(logic [63:0] base);
    host.key_base = {base[63:5], 5'd0};
    command(OP_SET_KEY_BASE, base[31:0], base[63:32]);
  endtask

  task automatic set_axi_attributes(logic [3:0] arcache, logic [2:0] arprot);
    previous_arcache = expected_arcache;
    previous_arprot = expected_arprot;
    expected_arcache = arcache;
    expected_arprot = arprot;
    attribute_window = 1'b1;
    command(OP_SET_AXI_ATTR, {25'd0, arprot, arcache});
    attribute_window = 1'b0;
  endtask

  task automatic wait_invalidation_done();
    wait_status(STATUS_INV_BUSY, 1'b0);
  endtask

  task automatic invalidate(logic [3:0] opcode, int index);
    command(opcode, index);
    wait_invalidation_done();
  endtask

  // Tell the scoreboard what a resolution will do
  function automatic void expect_resolution(int queue, logic [8:0] slot, logic [3:0] tag, logic action);
    int unsigned id;
    bit acts;
    acts = 1'b0;
    foreach (queue_list[queue][i]) begin
      if (!acts && records[queue_list[queue][i]].state == STATE_FAULTED && records[queue_list[queue][i]].slot == slot &&
          records[queue_list[queue][i]].tag == tag) begin
        id = queue_list[queue][i];
        acts = 1'b1;
      end
    end
    if (acts) begin
      records[id].state = action ? STATE_ABORTING : STATE_PENDING;
      records[id].forced_cause = CAUSE_NONE;
      slot_faulted[slot] = 1'b0;
    end else begin
      expected_dropped++;
    end
  endfunction

  task automatic resolve_tagged(int queue, logic [8:0] slot, logic [3:0] tag, logic action);
    expect_resolution(queue, slot, tag, action);
    command(OP_RESOLVE, queue, {23'd0, slot}, {24'd0, tag, 3'd0, action});
  endtask

  // Quote the tag of the last event that named the slot
  task automatic resolve(int queue, logic [8:0] slot, logic action);
    resolve_tagged(queue, slot, slot_tag[slot], action);
  endtask

  task automatic check_counters();
    logic [31:0] value;
    int tries;
    tries = 0;
    do begin
      apb_read(REG_FAULTS, value);
      tries++;
    end while (value != 32'(faults_since_reset % 65536) && tries < 40);
    if (value != 32'(faults_since_reset % 65536))
      fail($sformatf("FAULTS reads %0d, expected %0d", value, faults_since_reset % 65536));
    tries = 0;
    do begin
      apb_read(REG_DROPPED, value);
      tries++;
    end while (value != 32'(expected_dropped % 65536) && tries < 40);
    if (value != 32'(expected_dropped % 65536))
      fail($sformatf("DROPPED reads %0d, expected %0d", value, expected_dropped % 65536));
  endtask

  // Waits

  function automatic bit ports_busy();
    return send_q[0].size() != 0 || send_q[1].size() != 0 || txreq_valid || rxreq_valid;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_answered(int timeout_cycles = 100000, int leave = 0);
    int waited;
    waited = 0;
    while (ports_busy() || outstanding > leave) begin
      @(posedge clk);
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("timed out with %0d requests outstanding and %0d/%0d waiting to be sent", outstanding,
                       send_q[0].size(), send_q[1].size()));
        dump_request = 1'b1;
        break;
      end
    end
    @(negedge clk);
  endtask

  task automatic wait_event(int queue, output logic [8:0] slot, input logic [2:0] cause = CAUSE_NONE,
                            input int timeout_cycles = 20000);
    int waited;
    bit found;
    waited = 0;
    found = 1'b0;
    slot = '0;
    while (!found) begin
      foreach (event_log[i]) begin
        if (!found && event_log[i].queue == queue) begin
          slot = event_log[i].slot;
          waited_tag = event_log[i].tag;
          if (cause != CAUSE_NONE && event_log[i].cause != cause)
            fail($sformatf("queue %0d faulted with cause %0d, expected %0d", queue, event_log[i].cause, cause));
          event_log.delete(i);
          found = 1'b1;
        end
      end
      if (!found) begin
        @(posedge clk);
        waited++;
        if (waited > timeout_cycles) begin
          fail($sformatf("no event for queue %0d", queue));
          dump_request = 1'b1;
          break;
        end
      end
    end
  endtask

  task automatic wait_ports_open(int timeout_cycles = 5000);
    int waited;
    waited = 0;
    while (!(txreq_ready && rxreq_ready)) begin
      @(posedge clk);
      waited++;
      if (waited > timeout_cycles) begin
        fail("request ports did not open");
        break;
      end
    end
  endtask

  // Resets and bring-up

  // Assert rst_n between edges, hold it, release it between edges
  task automatic core_reset(int cycles);
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    drop_core_state();
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.61);
    rst_n = 1'b1;
    core_release_cycle = cycle;
  endtask

  task automatic apb_reset(int cycles);
    @(posedge pclk);
    #3.1;
    presetn = 1'b0;
    for (int i = 0; i < 3; i++) arg_shadow_valid[i] = 1'b0;
    repeat (cycles) @(posedge pclk);
    #4.3;
    presetn = 1'b1;
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    presetn = 1'b0;
    drop_core_state();
    for (int i = 0; i < 3; i++) arg_shadow_valid[i] = 1'b0;
    last_opcode = OP_NOP;
    repeat (12) @(posedge clk);
    #0.23;
    presetn = 1'b1;
    repeat (2) @(posedge pclk);
    @(posedge clk);
    #(period_ns * 0.41);
    rst_n = 1'b1;
    core_release_cycle = cycle;
    repeat (4) @(posedge pclk);
  endtask

  task automatic configure(int first_queue, int last_queue, logic [11:0] domain = MAIN_DOMAIN);
    set_key_base(KEY_BASE);
    for (int q = first_queue; q <= last_queue; q++) set_domain(q, domain);
    command(OP_ENABLE, 1);
    if (!last_status[STATUS_ENABLED]) fail("STATUS.ENABLED is 0 after ENABLE");
    wait_ports_open();
  endtask

  task automatic start(int first_queue, int last_queue);
    logic [31:0] value;
    power_on();
    apb_read(REG_ID, value);
    if (value != ID_VALUE) fail($sformatf("ID reads %h", value));
    configure(first_queue, last_queue);
    note($sformatf("configured queues %0d to %0d", first_queue, last_queue));
  endtask

  task automatic finish_run();
    if (outstanding != 0) begin
      fail($sformatf("%0d requests still outstanding at the end", outstanding));
      dump_outstanding();
    end
    if (event_log.size() != 0) note($sformatf("%0d events not consumed by the test", event_log.size()));
    note($sformatf("%0d responses, %0d events, %0d AXI reads (at most %0d outstanding)", responses_total,
                   events_total, axi_total_reads, axi_outstanding_max));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // Watchdog
  initial begin
    real limit_us;
    limit_us = 1500.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("BENCH FAIL watchdog: run %s did not finish within %0.1f us", test_name, limit_us);
    dump_outstanding();
    $finish;
  end

  // Test helpers

  // Send a request whose intended status the test states
  function automatic void send_expect(bit port, logic [127:0] word, logic [3:0] status, int gap = 0);
    outcome_t outcome;
    outcome = host.predict(word, queue_domain[int'(request_queue(word))], 1'b0);
    if (outcome.fault || outcome.status != status)
      fail($sformatf("test setup: %s was meant to get status %0d, the scoreboard predicts %0d (fault %0d)",
                     describe(word), status, outcome.status, outcome.cause));
    send(port, word, gap);
  endfunction

  function automatic logic [127:0] faulted_word(int queue);
    foreach (queue_list[queue][i])
      if (records[queue_list[queue][i]].state == STATE_FAULTED) return records[queue_list[queue][i]].word;
    return '0;
  endfunction

  // Relax only the records of one key around a memory change
  function automatic void begin_key_change(int index);
    foreach (records[id]) if (int'(request_key_index(records[id].word)) == index) add_alternatives(id, 1'b0);
  endfunction

  // Resolve faults as they arrive, fixing the entry or aborting
  task automatic auto_resolver();
    event_log_t entry;
    logic [127:0] word;
    int index;
    int relative;
    forever begin
      @(posedge clk);
      if (auto_resolve && auto_events.size() > 0 && rst_n) begin
        entry = auto_events.pop_front();
        for (int i = 0; i < event_log.size(); i++)
          if (event_log[i].queue == entry.queue && event_log[i].slot == entry.slot) begin
            event_log.delete(i);
            break;
          end
        word = '0;
        foreach (queue_list[entry.queue][i])
          if (records[queue_list[entry.queue][i]].state == STATE_FAULTED) word = records[queue_list[entry.queue][i]].word;
        if (word == '0) continue;
        index = int'(request_key_index(word));
        if ($urandom_range(99) < auto_abort_pct) begin
          resolve_tagged(entry.queue, entry.slot, entry.tag, ACTION_ABORT);
        end else begin
          begin_key_change(index);
          if (entry.cause == CAUSE_KEY_INVALID) set_key_valid(index, 1'b1);
          if (entry.cause == CAUSE_PAGE_INVALID || entry.cause == CAUSE_READ_ONLY) begin
            relative = int'(request_address(word)[47:12] - host.key_start[index]);
            set_page(index, relative, 1'b1, 1'b1);
          end
          resolve_tagged(entry.queue, entry.slot, entry.tag, ACTION_RETRY);
        end
      end
    end
  endtask

  // Touch every page of a region once
  task automatic warm(int index, int queue, int pages = -1);
    if (pages < 0) pages = host.key_pages[index];
    for (int r = 0; r < pages; r++) send(1'(r), make_request(queue, index, r));
    wait_answered();
  endtask

  // workload: sustained hits, latency and throughput figures

  task automatic test_workload();
    int keys[$];
    int latency;
    int latency_max;
    longint start_cycle;
    longint start_count;
    longint end_cycle;
    longint end_count;
    real rate;
    start(0, 31);
    for (int k = 0; k < 16; k++) begin
      make_key(24'h10000 + 16 * k, 16);
      keys.push_back(24'h10000 + 16 * k);
    end
    ft_traffic = 1'b1;

    note("warming 16 keys of 16 pages");
    foreach (keys[k])
      for (int r = 0; r < 16; r++) send(1'(k + r), make_request((k + r) % 32, keys[k], r));
    wait_answered();

    note("measuring hit latency on idle ports, with the idle gap varied over three cycles");
    latency_max = 0;
    for (int i = 0; i < 9; i++) begin
      send(1'(i), random_request(i, keys[$urandom_range(15)]));
      wait_answered();
      wait_cycles(12 + i % 3);
      latency = int'(queue_latency[i]);
      if (latency != 6) fail($sformatf("hit latency %0d cycles on %s, the interface states 6", latency, port_name(1'(i))));
      if (latency > latency_max) latency_max = latency;
    end
    $display("FIGURE hit_latency_cycles %0d", latency_max);

    note("sustained hits on both ports");
    for (int i = 0; i < 2600; i++) begin
      send(1'b0, hit_from(keys, 0, 16));
      send(1'b1, hit_from(keys, 16, 16));
    end
    start_count = responses_total + 100;
    while (responses_total < start_count) @(posedge clk);
    @(negedge clk);
    start_cycle = cycle;
    start_count = responses_total;
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    repeat (2000) @(negedge clk);
    end_cycle = cycle;
    end_count = responses_total;
    if (send_q[0].size() == 0 || send_q[1].size() == 0) fail("a port ran out of requests inside the window");
    rate = real'(end_count - start_count) / real'(end_cycle - start_cycle);
    $display("FIGURE translations_per_cycle %0.4f", rate);
    if (rate < 1.0) fail($sformatf("%0.4f translations per cycle with both ports busy on hits", rate));

    note("invalidating one key's translations under load");
    command(OP_INV_XLATE, keys[3]);
    wait_invalidation_done();
    wait_answered();
    $display("FIGURE workload_end_ns %0.1f", $realtime);

    note("measuring feedthrough latency");
    ft_traffic = 1'b0;
    wait_cycles(4);
    ft_probe_request = 1'b1;
    wait_cycles(8);
    ft_probe_request = 1'b0;
    $display("FIGURE feedthrough_latency_cycles %0d", ft_latency);
    if (ft_latency != 2) fail($sformatf("feedthrough latency %0d cycles", ft_latency));
  endtask

  // misses: walks, fills, cold bursts, miss storm, same key set, beats of unknown ids (R4, R5, R7)

  task automatic test_misses();
    localparam int REUSE_KEY = 24'h07A0EE;
    localparam int STRAY_KEY = 24'h069010;
    longint unsigned stray_lines[$];
    longint stray_answered;
    int warm_keys[$];
    longint reads_before;
    int burst_keys[$];
    int storm_keys[$];
    int first_line_reads;
    longint hits_before;
    longint hits_after;
    longint storm_start;
    longint storm_end;
    bit storm_done;
    longint last_hits;
    longint last_hit_cycle;
    longint max_gap;
    real rate;
    int index;
    int alias_key;
    int window;
    longint unsigned line;
    start(0, 127);
    axi_latency_min = 5;
    axi_latency_max = 80;

    note("first request on eight cold keys (R5)");
    for (int k = 0; k < 8; k++) begin
      make_key(24'h20001 + 16 * k, 8);
      warm_keys.push_back(24'h20001 + 16 * k);
    end
    foreach (warm_keys[k]) send(1'(k), make_request(k, warm_keys[k], 0, 12, 100));
    wait_answered();

    note("remaining pages, in order per queue (line buffer reuse)");
    foreach (warm_keys[k])
      for (int r = 1; r < 8; r++) send(1'(k), make_request(8 + k, warm_keys[k], r, r * 8, 8));
    wait_answered();
    first_line_reads = 0;
    foreach (warm_keys[k]) first_line_reads += axi_reads_of(line_of_page(warm_keys[k], 0));
    note($sformatf("first table lines of 8 keys read %0d times for 32 first-touch pages", first_line_reads));
    if (first_line_reads != 8) fail("walks read a table line again that the line buffer holds");

    note("line reuse: 72 table lines read one at a time, each used by a later walk on another queue");
    axi_latency_min = 2;
    axi_latency_max = 6;
    make_key(REUSE_KEY, 288);
    for (int m = 0; m < 72; m++) begin
      send(1'(m), make_request(16, REUSE_KEY, 4 * m));
      wait_answered();
      reads_before = axi_total_reads;
      send(1'(m + 1), make_request(17, REUSE_KEY, 4 * m + 1));
      wait_answered();
      if (axi_total_reads != reads_before)
        fail($sformatf("a walk read table line %0d again right after another walk had read it", m));
    end

    note("the 63 lines read last are still held: one more walk on each");
    reads_before = axi_total_reads;
    for (int m = 9; m < 72; m++) send(1'(m), make_request(18 + m % 2, REUSE_KEY, 4 * m + 2));
    wait_answered();
    if (axi_total_reads != reads_before)
      fail($sformatf("walks on the 63 table lines read last made %0d AXI reads", axi_total_reads - reads_before));
    axi_latency_min = 5;
    axi_latency_max = 80;

    note("cold burst of 32 key misses on distinct queues (R4)");
    for (int i = 0; i < 32; i++) begin
      make_key(24'h30002 + 16 * i, 4);
      burst_keys.push_back(24'h30002 + 16 * i);
    end
    axi_outstanding_max = 0;
    foreach (burst_keys[i]) send(1'(i), make_request(32 + i, burst_keys[i], i % 4));
    wait_answered();
    note($sformatf("%0d AXI reads outstanding at most during the burst", axi_outstanding_max));

    note("hits on other queues during a storm of 48 key misses (R4)");
    for (int i = 0; i < 48; i++) begin
      make_key(24'h40003 + 16 * i, 4);
      storm_keys.push_back(24'h40003 + 16 * i);
    end
    hits_before = 0;
    for (int q = 64; q < 80; q++) hits_before += queue_answered[q];
    for (int i = 0; i < 48; i++) begin
      send(1'b0, make_request(80 + i, storm_keys[i], i % 4));
      send(1'b0, hit_from(warm_keys, 64, 8));
    end
    for (int i = 0; i < 1200; i++) send(1'b1, hit_from(warm_keys, 72, 8));
    for (int i = 0; i < 400; i++) send(1'b0, hit_from(warm_keys, 64, 8));
    @(negedge clk);
    storm_start = cycle;
    storm_done = 1'b0;
    last_hits = hits_before;
    last_hit_cycle = cycle;
    max_gap = 0;
    while (!storm_done) begin
      @(negedge clk);
      storm_done = 1'b1;
      for (int i = 0; i < 48; i++) if (queue_answered[80 + i] == 0) storm_done = 1'b0;
      hits_after = 0;
      for (int q = 64; q < 80; q++) hits_after += queue_answered[q];
      if (hits_after != last_hits) begin
        if (cycle - last_hit_cycle > max_gap) max_gap = cycle - last_hit_cycle;
        last_hits = hits_after;
        last_hit_cycle = cycle;
      end
      if (cycle - storm_start > 20000) begin
        fail("miss storm did not complete");
        break;
      end
    end
    storm_end = cycle;
    hits_after = 0;
    for (int q = 64; q < 80; q++) hits_after += queue_answered[q];
    if (send_q[1].size() == 0) note("RX ran out of hits before the storm ended");
    rate = real'(hits_after - hits_before) / real'(storm_end - storm_start);
    note($sformatf("storm lasted %0d cycles", storm_end - storm_start));
    $display("FIGURE storm_hits_per_cycle %0.3f", rate);
    $display("FIGURE storm_max_hit_gap_cycles %0d", max_gap);
    if (rate < 0.4) fail($sformatf("only %0.3f hits per cycle during the miss storm", rate));
    if (max_gap > 32) fail($sformatf("hits stopped for %0d cycles during the miss storm", max_gap));
    wait_answered();

    note("two keys of one key set missing together (R7)");
    for (int s = 0; s < 8; s++) begin
      make_key(24'h051040 + s, 8);
      make_key(24'h052040 + s, 8);
    end
    for (int s = 0; s < 8; s++) begin
      send(1'b0, make_request(96 + s, 24'h051040 + s, 2));
      send(1'b1, make_request(104 + s, 24'h052040 + s, 2));
    end
    wait_answered();
    for (int s = 0; s < 8; s++) begin
      make_key(24'h053040 + s, 8);
      make_key(24'h054040 + s, 8);
    end
    for (int s = 0; s < 8; s++) begin
      send(1'b0, make_request(96 + s, 24'h053040 + s, 5));
      send(1'b0, make_request(104 + s, 24'h054040 + s, 5));
    end
    wait_answered();
    for (int s = 0; s < 8; s++)
      for (int r = 0; r < 8; r++) begin
        send(1'(r), make_request(96 + s, 24'h051040 + s, r));
        send(1'(r + 1), make_request(104 + s, 24'h052040 + s, r));
      end
    wait_answered();
    for (int i = 0; i < 400; i++) begin
      index = ($urandom_range(3) + 24'h51) * 24'h1000 + 24'h40 + $urandom_range(7);
      send(1'(i), make_request(96 + $urandom_range(15), index, $urandom_range(7)));
    end
    wait_answered();

    note("a cold key whose table line the line buffer holds: key walk, then no table read");
    make_key(24'h061006, 16);
    make_key(24'h062006, 4);
    make_key(24'h063006, 4);
    send(1'b0, make_request(115, 24'h061006, 0));
    wait_answered();
    line = line_of_page(24'h061006, 0);
    alias_key = 24'h064006;
    host.write_key_entry(alias_key, key_entry(1'b1, 4'hF, 8'h77, MAIN_DOMAIN, 36'h7_7700, 24'd16,
                                              host.key_table[24'h061006]));
    host.key_start[alias_key] = 36'h7_7700;
    host.key_pages[alias_key] = 16;
    host.key_table[alias_key] = host.key_table[24'h061006];
    host.key_variant[alias_key] = 8'h77;
    host.key_domain[alias_key] = MAIN_DOMAIN;
    host.key_rights[alias_key] = 4'hF;
    send(1'b1, make_request(116, alias_key, 1));
    wait_answered();
    send(1'b0, make_request(117, 24'h062006, 0));
    send(1'b0, make_request(117, 24'h063006, 0));
    wait_answered();
    send(1'b1, make_request(118, 24'h061006, 2));
    send(1'b0, make_request(119, alias_key, 3));
    wait_answered();
    if (axi_reads_of(line) != 1)
      fail($sformatf("a table line that the line buffer holds was read %0d times after key walks", axi_reads_of(line)));

    note("a walk deferred while every walk slot waits, on a line that the line buffer holds");
    make_key(24'h066008, 16);
    make_key(24'h067008, 64);
    send(1'b0, make_request(120, 24'h066008, 0));
    wait_answered();
    line = line_of_page(24'h066008, 0);
    for (int r = 0; r < 64; r += 4) axi_hold[line_of_page(24'h067008, r)] = 1'b1;
    for (int i = 0; i < 16; i++) send(1'(i), make_request(96 + i, 24'h067008, 4 * i));
    wait_cycles(200);
    send(1'b0, make_request(121, 24'h066008, 1));
    send(1'b1, make_request(122, 24'h066008, 2));
    wait_cycles(100);
    for (int r = 0; r < 64; r += 4) axi_release(line_of_page(24'h067008, r));
    wait_answered();
    if (axi_reads_of(line) != 1)
      fail($sformatf("a deferred walk read a table line that the line buffer holds (%0d reads)", axi_reads_of(line)));

    note("sixteen replays at once: heads' walks held, then released together, with appends");
    make_key(24'h068009, 32);
    for (int round = 0; round < 3; round++) begin
      invalidate(OP_INV_XLATE, 24'h068009);
      warm(24'h068009, 123, 16);
      for (int r = 16; r < 32; r += 4) axi_hold[line_of_page(24'h068009, r)] = 1'b1;
      for (int i = 0; i < 16; i++) send(1'(i), make_request(96 + i, 24'h068009, 16 + i));
      for (int j = 0; j < 5; j++)
        for (int i = 0; i < 16; i++) send(1'(i + j), make_request(96 + i, 24'h068009, (i + j) % 16, 8 * j, 8));
      wait_cycles(150);
      for (int r = 16; r < 32; r += 4) axi_release(line_of_page(24'h068009, r));
      for (int j = 0; j < 2; j++)
        for (int i = 0; i < 16; i++) send(1'(i + j + round), make_request(96 + i, 24'h068009, (3 * i + j) % 32, 64, 8));
      wait_answered();
    end

    note("line buffer churn: random pages over a window of lines that slides through 300 lines");
    axi_latency_min = 2;
    axi_latency_max = 8;
    make_key(24'h065007, 1200);
    for (int i = 0; i < 2400; i++) begin
      window = (i / 8) * 4;
      send(1'(i), make_request(96 + i % 16, 24'h065007, window + $urandom_range(280), 0, 8));
    end
    wait_answered();
    axi_latency_min = 5;
    axi_latency_max = 80;

    note("one cold key from two queues on one edge");
    make_key(24'h060005, 4);
    send(1'b0, make_request(112, 24'h060005, 1));
    send(1'b1, make_request(113, 24'h060005, 1));
    wait_answered();
    make_key(24'h060105, 4);
    for (int i = 0; i < 8; i++) send(1'(i), make_request(114 + i, 24'h060105, 3, i * 64, 64));
    wait_answered();

    note("beats with ids of no outstanding read, while every walk slot holds a key read, then a table read");
    for (int k = 0; k < 8; k++) make_key(STRAY_KEY + 16 * k, 8);
    for (int phase = 0; phase < 2; phase++) begin
      stray_lines.delete();
      stray_answered = 0;
      for (int k = 0; k < 8; k++) begin
        line = (phase == 0) ? key_line_of(24'(STRAY_KEY + 16 * k), KEY_BASE) : line_of_page(STRAY_KEY + 16 * k, 4);
        stray_lines.push_back(line);
        axi_hold[line] = 1'b1;
        stray_answered += queue_answered[120 + k];
        send(1'(k), make_request(120 + k, STRAY_KEY + 16 * k, 4 * phase, 8, 8));
      end
      // Hold a read in every walk slot, since each slot compares the beat id with its own number
      for (int k = 0; k < 8; k++) wait_for_read(stray_lines[k], 0);
      if (axi_reads.size() != 8)
        fail($sformatf("%0d reads held instead of one in each of the 8 walk slots", axi_reads.size()));
      foreach (axi_reads[i])
        for (int high = 1; high < 4; high++) axi_strays.push_back('{id: axi_reads[i].id + 5'(8 * high), data: '0});
      note($sformatf("%0d reads held, %0d beats sent with their ids plus 8, 16 and 24", axi_reads.size(),
                     axi_strays.size()));
      while (axi_strays.size() > 0) @(posedge clk);
      wait_cycles(30);
      for (int k = 0; k < 8; k++) stray_answered -= queue_answered[120 + k];
      if (stray_answered != 0) fail("a beat with an id of no outstanding read answered a request");
      foreach (stray_lines[k]) axi_release(stray_lines[k]);
      wait_answered(3000);
    end
  endtask

  // faults: causes, events, resolution, repeated abort, event backpressure, FAULTS copy age (R8, R12, M1)

  task automatic test_faults();
    localparam int HIT_KEY = 24'h60007;
    localparam int BAD_KEY = 24'h60011;
    localparam int PAGE_KEY = 24'h60022;
    localparam int READ_ONLY_KEY = 24'h60033;
    localparam int KEY_BUS_KEY = 24'h60044;
    localparam int TABLE_BUS_KEY = 24'h60055;
    localparam int REPEAT_KEY = 24'h60066;
    localparam int STALL_KEY = 24'h60077;
    localparam int FRESH_KEY = 24'h60088;
    localparam int MIXED_KEY = 24'h60099;
    localparam int TAG_KEY = 24'h600AA;
    localparam int LIST_KEY = 24'h600BB;
    event_log_t list_entry;
    int list_faults;
    logic [8:0] slot;
    logic [3:0] first_tag;
    logic [3:0] second_tag;
    int reused;
    longint answered_before;
    logic [63:0] entry;
    bit write_access[16];
    int writes;
    logic [8:0] second_slot;
    logic [8:0] slots[12];
    longint unsigned line;
    int reads_before;
    int hit_keys[$];
    int faults_base;
    logic [8:0] watch_slots[24];
    int shown;
    real shown_min_ns;
    start(0, 63);
    make_key(HIT_KEY, 8);
    make_key(BAD_KEY, 8, 4'hF, 1'b1, MAIN_DOMAIN, 1'b0);
    make_key(PAGE_KEY, 8);
    make_key(READ_ONLY_KEY, 8, 4'hF, 1'b0);
    make_key(KEY_BUS_KEY, 8);
    make_key(TABLE_BUS_KEY, 8);
    make_key(REPEAT_KEY, 8);
    make_key(STALL_KEY, 4, 4'hF, 1'b1, MAIN_DOMAIN, 1'b0);
    make_key(FRESH_KEY, 8);
    make_key(MIXED_KEY, 48, 4'hF, 1'b0);
    make_key(TAG_KEY, 4);
    make_key(LIST_KEY, 32);
    hit_keys.push_back(HIT_KEY);
    warm(HIT_KEY, 20);

    note("invalid key: event, parked requests, other queues flow, abort, retry");
    send(1'b0, make_request(1, BAD_KEY, 0));
    wait_event(1, slot, CAUSE_KEY_INVALID);
    send(1'b0, make_request(1, BAD_KEY, 1));
    send(1'b1, make_request(1, BAD_KEY, 2, 0, 0));
    send(1'b0, make_request(1, BAD_KEY, 3));
    for (int i = 0; i < 40; i++) send(1'(i), hit_from(hit_keys, 20, 4));
    wait_answered(20000, 4);
    if (queue_answered[1] != 0) fail("a request of a faulted queue was answered before the resolution");
    resolve(1, slot, ACTION_ABORT);
    wait_event(1, slot, CAUSE_KEY_INVALID);
    set_key_valid(BAD_KEY, 1'b1);
    resolve(1, slot, ACTION_RETRY);
    wait_answered();

    note("invalid page, retry after the driver maps it");
    set_page(PAGE_KEY, 3, 1'b0, 1'b1);
    send(1'b1, make_request(2, PAGE_KEY, 3));
    wait_event(2, slot, CAUSE_PAGE_INVALID);
    send(1'b1, make_request(2, PAGE_KEY, 4));
    send(1'b0, make_request(2, PAGE_KEY, 3, 0, 0));
    wait_cycles(50);
    set_page(PAGE_KEY, 3, 1'b1, 1'b1);
    resolve(2, slot, ACTION_RETRY);
    wait_answered();

    note("read, then write to a read-only page, driver makes it writable, retry (R8)");
    send(1'b0, make_request(3, READ_ONLY_KEY, 5, 0, 64, LOCAL_READ));
    wait_answered();
    send(1'b0, make_request(3, READ_ONLY_KEY, 5, 0, 64, LOCAL_WRITE));
    wait_event(3, slot, CAUSE_READ_ONLY);
    send(1'b1, make_request(3, READ_ONLY_KEY, 5, 8, 8, LOCAL_READ));
    wait_cycles(20);
    set_page(READ_ONLY_KEY, 5, 1'b1, 1'b1);
    resolve(3, slot, ACTION_RETRY);
    wait_answered();
    send(1'b1, make_request(3, READ_ONLY_KEY, 5, 0, 64, REMOTE_WRITE));
    wait_answered();
    send(1'b0, make_request(3, READ_ONLY_KEY, 6, 0, 64, REMOTE_READ));
    send(1'b0, make_request(3, READ_ONLY_KEY, 6, 0, 64, REMOTE_WRITE));
    wait_event(3, slot, CAUSE_READ_ONLY);
    resolve(3, slot, ACTION_ABORT);
    wait_answered();

    note("a read-only entry refilled as writable with another page leaves one entry (R8)");
    for (int r = 0; r < 4; r++) begin
      send(1'b0, make_request(10, READ_ONLY_KEY, r, 0, 64, LOCAL_READ));
      wait_answered();
      begin_memory_change();
      entry = host.read_page_entry(host.key_table[READ_ONLY_KEY], r);
      entry[63:24] = entry[63:24] ^ 40'h5_5555;
      entry[1] = 1'b1;
      host.write_page_entry(host.key_table[READ_ONLY_KEY], r, entry);
      send(1'b0, make_request(10, READ_ONLY_KEY, r, 8, 8, LOCAL_WRITE));
      send(1'b1, make_request(11, READ_ONLY_KEY, r, 16, 8, LOCAL_READ), 12);
      send(1'b0, make_request(10, READ_ONLY_KEY, r, 24, 8, REMOTE_READ), 30);
      wait_answered();
      end_memory_change();
    end

    note("sixteen walks at once, reads and writes to read-only pages");
    for (int round = 0; round < 3; round++) begin
      writes = 0;
      for (int i = 0; i < 16; i++) begin
        write_access[i] = (round == 0) ? 1'(i % 2) : (round == 1) ? 1'(i / 4 % 2) : 1'($urandom_range(1));
        writes += int'(write_access[i]);
        send(1'(i), make_request(40 + i, MIXED_KEY, 16 * round + i, 0, 64, write_access[i] ? LOCAL_WRITE : LOCAL_READ));
      end
      wait_answered(20000, writes);
      for (int i = 0; i < 16; i++) begin
        if (write_access[i]) begin
          wait_event(40 + i, slot, CAUSE_READ_ONLY);
          resolve(40 + i, slot, ACTION_ABORT);
        end
      end
      wait_answered();
    end

    note("bus error on a key read");
    axi_slverr[key_line_of(24'(KEY_BUS_KEY), KEY_BASE)] = 1;
    next_forced_cause[4] = CAUSE_KEY_BUS;
    send(1'b0, make_request(4, KEY_BUS_KEY, 0));
    wait_event(4, slot, CAUSE_KEY_BUS);
    resolve(4, slot, ACTION_RETRY);
    wait_answered();

    note("bus error on a table read, then another entry of the same line (R12)");
    send(1'b0, make_request(5, TABLE_BUS_KEY, 4));
    wait_answered();
    line = line_of_page(TABLE_BUS_KEY, 0);
    axi_slverr[line] = 1;
    next_forced_cause[5] = CAUSE_TABLE_BUS;
    send(1'b0, make_request(5, TABLE_BUS_KEY, 0));
    wait_event(5, slot, CAUSE_TABLE_BUS);
    reads_before = axi_reads_of(line);
    send(1'b1, make_request(6, TABLE_BUS_KEY, 1));
    wait_answered(20000, 1);
    if (axi_reads_of(line) == reads_before) fail("a walk used a line whose read had returned SLVERR");
    send(1'b1, make_request(6, TABLE_BUS_KEY, 2));
    send(1'b0, make_request(7, TABLE_BUS_KEY, 3));
    wait_answered(20000, 1);
    resolve(5, slot, ACTION_RETRY);
    wait_answered();

    note("repeated abort and stray resolutions are dropped and counted (M1)");
    set_page(REPEAT_KEY, 2, 1'b0, 1'b0);
    set_page(REPEAT_KEY, 3, 1'b0, 1'b0);
    send(1'b0, make_request(8, REPEAT_KEY, 2));
    wait_event(8, slot, CAUSE_PAGE_INVALID);
    send(1'b0, make_request(8, REPEAT_KEY, 3));
    send(1'b1, make_request(8, REPEAT_KEY, 4));
    wait_cycles(30);
    resolve(8, slot, ACTION_ABORT);
    wait_event(8, second_slot, CAUSE_PAGE_INVALID);
    if (second_slot == slot) fail("the second fault names the park slot of the aborted head");
    resolve(8, slot, ACTION_ABORT);
    resolve(9, slot, ACTION_RETRY);
    resolve(8, second_slot ^ 9'd1, ACTION_RETRY);
    wait_cycles(200);
    if (queue_answered[8] != 1) fail("a dropped resolution acted on queue 8");
    check_counters();
    resolve(8, second_slot, ACTION_ABORT);
    wait_answered();

    note("repeated retry after the head faulted again (X7)");
    set_page(TAG_KEY, 1, 1'b0, 1'b1);
    send(1'b0, make_request(12, TAG_KEY, 1));
    wait_event(12, slot, CAUSE_PAGE_INVALID);
    first_tag = waited_tag;
    resolve_tagged(12, slot, first_tag, ACTION_RETRY);
    wait_event(12, second_slot, CAUSE_PAGE_INVALID);
    second_tag = waited_tag;
    resolve_tagged(12, slot, first_tag, ACTION_RETRY);
    wait_cycles(300);
    if (event_log.size() != 0) fail("a repeated retry acted on the second fault of the same head");
    resolve_tagged(12, second_slot, second_tag, ACTION_ABORT);
    wait_answered();

    note("repeated abort after a later request faulted, possibly in the freed slot (X7)");
    reused = 0;
    for (int attempt = 0; attempt < 6; attempt++) begin
      send(1'(attempt), make_request(12, TAG_KEY, 1));
      wait_event(12, slot, CAUSE_PAGE_INVALID);
      first_tag = waited_tag;
      resolve_tagged(12, slot, first_tag, ACTION_ABORT);
      wait_answered();
      send(1'(attempt + 1), make_request(12, TAG_KEY, 1, 8, 8));
      wait_event(12, second_slot, CAUSE_PAGE_INVALID);
      second_tag = waited_tag;
      if (second_slot == slot) reused++;
      answered_before = queue_answered[12];
      resolve_tagged(12, slot, first_tag, ACTION_ABORT);
      wait_cycles(200);
      if (queue_answered[12] != answered_before) fail("a repeated abort acted on a later fault");
      resolve_tagged(12, second_slot, second_tag, ACTION_ABORT);
      wait_answered();
    end
    note($sformatf("the later fault took the freed slot in %0d of 6 attempts", reused));
    check_counters();

    note("replays that fault again in the middle of their lists while requests are appended");
    for (int r = 0; r < 32; r += 5) set_page(LIST_KEY, r, 1'b0, 1'b1);
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 96; i++) send(1'(i / 2), make_request(56 + i % 4, LIST_KEY, (i * 7 + round) % 32, 0, 16),
                                        (i % 9 == 0) ? 3 : 0);
      list_faults = 0;
      while (ports_busy() || outstanding > 0) begin
        if (event_log.size() > 0) begin
          list_entry = event_log.pop_front();
          if (list_faults % 3 == 2) begin
            begin_key_change(LIST_KEY);
            set_page(LIST_KEY, int'(request_address(faulted_word(list_entry.queue))[47:12] - host.key_start[LIST_KEY]),
                     1'b1, 1'b1);
          end
          resolve_tagged(list_entry.queue, list_entry.slot, list_entry.tag, (list_faults % 2 == 0) ? ACTION_ABORT : ACTION_RETRY);
          list_faults++;
          if (list_faults % 4 == 0)
            for (int i = 0; i < 12; i++) send(1'(i), make_request(56 + i % 4, LIST_KEY, (i * 3) % 32, 0, 16));
        end else begin
          @(posedge clk);
        end
        if (list_faults > 400) begin
          fail("replays kept faulting");
          break;
        end
      end
      note($sformatf("round %0d: %0d faults resolved", round, list_faults));
      for (int r = 0; r < 32; r += 5) set_page(LIST_KEY, r, 1'b0, 1'b1);
      invalidate(OP_INV_XLATE, LIST_KEY);
    end

    note("twelve faults with evt_ready low: hits and walks go on");
    evt_ready_pct = 0;
    for (int i = 0; i < 12; i++) send(1'(i), make_request(30 + i, STALL_KEY, i % 4));
    for (int r = 0; r < 8; r++) send(1'b0, make_request(50, FRESH_KEY, r));
    for (int i = 0; i < 200; i++) send(1'b1, hit_from(hit_keys, 20, 4));
    wait_answered(40000, 12);
    wait_cycles(300);
    if (event_log.size() != 0) fail("an event left while evt_ready was low");
    evt_ready_pct = 100;
    for (int i = 0; i < 12; i++) wait_event(30 + i, slots[i], CAUSE_KEY_INVALID);
    for (int i = 0; i < 12; i++) resolve(30 + i, slots[i], ACTION_ABORT);
    wait_answered();
    check_counters();

    note("24 faults released one at a time, 57 cycles apart, while FAULTS is read back to back");
    evt_ready_pct = 0;
    for (int i = 0; i < 24; i++) send(1'(i), make_request(30 + i, STALL_KEY, i % 4));
    wait_answered(40000, 24);
    wait_cycles(300);
    faults_base = faults_since_reset;
    event_left_ns.delete();
    faults_read_ns.delete();
    faults_read_value.delete();
    status_watch = 1'b1;
    fork
      begin
        for (int i = 0; i < 24; i++) begin
          wait_cycles(56);
          @(negedge clk);
          evt_ready_pct = 100;
          @(negedge clk);
          evt_ready_pct = 0;
        end
        wait_cycles(100);
        status_watch = 1'b0;
      end
      apb_watch(REG_FAULTS);
    join
    evt_ready_pct = 100;
    if (event_left_ns.size() != 24)
      fail($sformatf("%0d of 24 events left on single evt_ready pulses", event_left_ns.size()));
    // A copy loads on the third pclk edge after its capture, two for the synchroniser and one to load, so no
    // count can show within 20 ns of its event
    shown_min_ns = 1.0e9;
    foreach (faults_read_value[i]) begin
      shown = int'(faults_read_value[i]) - faults_base;
      if (shown < 0 || shown > event_left_ns.size()) begin
        fail($sformatf("FAULTS read %0d with %0d events counted before the watch and %0d during it",
                       faults_read_value[i], faults_base, event_left_ns.size()));
      end else if (shown > 0) begin
        if (faults_read_ns[i] - event_left_ns[shown - 1] < shown_min_ns)
          shown_min_ns = faults_read_ns[i] - event_left_ns[shown - 1];
        if (faults_read_ns[i] - event_left_ns[shown - 1] < 20.0)
          fail($sformatf("FAULTS showed event %0d in a read at %0.1f ns, %0.1f ns after the event left", shown,
                         faults_read_ns[i], faults_read_ns[i] - event_left_ns[shown - 1]));
      end
    end
    note($sformatf("%0d FAULTS reads; a count showed %0.1f ns after its event at the earliest",
                   faults_read_value.size(), shown_min_ns));
    for (int i = 0; i < 24; i++) wait_event(30 + i, watch_slots[i], CAUSE_KEY_INVALID);
    for (int i = 0; i < 24; i++) resolve(30 + i, watch_slots[i], ACTION_ABORT);
    wait_answered();
    check_counters();
  endtask

  // order: R1, R9, M2, X4, M4

  task automatic test_order();
    localparam int HIT_KEY = 24'h70001;
    localparam int MISS_KEY = 24'h70102;
    localparam int REPLAY_KEY = 24'h70203;
    localparam int BLOCK_KEY = 24'h70304;
    localparam int WALK_KEY = 24'h70405;
    localparam int STRESS_KEY = 24'h70506;
    localparam int UPPER_KEY = 24'h70607;
    localparam logic [11:0] UPPER_DOMAIN = 12'd7;
    longint other_before;
    logic [8:0] slot;
    logic [8:0] stress_slots[4];
    int fresh;
    int queue;
    int status_before[16];
    int hit_keys[$];
    longint answered_before;
    longint unsigned line;
    longint wait_cycles_taken;
    start(0, 63);
    make_key(HIT_KEY, 16);
    make_key(MISS_KEY, 512);
    make_key(REPLAY_KEY, 16);
    make_key(BLOCK_KEY, 16);
    make_key(STRESS_KEY, 64);
    set_page(STRESS_KEY, 63, 1'b0, 1'b1);
    hit_keys.push_back(HIT_KEY);
    warm(HIT_KEY, 40);
    warm(REPLAY_KEY, 41, 15);
    warm(BLOCK_KEY, 42, 15);
    fresh = 0;

    note("same-queue requests 1 to 5 operations behind a miss (R1)");
    for (int distance = 1; distance <= 5; distance++) begin
      queue = 10 + distance;
      send(1'b0, make_request(queue, MISS_KEY, fresh++));
      send(1'b0, make_request(queue, HIT_KEY, distance), distance - 1);
      wait_answered();
      send(1'b0, make_request(queue, MISS_KEY, fresh++));
      send(1'b1, make_request(queue, HIT_KEY, distance), distance);
      wait_answered();
      send(1'b0, make_request(queue, MISS_KEY, fresh++));
      for (int j = 0; j < distance - 1; j++) send(1'b0, make_request(40 + j, HIT_KEY, j));
      send(1'b0, make_request(queue, HIT_KEY, distance));
      wait_answered();
      send(1'b0, make_request(queue, MISS_KEY, fresh++));
      send(1'b0, make_request(queue, MISS_KEY, fresh++), distance - 1);
      send(1'b0, make_request(queue, HIT_KEY, 0));
      wait_answered();
    end

    note("same-queue requests across a domain write (R1)");
    for (int i = 0; i < 500; i++) send(1'(i), make_request(100, HIT_KEY, i % 16, 0, 32));
    for (int s = 0; s < 16; s++) status_before[s] = status_count[s];
    wait_cycles(30);
    set_domain(100, MAIN_DOMAIN);
    wait_answered();
    if (status_count[STATUS_DOMAIN] == status_before[STATUS_DOMAIN] || status_count[STATUS_OK] == status_before[STATUS_OK])
      fail("the domain write did not fall inside the stream");
    for (int i = 0; i < 500; i++) send(1'(i), make_request(100, HIT_KEY, i % 16, 0, 32));
    wait_cycles(30);
    set_domain(100, 12'd9);
    wait_answered();

    note("requests arriving at each offset during a replay (R9)");
    set_page(REPLAY_KEY, 15, 1'b0, 1'b1);
    command(OP_FLUSH_LINES);
    for (int offset = 0; offset <= 48; offset += 2) begin
      send(1'b0, make_request(31, REPLAY_KEY, 15));
      wait_event(31, slot, CAUSE_PAGE_INVALID);
      for (int r = 0; r < 3; r++) send(1'(r), make_request(31, REPLAY_KEY, r));
      wait_cycles(10);
      fork
        resolve(31, slot, (offset % 8 == 6) ? ACTION_RETRY : ACTION_ABORT);
        begin
          while (!command_written) @(posedge clk);
          repeat (offset) @(posedge clk);
          send(1'(offset / 2), make_request(31, REPLAY_KEY, 4 + offset % 8));
        end
      join
      if (offset % 8 == 6) begin
        wait_event(31, slot, CAUSE_PAGE_INVALID);
        resolve(31, slot, ACTION_ABORT);
      end
      wait_answered();
    end
    send(1'b0, make_request(31, REPLAY_KEY, 15));
    wait_event(31, slot, CAUSE_PAGE_INVALID);
    fork
      resolve(31, slot, ACTION_ABORT);
      begin
        while (!command_written) @(posedge clk);
        for (int i = 0; i < 80; i++) send(1'(i), make_request(31, REPLAY_KEY, i % 15));
      end
    join
    wait_answered();

    note("replay stress: four faulted queues with long lists, replays that miss, appends during the replays");
    for (int round = 0; round < 4; round++) begin
      command(OP_INV_XLATE, STRESS_KEY);
      wait_invalidation_done();
      warm(STRESS_KEY, 60, 16);
      for (int q = 56; q < 60; q++) send(1'(q), make_request(q, STRESS_KEY, 63));
      for (int q = 56; q < 60; q++) begin
        wait_event(q, stress_slots[q - 56], CAUSE_PAGE_INVALID);
      end
      for (int i = 0; i < 40; i++) send(1'(i), make_request(56 + i % 4, STRESS_KEY, (i % 3 == 0) ? 16 + i : i % 16));
      wait_cycles(60);
      fork
        for (int q = 56; q < 60; q++) resolve(q, stress_slots[q - 56], ACTION_ABORT);
        begin
          while (!command_written) @(posedge clk);
          for (int i = 0; i < 60; i++) send(1'(i / 3), make_request(56 + (i * 7) % 4, STRESS_KEY, (i % 5 == 0) ? 40 + i % 20 : i % 16),
                                            i % 3);
        end
      join
      wait_answered();
    end

    note("one queue on both ports, older response stalled for 0 to 8 cycles, younger 0 to 5 edges later (M2)");
    for (int older = 0; older < 2; older++)
      for (int gap = 0; gap < 6; gap++)
        for (int stall = 0; stall <= 8; stall += 2) begin
          @(negedge clk);
          if (older == 0) txrsp_ready_pct = 0;
          else rxrsp_ready_pct = 0;
          send(1'(older), make_request(9, HIT_KEY, gap));
          send(1'(1 - older), make_request(9, HIT_KEY, stall), gap);
          send(1'(1 - older), make_request(9, HIT_KEY, stall + 1));
          wait_cycles(6 + gap + stall);
          txrsp_ready_pct = 100;
          rxrsp_ready_pct = 100;
          wait_answered();
        end

    note("one queue on both ports with a response port stalled (M2)");
    // Warm the pages again: earlier sections evict some of them, and a walk would outlast the window below
    warm(HIT_KEY, 40);
    txrsp_ready_pct = 0;
    answered_before = queue_answered[9];
    other_before = queue_answered[44];
    send(1'b0, make_request(9, HIT_KEY, 1));
    for (int i = 0; i < 20; i++) send(1'b1, make_request(44, HIT_KEY, i % 16), (i == 0) ? 2 : 0);
    send(1'b1, make_request(9, HIT_KEY, 2));
    send(1'b1, make_request(9, HIT_KEY, 3));
    wait_cycles(60);
    if (queue_answered[9] != answered_before) fail("queue 9 answered while its oldest response was stalled");
    if (queue_answered[44] - other_before < 20)
      fail($sformatf("RX answered %0d of 20 while only TX responses were stalled", queue_answered[44] - other_before));
    txrsp_ready_pct = 100;
    wait_answered();
    rxrsp_ready_pct = 0;
    send(1'b1, make_request(9, MISS_KEY, fresh++));
    send(1'b0, make_request(9, HIT_KEY, 2), 1);
    send(1'b0, make_request(9, HIT_KEY, 4));
    wait_cycles(300);
    rxrsp_ready_pct = 100;
    wait_answered();

    note("TX request during walk results, RX request of its queue one edge later (X4)");
    axi_latency_min = 20;
    axi_latency_max = 160;
    for (int i = 0; i < 120; i++) send(1'(i), make_request(48 + i % 16, MISS_KEY, fresh++));
    for (int pair = 0; pair < 60; pair++) begin
      while (ports_busy()) @(posedge clk);
      @(negedge clk);
      if (pair % 3 == 0) send(1'b0, make_request(7, MISS_KEY, fresh++));
      else send(1'b0, make_request(7, HIT_KEY, pair % 16));
      send(1'b1, make_request(7, HIT_KEY, (pair + 5) % 16), 1);
      wait_cycles(3);
    end
    wait_answered();
    axi_latency_min = 4;
    axi_latency_max = 40;
    txrsp_ready_pct = 0;
    send(1'b0, make_request(7, HIT_KEY, 3));
    send(1'b1, make_request(7, HIT_KEY, 4), 1);
    send(1'b1, make_request(7, HIT_KEY, 5));
    send(1'b1, make_request(7, HIT_KEY, 6));
    answered_before = queue_answered[7];
    wait_cycles(80);
    if (queue_answered[7] != answered_before) fail("RX requests of queue 7 passed its stalled TX response");
    txrsp_ready_pct = 100;
    wait_answered();

    note("appends on one faulted queue while another queue's walk ends (M4)");
    make_key(WALK_KEY, 4);
    set_page(BLOCK_KEY, 15, 1'b0, 1'b1);
    command(OP_FLUSH_LINES);
    send(1'b0, make_request(20, BLOCK_KEY, 15));
    wait_event(20, slot, CAUSE_PAGE_INVALID);
    for (int i = 0; i < 300; i++) send(1'b0, make_request(20, BLOCK_KEY, i % 15));
    wait_cycles(40);
    answered_before = queue_answered[21];
    send(1'b1, make_request(21, WALK_KEY, 0));
    while (queue_answered[21] == answered_before) begin
      @(posedge clk);
      if (send_q[0].size() == 0) begin
        fail("queue 21 was not answered while queue 20 took appends");
        break;
      end
    end
    line = line_of_page(WALK_KEY, 0);
    wait_cycles_taken = queue_answer_cycle[21] - axi_line_return_cycle[line];
    note($sformatf("queue 21 answered %0d cycles after its table beat, with %0d appends still to send",
                   wait_cycles_taken, send_q[0].size()));
    $display("FIGURE walk_end_to_response_cycles %0d", wait_cycles_taken);
    if (wait_cycles_taken > 40) fail($sformatf("head answered %0d cycles after its walk ended, bound 40",
                                               wait_cycles_taken));
    while (send_q[0].size() > 0) @(posedge clk);
    wait_cycles(20);
    resolve(20, slot, ACTION_ABORT);
    wait_answered();

    note("queues 512 to 1023 beside the queues 0 to 511 of their order rows, with another domain");
    make_key(UPPER_KEY, 16, 4'hF, 1'b1, UPPER_DOMAIN);
    set_page(UPPER_KEY, 15, 1'b0, 1'b1);
    for (int q = 8; q < 16; q++) set_domain(512 + q, UPPER_DOMAIN);
    set_domain(1023, UPPER_DOMAIN);
    set_domain(511, MAIN_DOMAIN);
    warm(UPPER_KEY, 520, 15);
    for (int i = 0; i < 400; i++) begin
      send(1'(i), make_request(8 + i % 8, (i % 13 == 0) ? UPPER_KEY : HIT_KEY, i % 15, 0, 32));
      send(1'(i + 1), make_request(520 + i % 8, (i % 11 == 0) ? HIT_KEY : UPPER_KEY, i % 15, 0, 32));
      if (i % 50 == 0) begin
        send(1'(i), make_request(1023, UPPER_KEY, i % 15));
        send(1'(i + 1), make_request(511, HIT_KEY, i % 15));
      end
    end
    wait_answered();

    note("a faulted queue above 511 while its row mate misses, replays and takes appends");
    send(1'b0, make_request(521, UPPER_KEY, 15));
    wait_event(521, slot, CAUSE_PAGE_INVALID);
    answered_before = queue_answered[9];
    for (int i = 0; i < 40; i++) begin
      send(1'(i), make_request(521, UPPER_KEY, i % 15), i % 3);
      if (i % 4 == 0) send(1'(i + 1), make_request(9, MISS_KEY, fresh++));
      else send(1'(i + 1), make_request(9, HIT_KEY, i % 16));
    end
    wait_answered(20000, 41);
    if (queue_answered[9] == answered_before) fail("queue 9 waited for the fault of queue 521, which shares its order row");
    resolve(521, slot, ACTION_ABORT);
    wait_answered();
    send(1'b1, make_request(9, MISS_KEY, fresh++));
    for (int i = 0; i < 20; i++) send(1'(i), make_request(521, UPPER_KEY, i % 15));
    send(1'b0, make_request(9, HIT_KEY, 3));
    wait_answered();
  endtask

  // checks: every status code, segments at page ends, checks before table reads (R3, X3), registers

  // Send each case once with its key cached and once with the key invalidated first
  task automatic check_both_ways(logic [127:0] word, logic [3:0] status, bit port = 1'b0);
    send_expect(port, word, status);
    wait_answered();
    command(OP_INV_KEY, request_key_index(word));
    wait_invalidation_done();
    send_expect(port, word, status);
    wait_answered();
  endtask

  // Expect BOUNDS and similar errors with no table read and no event
  task automatic check_without_table(logic [127:0] word, logic [3:0] status, int index);
    command(OP_INV_KEY, index);
    wait_invalidation_done();
    axi_only_lines.delete();
    axi_only_lines.push_back(key_line_of(24'(index), KEY_BASE));
    axi_only_mode = 1'b1;
    send_expect(1'b0, word, status);
    wait_answered();
    send_expect(1'b1, word, status);
    wait_answered();
    axi_only_mode = 1'b0;
  endtask

  logic [319:0] model_lines[0:255];
  logic [223:0] model_requests[0:511];

  // Replay the cases that model/make_cases.py wrote from the reference model
  task automatic check_model_cases();
    int lines;
    int count;
    logic [127:0] word;
    $readmemh("tests/cases/model_lines.memh", model_lines);
    $readmemh("tests/cases/model_requests.memh", model_requests);
    lines = int'(model_lines[0][31:0]);
    count = int'(model_requests[0][31:0]);
    if (model_lines[0][319:32] != '0 || lines < 1 || lines > 255 || model_requests[0][223:32] != '0 || count < 1 ||
        count > 511) begin
      fail("cannot read the reference cases in tests/cases");
      return;
    end
    for (int i = 1; i <= lines; i++) begin
      host.memory[longint'(model_lines[i][319:256])] = model_lines[i][255:0];
      host.table_low.push_back(longint'(model_lines[i][319:256]));
      host.table_high.push_back(longint'(model_lines[i][319:256]) + 1);
    end
    for (int q = 200; q < 208; q++) set_domain(q, MAIN_DOMAIN);
    set_domain(208, 12'd6);
    for (int i = 1; i <= count; i++) begin
      word = model_requests[i][127:0];
      model_expected[word] = model_requests[i][223:128];
      send(1'(i), word);
    end
    wait_answered();
    note($sformatf("%0d reference cases over %0d memory lines agree", count, lines));
  endtask

  // Build keys in a key table at another base and look each up cold
  task automatic check_key_base(logic [63:0] base, int indices[$]);
    host.layout_base = base;
    foreach (indices[i]) make_key(indices[i], 4);
    host.layout_base = KEY_BASE;
    set_key_base(base);
    foreach (indices[i]) begin
      send_expect(1'(i), make_request(12, indices[i], i % 4, 16, 32), STATUS_OK);
      send_expect(1'(i + 1), make_request(13, indices[i], 3, 0, 8, REMOTE_WRITE), STATUS_OK);
      wait_answered();
      if (axi_reads_of(key_line_of(24'(indices[i]), base)) == 0)
        fail($sformatf("key %h at base %h was not read from its line", indices[i], base));
    end
  endtask

  task automatic test_checks();
    localparam int ALL_KEY = 24'h80001;
    localparam int READS_KEY = 24'h80102;
    localparam int TOP_KEY = 24'h80203;
    localparam int ZERO_DOMAIN_KEY = 24'h80304;
    localparam int FAR_KEY = 24'h80405;
    localparam int BAD_KEY = 24'h80506;
    localparam int LONG_KEY = 24'h80607;
    logic [127:0] word;
    logic [31:0] value;
    logic [8:0] slot;
    start(0, 13);
    set_domain(14, 12'd6);
    make_key(ALL_KEY, 16);
    make_key(READS_KEY, 16, 4'b0101);
    make_key(TOP_KEY, 4, 4'hF, 1'b1, MAIN_DOMAIN, 1'b1, 36'hF_FFFF_FFFC);
    make_key(ZERO_DOMAIN_KEY, 4, 4'hF, 1'b1, 12'd0);
    make_key(FAR_KEY, 16, 4'b0101);
    make_key(BAD_KEY, 4, 4'hF, 1'b1, MAIN_DOMAIN, 1'b0);
    make_key(LONG_KEY, 300);
    warm(ALL_KEY, 0);

    note("LENGTH, decided before any key read");
    axi_only_lines.delete();
    axi_only_mode = 1'b1;
    send_expect(1'b0, make_request(0, ALL_KEY, 0, 0, 0), STATUS_LENGTH);
    word = make_request(1, ALL_KEY, 0, 0, 0);
    word[17:10] = ~word[17:10];
    send_expect(1'b1, word, STATUS_LENGTH);
    send_expect(1'b0, make_request(2, BAD_KEY, 0, 0, 0), STATUS_LENGTH);
    send_expect(1'b1, make_request(15, BAD_KEY, 0, 0, 0), STATUS_LENGTH);
    wait_answered();
    axi_only_mode = 1'b0;

    note("VARIANT");
    word = make_request(0, ALL_KEY, 1);
    word[17:10] = word[17:10] ^ 8'h80;
    check_both_ways(word, STATUS_VARIANT);

    note("DOMAIN, including domain 0");
    check_both_ways(make_request(15, ALL_KEY, 2), STATUS_DOMAIN);
    check_both_ways(make_request(14, ALL_KEY, 2), STATUS_DOMAIN, 1'b1);
    check_both_ways(make_request(15, ZERO_DOMAIN_KEY, 0), STATUS_DOMAIN);
    check_both_ways(make_request(3, ZERO_DOMAIN_KEY, 0), STATUS_DOMAIN);

    note("RIGHTS for each access");
    for (int access = 0; access < 4; access++)
      check_both_ways(make_request(4, READS_KEY, access, 0, 64, 2'(access)),
                      (access % 2 == 1) ? STATUS_RIGHTS : STATUS_OK, 1'(access));

    note("BOUNDS on each of address bits 63:48");
    for (int b = 48; b < 64; b++) begin
      word = make_request(5, ALL_KEY, 3);
      word[42 + b] = 1'b1;
      send_expect(1'(b), word, STATUS_BOUNDS);
    end
    wait_answered();
    command(OP_INV_KEY, ALL_KEY);
    wait_invalidation_done();
    for (int b = 48; b < 64; b++) begin
      word = make_request(5, ALL_KEY, 3);
      word[42 + b] = 1'b1;
      send_expect(1'(b), word, STATUS_BOUNDS);
    end
    wait_answered();

    note("BOUNDS below, above and across the region ends");
    check_both_ways(make_request(6, ALL_KEY, -1, 0, 64), STATUS_BOUNDS);
    check_both_ways(make_request(6, ALL_KEY, -1, 4095, 2), STATUS_BOUNDS);
    check_both_ways(make_request(6, ALL_KEY, 16, 0, 64), STATUS_BOUNDS);
    check_both_ways(make_request(6, ALL_KEY, 0, 0, 20'hFFFFF), STATUS_BOUNDS);
    check_both_ways(make_request(7, TOP_KEY, 3, 4080, 16), STATUS_OK);
    check_both_ways(make_request(7, TOP_KEY, 3, 4080, 17), STATUS_BOUNDS);
    check_both_ways(make_request(7, TOP_KEY, 3, 4095, 20'hFFFFF), STATUS_BOUNDS);

    note("segments ending on a page boundary and crossing it by one byte (R3)");
    check_both_ways(make_request(8, ALL_KEY, 15, 12'hF00, 12'h100), STATUS_OK);
    check_both_ways(make_request(8, ALL_KEY, 15, 12'hF00, 12'h101), STATUS_BOUNDS);
    check_both_ways(make_request(8, ALL_KEY, 14, 12'hF00, 12'h101), STATUS_OK);
    check_both_ways(make_request(8, ALL_KEY, 14, 12'hF00, 12'h100), STATUS_OK);

    note("granted length");
    send_expect(1'b0, make_request(9, ALL_KEY, 0, 0, 4096), STATUS_OK);
    send_expect(1'b0, make_request(9, ALL_KEY, 0, 0, 4097), STATUS_OK);
    send_expect(1'b0, make_request(9, ALL_KEY, 1, 4095, 1), STATUS_OK);
    send_expect(1'b0, make_request(9, ALL_KEY, 1, 4095, 2), STATUS_OK);
    send_expect(1'b1, make_request(9, ALL_KEY, 2, 1, 4095), STATUS_OK);
    send_expect(1'b1, make_request(9, LONG_KEY, 0, 0, 20'hFFFFF), STATUS_OK);
    send_expect(1'b1, make_request(9, LONG_KEY, 1, 7, 20'hFFFFF), STATUS_OK);
    wait_answered();

    note("the first failing check gives the status");
    word = make_request(15, READS_KEY, 0, 0, 64, REMOTE_WRITE);
    word[17:10] = ~word[17:10];
    word[42 + 50] = 1'b1;
    check_both_ways(word, STATUS_VARIANT);
    word = make_request(15, READS_KEY, 0, 0, 64, REMOTE_WRITE);
    word[42 + 50] = 1'b1;
    check_both_ways(word, STATUS_DOMAIN);
    check_both_ways(make_request(10, READS_KEY, 16, 0, 64, LOCAL_WRITE), STATUS_RIGHTS);
    check_both_ways(make_request(10, READS_KEY, 0, 0, 0, LOCAL_WRITE), STATUS_LENGTH);

    note("far page, wrong variant, domain and rights with the key cached and not cached (X3)");
    warm(FAR_KEY, 11);
    axi_only_lines.delete();
    axi_only_mode = 1'b1;
    send_expect(1'b0, make_request(11, FAR_KEY, 36'h900000, 0, 64, REMOTE_READ), STATUS_BOUNDS);
    wait_answered();
    axi_only_mode = 1'b0;
    check_without_table(make_request(11, FAR_KEY, 36'h900000, 0, 64, REMOTE_READ), STATUS_BOUNDS, FAR_KEY);
    check_without_table(make_request(11, FAR_KEY, -longint'(36'h900000), 0, 64, REMOTE_READ), STATUS_BOUNDS, FAR_KEY);
    word = make_request(11, FAR_KEY, 36'h900000, 0, 64, REMOTE_READ);
    word[17:10] = word[17:10] + 8'd1;
    check_without_table(word, STATUS_VARIANT, FAR_KEY);
    check_without_table(make_request(14, FAR_KEY, 36'h900000, 0, 64, REMOTE_READ), STATUS_DOMAIN, FAR_KEY);
    check_without_table(make_request(11, FAR_KEY, 36'h900000, 0, 64, REMOTE_WRITE), STATUS_RIGHTS, FAR_KEY);
    check_without_table(make_request(11, FAR_KEY, 5, 0, 64, REMOTE_WRITE), STATUS_RIGHTS, FAR_KEY);
    if (event_log.size() != 0) fail("a request that failed a check sent an event");

    note("cases from the reference model");
    check_model_cases();

    note("key table bases whose key line addresses carry across bits 16, 28 and 63:29");
    // Carry out of the low and middle groups, then out of the middle group alone
    check_key_base(64'h0000_00A3_FFFF_FFE0, '{24'h00A001, 24'hF5E000});
    // Carry out of the low group alone, then none, with base bits 4:0 set
    check_key_base(64'h0000_0077_0000_1FF7, '{24'h123F01, 24'h123E00});
    set_key_base(KEY_BASE);
    send_expect(1'b0, make_request(12, ALL_KEY, 5), STATUS_OK);
    wait_answered();

    note("registers: identifier, bad addresses, read-only writes, arguments");
    apb_read(REG_ID, value);
    if (value != ID_VALUE) fail($sformatf("ID reads %h", value));
    apb_read(12'h008, value, 1'b1);
    apb_read(12'h028, value, 1'b1);
    apb_read(12'hFFC, value, 1'b1);
    apb_write(12'h00C, 32'h1, 1'b1);
    apb_write(REG_ID, 32'h1, 1'b1);
    apb_write(REG_STATUS, 32'h1, 1'b1);
    apb_write(REG_FAULTS, 32'h1, 1'b1);
    apb_write(REG_DROPPED, 32'h1, 1'b1);
    apb_read(REG_ID, value);
    if (value != ID_VALUE) fail($sformatf("ID reads %h after a write", value));
    write_argument(0, 32'h1234_5678);
    write_argument(1, 32'h9ABC_DEF0);
    write_argument(2, 32'h0F0F_0F0E);
    for (int i = 0; i < 3; i++) begin
      apb_read(REG_ARG0 + 12'(4 * i), value);
      if (value != arg_shadow[i]) fail($sformatf("ARG%0d reads %h, written %h", i, value, arg_shadow[i]));
    end
    apb_read(REG_CMD, value);
    if (value[3:0] != last_opcode) fail($sformatf("CMD reads %h, last opcode %h", value, last_opcode));

    note("a write to CMD while CMD_BUSY is 1 is refused and changes nothing");
    write_argument(0, 32'd15);
    write_argument(1, {20'd0, MAIN_DOMAIN});
    apb_write_twice(REG_CMD, {28'd0, OP_NOP}, {28'd0, OP_SET_DOMAIN}, 1'b1);
    wait_command_done();
    apb_read(REG_CMD, value);
    if (value[3:0] != OP_NOP) fail($sformatf("CMD reads %h after a refused write", value));
    last_opcode = OP_NOP;
    send_expect(1'b0, make_request(15, ALL_KEY, 1), STATUS_DOMAIN);
    wait_answered();

    note("opcodes 9 to 15 do nothing");
    for (int op = 9; op < 16; op++) command(4'(op), 32'd15, {20'd0, MAIN_DOMAIN}, 32'd1);
    send_expect(1'b1, make_request(15, ALL_KEY, 1), STATUS_DOMAIN);
    send_expect(1'b0, make_request(1, ALL_KEY, 1), STATUS_OK);
    wait_answered();
    check_counters();
  endtask

  // backpressure: every ready held low in turn, one response port stalled, replay ahead of a port (R4)

  task automatic backpressure_phase(string name, int cycles, int keys[$], bit tx_only_misses = 1'b0);
    longint rx_before;
    longint start_cycle;
    real rate;
    note($sformatf("phase: %s", name));
    rx_before = answered[1];
    start_cycle = cycle;
    for (int i = 0; i < cycles / 2; i++) begin
      send(1'b0, hit_from(keys, 0, 32));
      send(1'b1, hit_from(keys, 32, 32));
    end
    wait_cycles(cycles);
    rate = real'(answered[1] - rx_before) / real'(cycle - start_cycle);
    note($sformatf("%s: RX answered %0.3f per cycle", name, rate));
  endtask

  task automatic test_backpressure();
    localparam int LIST_KEY = 24'h94000 + 12;
    int keys[$];
    longint rx_before;
    longint tx_before;
    longint start_cycle;
    real rate;
    logic [8:0] slot;
    longint list_before;
    longint others_before;
    longint others;
    start(0, 63);
    for (int k = 0; k < 8; k++) begin
      make_key(24'h93000 + 16 * k + 11, 16);
      warm(24'h93000 + 16 * k + 11, k);
      for (int copy = 0; copy < 3; copy++) keys.push_back(24'h93000 + 16 * k + 11);
    end
    for (int k = 0; k < 4; k++) begin
      make_key(24'h90000 + 16 * k + 8, 256);
      keys.push_back(24'h90000 + 16 * k + 8);
    end
    for (int k = 0; k < 2; k++) begin
      make_key(24'h91000 + 16 * k + 9, 32);
      for (int r = 0; r < 32; r += 3) set_page(24'h91000 + 16 * k + 9, r, 1'b0, 1'b1);
      for (int r = 1; r < 32; r += 3) set_page(24'h91000 + 16 * k + 9, r, 1'b1, 1'b0);
      keys.push_back(24'h91000 + 16 * k + 9);
    end
    auto_resolve = 1'b1;
    auto_abort_pct = 40;
    request_idle_pct[0] = 10;
    request_idle_pct[1] = 10;

    txrsp_ready_pct = 60;
    rxrsp_ready_pct = 60;
    evt_ready_pct = 60;
    axi_arready_pct = 60;
    axi_rvalid_pct = 60;
    backpressure_phase("every ready at 60%", 1200, keys);
    txrsp_ready_pct = 100;
    rxrsp_ready_pct = 100;
    evt_ready_pct = 100;
    axi_arready_pct = 100;
    axi_rvalid_pct = 100;

    txrsp_ready_pct = 0;
    backpressure_phase("txrsp_ready low", 800, keys);
    txrsp_ready_pct = 100;
    rxrsp_ready_pct = 0;
    backpressure_phase("rxrsp_ready low", 800, keys);
    rxrsp_ready_pct = 100;
    evt_ready_pct = 0;
    backpressure_phase("evt_ready low", 800, keys);
    evt_ready_pct = 100;
    axi_arready_pct = 0;
    backpressure_phase("axi_arready low", 800, keys);
    axi_arready_pct = 100;
    axi_rvalid_pct = 0;
    backpressure_phase("AXI read data held", 800, keys);
    axi_rvalid_pct = 100;
    txrsp_ready_pct = 20;
    rxrsp_ready_pct = 20;
    evt_ready_pct = 20;
    axi_arready_pct = 30;
    axi_rvalid_pct = 30;
    backpressure_phase("every ready at 20-30%", 1200, keys);
    txrsp_ready_pct = 100;
    rxrsp_ready_pct = 100;
    evt_ready_pct = 100;
    axi_arready_pct = 100;
    axi_rvalid_pct = 100;
    wait_answered();
    request_idle_pct[0] = 0;
    request_idle_pct[1] = 0;

    note("TX responses held while RX flows (R4)");
    keys.delete();
    for (int k = 0; k < 4; k++) begin
      make_key(24'h92000 + 16 * k + 10, 16);
      keys.push_back(24'h92000 + 16 * k + 10);
      warm(keys[k], 63);
    end
    txrsp_ready_pct = 0;
    for (int i = 0; i < 100; i++) send(1'b0, hit_from(keys, 0, 32));
    for (int i = 0; i < 1500; i++) send(1'b1, random_request(32 + $urandom_range(31), keys[$urandom_range(3)]));
    wait_cycles(100);
    @(negedge clk);
    rx_before = answered[1];
    tx_before = answered[0];
    start_cycle = cycle;
    wait_cycles(800);
    @(negedge clk);
    rate = real'(answered[1] - rx_before) / real'(cycle - start_cycle);
    $display("FIGURE one_port_stalled_rx_per_cycle %0.3f", rate);
    if (answered[0] != tx_before) fail("TX responses transferred while txrsp_ready was low");
    if (rate < 0.5) fail($sformatf("RX answered only %0.3f per cycle while TX was stalled", rate));
    txrsp_ready_pct = 100;
    wait_answered();
    auto_resolve = 1'b0;
    wait_cycles(100);
    while (auto_events.size() > 0 || command_busy) @(posedge clk);
    wait_answered();

    note("a replayed list takes each freed TX credit ahead of the port's own requests");
    make_key(LIST_KEY, 8);
    set_page(LIST_KEY, 7, 1'b0, 1'b1);
    warm(LIST_KEY, 40, 7);
    send(1'b0, make_request(40, LIST_KEY, 7));
    wait_event(40, slot, CAUSE_PAGE_INVALID);
    for (int i = 0; i < 16; i++) send(1'b0, make_request(40, LIST_KEY, i % 7, 8 * i, 8));
    wait_answered(5000, 17);
    wait_cycles(20);
    txrsp_ready_pct = 25;
    for (int i = 0; i < 600; i++) send(1'b0, hit_from(keys, 0, 32));
    wait_cycles(100);
    // Replays rank above the ports, so only responses already queued or in the pipeline can pass the list
    list_before = queue_answered[40];
    fork
      resolve(40, slot, ACTION_ABORT);
      begin
        while (queue_answered[40] == list_before) @(posedge clk);
        others_before = answered[0] - queue_answered[40];
        start_cycle = cycle;
        while (queue_answered[40] < list_before + 17 && cycle - start_cycle < 20000) @(posedge clk);
        others = answered[0] - queue_answered[40] - others_before;
      end
    join
    note($sformatf("the list of 16 was answered in %0d cycles beside %0d other responses, %0d requests to send",
                   cycle - start_cycle, others, send_q[0].size()));
    if (queue_answered[40] < list_before + 17) fail("a replayed list of 16 was not answered within 20000 cycles");
    if (others > 24)
      fail($sformatf("%0d TX responses of other queues left while a replayed list of 16 was answered", others));
    txrsp_ready_pct = 100;
    wait_answered();
  endtask

  // resets: each reset alone, mid-traffic, after odd and even command counts (R10)

  // Check what must hold right after a core reset
  task automatic check_after_core_reset(logic [31:0] arguments[3], logic [3:0] opcode);
    logic [31:0] value;
    bit sweep_seen;
    longint began;
    began = cycle;
    sweep_seen = 1'b0;
    while (!sweep_seen && cycle - core_release_cycle < 460) begin
      apb_read(REG_STATUS, value);
      if (value[STATUS_SWEEP]) begin
        sweep_seen = 1'b1;
        if (value[STATUS_ENABLED]) fail("STATUS.ENABLED is 1 during the sweep after a core reset");
      end
    end
    if (!sweep_seen && began - core_release_cycle < 200) fail("STATUS.SWEEP never read 1 during the sweep after a core reset");
    for (int i = 0; i < 3; i++) begin
      apb_read(REG_ARG0 + 12'(4 * i), value);
      if (value != arguments[i]) fail($sformatf("ARG%0d reads %h after a core reset, written %h", i, value, arguments[i]));
    end
    apb_read(REG_CMD, value);
    if (value[3:0] != opcode) fail($sformatf("CMD reads %h after a core reset, last opcode %h", value, opcode));
  endtask

  // Abort every fault until nothing is outstanding
  task automatic abort_everything(int timeout_cycles = 20000);
    event_log_t entry;
    longint started;
    started = cycle;
    while (outstanding > 0 || ports_busy()) begin
      if (event_log.size() > 0) begin
        entry = event_log.pop_front();
        resolve_tagged(entry.queue, entry.slot, entry.tag, ACTION_ABORT);
      end else begin
        @(posedge clk);
      end
      if (cycle - started > timeout_cycles) begin
        fail($sformatf("%0d requests still outstanding while aborting faults", outstanding));
        dump_request = 1'b1;
        break;
      end
    end
  endtask

  // The presented requests must wait for the sweep and ENABLE, then meet the cleared configuration
  task automatic reopen_after_core_reset(int keys[$], int first_queue, int last_queue);
    longint open_cycle;
    logic [31:0] arguments[3];
    for (int i = 0; i < 3; i++) arguments[i] = arg_shadow[i];
    check_after_core_reset(arguments, last_opcode);
    command(OP_ENABLE, 1);
    while (!txreq_ready) begin
      @(posedge clk);
      if (cycle - core_release_cycle > 5000) begin
        fail("ports stayed closed after the sweep and ENABLE");
        break;
      end
    end
    open_cycle = cycle;
    if (open_cycle - core_release_cycle < 512)
      fail($sformatf("ports opened %0d cycles after rst_n rose, before the sweep ended", open_cycle - core_release_cycle));
    note($sformatf("ports opened %0d cycles after the release", open_cycle - core_release_cycle));
    wait_status(STATUS_SWEEP, 1'b0);
    abort_everything();
    check_counters();
    set_key_base(KEY_BASE);
    send_expect(1'b0, make_request(1, keys[0], 0), STATUS_DOMAIN);
    wait_answered();
    for (int q = first_queue; q <= last_queue; q++) set_domain(q, MAIN_DOMAIN);
  endtask

  task automatic reset_traffic(int keys[$], int count);
    for (int i = 0; i < count; i++) begin
      send(1'b0, hit_from(keys, 0, 16));
      send(1'b1, hit_from(keys, 16, 16));
    end
  endtask

  // Leave one presented request on each port for the first cycle after the release
  function automatic void keep_presented_requests(int keys[$]);
    send_q[0].delete();
    send_q[1].delete();
    send(1'b0, make_request(1, keys[0], 1));
    send(1'b1, make_request(2, keys[1], 2));
  endfunction

  // Release a core reset with ENABLE sent at once, then count the edges until axi_rready and the ports open
  task automatic timed_core_reset(int first_queue, int last_queue, output longint open_cycles, output int late_edges);
    wait_answered();
    core_reset(10);
    command(OP_ENABLE, 1);
    while (first_open_cycle < 0) begin
      @(posedge clk);
      if (cycle - core_release_cycle > 5000) begin
        fail("ports stayed closed after the sweep and ENABLE");
        break;
      end
    end
    @(negedge clk);
    open_cycles = first_open_cycle - core_release_cycle;
    late_edges = rready_late_edges;
    set_key_base(KEY_BASE);
    for (int q = first_queue; q <= last_queue; q++) set_domain(q, MAIN_DOMAIN);
  endtask

  // Release presetn and look at apb_pready just after the next pclk edge
  task automatic check_apb_release(logic expected);
    logic [31:0] value;
    apb_reset(3);
    @(posedge pclk);
    #1;
    if (apb_pready !== expected)
      fail($sformatf("apb_pready is %b one pclk edge after presetn rose, with test_mode %0d", apb_pready, test_mode));
    last_opcode = OP_NOP;
    apb_read(REG_ID, value);
    if (value != ID_VALUE) fail($sformatf("ID reads %h after presetn, with test_mode %0d", value, test_mode));
  endtask

  task automatic test_resets();
    int keys[$];
    longint answered_before;
    logic [31:0] value;
    logic [31:0] dropped_value;
    longint enable_done_cycle;
    start(0, 31);
    for (int k = 0; k < 4; k++) begin
      make_key(24'hA0000 + 16 * k + 3, 32);
      keys.push_back(24'hA0000 + 16 * k + 3);
    end
    set_axi_attributes(4'b1010, 3'b101);
    foreach (keys[k]) warm(keys[k], k, 16);

    note("core reset alone in mid-traffic after an odd number of commands");
    if (commands_sent % 2 == 0) resolve(200, 0, ACTION_RETRY);
    reset_traffic(keys, 300);
    wait_cycles(120);
    keep_presented_requests(keys);
    core_reset(20);
    note("rst_n released with a request presented on each port");
    reopen_after_core_reset(keys, 0, 31);
    reset_traffic(keys, 200);
    wait_answered();

    note("core reset alone after an even number of commands, walks in flight");
    axi_latency_min = 30;
    axi_latency_max = 90;
    command(OP_INV_XLATE, keys[2]);
    if (commands_sent % 2 == 1) resolve(201, 0, ACTION_RETRY);
    reset_traffic(keys, 200);
    wait_cycles(60);
    keep_presented_requests(keys);
    core_reset(7);
    axi_latency_min = 4;
    axi_latency_max = 40;
    reopen_after_core_reset(keys, 0, 31);
    reset_traffic(keys, 200);
    wait_answered();

    note("core reset while a command is in flight: finished or dropped, never repeated");
    fork
      resolve(203, 0, ACTION_RETRY);
      begin
        while (!command_written) @(posedge pclk);
        #15;
        keep_presented_requests(keys);
        core_reset(10);
      end
    join
    wait_cycles(600);
    apb_read(REG_DROPPED, dropped_value);
    if (dropped_value > 1) fail($sformatf("DROPPED reads %0d after one command across a core reset", dropped_value));
    expected_dropped = int'(dropped_value);
    reopen_after_core_reset(keys, 0, 31);
    reset_traffic(keys, 100);
    wait_answered();

    note("APB reset alone in mid-traffic after an odd number of commands");
    if (commands_sent % 2 == 0) resolve(204, 0, ACTION_RETRY);
    check_counters();
    for (int round = 0; round < 2; round++) begin
      reset_traffic(keys, 600);
      wait_cycles(50);
      answered_before = responses_total;
      apb_reset(6);
      if (responses_total == answered_before) fail("the core stopped answering during the APB reset");
      apb_allow_wait = 1'b1;
      apb_read(REG_ID, value);
      apb_allow_wait = 1'b0;
      if (value != ID_VALUE) fail($sformatf("ID reads %h in the first access after presetn", value));
      for (int i = 0; i < 4; i++) begin
        apb_read(REG_ARG0 + 12'(4 * i), value);
        if (value != 32'd0) fail($sformatf("register %h reads %h after presetn", REG_ARG0 + 12'(4 * i), value));
      end
      last_opcode = OP_NOP;
      check_counters();
      wait_answered();
      if (round == 0) begin
        note("APB reset alone after an even number of commands");
        resolve(205, 0, ACTION_RETRY);
        resolve(206, 0, ACTION_RETRY);
        check_counters();
      end
    end

    note("APB reset right after a command write: taken at most once");
    reset_traffic(keys, 200);
    write_argument(0, 32'd207);
    write_argument(1, 32'd0);
    write_argument(2, 32'd0);
    apb_write(REG_CMD, {28'd0, OP_RESOLVE});
    commands_sent++;
    apb_reset(4);
    apb_allow_wait = 1'b1;
    apb_read(REG_STATUS, value);
    apb_allow_wait = 1'b0;
    wait_cycles(600);
    apb_read(REG_STATUS, value);
    if (value[STATUS_CMD_BUSY]) fail("CMD_BUSY is 1 long after an APB reset");
    apb_read(REG_DROPPED, dropped_value);
    if (int'(dropped_value) != expected_dropped && int'(dropped_value) != expected_dropped + 1)
      fail($sformatf("DROPPED reads %0d after one command across an APB reset, expected %0d or %0d", dropped_value,
                     expected_dropped, expected_dropped + 1));
    expected_dropped = int'(dropped_value);
    last_opcode = OP_NOP;
    wait_answered();
    resolve(208, 0, ACTION_RETRY);
    check_counters();

    note("ENABLE written while rst_n is low waits for the release, then opens the ports after the sweep");
    wait_answered();
    keep_presented_requests(keys);
    fork
      core_reset(300);
      begin
        while (rst_n) @(posedge pclk);
        command(OP_ENABLE, 1);
        enable_done_cycle = cycle;
      end
    join
    if (command_written_cycle >= core_release_cycle) fail("test setup: ENABLE was not written while rst_n was low");
    if (enable_done_cycle <= core_release_cycle) fail("CMD_BUSY fell for an ENABLE written while rst_n was low");
    note($sformatf("ENABLE written %0d cycles before the release, CMD_BUSY low %0d cycles after it",
                   core_release_cycle - command_written_cycle, enable_done_cycle - core_release_cycle));
    wait_ports_open();
    if (first_open_cycle >= 0 && first_open_cycle - core_release_cycle < 512)
      fail($sformatf("ports opened %0d cycles after rst_n rose, before the sweep ended", first_open_cycle - core_release_cycle));
    wait_status(STATUS_ENABLED, 1'b1);
    abort_everything();
    set_key_base(KEY_BASE);
    for (int q = 0; q < 32; q++) set_domain(q, MAIN_DOMAIN);
    reset_traffic(keys, 100);
    wait_answered();
    check_counters();

    note("both resets together");
    keep_presented_requests(keys);
    fork
      core_reset(30);
      apb_reset(3);
    join
    last_opcode = OP_NOP;
    for (int i = 0; i < 3; i++) arg_shadow[i] = 32'd0;
    reopen_after_core_reset(keys, 0, 31);
    reset_traffic(keys, 200);
    wait_answered();
    resolve(209, 0, ACTION_RETRY);
    check_counters();
  endtask

  // invalidate: revoked keys, stale walks, remapped pages (R6, X1, X2)

  task automatic wait_for_read(longint unsigned line, int reads_before, int timeout_cycles = 5000);
    longint started;
    started = cycle;
    while (axi_reads_of(line) == reads_before) begin
      @(posedge clk);
      if (cycle - started > timeout_cycles) begin
        fail($sformatf("no AXI read of line %h", line << 5));
        break;
      end
    end
  endtask

  task automatic expect_inv_busy(logic value);
    logic [31:0] status;
    apb_read(REG_STATUS, status);
    if (status[STATUS_INV_BUSY] != value)
      fail($sformatf("STATUS.INV_BUSY is %0d while a beat from before the invalidation is %s", status[STATUS_INV_BUSY],
                     value ? "held" : "returned"));
  endtask

  // Remap two pages of one line while a walk of that line is in flight
  task automatic stale_walk_case(int index, int relative, logic [3:0] opcode, int queue);
    longint unsigned line;
    line = line_of_page(index, relative);
    axi_hold[line] = 1'b1;
    send(1'b0, make_request(queue, index, relative));
    wait_for_read(line, axi_reads_of(line));
    begin_memory_change();
    remap_page(index, relative);
    remap_page(index, relative ^ 1);
    command(opcode, index);
    expect_inv_busy(1'b1);
    axi_release(line);
    wait_invalidation_done();
    end_memory_change();
    wait_answered();
    send(1'b1, make_request(queue + 1, index, relative, 16, 16));
    send(1'b0, make_request(queue + 2, index, relative ^ 1));
    wait_answered();
  endtask

  task automatic test_invalidate();
    localparam int HIT_KEY = 24'hB0005;
    localparam int REVOKE_KEY = 24'hB0101;
    localparam int RACE_KEY = 24'hB0202;
    localparam int STALE_KEY = 24'hB0303;
    localparam int XLATE_KEY = 24'hB0404;
    logic [8:0] slot;
    longint unsigned line;
    longint unsigned key_line;
    int key_reads;
    start(0, 31);
    make_key(HIT_KEY, 16);
    make_key(REVOKE_KEY, 16);
    make_key(RACE_KEY, 16);
    make_key(STALE_KEY, 16);
    make_key(XLATE_KEY, 16);
    warm(HIT_KEY, 20);

    note("revoked key after INV_KEY, then FLUSH_LINES, with a request between (X1)");
    warm(REVOKE_KEY, 1);
    set_key_valid(REVOKE_KEY, 1'b0);
    invalidate(OP_INV_KEY, REVOKE_KEY);
    send(1'b0, make_request(1, REVOKE_KEY, 3));
    wait_event(1, slot, CAUSE_KEY_INVALID);
    resolve(1, slot, ACTION_ABORT);
    wait_answered();
    command(OP_FLUSH_LINES);
    send(1'b1, make_request(2, REVOKE_KEY, 4));
    wait_event(2, slot, CAUSE_KEY_INVALID);
    resolve(2, slot, ACTION_ABORT);
    wait_answered();

    note("revoked key after FLUSH_LINES, a request, then INV_KEY (X1)");
    set_key_valid(REVOKE_KEY, 1'b1);
    warm(REVOKE_KEY, 1);
    begin_memory_change();
    set_key_valid(REVOKE_KEY, 1'b0);
    command(OP_FLUSH_LINES);
    send(1'b0, make_request(3, REVOKE_KEY, 5));
    wait_cycles(100);
    abort_everything();
    invalidate(OP_INV_KEY, REVOKE_KEY);
    end_memory_change();
    send(1'b1, make_request(4, REVOKE_KEY, 6));
    send(1'b0, make_request(5, REVOKE_KEY, 7));
    wait_event(4, slot, CAUSE_KEY_INVALID);
    resolve(4, slot, ACTION_ABORT);
    wait_event(5, slot, CAUSE_KEY_INVALID);
    resolve(5, slot, ACTION_ABORT);
    wait_answered();

    note("table entry changed between a walk's address and data, INV_XLATE between (R6)");
    send(1'b0, make_request(6, RACE_KEY, 0));
    wait_answered();
    stale_walk_case(RACE_KEY, 9, OP_INV_XLATE, 6);
    note("the same with INV_KEY (R6)");
    stale_walk_case(RACE_KEY, 13, OP_INV_KEY, 9);
    note("the same on a cold key with INV_KEY (R6)");
    stale_walk_case(XLATE_KEY, 6, OP_INV_KEY, 12);

    note("key revoked while its table read is outstanding, table memory reused (X2)");
    line = line_of_page(STALE_KEY, 2);
    axi_hold[line] = 1'b1;
    send(1'b0, make_request(16, STALE_KEY, 2));
    wait_for_read(line, 0);
    set_key_valid(STALE_KEY, 1'b0);
    command(OP_INV_KEY, STALE_KEY);
    expect_inv_busy(1'b1);
    axi_release(line);
    for (int r = 0; r < 4; r++)
      host.write_page_entry(host.key_table[STALE_KEY], r, page_entry(1'b1, 1'b1, 8'hEE, 40'hBAD00 + 40'(r)));
    wait_invalidation_done();
    axi_forbid_low.push_back(table_line_of(host.key_table[STALE_KEY], 0));
    axi_forbid_high.push_back(table_line_of(host.key_table[STALE_KEY], 16));
    wait_event(16, slot, CAUSE_KEY_INVALID);
    resolve(16, slot, ACTION_ABORT);
    send(1'b1, make_request(17, STALE_KEY, 1));
    wait_event(17, slot, CAUSE_KEY_INVALID);
    resolve(17, slot, ACTION_ABORT);
    wait_answered();
    axi_forbid_low.delete();
    axi_forbid_high.delete();

    note("INV_XLATE removes the translations and keeps the key");
    warm(XLATE_KEY, 18);
    begin_memory_change();
    remap_page(XLATE_KEY, 4);
    remap_page(XLATE_KEY, 11);
    invalidate(OP_INV_XLATE, XLATE_KEY);
    end_memory_change();
    key_line = key_line_of(24'(XLATE_KEY), KEY_BASE);
    key_reads = axi_reads_of(key_line);
    send(1'b0, make_request(18, XLATE_KEY, 4));
    send(1'b1, make_request(19, XLATE_KEY, 11));
    send(1'b1, make_request(19, XLATE_KEY, 12));
    wait_answered();
    if (axi_reads_of(key_line) != key_reads) fail("INV_XLATE made the next request read its key again");

    note("INV_KEY, INV_XLATE and FLUSH_LINES under load");
    for (int i = 0; i < 600; i++) send(1'(i), hit_from('{HIT_KEY, XLATE_KEY}, 20, 8));
    wait_cycles(50);
    command(OP_INV_KEY, HIT_KEY);
    command(OP_FLUSH_LINES);
    invalidate(OP_INV_XLATE, XLATE_KEY);
    wait_answered();
    check_counters();
  endtask

  // idle: one beat, one hit, one miss, one fault, then idle (R11)

  task automatic feedthrough_single_beat();
    ft_probe_driven = 1'b0;
    ft_probe_edge = -1;
    ft_latency = -1;
    ft_probe_data = random_wide();
    ft_probe_request = 1'b1;
    wait_cycles(3);
    ft_probe_request = 1'b0;
    wait_cycles(30);
  endtask

  task automatic test_idle();
    localparam int IDLE_KEY = 24'hE0001;
    localparam int COLD_KEY = 24'hE0102;
    localparam int BAD_KEY = 24'hE0203;
    longint beats_before;
    longint responses_before;
    longint events_before;
    longint valid_cycles_before;
    longint reads_before;
    longint functional_open;
    longint test_open;
    int functional_late;
    int test_late;
    logic [8:0] slot;
    start(0, 7);
    make_key(IDLE_KEY, 8);
    make_key(COLD_KEY, 4);
    make_key(BAD_KEY, 4, 4'hF, 1'b1, MAIN_DOMAIN, 1'b0);
    warm(IDLE_KEY, 0);
    ft_traffic = 1'b0;
    wait_cycles(10);

    note("one feedthrough beat, then idle (R11)");
    beats_before = ft_out_beats;
    feedthrough_single_beat();
    if (ft_out_beats - beats_before != 1) fail($sformatf("one feedthrough beat came out %0d times", ft_out_beats - beats_before));
    if (ft_latency != 2) fail($sformatf("feedthrough latency %0d", ft_latency));
    ft_traffic = 1'b1;
    ft_valid_pct = 100;
    wait_cycles(5);
    ft_traffic = 1'b0;
    wait_cycles(5);
    beats_before = ft_out_beats;
    feedthrough_single_beat();
    if (ft_out_beats - beats_before != 1) fail("a beat after a burst came out more than once");

    note("one hit on each port, then idle (R11)");
    for (int port = 0; port < 2; port++) begin
      responses_before = responses_total;
      send(1'(port), make_request(1, IDLE_KEY, 3));
      wait_cycles(100);
      if (responses_total - responses_before != 1)
        fail($sformatf("one hit gave %0d responses", responses_total - responses_before));
    end

    note("one hit with its response held for 20 cycles");
    rxrsp_ready_pct = 0;
    responses_before = responses_total;
    send(1'b1, make_request(2, IDLE_KEY, 4));
    wait_cycles(20);
    rxrsp_ready_pct = 100;
    wait_cycles(40);
    if (responses_total - responses_before != 1) fail("a held hit response transferred more than once");

    note("one miss, then idle");
    reads_before = axi_total_reads;
    responses_before = responses_total;
    send(1'b0, make_request(3, COLD_KEY, 1));
    wait_cycles(400);
    if (responses_total - responses_before != 1) fail("one miss gave more or less than one response");
    if (axi_total_reads - reads_before != 2)
      fail($sformatf("one cold miss made %0d AXI reads, expected the key and the table line", axi_total_reads - reads_before));

    note("one fault, then idle");
    events_before = events_total;
    valid_cycles_before = evt_valid_cycles;
    send(1'b1, make_request(4, BAD_KEY, 0));
    wait_cycles(400);
    if (events_total - events_before != 1 || evt_valid_cycles - valid_cycles_before != 1)
      fail($sformatf("one fault gave %0d events over %0d valid cycles", events_total - events_before,
                     evt_valid_cycles - valid_cycles_before));
    wait_event(4, slot, CAUSE_KEY_INVALID);
    resolve(4, slot, ACTION_ABORT);
    wait_answered();

    note("one fault with evt_ready low for 30 cycles");
    evt_ready_pct = 0;
    events_before = events_total;
    send(1'b0, make_request(5, BAD_KEY, 1));
    wait_cycles(200);
    evt_ready_pct = 100;
    wait_cycles(100);
    if (events_total - events_before != 1) fail("a held event transferred more than once");
    wait_event(5, slot, CAUSE_KEY_INVALID);
    resolve(5, slot, ACTION_ABORT);
    wait_answered();

    note("long idle: nothing moves");
    responses_before = responses_total;
    reads_before = axi_total_reads;
    events_before = events_total;
    beats_before = ft_out_beats;
    wait_cycles(3000);
    if (responses_total != responses_before || axi_total_reads != reads_before || events_total != events_before ||
        ft_out_beats != beats_before)
      fail("an output moved while every input was idle");
    check_counters();

    note("core reset in functional mode, ENABLE sent at once");
    timed_core_reset(0, 7, functional_open, functional_late);
    note($sformatf("axi_rready low on %0d edges after the release, ports open %0d cycles after it", functional_late,
                   functional_open));
    if (functional_late != 2)
      fail($sformatf("axi_rready was low on %0d edges after rst_n rose, expected 2", functional_late));
    warm(IDLE_KEY, 0);

    note("test mode: the core keeps running, then a core reset passes straight through");
    @(negedge clk);
    test_mode = 1'b1;
    warm(IDLE_KEY, 1);
    timed_core_reset(0, 7, test_open, test_late);
    note($sformatf("axi_rready low on %0d edges after the release, ports open %0d cycles after it", test_late,
                   test_open));
    if (test_late != 0) fail($sformatf("with test_mode 1, axi_rready was low on %0d edges after rst_n rose", test_late));
    if (test_open != functional_open - 2)
      fail($sformatf("with test_mode 1 the ports opened %0d cycles after rst_n rose, expected %0d", test_open,
                     functional_open - 2));
    warm(IDLE_KEY, 2);

    note("test mode: an APB reset passes straight through, then back to functional mode");
    check_apb_release(1'b1);
    @(negedge clk);
    test_mode = 1'b0;
    check_apb_release(1'b0);
    warm(IDLE_KEY, 3);
    check_counters();
  endtask

  // generation: one key set thrashed through a generation wrap with saturated hits (M3, X6)

  task automatic test_generation();
    localparam int WRAP_KEY = 24'h0C4055;
    localparam int FILL_REQUESTS = 4000;
    logic [127:0] word;
    int thrash[3];
    int hit_keys[$];
    int key_reads;
    int next_invalidation;
    int invalidations;
    bit round_idle;
    longint started;
    longint last_rx;
    longint last_rx_cycle;
    longint gap;
    longint max_gap;
    start(0, 63);
    thrash[0] = 24'h0C1033;
    thrash[1] = 24'h0C2033;
    thrash[2] = 24'h0C3033;
    foreach (thrash[k]) make_key(thrash[k], 8);
    for (int k = 0; k < 4; k++) begin
      make_key(24'hC0004 + 16 * k, 16);
      hit_keys.push_back(24'hC0004 + 16 * k);
      warm(hit_keys[k], 32 + k);
    end
    axi_latency_min = 2;
    axi_latency_max = 12;

    note("three keys of one key set thrashed, INV_KEY now and then, RX saturated with hits");
    started = cycle;
    last_rx = answered[1];
    last_rx_cycle = cycle;
    max_gap = 0;
    key_reads = 0;
    next_invalidation = 120;
    invalidations = 0;
    while (key_reads < 640) begin
      @(negedge clk);
      if (send_q[1].size() < 64) for (int i = 0; i < 128; i++) send(1'b1, hit_from(hit_keys, 32, 16));
      round_idle = (send_q[0].size() == 0);
      for (int q = 0; q < 12; q++) if (queue_list[q].size() != 0) round_idle = 1'b0;
      if (round_idle) begin
        for (int q = 0; q < 12; q++) begin
          send(1'b0, make_request(q, thrash[q % 3], $urandom_range(7), $urandom_range(4095), 1));
          send(1'b0, hit_from(hit_keys, 48, 16));
        end
      end
      if (answered[1] != last_rx) begin
        gap = cycle - last_rx_cycle;
        if (gap > max_gap) max_gap = gap;
        last_rx = answered[1];
        last_rx_cycle = cycle;
      end
      key_reads = 0;
      foreach (thrash[k]) key_reads += axi_reads_of(key_line_of(24'(thrash[k]), KEY_BASE));
      if (key_reads >= next_invalidation && !command_busy) begin
        fork
          command(OP_INV_KEY, thrash[invalidations % 3]);
        join_none
        invalidations++;
        next_invalidation += 120;
      end
      if (cycle - started > 150000) begin
        fail($sformatf("thrash made only %0d key reads", key_reads));
        break;
      end
    end
    note($sformatf("%0d key reads of one key set and %0d INV_KEY in %0d cycles", key_reads, invalidations,
                   cycle - started));
    $display("FIGURE generation_max_rx_gap_cycles %0d", max_gap);
    if (max_gap > 64) fail($sformatf("RX hits stopped for %0d cycles while a key set was thrashed", max_gap));
    wait_answered();
    while (command_busy) @(posedge clk);

    note("one key slot driven through its generation range by INV_KEY and refills, each page remapped after use (X6)");
    make_key(WRAP_KEY, 136);
    make_key(WRAP_KEY + 24'h1000, 4);
    send(1'b0, make_request(13, WRAP_KEY + 24'h1000, 0));
    wait_answered();
    for (int j = 0; j < 260; j++) begin
      send(1'(j), make_request(14, WRAP_KEY, j % 128, j % 64, 16));
      send(1'(j + 1), make_request(13, WRAP_KEY + 24'h1000, j % 4));
      wait_answered();

      // Use pages 128 to 135 once in the first round and remap them, then again after 256 key refills.
      // Only the key refills move the slot's generation here, so this reaches the first generation again.
      if (j == 0 || j == 256) begin
        for (int r = 128; r < 136; r++) send(1'(r), make_request(12, WRAP_KEY, r));
        wait_answered();
        if (j == 0) for (int r = 128; r < 136; r++) remap_page(WRAP_KEY, r);
      end
      remap_page(WRAP_KEY, j % 128);
      command(OP_INV_KEY, WRAP_KEY);
      wait_invalidation_done();
      if (j % 64 == 63) note($sformatf("%0d INV_KEY and refills of one slot", j + 1));
    end

    note("three keys take turns in one key slot while a fourth holds the other way, each turn on the next of 128 pages");
    for (int k = 0; k < 3; k++) make_key(24'h0D1066 + k * 24'h1000, 256);
    make_key(24'h0D4066, 4);
    key_reads = 0;
    for (int i = 0; i < 300; i++) begin
      send(1'b0, make_request(15, 24'h0D4066, i % 4));
      send(1'b0, make_request(16, 24'h0D1066 + (i % 3) * 24'h1000, i % 128, 0, 8));
      wait_answered();
    end
    for (int k = 0; k < 3; k++) key_reads += axi_reads_of(key_line_of(24'h0D1066 + k * 24'h1000, KEY_BASE));
    note($sformatf("%0d key reads for 300 turns", key_reads));

    note("eight keys of one key set refilled faster than the sweep passes, so both ways wait for it");
    for (int k = 0; k < 8; k++) make_key(24'h0E005A + k * 24'h1000, 4);
    axi_latency_min = 1;
    axi_latency_max = 1;

    // Give most requests a wrong variant. Each of their walks then ends at its key result, so refills come fast.
    for (int i = 0; i < FILL_REQUESTS; i++) begin
      word = make_request(i % 48, 24'h0E005A + (i % 8) * 24'h1000, i % 4, 0, 8);
      if (i % 8 != 7) word[17:10] = ~word[17:10];
      send(1'(i), word);
    end
    wait_answered(200000);
    key_reads = 0;
    for (int k = 0; k < 8; k++) key_reads += axi_reads_of(key_line_of(24'h0E005A + k * 24'h1000, KEY_BASE));
    note($sformatf("%0d key reads for %0d requests on one key set", key_reads, FILL_REQUESTS));
    axi_latency_min = 4;
    axi_latency_max = 40;
    for (int k = 0; k < 8; k++)
      for (int r = 0; r < 4; r++) send(1'(k + r), make_request(48 + k, 24'h0E005A + k * 24'h1000, r));
    wait_answered();

    note("every key of the set still gets its own pages");
    for (int q = 0; q < 12; q++)
      for (int r = 0; r < 8; r++) send(1'(q), make_request(q, thrash[q % 3], r));
    wait_answered();
    check_counters();
  endtask

  // capacity: 256 faulted queues, then a full park store (X5)

  task automatic test_capacity();
    localparam int FAULT_KEY = 24'hD0001;
    localparam int HIT_KEY = 24'hD0102;
    logic [31:0] status;
    event_log_t entry;
    longint last_change;
    longint seen;
    start(256, 259);
    make_key(FAULT_KEY, 4, 4'hF, 1'b1, MAIN_DOMAIN, 1'b0);
    make_key(HIT_KEY, 8);
    warm(HIT_KEY, 256);

    note("256 queues with one faulting request each");
    for (int q = 0; q < 256; q++) send(1'(q), make_request(q, FAULT_KEY, q % 4));
    last_change = cycle;
    while (event_log.size() < 256) begin
      @(posedge clk);
      if (cycle - last_change > 20000) begin
        fail($sformatf("only %0d of 256 faults were reported", event_log.size()));
        break;
      end
    end
    note("hits on other queues still flow");
    for (int i = 0; i < 64; i++) send(1'(i), make_request(256 + i % 4, HIT_KEY, i % 8));
    wait_answered(20000, 256);
    read_status(status);
    if (status[STATUS_PARK_FULL]) fail("PARK_FULL is 1 with 256 requests parked");

    note("fill the park store with a second request on each faulted queue");
    for (int q = 0; q < 256; q++) send(1'(q), make_request(q, FAULT_KEY, (q + 1) % 4, 0, 0));
    for (int i = 0; i < 8; i++) send(1'(i), make_request(i, FAULT_KEY, 2));
    send(1'b0, make_request(257, HIT_KEY, 1));
    send(1'b1, make_request(258, HIT_KEY, 2));
    seen = accepted[0] + accepted[1];
    last_change = cycle;
    while (cycle - last_change < 400) begin
      @(posedge clk);
      if (accepted[0] + accepted[1] != seen) begin
        seen = accepted[0] + accepted[1];
        last_change = cycle;
      end
    end
    note($sformatf("%0d requests outstanding when the ports stopped", outstanding));
    if (outstanding < 512) fail($sformatf("ports closed with only %0d requests parked", outstanding));
    if (outstanding > 516) fail($sformatf("%0d requests accepted beyond a 512-slot park store", outstanding));
    read_status(status);
    if (!status[STATUS_PARK_FULL]) fail("PARK_FULL is 0 with the store full");
    for (int i = 0; i < 100; i++) begin
      @(posedge clk);
      if (txreq_ready || rxreq_ready) begin
        fail("a request port shows ready with the park store full");
        break;
      end
    end

    note("drain: the driver maps the key and retries every head (the faulted queues have domain 0)");
    set_key_valid(FAULT_KEY, 1'b1);
    while (event_log.size() > 0) begin
      entry = event_log.pop_front();
      resolve_tagged(entry.queue, entry.slot, entry.tag, ACTION_RETRY);
    end
    wait_answered(60000);
    read_status(status);
    if (status[STATUS_PARK_FULL]) fail("PARK_FULL stays 1 after the store drained");
    check_counters();
  endtask

  // walk_slot: another queue walks in the slot of a faulting key result before CMT releases it

  task automatic test_walk_slot();
    localparam int FAULT_KEY = 24'h0F1011;
    localparam int WALK_KEY = 24'h0F2012;
    localparam int HIT_KEY = 24'h0F3013;
    localparam int WINDOW_KEY = 24'h0F8000;
    localparam int FAULT_QUEUE = 1;
    localparam int WALK_QUEUE = 2;
    localparam int HIT_QUEUE = 3;
    localparam int SPARE_QUEUE = 7;
    localparam int PASSES = 2;
    localparam int OFFSETS = 8;
    localparam int ANSWER_BOUND = 500;
    longint unsigned fault_line;
    longint unsigned walk_line;
    longint unsigned table_line;
    longint released;
    longint head_cycle;
    longint answered_before;
    longint sent_cycle;
    longint slowest;
    int events_before;
    int waited;
    int reads_before;
    int index;
    int tried;
    int lost;
    bit domain_done;
    logic [8:0] slot;
    logic [31:0] status;
    start(0, 7);
    make_key(FAULT_KEY, 4, 4'hF, 1'b1, MAIN_DOMAIN, 1'b0);
    make_key(WALK_KEY, 4);
    make_key(HIT_KEY, 4);
    fault_line = key_line_of(24'(FAULT_KEY), KEY_BASE);
    walk_line = key_line_of(24'(WALK_KEY), KEY_BASE);
    table_line = line_of_page(WALK_KEY, 0);

    // Cache the hit key with one request of queue 3
    send(1'b0, make_request(HIT_QUEUE, HIT_KEY, 0));
    wait_answered();

    note("TX request of queue 1 on an invalid key, its key read 300 cycles long");
    axi_latency_min = 300;
    axi_latency_max = 300;
    send(1'b0, make_request(FAULT_QUEUE, FAULT_KEY, 0));
    wait_for_read(fault_line, 0);
    axi_latency_min = 4;
    axi_latency_max = 4;

    note("txrsp_ready low, eight TX hits of queue 3 fill the TX response entries");
    @(negedge clk);
    txrsp_ready_pct = 0;
    for (int i = 0; i < 8; i++) send(1'b0, make_request(HIT_QUEUE, HIT_KEY, 0, 64 * i, 64));
    waited = 0;
    while (!axi_line_return_cycle.exists(fault_line) && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (!axi_line_return_cycle.exists(fault_line)) fail("test setup: the key read of queue 1 did not return");
    if (ports_busy()) fail("test setup: the eight TX hits of queue 3 were not all accepted before the key beat");
    wait_cycles(10);

    note("RX head of queue 2 misses on a valid key, walks in the freed slot, three requests behind it");
    events_before = events_total;
    answered_before = queue_answered[WALK_QUEUE];
    for (int r = 0; r < 4; r++) send(1'b1, make_request(WALK_QUEUE, WALK_KEY, r));
    wait_for_read(walk_line, 0);
    waited = 0;
    while (!axi_line_return_cycle.exists(walk_line) && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(20);

    note("txrsp_ready high: queue 1 faults, queue 2 is answered in order");
    @(negedge clk);
    txrsp_ready_pct = 100;
    released = cycle;
    wait_event(FAULT_QUEUE, slot, CAUSE_KEY_INVALID, 2000);
    head_cycle = -1;
    while (queue_answered[WALK_QUEUE] < answered_before + 4 && cycle - released < 2000) begin
      @(posedge clk);
      if (head_cycle < 0 && queue_answered[WALK_QUEUE] > answered_before) head_cycle = cycle;
    end
    if (queue_answered[WALK_QUEUE] < answered_before + 4) begin
      read_status(status);
      fail($sformatf("queue %0d answered %0d of 4 requests in 2000 cycles after txrsp_ready rose; its head on key %h made %0d table reads and %0d events, STATUS %h",
                     WALK_QUEUE, queue_answered[WALK_QUEUE] - answered_before, WALK_KEY, axi_reads_of(table_line),
                     events_total - events_before - 1, status));

      // Clear the stuck queue with a core reset
      note("core reset to clear queue 2");
      core_reset(10);
      start(0, 7);
    end else begin
      note($sformatf("queue 2 head answered %0d cycles after txrsp_ready rose, its last request %0d cycles after",
                     head_cycle - released, queue_answer_cycle[WALK_QUEUE] - released));
      resolve(FAULT_QUEUE, slot, ACTION_ABORT);
      wait_answered();
    end

    // Hold the faulting key beat and release it at a sweep of offsets from a SET_DOMAIN write, whose five
    // free ARB cycles keep the faulting result back until a key walk started after its take has returned.
    // Queue 2 is sent on a new key one cycle before the release, with it or one cycle after it.
    note($sformatf("%0d passes: queue 1 faults on a key beat released 1 to %0d cycles after a SET_DOMAIN write, queue 2 walks on a new key sent around the release",
                   PASSES, OFFSETS));
    axi_latency_min = 0;
    axi_latency_max = 0;
    index = WINDOW_KEY;
    tried = 0;
    lost = 0;
    slowest = 0;
    for (int pass = 0; pass < PASSES; pass++) begin
      for (int offset = 1; offset <= OFFSETS; offset++) begin
        for (int lead = -1; lead <= 1; lead++) begin
          make_key(index, 1);
          reads_before = axi_reads_of(fault_line);
          axi_hold[fault_line] = 1'b1;
          send(1'b0, make_request(FAULT_QUEUE, FAULT_KEY, 0));
          wait_for_read(fault_line, reads_before);

          // Write SET_DOMAIN of an idle queue
          domain_done = 1'b0;
          fork
            begin
              set_domain(SPARE_QUEUE, MAIN_DOMAIN);
              domain_done = 1'b1;
            end
          join_none

          // Count from the clk edge after the CMD write, which the command's crossing follows at a fixed
          // distance in all but a few clk phases
          wait (command_written);
          @(posedge clk);
          fork
            begin
              repeat (offset) @(posedge clk);
              @(negedge clk);
              axi_release(fault_line);
            end
            begin
              repeat (offset + lead) @(posedge clk);
              @(negedge clk);
              answered_before = queue_answered[WALK_QUEUE];
              sent_cycle = cycle;
              send(1'b1, make_request(WALK_QUEUE, index, 0));
              send(1'b1, make_request(WALK_QUEUE, index, 0, 64, 64));
            end
          join

          // Check the fault and both answers of queue 2
          wait_event(FAULT_QUEUE, slot, CAUSE_KEY_INVALID, 2000);
          while (queue_answered[WALK_QUEUE] < answered_before + 2 && cycle - sent_cycle < ANSWER_BOUND) @(posedge clk);
          while (!domain_done) @(posedge clk);
          tried++;
          if (queue_answered[WALK_QUEUE] < answered_before + 2) begin
            lost++;
            read_status(status);
            fail($sformatf("queue %0d answered %0d of 2 requests in %0d cycles; its head on key %h, sent %0d cycles after the SET_DOMAIN write and %0d from the release of the faulting key beat of queue %0d, made %0d key and %0d table reads, STATUS %h",
                           WALK_QUEUE, queue_answered[WALK_QUEUE] - answered_before, ANSWER_BOUND, index, offset + lead,
                           lead, FAULT_QUEUE, axi_reads_of(key_line_of(24'(index), KEY_BASE)),
                           axi_reads_of(line_of_page(index, 0)), status));
            note("core reset to clear queue 2");
            core_reset(10);
            start(0, 7);
          end else begin
            if (queue_answer_cycle[WALK_QUEUE] - sent_cycle > slowest) slowest = queue_answer_cycle[WALK_QUEUE] - sent_cycle;
            resolve(FAULT_QUEUE, slot, ACTION_ABORT);
            wait_answered(2000);
          end
          index++;
        end
      end
      note($sformatf("after pass %0d: %0d walks of queue 2, %0d not answered, the slowest answered in %0d cycles", pass + 1,
                     tried, lost, slowest));
    end
    axi_latency_min = 4;
    axi_latency_max = 40;
  endtask

  // held_result: TX walk results waiting for response entries beside an RX walk and an invalidation

  task automatic test_held_result();
    localparam int TABLE_KEY = 24'h0F4014;
    localparam int OTHER_KEY = 24'h0F5015;
    localparam int RX_QUEUE = 30;
    longint unsigned lines[12];
    longint unsigned rx_line;
    longint tx_before[12];
    longint sent_cycle;
    longint answered_before;
    int returned;
    bit command_done;
    bit invalidation_done;
    int waited;
    string beat;
    start(0, 31);
    make_key(TABLE_KEY, 64);
    make_key(OTHER_KEY, 4);

    // Cache both keys
    send(1'b0, make_request(20, TABLE_KEY, 63));
    send(1'b1, make_request(21, OTHER_KEY, 0));
    wait_answered();

    note("txrsp_ready low, twelve TX heads of twelve queues miss on pages of a cached key");
    for (int i = 0; i < 12; i++) begin
      tx_before[i] = queue_answered[i];
      lines[i] = line_of_page(TABLE_KEY, 4 * i);
    end

    // Hold seven table beats until the four walks that wait for a slot have ended, so that their
    // results take TX entries and more than eight results compete for them
    for (int i = 1; i < 8; i++) axi_hold[lines[i]] = 1'b1;
    @(negedge clk);
    txrsp_ready_pct = 0;
    for (int i = 0; i < 12; i++) send(1'b0, make_request(i, TABLE_KEY, 4 * i));
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      returned = 0;
      for (int i = 8; i < 12; i++) if (axi_line_return_cycle.exists(lines[i])) returned++;
    end while (returned < 4 && waited < 3000);
    if (returned < 4) fail($sformatf("test setup: %0d of the four later TX walks returned", returned));
    for (int i = 1; i < 8; i++) axi_release(lines[i]);
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      returned = 0;
      foreach (lines[i]) if (axi_line_return_cycle.exists(lines[i])) returned++;
    end while (returned < 12 && waited < 3000);
    if (returned < 12) fail($sformatf("test setup: %0d of the twelve TX walks returned", returned));
    wait_cycles(50);

    // Queue a second request behind each TX head
    for (int i = 0; i < 12; i++) send(1'b0, make_request(i, TABLE_KEY, 4 * i, 128, 64));

    note("RX head of queue 30 misses on its own table line");
    rx_line = line_of_page(TABLE_KEY, 56);
    answered_before = queue_answered[RX_QUEUE];
    send(1'b1, make_request(RX_QUEUE, TABLE_KEY, 56));
    sent_cycle = cycle;
    while (queue_answered[RX_QUEUE] == answered_before && cycle - sent_cycle < 300) @(posedge clk);
    if (queue_answered[RX_QUEUE] == answered_before) begin
      beat = axi_line_return_cycle.exists(rx_line) ?
             $sformatf("its table beat returned %0d cycles after it was sent", axi_line_return_cycle[rx_line] - sent_cycle) :
             "its table read did not return";
      fail($sformatf("RX head of queue %0d not answered within 300 cycles while TX results wait for txrsp_ready; %s",
                     RX_QUEUE, beat));
    end
    else note($sformatf("RX head answered %0d cycles after it was sent", queue_answer_cycle[RX_QUEUE] - sent_cycle));

    note("INV_KEY of another key while the TX results wait");
    command_done = 1'b0;
    invalidation_done = 1'b0;
    sent_cycle = cycle;
    fork
      begin
        command(OP_INV_KEY, OTHER_KEY);
        command_done = 1'b1;
        wait_invalidation_done();
        invalidation_done = 1'b1;
      end
    join_none
    while (!invalidation_done && cycle - sent_cycle < 1500) @(posedge clk);
    if (!invalidation_done)
      fail($sformatf("INV_KEY not done 1500 cycles after it was issued while TX results wait for txrsp_ready: %s",
                     command_done ? "INV_BUSY stays 1" : "CMD_BUSY stays 1"));
    else note($sformatf("INV_KEY done, INV_BUSY low %0d cycles after it was issued", cycle - sent_cycle));

    note("txrsp_ready high: every TX response in order");
    @(negedge clk);
    txrsp_ready_pct = 100;
    while (!invalidation_done) @(posedge clk);
    wait_answered(20000);
    for (int i = 0; i < 12; i++)
      if (queue_answered[i] - tx_before[i] != 2)
        fail($sformatf("queue %0d answered %0d of 2 TX requests", i, queue_answered[i] - tx_before[i]));
  endtask

  // shared_queue: one queue on both request ports at full rate

  task automatic test_shared_queue();
    localparam int SHARED_KEY = 24'h0F6016;
    localparam int SHARED_QUEUE = 5;
    longint total_before;
    longint start_cycle;
    longint tx_count;
    longint rx_count;
    start(0, 7);
    make_key(SHARED_KEY, 4);
    warm(SHARED_KEY, SHARED_QUEUE);

    note("both request ports offer a hit of queue 5 on every cycle");
    for (int i = 0; i < 1100; i++) begin
      send(1'b0, make_request(SHARED_QUEUE, SHARED_KEY, i % 4, (i % 64) * 64, 64));
      send(1'b1, make_request(SHARED_QUEUE, SHARED_KEY, (i + 2) % 4, (i % 64) * 64, 64));
    end
    total_before = accepted[0] + accepted[1];
    start_cycle = cycle;
    while (accepted[0] + accepted[1] == total_before && cycle - start_cycle < 1000) @(negedge clk);
    start_cycle = cycle;
    tx_count = accepted[0];
    rx_count = accepted[1];
    repeat (1000) @(negedge clk);
    tx_count = accepted[0] - tx_count;
    rx_count = accepted[1] - rx_count;
    note($sformatf("%0d TX and %0d RX requests accepted in the 1000 cycles after the first", tx_count, rx_count));
    if (send_q[0].size() == 0 || send_q[1].size() == 0) fail("test setup: a port ran out of requests inside the window");
    if (tx_count + rx_count < 990)
      fail($sformatf("%0d requests of one queue on both ports accepted in 1000 cycles, at least 990 expected",
                     tx_count + rx_count));
    wait_answered();
  endtask

  // reset_status: STATUS and FAULTS copies through a core reset at every phase of the status round

  task automatic test_reset_status();
    localparam int BLANK_KEY = 24'h0F7017;
    localparam int FAULT_QUEUE = 1;
    logic [8:0] slot;
    logic [31:0] status;
    logic [31:0] faults;
    logic [31:0] early_status;
    logic [31:0] early_faults;
    logic [31:0] late_status;
    logic [31:0] late_faults;
    real asserted_ns;
    real read_pclk[4];
    int offset;
    int reads;
    int stale;
    start(0, 1);

    // Step 2.25 clk cycles, so the 24 offsets span 6 pclk cycles, a whole status round
    note("24 core resets at offsets 0 to 51 clk cycles after a pclk edge of fixed phase in the status round");
    stale = 0;
    for (int k = 0; k < 24; k++) begin
      offset = k * 9 / 4;

      // Send one fault
      send(1'b0, make_request(FAULT_QUEUE, BLANK_KEY, 0));
      wait_event(FAULT_QUEUE, slot, CAUSE_KEY_INVALID, 5000);

      // Restart the status round with an APB reset. The round then has the same phase at the pclk edge
      // below in every pass, so the offsets reach each part of it.
      apb_reset(3);
      apb_allow_wait = 1'b1;
      apb_read(REG_ID, status);
      apb_allow_wait = 1'b0;
      last_opcode = OP_NOP;

      // Wait for the copies to show the fault
      reads = 0;
      do begin
        apb_read(REG_STATUS, status);
        apb_read(REG_FAULTS, faults);
        reads++;
      end while ((status != 32'h2 || faults != 32'd1) && reads < 20);
      if (status != 32'h2 || faults != 32'd1)
        fail($sformatf("test setup: STATUS %h and FAULTS %0d before core reset %0d, expected 0x02 and 1", status,
                       faults, k));

      // Assert rst_n alone between clk edges
      @(posedge pclk);
      repeat (offset) @(posedge clk);
      #(period_ns * 0.37);
      rst_n = 1'b0;
      asserted_ns = $realtime;
      drop_core_state();

      // Read the copies 25 and 65 pclk cycles into the reset
      while ($realtime < asserted_ns + 210.0) @(posedge pclk);
      apb_read(REG_STATUS, early_status);
      read_pclk[0] = (pclk_rise_ns - asserted_ns) / 10.0;
      apb_read(REG_FAULTS, early_faults);
      read_pclk[1] = (pclk_rise_ns - asserted_ns) / 10.0;
      while ($realtime < asserted_ns + 570.0) @(posedge pclk);
      apb_read(REG_STATUS, late_status);
      read_pclk[2] = (pclk_rise_ns - asserted_ns) / 10.0;
      apb_read(REG_FAULTS, late_faults);
      read_pclk[3] = (pclk_rise_ns - asserted_ns) / 10.0;
      if (early_status != 32'h4 || early_faults != 32'd0 || late_status != 32'h4 || late_faults != 32'd0) begin
        stale++;
        fail($sformatf("core reset at offset %0d: STATUS %h FAULTS %0d at pclk cycles %0.0f and %0.0f, STATUS %h FAULTS %0d at %0.0f and %0.0f, expected 0x04 and 0",
                       offset, early_status, early_faults, read_pclk[0], read_pclk[1], late_status, late_faults,
                       read_pclk[2], read_pclk[3]));
      end

      // Release rst_n and enable during the sweep
      while ($realtime < asserted_ns + 650.0) @(posedge pclk);
      @(posedge clk);
      #(period_ns * 0.61);
      rst_n = 1'b1;
      core_release_cycle = cycle;
      command(OP_ENABLE, 1);
      if (last_status[4:0] != 5'h02)
        fail($sformatf("STATUS %h after ENABLE once core reset %0d ended, expected 0x02", last_status, k));
    end
    note($sformatf("%0d of 24 core resets left stale STATUS or FAULTS copies", stale));
  endtask

  // Run selection

  bit run_started = 1'b0;
  bit listed_run = 1'b0;
  string test_list[$];

  // Split a list of tests at its commas
  function automatic void split_tests(string names);
    int first;
    first = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names.getc(i) == ",") begin
        test_list.push_back(names.substr(first, i - 1));
        first = i + 1;
      end
    end
  endfunction

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    note($sformatf("seed %0d, clk period %0.3f ns", seed, period_ns));
    split_tests(test_name);

    // List the tests that end idle, so that several of them can share one run
    listed_run = 1'b1;
    foreach (test_list[i])
      if (!(test_list[i] inside {"walk_slot", "held_result", "shared_queue", "reset_status"})) listed_run = 1'b0;
    if (!listed_run && !(test_name inside {"workload", "misses", "faults", "order", "checks", "backpressure", "resets", "invalidate", "idle", "generation", "capacity"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    run_started = 1'b1;
    auto_resolver();
  end

  // Each run in its own process, so that each compiles on its own
  initial begin : run_workload
    wait (run_started);
    if (test_name == "workload") begin
      test_workload();
      wait_answered();
      finish_run();
    end
  end

  initial begin : run_misses
    wait (run_started);
    if (test_name == "misses") begin
      test_misses();
      wait_answered();
      finish_run();
    end
  end

  initial begin : run_faults
    wait (run_started);
    if (test_name == "faults") begin
      test_faults();
      wait_answered();
      finish_run();
    end
  end

  initial begin : run_order
    wait (run_started);
    if (test_name == "order") begin
      test_order();
      wait_answered();
      finish_run();
    end
  end

  initial begin : run_checks
    wait (run_started);
    if (test_name == "checks") begin
      test_checks();
      wait_answered();
      finish_run();
    end
  end

  initial begin : run_backpressure
    wait (run_started);
    if (test_name == "backpressure") begin
      test_backpressure();
      wait_answered();
      finish_run();
    end
  end

  initial begin : run_resets
    wait (run_started);
    if (test_name == "resets") begin
      test_resets();
      wait_answered();
      finish_run();
    end
  end

  initial begin : run_invalidate
    wait (run_started);
    if (test_name == "invalidate") begin
      test_invalidate();
      wait_answered();
      finish_run();
    end
  end

  initial begin : run_idle
    wait (run_started);
    if (test_name == "idle") begin
      test_idle();
      wait_answered();
      finish_run();
    end
  end

  initial begin : run_generation
    wait (run_started);
    if (test_name == "generation") begin
      test_generation();
      wait_answered();
      finish_run();
    end
  end

  initial begin : run_capacity
    wait (run_started);
    if (test_name == "capacity") begin
      test_capacity();
      wait_answered();
      finish_run();
    end
  end

  initial begin : run_listed
    wait (run_started);
    if (listed_run) begin
      foreach (test_list[i]) begin
        test_name = test_list[i];
        case (test_name)
          "walk_slot": test_walk_slot();
          "held_result": test_held_result();
          "shared_queue": test_shared_queue();
          "reset_status": test_reset_status();
        endcase
      end
      wait_answered();
      finish_run();
    end
  end

endmodule
