// Core of the initiator: both links, the command path, the lock manager, the data path
// and the management block, with the register fabric, the reset causes between domains
// and the link epoch requests. A lone reset of buf_clk also resets cmd_clk, because the
// command tree cannot finish transfers the data path has forgotten. A lone reset of a
// link domain counts as a loss of that link. The drive data streams stay in the link
// clocks up to the data path, because 32 bits at 100 MHz cannot carry 600 MB/s.
module hba_core
  import hba_pkg::*;
#(
  parameter int PERST_HOLD_CYCLES = 5_000_000   // 100 ms of mgmt_clk
) (
  input  logic        host_rx_clk,
  input  logic [15:0] host_rx_nib,
  output logic [3:0]  host_rx_dly_loadn,
  output logic [3:0]  host_rx_dly_move,
  output logic [3:0]  host_rx_dly_direction,
  input  logic [3:0]  host_rx_dly_cflag,
  input  logic        host_tx_clk,
  output logic [15:0] host_tx_nib,
  input  logic        drive_rx_clk,
  input  logic [31:0] drive_rx_nib,
  output logic [7:0]  drive_rx_dly_loadn,
  output logic [7:0]  drive_rx_dly_move,
  output logic [7:0]  drive_rx_dly_direction,
  input  logic [7:0]  drive_rx_dly_cflag,
  input  logic        drive_tx_clk,
  output logic [31:0] drive_tx_nib,
  input  logic        buf_clk,
  input  logic        cmd_clk,
  input  logic        mgmt_clk,
  input  logic        tx_pll_lock,
  input  logic        core_pll_lock,
  input  logic        board_rst_n,
  output logic        host_rx_phy_rst,
  output logic        drive_rx_phy_rst,
  output logic        tx_phy_rst,
  input  logic [7:0]  drive_present_n,
  output logic [7:0]  drive_perst_n,
  output logic [7:0]  drive_fault_led,
  output logic        host_bridge_rst_n,
  output logic        drive_bridge_rst_n,
  output logic        reload_n,
  output logic [3:0]  status_led,
  output logic        flash_csn,
  output logic        flash_sck,
  output logic [3:0]  flash_dq_o,
  output logic [3:0]  flash_dq_oe,
  input  logic [3:0]  flash_dq_i
);
  // Domain resets, one copy for each unit or port group and the last one for the RESET
  // register. The data path takes a buf_clk copy for each of its sub-blocks. The host
  // link's two buf_clk sources share a copy, because both are synchronized into
  // host_tx_clk and the crossing check wants one source bit there. Each link takes the
  // first RX_RESETS or TX_RESETS copies of its clocks, one per link sub-block.
  localparam int HOST_RX_COPIES  = 8;
  localparam int DRIVE_RX_COPIES = 10;
  localparam int HOST_TX_COPIES  = 5;
  localparam int DRIVE_TX_COPIES = 7;
  localparam int RX_LINK = link_pkg::RX_RESETS;
  localparam int TX_LINK = link_pkg::TX_RESETS;
  localparam int BUF_COPIES      = 23;
  localparam int CMD_COPIES      = 15;
  localparam int MGMT_COPIES     = 4;

  if (HOST_RX_COPIES != RX_LINK + 1 || DRIVE_RX_COPIES != RX_LINK + 3
      || HOST_TX_COPIES != TX_LINK + 1 || DRIVE_TX_COPIES != TX_LINK + 3) begin : g_bad_copies
    $error("hba_core: link clock reset copies do not match link_pkg");
  end

  logic [HOST_RX_COPIES-1:0]  host_rx_rst;
  logic [DRIVE_RX_COPIES-1:0] drive_rx_rst;
  logic [HOST_TX_COPIES-1:0]  host_tx_rst;
  logic [DRIVE_TX_COPIES-1:0] drive_tx_rst;
  logic [BUF_COPIES-1:0]      buf_rst;
  logic [CMD_COPIES-1:0]      cmd_rst;
  logic [MGMT_COPIES-1:0]     mgmt_rst;
  logic [2:0]                 board_rst_cmd;
  logic                       board_rst_mgmt;

  // link status in cmd_clk
  logic   host_link_up, drive_link_up;
  epoch_t host_epoch, drive_epoch;
  logic   host_loss_raw, drive_loss_raw;
  logic   host_link_loss, drive_link_loss;
  logic   host_epoch_advance, drive_epoch_advance;
  logic   cmd_epoch_request, cmd_drive_request;

  // frame streams
  logic        host_cmd_valid, host_cmd_ready;       frame_word_t host_cmd;
  logic        host_wdata_valid, host_wdata_ready;   frame_word_t host_wdata;
  logic        host_regrsp_valid, host_regrsp_ready; frame_word_t host_regrsp;
  logic        host_wreq_valid, host_wreq_ready;     frame_word_t host_wreq;
  logic        host_rsp_valid, host_rsp_ready;       frame_word_t host_rsp;
  logic        drive_cpl_valid, drive_cpl_ready;     frame_word_t drive_cpl;
  logic        drive_rdata_valid, drive_rdata_ready; frame_word_t drive_rdata;
  logic        drive_desc_valid, drive_desc_ready;   frame_word_t drive_desc;
  logic        drive_wdata_valid, drive_wdata_ready; frame_word_t drive_wdata;
  logic        drive_desc_sent;
  // Register responses have no ordering rule, so their sent pulse goes nowhere.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        host_regrsp_sent;
  /* verilator lint_on UNUSEDSIGNAL */

  // command path to data path and lock manager
  logic      job_valid, job_ready;     dp_job_t   job;
  logic      event_valid, event_ready; dp_event_t dp_event;
  logic      lock_req_valid, lock_req_ready; lock_req_t lock_req;
  logic      lock_grant_valid;         op_t       lock_grant_op;
  logic      lock_error_valid, lock_error_release; op_t lock_error_op;
  logic [6:0] lock_held_count, lock_waiter_count;
  logic [LOCKS-1:0] lock_held_mask;

  // register fabric
  logic     ext_req_valid, ext_req_ready, ext_rsp_valid; reg_req_t ext_req; reg_rsp_t ext_rsp;
  logic     err_valid, err_ready;  err_event_t err;

  // register slaves
  reg_req_t slave_req;
  logic     host_reg_req_valid, host_reg_req_ready, host_reg_rsp_valid;   reg_rsp_t host_reg_rsp;
  logic     drive_reg_req_valid, drive_reg_req_ready, drive_reg_rsp_valid; reg_rsp_t drive_reg_rsp;
  logic     data_reg_req_valid, data_reg_req_ready, data_reg_rsp_valid;    reg_rsp_t data_reg_rsp;
  logic     data_far_req_valid, data_far_req_ready, data_far_rsp_valid;    reg_req_t data_far_req; reg_rsp_t data_far_rsp;
  logic     mgmt_reg_req_valid, mgmt_reg_req_ready, mgmt_reg_rsp_valid;    reg_rsp_t mgmt_reg_rsp;
  logic     mgmt_far_req_valid, mgmt_far_req_ready, mgmt_far_rsp_valid;    reg_req_t mgmt_far_req; reg_rsp_t mgmt_far_rsp;
  logic     lock_reg_req_valid, lock_reg_rsp_valid;                        reg_rsp_t lock_reg_rsp;
  logic [6:0] domain_reset_request;
  logic [6:0] domain_reset_held;

  // host link
  link_top #(.LANES(4)) u_host_link (
    .rx_clk(host_rx_clk), .rx_rst(host_rx_rst[0 +: RX_LINK]), .rx_nib(host_rx_nib),
    .rx_dly_loadn(host_rx_dly_loadn), .rx_dly_move(host_rx_dly_move),
    .rx_dly_direction(host_rx_dly_direction), .rx_dly_cflag(host_rx_dly_cflag),
    .tx_clk(host_tx_clk), .tx_rst(host_tx_rst[0 +: TX_LINK]), .tx_nib(host_tx_nib),
    .sink_a_clk(cmd_clk), .sink_a_rst(cmd_rst[0]),
    .sink_a_valid(host_cmd_valid), .sink_a_ready(host_cmd_ready), .sink_a_data(host_cmd),
    .sink_b_clk(buf_clk), .sink_b_rst(buf_rst[0]),
    .sink_b_valid(host_wdata_valid), .sink_b_ready(host_wdata_ready), .sink_b_data(host_wdata),
    .src0_clk(cmd_clk), .src0_rst(cmd_rst[1]),
    .src0_valid(host_regrsp_valid), .src0_ready(host_regrsp_ready), .src0_data(host_regrsp),
    .src0_sent(host_regrsp_sent),
    .src1_clk(buf_clk), .src1_rst(buf_rst[1]),
    .src1_valid(host_wreq_valid), .src1_ready(host_wreq_ready), .src1_data(host_wreq),
    .src2_clk(buf_clk), .src2_rst(buf_rst[1]),
    .src2_valid(host_rsp_valid), .src2_ready(host_rsp_ready), .src2_data(host_rsp),
    .core_clk(cmd_clk), .core_rst(cmd_rst[2]), .core_board_rst(board_rst_cmd[1]),
    .link_up(host_link_up), .epoch(host_epoch), .loss(host_loss_raw),
    .epoch_advance(host_epoch_advance),
    .reg_req_valid(host_reg_req_valid), .reg_req_ready(host_reg_req_ready), .reg_req(slave_req),
    .reg_rsp_valid(host_reg_rsp_valid), .reg_rsp(host_reg_rsp)
  );

  // drive link
  frame_word_t unused_src1_data;
  logic        unused_src1_ready;
  assign unused_src1_data = '0;

  // The write-data source is reset with buf_clk as well, because a buf_clk reset cuts the
  // data path's DWDATA frame and the link drops a cut frame only at a source reset.
  logic drive_wdata_src_rst;
  reset_sync u_drive_wdata_src_rst (
    .clk(drive_tx_clk), .rst_async(drive_tx_rst[TX_LINK] || buf_rst[2]), .rst(drive_wdata_src_rst)
  );

  link_top #(.LANES(8)) u_drive_link (
    .rx_clk(drive_rx_clk), .rx_rst(drive_rx_rst[0 +: RX_LINK]), .rx_nib(drive_rx_nib),
    .rx_dly_loadn(drive_rx_dly_loadn), .rx_dly_move(drive_rx_dly_move),
    .rx_dly_direction(drive_rx_dly_direction), .rx_dly_cflag(drive_rx_dly_cflag),
    .tx_clk(drive_tx_clk), .tx_rst(drive_tx_rst[0 +: TX_LINK]), .tx_nib(drive_tx_nib),
    .sink_a_clk(cmd_clk), .sink_a_rst(cmd_rst[3]),
    .sink_a_valid(drive_cpl_valid), .sink_a_ready(drive_cpl_ready), .sink_a_data(drive_cpl),
    .sink_b_clk(drive_rx_clk), .sink_b_rst(drive_rx_rst[RX_LINK]),
    .sink_b_valid(drive_rdata_valid), .sink_b_ready(drive_rdata_ready), .sink_b_data(drive_rdata),
    .src0_clk(cmd_clk), .src0_rst(cmd_rst[4]),
    .src0_valid(drive_desc_valid), .src0_ready(drive_desc_ready), .src0_data(drive_desc),
    .src0_sent(drive_desc_sent),
    .src1_clk(buf_clk), .src1_rst(buf_rst[2]),
    .src1_valid(1'b0), .src1_ready(unused_src1_ready), .src1_data(unused_src1_data),
    .src2_clk(drive_tx_clk), .src2_rst(drive_wdata_src_rst),
    .src2_valid(drive_wdata_valid), .src2_ready(drive_wdata_ready), .src2_data(drive_wdata),
    .core_clk(cmd_clk), .core_rst(cmd_rst[5]), .core_board_rst(board_rst_cmd[2]),
    .link_up(drive_link_up), .epoch(drive_epoch), .loss(drive_loss_raw),
    .epoch_advance(drive_epoch_advance),
    .reg_req_valid(drive_reg_req_valid), .reg_req_ready(drive_reg_req_ready), .reg_req(slave_req),
    .reg_rsp_valid(drive_reg_rsp_valid), .reg_rsp(drive_reg_rsp)
  );

  // command path
  // A drive bridge that we hold in reset has no children left, so the path stops waiting
  // for its quiesce report.
  logic drive_bridge_out, drive_bridge_held;
  sync_bit #(.RESET_VALUE(1'b1)) u_drive_bridge (.clk(cmd_clk), .rst(cmd_rst[6]), .d(drive_bridge_rst_n),
                                                 .q(drive_bridge_out));
  assign drive_bridge_held = !drive_bridge_out;

  cmd_path u_cmd (
    .cmd_clk(cmd_clk), .rst(cmd_rst[6]), .board_rst(board_rst_cmd[0]),
    .host_cmd_in_valid(host_cmd_valid), .host_cmd_in_ready(host_cmd_ready), .host_cmd_in(host_cmd),
    .host_regrsp_out_valid(host_regrsp_valid), .host_regrsp_out_ready(host_regrsp_ready),
    .host_regrsp_out(host_regrsp),
    .drive_cpl_in_valid(drive_cpl_valid), .drive_cpl_in_ready(drive_cpl_ready), .drive_cpl_in(drive_cpl),
    .drive_desc_out_valid(drive_desc_valid), .drive_desc_out_ready(drive_desc_ready),
    .drive_desc_out(drive_desc), .drive_desc_sent(drive_desc_sent),
    .job_valid(job_valid), .job_ready(job_ready), .job(job),
    .event_valid(event_valid), .event_ready(event_ready), .event_data(dp_event),
    .lock_req_valid(lock_req_valid), .lock_req_ready(lock_req_ready), .lock_req(lock_req),
    .lock_grant_valid(lock_grant_valid), .lock_grant_op(lock_grant_op),
    .host_link_up(host_link_up), .host_epoch(host_epoch), .host_link_loss(host_link_loss),
    .drive_link_up(drive_link_up), .drive_epoch(drive_epoch), .drive_link_loss(drive_link_loss),
    .drive_bridge_held(drive_bridge_held),
    .epoch_advance_req(cmd_epoch_request),
    .drive_advance_req(cmd_drive_request),
    .ext_req_valid(ext_req_valid), .ext_req_ready(ext_req_ready), .ext_req(ext_req),
    .ext_rsp_valid(ext_rsp_valid), .ext_rsp(ext_rsp),
    .err_valid(err_valid), .err_ready(err_ready), .err(err)
  );

  // stripe lock manager
  lock_mgr u_lock (
    .clk(cmd_clk), .rst(cmd_rst[7]),
    .req_valid(lock_req_valid), .req_ready(lock_req_ready), .req(lock_req),
    .grant_valid(lock_grant_valid), .grant_op(lock_grant_op),
    .error_valid(lock_error_valid), .error_op(lock_error_op), .error_release(lock_error_release),
    .held_count(lock_held_count), .waiter_count(lock_waiter_count), .held_mask(lock_held_mask)
  );

  // data path
  data_path u_data (
    .buf_clk(buf_clk), .rst(buf_rst[3 +: dp_pkg::RESET_COPIES]),
    .cmd_clk(cmd_clk), .cmd_rst(cmd_rst[8]),
    .job_valid(job_valid), .job_ready(job_ready), .job(job),
    .event_valid(event_valid), .event_ready(event_ready), .event_data(dp_event),
    .host_wdata_in_valid(host_wdata_valid), .host_wdata_in_ready(host_wdata_ready), .host_wdata_in(host_wdata),
    .host_wreq_out_valid(host_wreq_valid), .host_wreq_out_ready(host_wreq_ready), .host_wreq_out(host_wreq),
    .host_rsp_out_valid(host_rsp_valid), .host_rsp_out_ready(host_rsp_ready), .host_rsp_out(host_rsp),
    .drive_rdata_clk(drive_rx_clk), .drive_rdata_rst(drive_rx_rst[RX_LINK+1]),
    .drive_rdata_in_valid(drive_rdata_valid), .drive_rdata_in_ready(drive_rdata_ready), .drive_rdata_in(drive_rdata),
    .drive_wdata_clk(drive_tx_clk), .drive_wdata_rst(drive_tx_rst[TX_LINK+1]),
    .drive_wdata_out_valid(drive_wdata_valid), .drive_wdata_out_ready(drive_wdata_ready), .drive_wdata_out(drive_wdata),
    .reg_req_valid(data_far_req_valid), .reg_req_ready(data_far_req_ready), .reg_req(data_far_req),
    .reg_rsp_valid(data_far_rsp_valid), .reg_rsp(data_far_rsp)
  );

  // register fabric
  reg_fabric u_fabric (
    .clk(cmd_clk), .rst(cmd_rst[9]),
    .req_valid(ext_req_valid), .req_ready(ext_req_ready), .req(ext_req),
    .rsp_valid(ext_rsp_valid), .rsp(ext_rsp),
    .mgmt_req_valid(mgmt_reg_req_valid), .mgmt_req_ready(mgmt_reg_req_ready),
    .mgmt_rsp_valid(mgmt_reg_rsp_valid), .mgmt_rsp(mgmt_reg_rsp),
    .host_req_valid(host_reg_req_valid), .host_req_ready(host_reg_req_ready),
    .host_rsp_valid(host_reg_rsp_valid), .host_rsp(host_reg_rsp),
    .drive_req_valid(drive_reg_req_valid), .drive_req_ready(drive_reg_req_ready),
    .drive_rsp_valid(drive_reg_rsp_valid), .drive_rsp(drive_reg_rsp),
    .data_req_valid(data_reg_req_valid), .data_req_ready(data_reg_req_ready),
    .data_rsp_valid(data_reg_rsp_valid), .data_rsp(data_reg_rsp),
    .lock_req_valid(lock_reg_req_valid), .lock_req_ready(1'b1),
    .lock_rsp_valid(lock_reg_rsp_valid), .lock_rsp(lock_reg_rsp),
    .slave_req(slave_req)
  );

  reg_bridge u_data_regs (
    .clk(cmd_clk), .rst(cmd_rst[10]),
    .req_valid(data_reg_req_valid), .req_ready(data_reg_req_ready), .req(slave_req),
    .rsp_valid(data_reg_rsp_valid), .rsp(data_reg_rsp),
    .far_clk(buf_clk), .far_rst(buf_rst[BUF_COPIES-2]),
    .far_req_valid(data_far_req_valid), .far_req_ready(data_far_req_ready), .far_req(data_far_req),
    .far_rsp_valid(data_far_rsp_valid), .far_rsp(data_far_rsp)
  );

  reg_bridge u_mgmt_regs (
    .clk(cmd_clk), .rst(cmd_rst[11]),
    .req_valid(mgmt_reg_req_valid), .req_ready(mgmt_reg_req_ready), .req(slave_req),
    .rsp_valid(mgmt_reg_rsp_valid), .rsp(mgmt_reg_rsp),
    .far_clk(mgmt_clk), .far_rst(mgmt_rst[0]),
    .far_req_valid(mgmt_far_req_valid), .far_req_ready(mgmt_far_req_ready), .far_req(mgmt_far_req),
    .far_rsp_valid(mgmt_far_rsp_valid), .far_rsp(mgmt_far_rsp)
  );

  // lock manager status, 0x0500
  logic [15:0] lock_errors;
  logic [6:0]  lock_last_error;
  always_ff @(posedge cmd_clk) begin
    lock_reg_rsp_valid <= lock_reg_req_valid;
    if (cmd_rst[12]) begin
      lock_errors <= '0;
      lock_last_error <= '0;
    end else if (lock_error_valid) begin
      lock_last_error <= {lock_error_release, lock_error_op};
      if (lock_errors != 16'hFFFF) lock_errors <= lock_errors + 1'b1;
    end
    case (slave_req.addr[3:2])
      2'd0: lock_reg_rsp <= '{slave_req.write, {9'd0, lock_waiter_count, 9'd0, lock_held_count}};
      2'd1: lock_reg_rsp <= '{slave_req.write, {9'd0, lock_last_error, lock_errors}};
      2'd2: lock_reg_rsp <= '{slave_req.write, lock_held_mask[31:0]};
      default: lock_reg_rsp <= '{slave_req.write, lock_held_mask[63:32]};
    endcase
    if (slave_req.write || slave_req.addr[1:0] != 2'b00) lock_reg_rsp <= '{1'b1, 32'd0};
  end

  // link losses and epochs
  // A lone reset of a link domain is reported by the link unit itself as a loss.
  assign host_link_loss = host_loss_raw;
  assign drive_link_loss = drive_loss_raw;
  assign host_epoch_advance = cmd_epoch_request;
  assign drive_epoch_advance = cmd_epoch_request || cmd_drive_request;

  // resets
  reset_ctrl #(
    .CMD_FOLLOWS_BUF(1'b1),
    .HOST_RX_COPIES(HOST_RX_COPIES), .DRIVE_RX_COPIES(DRIVE_RX_COPIES),
    .HOST_TX_COPIES(HOST_TX_COPIES), .DRIVE_TX_COPIES(DRIVE_TX_COPIES),
    .BUF_COPIES(BUF_COPIES), .CMD_COPIES(CMD_COPIES), .MGMT_COPIES(MGMT_COPIES)
  ) u_resets (
    .host_rx_clk(host_rx_clk), .drive_rx_clk(drive_rx_clk),
    .host_tx_clk(host_tx_clk), .drive_tx_clk(drive_tx_clk),
    .buf_clk(buf_clk), .cmd_clk(cmd_clk), .mgmt_clk(mgmt_clk),
    .board_rst_n(board_rst_n), .tx_pll_lock(tx_pll_lock), .core_pll_lock(core_pll_lock),
    .domain_reset_request(domain_reset_request), .domain_reset_held(domain_reset_held),
    .host_link_loss(host_link_loss), .drive_link_loss(drive_link_loss),
    .host_rx_rst(host_rx_rst), .drive_rx_rst(drive_rx_rst),
    .host_tx_rst(host_tx_rst), .drive_tx_rst(drive_tx_rst),
    .buf_rst(buf_rst), .cmd_rst(cmd_rst), .mgmt_rst(mgmt_rst)
  );

  // The table of stripes in doubt, the link epochs and the board sideband take the board
  // reset only.
  reset_sync #(.COPIES(3)) u_board_cmd (.clk(cmd_clk), .rst_async(!board_rst_n), .rst(board_rst_cmd));
  reset_sync u_board_mgmt (.clk(mgmt_clk), .rst_async(!board_rst_n), .rst(board_rst_mgmt));

  // PHY start-up sequencing on the board reset only
  assign host_rx_phy_rst = !board_rst_n;
  assign drive_rx_phy_rst = !board_rst_n;
  assign tx_phy_rst = !board_rst_n;

  // management
  // link states leave cmd_clk from a register, so the synchronizers see one source each
  logic host_link_up_q, drive_link_up_q;
  logic host_link_up_mgmt, drive_link_up_mgmt;
  always_ff @(posedge cmd_clk) begin
    host_link_up_q  <= host_link_up && !cmd_rst[12];
    drive_link_up_q <= drive_link_up && !cmd_rst[12];
  end
  sync_bit u_host_up (.clk(mgmt_clk), .rst(mgmt_rst[1]), .d(host_link_up_q), .q(host_link_up_mgmt));
  sync_bit u_drive_up (.clk(mgmt_clk), .rst(mgmt_rst[1]), .d(drive_link_up_q), .q(drive_link_up_mgmt));

  mgmt_top #(.PERST_HOLD_CYCLES(PERST_HOLD_CYCLES)) u_mgmt (
    .clk(mgmt_clk), .rst(mgmt_rst[2]), .board_rst(board_rst_mgmt),
    .reg_req_valid(mgmt_far_req_valid), .reg_req_ready(mgmt_far_req_ready), .reg_req(mgmt_far_req),
    .reg_rsp_valid(mgmt_far_rsp_valid), .reg_rsp(mgmt_far_rsp),
    .err_clk(cmd_clk), .err_rst(cmd_rst[13]), .err_valid(err_valid), .err_ready(err_ready), .err(err),
    .host_link_up(host_link_up_mgmt), .drive_link_up(drive_link_up_mgmt),
    .domain_in_reset({mgmt_rst[3], cmd_rst[14], buf_rst[BUF_COPIES-1], drive_tx_rst[TX_LINK+2],
                      host_tx_rst[TX_LINK], drive_rx_rst[RX_LINK+2], host_rx_rst[RX_LINK]}),
    .domain_reset_request(domain_reset_request), .domain_reset_held(domain_reset_held),
    .drive_present_n(drive_present_n), .drive_perst_n(drive_perst_n), .drive_fault_led(drive_fault_led),
    .host_bridge_rst_n(host_bridge_rst_n), .drive_bridge_rst_n(drive_bridge_rst_n),
    .reload_n(reload_n), .status_led(status_led),
    .flash_csn(flash_csn), .flash_sck(flash_sck), .flash_dq_o(flash_dq_o), .flash_dq_oe(flash_dq_oe),
    .flash_dq_i(flash_dq_i)
  );
endmodule
