int seed = 1;
int errors = 0;
int core_cycle = 0;

function automatic void fail(string what);
  errors++;
  if (errors <= 20)
    $display("error: %s at cycle %0d", what, core_cycle);
endfunction

// core clock
initial core_clk = 1'b0;
always #0.5ns core_clk = ~core_clk;

always @(posedge core_clk)
  core_cycle <= core_cycle + 1;

// a stalled run ends as a failure
initial begin
  #(RUN_LIMIT * 1.0ns);
  $display("error: run still going at cycle %0d", core_cycle);
  $display("reset-random failed");
  $finish;
end

task automatic core_cycles(input int count);
  repeat (count) @(posedge core_clk);
  #0.1ns;
endtask

// start state, folded to one word
function automatic bit [31:0] fold(input logic [32 * STATE_WORDS - 1:0] bits);
  bit [31:0] sum = '0;
  for (int i = 0; i < STATE_WORDS; i++)
    sum ^= bits[32 * i +: 32];
  return sum;
endfunction
