// Top-level testbench: board clocks, bridge wires and the scenario behind DPI-C
`timescale 1ps/1fs
module tb_top;
  import tb_dpi_pkg::*;

  string test = "link_wiring";
  int unsigned seed = 1;
  string overrides = "";
  real limit_us;

  // board pins
  logic       ref_clk;
  logic       board_rst_n = 1'b0;
  logic       host_rx_clk, drive_rx_clk;
  logic [3:0] host_rx_data;
  logic [7:0] drive_rx_data;
  logic       host_tx_clk, drive_tx_clk;
  logic [3:0] host_tx_data;
  logic [7:0] drive_tx_data;
  logic [7:0] drive_present_n = '0;
  logic [7:0] drive_perst_n, drive_fault_led;
  logic       host_bridge_rst_n, drive_bridge_rst_n, reload_n;
  logic [3:0] status_led;
  logic       flash_csn;
  wire  [3:0] flash_dq;

  // board reference, exact. The bench runs on its own copy, so that a scenario can stop
  // the pin, and the gate moves only while the clock is low to avoid a short pulse.
  logic bench_clk = 1'b0;
  logic reference_run = 1'b1, reference_enable = 1'b1;
  always #5000.0 bench_clk = ~bench_clk;
  always @(negedge bench_clk) reference_enable <= reference_run;
  assign ref_clk = bench_clk & reference_enable;

  // bridge transmit clocks, each drifting on its own
  logic host_bridge_run = 1'b0, drive_bridge_run = 1'b0;
  logic host_bridge_clk, drive_bridge_clk;
  real  host_period_ps, drive_period_ps;
  real  host_offset_ppm = 0, host_swing_ppm = 0, host_swing_period_ps = 0;
  real  drive_offset_ppm = 0, drive_swing_ppm = 0, drive_swing_period_ps = 0;

  tb_drift_clock u_host_bridge_clock (
    .run(host_bridge_run), .offset_ppm(host_offset_ppm), .swing_ppm(host_swing_ppm),
    .swing_period_ps(host_swing_period_ps), .clk(host_bridge_clk), .period_ps(host_period_ps));
  tb_drift_clock u_drive_bridge_clock (
    .run(drive_bridge_run), .offset_ppm(drive_offset_ppm), .swing_ppm(drive_swing_ppm),
    .swing_period_ps(drive_swing_period_ps), .clk(drive_bridge_clk), .period_ps(drive_period_ps));

  // bridge transmitters and receivers
  tb_lvds_source #(.LINK("host"), .LINK_ID(0), .LANES(4)) u_host_source (
    .clk(host_bridge_clk), .period_ps(host_period_ps), .data_pin(host_rx_data), .clock_pin(host_rx_clk));
  tb_lvds_source #(.LINK("drive"), .LINK_ID(1), .LANES(8)) u_drive_source (
    .clk(drive_bridge_clk), .period_ps(drive_period_ps), .data_pin(drive_rx_data), .clock_pin(drive_rx_clk));
  tb_lvds_sink #(.LINK("host"), .LINK_ID(0), .LANES(4)) u_host_sink (
    .data_pin(host_tx_data), .clock_pin(host_tx_clk));
  tb_lvds_sink #(.LINK("drive"), .LINK_ID(1), .LANES(8)) u_drive_sink (
    .data_pin(drive_tx_data), .clock_pin(drive_tx_clk));

  `include "tb_dut.svh"

  // flash: the data lines float high when nobody drives them
  assign (weak0, weak1) flash_dq = 4'hF;

  // The flash clock leaves through USRMCLK, which has no pin, so it is taken by name.
`ifdef TB_FLASH
  tb_flash u_flash (
    .csn(flash_csn), .sck(dut.u_flash_clock.mclk), .core_oe(dut.flash_dq_oe), .dq(flash_dq));
`endif

  // start
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("param=%s", overrides));
    tb_start(test, seed, overrides);
    limit_us = tb_param_real("limit_us");
    host_offset_ppm = tb_param_real("host.offset_ppm");
    host_swing_ppm = tb_param_real("host.swing_ppm");
    host_swing_period_ps = tb_param_real("host.swing_period_ps");
    drive_offset_ppm = tb_param_real("drive.offset_ppm");
    drive_swing_ppm = tb_param_real("drive.swing_ppm");
    drive_swing_period_ps = tb_param_real("drive.swing_period_ps");
  end

  // scenario turns and sideband, every reference cycle
  always @(posedge bench_clk) begin
    int unsigned sideband;
    int unsigned control;
    sideband = {9'b0, status_led, reload_n, drive_bridge_rst_n, host_bridge_rst_n, drive_fault_led, drive_perst_n};
    control = tb_tick($realtime, sideband);
    board_rst_n <= control[0];
    host_bridge_run <= control[1];
    drive_bridge_run <= control[2];
    reference_run <= control[3];
    drive_present_n <= control[15:8];
    if (control[16] || (limit_us > 0.0 && $realtime > limit_us * 1.0e6)) begin
      if (tb_finish(control[16] ? 0 : 1) != 0) $fatal(1, "test %s failed", test);
      $finish;
    end
  end
endmodule
