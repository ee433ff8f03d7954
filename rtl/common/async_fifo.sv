// Dual-clock FIFO with Gray-coded pointers and a registered RAM read
// Either side's reset clears both sides at once, without waiting for a clock, and each
// side leaves reset through a synchronizer of its own clock once both resets are gone.
// A side whose clock has stopped therefore keeps no pointer that the other side has
// forgotten. The Gray pointer buses must be routed with less skew than one source period.
module async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst,
  input  logic                  wr_valid,
  output logic                  wr_ready,
  input  logic [WIDTH-1:0]      wr_data,
  output logic [DEPTH_LOG2:0]   wr_level,

  input  logic                  rd_clk,
  input  logic                  rd_rst,
  output logic                  rd_valid,
  input  logic                  rd_ready,
  output logic [WIDTH-1:0]      rd_data,
  output logic [DEPTH_LOG2:0]   rd_level
);
  localparam int DEPTH = 1 << DEPTH_LOG2;

  // The pointers never let a read meet a write to the same entry.
  (* no_rw_check *) logic [WIDTH-1:0] mem [DEPTH];

  logic either_rst;
  logic wr_side_rst;
  logic rd_side_rst;

  logic [DEPTH_LOG2:0] wr_bin, wr_gray, rd_gray_at_wr, rd_bin_at_wr;
  logic [DEPTH_LOG2:0] rd_bin, rd_gray, wr_gray_at_rd, wr_bin_at_rd;

  function automatic logic [DEPTH_LOG2:0] to_gray(logic [DEPTH_LOG2:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [DEPTH_LOG2:0] to_bin(logic [DEPTH_LOG2:0] g);
    logic [DEPTH_LOG2:0] b;
    b[DEPTH_LOG2] = g[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  // reset coupling
  assign either_rst = wr_rst || rd_rst;

  reset_sync u_wr_side (.clk(wr_clk), .rst_async(either_rst), .rst(wr_side_rst));
  reset_sync u_rd_side (.clk(rd_clk), .rst_async(either_rst), .rst(rd_side_rst));

  // write side
  logic write_en;
  assign wr_ready = !wr_side_rst &&
                    (wr_gray != {~rd_gray_at_wr[DEPTH_LOG2:DEPTH_LOG2-1], rd_gray_at_wr[DEPTH_LOG2-2:0]});
  assign write_en = wr_valid && wr_ready;

  always_ff @(posedge wr_clk) begin
    if (write_en) mem[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;
  end

  always_ff @(posedge wr_clk or posedge wr_side_rst) begin
    if (wr_side_rst) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (write_en) begin
      wr_bin  <= wr_bin + 1'b1;
      wr_gray <= to_gray(wr_bin + 1'b1);
    end
  end

  (* async_reg = "true" *) logic [DEPTH_LOG2:0] rd_gray_meta;
  always_ff @(posedge wr_clk or posedge wr_side_rst) begin
    if (wr_side_rst) begin
      rd_gray_meta  <= '0;
      rd_gray_at_wr <= '0;
    end else begin
      rd_gray_meta  <= rd_gray;
      rd_gray_at_wr <= rd_gray_meta;
    end
  end
  assign rd_bin_at_wr = to_bin(rd_gray_at_wr);
  assign wr_level = wr_bin - rd_bin_at_wr;

  // read side
  logic ram_empty;
  logic fetch;
  logic out_valid;

  assign ram_empty = (rd_gray == wr_gray_at_rd);
  assign fetch = !rd_side_rst && !ram_empty && (!out_valid || rd_ready);

  always_ff @(posedge rd_clk) begin
    if (fetch) rd_data <= mem[rd_bin[DEPTH_LOG2-1:0]];
  end

  always_ff @(posedge rd_clk or posedge rd_side_rst) begin
    if (rd_side_rst) begin
      rd_bin    <= '0;
      rd_gray   <= '0;
      out_valid <= 1'b0;
    end else begin
      if (fetch) begin
        rd_bin  <= rd_bin + 1'b1;
        rd_gray <= to_gray(rd_bin + 1'b1);
      end
      if (fetch)         out_valid <= 1'b1;
      else if (rd_ready) out_valid <= 1'b0;
    end
  end
  assign rd_valid = out_valid;

  (* async_reg = "true" *) logic [DEPTH_LOG2:0] wr_gray_meta;
  always_ff @(posedge rd_clk or posedge rd_side_rst) begin
    if (rd_side_rst) begin
      wr_gray_meta  <= '0;
      wr_gray_at_rd <= '0;
    end else begin
      wr_gray_meta  <= wr_gray;
      wr_gray_at_rd <= wr_gray_meta;
    end
  end
  assign wr_bin_at_rd = to_bin(wr_gray_at_rd);
  assign rd_level = wr_bin_at_rd - rd_bin + {{DEPTH_LOG2{1'b0}}, out_valid};
endmodule
