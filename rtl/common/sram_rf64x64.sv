module sram_rf64x64 (
  input  logic        wclk,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  // the register file draws each clock pin's energy on every edge, enabled or not, so
  // each clock runs only in cycles with its enable; the read data holds either way
  logic gated_wclk;
  logic gated_rclk;

  macro_clock_gate u_write_clock_gate (
    .clk         (wclk),
    .enable      (wen),
    .test_enable (1'b0),
    .gclk        (gated_wclk)
  );

  macro_clock_gate u_read_clock_gate (
    .clk         (rclk),
    .enable      (ren),
    .test_enable (1'b0),
    .gclk        (gated_rclk)
  );

  fakeregfile_64x64 u_ram (
    .wclk      (gated_wclk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (gated_rclk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
