  // receive side under test_mode
  bit [3:0] rx_clock_held = 0;

  // with its clock held the phy drives on core_clk, which clocks the receive domain under test_mode
  for (genvar m = 0; m < 4; m++) begin : g_rx_core
    always @(negedge core_clk)
      if (rx_clock_held[m]) begin
        phy_rx_data[m] = channel_word(m);
        rx_rst_n[m] = rx_rst_n_next[m];
      end
  end

  // test_mode gives the receive domains core_clk and holds every reset synchronizer released
  task automatic test_mode_capture(input string what);
    int unsigned falls;
    int unsigned delivered;

    // the transmit buffer is left empty, because its contents under test_mode are not defined
    driver_enable = 0;
    drain({what, ": before"});

    // stop the phy receive clocks high
    @(negedge core_clk);
    test_mode = 1;
    rx_clock_held = 4'hF;

    // the switch of clock can cost a word, after which the link retrains by itself
    wait_cycles(100);
    wait_link_up({what, ": receive on core_clk"});
    falls = link_falls;
    delivered = sink_flits;
    wait_cycles(400);
    check(sink_flits > delivered + 50,
          $sformatf("%s: %0d far-end flits delivered in 400 cycles on core_clk", what, sink_flits - delivered));

    // receive resets must not act
    rx_rst_n_next = 0;
    wait_cycles(24);
    rx_rst_n_next = 4'hF;
    wait_cycles(300);
    check(link_falls == falls && fab_link_up === 1'b1,
          $sformatf("%s: link fell %0d times around a receive reset", what, link_falls - falls));
    drain({what, ": on core_clk"});

    // functional mode again
    @(negedge core_clk);
    test_mode = 0;
    rx_clock_held = 0;
    wait_cycles(100);
    wait_link_up({what, ": after"});
    driver_enable = 1;
    wait_cycles(200);
    drain({what, ": after"});
    check_status_up(what, 0);
  endtask
