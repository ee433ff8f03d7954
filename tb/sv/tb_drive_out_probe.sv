// Bound into the data path: why the drive-out mover's sender waits between DWDATA frames
`timescale 1ps/1fs
module tb_drive_out_probe (
  input logic             clk,
  input logic [1:0]       filler,
  input logic [1:0]       sender,
  input logic [1:0]       current_state,
  input logic [7:0]       half_state,
  input logic [1:0]       fill_half,
  input logic             rd_valid,
  input logic             rd_ready,
  input logic [6:0]       issued,
  input logic [6:0]       returned,
  input logic             stage_valid,
  input logic             head_valid,
  input logic             push,
  input logic             issue,
  input logic [3:0]       taken,
  input logic [7:0]       first_bank,
  input logic [7:0]       second_bank,
  input logic [7:0][3:0]  grant,
  input logic [3:0]       a_req_valid,
  input logic [3:0]       a_req_ready
);
  import "DPI-C" function int tb_rate_window();

  // dp_outbound states
  localparam logic [1:0] F_IDLE = 2'd0, F_FILL = 2'd1, F_WAIT = 2'd2;
  localparam logic [1:0] S_IDLE = 2'd0, S_SEND = 2'd1, S_FINISH = 2'd2, S_EVENT = 2'd3;
  localparam logic [1:0] H_EMPTY = 2'd0, H_FILLING = 2'd1, H_READY = 2'd2;

  longint cycles, sending, space_wait, finish, event_wait, pass, late_issue, late_stall, late_tail,
          late_other, empty_no_job, empty_job_staged, empty_wait, empty_other;
  longint fills, fill_cycles, fill_stall, fill_worst, jobs, offered, lost_no_offer;
  longint lost_to [4];
  longint port_busy [4];
  int     fill_length, fill_stalls;
  longint frame_job_wait, frame_lost, frame_wait, due_job, due_lost, due_fill;
  longint late_frames;
  bit     open = 1'b0;
  int     trace_left = 0;
  initial if (!$value$plusargs("drive_out_trace=%d", trace_left)) trace_left = 0;

  logic [7:0] offer;
  logic [3:0] winner;
  always_comb begin
    offer = taken[3] ? second_bank : first_bank;
    winner = '0;
    for (int b = 0; b < 8; b++) if (offer[b]) winner = grant[b];
  end

  always @(posedge clk) begin
    if (tb_rate_window() != 0) begin
      if (!open) begin
        {cycles, sending, space_wait, finish, event_wait, pass, late_issue, late_stall, late_tail, late_other,
         empty_no_job, empty_job_staged, empty_wait, empty_other} = '0;
        {fills, fill_cycles, fill_stall, fill_worst, jobs, offered, lost_no_offer} = '0;
        foreach (lost_to[i]) lost_to[i] = 0;
        foreach (port_busy[i]) port_busy[i] = 0;
        fill_length = 0;
        fill_stalls = 0;
        {frame_job_wait, frame_lost, frame_wait, due_job, due_lost, due_fill, late_frames} = '0;
        open = 1'b1;
      end
      cycles++;
      if (push) jobs++;
      for (int r = 0; r < 4; r++) if (a_req_valid[r] && a_req_ready[r]) port_busy[r]++;

      // sender, each cycle by cause
      case (sender)
        S_SEND: if (issue) sending++; else space_wait++;
        S_FINISH: finish++;
        S_EVENT: event_wait++;
        default: begin
          if (current_state == H_READY) pass++;
          else if (current_state == H_FILLING) begin
            if (filler == F_FILL && rd_valid && rd_ready) late_issue++;
            else if (filler == F_FILL && rd_valid) late_stall++;
            else if (filler == F_FILL && issued == 7'd64) late_tail++;
            else late_other++;
          end else begin
            if (filler == F_IDLE && !stage_valid) empty_no_job++;
            else if (filler == F_IDLE) empty_job_staged++;
            else if (filler == F_WAIT) empty_wait++;
            else empty_other++;
          end
        end
      endcase

      // The sender waits on the frame being filled. Its waits are put down first to a
      // late job, then to grants lost to the drive-in mover, and the rest to the fill itself.
      if (filler == F_IDLE && half_state[2*fill_half +: 2] == H_EMPTY && !stage_valid) frame_job_wait++;
      if (sender == S_IDLE && current_state != H_READY) frame_wait++;
      if (filler == F_FILL && offer != '0 && !winner[3] && winner[1]) frame_lost++;

      // filler, per frame
      if (filler == F_FILL) begin
        fill_length++;
        if (rd_valid && !rd_ready) fill_stalls++;
        if (offer != '0 && winner[3]) offered++;
        else if (offer != '0) begin
          offered++;
          for (int r = 0; r < 3; r++) if (winner[r]) lost_to[r]++;
        end else if (rd_valid || issued != returned) lost_no_offer++;
        if (issued == 7'd64 && returned == 7'd64) begin
          fills++;
          fill_cycles += fill_length;
          fill_stall += fill_stalls;
          if (fill_length > fill_worst) fill_worst = fill_length;
          if (cycles > 20000 && trace_left > 0) begin
            trace_left--;
            $display("drive out trace %0d: frame filled in %0d cycles, %0d stalled for a credit", cycles, fill_length,
                     fill_stalls);
          end
          fill_length = 0;
          fill_stalls = 0;
          if (frame_wait > 0) begin
            longint rest;
            late_frames++;
            rest = frame_wait;
            due_job += (rest < frame_job_wait) ? rest : frame_job_wait;
            rest -= (rest < frame_job_wait) ? rest : frame_job_wait;
            due_lost += (rest < frame_lost) ? rest : frame_lost;
            rest -= (rest < frame_lost) ? rest : frame_lost;
            due_fill += rest;
          end
          {frame_job_wait, frame_lost, frame_wait} = '0;
        end
      end
    end else if (open) begin
      open = 1'b0;
      $display("drive out probe: %0d buf_clk cycles, %0d jobs, %0d frames filled, average fill %0.1f cycles (worst %0d), %0d credit stalls",
               cycles, jobs, fills, real'(fill_cycles) / real'(fills), fill_worst, fill_stall);
      $display("drive out probe, sender: sending %0d, crossing full %0d, finish %0d, event %0d, pass %0d",
               sending, space_wait, finish, event_wait, pass);
      $display("drive out probe, sender waits for its frame: still filling (issuing %0d, credit stall %0d, read tail %0d, other %0d), half empty (no job %0d, job staged %0d, filler waiting %0d, other %0d)",
               late_issue, late_stall, late_tail, late_other, empty_no_job, empty_job_staged, empty_wait, empty_other);
      $display("drive out probe, sender waits by frame: %0d frames late, put down to a late job %0d, grants lost to drive in %0d, the fill itself %0d",
               late_frames, due_job, due_lost, due_fill);
      $display("drive out probe, switch A while filling: %0d cycles offered, lost to host in %0d, drive in %0d, host out %0d, no entry offered %0d",
               offered, lost_to[0], lost_to[1], lost_to[2], lost_no_offer);
      $display("drive out probe, port A requests taken: host in %0d, drive in %0d, host out %0d, drive out %0d",
               port_busy[0], port_busy[1], port_busy[2], port_busy[3]);
    end
  end
endmodule

bind data_path tb_drive_out_probe u_tb_drive_out_probe (
  .clk          (buf_clk),
  .filler       (u_drive_out.u_core.filler),
  .sender       (u_drive_out.u_core.sender),
  .current_state(u_drive_out.u_core.current.state),
  .half_state   (u_drive_out.u_core.half_state),
  .fill_half    (u_drive_out.u_core.fill_half),
  .rd_valid     (u_drive_out.u_core.rd_valid),
  .rd_ready     (u_drive_out.u_core.rd_ready),
  .issued       (u_drive_out.u_core.issued),
  .returned     (u_drive_out.u_core.returned),
  .stage_valid  (u_drive_out.stage_valid),
  .head_valid   (u_drive_out.head_valid),
  .push         (u_drive_out.push),
  .issue        (u_drive_out.u_core.issue),
  .taken        (u_switch_a.taken),
  .first_bank   (u_switch_a.first_bank[3]),
  .second_bank  (u_switch_a.second_bank[3]),
  .grant        (u_switch_a.grant),
  .a_req_valid  (a_req_valid),
  .a_req_ready  (a_req_ready));
