`ifdef TB_PERST_HOLD_CYCLES
  hba_top #(.PERST_HOLD_CYCLES(`TB_PERST_HOLD_CYCLES)) dut (
`else
  hba_top dut (
`endif
    .ref_clk_p(ref_clk),
    .host_rx_clk_p(host_rx_clk),
    .host_rx_p(host_rx_data),
    .host_tx_clk_p(host_tx_clk),
    .host_tx_p(host_tx_data),
    .drive_rx_clk_p(drive_rx_clk),
    .drive_rx_p(drive_rx_data),
    .drive_tx_clk_p(drive_tx_clk),
    .drive_tx_p(drive_tx_data),
    .board_rst_n(board_rst_n),
    .drive_present_n(drive_present_n),
    .drive_perst_n(drive_perst_n),
    .drive_fault_led(drive_fault_led),
    .host_bridge_rst_n(host_bridge_rst_n),
    .drive_bridge_rst_n(drive_bridge_rst_n),
    .reload_n(reload_n),
    .status_led(status_led),
    .flash_csn(flash_csn),
    .flash_dq(flash_dq));
