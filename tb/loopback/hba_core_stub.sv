// Stand-in core for the testbench's own wiring check: PRBS-7 per lane each way
// Status LEDs: 0 host lanes locked, 1 host error seen, 2 drive lanes locked, 3 drive error seen.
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
  logic host_rx_rst, drive_rx_rst, host_tx_rst, drive_tx_rst, mgmt_rst;
  reset_sync u_host_rx_rst (.clk(host_rx_clk), .rst_async(!board_rst_n), .rst(host_rx_rst));
  reset_sync u_drive_rx_rst (.clk(drive_rx_clk), .rst_async(!board_rst_n), .rst(drive_rx_rst));
  reset_sync u_host_tx_rst (.clk(host_tx_clk), .rst_async(!board_rst_n || !tx_pll_lock), .rst(host_tx_rst));
  reset_sync u_drive_tx_rst (.clk(drive_tx_clk), .rst_async(!board_rst_n || !tx_pll_lock), .rst(drive_tx_rst));
  reset_sync u_mgmt_rst (.clk(mgmt_clk), .rst_async(!board_rst_n || !core_pll_lock), .rst(mgmt_rst));

  // lane checkers and generators
  logic [3:0] host_locked, host_error;
  logic [7:0] drive_locked, drive_error;
  for (genvar lane = 0; lane < 4; lane++) begin : g_host
    tb_prbs_check u_check (.clk(host_rx_clk), .rst(host_rx_rst), .nibble(host_rx_nib[4*lane +: 4]),
                           .locked(host_locked[lane]), .error(host_error[lane]));
    tb_prbs_gen #(.SEED(7'h11 + lane)) u_gen (.clk(host_tx_clk), .rst(host_tx_rst), .nibble(host_tx_nib[4*lane +: 4]));
  end
  for (genvar lane = 0; lane < 8; lane++) begin : g_drive
    tb_prbs_check u_check (.clk(drive_rx_clk), .rst(drive_rx_rst), .nibble(drive_rx_nib[4*lane +: 4]),
                           .locked(drive_locked[lane]), .error(drive_error[lane]));
    tb_prbs_gen #(.SEED(7'h23 + lane)) u_gen (.clk(drive_tx_clk), .rst(drive_tx_rst), .nibble(drive_tx_nib[4*lane +: 4]));
  end

  logic [3:0] status_sync;
  sync_bit u_s0 (.clk(mgmt_clk), .rst(mgmt_rst), .d(&host_locked), .q(status_sync[0]));
  sync_bit u_s1 (.clk(mgmt_clk), .rst(mgmt_rst), .d(|host_error), .q(status_sync[1]));
  sync_bit u_s2 (.clk(mgmt_clk), .rst(mgmt_rst), .d(&drive_locked), .q(status_sync[2]));
  sync_bit u_s3 (.clk(mgmt_clk), .rst(mgmt_rst), .d(|drive_error), .q(status_sync[3]));
  assign status_led = status_sync;

  assign host_rx_dly_loadn = '1;
  assign host_rx_dly_move = '0;
  assign host_rx_dly_direction = '0;
  assign drive_rx_dly_loadn = '1;
  assign drive_rx_dly_move = '0;
  assign drive_rx_dly_direction = '0;
  assign host_rx_phy_rst = !board_rst_n;
  assign drive_rx_phy_rst = !board_rst_n;
  assign tx_phy_rst = !board_rst_n;
  assign drive_perst_n = {8{!mgmt_rst}};
  assign drive_fault_led = ~drive_present_n;
  assign host_bridge_rst_n = !mgmt_rst;
  assign drive_bridge_rst_n = !mgmt_rst;
  assign reload_n = 1'b1;
  assign flash_csn = 1'b1;
  assign flash_sck = 1'b0;
  assign flash_dq_o = '0;
  assign flash_dq_oe = '0;
endmodule

// PRBS-7 (x^7 + x^6 + 1), four bits a cycle, bit 0 first
module tb_prbs_gen #(
  parameter logic [6:0] SEED = 7'h1
) (
  input  logic       clk,
  input  logic       rst,
  output logic [3:0] nibble
);
  logic [6:0] state;
  logic [6:0] next_state;
  logic [3:0] next_nibble;
  always_comb begin
    next_state = state;
    for (int k = 0; k < 4; k++) begin
      next_nibble[k] = next_state[6] ^ next_state[5];
      next_state = {next_state[5:0], next_nibble[k]};
    end
  end
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= SEED;
      nibble <= '0;
    end else begin
      state <= next_state;
      nibble <= next_nibble;
    end
  end
endmodule

// Self-synchronizing PRBS-7 check: locked after 32 good bits, error sticky once locked
// An all-zero line satisfies the recurrence, so it never counts towards lock.
module tb_prbs_check (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] nibble,
  output logic       locked,
  output logic       error
);
  logic [6:0] history;
  logic [5:0] good_run;
  logic [6:0] next_history;
  logic       miss;
  always_comb begin
    next_history = history;
    miss = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (nibble[k] != (next_history[6] ^ next_history[5])) miss = 1'b1;
      next_history = {next_history[5:0], nibble[k]};
    end
  end
  always_ff @(posedge clk) begin
    if (rst) begin
      history <= '0;
      good_run <= '0;
      locked <= 1'b0;
      error <= 1'b0;
    end else begin
      history <= next_history;
      if (miss || next_history == '0) good_run <= '0;
      else if (good_run != '1) good_run <= good_run + 1;
      if (good_run >= 8) locked <= 1'b1;
      if (locked && miss) error <= 1'b1;
    end
  end
endmodule
