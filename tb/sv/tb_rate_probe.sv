// Bound into the core: where the drive transmitter and the chunk slots spend a rate window
`timescale 1ps/1fs
module tb_rate_probe (
  input logic        tx_clk,
  input logic [2:0]  send_mode,
  input logic        start_frame,
  input logic        start_ack,
  input logic        replay_pending,
  input logic [1:0]  adjusted,
  input logic        frame_waiting,
  input logic [1:0]  load_state,
  input logic [1:0]  load_source,
  input logic [2:0]  source_valid,
  input logic [3:0]  class_ok,
  input logic [2:0]  judged_wait,
  input logic        parked,
  input logic        send_free,
  input logic        take,
  input logic        commit,
  input logic [1:0]  pick_age,
  input logic [2:0]  offer,
  input logic [2:0]  judged,
  input logic        source_sof,
  input logic        source_eof,
  input logic [7:0]  frame_index,

  input logic        cmd_clk,
  input logic [5:0]  free_slots,
  input logic [5:0]  unreserved,
  input logic [63:0] setup_pending
);
  import "DPI-C" function int tb_rate_window();

  // link_tx_send modes and link_tx_load states
  localparam logic [2:0] M_IDLE = 3'd2;
  localparam logic [1:0] LD_PICK = 2'd0, LD_LOAD = 2'd1, LD_HOLD = 2'd3;

  longint cycles, idle, acks, replay, committed, loading, starved, hold, parked_wait, empty,
          no_credit, no_room, picking, starved_all, hold_all;
  bit     tx_open = 1'b0;
  int     trace_left = 0;
  initial if (!$value$plusargs("rate_trace=%d", trace_left)) trace_left = 0;

  always @(posedge tx_clk) begin
    if (tb_rate_window() != 0) begin
      if (!tx_open) begin
        {cycles, idle, acks, replay, committed, loading, starved, hold, parked_wait, empty, no_credit, no_room,
         picking, starved_all, hold_all} = '0;
        tx_open = 1'b1;
      end
      cycles++;
      if (cycles > 20000 && trace_left > 0) begin
        trace_left--;
        $display("rate trace %0d: mode %0d start %b%b frame_index %0d | load %0d source %0d valid %b sof %b eof %b take %b commit %b free %b age %0d judged %b offer %b",
                 cycles, send_mode, start_frame, start_ack, frame_index, load_state, load_source, source_valid,
                 source_sof, source_eof, take, commit, send_free, pick_age, judged, offer);
      end
      if (start_ack) acks++;
      if (load_state == LD_LOAD && !source_valid[load_source]) starved_all++;
      if (load_state == LD_HOLD && !send_free) hold_all++;

      // reasons for an idle word beyond the gap after each frame
      if (send_mode == M_IDLE && !start_frame && !start_ack) begin
        idle++;
        if (replay_pending || adjusted != '0) replay++;
        else if (frame_waiting) committed++;
        else if (load_state == LD_LOAD) begin
          if (source_valid[load_source]) loading++;
          else starved++;
        end else if (load_state == LD_HOLD) hold++;
        else if (parked) parked_wait++;
        else if (source_valid == '0) empty++;
        else if (!((source_valid[0] && class_ok[1]) || (source_valid[2] && class_ok[2]))) no_credit++;
        else if (judged_wait != '0) no_room++;
        else picking++;
      end
    end else if (tx_open) begin
      tx_open = 1'b0;
      $display("rate probe, drive TX: %0d cycles, %0d ACK frames started, %0d idle words beyond the gap",
               cycles, acks, idle);
      $display("rate probe, drive TX idle by cause: replay %0d, frame committed %0d, loading %0d, source empty inside a frame %0d, hold %0d, parked %0d, nothing queued %0d, no credit %0d, no room %0d, pick %0d",
               replay, committed, loading, starved, hold, parked_wait, empty, no_credit, no_room, picking);
      $display("rate probe, drive TX loader: source empty inside a frame %0d cycles, frame held for the sender %0d cycles",
               starved_all, hold_all);
    end
  end

  longint cmd_cycles, used_sum, short_cycles, short_waiting, waiting_cycles;
  longint used_histogram [9];
  bit     cmd_open = 1'b0;

  always @(posedge cmd_clk) begin
    if (tb_rate_window() != 0) begin
      if (!cmd_open) begin
        {cmd_cycles, used_sum, short_cycles, short_waiting, waiting_cycles} = '0;
        foreach (used_histogram[i]) used_histogram[i] = 0;
        cmd_open = 1'b1;
      end
      cmd_cycles++;
      used_sum += 32 - free_slots;
      used_histogram[(32 - unreserved) / 4]++;
      if (setup_pending != '0) waiting_cycles++;
      if (unreserved < 6'd4) begin
        short_cycles++;
        if (setup_pending != '0) short_waiting++;
      end
    end else if (cmd_open) begin
      cmd_open = 1'b0;
      $display("rate probe, slots: %0d cmd_clk cycles, %0.2f slots taken on average, %0d cycles under 4 unreserved (%0d of them with a setup waiting), %0d cycles with a setup waiting",
               cmd_cycles, real'(used_sum) / real'(cmd_cycles), short_cycles, short_waiting, waiting_cycles);
      $display("rate probe, reserved slots / 4 (0..8): %0d %0d %0d %0d %0d %0d %0d %0d %0d",
               used_histogram[0], used_histogram[1], used_histogram[2], used_histogram[3], used_histogram[4],
               used_histogram[5], used_histogram[6], used_histogram[7], used_histogram[8]);
    end
  end
endmodule

bind hba_core tb_rate_probe u_tb_rate_probe (
  .tx_clk        (u_drive_link.u_tx.clk),
  .send_mode     (u_drive_link.u_tx.u_send.mode),
  .start_frame   (u_drive_link.u_tx.u_send.start_frame),
  .start_ack     (u_drive_link.u_tx.u_send.start_ack),
  .replay_pending(u_drive_link.u_tx.u_send.replay_pending),
  .adjusted      (u_drive_link.u_tx.u_send.adjusted),
  .frame_waiting (u_drive_link.u_tx.u_send.frame_waiting),
  .load_state    (u_drive_link.u_tx.u_load.state),
  .load_source   (u_drive_link.u_tx.u_load.source),
  .source_valid  (u_drive_link.u_tx.u_load.source_valid),
  .class_ok      (u_drive_link.u_tx.u_load.class_ok),
  .judged_wait   (u_drive_link.u_tx.u_load.judged_wait),
  .parked        (u_drive_link.u_tx.u_load.parked),
  .send_free     (u_drive_link.u_tx.u_load.send_free),
  .take          (u_drive_link.u_tx.u_load.take),
  .commit        (u_drive_link.u_tx.u_load.commit),
  .pick_age      (u_drive_link.u_tx.u_load.pick_age),
  .offer         (u_drive_link.u_tx.u_load.offer),
  .judged        (u_drive_link.u_tx.u_load.judged),
  .source_sof    (u_drive_link.u_tx.u_load.source_data[2].sof),
  .source_eof    (u_drive_link.u_tx.u_load.source_data[2].eof),
  .frame_index   (u_drive_link.u_tx.u_send.frame_index),
  .cmd_clk       (u_cmd.cmd_clk),
  .free_slots    (u_cmd.u_tree.u_engine.free_slots),
  .unreserved    (u_cmd.u_tree.u_engine.unreserved),
  .setup_pending (u_cmd.u_tree.u_engine.u_tb_start_watch.queued));
