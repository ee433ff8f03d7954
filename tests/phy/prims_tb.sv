`timescale 1ns / 1ps
// Checks of the PLL, delay, divider and edge clock models on their own
module prims_tb;
  int errors;

  task automatic expect_true(bit condition, string what);
    if (!condition) begin
      errors++;
      $display("FAIL %s", what);
    end else begin
      $display("ok   %s", what);
    end
  endtask

  // reference with a drift the test can set, in ppm
  logic    ref_clk;
  realtime ref_half;
  bit      ref_run;

  initial begin
    ref_clk  = 1'b0;
    ref_half = 5.0;
    ref_run  = 1'b1;
    forever begin
      /* verilator lint_off ZERODLY */
      #(ref_half);
      /* verilator lint_on ZERODLY */
      if (ref_run) ref_clk = ~ref_clk;
    end
  end

  task automatic set_drift(real ppm);
    ref_half = 5.0 / (1.0 + ppm * 1.0e-6);
  endtask

  // both PLLs as the top level sets them
  logic tx_op, tx_feedback, tx_lock;
  logic core_op, core_os, core_os2, core_feedback, core_lock;

  /* verilator lint_off PINCONNECTEMPTY */
  EHXPLLL #(
    .CLKI_DIV (1), .CLKFB_DIV (3), .CLKOP_DIV (2), .CLKOP_CPHASE (1), .FEEDBK_PATH ("INT_OP")
  ) u_tx_pll (
    .CLKI (ref_clk), .CLKFB (tx_feedback), .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0),
    .PHASESTEP (1'b0), .PHASELOADREG (1'b0), .STDBY (1'b0), .PLLWAKESYNC (1'b0), .RST (1'b0),
    .ENCLKOP (1'b1), .ENCLKOS (1'b1), .ENCLKOS2 (1'b1), .ENCLKOS3 (1'b1),
    .CLKOP (tx_op), .CLKOS (), .CLKOS2 (), .CLKOS3 (), .LOCK (tx_lock), .INTLOCK (), .REFCLK (),
    .CLKINTFB (tx_feedback)
  );

  EHXPLLL #(
    .CLKI_DIV (1), .CLKFB_DIV (1), .CLKOP_DIV (6), .CLKOS_DIV (8), .CLKOS2_DIV (12),
    .CLKOS_ENABLE ("ENABLED"), .CLKOS2_ENABLE ("ENABLED"),
    .CLKOP_CPHASE (5), .CLKOS_CPHASE (7), .CLKOS2_CPHASE (11), .FEEDBK_PATH ("INT_OP")
  ) u_core_pll (
    .CLKI (ref_clk), .CLKFB (core_feedback), .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0),
    .PHASESTEP (1'b0), .PHASELOADREG (1'b0), .STDBY (1'b0), .PLLWAKESYNC (1'b0), .RST (1'b0),
    .ENCLKOP (1'b1), .ENCLKOS (1'b1), .ENCLKOS2 (1'b1), .ENCLKOS3 (1'b1),
    .CLKOP (core_op), .CLKOS (core_os), .CLKOS2 (core_os2), .CLKOS3 (), .LOCK (core_lock), .INTLOCK (),
    .REFCLK (), .CLKINTFB (core_feedback)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // rising edge counts
  int unsigned ref_edges, tx_edges, buf_edges, cmd_edges, mgmt_edges;

  initial begin
    {ref_edges, tx_edges, buf_edges, cmd_edges, mgmt_edges} = '0;
    fork
      forever begin @(posedge ref_clk);  ref_edges++;  end
      forever begin @(posedge tx_op);    tx_edges++;   end
      forever begin @(posedge core_op);  buf_edges++;  end
      forever begin @(posedge core_os);  cmd_edges++;  end
      forever begin @(posedge core_os2); mgmt_edges++; end
    join_none
  end

  // Over a whole number of 40 ns (the common period), every output must give exactly
  // its ratio of reference edges, whatever the drift
  task automatic check_ratios(string label, int periods);
    int unsigned ref0, tx0, buf0, cmd0, mgmt0;
    @(posedge ref_clk);
    #0.1;
    {ref0, tx0, buf0, cmd0, mgmt0} = {ref_edges, tx_edges, buf_edges, cmd_edges, mgmt_edges};
    repeat (4 * periods) @(posedge ref_clk);
    #0.1;
    expect_true(ref_edges - ref0 == 4 * periods, $sformatf("%s: %0d reference edges", label, 4 * periods));
    expect_true(tx_edges - tx0 == 12 * periods,
                $sformatf("%s: tx_pll CLKOP %0d edges, expected %0d", label, tx_edges - tx0, 12 * periods));
    expect_true(buf_edges - buf0 == 4 * periods,
                $sformatf("%s: buf_clk %0d edges, expected %0d", label, buf_edges - buf0, 4 * periods));
    expect_true(cmd_edges - cmd0 == 3 * periods,
                $sformatf("%s: cmd_clk %0d edges, expected %0d", label, cmd_edges - cmd0, 3 * periods));
    expect_true(mgmt_edges - mgmt0 == 2 * periods,
                $sformatf("%s: mgmt_clk %0d edges, expected %0d", label, mgmt_edges - mgmt0, 2 * periods));
  endtask

  // delay line
  logic delay_in, delay_out, loadn, move_pulse, direction, cflag;

  DELAYF #(.DEL_MODE ("USER_DEFINED"), .DEL_VALUE (0)) u_delay (
    .A (delay_in), .LOADN (loadn), .MOVE (move_pulse), .DIRECTION (direction), .Z (delay_out), .CFLAG (cflag)
  );

  task automatic step(logic down, int count);
    direction = down;
    repeat (count) begin
      #1.0 move_pulse = 1'b1;
      #1.0 move_pulse = 1'b0;
    end
    #1.0;
  endtask


  realtime launched;
  realtime arrived;

  task automatic measure(output realtime delay);
    #10.0;
    launched = $realtime;
    delay_in = ~delay_in;
    @(delay_out);
    arrived = $realtime;
    delay = arrived - launched;
    #10.0;
  endtask

  // edge clock stop and divider reset
  logic fast_clk, stop, divider_rst, eclk, sclk;
  int unsigned eclk_edges, sclk_edges;

  ECLKSYNCB u_sync (.ECLKI (fast_clk), .STOP (stop), .ECLKO (eclk));
  CLKDIVF #(.DIV ("2.0")) u_divider (.CLKI (eclk), .RST (divider_rst), .ALIGNWD (1'b0), .CDIVX (sclk));

  initial begin
    fast_clk = 1'b0;
    forever #1.6667 fast_clk = ~fast_clk;
  end

  initial begin
    {eclk_edges, sclk_edges} = '0;
    fork
      forever begin @(posedge eclk); eclk_edges++; end
      forever begin @(posedge sclk); sclk_edges++; end
    join_none
  end

  realtime delay;
  realtime lock_time;
  int unsigned eclk_mark, sclk_mark;

  initial begin
    errors     = 0;
    delay_in   = 1'b0;
    loadn      = 1'b1;
    move_pulse = 1'b0;
    direction  = 1'b0;
    stop       = 1'b0;
    divider_rst = 1'b1;

    // lock, then exact ratios at zero, +200 and -200 ppm
    wait (tx_lock && core_lock);
    lock_time = $realtime;
    expect_true(lock_time > 600.0 && lock_time < 800.0,
                $sformatf("both PLLs lock after 64 steady periods (%0.1f ns)", lock_time));
    check_ratios("nominal", 250);
    set_drift(200.0);
    check_ratios("+200 ppm", 250);
    expect_true(tx_lock && core_lock, "lock held through +200 ppm");
    set_drift(-200.0);
    check_ratios("-200 ppm", 250);
    expect_true(tx_lock && core_lock, "lock held through -200 ppm");

    // reference stops: lock falls, clocks stop, and both relock after it returns
    ref_run = 1'b0;
    #100.0;
    expect_true(!tx_lock && !core_lock, "lock falls when the reference stops");
    eclk_mark = tx_edges;
    #50.0;
    expect_true(tx_edges == eclk_mark, "outputs stop with the reference");
    set_drift(0.0);
    ref_run = 1'b1;
    #1000.0;
    expect_true(tx_lock && core_lock, "both PLLs relock");
    check_ratios("after relock", 50);

    // a stop of 5 us, as long as the reference may be gone on the board
    ref_run = 1'b0;
    #5000.0;
    expect_true(!tx_lock && !core_lock, "lock falls in a 5 us stop");
    ref_run = 1'b1;
    #1000.0;
    expect_true(tx_lock && core_lock, "both PLLs relock after 5 us");
    check_ratios("1 us after a 5 us stop", 50);

    // delay: 25 ps a tap, saturating at 127, reload on LOADN
    measure(delay);
    expect_true(delay < 0.0005, $sformatf("tap 0 adds no delay (%0.3f ns)", delay));
    step(1'b0, 10);
    measure(delay);
    expect_true(delay > 0.2495 && delay < 0.2505, $sformatf("10 taps add 0.250 ns (%0.3f ns)", delay));
    step(1'b0, 117);
    measure(delay);
    expect_true(delay > 3.1745 && delay < 3.1755 && cflag, $sformatf("127 taps add 3.175 ns, CFLAG set (%0.3f ns)", delay));
    step(1'b0, 5);
    measure(delay);
    expect_true(delay > 3.1745 && delay < 3.1755, "moves past 127 are ignored");
    step(1'b1, 27);
    measure(delay);
    expect_true(delay > 2.4995 && delay < 2.5005 && !cflag, $sformatf("27 taps down leave 2.500 ns (%0.3f ns)", delay));
    loadn = 1'b0;
    #2.0 loadn = 1'b1;
    measure(delay);
    expect_true(delay < 0.0005, "LOADN restores DEL_VALUE");
    step(1'b1, 1);
    expect_true(cflag, "CFLAG set moving down at tap 0");

    // divider held in reset, stopped edge clock, then the start-up order
    #20.0;
    expect_true(sclk === 1'b0, "CDIVX low while RST is high");
    stop = 1'b1;
    #20.0;
    eclk_mark = eclk_edges;
    #50.0;
    expect_true(eclk_edges == eclk_mark, "ECLKO stops while STOP is high");
    divider_rst = 1'b0;
    #20.0;
    expect_true(sclk_edges == 0, "no CDIVX edge while the edge clock is stopped");
    stop = 1'b0;
    #100.0;
    eclk_mark = eclk_edges;
    sclk_mark = sclk_edges;
    #200.0;
    expect_true((eclk_edges - eclk_mark) == 2 * (sclk_edges - sclk_mark) ||
                (eclk_edges - eclk_mark) == 2 * (sclk_edges - sclk_mark) + 1 ||
                (eclk_edges - eclk_mark) + 1 == 2 * (sclk_edges - sclk_mark),
                $sformatf("CDIVX is ECLK / 2 (%0d and %0d edges)", eclk_edges - eclk_mark, sclk_edges - sclk_mark));

    $display("prims_tb: %0d error(s)", errors);
    if (errors != 0) $fatal(1, "prims_tb failed");
    $display("prims_tb passed");
    $finish;
  end

  initial begin
    #500_000.0;
    $fatal(1, "prims_tb timed out");
  end
endmodule
