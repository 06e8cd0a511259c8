// axi master on the divided clock, driven and sampled at the falling core edge
  task automatic axi_cycle();
    do
      @(negedge core_clk);
    while (axi_clk_phase !== 1'b1);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    axi_cycle();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    while (!(s_axi_awready && s_axi_wready))
      axi_cycle();
    @(negedge core_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    axi_cycle();
    while (!s_axi_bvalid)
      axi_cycle();
    response = s_axi_bresp;
    @(negedge core_clk);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    axi_cycle();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    while (!s_axi_arready)
      axi_cycle();
    @(negedge core_clk);
    s_axi_arvalid = 1'b0;
    axi_cycle();
    while (!s_axi_rvalid)
      axi_cycle();
    data = s_axi_rdata;
    response = s_axi_rresp;
    @(negedge core_clk);
  endtask
