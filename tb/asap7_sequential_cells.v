// Sequential cell models for netlist simulation

// The kit models of these cells are primitive tables, which change their output in the same time step as
// the clock edge. A flop can then take its neighbour's new value in a zero-delay simulation: in Icarus behind
// a clock tree of buffers, and in Verilator wherever flops feed each other both ways. These models update
// their state with nonblocking assignments instead, after every clock net has settled. An unclean clock
// edge (to or from X) leaves the state X unless it already equals the data, as in the kit tables.

`timescale 1ns/1ps

// Rising-edge flop with inverted output
module asap7_flop_model (
  output QN,
  input  D,
  input  CLK
);

  reg state;
  reg last_clock;

  always @(CLK) begin
    if (last_clock === 1'b0 && CLK === 1'b1) begin
      state <= D;
    end else if ((last_clock === 1'b0 && CLK !== 1'b0) || (last_clock !== 1'b1 && last_clock !== 1'b0 && CLK === 1'b1)) begin
      state <= (state === D) ? state : 1'bx;
    end
    last_clock = CLK;
  end

  assign QN = ~state;

endmodule

// Rising-edge scan flop with inverted output
module asap7_scan_flop_model (
  output QN,
  input  D,
  input  SE,
  input  SI,
  input  CLK
);

  asap7_flop_model u_flop (
    .QN  (QN),
    .D   (SE ? SI : D),
    .CLK (CLK)
  );

endmodule

// Flop with asynchronous reset and set, both low active
module asap7_reset_flop_model (
  output QN,
  input  D,
  input  RESETN,
  input  SETN,
  input  CLK
);

  reg state;
  reg last_clock;

  always @(CLK or RESETN or SETN) begin
    if (RESETN === 1'b0) begin
      state <= 1'b0;
    end else if (SETN === 1'b0) begin
      state <= 1'b1;
    end else if (RESETN !== 1'b1) begin
      state <= (state === 1'b0) ? state : 1'bx;
    end else if (SETN !== 1'b1) begin
      state <= (state === 1'b1) ? state : 1'bx;
    end else if (last_clock === 1'b0 && CLK === 1'b1) begin
      state <= D;
    end else if ((last_clock === 1'b0 && CLK !== 1'b0) || (last_clock !== 1'b1 && last_clock !== 1'b0 && CLK === 1'b1)) begin
      state <= (state === D) ? state : 1'bx;
    end
    last_clock = CLK;
  end

  assign QN = ~state;

endmodule

// Clock gate with a latch open while the clock is low
module asap7_clock_gate_model (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg open;

  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      open <= ENA | SE;
    end else if (CLK !== 1'b1) begin
      open <= (open === (ENA | SE)) ? open : 1'bx;
    end
  end

  assign GCLK = CLK & open;

endmodule

// Cells
module DFFHQNx1_ASAP7_75t_R (output QN, input D, input CLK);
  asap7_flop_model u_model (.QN(QN), .D(D), .CLK(CLK));
endmodule

module DFFHQNx2_ASAP7_75t_R (output QN, input D, input CLK);
  asap7_flop_model u_model (.QN(QN), .D(D), .CLK(CLK));
endmodule

module DFFHQNx3_ASAP7_75t_R (output QN, input D, input CLK);
  asap7_flop_model u_model (.QN(QN), .D(D), .CLK(CLK));
endmodule

module SDFHx1_ASAP7_75t_R (output QN, input D, input SE, input SI, input CLK);
  asap7_scan_flop_model u_model (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
endmodule

module SDFHx2_ASAP7_75t_R (output QN, input D, input SE, input SI, input CLK);
  asap7_scan_flop_model u_model (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
endmodule

module SDFHx3_ASAP7_75t_R (output QN, input D, input SE, input SI, input CLK);
  asap7_scan_flop_model u_model (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
endmodule

module SDFHx4_ASAP7_75t_R (output QN, input D, input SE, input SI, input CLK);
  asap7_scan_flop_model u_model (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
endmodule

module DFFASRHQNx1_ASAP7_75t_R (output QN, input D, input RESETN, input SETN, input CLK);
  asap7_reset_flop_model u_model (.QN(QN), .D(D), .RESETN(RESETN), .SETN(SETN), .CLK(CLK));
endmodule

module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  asap7_clock_gate_model u_model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx2_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  asap7_clock_gate_model u_model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx3_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  asap7_clock_gate_model u_model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx4_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  asap7_clock_gate_model u_model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx5_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  asap7_clock_gate_model u_model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
