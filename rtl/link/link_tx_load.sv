// Takes whole frames from the three sources into the replay buffer.
// At each frame boundary the first source in priority order whose head frame has a credit
// and room is chosen. A frame gets its sequence number when it is committed, a cycle after
// its last word, and becomes visible to the sender then, so a source may pause inside a
// frame. A data frame is committed only when the sender is about to need it. While one is
// loading or waiting, the frame of a higher source in another class is loaded behind it in
// the buffer and committed first, so a descriptor waits only for a data frame that is on
// the wire or about to be. Frames of another epoch, and frames whose marks or length do
// not fit their type, are taken and dropped. A flush gives up the frames in hand at once.
module link_tx_load
  import hba_pkg::*;
  import link_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  flush,
  input  logic                  flush_next,     // flush of the next cycle
  input  logic                  hold,
  input  epoch_t                epoch,

  input  logic [2:0]            source_valid,
  output logic [2:0]            source_ready,
  input  frame_word_t [2:0]     source_data,
  input  logic [1:0][4:0]       source_level,
  input  logic [2:0]            source_reset,

  output logic                  ram_write,
  output logic [REPLAY_LOG2-1:0] ram_addr,
  output logic [31:0]           ram_data,

  input  logic [TABLE_LOG2-1:0] table_index_a,
  output logic [19:0]           table_entry_a,
  input  logic [TABLE_LOG2-1:0] table_index_b,
  output logic [REPLAY_LOG2:0]  table_ptr_b,

  output logic [REPLAY_LOG2:0]  head_ptr,
  output seq_t                  next_seq,
  input  logic [REPLAY_LOG2:0]  tail_ptr,
  input  seq_t                  tail_seq,
  input  logic                  busy,
  input  logic [REPLAY_LOG2:0]  busy_ptr,
  input  logic                  send_free,

  input  logic [3:0][5:0]       far_limit,
  input  logic [3:0]            far_known,

  output logic                  epoch_drop,
  output logic                  source_drop
);
  typedef enum logic [1:0] {LD_PICK, LD_LOAD, LD_DROP, LD_HOLD} load_e;

  load_e        state;
  logic [1:0]   source;
  logic [2:0]   source_hot;
  logic [7:0]   word_index;
  logic [7:0]   length;
  logic [1:0]   load_class;
  logic         load_bad;
  logic         last_word;
  logic [REPLAY_LOG2:0] frame_start;
  logic [REPLAY_LOG2:0] fill_ptr;
  logic [3:0][5:0] sent;

  // parked data frame, while a higher source's frame is loaded behind it
  logic         parked;
  load_e        park_state;
  logic         park_cut;
  logic [1:0]   park_source;
  logic [2:0]   park_hot;
  logic [7:0]   park_index;
  logic [7:0]   park_length;
  logic         park_bad;
  logic         park_last;
  logic [REPLAY_LOG2:0] park_start;
  logic         inserted;

  // Sources whose frame a flush gave up. Words without sof at the head of such a source are
  // the rest of that frame, and are dropped without being counted.
  logic [2:0]   given_up;

  // Frame table, indexed by sequence number: {free from, from source 0, start, payload
  // length}. A frame loaded behind a parked one starts after it but is older, so the
  // space that its acknowledge frees ends at the oldest frame still uncommitted (head_ptr).
  logic [30:0] frame_table [1 << TABLE_LOG2];
  logic        commit;
  assign table_entry_a = frame_table[table_index_a][19:0];
  assign table_ptr_b   = frame_table[table_index_b][30:20];

  always_ff @(posedge clk) begin
    if (commit) frame_table[next_seq[TABLE_LOG2-1:0]] <= {head_ptr, source == 2'd0, frame_start, length};
  end

  // Frames picked and not yet committed, at most one per class. The copy a cycle old
  // drops a cycle after the commit has counted the frame as sent, which only errs low.
  logic [3:0] pending, pending_q;
  always_comb begin
    pending = '0;
    if (state == LD_LOAD || state == LD_HOLD || commit) pending[load_class] = 1'b1;
    if (parked) pending[CC_DATA] = 1'b1;
  end
  always_ff @(posedge clk) pending_q <= pending;

  // Credit per class and room for a data frame or for the largest other frame, both with
  // the frames picked and not yet committed taken off. The room behind the frame being
  // sent counts only while that frame is in flight.
  logic [3:0] class_ok;
  logic       room_large, room_small;
  logic [REPLAY_LOG2:0] used_tail, used_busy_q;
  logic       busy_q, table_full_q;

  // A credit is there when the limit less the frames sent and pending is 1 to 31. The
  // difference is registered first. A commit then moves it in the same cycle as the
  // pending copy, and a class counts only from its second cycle known, so that a first
  // limit is never judged against the difference of the cycle before.
  logic [3:0][5:0] credit;
  logic [3:0]      far_known_q;
  always_ff @(posedge clk) begin
    far_known_q <= far_known;
    for (int c = 0; c < 4; c++) begin
      credit[c]   <= far_limit[c] - sent[c];
      class_ok[c] <= far_known[c] && far_known_q[c] && (pending_q[c] ? credit[c] >= 6'd2 && credit[c] <= 6'd32
                                                                     : credit[c] != 6'd0 && !credit[c][5]);
    end
    used_tail    <= fill_ptr - tail_ptr;
    used_busy_q  <= fill_ptr - busy_ptr;
    busy_q       <= busy;
    // Two table entries are kept for the two frames that can be picked and not committed.
    table_full_q <= (next_seq - tail_seq) >= seq_t'((1 << TABLE_LOG2) - 3);
    room_large <= used_tail <= (REPLAY_LOG2+1)'((1 << REPLAY_LOG2) - 130)
                  && (!busy_q || used_busy_q <= (REPLAY_LOG2+1)'((1 << REPLAY_LOG2) - 130))
                  && !table_full_q;
    room_small <= used_tail <= (REPLAY_LOG2+1)'((1 << REPLAY_LOG2) - 18)
                  && (!busy_q || used_busy_q <= (REPLAY_LOG2+1)'((1 << REPLAY_LOG2) - 18))
                  && !table_full_q;
  end

  // A frame of source 0 or 1 is judged only once all of it is in the source FIFO. Those
  // sources run on slower clocks, and a descriptor taken from its first word would hold up
  // the data frame that it passes while its words trickle in. The level is a cycle old, so
  // it can count the word taken in the cycle before, which costs a pause, never a frame.
  // The level is compared with the five frame sizes that fit the FIFO (2, 3, 4, 6 and 10
  // words) bit by bit, because an adder and a comparator put a carry chain in the path.
  logic [1:0][4:0] level_q;
  logic [2:0]      whole;
  always_ff @(posedge clk) begin
    level_q <= source_level;
    for (int s = 0; s < 2; s++) begin
      logic [4:0] level;
      level = level_q[s];
      if (!source_data[s].sof) begin
        whole[s] <= 1'b1;
      end else begin
        case (frame_words(source_data[s].data[3:0]))
          8'd0:    whole[s] <= level[4:1] != '0;
          8'd1:    whole[s] <= level[4:2] != '0 || level[1:0] == 2'b11;
          8'd2:    whole[s] <= level[4:2] != '0;
          8'd4:    whole[s] <= level[4:3] != '0 || level[2:1] == 2'b11;
          8'd8:    whole[s] <= level[4] || (level[3] && level[2:1] != '0);
          default: whole[s] <= 1'b1;
        endcase
      end
    end
  end
  assign whole[2] = 1'b1;

  // Every source head is judged a cycle ahead, and the choice is made from the judgements
  // a cycle ahead of the take. A pick changes the room four cycles later and the credit
  // three cycles later, so picks are five cycles apart, and a choice is made only when no
  // head was taken in the two cycles before the take.
  logic [2:0]           judged;
  logic [2:0]           judged_wait;     // credit but no room yet: lower sources wait too
  logic [2:0][1:0]      judged_action;   // 1 load, 2 drop for epoch, 3 drop malformed
  logic [2:0][1:0]      judged_class;
  logic [2:0][7:0]      judged_length;
  logic [2:0][REPLAY_LOG2:0] judged_fill;   // fill_ptr after the frame
  logic [1:0]           pick_age;
  logic                 take_q;
  logic                 settled;
  assign settled = pick_age == 2'd3 && !take_q;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      logic [3:0] word_type;
      logic [1:0] word_class;
      word_type  = source_data[s].data[3:0];
      word_class = frame_class(word_type);
      judged[s]        <= 1'b0;
      judged_wait[s]   <= 1'b0;
      judged_action[s] <= 2'd0;
      if (source_valid[s] && whole[s] && !hold) begin
        if (!source_data[s].sof || !type_known(word_type) || word_type == FT_ACK) begin
          judged[s] <= 1'b1; judged_action[s] <= 2'd3;
        end else if (source_data[s].data[6:4] != epoch) begin
          judged[s] <= 1'b1; judged_action[s] <= 2'd2;
        end else if (class_ok[word_class]) begin
          if (word_class == CC_DATA ? room_large : room_small) begin
            judged[s] <= 1'b1; judged_action[s] <= 2'd1;
          end else begin
            judged[s] <= 1'b1; judged_wait[s] <= 1'b1;
          end
        end
      end
      judged_class[s]  <= word_class;
      judged_length[s] <= frame_words(word_type);
      judged_fill[s]   <= fill_ptr + (REPLAY_LOG2+1)'(frame_words(word_type)) + (REPLAY_LOG2+1)'(2);
    end
  end

  // The source resets are seen a cycle late, from a copy kept here next to the take logic.
  // A source FIFO is held empty from the moment its source resets until after the copy
  // is clear again, so the late view never lets a word through. cut is the copy of the
  // source being loaded, registered with the source choice.
  logic [2:0]  reset_seen;
  logic        cut;
  always_ff @(posedge clk) reset_seen <= source_reset;

  // A data frame of a lower source may be passed from its fourth word on, and after its
  // last, while it waits for the sender.
  logic        pausing;
  logic        insert_window;
  assign insert_window = !parked && !cut && load_class == CC_DATA && source != 2'd0
                         && (state == LD_HOLD || (state == LD_LOAD && word_index >= 8'd3));

  // A cycle old, which only delays a pass, since the choice is dropped if the state moves.
  // The sources above the one loading are registered with it. The source can only have
  // changed since by a pass, and the parked frame then closes the window anyway.
  logic       insert_window_q;
  logic [2:0] pass_window;
  always_ff @(posedge clk) begin
    insert_window_q <= insert_window;
    for (int s = 0; s < 3; s++) pass_window[s] <= insert_window && 2'(s) < source;
  end

  // choice at a frame boundary
  logic        boundary_candidate;
  logic [1:0]  boundary_source;
  logic [1:0]  boundary_action;

  // The source is chosen by the judgements alone, and the state only decides whether
  // the choice counts.
  logic        boundary_wait;
  always_comb begin
    boundary_source = '0;
    boundary_action = '0;
    boundary_wait   = 1'b0;
    for (int s = 2; s >= 0; s--) begin
      if (judged[s]) begin
        boundary_source = 2'(s);
        boundary_action = judged_action[s];
        boundary_wait   = judged_wait[s];
      end
    end
    boundary_candidate = judged != '0 && state == LD_PICK && !parked && !boundary_wait && !flush;
  end

  // Choice of a frame to pass the current one, registered. It is a cycle staler than a
  // choice at a boundary, so it is made only if the last offer was five cycles before,
  // and the figures then show it. The head does not move meanwhile, because only an
  // offer takes it, and an offer of a pass parks the frame and closes the window. The
  // takes of the frame being passed need not have stopped, as they come from another
  // source. The pause that the choice starts is what stops them.
  logic        pass_candidate;
  logic [1:0]  pass_source;
  logic [1:0]  pass_action;
  logic        pass_chosen;
  logic [1:0]  pass_chosen_source;
  logic [1:0]  pass_chosen_action;
  logic [1:0]  pass_class;
  logic [7:0]  pass_length;
  logic        pass_eof;
  logic        pass_tail;
  logic [REPLAY_LOG2:0] pass_fill;

  logic        pass_found, pass_wait;
  always_comb begin
    pass_found  = 1'b0;
    pass_wait   = 1'b0;
    pass_source = '0;
    pass_action = '0;
    for (int s = 2; s >= 0; s--) begin
      if (judged[s] && pass_window[s] && judged_class[s] != CC_DATA) begin
        pass_found  = 1'b1;
        pass_wait   = judged_wait[s];
        pass_source = 2'(s);
        pass_action = judged_action[s];
      end
    end
    pass_candidate = pass_found && !pass_wait && (state == LD_LOAD || state == LD_HOLD) && !parked
                     && !flush;
  end

  // The head and fill of the passing frame are registered here too. Neither changes
  // while the choice holds, since the fill moves only at a pick or a drop, and either
  // restarts the settle count.
  always_ff @(posedge clk) begin
    pass_chosen        <= !rst && pass_candidate && pick_age == 2'd3;
    pass_chosen_source <= pass_source;
    pass_chosen_action <= pass_action;
    pass_class         <= judged_class[pass_source];
    pass_length        <= judged_length[pass_source];
    pass_eof           <= source_data[pass_source].eof;
    pass_tail          <= given_up[pass_source] && !source_data[pass_source].sof;
    pass_fill          <= judged_fill[pass_source];
  end

  logic        pick_candidate;
  logic [1:0]  pick_source;
  logic [1:0]  pick_action;
  logic        pass_open;
  assign pass_open      = pass_chosen && insert_window_q && !parked && !flush
                          && (state == LD_LOAD || state == LD_HOLD);
  assign pick_candidate = state == LD_PICK ? boundary_candidate : pass_open;
  assign pick_source    = state == LD_PICK ? boundary_source : pass_chosen_source;
  assign pick_action    = state == LD_PICK ? boundary_action : pass_chosen_action;

  // The choice is offered to its source in the next cycle if nothing is taken, flushed or
  // moved meanwhile, so that the source handshakes start from a register. A data frame
  // that is to be passed pauses from the cycle of the offer.
  logic        moved, take, offer_now, pausing_next;
  logic [2:0]  offer;
  logic [1:0]  chosen_source, chosen_action, head_class;
  logic [7:0]  head_length;
  logic        head_eof;
  logic        head_tail;
  logic [REPLAY_LOG2:0] chosen_fill;
  logic        running;
  logic        pick_valid, insert_pick, commit_hold;

  logic abandon_q;
  assign moved        = (state == LD_LOAD && cut) || commit_hold || abandon_q;
  assign pausing_next = pass_open && !insert_pick;
  assign offer_now    = pick_candidate && settled && !take && !flush_next && !moved
                        && (state != LD_LOAD || pausing_next);

  always_ff @(posedge clk) begin
    offer <= '0;
    if (!rst && offer_now) offer[pick_source] <= 1'b1;
    chosen_source <= pick_source;
    chosen_action <= pick_action;
    if (state == LD_PICK) begin
      head_class  <= judged_class[boundary_source];
      head_length <= judged_length[boundary_source];
      head_eof    <= source_data[boundary_source].eof;
      head_tail   <= given_up[boundary_source] && !source_data[boundary_source].sof;
      chosen_fill <= judged_fill[boundary_source];
    end else begin
      head_class  <= pass_class;
      head_length <= pass_length;
      head_eof    <= pass_eof;
      head_tail   <= pass_tail;
      chosen_fill <= pass_fill;
    end
  end

  // The offer is empty while the reset holds the run flag low, and the source FIFO
  // shows nothing then either.
  assign pick_valid  = offer != '0;
  assign insert_pick = pick_valid && state != LD_PICK;

  // source handshakes
  // A take at a frame boundary and one inside a frame are kept apart, so that the logic
  // behind each sees only its own short handshake. A take inside a frame goes by moving,
  // the source that the state register has taken words from since the last edge, so the
  // state, pause and reset decode is a cycle ahead of the take. Ready also waits for a run
  // flag that the reset clears at once, because the source FIFOs have a reset copy of
  // their own.
  (* keep *) logic take_pick, take_move;
  logic [2:0] moving;

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk or posedge rst) begin
    if (rst) running <= 1'b0;
    else     running <= 1'b1;
  end
  /* verilator lint_on SYNCASYNCNET */

  // An offer is only made while no source is moving.
  assign source_ready = running ? offer | moving : '0;
  assign take_pick = (offer & source_valid) != '0;
  assign take_move = running && (moving & source_valid) != '0;
  assign take      = take_pick || take_move;

  // the last word of a frame, or a frame start inside one
  (* keep *) logic take_sof, take_eof;
  always_comb begin
    take_sof = 1'b0;
    take_eof = 1'b0;
    for (int s = 0; s < 3; s++) begin
      take_sof |= moving[s] && source_valid[s] && source_data[s].sof;
      take_eof |= moving[s] && source_valid[s] && source_data[s].eof;
    end
    if (!running) begin
      take_sof = 1'b0;
      take_eof = 1'b0;
    end
  end

  // Replay buffer writes, registered. The sequence number in header word 0 is left to the
  // sender, because it is given only at the commit.
  // The data and address come from the handshake registers, and only the write enable
  // waits for the take. An offer and a move are never out together.
  logic [31:0] take_data;
  always_comb begin
    take_data = '0;
    for (int s = 0; s < 3; s++) begin
      if (offer[s] || moving[s]) take_data |= source_data[s].data;
    end
  end

  always_ff @(posedge clk) begin
    ram_data  <= take_data;
    ram_addr  <= pick_valid ? fill_ptr[REPLAY_LOG2-1:0]
                            : frame_start[REPLAY_LOG2-1:0] + REPLAY_LOG2'(word_index);
    ram_write <= 1'b0;
    if (take_pick)             ram_write <= chosen_action == 2'd1;
    else if (state == LD_LOAD) ram_write <= take_move && !load_bad;
  end

  // A good frame has its eof exactly on its last word, so a bad length field is found
  // on header word 1 and, a cycle later, in time for the eof, which comes a word after it
  // at the earliest.
  logic length_bad;
  always_ff @(posedge clk) begin
    length_bad <= state == LD_LOAD && take_move && word_index == 8'd1
                  && take_data[13:6] != length;
  end
  (* keep *) logic end_good;
  logic good_end, commit_now;
  assign end_good    = state == LD_LOAD && !flush && !load_bad && !length_bad && last_word;
  assign good_end    = end_good && take_eof && !take_sof;
  assign commit_now  = good_end && (load_class != CC_DATA || send_free);
  assign commit_hold = state == LD_HOLD && !flush && send_free && !pausing && !insert_pick;
  always_ff @(posedge clk) begin
    commit     <= !rst && !flush && (commit_now || commit_hold);
    epoch_drop <= !rst && take_pick && chosen_action == 2'd2;
  end

  // Next state and source. A source reset cuts the frame. A frame start inside a frame
  // means a reset that was too short to be seen, and then the new frame is dropped as
  // well, because its first word is already taken. A flush never waits for the rest of a
  // frame, because a source whose far side was reset may never give it.
  // The outcome of each kind of take is worked out from registers alone, and the takes
  // only choose among the outcomes. The outcomes are kept as nets, so that synthesis
  // leaves the takes at the end of the path instead of folding the outcomes in behind them.
  logic       loading;
  assign loading = state == LD_LOAD || state == LD_DROP;

  (* keep *) load_e      state_picked, state_idle;
  (* keep *) logic       hold_at_end, keep_loading, loading_idle, loading_picked;
  (* keep *) logic [2:0] hot_idle;
  logic [2:0] hot_picked;

  always_comb begin
    // frame taken from an offer
    if ((flush && loading) || head_eof) state_picked = LD_PICK;
    else if (chosen_action == 2'd1)     state_picked = LD_LOAD;
    else                                state_picked = LD_DROP;
    loading_picked = !head_eof && !(flush && loading);
    hot_picked     = 3'b001 << chosen_source;

    // last word taken, held for the sender unless it started a frame too
    hold_at_end = state == LD_LOAD && !cut && !flush && !load_bad && !length_bad && last_word
                  && load_class == CC_DATA && !send_free;

    // no take, or a frame start inside a frame
    keep_loading = loading && !cut && !flush;
    state_idle   = state;
    hot_idle     = source_hot;
    case (state)
      LD_PICK: begin
        if (parked && !flush) begin
          hot_idle = park_hot;
          if (park_state == LD_HOLD) state_idle = LD_HOLD;
          else if (park_cut)         state_idle = LD_PICK;
          else                       state_idle = LD_LOAD;
        end
      end
      LD_HOLD: if (flush || commit_hold) state_idle = LD_PICK;
      default: if (!keep_loading) state_idle = LD_PICK;
    endcase
    loading_idle = keep_loading
                   || (state == LD_PICK && parked && !flush && park_state != LD_HOLD && !park_cut);
  end

  load_e      state_next;
  logic [2:0] hot_next;
  always_comb begin
    if (take_pick)     state_next = state_picked;
    else if (take_eof) state_next = load_e'((hold_at_end && !take_sof) ? LD_HOLD : LD_PICK);
    else if (take_sof) state_next = load_e'(keep_loading ? LD_DROP : state_idle);
    else               state_next = state_idle;
    hot_next = take_pick ? hot_picked : hot_idle;
    if (rst) begin
      state_next = LD_PICK;
      hot_next   = 3'b001;
    end
  end

  always_ff @(posedge clk) begin
    state      <= state_next;
    source_hot <= hot_next;
    cut        <= (hot_next & source_reset) != '0;
    for (int s = 0; s < 3; s++) begin
      moving[s] <= !rst && !pausing_next && !source_reset[s]
                   && (take_pick ? loading_picked && hot_picked[s]
                                 : !take_eof && loading_idle && hot_idle[s]);
    end
  end

  always_ff @(posedge clk) begin
    // A frame that nothing passed gives its space back when it is dropped, a cycle later.
    // Behind one that was passed, the space stays taken until the frames after it are
    // acknowledged.
    logic abandon;
    abandon = 1'b0;

    source_drop <= 1'b0;
    take_q      <= take;
    pausing     <= !rst && pausing_next;

    if (rst) begin
      source     <= '0;
      word_index <= '0;
      load_class <= '0;
      parked     <= 1'b0;
      inserted   <= 1'b0;
      given_up   <= '0;
    end else begin
      if (parked && flush) parked <= 1'b0;
      if (parked && reset_seen[park_source]) park_cut <= 1'b1;

      if (take_pick) begin
        if (state != LD_PICK) begin
          parked      <= 1'b1;
          park_state  <= state;
          park_cut    <= 1'b0;
          park_source <= source;
          park_hot    <= source_hot;
          park_index  <= word_index;
          park_length <= length;
          park_bad    <= load_bad;
          park_last   <= last_word;
          park_start  <= frame_start;
        end
        inserted    <= state != LD_PICK;
        given_up[chosen_source] <= 1'b0;
        source      <= chosen_source;
        word_index  <= 8'd1;
        last_word   <= 1'b0;
        length      <= head_length;
        load_class  <= head_class;
        load_bad    <= 1'b0;
        frame_start <= fill_ptr;
        case (chosen_action)
          2'd1:    if (head_eof) source_drop <= 1'b1;
          2'd2:    ;
          default: source_drop <= !head_tail;
        endcase
      end else begin
        case (state)
          // back to the parked frame once the one behind it is in
          LD_PICK: begin
            if (parked && !flush) begin
              parked      <= 1'b0;
              source      <= park_source;
              word_index  <= park_index;
              length      <= park_length;
              load_class  <= CC_DATA;
              load_bad    <= park_bad;
              last_word   <= park_last;
              frame_start <= park_start;
              if (park_state != LD_HOLD && park_cut) begin
                source_drop <= 1'b1;
                abandon = 1'b1;
              end
            end
          end

          LD_LOAD: begin
            if (cut || take_sof) begin
              source_drop <= 1'b1;
              abandon = !parked;
            end else if (take_move) begin
              word_index <= word_index + 8'd1;
              last_word  <= word_index == length;
              if (last_word && !take_eof) load_bad <= 1'b1;
              if (take_eof && !good_end && !commit_now && !flush) begin
                source_drop <= 1'b1;
                abandon = !parked;
              end
            end
            if (length_bad) load_bad <= 1'b1;
          end

          LD_HOLD: ;

          default: begin
            if (!cut && take_move) word_index <= word_index + 8'd1;
          end
        endcase
      end

      // frames in hand at a flush
      if (flush) begin
        if ((state == LD_LOAD || state == LD_DROP) && !cut) given_up[source] <= 1'b1;
        if (parked && park_state == LD_LOAD && !park_cut && !reset_seen[park_source])
          given_up[park_source] <= 1'b1;
      end
      for (int s = 0; s < 3; s++) begin
        if (reset_seen[s]) given_up[s] <= 1'b0;
      end
    end

    // Sequence numbers, credits and buffer space. Space is taken when a frame is picked.
    // A frame passed by another is the oldest uncommitted one, so head_ptr stays at its
    // start until it is committed or given up.
    if (rst || flush) begin
      head_ptr <= '0;
      fill_ptr <= '0;
      next_seq <= '0;
      sent     <= '0;
    end else begin
      if (commit) begin
        next_seq <= next_seq + seq_t'(1);
        if (!parked) head_ptr <= fill_ptr;
      end
      // each class counts on its own, so that the class does not select the adder input
      for (int c = 0; c < 4; c++) begin
        if (commit && load_class == 2'(c)) sent[c] <= sent[c] + 6'd1;
      end
      if (take_pick && chosen_action == 2'd1 && !head_eof) begin
        fill_ptr <= chosen_fill;
      end
      if (abandon_q) begin
        if (inserted) head_ptr <= fill_ptr;
        else          fill_ptr <= frame_start;
      end
    end
    abandon_q <= !rst && !flush && abandon;

    // A frame given up moves fill_ptr too, so it counts as a pick here, and so does an offer
    // that the source did not take.
    if (rst || flush || pick_valid || abandon_q) pick_age <= '0;
    else if (pick_age != 2'd3)                   pick_age <= pick_age + 2'd1;
  end
endmodule
