// Drive TX arbiter and descriptor framing.
// ABORT frames go first. Among descriptors the first children of parents have a class of
// their own, served round robin over the members, except that after STREAK of them in a
// row while an ordinary descriptor waits, one ordinary descriptor goes. A child that the
// tree manager has cancelled before it was given is dropped here and reported as
// aborted. Frames given to the link are remembered in order, so that each wire pulse
// names the child whose descriptor has left.
module cmd_drive_tx
  import hba_pkg::*;
  import cmd_pkg::*;
#(
  parameter int STREAK = 4
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic [7:0]            first_valid,
  input  queue_entry_t [7:0]    first_head,
  input  logic [7:0]            norm_valid,
  input  queue_entry_t [7:0]    norm_head,
  input  logic [7:0]            room,
  output logic [7:0]            first_pop,
  output logic [7:0]            norm_pop,
  output logic                  give_valid,
  output member_t               give_member,
  output child_ref_t            give,

  input  logic                  cancel_valid,
  input  child_t                cancel_child,
  output logic                  cancel_given,
  input  logic                  alloc_valid,
  input  child_t                alloc_child,
  output logic                  drop_valid,
  input  logic                  drop_ready,
  output child_cpl_t            drop,

  input  logic                  abort_valid,
  output logic                  abort_ready,
  input  child_ref_t            abort_ref,

  input  logic                  info_write,
  input  op_t                   info_op,
  input  op_info_t              info,

  input  logic                  hold,
  input  logic                  loss,
  input  epoch_t                drive_epoch,
  input  logic [15:0]           stamp,

  output logic                  drive_desc_out_valid,
  input  logic                  drive_desc_out_ready,
  output frame_word_t           drive_desc_out,
  input  logic                  drive_desc_sent,

  output logic                  sent_valid,
  input  logic                  sent_ready,
  output child_ref_t            sent,

  input  logic                  latency_clear,
  output logic [15:0]           latency_max,
  output logic                  count_desc,
  output logic                  count_abort,
  output logic                  count_sent_lost
);
  // child flags: given to the link, or cancelled before that
  logic [255:0] given, cancelled;

  logic run;
  always_ff @(posedge clk or posedge rst) begin
    if (rst) run <= 1'b0;
    else     run <= 1'b1;
  end

  // A cancel is registered before it acts, which keeps the tree manager's failure sweep
  // out of the take. The answer comes a cycle later, counts a take of that same cycle,
  // and holds until the next cancel.
  logic   cancel_q_valid;
  child_t cancel_q_child;
  always_ff @(posedge clk) begin
    cancel_q_valid <= !rst && cancel_valid;
    if (cancel_valid) cancel_q_child <= cancel_child;
  end
  // A descriptor starts its frame a cycle after its take and only then counts as given,
  // so the answer also looks at the frame starting now.
  logic take_q, frame_cancel;
  assign cancel_given = given[cancel_q_child] || (give_valid && give.child == cancel_q_child);

  // operation details for the descriptor payload
  logic     info_re;
  op_t      info_raddr;
  op_info_t info_rdata;
  ram_sdp #(.WIDTH($bits(op_info_t)), .DEPTH_LOG2(6)) u_info (
    .wr_clk(clk), .wr_en(info_write), .wr_addr(info_op), .wr_data(info),
    .rd_clk(clk), .rd_en(info_re), .rd_addr(info_raddr), .rd_data(info_rdata));

  // aborts waiting for the wire
  logic       abort_q_valid, abort_q_pop;
  child_ref_t abort_q;
  logic [6:0] abort_level;
  cmd_fifo #(.WIDTH($bits(child_ref_t)), .DEPTH_LOG2(5)) u_aborts (
    .clk(clk), .rst(rst), .clear(1'b0),
    .in_valid(abort_valid), .in_ready(abort_ready), .in_data(abort_ref),
    .out_valid(abort_q_valid), .out_ready(abort_q_pop), .out_data(abort_q),
    .level(abort_level));

  // frames given and not yet on the wire
  typedef struct packed {
    logic       desc;
    child_ref_t child;
  } given_t;
  logic       given_q_in, given_q_ready, given_q_valid, given_q_pop;
  given_t     given_q_data, given_q_head;
  logic [6:0] given_level;
  cmd_fifo #(.WIDTH($bits(given_t)), .DEPTH_LOG2(5)) u_given (
    .clk(clk), .rst(rst), .clear(loss),
    .in_valid(given_q_in), .in_ready(given_q_ready), .in_data(given_q_data),
    .out_valid(given_q_valid), .out_ready(given_q_pop), .out_data(given_q_head),
    .level(given_level));

  // descriptors on the wire, for the tree manager
  logic sent_in_ready;
  logic [9:0] sent_level;
  assign given_q_pop = drive_desc_sent && given_q_valid;
  cmd_fifo #(.WIDTH($bits(child_ref_t)), .DEPTH_LOG2(8)) u_sent (
    .clk(clk), .rst(rst), .clear(1'b0),
    .in_valid(given_q_pop && given_q_head.desc), .in_ready(sent_in_ready), .in_data(given_q_head.child),
    .out_valid(sent_valid), .out_ready(sent_ready), .out_data(sent),
    .level(sent_level));
  assign count_sent_lost = (given_q_pop && given_q_head.desc && !sent_in_ready) ||
                           (drive_desc_sent && !given_q_valid);

  // ------------------------------------------------------------------------------------
  // arbiter
  // The next frame is chosen a cycle ahead, with a copy of its queue head, and taken in the
  // cycle after. A queue applies the pop a cycle after the take and shows no valid head
  // in between, so a choice made from the old head fails its valid check and is dropped.
  // That costs nothing because a taken descriptor keeps the port busy for ten cycles.

  logic [7:0] first_ok, norm_ok;
  logic [7:0] first_above, norm_above;
  logic [2:0] streak;

  // Round robin from a register of the members above the one served last, so the pick is
  // a mask and a first-one without a rotation.
  function automatic logic [3:0] round_robin(logic [7:0] ok, logic [7:0] above);
    logic [7:0] high, pool;
    logic [2:0] index;
    high  = ok & above;
    pool  = (high != '0) ? high : ok;
    index = '0;
    for (int k = 7; k >= 0; k--) if (pool[k]) index = 3'(k);
    return {|ok, index};
  endfunction

  // frame builder
  typedef enum logic [1:0] {F_IDLE, F_DESC, F_ABORT} frame_e;
  frame_e       frame;
  logic [3:0]   word_index;
  queue_entry_t entry;
  member_t      member;
  logic         first_class;
  epoch_t       epoch;
  logic         last_word, frame_end, builder_free;

  assign last_word    = (frame == F_DESC) ? (word_index == 4'd9) : (word_index == 4'd3);
  assign frame_end    = drive_desc_out_valid && drive_desc_out_ready && last_word;
  assign builder_free = frame == F_IDLE || frame_end;

  // chosen frame, taken when the builder is free
  typedef enum logic [1:0] {C_NONE, C_ABORT, C_FIRST, C_NORM} choice_e;
  choice_e      choice;
  member_t      choice_member;
  queue_entry_t choice_entry;

  // drop reports wait in a register for the completion merge
  logic       drop_q_valid;
  child_cpl_t drop_q;

  // The take does not wait for the cancel lookup. The lookup is registered with the frame,
  // and a cancelled child is dropped in the frame's first cycle before any word leaves,
  // then reported as aborted, which needs the report register free at the take.
  logic         take_abort, take_desc;
  logic         pick_first;
  member_t      pick_member;
  queue_entry_t pick_entry;
  logic         pick_valid, pick_cancelled, given_room;
  always_comb begin
    pick_first     = choice == C_FIRST;
    pick_member    = choice_member;
    pick_entry     = choice_entry;
    pick_valid     = pick_first ? first_valid[pick_member] : norm_valid[pick_member];
    pick_cancelled = cancelled[pick_entry.child] ||
                     (cancel_q_valid && cancel_q_child == pick_entry.child);
    take_abort = choice == C_ABORT && builder_free && !hold && abort_q_valid;
    take_desc  = (choice == C_FIRST || choice == C_NORM) && pick_valid && builder_free && !hold &&
                 given_q_ready && given_room && !drop_q_valid;
  end

  always_comb begin
    first_pop = '0;
    norm_pop  = '0;
    if (take_desc) begin
      if (pick_first) first_pop[pick_member] = 1'b1;
      else            norm_pop[pick_member]  = 1'b1;
    end
  end

  assign abort_q_pop = take_abort || (hold && abort_q_valid);
  assign give_valid  = take_q && !frame_cancel;
  assign give_member = member;
  assign give        = '{entry.child, entry.gen};
  assign drop_valid  = drop_q_valid;
  assign drop        = drop_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_q_valid <= 1'b0;
      take_q       <= 1'b0;
    end else begin
      take_q <= take_desc;
      if (take_q && frame_cancel) begin
        drop_q_valid <= 1'b1;
        drop_q       <= '{entry.child, entry.gen, 1'b1, ST_ABORTED};
      end else if (drop_ready) begin
        drop_q_valid <= 1'b0;
      end
    end
    // the level a cycle ahead, so the limit of frames not yet on the wire holds exactly
    given_room <= given_level + {6'b0, given_q_in} - {6'b0, given_q_pop} < 7'd30;
  end
  assign info_re     = take_desc;
  assign info_raddr  = pick_entry.op;

  assign first_ok = first_valid & room;
  assign norm_ok  = norm_valid & room;

  // The member is picked in one cycle and its head copied in the next, with its valid flag
  // of that cycle. A head valid at the copy is still the same one at the take, because a
  // queue only pops while its head reads as not valid. Both are made again in every
  // cycle, so the choice taken is at most two cycles old. Pointers and the streak move
  // only when a descriptor is taken, at least ten cycles apart.
  logic    next_valid, next_first;
  member_t next_member;
  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid    <= 1'b0;
      choice        <= C_NONE;
      first_above   <= '0;
      norm_above    <= '0;
      streak        <= '0;
    end else begin
      logic use_norm;
      logic [3:0] first_pick, norm_pick;
      first_pick  = round_robin(first_ok, first_above);
      norm_pick   = round_robin(norm_ok, norm_above);
      use_norm    = norm_pick[3] && (!first_pick[3] || streak >= 3'(STREAK));
      next_valid  <= use_norm || first_pick[3];
      next_first  <= !use_norm;
      next_member <= use_norm ? norm_pick[2:0] : first_pick[2:0];

      if (hold) begin
        choice <= C_NONE;
      end else if (abort_q_valid && !take_abort) begin
        choice <= C_ABORT;
      end else if (next_valid && !next_first && norm_valid[next_member]) begin
        choice        <= C_NORM;
        choice_member <= next_member;
        choice_entry  <= norm_head[next_member];
      end else if (next_valid && next_first && first_valid[next_member]) begin
        choice        <= C_FIRST;
        choice_member <= next_member;
        choice_entry  <= first_head[next_member];
      end else begin
        choice <= C_NONE;
      end

      if (take_desc) begin
        if (pick_first) begin
          first_above <= 8'hFE << pick_member;
          streak      <= (norm_ok != '0) ? streak + 3'd1 : 3'd0;
        end else begin
          norm_above <= 8'hFE << pick_member;
          streak     <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      given     <= '0;
      cancelled <= '0;
    end else begin
      if (cancel_q_valid && !cancel_given) cancelled[cancel_q_child] <= 1'b1;
      if (give_valid) given[entry.child] <= 1'b1;
      if (alloc_valid) begin
        given[alloc_child]     <= 1'b0;
        cancelled[alloc_child] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame        <= F_IDLE;
      word_index   <= '0;
      frame_cancel <= 1'b0;
    end else begin
      if (frame_end || (take_q && frame_cancel)) frame <= F_IDLE;
      else if (drive_desc_out_valid && drive_desc_out_ready) word_index <= word_index + 4'd1;
      if (take_q) frame_cancel <= 1'b0;

      if (take_abort) begin
        frame        <= F_ABORT;
        word_index   <= '0;
        entry        <= '{abort_q.child, abort_q.gen, 1'b1, 6'd0};
        epoch        <= drive_epoch;
        frame_cancel <= 1'b0;
      end else if (take_desc) begin
        frame        <= F_DESC;
        word_index   <= '0;
        entry        <= pick_entry;
        member       <= pick_member;
        first_class  <= pick_first;
        epoch        <= drive_epoch;
        frame_cancel <= pick_cancelled;
      end
    end
  end

  // frame words
  frame_header_t header;
  always_comb begin
    header            = '0;
    header.frame_type = (frame == F_ABORT) ? FT_ABORT : FT_DESC;
    header.epoch      = epoch;
    header.length     = frame_words(header.frame_type);
    header.tag        = {entry.gen, entry.child, 3'b000};

    drive_desc_out_valid = run && frame != F_IDLE && !(take_q && frame_cancel);
    drive_desc_out.sof   = word_index == 4'd0;
    drive_desc_out.eof   = last_word;
    drive_desc_out.data  = '0;
    case (word_index)
      4'd0: drive_desc_out.data = header[31:0];
      4'd1: drive_desc_out.data = header[63:32];
      4'd2: begin
        if (frame == F_ABORT)
          drive_desc_out.data = {17'b0, entry.gen, entry.child};
        else
          drive_desc_out.data = {1'b0, entry.gen, entry.child, 3'b000, first_class, info_rdata.fua,
                                 member, entry.write ? NVME_WRITE : NVME_READ};
      end
      4'd3: drive_desc_out.data = (frame == F_ABORT) ? 32'd0 : 32'd1;
      4'd4: drive_desc_out.data = info_rdata.lba[31:0];
      4'd5: drive_desc_out.data = {30'b0, info_rdata.lba[33:32]};
      4'd6: drive_desc_out.data = 32'd0;
      4'd7: drive_desc_out.data = {18'b0, entry.op, 2'b00, info_rdata.parent};
      4'd8: drive_desc_out.data = info_rdata.stripe;
      default: drive_desc_out.data = 32'd0;
    endcase
  end

  // record of frames given
  assign given_q_in   = drive_desc_out_valid && drive_desc_out_ready && drive_desc_out.sof;
  assign given_q_data = '{frame == F_DESC, '{entry.child, entry.gen}};

  // command to first descriptor, measured at the first word of a first child and kept
  // a cycle later, away from the info RAM's output
  logic [15:0] latency_now;
  logic        latency_seen;
  always_ff @(posedge clk) begin
    latency_seen <= !rst && given_q_in && frame == F_DESC && first_class;
    latency_now  <= stamp - info_rdata.stamp;
    if (rst || latency_clear) latency_max <= '0;
    else if (latency_seen && latency_now > latency_max) latency_max <= latency_now;
  end

  assign count_desc  = given_q_in && frame == F_DESC;
  assign count_abort = given_q_in && frame == F_ABORT;

  // levels are for debug only
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] unused_levels;
  assign unused_levels = {abort_level, sent_level};
  /* verilator lint_on UNUSEDSIGNAL */
endmodule
