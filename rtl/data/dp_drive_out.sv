// Drive-out mover: DWDATA frames to the drive link, in its own clock
// Queued jobs sit in a small table searched by child, so a cancel takes a job out at
// once wherever it waits and answers for it straight away. The head job waits in a stage
// register, which the search covers too, before the sender's filler takes it.
module dp_drive_out (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 job_valid,
  output logic                 job_ready,
  input  logic                 job_cancel,
  input  dp_pkg::out_job_t     job,
  input  logic                 flush,
  output logic                 flushed,

  input  logic                 wdata_clk,
  input  logic                 wdata_rst,
  output logic                 wdata_valid,
  input  logic                 wdata_ready,
  output hba_pkg::frame_word_t wdata,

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

  localparam int ENTRIES_LOG2 = 5;
  localparam int ENTRIES = 1 << ENTRIES_LOG2;

  // queue
  out_job_t                  store [ENTRIES];
  logic [ENTRIES-1:0][7:0]   entry_key;
  logic [ENTRIES-1:0]        entry_valid;
  logic [ENTRIES-1:0]        entry_dead;
  logic [ENTRIES_LOG2-1:0]   tail;
  logic [ENTRIES_LOG2-1:0]   head;
  logic                      full;
  logic                      head_valid;
  logic                      head_take;
  logic                      core_ready;
  logic                      core_flushed;

  // The head job moves into a stage register before the core takes it, so the core's
  // filler never sits behind the queue's head multiplexers. The stage counts as a queue
  // entry for cancels and flushes.
  logic                      stage_valid;
  out_job_t                  stage_job;
  logic                      stage_load;
  logic                      stage_take;
  logic                      stage_drain;

  // a cancel answers from the queue through its own event register
  logic      queue_ev_valid;
  dp_event_t queue_ev;
  logic      core_ev_valid;
  dp_event_t core_ev;

  logic [ENTRIES-1:0] hit;
  logic      stage_hit;
  logic      cancel_fire;
  logic      push;

  // A cancel takes two cycles: the search is registered, then the entry found is marked
  // and answered, and the core hears of it a cycle later still. Neither the head nor the
  // stage moves all that time, so the job cannot slip into the core in between. At most
  // one live entry has a given child, so the index is an OR of the hits.
  logic                    cancel_hold;
  logic                    searched;
  logic [ENTRIES-1:0]      found;
  logic                    found_stage;
  logic [ENTRIES_LOG2-1:0] found_index;
  logic                    core_cancel;

  // Icarus cannot select a member of an indexed struct array, so the entries are read out
  // whole first. A cancel needs only the operation and slot of its entry.
  /* verilator lint_off UNUSEDSIGNAL */
  out_job_t  hit_job;
  out_job_t  head_job;
  /* verilator lint_on UNUSEDSIGNAL */
  assign hit_job = store[found_index];
  assign head_job = store[head];

  // port run flag, cleared at once by rst
  logic run;
  always_ff @(posedge clk or posedge rst) begin
    if (rst) run <= 1'b0;
    else     run <= 1'b1;
  end

  assign full = entry_valid[tail];
  assign head_valid = entry_valid[head];
  assign cancel_hold = (job_valid && job_cancel) || core_cancel;
  assign job_ready = run && !flush && (job_cancel ? (searched && !queue_ev_valid) : !full);
  assign push = job_valid && job_ready && !job_cancel;
  assign cancel_fire = job_valid && job_ready && job_cancel;

  always_comb begin
    found_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      hit[i] = entry_valid[i] && !entry_dead[i] && (entry_key[i] == job.key);
      if (found[i]) found_index = found_index | ENTRIES_LOG2'(i);
    end
  end
  assign stage_hit = stage_valid && (stage_job.key == job.key);

  // Dead entries and, during a flush, every entry leave without going to the core. A
  // flushed stage is answered first, as both answers need the event register.
  logic drain;
  assign stage_take  = stage_valid && !flush && !cancel_hold && core_ready;
  assign stage_drain = stage_valid && flush && !queue_ev_valid && !cancel_hold;
  assign stage_load  = head_valid && !entry_dead[head] && !flush && !cancel_hold && !stage_valid;
  assign drain = head_valid && (entry_dead[head] || flush) && !queue_ev_valid && !cancel_hold
                 && !stage_drain;
  assign head_take = stage_load || drain;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid    <= '0;
      entry_dead     <= '0;
      tail           <= '0;
      head           <= '0;
      stage_valid    <= 1'b0;
      queue_ev_valid <= 1'b0;
      searched       <= 1'b0;
      core_cancel    <= 1'b0;
    end else begin
      searched    <= job_valid && job_cancel && !cancel_fire && !flush;
      core_cancel <= cancel_fire;
      if (queue_ev_valid && ev_ready && !core_ev_valid) queue_ev_valid <= 1'b0;
      if (push) begin
        entry_valid[tail] <= 1'b1;
        entry_dead[tail]  <= 1'b0;
        tail <= tail + 1'b1;
      end
      if (cancel_fire && (found != '0)) begin
        entry_dead <= entry_dead | found;
        queue_ev_valid <= 1'b1;
      end
      if (cancel_fire && found_stage) begin
        stage_valid    <= 1'b0;
        queue_ev_valid <= 1'b1;
      end
      if (stage_take) stage_valid <= 1'b0;
      if (stage_drain) begin
        stage_valid    <= 1'b0;
        queue_ev_valid <= 1'b1;
      end
      if (stage_load) stage_valid <= 1'b1;
      if (head_take) begin
        entry_valid[head] <= 1'b0;
        head <= head + 1'b1;
        if (drain && !entry_dead[head]) queue_ev_valid <= 1'b1;
      end
    end
    if (push) begin
      store[tail]     <= job;
      entry_key[tail] <= job.key;
    end
    if (stage_load) stage_job <= head_job;
    found           <= hit;
    found_stage     <= stage_hit;
    if (cancel_fire) begin
      queue_ev <= '0;
      queue_ev.kind   <= EV_DRIVE_OUT_DONE;
      queue_ev.op     <= found_stage ? stage_job.op : hit_job.op;
      queue_ev.slot   <= found_stage ? stage_job.slot : hit_job.slot;
      queue_ev.child  <= job.key;
      queue_ev.status <= DS_CANCELLED;
    end else if (stage_drain) begin
      queue_ev <= '0;
      queue_ev.kind   <= EV_DRIVE_OUT_DONE;
      queue_ev.op     <= stage_job.op;
      queue_ev.slot   <= stage_job.slot;
      queue_ev.child  <= stage_job.key;
      queue_ev.status <= DS_CANCELLED;
    end else if (drain && !entry_dead[head]) begin
      queue_ev <= '0;
      queue_ev.kind   <= EV_DRIVE_OUT_DONE;
      queue_ev.op     <= head_job.op;
      queue_ev.slot   <= head_job.slot;
      queue_ev.child  <= entry_key[head];
      queue_ev.status <= DS_CANCELLED;
    end
  end

  assign ev_valid = core_ev_valid || queue_ev_valid;
  assign ev = core_ev_valid ? core_ev : queue_ev;

  // core, crossing and words
  logic       beat_valid;
  beat_t      beat;
  logic [4:0] cross_level;
  logic       cross_ready;
  logic [5:0] beat_space;
  logic       far_valid;
  logic       far_ready;
  beat_t      far_beat;

  // While the far side is in reset the crossing takes nothing, so the sender waits.
  assign beat_space = cross_ready ? 6'd16 - {1'b0, cross_level} : 6'd0;

  // Four frame buffers, because drive-in writes to the same bank take every other port A
  // grant and a fill then outlasts a frame on the wire. The filler runs ahead to cover it.
  dp_outbound #(.HOST(1'b0), .EVENT_KIND(EV_DRIVE_OUT_DONE), .BUFFERS_LOG2(2)) u_core (
    .clk         (clk),
    .rst         (rst),
    .job_valid   (stage_valid && !flush && !cancel_hold),
    .job_ready   (core_ready),
    .job         (stage_job),
    .cancel_valid(core_cancel),
    .cancel_key_early(job.key),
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
    .ev_ready    (ev_ready),
    .ev          (core_ev)
  );

  // the far side's fill level is not needed
  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH($bits(beat_t)), .DEPTH_LOG2(4)) u_cross (
    .wr_clk  (clk),
    .wr_rst  (rst),
    .wr_valid(beat_valid),
    .wr_ready(cross_ready),
    .wr_data (beat),
    .wr_level(cross_level),
    .rd_clk  (wdata_clk),
    .rd_rst  (wdata_rst),
    .rd_valid(far_valid),
    .rd_ready(far_ready),
    .rd_data (far_beat),
    .rd_level()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  dp_unpack u_unpack (
    .clk      (wdata_clk),
    .rst      (wdata_rst),
    .in_valid (far_valid),
    .in_ready (far_ready),
    .in_beat  (far_beat),
    .out_valid(wdata_valid),
    .out_ready(wdata_ready),
    .out_word (wdata)
  );

  assign flushed = core_flushed && !head_valid && !stage_valid && !queue_ev_valid;
endmodule
