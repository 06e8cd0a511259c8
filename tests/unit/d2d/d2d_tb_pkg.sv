package d2d_tb_pkg;

  // partition model settings, written by the testbench
  int rx_latency = 25;
  int ready_delay [4] = '{0, 0, 0, 0};
  int corrupt_slots [4] = '{0, 0, 0, 0};
  bit drop_lock [4] = '{0, 0, 0, 0};
  // data codewords whose payload carries the marker, read as training with a clean decode
  int marker_slots [4] = '{0, 0, 0, 0};
  // data codewords read as training that fail their decode, as a partner's training codeword would
  int training_slots [4] = '{0, 0, 0, 0};
  // training codewords passed after a read start before one is read as not training, -1 for none
  int untrain_at [4] = '{-1, -1, -1, -1};
  // added to the reported ready slot until the next search
  int ready_offset [4] = '{0, 0, 0, 0};

endpackage
