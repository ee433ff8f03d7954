// Dual-clock FIFO: one side reset while the other side's clock is stopped
`timescale 1ns/1ps
module async_fifo_stop_tb;
  logic wr_clk = 0, rd_clk = 0;
  logic wr_rst = 1, rd_rst = 1;
  logic wr_valid = 0, wr_ready, rd_valid, rd_ready = 1;
  logic [31:0] wr_data = 0, rd_data;
  logic [4:0] wr_level, rd_level;
  bit wr_clock_on = 1, rd_clock_on = 1;

  always #3.333 if (wr_clock_on) wr_clk = ~wr_clk;
  always #5.0 if (rd_clock_on) rd_clk = ~rd_clk;

  async_fifo #(.WIDTH(32), .DEPTH_LOG2(4)) dut (.*);

  int passed = 0, failed = 0;
  logic [31:0] expected [$];
  int delivered = 0;

  task automatic check(bit condition, string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  always @(posedge rd_clk) begin
    if (rd_valid && rd_ready) begin
      delivered++;
      if (expected.size() == 0) check(0, $sformatf("word %0d delivered with nothing written", rd_data));
      else begin
        logic [31:0] want;
        want = expected.pop_front();
        check(rd_data == want, $sformatf("FIFO order: got %0d want %0d", rd_data, want));
      end
    end
  end

  task automatic reset_both();
    wr_rst = 1;
    rd_rst = 1;
    repeat (6) @(negedge rd_clk);
    wr_rst = 0;
    rd_rst = 0;
    repeat (8) @(negedge rd_clk);
  endtask

  // Valid and data change on the falling edge, and a word counts as written when ready
  // was high before the rising edge.
  task automatic write_words(int count, logic [31:0] first);
    int waited = 0;
    @(negedge wr_clk);
    while (!wr_ready && waited < 100) begin
      @(negedge wr_clk);
      waited++;
    end
    check(wr_ready, "write side ready before the words");
    for (int i = 0; i < count; i++) begin
      bit taken;
      wr_data = first + i;
      wr_valid = 1;
      do begin
        taken = wr_ready;
        @(negedge wr_clk);
      end while (!taken);
      expected.push_back(first + i);
    end
    wr_valid = 0;
  endtask

  task automatic drain(string what);
    repeat (40) @(negedge rd_clk);
    check(expected.size() == 0, $sformatf("%s: %0d words not delivered", what, expected.size()));
    expected.delete();
  endtask

  // Stop one side's clock low, reset the other side for six of its own cycles, and
  // restart the stopped clock.
  task automatic stopped_side(bit write_stopped, string what);
    int earlier;
    reset_both();
    write_words(7, 100);
    drain({what, ", first seven words"});

    earlier = delivered;
    if (write_stopped) begin
      @(negedge wr_clk) wr_clock_on = 0;
      repeat (4) @(negedge rd_clk);
      rd_rst = 1;
      repeat (6) @(negedge rd_clk);
      rd_rst = 0;
      repeat (30) @(negedge rd_clk);
      wr_clock_on = 1;
    end else begin
      @(negedge rd_clk) rd_clock_on = 0;
      repeat (4) @(negedge wr_clk);
      wr_rst = 1;
      repeat (6) @(negedge wr_clk);
      wr_rst = 0;
      repeat (30) @(negedge wr_clk);
      rd_clock_on = 1;
    end
    repeat (60) @(negedge rd_clk);
    check(delivered == earlier, $sformatf("%s: %0d words delivered again after the clock restarted", what,
                                         delivered - earlier));

    // fresh words must cross once, in order
    expected.delete();
    earlier = delivered;
    write_words(5, 200);
    drain({what, ", words after the restart"});
    check(delivered == earlier + 5, $sformatf("%s: %0d of 5 new words delivered", what, delivered - earlier));
  endtask

  initial begin
    stopped_side(1, "write clock stopped, read side reset");
    stopped_side(0, "read clock stopped, write side reset");
    $display("async_fifo_stop: %0d passed, %0d failed", passed, failed);
    $finish;
  end
endmodule
