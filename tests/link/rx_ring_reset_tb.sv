// Receive ring: a frame cut by a sink reset is never delivered in part, with the ring's
// clock running or stopped through the reset
`timescale 1ns/1ps
module rx_ring_reset_tb;
  import hba_pkg::*;

  logic ring_clk = 0, sink_clk = 0;
  bit   ring_on = 1;

  // A stopped clock stays low.
  initial forever begin
    #3.333;
    if (ring_on || ring_clk) ring_clk = ~ring_clk;
  end
  always #6.667 sink_clk = ~sink_clk;

  logic        rst = 1, sink_rst = 1;
  logic        write = 0, commit = 0;
  frame_word_t write_data = '0;
  logic        sink_valid, sink_ready = 0;
  frame_word_t sink_data;

  /* verilator lint_off PINCONNECTEMPTY */
  link_rx_ring #(.DEPTH_LOG2(9)) u_ring (
    .clk(ring_clk), .rst(rst), .cross_rst(rst), .flush(1'b0),
    .write(write), .write_data(write_data), .commit(commit), .rewind(1'b0), .space(),
    .taken(), .sink_drop(),
    .sink_clk(sink_clk), .sink_rst(sink_rst), .sink_valid(sink_valid), .sink_ready(sink_ready),
    .sink_data(sink_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  int passed = 0, failed = 0;

  task automatic check(bit condition, string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  frame_word_t words [$];
  always @(posedge sink_clk) if (sink_valid && sink_ready) words.push_back(sink_data);

  // frame of length words, data carrying the frame number and the word index
  task automatic send_frame(int number, int length);
    for (int i = 0; i < length; i++) begin
      @(negedge ring_clk);
      write      = 1;
      write_data = '{sof: i == 0, eof: i == length - 1, data: {8'(number), 24'(i)}};
    end
    @(negedge ring_clk) write = 0;
    repeat (2) @(negedge ring_clk);
    commit = 1;
    @(negedge ring_clk) commit = 0;
  endtask

  // what the sink got is whole frames only, and exactly the frames expected
  task automatic expect_frames(string what, int numbers [$], int length);
    int index = 0;
    check(words.size() == numbers.size() * length,
          $sformatf("%s: %0d words delivered, %0d expected", what, words.size(), numbers.size() * length));
    foreach (words[i]) begin
      int number = index / length;
      int word = index % length;
      if (number < numbers.size())
        check(words[i].data == {8'(numbers[number]), 24'(word)} && words[i].sof == (word == 0)
              && words[i].eof == (word == length - 1),
              $sformatf("%s: word %0d is %0h (sof %0b, eof %0b)", what, i, words[i].data,
                        words[i].sof, words[i].eof));
      index++;
    end
    words.delete();
  endtask

  task automatic reset_sink(bit stop_ring);
    if (stop_ring) begin
      ring_on = 0;
      #20;
    end
    @(negedge sink_clk) sink_rst = 1;
    repeat (6) @(negedge sink_clk);
    sink_rst = 0;
    repeat (10) @(negedge sink_clk);
    ring_on = 1;
  endtask

  initial begin
    repeat (5) @(negedge sink_clk);
    rst = 0; sink_rst = 0;
    repeat (10) @(negedge sink_clk);

    // frames pass whole
    sink_ready = 1;
    send_frame(1, 8);
    repeat (40) @(negedge sink_clk);
    expect_frames("before any reset", '{1}, 8);

    // case 1: sink reset with the ring clock running, the sink stalled mid-frame
    sink_ready = 0;
    send_frame(2, 40);
    repeat (40) @(negedge sink_clk);
    reset_sink(0);
    sink_ready = 1;
    repeat (100) @(negedge sink_clk);
    send_frame(3, 5);
    repeat (40) @(negedge sink_clk);
    expect_frames("sink reset, ring clock running", '{3}, 5);

    // case 2: the same with the ring clock stopped through the sink reset
    sink_ready = 0;
    send_frame(4, 40);
    repeat (40) @(negedge sink_clk);
    reset_sink(1);
    sink_ready = 1;
    repeat (100) @(negedge sink_clk);
    send_frame(5, 5);
    repeat (40) @(negedge sink_clk);
    expect_frames("sink reset, ring clock stopped", '{5}, 5);

    $display("rx ring reset: %0d passed, %0d failed", passed, failed);
    $finish;
  end
endmodule
