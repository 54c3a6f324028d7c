// Chital-MTT testbench package

package chital_mtt_tb_pkg;

  // Status codes
  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_LENGTH = 4'd1;
  localparam logic [3:0] STATUS_VARIANT = 4'd2;
  localparam logic [3:0] STATUS_DOMAIN = 4'd3;
  localparam logic [3:0] STATUS_RIGHTS = 4'd4;
  localparam logic [3:0] STATUS_BOUNDS = 4'd5;
  localparam logic [3:0] STATUS_ABORTED = 4'd6;

  // Fault causes
  localparam logic [2:0] CAUSE_NONE = 3'd0;
  localparam logic [2:0] CAUSE_KEY_INVALID = 3'd1;
  localparam logic [2:0] CAUSE_PAGE_INVALID = 3'd2;
  localparam logic [2:0] CAUSE_READ_ONLY = 3'd3;
  localparam logic [2:0] CAUSE_KEY_BUS = 3'd4;
  localparam logic [2:0] CAUSE_TABLE_BUS = 3'd5;

  // Access types
  localparam logic [1:0] LOCAL_READ = 2'd0;
  localparam logic [1:0] LOCAL_WRITE = 2'd1;
  localparam logic [1:0] REMOTE_READ = 2'd2;
  localparam logic [1:0] REMOTE_WRITE = 2'd3;

  // Registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_ARG0 = 12'h010;
  localparam logic [11:0] REG_ARG1 = 12'h014;
  localparam logic [11:0] REG_ARG2 = 12'h018;
  localparam logic [11:0] REG_CMD = 12'h01C;
  localparam logic [11:0] REG_FAULTS = 12'h020;
  localparam logic [11:0] REG_DROPPED = 12'h024;
  localparam logic [31:0] ID_VALUE = 32'h4D54_0001;

  // Status bits
  localparam int STATUS_CMD_BUSY = 0;
  localparam int STATUS_ENABLED = 1;
  localparam int STATUS_SWEEP = 2;
  localparam int STATUS_INV_BUSY = 3;
  localparam int STATUS_PARK_FULL = 4;

  // Opcodes
  localparam logic [3:0] OP_NOP = 4'd0;
  localparam logic [3:0] OP_ENABLE = 4'd1;
  localparam logic [3:0] OP_SET_DOMAIN = 4'd2;
  localparam logic [3:0] OP_SET_KEY_BASE = 4'd3;
  localparam logic [3:0] OP_SET_AXI_ATTR = 4'd4;
  localparam logic [3:0] OP_INV_KEY = 4'd5;
  localparam logic [3:0] OP_INV_XLATE = 4'd6;
  localparam logic [3:0] OP_FLUSH_LINES = 4'd7;
  localparam logic [3:0] OP_RESOLVE = 4'd8;

  localparam logic ACTION_RETRY = 1'b0;
  localparam logic ACTION_ABORT = 1'b1;

  // Expected result of one lookup
  typedef struct packed {
    logic fault;
    logic [2:0] cause;
    logic [3:0] status;
    logic [51:0] address;
    logic [19:0] length;
    logic [7:0] attributes;
  } outcome_t;

  // Build a request word
  function automatic logic [127:0] request_word(logic [9:0] queue, logic [23:0] key_index, logic [7:0] variant,
                                                logic [63:0] address, logic [19:0] length, logic [1:0] access);
    return {access, length, address, key_index, variant, queue};
  endfunction

  function automatic logic [9:0] request_queue(logic [127:0] word);
    return word[9:0];
  endfunction

  function automatic logic [7:0] request_variant(logic [127:0] word);
    return word[17:10];
  endfunction

  function automatic logic [23:0] request_key_index(logic [127:0] word);
    return word[41:18];
  endfunction

  function automatic logic [63:0] request_address(logic [127:0] word);
    return word[105:42];
  endfunction

  function automatic logic [19:0] request_length(logic [127:0] word);
    return word[125:106];
  endfunction

  function automatic logic [1:0] request_access(logic [127:0] word);
    return word[127:126];
  endfunction

  // Build a response word
  function automatic logic [95:0] response_word(logic [9:0] queue, logic [3:0] status, logic [51:0] address,
                                                logic [19:0] length, logic [1:0] access, logic [7:0] attributes);
    return {attributes, access, length, address, status, queue};
  endfunction

  // Build an event record
  function automatic logic [127:0] event_word(logic [9:0] queue, logic [8:0] slot, logic [2:0] cause,
                                              logic [1:0] access, logic [31:0] key, logic [47:0] address,
                                              logic [19:0] length, logic [3:0] tag);
    return {tag, length, address, key, access, cause, slot, queue};
  endfunction

  // Build a key table entry
  function automatic logic [127:0] key_entry(logic valid, logic [3:0] rights, logic [7:0] variant, logic [11:0] domain,
                                             logic [35:0] start_page, logic [23:0] size, logic [39:0] table_page);
    return {table_page, size, start_page, domain, variant, 3'd0, valid, rights};
  endfunction

  // Build a translation table entry
  function automatic logic [63:0] page_entry(logic valid, logic writable, logic [7:0] attributes,
                                             logic [39:0] physical_page);
    return {physical_page, 8'd0, attributes, 6'd0, writable, valid};
  endfunction

  function automatic outcome_t status_outcome(logic [3:0] status);
    outcome_t outcome;
    outcome = '0;
    outcome.status = status;
    return outcome;
  endfunction

  function automatic outcome_t fault_outcome(logic [2:0] cause);
    outcome_t outcome;
    outcome = '0;
    outcome.fault = 1'b1;
    outcome.cause = cause;
    return outcome;
  endfunction

  // Check a request against its key entry
  function automatic outcome_t key_outcome(logic [127:0] request, logic [11:0] queue_domain, logic [127:0] entry,
                                           output logic table_needed, output logic [35:0] relative_page);
    logic [63:0] address;
    logic [48:0] last_byte;
    logic [36:0] first_page;
    logic [36:0] last_page;
    logic [36:0] start_page;
    logic [1:0] access;
    table_needed = 1'b0;
    relative_page = '0;
    address = request_address(request);
    access = request_access(request);
    if (request_length(request) == 20'd0) return status_outcome(STATUS_LENGTH);
    if (entry[4] == 1'b0) return fault_outcome(CAUSE_KEY_INVALID);
    if (entry[15:8] != request_variant(request)) return status_outcome(STATUS_VARIANT);
    if (queue_domain == 12'd0 || entry[27:16] != queue_domain) return status_outcome(STATUS_DOMAIN);
    if (entry[access] == 1'b0) return status_outcome(STATUS_RIGHTS);
    if (address[63:48] != 16'd0) return status_outcome(STATUS_BOUNDS);
    last_byte = {1'b0, address[47:0]} + 49'(request_length(request)) - 49'd1;
    if (last_byte[48]) return status_outcome(STATUS_BOUNDS);
    first_page = {1'b0, address[47:12]};
    last_page = {1'b0, last_byte[47:12]};
    start_page = {1'b0, entry[63:28]};
    if (first_page < start_page) return status_outcome(STATUS_BOUNDS);
    if (last_page - start_page >= 37'(entry[87:64])) return status_outcome(STATUS_BOUNDS);
    table_needed = 1'b1;
    relative_page = 36'(first_page - start_page);
    return status_outcome(STATUS_OK);
  endfunction

  // Finish a lookup with its translation entry
  function automatic outcome_t page_outcome(logic [127:0] request, logic [63:0] entry);
    outcome_t outcome;
    logic [63:0] address;
    logic [12:0] to_page_end;
    logic [1:0] access;
    address = request_address(request);
    access = request_access(request);
    if (entry[0] == 1'b0) return fault_outcome(CAUSE_PAGE_INVALID);
    if (access[0] && entry[1] == 1'b0) return fault_outcome(CAUSE_READ_ONLY);
    to_page_end = 13'h1000 - {1'b0, address[11:0]};
    outcome = '0;
    outcome.status = STATUS_OK;
    outcome.address = {entry[63:24], address[11:0]};
    outcome.length = (20'(to_page_end) < request_length(request)) ? 20'(to_page_end) : request_length(request);
    outcome.attributes = entry[15:8];
    return outcome;
  endfunction

  // Expected response word of an outcome that is not a fault
  function automatic logic [95:0] outcome_response(logic [127:0] request, outcome_t outcome);
    if (outcome.status != STATUS_OK)
      return response_word(request_queue(request), outcome.status, 52'd0, 20'd0, request_access(request), 8'd0);
    return response_word(request_queue(request), STATUS_OK, outcome.address, outcome.length, request_access(request),
                         outcome.attributes);
  endfunction

  // Expected event record of a faulting outcome
  function automatic logic [127:0] outcome_event(logic [127:0] request, outcome_t outcome, logic [8:0] slot,
                                                 logic [3:0] tag);
    return event_word(request_queue(request), slot, outcome.cause, request_access(request),
                      {request_key_index(request), request_variant(request)}, request_address(request)[47:0],
                      request_length(request), tag);
  endfunction

  function automatic longint unsigned key_line_of(logic [23:0] index, logic [63:0] base);
    return longint'(base[63:5]) + longint'(index);
  endfunction

  function automatic longint unsigned table_line_of(logic [39:0] table_page, longint relative);
    return (longint'(table_page) << 7) + longint'(relative >> 2);
  endfunction

  // Host memory with the key and translation tables that the tests build. The helpers live in a class, since
  // module tasks and functions are inlined by Verilator at every call site and class methods are not.
  class host_model;
    logic [255:0] memory[longint unsigned];
    logic [255:0] old_memory[longint unsigned];
    logic [63:0] key_base;
    logic [63:0] layout_base;
    logic [39:0] next_table_page;
    logic [39:0] next_physical_page;
    longint unsigned table_low[$];
    longint unsigned table_high[$];
    logic [35:0] key_start[int];
    int key_pages[int];
    logic [39:0] key_table[int];
    logic [7:0] key_variant[int];
    logic [11:0] key_domain[int];
    logic [3:0] key_rights[int];

    function new(logic [63:0] base);
      layout_base = base;
      key_base = '0;
      next_table_page = 40'h0_0008_0000;
      next_physical_page = 40'h0_0010_0000;
    endfunction

    // Read a missing line as zeros without indexing the array. Under +verilator+rand+reset+1 the conditional
    // form left an all-ones entry behind for each missing line that it was asked for.
    function logic [255:0] line(longint unsigned address_line, bit old);
      line = '0;
      if (old) begin
        if (old_memory.exists(address_line)) line = old_memory[address_line];
      end else if (memory.exists(address_line)) begin
        line = memory[address_line];
      end
    endfunction

    // Keep the current contents for requests that may still see them
    function void snapshot();
      old_memory = memory;
    endfunction

    function void write_key_entry(int index, logic [127:0] entry);
      longint unsigned address_line;
      logic [255:0] value;
      address_line = key_line_of(24'(index), layout_base);
      value = line(address_line, 1'b0);
      value[127:0] = entry;
      memory[address_line] = value;
    endfunction

    function void write_page_entry(logic [39:0] table_page, longint relative, logic [63:0] entry);
      longint unsigned address_line;
      logic [255:0] value;
      address_line = table_line_of(table_page, relative);
      value = line(address_line, 1'b0);
      value[64 * (relative % 4) +: 64] = entry;
      memory[address_line] = value;
    endfunction

    function logic [63:0] read_page_entry(logic [39:0] table_page, longint relative);
      logic [255:0] value;
      value = line(table_line_of(table_page, relative), 1'b0);
      return value[64 * (relative % 4) +: 64];
    endfunction

    // Make a region with every page mapped to a fresh physical page
    function void make_key(int index, int pages, logic [3:0] rights, logic writable, logic [11:0] domain,
                           logic key_valid, logic [35:0] start_page);
      logic [39:0] table_page;
      logic [7:0] variant;
      table_page = next_table_page;
      next_table_page += 40'((pages * 8 + 4095) / 4096 + 1);
      if (start_page == '1) start_page = 36'h1_0000 + (36'(index) << 12);
      variant = 8'(index * 7 + 8'h35);
      for (int r = 0; r < pages; r++) begin
        write_page_entry(table_page, r, page_entry(1'b1, writable, 8'($urandom), next_physical_page));
        next_physical_page += 1;
      end
      write_key_entry(index, key_entry(key_valid, rights, variant, domain, start_page, 24'(pages), table_page));
      table_low.push_back(table_line_of(table_page, 0));
      table_high.push_back(table_line_of(table_page, pages + 3) + 1);
      key_start[index] = start_page;
      key_pages[index] = pages;
      key_table[index] = table_page;
      key_variant[index] = variant;
      key_domain[index] = domain;
      key_rights[index] = rights;
    endfunction

    function void set_key_valid(int index, logic valid);
      write_key_entry(index, key_entry(valid, key_rights[index], key_variant[index], key_domain[index],
                                       key_start[index], 24'(key_pages[index]), key_table[index]));
    endfunction

    function void set_page(int index, int relative, logic valid, logic writable);
      logic [63:0] entry;
      entry = read_page_entry(key_table[index], relative);
      entry[0] = valid;
      entry[1] = writable;
      write_page_entry(key_table[index], relative, entry);
    endfunction

    function void remap_page(int index, int relative);
      logic [63:0] entry;
      entry = read_page_entry(key_table[index], relative);
      entry[63:24] = next_physical_page;
      next_physical_page += 1;
      entry[15:8] = 8'($urandom);
      write_page_entry(key_table[index], relative, entry);
    endfunction

    function logic [63:0] page_address(int index, longint relative, int offset);
      return {16'd0, 48'(((longint'(key_start[index]) + relative) << 12) + offset)};
    endfunction

    function logic [127:0] make_request(int queue, int index, longint relative, int offset, int length,
                                        logic [1:0] access);
      return request_word(10'(queue), 24'(index), key_variant[index], page_address(index, relative, offset),
                          20'(length), access);
    endfunction

    // Pick a request that stays inside the region and has the rights
    function logic [127:0] random_request(int queue, int index);
      int relative;
      int offset;
      int room;
      int length;
      logic [1:0] access;
      relative = $urandom_range(key_pages[index] - 1);
      offset = $urandom_range(4095);
      room = (key_pages[index] - relative) * 4096 - offset;
      length = $urandom_range((room < 6000) ? room : 6000, 1);
      do access = 2'($urandom); while (key_rights[index][access] == 1'b0);
      return make_request(queue, index, relative, offset, length, access);
    endfunction

    function logic [127:0] hit_from(int keys[$], int first_queue, int queue_count);
      return random_request(first_queue + $urandom_range(queue_count - 1), keys[$urandom_range(keys.size() - 1)]);
    endfunction

    function longint unsigned line_of_page(int index, int relative);
      return table_line_of(key_table[index], relative);
    endfunction

    function outcome_t predict(logic [127:0] word, logic [11:0] domain, bit old);
      outcome_t outcome;
      logic table_needed;
      logic [35:0] relative;
      logic [255:0] value;
      value = line(key_line_of(request_key_index(word), key_base), old);
      outcome = key_outcome(word, domain, value[127:0], table_needed, relative);
      if (!table_needed) return outcome;
      value = line(table_line_of(value[127:88], longint'(relative)), old);
      return page_outcome(word, value[64 * relative[1:0] +: 64]);
    endfunction

    // Reads may touch any key line and the tables that the tests made
    function bit line_allowed(longint unsigned address_line);
      longint unsigned first_key;
      first_key = longint'(key_base[63:5]);
      if (address_line >= first_key && address_line < first_key + (longint'(1) << 24)) return 1'b1;
      foreach (table_low[i]) if (address_line >= table_low[i] && address_line < table_high[i]) return 1'b1;
      return 1'b0;
    endfunction

    function string describe(logic [127:0] word);
      return $sformatf("q%0d key %h/%h va %h len %h acc %0d", request_queue(word), request_key_index(word),
                       request_variant(word), request_address(word), request_length(word), request_access(word));
    endfunction
  endclass

endpackage
