// Fault event queue

module mtt_event (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Credits for walk results that fault
  output logic         credit_available,
  input  logic         credit_take,
  input  logic         credit_return,

  // Records from CMT
  input  logic         enq_valid,
  input  logic [127:0] enq_data,

  // Event port
  output logic         evt_valid,
  input  logic         evt_ready,
  output logic [127:0] evt_data,

  output logic [15:0]  faults
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0] entry_valid;
  logic [127:0]     entry_data [DEPTH];
  logic [DEPTH-1:0] entry_load;
  logic             entry_clock;
  logic [DEPTH-1:0] shifted_valid;
  logic             send;
  logic [3:0]       credits;
  logic             sent;

  assign send = entry_valid[0] && evt_ready;

  // Shift toward the port register on a send
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      shifted_valid[i] = send ? ((i < DEPTH - 1) ? entry_valid[i+1] : 1'b0) : entry_valid[i];
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_load[i] = (send && (i < DEPTH - 1) && entry_valid[i+1])
                      || (enq_valid && !shifted_valid[i] && ((i == 0) || shifted_valid[i-1]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= {DEPTH{1'b0}};
    end else begin
      entry_valid <= shifted_valid | entry_load;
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
      if (entry_load[i] && shifted_valid[i]) begin
        entry_data[i] <= entry_data[(i < DEPTH - 1) ? i + 1 : i];
      end else if (entry_load[i]) begin
        entry_data[i] <= enq_data;
      end
    end
  end

  assign evt_valid = entry_valid[0];
  assign evt_data = entry_data[0];

  // Count credits, and the sent events one edge later, away from the port's ready
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 4'(DEPTH);
      sent <= 1'b0;
      faults <= 16'd0;
    end else begin
      credits <= credits - {3'd0, credit_take} + {3'd0, credit_return} + {3'd0, send};
      sent <= send;
      if (sent) begin
        faults <= faults + 16'd1;
      end
    end
  end

  assign credit_available = (credits != 4'd0);

endmodule
