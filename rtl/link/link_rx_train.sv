// Receive lanes: DELAYF tap search, word alignment, deskew and training status.
// Every lane's tap is swept from 0 upwards while the lane's checker hunts for the training
// block at all four bit offsets, and the tap is then set to the middle of the longest
// error-free run. The offset at which the checker then sees a whole block is kept, and
// each lane is delayed by up to three cycles so that all markers line up. From there on
// the same checker follows the deskewed lane, the block status is read, and the first idle
// word at a block boundary switches the lanes over to link words.
module link_rx_train
  import hba_pkg::*;
  import link_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 check_rst,
  input  logic [4*LANES-1:0]   rx_nib,
  output logic [LANES-1:0]     dly_loadn,
  output logic [LANES-1:0]     dly_move,
  output logic [LANES-1:0]     dly_direction,
  input  logic [LANES-1:0]     dly_cflag,

  input  logic                 restart,        // start again from the tap search on a change
  output logic                 restart_ack,
  input  logic                 own_ready,
  input  logic                 check_epoch,    // far ready counts only with our epoch
  input  epoch_t               own_epoch,

  output rx_step_e             step,
  output logic                 aligned,
  output logic                 far_aligned,
  output logic                 far_ready,
  output logic                 far_training,
  output logic                 far_epoch_valid,
  output epoch_t               far_epoch,

  output logic [31:0]          word,
  output logic                 word_valid,
  output logic                 link_mode,

  output logic [LANES-1:0][6:0] lane_tap,
  output logic [LANES-1:0]     lane_bad,
  output logic [LANES-1:0]     lane_error
);
  localparam int SETTLE  = 4;
  localparam int OBSERVE = 36;

  // input and bit history
  logic [LANES-1:0][3:0] nib_q, nib_prev;
  logic [LANES-1:0][3:0][3:0] window;

  always_ff @(posedge clk) begin
    nib_q    <= rx_nib;
    nib_prev <= nib_q;
  end

  // Icarus takes a loop variable only in the last index of a packed array, so the per-lane
  // loops over these arrays are generate loops.
  for (genvar l = 0; l < LANES; l++) begin : g_window
    for (genvar k = 0; k < 4; k++) begin : g_shift
      assign window[l][k] = 4'({nib_q[l], nib_prev[l]} >> k);
    end
  end

  // alignment and deskew
  logic [LANES-1:0][1:0] offset, delay;
  logic [LANES-1:0][3:0] aligned_nib;
  logic [LANES-1:0][2:0][3:0] delay_line;

  // One checker per lane. Up to the word alignment it hunts on the four windows, and
  // from the deskew on it follows the deskewed nibble, which takes the place of window 0.
  logic                   hunting, check_hunt;
  logic [LANES-1:0][15:0] check_in;

  assign hunting = step == RX_SEARCH || step == RX_TAP || step == RX_ALIGN;

  for (genvar l = 0; l < LANES; l++) begin : g_deskew
    always_ff @(posedge clk) begin
      aligned_nib[l] <= window[l][offset[l]];
      delay_line[l]  <= {delay_line[l][1:0], aligned_nib[l]};
      check_in[l][15:4] <= {window[l][3], window[l][2], window[l][1]};
      if (hunting) begin
        check_in[l][3:0] <= window[l][0];
      end else begin
        case (delay[l])
          2'd0:    check_in[l][3:0] <= aligned_nib[l];
          2'd1:    check_in[l][3:0] <= delay_line[l][0];
          2'd2:    check_in[l][3:0] <= delay_line[l][1];
          default: check_in[l][3:0] <= delay_line[l][2];
        endcase
      end
    end
  end

  always_ff @(posedge clk) check_hunt <= hunting;

  logic                  check_clear;
  logic [LANES-1:0]      lane_marker, lane_good, lane_fault;
  logic [LANES-1:0][1:0] lane_status, lane_offset;
  logic [LANES-1:0][2:0] lane_epoch;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    link_block_check u_check (
      .clk(clk), .rst(check_rst), .clear(check_clear), .hunt(check_hunt), .window(check_in[l]),
      .marker(lane_marker[l]), .block_good(lane_good[l]), .block_error(lane_fault[l]),
      .status(lane_status[l]), .block_epoch(lane_epoch[l]), .offset(lane_offset[l])
    );
  end

  // copy in step with the checkers, which answer two cycles late
  logic [LANES-1:0][3:0] deskew_early, deskew_q;
  for (genvar l = 0; l < LANES; l++) begin : g_deskew_q
    always_ff @(posedge clk) begin
      deskew_early[l] <= check_in[l][3:0];
      deskew_q[l]     <= deskew_early[l];
    end
  end

  // All lanes together, one more cycle late, and the nibbles in step with them
  logic all_good, any_good, any_fault, all_marker, status_agree;
  logic [LANES-1:0][3:0] deskew_q2;
  always_ff @(posedge clk) begin
    all_good   <= &lane_good;
    any_good   <= |lane_good;
    any_fault  <= |lane_fault;
    all_marker <= &lane_marker;
    status_agree <= 1'b1;
    for (int l = 1; l < LANES; l++) begin
      if (lane_status[l] != lane_status[0] || lane_epoch[l] != lane_epoch[0]) status_agree <= 1'b0;
    end
    deskew_q2 <= deskew_q;
  end

  // idle word at a block boundary
  logic idle_half;
  always_ff @(posedge clk) begin
    idle_half <= 1'b1;
    for (int l = 0; l < LANES; l++) begin
      if (deskew_q[l] != (l[0] ? 4'h5 : 4'hA)) idle_half <= 1'b0;
    end
  end

  // sequencer
  typedef enum logic [2:0] {
    PH_LOAD, PH_SETTLE, PH_OBSERVE, PH_MOVE, PH_MOVE_LOW
  } phase_e;

  phase_e               phase;
  logic [5:0]           timer;
  logic [6:0]           sweep_tap;
  logic [LANES-1:0]     seen_good, seen_error;
  logic [LANES-1:0]     at_max;
  logic [LANES-1:0][6:0] target;
  logic [LANES-1:0]     tap_result, found;
  logic [6:0]           judged_tap;
  logic                 walk_start;
  logic [LANES-1:0]     offset_done;
  logic [LANES-1:0][3:0] marker_phase;
  logic [LANES-1:0]     phase_seen;
  logic [3:0]           phase_count;
  logic [3:0]           candidate;
  logic [2:0]           good_blocks, bad_blocks;
  logic [3:0]           boundary_count;
  logic [3:0]           missed;
  logic [2:0]           restart_q;
  logic                 sequence_reset;
  logic                 taps_reached;

  always_ff @(posedge clk) taps_reached <= lane_tap == target;

  // Timer values are decoded a cycle ahead, and a decode counts only with the lowest set
  // bit of the value sought, which is clear if the timer was restarted meanwhile.
  if ((SETTLE - 1) % 2 != 1 || (OBSERVE - 1) % 2 != 1 || ((LANES + 6) & 2) == 0) begin : g_bad_timer_values
    $error("link_rx_train: a timer value lacks the bit its decode is confirmed with");
  end

  logic [7:0] timer_ahead;
  logic       timer_at_1, timer_at_3, timer_at_7, timer_at_40, timer_at_63, timer_at_settle;
  logic       timer_at_observe, timer_at_tap;

  always_ff @(posedge clk) begin
    timer_ahead <= {timer == 6'd0, timer == 6'd2, timer == 6'd6, timer == 6'd39, timer == 6'd62,
                    timer == 6'(SETTLE - 2), timer == 6'(OBSERVE - 2), timer == 6'(LANES + 5)};
  end

  assign timer_at_1       = timer_ahead[7] && timer[0];
  assign timer_at_3       = timer_ahead[6] && timer[0];
  assign timer_at_7       = timer_ahead[5] && timer[0];
  assign timer_at_40      = timer_ahead[4] && timer[3];
  assign timer_at_63      = timer_ahead[3] && timer[0];
  assign timer_at_settle  = timer_ahead[2] && timer[0];
  assign timer_at_observe = timer_ahead[1] && timer[0];
  assign timer_at_tap     = timer_ahead[0] && timer[1];

  // Sweep end, lanes without a good tap and lanes aligned, a cycle old. Each is read only
  // after its inputs have been still for a cycle or more.
  logic sweep_done, any_bad, offsets_all;
  always_ff @(posedge clk) begin
    sweep_done <= sweep_tap == 7'd127 || &at_max;
    any_bad    <= lane_bad != '0;
  end

  // Each lane's tap follows its own DELAYF controls: a load returns it to 0 and a move
  // pulse adds one.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (sequence_reset || !dly_loadn[l]) lane_tap[l] <= '0;
      else if (dly_move[l])                lane_tap[l] <= lane_tap[l] + 7'd1;
    end
  end

  logic                 boundary_now;
  logic                 enter_link;

  assign boundary_now = boundary_count == 4'd15;
  assign enter_link = step == RX_ALIGNED && boundary_now && idle_half && own_ready && far_ready
                      && !all_marker;

  // Lane faults are counted a cycle late, in step with enter_link, because the checkers
  // flag the idle word that takes the place of the last marker a cycle before it.
  logic [LANES-1:0] lane_fault_q;
  logic             counting;
  always_ff @(posedge clk) begin
    lane_fault_q <= lane_fault;
    counting     <= !sequence_reset && (step == RX_CHECK || step == RX_ALIGNED);
  end

  // a tap is good when the lane showed a whole block and no error
  logic [LANES-1:0] lane_tap_good;
  assign lane_tap_good = seen_good & ~seen_error;

  // Deskew candidate: the latest lane, with every other lane at most three cycles ahead.
  // Each candidate takes three cycles: its marker phase is picked, the other lanes are
  // compared with it, and the result is acted on.
  logic       candidate_ok;
  logic [1:0] candidate_step;
  logic [3:0] candidate_phase;
  logic       all_seen;
  always_ff @(posedge clk) begin
    all_seen        <= step == RX_DESKEW && &phase_seen;
    candidate_phase <= marker_phase[candidate[$clog2(LANES)-1:0]];
    candidate_ok <= 1'b1;
    for (int l = 0; l < LANES; l++) begin
      logic [3:0] lead;
      lead = candidate_phase - marker_phase[l];
      if (lead > 4'd3) candidate_ok <= 1'b0;
    end
  end

  // Tap search runs, kept per lane in LUT RAM as {in a run, run start, best start, best
  // length} and brought up to date one lane a cycle after each observation, in three
  // stages. The sweep always begins at tap 0, where an entry is taken as empty, so the
  // table needs no clear.
  localparam int LANE_BITS = $clog2(LANES);
  logic [22:0]          runs [LANES];
  logic                 walking, walk_valid, span_valid, best_valid;
  logic [LANE_BITS-1:0] walk_lane, walk_lane_q, span_lane, best_lane;
  logic [22:0]          walk_entry;
  logic                 walk_good, span_good;
  logic [6:0]           span_start, span, span_best_start, new_start;
  logic [7:0]           span_best_length, new_length;

  always_ff @(posedge clk) begin
    if (rst || walk_start) begin
      walking   <= !rst;
      walk_lane <= '0;
    end else if (walking) begin
      walk_lane <= walk_lane + 1'b1;
      if (walk_lane == LANE_BITS'(LANES - 1)) walking <= 1'b0;
    end
    walk_valid  <= walking && !rst;
    walk_lane_q <= walk_lane;
    walk_entry  <= (judged_tap == '0) ? '0 : runs[walk_lane];
    walk_good   <= tap_result[walk_lane];
  end

  // span is the run length so far less one
  always_ff @(posedge clk) begin
    logic       in_run;
    logic [6:0] run_start;
    {in_run, run_start} = walk_entry[22:15];
    span_start       <= in_run ? run_start : judged_tap;
    span             <= in_run ? judged_tap - run_start : 7'd0;
    span_best_start  <= walk_entry[14:8];
    span_best_length <= walk_entry[7:0];
    span_good        <= walk_good;
    span_valid       <= walk_valid && !rst;
    span_lane        <= walk_lane_q;
  end

  always_ff @(posedge clk) begin
    logic [6:0] best_start;
    logic [7:0] best_length;
    best_start  = span_best_start;
    best_length = span_best_length;
    if (span_good && {1'b0, span} >= best_length) begin
      best_start  = span_start;
      best_length = {1'b0, span} + 8'd1;
    end
    if (span_valid) runs[span_lane] <= {span_good, span_start, best_start, best_length};
    new_start  <= best_start;
    new_length <= best_length;
    best_valid <= span_valid && !rst;
    best_lane  <= span_lane;
  end

  // the tap in the middle of the best run of the lane just walked
  always_ff @(posedge clk) begin
    if (best_valid) target[best_lane] <= new_start + 7'(new_length >> 1);
  end

  // The sequencer is reset from one register, which follows the domain reset a cycle late
  // and also gives a pulse two cycles after a restart arrives. The restart is acknowledged
  // in the first cycle of the new sequence, never earlier, so that no status from before
  // it is taken for an answer.
  always_ff @(posedge clk) begin
    if (rst) restart_q <= '0;
    else     restart_q <= {restart_q[1:0], restart};
    sequence_reset <= rst || restart_q[1] != restart_q[0];
  end
  assign restart_ack = restart_q[2];

  always_ff @(posedge clk) begin
    check_clear  <= 1'b0;
    walk_start   <= 1'b0;
    lane_error   <= '0;
    dly_move     <= '0;
    dly_loadn    <= '1;

    offsets_all  <= &offset_done;

    if (sequence_reset) begin
      step            <= RX_SEARCH;
      phase           <= PH_LOAD;
      timer           <= '0;
      sweep_tap       <= '0;
      lane_bad        <= '0;
      at_max          <= '0;
      found           <= '0;
      offset          <= '0;
      delay           <= '0;
      offset_done     <= '0;
      offsets_all     <= 1'b0;
      aligned         <= 1'b0;
      far_aligned     <= 1'b0;
      far_ready       <= 1'b0;
      far_training    <= 1'b0;
      far_epoch_valid <= 1'b0;
      link_mode       <= 1'b0;
      check_clear     <= 1'b1;
      boundary_count  <= '0;
      phase_count     <= '0;
      phase_seen      <= '0;
      candidate       <= '0;
      candidate_step  <= '0;
      good_blocks     <= '0;
      bad_blocks      <= '0;
      missed          <= '0;
      seen_good       <= '0;
      seen_error      <= '0;
    end else begin
      timer <= timer + 6'd1;
      boundary_count <= boundary_count + 4'd1;
      if (counting && !enter_link) lane_error <= lane_fault_q;

      // The phase counts only in the tap search and tap set, and waits at PH_LOAD
      // everywhere else, so that a return to the search starts there.
      if (step != RX_SEARCH && step != RX_TAP) phase <= PH_LOAD;

      case (step)
        // sweep every tap
        RX_SEARCH: begin
          case (phase)
            PH_LOAD: begin
              dly_loadn <= '0;
              sweep_tap <= '0;
              at_max    <= '0;
              found     <= '0;
              if (timer_at_3) begin
                phase <= PH_SETTLE;
                timer <= '0;
              end
            end
            PH_SETTLE: begin
              if (timer_at_settle) begin
                phase <= PH_OBSERVE;
                timer <= '0;
                check_clear <= 1'b1;
                seen_good  <= '0;
                seen_error <= '0;
              end
            end
            PH_OBSERVE: begin
              seen_good  <= seen_good | lane_good;
              seen_error <= seen_error | lane_fault;
              if (timer_at_observe) begin
                tap_result <= lane_tap_good & ~at_max;
                found      <= found | (lane_tap_good & ~at_max);
                judged_tap <= sweep_tap;
                walk_start <= 1'b1;
                timer <= '0;
                if (sweep_done) begin
                  step  <= RX_TAP;
                  phase <= PH_LOAD;
                end else begin
                  phase <= PH_MOVE;
                end
              end
            end
            PH_MOVE: begin
              for (int l = 0; l < LANES; l++) begin
                if (dly_cflag[l]) at_max[l] <= 1'b1;
                dly_move[l] <= !at_max[l] && !dly_cflag[l];
              end
              phase <= PH_MOVE_LOW;
            end
            default: begin
              sweep_tap <= sweep_tap + 7'd1;
              phase <= PH_SETTLE;
              timer <= '0;
            end
          endcase
        end

        // reload and step each lane to the middle of its best run
        RX_TAP: begin
          case (phase)
            PH_LOAD: begin
              dly_loadn <= '0;
              lane_bad  <= ~found;
              // wait for the last tap's results to be walked
              if (timer_at_tap) begin
                if (any_bad) begin
                  step  <= RX_SEARCH;
                  phase <= PH_LOAD;
                end else begin
                  phase <= PH_MOVE;
                end
                timer <= '0;
              end
            end
            PH_MOVE: begin
              for (int l = 0; l < LANES; l++) begin
                dly_move[l] <= lane_tap[l] != target[l];
              end
              phase <= PH_MOVE_LOW;
            end
            PH_MOVE_LOW: begin
              phase <= PH_SETTLE;
              timer <= '0;
            end
            // The comparison with the targets is registered, so it is read a cycle late.
            default: begin
              if (timer_at_1 && !taps_reached) begin
                phase <= PH_MOVE;
              end else if (timer_at_7) begin
                step         <= RX_ALIGN;
                check_clear  <= 1'b1;
                offset_done  <= '0;
                offsets_all  <= 1'b0;
                timer        <= '0;
              end
            end
          endcase
        end

        // keep the offset of the first whole block
        RX_ALIGN: begin
          for (int l = 0; l < LANES; l++) begin
            if (!offset_done[l] && lane_good[l]) begin
              offset[l]      <= lane_offset[l];
              offset_done[l] <= 1'b1;
            end
          end
          if (offsets_all) begin
            step        <= RX_DESKEW;
            delay       <= '0;
            check_clear <= 1'b1;
            phase_seen  <= '0;
            timer       <= '0;
            candidate   <= '0;
            candidate_step <= '0;
          end else if (timer_at_63) begin
            step  <= RX_SEARCH;
            timer <= '0;
          end
        end

        // markers on every lane, then the smallest delays that line them up
        RX_DESKEW: begin
          phase_count <= phase_count + 4'd1;
          for (int l = 0; l < LANES; l++) begin
            if (lane_marker[l] && !phase_seen[l] && timer > 6'd4) begin
              marker_phase[l] <= phase_count;
              phase_seen[l]   <= 1'b1;
            end
          end
          if (all_seen) candidate_step <= (candidate_step == 2'd2) ? 2'd0 : candidate_step + 2'd1;
          if (all_seen && candidate_step == 2'd2) begin
            if (candidate_ok) begin
              for (int l = 0; l < LANES; l++) begin
                delay[l] <= 2'(candidate_phase - marker_phase[l]);
              end
              step        <= RX_CHECK;
              check_clear <= 1'b1;
              good_blocks <= '0;
              bad_blocks  <= '0;
              timer       <= '0;
            end else if (candidate == 4'(LANES - 1)) begin
              step  <= RX_SEARCH;
              timer <= '0;
            end else begin
              candidate <= candidate + 4'd1;
            end
          end else if (timer_at_63) begin
            step  <= RX_SEARCH;
            timer <= '0;
          end
        end

        // four whole blocks in a row on every lane at once
        RX_CHECK: begin
          if (all_good && status_agree) begin
            good_blocks <= good_blocks + 3'd1;
            timer <= '0;
            if (good_blocks == 3'd3) begin
              step    <= RX_ALIGNED;
              aligned <= 1'b1;
              missed  <= '0;
              boundary_count <= 4'd15;
            end
          end else if (any_fault || (any_good && !all_good) || timer_at_40) begin
            good_blocks <= '0;
            bad_blocks  <= bad_blocks + 3'd1;
            timer       <= '0;
            if (bad_blocks == 3'd3) begin
              step  <= RX_SEARCH;
              timer <= '0;
            end
          end
        end

        // read the far end's status and wait for its first idle word
        RX_ALIGNED: begin
          if (all_good && status_agree) begin
            boundary_count  <= 4'd15;
            missed          <= '0;
            far_epoch       <= lane_epoch[0];
            far_epoch_valid <= 1'b1;
            if (lane_status[0][0]) far_aligned <= 1'b1;
            if (lane_status[0][1] && (!check_epoch || lane_epoch[0] == own_epoch)) far_ready <= 1'b1;
          end else if (enter_link) begin
            step           <= RX_LINK;
            link_mode      <= 1'b1;
            far_training   <= 1'b0;
            good_blocks    <= '0;
            check_clear    <= 1'b1;
          end else if (boundary_now && !all_marker) begin
            missed <= missed + 4'd1;
            if (missed == 4'd7) begin
              step    <= RX_SEARCH;
              aligned <= 1'b0;
              timer   <= '0;
            end
          end
        end

        // link words until the far end trains again
        default: begin
          if (all_good && status_agree) begin
            good_blocks <= good_blocks + 3'd1;
            if (good_blocks != '0) begin
              step         <= RX_ALIGNED;
              link_mode    <= 1'b0;
              far_training <= 1'b1;
              far_ready    <= 1'b0;
              far_aligned  <= 1'b0;
              missed       <= '0;
              boundary_count <= 4'd15;
            end
          end else if (any_fault && !any_good) begin
            good_blocks <= '0;
          end
        end
      endcase
    end
  end

  assign dly_direction = '0;

  // link words
  logic half_phase;
  logic [15:0] first_half;
  logic [4*LANES-1:0] lanes_flat;

  always_comb begin
    for (int l = 0; l < LANES; l++) lanes_flat[4*l +: 4] = deskew_q2[l];
  end

  always_ff @(posedge clk) begin
    // The boundary cycle carries the first half of an idle word, so the phase starts odd.
    if (rst || !link_mode) half_phase <= 1'b1;
    else                   half_phase <= !half_phase;
    if (LANES == 8) begin
      word <= 32'(lanes_flat);
    end else begin
      first_half <= 16'(lanes_flat);
      word <= {16'(lanes_flat), first_half};
    end
  end

  // The idle word that switched us over is the first link word, and the deframer must see
  // it, because the far end may start a frame right behind it. On eight lanes it is in
  // word in the cycle link_mode rises, so the valid goes with link_mode itself.
  assign word_valid = link_mode && (LANES == 8 || !half_phase);
endmodule
