// One reset per clock domain, asserted at once by any of its causes and released
// through a synchronizer in that domain, whose last stage is copied for each load. The
// causes are the board reset, the domain's bit in the management reset register, every
// PLL lock loss that stops the domain's clock, and for a receive domain the loss of its
// link.
module reset_ctrl #(
  // the core sets this, because its command tree cannot outlive the data path's state
  parameter bit CMD_FOLLOWS_BUF = 1'b0,
  parameter int HOLD_CYCLES     = 16,
  parameter int HOST_RX_COPIES  = 1,
  parameter int DRIVE_RX_COPIES = 1,
  parameter int HOST_TX_COPIES  = 1,
  parameter int DRIVE_TX_COPIES = 1,
  parameter int BUF_COPIES      = 1,
  parameter int CMD_COPIES      = 1,
  parameter int MGMT_COPIES     = 1
) (
  input  logic                       host_rx_clk,
  input  logic                       drive_rx_clk,
  input  logic                       host_tx_clk,
  input  logic                       drive_tx_clk,
  input  logic                       buf_clk,
  input  logic                       cmd_clk,
  input  logic                       mgmt_clk,

  input  logic                       board_rst_n,
  input  logic                       tx_pll_lock,
  input  logic                       core_pll_lock,

  // {mgmt, cmd, buf, drive_tx, host_tx, drive_rx, host_rx}, one-cycle pulses from a
  // mgmt_clk register, and the requests as held here
  input  logic [6:0]                 domain_reset_request,
  output logic [6:0]                 domain_reset_held,
  // from cmd_clk registers
  input  logic                       host_link_loss,
  input  logic                       drive_link_loss,

  output logic [HOST_RX_COPIES-1:0]  host_rx_rst,
  output logic [DRIVE_RX_COPIES-1:0] drive_rx_rst,
  output logic [HOST_TX_COPIES-1:0]  host_tx_rst,
  output logic [DRIVE_TX_COPIES-1:0] drive_tx_rst,
  output logic [BUF_COPIES-1:0]      buf_rst,
  output logic [CMD_COPIES-1:0]      cmd_rst,
  output logic [MGMT_COPIES-1:0]     mgmt_rst
);
  // asynchronous causes
  logic board;
  logic tx_pll_lost;
  logic core_pll_lost;

  assign board         = !board_rst_n;
  assign tx_pll_lost   = !tx_pll_lock;
  assign core_pll_lost = !core_pll_lock;

  // Each register request is held here for HOLD_CYCLES mgmt_clk cycles, counted from
  // its pulse. The hold must not live in the management block, because a request for
  // mgmt_clk resets the register that asked for it and would cut every domain's reset
  // to a few cycles. A new request restarts the count for every bit still held.
  logic                           hold_rst;
  logic [6:0]                     held;
  logic [$clog2(HOLD_CYCLES)-1:0] hold_count;
  logic [6:0]                     request;

  reset_sync u_hold (.clk(mgmt_clk), .rst_async(board || core_pll_lost), .rst(hold_rst));

  always_ff @(posedge mgmt_clk) begin
    if (hold_rst) begin
      held       <= '0;
      hold_count <= '0;
    end else if (domain_reset_request != '0) begin
      held       <= held | domain_reset_request;
      hold_count <= '0;
    end else if (held != '0) begin
      hold_count <= hold_count + 1'b1;
      if (hold_count == ($bits(hold_count))'(HOLD_CYCLES - 2)) held <= '0;
    end
  end

  // The pulse asserts the reset in its own cycle, so a write that resets mgmt_clk is
  // never answered.
  assign request = held | domain_reset_request;
  assign domain_reset_held = request;

  // The edge clock start-up sequencers run on mgmt_clk, so a loss of core_pll lock stops
  // every divided link clock, the receive clocks included, and must reset those domains
  // too. A domain whose clock has stopped stays in reset until the clock returns.
  reset_sync #(.COPIES(HOST_RX_COPIES)) u_host_rx (
    .clk(host_rx_clk), .rst_async(board || core_pll_lost || request[0] || host_link_loss),
    .rst(host_rx_rst));
  reset_sync #(.COPIES(DRIVE_RX_COPIES)) u_drive_rx (
    .clk(drive_rx_clk), .rst_async(board || core_pll_lost || request[1] || drive_link_loss),
    .rst(drive_rx_rst));

  reset_sync #(.COPIES(HOST_TX_COPIES)) u_host_tx (
    .clk(host_tx_clk), .rst_async(board || tx_pll_lost || core_pll_lost || request[2]),
    .rst(host_tx_rst));
  reset_sync #(.COPIES(DRIVE_TX_COPIES)) u_drive_tx (
    .clk(drive_tx_clk), .rst_async(board || tx_pll_lost || core_pll_lost || request[3]),
    .rst(drive_tx_rst));

  // buf_clk has one copy more, which is the cmd_clk cause
  logic buf_to_cmd;

  reset_sync #(.COPIES(BUF_COPIES + 1)) u_buf (
    .clk(buf_clk), .rst_async(board || core_pll_lost || request[4]), .rst({buf_to_cmd, buf_rst}));
  reset_sync #(.COPIES(CMD_COPIES)) u_cmd (
    .clk(cmd_clk), .rst_async(board || core_pll_lost || request[5] || (CMD_FOLLOWS_BUF && buf_to_cmd)),
    .rst(cmd_rst));
  reset_sync #(.COPIES(MGMT_COPIES)) u_mgmt (
    .clk(mgmt_clk), .rst_async(board || core_pll_lost || request[6]), .rst(mgmt_rst));
endmodule
