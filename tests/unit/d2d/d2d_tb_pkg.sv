package d2d_tb_pkg;

  // partition model settings, written by the testbench
  int rx_latency = 25;
  int ready_delay [4] = '{0, 0, 0, 0};
  int corrupt_slots [4] = '{0, 0, 0, 0};
  bit drop_lock [4] = '{0, 0, 0, 0};

endpackage
