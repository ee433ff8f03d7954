// One link: receive and transmit clock domains, core control, and the crossings between them
module link_top
  import hba_pkg::*;
  import link_pkg::*;
#(
  parameter int    LANES    = 8,
  parameter string ROLE     = "initiator",
  parameter int    CORE_MHZ = 75
) (
  input  logic               rx_clk,
  input  logic [RX_RESETS-1:0] rx_rst,
  input  logic [4*LANES-1:0] rx_nib,
  output logic [LANES-1:0]   rx_dly_loadn,
  output logic [LANES-1:0]   rx_dly_move,
  output logic [LANES-1:0]   rx_dly_direction,
  input  logic [LANES-1:0]   rx_dly_cflag,

  input  logic               tx_clk,
  input  logic [TX_RESETS-1:0] tx_rst,
  output logic [4*LANES-1:0] tx_nib,

  input  logic               sink_a_clk,
  input  logic               sink_a_rst,
  output logic               sink_a_valid,
  input  logic               sink_a_ready,
  output frame_word_t        sink_a_data,

  input  logic               sink_b_clk,
  input  logic               sink_b_rst,
  output logic               sink_b_valid,
  input  logic               sink_b_ready,
  output frame_word_t        sink_b_data,

  input  logic               src0_clk,
  input  logic               src0_rst,
  input  logic               src0_valid,
  output logic               src0_ready,
  input  frame_word_t        src0_data,
  output logic               src0_sent,

  input  logic               src1_clk,
  input  logic               src1_rst,
  input  logic               src1_valid,
  output logic               src1_ready,
  input  frame_word_t        src1_data,

  input  logic               src2_clk,
  input  logic               src2_rst,
  input  logic               src2_valid,
  output logic               src2_ready,
  input  frame_word_t        src2_data,

  input  logic               core_clk,
  input  logic               core_rst,
  input  logic               core_board_rst,
  output logic               link_up,
  output epoch_t             epoch,
  output logic               loss,
  input  logic               epoch_advance,
  input  logic               reg_req_valid,
  output logic               reg_req_ready,
  input  reg_req_t           reg_req,
  output logic               reg_rsp_valid,
  output reg_rsp_t           reg_rsp
);
  localparam bit INITIATOR = ROLE == "initiator";

  if (LANES != 4 && LANES != 8) begin : g_bad_lanes
    $error("link_top: LANES must be 4 or 8");
  end
  if (ROLE != "initiator" && ROLE != "bridge") begin : g_bad_role
    $error("link_top: ROLE must be \"initiator\" or \"bridge\"");
  end

  // crossings between the link clocks and the core
  tx_command_t tx_command, tx_command_at_tx;
  logic        tx_command_valid;
  tx_report_t  tx_report, tx_report_at_core;
  logic        tx_report_ready, tx_report_valid;
  rx_command_t rx_command, rx_command_at_rx;
  logic        rx_command_valid;
  rx_report_t  rx_report, rx_report_at_tx;
  logic        rx_report_valid;
  rx_status_t  rx_status, rx_status_at_core;
  logic        rx_status_ready, rx_status_valid;
  logic        event_valid, event_at_tx_valid, event_at_tx_ready;
  rx_event_t   event_data, event_at_tx;
  logic        rx_alive;
  logic        rx_in_reset_at_tx;

  // Each status record is sent again as soon as the last one has been taken, so the far
  // side always holds a copy at most a few cycles old.
  /* verilator lint_off PINCONNECTEMPTY */
  cdc_handshake #(.WIDTH($bits(tx_command_t))) u_tx_command (
    .src_clk(core_clk), .src_rst(core_rst), .src_valid(1'b1), .src_ready(), .src_data(tx_command),
    .dst_clk(tx_clk), .dst_rst(tx_rst[TX_RESET_CROSS]), .dst_valid(tx_command_valid), .dst_data(tx_command_at_tx)
  );
  cdc_handshake #(.WIDTH($bits(rx_command_t))) u_rx_command (
    .src_clk(tx_clk), .src_rst(tx_rst[TX_RESET_CROSS]), .src_valid(1'b1), .src_ready(),
    .src_data(rx_command),
    .dst_clk(rx_clk), .dst_rst(rx_rst[RX_RESET_CROSS]), .dst_valid(rx_command_valid), .dst_data(rx_command_at_rx)
  );
  /* verilator lint_on PINCONNECTEMPTY */
  cdc_handshake #(.WIDTH($bits(tx_report_t))) u_tx_report (
    .src_clk(tx_clk), .src_rst(tx_rst[TX_RESET_CROSS]), .src_valid(1'b1), .src_ready(tx_report_ready),
    .src_data(tx_report),
    .dst_clk(core_clk), .dst_rst(core_rst), .dst_valid(tx_report_valid), .dst_data(tx_report_at_core)
  );
  /* verilator lint_off PINCONNECTEMPTY */
  cdc_handshake #(.WIDTH($bits(rx_report_t))) u_rx_report (
    .src_clk(rx_clk), .src_rst(rx_rst[RX_RESET_CROSS]), .src_valid(1'b1), .src_ready(),
    .src_data(rx_report),
    .dst_clk(tx_clk), .dst_rst(tx_rst[TX_RESET_CROSS]), .dst_valid(rx_report_valid), .dst_data(rx_report_at_tx)
  );
  /* verilator lint_on PINCONNECTEMPTY */
  cdc_handshake #(.WIDTH($bits(rx_status_t))) u_rx_status (
    .src_clk(rx_clk), .src_rst(rx_rst[RX_RESET_CROSS]), .src_valid(1'b1), .src_ready(rx_status_ready),
    .src_data(rx_status),
    .dst_clk(core_clk), .dst_rst(core_rst), .dst_valid(rx_status_valid), .dst_data(rx_status_at_core)
  );

  // Events are never held back: the transmit side takes one every other cycle, faster
  // than frames can end, and one lost while it is in reset is covered by the replay timer.
  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH($bits(rx_event_t)), .DEPTH_LOG2(4)) u_events (
    .wr_clk(rx_clk), .wr_rst(rx_rst[RX_RESET_CROSS]), .wr_valid(event_valid), .wr_ready(), .wr_data(event_data),
    .wr_level(),
    .rd_clk(tx_clk), .rd_rst(tx_rst[TX_RESET_CROSS]), .rd_valid(event_at_tx_valid), .rd_ready(event_at_tx_ready),
    .rd_data(event_at_tx), .rd_level()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  sync_bit #(.RESET_VALUE(1'b1)) u_rx_rst (
    .clk(tx_clk), .rst(tx_rst[TX_RESET_CROSS]), .d(rx_rst[RX_RESET_CROSS]), .q(rx_in_reset_at_tx)
  );

  // receive clock
  link_rx #(.LANES(LANES), .INITIATOR(INITIATOR)) u_rx (
    .clk(rx_clk), .resets(rx_rst), .rx_nib(rx_nib),
    .dly_loadn(rx_dly_loadn), .dly_move(rx_dly_move), .dly_direction(rx_dly_direction),
    .dly_cflag(rx_dly_cflag),
    .command_valid(rx_command_valid), .command_data(rx_command_at_rx),
    .report(rx_report), .status(rx_status), .status_taken(rx_status_ready),
    .event_valid(event_valid), .event_data(event_data), .alive(rx_alive),
    .sink_a_clk(sink_a_clk), .sink_a_rst(sink_a_rst), .sink_a_valid(sink_a_valid),
    .sink_a_ready(sink_a_ready), .sink_a_data(sink_a_data),
    .sink_b_clk(sink_b_clk), .sink_b_rst(sink_b_rst), .sink_b_valid(sink_b_valid),
    .sink_b_ready(sink_b_ready), .sink_b_data(sink_b_data)
  );

  // transmit clock
  link_tx #(.LANES(LANES), .INITIATOR(INITIATOR)) u_tx (
    .clk(tx_clk), .resets(tx_rst), .tx_nib(tx_nib),
    .command_valid(tx_command_valid), .command_data(tx_command_at_tx),
    .report(tx_report), .report_taken(tx_report_ready),
    .rx_command(rx_command), .rx_report_valid(rx_report_valid), .rx_report_data(rx_report_at_tx),
    .rx_in_reset(rx_in_reset_at_tx),
    .event_valid(event_at_tx_valid), .event_ready(event_at_tx_ready), .event_data(event_at_tx),
    .src_clk({src2_clk, src1_clk, src0_clk}), .src_rst({src2_rst, src1_rst, src0_rst}),
    .src_valid({src2_valid, src1_valid, src0_valid}),
    .src_ready({src2_ready, src1_ready, src0_ready}),
    .src_data({src2_data, src1_data, src0_data}), .src0_sent(src0_sent)
  );

  // core clock
  link_core #(.INITIATOR(INITIATOR), .CORE_MHZ(CORE_MHZ)) u_core (
    .clk(core_clk), .rst(core_rst), .board_rst(core_board_rst),
    .tx_command(tx_command), .tx_report_valid(tx_report_valid), .tx_report_data(tx_report_at_core),
    .rx_status_valid(rx_status_valid), .rx_status_data(rx_status_at_core),
    .rx_alive(rx_alive), .rx_rst(rx_rst[RX_RESET_CROSS]),
    .link_up(link_up), .epoch(epoch), .loss(loss), .epoch_advance(epoch_advance),
    .reg_req_valid(reg_req_valid), .reg_req_ready(reg_req_ready), .reg_req(reg_req),
    .reg_rsp_valid(reg_rsp_valid), .reg_rsp(reg_rsp)
  );
endmodule
