// Host-out mover: RDATA frames and completions, in job order, to the host link
module dp_host_out (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 job_valid,
  output logic                 job_ready,
  input  dp_pkg::out_job_t     job,
  input  logic                 flush,
  output logic                 flushed,

  output logic                 rsp_valid,
  input  logic                 rsp_ready,
  output hba_pkg::frame_word_t rsp,

  output logic                 rd_valid,
  input  logic                 rd_ready,
  output dp_pkg::bank_op_t     rd_op,
  input  logic                 rd_rsp_valid,
  input  logic [63:0]          rd_rsp_data,
  input  logic                 rd_rsp_error,

  output logic                 ev_valid,
  input  logic                 ev_ready,
  output hba_pkg::dp_event_t   ev
);
  import dp_pkg::*;
  import hba_pkg::*;

  // One queue for data and completions keeps a completion behind its data. A two-entry
  // FIFO after the block RAM lets the filler start from flip-flops.
  logic       queued_valid;
  logic       queued_ready;
  out_job_t   queued_job;
  logic [7:0] queue_level;
  logic       head_valid;
  logic       head_ready;
  out_job_t   head;
  logic       core_ready;
  logic       core_flushed;

  dp_fifo #(.WIDTH($bits(out_job_t)), .DEPTH_LOG2(7), .RAM_READ(1'b1)) u_queue (
    .clk     (clk),
    .rst     (rst),
    .wr_valid(job_valid),
    .wr_ready(job_ready),
    .wr_data (job),
    .rd_valid(queued_valid),
    .rd_ready(queued_ready),
    .rd_data (queued_job),
    .level   (queue_level)
  );

  // the fill level is not needed
  /* verilator lint_off PINCONNECTEMPTY */
  dp_fifo #(.WIDTH($bits(out_job_t)), .DEPTH_LOG2(1)) u_head (
    .clk     (clk),
    .rst     (rst),
    .wr_valid(queued_valid),
    .wr_ready(queued_ready),
    .wr_data (queued_job),
    .rd_valid(head_valid),
    .rd_ready(head_ready),
    .rd_data (head),
    .level   ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // a flush drains the queue, each data job ending cancelled
  logic      drain_valid;
  dp_event_t drain_event;
  logic      core_ev_valid;
  logic      core_ev_ready;
  dp_event_t core_ev;

  assign head_ready = flush ? (head_valid && !drain_valid) : core_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_valid <= 1'b0;
    end else begin
      if (drain_valid && ev_ready && !core_ev_valid) drain_valid <= 1'b0;
      if (flush && head_valid && !drain_valid && !head.cpl) drain_valid <= 1'b1;
    end
    if (flush && head_valid && !drain_valid) begin
      drain_event <= '0;
      drain_event.kind   <= EV_HOST_OUT_DONE;
      drain_event.op     <= head.op;
      drain_event.slot   <= head.slot;
      drain_event.status <= DS_CANCELLED;
    end
  end

  assign ev_valid = core_ev_valid || drain_valid;
  assign ev = core_ev_valid ? core_ev : drain_event;
  assign core_ev_ready = ev_ready;

  // beats to words
  logic       beat_valid;
  beat_t      beat;
  logic [3:0] beat_level;
  logic       word_beat_valid;
  logic       word_beat_ready;
  beat_t      word_beat;
  logic [5:0] beat_space;

  assign beat_space = 6'd8 - {2'b00, beat_level};

  dp_outbound #(.HOST(1'b1), .EVENT_KIND(EV_HOST_OUT_DONE)) u_core (
    .clk         (clk),
    .rst         (rst),
    .job_valid   (head_valid && !flush),
    .job_ready   (core_ready),
    .job         (head),
    .cancel_valid(1'b0),
    .cancel_key_early(8'h00),
    .flush       (flush),
    .flushed     (core_flushed),
    .rd_valid    (rd_valid),
    .rd_ready    (rd_ready),
    .rd_op       (rd_op),
    .rsp_valid   (rd_rsp_valid),
    .rsp_data    (rd_rsp_data),
    .rsp_error   (rd_rsp_error),
    .beat_valid  (beat_valid),
    .beat        (beat),
    .beat_space  (beat_space),
    .ev_valid    (core_ev_valid),
    .ev_ready    (core_ev_ready),
    .ev          (core_ev)
  );

  // the sender counts free space from the fill level instead of the full flag
  /* verilator lint_off PINCONNECTEMPTY */
  dp_fifo #(.WIDTH($bits(beat_t)), .DEPTH_LOG2(3)) u_beats (
    .clk     (clk),
    .rst     (rst),
    .wr_valid(beat_valid),
    .wr_ready(),
    .wr_data (beat),
    .rd_valid(word_beat_valid),
    .rd_ready(word_beat_ready),
    .rd_data (word_beat),
    .level   (beat_level)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  dp_unpack u_unpack (
    .clk      (clk),
    .rst      (rst),
    .in_valid (word_beat_valid),
    .in_ready (word_beat_ready),
    .in_beat  (word_beat),
    .out_valid(rsp_valid),
    .out_ready(rsp_ready),
    .out_word (rsp)
  );

  assign flushed = core_flushed && (queue_level == '0) && !head_valid && !drain_valid;
endmodule
