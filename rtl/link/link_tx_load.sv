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

  always_ff @(posedge clk) begin
    // A credit is there when the limit less the frames sent and pending is 1 to 31.
    for (int c = 0; c < 4; c++) begin
      logic [5:0] credit;
      credit = far_limit[c] - sent[c];
      class_ok[c] <= far_known[c] && (pending_q[c] ? credit >= 6'd2 && credit <= 6'd32
                                                   : credit != 6'd0 && !credit[5]);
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
  logic [1:0][4:0] level_q;
  logic [2:0]      whole;
  always_ff @(posedge clk) begin
    level_q <= source_level;
    for (int s = 0; s < 2; s++) begin
      logic [7:0] need;
      need = frame_words(source_data[s].data[3:0]) + 8'd2;
      whole[s] <= !source_data[s].sof || need > 8'd16 || {3'b0, level_q[s]} >= need;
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

  // A data frame of a lower source may be passed from its fourth word on, and after its
  // last, while it waits for the sender.
  frame_word_t word_in;
  logic        cut;
  logic        pausing;
  logic        insert_window;
  assign word_in = source_data[source];
  assign cut = source_reset[source];
  assign insert_window = !parked && !cut && load_class == CC_DATA && source != 2'd0
                         && (state == LD_HOLD || (state == LD_LOAD && word_index >= 8'd3));

  // A cycle old, which only delays a pass, since the choice is dropped if the state moves.
  logic insert_window_q;
  always_ff @(posedge clk) insert_window_q <= insert_window;

  // choice at a frame boundary, or of a frame to pass the current one
  logic        pick_candidate;
  logic [1:0]  pick_source;
  logic [1:0]  pick_action;

  always_comb begin
    pick_candidate = 1'b0;
    pick_source = '0;
    pick_action = '0;
    for (int s = 2; s >= 0; s--) begin
      if (judged[s] && ((state == LD_PICK && !parked)
                        || (insert_window_q && (state == LD_LOAD || state == LD_HOLD) && !parked
                            && 2'(s) < source && judged_class[s] != CC_DATA))) begin
        pick_candidate = !judged_wait[s] && !flush;
        pick_source = 2'(s);
        pick_action = judged_action[s];
      end
    end
  end

  // The choice is offered to its source in the next cycle if nothing is taken, flushed or
  // moved meanwhile, so that the source handshakes start from a register.
  logic        moved, take, offer_now, pausing_next;
  logic [2:0]  offer;
  logic [1:0]  chosen_source, chosen_action, head_class;
  logic [7:0]  head_length;
  logic        head_eof;
  logic        head_tail;
  logic [REPLAY_LOG2:0] chosen_fill;
  logic        running;
  logic        pick_valid, insert_pick, commit_hold;
  logic [31:0] head_data;

  logic abandon_q;
  assign moved        = (state == LD_LOAD && cut) || commit_hold || abandon_q;
  assign pausing_next = insert_window_q && pick_candidate && !insert_pick;
  assign offer_now    = pick_candidate && settled && !take && !flush_next && !moved
                        && (state != LD_LOAD || pausing_next);

  always_ff @(posedge clk) begin
    offer <= '0;
    if (!rst && offer_now) offer[pick_source] <= 1'b1;
    chosen_source <= pick_source;
    chosen_action <= pick_action;
    head_class    <= judged_class[pick_source];
    head_length   <= judged_length[pick_source];
    head_eof      <= source_data[pick_source].eof;
    head_tail     <= given_up[pick_source] && !source_data[pick_source].sof;
    chosen_fill   <= judged_fill[pick_source];
  end

  // The offer is empty while the reset holds the run flag low, and the source FIFO
  // shows nothing then either.
  assign pick_valid  = offer != '0;
  assign insert_pick = pick_valid && state != LD_PICK;
  assign head_data   = source_data[chosen_source].data;

  // source handshakes
  // A take at a frame boundary and one inside a frame are kept apart, so that the logic
  // behind each sees only its own short handshake. Ready also waits for a run flag that
  // the reset clears at once, because the source FIFOs have a reset copy of their own.
  logic take_pick, take_move;

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk or posedge rst) begin
    if (rst) running <= 1'b0;
    else     running <= 1'b1;
  end
  /* verilator lint_on SYNCASYNCNET */

  always_comb begin
    source_ready = offer;
    if ((state == LD_LOAD || state == LD_DROP) && !pausing) source_ready = source_hot & ~source_reset;
    if (!running) source_ready = '0;
  end
  assign take_pick = (offer & source_valid) != '0;
  assign take_move = running && (state == LD_LOAD || state == LD_DROP) && !pausing
                     && (source_valid & ~source_reset & source_hot) != '0;
  assign take      = take_pick || take_move;

  // Replay buffer writes, registered. The sequence number in header word 0 is left to the
  // sender, because it is given only at the commit.
  always_ff @(posedge clk) begin
    ram_write <= 1'b0;
    ram_addr  <= frame_start[REPLAY_LOG2-1:0] + REPLAY_LOG2'(word_index);
    ram_data  <= word_in.data;
    if (take_pick) begin
      ram_write <= chosen_action == 2'd1;
      ram_data  <= head_data;
      ram_addr  <= fill_ptr[REPLAY_LOG2-1:0];
    end else if (state == LD_LOAD) begin
      ram_write <= take_move && !load_bad;
    end
  end

  // A good frame has its eof exactly on its last word, so a bad length field is found
  // on header word 1 and, a cycle later, in time for the eof, which comes a word after it
  // at the earliest.
  logic length_bad;
  always_ff @(posedge clk) begin
    length_bad <= state == LD_LOAD && take_move && word_index == 8'd1
                  && word_in.data[13:6] != length;
  end
  logic good_end, commit_now;
  assign good_end    = state == LD_LOAD && !flush && take_move && word_in.eof && !word_in.sof
                       && !load_bad && !length_bad && last_word;
  assign commit_now  = good_end && (load_class != CC_DATA || send_free);
  assign commit_hold = state == LD_HOLD && !flush && send_free && !pausing && !insert_pick;
  always_ff @(posedge clk) commit <= !rst && !flush && (commit_now || commit_hold);

  always_ff @(posedge clk) begin
    // A frame that nothing passed gives its space back when it is dropped, a cycle later.
    // Behind one that was passed, the space stays taken until the frames after it are
    // acknowledged.
    logic abandon;
    abandon = 1'b0;

    epoch_drop  <= 1'b0;
    source_drop <= 1'b0;
    take_q      <= take;
    pausing     <= !rst && pausing_next;

    if (rst) begin
      state      <= LD_PICK;
      source     <= '0;
      source_hot <= 3'b001;
      word_index <= '0;
      load_class <= '0;
      parked     <= 1'b0;
      inserted   <= 1'b0;
      given_up   <= '0;
    end else begin
      if (parked && flush) parked <= 1'b0;
      if (parked && source_reset[park_source]) park_cut <= 1'b1;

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
        source_hot  <= 3'b001 << chosen_source;
        word_index  <= 8'd1;
        last_word   <= 1'b0;
        length      <= head_length;
        load_class  <= head_class;
        load_bad    <= 1'b0;
        frame_start <= fill_ptr;
        // A state chosen by ?: is cast because Icarus types the choice as a plain vector.
        case (chosen_action)
          2'd1: begin
            state <= load_e'(head_eof ? LD_PICK : LD_LOAD);
            if (head_eof) source_drop <= 1'b1;
          end
          2'd2: begin
            epoch_drop <= 1'b1;
            state <= load_e'(head_eof ? LD_PICK : LD_DROP);
          end
          default: begin
            source_drop <= !head_tail;
            state <= load_e'(head_eof ? LD_PICK : LD_DROP);
          end
        endcase
      end else begin
        case (state)
          // back to the parked frame once the one behind it is in
          LD_PICK: begin
            if (parked && !flush) begin
              parked      <= 1'b0;
              source      <= park_source;
              source_hot  <= park_hot;
              word_index  <= park_index;
              length      <= park_length;
              load_class  <= CC_DATA;
              load_bad    <= park_bad;
              last_word   <= park_last;
              frame_start <= park_start;
              if (park_state == LD_HOLD) begin
                state <= LD_HOLD;
              end else if (park_cut) begin
                state <= LD_PICK;
                source_drop <= 1'b1;
                abandon = 1'b1;
              end else begin
                state <= LD_LOAD;
              end
            end
          end

          // A source reset cuts the frame. A frame start inside a frame means a reset that
          // was too short to be seen, and then the new frame is dropped as well, because its
          // first word is already taken.
          LD_LOAD: begin
            if (cut) begin
              state <= LD_PICK;
              source_drop <= 1'b1;
              abandon = !parked;
            end else if (take_move && word_in.sof) begin
              source_drop <= 1'b1;
              state <= load_e'(word_in.eof ? LD_PICK : LD_DROP);
              abandon = !parked;
            end else if (take_move) begin
              word_index <= word_index + 8'd1;
              last_word  <= word_index == length;
              if (last_word && !word_in.eof) load_bad <= 1'b1;
              if (word_in.eof) begin
                if (good_end && !commit_now) begin
                  state <= LD_HOLD;
                end else begin
                  state <= LD_PICK;
                  if (!commit_now && !flush) begin
                    source_drop <= 1'b1;
                    abandon = !parked;
                  end
                end
              end
            end
            if (length_bad) load_bad <= 1'b1;
          end

          LD_HOLD: begin
            if (flush || commit_hold) state <= LD_PICK;
          end

          default: begin
            if (cut) begin
              state <= LD_PICK;
            end else if (take_move) begin
              word_index <= word_index + 8'd1;
              if (word_in.eof) state <= LD_PICK;
            end
          end
        endcase
      end

      // A flush never waits for the rest of a frame, because a source whose far side was
      // reset may never give it.
      if (flush) begin
        if (state == LD_LOAD || state == LD_DROP) begin
          state <= LD_PICK;
          if (!cut) given_up[source] <= 1'b1;
        end
        if (parked && park_state == LD_LOAD && !park_cut && !source_reset[park_source])
          given_up[park_source] <= 1'b1;
      end
      for (int s = 0; s < 3; s++) begin
        if (source_reset[s]) given_up[s] <= 1'b0;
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
        sent[load_class] <= sent[load_class] + 6'd1;
        if (!parked) head_ptr <= fill_ptr;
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
