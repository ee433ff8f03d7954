// Crossing blocks reset on one side alone, with the other side's clock running or stopped
`timescale 1ns/1ps
module reset_coupling_tb;
  logic fast_clk = 0, slow_clk = 0;
  bit   fast_on = 1, slow_on = 1;

  // A stopped clock stays low.
  initial forever begin
    #3.333;
    if (fast_on || fast_clk) fast_clk = ~fast_clk;
  end
  initial forever begin
    #5.0;
    if (slow_on || slow_clk) slow_clk = ~slow_clk;
  end

  int passed = 0, failed = 0;

  task automatic check(bit condition, string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // FIFO from fast_clk to slow_clk
  logic        fifo_wr_rst = 1, fifo_rd_rst = 1;
  logic        fifo_wr_valid = 0, fifo_wr_ready, fifo_rd_valid;
  logic [15:0] fifo_wr_data = 0, fifo_rd_data;

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH(16), .DEPTH_LOG2(4)) u_fifo (
    .wr_clk(fast_clk), .wr_rst(fifo_wr_rst), .wr_valid(fifo_wr_valid), .wr_ready(fifo_wr_ready),
    .wr_data(fifo_wr_data), .wr_level(),
    .rd_clk(slow_clk), .rd_rst(fifo_rd_rst), .rd_valid(fifo_rd_valid), .rd_ready(1'b1),
    .rd_data(fifo_rd_data), .rd_level()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic [15:0] fifo_words [$];
  always @(posedge slow_clk) if (fifo_rd_valid) fifo_words.push_back(fifo_rd_data);

  task automatic fifo_write(int count, logic [15:0] first);
    for (int i = 0; i < count; i++) begin
      @(negedge fast_clk);
      fifo_wr_data  = first + 16'(i);
      fifo_wr_valid = 1;
      do @(posedge fast_clk); while (!fifo_wr_ready);
    end
    @(negedge fast_clk);
    fifo_wr_valid = 0;
  endtask

  task automatic fifo_expect(string what, int count, logic [15:0] first);
    check(fifo_words.size() == count,
          $sformatf("%s: %0d words read, %0d expected", what, fifo_words.size(), count));
    for (int i = 0; i < fifo_words.size() && i < count; i++)
      check(fifo_words[i] == first + 16'(i), $sformatf("%s: word %0d is %0h", what, i, fifo_words[i]));
    fifo_words.delete();
  endtask

  // handshake from fast_clk to slow_clk
  logic        hs_src_rst = 1, hs_dst_rst = 1;
  logic        hs_src_valid = 0, hs_src_ready, hs_dst_valid;
  logic [15:0] hs_src_data = 0, hs_dst_data;

  cdc_handshake #(.WIDTH(16)) u_hs (
    .src_clk(fast_clk), .src_rst(hs_src_rst), .src_valid(hs_src_valid), .src_ready(hs_src_ready),
    .src_data(hs_src_data),
    .dst_clk(slow_clk), .dst_rst(hs_dst_rst), .dst_valid(hs_dst_valid), .dst_data(hs_dst_data)
  );

  logic [15:0] hs_words [$];
  always @(posedge slow_clk) if (hs_dst_valid) hs_words.push_back(hs_dst_data);

  // pulses from fast_clk to slow_clk
  logic pulse_src_rst = 1, pulse_dst_rst = 1;
  logic pulse_in = 0, pulse_out;
  int   pulses_out = 0;

  pulse_sync u_pulse (
    .src_clk(fast_clk), .src_rst(pulse_src_rst), .src_pulse(pulse_in),
    .dst_clk(slow_clk), .dst_rst(pulse_dst_rst), .dst_pulse(pulse_out)
  );

  always @(posedge slow_clk) if (pulse_out) pulses_out++;

  task automatic send_pulses(int count);
    for (int i = 0; i < count; i++) begin
      @(negedge fast_clk) pulse_in = 1;
      @(negedge fast_clk) pulse_in = 0;
      repeat (8) @(negedge fast_clk);
    end
  endtask

  // Both sides are reset first, so that each case starts from a cleared toggle.
  task automatic pulse_case(string what, bit src_side, bit stop_src);
    @(negedge slow_clk);
    pulse_src_rst = 1;
    pulse_dst_rst = 1;
    repeat (6) @(negedge slow_clk);
    pulse_src_rst = 0;
    pulse_dst_rst = 0;
    repeat (8) @(negedge slow_clk);
    pulses_out = 0;
    send_pulses(3);
    repeat (10) @(negedge slow_clk);
    check(pulses_out == 3, $sformatf("%s: %0d of 3 pulses before the reset", what, pulses_out));
    if (stop_src) begin
      fast_on = 0;
      #20;
    end
    if (src_side) begin
      @(negedge fast_clk) pulse_src_rst = 1;
      repeat (6) @(negedge fast_clk);
      pulse_src_rst = 0;
    end else begin
      @(negedge slow_clk) pulse_dst_rst = 1;
      repeat (6) @(negedge slow_clk);
      pulse_dst_rst = 0;
    end
    repeat (10) @(negedge slow_clk);
    fast_on = 1;
    repeat (20) @(negedge slow_clk);
    check(pulses_out == 3, $sformatf("%s: %0d pulses after the reset, 3 expected", what, pulses_out));
    send_pulses(1);
    repeat (10) @(negedge slow_clk);
    check(pulses_out == 4, $sformatf("%s: %0d pulses after one more, 4 expected", what, pulses_out));
  endtask

  initial begin
    repeat (5) @(negedge slow_clk);
    fifo_wr_rst = 0; fifo_rd_rst = 0;
    hs_src_rst = 0; hs_dst_rst = 0;
    pulse_src_rst = 0; pulse_dst_rst = 0;
    repeat (8) @(negedge slow_clk);

    // case 1: FIFO read side reset while the write clock is stopped
    fifo_write(7, 16'h0100);
    repeat (12) @(negedge slow_clk);
    fifo_expect("fifo, before the read reset", 7, 16'h0100);
    fast_on = 0;
    #20;
    @(negedge slow_clk) fifo_rd_rst = 1;
    repeat (6) @(negedge slow_clk);
    fifo_rd_rst = 0;
    repeat (20) @(negedge slow_clk);
    fast_on = 1;
    repeat (30) @(negedge slow_clk);
    fifo_expect("fifo, write clock restarted after a read reset", 0, 16'h0);
    fifo_write(5, 16'h0200);
    repeat (12) @(negedge slow_clk);
    fifo_expect("fifo, new words after the read reset", 5, 16'h0200);

    // case 2: FIFO write side reset while the read clock is stopped
    fifo_write(7, 16'h0300);
    repeat (12) @(negedge slow_clk);
    fifo_expect("fifo, before the write reset", 7, 16'h0300);
    slow_on = 0;
    #20;
    @(negedge fast_clk) fifo_wr_rst = 1;
    repeat (6) @(negedge fast_clk);
    fifo_wr_rst = 0;
    repeat (20) @(negedge fast_clk);
    fifo_write(3, 16'h0400);
    slow_on = 1;
    repeat (30) @(negedge slow_clk);
    fifo_expect("fifo, read clock restarted after a write reset", 3, 16'h0400);

    // case 3: handshake destination reset while the source clock is stopped, after the
    // word was taken but before the source saw the acknowledge
    @(negedge fast_clk);
    hs_src_data  = 16'h0500;
    hs_src_valid = 1;
    do @(posedge fast_clk); while (!hs_src_ready);
    @(negedge fast_clk) hs_src_valid = 0;
    wait (hs_dst_valid);
    fast_on = 0;
    @(negedge slow_clk);
    @(negedge slow_clk) hs_dst_rst = 1;
    repeat (6) @(negedge slow_clk);
    hs_dst_rst = 0;
    repeat (20) @(negedge slow_clk);
    fast_on = 1;
    repeat (20) @(negedge slow_clk);
    check(hs_words.size() == 1, $sformatf("handshake: word taken %0d times, once expected", hs_words.size()));
    hs_words.delete();
    @(negedge fast_clk);
    hs_src_data  = 16'h0600;
    hs_src_valid = 1;
    do @(posedge fast_clk); while (!hs_src_ready);
    @(negedge fast_clk) hs_src_valid = 0;
    repeat (20) @(negedge slow_clk);
    check(hs_words.size() == 1 && hs_words[0] == 16'h0600, "handshake: next word taken once");
    hs_words.delete();

    // cases 4 to 6: one side of the pulse crossing reset after an odd number of pulses
    pulse_case("pulse, source reset", 1, 0);
    pulse_case("pulse, destination reset", 0, 0);
    pulse_case("pulse, destination reset with the source clock stopped", 0, 1);

    $display("reset coupling: %0d passed, %0d failed", passed, failed);
    $finish;
  end
endmodule
