// Pulse crossing: lone resets of either side, and pulses at the documented spacing
`timescale 1ns/1ps
module pulse_sync_tb;
  logic src_clk = 0, dst_clk = 0;
  logic src_rst = 1, dst_rst = 1;
  logic src_pulse = 0;
  logic dst_pulse;
  realtime src_half = 5.0, dst_half = 6.667;

  always #(src_half) src_clk = ~src_clk;
  always #(dst_half) dst_clk = ~dst_clk;

  pulse_sync dut (.*);

  int passed = 0, failed = 0;
  int arrived = 0;

  task automatic check(bit condition, string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  always @(posedge dst_clk) begin
    if (dst_pulse) arrived++;
    if (dst_rst) check(!dst_pulse, "destination pulse during its reset");
  end

  task automatic reset_both();
    src_rst = 1;
    dst_rst = 1;
    repeat (6) @(negedge src_clk);
    repeat (6) @(negedge dst_clk);
    src_rst = 0;
    dst_rst = 0;
    repeat (10) @(negedge dst_clk);
  endtask

  task automatic send(int pulses, int gap);
    for (int cycle = 0; cycle < pulses * gap; cycle++)
      @(negedge src_clk) src_pulse = (cycle % gap == 0);
    @(negedge src_clk) src_pulse = 0;
  endtask

  task automatic lone_reset(bit source, string what);
    int earlier;
    reset_both();
    arrived = 0;
    send(3, 12);
    repeat (10) @(negedge dst_clk);
    check(arrived == 3, $sformatf("%s: %0d of 3 pulses arrived before the reset", what, arrived));

    earlier = arrived;
    if (source) begin
      src_rst = 1;
      repeat (6) @(negedge src_clk);
      src_rst = 0;
    end else begin
      dst_rst = 1;
      repeat (6) @(negedge dst_clk);
      dst_rst = 0;
    end
    repeat (20) @(negedge dst_clk);
    check(arrived == earlier, $sformatf("%s: %0d destination pulses with no source pulse", what, arrived - earlier));

    // the crossing still works afterwards
    earlier = arrived;
    send(2, 12);
    repeat (10) @(negedge dst_clk);
    check(arrived == earlier + 2, $sformatf("%s: %0d of 2 pulses after the reset", what, arrived - earlier));
  endtask

  // Pulses at least three destination cycles apart, rounded up to whole source cycles.
  task automatic spaced(string what);
    int gap;
    gap = $rtoi($ceil(3.0 * dst_half / src_half));
    if (gap < 1) gap = 1;
    reset_both();
    arrived = 0;
    send(40, gap);
    repeat (10) @(negedge dst_clk);
    check(arrived == 40, $sformatf("%s: %0d of 40 pulses %0d source cycles apart", what, arrived, gap));
  endtask

  initial begin
    // source 100 MHz, destination 75 MHz
    lone_reset(1, "src_rst alone, 100 to 75 MHz");
    lone_reset(0, "dst_rst alone, 100 to 75 MHz");
    spaced("100 to 75 MHz");

    // source 150 MHz, destination 50 MHz
    src_half = 3.333;
    dst_half = 10.0;
    lone_reset(1, "src_rst alone, 150 to 50 MHz");
    lone_reset(0, "dst_rst alone, 150 to 50 MHz");
    spaced("150 to 50 MHz");

    // source 50 MHz, destination 150 MHz
    src_half = 10.0;
    dst_half = 3.333;
    lone_reset(1, "src_rst alone, 50 to 150 MHz");
    lone_reset(0, "dst_rst alone, 50 to 150 MHz");
    spaced("50 to 150 MHz");

    $display("pulse_sync: %0d passed, %0d failed", passed, failed);
    $finish;
  end
endmodule
