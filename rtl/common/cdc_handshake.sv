// Bus crossing with a four-phase request and acknowledge
// The data register is held stable from the request until the acknowledge returns,
// so its routed delay to the destination must stay below one destination period.
module cdc_handshake #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_valid,
  output logic             src_ready,
  input  logic [WIDTH-1:0] src_data,

  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);
  logic             src_req;
  logic [WIDTH-1:0] src_hold;
  logic             src_ack_sync;
  logic             dst_req_sync;
  logic             dst_ack;
  logic             either_rst;
  logic             src_side_rst;
  logic             dst_side_rst;

  // Either reset clears the request and acknowledge at once, also on a side whose clock
  // has stopped, so that no held word is taken again when that clock restarts.
  assign either_rst = src_rst || dst_rst;

  reset_sync u_src_side (.clk(src_clk), .rst_async(either_rst), .rst(src_side_rst));
  reset_sync u_dst_side (.clk(dst_clk), .rst_async(either_rst), .rst(dst_side_rst));

  // source side
  sync_bit u_ack (.clk(src_clk), .rst(src_side_rst), .d(dst_ack), .q(src_ack_sync));

  assign src_ready = !src_side_rst && !src_req && !src_ack_sync;

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge src_clk or posedge src_side_rst) begin
    if (src_side_rst)                 src_req <= 1'b0;
    else if (src_valid && src_ready)  src_req <= 1'b1;
    else if (src_ack_sync)            src_req <= 1'b0;
  end
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge src_clk) begin
    if (src_valid && src_ready) src_hold <= src_data;
  end

  // destination side
  logic dst_pulse;

  sync_bit u_req (.clk(dst_clk), .rst(dst_side_rst), .d(src_req), .q(dst_req_sync));

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge dst_clk or posedge dst_side_rst) begin
    if (dst_side_rst) begin
      dst_ack   <= 1'b0;
      dst_pulse <= 1'b0;
    end else begin
      dst_pulse <= dst_req_sync && !dst_ack;
      dst_ack   <= dst_req_sync;
    end
  end
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge dst_clk) begin
    if (!dst_side_rst && dst_req_sync && !dst_ack) dst_data <= src_hold;
  end

  assign dst_valid = dst_pulse;
endmodule
