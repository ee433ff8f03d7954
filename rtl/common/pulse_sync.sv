// Single-cycle pulse across clock domains through a toggle
// Pulses closer together than about three destination cycles merge. Either side's reset
// clears the toggle and its destination copy together, so a reset never makes a pulse.
module pulse_sync (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);
  logic either_rst;
  logic src_side_rst;
  logic dst_side_rst;
  logic src_toggle;
  logic dst_toggle;
  logic dst_toggle_q;

  // reset coupling
  assign either_rst = src_rst || dst_rst;

  reset_sync u_src_side (.clk(src_clk), .rst_async(either_rst), .rst(src_side_rst));
  reset_sync u_dst_side (.clk(dst_clk), .rst_async(either_rst), .rst(dst_side_rst));

  always_ff @(posedge src_clk or posedge src_side_rst) begin
    if (src_side_rst)   src_toggle <= 1'b0;
    else if (src_pulse) src_toggle <= ~src_toggle;
  end

  sync_bit u_sync (.clk(dst_clk), .rst(dst_side_rst), .d(src_toggle), .q(dst_toggle));

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge dst_clk or posedge dst_side_rst) begin
    if (dst_side_rst) dst_toggle_q <= 1'b0;
    else              dst_toggle_q <= dst_toggle;
  end
  /* verilator lint_on SYNCASYNCNET */

  // The synchronizer clears on a clock edge, so the output is held low until then.
  assign dst_pulse = !dst_side_rst && (dst_toggle ^ dst_toggle_q);
endmodule
