// Outbound data mover: sends a slot as eight data frames, checked before they leave
// A filler reads each frame into one of two or four frame buffers while a sender streams
// an earlier one out, so a frame starts only after all of its words passed the ECC check.
// The filler ends every job with its last frame or with a marker for an error or a
// cancel, and the sender gives the job's one event when it reaches that piece.
module dp_outbound #(
  parameter bit                   HOST       = 1'b1,
  parameter hba_pkg::event_kind_e EVENT_KIND = hba_pkg::EV_HOST_OUT_DONE,
  parameter int                   BUFFERS_LOG2 = 1
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 job_valid,
  output logic                 job_ready,
  input  dp_pkg::out_job_t     job,
  input  logic                 cancel_valid,
  input  logic [7:0]           cancel_key_early,    // key of the next cycle's cancel
  input  logic                 flush,
  output logic                 flushed,

  output logic                 rd_valid,
  input  logic                 rd_ready,
  output dp_pkg::bank_op_t     rd_op,
  input  logic                 rsp_valid,
  input  logic [63:0]          rsp_data,
  input  logic                 rsp_error,

  output logic                 beat_valid,
  output dp_pkg::beat_t        beat,
  input  logic [5:0]           beat_space,

  output logic                 ev_valid,
  input  logic                 ev_ready,
  output hba_pkg::dp_event_t   ev
);
  import dp_pkg::*;
  import hba_pkg::*;

  typedef enum logic [1:0] {H_EMPTY, H_FILLING, H_READY} half_state_e;
  typedef enum logic [1:0] {K_DATA, K_CPL, K_TERM} half_kind_e;

  typedef struct packed {
    half_state_e  state;
    half_kind_e   kind;
    data_status_e status;
    logic         killed;
    logic [2:0]   frame;
    out_job_t     job;
  } half_t;

  // Icarus cannot reach a member through a variable index, so each field is kept in its own
  // array and half is a view of them.
  localparam int BUFFERS = 1 << BUFFERS_LOG2;

  half_state_e [BUFFERS-1:0]  half_state;
  half_kind_e [BUFFERS-1:0]   half_kind;
  data_status_e [BUFFERS-1:0] half_status;
  logic [BUFFERS-1:0]         half_killed;
  logic [BUFFERS-1:0][2:0]    half_frame;
  out_job_t [BUFFERS-1:0]     half_job;
  half_t [BUFFERS-1:0]        half;
  logic                       all_empty;

  for (genvar h = 0; h < BUFFERS; h++) begin : g_half
    assign half[h] = {half_state[h], half_kind[h], half_status[h], half_killed[h], half_frame[h],
                      half_job[h]};
  end

  // frame buffers, buffer h at words 64h to 64h+63
  logic                      buf_wr_en;
  logic [BUFFERS_LOG2+5:0]   buf_wr_addr;
  logic                      buf_rd_en;
  logic [BUFFERS_LOG2+5:0]   buf_rd_addr;
  logic [63:0]               buf_rd_data;

  ram_sdp #(.WIDTH(64), .DEPTH_LOG2(BUFFERS_LOG2 + 6)) u_buffer (
    .wr_clk (clk),
    .wr_en  (buf_wr_en),
    .wr_addr(buf_wr_addr),
    .wr_data(rsp_data),
    .rd_clk (clk),
    .rd_en  (buf_rd_en),
    .rd_addr(buf_rd_addr),
    .rd_data(buf_rd_data)
  );

  // filler
  typedef enum logic [1:0] {F_IDLE, F_FILL, F_WAIT} filler_e;
  filler_e    filler;
  out_job_t   fill_job;
  logic [2:0] fill_frame;
  logic [BUFFERS_LOG2-1:0] fill_half;
  logic [6:0] issued;
  logic [6:0] returned;
  logic       fill_error;
  logic       fill_cancel;
  logic       fill_stop;
  logic       fill_end;
  logic       read_fire;

  // port run flag, cleared at once by rst
  logic run;
  always_ff @(posedge clk or posedge rst) begin
    if (rst) run <= 1'b0;
    else     run <= 1'b1;
  end

  assign fill_stop = fill_error || fill_cancel;
  assign job_ready = run && (filler == F_IDLE) && (half_state[fill_half] == H_EMPTY) && !flush;
  assign rd_valid = (filler == F_FILL) && !fill_stop && (issued != 7'd64);
  assign rd_op = '{fill_job.slot[4:2], '{1'b0, {fill_job.slot[1:0], fill_frame, issued[5:0]}, '0}};
  assign read_fire = rd_valid && rd_ready;
  assign buf_wr_en = rsp_valid;
  assign buf_wr_addr = {fill_half, returned[5:0]};
  assign fill_end = (filler == F_FILL) && (issued == returned) && ((issued == 7'd64) || fill_stop);

  // sender
  typedef enum logic [1:0] {S_IDLE, S_SEND, S_FINISH, S_EVENT} sender_e;
  sender_e      sender;
  logic [BUFFERS_LOG2-1:0] send_half;
  logic [BUFFERS_LOG2-1:0] next_send_half;
  logic         advance;
  logic         dropping;     // a killed frame leaves its buffer in this cycle
  logic         last_frame;
  logic         kill_current;
  logic [7:0]   cancel_key;
  logic [BUFFERS-1:0] key_match;
  logic         current_match;
  logic [BUFFERS-1:0] kill_half;
  half_t        upcoming;
  logic [6:0]   send_beat;
  logic [6:0]   last_beat;
  logic         issue;
  logic         stage_valid;
  logic [6:0]   stage_beat;
  logic         stage_eof;
  dp_event_t    out_event;
  half_t        current;

  // The sender works from a copy of its buffer, taken a cycle earlier from the buffer it
  // will have then, so no decision waits on a multiplexer over the buffers. A buffer that
  // is ready changes only in its kill mark, so the copy takes the mark set in that cycle
  // as well, and a buffer that has just become ready is seen one cycle late.
  assign next_send_half = send_half + BUFFERS_LOG2'(advance);

  always_comb begin
    upcoming = half[next_send_half];
    upcoming.killed = half_killed[next_send_half] || kill_half[next_send_half];
    if (rst) upcoming.state = H_EMPTY;
  end

  // The cancel key is compared a cycle ahead, against every buffer and against the one
  // the sender will have. A buffer that can be cancelled has held its job since its fill
  // began, so the early compare is still right when the cancel comes.
  always_ff @(posedge clk) begin
    current       <= upcoming;
    current_match <= half_job[next_send_half].key == cancel_key_early;
    cancel_key    <= cancel_key_early;
    for (int h = 0; h < BUFFERS; h++) key_match[h] <= half_job[h].key == cancel_key_early;
  end

  assign last_frame = (current.kind == K_DATA) && (current.frame == 3'd7);
  assign advance = dropping || ((sender == S_FINISH) && !last_frame)
                   || ((sender == S_EVENT) && ev_ready);
  assign kill_current = (current.kind != K_TERM)
                        && (flush || (cancel_valid && current.kind == K_DATA && current_match));
  assign last_beat = (current.kind == K_CPL) ? 7'd2 : 7'd64;
  // Free space is registered on its way in, so it is two cycles old when used, and the
  // sender keeps room for the beats it issued in those two cycles. A beat leaves through
  // an output register, so the one issued a cycle before those is not counted yet either,
  // and it is taken off as the space is registered. The space offered drops to zero while
  // the far side is in reset, so the difference stops at zero.
  logic [5:0] space;
  logic [1:0] recent;

  always_ff @(posedge clk) begin
    space <= (beat_space > 6'(recent[1])) ? beat_space - 6'(recent[1]) : 6'd0;
    if (rst) recent <= '0;
    else     recent <= {recent[0], issue};
  end

  assign issue = (sender == S_SEND) && (space > 6'(recent[0]) + 6'(recent[1]));
  assign buf_rd_en = issue && (send_beat != 7'd0);
  assign buf_rd_addr = {send_half, send_beat[5:0] - 6'd1};

  function automatic logic [63:0] header(logic cpl, epoch_t epoch, logic [7:0] key,
                                         logic [6:0] gen, logic [7:0] block, logic [2:0] frame);
    frame_header_t fh;
    fh = '0;
    fh.epoch = epoch;
    if (cpl) begin
      fh.frame_type = FT_CPL;
      fh.length = 8'd4;
      fh.tag = {12'h000, key[5:0]};
    end else if (HOST) begin
      fh.frame_type = FT_RDATA;
      fh.length = 8'd128;
      fh.tag = host_rtag(key[5:0], block, frame);
    end else begin
      fh.frame_type = FT_DWDATA;
      fh.length = 8'd128;
      fh.tag = drive_tag(gen, key, frame);
    end
    return fh;
  endfunction

  function automatic dp_event_t make_event(op_t op, slot_t slot, logic [7:0] key,
                                           data_status_e status, logic all_sent);
    dp_event_t e;
    e = '0;
    e.kind     = EVENT_KIND;
    e.op       = op;
    e.slot     = slot;
    e.child    = HOST ? 8'h00 : key;
    e.status   = status;
    e.all_sent = all_sent;
    return e;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= issue;
    end
    stage_beat <= send_beat;
    stage_eof  <= send_beat == last_beat;
  end

  // completion word 3: CID, status code, status code type, do-not-retry clear
  beat_t compose;
  always_comb begin
    compose = '{1'b0, stage_eof, 1'b0, buf_rd_data};
    if (stage_beat == 7'd0) begin
      compose.sof  = 1'b1;
      compose.data = header(current.kind == K_CPL, current.job.epoch, current.job.key, current.job.gen,
                            current.job.block, current.frame);
    end else if (current.kind == K_CPL) begin
      compose.data = (stage_beat == 7'd2)
                     ? {1'b0, 3'b000, current.job.status, 1'b0, current.job.cid, 32'h0}
                     : 64'h0;
    end
  end

  // output register, so the block RAM's slow output does not reach the crossing
  always_ff @(posedge clk) begin
    if (rst) beat_valid <= 1'b0;
    else     beat_valid <= stage_valid;
    beat <= compose;
  end

  // cancels and flush mark ready halves, but never the one on the wire
  for (genvar h = 0; h < BUFFERS; h++) begin : g_kill
    assign kill_half[h] = (half[h].state == H_READY) && (half[h].kind != K_TERM)
                          && !((sender != S_IDLE) && (send_half == BUFFERS_LOG2'(h)))
                          && (flush || (cancel_valid && half[h].kind == K_DATA
                                        && key_match[h]));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int h = 0; h < BUFFERS; h++) half_state[h] <= H_EMPTY;
      filler      <= F_IDLE;
      fill_half   <= '0;
      sender      <= S_IDLE;
      send_half   <= '0;
      dropping    <= 1'b0;
    end else begin
      for (int h = 0; h < BUFFERS; h++) begin
        if (kill_half[h]) half_killed[h] <= 1'b1;
      end

      // filler
      if (read_fire) issued <= issued + 7'd1;
      if (rsp_valid) begin
        returned <= returned + 7'd1;
        if (rsp_error) fill_error <= 1'b1;
      end
      if ((filler != F_IDLE) && (flush || (cancel_valid && cancel_key == fill_job.key))) begin
        fill_cancel <= 1'b1;
      end

      case (filler)
        F_IDLE: begin
          if (job_valid && job_ready) begin
            half_job[fill_half]    <= job;
            half_frame[fill_half]  <= 3'd0;
            half_killed[fill_half] <= 1'b0;
            fill_job    <= job;
            fill_frame  <= 3'd0;
            issued      <= '0;
            returned    <= '0;
            fill_error  <= 1'b0;
            fill_cancel <= 1'b0;
            if (job.cpl) begin
              half_state[fill_half] <= H_READY;
              half_kind[fill_half]  <= K_CPL;
              fill_half <= fill_half + BUFFERS_LOG2'(1);
            end else begin
              half_state[fill_half] <= H_FILLING;
              filler <= F_FILL;
            end
          end
        end
        F_FILL: begin
          if (fill_end) begin
            half_state[fill_half]  <= H_READY;
            half_frame[fill_half]  <= fill_frame;
            half_killed[fill_half] <= 1'b0;
            fill_half <= fill_half + BUFFERS_LOG2'(1);
            if (fill_error) begin
              half_kind[fill_half]   <= K_TERM;
              half_status[fill_half] <= DS_ECC_ERROR;
              filler <= F_IDLE;
            end else if (fill_cancel) begin
              half_kind[fill_half]   <= K_TERM;
              half_status[fill_half] <= DS_CANCELLED;
              filler <= F_IDLE;
            end else begin
              half_kind[fill_half] <= K_DATA;
              if (fill_frame == 3'd7) begin
                filler <= F_IDLE;
              end else begin
                fill_frame <= fill_frame + 3'd1;
                issued     <= '0;
                returned   <= '0;
                filler     <= F_WAIT;
              end
            end
          end
        end
        default: begin
          if (half_state[fill_half] == H_EMPTY) begin
            half_job[fill_half]    <= fill_job;
            half_killed[fill_half] <= 1'b0;
            if (fill_cancel || flush) begin
              half_state[fill_half]  <= H_READY;
              half_kind[fill_half]   <= K_TERM;
              half_status[fill_half] <= DS_CANCELLED;
              fill_half <= fill_half + BUFFERS_LOG2'(1);
              filler <= F_IDLE;
            end else begin
              half_state[fill_half] <= H_FILLING;
              filler <= F_FILL;
            end
          end
        end
      endcase

      // sender
      case (sender)
        S_IDLE: begin
          if (dropping) begin
            dropping <= 1'b0;
          end else if (current.state == H_READY) begin
            send_beat <= '0;
            if (current.kind == K_TERM) begin
              out_event <= make_event(current.job.op, current.job.slot, current.job.key, current.status, 1'b0);
              sender <= S_EVENT;
            end else if (current.killed || kill_current) begin
              if (last_frame) begin
                out_event <= make_event(current.job.op, current.job.slot, current.job.key, DS_CANCELLED, 1'b0);
                sender <= S_EVENT;
              end else begin
                dropping <= 1'b1;
              end
            end else begin
              sender <= S_SEND;
            end
          end
        end
        S_SEND: begin
          if (issue) begin
            send_beat <= send_beat + 7'd1;
            if (send_beat == last_beat) sender <= S_FINISH;
          end
        end
        S_FINISH: begin
          if (last_frame) begin
            out_event <= make_event(current.job.op, current.job.slot, current.job.key, DS_OK, 1'b1);
            sender <= S_EVENT;
          end else begin
            sender <= S_IDLE;
          end
        end
        default: begin
          if (ev_ready) sender <= S_IDLE;
        end
      endcase

      if (advance) begin
        half_state[send_half] <= H_EMPTY;
        send_half <= next_send_half;
      end
    end
  end

  assign ev_valid = (sender == S_EVENT);
  assign ev = out_event;
  always_comb begin
    all_empty = 1'b1;
    for (int h = 0; h < BUFFERS; h++) if (half[h].state != H_EMPTY) all_empty = 1'b0;
  end

  assign flushed = flush && (filler == F_IDLE) && (sender == S_IDLE) && all_empty && !stage_valid
                   && !beat_valid;
endmodule
