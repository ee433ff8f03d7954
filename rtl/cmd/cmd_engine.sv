// Operation engine of the command tree.
// It owns every stripe operation from its setup to its finish and takes one pass at a
// time through six registered stages: select, read the record and context, choose the
// position and action, fetch the position entry, assemble the job and table writes, and
// commit. With one pass in flight no pass ever sees another's writes half done, so the
// stages need no bypasses.
module cmd_engine
  import hba_pkg::*;
  import cmd_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            board_rst,

  input  logic            record_write,
  input  op_t             record_op,
  input  op_record_t      record_in,
  input  op_start_t       record_start,
  input  logic            read_valid,
  input  logic            read_first,
  input  start_entry_t    read_entry,

  input  logic            grant_valid,
  input  op_t             grant_op,
  input  logic            grant_direct,
  output logic            release_valid,
  input  logic            release_ready,
  output op_t             release_op,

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

  output logic            done_valid,
  input  logic            done_ready,
  output op_done_t        done,

  input  logic [63:0]     host_lost,
  input  logic            host_loss,
  input  epoch_t          host_epoch,
  input  epoch_t          drive_epoch,

  input  logic [7:0]      doubt_overflow_clear,
  output logic [7:0]      doubt_overflow,
  output logic [5:0]      doubt_count,
  output logic            flush_wait,
  output logic [5:0]      slots_free,
  output logic [8:0]      children_free,
  output logic            count_op_failed,
  output logic            count_stale,
  output logic            count_corrected,
  output logic            err_valid,
  output err_event_t      err
);
  // ------------------------------------------------------------------------------------
  // types

  typedef struct packed {
    logic [7:0] rd, wr, pq, pushed, sent, out, out_done, all_sent, new_in, old_in,
                folded_old, folded_new, rd_done, wr_done, aborted;
  } masks_t;

  // everything of an operation that changes after it is made
  typedef struct packed {
    op_kind_e        kind;
    logic            first_given;
    logic            setup_done;
    logic            failing;
    logic            discard;
    logic            swept;
    logic            finishing;
    status_t         status;
    logic [3:0]      children;
    logic [4:0]      transfers;
    logic [2:0]      host_left;
    logic [3:0]      reads_left;
    logic [2:0]      next_out;
    logic            parity_issued;
    logic            parity_done;
    logic [1:0]      extra_stage;
    logic            fold_busy;
    logic [2:0]      fold_pos;
    logic            fold_new;
    slot_t           p_slot;
    slot_t           q_slot;
    logic            marked;
    logic            unmarked;        // first DRIVE_OUT found the table full
    logic [4:0]      mark_index;
    logic            mark_before;
    logic            landed;
    logic            write_bad;
    logic [4:0]      setup_cursor;    // visit index and read-or-write sub-step
    logic [3:0]      reserve_left;
    logic [7:0]      banks_used;
    slot_t           last_read_slot;
    logic [34:0]     chunk_slots;     // 5 bits for each data chunk
    logic [23:0]     read_epochs;     // drive epoch of each position's DRIVE_IN
    logic [5:0]      sweep_cursor;    // position and item
    logic [4:0]      finish_cursor;   // position and read-or-write
  } context_t;

  // children and chunk slots of one set position of an operation
  typedef struct packed {
    child_t     rd_child;
    child_gen_t rd_gen;
    slot_t      rd_slot;
    child_t     wr_child;
    child_gen_t wr_gen;
    slot_t      wr_slot;
  } pos_entry_t;

  typedef struct packed {
    logic       busy;
    child_gen_t gen;
    op_t        op;
    logic [2:0] pos;
    logic       write;
    slot_t      slot;
  } child_entry_t;

  // a completion or wire pulse that found its child
  typedef struct packed {
    logic       pulse;
    op_t        op;
    logic [2:0] pos;
    logic       write;
    child_t     child;
    child_gen_t gen;
    logic       aborted;
    status_t    status;
  } lookup_t;

  typedef enum logic [2:0] {PK_FLUSH, PK_SETUP, PK_EVENT, PK_CPL, PK_WIRE, PK_PROG} pass_e;

  typedef enum logic [4:0] {
    A_NONE, A_FLUSH, A_CHILD, A_SETUP_END, A_EVENT, A_CPL, A_WIRE,
    A_HOST_LOSS, A_DRIVE_LOSS, A_SWEEP, A_SWEPT, A_ABORT, A_HOST_OUT, A_PUSH, A_DRIVE_OUT, A_FOLD,
    A_GATHER, A_EXTRA, A_FINISH
  } action_e;

  typedef enum logic [1:0] {Q_FIRST, Q_HAND, Q_OTHER} queue_e;

  // ------------------------------------------------------------------------------------
  // run flag and input registers

  // Readies follow this flag rather than the reset input, so no input is taken from the
  // first reset cycle until a cycle after the reset ends.
  logic run;
  always_ff @(posedge clk or posedge rst) begin
    if (rst) run <= 1'b0;
    else     run <= 1'b1;
  end

  logic [63:0] started, setup_active, prog_pending;

  epoch_t drive_epoch_q;
  logic   drive_change;
  always_ff @(posedge clk) drive_epoch_q <= drive_epoch;
  assign drive_change = run && drive_epoch != drive_epoch_q;

  logic       ev_buf_valid, cpl_buf_valid, sent_buf_valid;
  logic       ev_dead;
  dp_event_t  ev_buf;
  child_cpl_t cpl_buf;
  child_ref_t sent_buf;
  logic       ev_take, cpl_take, sent_take;

  assign event_ready = run && !ev_buf_valid;
  assign cpl_ready   = run && !cpl_buf_valid;
  assign sent_ready  = run && !sent_buf_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_buf_valid   <= 1'b0;
      cpl_buf_valid  <= 1'b0;
      sent_buf_valid <= 1'b0;
    end else begin
      if (event_valid && event_ready) begin
        ev_buf_valid <= 1'b1;
        ev_buf       <= event_data;
        ev_dead      <= !started[event_data.op];
      end else if (ev_take) begin
        ev_buf_valid <= 1'b0;
      end
      if (cpl_valid && cpl_ready) begin
        cpl_buf_valid <= 1'b1;
        cpl_buf       <= cpl;
      end else if (cpl_take) begin
        cpl_buf_valid <= 1'b0;
      end
      if (sent_valid && sent_ready) begin
        sent_buf_valid <= 1'b1;
        sent_buf       <= sent;
      end else if (sent_take) begin
        sent_buf_valid <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------------------------
  // tables

  logic [31:0]  slot_free;
  slot_gen_t    slot_gen [32];
  logic [2:0]   slot_pos [32];
  logic [5:0]   free_slots, reserved, unreserved;
  logic [15:0]  room_for;          // room_for[k]: k slots are free and unreserved
  assign slots_free = free_slots;

  // operation records, written by the walk stage
  logic       rec_re;
  op_t        rec_raddr;
  op_record_t rec_rdata;
  ram_sdp #(.WIDTH($bits(op_record_t)), .DEPTH_LOG2(6)) u_record (
    .wr_clk(clk), .wr_en(record_write), .wr_addr(record_op), .wr_data(record_in),
    .rd_clk(clk), .rd_en(rec_re), .rd_addr(rec_raddr), .rd_data(rec_rdata));

  // context and masks
  logic     ctx_we;
  op_t      ctx_waddr;
  context_t ctx_wdata, ctx_rdata;
  masks_t   mask_wdata, mask_rdata;
  ram_sdp #(.WIDTH($bits(context_t) + $bits(masks_t)), .DEPTH_LOG2(6)) u_context (
    .wr_clk(clk), .wr_en(ctx_we), .wr_addr(ctx_waddr), .wr_data({ctx_wdata, mask_wdata}),
    .rd_clk(clk), .rd_en(rec_re), .rd_addr(rec_raddr), .rd_data({ctx_rdata, mask_rdata}));

  // All eight positions of an operation are one word, read with the record, so that the
  // choose stage picks its entry from registers instead of addressing a RAM.
  logic                 pos_we;
  op_t                  pos_waddr;
  pos_entry_t [7:0]     pos_wdata, pos_rdata;
  ram_sdp #(.WIDTH(8 * $bits(pos_entry_t)), .DEPTH_LOG2(6)) u_position (
    .wr_clk(clk), .wr_en(pos_we), .wr_addr(pos_waddr), .wr_data(pos_wdata),
    .rd_clk(clk), .rd_en(rec_re), .rd_addr(rec_raddr), .rd_data(pos_rdata));

  logic         child_we, child_re;
  child_t       child_waddr, child_raddr;
  child_entry_t child_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  child_entry_t child_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  ram_sdp #(.WIDTH($bits(child_entry_t)), .DEPTH_LOG2(8)) u_child (
    .wr_clk(clk), .wr_en(child_we), .wr_addr(child_waddr), .wr_data(child_wdata),
    .rd_clk(clk), .rd_en(child_re), .rd_addr(child_raddr), .rd_data(child_rdata));

  // child tags
  logic       offer_valid, take_child, free_child_valid;
  child_t     offer_child, free_child;
  child_gen_t offer_gen, free_gen;

  cmd_child_alloc u_children (
    .clk        (clk),
    .rst        (rst),
    .offer_valid(offer_valid),
    .offer_child(offer_child),
    .offer_gen  (offer_gen),
    .take       (take_child),
    .free_valid (free_child_valid),
    .free_child (free_child),
    .free_gen   (free_gen),
    .free_count (children_free)
  );

  // ------------------------------------------------------------------------------------
  // setup queues and grant loader

  op_start_t start_table [64];
  always_ff @(posedge clk) if (record_write) start_table[record_op] <= record_start;

  logic         q_push [3];
  start_entry_t q_push_entry [3];
  logic         q_valid [3];
  start_entry_t q_head [3];
  logic         q_pop [3];
  logic         q_update [3];
  start_entry_t q_update_entry [3];

  for (genvar q = 0; q < 3; q++) begin : g_queue
    cmd_start_queue u_queue (
      .clk(clk), .rst(rst), .push(q_push[q]), .push_entry(q_push_entry[q]),
      .head_valid(q_valid[q]), .head(q_head[q]), .pop(q_pop[q]),
      .update(q_update[q]), .update_entry(q_update_entry[q]));
  end

  // A read from the walk stage and a grant can arrive in one cycle for the same queue.
  // The read goes first and the grant waits a cycle in the holding register.
  op_start_t    grant_start;
  queue_e       grant_queue, read_queue, hold_queue;
  logic         hold_valid, hold_go, grant_go;
  start_entry_t hold_entry, grant_entry;
  logic         read_push;

  assign grant_start = start_table[grant_op];
  assign grant_entry = {grant_op, grant_start.need, 1'b0};
  always_comb begin
    if (!grant_start.first) grant_queue = Q_OTHER;
    else if (grant_direct)  grant_queue = Q_FIRST;
    else                    grant_queue = Q_HAND;
    if (read_first) read_queue = Q_FIRST;
    else            read_queue = Q_OTHER;
  end
  assign read_push   = run && read_valid;
  assign hold_go     = hold_valid && !(read_push && read_queue == hold_queue);
  assign grant_go    = grant_valid && !(read_push && read_queue == grant_queue) &&
                       !(hold_valid && hold_queue == grant_queue);

  always_comb begin
    for (int q = 0; q < 3; q++) begin
      q_push[q]       = 1'b0;
      q_push_entry[q] = read_entry;
    end
    if (read_push) begin
      q_push[read_queue]       = 1'b1;
      q_push_entry[read_queue] = read_entry;
    end
    if (hold_go) begin
      q_push[hold_queue]       = 1'b1;
      q_push_entry[hold_queue] = hold_entry;
    end
    if (grant_go) begin
      q_push[grant_queue]       = 1'b1;
      q_push_entry[grant_queue] = grant_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else if (grant_valid && !grant_go) begin
      hold_valid <= 1'b1;
      hold_entry <= grant_entry;
      hold_queue <= grant_queue;
    end else if (hold_go) begin
      hold_valid <= 1'b0;
    end
  end

  // ------------------------------------------------------------------------------------
  // lookup of completions and wire pulses

  logic    look_valid, look_wire;
  lookup_t look, result;
  logic    result_valid, result_take, result_dead;
  logic    look_stale;
  logic    look_start;

  assign look_start = run && !look_valid && !result_valid && (sent_buf_valid || cpl_buf_valid);
  assign sent_take  = look_start && sent_buf_valid;
  assign cpl_take   = look_start && !sent_buf_valid;
  assign child_re   = look_start;
  assign child_raddr = sent_buf_valid ? sent_buf.child : cpl_buf.child;

  always_ff @(posedge clk) begin
    if (rst) begin
      look_valid   <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      look_valid <= look_start;
      if (look_start) begin
        look_wire    <= sent_buf_valid;
        look         <= '0;
        look.pulse   <= sent_buf_valid;
        look.child   <= sent_buf_valid ? sent_buf.child : cpl_buf.child;
        look.gen     <= sent_buf_valid ? sent_buf.gen : cpl_buf.gen;
        look.aborted <= cpl_buf.aborted;
        look.status  <= cpl_buf.status;
      end
      if (look_valid && child_rdata.busy && child_rdata.gen == look.gen &&
          (!look_wire || child_rdata.write)) begin
        result_valid <= 1'b1;
        result_dead  <= !started[child_rdata.op];
        result       <= look;
        result.op    <= child_rdata.op;
        result.pos   <= child_rdata.pos;
        result.write <= child_rdata.write;
      end else if (result_take) begin
        result_valid <= 1'b0;
      end
    end
  end

  // wire pulses of read children and of freed children are dropped without a count
  assign look_stale = look_valid && !look_wire && !(child_rdata.busy && child_rdata.gen == look.gen);

  // ------------------------------------------------------------------------------------
  // pass stages

  logic [5:1] stage;            // one pass in flight, stage 1 to 5
  logic       apply_next, apply, fire;
  assign apply = apply_next;
  logic       idle;
  assign idle = stage == '0;

  logic         flush_pending;
  pass_e        p_kind;
  op_t          p_op;
  logic         p_first;
  queue_e       p_queue;
  // whole records are kept, and some of their fields are not needed here
  /* verilator lint_off UNUSEDSIGNAL */
  start_entry_t p_entry;
  dp_event_t    p_event;
  lookup_t      p_look;
  op_record_t   rec;
  /* verilator lint_on UNUSEDSIGNAL */

  // read stage results, the masks as plain vectors so they can be indexed
  context_t   ctx;
  masks_t     m;
  logic [7:0] m_rd, m_wr, m_pq, m_pushed, m_sent, m_out, m_out_done, m_all_sent, m_new_in, m_old_in, m_folded_old, m_folded_new, m_rd_done, m_wr_done, m_aborted;
  logic       lost;
  child_t     offer_child_q;
  child_gen_t offer_gen_q;
  logic [2:0] event_pos;

  // choose stage results
  action_e    a_act;
  logic [2:0] a_pos;
  logic [2:0] a_item;
  logic       a_read;
  logic [3:0] a_index;
  logic       a_more;
  epoch_t     a_epoch;
  slot_t      a_slot;

  pos_entry_t       pe;
  pos_entry_t [7:0] pe_all;

  // ------------------------------------------------------------------------------------
  // select

  logic first_fits, hand_fits, other_fits;
  logic sel_flush, sel_first, sel_hand, sel_wire, sel_event, sel_cpl, sel_prog, sel_setup, sel_other;
  logic event_quick;
  logic prog_found_q, setup_found_q;
  op_t  prog_pick_q, setup_pick_q;

  start_entry_t first_head, hand_head, other_head;
  assign first_head = q_head[Q_FIRST];
  assign hand_head  = q_head[Q_HAND];
  assign other_head = q_head[Q_OTHER];

  // While a first start waits for slots, no later start may take them, so smaller starts
  // cannot keep overtaking it.
  always_comb begin
    logic first_blocked, hand_blocked;
    first_fits    = room_for[first_head.need];
    first_blocked = q_valid[Q_FIRST] && !first_fits;
    hand_blocked  = q_valid[Q_HAND] && !room_for[hand_head.need];
    hand_fits     = room_for[hand_head.need] && !first_blocked;
    other_fits    = room_for[other_head.need] && !first_blocked && !hand_blocked;
  end

  assign event_quick = ev_buf.kind == EV_FLUSH_DONE || ev_buf.kind == EV_ECC_CORRECTED || ev_dead;

  always_comb begin
    logic can_start;
    can_start = !flush_wait && offer_valid;
    sel_flush = 1'b0;
    sel_first = 1'b0;
    sel_hand  = 1'b0;
    sel_wire  = 1'b0;
    sel_event = 1'b0;
    sel_cpl   = 1'b0;
    sel_prog  = 1'b0;
    sel_setup = 1'b0;
    sel_other = 1'b0;
    if (run && idle) begin
      if (flush_pending)                                   sel_flush = 1'b1;
      else if (can_start && q_valid[Q_FIRST] && first_fits) sel_first = 1'b1;
      else if (can_start && q_valid[Q_HAND] && hand_fits)   sel_hand  = 1'b1;
      else if (result_valid && result.pulse)                sel_wire  = 1'b1;
      else if (ev_buf_valid)                               sel_event = 1'b1;
      else if (result_valid)                               sel_cpl   = 1'b1;
      else if (prog_found_q)                               sel_prog  = 1'b1;
      else if (offer_valid && setup_found_q)               sel_setup = 1'b1;
      else if (can_start && q_valid[Q_OTHER] && other_fits) sel_other = 1'b1;
    end
  end

  assign ev_take     = sel_event;
  assign result_take = sel_wire || sel_cpl;

  logic  sel_pass;
  op_t   sel_op;
  assign sel_pass = sel_flush || sel_first || sel_hand || (sel_wire && !result_dead) ||
                    (sel_event && !event_quick) || (sel_cpl && !result_dead) || sel_prog ||
                    sel_setup || sel_other;

  always_comb begin
    sel_op = prog_pick_q;
    if (sel_first)                 sel_op = first_head.op;
    else if (sel_hand)             sel_op = hand_head.op;
    else if (sel_wire || sel_cpl)  sel_op = result.op;
    else if (sel_event)            sel_op = ev_buf.op;
    else if (sel_setup)            sel_op = setup_pick_q;
    else if (sel_other)            sel_op = other_head.op;
  end

  assign rec_re    = sel_pass;
  assign rec_raddr = sel_op;

  always_ff @(posedge clk) begin
    if (sel_pass) begin
      p_op    <= sel_op;
      p_first <= sel_first || sel_hand || sel_other;
      if (sel_first)     p_queue <= Q_FIRST;
      else if (sel_hand) p_queue <= Q_HAND;
      else               p_queue <= Q_OTHER;
      p_entry <= sel_first ? first_head : sel_hand ? hand_head : other_head;
      p_event <= ev_buf;
      p_look  <= result;
      if (sel_flush)                         p_kind <= PK_FLUSH;
      else if (sel_wire)                     p_kind <= PK_WIRE;
      else if (sel_event)                    p_kind <= PK_EVENT;
      else if (sel_cpl)                      p_kind <= PK_CPL;
      else if (sel_prog)                     p_kind <= PK_PROG;
      else                                   p_kind <= PK_SETUP;
    end
  end

  // ------------------------------------------------------------------------------------
  // stage 1: read

  // The parent's host-lost flag as assemble needs it, kept from the read stage on. Only a
  // loss can raise the flag while the operation is open, and it raises this one too.
  logic lost_since;
  always_ff @(posedge clk) begin
    if (host_loss) lost_since <= 1'b1;
    if (stage[1]) begin
      rec <= rec_rdata;
      if (p_kind == PK_SETUP && p_first) begin
        ctx      <= '0;
        if (p_entry.recon) ctx.kind <= K_RECON;
        else               ctx.kind <= rec_rdata.kind;
        m        <= '0;
      end else begin
        ctx <= ctx_rdata;
        m   <= mask_rdata;
      end
      pe_all        <= pos_rdata;
      lost          <= host_lost[rec_rdata.parent];
      lost_since    <= host_lost[rec_rdata.parent] || host_loss;
      offer_child_q <= offer_child;
      offer_gen_q   <= offer_gen;
      event_pos     <= slot_pos[p_event.slot];
    end
  end

  // ------------------------------------------------------------------------------------
  // stage 2: choose

  assign {m_rd, m_wr, m_pq, m_pushed, m_sent, m_out, m_out_done, m_all_sent, m_new_in, m_old_in, m_folded_old, m_folded_new, m_rd_done, m_wr_done, m_aborted} = m;

  // roles of the operation
  logic [7:0]      role_p, role_q, role_data, touched;
  logic [2:0]      data_chunks;
  logic [23:0]     order_bits, chunk_bits, member_bits;
  for (genvar p = 0; p < 8; p++) begin : g_role
    position_plan_t plan;
    assign plan         = rec.position[p];
    assign role_p[p]    = plan.role == ROLE_P;
    assign role_q[p]    = plan.role == ROLE_Q;
    assign role_data[p] = plan.role == ROLE_DATA;
    assign touched[p]   = plan.touched;
    assign chunk_bits[3*p +: 3]  = plan.chunk;
    assign member_bits[3*p +: 3] = plan.member;
  end
  assign order_bits  = rec.order;
  assign data_chunks = 3'(rec.members - 4'd1 - {3'b0, rec.level});

  function automatic logic [2:0] lowest8(logic [7:0] bits);
    logic [2:0] index;
    index = '0;
    for (int i = 7; i >= 0; i--) if (bits[i]) index = 3'(i);
    return index;
  endfunction

  // more than one bit set
  function automatic logic several(logic [63:0] bits);
    return (bits & (bits - 64'd1)) != '0;
  endfunction

  // setup: the visit order with the positions that have nothing to make left out
  logic [7:0] setup_wants, setup_cand;
  logic [2:0] setup_index;
  logic [2:0] setup_pos;
  logic       setup_read, setup_more;
  always_comb begin
    logic [3:0] cursor;
    for (int i = 0; i < 8; i++) begin
      logic [2:0] p;
      p = order_bits[3*i +: 3];
      if (4'(i) >= rec.members) setup_wants[i] = 1'b0;
      else case (ctx.kind)
        K_READ:  setup_wants[i] = touched[p];
        K_RMW:   setup_wants[i] = touched[p] || role_p[p] || role_q[p];
        default: setup_wants[i] = 1'b1;
      endcase
    end
    cursor = ctx.setup_cursor[4:1];
    for (int i = 0; i < 8; i++) setup_cand[i] = setup_wants[i] && 4'(i) >= cursor;
    setup_index = lowest8(setup_cand);
    setup_pos   = order_bits[3*setup_index +: 3];
    setup_read  = !ctx.setup_cursor[0] &&
                  (ctx.kind == K_READ || ctx.kind == K_RMW ||
                   (ctx.kind == K_RECON && role_data[setup_pos] && !touched[setup_pos]));
    setup_more  = (ctx.kind == K_RMW && setup_read) || several({56'b0, setup_cand});
  end

  // failure sweep: the items of each position, in order
  logic [63:0] sweep_items, sweep_cand;
  logic [5:0]  sweep_index;
  logic        sweep_found;
  always_comb begin
    sweep_items = '0;
    for (int p = 0; p < 8; p++) begin
      sweep_items[8*p + 0] = m_rd[p] && (!m_old_in[p] || !m_rd_done[p]);
      sweep_items[8*p + 1] = m_wr[p] && m_out[p] && !m_out_done[p];
      sweep_items[8*p + 2] = m_wr[p] && !m_wr_done[p] &&
                             (!m_pushed[p] || !m_out[p] ||
                              (m_out_done[p] && !m_all_sent[p] && !m_aborted[p]));
      sweep_items[8*p + 3] = rec.write && m_wr[p] && role_data[p] && !m_new_in[p] &&
                             !(ctx.kind == K_RECON && !touched[p]);
    end
    for (int i = 0; i < 64; i++) sweep_cand[i] = sweep_items[i] && 6'(i) >= ctx.sweep_cursor;
  end
  cmd_first_one #(.GROUPS(8), .GROUP_SIZE(8)) u_sweep (.bits(sweep_cand), .found(sweep_found), .index(sweep_index));

  // finish: the children to free, read before write of each position
  logic [15:0] finish_cand;
  logic [3:0]  finish_index;
  logic        finish_found;
  always_comb begin
    for (int i = 0; i < 16; i++)
      finish_cand[i] = ((i % 2 == 0) ? m_rd[i / 2] : m_wr[i / 2]) && 5'(i) >= ctx.finish_cursor;
  end
  cmd_first_one #(.GROUPS(2), .GROUP_SIZE(8)) u_finish (.bits(finish_cand), .found(finish_found), .index(finish_index));

  // A DRIVE_IN of an earlier drive epoch that has not landed may have lost its frames with
  // the link, even when its child completed. Its operation fails and cancels it.
  logic [7:0] reads_cut;
  always_comb
    for (int p = 0; p < 8; p++)
      reads_cut[p] = m_rd[p] && !m_old_in[p] && ctx.read_epochs[3*p +: 3] != drive_epoch;

  // progress
  action_e    prog_act;
  logic [2:0] prog_pos;
  logic       prog_from_old;
  always_comb begin
    logic [7:0] data_wr, ready_mask, out_cand, push_cand, fold_old_cand, fold_new_cand, abort_cand;
    logic       all_folded, acc_ready, more_out, quiet;
    logic [2:0] read_next;
    data_wr       = m_wr & ~m_pq;
    all_folded    = ((m_folded_old & data_wr) == data_wr) && ((m_folded_new & data_wr) == data_wr);
    acc_ready     = (m_pq & m_old_in) == m_pq;
    ready_mask    = (ctx.kind == K_RMW) ? ((m_new_in & data_wr) | (all_folded ? m_pq : 8'b0)) :
                    (ctx.parity_done ? 8'hFF : 8'h00);
    out_cand      = m_wr & m_pushed & m_sent & ~m_out & ready_mask & ~m_wr_done;
    push_cand     = m_wr & m_old_in & ~m_pushed & ~m_wr_done;
    fold_old_cand = data_wr & m_old_in & ~m_folded_old;
    fold_new_cand = data_wr & m_new_in & ~m_folded_new;
    abort_cand    = m_wr & m_pushed & m_out_done & ~m_all_sent & ~m_aborted & ~m_wr_done;
    read_next     = order_bits[3*ctx.next_out +: 3];
    more_out      = !ctx.discard && ctx.next_out != rec.count;
    quiet         = ctx.children == '0 && ctx.transfers == '0;

    prog_act      = A_NONE;
    prog_pos      = '0;
    prog_from_old = 1'b0;
    if (!ctx.setup_done) begin
      prog_act = A_NONE;
    end else if (ctx.finishing) begin
      prog_act = A_FINISH;
    end else if (!ctx.failing && lost && (rec.write ? ctx.host_left != '0 : !ctx.discard)) begin
      prog_act = A_HOST_LOSS;
    end else if (!ctx.failing && reads_cut != '0) begin
      prog_act = A_DRIVE_LOSS;
    end else if (ctx.failing && !ctx.swept) begin
      if (sweep_found) prog_act = A_SWEEP;
      else             prog_act = A_SWEPT;
    end else if (ctx.failing) begin
      if (abort_cand != '0) begin
        prog_act = A_ABORT;
        prog_pos = lowest8(abort_cand);
      end else if (quiet) begin
        prog_act = A_FINISH;
      end
    end else begin
      case (ctx.kind)
        K_READ: begin
          if (more_out && m_old_in[read_next]) begin
            prog_act = A_HOST_OUT;
            prog_pos = read_next;
          end else if (!more_out && quiet) begin
            prog_act = A_FINISH;
          end
        end
        K_RMW: begin
          if (push_cand != '0) begin
            prog_act = A_PUSH;
            prog_pos = lowest8(push_cand);
          end else if (out_cand != '0) begin
            prog_act = A_DRIVE_OUT;
            prog_pos = lowest8(out_cand);
          end else if (!ctx.fold_busy && acc_ready && fold_old_cand != '0) begin
            prog_act      = A_FOLD;
            prog_pos      = lowest8(fold_old_cand);
            prog_from_old = 1'b1;
          end else if (!ctx.fold_busy && acc_ready && fold_new_cand != '0) begin
            prog_act = A_FOLD;
            prog_pos = lowest8(fold_new_cand);
          end else if (quiet) begin
            prog_act = A_FINISH;
          end
        end
        default: begin
          if (!ctx.parity_issued && ctx.host_left == '0 && ctx.reads_left == '0) begin
            prog_act = A_GATHER;
          end else if (ctx.extra_stage == 2'd2) begin
            prog_act = A_EXTRA;
          end else if (out_cand != '0) begin
            prog_act = A_DRIVE_OUT;
            prog_pos = lowest8(out_cand);
          end else if (quiet) begin
            prog_act = A_FINISH;
          end
        end
      endcase
    end
  end

  // slot in a bank that the operation does not use yet, where one is free
  slot_t slot_pick;
  always_comb begin
    logic [7:0]  bank_free, bank_fresh;
    logic [15:0] bank_low;
    logic [2:0]  bank;
    for (int b = 0; b < 8; b++) begin
      bank_free[b]       = slot_free[4*b +: 4] != '0;
      bank_low[2*b +: 2] = 2'(lowest8({4'b0, slot_free[4*b +: 4]}));
    end
    bank_fresh = bank_free & ~ctx.banks_used;
    bank       = lowest8((bank_fresh != '0) ? bank_fresh : bank_free);
    slot_pick  = {bank, bank_low[2*bank +: 2]};
  end

  // the action and position of the pass
  action_e    choose_act;
  logic [2:0] choose_pos;
  always_comb begin
    choose_act = A_NONE;
    choose_pos = '0;
    case (p_kind)
      PK_FLUSH: choose_act = A_FLUSH;
      PK_SETUP: begin
        choose_pos = setup_pos;
        if (ctx.failing || lost || setup_cand == '0) choose_act = A_SETUP_END;
        else                                         choose_act = A_CHILD;
      end
      PK_EVENT: begin
        choose_act = A_EVENT;
        choose_pos = event_pos;
      end
      PK_CPL: begin
        choose_act = A_CPL;
        choose_pos = p_look.pos;
      end
      PK_WIRE: begin
        choose_act = A_WIRE;
        choose_pos = p_look.pos;
      end
      default: begin
        choose_act = prog_act;
        choose_pos = prog_pos;
        if (prog_act == A_SWEEP)  choose_pos = sweep_index[5:3];
        if (prog_act == A_FINISH) choose_pos = finish_index[3:1];
      end
    endcase
  end


  always_ff @(posedge clk) begin
    if (stage[2]) begin
      a_act   <= choose_act;
      a_pos   <= choose_pos;
      a_epoch <= drive_epoch;
      a_slot <= slot_pick;
      a_read <= setup_read;
      a_item <= sweep_index[2:0];
      a_more <= setup_more;
      a_index <= {1'b0, setup_index};
      if (p_kind == PK_PROG && prog_act == A_SWEEP) begin
        a_index <= '0;
        a_more  <= several(sweep_cand);
      end
      if (p_kind == PK_PROG && prog_act == A_FINISH) begin
        a_index <= finish_index;
        a_more  <= several({48'b0, finish_cand}) ;
        a_read  <= finish_found;
      end
      if (p_kind == PK_PROG && prog_act == A_FOLD) a_read <= prog_from_old;
    end
  end

  // ------------------------------------------------------------------------------------
  // stage 3: fetch

  logic       doubt_hit, doubt_free;
  logic [4:0] doubt_index, doubt_free_index;

  // what the assemble stage needs of the chosen position, registered here
  logic       a_data, a_is_p, a_is_q;
  logic [2:0] a_chunk;
  member_t    a_member;
  slot_gen_t  a_gen_next;
  logic [7:0] a_block;
  always_ff @(posedge clk) begin
    if (stage[3]) begin
      pe         <= pe_all[a_pos];
      a_data     <= role_data[a_pos];
      a_is_p     <= role_p[a_pos];
      a_is_q     <= role_q[a_pos];
      a_chunk    <= chunk_bits[3*a_pos +: 3];
      a_member   <= member_bits[3*a_pos +: 3];
      a_gen_next <= slot_gen[a_slot] + 10'd1;
      a_block    <= rec.block + {5'b0, chunk_bits[3*a_pos +: 3]} - {5'b0, rec.chunk};
    end
  end

  // A queued write is cancelled from fetch, so the drive TX answer is back in assemble
  // and the same pass sends the ABORT of a child already given. Reading the answer in a
  // later pass would let another operation's sweep cancel in between.
  logic   early_cancel;
  child_t early_cancel_child;
  assign early_cancel       = stage[3] && a_act == A_SWEEP && a_item == 3'd2 &&
                              m_pushed[a_pos] && !m_out[a_pos];
  assign early_cancel_child = pe_all[a_pos].wr_child;

  // ------------------------------------------------------------------------------------
  // stage 4: assemble

  // commit register
  logic         c_job_valid;
  dp_job_t      c_job;
  logic         c_push;
  member_t      c_push_member;
  logic         c_push_first;
  queue_entry_t c_push_entry;
  logic         c_cancel;
  child_t       c_cancel_child;
  logic         c_abort;
  child_ref_t   c_abort_ref;
  logic         c_release;
  logic         c_done;
  op_done_t     c_done_msg;
  logic         c_ctx_we;
  context_t     c_ctx;
  masks_t       c_masks;
  logic         c_pos_we;
  pos_entry_t [7:0] c_pos;
  logic         c_child_we;
  child_t       c_child_addr;
  child_entry_t c_child;
  logic         c_take_child;
  logic         c_free_child;
  child_t       c_free_child_number;
  child_gen_t   c_free_gen;
  logic         c_slot_take, c_slot_free;
  slot_t        c_slot_take_number, c_slot_free_number;
  logic [2:0]   c_slot_pos;
  logic [5:0]   c_reserve_delta;
  logic [5:0]   c_unreserved;
  logic         c_mark, c_mark_hit, c_mark_free, c_update, c_update_remove;
  logic [4:0]   c_mark_index, c_mark_free_index, c_update_index;
  logic         c_start, c_setup_set, c_setup_clear, c_prog_set, c_prog_write, c_last;
  logic         c_pop, c_bounce;
  start_entry_t c_bounce_entry;
  logic         c_op_failed;
  logic         c_err_child, c_err_op, c_err_doubt;
  err_event_t   c_err_child_event, c_err_op_event, c_err_doubt_event;
  op_t          c_op;
  queue_e       c_queue;
  epoch_t       c_epoch;
  logic         c_mark_settle, c_unmarked_end;

  function automatic dp_job_t job_base(job_kind_e kind, op_t op, epoch_t epoch);
    dp_job_t j;
    j       = '0;
    j.kind  = kind;
    j.op    = op;
    j.epoch = epoch;
    return j;
  endfunction

  always_ff @(posedge clk) begin
    if (stage[4]) begin
      context_t     n;
      logic [7:0]   nm_rd, nm_wr, nm_pq, nm_pushed, nm_sent, nm_out, nm_out_done, nm_all_sent, nm_new_in, nm_old_in, nm_folded_old, nm_folded_new, nm_rd_done, nm_wr_done, nm_aborted;
      pos_entry_t   np;
      dp_job_t      j;
      logic [2:0]   p;
      logic         first_left, took, recon, fits, fail_now;
      logic [34:0]  slots_now;
      logic [7:0]   banks_now;
      op_kind_e     kind_now;
      status_t      cause;
      logic [3:0]   need, reserve_before, reserve_after;
      slot_t        ws;
      n  = ctx;
      {nm_rd, nm_wr, nm_pq, nm_pushed, nm_sent, nm_out, nm_out_done, nm_all_sent, nm_new_in, nm_old_in, nm_folded_old, nm_folded_new, nm_rd_done, nm_wr_done, nm_aborted} = m;
      np = pe;
      p  = a_pos;
      j  = '0;
      first_left = rec.first && !ctx.first_given;
      slots_now  = ctx.chunk_slots;
      banks_now  = ctx.banks_used;
      kind_now   = ctx.kind;
      took       = 1'b0;
      fail_now   = 1'b0;
      cause      = ST_SUCCESS;
      recon      = 1'b0;
      fits       = 1'b1;
      ws         = a_slot;

      c_op                <= p_op;
      c_epoch             <= a_epoch;
      c_unreserved        <= unreserved;
      c_queue             <= p_queue;
      c_job_valid         <= 1'b0;
      c_push              <= 1'b0;
      c_push_first        <= 1'b0;
      c_push_member       <= a_member;
      c_cancel            <= 1'b0;
      c_abort             <= 1'b0;
      c_abort_ref         <= '{pe.wr_child, pe.wr_gen};
      c_release           <= 1'b0;
      c_done              <= 1'b0;
      c_done_msg          <= {p_op, rec.parent, ctx.status};
      c_ctx_we            <= 1'b0;
      c_pos_we            <= 1'b0;
      c_child_we          <= 1'b0;
      c_child_addr        <= offer_child_q;
      c_take_child        <= 1'b0;
      c_free_child        <= 1'b0;
      c_slot_take         <= 1'b0;
      c_slot_free         <= 1'b0;
      c_slot_take_number  <= a_slot;
      c_slot_pos          <= p;
      c_reserve_delta     <= '0;
      c_mark              <= 1'b0;
      c_mark_settle       <= 1'b0;
      c_unmarked_end      <= 1'b0;
      c_mark_hit          <= doubt_hit;
      c_mark_index        <= doubt_index;
      c_mark_free         <= doubt_free;
      c_mark_free_index   <= doubt_free_index;
      c_update            <= 1'b0;
      c_update_index      <= ctx.mark_index;
      c_update_remove     <= !ctx.write_bad || (!ctx.landed && !ctx.mark_before);
      c_start             <= 1'b0;
      c_setup_set         <= 1'b0;
      c_setup_clear       <= 1'b0;
      c_prog_set          <= 1'b0;
      c_prog_write        <= p_kind == PK_PROG;
      c_last              <= 1'b0;
      c_pop               <= 1'b0;
      c_bounce            <= 1'b0;
      c_bounce_entry      <= {p_op, rec.members, 1'b1};
      c_op_failed         <= 1'b0;
      c_err_child         <= 1'b0;
      c_err_op            <= 1'b0;
      c_err_doubt         <= 1'b0;
      c_err_doubt_event   <= '{ERR_SOURCE, ERR_DOUBT_FULL, {17'b0, rec.vd}};

      case (a_act)
        A_FLUSH: begin
          j           = job_base(JOB_FLUSH, '0, drive_epoch);
          c_job_valid <= 1'b1;
        end

        // ---------------------------------------------------------------- setup
        A_CHILD, A_SETUP_END: begin
          logic read, end_setup, child;
          // A partial write that finds its stripe in doubt becomes a reconstruct-write.
          // If its larger need does not fit, it waits at the head of its queue again.
          if (a_act == A_CHILD && p_first && ctx.kind == K_RMW &&
              (doubt_hit || doubt_overflow[rec.vd])) begin
            recon  = 1'b1;
            fits   = room_for[rec.members];
            n.kind = K_RECON;
          end
          kind_now = n.kind;
          read      = a_read && !recon;
          need      = recon ? rec.members : p_entry.need;
          // a loss since the read stage also ends the setup, so no host work follows it
          child     = fits && a_act == A_CHILD && !lost_since && !host_loss;
          end_setup = !child || (!a_more && !recon);

          if (!fits) begin
            c_bounce <= 1'b1;
          end else if (!child) begin
            if (!ctx.failing) begin
              if (rec.write) begin
                fail_now = 1'b1;
                cause    = ST_DATA_XFER_ERROR;
              end else begin
                n.discard = 1'b1;
              end
            end
          end else if (read) begin
            // read child: its data lands before the descriptor may leave
            j           = job_base(JOB_DRIVE_IN, p_op, drive_epoch);
            j.slot      = a_slot;
            j.child     = offer_child_q;
            j.child_gen = offer_gen_q;
            c_job_valid <= 1'b1;
            c_push      <= 1'b1;
            c_push_first <= first_left;
            c_push_entry <= '{offer_child_q, offer_gen_q, 1'b0, p_op};
            n.first_given    = ctx.first_given || first_left;
            np.rd_child      = offer_child_q;
            np.rd_gen        = offer_gen_q;
            np.rd_slot       = a_slot;
            nm_rd[p]         = 1'b1;
            n.reads_left     = ctx.reads_left + 4'd1;
            n.children       = ctx.children + 4'd1;
            n.transfers      = ctx.transfers + 5'd1;
            n.last_read_slot = a_slot;
            n.read_epochs[3*p +: 3] = drive_epoch;
            if (a_data) slots_now[5*a_chunk +: 5] = a_slot;
            c_child <= '{1'b1, offer_gen_q, p_op, p, 1'b0, a_slot};
            took = 1'b1;
            n.setup_cursor = (ctx.kind == K_RMW) ? {a_index, 1'b1} : {a_index + 4'd1, 1'b0};
          end else begin
            logic second;
            second = kind_now == K_RMW && ctx.setup_cursor[0];
            // the old P or Q is read straight into the slot where the new one is built
            ws   = (second && !a_data) ? ctx.last_read_slot : a_slot;
            took = !(second && !a_data);
            if (a_data) begin
              j           = job_base(JOB_HOST_IN, p_op, host_epoch);
              j.slot      = ws;
              j.slot_gen  = a_gen_next;
              j.parent    = rec.parent;
              j.cid       = rec.cid;
              j.block     = a_block;
              c_job_valid <= 1'b1;
              n.host_left  = ctx.host_left + 3'd1;
              n.transfers  = ctx.transfers + 5'd1;
              slots_now[5*a_chunk +: 5] = ws;
            end
            if (kind_now != K_RMW) begin
              c_push       <= 1'b1;
              c_push_first <= first_left;
              c_push_entry <= '{offer_child_q, offer_gen_q, 1'b1, p_op};
              n.first_given = ctx.first_given || first_left;
              nm_pushed[p]  = 1'b1;
            end
            np.wr_child = offer_child_q;
            np.wr_gen   = offer_gen_q;
            np.wr_slot  = ws;
            nm_wr[p]    = 1'b1;
            n.children  = ctx.children + 4'd1;
            if (a_is_p) begin
              nm_pq[p] = 1'b1;
              n.p_slot = ws;
            end
            if (a_is_q) begin
              nm_pq[p] = 1'b1;
              n.q_slot = ws;
            end
            c_child <= '{1'b1, offer_gen_q, p_op, p, 1'b1, ws};
            n.setup_cursor = {a_index + 4'd1, 1'b0};
          end

          if (fits) begin
            if (child) begin
              c_pos_we     <= 1'b1;
              c_child_we   <= 1'b1;
              c_take_child <= 1'b1;
            end
            c_slot_take        <= took;
            c_slot_take_number <= ws;
            if (took) banks_now[ws[4:2]] = 1'b1;
            reserve_before = p_first ? need : ctx.reserve_left;
            reserve_after  = end_setup ? 4'd0 : reserve_before - {3'b0, took};
            n.reserve_left = reserve_after;
            c_reserve_delta <= 6'(reserve_after) - (p_first ? 6'd0 : 6'(ctx.reserve_left));
            // what stays unreserved: a first pass takes its need, the last pass gives back
            // what its setup did not use
            if (p_first)
              c_unreserved <= end_setup ? unreserved - {5'b0, took} : unreserved - {2'b0, need};
            else
              c_unreserved <= end_setup ? unreserved + {2'b0, ctx.reserve_left} - {5'b0, took} : unreserved;
            c_ctx_we <= 1'b1;
            c_pop    <= p_first;
            if (p_first) c_start <= 1'b1;
            if (end_setup) begin
              n.setup_done  = 1'b1;
              c_setup_clear <= 1'b1;
              c_prog_set    <= 1'b1;
            end else if (p_first) begin
              c_setup_set <= 1'b1;
            end
          end
        end

        // ---------------------------------------------------------------- data path events
        A_EVENT: begin
          n.transfers = ctx.transfers - 5'd1;
          case (p_event.kind)
            EV_HOST_IN_DONE: begin
              if (p_event.status == DS_OK) begin
                nm_new_in[p] = 1'b1;
                n.host_left  = ctx.host_left - 3'd1;
              end else begin
                fail_now = 1'b1;
                cause    = ST_DATA_XFER_ERROR;
              end
            end
            EV_PARITY_DONE: begin
              if (p_event.status == DS_OK) begin
                if (ctx.kind == K_RMW) begin
                  if (ctx.fold_new) nm_folded_new[ctx.fold_pos] = 1'b1;
                  else              nm_folded_old[ctx.fold_pos] = 1'b1;
                end else if (ctx.extra_stage == 2'd1) begin
                  n.extra_stage = 2'd2;
                end else begin
                  n.extra_stage = 2'd0;
                  n.parity_done = 1'b1;
                end
              end else begin
                fail_now = 1'b1;
                cause    = (p_event.status == DS_ECC_ERROR) ? ST_WRITE_FAULT : ST_INTERNAL_ERROR;
              end
              n.fold_busy = 1'b0;
            end
            EV_DRIVE_OUT_DONE: begin
              nm_out_done[p] = 1'b1;
              nm_all_sent[p] = p_event.all_sent;
              if (p_event.status == DS_ECC_ERROR) begin
                fail_now = 1'b1;
                cause    = ST_WRITE_FAULT;
              end else if (p_event.status == DS_LINK) begin
                fail_now = 1'b1;
                cause    = ST_NS_NOT_READY;
              end
            end
            EV_HOST_OUT_DONE: begin
              if (p_event.status != DS_OK) begin
                fail_now = 1'b1;
                cause    = (p_event.status == DS_ECC_ERROR) ? ST_READ_ERROR : ST_INTERNAL_ERROR;
              end
            end
            EV_DRIVE_IN_DONE: begin
              if (p_event.status == DS_OK) begin
                nm_old_in[p] = 1'b1;
                n.reads_left = ctx.reads_left - 4'd1;
              end else begin
                fail_now = 1'b1;
                cause    = (p_event.status == DS_LINK) ? ST_NS_NOT_READY : ST_READ_ERROR;
              end
            end
            default: ;
          endcase
          c_ctx_we   <= 1'b1;
          c_prog_set <= 1'b1;
        end

        // ---------------------------------------------------------------- child completions
        // The lookup may have read the child table before a finish freed the child, so
        // the pass checks the mask and the position entry again.
        A_CPL: begin
          logic valid_now, failed;
          valid_now = p_look.write ?
                      (m_wr[p] && !m_wr_done[p] && pe.wr_child == p_look.child && pe.wr_gen == p_look.gen) :
                      (m_rd[p] && !m_rd_done[p] && pe.rd_child == p_look.child && pe.rd_gen == p_look.gen);
          failed = !p_look.aborted && p_look.status != ST_SUCCESS;
          if (valid_now) begin
            n.children = ctx.children - 4'd1;
            if (p_look.write) begin
              nm_wr_done[p] = 1'b1;
              if (p_look.status == ST_SUCCESS && !p_look.aborted) n.landed = 1'b1;
              else begin
                n.write_bad = 1'b1;
                if (failed && m_out[p]) n.landed = 1'b1;
              end
            end else begin
              nm_rd_done[p] = 1'b1;
            end
            if (failed) begin
              n.status = status_worse(n.status, p_look.status);
              c_err_child       <= 1'b1;
              c_err_child_event <= '{ERR_SOURCE, ERR_CHILD, {1'b0, p_look.status, p_look.child}};
              fail_now = 1'b1;
              cause    = p_look.status;
            end
            c_ctx_we   <= 1'b1;
            c_prog_set <= 1'b1;
          end
        end

        A_WIRE: begin
          if (m_wr[p] && !m_sent[p] && pe.wr_child == p_look.child && pe.wr_gen == p_look.gen) begin
            nm_sent[p] = 1'b1;
            c_ctx_we   <= 1'b1;
            c_prog_set <= 1'b1;
          end
        end

        // ---------------------------------------------------------------- progress
        A_HOST_LOSS: begin
          if (rec.write) begin
            fail_now = 1'b1;
            cause    = ST_DATA_XFER_ERROR;
          end else begin
            n.discard = 1'b1;
          end
          c_ctx_we     <= 1'b1;
          c_prog_write <= 1'b1;
          c_prog_set   <= 1'b1;
        end

        A_DRIVE_LOSS: begin
          fail_now = 1'b1;
          cause    = ST_NS_NOT_READY;
          c_ctx_we     <= 1'b1;
          c_prog_write <= 1'b1;
          c_prog_set   <= 1'b1;
        end

        // Transfers are cancelled whatever their children did, because a child can
        // complete while its data transfer is still open.
        A_SWEEP: begin
          case (a_item)
            3'd0: begin
              if (m_rd[p] && !m_old_in[p]) begin
                j           = job_base(JOB_DRIVE_IN_CANCEL, p_op, drive_epoch);
                j.slot      = pe.rd_slot;
                j.child     = pe.rd_child;
                j.child_gen = pe.rd_gen;
                c_job_valid <= 1'b1;
              end
              if (m_rd[p] && !m_rd_done[p]) begin
                c_cancel       <= 1'b1;
                c_cancel_child <= pe.rd_child;
              end
            end
            3'd1: begin
              j           = job_base(JOB_DRIVE_OUT_CANCEL, p_op, drive_epoch);
              j.slot      = pe.wr_slot;
              j.child     = pe.wr_child;
              j.child_gen = pe.wr_gen;
              c_job_valid <= 1'b1;
            end
            3'd2: begin
              if (!m_pushed[p]) begin
                // never queued, so no completion will come, and the write did not succeed
                nm_wr_done[p] = 1'b1;
                n.children    = ctx.children - 4'd1;
                n.write_bad   = 1'b1;
              end else if (!m_out[p]) begin
                if (cancel_given) begin
                  c_abort       <= 1'b1;
                  nm_aborted[p] = 1'b1;
                end
              end else begin
                c_abort       <= 1'b1;
                nm_aborted[p] = 1'b1;
              end
            end
            default: begin
              j           = job_base(JOB_HOST_IN_CANCEL, p_op, host_epoch);
              j.slot      = pe.wr_slot;
              c_job_valid <= 1'b1;
            end
          endcase
          n.sweep_cursor = {p, a_item} + 6'd1;
          n.swept        = !a_more;
          c_ctx_we     <= 1'b1;
          c_prog_write <= 1'b1;
          c_prog_set   <= 1'b1;
        end

        A_SWEPT: begin
          n.swept = 1'b1;
          c_ctx_we     <= 1'b1;
          c_prog_write <= 1'b1;
          c_prog_set   <= 1'b1;
        end

        A_ABORT: begin
          c_abort       <= 1'b1;
          nm_aborted[p] = 1'b1;
          c_ctx_we     <= 1'b1;
          c_prog_write <= 1'b1;
          c_prog_set   <= 1'b1;
        end

        // Read data for the host is held back once the host is lost, which may have
        // happened after this pass read its flags.
        A_HOST_OUT: begin
          if (!(lost_since || host_loss)) begin
            j           = job_base(JOB_HOST_OUT, p_op, host_epoch);
            j.slot      = pe.rd_slot;
            j.parent    = rec.parent;
            j.cid       = rec.cid;
            j.block     = rec.block + {5'b0, ctx.next_out};
            c_job_valid <= 1'b1;
            n.next_out  = ctx.next_out + 3'd1;
            n.transfers = ctx.transfers + 5'd1;
            c_ctx_we    <= 1'b1;
          end
          c_prog_write <= 1'b1;
          c_prog_set   <= 1'b1;
        end

        A_PUSH: begin
          c_push        <= 1'b1;
          c_push_entry  <= '{pe.wr_child, pe.wr_gen, 1'b1, p_op};
          nm_pushed[p]  = 1'b1;
          c_ctx_we     <= 1'b1;
          c_prog_write <= 1'b1;
          c_prog_set   <= 1'b1;
        end

        A_DRIVE_OUT: begin
          j           = job_base(JOB_DRIVE_OUT, p_op, drive_epoch);
          j.slot      = pe.wr_slot;
          j.child     = pe.wr_child;
          j.child_gen = pe.wr_gen;
          c_job_valid <= 1'b1;
          nm_out[p]   = 1'b1;
          n.transfers = ctx.transfers + 5'd1;
          // The stripe is in doubt from its first data on. A write that finds the table
          // full goes on without a mark, and only its outcome decides whether the virtual
          // drive has to be flagged.
          if (!ctx.marked && !ctx.unmarked) begin
            c_mark        <= 1'b1;
            n.marked      = doubt_hit || doubt_free;
            n.unmarked    = !doubt_hit && !doubt_free;
            n.mark_index  = doubt_hit ? doubt_index : doubt_free_index;
            n.mark_before = doubt_hit;
          end
          c_ctx_we     <= 1'b1;
          c_prog_write <= 1'b1;
          c_prog_set   <= 1'b1;
        end

        A_FOLD: begin
          j                 = job_base(JOB_PARITY_FOLD, p_op, drive_epoch);
          j.slot            = a_read ? pe.rd_slot : pe.wr_slot;
          j.source_index    = {15'b0, a_chunk};
          j.p_slot          = ctx.p_slot;
          j.q_slot          = ctx.q_slot;
          j.q_enable        = rec.level;
          j.fold_p_only     = !rec.level;
          c_job_valid <= 1'b1;
          n.fold_busy = 1'b1;
          n.fold_pos  = p;
          n.fold_new  = !a_read;
          n.transfers = ctx.transfers + 5'd1;
          c_ctx_we     <= 1'b1;
          c_prog_write <= 1'b1;
          c_prog_set   <= 1'b1;
        end

        // A parity job has room for six sources, so a seventh data chunk is folded into P
        // afterwards.
        A_GATHER: begin
          j = job_base(JOB_PARITY_GEN, p_op, drive_epoch);
          begin
            logic [29:0] sources;
            logic [17:0] indexes;
            sources = '0;
            indexes = '0;
            for (int k = 0; k < 6; k++) begin
              if (3'(k) < data_chunks) begin
                sources[5*k +: 5] = slots_now[5*k +: 5];
                indexes[3*k +: 3] = 3'(k);
              end
            end
            j.source_slot  = sources;
            j.source_index = indexes;
          end
          j.source_count = (data_chunks == 3'd7) ? 3'd5 : data_chunks - 3'd1;
          j.p_slot       = ctx.p_slot;
          j.q_slot       = ctx.q_slot;
          j.q_enable     = rec.level;
          c_job_valid <= 1'b1;
          n.extra_stage   = (data_chunks == 3'd7) ? 2'd1 : 2'd0;
          n.parity_issued = 1'b1;
          n.transfers     = ctx.transfers + 5'd1;
          c_ctx_we     <= 1'b1;
          c_prog_write <= 1'b1;
          c_prog_set   <= 1'b1;
        end

        A_EXTRA: begin
          j                 = job_base(JOB_PARITY_FOLD, p_op, drive_epoch);
          j.slot            = slots_now[34:30];
          j.source_index    = {15'b0, 3'd6};
          j.p_slot          = ctx.p_slot;
          j.fold_p_only     = 1'b1;
          c_job_valid <= 1'b1;
          n.extra_stage = 2'd3;
          n.transfers   = ctx.transfers + 5'd1;
          c_ctx_we     <= 1'b1;
          c_prog_write <= 1'b1;
          c_prog_set   <= 1'b1;
        end

        // The first finish pass releases the lock and settles the in-doubt mark. An
        // unmarked write that may have landed part of its stripe takes a settled entry
        // now, or flags its virtual drive if there is still no room. Each pass frees one
        // child and its slot, because the tag FIFO takes one a cycle.
        A_FINISH: begin
          if (!ctx.finishing) begin
            n.finishing = 1'b1;
            c_release <= rec.write;
            c_update  <= ctx.marked;
            if (ctx.unmarked) begin
              c_unmarked_end <= 1'b1;
              if (ctx.write_bad && ctx.landed) begin
                c_mark        <= 1'b1;
                c_mark_settle <= 1'b1;
                if (!doubt_hit && !doubt_free) c_err_doubt <= 1'b1;
              end
            end
          end
          // The mask bit of a freed child is cleared, so that a completion or wire pulse
          // already past the lookup fails the revalidation. A slot that the read and the
          // write child of a position share goes back with the write child.
          if (a_read) begin
            logic second, slot_back;
            second    = a_index[0];
            slot_back = second || !(m_wr[p] && pe.rd_slot == pe.wr_slot);
            c_unreserved <= unreserved + {5'b0, slot_back};
            c_free_child <= 1'b1;
            c_child_we   <= 1'b1;
            c_child      <= '0;
            if (!second) begin
              nm_rd[p] = 1'b0;
              c_free_child_number <= pe.rd_child;
              c_free_gen          <= pe.rd_gen + 7'd1;
              c_child_addr        <= pe.rd_child;
              c_slot_free         <= slot_back;
              c_slot_free_number  <= pe.rd_slot;
            end else begin
              nm_wr[p] = 1'b0;
              c_free_child_number <= pe.wr_child;
              c_free_gen          <= pe.wr_gen + 7'd1;
              c_child_addr        <= pe.wr_child;
              c_slot_free         <= 1'b1;
              c_slot_free_number  <= pe.wr_slot;
            end
          end
          n.finish_cursor = {1'b0, a_index} + 5'd1;
          c_ctx_we     <= 1'b1;
          c_prog_write <= 1'b1;
          if (a_more) begin
            c_prog_set <= 1'b1;
          end else begin
            c_last <= 1'b1;
            c_done <= 1'b1;
          end
        end

        default: ;
      endcase

      // a failure cause is taken once, and the operation then sweeps
      if (fail_now && !ctx.failing) begin
        n.failing = 1'b1;
        n.status  = status_worse(n.status, cause);
        c_op_failed    <= 1'b1;
        c_err_op       <= 1'b1;
        c_err_op_event <= '{ERR_SOURCE, ERR_OP_FAILED, {3'b0, cause, p_op}};
      end

      n.chunk_slots = slots_now;
      n.banks_used  = banks_now;
      c_job   <= j;
      c_ctx   <= n;
      c_masks <= {nm_rd, nm_wr, nm_pq, nm_pushed, nm_sent, nm_out, nm_out_done, nm_all_sent, nm_new_in, nm_old_in, nm_folded_old, nm_folded_new, nm_rd_done, nm_wr_done, nm_aborted};
      c_pos    <= pe_all;
      c_pos[p] <= np;
    end
  end

  // ------------------------------------------------------------------------------------
  // stage 5: commit

  // The tables take the pass in the first commit cycle, from registers, while the
  // handshakes wait for the job, abort, release and done ports. Nothing reads the tables
  // in between, because the next pass is selected only after the handshakes.
  assign fire = stage[5] && (!c_job_valid || job_ready) && (!c_abort || abort_ready) &&
                (!c_release || release_ready) && (!c_done || done_ready);

  assign job_valid     = run && stage[5] && c_job_valid && (!c_abort || abort_ready) &&
                         (!c_release || release_ready) && (!c_done || done_ready);
  assign job           = c_job;
  assign push_valid    = fire && c_push;
  assign push_member   = c_push_member;
  assign push_first    = c_push_first;
  assign push_entry    = c_push_entry;
  assign cancel_valid  = (fire && c_cancel) || early_cancel;
  assign cancel_child  = early_cancel ? early_cancel_child : c_cancel_child;
  assign alloc_valid   = fire && c_take_child;
  assign alloc_child   = offer_child_q;
  assign take_child    = fire && c_take_child;
  assign abort_valid   = stage[5] && c_abort && (!c_job_valid || job_ready) &&
                         (!c_release || release_ready) && (!c_done || done_ready);
  assign abort_ref     = c_abort_ref;
  assign release_valid = stage[5] && c_release && (!c_job_valid || job_ready) &&
                         (!c_abort || abort_ready) && (!c_done || done_ready);
  assign release_op    = c_op;
  assign done_valid    = stage[5] && c_done && (!c_job_valid || job_ready) &&
                         (!c_abort || abort_ready) && (!c_release || release_ready);
  assign done          = c_done_msg;

  assign free_child_valid = fire && c_free_child;
  assign free_child       = c_free_child_number;
  assign free_gen         = c_free_gen;

  assign ctx_we     = apply && c_ctx_we;
  assign ctx_waddr  = c_op;
  assign ctx_wdata  = c_ctx;
  assign mask_wdata = c_masks;
  assign pos_we     = apply && c_pos_we;
  assign pos_waddr  = c_op;
  assign pos_wdata  = c_pos;
  assign child_we   = apply && c_child_we;
  assign child_waddr = c_child_addr;
  assign child_wdata = c_child;

  for (genvar q = 0; q < 3; q++) begin : g_queue_control
    assign q_pop[q]          = apply && c_pop && c_queue == queue_e'(q);
    assign q_update[q]       = apply && c_bounce && c_queue == queue_e'(q);
    assign q_update_entry[q] = c_bounce_entry;
  end

  // stage sequence and flags
  always_ff @(posedge clk) begin
    if (rst) begin
      stage         <= '0;
      apply_next    <= 1'b0;
      flush_pending <= 1'b1;
      flush_wait    <= 1'b1;
    end else begin
      stage[1] <= sel_pass;
      stage[2] <= stage[1];
      stage[3] <= stage[2];
      stage[4] <= stage[3];
      if (stage[4])  stage[5] <= 1'b1;
      else if (fire) stage[5] <= 1'b0;
      apply_next <= stage[4];
      if (sel_flush) flush_pending <= 1'b0;
      if (sel_event && ev_buf.kind == EV_FLUSH_DONE) flush_wait <= 1'b0;
    end
  end

  // operation flags
  always_ff @(posedge clk) begin
    if (rst) begin
      started      <= '0;
      setup_active <= '0;
      prog_pending <= '0;
    end else begin
      if (apply) begin
        if (c_start)       started[c_op]      <= 1'b1;
        if (c_setup_set)   setup_active[c_op] <= 1'b1;
        if (c_setup_clear) setup_active[c_op] <= 1'b0;
        // a pass that judged its reads against an epoch that has moved on since arms
        // itself again
        if (c_prog_write)  prog_pending[c_op] <= c_prog_set || c_epoch != drive_epoch;
        else if (c_prog_set) prog_pending[c_op] <= 1'b1;
        if (c_last) begin
          started[c_op]      <= 1'b0;
          setup_active[c_op] <= 1'b0;
          prog_pending[c_op] <= 1'b0;
        end
      end
      // a link loss arms every operation, including the one committing now
      if (host_loss || drive_change) prog_pending <= prog_pending | started |
                                                     ((apply && c_start) ? (64'd1 << c_op) : 64'd0);
    end
  end

  // pickers, with the committing operation masked because they lag the flags
  logic [63:0] commit_mask;
  logic        prog_found, setup_found;
  op_t         prog_pick, setup_pick;
  assign commit_mask = apply ? (64'd1 << c_op) : 64'd0;

  cmd_first_one #(.GROUPS(8), .GROUP_SIZE(8)) u_pick_prog (
    .bits(prog_pending & started & ~commit_mask), .found(prog_found), .index(prog_pick));
  cmd_first_one #(.GROUPS(8), .GROUP_SIZE(8)) u_pick_setup (
    .bits(setup_active & ~commit_mask), .found(setup_found), .index(setup_pick));

  always_ff @(posedge clk) begin
    if (rst) begin
      prog_found_q  <= 1'b0;
      setup_found_q <= 1'b0;
    end else begin
      prog_found_q  <= prog_found;
      setup_found_q <= setup_found;
    end
    prog_pick_q  <= prog_pick;
    setup_pick_q <= setup_pick;
  end

  // slots
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_free  <= '1;
      free_slots <= 6'd32;
      reserved   <= '0;
      unreserved <= 6'd32;
      room_for   <= '1;
    end else if (apply) begin
      if (c_slot_take) slot_free[c_slot_take_number] <= 1'b0;
      if (c_slot_free) slot_free[c_slot_free_number] <= 1'b1;
      free_slots <= free_slots - {5'b0, c_slot_take} + {5'b0, c_slot_free};
      reserved   <= reserved + c_reserve_delta;
      unreserved <= c_unreserved;
      for (int k = 0; k < 16; k++) room_for[k] <= c_unreserved >= 6'(k);
    end
  end

  // Slot generations take only the board reset, so a slot's next owner never reuses a
  // generation that host data of an earlier owner may still carry.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 32; s++) begin
      if (board_rst) begin
        slot_gen[s] <= '0;
      end else if (apply && c_slot_take && c_slot_take_number == 5'(s)) begin
        slot_gen[s] <= slot_gen[s] + 10'd1;
        slot_pos[s] <= c_slot_pos;
      end
    end
  end

  // ------------------------------------------------------------------------------------
  // in-doubt table

  cmd_doubt u_doubt (
    .clk            (clk),
    .rst            (rst),
    .board_rst      (board_rst),
    .lookup_key     ({rec.vd, rec.stripe}),
    .lookup_hit     (doubt_hit),
    .lookup_index   (doubt_index),
    .lookup_free    (doubt_free),
    .free_index     (doubt_free_index),
    .mark_valid     (apply && c_mark),
    .mark_key       ({rec.vd, rec.stripe}),
    .mark_hit       (c_mark_hit),
    .mark_index     (c_mark_index),
    .mark_free      (c_mark_free),
    .mark_free_index(c_mark_free_index),
    .mark_settle    (c_mark_settle),
    .unmarked_end   (apply && c_unmarked_end),
    .update_valid   (apply && c_update),
    .update_index   (c_update_index),
    .update_remove  (c_update_remove),
    .overflow_clear (doubt_overflow_clear),
    .overflow       (doubt_overflow),
    .settled_count  (doubt_count)
  );

  // ------------------------------------------------------------------------------------
  // counters and error events

  always_ff @(posedge clk) begin
    count_op_failed <= apply && c_op_failed;
    count_corrected <= sel_event && ev_buf.kind == EV_ECC_CORRECTED;
    count_stale     <= look_stale ||
                       (sel_event && ev_buf.kind != EV_FLUSH_DONE && ev_buf.kind != EV_ECC_CORRECTED &&
                        !started[ev_buf.op]) ||
                       (sel_cpl && result_dead);
  end

  // Error events wait in one register each, since a pass can raise two at once.
  logic       pend_stale, pend_child, pend_op, pend_doubt, pend_loss;
  err_event_t pend_stale_event, pend_child_event, pend_op_event, pend_doubt_event, pend_loss_event;

  always_ff @(posedge clk) begin
    if (rst) begin
      pend_stale <= 1'b0;
      pend_child <= 1'b0;
      pend_op    <= 1'b0;
      pend_doubt <= 1'b0;
      pend_loss  <= 1'b0;
      err_valid  <= 1'b0;
    end else begin
      err_valid <= 1'b0;
      if (pend_loss) begin
        err_valid <= 1'b1;
        err       <= pend_loss_event;
        pend_loss <= 1'b0;
      end else if (pend_stale) begin
        err_valid  <= 1'b1;
        err        <= pend_stale_event;
        pend_stale <= 1'b0;
      end else if (pend_child) begin
        err_valid  <= 1'b1;
        err        <= pend_child_event;
        pend_child <= 1'b0;
      end else if (pend_op) begin
        err_valid <= 1'b1;
        err       <= pend_op_event;
        pend_op   <= 1'b0;
      end else if (pend_doubt) begin
        err_valid  <= 1'b1;
        err        <= pend_doubt_event;
        pend_doubt <= 1'b0;
      end
      if (host_loss) begin
        pend_loss       <= 1'b1;
        pend_loss_event <= '{ERR_SOURCE, ERR_HOST_LOSS, {17'b0, host_epoch}};
      end
      if (look_stale) begin
        pend_stale       <= 1'b1;
        pend_stale_event <= '{ERR_SOURCE, ERR_STALE_CPL, {5'b0, look.gen, look.child}};
      end
      if (apply && c_err_child) begin
        pend_child       <= 1'b1;
        pend_child_event <= c_err_child_event;
      end
      if (apply && c_err_op) begin
        pend_op       <= 1'b1;
        pend_op_event <= c_err_op_event;
      end
      if (apply && c_err_doubt) begin
        pend_doubt       <= 1'b1;
        pend_doubt_event <= c_err_doubt_event;
      end
    end
  end
endmodule
