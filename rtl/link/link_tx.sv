// Transmit clock domain of a link: source crossings, loader, replay buffer and sender
module link_tx
  import hba_pkg::*;
  import link_pkg::*;
#(
  parameter int LANES     = 8,
  parameter bit INITIATOR = 1'b1
) (
  input  logic                 clk,
  input  logic [TX_RESETS-1:0] resets,
  output logic [4*LANES-1:0]   tx_nib,

  input  logic                 command_valid,
  input  tx_command_t          command_data,
  output tx_report_t           report,
  input  logic                 report_taken,
  output rx_command_t          rx_command,
  input  logic                 rx_report_valid,
  input  rx_report_t           rx_report_data,
  input  logic                 rx_in_reset,
  input  logic                 event_valid,
  output logic                 event_ready,
  input  rx_event_t            event_data,

  input  logic [2:0]           src_clk,
  input  logic [2:0]           src_rst,
  input  logic [2:0]           src_valid,
  output logic [2:0]           src_ready,
  input  frame_word_t [2:0]    src_data,
  output logic                 src0_sent
);
  logic rst;
  assign rst = resets[TX_RESET_MAIN];

  // commands from the core
  tx_command_t command;
  logic        known;
  epoch_t      epoch;
  logic [1:0]  restart_q;
  logic        clear_q;
  logic        flush, flush_next, restart, clear;

  always_ff @(posedge clk) begin
    if (rst) command <= '0;
    else if (command_valid) command <= command_data;
  end

  // A new epoch, a restart and a clear each give a pulse one cycle after they arrive,
  // with the new epoch already in place. The loader sees the flush a cycle ahead too.
  assign flush_next = !rst && command.known && (!known || command.epoch != epoch);

  always_ff @(posedge clk) begin
    if (rst) begin
      known     <= 1'b0;
      epoch     <= '0;
      restart_q <= '0;
      clear_q   <= 1'b0;
      flush     <= 1'b0;
      restart   <= 1'b0;
      clear     <= 1'b0;
    end else begin
      flush <= flush_next;
      if (command.known) begin
        known <= 1'b1;
        epoch <= command.epoch;
      end
      restart   <= known && command.restart != restart_q;
      restart_q <= command.restart;
      clear     <= command.clear != clear_q;
      clear_q   <= command.clear;
    end
  end

  // receiver report, cleared while the receive side is in reset
  rx_report_t rx_report;
  always_ff @(posedge clk) begin
    if (rst || rx_in_reset) rx_report <= '0;
    else if (rx_report_valid) rx_report <= rx_report_data;
  end

  // source crossings
  logic [2:0]        fifo_valid, fifo_ready, source_reset;
  frame_word_t [2:0] fifo_data;
  // the data source's level is not used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0][4:0]   fifo_level;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar s = 0; s < 3; s++) begin : g_source
    /* verilator lint_off PINCONNECTEMPTY */
    async_fifo #(.WIDTH($bits(frame_word_t)), .DEPTH_LOG2(4)) u_fifo (
      .wr_clk(src_clk[s]), .wr_rst(src_rst[s]), .wr_valid(src_valid[s]), .wr_ready(src_ready[s]),
      .wr_data(src_data[s]), .wr_level(),
      .rd_clk(clk), .rd_rst(resets[TX_RESET_CROSS]), .rd_valid(fifo_valid[s]), .rd_ready(fifo_ready[s]),
      .rd_data(fifo_data[s]), .rd_level(fifo_level[s])
    );
    /* verilator lint_on PINCONNECTEMPTY */
    sync_bit #(.RESET_VALUE(1'b1)) u_reset (
      .clk(clk), .rst(resets[TX_RESET_CROSS]), .d(src_rst[s]), .q(source_reset[s])
    );
  end

  // loader and sender around the replay buffer
  logic                   ram_write, ram_read, ram_out_en;
  logic [REPLAY_LOG2-1:0] write_addr, read_addr;
  logic [31:0]            write_data, read_data;

  ram_sdp_outreg #(.WIDTH(32), .DEPTH_LOG2(REPLAY_LOG2)) u_replay (
    .wr_clk(clk), .wr_en(ram_write), .wr_addr(write_addr), .wr_data(write_data),
    .rd_clk(clk), .rd_en(ram_read), .rd_addr(read_addr), .out_en(ram_out_en), .rd_data(read_data)
  );

  logic [TABLE_LOG2-1:0] table_index_a, table_index_b;
  logic [19:0]           table_entry_a;
  logic [REPLAY_LOG2:0]  table_ptr_b;
  logic [REPLAY_LOG2:0]  head_ptr, tail_ptr, busy_ptr;
  seq_t                  next_seq, tail_seq;
  logic                  busy, send_free;
  logic [3:0][5:0]       far_limit;
  logic [3:0]            far_known;
  logic                  epoch_drop, source_drop;

  link_tx_load u_load (
    .clk(clk), .rst(resets[TX_RESET_LOAD]), .flush(flush), .flush_next(flush_next), .hold(!known),
    .epoch(epoch),
    .source_valid(fifo_valid), .source_ready(fifo_ready), .source_data(fifo_data),
    .source_level(fifo_level[1:0]), .source_reset(source_reset),
    .ram_write(ram_write), .ram_addr(write_addr), .ram_data(write_data),
    .table_index_a(table_index_a), .table_entry_a(table_entry_a),
    .table_index_b(table_index_b), .table_ptr_b(table_ptr_b),
    .head_ptr(head_ptr), .next_seq(next_seq), .tail_ptr(tail_ptr), .tail_seq(tail_seq),
    .busy(busy), .busy_ptr(busy_ptr), .send_free(send_free),
    .far_limit(far_limit), .far_known(far_known),
    .epoch_drop(epoch_drop), .source_drop(source_drop)
  );

  link_state_e state;
  logic        ready, restart_toggle;
  logic        nak_sent, nak_received, replay_started, retrained, source0_sent;

  link_tx_send #(.LANES(LANES), .INITIATOR(INITIATOR)) u_send (
    .clk(clk), .rst(resets[TX_RESET_SEND]), .known(known), .epoch(epoch), .flush(flush), .restart(restart),
    .report(rx_report), .event_valid(event_valid), .event_ready(event_ready),
    .event_data(event_data),
    .next_seq(next_seq), .head_ptr(head_ptr),
    .table_index_a(table_index_a), .table_entry_a(table_entry_a),
    .table_index_b(table_index_b), .table_ptr_b(table_ptr_b),
    .ram_read(ram_read), .ram_addr(read_addr), .ram_out_en(ram_out_en), .ram_data(read_data),
    .tx_nib(tx_nib), .state(state), .ready(ready), .restart_toggle(restart_toggle),
    .tail_ptr(tail_ptr), .tail_seq(tail_seq), .busy(busy), .busy_ptr(busy_ptr),
    .send_free(send_free), .far_limit(far_limit), .far_known(far_known),
    .nak_sent(nak_sent), .nak_received(nak_received), .replay_started(replay_started),
    .retrained(retrained), .source0_sent(source0_sent)
  );

  // One entry per source 0 frame sent, back to source 0's clock. A FIFO rather than a
  // pulse crossing, because two short frames can leave closer together than a pulse
  // crossing can separate them.
  /* verilator lint_off PINCONNECTEMPTY */
  /* verilator lint_off UNUSEDSIGNAL */
  logic sent_marker;
  /* verilator lint_on UNUSEDSIGNAL */
  async_fifo #(.WIDTH(1), .DEPTH_LOG2(4)) u_sent (
    .wr_clk(clk), .wr_rst(resets[TX_RESET_CROSS]), .wr_valid(source0_sent), .wr_ready(), .wr_data(1'b1), .wr_level(),
    .rd_clk(src_clk[0]), .rd_rst(src_rst[0]), .rd_valid(src0_sent), .rd_ready(1'b1),
    .rd_data(sent_marker), .rd_level()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // command to the receive side
  always_comb begin
    rx_command.known   = known;
    rx_command.epoch   = epoch;
    rx_command.restart = restart_toggle;
    rx_command.ready   = ready;
    rx_command.clear   = command.clear;
  end

  // counters
  logic [5:0][15:0] counters;
  logic [5:0]       events;
  assign events = {source_drop, epoch_drop, retrained, replay_started, nak_received, nak_sent};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 6; i++) begin
      if (rst || clear) counters[i] <= '0;
      else if (events[i] && counters[i] != 16'hFFFF) counters[i] <= counters[i] + 16'd1;
    end
  end

  // report to the core, one counter per record in turn
  logic [2:0] index;
  always_ff @(posedge clk) begin
    if (rst) index <= '0;
    else if (report_taken) index <= (index == 3'd5) ? '0 : index + 3'd1;
  end

  always_comb begin
    report.known           = known;
    report.epoch           = epoch;
    report.state           = state;
    report.ready           = ready;
    report.far_epoch_valid = rx_report.far_epoch_valid;
    report.far_epoch       = rx_report.far_epoch;
    report.index           = index;
    report.value           = counters[index];
  end
endmodule
