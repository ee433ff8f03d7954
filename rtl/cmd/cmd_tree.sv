// Command tree manager.
// One sequencer owns every table and takes one step at a time: a new command, a lock
// grant, a data path event, a child completion, a descriptor on the wire, or the next
// stripe of a walk. A step reads the stripe operation's context and position masks from
// RAM, issues at most one job or descriptor push a cycle, and writes them back. New
// commands come first and may interrupt a long step between two of its actions, and the
// setup of a command's first stripe operation comes next.
module cmd_tree
  import hba_pkg::*;
  import cmd_pkg::*;
#(
  parameter int PARENT_OPS = 4,   // open stripe operations per command
  parameter int OP_RESERVE = 4    // stripe operations kept for new commands
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            board_rst,

  input  logic            cmd_valid,
  output logic            cmd_ready,
  input  cmd_t            cmd,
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
  input  logic            host_loss,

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
  typedef enum logic [1:0] {K_READ, K_FULL, K_RMW, K_RECON} op_kind_e;

  // stripe operation context, one RAM word per operation
  typedef struct packed {
    op_kind_e    kind;
    logic        first;
    logic        write;
    parent_t     parent;
    vd_t         vd;
    logic [2:0]  rotation;
    logic [2:0]  chunk;
    logic [2:0]  count;
    logic [7:0]  block;
    logic [15:0] cid;
    logic [31:0] stripe;
    logic        setup_done;
    logic        failing;
    logic        discard;
    status_t     status;
    logic [3:0]  children;
    logic [4:0]  transfers;
    logic [2:0]  host_left;
    logic [3:0]  reads_left;
    logic [2:0]  next_out;
    logic        parity_issued;
    logic        parity_done;
    logic [1:0]  extra_stage;
    slot_t       extra_slot;
    logic        fold_busy;
    logic [2:0]  fold_pos;
    logic        fold_new;
    slot_t       p_slot;
    slot_t       q_slot;
    logic        marked;
    logic [4:0]  mark_index;
    logic        mark_before;
    logic        landed;
    logic        write_bad;
  } op_ctx_t;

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

  // a command's status, its open operations and the rest of its walk
  typedef struct packed {
    status_t     status;
    logic [2:0]  ops;
    parent_t     parent;
    logic        first;
    logic [31:0] stripe;
    logic [2:0]  chunk;
    logic [2:0]  rotation;
    logic [8:0]  blocks_left;
    logic [7:0]  block;
    logic [15:0] cid;
    vd_t         vd;
    logic        write;
    logic        fua;
    logic [15:0] stamp;
  } walk_t;

  typedef enum logic [5:0] {
    ST_INIT, ST_INIT_WAIT, ST_IDLE,
    ST_CMD, ST_REJECT, ST_GEO, ST_PLAN, ST_CREATE, ST_LOCK,
    ST_PROG_LOAD,
    ST_WALK_READ, ST_WALK_DO,
    ST_SETUP_LOOK, ST_SETUP_POS,
    ST_EV_DO,
    ST_CPL_CTX, ST_CPL_DO,
    ST_SENT_CTX, ST_SENT_DO,
    ST_PROG, ST_PROG_POS, ST_PROG_ACT,
    ST_GATHER_RD, ST_GATHER_TAKE, ST_GATHER_ISSUE,
    ST_FAIL_POS, ST_FAIL_DO,
    ST_FIN_LOCK, ST_FIN_POS, ST_FIN_FREE, ST_FIN_PARENT,
    ST_HL_PREAD, ST_HL_PARENT, ST_HL_READ, ST_HL_DO,
    ST_WB
  } state_e;

  typedef enum logic [3:0] {P_WAIT, P_FINISH, P_HOST_OUT, P_GATHER, P_DRIVE_OUT, P_PUSH, P_FOLD, P_EXTRA,
                            P_ABORT} prog_e;

  state_e state;

  // ------------------------------------------------------------------------------------
  // tables

  // Apart from the lock grant, every write into the parent, operation and slot tables
  // goes through one index per table (parent_sel, op_sel, slot_sel), so that each table
  // has one decoder.
  logic [63:0]  parent_busy, walk_active, host_lost, parent_room;
  parent_t      parent_sel;
  logic [6:0]   parent_count;

  logic [63:0]  op_busy, op_first, setup_pending, prog_pending;
  logic [255:0] need_slots;
  logic [6:0]   op_free_count;
  op_t          op_sel;

  logic [31:0]  slot_free;
  logic [319:0] slot_gen;
  logic [95:0]  slot_pos;
  logic [5:0]   slot_free_count;
  slot_t        slot_sel;

  logic [55:0]  vd_count;

  // children
  logic                  offer_valid, take_child, free_child_valid;
  child_t                offer_child, free_child;
  child_gen_t            offer_gen, free_gen;
  logic [8:0]            child_free_count;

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
    .free_count (child_free_count)
  );

  // RAMs
  localparam int MASK_BITS = 15 * 8;

  logic                  ctx_we, ctx_re;
  op_t                   ctx_waddr, ctx_raddr;
  op_ctx_t               ctx_wdata, ctx_rdata;
  logic [MASK_BITS-1:0]  mask_wdata, mask_rdata;
  logic                  pos_we, pos_re;
  logic [8:0]            pos_waddr, pos_raddr;
  pos_entry_t            pos_wdata, pos_rdata;
  logic                  child_we, child_re;
  child_t                child_waddr, child_raddr;
  child_entry_t          child_wdata, child_rdata;
  logic                  walk_we, walk_re;
  parent_t               walk_waddr, walk_raddr;
  walk_t                 walk_wdata, walk_rdata;

  ram_sdp #(.WIDTH($bits(op_ctx_t)), .DEPTH_LOG2(6)) u_ctx (
    .wr_clk(clk), .wr_en(ctx_we), .wr_addr(ctx_waddr), .wr_data(ctx_wdata),
    .rd_clk(clk), .rd_en(ctx_re), .rd_addr(ctx_raddr), .rd_data(ctx_rdata));
  ram_sdp #(.WIDTH(MASK_BITS), .DEPTH_LOG2(6)) u_mask (
    .wr_clk(clk), .wr_en(ctx_we), .wr_addr(ctx_waddr), .wr_data(mask_wdata),
    .rd_clk(clk), .rd_en(ctx_re), .rd_addr(ctx_raddr), .rd_data(mask_rdata));
  ram_sdp #(.WIDTH($bits(pos_entry_t)), .DEPTH_LOG2(9)) u_pos (
    .wr_clk(clk), .wr_en(pos_we), .wr_addr(pos_waddr), .wr_data(pos_wdata),
    .rd_clk(clk), .rd_en(pos_re), .rd_addr(pos_raddr), .rd_data(pos_rdata));
  ram_sdp #(.WIDTH($bits(child_entry_t)), .DEPTH_LOG2(8)) u_child (
    .wr_clk(clk), .wr_en(child_we), .wr_addr(child_waddr), .wr_data(child_wdata),
    .rd_clk(clk), .rd_en(child_re), .rd_addr(child_raddr), .rd_data(child_rdata));
  ram_sdp #(.WIDTH($bits(walk_t)), .DEPTH_LOG2(6)) u_walk (
    .wr_clk(clk), .wr_en(walk_we), .wr_addr(walk_waddr), .wr_data(walk_wdata),
    .rd_clk(clk), .rd_en(walk_re), .rd_addr(walk_raddr), .rd_data(walk_rdata));

  // ------------------------------------------------------------------------------------
  // sequencer registers

  op_ctx_t      ctx;
  op_t          cur_op;
  cmd_t         cmd_q;
  walk_t        walk;
  // Whole records are kept for clarity, and some of their fields are not needed here.
  /* verilator lint_off UNUSEDSIGNAL */
  dp_event_t    ev;
  child_cpl_t   cpl_q;
  child_ref_t   sent_q;
  child_entry_t ch;
  vd_entry_t    load_geo, walk_geo, cmd_geo;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]   loop_index;
  logic         loop_sub;
  logic         first_left;
  logic [7:0]   banks_used;
  pos_entry_t   pe;
  logic [2:0]   prog_pos;
  prog_e        prog_step;
  logic [2:0]   gather_index;
  dp_job_t      gather_job;
  logic [29:0]  gather_slots;
  logic [17:0]  gather_chunks;
  logic [2:0]   fail_index;
  logic [2:0]   fail_sub;
  logic [2:0]   fin_index;
  logic         fin_sub;
  logic         hl_active;
  logic         hl_parents;
  logic [5:0]   hl_index;
  logic         flush_issued;
  logic         host_loss_seen;
  status_t      fail_cause;
  stripe_key_t  lock_key;
  logic         fin_walk, setup_kind_done;
  logic         ret_valid;
  state_e       ret_state;
  op_t          new_op;
  logic         preempt;

  // position masks of the operation in the context
  logic [7:0] rd_mask, wr_mask, pq_mask, pushed_mask, sent_mask, out_mask, out_done_mask,
              all_sent_mask, new_in_mask, old_in_mask, folded_old_mask, folded_new_mask,
              rd_done_mask, wr_done_mask, aborted_mask;
  // masks of the RAM word as read
  logic [7:0] ram_out_mask, ram_rd_done, ram_wr_done;
  assign ram_out_mask = mask_rdata[MASK_BITS-5*8-1 -: 8];
  assign ram_rd_done  = mask_rdata[3*8-1 -: 8];
  assign ram_wr_done  = mask_rdata[2*8-1 -: 8];

  // next stripe operation of a walk or a new command
  typedef struct packed {
    logic [2:0] count;
    op_kind_e   kind;
    logic [3:0] need;
  } plan_t;

  logic [3:0]   plan_members, cmd_members;
  logic         plan_level, cmd_level;
  logic [2:0]   plan_chunks, cmd_chunks, plan_count;
  op_kind_e     plan_kind;
  logic [3:0]   plan_need;
  logic [33:0]  plan_lba, cmd_lba;

  // chunk count, kind and slot need of a stripe operation
  function automatic plan_t plan_of(logic [2:0] chunks, logic [3:0] members, logic level,
                                    logic [2:0] chunk, logic [8:0] blocks_left, logic write);
    plan_t      plan;
    logic [8:0] room;
    logic [3:0] rmw_slots;
    room       = {6'b0, chunks} - {6'b0, chunk};
    plan.count = (blocks_left < room) ? blocks_left[2:0] : room[2:0];
    // a partial write reserves the larger of read-modify-write and reconstruct-write
    rmw_slots  = {plan.count, 1'b1} + {3'b0, level};
    if (!write) begin
      plan.kind = K_READ;
      plan.need = {1'b0, plan.count};
    end else if (chunk == '0 && plan.count == chunks) begin
      plan.kind = K_FULL;
      plan.need = members;
    end else begin
      plan.kind = K_RMW;
      plan.need = (rmw_slots > members) ? rmw_slots : members;
    end
    return plan;
  endfunction

  typedef enum logic [3:0] {I_NONE, I_INIT, I_HL_START, I_HL, I_SENT, I_CMD, I_SETUP_FIRST, I_EVENT,
                            I_CPL, I_PROG, I_SETUP_OTHER, I_WALK} idle_e;
  idle_e idle_choice;
  logic  idle_take_event;
  logic  cmd_can_start;
  logic  prog_found, prog_found_q;
  op_t   prog_pick, prog_pick_q;

  // input registers, so that no ready depends on the sequencer's choice
  logic       ev_buf_valid, cpl_buf_valid, sent_buf_valid;
  dp_event_t  ev_buf;
  child_cpl_t cpl_buf;
  child_ref_t sent_buf;
  logic       ev_take, cpl_take, sent_take;

  assign event_ready = !rst && !ev_buf_valid;
  assign cpl_ready   = !rst && !cpl_buf_valid;
  assign sent_ready  = !rst && !sent_buf_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_buf_valid   <= 1'b0;
      cpl_buf_valid  <= 1'b0;
      sent_buf_valid <= 1'b0;
    end else begin
      if (event_valid && event_ready) begin
        ev_buf_valid <= 1'b1;
        ev_buf       <= event_data;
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

  // action register
  logic    act_valid;
  action_t act;
  logic    act_retire, act_free;
  assign act_retire = act_valid && (!act.job_valid || job_ready);
  assign act_free   = !act_valid || act_retire;

  assign job_valid   = act_valid && act.job_valid;
  assign job         = act.job;
  assign push_valid  = act_retire && act.push_valid;
  assign push_member = act.member;
  assign push_first  = act.first;
  assign push_entry  = act.entry;

  // lock request register
  logic      lock_busy;
  assign lock_busy = lock_req_valid && !lock_req_ready;

  // ------------------------------------------------------------------------------------
  // virtual drive table

  vd_entry_t vd_entry [8];
  for (genvar v = 0; v < 8; v++) begin : g_vd
    assign vd_entry[v] = vd_table[v];
    assign vd_open[v]  = vd_count[7*v +: 7];
    assign vd_busy[v]  = vd_count[7*v +: 7] != '0;
  end

  // The command at the head of the queue stays there until ST_CMD takes it, so its
  // geometry can be registered in every cycle and is ready when ST_CMD needs it.
  assign cmd_geo = vd_entry[cmd.vd];
  always_ff @(posedge clk) begin
    cmd_members <= cmd_geo.members;
    cmd_level   <= cmd_geo.level;
    cmd_chunks  <= 3'(cmd_geo.members - 4'd1 - {3'b0, cmd_geo.level});
    cmd_lba     <= {2'b0, cmd_geo.base} + {2'b0, cmd.stripe};
  end

  // ------------------------------------------------------------------------------------
  // geometry of the operation in the context

  // The roles of the positions depend only on fields fixed when the operation is made,
  // so they are worked out from the RAM word whenever a context is loaded.
  logic [3:0]  geo_members;
  logic [2:0]  geo_chunks;
  logic        geo_level;
  logic [23:0] geo_map;
  logic [7:0]  role_p, role_q, role_data, role_touched;
  logic [23:0] role_chunk;
  logic [2:0]  start_pos;
  logic        ctx_load;

  logic [7:0]  load_p, load_q, load_data, load_touched;
  logic [23:0] load_chunk;
  assign load_geo = vd_entry[ctx_rdata.vd];
  assign walk_geo = vd_entry[walk.vd];

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      logic [3:0] offset;
      logic [2:0] chunk;
      offset = 4'(p) + {1'b0, ctx_rdata.rotation} + 4'd1;
      if (offset >= load_geo.members) offset = offset - load_geo.members;
      chunk           = 3'(offset - 4'd1 - {3'b0, load_geo.level});
      load_p[p]       = offset == 4'd0;
      load_q[p]       = load_geo.level && offset == 4'd1;
      load_data[p]    = !load_p[p] && !load_q[p] && (4'(p) < load_geo.members);
      load_chunk[3*p +: 3] = chunk;
      load_touched[p] = load_data[p] && chunk >= ctx_rdata.chunk &&
                        {1'b0, chunk} < {1'b0, ctx_rdata.chunk} + {1'b0, ctx_rdata.count};
    end
  end

  always_ff @(posedge clk) begin
    if (ctx_load) begin
      geo_map      <= load_geo.map;
      geo_level    <= load_geo.level;
      geo_members  <= load_geo.members;
      geo_chunks   <= 3'(load_geo.members - 4'd1 - {3'b0, load_geo.level});
      role_p       <= load_p;
      role_q       <= load_q;
      role_data    <= load_data;
      role_touched <= load_touched;
      role_chunk   <= load_chunk;
      start_pos    <= chunk_position(ctx_rdata.chunk, ctx_rdata.rotation, load_geo.members, load_geo.level);
    end
  end

  assign ctx_load = state == ST_SETUP_LOOK || state == ST_EV_DO || state == ST_CPL_DO ||
                    state == ST_SENT_DO || state == ST_HL_DO || state == ST_PROG_LOAD;

  function automatic logic [2:0] chunk_position(logic [2:0] chunk, logic [2:0] rotation,
                                                 logic [3:0] members, logic level);
    logic [4:0] t;
    t = {2'b0, chunk} + {4'b0, level} + {1'b0, members} - {2'b0, rotation};
    if (t >= {1'b0, members}) t = t - {1'b0, members};
    return t[2:0];
  endfunction

  function automatic logic [2:0] lowest8(logic [7:0] mask);
    logic [2:0] index;
    index = '0;
    for (int i = 7; i >= 0; i--) if (mask[i]) index = 3'(i);
    return index;
  endfunction

  // setup loop position
  logic [2:0] setup_pos;
  always_comb begin
    logic [3:0] t;
    t = {1'b0, start_pos} + {1'b0, loop_index};
    if (t >= geo_members) t = t - geo_members;
    setup_pos = t[2:0];
  end

  // one step of the setup loop, which needs a free child whenever it creates one
  logic setup_need_rd, setup_need_wr, setup_wants_child, setup_step, setup_preempt, setup_kind_cycle;
  logic slot_take;
  always_comb begin
    case (ctx.kind)
      K_READ:  begin setup_need_rd = role_touched[setup_pos]; setup_need_wr = 1'b0; end
      K_FULL:  begin setup_need_rd = 1'b0; setup_need_wr = 1'b1; end
      K_RECON: begin
        setup_need_rd = role_data[setup_pos] && !role_touched[setup_pos];
        setup_need_wr = role_touched[setup_pos] || !role_data[setup_pos];
      end
      default: begin
        setup_need_rd = role_touched[setup_pos] || !role_data[setup_pos];
        setup_need_wr = setup_need_rd;
      end
    endcase
    setup_wants_child = (!loop_sub && setup_need_rd) || setup_need_wr;
    setup_preempt     = preempt && !loop_sub && loop_index != '0;
    setup_kind_cycle  = ctx.kind == K_RMW && loop_index == '0 && !loop_sub && !setup_kind_done;
    setup_step        = state == ST_SETUP_POS && !setup_preempt && !setup_kind_cycle && act_free &&
                        (offer_valid || !setup_wants_child);
    take_child        = setup_step && setup_wants_child;
    // the second pass of a parity position reuses the slot its old chunk was read into
    slot_take         = !rst && setup_step &&
                        ((!loop_sub && setup_need_rd) || (setup_need_wr && !(loop_sub && !role_data[setup_pos])));
  end

  // slot generations and the positions that hold the slots
  slot_gen_t slot_gen_next;
  assign slot_gen_next = slot_gen[10*slot_sel +: 10] + 10'd1;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 32; s++) begin
      if (slot_take && slot_sel == 5'(s)) begin
        slot_gen[10*s +: 10] <= slot_gen_next;
        slot_pos[3*s +: 3]   <= setup_pos;
      end
    end

    // Slot generations take only the board reset, so a slot's next owner never reuses a
    // generation that host data of an earlier owner may still carry.
    if (board_rst) slot_gen <= '0;
  end

  // stripe operation needs
  always_ff @(posedge clk) begin
    for (int o = 0; o < 64; o++)
      if (!rst && state == ST_CREATE && op_sel == 6'(o)) need_slots[4*o +: 4] <= plan_need;
  end

  // ------------------------------------------------------------------------------------
  // progress decision for the context

  logic [7:0] ready_mask, out_cand, push_cand, fold_old_cand, fold_new_cand, abort_cand, data_wr;
  logic       acc_ready, all_folded, more_out;
  logic [2:0] read_next_pos;
  prog_e      prog_choice;
  logic [2:0] prog_choice_pos;

  always_comb begin
    data_wr       = wr_mask & ~pq_mask;
    all_folded    = ((folded_old_mask & data_wr) == data_wr) && ((folded_new_mask & data_wr) == data_wr);
    acc_ready     = (pq_mask & old_in_mask) == pq_mask;
    case (ctx.kind)
      K_RMW:   ready_mask = (new_in_mask & data_wr) | (all_folded ? pq_mask : 8'b0);
      default: ready_mask = ctx.parity_done ? 8'hFF : 8'h00;
    endcase
    out_cand      = wr_mask & pushed_mask & sent_mask & ~out_mask & ready_mask & ~wr_done_mask;
    push_cand     = wr_mask & old_in_mask & ~pushed_mask & ~wr_done_mask;
    fold_old_cand = data_wr & old_in_mask & ~folded_old_mask;
    fold_new_cand = data_wr & new_in_mask & ~folded_new_mask;
    abort_cand    = wr_mask & pushed_mask & out_done_mask & ~all_sent_mask & ~aborted_mask & ~wr_done_mask;
    // data chunks of a stripe lie on consecutive positions
    begin
      logic [3:0] t;
      t = {1'b0, start_pos} + {1'b0, ctx.next_out};
      if (t >= geo_members) t = t - geo_members;
      read_next_pos = t[2:0];
    end
    more_out      = !ctx.discard && ctx.next_out != ctx.count;

    prog_choice     = P_WAIT;
    prog_choice_pos = '0;
    if (ctx.failing) begin
      if (abort_cand != '0) begin
        prog_choice     = P_ABORT;
        prog_choice_pos = lowest8(abort_cand);
      end else if (ctx.children == '0 && ctx.transfers == '0) begin
        prog_choice = P_FINISH;
      end
    end else begin
      case (ctx.kind)
        K_READ: begin
          if (more_out && old_in_mask[read_next_pos]) begin
            prog_choice     = P_HOST_OUT;
            prog_choice_pos = read_next_pos;
          end else if (!more_out && ctx.children == '0 && ctx.transfers == '0) begin
            prog_choice = P_FINISH;
          end
        end
        K_RMW: begin
          if (push_cand != '0) begin
            prog_choice     = P_PUSH;
            prog_choice_pos = lowest8(push_cand);
          end else if (out_cand != '0) begin
            prog_choice     = P_DRIVE_OUT;
            prog_choice_pos = lowest8(out_cand);
          end else if (!ctx.fold_busy && acc_ready && fold_old_cand != '0) begin
            prog_choice     = P_FOLD;
            prog_choice_pos = lowest8(fold_old_cand);
          end else if (!ctx.fold_busy && acc_ready && fold_new_cand != '0) begin
            prog_choice     = P_FOLD;
            prog_choice_pos = lowest8(fold_new_cand);
          end else if (ctx.children == '0 && ctx.transfers == '0) begin
            prog_choice = P_FINISH;
          end
        end
        default: begin
          if (!ctx.parity_issued && ctx.host_left == '0 && ctx.reads_left == '0) begin
            prog_choice = P_GATHER;
          end else if (ctx.extra_stage == 2'd2) begin
            prog_choice = P_EXTRA;
          end else if (out_cand != '0) begin
            prog_choice     = P_DRIVE_OUT;
            prog_choice_pos = lowest8(out_cand);
          end else if (ctx.children == '0 && ctx.transfers == '0) begin
            prog_choice = P_FINISH;
          end
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------------------
  // pickers

  // The free counts decide whether a command can start, so the found outputs of these
  // two pickers are not needed.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        parent_found, op_found;
  /* verilator lint_on UNUSEDSIGNAL */
  parent_t     parent_pick;
  op_t         op_pick;
  logic [63:0] setup_ok, walk_ok;
  logic        setup_first_found, setup_other_found, walk_found;
  logic        setup_first_found_q, setup_other_found_q, walk_found_q, picks_fresh;
  op_t         setup_first_pick, setup_other_pick, setup_first_pick_q, setup_other_pick_q;
  parent_t     walk_pick, walk_pick_q;

  cmd_first_one #(.GROUPS(8),  .GROUP_SIZE(8))  u_pick_parent (.bits(~parent_busy), .found(parent_found), .index(parent_pick));
  cmd_first_one #(.GROUPS(8),  .GROUP_SIZE(8))  u_pick_op     (.bits(~op_busy),     .found(op_found),     .index(op_pick));

  // Only slots are compared. Set-up operations hold at most 32 slots and at most two
  // children more than slots each, so at most 96 of the 256 children are ever open.
  // A grant of this cycle counts already, so the registered pick loses no cycle on it.
  always_comb begin
    for (int o = 0; o < 64; o++)
      setup_ok[o] = (setup_pending[o] || (lock_grant_valid && lock_grant_op == 6'(o))) &&
                    {2'b0, need_slots[4*o +: 4]} <= slot_free_count;
    walk_ok = parent_busy & walk_active & parent_room;
  end

  cmd_first_one #(.GROUPS(8), .GROUP_SIZE(8)) u_pick_setup_first (.bits(setup_ok & op_first),  .found(setup_first_found), .index(setup_first_pick));
  cmd_first_one #(.GROUPS(8), .GROUP_SIZE(8)) u_pick_setup_other (.bits(setup_ok & ~op_first), .found(setup_other_found), .index(setup_other_pick));
  cmd_first_one #(.GROUPS(8), .GROUP_SIZE(8)) u_pick_walk        (.bits(walk_ok),              .found(walk_found),        .index(walk_pick));
  cmd_first_one #(.GROUPS(8), .GROUP_SIZE(8)) u_pick_prog        (.bits(prog_pending & op_busy), .found(prog_found),     .index(prog_pick));

  // The picks are registered to keep the pickers out of the sequencer's decisions. They
  // lag the tables by a cycle, so the idle choice ignores them in the cycle after a state
  // that changes the operation or parent tables.
  always_ff @(posedge clk) begin
    setup_first_found_q <= setup_first_found;
    setup_first_pick_q  <= setup_first_pick;
    setup_other_found_q <= setup_other_found;
    setup_other_pick_q  <= setup_other_pick;
    walk_found_q        <= walk_found;
    walk_pick_q         <= walk_pick;
    prog_found_q        <= prog_found;
    prog_pick_q         <= prog_pick;
    picks_fresh         <= !(state == ST_CREATE || state == ST_FIN_PARENT || state == ST_WALK_DO ||
                             state == ST_HL_PARENT);
  end

  // slot choice, in a bank not yet used by this operation where one is free
  logic [7:0]  bank_free, bank_fresh;
  logic [15:0] bank_low;
  logic [2:0]  bank_pick;
  slot_t       slot_pick;
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_free[b]       = slot_free[4*b +: 4] != '0;
      bank_low[2*b +: 2] = 2'(lowest8({4'b0, slot_free[4*b +: 4]}));
    end
    bank_fresh = bank_free & ~banks_used;
    bank_pick  = lowest8((bank_fresh != '0) ? bank_fresh : bank_free);
    slot_pick  = {bank_pick, bank_low[2*bank_pick +: 2]};
  end

  // ------------------------------------------------------------------------------------
  // in-doubt table

  stripe_key_t doubt_key;
  logic        doubt_hit, doubt_free_found, doubt_mark, doubt_update, doubt_remove;
  logic [4:0]  doubt_index, doubt_free_index, doubt_update_index;

  assign doubt_key = {ctx.vd, ctx.stripe};

  cmd_doubt u_doubt (
    .clk           (clk),
    .rst           (rst),
    .board_rst     (board_rst),
    .lookup_key    (doubt_key),
    .lookup_hit    (doubt_hit),
    .lookup_index  (doubt_index),
    .lookup_free   (doubt_free_found),
    .free_index    (doubt_free_index),
    .mark_valid    (doubt_mark),
    .update_valid  (doubt_update),
    .update_index  (doubt_update_index),
    .update_remove (doubt_remove),
    .overflow_clear(doubt_overflow_clear),
    .overflow      (doubt_overflow),
    .settled_count (doubt_count)
  );

  // ------------------------------------------------------------------------------------
  // job builders

  function automatic dp_job_t job_base(job_kind_e kind, op_t op, epoch_t epoch);
    dp_job_t j;
    j       = '0;
    j.kind  = kind;
    j.op    = op;
    j.epoch = epoch;
    return j;
  endfunction

  // ------------------------------------------------------------------------------------
  // combinational RAM reads and side ports

  always_comb begin
    ctx_re    = 1'b0;
    ctx_raddr = cur_op;
    child_re    = 1'b0;
    child_raddr = '0;
    pos_re    = 1'b0;
    pos_raddr = {cur_op, 3'b0};
    walk_re    = 1'b0;
    walk_raddr = walk.parent;
    case (state)
      // a step chosen in idle reads its context at once
      ST_IDLE: begin
        case (idle_choice)
          I_SETUP_FIRST: begin
            ctx_re    = 1'b1;
            ctx_raddr = setup_first_pick_q;
          end
          I_SETUP_OTHER: begin
            ctx_re    = 1'b1;
            ctx_raddr = setup_other_pick_q;
          end
          I_PROG: begin
            ctx_re    = 1'b1;
            ctx_raddr = prog_pick_q;
          end
          I_EVENT: begin
            ctx_re      = 1'b1;
            ctx_raddr   = ev_buf.op;
            child_re    = 1'b1;
            child_raddr = ev_buf.child;
          end
          I_CPL: begin
            child_re    = 1'b1;
            child_raddr = cpl_buf.child;
          end
          I_SENT: begin
            child_re    = 1'b1;
            child_raddr = sent_buf.child;
          end
          default: ;
        endcase
      end
      ST_HL_READ: ctx_re = 1'b1;
      ST_CPL_CTX, ST_SENT_CTX: begin
        ctx_re    = 1'b1;
        ctx_raddr = child_rdata.op;
      end
      ST_PROG_POS: begin
        pos_re    = 1'b1;
        pos_raddr = {cur_op, prog_pos};
      end
      ST_GATHER_RD: begin
        pos_re    = 1'b1;
        pos_raddr = {cur_op, gather_index};
      end
      ST_FAIL_POS: begin
        pos_re    = 1'b1;
        pos_raddr = {cur_op, fail_index};
      end
      ST_FIN_POS: begin
        pos_re    = 1'b1;
        pos_raddr = {cur_op, fin_index};
      end
      ST_WALK_READ: walk_re = 1'b1;
      ST_FIN_LOCK: begin
        walk_re    = 1'b1;
        walk_raddr = ctx.parent;
      end
      ST_HL_PREAD: begin
        walk_re    = 1'b1;
        walk_raddr = hl_index;
      end
      default: ;
    endcase
  end

  // Context writes go to the RAM in their own cycle, because the step chosen in the next
  // cycle may read the same operation at once.
  always_comb begin
    ctx_we     = !rst && (state == ST_WB || state == ST_CREATE);
    ctx_waddr  = op_sel;
    ctx_wdata  = ctx;
    mask_wdata = {rd_mask, wr_mask, pq_mask, pushed_mask, sent_mask, out_mask, out_done_mask,
                  all_sent_mask, new_in_mask, old_in_mask, folded_old_mask, folded_new_mask,
                  rd_done_mask, wr_done_mask, aborted_mask};
    if (state == ST_CREATE) begin
      ctx_wdata          = '0;
      ctx_wdata.kind     = plan_kind;
      ctx_wdata.first    = walk.first;
      ctx_wdata.write    = walk.write;
      ctx_wdata.parent   = walk.parent;
      ctx_wdata.vd       = walk.vd;
      ctx_wdata.rotation = walk.rotation;
      ctx_wdata.chunk    = walk.chunk;
      ctx_wdata.count    = plan_count;
      ctx_wdata.block    = walk.block;
      ctx_wdata.cid      = walk.cid;
      ctx_wdata.stripe   = walk.stripe;
      ctx_wdata.status   = ST_SUCCESS;
      mask_wdata         = '0;
    end
  end

  // table indices
  always_comb begin
    case (state)
      ST_CMD:        parent_sel = parent_pick;
      ST_FIN_PARENT: parent_sel = ctx.parent;
      ST_HL_PARENT:  parent_sel = hl_index;
      default:       parent_sel = walk.parent;
    endcase
    op_sel   = (state == ST_CREATE) ? new_op : cur_op;
    slot_sel = (state == ST_SETUP_POS) ? slot_pick :
               (!fin_sub && rd_mask[fin_index]) ? pos_rdata.rd_slot : pos_rdata.wr_slot;
  end

  // taking from the input registers
  assign cmd_ready = state == ST_CMD;
  assign ev_take   = (state == ST_IDLE || state == ST_INIT_WAIT) && idle_take_event;
  assign cpl_take  = state == ST_IDLE && idle_choice == I_CPL;
  assign sent_take = state == ST_IDLE && idle_choice == I_SENT;

  // ------------------------------------------------------------------------------------
  // idle choice

  assign cmd_can_start = cmd_valid && parent_count != 7'd64 && !flush_wait &&
                         (cmd.status != ST_SUCCESS || op_free_count != '0);

  always_comb begin
    idle_choice = I_NONE;
    if (!flush_issued)                                  idle_choice = I_INIT;
    else if (host_loss_seen && !hl_active)              idle_choice = I_HL_START;
    else if (hl_active)                                 idle_choice = I_HL;
    else if (cmd_can_start)                             idle_choice = I_CMD;
    else if (setup_first_found_q && picks_fresh && !flush_wait)
                                                        idle_choice = I_SETUP_FIRST;
    else if (sent_buf_valid)                            idle_choice = I_SENT;
    else if (ev_buf_valid)                              idle_choice = I_EVENT;
    else if (cpl_buf_valid)                             idle_choice = I_CPL;
    else if (prog_found_q && picks_fresh)               idle_choice = I_PROG;
    else if (setup_other_found_q && picks_fresh && !flush_wait)
                                                        idle_choice = I_SETUP_OTHER;
    else if (walk_found_q && picks_fresh && !cmd_valid && !flush_wait &&
             op_free_count > 7'(OP_RESERVE))            idle_choice = I_WALK;
  end

  // A new command may interrupt a long step between two of its actions and the step
  // goes on afterwards, so a command never waits for more than a few cycles.
  assign preempt = cmd_can_start && !ret_valid && !hl_active;


  // events are also taken while waiting for the flush to finish
  assign idle_take_event = (state == ST_INIT_WAIT) ? ev_buf_valid : (idle_choice == I_EVENT);

  // ------------------------------------------------------------------------------------
  // side port drives

  always_comb begin
    free_child_valid = 1'b0;
    free_child       = pos_rdata.rd_child;
    free_gen         = pos_rdata.rd_gen + 7'd1;
    if (state == ST_FIN_FREE) begin
      if (!fin_sub && rd_mask[fin_index]) begin
        free_child_valid = 1'b1;
      end else if (wr_mask[fin_index]) begin
        free_child_valid = 1'b1;
        free_child       = pos_rdata.wr_child;
        free_gen         = pos_rdata.wr_gen + 7'd1;
      end
    end
  end

  always_comb begin
    cancel_valid = 1'b0;
    cancel_child = '0;
    abort_valid  = 1'b0;
    abort_ref    = '{pos_rdata.wr_child, pos_rdata.wr_gen};
    doubt_mark   = 1'b0;
    doubt_update = 1'b0;
    doubt_update_index = ctx.mark_index;
    doubt_remove = 1'b0;
    if (state == ST_FAIL_DO && fail_sub == 3'd0 && rd_mask[fail_index] && !rd_done_mask[fail_index]) begin
      cancel_valid = 1'b1;
      cancel_child = pos_rdata.rd_child;
    end
    // The drive TX registers a cancel and answers whether the child was given one cycle
    // later, so a queued write child is cancelled in sub-step 2 and aborted in sub-step 4.
    if (state == ST_FAIL_DO && fail_sub == 3'd2 && wr_mask[fail_index] && !wr_done_mask[fail_index] &&
        pushed_mask[fail_index] && !out_mask[fail_index]) begin
      cancel_valid = 1'b1;
      cancel_child = pos_rdata.wr_child;
    end
    if (state == ST_FAIL_DO && fail_sub == 3'd4) begin
      if (cancel_given && !aborted_mask[fail_index]) begin
        abort_valid = 1'b1;
      end
    end
    if (state == ST_FAIL_DO && fail_sub == 3'd2 && wr_mask[fail_index] && !wr_done_mask[fail_index] &&
        out_mask[fail_index] && out_done_mask[fail_index] && !all_sent_mask[fail_index] &&
        !aborted_mask[fail_index]) begin
      abort_valid = 1'b1;
    end
    if (state == ST_PROG_ACT && prog_step == P_ABORT) begin
      abort_valid = 1'b1;
    end
    if (state == ST_PROG_ACT && prog_step == P_DRIVE_OUT && act_free && !ctx.marked)
      doubt_mark = 1'b1;
    if (state == ST_FIN_LOCK && !lock_busy && ctx.marked) begin
      doubt_update = 1'b1;
      doubt_remove = !ctx.write_bad || (!ctx.landed && !ctx.mark_before);
    end
  end

  // ------------------------------------------------------------------------------------
  // sequencer

  always_ff @(posedge clk) begin
    // defaults
    pos_we      <= 1'b0;
    child_we    <= 1'b0;
    walk_we     <= 1'b0;
    info_write  <= 1'b0;
    alloc_valid <= 1'b0;
    err_valid   <= 1'b0;
    count_cpl       <= 1'b0;
    count_dropped   <= 1'b0;
    count_op_failed <= 1'b0;
    count_stale     <= 1'b0;
    count_corrected <= 1'b0;

    if (act_retire) act_valid <= 1'b0;
    if (lock_req_valid && lock_req_ready) lock_req_valid <= 1'b0;
    if (host_loss) host_loss_seen <= 1'b1;
    if (lock_grant_valid) setup_pending[lock_grant_op] <= 1'b1;

    if (rst) begin
      state           <= ST_INIT;
      act_valid       <= 1'b0;
      lock_req_valid  <= 1'b0;
      parent_busy     <= '0;
      walk_active     <= '0;
      host_lost       <= '0;
      parent_room     <= '0;
      parent_count    <= '0;
      op_busy         <= '0;
      op_first        <= '0;
      setup_pending   <= '0;
      op_free_count   <= 7'd64;
      slot_free       <= '1;
      slot_free_count <= 6'd32;
      vd_count        <= '0;
      flush_issued    <= 1'b0;
      flush_wait      <= 1'b1;
      hl_active       <= 1'b0;
      host_loss_seen  <= 1'b0;
      setup_kind_done <= 1'b0;
      fin_walk        <= 1'b0;
      fail_cause      <= ST_SUCCESS;
      ret_valid       <= 1'b0;
      prog_pending    <= '0;
    end else begin
      if (ctx_load)
        {rd_mask, wr_mask, pq_mask, pushed_mask, sent_mask, out_mask, out_done_mask, all_sent_mask,
         new_in_mask, old_in_mask, folded_old_mask, folded_new_mask, rd_done_mask, wr_done_mask,
         aborted_mask} <= mask_rdata;

      case (state)

        // ------------------------------------------------------------ reset flush
        ST_INIT: if (act_free) begin
          act_valid     <= 1'b1;
          act           <= '0;
          act.job_valid <= 1'b1;
          act.job       <= job_base(JOB_FLUSH, '0, drive_epoch);
          flush_issued  <= 1'b1;
          state         <= ST_INIT_WAIT;
        end

        ST_INIT_WAIT: if (ev_buf_valid) begin
          if (ev_buf.kind == EV_FLUSH_DONE) begin
            flush_wait <= 1'b0;
            state      <= ST_IDLE;
          end
        end

        // ------------------------------------------------------------ choose a step
        ST_IDLE: begin
          case (idle_choice)
            I_HL_START: begin
              host_loss_seen <= host_loss;
              hl_active      <= 1'b1;
              hl_parents     <= 1'b1;
              hl_index       <= '0;
              err_valid      <= 1'b1;
              err            <= '{ERR_SOURCE, ERR_HOST_LOSS, {17'b0, host_epoch}};
            end
            I_HL: begin
              if (hl_parents) state <= ST_HL_PREAD;
              else if (op_busy[hl_index]) begin
                cur_op <= hl_index;
                state  <= ST_HL_READ;
              end else if (hl_index == 6'd63) hl_active <= 1'b0;
              else hl_index <= hl_index + 6'd1;
            end
            I_SENT: begin
              sent_q <= sent_buf;
              state  <= ST_SENT_CTX;
            end
            I_CMD: begin
              cmd_q <= cmd;
              state <= ST_CMD;
            end
            I_SETUP_FIRST, I_SETUP_OTHER: begin
              cur_op <= (idle_choice == I_SETUP_FIRST) ? setup_first_pick_q : setup_other_pick_q;
              state  <= ST_SETUP_LOOK;
            end
            I_EVENT: begin
              ev <= ev_buf;
              if (ev_buf.kind == EV_FLUSH_DONE) begin
                flush_wait <= 1'b0;
              end else if (ev_buf.kind == EV_ECC_CORRECTED) begin
                count_corrected <= 1'b1;
              end else if (op_busy[ev_buf.op]) begin
                cur_op <= ev_buf.op;
                state  <= ST_EV_DO;
              end else begin
                count_stale <= 1'b1;
              end
            end
            I_CPL: begin
              cpl_q <= cpl_buf;
              state <= ST_CPL_CTX;
            end
            I_WALK: begin
              walk.parent <= walk_pick_q;
              state       <= ST_WALK_READ;
            end
            I_PROG: begin
              cur_op <= prog_pick_q;
              state  <= ST_PROG_LOAD;
            end
            default: ;
          endcase
      end

        // ------------------------------------------------------------ new command
        ST_CMD: begin
          plan_t plan;
          plan = plan_of(cmd_chunks, cmd_members, cmd_level, cmd_q.chunk, cmd_q.blocks, cmd_q.write);
          plan_members <= cmd_members;
          plan_lba     <= cmd_lba;
          plan_count   <= plan.count;
          plan_kind    <= plan.kind;
          plan_need    <= plan.need;
          new_op       <= op_pick;

          parent_busy[parent_sel] <= 1'b1;
          host_lost[parent_sel]   <= 1'b0;
          parent_room[parent_sel] <= 1'b1;
          walk.status      <= cmd_q.status;
          walk.ops         <= '0;
          walk.parent      <= parent_pick;
          walk.first       <= 1'b1;
          walk.stripe      <= cmd_q.stripe;
          walk.chunk       <= cmd_q.chunk;
          walk.rotation    <= cmd_q.rotation;
          walk.blocks_left <= cmd_q.blocks;
          walk.block       <= '0;
          walk.cid         <= cmd_q.cid;
          walk.vd          <= cmd_q.vd;
          walk.write       <= cmd_q.write;
          walk.fua         <= cmd_q.fua;
          walk.stamp       <= cmd_q.stamp;
          if (cmd_q.status != ST_SUCCESS) begin
            // completes at once, and the free parent number only tags the completion
            parent_busy[parent_sel] <= 1'b0;
            state <= ST_REJECT;
          end else begin
            for (int v = 0; v < 8; v++)
              if (cmd_q.vd == 3'(v)) vd_count[7*v +: 7] <= vd_count[7*v +: 7] + 7'd1;
            walk_active[parent_sel]   <= 1'b1;
            parent_count              <= parent_count + 7'd1;
            state <= ST_CREATE;
          end
        end

        ST_REJECT: if (act_free) begin
          action_t a;
          a = '0;
          a.job_valid  = 1'b1;
          a.job        = job_base(JOB_HOST_CPL, '0, host_epoch);
          a.job.parent = walk.parent;
          a.job.cid    = cmd_q.cid;
          a.job.status = cmd_q.status;
          act_valid   <= 1'b1;
          act         <= a;
          count_cpl   <= 1'b1;
          ret_valid   <= 1'b0;
          state       <= state_e'(ret_valid ? ret_state : ST_IDLE);
        end

        // ------------------------------------------------------------ walk
        ST_WALK_READ: state <= ST_WALK_DO;

        ST_WALK_DO: begin
          walk <= walk_rdata;
          if (host_lost[walk.parent] || walk_rdata.status != ST_SUCCESS) begin
            // an abandoned walk ends the command once its operations have
            walk_active[parent_sel] <= 1'b0;
            if (walk_rdata.ops == '0) begin
              ctx.parent <= walk_rdata.parent;
              ctx.cid    <= walk_rdata.cid;
              ctx.status <= ST_SUCCESS;
              fin_walk   <= 1'b1;
              state      <= ST_FIN_PARENT;
            end else begin
              state <= ST_IDLE;
            end
          end else begin
            state <= ST_GEO;
          end
        end

        // A walk works out its next stripe operation over two cycles, the geometry of the
        // virtual drive first and then the chunk count and needs. A new command has its
        // geometry registered while it waits at the head of the queue.
        ST_GEO: begin
          plan_members <= walk_geo.members;
          plan_level   <= walk_geo.level;
          plan_chunks  <= 3'(walk_geo.members - 4'd1 - {3'b0, walk_geo.level});
          plan_lba     <= {2'b0, walk_geo.base} + {2'b0, walk.stripe};
          new_op       <= op_pick;
          state        <= ST_PLAN;
        end

        ST_PLAN: begin
          plan_t plan;
          plan = plan_of(plan_chunks, plan_members, plan_level, walk.chunk, walk.blocks_left, walk.write);
          plan_count <= plan.count;
          plan_kind  <= plan.kind;
          plan_need  <= plan.need;
          state      <= ST_CREATE;
        end

        ST_CREATE: begin
          walk_t   next;
          info_write <= 1'b1;
          info_op    <= new_op;
          info       <= '{walk.parent, walk.fua, plan_lba, walk.stripe, walk.stamp};

          op_busy[op_sel]        <= 1'b1;
          op_first[op_sel]       <= walk.first;
          setup_pending[op_sel]  <= !walk.write;
          op_free_count          <= op_free_count - 7'd1;

          next             = walk;
          next.ops         = walk.ops + 3'd1;
          next.first       = 1'b0;
          next.blocks_left = walk.blocks_left - {6'b0, plan_count};
          next.block       = walk.block + {5'b0, plan_count};
          next.chunk       = '0;
          next.stripe      = walk.stripe + 32'd1;
          next.rotation    = ({1'b0, walk.rotation} + 4'd1 == plan_members) ? 3'd0 : walk.rotation + 3'd1;
          // written even at the end of the walk, because it also holds the status
          if (next.blocks_left == '0) walk_active[parent_sel] <= 1'b0;
          parent_room[parent_sel] <= next.ops < 3'(PARENT_OPS);
          walk_we    <= 1'b1;
          walk_waddr <= walk.parent;
          walk_wdata <= next;

          if (walk.write) begin
            lock_key <= {walk.vd, walk.stripe};
            state    <= ST_LOCK;
          end else begin
            ret_valid <= 1'b0;
            state     <= state_e'(ret_valid ? ret_state : ST_IDLE);
          end
        end

        ST_LOCK: if (!lock_busy) begin
          lock_req_valid <= 1'b1;
          lock_req       <= '{1'b0, new_op, lock_key};
          ret_valid      <= 1'b0;
          state          <= state_e'(ret_valid ? ret_state : ST_IDLE);
        end

        // ------------------------------------------------------------ setup after the lock
        ST_SETUP_LOOK: begin
          setup_pending[op_sel] <= 1'b0;
          ctx <= ctx_rdata;
          loop_index <= '0;
          loop_sub   <= 1'b0;
          first_left <= ctx_rdata.first;
          banks_used <= '0;
          pe         <= '0;
          if (host_lost[ctx_rdata.parent]) begin
            ctx.status <= ST_DATA_XFER_ERROR;
            state      <= ST_FIN_LOCK;
          end else begin
            state <= ST_SETUP_POS;
          end
        end

        ST_SETUP_POS: begin
          // the doubt lookup needs the context, so a partial write picks its kind here
          if (setup_preempt) begin
            ret_valid <= 1'b1;
            ret_state <= state;
            cmd_q     <= cmd;
            state     <= ST_CMD;
          end else if (setup_kind_cycle) begin
            if (doubt_hit || doubt_overflow[ctx.vd]) ctx.kind <= K_RECON;
            setup_kind_done <= 1'b1;
          end else if (setup_step) begin
            logic       need_rd, need_wr, second, pos_done;
            logic [2:0] p;
            action_t    a;
            child_t     c;
            slot_t      s;
            p  = setup_pos;
            a  = '0;
            c  = offer_child;
            s  = slot_pick;
            need_rd  = setup_need_rd;
            need_wr  = setup_need_wr;
            second   = loop_sub;
            pos_done = 1'b1;

            if (!second && need_rd) begin
              // read child: data lands before the descriptor may leave
              a.job_valid       = 1'b1;
              a.job             = job_base(JOB_DRIVE_IN, cur_op, drive_epoch);
              a.job.slot        = s;
              a.job.child       = c;
              a.job.child_gen   = offer_gen;
              a.push_valid      = 1'b1;
              a.member          = geo_map[3*p +: 3];
              a.first           = first_left;
              a.entry           = '{c, offer_gen, 1'b0, cur_op};
              first_left       <= 1'b0;
              pe.rd_child      <= c;
              pe.rd_gen        <= offer_gen;
              pe.rd_slot       <= s;
              rd_mask[p]       <= 1'b1;
              ctx.reads_left   <= ctx.reads_left + 4'd1;
              ctx.children     <= ctx.children + 4'd1;
              ctx.transfers    <= ctx.transfers + 5'd1;
              child_we    <= 1'b1;
              child_waddr <= c;
              child_wdata <= '{1'b1, offer_gen, cur_op, p, 1'b0, s};
              alloc_valid <= 1'b1;
              alloc_child <= c;
              slot_free[slot_sel]           <= 1'b0;
              slot_free_count  <= slot_free_count - 6'd1;
              banks_used[s[4:2]] <= 1'b1;
              if (ctx.kind == K_RMW) begin
                pos_done  = 1'b0;
                loop_sub <= 1'b1;
              end
              act_valid <= 1'b1;
              act       <= a;
            end else if (need_wr) begin
              slot_t ws;
              logic  rmw_second, data;
              rmw_second = second;
              data       = role_data[p];
              // the old P or Q is read straight into the slot where the new one is built
              ws         = (rmw_second && !data) ? pe.rd_slot : s;
              if (data) begin
                a.job_valid     = 1'b1;
                a.job           = job_base(JOB_HOST_IN, cur_op, host_epoch);
                a.job.slot      = ws;
                a.job.slot_gen  = slot_gen_next;
                a.job.parent    = ctx.parent;
                a.job.cid       = ctx.cid;
                a.job.block     = ctx.block + {5'b0, role_chunk[3*p +: 3]} - {5'b0, ctx.chunk};
                ctx.host_left  <= ctx.host_left + 3'd1;
              end
              if (!rmw_second) begin
                a.push_valid    = 1'b1;
                a.member        = geo_map[3*p +: 3];
                a.first         = first_left;
                a.entry         = '{c, offer_gen, 1'b1, cur_op};
                first_left     <= 1'b0;
                pushed_mask[p] <= 1'b1;
              end
              pe.wr_child      <= c;
              pe.wr_gen        <= offer_gen;
              pe.wr_slot       <= ws;
              wr_mask[p]       <= 1'b1;
              ctx.children     <= ctx.children + 4'd1;
              ctx.transfers    <= ctx.transfers + (data ? 5'd1 : 5'd0);
              if (role_p[p]) begin
                pq_mask[p]     <= 1'b1;
                ctx.p_slot     <= ws;
              end
              if (role_q[p]) begin
                pq_mask[p]     <= 1'b1;
                ctx.q_slot     <= ws;
              end
              child_we    <= 1'b1;
              child_waddr <= c;
              child_wdata <= '{1'b1, offer_gen, cur_op, p, 1'b1, ws};
              alloc_valid <= 1'b1;
              alloc_child <= c;
              if (!(rmw_second && !data)) begin
                slot_free[slot_sel]           <= 1'b0;
                slot_free_count    <= slot_free_count - 6'd1;
                banks_used[s[4:2]] <= 1'b1;
              end
              act_valid <= a.job_valid || a.push_valid;
              act       <= a;
            end

            if (pos_done) begin
              loop_sub <= 1'b0;
              if (need_rd || need_wr) begin
                pos_we    <= 1'b1;
                pos_waddr <= {cur_op, p};
                pos_wdata <= pos_next(pe, !second && need_rd, need_wr, c, offer_gen,
                                      (second && !role_data[p]) ? pe.rd_slot : s);
              end
              pe <= '0;
              if ({1'b0, loop_index} + 4'd1 == geo_members) begin
                ctx.setup_done <= 1'b1;
                setup_kind_done <= 1'b0;
                state <= ST_WB;
              end else begin
                loop_index <= loop_index + 3'd1;
              end
            end
          end
        end

        // ------------------------------------------------------------ data path events
        ST_EV_DO: begin
          op_ctx_t    c;
          logic [2:0] p;
          c = ctx_rdata;
          p = child_rdata.pos;
          c.transfers = c.transfers - 5'd1;
          fail_cause <= ST_SUCCESS;
          case (ev.kind)
            EV_HOST_IN_DONE: begin
              p = slot_pos[3*ev.slot +: 3];
              if (ev.status == DS_OK) begin
                new_in_mask[p] <= 1'b1;
                c.host_left = c.host_left - 3'd1;
              end else if (!c.failing) begin
                fail_cause <= ST_DATA_XFER_ERROR;
              end
            end
            EV_PARITY_DONE: begin
              if (ev.status == DS_OK) begin
                if (c.kind == K_RMW) begin
                  if (c.fold_new) folded_new_mask[c.fold_pos] <= 1'b1;
                  else            folded_old_mask[c.fold_pos] <= 1'b1;
                end else if (c.extra_stage == 2'd1) begin
                  c.extra_stage = 2'd2;
                end else begin
                  c.extra_stage = 2'd0;
                  c.parity_done = 1'b1;
                end
              end else if (!c.failing) begin
                fail_cause <= (ev.status == DS_ECC_ERROR) ? ST_WRITE_FAULT : ST_INTERNAL_ERROR;
              end
              c.fold_busy = 1'b0;
            end
            EV_DRIVE_OUT_DONE: begin
              out_done_mask[p] <= 1'b1;
              all_sent_mask[p] <= ev.all_sent;
              if (ev.status == DS_ECC_ERROR && !c.failing) fail_cause <= ST_WRITE_FAULT;
              else if (ev.status == DS_LINK && !c.failing) fail_cause <= ST_NS_NOT_READY;
            end
            EV_DRIVE_IN_DONE: begin
              if (ev.status == DS_OK) begin
                old_in_mask[p] <= 1'b1;
                c.reads_left = c.reads_left - 4'd1;
              end else if (!c.failing) begin
                fail_cause <= (ev.status == DS_LINK) ? ST_NS_NOT_READY : ST_READ_ERROR;
              end
            end
            default: ;
          endcase
          ctx   <= c;
          state <= ST_PROG;
        end

        // ------------------------------------------------------------ child completions
        ST_CPL_CTX: begin
          ch     <= child_rdata;
          cur_op <= child_rdata.op;
          if (child_rdata.busy && child_rdata.gen == cpl_q.gen) begin
            state <= ST_CPL_DO;
          end else begin
            count_stale <= 1'b1;
            err_valid   <= 1'b1;
            err         <= '{ERR_SOURCE, ERR_STALE_CPL, {5'b0, cpl_q.gen, cpl_q.child}};
            state       <= ST_IDLE;
          end
        end

        ST_CPL_DO: begin
          op_ctx_t c;
          logic    failed;
          c = ctx_rdata;
          failed = !cpl_q.aborted && cpl_q.status != ST_SUCCESS;
          fail_cause <= ST_SUCCESS;
          if (ch.write ? ram_wr_done[ch.pos] : ram_rd_done[ch.pos]) begin
            state <= ST_IDLE;
          end else begin
            c.children = c.children - 4'd1;
            if (ch.write) begin
              wr_done_mask[ch.pos] <= 1'b1;
              if (cpl_q.status == ST_SUCCESS && !cpl_q.aborted) c.landed = 1'b1;
              else begin
                c.write_bad = 1'b1;
                if (failed && ram_out_mask[ch.pos]) c.landed = 1'b1;
              end
            end else begin
              rd_done_mask[ch.pos] <= 1'b1;
            end
            if (failed) begin
              c.status = status_worse(c.status, cpl_q.status);
              err_valid <= 1'b1;
              err       <= '{ERR_SOURCE, ERR_CHILD, {1'b0, cpl_q.status, cpl_q.child}};
              if (!c.failing) fail_cause <= cpl_q.status;
            end
            ctx   <= c;
            state <= ST_PROG;
          end
        end

        // ------------------------------------------------------------ descriptors on the wire
        ST_SENT_CTX: begin
          ch     <= child_rdata;
          cur_op <= child_rdata.op;
          state  <= state_e'((child_rdata.write && child_rdata.busy && child_rdata.gen == sent_q.gen) ?
                             ST_SENT_DO : ST_IDLE);
        end

        ST_SENT_DO: begin
          ctx <= ctx_rdata;
          sent_mask[ch.pos] <= 1'b1;
          fail_cause <= ST_SUCCESS;
          // a waiting first setup goes ahead, as from ST_PROG, a cycle sooner
          if (setup_first_found_q && !flush_wait) begin
            prog_pending[op_sel] <= 1'b1;
            state <= ST_WB;
          end else begin
            state <= ST_PROG;
          end
        end

        // ------------------------------------------------------------ progress
        ST_PROG_LOAD: begin
          prog_pending[op_sel] <= 1'b0;
          ctx   <= ctx_rdata;
          state <= ST_PROG;
        end

        ST_PROG: begin
          if (preempt) begin
            ret_valid <= 1'b1;
            ret_state <= state;
            cmd_q     <= cmd;
            state     <= ST_CMD;
          end else if (fail_cause == ST_SUCCESS && setup_first_found_q && !flush_wait && prog_choice != P_WAIT) begin
            // the setup of a first stripe operation goes ahead, this step resumes later
            prog_pending[op_sel] <= 1'b1;
            state <= ST_WB;
          end else if (fail_cause != ST_SUCCESS) begin
            ctx.failing <= 1'b1;
            ctx.status  <= status_worse(ctx.status, fail_cause);
            fail_cause  <= ST_SUCCESS;
            fail_index  <= '0;
            count_op_failed <= 1'b1;
            err_valid <= 1'b1;
            err       <= '{ERR_SOURCE, ERR_OP_FAILED, {3'b0, fail_cause, cur_op}};
            state     <= ST_FAIL_POS;
          end else begin
            prog_step <= prog_choice;
            prog_pos  <= prog_choice_pos;
            case (prog_choice)
              P_WAIT:   state <= ST_WB;
              P_FINISH: state <= ST_FIN_LOCK;
              P_EXTRA: begin
                if (act_free) begin
                  action_t a;
                  a = '0;
                  a.job_valid           = 1'b1;
                  a.job                 = job_base(JOB_PARITY_FOLD, cur_op, drive_epoch);
                  a.job.slot            = ctx.extra_slot;
                  a.job.source_index    = {15'b0, 3'd6};
                  a.job.p_slot          = ctx.p_slot;
                  a.job.fold_p_only     = 1'b1;
                  act_valid       <= 1'b1;
                  act             <= a;
                  ctx.extra_stage <= 2'd3;
                  ctx.transfers   <= ctx.transfers + 5'd1;
                end
              end
              P_GATHER: begin
                gather_index  <= '0;
                gather_job    <= job_base(JOB_PARITY_GEN, cur_op, drive_epoch);
                gather_slots  <= '0;
                gather_chunks <= '0;
                state         <= ST_GATHER_RD;
              end
              default:  state <= ST_PROG_POS;
            endcase
          end
        end

        ST_PROG_POS: state <= ST_PROG_ACT;

        ST_PROG_ACT: begin
          action_t a;
          a = '0;
          case (prog_step)
            P_HOST_OUT: if (act_free) begin
              a.job_valid   = 1'b1;
              a.job         = job_base(JOB_HOST_OUT, cur_op, host_epoch);
              a.job.slot    = pos_rdata.rd_slot;
              a.job.parent  = ctx.parent;
              a.job.cid     = ctx.cid;
              a.job.block   = ctx.block + {5'b0, ctx.next_out};
              act_valid    <= 1'b1;
              act          <= a;
              ctx.next_out  <= ctx.next_out + 3'd1;
              ctx.transfers <= ctx.transfers + 5'd1;
              state         <= ST_PROG;
            end
            P_DRIVE_OUT: if (act_free) begin
              a.job_valid     = 1'b1;
              a.job           = job_base(JOB_DRIVE_OUT, cur_op, drive_epoch);
              a.job.slot      = pos_rdata.wr_slot;
              a.job.child     = pos_rdata.wr_child;
              a.job.child_gen = pos_rdata.wr_gen;
              act_valid      <= 1'b1;
              act            <= a;
              out_mask[prog_pos] <= 1'b1;
              ctx.transfers  <= ctx.transfers + 5'd1;
              if (!ctx.marked) begin
                ctx.marked      <= doubt_hit || doubt_free_found;
                ctx.mark_index  <= doubt_hit ? doubt_index : doubt_free_index;
                ctx.mark_before <= doubt_hit;
                if (!doubt_hit && !doubt_free_found) begin
                  err_valid <= 1'b1;
                  err       <= '{ERR_SOURCE, ERR_DOUBT_FULL, {17'b0, ctx.vd}};
                end
              end
              state <= ST_PROG;
            end
            P_PUSH: if (act_free) begin
              a.push_valid = 1'b1;
              a.member     = geo_map[3*prog_pos +: 3];
              a.first      = 1'b0;
              a.entry      = '{pos_rdata.wr_child, pos_rdata.wr_gen, 1'b1, cur_op};
              act_valid   <= 1'b1;
              act         <= a;
              pushed_mask[prog_pos] <= 1'b1;
              state <= ST_PROG;
            end
            P_FOLD: if (act_free) begin
              logic from_old;
              from_old = fold_old_cand[prog_pos];
              a.job_valid          = 1'b1;
              a.job                = job_base(JOB_PARITY_FOLD, cur_op, drive_epoch);
              a.job.slot           = from_old ? pos_rdata.rd_slot : pos_rdata.wr_slot;
              a.job.source_index   = {15'b0, role_chunk[3*prog_pos +: 3]};
              a.job.p_slot         = ctx.p_slot;
              a.job.q_slot         = ctx.q_slot;
              a.job.q_enable       = geo_level;
              a.job.fold_p_only    = !geo_level;
              act_valid     <= 1'b1;
              act           <= a;
              ctx.fold_busy <= 1'b1;
              ctx.fold_pos  <= prog_pos;
              ctx.fold_new  <= !from_old;
              ctx.transfers <= ctx.transfers + 5'd1;
              state <= ST_PROG;
            end
            P_ABORT: if (abort_ready) begin
              aborted_mask[prog_pos] <= 1'b1;
              state <= ST_PROG;
            end
            default: state <= ST_PROG;
          endcase
        end

        // ------------------------------------------------------------ parity sources
        ST_GATHER_RD: if (preempt) begin
            ret_valid <= 1'b1;
            ret_state <= state;
            cmd_q     <= cmd;
            state     <= ST_CMD;
          end else begin
          state <= ST_GATHER_TAKE;
        end

        ST_GATHER_TAKE: begin
          logic [2:0] chunk;
          chunk = role_chunk[3*gather_index +: 3];
          // the job has room for six sources, so a seventh data chunk is folded into P after
          if (role_data[gather_index] && chunk == 3'd6) begin
            ctx.extra_slot <= wr_mask[gather_index] ? pos_rdata.wr_slot : pos_rdata.rd_slot;
          end else if (role_data[gather_index]) begin
            for (int k = 0; k < 6; k++) begin
              if (chunk == 3'(k)) begin
                gather_slots[5*k +: 5]  <= wr_mask[gather_index] ? pos_rdata.wr_slot : pos_rdata.rd_slot;
                gather_chunks[3*k +: 3] <= chunk;
              end
            end
          end
          if ({1'b0, gather_index} + 4'd1 == geo_members) state <= ST_GATHER_ISSUE;
          else begin
            gather_index <= gather_index + 3'd1;
            state        <= ST_GATHER_RD;
          end
        end

        ST_GATHER_ISSUE: if (act_free) begin
          action_t a;
          a = '0;
          a.job_valid        = 1'b1;
          a.job              = gather_job;
          a.job.source_slot  = gather_slots;
          a.job.source_index = gather_chunks;
          a.job.source_count = (geo_chunks == 3'd7) ? 3'd5 : geo_chunks - 3'd1;
          ctx.extra_stage   <= (geo_chunks == 3'd7) ? 2'd1 : 2'd0;
          a.job.p_slot       = ctx.p_slot;
          a.job.q_slot       = ctx.q_slot;
          a.job.q_enable     = geo_level;
          act_valid         <= 1'b1;
          act               <= a;
          ctx.parity_issued <= 1'b1;
          ctx.transfers     <= ctx.transfers + 5'd1;
          state             <= ST_PROG;
        end

        // ------------------------------------------------------------ failure sweep
        ST_FAIL_POS: begin
          fail_sub <= '0;
          if (preempt) begin
            ret_valid <= 1'b1;
            ret_state <= state;
            cmd_q     <= cmd;
            state     <= ST_CMD;
          end else if (!ctx.setup_done) state <= ST_PROG;
          else if (rd_mask[fail_index] || wr_mask[fail_index]) state <= ST_FAIL_DO;
          else if (fail_index == 3'd7) state <= ST_PROG;
          else fail_index <= fail_index + 3'd1;
        end

        ST_FAIL_DO: begin
          action_t    a;
          logic [2:0] p;
          p = fail_index;
          a = '0;
          // transfers are cancelled whatever their children did, because a child can
          // complete while its data transfer is still open
          case (fail_sub)
            3'd0: begin
              if (rd_mask[p] && !old_in_mask[p]) begin
                if (act_free) begin
                  a.job_valid     = 1'b1;
                  a.job           = job_base(JOB_DRIVE_IN_CANCEL, cur_op, drive_epoch);
                  a.job.slot      = pos_rdata.rd_slot;
                  a.job.child     = pos_rdata.rd_child;
                  a.job.child_gen = pos_rdata.rd_gen;
                  act_valid <= 1'b1;
                  act       <= a;
                  fail_sub  <= 3'd1;
                end
              end else begin
                fail_sub <= 3'd1;
              end
            end
            3'd1: begin
              if (wr_mask[p] && out_mask[p] && !out_done_mask[p]) begin
                if (act_free) begin
                  a.job_valid     = 1'b1;
                  a.job           = job_base(JOB_DRIVE_OUT_CANCEL, cur_op, drive_epoch);
                  a.job.slot      = pos_rdata.wr_slot;
                  a.job.child     = pos_rdata.wr_child;
                  a.job.child_gen = pos_rdata.wr_gen;
                  act_valid <= 1'b1;
                  act       <= a;
                  fail_sub  <= 3'd2;
                end
              end else begin
                fail_sub <= 3'd2;
              end
            end
            3'd2: begin
              if (!wr_mask[p] || wr_done_mask[p]) begin
                fail_sub <= 3'd3;
              end else if (!pushed_mask[p]) begin
                // never queued, so no completion will come, and the write did not succeed
                wr_done_mask[p] <= 1'b1;
                ctx.children    <= ctx.children - 4'd1;
                ctx.write_bad   <= 1'b1;
                fail_sub        <= 3'd3;
              end else if (!out_mask[p]) begin
                fail_sub <= 3'd4;
              end else if (out_done_mask[p] && !all_sent_mask[p] && !aborted_mask[p]) begin
                if (abort_ready) begin
                  aborted_mask[p] <= 1'b1;
                  fail_sub        <= 3'd3;
                end
              end else begin
                // data still leaving is cancelled above, and its end decides the abort
                fail_sub <= 3'd3;
              end
            end
            3'd4: begin
              if (!cancel_given || aborted_mask[p]) fail_sub <= 3'd3;
              else if (abort_ready) begin
                aborted_mask[p] <= 1'b1;
                fail_sub        <= 3'd3;
              end
            end
            default: begin
              if (ctx.write && wr_mask[p] && role_data[p] && !new_in_mask[p] &&
                  !(ctx.kind == K_RECON && !role_touched[p])) begin
                if (act_free) begin
                  a.job_valid = 1'b1;
                  a.job       = job_base(JOB_HOST_IN_CANCEL, cur_op, host_epoch);
                  a.job.slot  = pos_rdata.wr_slot;
                  act_valid  <= 1'b1;
                  act        <= a;
                  state      <= state_e'((p == 3'd7) ? ST_PROG : ST_FAIL_POS);
                  fail_index <= p + 3'd1;
                end
              end else begin
                state      <= state_e'((p == 3'd7) ? ST_PROG : ST_FAIL_POS);
                fail_index <= p + 3'd1;
              end
            end
          endcase
        end

        // ------------------------------------------------------------ finish
        ST_FIN_LOCK: if (!lock_busy) begin
          if (ctx.write) begin
            lock_req_valid <= 1'b1;
            lock_req       <= '{1'b1, cur_op, 35'd0};
          end
          fin_index  <= '0;
          fin_sub    <= 1'b0;
          fin_walk   <= 1'b0;
          state      <= ST_FIN_POS;
        end

        ST_FIN_POS: begin
          if (preempt) begin
            ret_valid <= 1'b1;
            ret_state <= state;
            cmd_q     <= cmd;
            state     <= ST_CMD;
          end else if (!ctx.setup_done) state <= ST_FIN_PARENT;
          else if (rd_mask[fin_index] || wr_mask[fin_index]) state <= ST_FIN_FREE;
          else if (fin_index == 3'd7) state <= ST_FIN_PARENT;
          else fin_index <= fin_index + 3'd1;
        end

        // the read child and its slot first, then the write child and its own slot
        ST_FIN_FREE: begin
          if (!fin_sub && rd_mask[fin_index]) begin
            slot_free[slot_sel] <= 1'b1;
            slot_free_count <= slot_free_count + 6'd1;
            child_we    <= 1'b1;
            child_waddr <= pos_rdata.rd_child;
            child_wdata <= '0;
          end else if (wr_mask[fin_index]) begin
            if (!rd_mask[fin_index] || pos_rdata.rd_slot != pos_rdata.wr_slot) begin
              slot_free[slot_sel] <= 1'b1;
              slot_free_count <= slot_free_count + 6'd1;
            end
            child_we    <= 1'b1;
            child_waddr <= pos_rdata.wr_child;
            child_wdata <= '0;
          end
          if (!fin_sub && rd_mask[fin_index] && wr_mask[fin_index]) begin
            fin_sub <= 1'b1;
          end else begin
            fin_sub <= 1'b0;
            if (fin_index == 3'd7) state <= ST_FIN_PARENT;
            else begin
              fin_index <= fin_index + 3'd1;
              state     <= ST_FIN_POS;
            end
          end
        end

        ST_FIN_PARENT: begin
          logic    parent_done;
          logic    lost;
          status_t status;
          action_t a;
          parent_done = fin_walk || (walk_rdata.ops == 3'd1 && !walk_active[ctx.parent]);
          lost        = host_lost[ctx.parent];
          status      = status_worse(walk_rdata.status, ctx.status);
          a = '0;
          if (!parent_done || lost || act_free) begin
            if (!fin_walk) begin
              prog_pending[op_sel]    <= 1'b0;
              op_busy[op_sel]         <= 1'b0;
              op_first[op_sel]        <= 1'b0;
              op_free_count           <= op_free_count + 7'd1;
              parent_room[parent_sel] <= 1'b1;
              walk_we                 <= 1'b1;
              walk_waddr              <= ctx.parent;
              walk_wdata              <= walk_rdata;
              walk_wdata.status       <= status;
              walk_wdata.ops          <= walk_rdata.ops - 3'd1;
            end
            if (parent_done) begin
              if (lost) begin
                count_dropped <= 1'b1;
              end else begin
                a.job_valid   = 1'b1;
                a.job         = job_base(JOB_HOST_CPL, '0, host_epoch);
                a.job.parent  = ctx.parent;
                a.job.cid     = ctx.cid;
                a.job.status  = status;
                act_valid    <= 1'b1;
                act          <= a;
                count_cpl    <= 1'b1;
              end
              parent_busy[parent_sel] <= 1'b0;
              parent_count            <= parent_count - 7'd1;
              for (int v = 0; v < 8; v++)
                if (walk_rdata.vd == 3'(v)) vd_count[7*v +: 7] <= vd_count[7*v +: 7] - 7'd1;
            end
            fin_walk   <= 1'b0;
            state      <= ST_IDLE;
          end
        end

        // ------------------------------------------------------------ host link loss
        ST_HL_PREAD: state <= ST_HL_PARENT;

        ST_HL_PARENT: begin
          // every open command loses its host: stop its walk and drop its completion
          if (parent_busy[hl_index]) begin
            host_lost[parent_sel]   <= 1'b1;
            walk_active[parent_sel] <= 1'b0;
            if (walk_rdata.ops == '0) begin
              parent_busy[parent_sel] <= 1'b0;
              parent_count            <= parent_count - 7'd1;
              for (int v = 0; v < 8; v++)
                if (walk_rdata.vd == 3'(v)) vd_count[7*v +: 7] <= vd_count[7*v +: 7] - 7'd1;
              count_dropped <= 1'b1;
            end
          end
          if (hl_index == 6'd63) begin
            hl_parents <= 1'b0;
            hl_index   <= '0;
          end else begin
            hl_index <= hl_index + 6'd1;
          end
          state <= ST_IDLE;
        end

        ST_HL_READ: state <= ST_HL_DO;

        ST_HL_DO: begin
          ctx <= ctx_rdata;
          fail_cause <= ST_SUCCESS;
          if (hl_index == 6'd63) hl_active <= 1'b0;
          else hl_index <= hl_index + 6'd1;
          if (!ctx_rdata.setup_done || ctx_rdata.failing) begin
            state <= ST_IDLE;
          end else if (ctx_rdata.write && ctx_rdata.host_left != '0) begin
            fail_cause <= ST_DATA_XFER_ERROR;
            state      <= ST_PROG;
          end else if (!ctx_rdata.write) begin
            ctx.discard <= 1'b1;
            state       <= ST_PROG;
          end else begin
            state <= ST_IDLE;
          end
        end

        // ------------------------------------------------------------ write back
        ST_WB: state <= ST_IDLE;

        default: state <= ST_IDLE;
      endcase
    end
  end

  // ------------------------------------------------------------------------------------
  // helpers

  function automatic pos_entry_t pos_next(pos_entry_t current, logic read_now, logic write_now,
                                          child_t child, child_gen_t gen, slot_t slot);
    pos_entry_t e;
    e = current;
    if (read_now) begin
      e.rd_child = child;
      e.rd_gen   = gen;
      e.rd_slot  = slot;
    end else if (write_now) begin
      e.wr_child = child;
      e.wr_gen   = gen;
      e.wr_slot  = slot;
    end
    return e;
  endfunction

  // status
  assign parents_open  = parent_count;
  assign ops_open      = 7'd64 - op_free_count;
  assign slots_free    = slot_free_count;
  assign children_free = child_free_count;
endmodule
