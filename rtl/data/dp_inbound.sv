// Inbound data mover: writes the data frames of open transfers into their slots
// A table indexed by the transfer key (slot for host writes, child for drive reads) holds
// each open transfer and the frame index it expects next. One engine serves the table a
// request at a time, so opens, cancels, frame look-ups and frame commits never race.
// Events wait until every buffer write issued before them has been acknowledged, so the
// command path can hand the slot on as soon as it sees the event.
module dp_inbound #(
  parameter int                   KEY_BITS     = 5,
  parameter int                   GEN_BITS     = 10,
  parameter logic [3:0]           FRAME_TYPE   = 4'h5,
  parameter hba_pkg::event_kind_e EVENT_KIND   = hba_pkg::EV_HOST_IN_DONE,
  parameter bit                   KEY_IS_CHILD = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  in_valid,
  output logic                  in_ready,
  input  dp_pkg::beat_t         in_beat,

  input  logic                  job_valid,
  output logic                  job_ready,
  input  logic                  job_cancel,
  input  logic [KEY_BITS-1:0]   job_key,
  input  logic [GEN_BITS-1:0]   job_gen,
  input  hba_pkg::slot_t        job_slot,
  input  hba_pkg::op_t          job_op,
  input  hba_pkg::epoch_t       job_epoch,
  input  logic                  flush,
  output logic                  flushed,

  output logic                  wr_valid,
  input  logic                  wr_ready,
  output dp_pkg::bank_op_t      wr_op,
  input  logic                  wr_ack,

  output logic                  ev_valid,
  input  logic                  ev_ready,
  output hba_pkg::dp_event_t    ev,

  output logic                  drop_unmatched,
  output logic                  drop_bad
);
  import dp_pkg::*;
  import hba_pkg::*;

  typedef struct packed {
    logic                open;
    logic [GEN_BITS-1:0] gen;
    slot_t               slot;
    op_t                 op;
    epoch_t              epoch;
    logic [2:0]          next;
  } entry_t;

  localparam logic [KEY_BITS-1:0] LAST_KEY = '1;

  // transfer table
  logic                tab_wr_en;
  logic [KEY_BITS-1:0] tab_wr_addr;
  entry_t              tab_wr_data;
  logic                tab_rd_en;
  logic [KEY_BITS-1:0] tab_rd_addr;
  entry_t              tab_rd_data;

  ram_sdp #(.WIDTH($bits(entry_t)), .DEPTH_LOG2(KEY_BITS)) u_table (
    .wr_clk (clk),
    .wr_en  (tab_wr_en),
    .wr_addr(tab_wr_addr),
    .wr_data(tab_wr_data),
    .rd_clk (clk),
    .rd_en  (tab_rd_en),
    .rd_addr(tab_rd_addr),
    .rd_data(tab_rd_data)
  );

  // Buffer writes leave through a small FIFO, so the parser's ready never waits on the
  // switch's credit register, which sits beside the switch. A write counts as issued
  // when the parser hands it over.
  logic     request_valid;
  logic     request_ready;
  bank_op_t request_op;

  // the fill level is not needed
  /* verilator lint_off PINCONNECTEMPTY */
  dp_fifo #(.WIDTH($bits(bank_op_t)), .DEPTH_LOG2(2)) u_requests (
    .clk     (clk),
    .rst     (rst),
    .wr_valid(request_valid),
    .wr_ready(request_ready),
    .wr_data (request_op),
    .rd_valid(wr_valid),
    .rd_ready(wr_ready),
    .rd_data (wr_op),
    .level   ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // event queue with write barriers
  logic [7:0] issued;
  logic [7:0] acked;
  logic [7:0] issued_next;
  logic       write_fire;

  logic       evq_push;
  dp_event_t  evq_event;
  logic       evq_ready;
  logic       evq_valid;
  logic [$bits(dp_event_t)+7:0] evq_head;
  logic [7:0] head_barrier;
  logic [7:0] head_margin;

  assign write_fire = request_valid && request_ready;
  assign issued_next = issued + 8'(write_fire);

  always_ff @(posedge clk) begin
    if (rst) begin
      issued <= '0;
      acked  <= '0;
    end else begin
      issued <= issued_next;
      acked  <= acked + 8'(wr_ack);
    end
  end

  // the fill level is not needed
  /* verilator lint_off PINCONNECTEMPTY */
  dp_fifo #(.WIDTH($bits(dp_event_t) + 8), .DEPTH_LOG2(2)) u_events (
    .clk     (clk),
    .rst     (rst),
    .wr_valid(evq_push),
    .wr_ready(evq_ready),
    .wr_data ({evq_event, issued_next}),
    .rd_valid(evq_valid),
    .rd_ready(ev_valid && ev_ready),
    .rd_data (evq_head),
    .level   ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // released once the acknowledges have caught up with the barrier, counted modulo 256
  assign head_barrier = evq_head[7:0];
  assign head_margin = acked - head_barrier;
  assign ev_valid = evq_valid && (head_margin < 8'd128);
  assign ev = evq_head[$bits(dp_event_t)+7:8];

  function automatic dp_event_t make_event(op_t op, slot_t slot, logic [KEY_BITS-1:0] key,
                                          data_status_e status);
    dp_event_t result;
    result = '0;
    result.kind   = EVENT_KIND;
    result.op     = op;
    result.slot   = slot;
    result.child  = KEY_IS_CHILD ? 8'(key) : 8'h00;
    result.status = status;
    return result;
  endfunction

  // table engine
  // A table read takes a wait state, and the entry is registered before anything uses it,
  // because the block RAM's clock-to-output time leaves no room for logic behind it. An
  // open is chosen in E_IDLE and written in E_OPEN, so its kill of a running frame comes
  // from the engine register and not from the job decode.
  typedef enum logic [2:0] {E_CLEAR, E_IDLE, E_WAIT, E_OPEN, E_LOOKUP, E_CANCEL, E_SWEEP} engine_e;
  engine_e engine;
  engine_e engine_next;
  engine_e engine_after;      // where E_WAIT goes
  engine_e after_next;
  entry_t  entry;             // table entry read two cycles ago

  logic [KEY_BITS-1:0] sweep_key;
  logic                swept;

  // frame side requests
  logic                lookup_pending;
  logic                lookup_done;
  logic [KEY_BITS-1:0] frame_key;
  logic                commit_pending;
  logic [KEY_BITS-1:0] commit_key;
  entry_t              commit_entry;
  logic                commit_event;

  // a transfer closed or reopened this cycle
  logic                kill;
  logic [KEY_BITS-1:0] kill_key;

  // A kill reaches the running frame a cycle late, from a register, so the engine's
  // decision never feeds the parser's ready. The frame may write one more word in the
  // kill cycle, which the barrier of the kill's event still counts, and a commit that
  // the frame made in that same cycle is dropped before the engine writes it.
  logic                frame_killed;
  logic                commit_fresh;
  logic                commit_void;
  logic                commit_go;

  assign commit_void = commit_fresh && frame_killed;
  assign commit_go = commit_pending && !commit_void;

  always_comb begin
    tab_wr_en   = 1'b0;
    tab_wr_addr = sweep_key;
    tab_wr_data = '0;
    tab_rd_en   = 1'b0;
    // The read address follows the order of the reads in E_IDLE but not whether each
    // one may go, so it never waits on a job's valid or the event FIFO's ready.
    if (lookup_pending)       tab_rd_addr = frame_key;
    else if (flush && !swept) tab_rd_addr = sweep_key;
    else                      tab_rd_addr = job_key;
    evq_push    = 1'b0;
    evq_event   = '0;
    job_ready   = 1'b0;
    kill        = 1'b0;
    kill_key    = job_key;
    lookup_done = 1'b0;
    engine_next = E_IDLE;
    after_next  = engine_after;

    case (engine)
      E_CLEAR: begin
        tab_wr_en = 1'b1;
        if (sweep_key != LAST_KEY) engine_next = E_CLEAR;
      end
      E_IDLE: begin
        if (commit_go) begin
          if (!commit_event || evq_ready) begin
            tab_wr_en   = 1'b1;
            tab_wr_addr = commit_key;
            tab_wr_data = commit_entry;
            evq_push    = commit_event;
            evq_event   = make_event(commit_entry.op, commit_entry.slot, commit_key, DS_OK);
          end
        end else if (lookup_pending) begin
          tab_rd_en   = 1'b1;
          engine_next = E_WAIT;
          after_next  = E_LOOKUP;
        end else if (flush && !swept) begin
          if (evq_ready) begin
            tab_rd_en   = 1'b1;
            engine_next = E_WAIT;
            after_next  = E_SWEEP;
          end
        end else if (job_valid && !flush) begin
          if (!job_cancel) begin
            engine_next = E_OPEN;
          end else if (evq_ready) begin
            tab_rd_en   = 1'b1;
            engine_next = E_WAIT;
            after_next  = E_CANCEL;
          end
        end
      end
      E_WAIT: begin
        engine_next = engine_after;
      end
      E_OPEN: begin
        // a commit that arrived meanwhile still goes first, as it would in E_IDLE
        if (commit_go) begin
          engine_next = E_OPEN;
          if (!commit_event || evq_ready) begin
            tab_wr_en   = 1'b1;
            tab_wr_addr = commit_key;
            tab_wr_data = commit_entry;
            evq_push    = commit_event;
            evq_event   = make_event(commit_entry.op, commit_entry.slot, commit_key, DS_OK);
          end
        end else begin
          tab_wr_en   = 1'b1;
          tab_wr_addr = job_key;
          tab_wr_data = '{1'b1, job_gen, job_slot, job_op, job_epoch, 3'd0};
          job_ready   = 1'b1;
          kill        = 1'b1;
        end
      end
      E_LOOKUP: begin
        lookup_done = 1'b1;
      end
      E_CANCEL: begin
        job_ready = 1'b1;
        if (entry.open) begin
          tab_wr_en   = 1'b1;
          tab_wr_addr = job_key;
          tab_wr_data = entry;
          tab_wr_data.open = 1'b0;
          evq_push    = 1'b1;
          evq_event   = make_event(entry.op, entry.slot, job_key, DS_CANCELLED);
          kill        = 1'b1;
        end
      end
      default: begin
        if (entry.open) begin
          tab_wr_en   = 1'b1;
          tab_wr_addr = sweep_key;
          tab_wr_data = entry;
          tab_wr_data.open = 1'b0;
          evq_push    = 1'b1;
          evq_event   = make_event(entry.op, entry.slot, sweep_key, DS_CANCELLED);
          kill        = 1'b1;
          kill_key    = sweep_key;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    entry        <= tab_rd_data;
    engine_after <= after_next;
    if (rst) begin
      engine    <= E_CLEAR;
      sweep_key <= '0;
      swept     <= 1'b0;
    end else begin
      engine <= engine_next;
      if (engine == E_CLEAR || engine == E_SWEEP) sweep_key <= sweep_key + 1'b1;
      if (engine == E_SWEEP && sweep_key == LAST_KEY) swept <= 1'b1;
      else if (!flush) swept <= 1'b0;
    end
  end

  // port run flag, cleared at once by rst
  logic run;
  always_ff @(posedge clk or posedge rst) begin
    if (rst) run <= 1'b0;
    else     run <= 1'b1;
  end

  // frame parser
  typedef enum logic [1:0] {P_HEADER, P_LOOKUP, P_PAYLOAD, P_DROP} parser_e;
  parser_e parser;

  logic [GEN_BITS-1:0] frame_gen;
  logic [2:0]          frame_index;
  epoch_t              frame_epoch;
  logic                accept;
  logic                accept_now;
  slot_t               frame_slot;
  op_t                 frame_op;
  logic [2:0]          frame_next;
  logic [5:0]          beat_count;
  logic                last_beat;      // beat_count is 63
  logic                payload_hold;
  logic                writing;
  logic                beat_take;
  logic                good_header;
  logic [17:0]         header_tag;

  assign header_tag = in_beat.data[63:46];
  assign good_header = in_beat.sof && !in_beat.eof && !in_beat.odd
                       && (in_beat.data[3:0] == FRAME_TYPE) && (in_beat.data[45:38] == 8'd128);

  assign accept_now = accept && !frame_killed;
  assign payload_hold = last_beat && commit_pending;
  assign writing = accept_now && !in_beat.odd;

  always_comb begin
    case (parser)
      P_HEADER:  in_ready = (engine != E_CLEAR) && run;
      P_PAYLOAD: in_ready = !in_beat.sof && !payload_hold && (!writing || request_ready);
      P_DROP:    in_ready = !in_beat.sof;
      default:   in_ready = 1'b0;
    endcase
  end

  assign beat_take = in_valid && in_ready;
  assign request_valid = (parser == P_PAYLOAD) && in_valid && !in_beat.sof && !payload_hold && writing;
  assign request_op = '{frame_slot[4:2],
                        '{1'b1, {frame_slot[1:0], frame_index, beat_count}, in_beat.data}};

  always_ff @(posedge clk) begin
    drop_unmatched <= 1'b0;
    drop_bad       <= 1'b0;
    frame_killed <= kill && (kill_key == frame_key);
    if (rst) begin
      parser         <= P_HEADER;
      lookup_pending <= 1'b0;
      commit_pending <= 1'b0;
      commit_fresh   <= 1'b0;
      accept         <= 1'b0;
    end else begin
      accept       <= accept_now;
      commit_fresh <= 1'b0;
      if (commit_void) begin
        commit_pending <= 1'b0;
        drop_unmatched <= 1'b1;
      end

      if (commit_pending && tab_wr_en && (engine == E_IDLE || engine == E_OPEN)) commit_pending <= 1'b0;
      if (after_next == E_LOOKUP && engine_next == E_WAIT) lookup_pending <= 1'b0;
      // A cancel that read the entry before the commit landed wins over the commit, and
      // the frame counts as unmatched, as it would had the cancel come a little earlier.
      if (commit_pending && kill && kill_key == commit_key && (engine == E_CANCEL || engine == E_SWEEP)) begin
        commit_pending <= 1'b0;
        drop_unmatched <= 1'b1;
      end

      case (parser)
        P_HEADER: begin
          if (beat_take && in_beat.sof) begin
            frame_key   <= header_tag[KEY_BITS+2:3];
            frame_gen   <= header_tag[17:KEY_BITS+3];
            frame_index <= header_tag[2:0];
            frame_epoch <= in_beat.data[6:4];
            if (good_header) begin
              lookup_pending <= 1'b1;
              parser <= P_LOOKUP;
            end else begin
              drop_bad <= 1'b1;
              if (!in_beat.eof) parser <= P_DROP;
            end
          end
        end
        P_LOOKUP: begin
          if (lookup_done) begin
            frame_slot <= entry.slot;
            frame_op   <= entry.op;
            frame_next <= entry.next;
            accept <= entry.open && (entry.gen == frame_gen)
                      && (entry.epoch == frame_epoch) && (entry.next == frame_index);
            beat_count <= '0;
            last_beat  <= 1'b0;
            parser <= P_PAYLOAD;
          end
        end
        P_PAYLOAD: begin
          if (in_valid && in_beat.sof) begin
            drop_bad <= 1'b1;
            parser <= P_HEADER;
          end else if (beat_take) begin
            beat_count <= beat_count + 6'd1;
            last_beat  <= beat_count == 6'd62;
            if (in_beat.odd || (in_beat.eof && !last_beat)) begin
              drop_bad <= 1'b1;
              // cast for Icarus, which types a choice of two states as a plain vector
              parser <= parser_e'(in_beat.eof ? P_HEADER : P_DROP);
            end else if (last_beat) begin
              if (!in_beat.eof) begin
                drop_bad <= 1'b1;
                parser <= P_DROP;
              end else begin
                parser <= P_HEADER;
                if (accept_now) begin
                  commit_pending <= 1'b1;
                  commit_fresh   <= 1'b1;
                  commit_key     <= frame_key;
                  // the look-up matched, so the frame's generation and epoch are the entry's
                  commit_entry   <= '{frame_next != 3'd7, frame_gen, frame_slot,
                                      frame_op, frame_epoch, frame_next + 3'd1};
                  commit_event   <= frame_next == 3'd7;
                end else begin
                  drop_unmatched <= 1'b1;
                end
              end
            end
          end
        end
        default: begin
          if (in_valid && in_beat.sof) parser <= P_HEADER;
          else if (beat_take && in_beat.eof) parser <= P_HEADER;
        end
      endcase
    end
  end

  assign flushed = flush && swept && (engine == E_IDLE) && !evq_valid && !commit_pending
                   && (issued == acked);
endmodule
