// Key, domain, rights and bounds checks

module mtt_check (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // KC stage request, for the segment's last page
  input  logic         kc_valid,
  input  logic [127:0] kc_request,

  // CHK stage
  input  logic         chk_valid,
  input  logic [3:0]   chk_kind,
  input  logic [127:0] chk_request,
  input  logic         chk_port,
  input  logic [8:0]   chk_slot,
  input  logic [89:0]  chk_aux,
  input  logic         chk_key_hit,
  input  logic [127:0] chk_key_entry,
  input  logic [8:0]   chk_key_slot,
  input  logic [7:0]   chk_key_generation,
  input  logic         chk_fill_ok,
  input  logic [11:0]  chk_domain,

  // Translation set read in CHK
  output logic         xlate_lookup_valid,
  output logic [7:0]   xlate_lookup_set,
  output logic         xlate_reset_valid,

  // TC stage
  output logic         tc_valid,
  output logic [3:0]   tc_kind,
  output logic [127:0] tc_request,
  output logic         tc_port,
  output logic [8:0]   tc_slot,
  output logic [89:0]  tc_aux,
  output logic         tc_key_hit,
  output logic [127:0] tc_key_entry,
  output logic [8:0]   tc_key_slot,
  output logic [7:0]   tc_key_generation,
  output logic         tc_fill_ok,
  output logic [7:0]   tc_xlate_set,
  output logic [3:0]   tc_early_status,
  output logic         tc_address_bad,
  output logic [36:0]  tc_relative_first,
  output logic [36:0]  tc_relative_last,
  output logic [12:0]  tc_grant_length
);

  localparam logic [3:0] KIND_PORT = 4'd0;
  localparam logic [3:0] KIND_REPLAY = 4'd1;
  localparam logic [3:0] KIND_TABLE_RESULT = 4'd3;
  localparam logic [3:0] KIND_SWEEP = 4'd8;
  localparam logic [3:0] KIND_RESET = 4'd9;

  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_LENGTH = 4'd1;
  localparam logic [3:0] STATUS_VARIANT = 4'd2;
  localparam logic [3:0] STATUS_DOMAIN = 4'd3;
  localparam logic [3:0] STATUS_RIGHTS = 4'd4;

  logic [48:0]  kc_last_address;
  logic [36:0]  chk_last_page;
  logic         chk_high_bits;

  logic [19:0]  length;
  logic [1:0]   access;
  logic [3:0]   rights;
  logic [35:0]  first_page;
  logic [35:0]  region_start;
  logic         length_zero;
  logic         variant_bad;
  logic         domain_bad;
  logic         rights_bad;
  logic [3:0]   early_status;
  logic [36:0]  relative_first;
  logic [36:0]  relative_last;
  logic [12:0]  page_room;
  logic [12:0]  grant_length;
  logic         tc_clock;

  // Find the segment's last page in KC
  assign kc_last_address = {1'b0, kc_request[89:42]} + {29'd0, kc_request[125:106]} - 49'd1;

  always_ff @(posedge clk) begin
    if (kc_valid) begin
      chk_last_page <= kc_last_address[48:12];
      chk_high_bits <= (kc_request[105:90] != 16'd0);
    end
  end

  assign length = chk_request[125:106];
  assign access = chk_request[127:126];
  assign first_page = chk_request[89:54];
  assign region_start = chk_key_entry[63:28];
  assign rights = chk_key_entry[3:0];

  // Check the request against its key entry
  assign length_zero = (length == 20'd0);
  assign variant_bad = (chk_request[17:10] != chk_key_entry[15:8]);
  assign domain_bad = (chk_key_entry[27:16] != chk_domain) || (chk_domain == 12'd0);
  assign rights_bad = !rights[access];

  always_comb begin
    if (length_zero) begin
      early_status = STATUS_LENGTH;
    end else if (!chk_key_hit) begin
      early_status = STATUS_OK;
    end else if (variant_bad) begin
      early_status = STATUS_VARIANT;
    end else if (domain_bad) begin
      early_status = STATUS_DOMAIN;
    end else if (rights_bad) begin
      early_status = STATUS_RIGHTS;
    end else begin
      early_status = STATUS_OK;
    end
  end

  // Subtract the region start from the first and last pages
  assign relative_first = {1'b0, first_page} - {1'b0, region_start};
  assign relative_last = {1'b0, chk_last_page[35:0]} - {1'b0, region_start};

  // Grant up to the end of the page
  assign page_room = 13'd4096 - {1'b0, chk_request[53:42]};
  assign grant_length = (length < {7'd0, page_room}) ? length[12:0] : page_room;

  // Read the translation set
  always_comb begin
    xlate_lookup_set = relative_first[7:0] ^ chk_key_slot[7:0];
    if ((chk_kind == KIND_SWEEP) || (chk_kind == KIND_RESET)) begin
      xlate_lookup_set = chk_aux[7:0];
    end
  end

  assign xlate_lookup_valid = chk_valid && ((((chk_kind == KIND_PORT) || (chk_kind == KIND_REPLAY)) && chk_key_hit)
                                            || (chk_kind == KIND_TABLE_RESULT) || (chk_kind == KIND_SWEEP));
  assign xlate_reset_valid = chk_valid && (chk_kind == KIND_RESET);

  // Register the operation into TC
  always_ff @(posedge clk) begin
    if (rst) begin
      tc_valid <= 1'b0;
    end else begin
      tc_valid <= chk_valid;
    end
  end

  mtt_clock_gate u_tc_gate (
    .clk_in      (clk),
    .enable      (chk_valid),
    .test_enable (scan_en),
    .clk_out     (tc_clock)
  );

  always_ff @(posedge tc_clock) begin
    tc_kind <= chk_kind;
    tc_request <= chk_request;
    tc_port <= chk_port;
    tc_slot <= chk_slot;
    tc_aux <= chk_aux;
    tc_key_hit <= chk_key_hit;
    tc_key_entry <= chk_key_entry;
    tc_key_slot <= chk_key_slot;
    tc_key_generation <= chk_key_generation;
    tc_fill_ok <= chk_fill_ok;
    tc_xlate_set <= xlate_lookup_set;
    tc_early_status <= early_status;
    tc_address_bad <= chk_high_bits || chk_last_page[36];
    tc_relative_first <= relative_first;
    tc_relative_last <= relative_last;
    tc_grant_length <= grant_length;
  end

endmodule
