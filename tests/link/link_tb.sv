// Two links back to back: an initiator (A) and a bridge-role far end (B) over bit-level lanes
`timescale 1ps / 1ps
module link_tb
  import hba_pkg::*;
  import link_pkg::*;
  import link_tb_pkg::*;
#(
  parameter int LANES = 8
);
  // clocks: the two transmit clocks differ by 150 ppm
  logic a_tx_clk = 1'b0, b_tx_clk = 1'b0, cmd_clk = 1'b0, buf_clk = 1'b0;
  logic a_rx_run = 1'b1, b_rx_run = 1'b1;
  logic a_rx_clk, b_rx_clk;

  always begin #3333 a_tx_clk = 1'b1; #3334 a_tx_clk = 1'b0; end
  always begin #3333 b_tx_clk = 1'b1; #3333 b_tx_clk = 1'b0; end
  always begin #6666 cmd_clk = 1'b1; #6667 cmd_clk = 1'b0; end
  always begin #5000 buf_clk = 1'b1; #5000 buf_clk = 1'b0; end

  assign a_rx_clk = b_tx_clk && a_rx_run;
  assign b_rx_clk = a_tx_clk && b_rx_run;

  // resets, one per clock domain and instance
  logic a_rx_rst = 1'b1, a_tx_rst = 1'b1, a_cmd_rst = 1'b1, a_buf_rst = 1'b1;
  logic b_rx_rst = 1'b1, b_tx_rst = 1'b1, b_cmd_rst = 1'b1, b_buf_rst = 1'b1;
  logic board_rst = 1'b1;

  // lanes
  logic [4*LANES-1:0] a_tx_nib, b_tx_nib, a_rx_nib, b_rx_nib;
  logic [LANES-1:0]   a_loadn, a_move, a_direction, a_cflag;
  logic [LANES-1:0]   b_loadn, b_move, b_direction, b_cflag;

  link_tb_channel #(.LANES(LANES)) u_ab (
    .clk(a_tx_clk), .tx_nib(a_tx_nib), .rx_nib(b_rx_nib),
    .dly_loadn(b_loadn), .dly_move(b_move), .dly_direction(b_direction), .dly_cflag(b_cflag)
  );
  // Words can be put on the B to A lanes in place of B's own, one word a cycle on eight
  // lanes.
  logic [4*LANES-1:0] ba_nib;
  logic [31:0]        inject_words [$];
  logic               injecting = 1'b0;
  logic [31:0]        inject_word;
  logic               inject_upper = 1'b0;

  // With inject_after_idle set, the words wait for the first idle word that B sends after
  // a training block and then go right behind it, on four lanes too. B's own words are
  // held back meanwhile and follow them, so the far end's stream stays whole. A marker
  // counts only while B trains, because a frame word can be all ones as well.
  bit                 inject_after_idle = 1'b0;
  bit                 marker_passed = 1'b0;
  int                 idle_slots = 0;
  bit                 inserting = 1'b0;
  logic [4*LANES-1:0] held_slots [$];
  logic [4*LANES-1:0] held_slot;

  always @(posedge b_tx_clk) begin
    logic start;
    start = !inject_after_idle;
    if (inject_after_idle && inject_words.size() != 0) begin
      if (b_tx_nib == '1 && u_b.u_tx.u_send.state == LS_TRAIN) begin
        marker_passed = 1'b1;
        idle_slots = 0;
      end else if (marker_passed && b_tx_nib == (4*LANES)'(IDLE_WORD)) begin
        idle_slots++;
      end
      if (idle_slots == (LANES == 8 ? 1 : 2)) begin
        start = 1'b1;
        inserting <= 1'b1;
        inject_after_idle = 1'b0;
        marker_passed = 1'b0;
        idle_slots = 0;
      end
    end

    if (inserting) held_slots.push_back(b_tx_nib);
    if (injecting && LANES == 4 && !inject_upper) begin
      inject_upper <= 1'b1;
    end else if (start && inject_words.size() != 0) begin
      inject_word  <= inject_words.pop_front();
      injecting    <= 1'b1;
      inject_upper <= 1'b0;
    end else begin
      injecting    <= 1'b0;
      inject_upper <= 1'b0;
      if (inserting && held_slots.size() != 0) held_slot <= held_slots.pop_front();
    end
  end
  assign ba_nib = injecting ? (4*LANES)'(inject_upper ? inject_word >> 16 : inject_word)
                : (inserting && !injecting) ? held_slot : b_tx_nib;

  link_tb_channel #(.LANES(LANES)) u_ba (
    .clk(b_tx_clk), .tx_nib(ba_nib), .rx_nib(a_rx_nib),
    .dly_loadn(a_loadn), .dly_move(a_move), .dly_direction(a_direction), .dly_cflag(a_cflag)
  );

  // frame streams
  epoch_t      a_epoch, b_epoch;
  logic        a_up, b_up, a_loss, b_loss, a_src0_sent, b_src0_sent;
  logic [2:0]  a_src_valid, a_src_ready, b_src_valid, b_src_ready;
  frame_word_t a_src_data [3];
  frame_word_t b_src_data [3];
  logic        a_sink_a_valid, a_sink_a_ready, a_sink_b_valid, a_sink_b_ready;
  logic        b_sink_a_valid, b_sink_a_ready, b_sink_b_valid, b_sink_b_ready;
  frame_word_t a_sink_a_data, a_sink_b_data, b_sink_a_data, b_sink_b_data;

  link_tb_source #(.STREAM(0)) u_a_src0 (.clk(cmd_clk), .rst(a_cmd_rst), .epoch(a_epoch),
    .valid(a_src_valid[0]), .ready(a_src_ready[0]), .data(a_src_data[0]));
  link_tb_source #(.STREAM(1)) u_a_src1 (.clk(buf_clk), .rst(a_buf_rst), .epoch(a_epoch),
    .valid(a_src_valid[1]), .ready(a_src_ready[1]), .data(a_src_data[1]));
  link_tb_source #(.STREAM(2)) u_a_src2 (.clk(buf_clk), .rst(a_buf_rst), .epoch(a_epoch),
    .valid(a_src_valid[2]), .ready(a_src_ready[2]), .data(a_src_data[2]));
  link_tb_source #(.STREAM(4)) u_b_src0 (.clk(cmd_clk), .rst(b_cmd_rst), .epoch(b_epoch),
    .valid(b_src_valid[0]), .ready(b_src_ready[0]), .data(b_src_data[0]));
  link_tb_source #(.STREAM(5)) u_b_src1 (.clk(buf_clk), .rst(b_buf_rst), .epoch(b_epoch),
    .valid(b_src_valid[1]), .ready(b_src_ready[1]), .data(b_src_data[1]));
  link_tb_source #(.STREAM(6)) u_b_src2 (.clk(buf_clk), .rst(b_buf_rst), .epoch(b_epoch),
    .valid(b_src_valid[2]), .ready(b_src_ready[2]), .data(b_src_data[2]));

  link_tb_sink #(.FIRST_STREAM(4), .SINK_B(1'b0)) u_a_sink_a (.clk(cmd_clk), .rst(a_cmd_rst),
    .valid(a_sink_a_valid), .ready(a_sink_a_ready), .data(a_sink_a_data));
  link_tb_sink #(.FIRST_STREAM(4), .SINK_B(1'b1)) u_a_sink_b (.clk(buf_clk), .rst(a_buf_rst),
    .valid(a_sink_b_valid), .ready(a_sink_b_ready), .data(a_sink_b_data));
  link_tb_sink #(.FIRST_STREAM(0), .SINK_B(1'b0)) u_b_sink_a (.clk(cmd_clk), .rst(b_cmd_rst),
    .valid(b_sink_a_valid), .ready(b_sink_a_ready), .data(b_sink_a_data));
  link_tb_sink #(.FIRST_STREAM(0), .SINK_B(1'b1)) u_b_sink_b (.clk(buf_clk), .rst(b_buf_rst),
    .valid(b_sink_b_valid), .ready(b_sink_b_ready), .data(b_sink_b_data));

  // register ports
  logic     a_req_valid = 1'b0, a_req_ready, a_rsp_valid, b_req_valid = 1'b0, b_req_ready, b_rsp_valid;
  reg_req_t a_req = '0, b_req = '0;
  reg_rsp_t a_rsp, b_rsp;
  logic     a_advance = 1'b0, b_advance = 1'b0;

  link_top #(.LANES(LANES), .ROLE("initiator")) u_a (
    .rx_clk(a_rx_clk), .rx_rst({RX_RESETS{a_rx_rst}}), .rx_nib(a_rx_nib),
    .rx_dly_loadn(a_loadn), .rx_dly_move(a_move), .rx_dly_direction(a_direction),
    .rx_dly_cflag(a_cflag),
    .tx_clk(a_tx_clk), .tx_rst({TX_RESETS{a_tx_rst}}), .tx_nib(a_tx_nib),
    .sink_a_clk(cmd_clk), .sink_a_rst(a_cmd_rst), .sink_a_valid(a_sink_a_valid),
    .sink_a_ready(a_sink_a_ready), .sink_a_data(a_sink_a_data),
    .sink_b_clk(buf_clk), .sink_b_rst(a_buf_rst), .sink_b_valid(a_sink_b_valid),
    .sink_b_ready(a_sink_b_ready), .sink_b_data(a_sink_b_data),
    .src0_clk(cmd_clk), .src0_rst(a_cmd_rst), .src0_valid(a_src_valid[0]),
    .src0_ready(a_src_ready[0]), .src0_data(a_src_data[0]), .src0_sent(a_src0_sent),
    .src1_clk(buf_clk), .src1_rst(a_buf_rst), .src1_valid(a_src_valid[1]),
    .src1_ready(a_src_ready[1]), .src1_data(a_src_data[1]),
    .src2_clk(buf_clk), .src2_rst(a_buf_rst), .src2_valid(a_src_valid[2]),
    .src2_ready(a_src_ready[2]), .src2_data(a_src_data[2]),
    .core_clk(cmd_clk), .core_rst(a_cmd_rst), .core_board_rst(board_rst), .link_up(a_up), .epoch(a_epoch), .loss(a_loss),
    .epoch_advance(a_advance),
    .reg_req_valid(a_req_valid), .reg_req_ready(a_req_ready), .reg_req(a_req),
    .reg_rsp_valid(a_rsp_valid), .reg_rsp(a_rsp)
  );

  link_top #(.LANES(LANES), .ROLE("bridge")) u_b (
    .rx_clk(b_rx_clk), .rx_rst({RX_RESETS{b_rx_rst}}), .rx_nib(b_rx_nib),
    .rx_dly_loadn(b_loadn), .rx_dly_move(b_move), .rx_dly_direction(b_direction),
    .rx_dly_cflag(b_cflag),
    .tx_clk(b_tx_clk), .tx_rst({TX_RESETS{b_tx_rst}}), .tx_nib(b_tx_nib),
    .sink_a_clk(cmd_clk), .sink_a_rst(b_cmd_rst), .sink_a_valid(b_sink_a_valid),
    .sink_a_ready(b_sink_a_ready), .sink_a_data(b_sink_a_data),
    .sink_b_clk(buf_clk), .sink_b_rst(b_buf_rst), .sink_b_valid(b_sink_b_valid),
    .sink_b_ready(b_sink_b_ready), .sink_b_data(b_sink_b_data),
    .src0_clk(cmd_clk), .src0_rst(b_cmd_rst), .src0_valid(b_src_valid[0]),
    .src0_ready(b_src_ready[0]), .src0_data(b_src_data[0]), .src0_sent(b_src0_sent),
    .src1_clk(buf_clk), .src1_rst(b_buf_rst), .src1_valid(b_src_valid[1]),
    .src1_ready(b_src_ready[1]), .src1_data(b_src_data[1]),
    .src2_clk(buf_clk), .src2_rst(b_buf_rst), .src2_valid(b_src_valid[2]),
    .src2_ready(b_src_ready[2]), .src2_data(b_src_data[2]),
    .core_clk(cmd_clk), .core_rst(b_cmd_rst), .core_board_rst(board_rst), .link_up(b_up), .epoch(b_epoch), .loss(b_loss),
    .epoch_advance(b_advance),
    .reg_req_valid(b_req_valid), .reg_req_ready(b_req_ready), .reg_req(b_req),
    .reg_rsp_valid(b_rsp_valid), .reg_rsp(b_rsp)
  );

  // ports in reset never take a transfer
  int errors = 0;
  int a_losses = 0, b_losses = 0;

  task automatic fail(string what);
    errors++;
    $display("%0t FAIL %s", $time, what);
  endtask

  int a_sent_pulses = 0;
  always @(posedge cmd_clk) begin
    if (a_src0_sent) a_sent_pulses++;
    if (a_cmd_rst && (a_src_ready[0] || a_sink_a_valid || a_req_ready)) fail("A cmd port active in reset");
    if (b_cmd_rst && (b_src_ready[0] || b_sink_a_valid || b_req_ready)) fail("B cmd port active in reset");
    if (a_loss) a_losses++;
    if (b_loss) b_losses++;
  end
  always @(posedge buf_clk) begin
    if (a_buf_rst && (a_src_ready[1] || a_src_ready[2] || a_sink_b_valid)) fail("A buf port active in reset");
    if (b_buf_rst && (b_src_ready[1] || b_src_ready[2] || b_sink_b_valid)) fail("B buf port active in reset");
  end

  // register access on instance A (or B)
  task automatic reg_access(bit on_b, bit write, logic [5:0] offset, logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    if (!on_b) begin
      a_req.write = write; a_req.addr = {10'd0, offset}; a_req.wdata = wdata;
      a_req_valid = 1'b1;
      do @(posedge cmd_clk); while (!a_req_ready);
      #1 a_req_valid = 1'b0;
      @(posedge cmd_clk);
      if (!a_rsp_valid) fail("no register response one cycle after the request");
      rdata = a_rsp.rdata; error = a_rsp.error;
    end else begin
      b_req.write = write; b_req.addr = {10'd0, offset}; b_req.wdata = wdata;
      b_req_valid = 1'b1;
      do @(posedge cmd_clk); while (!b_req_ready);
      #1 b_req_valid = 1'b0;
      @(posedge cmd_clk);
      if (!b_rsp_valid) fail("no register response one cycle after the request");
      rdata = b_rsp.rdata; error = b_rsp.error;
    end
  endtask

  task automatic read_reg(bit on_b, logic [5:0] offset, output logic [31:0] value);
    logic error;
    reg_access(on_b, 1'b0, offset, '0, value, error);
  endtask

  task automatic show_registers(bit on_b);
    logic [31:0] value [16];
    logic error;
    for (int i = 0; i < 16; i++) reg_access(on_b, 1'b0, 6'(4 * i), '0, value[i], error);
    $display("%0t %s: state %08x epoch %0d taps %08x %08x lane errors %08x %08x crc %0d frame %0d naks sent %0d received %0d replays %0d retrains %0d losses %0d epoch drops %08x other %08x",
             $time, on_b ? "B" : "A", value[0], value[1], value[2], value[3], value[4], value[5],
             value[6], value[7], value[8], value[9], value[10], value[11], value[12], value[13],
             value[14]);
  endtask

  // scenario helpers
  task automatic wait_cycles(int count);
    repeat (count) @(posedge cmd_clk);
  endtask

  task automatic wait_up(int limit_us, string what);
    int waited;
    waited = 0;
    while (!(a_up && b_up && a_epoch == b_epoch) && waited < limit_us * 75) begin
      @(posedge cmd_clk);
      waited++;
    end
    if (!(a_up && b_up)) fail($sformatf("link not up within %0d us (%s)", limit_us, what));
    else $display("%0t link up after %0d us (%s), epoch %0d", $time, waited / 75, what, a_epoch);
  endtask

  task automatic sources(bit on);
    u_a_src0.enable = on; u_a_src1.enable = on; u_a_src2.enable = on;
    u_b_src0.enable = on; u_b_src1.enable = on; u_b_src2.enable = on;
  endtask

  task automatic strictness(bit on);
    u_a_sink_a.strict = on; u_a_sink_b.strict = on; u_b_sink_a.strict = on; u_b_sink_b.strict = on;
  endtask

  function automatic int last_for(int stream, int sent_last, bit sink_b);
    for (int s = sent_last; s >= 0; s--) if (to_sink_b(stream, s) == sink_b) return s;
    return -1;
  endfunction

  function automatic bit all_delivered();
    int sent [6];
    sent = '{u_a_src0.last_sent, u_a_src1.last_sent, u_a_src2.last_sent,
             u_b_src0.last_sent, u_b_src1.last_sent, u_b_src2.last_sent};
    for (int s = 0; s < 3; s++) begin
      if (u_b_sink_a.last[s] != last_for(s, sent[s], 1'b0)) return 1'b0;
      if (u_b_sink_b.last[s] != last_for(s, sent[s], 1'b1)) return 1'b0;
      if (u_a_sink_a.last[s] != last_for(s + 4, sent[s + 3], 1'b0)) return 1'b0;
      if (u_a_sink_b.last[s] != last_for(s + 4, sent[s + 3], 1'b1)) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Stops the sources and waits until every frame given whole has arrived.
  task automatic drain(int limit_us);
    int waited;
    sources(1'b0);
    waited = 0;
    while (!all_delivered() && waited < limit_us * 75) begin
      @(posedge cmd_clk);
      waited++;
    end
    if (!all_delivered()) begin
      fail("frames given whole were not all delivered");
      $display("sent %0d %0d %0d %0d %0d %0d", u_a_src0.last_sent, u_a_src1.last_sent,
               u_a_src2.last_sent, u_b_src0.last_sent, u_b_src1.last_sent, u_b_src2.last_sent);
      for (int s = 0; s < 3; s++)
        $display("stream %0d: B sinks %0d %0d, stream %0d: A sinks %0d %0d", s,
                 u_b_sink_a.last[s], u_b_sink_b.last[s], s + 4, u_a_sink_a.last[s], u_a_sink_b.last[s]);
    end
  endtask

  task automatic run_frames(int frames_per_source, int limit_us);
    int waited;
    sources(1'b1);
    waited = 0;
    while (u_a_src2.sent < frames_per_source && waited < limit_us * 75) begin
      @(posedge cmd_clk);
      waited++;
    end
  endtask



  // Source 0 frames of A, from the cycle their first word is offered to their header at
  // B's sink A.
  bit      pass_watch = 1'b0;
  realtime offer_time [int];
  realtime pass_latency [$];
  int      pass_seen = -1;
  always @(posedge cmd_clk) begin
    if (pass_watch && a_src_valid[0] && u_a_src0.index == 0 && !offer_time.exists(u_a_src0.serial))
      offer_time[u_a_src0.serial] = $realtime;
    if (pass_watch && u_b_sink_a.last[0] != pass_seen) begin
      pass_seen = u_b_sink_a.last[0];
      if (offer_time.exists(pass_seen)) pass_latency.push_back($realtime - offer_time[pass_seen]);
    end
  end

  // one source 0 frame of A
  task automatic offer_one();
    u_a_src0.enable = 1'b1;
    do @(posedge cmd_clk); while (!(a_src_valid[0] && a_src_ready[0]));
    #1 u_a_src0.enable = 1'b0;
  endtask

  function automatic realtime worst_latency();
    realtime worst;
    worst = 0;
    foreach (pass_latency[i]) if (pass_latency[i] > worst) worst = pass_latency[i];
    return worst;
  endfunction

  // The checks each scenario makes on counters, read over the register port.
  task automatic expect_counter(bit on_b, logic [5:0] offset, string name, int low, int high);
    logic [31:0] value;
    read_reg(on_b, offset, value);
    if (int'(value[15:0]) < low || int'(value[15:0]) > high)
      fail($sformatf("%s %s is %0d, expected %0d to %0d", on_b ? "B" : "A", name, value[15:0], low, high));
  endtask

  string scenario;
  int seed;

  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "basic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // lane offsets: whole bits 0 to 3, and up to one nibble of skew between lanes
    for (int l = 0; l < LANES; l++) begin
      u_ab.base_bits[l] = $urandom_range(0, 3) + 4 * $urandom_range(0, 1);
      u_ba.base_bits[l] = $urandom_range(0, 3) + 4 * $urandom_range(0, 1);
      u_ab.eye_phase[l] = $urandom_range(0, 66);
      u_ba.eye_phase[l] = $urandom_range(0, 66);
    end
    $display("scenario %s, %0d lanes, seed %0d", scenario, LANES, seed);

    // power-up
    #20000;
    a_rx_rst = 0; a_tx_rst = 0; a_cmd_rst = 0; a_buf_rst = 0;
    b_rx_rst = 0; b_tx_rst = 0; b_cmd_rst = 0; b_buf_rst = 0;
    board_rst = 0;
    wait_up(100, "power-up");
    if (a_losses != 0 || b_losses != 0) fail("loss during first training");

    case (scenario)
      "basic": begin
        run_frames(300, 3000);
        drain(200);
        expect_counter(1'b0, 6'h18, "CRC errors", 0, 0);
        expect_counter(1'b1, 6'h18, "CRC errors", 0, 0);
        expect_counter(1'b0, 6'h28, "replays", 0, 0);
        expect_counter(1'b1, 6'h28, "replays", 0, 0);
        expect_counter(1'b0, 6'h2C, "retrains", 0, 0);
        expect_counter(1'b0, 6'h30, "losses", 0, 0);
        // one pulse for every source 0 frame on the wire
        wait_cycles(20);
        if (a_sent_pulses != u_a_src0.sent)
          fail($sformatf("%0d source 0 sent pulses for %0d frames", a_sent_pulses, u_a_src0.sent));
        // every tap away from the bit edges
        for (int l = 0; l < LANES; l++) begin
          logic [31:0] taps;
          int position;
          read_reg(1'b0, l < 4 ? 6'h08 : 6'h0C, taps);
          position = (u_ba.eye_phase[l] + int'(taps[8 * (l % 4) +: 7])) % 67;
          if (position < 20 || position > 46)
            fail($sformatf("A lane %0d tap %0d lands %0d taps into the bit", l, taps[8 * (l % 4) +: 7], position));
        end
      end

      "corrupt": begin
        logic [31:0] a_naks, b_naks, a_now, b_now;
        sources(1'b1);
        wait_cycles(3000);
        // single bit errors, one at a time, each answered by one NAK
        for (int i = 0; i < 12; i++) begin
          read_reg(1'b0, 6'h20, a_naks);
          read_reg(1'b1, 6'h20, b_naks);
          if (i[0]) u_ab.flip_bits[$urandom_range(0, LANES - 1)] = 1;
          else      u_ba.flip_bits[$urandom_range(0, LANES - 1)] = 1;
          wait_cycles(2000);
          read_reg(1'b0, 6'h20, a_now);
          read_reg(1'b1, 6'h20, b_now);
          if (a_now + b_now > a_naks + b_naks + 1)
            fail($sformatf("one bit error gave more than one NAK (flip %0d)", i));
        end
        // bursts on several lanes
        for (int i = 0; i < 6; i++) begin
          u_ab.flip_gap = 3;
          u_ba.flip_gap = 3;
          for (int l = 0; l < LANES; l++) begin
            u_ab.flip_bits[l] = (i % 2 == 0) ? 8 : 0;
            u_ba.flip_bits[l] = (i % 2 == 1 || i == 4) ? 8 : 0;
          end
          wait_cycles(4000);
        end
        u_ab.flip_gap = 1;
        u_ba.flip_gap = 1;
        wait_cycles(2000);
        drain(400);
        expect_counter(1'b0, 6'h30, "losses", 0, 0);
        expect_counter(1'b1, 6'h30, "losses", 0, 0);
        expect_counter(1'b0, 6'h18, "CRC errors", 1, 65535);
        expect_counter(1'b1, 6'h18, "CRC errors", 1, 65535);
        expect_counter(1'b0, 6'h20, "NAKs sent", 1, 65535);
        expect_counter(1'b1, 6'h24, "NAKs received", 1, 65535);
        expect_counter(1'b1, 6'h28, "replays", 1, 65535);
        if (a_losses != 0 || b_losses != 0) fail("link lost under bit errors");
      end

      // The same, with the receive domain put in reset as soon as the clock stops and held
      // there for 4 us, as a reset controller may do when the forwarded clock disappears.
      "clockstop_reset": begin
        epoch_t epoch_before;
        sources(1'b1);
        wait_cycles(3000);
        strictness(1'b0);
        u_a_sink_a.allow_cut = 1'b1;
        u_a_sink_b.allow_cut = 1'b1;
        epoch_before = a_epoch;
        @(negedge b_tx_clk) a_rx_run = 1'b0;
        #1000;
        a_rx_rst = 1'b1;
        #4000000;
        @(negedge b_tx_clk) a_rx_run = 1'b1;
        repeat (4) @(posedge a_rx_clk);
        #1 a_rx_rst = 1'b0;
        wait_cycles(750);
        wait_up(200, "after the clock stop");
        if (a_losses == 0) fail("no loss for a stopped receive clock");
        if (a_epoch == epoch_before) fail("epoch unchanged after the loss");
        if (b_epoch != a_epoch) fail("bridge did not take the new epoch");
        wait_cycles(20000);
        drain(400);
      end

      "clockstop": begin
        epoch_t epoch_before;
        sources(1'b1);
        wait_cycles(3000);
        strictness(1'b0);
        epoch_before = a_epoch;
        u_a_sink_a.allow_cut = 1'b1;
        u_a_sink_b.allow_cut = 1'b1;
        @(negedge b_tx_clk) a_rx_run = 1'b0;
        // the watchdog declares the loss within 2 us and a few cycles
        #2500000;
        if (a_losses == 0) fail("no loss within 2.5 us of the receive clock stopping");
        a_rx_rst = 1'b1;     // as the reset controller does on a loss
        #1500000;
        @(negedge b_tx_clk) a_rx_run = 1'b1;
        repeat (4) @(posedge a_rx_clk);
        #1 a_rx_rst = 1'b0;
        wait_up(200, "after the clock stop");
        if (a_losses == 0) fail("no loss for a stopped receive clock");
        if (a_epoch == epoch_before) fail("epoch unchanged after the loss");
        if (b_epoch != a_epoch) fail("bridge did not take the new epoch");
        wait_cycles(20000);
        drain(400);
        expect_counter(1'b0, 6'h30, "losses", 1, 3);
      end

      "advance": begin
        epoch_t epoch_before;
        sources(1'b1);
        wait_cycles(3000);
        strictness(1'b0);
        epoch_before = a_epoch;
        @(posedge cmd_clk) #1 a_advance = 1'b1;
        @(posedge cmd_clk) #1 a_advance = 1'b0;
        wait_cycles(20);
        wait_up(200, "after the epoch advance");
        if (a_epoch != epoch_t'(epoch_before + 1)) fail("epoch did not advance by one");
        if (a_losses != 0) fail("an epoch advance counted as a loss");
        wait_cycles(20000);
        drain(400);
        expect_counter(1'b0, 6'h34, "epoch drops", 0, 65535);
      end

      "credit": begin
        sources(1'b1);
        u_b_sink_a.ready_percent = 0;
        u_b_sink_b.ready_percent = 0;
        wait_cycles(15000);
        u_b_sink_a.ready_percent = 100;
        u_b_sink_b.ready_percent = 10;
        wait_cycles(15000);
        u_b_sink_b.ready_percent = 100;
        run_frames(200, 3000);
        drain(400);
        expect_counter(1'b1, 6'h1C, "frame errors", 0, 0);
        expect_counter(1'b0, 6'h30, "losses", 0, 0);
      end

      "reset_rx", "reset_tx", "reset_cmd", "reset_buf": begin
        logic [31:0] value;
        logic error;
        epoch_t epoch_before;
        sources(1'b1);
        wait_cycles(3000);
        strictness(1'b0);
        epoch_before = a_epoch;
        u_a_src0.hold_in_reset = 1'b1;
        u_a_src1.hold_in_reset = 1'b1;
        u_a_src2.hold_in_reset = 1'b1;
        u_a_sink_a.hold_in_reset = 1'b1;
        u_a_sink_b.hold_in_reset = 1'b1;
        if (scenario == "reset_rx") begin
          u_a_sink_a.allow_cut = 1'b1;
          u_a_sink_b.allow_cut = 1'b1;
          @(posedge a_rx_clk) #1 a_rx_rst = 1'b1;
          repeat (20) @(posedge a_rx_clk);
          #1 a_rx_rst = 1'b0;
        end else if (scenario == "reset_tx") begin
          @(posedge a_tx_clk) #1 a_tx_rst = 1'b1;
          repeat (20) @(posedge a_tx_clk);
          #1 a_tx_rst = 1'b0;
        end else if (scenario == "reset_cmd") begin
          // Cut a frame crossing to sink A: drain it slowly, and stop it when its crossing
          // FIFO is full enough to stop the reader with a frame half across.
          u_a_sink_a.ready_percent = 10;
          for (int waited = 0; waited < 20000; waited++) begin
            @(posedge cmd_clk);
            if (u_a.u_rx.u_ring_a.mid_frame && !u_a.u_rx.u_ring_a.room) begin
              u_a_sink_a.ready_percent = 0;
              wait_cycles(3);
              if (u_a.u_rx.u_ring_a.mid_frame) break;
              u_a_sink_a.ready_percent = 10;
            end
          end
          if (!u_a.u_rx.u_ring_a.mid_frame) fail("no frame crossing to sink A when the reset came");
          // the register port asks from the first cycle after the reset, and is taken in the second
          @(posedge cmd_clk);
          #1 a_cmd_rst = 1'b1;
          a_req.write = 1'b0; a_req.addr = 16'h0004; a_req_valid = 1'b1;
          repeat (20) @(posedge cmd_clk);
          #1 a_cmd_rst = 1'b0;
          u_a_sink_a.ready_percent = 80;
          @(posedge cmd_clk);
          if (a_req_ready) fail("register request taken in the first cycle after reset");
          @(posedge cmd_clk);
          if (!a_req_ready) fail("register request not taken in the second cycle after reset");
          #1 a_req_valid = 1'b0;
          @(posedge cmd_clk);
          if (!a_rsp_valid) fail("no register response after reset");
        end else begin
          u_a_sink_b.ready_percent = 10;
          for (int waited = 0; waited < 20000; waited++) begin
            @(posedge buf_clk);
            if (u_a.u_rx.u_ring_b.mid_frame && !u_a.u_rx.u_ring_b.room) begin
              u_a_sink_b.ready_percent = 0;
              repeat (3) @(posedge buf_clk);
              if (u_a.u_rx.u_ring_b.mid_frame) break;
              u_a_sink_b.ready_percent = 10;
            end
          end
          if (!u_a.u_rx.u_ring_b.mid_frame) fail("no frame crossing to sink B when the reset came");
          @(posedge buf_clk) #1 a_buf_rst = 1'b1;
          repeat (20) @(posedge buf_clk);
          #1 a_buf_rst = 1'b0;
          u_a_sink_b.ready_percent = 80;
        end
        reg_access(1'b0, 1'b0, 6'h00, '0, value, error);
        wait_cycles(750);
        wait_up(300, {"after ", scenario});
        if (scenario == "reset_rx" || scenario == "reset_tx") begin
          if (a_losses != 1) fail($sformatf("%0d losses for a link clock reset, expected 1", a_losses));
          if (a_epoch == epoch_before) fail("epoch unchanged after a link clock reset");
        end else begin
          if (a_losses != 0) fail("a core-side reset took the link down");
          if (a_epoch != epoch_before) fail("a core-side reset changed the epoch");
        end
        wait_cycles(20000);
        drain(400);
      end

      // One corrupted frame among back-to-back frames costs exactly one NAK and one replay.
      "nak_once": begin
        logic [31:0] naks_a, naks_b, replays_a, replays_b, retrains_a, retrains_b;
        logic [31:0] naks_a2, naks_b2, replays_a2, replays_b2, retrains_a2, retrains_b2;
        // data frames only, as fast as the sinks take them
        u_a_src2.pause_percent = 0;
        u_b_src2.pause_percent = 0;
        u_a_sink_b.ready_percent = 100;
        u_b_sink_b.ready_percent = 100;
        u_a_src2.enable = 1'b1;
        u_b_src2.enable = 1'b1;
        wait_cycles(3000);
        for (int i = 0; i < 8; i++) begin
          read_reg(1'b0, 6'h20, naks_a);    read_reg(1'b1, 6'h20, naks_b);
          read_reg(1'b0, 6'h28, replays_a); read_reg(1'b1, 6'h28, replays_b);
          read_reg(1'b0, 6'h2C, retrains_a); read_reg(1'b1, 6'h2C, retrains_b);
          // one bit in the payload of a data frame
          if (i[0]) begin
            do @(posedge a_tx_clk); while (!(u_a.u_tx.u_send.mode == 3'd3 && u_a.u_tx.u_send.frame_stop == 8'd129
                                              && u_a.u_tx.u_send.frame_index == 8'd20));
            u_ab.flip_bits[$urandom_range(0, LANES - 1)] = 1;
          end else begin
            do @(posedge b_tx_clk); while (!(u_b.u_tx.u_send.mode == 3'd3 && u_b.u_tx.u_send.frame_stop == 8'd129
                                              && u_b.u_tx.u_send.frame_index == 8'd20));
            u_ba.flip_bits[$urandom_range(0, LANES - 1)] = 1;
          end
          wait_cycles(3000);
          read_reg(1'b0, 6'h20, naks_a2);    read_reg(1'b1, 6'h20, naks_b2);
          read_reg(1'b0, 6'h28, replays_a2); read_reg(1'b1, 6'h28, replays_b2);
          read_reg(1'b0, 6'h2C, retrains_a2); read_reg(1'b1, 6'h2C, retrains_b2);
          if (naks_a2 - naks_a + naks_b2 - naks_b != 1)
            fail($sformatf("corruption %0d drew %0d NAKs, expected 1", i, naks_a2 - naks_a + naks_b2 - naks_b));
          if (replays_a2 - replays_a + replays_b2 - replays_b != 1)
            fail($sformatf("corruption %0d drew %0d replays, expected 1", i,
                           replays_a2 - replays_a + replays_b2 - replays_b));
          if (retrains_a2 != retrains_a || retrains_b2 != retrains_b)
            fail($sformatf("corruption %0d caused a retrain", i));
          if (u_a.u_tx.u_send.replay_count != 0 || u_b.u_tx.u_send.replay_count != 0)
            fail("replay count not back to 0 after the next acknowledge");
        end
        drain(400);
        if (a_losses != 0 || b_losses != 0) fail("link lost under single bit errors");
      end

      // A descriptor waits for at most the data frame on the wire. Descriptors are offered
      // alone first, which gives the latency without data, and then at random times while
      // A's source 2 gives data frames without pause.
      "pass": begin
        realtime alone, bound, frame_time;
        int over;
        u_a_src0.pause_percent = 0;
        u_a_src2.pause_percent = 0;
        u_b_sink_a.ready_percent = 100;
        u_b_sink_b.ready_percent = 100;
        pass_watch = 1'b1;
        for (int i = 0; i < 8; i++) begin
          offer_one();
          wait_cycles(300);
        end
        alone = worst_latency();
        if (pass_latency.size() != 8) fail($sformatf("%0d of 8 lone descriptors arrived", pass_latency.size()));
        pass_latency.delete();
        u_a_src2.enable = 1'b1;
        u_b_src2.enable = 1'b1;
        wait_cycles(2000);
        for (int i = 0; i < 80; i++) begin
          offer_one();
          wait_cycles($urandom_range(120, 480));
        end
        drain(400);
        // a data frame is 132 word slots on the wire, and a word slot is one cycle of
        // 6.667 ns on eight lanes and two on four
        frame_time = 132.0 * 6667.0 * (LANES == 8 ? 1 : 2);
        bound = alone + frame_time + 16.0 * 6667.0 * (LANES == 8 ? 1 : 2);
        over = 0;
        foreach (pass_latency[i]) if (pass_latency[i] > bound) over++;
        $display("descriptor latency alone %0.1f ns, with data at most %0.1f ns over %0d, bound %0.1f ns, %0d over it",
                 alone / 1000.0, worst_latency() / 1000.0, pass_latency.size(), bound / 1000.0, over);
        if (pass_latency.size() != 80) fail($sformatf("%0d of 80 descriptors arrived", pass_latency.size()));
        if (over != 0) fail($sformatf("%0d descriptors waited for more than the data frame on the wire", over));
        if (u_b_sink_b.frames < 40) fail($sformatf("only %0d data frames beside the descriptors", u_b_sink_b.frames));
        // Data frames that wait for credit hold nothing up.
        pass_latency.delete();
        u_b_sink_b.ready_percent = 0;
        sources(1'b0);
        u_a_src2.enable = 1'b1;
        wait_cycles(5000);
        for (int i = 0; i < 10; i++) begin
          offer_one();
          wait_cycles($urandom_range(120, 480));
        end
        bound = alone + 16.0 * 6667.0 * (LANES == 8 ? 1 : 2);
        $display("descriptor latency with data frames out of credit at most %0d ns, bound %0d ns",
                 int'(worst_latency() / 1000.0), int'(bound / 1000.0));
        if (pass_latency.size() != 10) fail($sformatf("%0d of 10 descriptors arrived beside held data", pass_latency.size()));
        if (worst_latency() > bound) fail("a descriptor waited behind data frames without credit");
        u_b_sink_b.ready_percent = 100;
        drain(400);
      end

      // Frames of the old epoch that arrive after a loss are dropped without an answer.
      "stale_epoch": begin
        logic [31:0] frame [$];
        logic [31:0] ack_frame [$];
        logic [31:0] drops, drops2, naks, naks2, errors_before, errors_after;
        seq_t        tail_before;
        epoch_t      old_epoch;
        if (LANES != 8) fail("stale_epoch injects one word a cycle and needs eight lanes");
        old_epoch = a_epoch;
        // a completion of sequence 0 and an ACK acknowledging 3, both of the old epoch
        frame = '{{4'h0, 1'b0, 1'b0, 10'd0, 10'd0, 1'b1, old_epoch, FT_DCPL},
                  {stream_tag(7, 1), 8'd2, 6'd0}, 32'h1234_5678, 32'h9ABC_DEF0};
        frame.push_back(crc_words(frame));
        ack_frame = '{{2'd0, 1'b0, 1'b0, 10'd3, 10'd0, 1'b1, old_epoch, FT_ACK}, 32'd0};
        ack_frame.push_back(crc_words(ack_frame));

        // lose the link by stopping A's receive clock
        @(negedge b_tx_clk) a_rx_run = 1'b0;
        #3000000;
        @(negedge b_tx_clk) a_rx_run = 1'b1;
        wait_up(200, "after the clock stop");
        if (a_epoch == old_epoch) fail("no new epoch after the clock stop");
        wait_cycles(200);
        read_reg(1'b0, 6'h34, drops);
        read_reg(1'b0, 6'h20, naks);
        read_reg(1'b0, 6'h18, errors_before);
        tail_before = u_a.u_tx.u_send.tail_seq;
        @(posedge b_tx_clk);
        inject_words = '{IDLE_WORD};
        foreach (frame[i]) inject_words.push_back(frame[i]);
        inject_words.push_back(IDLE_WORD);
        foreach (ack_frame[i]) inject_words.push_back(ack_frame[i]);
        inject_words.push_back(IDLE_WORD);
        inject_words.push_back(IDLE_WORD);
        wait_cycles(400);
        read_reg(1'b0, 6'h34, drops2);
        read_reg(1'b0, 6'h20, naks2);
        read_reg(1'b0, 6'h18, errors_after);
        if (drops2[15:0] - drops[15:0] != 2)
          fail($sformatf("%0d old-epoch frames counted as dropped, expected 2", drops2[15:0] - drops[15:0]));
        if (naks2 != naks) fail("an old-epoch frame drew a NAK");
        if (errors_after != errors_before) fail("an injected frame had a bad CRC");
        if (u_a.u_tx.u_send.tail_seq != tail_before) fail("an old-epoch acknowledge freed frames");
        if (u_a_sink_a.frames + u_a_sink_b.frames != 0) fail("an old-epoch frame was delivered");
        // the first frames of the new epoch still arrive
        run_frames(50, 2000);
        drain(400);
      end

      // After an epoch advance, B's first frame of the new epoch comes right behind its
      // first idle word, as a far end that has a frame ready when it goes UP sends it. A
      // must deliver it at once, with no NAK and no wait for a replay.
      "first_frame": begin
        logic [31:0] frame [$];
        logic [31:0] naks, naks2, crc_errors, crc_errors2, frame_errors, frame_errors2;
        epoch_t      next_epoch;
        int          serial, waited;
        run_frames(50, 2000);
        drain(400);
        read_reg(1'b0, 6'h20, naks);
        read_reg(1'b0, 6'h18, crc_errors);
        read_reg(1'b0, 6'h1C, frame_errors);

        // the next frame of B's source 0, sequence 0 of the new epoch, acknowledging nothing
        next_epoch = epoch_t'(a_epoch + 1);
        serial = u_b_src0.serial;
        for (int i = 0; i < int'(frame_words(stream_type(4, serial))) + 2; i++)
          frame.push_back(frame_word(4, serial, i, next_epoch));
        frame[0][27:18] = 10'd1023;
        frame.push_back(crc_words(frame));
        inject_words = frame;
        inject_words.push_back(IDLE_WORD);
        inject_after_idle = 1'b1;

        @(posedge cmd_clk) #1 a_advance = 1'b1;
        @(posedge cmd_clk) #1 a_advance = 1'b0;
        wait_cycles(20);
        wait_up(200, "after the epoch advance");
        if (a_epoch != next_epoch) fail("epoch did not advance by one");
        waited = 0;
        while (u_a_sink_a.last[0] != serial && waited < 150) begin
          @(posedge cmd_clk);
          waited++;
        end
        if (inject_after_idle || inject_words.size() != 0) fail("B sent no idle word after training");
        if (u_a_sink_a.last[0] != serial)
          fail($sformatf("frame behind the first idle word not delivered within 2 us of link-up (sink A last %0d, expected %0d)",
                         u_a_sink_a.last[0], serial));
        else $display("%0t frame behind the first idle word delivered %0d cycles after link-up", $time, waited);
        wait_cycles(500);
        read_reg(1'b0, 6'h20, naks2);
        read_reg(1'b0, 6'h18, crc_errors2);
        read_reg(1'b0, 6'h1C, frame_errors2);
        if (naks2[15:0] != naks[15:0]) fail($sformatf("%0d NAKs sent around the first frame", naks2[15:0] - naks[15:0]));
        if (crc_errors2[15:0] != crc_errors[15:0] || frame_errors2[15:0] != frame_errors[15:0])
          fail("a bad frame around the first frame");
        if (u_a.u_rx.u_frame.expected_seq != seq_t'(1))
          fail($sformatf("A expects sequence %0d after the first frame, not 1", u_a.u_rx.u_frame.expected_seq));
      end

      // The transmit and core domains reset together, as on a loss of PLL lock. The core
      // must keep the epoch through its reset and count the loss, so the bridge restarts too.
      "reset_tx_cmd": begin
        epoch_t epoch_before;
        sources(1'b1);
        wait_cycles(3000);
        strictness(1'b0);
        epoch_before = a_epoch;
        u_a_src0.hold_in_reset = 1'b1;
        u_a_src1.hold_in_reset = 1'b1;
        u_a_src2.hold_in_reset = 1'b1;
        u_a_sink_a.hold_in_reset = 1'b1;
        u_a_sink_b.hold_in_reset = 1'b1;
        u_a_sink_a.allow_cut = 1'b1;
        @(posedge cmd_clk) #1;
        a_tx_rst = 1'b1;
        a_cmd_rst = 1'b1;
        repeat (40) @(posedge cmd_clk);
        #1 a_cmd_rst = 1'b0;
        a_tx_rst = 1'b0;
        wait_cycles(750);
        wait_up(300, "after the transmit and core reset");
        if (a_losses != 1) fail($sformatf("%0d losses for a transmit and core reset, expected 1", a_losses));
        if (a_epoch != epoch_t'(epoch_before + 1))
          fail($sformatf("epoch %0d after a transmit and core reset in epoch %0d", a_epoch, epoch_before));
        if (b_epoch != a_epoch) fail("bridge did not take the new epoch");
        wait_cycles(20000);
        drain(400);
      end

      // Training on clean lanes leaves every lane error count at zero, and one nibble
      // inverted on one lane between the word alignment and link words counts on that
      // lane alone. Four wire bits in a row always break the block, wherever they fall.
      "lane_errors": begin
        logic [31:0] low, high;
        int lane, waited;
        // the counters reach the register port within about 2 us
        wait_cycles(300);
        for (int b = 0; b < 2; b++) begin
          read_reg(b[0], 6'h10, low);
          read_reg(b[0], 6'h14, high);
          if (low != 0 || high != 0)
            fail($sformatf("%s lane errors %08x %08x after training on clean lanes", b ? "B" : "A", high, low));
        end

        reg_access(1'b0, 1'b1, 6'h3C, 32'd1, low, high[0]);
        reg_access(1'b1, 1'b1, 6'h3C, 32'd1, low, high[0]);
        lane = $urandom_range(0, LANES - 1);
        @(posedge cmd_clk) #1 a_advance = 1'b1;
        @(posedge cmd_clk) #1 a_advance = 1'b0;
        waited = 0;
        while (u_a.u_rx.u_train.step != RX_ALIGNED && waited < 100 * 75) begin
          @(posedge cmd_clk);
          waited++;
        end
        if (u_a.u_rx.u_train.step != RX_ALIGNED) fail("A's receiver never aligned after the advance");
        u_ba.flip_nibble = 1'b1;
        u_ba.flip_bits[lane] = 1;
        wait_cycles(20);
        if (u_a.u_rx.u_train.step != RX_ALIGNED) fail("A's receiver left the aligned step before the error");
        wait_up(200, "after the epoch advance");
        wait_cycles(300);
        for (int b = 0; b < 2; b++) begin
          read_reg(b[0], 6'h10, low);
          read_reg(b[0], 6'h14, high);
          for (int l = 0; l < LANES; l++) begin
            int count;
            count = l < 4 ? int'(low[8 * l +: 8]) : int'(high[8 * (l - 4) +: 8]);
            if (b == 0 && l == lane && count == 0)
              fail($sformatf("A lane %0d counts no error for the nibble inverted on it", l));
            if ((b != 0 || l != lane) && count != 0)
              fail($sformatf("%s lane %0d counts %0d errors without one", b ? "B" : "A", l, count));
          end
        end
        run_frames(50, 2000);
        drain(400);
      end

      default: fail({"unknown scenario ", scenario});
    endcase

    show_registers(1'b0);
    show_registers(1'b1);
    errors += u_a_sink_a.errors + u_a_sink_b.errors + u_b_sink_a.errors + u_b_sink_b.errors;
    $display("frames delivered: A %0d + %0d, B %0d + %0d; skipped %0d; cut %0d; bits flipped %0d",
             u_a_sink_a.frames, u_a_sink_b.frames, u_b_sink_a.frames, u_b_sink_b.frames,
             u_a_sink_a.skipped + u_a_sink_b.skipped + u_b_sink_a.skipped + u_b_sink_b.skipped,
             u_a_sink_a.cut + u_a_sink_b.cut + u_b_sink_a.cut + u_b_sink_b.cut,
             u_ab.flipped + u_ba.flipped);
    if (u_a_sink_a.frames + u_a_sink_b.frames == 0 || u_b_sink_a.frames + u_b_sink_b.frames == 0)
      fail("no frames delivered");
    if (errors != 0) $fatal(1, "FAIL %s: %0d errors", scenario, errors);
    $display("PASS %s", scenario);
    $finish;
  end

  // overall limit
  initial begin
    #200000000000;
    $fatal(1, "FAIL time limit");
  end
endmodule
