// Receive buffer for one sink: frames are written as they arrive, committed or rewound by
// the deframer, and committed frames are moved whole into the crossing FIFO of the sink.
// A frame counts as taken, and so gives its credit back, when its last word has moved.
module link_rx_ring
  import hba_pkg::*;
#(
  parameter int DEPTH_LOG2 = 9
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             cross_rst,     // reset copy of the crossings
  input  logic             flush,

  input  logic             write,
  input  frame_word_t      write_data,
  input  logic             commit,
  input  logic             rewind,
  output logic [10:0]      space,

  output logic [3:0][5:0]  taken,
  output logic             sink_drop,

  input  logic             sink_clk,
  input  logic             sink_rst,
  output logic             sink_valid,
  input  logic             sink_ready,
  output frame_word_t      sink_data
);
  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [DEPTH_LOG2:0] write_ptr, commit_ptr, read_ptr;

  // A cycle old, which is safe: the last write of a frame is at least two words before
  // the next header is looked at.
  always_ff @(posedge clk) space <= 11'(DEPTH) - 11'(write_ptr - read_ptr);

  // storage
  frame_word_t ram_q;
  logic        fetch;

  // The RAM is written a cycle late from registers, so that the deframer's decisions do
  // not reach the block RAM inputs in the cycle they are made. A frame is committed at
  // least two cycles after its last word, so the reader never overtakes a late write.
  logic                  write_q;
  logic [DEPTH_LOG2-1:0] write_addr_q;
  frame_word_t           write_data_q;

  always_ff @(posedge clk) begin
    write_q      <= write && !rst;
    write_addr_q <= write_ptr[DEPTH_LOG2-1:0];
    write_data_q <= write_data;
  end

  // The RAM reads every cycle at read_ptr, so a word lands in ram_q two cycles after its
  // fetch whatever comes after it, and fetched_q says which words count.
  ram_sdp_outreg #(.WIDTH($bits(frame_word_t)), .DEPTH_LOG2(DEPTH_LOG2)) u_ram (
    .wr_clk(clk), .wr_en(write_q), .wr_addr(write_addr_q), .wr_data(write_data_q),
    .rd_clk(clk), .rd_en(1'b1), .rd_addr(read_ptr[DEPTH_LOG2-1:0]), .out_en(1'b1), .rd_data(ram_q)
  );

  // crossing to the sink
  logic        fifo_valid, fifo_ready;
  frame_word_t fifo_data;
  logic [4:0]  fifo_level;
  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH($bits(frame_word_t)), .DEPTH_LOG2(4)) u_fifo (
    .wr_clk(clk), .wr_rst(cross_rst), .wr_valid(fifo_valid), .wr_ready(fifo_ready),
    .wr_data(fifo_data), .wr_level(fifo_level),
    .rd_clk(sink_clk), .rd_rst(sink_rst), .rd_valid(sink_valid), .rd_ready(sink_ready),
    .rd_data(sink_data), .rd_level()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The sink's reset is caught without a clock, because the forwarded clock can be
  // stopped while the sink is reset. A frame it cuts is dropped to its end even when no
  // word of it leaves during the reset.
  logic sink_in_reset;
  reset_sync u_sink_rst (.clk(clk), .rst_async(rst || sink_rst), .rst(sink_in_reset));

  // Words go from ram_q into the crossing FIFO. A word is fetched only while the FIFO,
  // judged two cycles late, holds at most 10 words, which leaves room for the five words
  // that can land before the next judgement. A word in ram_q therefore always leaves, or
  // is dropped, in that cycle.
  logic        fetched, fetched_q;
  logic [4:0]  level;
  logic        room;
  logic        pop;
  logic        push;
  logic        dropping;
  logic        mid_frame;
  logic        flush_pending;
  logic        reset_reader;
  logic [3:0]  frame_type;
  logic        counted, counted_drop;

  assign reset_reader = flush_pending && !mid_frame;
  assign fifo_data    = ram_q;

  // A word leaves to the sink, or is dropped while the sink is in reset or the frame it
  // belongs to was cut by that reset.
  always_comb begin
    logic drop_word;
    drop_word  = sink_in_reset || dropping;
    pop        = fetched_q && !reset_reader;
    fifo_valid = pop && !drop_word;
    push       = fifo_valid && fifo_ready;
    fetch      = read_ptr != commit_ptr && !reset_reader && room;
  end

  always_ff @(posedge clk) begin
    sink_drop <= 1'b0;
    level     <= fifo_level;
    room      <= level <= 5'd10;
    if (rst) begin
      write_ptr     <= '0;
      commit_ptr    <= '0;
      read_ptr      <= '0;
      fetched       <= 1'b0;
      fetched_q     <= 1'b0;
      dropping      <= 1'b0;
      mid_frame     <= 1'b0;
      flush_pending <= 1'b0;
      taken         <= '0;
      counted       <= 1'b0;
    end else begin
      // write side
      if (rewind)     write_ptr <= commit_ptr;
      else if (write) write_ptr <= write_ptr + 1'b1;
      if (commit)     commit_ptr <= write_ptr;

      if (flush) flush_pending <= 1'b1;

      if (reset_reader) begin
        read_ptr      <= commit_ptr;
        fetched       <= 1'b0;
        fetched_q     <= 1'b0;
        dropping      <= 1'b0;
        flush_pending <= 1'b0;
        taken         <= '0;
        counted       <= 1'b0;
      end else begin
        // read side
        fetched   <= fetch;
        fetched_q <= fetched;
        if (fetch) read_ptr <= read_ptr + 1'b1;

        // frame tracking
        if (sink_in_reset && mid_frame) dropping <= 1'b1;
        if (pop) begin
          if (ram_q.sof) begin
            frame_type <= ram_q.data[3:0];
            mid_frame  <= !ram_q.eof;
            dropping   <= !push && !ram_q.eof;
          end else if (ram_q.eof) begin
            mid_frame <= 1'b0;
            dropping  <= 1'b0;
          end else if (!push && mid_frame) begin
            dropping <= 1'b1;
          end
        end

        // Frames taken, counted a cycle later. The class is decoded from a register of
        // its own, because yosys turns the decode into a ROM and moves the register that
        // feeds it behind the ROM, which would put it straight after the block RAM.
        counted      <= pop && ram_q.eof;
        counted_drop <= !push;
        if (counted) begin
          taken[frame_class(frame_type)] <= taken[frame_class(frame_type)] + 6'd1;
          sink_drop <= counted_drop;
        end
      end
    end
  end
endmodule
