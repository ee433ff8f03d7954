// Checks one lane's nibble stream against the training block.
// While hunting, the checker looks for the marker in all four windows of the lane's last
// eight bits and follows the block at the window where it found one. Otherwise it follows
// window 0 only, which then carries the aligned and deskewed nibble.
module link_block_check
  import link_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        hunt,
  input  logic [15:0] window,        // window k in bits [4k+3:4k]
  // one cycle after the nibble concerned
  output logic        marker,        // the nibble started a block
  output logic        block_good,    // the nibble ended an error-free block
  output logic        block_error,
  output logic [1:0]  status,
  output logic [2:0]  block_epoch,
  output logic [1:0]  offset         // window of the block in progress
);
  // The nibble check as a constant table indexed by position and nibble, which yosys
  // maps into about a fifth fewer LUTs than the same check written as a case.
  function automatic logic [255:0] nibble_ok_table();
    logic [255:0] table_bits;
    for (int i = 0; i < 256; i++) table_bits[i] = block_nibble_ok(4'(i >> 4), 4'(i));
    return table_bits;
  endfunction
  localparam logic [255:0] NIBBLE_OK = nibble_ok_table();

  logic [3:0] position;
  logic       in_block;
  logic       marker_due;
  logic [3:0] nibble;
  logic [3:0] found;
  logic [1:0] found_at;
  logic       mismatch;
  logic       marker_now, good_now, error_now;

  always_comb begin
    nibble = window[4*offset +: 4];
    found  = '0;
    for (int k = 0; k < 4; k++) begin
      if ((hunt || k == 0) && window[4*k +: 4] == MARKER) found[k] = 1'b1;
    end
    found_at = '0;
    for (int k = 3; k >= 0; k--) begin
      if (found[k]) found_at = 2'(k);
    end
    mismatch   = in_block && !NIBBLE_OK[{position, nibble}];
    marker_now = found != '0 && (!in_block || mismatch);
    good_now   = in_block && !mismatch && position == 4'd15;
    error_now  = mismatch || (!in_block && marker_due && nibble != MARKER);
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      marker      <= 1'b0;
      block_good  <= 1'b0;
      block_error <= 1'b0;
    end else begin
      marker      <= marker_now;
      block_good  <= good_now;
      block_error <= error_now;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      position   <= '0;
      in_block   <= 1'b0;
      marker_due <= 1'b0;
      offset     <= '0;
    end else begin
      marker_due <= good_now;
      if (marker_now) begin
        in_block <= 1'b1;
        position <= 4'd1;
        offset   <= found_at;
      end else if (mismatch || good_now) begin
        in_block <= 1'b0;
      end else if (in_block) begin
        position <= position + 4'd1;
      end
    end
  end

  // status and epoch of the block in progress
  always_ff @(posedge clk) begin
    if (in_block && position == 4'd4) status <= nibble[1:0];
    if (in_block && position == 4'd5) block_epoch <= nibble[2:0];
  end
endmodule
