// Receive lanes: DELAYF tap search, word alignment, deskew and training status.
// Every lane's tap is swept from 0 upwards while four checkers, one per bit offset, watch
// the training block, and the tap is then set to the middle of the longest error-free run.
// The offset whose checker sees a whole block wins, and each lane is then delayed by up to
// three cycles so that all markers line up. Once aligned, the block status is read and the
// first idle word at a block boundary switches the lanes over to link words.
module link_rx_train
  import hba_pkg::*;
  import link_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst,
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

  // offset checkers for search and alignment, on a registered copy of the windows
  logic                       search_clear;
  logic [LANES-1:0][3:0]      offset_good, offset_error;
  logic [LANES-1:0][3:0][3:0] window_q;

  always_ff @(posedge clk) window_q <= window;

  for (genvar l = 0; l < LANES; l++) begin : g_offset
    for (genvar k = 0; k < 4; k++) begin : g_check
      /* verilator lint_off PINCONNECTEMPTY */
      link_block_check u_check (
        .clk(clk), .rst(rst), .clear(search_clear), .nibble(window_q[l][k]),
        .marker(), .block_good(offset_good[l][k]),
        .block_error(offset_error[l][k]), .status(), .block_epoch()
      );
      /* verilator lint_on PINCONNECTEMPTY */
    end
  end

  // alignment and deskew
  logic [LANES-1:0][1:0] offset, delay;
  logic [LANES-1:0][3:0] aligned_nib, deskew_nib;
  logic [LANES-1:0][2:0][3:0] delay_line;

  for (genvar l = 0; l < LANES; l++) begin : g_deskew
    always_ff @(posedge clk) begin
      aligned_nib[l] <= window[l][offset[l]];
      delay_line[l]  <= {delay_line[l][1:0], aligned_nib[l]};
      case (delay[l])
        2'd0:    deskew_nib[l] <= aligned_nib[l];
        2'd1:    deskew_nib[l] <= delay_line[l][0];
        2'd2:    deskew_nib[l] <= delay_line[l][1];
        default: deskew_nib[l] <= delay_line[l][2];
      endcase
    end
  end

  // copy in step with the lane checkers, which answer one cycle late
  logic [LANES-1:0][3:0] deskew_q;
  always_ff @(posedge clk) deskew_q <= deskew_nib;

  // lane checkers after deskew
  logic                  lane_clear;
  logic [LANES-1:0]      lane_marker, lane_good, lane_fault;
  logic [LANES-1:0][1:0] lane_status;
  logic [LANES-1:0][2:0] lane_epoch;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    /* verilator lint_off PINCONNECTEMPTY */
    link_block_check u_check (
      .clk(clk), .rst(rst), .clear(lane_clear), .nibble(deskew_nib[l]),
      .marker(lane_marker[l]), .block_good(lane_good[l]),
      .block_error(lane_fault[l]), .status(lane_status[l]), .block_epoch(lane_epoch[l])
    );
    /* verilator lint_on PINCONNECTEMPTY */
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
  logic [7:0]           timer;
  logic [6:0]           sweep_tap;
  logic [LANES-1:0][3:0] seen_good, seen_error;
  logic [LANES-1:0]     at_max;
  logic [LANES-1:0][6:0] run_start, best_start, target;
  logic [LANES-1:0][7:0] run_length, best_length;
  logic [LANES-1:0]     offset_done;
  logic [LANES-1:0][3:0] marker_phase;
  logic [LANES-1:0]     phase_seen;
  logic [3:0]           phase_count;
  logic [3:0]           candidate;
  logic [2:0]           good_blocks, bad_blocks;
  logic [3:0]           boundary_count;
  logic [3:0]           missed;
  logic                 restart_q;
  logic                 taps_reached;

  always_ff @(posedge clk) taps_reached <= lane_tap == target;
  logic                 boundary_now;
  logic                 enter_link;

  assign boundary_now = boundary_count == 4'd15;
  assign enter_link = step == RX_ALIGNED && boundary_now && idle_half && own_ready && far_ready
                      && !all_marker;

  // lane tap and offset results
  logic [LANES-1:0] lane_tap_good;
  for (genvar l = 0; l < LANES; l++) begin : g_tap_good
    always_comb begin
      lane_tap_good[l] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        if (seen_good[l][k] && !seen_error[l][k]) lane_tap_good[l] = 1'b1;
      end
    end
  end

  // Deskew candidate: the latest lane, with every other lane at most three cycles ahead.
  // Each candidate takes three cycles: its marker phase is picked, the other lanes are
  // compared with it, and the result is acted on.
  logic       candidate_ok;
  logic [1:0] candidate_step;
  logic [3:0] candidate_phase;
  always_ff @(posedge clk) begin
    candidate_phase <= marker_phase[candidate[$clog2(LANES)-1:0]];
    candidate_ok <= 1'b1;
    for (int l = 0; l < LANES; l++) begin
      logic [3:0] lead;
      lead = candidate_phase - marker_phase[l];
      if (lead > 4'd3) candidate_ok <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) restart_q <= 1'b0;
    else     restart_q <= restart;
  end
  assign restart_ack = restart_q;

  always_ff @(posedge clk) begin
    search_clear <= 1'b0;
    lane_clear   <= 1'b0;
    lane_error   <= '0;
    dly_move     <= '0;
    dly_loadn    <= '1;

    if (rst || restart != restart_q) begin
      step            <= RX_SEARCH;
      phase           <= PH_LOAD;
      timer           <= '0;
      sweep_tap       <= '0;
      lane_tap        <= '0;
      lane_bad        <= '0;
      at_max          <= '0;
      run_length      <= '0;
      best_length     <= '0;
      offset          <= '0;
      delay           <= '0;
      offset_done     <= '0;
      aligned         <= 1'b0;
      far_aligned     <= 1'b0;
      far_ready       <= 1'b0;
      far_training    <= 1'b0;
      far_epoch_valid <= 1'b0;
      link_mode       <= 1'b0;
      search_clear    <= 1'b1;
      lane_clear      <= 1'b1;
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
      timer <= timer + 8'd1;
      boundary_count <= boundary_count + 4'd1;

      case (step)
        // sweep every tap
        RX_SEARCH: begin
          case (phase)
            PH_LOAD: begin
              dly_loadn <= '0;
              sweep_tap <= '0;
              lane_tap  <= '0;
              at_max    <= '0;
              run_length  <= '0;
              best_length <= '0;
              if (timer == 8'd3) begin
                phase <= PH_SETTLE;
                timer <= '0;
              end
            end
            PH_SETTLE: begin
              if (timer == 8'(SETTLE - 1)) begin
                phase <= PH_OBSERVE;
                timer <= '0;
                search_clear <= 1'b1;
                seen_good  <= '0;
                seen_error <= '0;
              end
            end
            PH_OBSERVE: begin
              seen_good  <= seen_good | offset_good;
              seen_error <= seen_error | offset_error;
              if (timer == 8'(OBSERVE - 1)) begin
                for (int l = 0; l < LANES; l++) begin
                  if (lane_tap_good[l] && !at_max[l]) begin
                    if (run_length[l] == 8'd0) run_start[l] <= sweep_tap;
                    run_length[l] <= run_length[l] + 8'd1;
                    if (run_length[l] + 8'd1 > best_length[l]) begin
                      best_length[l] <= run_length[l] + 8'd1;
                      best_start[l]  <= (run_length[l] == 8'd0) ? sweep_tap : run_start[l];
                    end
                  end else begin
                    run_length[l] <= '0;
                  end
                end
                timer <= '0;
                if (sweep_tap == 7'd127 || &at_max) begin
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
              for (int l = 0; l < LANES; l++) begin
                if (!at_max[l]) lane_tap[l] <= lane_tap[l] + 7'd1;
              end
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
              lane_tap  <= '0;
              for (int l = 0; l < LANES; l++) begin
                target[l]   <= best_start[l] + 7'(best_length[l] >> 1);
                lane_bad[l] <= best_length[l] == 8'd0;
              end
              if (timer == 8'd3) begin
                if (lane_bad != '0) begin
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
              for (int l = 0; l < LANES; l++) begin
                if (lane_tap[l] != target[l]) lane_tap[l] <= lane_tap[l] + 7'd1;
              end
              phase <= PH_SETTLE;
              timer <= '0;
            end
            // The comparison with the targets is registered, so it is read a cycle late.
            default: begin
              if (timer == 8'd1 && !taps_reached) begin
                phase <= PH_MOVE;
              end else if (timer == 8'd7) begin
                step         <= RX_ALIGN;
                search_clear <= 1'b1;
                offset_done  <= '0;
                timer        <= '0;
              end
            end
          endcase
        end

        // pick the offset whose checker passes a whole block
        RX_ALIGN: begin
          for (int l = 0; l < LANES; l++) begin
            logic [3:0] good_offsets;
            good_offsets = offset_good[l];
            if (!offset_done[l]) begin
              for (int k = 3; k >= 0; k--) begin
                if (good_offsets[k]) begin
                  offset[l]      <= 2'(k);
                  offset_done[l] <= 1'b1;
                end
              end
            end
          end
          if (&offset_done) begin
            step        <= RX_DESKEW;
            delay       <= '0;
            lane_clear  <= 1'b1;
            phase_seen  <= '0;
            timer       <= '0;
            candidate   <= '0;
            candidate_step <= '0;
          end else if (timer == 8'd63) begin
            step  <= RX_SEARCH;
            phase <= PH_LOAD;
            timer <= '0;
          end
        end

        // markers on every lane, then the smallest delays that line them up
        RX_DESKEW: begin
          phase_count <= phase_count + 4'd1;
          for (int l = 0; l < LANES; l++) begin
            if (lane_marker[l] && !phase_seen[l] && timer > 8'd4) begin
              marker_phase[l] <= phase_count;
              phase_seen[l]   <= 1'b1;
            end
          end
          if (&phase_seen) candidate_step <= (candidate_step == 2'd2) ? 2'd0 : candidate_step + 2'd1;
          if (&phase_seen && candidate_step == 2'd2) begin
            if (candidate_ok) begin
              for (int l = 0; l < LANES; l++) begin
                delay[l] <= 2'(candidate_phase - marker_phase[l]);
              end
              step        <= RX_CHECK;
              lane_clear  <= 1'b1;
              good_blocks <= '0;
              bad_blocks  <= '0;
              timer       <= '0;
            end else if (candidate == 4'(LANES - 1)) begin
              step  <= RX_SEARCH;
              phase <= PH_LOAD;
              timer <= '0;
            end else begin
              candidate <= candidate + 4'd1;
            end
          end else if (timer == 8'd63) begin
            step  <= RX_SEARCH;
            phase <= PH_LOAD;
            timer <= '0;
          end
        end

        // four whole blocks in a row on every lane at once
        RX_CHECK: begin
          lane_error <= lane_fault;
          if (all_good && status_agree) begin
            good_blocks <= good_blocks + 3'd1;
            timer <= '0;
            if (good_blocks == 3'd3) begin
              step    <= RX_ALIGNED;
              aligned <= 1'b1;
              missed  <= '0;
              boundary_count <= 4'd15;
            end
          end else if (any_fault || (any_good && !all_good) || timer == 8'd40) begin
            good_blocks <= '0;
            bad_blocks  <= bad_blocks + 3'd1;
            timer       <= '0;
            if (bad_blocks == 3'd3) begin
              step  <= RX_SEARCH;
              phase <= PH_LOAD;
              timer <= '0;
            end
          end
        end

        // read the far end's status and wait for its first idle word
        RX_ALIGNED: begin
          if (!enter_link) lane_error <= lane_fault;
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
            lane_clear     <= 1'b1;
          end else if (boundary_now && !all_marker) begin
            missed <= missed + 4'd1;
            if (missed == 4'd7) begin
              step    <= RX_SEARCH;
              phase   <= PH_LOAD;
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
    if (rst || !link_mode) begin
      half_phase <= 1'b1;
      word_valid <= 1'b0;
    end else begin
      half_phase <= !half_phase;
      word_valid <= (LANES == 8) || half_phase;
    end
    if (LANES == 8) begin
      word <= 32'(lanes_flat);
    end else begin
      first_half <= 16'(lanes_flat);
      word <= {16'(lanes_flat), first_half};
    end
  end
endmodule
