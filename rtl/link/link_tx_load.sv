// Takes whole frames from the three sources into the replay buffer.
// At each frame boundary the first source in priority order whose head frame has a credit
// is chosen, and its frame is written with its sequence number. A frame becomes visible
// to the sender only when its last word is in, so a source may pause inside a frame.
// Frames of another epoch, and frames whose marks or length do not fit their type, are
// taken and dropped.
module link_tx_load
  import hba_pkg::*;
  import link_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  flush,
  input  logic                  hold,
  input  epoch_t                epoch,

  input  logic [2:0]            source_valid,
  output logic [2:0]            source_ready,
  input  frame_word_t [2:0]     source_data,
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

  input  logic [3:0][5:0]       far_limit,
  input  logic [3:0]            far_known,

  output logic                  epoch_drop,
  output logic                  source_drop
);
  typedef enum logic [1:0] {LD_PICK, LD_LOAD, LD_DROP} load_e;

  load_e        state;
  logic [1:0]   source;
  logic [7:0]   word_index;
  logic [7:0]   length;
  logic [1:0]   load_class;
  logic         load_bad;
  logic [3:0][5:0] sent;

  // frame table, indexed by sequence number
  // {from source 0, start, payload length}
  logic [19:0] frame_table [1 << TABLE_LOG2];
  logic        commit;
  assign table_entry_a = frame_table[table_index_a];
  assign table_ptr_b   = frame_table[table_index_b][18:8];

  always_ff @(posedge clk) begin
    if (commit) frame_table[next_seq[TABLE_LOG2-1:0]] <= {source == 2'd0, head_ptr, length};
  end

  logic table_full;
  assign table_full = (next_seq - tail_seq) >= seq_t'((1 << TABLE_LOG2) - 1);

  // Every source head is judged a cycle ahead of the choice, against credit and room
  // figures up to two cycles older, and a frame is committed a cycle after its last word.
  // A choice is therefore made only after four cycles in which nothing was taken and
  // the epoch stayed put.
  logic [2:0]           judged;
  logic [2:0]           judged_wait;     // credit but no room yet: lower sources wait too
  logic [2:0][1:0]      judged_action;   // 1 load, 2 drop for epoch, 3 drop malformed
  logic [2:0][1:0]      judged_class;
  logic [2:0][7:0]      judged_length;
  logic [3:0]           quiet;
  logic                 settled;
  assign settled = quiet == 4'b1111;

  // Credit per class, and room for a data frame or for the largest other frame. The
  // room behind the frame being sent counts only while that frame is in flight.
  logic [3:0] class_ok;
  logic       room_large, room_small;
  logic [REPLAY_LOG2:0] used_tail, used_busy_q;
  logic       busy_q, table_full_q;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      logic [5:0] credit;
      credit = far_limit[c] - sent[c];
      class_ok[c] <= far_known[c] && credit != 6'd0 && !credit[5];
    end
    used_tail    <= head_ptr - tail_ptr;
    used_busy_q  <= head_ptr - busy_ptr;
    busy_q       <= busy;
    table_full_q <= table_full;
    room_large <= used_tail <= (REPLAY_LOG2+1)'((1 << REPLAY_LOG2) - 130)
                  && (!busy_q || used_busy_q <= (REPLAY_LOG2+1)'((1 << REPLAY_LOG2) - 130))
                  && !table_full_q;
    room_small <= used_tail <= (REPLAY_LOG2+1)'((1 << REPLAY_LOG2) - 18)
                  && (!busy_q || used_busy_q <= (REPLAY_LOG2+1)'((1 << REPLAY_LOG2) - 18))
                  && !table_full_q;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      logic [3:0] word_type;
      logic [1:0] word_class;
      word_type  = source_data[s].data[3:0];
      word_class = frame_class(word_type);
      judged[s]        <= 1'b0;
      judged_wait[s]   <= 1'b0;
      judged_action[s] <= 2'd0;
      if (source_valid[s] && !hold) begin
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
    end
  end

  // choice at a frame boundary
  // The producer's sequence field is replaced by ours.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] head_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        head_eof;
  logic [1:0]  head_class;
  logic [7:0]  head_length;
  logic        pick_valid;
  logic [1:0]  pick_source;
  logic [1:0]  pick_action;

  always_comb begin
    pick_valid  = 1'b0;
    pick_source = '0;
    pick_action = '0;
    for (int s = 2; s >= 0; s--) begin
      if (judged[s]) begin
        pick_valid = settled && !judged_wait[s] && !flush;
        pick_source = 2'(s);
        pick_action = judged_action[s];
      end
    end
    head_data   = source_data[pick_source].data;
    head_eof    = source_data[pick_source].eof;
    head_class  = judged_class[pick_source];
    head_length = judged_length[pick_source];
  end

  // source handshakes
  frame_word_t word_in;
  logic        take, take_pick, take_move;
  logic        cut;
  logic [2:0]  source_hot;
  assign word_in = source_data[source];
  assign cut = source_reset[source];

  // A take at a frame boundary and one inside a frame are kept apart, so that the logic
  // behind each sees only its own short handshake.
  always_comb begin
    source_ready = '0;
    case (state)
      LD_PICK: if (pick_valid) source_ready[pick_source] = 1'b1;
      default: source_ready = source_hot & ~source_reset;
    endcase
  end
  assign take_pick = pick_valid && source_valid[pick_source];
  assign take_move = !cut && source_valid[source];
  assign take      = (state == LD_PICK) ? take_pick : take_move;

  // Replay buffer writes, registered. The last word lands in the cycle its frame is
  // committed, and the sender reads a frame only after the commit.
  always_ff @(posedge clk) begin
    ram_write <= 1'b0;
    ram_addr  <= head_ptr[REPLAY_LOG2-1:0] + REPLAY_LOG2'(word_index);
    ram_data  <= word_in.data;
    if (state == LD_PICK) begin
      ram_write <= take_pick && pick_action == 2'd1;
      ram_data  <= {head_data[31:18], next_seq, head_data[7:0]};
      ram_addr  <= head_ptr[REPLAY_LOG2-1:0];
    end else if (state == LD_LOAD) begin
      ram_write <= take_move && !load_bad;
    end
  end

  // A good frame has its eof exactly on its last word, so a bad length field is found
  // on header word 1 and, a cycle later, in time for the eof, which comes a word after it
  // at the earliest.
  logic last_word;
  logic length_bad;
  always_ff @(posedge clk) begin
    length_bad <= state == LD_LOAD && take_move && word_index == 8'd1
                  && word_in.data[13:6] != length;
  end
  logic commit_now;
  assign commit_now = state == LD_LOAD && !flush && take_move && word_in.eof && !word_in.sof
                      && !load_bad && !length_bad && last_word;
  always_ff @(posedge clk) commit <= !rst && !flush && commit_now;

  always_ff @(posedge clk) begin
    epoch_drop  <= 1'b0;
    source_drop <= 1'b0;
    quiet       <= rst ? 4'b0000 : {quiet[2:0], !take && !flush};

    if (rst || flush) begin
      head_ptr <= '0;
      next_seq <= '0;
      sent     <= '0;
    end else if (commit) begin
      head_ptr <= head_ptr + (REPLAY_LOG2+1)'(length) + (REPLAY_LOG2+1)'(2);
      next_seq <= next_seq + seq_t'(1);
      sent[load_class] <= sent[load_class] + 6'd1;
    end

    if (rst) begin
      state      <= LD_PICK;
      source     <= '0;
      source_hot <= 3'b001;
      word_index <= '0;
    end else begin
      case (state)
        LD_PICK: begin
          if (take_pick) begin
            source     <= pick_source;
            source_hot <= 3'b001 << pick_source;
            word_index <= 8'd1;
            last_word  <= 1'b0;
            length     <= head_length;
            load_class <= head_class;
            load_bad   <= 1'b0;
            // A state chosen by ?: is cast because Icarus types the choice as a plain vector.
            case (pick_action)
              2'd1: begin
                state <= load_e'(head_eof ? LD_PICK : LD_LOAD);
                if (head_eof) source_drop <= 1'b1;
              end
              2'd2: begin
                epoch_drop <= 1'b1;
                state <= load_e'(head_eof ? LD_PICK : LD_DROP);
              end
              default: begin
                source_drop <= 1'b1;
                state <= load_e'(head_eof ? LD_PICK : LD_DROP);
              end
            endcase
          end
        end

        // A source reset cuts the frame, and an epoch change drops the rest of it. A frame
        // start inside a frame means a reset that was too short to be seen, and then the
        // new frame is dropped as well, because its first word is already taken.
        LD_LOAD: begin
          if (cut) begin
            state <= LD_PICK;
            source_drop <= 1'b1;
          end else if (take_move && word_in.sof) begin
            source_drop <= 1'b1;
            state <= load_e'(word_in.eof ? LD_PICK : LD_DROP);
          end else if (take_move) begin
            word_index <= word_index + 8'd1;
            last_word  <= word_index == length;
            if (last_word && !word_in.eof) load_bad <= 1'b1;
            if (word_in.eof) begin
              state <= LD_PICK;
              if (!commit_now && !flush) source_drop <= 1'b1;
            end else if (flush) begin
              state <= LD_DROP;
            end
          end else if (flush) begin
            state <= LD_DROP;
          end
          if (length_bad) load_bad <= 1'b1;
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
  end
endmodule
