// Device top level: pins, PLLs, edge clocks, PHYs and the core
//
// tx_pll is the LRC PLL, fed by the reference on its dedicated LRC_GPLL0 input. Its
// 300 MHz CLKOP reaches bank 6 through ECLKBRIDGECS0 and bank 3 through that bank's own
// ECLKSYNCB, so each side has its own ECLK0 and CLKDIVF 0. The receivers take their
// forwarded clocks from PCLK pins onto ECLK1 and CLKDIVF 1 of their banks.
module hba_top #(
  parameter int PERST_HOLD_CYCLES = 5_000_000   // 100 ms of mgmt_clk
) (
  // reference
  input  logic       ref_clk_p,

  // host link, bank 6
  input  logic       host_rx_clk_p,
  input  logic [3:0] host_rx_p,
  output logic       host_tx_clk_p,
  output logic [3:0] host_tx_p,

  // drive link, bank 3
  input  logic       drive_rx_clk_p,
  input  logic [7:0] drive_rx_p,
  output logic       drive_tx_clk_p,
  output logic [7:0] drive_tx_p,

  // sideband, banks 0 and 1
  input  logic       board_rst_n,
  input  logic [7:0] drive_present_n,
  output logic [7:0] drive_perst_n,
  output logic [7:0] drive_fault_led,
  output logic       host_bridge_rst_n,
  output logic       drive_bridge_rst_n,
  output logic       reload_n,
  output logic [3:0] status_led,

  // configuration flash, bank 8
  output logic       flash_csn,
  inout  wire  [3:0] flash_dq
);
  logic tx_pll_clkop;
  logic tx_pll_feedback;
  logic tx_pll_lock;
  logic buf_clk;
  logic cmd_clk;
  logic mgmt_clk;
  logic core_pll_feedback;
  logic core_pll_lock;

  logic host_rx_clk;
  logic drive_rx_clk;
  logic host_tx_clk;
  logic drive_tx_clk;

  logic host_rx_phy_rst;
  logic drive_rx_phy_rst;
  logic tx_phy_rst;

  // Unused PLL outputs and the bridge's CLK1 stay open
  /* verilator lint_off PINCONNECTEMPTY */

  // tx_pll: 100 MHz in, VCO 600 MHz, CLKOP 300 MHz. The site is fixed because both
  // PLLs hang on the reference pin and the packer would give its LRC PLL to either.
  (* BEL = "X124/Y94/EHXPLL_LR" *)
  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (3),
    .CLKOP_DIV    (2),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOP_CPHASE (1),
    .CLKOP_FPHASE (0),
    .FEEDBK_PATH  ("INT_OP")
  ) u_tx_pll (
    .CLKI         (ref_clk_p),
    .CLKFB        (tx_pll_feedback),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b1),
    .ENCLKOS      (1'b1),
    .ENCLKOS2     (1'b1),
    .ENCLKOS3     (1'b1),
    .CLKOP        (tx_pll_clkop),
    .CLKOS        (),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (tx_pll_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     (tx_pll_feedback)
  );

  // core_pll: VCO 600 MHz divided by 6, 8 and 12
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (1),
    .CLKOP_DIV     (6),
    .CLKOS_DIV     (8),
    .CLKOS2_DIV    (12),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOP_CPHASE  (5),
    .CLKOS_CPHASE  (7),
    .CLKOS2_CPHASE (11),
    .FEEDBK_PATH   ("INT_OP")
  ) u_core_pll (
    .CLKI         (ref_clk_p),
    .CLKFB        (core_pll_feedback),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b1),
    .ENCLKOS      (1'b1),
    .ENCLKOS2     (1'b1),
    .ENCLKOS3     (1'b1),
    .CLKOP        (buf_clk),
    .CLKOS        (cmd_clk),
    .CLKOS2       (mgmt_clk),
    .CLKOS3       (),
    .LOCK         (core_pll_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     (core_pll_feedback)
  );

  // Edge clock bridge to the left side. CLK1 is left open because a tied input cannot
  // be routed on the dedicated edge clock network.
  logic host_tx_eclk_source;

  ECLKBRIDGECS u_tx_bridge (
    .CLK0   (tx_pll_clkop),
    .CLK1   (),
    .SEL    (1'b0),
    .ECSOUT (host_tx_eclk_source)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // edge clock start-up, run from mgmt_clk
  logic host_rx_eclk_stop, host_rx_div_rst;
  logic drive_rx_eclk_stop, drive_rx_div_rst;
  logic tx_eclk_stop, tx_div_rst;

  phy_clock_sync u_host_rx_sync (
    .clk       (mgmt_clk),
    .request   (host_rx_phy_rst || !core_pll_lock),
    .eclk_stop (host_rx_eclk_stop),
    .div_rst   (host_rx_div_rst)
  );

  phy_clock_sync u_drive_rx_sync (
    .clk       (mgmt_clk),
    .request   (drive_rx_phy_rst || !core_pll_lock),
    .eclk_stop (drive_rx_eclk_stop),
    .div_rst   (drive_rx_div_rst)
  );

  phy_clock_sync u_tx_sync (
    .clk       (mgmt_clk),
    .request   (tx_phy_rst || !tx_pll_lock || !core_pll_lock),
    .eclk_stop (tx_eclk_stop),
    .div_rst   (tx_div_rst)
  );

  // PHYs
  logic [15:0] host_rx_nib;
  logic [3:0]  host_rx_dly_loadn, host_rx_dly_move, host_rx_dly_direction, host_rx_dly_cflag;
  logic [15:0] host_tx_nib;
  logic [31:0] drive_rx_nib;
  logic [7:0]  drive_rx_dly_loadn, drive_rx_dly_move, drive_rx_dly_direction, drive_rx_dly_cflag;
  logic [31:0] drive_tx_nib;

  phy_rx #(
    .LANES (4)
  ) u_host_rx (
    .clk_pad       (host_rx_clk_p),
    .data_pad      (host_rx_p),
    .eclk_stop     (host_rx_eclk_stop),
    .div_rst       (host_rx_div_rst),
    .rx_clk        (host_rx_clk),
    .rx_nib        (host_rx_nib),
    .dly_loadn     (host_rx_dly_loadn),
    .dly_move      (host_rx_dly_move),
    .dly_direction (host_rx_dly_direction),
    .dly_cflag     (host_rx_dly_cflag)
  );

  phy_rx #(
    .LANES (8)
  ) u_drive_rx (
    .clk_pad       (drive_rx_clk_p),
    .data_pad      (drive_rx_p),
    .eclk_stop     (drive_rx_eclk_stop),
    .div_rst       (drive_rx_div_rst),
    .rx_clk        (drive_rx_clk),
    .rx_nib        (drive_rx_nib),
    .dly_loadn     (drive_rx_dly_loadn),
    .dly_move      (drive_rx_dly_move),
    .dly_direction (drive_rx_dly_direction),
    .dly_cflag     (drive_rx_dly_cflag)
  );

  phy_tx #(
    .LANES (4)
  ) u_host_tx (
    .eclk_source (host_tx_eclk_source),
    .eclk_stop   (tx_eclk_stop),
    .div_rst     (tx_div_rst),
    .tx_clk      (host_tx_clk),
    .tx_nib      (host_tx_nib),
    .clk_pad     (host_tx_clk_p),
    .data_pad    (host_tx_p)
  );

  phy_tx #(
    .LANES (8)
  ) u_drive_tx (
    .eclk_source (tx_pll_clkop),
    .eclk_stop   (tx_eclk_stop),
    .div_rst     (tx_div_rst),
    .tx_clk      (drive_tx_clk),
    .tx_nib      (drive_tx_nib),
    .clk_pad     (drive_tx_clk_p),
    .data_pad    (drive_tx_p)
  );

  // flash clock through the configuration MCLK pin
  logic       flash_sck;
  logic [3:0] flash_dq_o, flash_dq_oe, flash_dq_i;

  USRMCLK u_flash_clock (
    .USRMCLKI  (flash_sck),
    .USRMCLKTS (1'b0)
  );

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_flash_dq
    assign flash_dq[bit_index] = flash_dq_oe[bit_index] ? flash_dq_o[bit_index] : 1'bz;
  end
  assign flash_dq_i = flash_dq;

  // core
  hba_core #(.PERST_HOLD_CYCLES(PERST_HOLD_CYCLES)) u_core (
    .host_rx_clk            (host_rx_clk),
    .host_rx_nib            (host_rx_nib),
    .host_rx_dly_loadn      (host_rx_dly_loadn),
    .host_rx_dly_move       (host_rx_dly_move),
    .host_rx_dly_direction  (host_rx_dly_direction),
    .host_rx_dly_cflag      (host_rx_dly_cflag),
    .host_tx_clk            (host_tx_clk),
    .host_tx_nib            (host_tx_nib),
    .drive_rx_clk           (drive_rx_clk),
    .drive_rx_nib           (drive_rx_nib),
    .drive_rx_dly_loadn     (drive_rx_dly_loadn),
    .drive_rx_dly_move      (drive_rx_dly_move),
    .drive_rx_dly_direction (drive_rx_dly_direction),
    .drive_rx_dly_cflag     (drive_rx_dly_cflag),
    .drive_tx_clk           (drive_tx_clk),
    .drive_tx_nib           (drive_tx_nib),
    .buf_clk                (buf_clk),
    .cmd_clk                (cmd_clk),
    .mgmt_clk               (mgmt_clk),
    .tx_pll_lock            (tx_pll_lock),
    .core_pll_lock          (core_pll_lock),
    .board_rst_n            (board_rst_n),
    .host_rx_phy_rst        (host_rx_phy_rst),
    .drive_rx_phy_rst       (drive_rx_phy_rst),
    .tx_phy_rst             (tx_phy_rst),
    .drive_present_n        (drive_present_n),
    .drive_perst_n          (drive_perst_n),
    .drive_fault_led        (drive_fault_led),
    .host_bridge_rst_n      (host_bridge_rst_n),
    .drive_bridge_rst_n     (drive_bridge_rst_n),
    .reload_n               (reload_n),
    .status_led             (status_led),
    .flash_csn              (flash_csn),
    .flash_sck              (flash_sck),
    .flash_dq_o             (flash_dq_o),
    .flash_dq_oe            (flash_dq_oe),
    .flash_dq_i             (flash_dq_i)
  );
endmodule
