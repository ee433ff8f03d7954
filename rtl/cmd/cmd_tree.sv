// Command tree manager: the walk stage and the operation engine, with the lock request
// merge, the job port merge and the messages between the two stages.
module cmd_tree
  import hba_pkg::*;
  import cmd_pkg::*;
#(
  parameter int PARENT_OPS = 4,
  parameter int OP_RESERVE = 4
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            board_rst,

  input  logic            cmd_valid,
  output logic            cmd_ready,
  input  cmd_t            cmd,
  input  logic            cmd_lost,
  input  vd_entry_t [7:0] vd_table,
  output logic [7:0]      vd_busy,
  output logic [7:0][6:0] vd_open,

  output logic            lock_req_valid,
  input  logic            lock_req_ready,
  output lock_req_t       lock_req,
  input  logic            lock_grant_valid,
  input  op_t             lock_grant_op,

  output logic            job_valid,
  input  logic            job_ready,
  output dp_job_t         job,
  output logic            push_valid,
  output member_t         push_member,
  output logic            push_first,
  output queue_entry_t    push_entry,

  input  logic            event_valid,
  output logic            event_ready,
  input  dp_event_t       event_data,

  input  logic            cpl_valid,
  output logic            cpl_ready,
  input  child_cpl_t      cpl,

  input  logic            sent_valid,
  output logic            sent_ready,
  input  child_ref_t      sent,

  output logic            cancel_valid,
  output child_t          cancel_child,
  input  logic            cancel_given,
  output logic            alloc_valid,
  output child_t          alloc_child,
  output logic            abort_valid,
  input  logic            abort_ready,
  output child_ref_t      abort_ref,
  output logic            info_write,
  output op_t             info_op,
  output op_info_t        info,

  input  epoch_t          host_epoch,
  input  epoch_t          drive_epoch,
  input  logic            walk_host_loss,
  input  logic            engine_host_loss,

  input  logic [7:0]      doubt_overflow_clear,
  output logic [7:0]      doubt_overflow,
  output logic [5:0]      doubt_count,
  output logic            flush_wait,
  output logic [6:0]      parents_open,
  output logic [6:0]      ops_open,
  output logic [5:0]      slots_free,
  output logic [8:0]      children_free,
  output logic            count_cpl,
  output logic            count_dropped,
  output logic            count_op_failed,
  output logic            count_stale,
  output logic            count_corrected,
  output logic            err_valid,
  output err_event_t      err
);
  logic          run;
  always_ff @(posedge clk or posedge rst) begin
    if (rst) run <= 1'b0;
    else     run <= 1'b1;
  end

  logic          record_write, read_valid, read_first;
  op_t           record_op;
  op_record_t    record;
  op_start_t     record_start;
  start_entry_t  read_entry;
  logic [63:0]   host_lost;
  logic          acquire_valid;
  lock_req_t     acquire;
  logic          done_valid, done_ready;
  op_done_t      done;
  logic          walk_cpl_valid, walk_cpl_ready;
  dp_job_t       walk_cpl;
  logic          engine_job_valid;
  dp_job_t       engine_job;
  logic          release_valid, release_ready;
  op_t           release_op;
  logic          command_take;
  parent_t       command_parent;
  logic [15:0]   command_cid;

  cmd_walk #(.PARENT_OPS(PARENT_OPS), .OP_RESERVE(OP_RESERVE)) u_walk (
    .clk           (clk),
    .rst           (rst),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd           (cmd),
    .cmd_lost      (cmd_lost),
    .vd_table      (vd_table),
    .vd_busy       (vd_busy),
    .vd_open       (vd_open),
    .flush_wait    (flush_wait),
    .host_epoch    (host_epoch),
    .host_loss     (walk_host_loss),
    .host_lost     (host_lost),
    .acquire_valid (acquire_valid),
    .acquire       (acquire),
    .record_write  (record_write),
    .record_op     (record_op),
    .record        (record),
    .record_start  (record_start),
    .read_valid    (read_valid),
    .read_first    (read_first),
    .read_entry    (read_entry),
    .info_write    (info_write),
    .info_op       (info_op),
    .info          (info),
    .done_valid    (done_valid),
    .done_ready    (done_ready),
    .done          (done),
    .cpl_out_valid (walk_cpl_valid),
    .cpl_out_ready (walk_cpl_ready),
    .cpl_out       (walk_cpl),
    .parents_open  (parents_open),
    .ops_open      (ops_open),
    .count_cpl     (count_cpl),
    .count_dropped (count_dropped),
    .command_take  (command_take),
    .command_parent(command_parent),
    .command_cid   (command_cid)
  );

  // A grant exactly four cycles after its acquire went in is a direct one. A grant at any
  // other time hands a stripe over on a release.
  logic [4:1] accepted;
  op_t        accepted_op [5];
  logic       grant_direct;
  always_ff @(posedge clk) begin
    if (rst) begin
      accepted <= '0;
    end else begin
      accepted[1] <= lock_req_valid && lock_req_ready && !lock_req.release_lock;
      accepted[4:2] <= accepted[3:1];
    end
    accepted_op[1] <= lock_req.op;
    for (int i = 2; i <= 4; i++) accepted_op[i] <= accepted_op[i-1];
  end
  assign grant_direct = accepted[4] && accepted_op[4] == lock_grant_op;

  // Acquires go ahead of releases. They come at most once in four cycles, so a release
  // waits a cycle at most, and the acquire register is always empty when it is loaded.
  logic      release_head_valid, release_go;
  op_t       release_head;
  logic [2:0] unused_release_level;
  cmd_fifo #(.WIDTH($bits(op_t)), .DEPTH_LOG2(1)) u_releases (
    .clk(clk), .rst(rst), .clear(1'b0),
    .in_valid(release_valid), .in_ready(release_ready), .in_data(release_op),
    .out_valid(release_head_valid), .out_ready(lock_req_ready && release_go),
    .out_data(release_head), .level(unused_release_level));

  assign release_go     = release_head_valid && !acquire_valid;
  assign lock_req_valid = run && (acquire_valid || release_head_valid);
  assign lock_req       = release_go ? {1'b1, release_head, 35'd0} : acquire;

  // operation-done messages
  logic [3:0] unused_done_level;
  op_done_t   engine_done;
  logic       engine_done_valid, engine_done_ready;
  cmd_fifo #(.WIDTH($bits(op_done_t)), .DEPTH_LOG2(2)) u_done (
    .clk(clk), .rst(rst), .clear(1'b0),
    .in_valid(engine_done_valid), .in_ready(engine_done_ready), .in_data(engine_done),
    .out_valid(done_valid), .out_ready(done_ready), .out_data(done),
    .level(unused_done_level));

  cmd_engine u_engine (
    .clk                 (clk),
    .rst                 (rst),
    .board_rst           (board_rst),
    .record_write        (record_write),
    .record_op           (record_op),
    .record_in           (record),
    .record_start        (record_start),
    .read_valid          (read_valid),
    .read_first          (read_first),
    .read_entry          (read_entry),
    .grant_valid         (lock_grant_valid),
    .grant_op            (lock_grant_op),
    .grant_direct        (grant_direct),
    .release_valid       (release_valid),
    .release_ready       (release_ready),
    .release_op          (release_op),
    .job_valid           (engine_job_valid),
    .job_ready           (job_ready),
    .job                 (engine_job),
    .push_valid          (push_valid),
    .push_member         (push_member),
    .push_first          (push_first),
    .push_entry          (push_entry),
    .event_valid         (event_valid),
    .event_ready         (event_ready),
    .event_data          (event_data),
    .cpl_valid           (cpl_valid),
    .cpl_ready           (cpl_ready),
    .cpl                 (cpl),
    .sent_valid          (sent_valid),
    .sent_ready          (sent_ready),
    .sent                (sent),
    .cancel_valid        (cancel_valid),
    .cancel_child        (cancel_child),
    .cancel_given        (cancel_given),
    .alloc_valid         (alloc_valid),
    .alloc_child         (alloc_child),
    .abort_valid         (abort_valid),
    .abort_ready         (abort_ready),
    .abort_ref           (abort_ref),
    .done_valid          (engine_done_valid),
    .done_ready          (engine_done_ready),
    .done                (engine_done),
    .host_lost           (host_lost),
    .host_loss           (engine_host_loss),
    .host_epoch          (host_epoch),
    .drive_epoch         (drive_epoch),
    .doubt_overflow_clear(doubt_overflow_clear),
    .doubt_overflow      (doubt_overflow),
    .doubt_count         (doubt_count),
    .flush_wait          (flush_wait),
    .slots_free          (slots_free),
    .children_free       (children_free),
    .count_op_failed     (count_op_failed),
    .count_stale         (count_stale),
    .count_corrected     (count_corrected),
    .err_valid           (err_valid),
    .err                 (err)
  );

  // The engine's job goes first. The walk stage's completions come after every HOST_OUT
  // of their command, because the operation-done message leaves after its last event.
  assign job_valid      = engine_job_valid || (run && walk_cpl_valid);
  assign job            = engine_job_valid ? engine_job : walk_cpl;
  assign walk_cpl_ready = run && job_ready && !engine_job_valid;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{unused_release_level, unused_done_level, command_take, command_parent, command_cid};
  /* verilator lint_on UNUSEDSIGNAL */
endmodule
