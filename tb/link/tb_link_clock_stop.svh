// Core clock stop of the link testbench, included in tb_link

  // B's core clock stopped for whole cycles in mid-traffic, with no reset. The link's core side shows the
  // unpacker whole flits only and restarts the link when the clock returns. The stops of whole superframes
  // (32 and 64 cycles) leave the crossing index in step, so only the missed core edge gives them away. A stop
  // of one cycle is reported as a loss only with the second word after it, and it loses an RX word in three
  // cases out of four, so it is tried four times.
  task automatic core_clock_stop();
    int stops [11] = '{1, 1, 1, 1, 2, 7, 32, 45, 64, 150, 0};
    int resets_before, good_before;

    stops[10] = 200 + $urandom_range(100);
    release_ends(200 + $urandom_range(3000), 200 + $urandom_range(3000));
    wait_active("training", train_flits);
    foreach (stops[k]) begin
      wait_flits(60 + $urandom_range(40));
      repeat ($urandom_range(95)) @(posedge b_sclk);
      resets_before = b_link_resets;
      good_before = b_good;
      b_disturbed = 1;
      b_core_clock.stop_for(stops[k]);
      wait_flits(20);
      if (b_link_resets > resets_before)
        pass($sformatf("core clock stopped for %0d cycles: B restarts the link", stops[k]));
      else
        fail($sformatf("core clock stopped for %0d cycles: B's link stays in state %0d", stops[k], b_state));
      wait_active($sformatf("core clock stopped for %0d cycles", stops[k]), train_flits);
      wait_flits(100);
      if (b_good > good_before + 50 && order_errors == 0)
        pass($sformatf("core clock stopped for %0d cycles: traffic again, %0d flits to B in order", stops[k],
                       b_good - good_before));
      else
        fail($sformatf("core clock stopped for %0d cycles: %0d flits to B, %0d order errors", stops[k],
                       b_good - good_before, order_errors));
    end

    // A slip of the RX superframe against an active link's grid, in the cycle that announces a superframe's
    // first flit (grid cycle 28 for PACKER_LEAD of 4)
    resets_before = b_link_resets;
    wait_flits(50);
    @(negedge b_core_clk);
    while (b_link.tx_core.grid != 5'd28)
      @(negedge b_core_clk);
    force b_link.tx_core.rx_superframe = 1'b1;
    @(negedge b_core_clk);
    release b_link.tx_core.rx_superframe;
    wait_flits(20);
    if (b_link_resets > resets_before)
      pass("grid slip while active: B restarts the link");
    else
      fail("grid slip while active: no restart");
    wait_active("grid slip while active", train_flits);
    wait_flits(100);

    if (crc_wrong_ba == 0 && pin_flits_broken == 0)
      pass($sformatf("CRC at the pins: %0d flits right, %0d whole with a good CRC", crc_checks, pin_flits_good));
    else
      fail($sformatf("CRC at the pins: wrong B to A %0d, %0d not whole", crc_wrong_ba, pin_flits_broken));
    if (window_errors == 0)
      pass($sformatf("crossings: %0d captures inside their hold windows", window_checks));
    else
      fail($sformatf("crossings: %0d window violations", window_errors));
    if (order_errors == 0)
      pass($sformatf("scoreboard: %0d flits to B and %0d to A whole and in order, %0d and %0d dropped",
                     b_good, a_good, b_drops, a_drops));
    else
      fail($sformatf("scoreboard: %0d errors", order_errors));
    streams_check();
  endtask
