int unknown_first [string];
int unknown_count [string];
int data_first [string];
int data_count [string];
int checked_cycles = 0;
int window_first = -1;
int window_last = -1;
int stalls = 0;

function automatic void control_unknown(string name, int cycle);
  if (!unknown_count.exists(name)) begin
    unknown_count[name] = 0;
    unknown_first[name] = cycle;
    $display("unknown %s at cycle %0d", name, cycle);
  end
  unknown_count[name]++;
endfunction

function automatic void data_unknown(string name, int cycle);
  if (!data_count.exists(name)) begin
    data_count[name] = 0;
    data_first[name] = cycle;
  end
  data_count[name]++;
endfunction

function automatic void stall(string what, int cycle);
  stalls++;
  $display("unknown outcome: %s, no answer by cycle %0d", what, cycle);
endfunction

task automatic check_cycle(input int cycle);
  if (window_first < 0)
    window_first = cycle;
  window_last = cycle;
  checked_cycles++;
  check_outputs(cycle);
endtask

function automatic void report();
  $display("window cycles %0d to %0d, %0d cycles checked", window_first, window_last, checked_cycles);
  foreach (unknown_count[name])
    $display("unknown %s in %0d cycles, first at cycle %0d", name, unknown_count[name], unknown_first[name]);
  foreach (data_count[name])
    $display("data %s has unknown bits in %0d cycles, first at cycle %0d (reported only)",
             name, data_count[name], data_first[name]);
  if (checked_cycles > 0 && unknown_count.size() == 0 && stalls == 0)
    $display("xcheck passed");
  else
    $display("xcheck failed");
endfunction
