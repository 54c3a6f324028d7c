// APB register block

module mtt_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_reset_n,
  output logic        issue,
  output logic [3:0]  issue_opcode,
  output logic [31:0] issue_arg0,
  output logic [31:0] issue_arg1,
  output logic [31:0] issue_arg2,
  input  logic        cmd_busy,
  input  logic        copy_enabled,
  input  logic        copy_sweep,
  input  logic        copy_inv_busy,
  input  logic        copy_park_full,
  input  logic [15:0] copy_faults,
  input  logic [15:0] copy_dropped
);

  localparam logic [31:0] IDENTIFIER = 32'h4D54_0001;

  logic        reset;
  logic        access;
  logic        select_id;
  logic        select_status;
  logic        select_arg0;
  logic        select_arg1;
  logic        select_arg2;
  logic        select_cmd;
  logic        select_faults;
  logic        select_dropped;
  logic        known;
  logic        writable;
  logic        error;
  logic        write;
  logic        arg0_clock;
  logic        arg1_clock;
  logic        arg2_clock;
  logic [3:0]  opcode;
  logic [31:0] read_value;

  // Synchronise the APB reset
  mtt_reset_sync u_reset_sync (
    .clk         (pclk),
    .reset_in_n  (presetn),
    .test_mode   (test_mode),
    .reset_out_n (apb_reset_n)
  );

  assign reset = !apb_reset_n;

  // Complete every access at once, but none in reset
  assign apb_pready = apb_reset_n;
  assign access = apb_psel && apb_penable && apb_reset_n;

  // Decode the address
  assign select_id = apb_paddr == 12'h000;
  assign select_status = apb_paddr == 12'h004;
  assign select_arg0 = apb_paddr == 12'h010;
  assign select_arg1 = apb_paddr == 12'h014;
  assign select_arg2 = apb_paddr == 12'h018;
  assign select_cmd = apb_paddr == 12'h01C;
  assign select_faults = apb_paddr == 12'h020;
  assign select_dropped = apb_paddr == 12'h024;

  assign writable = select_arg0 || select_arg1 || select_arg2 || select_cmd;
  assign known = writable || select_id || select_status || select_faults || select_dropped;

  // Refuse unknown addresses, read-only writes and a command while one is busy
  assign error = !known || (apb_pwrite && !writable) || (apb_pwrite && select_cmd && cmd_busy);
  assign apb_pslverr = access && error;
  assign write = access && apb_pwrite && !error;

  // Issue a command
  assign issue = write && select_cmd;
  assign issue_opcode = apb_pwdata[3:0];

  // Keep the last opcode written
  always_ff @(posedge pclk) begin
    if (reset) begin
      opcode <= 4'd0;
    end else if (issue) begin
      opcode <= apb_pwdata[3:0];
    end
  end

  // Gate each argument register by its own write
  mtt_clock_gate u_arg0_gate (
    .clk_in      (pclk),
    .enable      (reset || (write && select_arg0)),
    .test_enable (scan_en),
    .clk_out     (arg0_clock)
  );

  mtt_clock_gate u_arg1_gate (
    .clk_in      (pclk),
    .enable      (reset || (write && select_arg1)),
    .test_enable (scan_en),
    .clk_out     (arg1_clock)
  );

  mtt_clock_gate u_arg2_gate (
    .clk_in      (pclk),
    .enable      (reset || (write && select_arg2)),
    .test_enable (scan_en),
    .clk_out     (arg2_clock)
  );

  always_ff @(posedge arg0_clock) begin
    if (reset) begin
      issue_arg0 <= '0;
    end else begin
      issue_arg0 <= apb_pwdata;
    end
  end

  always_ff @(posedge arg1_clock) begin
    if (reset) begin
      issue_arg1 <= '0;
    end else begin
      issue_arg1 <= apb_pwdata;
    end
  end

  always_ff @(posedge arg2_clock) begin
    if (reset) begin
      issue_arg2 <= '0;
    end else begin
      issue_arg2 <= apb_pwdata;
    end
  end

  // Select the read data
  always_comb begin
    read_value = '0;
    if (select_id) begin
      read_value = IDENTIFIER;
    end
    if (select_status) begin
      read_value = {27'd0, copy_park_full, copy_inv_busy, copy_sweep, copy_enabled, cmd_busy};
    end
    if (select_arg0) begin
      read_value = issue_arg0;
    end
    if (select_arg1) begin
      read_value = issue_arg1;
    end
    if (select_arg2) begin
      read_value = issue_arg2;
    end
    if (select_cmd) begin
      read_value = {28'd0, opcode};
    end
    if (select_faults) begin
      read_value = {16'd0, copy_faults};
    end
    if (select_dropped) begin
      read_value = {16'd0, copy_dropped};
    end
  end

  assign apb_prdata = (access && !apb_pwrite) ? read_value : 32'd0;

endmodule
