// One reset per clock domain, asserted at once by any of its causes and released
// through a synchronizer in that domain. The causes are the board reset, loss of lock
// of the domain's PLL, the domain's bit in the management reset register, and for a
// receive domain the loss of its link.
module reset_ctrl #(
  // the core sets this, because its command tree cannot outlive the data path's state
  parameter bit CMD_FOLLOWS_BUF = 1'b0
) (
  input  logic       host_rx_clk,
  input  logic       drive_rx_clk,
  input  logic       host_tx_clk,
  input  logic       drive_tx_clk,
  input  logic       buf_clk,
  input  logic       cmd_clk,
  input  logic       mgmt_clk,

  input  logic       board_rst_n,
  input  logic       tx_pll_lock,
  input  logic       core_pll_lock,

  // {mgmt, cmd, buf, drive_tx, host_tx, drive_rx, host_rx}, from mgmt_clk registers
  input  logic [6:0] domain_reset_request,
  // from cmd_clk registers
  input  logic       host_link_loss,
  input  logic       drive_link_loss,

  output logic       host_rx_rst,
  output logic       drive_rx_rst,
  output logic       host_tx_rst,
  output logic       drive_tx_rst,
  output logic       buf_rst,
  output logic       cmd_rst,
  output logic       mgmt_rst
);
  // asynchronous causes
  logic board;
  logic tx_pll_lost;
  logic core_pll_lost;

  assign board         = !board_rst_n;
  assign tx_pll_lost   = !tx_pll_lock;
  assign core_pll_lost = !core_pll_lock;

  // Each register request is held here for 16 mgmt_clk cycles from its rising edge. The
  // hold must not live in the management block, because a request for mgmt_clk resets the
  // register that asked for it and would cut every domain's reset to a few cycles.
  logic       hold_rst;
  logic [6:0] request_q;
  logic [6:0] held;
  logic [3:0] hold_count;
  logic [6:0] request;

  reset_sync u_hold (.clk(mgmt_clk), .rst_async(board || core_pll_lost), .rst(hold_rst));

  always_ff @(posedge mgmt_clk) begin
    if (hold_rst) begin
      request_q  <= '0;
      held       <= '0;
      hold_count <= '0;
    end else begin
      request_q <= domain_reset_request;
      if (held != '0) hold_count <= hold_count + 4'd1;
      if (held != '0 && hold_count == 4'd15) begin
        held       <= domain_reset_request & ~request_q;
        hold_count <= '0;
      end else begin
        held <= held | (domain_reset_request & ~request_q);
      end
    end
  end

  assign request = held | domain_reset_request;

  // The receive clocks come from the far end, so no PLL of ours stops them. A receive
  // domain whose clock has stopped stays in reset until the clock returns.
  reset_sync u_host_rx (.clk(host_rx_clk), .rst_async(board || request[0] || host_link_loss),
                        .rst(host_rx_rst));
  reset_sync u_drive_rx (.clk(drive_rx_clk), .rst_async(board || request[1] || drive_link_loss),
                         .rst(drive_rx_rst));

  reset_sync u_host_tx (.clk(host_tx_clk), .rst_async(board || tx_pll_lost || request[2]),
                        .rst(host_tx_rst));
  reset_sync u_drive_tx (.clk(drive_tx_clk), .rst_async(board || tx_pll_lost || request[3]),
                         .rst(drive_tx_rst));

  reset_sync u_buf (.clk(buf_clk), .rst_async(board || core_pll_lost || request[4]),
                    .rst(buf_rst));
  reset_sync u_cmd (.clk(cmd_clk),
                    .rst_async(board || core_pll_lost || request[5] || (CMD_FOLLOWS_BUF && buf_rst)),
                    .rst(cmd_rst));
  reset_sync u_mgmt (.clk(mgmt_clk), .rst_async(board || core_pll_lost || request[6]),
                     .rst(mgmt_rst));
endmodule
