module fec_locator
  import fec_gf_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            syn_valid,
  input  logic [3:0][7:0] syn_value,
  output logic            loc_valid,
  output logic [2:0][7:0] loc_lambda,
  output logic [1:0][7:0] loc_omega,
  output logic [2:0]      loc_length
);

  localparam int CELLS = 7;

  logic [CELLS-1:0][7:0] delta;
  logic [CELLS-1:0][7:0] theta;
  logic [7:0]            gamma;
  logic signed [3:0]     order;
  logic [CELLS-1:0][7:0] delta_in;
  logic [CELLS-1:0][7:0] theta_in;
  logic [7:0]            gamma_in;
  logic signed [3:0]     order_in;
  logic [CELLS:0][7:0]   delta_above;
  logic                  swap;
  logic [3:0]            round;

  // a new codeword enters in place of the register state
  always_comb begin
    if (syn_valid) begin
      delta_in = '0;
      delta_in[3:0] = syn_value;
      delta_in[CELLS-1] = 8'h01;
      theta_in = delta_in;
      gamma_in = 8'h01;
      order_in = 4'sd0;
    end else begin
      delta_in = delta;
      theta_in = theta;
      gamma_in = gamma;
      order_in = order;
    end
  end

  // one iteration of the inversionless array
  assign delta_above = {8'h00, delta_in};
  assign swap = (delta_in[0] != 8'h00) & (order_in >= 4'sd0);

  always_ff @(posedge clk) begin
    for (int i = 0; i < CELLS; i++) begin
      delta[i] <= gf_mul(gamma_in, delta_above[i+1]) ^ gf_mul(delta_in[0], theta_in[i]);
      theta[i] <= swap ? delta_above[i+1] : theta_in[i];
    end
    gamma <= swap ? delta_in[0] : gamma_in;
    order <= swap ? ~order_in : order_in + 4'sd1;
  end

  // four iterations a codeword
  always_ff @(posedge clk) begin
    if (!rst_n)
      round <= '0;
    else
      round <= {round[2:0], syn_valid};
  end

  assign loc_valid = round[3];
  assign loc_lambda = delta[4:2];
  assign loc_omega = delta[1:0];

  // register length from order = r - 2L after four iterations
  assign loc_length = 3'd2 - 3'(order >>> 1);

endmodule
