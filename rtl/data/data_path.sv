// Stripe buffer, parity lanes and data movers in buf_clk
// Jobs arrive from cmd_clk through a FIFO and go to the mover or the parity queue that
// carries them out, and every event goes back through a second FIFO. Port A of the eight
// banks is switched between the four movers, port B between the four parity lanes. A
// flush holds new jobs back until every unit has cancelled what it holds.
module data_path (
  input  logic                              buf_clk,
  input  logic [dp_pkg::RESET_COPIES-1:0]    rst,

  // jobs and events
  input  logic                 cmd_clk,
  input  logic                 cmd_rst,
  input  logic                 job_valid,
  output logic                 job_ready,
  input  hba_pkg::dp_job_t     job,
  output logic                 event_valid,
  input  logic                 event_ready,
  output hba_pkg::dp_event_t   event_data,

  // host link, buf_clk
  input  logic                 host_wdata_in_valid,
  output logic                 host_wdata_in_ready,
  input  hba_pkg::frame_word_t host_wdata_in,
  output logic                 host_wreq_out_valid,
  input  logic                 host_wreq_out_ready,
  output hba_pkg::frame_word_t host_wreq_out,
  output logic                 host_rsp_out_valid,
  input  logic                 host_rsp_out_ready,
  output hba_pkg::frame_word_t host_rsp_out,

  // drive link, each stream in its own clock
  input  logic                 drive_rdata_clk,
  input  logic                 drive_rdata_rst,
  input  logic                 drive_rdata_in_valid,
  output logic                 drive_rdata_in_ready,
  input  hba_pkg::frame_word_t drive_rdata_in,
  input  logic                 drive_wdata_clk,
  input  logic                 drive_wdata_rst,
  output logic                 drive_wdata_out_valid,
  input  logic                 drive_wdata_out_ready,
  output hba_pkg::frame_word_t drive_wdata_out,

  // registers, buf_clk
  input  logic                 reg_req_valid,
  output logic                 reg_req_ready,
  input  hba_pkg::reg_req_t    reg_req,
  output logic                 reg_rsp_valid,
  output hba_pkg::reg_rsp_t    reg_rsp
);
  import dp_pkg::*;
  import hba_pkg::*;

  // Every sub-block takes its own copy of the buf_clk reset. The copies come from the
  // reset synchronizer, so they assert and release in the same cycles, and each is
  // placed beside the logic it resets. The job and event crossings share a copy, because
  // both synchronize it into cmd_clk and the crossing check wants one source bit there.
  localparam int RESET_JOBS      = 0;    // with both crossings to cmd_clk
  localparam int RESET_HOST_IN   = 1;
  localparam int RESET_DRIVE_IN  = 2;
  localparam int RESET_HOST_OUT  = 3;
  localparam int RESET_DRIVE_OUT = 4;
  localparam int RESET_PARITY    = 5;
  localparam int RESET_SWITCH_A  = 6;
  localparam int RESET_SWITCH_B  = 7;
  localparam int RESET_BANKS     = 8;    // one each, 8 to 15
  localparam int RESET_EVENTS    = 16;
  localparam int RESET_REGS      = 17;

  logic jobs_rst, events_rst;
  assign jobs_rst   = rst[RESET_JOBS];
  assign events_rst = rst[RESET_EVENTS];

  // Job crossing, then a two-entry FIFO, so the crossing's read pointer never waits on
  // the dispatch decision.
  logic     crossed_valid;
  logic     crossed_ready;
  dp_job_t  crossed_job;
  logic     jobs_valid;
  logic     jobs_ready;
  dp_job_t  jobs_head;
  logic [5:0] jobs_route;

  // The unit a job goes to is decoded on the way into the FIFO, one bit per unit in the
  // order host in, drive in, host out, drive out, parity, flush.
  function automatic logic [5:0] route(job_kind_e kind);
    case (kind)
      JOB_HOST_IN, JOB_HOST_IN_CANCEL:     return 6'b000001;
      JOB_DRIVE_IN, JOB_DRIVE_IN_CANCEL:   return 6'b000010;
      JOB_HOST_OUT, JOB_HOST_CPL:          return 6'b000100;
      JOB_DRIVE_OUT, JOB_DRIVE_OUT_CANCEL: return 6'b001000;
      JOB_PARITY_GEN, JOB_PARITY_FOLD:     return 6'b010000;
      JOB_FLUSH:                           return 6'b100000;
      default:                             return 6'b000000;
    endcase
  endfunction

  // fill levels are not needed
  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH($bits(dp_job_t)), .DEPTH_LOG2(4)) u_jobs (
    .wr_clk  (cmd_clk),
    .wr_rst  (cmd_rst),
    .wr_valid(job_valid),
    .wr_ready(job_ready),
    .wr_data (job),
    .wr_level(),
    .rd_clk  (buf_clk),
    .rd_rst  (jobs_rst),
    .rd_valid(crossed_valid),
    .rd_ready(crossed_ready),
    .rd_data (crossed_job),
    .rd_level()
  );

  dp_fifo #(.WIDTH(6 + $bits(dp_job_t)), .DEPTH_LOG2(1)) u_dispatch (
    .clk     (buf_clk),
    .rst     (jobs_rst),
    .wr_valid(crossed_valid),
    .wr_ready(crossed_ready),
    .wr_data ({route(crossed_job.kind), crossed_job}),
    .rd_valid(jobs_valid),
    .rd_ready(jobs_ready),
    .rd_data ({jobs_route, jobs_head}),
    .level   ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // dispatch
  logic flushing;
  logic host_in_input_ready, drive_in_input_ready, host_out_input_ready, drive_out_input_ready;
  logic parity_input_ready, inputs_empty;
  logic to_host_in, to_drive_in, to_host_out, to_drive_out, to_parity, to_flush;

  assign {to_flush, to_parity, to_drive_out, to_host_out, to_drive_in, to_host_in} = jobs_route;

  // unknown kinds are taken and ignored
  always_comb begin
    if (flushing)          jobs_ready = 1'b0;
    else if (to_host_in)   jobs_ready = host_in_input_ready;
    else if (to_drive_in)  jobs_ready = drive_in_input_ready;
    else if (to_host_out)  jobs_ready = host_out_input_ready;
    else if (to_drive_out) jobs_ready = drive_out_input_ready;
    else if (to_parity)    jobs_ready = parity_input_ready;
    else if (to_flush)     jobs_ready = inputs_empty;
    else                   jobs_ready = 1'b1;
  end

  logic dispatch_valid;
  assign dispatch_valid = jobs_valid && !flushing;

  parity_job_t parity_job;
  always_comb begin
    parity_job.fold         = jobs_head.kind == JOB_PARITY_FOLD;
    parity_job.op           = jobs_head.op;
    parity_job.source_count = jobs_head.source_count;
    parity_job.source_slot  = jobs_head.source_slot;
    parity_job.source_index = jobs_head.source_index;
    parity_job.p_slot       = jobs_head.p_slot;
    parity_job.q_slot       = jobs_head.q_slot;
    parity_job.q_enable     = jobs_head.q_enable;
    parity_job.fold_p_only  = jobs_head.fold_p_only;
    parity_job.fold_q_only  = jobs_head.fold_q_only;
    if (parity_job.fold) parity_job.source_slot[0] = jobs_head.slot;
  end

  out_job_t host_out_job;
  out_job_t drive_out_job;
  always_comb begin
    host_out_job = '{jobs_head.kind == JOB_HOST_CPL, {2'b00, jobs_head.parent},
                     '0, jobs_head.block, jobs_head.slot, jobs_head.op,
                     jobs_head.epoch, jobs_head.cid, jobs_head.status};
    drive_out_job = '{1'b0, jobs_head.child, jobs_head.child_gen, '0,
                      jobs_head.slot, jobs_head.op, jobs_head.epoch, '0, '0};
  end

  // Every unit takes its jobs from a two-entry FIFO of its own, so the job crossing sees
  // only registered readies and no unit's job logic reaches into another's. A FLUSH waits
  // until these FIFOs are empty, which keeps it behind every earlier job.
  typedef struct packed {
    logic     cancel;
    out_job_t job;
  } drive_out_input_t;

  logic             host_in_job_valid, drive_in_job_valid, host_out_job_valid, drive_out_job_valid;
  logic             parity_job_valid;
  logic             host_in_job_ready, drive_in_job_ready, host_out_job_ready, drive_out_job_ready;
  logic             parity_job_ready;
  dp_job_t          host_in_job, drive_in_job;
  out_job_t         host_out_input;
  drive_out_input_t drive_out_input;
  parity_job_t      parity_input;
  logic [4:0][1:0]  input_level;

  dp_fifo #(.WIDTH($bits(dp_job_t)), .DEPTH_LOG2(1)) u_host_in_jobs (
    .clk(buf_clk), .rst(jobs_rst),
    .wr_valid(dispatch_valid && to_host_in), .wr_ready(host_in_input_ready), .wr_data(jobs_head),
    .rd_valid(host_in_job_valid), .rd_ready(host_in_job_ready), .rd_data(host_in_job),
    .level(input_level[0])
  );

  dp_fifo #(.WIDTH($bits(dp_job_t)), .DEPTH_LOG2(1)) u_drive_in_jobs (
    .clk(buf_clk), .rst(jobs_rst),
    .wr_valid(dispatch_valid && to_drive_in), .wr_ready(drive_in_input_ready), .wr_data(jobs_head),
    .rd_valid(drive_in_job_valid), .rd_ready(drive_in_job_ready), .rd_data(drive_in_job),
    .level(input_level[1])
  );

  dp_fifo #(.WIDTH($bits(out_job_t)), .DEPTH_LOG2(1)) u_host_out_jobs (
    .clk(buf_clk), .rst(jobs_rst),
    .wr_valid(dispatch_valid && to_host_out), .wr_ready(host_out_input_ready), .wr_data(host_out_job),
    .rd_valid(host_out_job_valid), .rd_ready(host_out_job_ready), .rd_data(host_out_input),
    .level(input_level[2])
  );

  dp_fifo #(.WIDTH($bits(drive_out_input_t)), .DEPTH_LOG2(1)) u_drive_out_jobs (
    .clk(buf_clk), .rst(jobs_rst),
    .wr_valid(dispatch_valid && to_drive_out), .wr_ready(drive_out_input_ready),
    .wr_data({jobs_head.kind == JOB_DRIVE_OUT_CANCEL, drive_out_job}),
    .rd_valid(drive_out_job_valid), .rd_ready(drive_out_job_ready), .rd_data(drive_out_input),
    .level(input_level[3])
  );

  dp_fifo #(.WIDTH($bits(parity_job_t)), .DEPTH_LOG2(1)) u_parity_jobs (
    .clk(buf_clk), .rst(jobs_rst),
    .wr_valid(dispatch_valid && to_parity), .wr_ready(parity_input_ready), .wr_data(parity_job),
    .rd_valid(parity_job_valid), .rd_ready(parity_job_ready), .rd_data(parity_input),
    .level(input_level[4])
  );

  assign inputs_empty = input_level == '0;

  // flush
  // Every unit sees the flush from a register of its own, and its idle flag comes back
  // through a register, so neither crosses the die into logic in the same cycle. The
  // reset term keeps synthesis from merging the five copies.
  logic [4:0] unit_flush;
  logic [4:0] unit_done;
  logic [4:0] unit_idle;
  logic [4:0] unit_flushed;
  logic       flush_ev_valid;
  logic       flush_ev_ready;
  dp_event_t  flush_ev;
  op_t        flush_op;

  always_ff @(posedge buf_clk) begin
    if (jobs_rst) begin
      flushing <= 1'b0;
    end else if (!flushing && jobs_valid && to_flush && inputs_empty) begin
      flushing <= 1'b1;
    end else if (flush_ev_valid && flush_ev_ready) begin
      flushing <= 1'b0;
    end
    if (!flushing && jobs_valid && to_flush && inputs_empty) flush_op <= jobs_head.op;
  end

  always_comb begin
    flush_ev = '0;
    flush_ev.kind = EV_FLUSH_DONE;
    flush_ev.op = flush_op;
  end
  always_ff @(posedge buf_clk) begin
    unit_flush[0] <= flushing && !rst[RESET_HOST_IN];
    unit_flush[1] <= flushing && !rst[RESET_DRIVE_IN];
    unit_flush[2] <= flushing && !rst[RESET_HOST_OUT];
    unit_flush[3] <= flushing && !rst[RESET_DRIVE_OUT];
    unit_flush[4] <= flushing && !rst[RESET_PARITY];
    if (events_rst) unit_idle <= '0;
    else            unit_idle <= unit_done;
  end

  // registered, so the merge does not wait on every unit's idle logic
  always_ff @(posedge buf_clk) begin
    if (jobs_rst) flush_ev_valid <= 1'b0;
    else     flush_ev_valid <= flushing && !(flush_ev_valid && flush_ev_ready) && (unit_flushed == '1);
  end

  // movers and parity
  // Port A requesters: host in and drive in write, host out and drive out read, so
  // half of the read responses and half of the acknowledges go nowhere.
  logic [3:0]           a_req_valid, a_req_ready;
  bank_op_t [3:0]       a_req_op;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]           a_rsp_valid, a_rsp_error, a_ack_valid;
  logic [3:0][63:0]     a_rsp_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]           b_req_valid, b_req_ready, b_rsp_valid, b_rsp_error, b_ack_valid;
  bank_op_t [7:0]       b_req_op;
  logic [7:0][63:0]     b_rsp_data;

  localparam int UNITS = 5;
  localparam int SOURCES = 7;
  logic [UNITS-1:0]              unit_ev_valid;
  logic [UNITS-1:0]              unit_ev_ready;
  dp_event_t [UNITS-1:0]         unit_event;
  logic [SOURCES-1:0]            src_valid;
  logic [SOURCES-1:0]            src_ready;
  dp_event_t [SOURCES-1:0]       src_event;

  logic wdata_unmatched, wdata_bad, drdata_unmatched, drdata_bad;

  dp_host_in u_host_in (
    .clk           (buf_clk),
    .rst           (rst[RESET_HOST_IN]),
    .job_valid     (host_in_job_valid),
    .job_ready     (host_in_job_ready),
    .job           (host_in_job),
    .flush         (unit_flush[0]),
    .flushed       (unit_done[0]),
    .wdata_valid   (host_wdata_in_valid),
    .wdata_ready   (host_wdata_in_ready),
    .wdata         (host_wdata_in),
    .wreq_valid    (host_wreq_out_valid),
    .wreq_ready    (host_wreq_out_ready),
    .wreq          (host_wreq_out),
    .wr_valid      (a_req_valid[0]),
    .wr_ready      (a_req_ready[0]),
    .wr_op         (a_req_op[0]),
    .wr_ack        (a_ack_valid[0]),
    .ev_valid      (unit_ev_valid[0]),
    .ev_ready      (unit_ev_ready[0]),
    .ev            (unit_event[0]),
    .drop_unmatched(wdata_unmatched),
    .drop_bad      (wdata_bad)
  );

  dp_drive_in u_drive_in (
    .clk           (buf_clk),
    .rst           (rst[RESET_DRIVE_IN]),
    .job_valid     (drive_in_job_valid),
    .job_ready     (drive_in_job_ready),
    .job           (drive_in_job),
    .flush         (unit_flush[1]),
    .flushed       (unit_done[1]),
    .rdata_clk     (drive_rdata_clk),
    .rdata_rst     (drive_rdata_rst),
    .rdata_valid   (drive_rdata_in_valid),
    .rdata_ready   (drive_rdata_in_ready),
    .rdata         (drive_rdata_in),
    .wr_valid      (a_req_valid[1]),
    .wr_ready      (a_req_ready[1]),
    .wr_op         (a_req_op[1]),
    .wr_ack        (a_ack_valid[1]),
    .ev_valid      (unit_ev_valid[1]),
    .ev_ready      (unit_ev_ready[1]),
    .ev            (unit_event[1]),
    .drop_unmatched(drdata_unmatched),
    .drop_bad      (drdata_bad)
  );

  dp_host_out u_host_out (
    .clk         (buf_clk),
    .rst         (rst[RESET_HOST_OUT]),
    .job_valid   (host_out_job_valid),
    .job_ready   (host_out_job_ready),
    .job         (host_out_input),
    .flush       (unit_flush[2]),
    .flushed     (unit_done[2]),
    .rsp_valid   (host_rsp_out_valid),
    .rsp_ready   (host_rsp_out_ready),
    .rsp         (host_rsp_out),
    .rd_valid    (a_req_valid[2]),
    .rd_ready    (a_req_ready[2]),
    .rd_op       (a_req_op[2]),
    .rd_rsp_valid(a_rsp_valid[2]),
    .rd_rsp_data (a_rsp_data[2]),
    .rd_rsp_error(a_rsp_error[2]),
    .ev_valid    (unit_ev_valid[2]),
    .ev_ready    (unit_ev_ready[2]),
    .ev          (unit_event[2])
  );

  dp_drive_out u_drive_out (
    .clk         (buf_clk),
    .rst         (rst[RESET_DRIVE_OUT]),
    .job_valid   (drive_out_job_valid),
    .job_ready   (drive_out_job_ready),
    .job_cancel  (drive_out_input.cancel),
    .job         (drive_out_input.job),
    .flush       (unit_flush[3]),
    .flushed     (unit_done[3]),
    .wdata_clk   (drive_wdata_clk),
    .wdata_rst   (drive_wdata_rst),
    .wdata_valid (drive_wdata_out_valid),
    .wdata_ready (drive_wdata_out_ready),
    .wdata       (drive_wdata_out),
    .rd_valid    (a_req_valid[3]),
    .rd_ready    (a_req_ready[3]),
    .rd_op       (a_req_op[3]),
    .rd_rsp_valid(a_rsp_valid[3]),
    .rd_rsp_data (a_rsp_data[3]),
    .rd_rsp_error(a_rsp_error[3]),
    .ev_valid    (unit_ev_valid[3]),
    .ev_ready    (unit_ev_ready[3]),
    .ev          (unit_event[3])
  );

  dp_parity u_parity (
    .clk      (buf_clk),
    .rst      (rst[RESET_PARITY]),
    .job_valid(parity_job_valid),
    .job_ready(parity_job_ready),
    .job      (parity_input),
    .flush    (unit_flush[4]),
    .flushed  (unit_done[4]),
    .ev_valid (unit_ev_valid[4]),
    .ev_ready (unit_ev_ready[4]),
    .ev       (unit_event[4]),
    .req_valid(b_req_valid),
    .req_ready(b_req_ready),
    .req_op   (b_req_op),
    .rsp_valid(b_rsp_valid),
    .rsp_data (b_rsp_data),
    .rsp_error(b_rsp_error),
    .ack_valid(b_ack_valid)
  );

  // bank switches and banks
  logic [1:0][7:0]                 bank_valid;
  bank_cmd_t [1:0][7:0]            bank_cmd;
  logic [1:0][7:0][TAG_BITS-1:0]   bank_tag;
  logic [1:0][7:0]                 bank_rsp_valid;
  logic [1:0][7:0]                 bank_rsp_we;
  logic [1:0][7:0][TAG_BITS-1:0]   bank_rsp_tag;
  logic [1:0][7:0][63:0]           bank_rsp_data;
  logic [1:0][7:0]                 bank_rsp_error;
  logic [7:0][1:0]                 corrected;
  logic [7:0][1:0]                 uncorrectable;
  logic [7:0]                      inject_armed;
  logic [7:0]                      inject_done;
  logic [71:0]                     inject_mask;

  dp_switch #(.REQUESTERS(4), .WRITES(4'b0011)) u_switch_a (
    .clk           (buf_clk),
    .rst           (rst[RESET_SWITCH_A]),
    .req_valid     (a_req_valid),
    .req_ready     (a_req_ready),
    .req_op        (a_req_op),
    .rsp_valid     (a_rsp_valid),
    .rsp_data      (a_rsp_data),
    .rsp_error     (a_rsp_error),
    .ack_valid     (a_ack_valid),
    .bank_valid    (bank_valid[0]),
    .bank_cmd      (bank_cmd[0]),
    .bank_tag      (bank_tag[0]),
    .bank_rsp_valid(bank_rsp_valid[0]),
    .bank_rsp_we   (bank_rsp_we[0]),
    .bank_rsp_tag  (bank_rsp_tag[0]),
    .bank_rsp_data (bank_rsp_data[0]),
    .bank_rsp_error(bank_rsp_error[0])
  );

  dp_switch #(.REQUESTERS(8), .WRITES(8'b1010_1010)) u_switch_b (
    .clk           (buf_clk),
    .rst           (rst[RESET_SWITCH_B]),
    .req_valid     (b_req_valid),
    .req_ready     (b_req_ready),
    .req_op        (b_req_op),
    .rsp_valid     (b_rsp_valid),
    .rsp_data      (b_rsp_data),
    .rsp_error     (b_rsp_error),
    .ack_valid     (b_ack_valid),
    .bank_valid    (bank_valid[1]),
    .bank_cmd      (bank_cmd[1]),
    .bank_tag      (bank_tag[1]),
    .bank_rsp_valid(bank_rsp_valid[1]),
    .bank_rsp_we   (bank_rsp_we[1]),
    .bank_rsp_tag  (bank_rsp_tag[1]),
    .bank_rsp_data (bank_rsp_data[1]),
    .bank_rsp_error(bank_rsp_error[1])
  );

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [1:0] rsp_valid, rsp_we, rsp_error;
    logic [1:0][TAG_BITS-1:0] rsp_tag;
    logic [1:0][63:0] rsp_data;

    dp_bank u_bank (
      .clk          (buf_clk),
      .rst          (rst[RESET_BANKS + b]),
      .cmd_valid    ({bank_valid[1][b], bank_valid[0][b]}),
      .cmd          ({bank_cmd[1][b], bank_cmd[0][b]}),
      .cmd_tag      ({bank_tag[1][b], bank_tag[0][b]}),
      .rsp_valid    (rsp_valid),
      .rsp_we       (rsp_we),
      .rsp_tag      (rsp_tag),
      .rsp_data     (rsp_data),
      .rsp_error    (rsp_error),
      .inject_armed (inject_armed[b]),
      .inject_mask  (inject_mask),
      .inject_done  (inject_done[b]),
      .corrected    (corrected[b]),
      .uncorrectable(uncorrectable[b])
    );

    for (genvar p = 0; p < 2; p++) begin : g_port
      assign bank_rsp_valid[p][b] = rsp_valid[p];
      assign bank_rsp_we[p][b]    = rsp_we[p];
      assign bank_rsp_tag[p][b]   = rsp_tag[p];
      assign bank_rsp_data[p][b]  = rsp_data[p];
      assign bank_rsp_error[p][b] = rsp_error[p];
    end
  end

  // Every unit hands its events to a two-entry FIFO whose ready and valid come from its
  // count alone. The merge then never closes a path from one unit's state to another's.
  logic [UNITS-1:0] slice_empty;

  for (genvar u = 0; u < UNITS; u++) begin : g_slice
    logic [1:0] level;

    dp_fifo #(.WIDTH($bits(dp_event_t)), .DEPTH_LOG2(1)) u_slice (
      .clk     (buf_clk),
      .rst     (events_rst),
      .wr_valid(unit_ev_valid[u]),
      .wr_ready(unit_ev_ready[u]),
      .wr_data (unit_event[u]),
      .rd_valid(src_valid[u]),
      .rd_ready(src_ready[u]),
      .rd_data (src_event[u]),
      .level   (level)
    );

    assign slice_empty[u] = level == 2'd0;
  end

  // A unit counts as flushed once its last cancelled event has left its slice.
  assign unit_flushed = unit_idle & slice_empty;

  // Corrected errors are merged per bank until their event leaves, so a word read over
  // and over cannot flood the event FIFO. The registers keep the exact count.
  logic [7:0] ecc_pending;
  logic [7:0] ecc_pick;
  dp_event_t  ecc_event;

  // The event is built apart because Icarus rejects procedural and continuous drivers on
  // different elements of one packed array.
  always_comb begin
    ecc_pick = ecc_pending & (~ecc_pending + 1'b1);
    src_valid[5] = ecc_pending != '0;
    ecc_event = '0;
    ecc_event.kind = EV_ECC_CORRECTED;
    for (int b = 0; b < 8; b++) begin
      if (ecc_pick[b]) ecc_event.bank = 3'(b);
    end
  end
  assign src_event[5] = ecc_event;

  always_ff @(posedge buf_clk) begin
    for (int b = 0; b < 8; b++) begin
      if (events_rst) ecc_pending[b] <= 1'b0;
      else if (corrected[b] != 2'b00) ecc_pending[b] <= 1'b1;
      else if (src_ready[5] && ecc_pick[b]) ecc_pending[b] <= 1'b0;
    end
  end

  assign src_valid[6] = flush_ev_valid;
  assign src_event[6] = flush_ev;
  assign flush_ev_ready = src_ready[6];

  // Event merge, round robin. The valids are registered first, then a source is picked
  // from those registers, and in the next cycle its event moves into the output register.
  // Events are rare next to the clock, so the lower rate costs nothing, and no path runs
  // from a unit's FIFO count through the pick or from the pick through the event
  // multiplexer.
  logic               merge_valid;
  dp_event_t          merge_event;
  logic               events_ready;
  logic [SOURCES-1:0] merge_above;
  logic [SOURCES-1:0] merge_pick;
  logic [SOURCES-1:0] offered;
  logic [SOURCES-1:0] preferred;
  logic [SOURCES-1:0] preferred_below;
  logic [SOURCES-1:0] offered_below;
  logic               any_preferred;
  logic               any_offered;
  logic [SOURCES-1:0] picked;
  logic               picking;
  logic               merge_free;
  logic               merge_take;

  assign merge_free = !merge_valid || events_ready;
  assign merge_take = !picking && merge_free;

  // A valid stays up until its event is taken, so a registered valid is still true one
  // cycle later. The source already picked is left out until its event has gone, because
  // its FIFO may be empty by then.
  always_ff @(posedge buf_clk) begin
    if (events_rst) begin
      offered   <= '0;
      preferred <= '0;
    end else begin
      offered   <= src_valid & ~picked;
      preferred <= src_valid & ~picked & merge_above;
    end
  end

  // The pick is the lowest source offered above the last one, or the lowest of all when
  // none above is offered. The sources above it are those with an offered one below
  // them, so the next priority comes from the same prefix ORs as the pick.
  always_comb begin
    any_preferred = 1'b0;
    any_offered   = 1'b0;
    for (int s = 0; s < SOURCES; s++) begin
      preferred_below[s] = any_preferred;
      offered_below[s]   = any_offered;
      any_preferred      = any_preferred || preferred[s];
      any_offered        = any_offered || offered[s];
    end
    merge_pick = any_preferred ? preferred & ~preferred_below : offered & ~offered_below;
    src_ready = merge_take ? picked : '0;
  end

  always_ff @(posedge buf_clk) begin
    if (events_rst) begin
      merge_valid <= 1'b0;
      merge_above <= '1;
      picked      <= '0;
      picking     <= 1'b1;
    end else begin
      if (merge_free) merge_valid <= merge_take;
      if (picking) begin
        picked  <= merge_pick;
        picking <= !any_offered;
        if (any_offered) merge_above <= any_preferred ? preferred_below : offered_below;
      end else if (merge_take) begin
        picked  <= '0;
        picking <= 1'b1;
      end
    end
    if (merge_take) begin
      for (int s = 0; s < SOURCES; s++) begin
        if (picked[s]) merge_event <= src_event[s];
      end
    end
  end

  // The merge writes into a two-entry FIFO, so its pick never waits on the crossing's
  // full flag, which compares the write pointer with the synchronized read pointer.
  logic      outgoing_valid;
  logic      outgoing_ready;
  dp_event_t outgoing_event;

  // fill levels are not needed
  /* verilator lint_off PINCONNECTEMPTY */
  dp_fifo #(.WIDTH($bits(dp_event_t)), .DEPTH_LOG2(1)) u_outgoing (
    .clk     (buf_clk),
    .rst     (events_rst),
    .wr_valid(merge_valid),
    .wr_ready(events_ready),
    .wr_data (merge_event),
    .rd_valid(outgoing_valid),
    .rd_ready(outgoing_ready),
    .rd_data (outgoing_event),
    .level   ()
  );

  async_fifo #(.WIDTH($bits(dp_event_t)), .DEPTH_LOG2(4)) u_events (
    .wr_clk  (buf_clk),
    .wr_rst  (jobs_rst),
    .wr_valid(outgoing_valid),
    .wr_ready(outgoing_ready),
    .wr_data (outgoing_event),
    .wr_level(),
    .rd_clk  (cmd_clk),
    .rd_rst  (cmd_rst),
    .rd_valid(event_valid),
    .rd_ready(event_ready),
    .rd_data (event_data),
    .rd_level()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // registers
  dp_regs u_regs (
    .clk             (buf_clk),
    .rst             (rst[RESET_REGS]),
    .req_valid       (reg_req_valid),
    .req_ready       (reg_req_ready),
    .req             (reg_req),
    .rsp_valid       (reg_rsp_valid),
    .rsp             (reg_rsp),
    .corrected       (corrected),
    .uncorrectable   (uncorrectable),
    .wdata_unmatched (wdata_unmatched),
    .drdata_unmatched(drdata_unmatched),
    .wdata_bad       (wdata_bad),
    .drdata_bad      (drdata_bad),
    .flushing        (flushing),
    .inject_armed    (inject_armed),
    .inject_mask     (inject_mask),
    .inject_done     (inject_done)
  );
endmodule
