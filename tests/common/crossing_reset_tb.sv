// Crossing blocks with the far side reset at every phase of a transfer on the running side
`timescale 1ps/1ps
module crossing_reset_family #(
  parameter bit HANDSHAKE = 1'b0,   // cdc_handshake, else async_fifo
  parameter bit FAR_WRITE = 1'b0,   // the far side is the write or source side
  parameter int RUN_HALF  = 3333,   // ps
  parameter int FAR_HALF  = 5000
) (
  output bit done,
  output int cases,
  output int failed_cases
);
  localparam int FAR_PHASE = 1171;

  string name;
  initial begin
    string block, side;
    block = "async_fifo";
    side  = FAR_WRITE ? "write" : "read";
    if (HANDSHAKE) begin
      block = "cdc_handshake";
      side  = FAR_WRITE ? "source" : "destination";
    end
    name = $sformatf("%s, far %s side, running %0.1f MHz, far %0.1f MHz", block, side,
                     500000.0 / RUN_HALF, 500000.0 / FAR_HALF);
  end

  // clocks
  logic run_clk = 1'b0, far_clk = 1'b0;
  always #(RUN_HALF) run_clk = ~run_clk;
  initial begin
    #(FAR_PHASE);
    forever #(FAR_HALF) far_clk = ~far_clk;
  end

  logic run_rst = 1'b1, far_rst = 1'b1;
  logic in_clk, out_clk, in_rst, out_rst;
  assign in_clk  = FAR_WRITE ? far_clk : run_clk;
  assign out_clk = FAR_WRITE ? run_clk : far_clk;
  assign in_rst  = FAR_WRITE ? far_rst : run_rst;
  assign out_rst = FAR_WRITE ? run_rst : far_rst;

  // block under test
  logic        in_valid = 1'b0, in_ready, out_valid, out_ready = 1'b1;
  logic [63:0] in_data = '0, out_data;

  if (HANDSHAKE) begin : g_handshake
    cdc_handshake #(.WIDTH(64)) u_dut (
      .src_clk(in_clk), .src_rst(in_rst), .src_valid(in_valid), .src_ready(in_ready), .src_data(in_data),
      .dst_clk(out_clk), .dst_rst(out_rst), .dst_valid(out_valid), .dst_data(out_data));
  end else begin : g_fifo
    /* verilator lint_off PINCONNECTEMPTY */
    async_fifo #(.WIDTH(64), .DEPTH_LOG2(3)) u_dut (
      .wr_clk(in_clk), .wr_rst(in_rst), .wr_valid(in_valid), .wr_ready(in_ready), .wr_data(in_data),
      .wr_level(),
      .rd_clk(out_clk), .rd_rst(out_rst), .rd_valid(out_valid), .rd_ready(out_ready), .rd_data(out_data),
      .rd_level());
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // results
  int errors = 0;
  int case_errors = 0;
  int case_offset, case_length;

  task automatic check(bit condition, string what);
    if (!condition) begin
      errors++;
      if (case_errors++ < 3)
        $display("FAIL %0d ps %s, reset %0d ps after the accept for %0d ps: %s",
                 $time, name, case_offset, case_length, what);
    end
  endtask

  // Word n carries n and its complement, so a torn or stale word shows.
  function automatic logic [63:0] word_of(int seq);
    return {~32'(seq), 32'(seq)};
  endfunction

  int   next_seq = 0;          // words accepted so far
  int   barrier = -1;          // last word accepted before the latest far reset
  int   last_delivered = -1;
  int   lost = 0;              // words accepted and dropped by a reset
  bit   sending = 1'b0;
  bit   eager = 1'b0;          // offer a word on every edge
  event accepted;

  // write side
  always @(posedge in_clk) begin
    if (in_valid && in_ready) begin
      check(!far_rst, $sformatf("word %0d accepted while the far side is in reset", next_seq));
      next_seq++;
      -> accepted;
    end
    in_valid <= sending && (eager || $urandom % 4 != 0);
    in_data  <= word_of(next_seq);
  end

  // read side
  task automatic deliver(logic [63:0] word);
    int seq;
    seq = int'(word[31:0]);
    if (word[63:32] != ~word[31:0]) begin
      check(1'b0, $sformatf("corrupted word %h delivered", word));
    end else if (seq >= next_seq) begin
      check(1'b0, $sformatf("word %0d delivered, only %0d accepted", seq, next_seq));
    end else if (seq <= last_delivered) begin
      check(1'b0, $sformatf("word %0d delivered again after word %0d", seq, last_delivered));
    end else begin
      check(seq > barrier, $sformatf("word %0d, accepted before the reset, delivered after it", seq));
      for (int s = last_delivered + 1; s < seq; s++) begin
        if (s > barrier) begin
          check(1'b0, $sformatf("word %0d lost with no reset after it was accepted", s));
          break;
        end
        lost++;
      end
      last_delivered = seq;
    end
  endtask

  always @(posedge out_clk) begin
    if (out_valid && (HANDSHAKE || out_ready)) deliver(out_data);
    out_ready <= HANDSHAKE || ($urandom % 5 != 0);
  end

  // Both sides drop ready and valid in the instant the far reset asserts.
  always @(posedge far_rst) begin
    barrier = next_seq - 1;
    #10;
    check(!in_ready && !out_valid,
          $sformatf("ready %0b valid %0b 10 ps after the far reset asserted", in_ready, out_valid));
  end

  // Reset edges are kept at least 3 ps from every clock edge, as the order of two events in
  // one instant of the simulation says nothing about the hardware.
  function automatic longint clear_of_edges(longint t);
    longint r, run_half, far_half;
    run_half = longint'(RUN_HALF);
    far_half = longint'(FAR_HALF);
    for (int pass = 0; pass < 4; pass++) begin
      r = t % run_half;
      if (r < 3 || run_half - r < 3) t += 7;
      r = (t - longint'(FAR_PHASE)) % far_half;
      if (r < 3 || far_half - r < 3) t += 7;
    end
    return t;
  endfunction

  /* verilator lint_off ZERODLY */
  task automatic wait_until(longint t);
    if (t > $time) #(t - $time);
  endtask
  /* verilator lint_on ZERODLY */

  task automatic run_case(int offset, int length);
    longint t;
    int     errors_at_start;
    int     settle_cycles;

    case_offset = offset;
    case_length = length;
    case_errors = 0;
    errors_at_start = errors;
    settle_cycles = 30;
    sending = 1'b1;
    repeat (12) @(posedge out_clk);

    @(accepted);
    t = clear_of_edges($time + longint'(offset));
    wait_until(t);
    far_rst = 1'b1;
    t = clear_of_edges(t + longint'(length));
    wait_until(t);
    far_rst = 1'b0;

    // The write side starts again on the third edge of its own clock, and a word offered
    // in the cycle after it is taken.
    eager = 1'b1;
    for (int edge_count = 1; edge_count <= 4; edge_count++) begin
      int accepted_before;
      accepted_before = next_seq;
      @(posedge in_clk);
      #50;
      if (edge_count == 2) check(!in_ready, "write side ready on the second edge after the reset");
      if (edge_count == 3) check(in_ready, "write side not ready on the third edge after the reset");
      if (edge_count == 4)
        check(next_seq == accepted_before + 1, "word offered in the first cycle after the reset not taken");
    end
    eager = 1'b0;

    repeat (settle_cycles) @(posedge out_clk);
    repeat (settle_cycles) @(posedge in_clk);
    sending = 1'b0;
    repeat (settle_cycles) @(posedge out_clk);
    repeat (settle_cycles) @(posedge in_clk);

    check(next_seq - 1 > barrier, "no word accepted after the reset");
    check(last_delivered == next_seq - 1,
          $sformatf("words %0d to %0d, accepted after the reset, never delivered", last_delivered + 1, next_seq - 1));
    cases++;
    if (errors != errors_at_start) failed_cases++;
  endtask

  // sweep of the reset over the whole life of a transfer, short and long
  initial begin
    int window;
    window = 16 * ((RUN_HALF > FAR_HALF) ? RUN_HALF : FAR_HALF);
    #50_300;
    run_rst = 1'b0;
    far_rst = 1'b0;
    #100_000;
    for (int offset = 100; offset < window; offset += 450) begin
      run_case(offset, 3 * FAR_HALF / 5);
      run_case(offset, 8 * FAR_HALF);
    end
    $display("%s: %0d cases, %0d failed, %0d words accepted, %0d lost to a reset",
             name, cases, failed_cases, next_seq, lost);
    done = 1'b1;
  end
endmodule

module crossing_reset_tb;
  localparam int FAMILIES = 8;
  bit done [FAMILIES];
  int cases [FAMILIES];
  int failed [FAMILIES];

  // both blocks, far side reading or writing, running side slower or faster
  for (genvar family = 0; family < FAMILIES; family++) begin : g_family
    crossing_reset_family #(
      .HANDSHAKE(family[2]),
      .FAR_WRITE(family[1]),
      .RUN_HALF (family[0] ? 5000 : 3333),
      .FAR_HALF (family[0] ? 3333 : 5000)
    ) u_family (done[family], cases[family], failed[family]);
  end

  initial begin
    int passed_total, failed_total;
    bit all_done;
    do begin
      #1_000_000;
      all_done = 1'b1;
      foreach (done[i]) if (!done[i]) all_done = 1'b0;
    end while (!all_done);
    passed_total = 0;
    failed_total = 0;
    foreach (cases[i]) begin
      passed_total += cases[i] - failed[i];
      failed_total += failed[i];
    end
    $display("crossing_reset: %0d passed, %0d failed", passed_total, failed_total);
    $finish;
  end

  initial begin
    #50_000_000_000;
    $display("crossing_reset: time limit reached");
    $display("crossing_reset: 0 passed, 1 failed");
    $finish;
  end
endmodule
