// Single-port SRAM wrapper

module mtt_sram_1rw #(
  parameter int DEPTH = 256,
  parameter int WIDTH = 32,
  localparam int ADDRESS_BITS = (DEPTH == 64) ? 6 : 8
) (
  input  logic                    clk,
  input  logic                    ce,
  input  logic                    we,
  input  logic [ADDRESS_BITS-1:0] addr,
  input  logic [WIDTH-1:0]        wdata,
  output logic [WIDTH-1:0]        rdata
);

  // Pick the kit macro by size
  if (DEPTH == 256 && WIDTH == 32) begin : g_256x32
    fakeram7_256x32 u_macro (
      .clk     (clk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (rdata)
    );
  end else if (DEPTH == 256 && WIDTH == 34) begin : g_256x34
    fakeram7_256x34 u_macro (
      .clk     (clk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (rdata)
    );
  end else if (DEPTH == 256 && WIDTH == 64) begin : g_256x64
    fakeram_256x64 u_macro (
      .clk     (clk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (rdata)
    );
  end else if (DEPTH == 256 && WIDTH == 128) begin : g_256x128
    fakeram_256x128 u_macro (
      .clk     (clk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (rdata)
    );
  end else if (DEPTH == 64 && WIDTH == 256) begin : g_64x256
    fakeram7_64x256 u_macro (
      .clk     (clk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (rdata)
    );
  end else begin : g_no_macro
    // Refer to a module that does not exist, so that elaboration stops on a size the kit lacks
    mtt_sram_size_not_in_kit u_macro (
      .rd_out (rdata)
    );
  end

endmodule
