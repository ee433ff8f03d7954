// Walk stage of the command tree.
// It owns the parents and their walks and makes the stripe operations, one pass at a
// time: a new command, then an operation-done message, then the next stripe of a walk,
// then a step of the host-loss sweep. A pass plans the operation over a few registered
// cycles and writes its record, its start entry and its walk word in the last one.
module cmd_walk
  import hba_pkg::*;
  import cmd_pkg::*;
#(
  parameter int PARENT_OPS = 4,   // open stripe operations per command
  parameter int OP_RESERVE = 4    // stripe operations kept for new commands
) (
  input  logic            clk,
  input  logic            rst,

  input  logic            cmd_valid,
  output logic            cmd_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  cmd_t            cmd,            // its loss count is compared in the front end
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic            cmd_lost,
  input  vd_entry_t [7:0] vd_table,
  output logic [7:0]      vd_busy,
  output logic [7:0][6:0] vd_open,
  input  logic            flush_wait,

  input  epoch_t          host_epoch,
  input  logic            host_loss,
  output logic [63:0]     host_lost,

  output logic            acquire_valid,
  output lock_req_t       acquire,

  output logic            record_write,
  output op_t             record_op,
  output op_record_t      record,
  output op_start_t       record_start,
  output logic            read_valid,
  output logic            read_first,
  output start_entry_t    read_entry,
  output logic            info_write,
  output op_t             info_op,
  output op_info_t        info,

  input  logic            done_valid,
  output logic            done_ready,
  input  op_done_t        done,

  output logic            cpl_out_valid,
  input  logic            cpl_out_ready,
  output dp_job_t         cpl_out,

  output logic [6:0]      parents_open,
  output logic [6:0]      ops_open,
  output logic            count_cpl,
  output logic            count_dropped,

  output logic            command_take,
  output parent_t         command_parent,
  output logic [15:0]     command_cid
);
  // a command's status, its open operations and the rest of its walk
  typedef struct packed {
    status_t     status;
    logic [2:0]  ops;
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

  typedef enum logic [3:0] {
    W_IDLE, W_READ, W_PLAN, W_ROLE, W_MAKE,
    W_DONE_READ, W_DONE_MERGE, W_DONE_END,
    W_SWEEP_READ, W_SWEEP_END
  } phase_e;

  phase_e phase;

  // ------------------------------------------------------------------------------------
  // tables

  logic [63:0] busy, walking, room, sweep;
  logic [7:0][6:0] vd_count;

  logic       parent_valid, parent_pop, parent_push;
  parent_t    parent_head, parent_back;
  logic [6:0] parent_free;
  logic       op_valid, op_pop, op_push;
  op_t        op_head, op_back;
  logic [6:0] op_free;

  cmd_free_list u_parents (
    .clk(clk), .rst(rst), .head_valid(parent_valid), .head(parent_head), .pop(parent_pop),
    .push(parent_push), .push_number(parent_back), .free_count(parent_free));
  cmd_free_list u_ops (
    .clk(clk), .rst(rst), .head_valid(op_valid), .head(op_head), .pop(op_pop),
    .push(op_push), .push_number(op_back), .free_count(op_free));

  logic    walk_we, walk_re;
  parent_t walk_waddr, walk_raddr;
  walk_t   walk_wdata, walk_rdata;
  ram_sdp #(.WIDTH($bits(walk_t)), .DEPTH_LOG2(6)) u_walk (
    .wr_clk(clk), .wr_en(walk_we), .wr_addr(walk_waddr), .wr_data(walk_wdata),
    .rd_clk(clk), .rd_en(walk_re), .rd_addr(walk_raddr), .rd_data(walk_rdata));

  for (genvar v = 0; v < 8; v++) begin : g_vd
    assign vd_open[v] = vd_count[v];
    assign vd_busy[v] = vd_count[v] != '0;
  end

  // ------------------------------------------------------------------------------------
  // command at the head of the queue

  // The head stays until it is taken, so its geometry is registered in every cycle and
  // is ready by the second cycle it is shown.
  logic        head_seen;
  logic [3:0]  head_members;
  logic        head_level;
  logic [2:0]  head_chunks;
  logic [23:0] head_map;
  logic [33:0] head_lba;
  // whole table entries are read, and enable and stripes are not needed here
  /* verilator lint_off UNUSEDSIGNAL */
  vd_entry_t   head_geo;
  vd_entry_t   walk_geo;
  op_done_t    d_msg;
  /* verilator lint_on UNUSEDSIGNAL */
  assign head_geo = vd_table[cmd.vd];

  always_ff @(posedge clk) begin
    if (rst) head_seen <= 1'b0;
    else     head_seen <= cmd_valid && !cmd_ready;
    head_members <= head_geo.members;
    head_level   <= head_geo.level;
    head_chunks  <= 3'(head_geo.members - 4'd1 - {3'b0, head_geo.level});
    head_map     <= head_geo.map;
    head_lba     <= {2'b0, head_geo.base} + {2'b0, cmd.stripe};
  end

  // ------------------------------------------------------------------------------------
  // pickers

  logic    walk_found, walk_found_q, sweep_found, sweep_found_q;
  parent_t walk_pick, walk_pick_q, sweep_pick, sweep_pick_q;
  logic [63:0] make_mask;
  logic        op_room;


  cmd_first_one #(.GROUPS(8), .GROUP_SIZE(8)) u_pick_walk (
    .bits(busy & walking & room & ~make_mask), .found(walk_found), .index(walk_pick));
  cmd_first_one #(.GROUPS(8), .GROUP_SIZE(8)) u_pick_sweep (
    .bits(sweep & busy & ~make_mask), .found(sweep_found), .index(sweep_pick));

  always_ff @(posedge clk) begin
    walk_found_q  <= walk_found;
    walk_pick_q   <= walk_pick;
    sweep_found_q <= sweep_found;
    sweep_pick_q  <= sweep_pick;
    op_room       <= op_free > 7'(OP_RESERVE) + {6'b0, op_pop};
  end

  // ------------------------------------------------------------------------------------
  // pass registers

  walk_t       w;
  parent_t     w_parent;
  op_t         w_op;
  logic        w_cmd, w_first, w_rejected, w_lost, w_abandon;
  logic [3:0]  g_members;
  logic        g_level;
  logic [2:0]  g_chunks;
  logic [23:0] g_map;
  logic [33:0] g_lba;
  logic [2:0]  p_count;
  op_kind_e    p_kind;
  logic [3:0]  p_need;
  position_plan_t [7:0] r_position;
  logic [7:0][2:0]      r_order;
  walk_t       w_next;
  walk_t       d_word;
  logic        d_last;
  status_t     d_status;

  assign walk_geo = vd_table[walk_rdata.vd];

  // the parent of a pass in its last cycle is masked, because the pick lags the flags
  assign make_mask = (phase == W_MAKE) ? (64'd1 << w_parent) : '0;

  // ------------------------------------------------------------------------------------
  // select

  logic take_cmd, take_done, take_walk, take_sweep, idle;
  assign idle       = phase == W_IDLE;
  assign take_cmd   = idle && cmd_valid && head_seen && !flush_wait && parent_valid &&
                      (cmd.status != ST_SUCCESS || op_valid);
  assign take_done  = idle && !take_cmd && done_valid;
  assign take_walk  = idle && !take_cmd && !done_valid && walk_found_q && op_room && !flush_wait;
  assign take_sweep = idle && !take_cmd && !done_valid && !take_walk && sweep_found_q;

  assign cmd_ready  = take_cmd;
  assign done_ready = take_done;

  assign command_take   = take_cmd;
  assign command_parent = parent_head;
  assign command_cid    = cmd.cid;

  always_comb begin
    walk_re    = take_done || take_walk || take_sweep;
    walk_raddr = take_done ? done.parent : take_walk ? walk_pick_q : sweep_pick_q;
  end

  // ------------------------------------------------------------------------------------
  // planning

  // chunk count, kind and slot need
  always_ff @(posedge clk) begin
    if (phase == W_PLAN) begin
      logic [3:0] room_left;
      logic [2:0] count;
      room_left = {1'b0, g_chunks} - {1'b0, w.chunk};
      count     = (w.blocks_left < {5'b0, room_left}) ? w.blocks_left[2:0] : room_left[2:0];
      p_count  <= count;
      if (!w.write) begin
        p_kind <= K_READ;
        p_need <= {1'b0, count};
      end else if (w.chunk == '0 && count == g_chunks) begin
        p_kind <= K_FULL;
        p_need <= g_members;
      end else begin
        p_kind <= K_RMW;
        p_need <= {count, 1'b1} + {3'b0, g_level};
      end
    end
  end

  // role of each set position and the setup visit order, which starts at the first data
  // chunk of the operation
  always_ff @(posedge clk) begin
    if (phase == W_ROLE) begin
      logic [3:0] start;
      start = {1'b0, w.chunk} + {3'b0, g_level} + g_members - {1'b0, w.rotation};
      if (start >= g_members) start = start - g_members;
      for (int p = 0; p < 8; p++) begin
        logic [3:0]     offset, visit;
        logic [2:0]     chunk;
        position_plan_t plan;
        offset = 4'(p) + {1'b0, w.rotation} + 4'd1;
        if (offset >= g_members) offset = offset - g_members;
        chunk = 3'(offset - 4'd1 - {3'b0, g_level});
        if (4'(p) >= g_members)              plan.role = ROLE_NONE;
        else if (offset == 4'd0)             plan.role = ROLE_P;
        else if (g_level && offset == 4'd1)  plan.role = ROLE_Q;
        else                                 plan.role = ROLE_DATA;
        plan.chunk   = chunk;
        plan.touched = 4'(p) < g_members && offset > {3'b0, g_level} &&
                       chunk >= w.chunk && {1'b0, chunk} < {1'b0, w.chunk} + {1'b0, p_count};
        plan.member  = g_map[3*p +: 3];
        r_position[p] <= plan;
        visit = start + 4'(p);
        if (visit >= g_members) visit = visit - g_members;
        r_order[p] <= visit[2:0];
      end

      w_next             <= w;
      w_next.ops         <= w.ops + 3'd1;
      w_next.blocks_left <= w.blocks_left - {6'b0, p_count};
      w_next.block       <= w.block + {5'b0, p_count};
      w_next.chunk       <= '0;
      w_next.stripe      <= w.stripe + 32'd1;
      w_next.rotation    <= ({1'b0, w.rotation} + 4'd1 == g_members) ? 3'd0 : w.rotation + 3'd1;
    end
  end

  // ------------------------------------------------------------------------------------
  // completion queue

  // A pass loads its HOST_CPL into cpl_job, and the queue takes it from there whenever it
  // has room. The room flag is a register, so a pass stalls only on a full queue and
  // never waits on the job port's ready, which the engine's jobs also drive.
  localparam int CPL_DEPTH = 4;

  typedef struct packed {
    epoch_t  epoch;
    parent_t parent;
    logic [15:0] cid;
    status_t status;
  } cpl_entry_t;

  logic       cpl_valid, cpl_room, cpl_push, cpl_pop;
  cpl_entry_t cpl_job;
  cpl_entry_t cpl_store [CPL_DEPTH];
  logic [1:0] cpl_write_pointer, cpl_read_pointer;
  logic [2:0] cpl_count, cpl_count_next;

  assign cpl_push       = cpl_valid && cpl_room;
  assign cpl_pop        = cpl_out_valid && cpl_out_ready;
  assign cpl_count_next = cpl_count + {2'b0, cpl_push} - {2'b0, cpl_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_count         <= '0;
      cpl_room          <= 1'b1;
      cpl_write_pointer <= '0;
      cpl_read_pointer  <= '0;
    end else begin
      cpl_count <= cpl_count_next;
      cpl_room  <= cpl_count_next != 3'(CPL_DEPTH);
      if (cpl_push) cpl_write_pointer <= cpl_write_pointer + 2'd1;
      if (cpl_pop)  cpl_read_pointer  <= cpl_read_pointer + 2'd1;
    end
    if (cpl_push)
      cpl_store[cpl_write_pointer] <= cpl_job;
  end

  always_comb begin
    cpl_entry_t head;
    head           = cpl_store[cpl_read_pointer];
    cpl_out_valid  = cpl_count != '0;
    cpl_out        = '0;
    cpl_out.kind   = JOB_HOST_CPL;
    cpl_out.epoch  = head.epoch;
    cpl_out.parent = head.parent;
    cpl_out.cid    = head.cid;
    cpl_out.status = head.status;
  end

  // ------------------------------------------------------------------------------------
  // make

  // A walk that lost its host or failed creates nothing, but a new command always does
  // because its lock acquire is already in. Its parent is then flagged as lost, which
  // covers a loss anywhere from the frame to this cycle. The parent's host-lost flag is
  // already in w_lost, because only a loss, which sets both, can raise it during a pass.
  logic make, create, make_op, make_stall, cpl_may, lost_now, parent_end;
  assign lost_now   = w_lost || host_loss;
  assign make       = phase == W_MAKE && !make_stall;
  assign create     = !w_rejected && (w_cmd || (!w_abandon && !lost_now));
  assign make_op    = make && create;
  assign parent_end = phase == W_MAKE && !w_cmd && !create && w.ops == '0;

  // A pass that may complete its parent stalls on a full completion queue. The stall
  // leaves the loss out, so it can also hold a pass that turns out to complete nothing,
  // which only waits for the queue to drain.
  assign cpl_may    = (phase == W_MAKE && (w_rejected || (!w_cmd && w_abandon && w.ops == '0))) ||
                      (phase == W_DONE_END && d_word.ops == '0);
  assign make_stall = cpl_may && cpl_valid && !cpl_room;

  always_comb begin
    record_write = make_op;
    record_op    = w_op;
    record          = '0;
    record.kind     = p_kind;
    record.write    = w.write;
    record.first    = w_first;
    record.parent   = w_parent;
    record.vd       = w.vd;
    record.cid      = w.cid;
    record.block    = w.block;
    record.chunk    = w.chunk;
    record.count    = p_count;
    record.stripe   = w.stripe;
    record.level    = g_level;
    record.members  = g_members;
    record.position = r_position;
    record.order    = r_order;
    record_start    = {w_first, p_need};
    read_valid      = make_op && !w.write;
    read_first      = w_first;
    read_entry      = {w_op, p_need, 1'b0};
  end

  // ------------------------------------------------------------------------------------
  // sequencer

  logic       done_end, sweep_end, free_parent, s_busy, d_walking;
  parent_t    free_parent_number;
  vd_t        free_parent_vd;
  assign done_end  = phase == W_DONE_END && !make_stall;
  assign sweep_end = phase == W_SWEEP_END;

  // the parent and its drive follow the phase alone, so only the flag waits for the loss
  always_comb begin
    free_parent = (make && (w_rejected || parent_end)) || (done_end && d_last) ||
                  (sweep_end && s_busy && walk_rdata.ops == '0);
    free_parent_number = (phase == W_DONE_END) ? d_msg.parent : w_parent;
    case (phase)
      W_DONE_END:  free_parent_vd = d_word.vd;
      W_SWEEP_END: free_parent_vd = walk_rdata.vd;
      default:     free_parent_vd = w.vd;
    endcase
  end

  // The walk word is written in the last cycle of its pass, because the next pass may read
  // the same parent in the cycle after.
  always_comb begin
    walk_we    = make_op || done_end;
    walk_waddr = make_op ? w_parent : d_msg.parent;
    walk_wdata = w_next;
    if (!make_op) begin
      walk_wdata        = d_word;
      walk_wdata.status = d_status;
    end
  end

  assign parent_pop  = take_cmd;
  assign op_pop      = (take_cmd && cmd.status == ST_SUCCESS) || (make_op && !w_cmd);
  assign parent_push = free_parent;
  assign parent_back = free_parent_number;
  assign op_push     = take_done;
  assign op_back     = done.op;

  always_ff @(posedge clk) begin
    info_write    <= 1'b0;
    count_cpl     <= 1'b0;
    count_dropped <= 1'b0;
    if (acquire_valid) acquire_valid <= 1'b0;
    if (cpl_valid && cpl_room) cpl_valid <= 1'b0;
    if (host_loss) w_lost <= 1'b1;

    if (rst) begin
      phase         <= W_IDLE;
      acquire_valid <= 1'b0;
      cpl_valid     <= 1'b0;
    end else begin
      case (phase)
        W_IDLE: begin
          if (take_cmd) begin
            w.status      <= cmd.status;
            w.ops         <= '0;
            w.stripe      <= cmd.stripe;
            w.chunk       <= cmd.chunk;
            w.rotation    <= cmd.rotation;
            w.blocks_left <= cmd.blocks;
            w.block       <= '0;
            w.cid         <= cmd.cid;
            w.vd          <= cmd.vd;
            w.write       <= cmd.write;
            w.fua         <= cmd.fua;
            w.stamp       <= cmd.stamp;
            w_parent      <= parent_head;
            w_op          <= op_head;
            w_cmd         <= 1'b1;
            w_first       <= 1'b1;
            w_rejected    <= cmd.status != ST_SUCCESS;
            w_abandon     <= 1'b0;
            w_lost        <= cmd_lost || host_loss;
            g_members     <= head_members;
            g_level       <= head_level;
            g_chunks      <= head_chunks;
            g_map         <= head_map;
            g_lba         <= head_lba;
            if (cmd.status == ST_SUCCESS && cmd.write) begin
              acquire_valid <= 1'b1;
              acquire       <= {1'b0, op_head, cmd.vd, cmd.stripe};
            end
            phase <= W_PLAN;
          end else if (take_done) begin
            d_msg <= done;
            phase <= W_DONE_READ;
          end else if (take_walk) begin
            w_parent <= walk_pick_q;
            phase    <= W_READ;
          end else if (take_sweep) begin
            w_parent <= sweep_pick_q;
            phase    <= W_SWEEP_READ;
          end
        end

        // next stripe of a walk
        W_READ: begin
          w             <= walk_rdata;
          w_op          <= op_head;
          w_cmd         <= 1'b0;
          w_first       <= 1'b0;
          w_rejected    <= 1'b0;
          w_abandon     <= walk_rdata.status != ST_SUCCESS;
          w_lost        <= host_lost[w_parent] || host_loss;
          g_members     <= walk_geo.members;
          g_level       <= walk_geo.level;
          g_chunks      <= 3'(walk_geo.members - 4'd1 - {3'b0, walk_geo.level});
          g_map         <= walk_geo.map;
          g_lba         <= {2'b0, walk_geo.base} + {2'b0, walk_rdata.stripe};
          phase         <= W_PLAN;
        end

        W_PLAN: phase <= W_ROLE;
        W_ROLE: phase <= W_MAKE;

        W_MAKE: if (!make_stall) begin
          if (make_op) begin
            info_write <= 1'b1;
            info_op    <= w_op;
            info       <= {w_parent, w.fua, g_lba, w.stripe, w.stamp};
            if (w.write && !w_cmd) begin
              acquire_valid <= 1'b1;
              acquire       <= {1'b0, w_op, w.vd, w.stripe};
            end
          end
          if (w_rejected || parent_end) begin
            if (lost_now) begin
              count_dropped <= 1'b1;
            end else begin
              cpl_valid   <= 1'b1;
              cpl_job.epoch  <= host_epoch;
              cpl_job.parent <= w_parent;
              cpl_job.cid    <= w.cid;
              cpl_job.status <= w.status;
              count_cpl   <= 1'b1;
            end
          end
          phase <= W_IDLE;
        end

        // an operation is done
        W_DONE_READ: begin
          d_word <= walk_rdata;
          phase  <= W_DONE_MERGE;
        end

        W_DONE_MERGE: begin
          d_status   <= status_worse(d_word.status, d_msg.status);
          d_word.ops <= d_word.ops - 3'd1;
          d_walking  <= walking[d_msg.parent] && !host_loss;
          phase      <= W_DONE_END;
        end

        W_DONE_END: if (!make_stall) begin
          if (d_last) begin
            if (host_lost[d_msg.parent] || host_loss) begin
              count_dropped <= 1'b1;
            end else begin
              cpl_valid      <= 1'b1;
              cpl_job.epoch  <= host_epoch;
              cpl_job.parent <= d_msg.parent;
              cpl_job.cid    <= d_word.cid;
              cpl_job.status <= d_status;
              count_cpl      <= 1'b1;
            end
          end
          phase <= W_IDLE;
        end

        // host-loss sweep: drop a parent with no open operation
        W_SWEEP_READ: begin
          s_busy <= busy[w_parent];
          phase  <= W_SWEEP_END;
        end

        W_SWEEP_END: begin
          if (free_parent) count_dropped <= 1'b1;
          phase <= W_IDLE;
        end

        default: phase <= W_IDLE;
      endcase
    end
  end

  // The parent's walk is over once its walking flag is clear, which a loss clears at once.
  // The flag is taken a cycle early, since nothing but a loss changes it in between.
  assign d_last = d_word.ops == '0 && (!d_walking || host_loss);

  // ------------------------------------------------------------------------------------
  // parent flags

  always_ff @(posedge clk) begin
    if (rst) begin
      busy      <= '0;
      walking   <= '0;
      room      <= '0;
      sweep     <= '0;
      host_lost <= '0;
    end else begin
      for (int p = 0; p < 64; p++) begin
        // a loss takes every busy parent
        if (host_loss) begin
          walking[p] <= 1'b0;
          if (busy[p]) begin
            host_lost[p] <= 1'b1;
            sweep[p]     <= 1'b1;
          end
        end

        if (make && w_parent == 6'(p)) begin
          if (make_op) begin
            busy[p]    <= 1'b1;
            room[p]    <= w_next.ops < 3'(PARENT_OPS);
            walking[p] <= w_next.blocks_left != '0 && !lost_now;
            if (w_cmd) host_lost[p] <= lost_now;
          end else begin
            walking[p] <= 1'b0;
          end
        end

        if (done_end && d_msg.parent == 6'(p)) room[p] <= 1'b1;
        if (take_sweep && sweep_pick_q == 6'(p)) sweep[p] <= 1'b0;

        if (free_parent && free_parent_number == 6'(p)) begin
          busy[p]      <= 1'b0;
          walking[p]   <= 1'b0;
          host_lost[p] <= 1'b0;
          sweep[p]     <= 1'b0;
        end
      end
    end
  end

  // open commands of each virtual drive
  always_ff @(posedge clk) begin
    if (rst) begin
      vd_count <= '0;
    end else begin
      for (int v = 0; v < 8; v++) begin
        logic up, down;
        up   = take_cmd && cmd.status == ST_SUCCESS && cmd.vd == 3'(v);
        down = free_parent && !(make && w_rejected) && free_parent_vd == 3'(v);
        vd_count[v] <= vd_count[v] + {6'b0, up} - {6'b0, down};
      end
    end
  end

  assign parents_open = 7'd64 - parent_free;
  assign ops_open     = 7'd64 - op_free;
endmodule
