module sram_sp256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // the macro draws its clock pin's energy on every edge, enabled or not, so its clock
  // runs only in cycles with ce; without ce the model gives no read data, and the gated
  // one keeps the last word, which nothing reads
  logic gclk;

  macro_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (1'b0),
    .gclk        (gclk)
  );

  fakeram_256x128 u_ram (
    .clk     (gclk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
