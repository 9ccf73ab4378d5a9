// Wrapper of the 256 x 32 kit SRAM with registered read data on both ports.
module sram_256x32 (
    input  logic        clk,
    input  logic        scan_en,
    // PORT 0: read and write
    input  logic        p0_en,
    input  logic        p0_we,
    input  logic [3:0]  p0_wmask,
    input  logic [7:0]  p0_addr,
    input  logic [31:0] p0_wdata,
    output logic [31:0] p0_rdata,
    // PORT 1: read only
    input  logic        p1_en,
    input  logic [7:0]  p1_addr,
    output logic [31:0] p1_rdata
);

  logic [31:0] dout0;
  logic [31:0] dout1;
  logic        p0_read_q;
  logic        p1_read_q;

  // Chip selects are forced off in shift so that scan never writes the array.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
      .clk0  (clk),
      .csb0  (~(p0_en & ~scan_en)),
      .web0  (~p0_we),
      .wmask0(p0_wmask),
      .addr0 (p0_addr),
      .din0  (p0_wdata),
      .dout0 (dout0),
      .clk1  (clk),
      .csb1  (~(p1_en & ~scan_en)),
      .addr1 (p1_addr),
      .dout1 (dout1)
  );

  // READ CAPTURE
  // The macro drives data after the falling edge and is unknown from shortly after the
  // next rising edge, so each capture register loads only in the cycle after its read.
  always_ff @(posedge clk) begin
    p0_read_q <= p0_en & ~p0_we & ~scan_en;
    p1_read_q <= p1_en & ~scan_en;
  end

  always_ff @(posedge clk) begin
    if (p0_read_q) p0_rdata <= dout0;
    if (p1_read_q) p1_rdata <= dout1;
  end

endmodule
