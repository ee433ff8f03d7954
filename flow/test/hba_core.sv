// Stand-in core for the clock-structure run: a little logic in every domain on every port
module hba_core #(
  parameter int PERST_HOLD_CYCLES = 5_000_000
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
  // resets
  logic mgmt_rst, buf_rst, cmd_rst, host_rx_rst, drive_rx_rst, host_tx_rst, drive_tx_rst;
  logic board_rst;

  assign board_rst = !board_rst_n || !core_pll_lock;

  reset_sync u_mgmt_rst     (.clk(mgmt_clk),     .rst_async(board_rst),                  .rst(mgmt_rst));
  reset_sync u_buf_rst      (.clk(buf_clk),      .rst_async(board_rst),                  .rst(buf_rst));
  reset_sync u_cmd_rst      (.clk(cmd_clk),      .rst_async(board_rst),                  .rst(cmd_rst));
  reset_sync u_host_rx_rst  (.clk(host_rx_clk),  .rst_async(host_rx_phy_rst),            .rst(host_rx_rst));
  reset_sync u_drive_rx_rst (.clk(drive_rx_clk), .rst_async(drive_rx_phy_rst),           .rst(drive_rx_rst));
  reset_sync u_host_tx_rst  (.clk(host_tx_clk),  .rst_async(tx_phy_rst),                 .rst(host_tx_rst));
  reset_sync u_drive_tx_rst (.clk(drive_tx_clk), .rst_async(tx_phy_rst),                 .rst(drive_tx_rst));

  assign host_rx_phy_rst  = board_rst;
  assign drive_rx_phy_rst = board_rst;
  assign tx_phy_rst       = board_rst || !tx_pll_lock;

  // transmit patterns
  logic [15:0] host_lfsr;
  logic [31:0] drive_lfsr;

  always_ff @(posedge host_tx_clk) begin
    if (host_tx_rst) host_lfsr <= 16'hACE1;
    else             host_lfsr <= {host_lfsr[14:0], host_lfsr[15] ^ host_lfsr[13] ^ host_lfsr[12] ^ host_lfsr[10]};
  end
  assign host_tx_nib = host_lfsr;

  always_ff @(posedge drive_tx_clk) begin
    if (drive_tx_rst) drive_lfsr <= 32'h1234_5678;
    else              drive_lfsr <= {drive_lfsr[30:0], drive_lfsr[31] ^ drive_lfsr[21] ^ drive_lfsr[1] ^ drive_lfsr[0]};
  end
  assign drive_tx_nib = drive_lfsr;

  // receive checks and delay stepping
  logic [15:0] host_rx_last;
  logic        host_rx_seen;
  logic [9:0]  host_rx_step;
  logic [31:0] drive_rx_last;
  logic        drive_rx_seen;
  logic [9:0]  drive_rx_step;

  always_ff @(posedge host_rx_clk) begin
    if (host_rx_rst) begin
      host_rx_last <= '0;
      host_rx_seen <= 1'b0;
      host_rx_step <= '0;
    end else begin
      host_rx_last <= host_rx_nib;
      host_rx_seen <= host_rx_seen ^ (^(host_rx_nib ^ host_rx_last)) ^ (^host_rx_dly_cflag);
      host_rx_step <= host_rx_step + 1'b1;
    end
  end
  assign host_rx_dly_loadn     = {4{!host_rx_rst}};
  assign host_rx_dly_move      = {4{host_rx_step[9]}} & host_rx_last[3:0];
  assign host_rx_dly_direction = host_rx_last[7:4];

  always_ff @(posedge drive_rx_clk) begin
    if (drive_rx_rst) begin
      drive_rx_last <= '0;
      drive_rx_seen <= 1'b0;
      drive_rx_step <= '0;
    end else begin
      drive_rx_last <= drive_rx_nib;
      drive_rx_seen <= drive_rx_seen ^ (^(drive_rx_nib ^ drive_rx_last)) ^ (^drive_rx_dly_cflag);
      drive_rx_step <= drive_rx_step + 1'b1;
    end
  end
  assign drive_rx_dly_loadn     = {8{!drive_rx_rst}};
  assign drive_rx_dly_move      = {8{drive_rx_step[9]}} & drive_rx_last[7:0];
  assign drive_rx_dly_direction = drive_rx_last[15:8];

  // core domains
  logic [23:0] buf_count, cmd_count;

  always_ff @(posedge buf_clk) begin
    if (buf_rst) buf_count <= '0;
    else         buf_count <= buf_count + 1'b1;
  end

  always_ff @(posedge cmd_clk) begin
    if (cmd_rst) cmd_count <= '0;
    else         cmd_count <= cmd_count + 1'b1;
  end

  // management, sideband and flash
  logic [3:0] seen_sync;
  logic [7:0] present;
  logic [3:0] flash_in;
  logic [15:0] mgmt_count;

  sync_bit u_sync_host  (.clk(mgmt_clk), .rst(mgmt_rst), .d(host_rx_seen),   .q(seen_sync[0]));
  sync_bit u_sync_drive (.clk(mgmt_clk), .rst(mgmt_rst), .d(drive_rx_seen),  .q(seen_sync[1]));
  sync_bit u_sync_buf   (.clk(mgmt_clk), .rst(mgmt_rst), .d(buf_count[23]),  .q(seen_sync[2]));
  sync_bit u_sync_cmd   (.clk(mgmt_clk), .rst(mgmt_rst), .d(cmd_count[23]),  .q(seen_sync[3]));

  for (genvar member = 0; member < 8; member++) begin : g_present
    sync_bit #(.RESET_VALUE(1'b1)) u_sync (
      .clk (mgmt_clk), .rst (mgmt_rst), .d (drive_present_n[member]), .q (present[member])
    );
  end

  always_ff @(posedge mgmt_clk) begin
    if (mgmt_rst) begin
      mgmt_count <= '0;
      flash_in   <= '0;
    end else begin
      mgmt_count <= mgmt_count + 1'b1;
      if (mgmt_count[1:0] == 2'b11) flash_in <= flash_in ^ flash_dq_i;
    end
  end

  assign drive_perst_n      = present ^ mgmt_count[15:8];
  assign drive_fault_led    = present & mgmt_count[7:0];
  assign host_bridge_rst_n  = !mgmt_rst;
  assign drive_bridge_rst_n = !mgmt_rst;
  assign reload_n           = 1'b1;
  assign status_led         = seen_sync ^ flash_in;
  assign flash_csn          = mgmt_count[15];
  assign flash_sck          = mgmt_count[0];
  assign flash_dq_o         = mgmt_count[4:1];
  assign flash_dq_oe        = {4{mgmt_count[14]}};
endmodule
