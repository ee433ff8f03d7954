`timescale 1ns / 1ps
// EHXPLLL model after Lattice's ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and Usage Guide (PLL dividers and lock)
//
// The VCO is re-anchored on every PFD edge of CLKI, so each output is an exact ratio
// of the reference and follows it when the testbench drifts it. Phase settings are
// not modelled, and LOCK rises after SIM_LOCK_PERIODS steady PFD periods.
// The vendor parameter list is kept whole so that netlists bind, most of it is unused here
/* verilator lint_off UNUSEDPARAM */
module EHXPLLL #(
  parameter CLKI_DIV         = 1,
  parameter CLKFB_DIV        = 1,
  parameter CLKOP_DIV        = 8,
  parameter CLKOS_DIV        = 8,
  parameter CLKOS2_DIV       = 8,
  parameter CLKOS3_DIV       = 8,
  parameter CLKOP_ENABLE     = "ENABLED",
  parameter CLKOS_ENABLE     = "DISABLED",
  parameter CLKOS2_ENABLE    = "DISABLED",
  parameter CLKOS3_ENABLE    = "DISABLED",
  parameter CLKOP_CPHASE     = 0,
  parameter CLKOS_CPHASE     = 0,
  parameter CLKOS2_CPHASE    = 0,
  parameter CLKOS3_CPHASE    = 0,
  parameter CLKOP_FPHASE     = 0,
  parameter CLKOS_FPHASE     = 0,
  parameter CLKOS2_FPHASE    = 0,
  parameter CLKOS3_FPHASE    = 0,
  parameter FEEDBK_PATH      = "CLKOP",
  parameter CLKOP_TRIM_POL   = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL   = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA  = "DIVA",
  parameter OUTDIVIDER_MUXB  = "DIVB",
  parameter OUTDIVIDER_MUXC  = "DIVC",
  parameter OUTDIVIDER_MUXD  = "DIVD",
  parameter PLL_LOCK_MODE    = 0,
  parameter PLL_LOCK_DELAY   = 200,
  parameter STDBY_ENABLE     = "DISABLED",
  parameter REFIN_RESET      = "DISABLED",
  parameter SYNC_ENABLE      = "DISABLED",
  parameter INT_LOCK_STICKY  = "ENABLED",
  parameter DPHASE_SOURCE    = "DISABLED",
  parameter PLLRST_ENA       = "DISABLED",
  parameter INTFB_WAKE       = "DISABLED",
  parameter SIM_LOCK_PERIODS = 64
) (
  input  wire CLKI,
  input  wire CLKFB,
  input  wire PHASESEL1,
  input  wire PHASESEL0,
  input  wire PHASEDIR,
  input  wire PHASESTEP,
  input  wire PHASELOADREG,
  input  wire STDBY,
  input  wire PLLWAKESYNC,
  input  wire RST,
  input  wire ENCLKOP,
  input  wire ENCLKOS,
  input  wire ENCLKOS2,
  input  wire ENCLKOS3,
  output reg  CLKOP,
  output reg  CLKOS,
  output reg  CLKOS2,
  output reg  CLKOS3,
  output reg  LOCK,
  output wire INTLOCK,
  output wire REFCLK,
  output wire CLKINTFB
);
  /* verilator lint_on UNUSEDPARAM */

  // String parameters compare as zero-extended vectors
  /* verilator lint_off WIDTHEXPAND */
  localparam int FEEDBACK_DIV =
      (FEEDBK_PATH == "CLKOP"  || FEEDBK_PATH == "INT_OP")  ? CLKOP_DIV  :
      (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV  :
      (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV : CLKOS3_DIV;
  localparam bit STDBY_USED = (STDBY_ENABLE == "ENABLED");
  localparam bit OP_ON      = (CLKOP_ENABLE == "ENABLED");
  localparam bit OS_ON      = (CLKOS_ENABLE == "ENABLED");
  localparam bit OS2_ON     = (CLKOS2_ENABLE == "ENABLED");
  localparam bit OS3_ON     = (CLKOS3_ENABLE == "ENABLED");
  /* verilator lint_on WIDTHEXPAND */
  localparam int HALF_EDGES = 2 * CLKFB_DIV * FEEDBACK_DIV;

  wire held = RST || (STDBY && STDBY_USED);

  int      ref_count;
  realtime pfd_time;
  realtime pfd_period;
  int      steady;
  reg      pfd_tick;
  reg      running;
  int      count_op, count_os, count_os2, count_os3;

  initial begin
    {CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK} = 5'b00000;
    {ref_count, steady, count_op, count_os, count_os2, count_os3} = '0;
    {pfd_tick, running} = 2'b00;
    pfd_time   = 0.0;
    pfd_period = 0.0;
    if (CLKI_DIV < 1 || CLKFB_DIV < 1 || CLKOP_DIV < 1 || CLKOS_DIV < 1 || CLKOS2_DIV < 1 || CLKOS3_DIV < 1)
      $fatal(1, "EHXPLLL model: dividers must be at least 1");
  end

  // PFD edges, measured period and lock
  initial forever begin
    @(posedge CLKI or posedge held);
    if (held) begin
      ref_count  = 0;
      pfd_time   = 0.0;
      pfd_period = 0.0;
      steady     = 0;
      running    = 1'b0;
      LOCK       = 1'b0;
    end else if (ref_count == CLKI_DIV - 1) begin
      ref_count = 0;
      if (pfd_time > 0.0) begin
        // within 0.1 % of the last period counts as steady
        if (pfd_period > 0.0 && ($realtime - pfd_time) < 1.001 * pfd_period &&
            ($realtime - pfd_time) > 0.999 * pfd_period) begin
          if (steady < SIM_LOCK_PERIODS) steady = steady + 1;
        end else begin
          steady = 0;
        end
        pfd_period = $realtime - pfd_time;
        running    = 1'b1;
      end
      pfd_time = $realtime;
      LOCK     = (steady >= SIM_LOCK_PERIODS);
      if (running) pfd_tick = ~pfd_tick;
    end else begin
      ref_count = ref_count + 1;
    end
  end

  // Reference lost: outputs stop and LOCK falls. The last edge is forgotten, because the
  // gap to the first edge after the reference returns is no period, and the VCO would
  // otherwise spread one PFD period of edges over the whole gap.
  initial forever begin
    /* verilator lint_off ZERODLY */
    #(pfd_period > 0.0 ? pfd_period : 10.0);
    /* verilator lint_on ZERODLY */
    if (running && ($realtime - pfd_time) > 2.5 * pfd_period) begin
      running    = 1'b0;
      steady     = 0;
      LOCK       = 1'b0;
      pfd_time   = 0.0;
      pfd_period = 0.0;
    end
  end

  // VCO half periods spread evenly over the PFD period just measured, each output
  // toggling after its divider's count of them
  task automatic vco_half_edge();
    count_op  = count_op + 1;
    count_os  = count_os + 1;
    count_os2 = count_os2 + 1;
    count_os3 = count_os3 + 1;
    if (count_op  >= CLKOP_DIV)  begin count_op  = 0; CLKOP  = OP_ON  && !CLKOP;  end
    if (count_os  >= CLKOS_DIV)  begin count_os  = 0; CLKOS  = OS_ON  && !CLKOS;  end
    if (count_os2 >= CLKOS2_DIV) begin count_os2 = 0; CLKOS2 = OS2_ON && !CLKOS2; end
    if (count_os3 >= CLKOS3_DIV) begin count_os3 = 0; CLKOS3 = OS3_ON && !CLKOS3; end
  endtask

  initial forever begin
    realtime start;
    realtime half;
    @(pfd_tick);
    start = $realtime;
    half  = pfd_period / HALF_EDGES;
    for (int edge_index = 0; edge_index < HALF_EDGES && running; edge_index++) begin
      /* verilator lint_off ZERODLY */
      if (start + edge_index * half > $realtime) #(start + edge_index * half - $realtime);
      /* verilator lint_on ZERODLY */
      if (running) vco_half_edge();
    end
  end

  initial forever begin
    @(negedge running);
    {CLKOP, CLKOS, CLKOS2, CLKOS3} = 4'b0000;
  end

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = (FEEDBACK_DIV == CLKOP_DIV) ? CLKOP : CLKOS;

  wire unused = CLKFB | PHASESEL1 | PHASESEL0 | PHASEDIR | PHASESTEP | PHASELOADREG | PLLWAKESYNC |
                ENCLKOP | ENCLKOS | ENCLKOS2 | ENCLKOS3;
endmodule
