// Command path: front end, tree manager, queue engines, drive TX and completion path.
// Completions from the drive link are matched against the outstanding tables of the
// queue engines and merged with the reports of dropped and failed children for the tree
// manager. After a drive link loss, and after a reset of this domain, no descriptor
// leaves until a quiesce report covers the last drive epoch in which one was given, or
// until the drive bridge is seen held in reset. A wait whose drive epoch has come round
// to the awaited one asks for one more drive epoch once the link is up.
module cmd_path
  import hba_pkg::*;
  import cmd_pkg::*;
(
  input  logic         cmd_clk,
  input  logic         rst,
  input  logic         board_rst,

  input  logic         host_cmd_in_valid,
  output logic         host_cmd_in_ready,
  input  frame_word_t  host_cmd_in,
  output logic         host_regrsp_out_valid,
  input  logic         host_regrsp_out_ready,
  output frame_word_t  host_regrsp_out,

  input  logic         drive_cpl_in_valid,
  output logic         drive_cpl_in_ready,
  input  frame_word_t  drive_cpl_in,
  output logic         drive_desc_out_valid,
  input  logic         drive_desc_out_ready,
  output frame_word_t  drive_desc_out,
  input  logic         drive_desc_sent,

  output logic         job_valid,
  input  logic         job_ready,
  output dp_job_t      job,
  input  logic         event_valid,
  output logic         event_ready,
  input  dp_event_t    event_data,

  output logic         lock_req_valid,
  input  logic         lock_req_ready,
  output lock_req_t    lock_req,
  input  logic         lock_grant_valid,
  input  op_t          lock_grant_op,

  input  logic         host_link_up,
  input  epoch_t       host_epoch,
  input  logic         host_link_loss,
  input  logic         drive_link_up,
  input  epoch_t       drive_epoch,
  input  logic         drive_link_loss,
  input  logic         drive_bridge_held,
  output logic         epoch_advance_req,
  output logic         drive_advance_req,

  output logic         ext_req_valid,
  input  logic         ext_req_ready,
  output reg_req_t     ext_req,
  input  logic         ext_rsp_valid,
  input  reg_rsp_t     ext_rsp,

  output logic         err_valid,
  input  logic         err_ready,
  output err_event_t   err
);
  localparam int STATUS_WORDS = 20;

  logic clk;
  assign clk = cmd_clk;

  // Ports follow this flag rather than the reset input, so no transfer happens from the
  // first reset cycle until a cycle after the reset ends.
  logic run;
  always_ff @(posedge clk or posedge rst) begin
    if (rst) run <= 1'b0;
    else     run <= 1'b1;
  end

  // free-running cycle count for latency stamps
  logic [15:0] stamp;
  always_ff @(posedge clk) begin
    if (rst) stamp <= '0;
    else     stamp <= stamp + 16'd1;
  end

  // ------------------------------------------------------------------------------------
  // link epochs

  epoch_t drive_epoch_q, host_epoch_q;
  logic   drive_change, host_change, drive_loss_event, host_loss_event;
  logic   quiesce_wait, advance_drive, advance_host, after_reset;
  logic   lapped;
  epoch_t quiesce_epoch;
  logic   given_in_epoch, desc_taken, qrep_covers;
  logic   qrep_valid;
  epoch_t qrep_epoch;

  assign drive_change = drive_epoch != drive_epoch_q;
  assign host_change  = host_epoch != host_epoch_q;

  // The epoch change we asked for after a reset is no loss: nothing has been given since.
  assign drive_loss_event = !rst && (drive_link_loss || (drive_change && !advance_drive));
  assign host_loss_event  = !rst && (host_link_loss || (host_change && !advance_host));

  // The path sees both links a cycle late, each epoch from its registered copy and each
  // loss from a register of every stage's own, so a link's epoch register does not reach
  // the stages in one cycle. Epoch, loss and link state move together, as they would for
  // a link that lost a cycle later.
  epoch_t drive_epoch_before;
  logic   drive_change_seen, drive_link_loss_seen, drive_up_seen;
  (* keep *) logic [7:0] drive_loss_queue;
  (* keep *) logic drive_loss_tx;
  logic   drive_loss;
  always_ff @(posedge clk) begin
    drive_epoch_before   <= drive_epoch_q;
    drive_change_seen    <= !rst && drive_change;
    drive_link_loss_seen <= !rst && drive_link_loss;
    drive_up_seen        <= !rst && drive_link_up;
    drive_loss_queue     <= {8{drive_loss_event}};
    drive_loss_tx        <= drive_loss_event;
    drive_loss           <= drive_loss_event;
  end

  (* keep *) logic host_loss_front;
  (* keep *) logic host_loss_walk;
  (* keep *) logic host_loss_engine;
  always_ff @(posedge clk) begin
    host_loss_front  <= host_loss_event;
    host_loss_walk   <= host_loss_event;
    host_loss_engine <= host_loss_event;
  end

  // A report of the awaited epoch or of any later one before the current covers every
  // child we may have given.
  assign qrep_covers = epoch_t'(qrep_epoch - quiesce_epoch) < epoch_t'(drive_epoch_q - quiesce_epoch);

  always_ff @(posedge clk) begin
    if (rst) begin
      drive_epoch_q     <= drive_epoch;
      host_epoch_q      <= host_epoch;
      advance_drive     <= 1'b1;
      advance_host      <= 1'b1;
      after_reset       <= 1'b1;
      epoch_advance_req <= 1'b0;
    end else begin
      drive_epoch_q     <= drive_epoch;
      host_epoch_q      <= host_epoch;
      after_reset       <= 1'b0;
      epoch_advance_req <= after_reset;
      if (drive_change) advance_drive <= 1'b0;
      if (host_change)  advance_host  <= 1'b0;
      if (drive_advance_req) advance_drive <= 1'b1;
    end
  end

  // quiesce wait
  // The wait takes only the board reset, because what reached the link stays true over a
  // reset of this domain. A wait for a bridge that never saw the current epoch therefore
  // keeps its awaited epoch through the reset.
  // Once the drive epoch has come round to the awaited one, the bridge may hold the epoch
  // the link comes up in and then has no change to report. So when the link is up we ask
  // for one more epoch and await the one it was up in, which the bridge holds for certain.
  always_ff @(posedge clk) begin
    drive_advance_req <= 1'b0;
    if (board_rst) begin
      quiesce_wait   <= 1'b1;
      quiesce_epoch  <= drive_epoch_q;
      given_in_epoch <= 1'b1;
      lapped         <= 1'b0;
    end else if (drive_bridge_held) begin
      quiesce_wait   <= 1'b0;
      given_in_epoch <= 1'b0;
      lapped         <= 1'b0;
    end else if (drive_link_loss_seen || drive_change_seen) begin
      if (given_in_epoch) begin
        quiesce_wait  <= 1'b1;
        quiesce_epoch <= drive_epoch_before;
        lapped        <= 1'b0;
      end else if (qrep_valid && qrep_covers) begin
        quiesce_wait  <= 1'b0;
        lapped        <= 1'b0;
      end else if (quiesce_wait && drive_epoch_q == quiesce_epoch) begin
        lapped        <= 1'b1;
      end
      given_in_epoch <= desc_taken;
    end else begin
      if (desc_taken) given_in_epoch <= 1'b1;
      if (qrep_valid && qrep_covers) begin
        quiesce_wait <= 1'b0;
        lapped       <= 1'b0;
      end else if (lapped && drive_up_seen && !rst) begin
        quiesce_epoch     <= drive_epoch_q;
        lapped            <= 1'b0;
        drive_advance_req <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------------------
  // units

  cmd_t            cmd;
  logic            cmd_valid, cmd_ready, cmd_lost;
  vd_entry_t [7:0] vd_table;
  logic [7:0]      vd_busy;
  logic [7:0][6:0] vd_open;
  logic [STATUS_WORDS-1:0][31:0] status_regs;
  logic            status_write;
  logic [5:0]      status_index;
  // only the overflow clear uses write data
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]     status_wdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic            front_command, front_reject, front_reject_down, front_bad;
  logic            front_err_valid;
  err_event_t      front_err;

  cmd_front #(.STATUS_WORDS(STATUS_WORDS)) u_front (
    .clk                  (clk),
    .rst                  (rst),
    .board_rst            (board_rst),
    .host_cmd_in_valid    (host_cmd_in_valid),
    .host_cmd_in_ready    (host_cmd_in_ready),
    .host_cmd_in          (host_cmd_in),
    .host_regrsp_out_valid(host_regrsp_out_valid),
    .host_regrsp_out_ready(host_regrsp_out_ready),
    .host_regrsp_out      (host_regrsp_out),
    .host_epoch           (host_epoch_q),
    .host_loss            (host_loss_front),
    .drive_link_up        (drive_up_seen),
    .stamp                (stamp),
    .cmd_valid            (cmd_valid),
    .cmd_ready            (cmd_ready),
    .cmd                  (cmd),
    .cmd_lost             (cmd_lost),
    .vd_table             (vd_table),
    .vd_busy              (vd_busy),
    .vd_open              (vd_open),
    .ext_req_valid        (ext_req_valid),
    .ext_req_ready        (ext_req_ready),
    .ext_req              (ext_req),
    .ext_rsp_valid        (ext_rsp_valid),
    .ext_rsp              (ext_rsp),
    .status_regs          (status_regs),
    .status_write         (status_write),
    .status_index         (status_index),
    .status_wdata         (status_wdata),
    .count_command        (front_command),
    .count_reject         (front_reject),
    .count_reject_down    (front_reject_down),
    .count_bad_frame      (front_bad),
    .err_valid            (front_err_valid),
    .err                  (front_err)
  );

  logic         push_valid, push_first;
  member_t      push_member;
  queue_entry_t push_entry;
  logic         tree_cpl_valid, tree_cpl_ready;
  child_cpl_t   tree_cpl;
  logic         sent_valid, sent_ready;
  child_ref_t   sent;
  logic         cancel_valid, cancel_given, alloc_valid;
  child_t       cancel_child, alloc_child;
  logic         abort_valid, abort_ready;
  child_ref_t   abort_ref;
  logic         info_write;
  op_t          info_op;
  op_info_t     info;
  logic [7:0]   doubt_overflow_clear, doubt_overflow;
  logic [5:0]   doubt_count;
  logic         flush_wait;
  logic [6:0]   parents_open, ops_open;
  logic [5:0]   slots_free;
  logic [8:0]   children_free;
  logic         tree_cpl_count, tree_dropped, tree_op_failed, tree_stale, tree_corrected;
  logic         tree_err_valid;
  err_event_t   tree_err;
  logic         setup_hold;

  // nothing new starts until both links have moved past the epoch of a reset
  assign setup_hold = advance_drive || advance_host;

  cmd_tree u_tree (
    .clk                 (clk),
    .rst                 (rst),
    .board_rst           (board_rst),
    .cmd_valid           (cmd_valid && !setup_hold),
    .cmd_ready           (cmd_ready),
    .cmd                 (cmd),
    .cmd_lost            (cmd_lost),
    .vd_table            (vd_table),
    .vd_busy             (vd_busy),
    .vd_open             (vd_open),
    .lock_req_valid      (lock_req_valid),
    .lock_req_ready      (lock_req_ready),
    .lock_req            (lock_req),
    .lock_grant_valid    (lock_grant_valid),
    .lock_grant_op       (lock_grant_op),
    .job_valid           (job_valid),
    .job_ready           (job_ready),
    .job                 (job),
    .push_valid          (push_valid),
    .push_member         (push_member),
    .push_first          (push_first),
    .push_entry          (push_entry),
    .event_valid         (event_valid),
    .event_ready         (event_ready),
    .event_data          (event_data),
    .cpl_valid           (tree_cpl_valid),
    .cpl_ready           (tree_cpl_ready),
    .cpl                 (tree_cpl),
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
    .info_write          (info_write),
    .info_op             (info_op),
    .info                (info),
    .host_epoch          (host_epoch_q),
    .drive_epoch         (drive_epoch_q),
    .walk_host_loss      (host_loss_walk),
    .engine_host_loss    (host_loss_engine),
    .doubt_overflow_clear(doubt_overflow_clear),
    .doubt_overflow      (doubt_overflow),
    .doubt_count         (doubt_count),
    .flush_wait          (flush_wait),
    .parents_open        (parents_open),
    .ops_open            (ops_open),
    .slots_free          (slots_free),
    .children_free       (children_free),
    .count_cpl           (tree_cpl_count),
    .count_dropped       (tree_dropped),
    .count_op_failed     (tree_op_failed),
    .count_stale         (tree_stale),
    .count_corrected     (tree_corrected),
    .err_valid           (tree_err_valid),
    .err                 (tree_err)
  );

  // queue engines
  logic [7:0]         first_valid, norm_valid, room, first_pop, norm_pop;
  queue_entry_t [7:0] first_head, norm_head;
  logic               give_valid;
  member_t            give_member;
  child_ref_t         give;
  child_cpl_t         dcpl;
  logic [7:0]         dcpl_match, dcpl_take;
  logic [7:0]         fail_valid, fail_ready;
  child_cpl_t [7:0]   fail;
  logic [7:0][4:0]    outstanding;

  for (genvar m = 0; m < 8; m++) begin : g_queue
    cmd_queue u_queue (
      .clk        (clk),
      .rst        (rst),
      .push_valid (push_valid && push_member == 3'(m)),
      .push_first (push_first),
      .push_entry (push_entry),
      .first_valid(first_valid[m]),
      .first_head (first_head[m]),
      .first_pop  (first_pop[m]),
      .norm_valid (norm_valid[m]),
      .norm_head  (norm_head[m]),
      .norm_pop   (norm_pop[m]),
      .room       (room[m]),
      .give_valid (give_valid && give_member == 3'(m)),
      .give       (give),
      .cpl        ({dcpl.child, dcpl.gen}),
      .cpl_match  (dcpl_match[m]),
      .cpl_take   (dcpl_take[m]),
      .loss       (drive_loss_queue[m]),
      .fail_valid (fail_valid[m]),
      .fail_ready (fail_ready[m]),
      .fail       (fail[m]),
      .outstanding(outstanding[m])
    );
  end

  // drive TX
  logic        drop_valid, drop_ready;
  child_cpl_t  drop;
  logic        latency_clear;
  logic [15:0] latency_max;
  logic        tx_desc, tx_abort, tx_sent_lost;
  logic        tx_hold;

  assign tx_hold = quiesce_wait || !drive_up_seen || flush_wait;

  // A take stamps the descriptor with the epoch of its own cycle.
  assign desc_taken = |first_pop || |norm_pop;

  cmd_drive_tx u_tx (
    .clk                 (clk),
    .rst                 (rst),
    .first_valid         (first_valid),
    .first_head          (first_head),
    .norm_valid          (norm_valid),
    .norm_head           (norm_head),
    .room                (room),
    .first_pop           (first_pop),
    .norm_pop            (norm_pop),
    .give_valid          (give_valid),
    .give_member         (give_member),
    .give                (give),
    .cancel_valid        (cancel_valid),
    .cancel_child        (cancel_child),
    .cancel_given        (cancel_given),
    .alloc_valid         (alloc_valid),
    .alloc_child         (alloc_child),
    .drop_valid          (drop_valid),
    .drop_ready          (drop_ready),
    .drop                (drop),
    .abort_valid         (abort_valid),
    .abort_ready         (abort_ready),
    .abort_ref           (abort_ref),
    .info_write          (info_write),
    .info_op             (info_op),
    .info                (info),
    .hold                (tx_hold),
    .loss                (drive_loss_tx),
    .drive_epoch         (drive_epoch_q),
    .stamp               (stamp),
    .drive_desc_out_valid(drive_desc_out_valid),
    .drive_desc_out_ready(drive_desc_out_ready),
    .drive_desc_out      (drive_desc_out),
    .drive_desc_sent     (drive_desc_sent && drive_link_up),
    .sent_valid          (sent_valid),
    .sent_ready          (sent_ready),
    .sent                (sent),
    .latency_clear       (latency_clear),
    .latency_max         (latency_max),
    .count_desc          (tx_desc),
    .count_abort         (tx_abort),
    .count_sent_lost     (tx_sent_lost)
  );

  // ------------------------------------------------------------------------------------
  // completions from the drive link

  logic [2:0]  rx_count, rx_index;
  logic [3:0]  rx_type;
  logic        rx_stale;
  logic [15:0] rx_word0;
  logic        dcpl_hold;
  logic        dcpl_fresh;
  logic        dcpl_known;
  logic        dcpl_taken;
  logic        rx_take;
  logic        rx_end;

  assign drive_cpl_in_ready = run && !dcpl_hold;
  assign rx_take = drive_cpl_in_valid && drive_cpl_in_ready;
  assign rx_end  = rx_take && drive_cpl_in.eof;
  assign rx_index = drive_cpl_in.sof ? 3'd0 : rx_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_count   <= '0;
      dcpl_hold  <= 1'b0;
      dcpl_fresh <= 1'b0;
      qrep_valid <= 1'b0;
    end else begin
      qrep_valid <= 1'b0;
      dcpl_fresh <= 1'b0;
      if (rx_take) begin
        if (drive_cpl_in.eof) rx_count <= '0;
        else if (rx_index != 3'd7) rx_count <= rx_index + 3'd1;
        if (rx_index == 3'd0) begin
          rx_type  <= drive_cpl_in.data[3:0];
          rx_stale <= drive_cpl_in.data[6:4] != drive_epoch_q;
        end
        if (rx_index == 3'd2) rx_word0 <= {drive_cpl_in.data[16], drive_cpl_in.data[14:0]};
      end
      if (rx_end && !rx_stale && rx_type == FT_DCPL && rx_index == 3'd3) begin
        dcpl_hold      <= 1'b1;
        dcpl_fresh     <= 1'b1;
        dcpl.child     <= rx_word0[7:0];
        dcpl.gen       <= rx_word0[14:8];
        dcpl.aborted   <= rx_word0[15];
        dcpl.status    <= drive_cpl_in.data[10:0];
      end
      if (rx_end && !rx_stale && rx_type == FT_QREP && rx_index == 3'd2) begin
        qrep_valid <= 1'b1;
        qrep_epoch <= drive_cpl_in.data[2:0];
      end
      if (dcpl_hold && !dcpl_fresh && (dcpl_taken || !dcpl_known)) dcpl_hold <= 1'b0;
    end
  end

  logic rx_bad;
  assign rx_bad = rx_end && (rx_stale ||
                  !((rx_type == FT_DCPL && rx_index == 3'd3) || (rx_type == FT_QREP && rx_index == 3'd2)));

  assign dcpl_known = |dcpl_match;

  // merge: dropped children, then failed ones, then completions, into one register
  logic       merge_valid, merge_ready;
  child_cpl_t merge;
  logic [2:0] fail_member;
  logic       fail_any;

  assign merge_ready = !tree_cpl_valid || tree_cpl_ready;
  always_ff @(posedge clk) begin
    if (rst) tree_cpl_valid <= 1'b0;
    else if (merge_ready) begin
      tree_cpl_valid <= merge_valid;
      tree_cpl       <= merge;
    end
  end

  always_comb begin
    fail_member = '0;
    for (int m = 7; m >= 0; m--) if (fail_valid[m]) fail_member = 3'(m);
    fail_any = |fail_valid;

    merge_valid = 1'b0;
    merge       = dcpl;
    drop_ready  = 1'b0;
    fail_ready  = '0;
    dcpl_take   = '0;
    dcpl_taken  = 1'b0;
    if (drop_valid) begin
      merge_valid = 1'b1;
      merge       = drop;
      drop_ready  = merge_ready;
    end else if (fail_any) begin
      merge_valid             = 1'b1;
      merge                   = fail[fail_member];
      fail_ready[fail_member] = merge_ready;
    end else if (dcpl_hold && !dcpl_fresh && dcpl_known) begin
      merge_valid = 1'b1;
      dcpl_taken  = merge_ready;
      dcpl_take   = merge_ready ? dcpl_match : '0;
    end
  end

  // ------------------------------------------------------------------------------------
  // counters and status

  typedef enum int {
    S_STATUS, S_COMMANDS, S_COMPLETIONS, S_DROPPED, S_DOUBT, S_REJECT_DOWN, S_LATENCY,
    S_REJECTED, S_OCCUPANCY, S_OVERFLOW, S_STALE, S_CORRECTED, S_ABORTS, S_DRIVE_LOSSES,
    S_HOST_LOSSES, S_OP_FAILURES, S_ERR_DROPPED, S_BAD_FRAMES, S_DESCRIPTORS, S_OUTSTANDING
  } status_e;

  logic [STATUS_WORDS-1:0][1:0]  count_event;   // up to three events a cycle
  logic [STATUS_WORDS-1:0][31:0] counter;
  logic                          err_dropped;
  logic                          stale_dcpl;

  assign stale_dcpl = dcpl_hold && !dcpl_fresh && !dcpl_known;

  always_comb begin
    count_event = '0;
    count_event[S_COMMANDS]     = 2'(front_command);
    count_event[S_COMPLETIONS]  = 2'(tree_cpl_count);
    count_event[S_DROPPED]      = 2'(tree_dropped);
    count_event[S_REJECT_DOWN]  = 2'(front_reject_down);
    count_event[S_REJECTED]     = 2'(front_reject);
    count_event[S_STALE]        = 2'(tree_stale) + 2'(stale_dcpl) + 2'(tx_sent_lost);
    count_event[S_CORRECTED]    = 2'(tree_corrected);
    count_event[S_ABORTS]       = 2'(tx_abort);
    count_event[S_DRIVE_LOSSES] = 2'(drive_change && !advance_drive);
    count_event[S_HOST_LOSSES]  = 2'(host_change && !advance_host);
    count_event[S_OP_FAILURES]  = 2'(tree_op_failed);
    count_event[S_ERR_DROPPED]  = 2'(err_dropped);
    count_event[S_BAD_FRAMES]   = 2'(front_bad) + 2'(rx_bad);
    count_event[S_DESCRIPTORS]  = 2'(tx_desc);
  end

  // Events are counted a cycle after they happen, from a register, so that no event
  // logic feeds the carry chains.
  logic [STATUS_WORDS-1:0][1:0] count_event_q;
  always_ff @(posedge clk) begin
    count_event_q <= rst ? '0 : count_event;
    for (int i = 0; i < STATUS_WORDS; i++) begin
      if (rst || (status_write && status_index == 6'(i))) counter[i] <= '0;
      else counter[i] <= counter[i] + 32'(count_event_q[i]);
    end
  end

  assign latency_clear        = status_write && status_index == 6'(S_LATENCY);
  assign doubt_overflow_clear = (status_write && status_index == 6'(S_OVERFLOW)) ? status_wdata[7:0] : 8'b0;

  // The sum of the outstanding children is registered, since it adds the tables of all
  // eight queue engines and would otherwise reach the register read.
  logic [7:0] outstanding_total;
  always_ff @(posedge clk) begin
    logic [7:0] total;
    total = '0;
    for (int m = 0; m < 8; m++) total = total + {3'b0, outstanding[m]};
    outstanding_total <= total;
  end

  always_comb begin
    status_regs = counter;
    status_regs[S_STATUS]      = {17'b0, host_epoch, 1'b0, drive_epoch, 3'b0,
                                  setup_hold, flush_wait, quiesce_wait, host_link_up, drive_link_up};
    status_regs[S_DOUBT]       = {26'b0, doubt_count};
    status_regs[S_LATENCY]     = {16'b0, latency_max};
    status_regs[S_OCCUPANCY]   = {children_free, 1'b0, slots_free, 1'b0, ops_open, 1'b0, parents_open};
    status_regs[S_OVERFLOW]    = {24'b0, doubt_overflow};
    status_regs[S_OUTSTANDING] = {24'b0, outstanding_total};
  end

  // ------------------------------------------------------------------------------------
  // error log events, a few held in a queue, the rest counted

  logic       err_in_valid, err_in_ready;
  err_event_t err_in;
  logic [4:0] err_level;
  logic       loss_err;
  err_event_t loss_event;

  assign loss_err   = drive_loss;
  assign loss_event = '{ERR_SOURCE, ERR_DRIVE_LOSS, {17'b0, drive_epoch_q}};

  // The events of a cycle are registered before the queue, so the units' event logic
  // does not reach its counters. Events beyond the first of a cycle are counted only.
  logic err_many;
  always_ff @(posedge clk) begin
    if (rst) begin
      err_in_valid <= 1'b0;
      err_many     <= 1'b0;
    end else begin
      err_in_valid <= tree_err_valid || front_err_valid || loss_err || stale_dcpl;
      err_many     <= {2'b0, tree_err_valid} + {2'b0, front_err_valid} + {2'b0, loss_err} +
                      {2'b0, stale_dcpl} > 3'd1;
    end
    if (tree_err_valid)       err_in <= tree_err;
    else if (front_err_valid) err_in <= front_err;
    else if (loss_err)        err_in <= loss_event;
    else                      err_in <= '{ERR_SOURCE, ERR_STALE_CPL, {5'b0, dcpl.gen, dcpl.child}};
  end

  assign err_dropped = (err_in_valid && !err_in_ready) || err_many;

  cmd_fifo #(.WIDTH($bits(err_event_t)), .DEPTH_LOG2(3)) u_err (
    .clk(clk), .rst(rst), .clear(1'b0),
    .in_valid(err_in_valid), .in_ready(err_in_ready), .in_data(err_in),
    .out_valid(err_valid), .out_ready(err_ready), .out_data(err),
    .level(err_level));

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_level;
  assign unused_level = ^err_level;
  /* verilator lint_on UNUSEDSIGNAL */
endmodule
