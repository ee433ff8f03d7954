// Parity lane: P and Q of a stripe, or a fold into them, one buffer word at a time
// A job becomes a list of up to six terms (slot, power of g, goes to P, goes to Q) that
// is read for every word 0 to 511, so a word's terms arrive back to back on the read
// port and are summed as they come. Finished words wait in a small result queue for the
// write port, and the lane caps the words in flight so that queue never overflows.
module dp_parity_lane (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   job_valid,
  output logic                   job_ready,
  // the operation number is the scheduler's business
  /* verilator lint_off UNUSEDSIGNAL */
  input  dp_pkg::parity_job_t    job,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   cancel,
  output logic                   done_valid,
  input  logic                   done_ready,
  output hba_pkg::data_status_e  done_status,

  output logic                   rd_valid,
  input  logic                   rd_ready,
  output dp_pkg::bank_op_t       rd_op,
  input  logic                   rsp_valid,
  input  logic [63:0]            rsp_data,
  input  logic                   rsp_error,

  output logic                   wr_valid,
  input  logic                   wr_ready,
  output dp_pkg::bank_op_t       wr_op,
  input  logic                   wr_ack
);
  import dp_pkg::*;
  import hba_pkg::*;

  localparam int RESULTS_LOG2 = 4;
  localparam int WORDS = 512;

  typedef enum logic [1:0] {L_IDLE, L_RUN, L_DONE} lane_state_e;
  lane_state_e state;

  // term list of the running job
  logic [5:0][4:0] term_slot;
  logic [5:0][2:0] term_power;
  logic [5:0]      term_p;
  logic [5:0]      term_q;
  logic [2:0]      last_term;
  logic            write_p;
  logic            write_q;
  slot_t           p_slot;
  slot_t           q_slot;

  logic            stop;
  data_status_e    status;

  logic [9:0]      issue_word;
  logic [2:0]      issue_term;
  logic [4:0]      in_flight;     // words between their first read and their last write
  logic [9:0]      write_word;
  logic [6:0]      reads_out;
  logic [6:0]      writes_out;

  logic            read_fire;
  logic            write_fire;
  logic            result_pop;
  logic            result_valid;
  logic [127:0]    result;

  // port run flag, cleared at once by rst
  logic run;
  always_ff @(posedge clk or posedge rst) begin
    if (rst) run <= 1'b0;
    else     run <= 1'b1;
  end

  // job start
  assign job_ready = run && (state == L_IDLE);

  always_ff @(posedge clk) begin
    if (job_valid && job_ready) begin
      p_slot <= job.p_slot;
      q_slot <= job.q_slot;
      if (!job.fold) begin
        term_slot  <= job.source_slot;
        term_power <= job.source_index;
        term_p     <= '1;
        term_q     <= {6{job.q_enable}};
        // more than six sources cannot be named, so a larger count reads all six
        last_term <= (job.source_count > 3'd5) ? 3'd5 : job.source_count;
        write_p   <= 1'b1;
        write_q   <= job.q_enable;
      end else begin
        term_slot  <= {job.q_slot, job.q_slot, job.q_slot, job.q_slot, job.q_slot, job.source_slot[0]};
        term_power <= {3'd0, 3'd0, 3'd0, 3'd0, 3'd0, job.source_index[0]};
        term_p     <= {5'b00000, !job.fold_q_only};
        term_q     <= {5'b11111, !job.fold_p_only};
        last_term  <= 3'd0;
        if (!job.fold_q_only) begin
          term_slot[1] <= job.p_slot;
          term_p[1]    <= 1'b1;
          term_q[1]    <= 1'b0;
          last_term    <= 3'd1;
        end
        if (!job.fold_p_only) last_term <= job.fold_q_only ? 3'd1 : 3'd2;
        write_p <= !job.fold_q_only;
        write_q <= !job.fold_p_only;
      end
    end
  end

  // reads: every term of a word, word after word
  // The read request comes from registers of its own, which hold the slot and word of
  // the term at issue_term. They have a reset so that synthesis does not merge them with
  // issue_word, and the placer can put them beside the switch while the issue counters
  // stay with the lane. issuing stands for running, not stopped and words left to read.
  logic       can_start;
  logic       issuing;
  slot_t      request_slot;
  logic [8:0] request_word;
  logic [2:0] next_term;
  logic       word_end;

  assign can_start = in_flight < 5'(1 << RESULTS_LOG2);
  assign rd_valid = issuing && ((issue_term != 3'd0) || can_start);
  assign rd_op = '{request_slot[4:2], '{1'b0, {request_slot[1:0], request_word}, '0}};
  assign read_fire = rd_valid && rd_ready;
  assign word_end = issue_term == last_term;
  assign next_term = word_end ? 3'd0 : issue_term + 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_slot <= '0;
      request_word <= '0;
    end else if (job_valid && job_ready) begin
      request_slot <= job.source_slot[0];
      request_word <= '0;
    end else if (read_fire) begin
      request_slot <= term_slot[next_term];
      request_word <= request_word + 9'(word_end);
    end
  end

  // Returned words are summed straight from the switch's response register. The lane
  // had an input register here, dropped when the switch gained a cycle, because folds
  // depend on the length of the loop from a read to the write of its word. One cycle
  // more, and an accumulator's write met the next read of it at the bank, which made a
  // P-only fold 6% slower, and two cycles more did the same to a full fold.
  //
  // The term of each returning word comes from a ring of the job's terms that turns
  // once per response, so the sum sees the power and targets of its term straight from
  // registers and not through a multiplexer on the term count.
  logic [5:0][2:0] ring_power;
  logic [5:0]      ring_p;
  logic [5:0]      ring_q;
  logic [5:0]      ring_first;
  logic [5:0]      ring_last;
  logic [5:0]      ring_end;      // position of the last term, fixed for the job

  // The Q term of a byte is a linear map of its bits. Row i of q_matrix holds the source
  // bits whose sum is bit i of the term for the power at the head of the ring (all zero
  // when the term does not go to Q), so the sum is one AND-XOR level deep.
  logic [7:0][7:0] q_matrix;
  logic [63:0]     q_term;

  function automatic logic [7:0][7:0] scale_matrix(logic [2:0] power, logic enable);
    logic [7:0][7:0] m;
    logic [63:0] column;
    for (int j = 0; j < 8; j++) begin
      column = gf_scale(64'(1) << j, power);
      for (int i = 0; i < 8; i++) m[i][j] = enable && column[i];
    end
    return m;
  endfunction

  logic        sum_first;
  logic        sum_last;
  logic [63:0] acc_p;
  logic [63:0] acc_q;
  logic [63:0] next_p;
  logic [63:0] next_q;

  // The ring is loaded in the cycle after the job starts, long before its first word
  // returns.
  logic started;
  always_ff @(posedge clk) begin
    started <= job_valid && job_ready;
    if (started) begin
      q_matrix   <= scale_matrix(term_power[0], term_q[0]);
      ring_power <= term_power;
      ring_p     <= term_p;
      ring_q     <= term_q;
      ring_first <= 6'b000001;
      ring_last  <= 6'b000001 << last_term;
      ring_end   <= 6'b000001 << last_term;
    end else if (rsp_valid) begin
      q_matrix <= ring_end[0] ? scale_matrix(ring_power[0], ring_q[0])
                              : scale_matrix(ring_power[1], ring_q[1]);
      for (int t = 0; t < 6; t++) begin
        if (ring_end[t] || t == 5) begin
          ring_power[t] <= ring_power[0];
          ring_p[t]     <= ring_p[0];
          ring_q[t]     <= ring_q[0];
          ring_first[t] <= ring_first[0];
          ring_last[t]  <= ring_last[0];
        end else begin
          ring_power[t] <= ring_power[t + 1];
          ring_p[t]     <= ring_p[t + 1];
          ring_q[t]     <= ring_q[t + 1];
          ring_first[t] <= ring_first[t + 1];
          ring_last[t]  <= ring_last[t + 1];
        end
      end
    end
  end

  assign sum_first = ring_first[0];
  assign sum_last  = ring_last[0];
  assign next_p = (sum_first ? 64'h0 : acc_p) ^ (ring_p[0] ? rsp_data : 64'h0);
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int i = 0; i < 8; i++) q_term[8*b + i] = ^(q_matrix[i] & rsp_data[8*b +: 8]);
    end
  end
  assign next_q = (sum_first ? 64'h0 : acc_q) ^ q_term;

  always_ff @(posedge clk) begin
    if (rsp_valid) begin
      acc_p <= next_p;
      acc_q <= next_q;
    end
  end

  // A finished word is pushed a cycle later from a register, and in that cycle it sits
  // in the accumulators. The write side takes it from there when the queue is empty, so
  // the loop from a read to its write is no longer than with a direct push.
  logic push;
  always_ff @(posedge clk) begin
    if (rst) push <= 1'b0;
    else     push <= rsp_valid && sum_last && !stop && !rsp_error;
  end

  // result queue, never full because the words in flight are capped at its size
  logic [127:0]            results [1 << RESULTS_LOG2];
  logic [RESULTS_LOG2-1:0] result_write;
  logic [RESULTS_LOG2-1:0] result_read;
  logic [RESULTS_LOG2:0]   result_count;
  logic                    result_stored;
  logic                    result_several;

  always_ff @(posedge clk) begin
    if (push) results[result_write] <= {acc_q, acc_p};
  end

  // result_stored (the queue is not empty) is a register, so the pop is not behind a
  // compare of the count. A pop with an empty queue takes the word pushed in that cycle.
  assign result_several = result_count > (RESULTS_LOG2 + 1)'(1);

  always_ff @(posedge clk) begin
    if (rst) begin
      result_write  <= '0;
      result_read   <= '0;
      result_count  <= '0;
      result_stored <= 1'b0;
    end else begin
      result_write  <= result_write + RESULTS_LOG2'(push);
      result_read   <= result_read + RESULTS_LOG2'(result_pop);
      result_count  <= result_count + (RESULTS_LOG2 + 1)'(push) - (RESULTS_LOG2 + 1)'(result_pop);
      result_stored <= result_several || (result_stored ? (push || !result_pop) : (push && !result_pop));
    end
  end

  assign result_valid = result_stored || push;
  assign result = result_stored ? results[result_read] : {acc_q, acc_p};

  // writes: P then Q of each finished word
  // writing stands for running, not stopped and a P or Q to write. doing_q (the write on
  // offer is a Q) and last_phase (it is the word's last write) are registers too, set
  // for the job's first write of each word and moved on by the writes.
  logic  writing;
  logic  doing_q;
  logic  last_phase;
  slot_t target;

  assign target = doing_q ? q_slot : p_slot;
  assign wr_valid = writing && result_valid;
  assign wr_op = '{target[4:2],
                   '{1'b1, {target[1:0], write_word[8:0]}, doing_q ? result[127:64] : result[63:0]}};
  assign write_fire = wr_valid && wr_ready;
  assign result_pop = result_valid && (!writing || (wr_ready && last_phase));

  // bookkeeping
  always_ff @(posedge clk) begin
    // The job counters start with each job, so only the state and the two counts of
    // accesses still out are reset.
    if (rst) begin
      state       <= L_IDLE;
      issuing     <= 1'b0;
      writing     <= 1'b0;
      reads_out   <= '0;
      writes_out  <= '0;
    end else begin
      reads_out  <= reads_out + 7'(read_fire) - 7'(rsp_valid);
      writes_out <= writes_out + 7'(write_fire) - 7'(wr_ack);
      // Both steps are worked out from the count alone, and the fires only choose.
      if (read_fire && issue_term == 3'd0 && !result_pop) in_flight <= in_flight + 5'd1;
      if (result_pop && !(read_fire && issue_term == 3'd0)) in_flight <= in_flight - 5'd1;

      if (read_fire) begin
        issue_term <= next_term;
        if (word_end) issue_word <= issue_word + 10'd1;
        if (word_end && issue_word == 10'(WORDS - 1)) issuing <= 1'b0;
      end

      if (write_fire && !last_phase) begin
        doing_q    <= 1'b1;
        last_phase <= 1'b1;
      end
      if (result_pop) begin
        doing_q    <= !write_p;
        last_phase <= !write_p || !write_q;
        write_word <= write_word + 10'd1;
      end

      case (state)
        L_IDLE: begin
          if (job_valid && job_ready) begin
            state       <= L_RUN;
            issuing     <= 1'b1;
            writing     <= !(job.fold && job.fold_p_only && job.fold_q_only);
            stop        <= 1'b0;
            status      <= DS_OK;
            issue_word  <= '0;
            issue_term  <= '0;
            in_flight   <= '0;
            write_word  <= '0;
            doing_q     <= job.fold && job.fold_q_only;
            last_phase  <= job.fold ? (job.fold_q_only || job.fold_p_only) : !job.q_enable;
          end
        end
        L_RUN: begin
          if (rsp_valid && rsp_error && !stop) begin
            stop    <= 1'b1;
            issuing <= 1'b0;
            writing <= 1'b0;
            status  <= DS_ECC_ERROR;
          end else if (cancel && !stop) begin
            stop    <= 1'b1;
            issuing <= 1'b0;
            writing <= 1'b0;
            status  <= DS_CANCELLED;
          end
          if ((reads_out == '0) && (writes_out == '0) && !rsp_valid
              && (stop ? !result_valid : (write_word == 10'(WORDS)))) begin
            state   <= L_DONE;
            writing <= 1'b0;
          end
        end
        default: begin
          if (done_ready) state <= L_IDLE;
        end
      endcase
    end
  end

  assign done_valid = (state == L_DONE);
  assign done_status = status;
endmodule
