`timescale 1ns / 1ps
// Two links back to back through the PHY wrappers and the primitive models at bit level
module link_phy_tb
  import hba_pkg::*;
  import link_tb_pkg::*;
#(
  parameter int LANES = 8
);
  // The edge clocks of the two ends differ by 150 ppm.
  logic a_eclk = 1'b0, b_eclk = 1'b0, mgmt_clk = 1'b0, cmd_clk = 1'b0, buf_clk = 1'b0;
  logic tb_rst = 1'b1;

  always #1.66667 a_eclk = !a_eclk;
  always #1.66692 b_eclk = !b_eclk;
  always #10.0    mgmt_clk = !mgmt_clk;
  always #6.6667  cmd_clk = !cmd_clk;
  always #5.0     buf_clk = !buf_clk;

  // edge clock start-up on each side
  logic a_tx_stop, a_tx_div_rst, a_rx_stop, a_rx_div_rst;
  logic b_tx_stop, b_tx_div_rst, b_rx_stop, b_rx_div_rst;
  phy_clock_sync u_a_tx_sync (.clk(mgmt_clk), .request(tb_rst), .eclk_stop(a_tx_stop), .div_rst(a_tx_div_rst));
  phy_clock_sync u_a_rx_sync (.clk(mgmt_clk), .request(tb_rst), .eclk_stop(a_rx_stop), .div_rst(a_rx_div_rst));
  phy_clock_sync u_b_tx_sync (.clk(mgmt_clk), .request(tb_rst), .eclk_stop(b_tx_stop), .div_rst(b_tx_div_rst));
  phy_clock_sync u_b_rx_sync (.clk(mgmt_clk), .request(tb_rst), .eclk_stop(b_rx_stop), .div_rst(b_rx_div_rst));

  // transmitters
  logic               a_tx_clk, b_tx_clk, a_rx_clk, b_rx_clk;
  logic [4*LANES-1:0] a_tx_nib, b_tx_nib, a_rx_nib, b_rx_nib;
  logic               a_clk_pad, b_clk_pad, a_clk_far, b_clk_far;
  logic [LANES-1:0]   a_pad, b_pad, a_far, b_far;

  phy_tx #(.LANES(LANES)) u_a_phy_tx (.eclk_source(a_eclk), .eclk_stop(a_tx_stop), .div_rst(a_tx_div_rst),
    .tx_clk(a_tx_clk), .tx_nib(a_tx_nib), .clk_pad(a_clk_pad), .data_pad(a_pad));
  phy_tx #(.LANES(LANES)) u_b_phy_tx (.eclk_source(b_eclk), .eclk_stop(b_tx_stop), .div_rst(b_tx_div_rst),
    .tx_clk(b_tx_clk), .tx_nib(b_tx_nib), .clk_pad(b_clk_pad), .data_pad(b_pad));

  // Board traces: lane i is i * 0.71 ns longer than the clock, which gives whole-bit
  // offsets of 0 to 3 bits and fractions in between, within three cycles of skew.
  wire_delay #(.DELAY_NS(1.0)) u_ab_clock (.a(a_clk_pad), .z(a_clk_far));
  wire_delay #(.DELAY_NS(1.0)) u_ba_clock (.a(b_clk_pad), .z(b_clk_far));
  for (genvar i = 0; i < LANES; i++) begin : g_trace
    wire_delay #(.DELAY_NS(1.0 + 0.71 * i)) u_ab (.a(a_pad[i]), .z(a_far[i]));
    wire_delay #(.DELAY_NS(1.3 + 0.53 * i)) u_ba (.a(b_pad[i]), .z(b_far[i]));
  end

  // receivers
  logic [LANES-1:0] a_loadn, a_move, a_direction, a_cflag, b_loadn, b_move, b_direction, b_cflag;

  phy_rx #(.LANES(LANES)) u_b_phy_rx (.clk_pad(a_clk_far), .data_pad(a_far), .eclk_stop(b_rx_stop),
    .div_rst(b_rx_div_rst), .rx_clk(b_rx_clk), .rx_nib(b_rx_nib), .dly_loadn(b_loadn), .dly_move(b_move),
    .dly_direction(b_direction), .dly_cflag(b_cflag));
  phy_rx #(.LANES(LANES)) u_a_phy_rx (.clk_pad(b_clk_far), .data_pad(b_far), .eclk_stop(a_rx_stop),
    .div_rst(a_rx_div_rst), .rx_clk(a_rx_clk), .rx_nib(a_rx_nib), .dly_loadn(a_loadn), .dly_move(a_move),
    .dly_direction(a_direction), .dly_cflag(a_cflag));

  // link domain resets, released once the divided clocks run
  logic [link_pkg::RX_RESETS-1:0] a_rx_rst, b_rx_rst;
  logic [link_pkg::TX_RESETS-1:0] a_tx_rst, b_tx_rst;
  logic cmd_rst, buf_rst;
  reset_sync #(.COPIES(link_pkg::RX_RESETS)) u_a_rx_rst (.clk(a_rx_clk), .rst_async(a_rx_div_rst), .rst(a_rx_rst));
  reset_sync #(.COPIES(link_pkg::TX_RESETS)) u_a_tx_rst (.clk(a_tx_clk), .rst_async(a_tx_div_rst), .rst(a_tx_rst));
  reset_sync #(.COPIES(link_pkg::RX_RESETS)) u_b_rx_rst (.clk(b_rx_clk), .rst_async(b_rx_div_rst), .rst(b_rx_rst));
  reset_sync #(.COPIES(link_pkg::TX_RESETS)) u_b_tx_rst (.clk(b_tx_clk), .rst_async(b_tx_div_rst), .rst(b_tx_rst));
  reset_sync u_cmd_rst (.clk(cmd_clk), .rst_async(tb_rst), .rst(cmd_rst));
  reset_sync u_buf_rst (.clk(buf_clk), .rst_async(tb_rst), .rst(buf_rst));

  // frame streams
  epoch_t      a_epoch, b_epoch;
  logic        a_up, b_up, a_loss, b_loss;
  logic [2:0]  a_src_valid, a_src_ready, b_src_valid, b_src_ready;
  frame_word_t a_src_data [3];
  frame_word_t b_src_data [3];
  logic        a_sa_valid, a_sa_ready, a_sb_valid, a_sb_ready, b_sa_valid, b_sa_ready, b_sb_valid, b_sb_ready;
  frame_word_t a_sa_data, a_sb_data, b_sa_data, b_sb_data;

  link_tb_source #(.STREAM(0)) u_a_src0 (.clk(cmd_clk), .rst(cmd_rst), .epoch(a_epoch),
    .valid(a_src_valid[0]), .ready(a_src_ready[0]), .data(a_src_data[0]));
  link_tb_source #(.STREAM(1)) u_a_src1 (.clk(buf_clk), .rst(buf_rst), .epoch(a_epoch),
    .valid(a_src_valid[1]), .ready(a_src_ready[1]), .data(a_src_data[1]));
  link_tb_source #(.STREAM(2)) u_a_src2 (.clk(buf_clk), .rst(buf_rst), .epoch(a_epoch),
    .valid(a_src_valid[2]), .ready(a_src_ready[2]), .data(a_src_data[2]));
  link_tb_source #(.STREAM(4)) u_b_src0 (.clk(cmd_clk), .rst(cmd_rst), .epoch(b_epoch),
    .valid(b_src_valid[0]), .ready(b_src_ready[0]), .data(b_src_data[0]));
  link_tb_source #(.STREAM(5)) u_b_src1 (.clk(buf_clk), .rst(buf_rst), .epoch(b_epoch),
    .valid(b_src_valid[1]), .ready(b_src_ready[1]), .data(b_src_data[1]));
  link_tb_source #(.STREAM(6)) u_b_src2 (.clk(buf_clk), .rst(buf_rst), .epoch(b_epoch),
    .valid(b_src_valid[2]), .ready(b_src_ready[2]), .data(b_src_data[2]));

  link_tb_sink #(.FIRST_STREAM(4), .SINK_B(1'b0)) u_a_sink_a (.clk(cmd_clk), .rst(cmd_rst),
    .valid(a_sa_valid), .ready(a_sa_ready), .data(a_sa_data));
  link_tb_sink #(.FIRST_STREAM(4), .SINK_B(1'b1)) u_a_sink_b (.clk(buf_clk), .rst(buf_rst),
    .valid(a_sb_valid), .ready(a_sb_ready), .data(a_sb_data));
  link_tb_sink #(.FIRST_STREAM(0), .SINK_B(1'b0)) u_b_sink_a (.clk(cmd_clk), .rst(cmd_rst),
    .valid(b_sa_valid), .ready(b_sa_ready), .data(b_sa_data));
  link_tb_sink #(.FIRST_STREAM(0), .SINK_B(1'b1)) u_b_sink_b (.clk(buf_clk), .rst(buf_rst),
    .valid(b_sb_valid), .ready(b_sb_ready), .data(b_sb_data));

  logic     a_req_valid = 1'b0, b_req_valid = 1'b0, a_req_ready, b_req_ready, a_rsp_valid, b_rsp_valid;
  reg_req_t a_req = '0, b_req = '0;
  reg_rsp_t a_rsp, b_rsp;

  link_top #(.LANES(LANES), .ROLE("initiator")) u_a (
    .rx_clk(a_rx_clk), .rx_rst(a_rx_rst), .rx_nib(a_rx_nib), .rx_dly_loadn(a_loadn), .rx_dly_move(a_move),
    .rx_dly_direction(a_direction), .rx_dly_cflag(a_cflag),
    .tx_clk(a_tx_clk), .tx_rst(a_tx_rst), .tx_nib(a_tx_nib),
    .sink_a_clk(cmd_clk), .sink_a_rst(cmd_rst), .sink_a_valid(a_sa_valid), .sink_a_ready(a_sa_ready),
    .sink_a_data(a_sa_data),
    .sink_b_clk(buf_clk), .sink_b_rst(buf_rst), .sink_b_valid(a_sb_valid), .sink_b_ready(a_sb_ready),
    .sink_b_data(a_sb_data),
    .src0_clk(cmd_clk), .src0_rst(cmd_rst), .src0_valid(a_src_valid[0]), .src0_ready(a_src_ready[0]),
    .src0_data(a_src_data[0]), .src0_sent(),
    .src1_clk(buf_clk), .src1_rst(buf_rst), .src1_valid(a_src_valid[1]), .src1_ready(a_src_ready[1]),
    .src1_data(a_src_data[1]),
    .src2_clk(buf_clk), .src2_rst(buf_rst), .src2_valid(a_src_valid[2]), .src2_ready(a_src_ready[2]),
    .src2_data(a_src_data[2]),
    .core_clk(cmd_clk), .core_rst(cmd_rst), .core_board_rst(cmd_rst), .link_up(a_up), .epoch(a_epoch), .loss(a_loss),
    .epoch_advance(1'b0), .reg_req_valid(a_req_valid), .reg_req_ready(a_req_ready), .reg_req(a_req),
    .reg_rsp_valid(a_rsp_valid), .reg_rsp(a_rsp)
  );

  link_top #(.LANES(LANES), .ROLE("bridge")) u_b (
    .rx_clk(b_rx_clk), .rx_rst(b_rx_rst), .rx_nib(b_rx_nib), .rx_dly_loadn(b_loadn), .rx_dly_move(b_move),
    .rx_dly_direction(b_direction), .rx_dly_cflag(b_cflag),
    .tx_clk(b_tx_clk), .tx_rst(b_tx_rst), .tx_nib(b_tx_nib),
    .sink_a_clk(cmd_clk), .sink_a_rst(cmd_rst), .sink_a_valid(b_sa_valid), .sink_a_ready(b_sa_ready),
    .sink_a_data(b_sa_data),
    .sink_b_clk(buf_clk), .sink_b_rst(buf_rst), .sink_b_valid(b_sb_valid), .sink_b_ready(b_sb_ready),
    .sink_b_data(b_sb_data),
    .src0_clk(cmd_clk), .src0_rst(cmd_rst), .src0_valid(b_src_valid[0]), .src0_ready(b_src_ready[0]),
    .src0_data(b_src_data[0]), .src0_sent(),
    .src1_clk(buf_clk), .src1_rst(buf_rst), .src1_valid(b_src_valid[1]), .src1_ready(b_src_ready[1]),
    .src1_data(b_src_data[1]),
    .src2_clk(buf_clk), .src2_rst(buf_rst), .src2_valid(b_src_valid[2]), .src2_ready(b_src_ready[2]),
    .src2_data(b_src_data[2]),
    .core_clk(cmd_clk), .core_rst(cmd_rst), .core_board_rst(cmd_rst), .link_up(b_up), .epoch(b_epoch), .loss(b_loss),
    .epoch_advance(1'b0), .reg_req_valid(b_req_valid), .reg_req_ready(b_req_ready), .reg_req(b_req),
    .reg_rsp_valid(b_rsp_valid), .reg_rsp(b_rsp)
  );

  int errors = 0;
  int losses = 0;
  always @(posedge cmd_clk) if (a_loss || b_loss) losses++;

  task automatic fail(string what);
    errors++;
    $display("%0t FAIL %s", $time, what);
  endtask

  task automatic read_reg(bit on_b, logic [5:0] offset, output logic [31:0] value);
    if (!on_b) begin
      a_req.write = 1'b0; a_req.addr = {10'd0, offset}; a_req_valid = 1'b1;
      do @(posedge cmd_clk); while (!a_req_ready);
      #0.1 a_req_valid = 1'b0;
      @(posedge cmd_clk);
      value = a_rsp.rdata;
    end else begin
      b_req.write = 1'b0; b_req.addr = {10'd0, offset}; b_req_valid = 1'b1;
      do @(posedge cmd_clk); while (!b_req_ready);
      #0.1 b_req_valid = 1'b0;
      @(posedge cmd_clk);
      value = b_rsp.rdata;
    end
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

  task automatic sources(bit on);
    u_a_src0.enable = on; u_a_src1.enable = on; u_a_src2.enable = on;
    u_b_src0.enable = on; u_b_src1.enable = on; u_b_src2.enable = on;
  endtask

  initial begin
    int waited;
    logic [31:0] value;
    $display("link over the primitive models, %0d lanes", LANES);
    #200 tb_rst = 1'b0;

    waited = 0;
    while (!(a_up && b_up) && waited < 150000) begin
      @(posedge cmd_clk);
      waited++;
    end
    if (!(a_up && b_up)) fail("link not up within 2 ms");
    else $display("%0t link up after %0d us", $time, waited / 75);
    if (losses != 0) fail("loss during training");

    for (int on_b = 0; on_b < 2; on_b++) begin
      read_reg(on_b[0], 6'h08, value);
      $display("%s taps, lanes 0 to 3: %0d %0d %0d %0d", on_b ? "B" : "A", value[6:0], value[14:8],
               value[22:16], value[30:24]);
    end

    sources(1'b1);
    waited = 0;
    while (u_a_src2.sent < 60 && waited < 150000) begin
      @(posedge cmd_clk);
      waited++;
    end
    sources(1'b0);
    waited = 0;
    while (!all_delivered() && waited < 75000) begin
      @(posedge cmd_clk);
      waited++;
    end
    if (!all_delivered()) fail("frames given whole were not all delivered");

    for (int on_b = 0; on_b < 2; on_b++) begin
      read_reg(on_b[0], 6'h18, value);
      if (value != 0) fail($sformatf("%0d CRC errors at %s", value, on_b ? "B" : "A"));
      read_reg(on_b[0], 6'h30, value);
      if (value != 0) fail($sformatf("%0d losses at %s", value, on_b ? "B" : "A"));
    end
    errors += u_a_sink_a.errors + u_a_sink_b.errors + u_b_sink_a.errors + u_b_sink_b.errors;
    $display("frames delivered: A %0d + %0d, B %0d + %0d", u_a_sink_a.frames, u_a_sink_b.frames,
             u_b_sink_a.frames, u_b_sink_b.frames);
    if (u_a_sink_a.frames + u_a_sink_b.frames == 0 || u_b_sink_a.frames + u_b_sink_b.frames == 0)
      fail("no frames delivered");
    if (errors != 0) $fatal(1, "FAIL primitives: %0d errors", errors);
    $display("PASS primitives");
    $finish;
  end

  initial begin
    #5000000;
    $fatal(1, "FAIL time limit");
  end
endmodule
