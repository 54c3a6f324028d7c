// Command and status crossing

module mtt_cdc (
  input  logic        pclk,
  input  logic        apb_reset_n,
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        issue,
  input  logic [3:0]  issue_opcode,
  input  logic [31:0] issue_arg0,
  input  logic [31:0] issue_arg1,
  input  logic [31:0] issue_arg2,
  output logic        cmd_busy,
  output logic        copy_enabled,
  output logic        copy_sweep,
  output logic        copy_inv_busy,
  output logic        copy_park_full,
  output logic [15:0] copy_faults,
  output logic [15:0] copy_dropped,
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [3:0]  cmd_opcode,
  output logic [31:0] cmd_arg0,
  output logic [31:0] cmd_arg1,
  output logic [31:0] cmd_arg2,
  input  logic        status_enabled,
  input  logic        status_sweep,
  input  logic        status_inv_busy,
  input  logic        status_park_full,
  input  logic [15:0] status_faults,
  input  logic [15:0] status_dropped
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] PENDING = 3'd1;
  localparam logic [2:0] REQUEST = 3'd2;
  localparam logic [2:0] RELEASE = 3'd3;
  localparam logic [2:0] REFRESH = 3'd4;

  logic        apb_reset;
  logic [2:0]  state;
  logic        request;
  logic        acknowledge_seen;
  logic        hold_clock;
  logic [3:0]  hold_opcode;
  logic [31:0] hold_arg0;
  logic [31:0] hold_arg1;
  logic [31:0] hold_arg2;
  logic        snapshot_request;
  logic        snapshot_acknowledge_seen;
  logic        snapshot_start;
  logic        snapshot_load;
  logic        snapshot_fresh;

  logic        request_seen;
  logic        apb_alive;
  logic        acknowledge;
  logic        take;
  logic        transfer;
  logic        command_clock;
  logic        snapshot_request_seen;
  logic        snapshot_acknowledge;
  logic        capture;
  logic        status_clock;
  logic [35:0] status_hold;

  assign apb_reset = !apb_reset_n;

  // APB side

  // Hold the command while it crosses
  mtt_clock_gate u_hold_gate (
    .clk_in      (pclk),
    .enable      (issue),
    .test_enable (scan_en),
    .clk_out     (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_opcode <= issue_opcode;
    hold_arg0 <= issue_arg0;
    hold_arg1 <= issue_arg1;
    hold_arg2 <= issue_arg2;
  end

  mtt_sync #(.RESET_VALUE(1'b1)) u_acknowledge_sync (
    .clk      (pclk),
    .rst      (apb_reset),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  // Raise the request only once the previous acknowledge has fallen
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      state <= IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (issue) begin
            state <= PENDING;
          end
        end
        PENDING: begin
          if (!acknowledge_seen) begin
            state <= REQUEST;
            request <= 1'b1;
          end
        end
        REQUEST: begin
          if (acknowledge_seen) begin
            state <= RELEASE;
            request <= 1'b0;
          end
        end
        RELEASE: begin
          if (!acknowledge_seen) begin
            state <= REFRESH;
          end
        end
        REFRESH: begin
          if (snapshot_load && snapshot_fresh) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign cmd_busy = state != IDLE;

  // Request status copies one after another
  mtt_sync #(.RESET_VALUE(1'b1)) u_snapshot_acknowledge_sync (
    .clk      (pclk),
    .rst      (apb_reset),
    .data_in  (snapshot_acknowledge),
    .data_out (snapshot_acknowledge_seen)
  );

  assign snapshot_start = !snapshot_request && !snapshot_acknowledge_seen;
  assign snapshot_load = snapshot_request && snapshot_acknowledge_seen;

  // Mark a copy requested after the core took the command
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      snapshot_request <= 1'b0;
      snapshot_fresh <= 1'b0;
    end else if (snapshot_start) begin
      snapshot_request <= 1'b1;
      snapshot_fresh <= state == RELEASE || state == REFRESH;
    end else if (snapshot_load) begin
      snapshot_request <= 1'b0;
      snapshot_fresh <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      copy_enabled <= 1'b0;
      copy_sweep <= 1'b0;
      copy_inv_busy <= 1'b0;
      copy_park_full <= 1'b0;
      copy_faults <= '0;
      copy_dropped <= '0;
    end else if (snapshot_load) begin
      copy_enabled <= status_hold[0];
      copy_sweep <= status_hold[1];
      copy_inv_busy <= status_hold[2];
      copy_park_full <= status_hold[3];
      copy_faults <= status_hold[19:4];
      copy_dropped <= status_hold[35:20];
    end
  end

  // Core side

  mtt_sync #(.RESET_VALUE(1'b1)) u_request_sync (
    .clk      (clk),
    .rst      (rst),
    .data_in  (request),
    .data_out (request_seen)
  );

  // Track the APB reset through a core reset as well, since it also resets the status loop
  mtt_sync #(.RESET_VALUE(1'b0)) u_apb_alive_sync (
    .clk      (clk),
    .rst      (1'b0),
    .data_in  (apb_reset_n),
    .data_out (apb_alive)
  );

  // Take a new request only while the APB side is out of reset
  assign take = request_seen && !acknowledge && !cmd_valid && apb_alive;
  assign transfer = cmd_valid && cmd_ready;

  // Acknowledge after the transfer, and out of a core reset until the request falls
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid <= 1'b0;
      acknowledge <= 1'b1;
    end else begin
      if (transfer) begin
        cmd_valid <= 1'b0;
      end else if (!apb_alive) begin
        cmd_valid <= 1'b0;
      end else if (take) begin
        cmd_valid <= 1'b1;
      end
      if (transfer) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Capture the held command
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_opcode <= 4'd0;
    end else if (take) begin
      cmd_opcode <= hold_opcode;
    end
  end

  mtt_clock_gate u_command_gate (
    .clk_in      (clk),
    .enable      (take),
    .test_enable (scan_en),
    .clk_out     (command_clock)
  );

  always_ff @(posedge command_clock) begin
    cmd_arg0 <= hold_arg0;
    cmd_arg1 <= hold_arg1;
    cmd_arg2 <= hold_arg2;
  end

  // Answer each status request with one copy
  // The clk side of the loop takes only the APB reset and keeps answering through a core reset, so
  // that the copies show the core's reset state while it lasts.
  mtt_sync #(.RESET_VALUE(1'b0)) u_snapshot_request_sync (
    .clk      (clk),
    .rst      (1'b0),
    .data_in  (snapshot_request),
    .data_out (snapshot_request_seen)
  );

  assign capture = snapshot_request_seen && !snapshot_acknowledge;

  always_ff @(posedge clk) begin
    if (!apb_alive) begin
      snapshot_acknowledge <= 1'b0;
    end else if (capture) begin
      snapshot_acknowledge <= 1'b1;
    end else if (!snapshot_request_seen) begin
      snapshot_acknowledge <= 1'b0;
    end
  end

  mtt_clock_gate u_status_gate (
    .clk_in      (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .clk_out     (status_clock)
  );

  // Capture the reset word while the core is in reset
  always_ff @(posedge status_clock) begin
    if (rst) begin
      status_hold <= {16'd0, 16'd0, 1'b0, 1'b0, 1'b1, 1'b0};
    end else begin
      status_hold <= {status_dropped, status_faults, status_park_full, status_inv_busy, status_sweep, status_enabled};
    end
  end

endmodule
