// Host command front end and register bus.
// Command frames are parsed as they stream in. The starting block is divided by the
// data chunk count of its virtual drive while the rest of the frame arrives, and the
// checked command goes to the tree manager through a short queue in the cycle its
// rotation is ready. A register request for the command path's own range is carried out
// as its frame ends, in order with the commands around it, and every other one is
// forwarded on the register bus one at a time. Answers leave in request order from a
// queue of 16, so register traffic never holds a command frame.
module cmd_front
  import hba_pkg::*;
  import cmd_pkg::*;
#(
  parameter int STATUS_WORDS = 20
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            board_rst,

  input  logic            host_cmd_in_valid,
  output logic            host_cmd_in_ready,
  input  frame_word_t     host_cmd_in,
  output logic            host_regrsp_out_valid,
  input  logic            host_regrsp_out_ready,
  output frame_word_t     host_regrsp_out,

  input  epoch_t          host_epoch,
  input  logic            host_loss,
  input  logic            drive_link_up,
  input  logic [15:0]     stamp,

  output logic            cmd_valid,
  input  logic            cmd_ready,
  output cmd_t            cmd,
  output logic            cmd_lost,

  output vd_entry_t [7:0] vd_table,
  input  logic [7:0]      vd_busy,
  input  logic [7:0][6:0] vd_open,

  output logic            ext_req_valid,
  input  logic            ext_req_ready,
  output reg_req_t        ext_req,
  input  logic            ext_rsp_valid,
  input  reg_rsp_t        ext_rsp,

  input  logic [STATUS_WORDS-1:0][31:0] status_regs,
  output logic            status_write,
  output logic [5:0]      status_index,
  output logic [31:0]     status_wdata,

  output logic            count_command,
  output logic            count_reject,
  output logic            count_reject_down,
  output logic            count_bad_frame,
  output logic            err_valid,
  output err_event_t      err
);
  localparam int EXT_TIMEOUT = 4095;

  // Ready and valid outputs follow this flag rather than the reset input, so nothing is
  // accepted from the first reset cycle until a cycle after the reset ends.
  logic run;
  always_ff @(posedge clk or posedge rst) begin
    if (rst) run <= 1'b0;
    else     run <= 1'b1;
  end

  logic [1:0] losses;
  always_ff @(posedge clk) begin
    if (rst)            losses <= '0;
    else if (host_loss) losses <= losses + 2'd1;
  end

  // frame position
  logic [4:0]  word_index;
  logic [3:0]  frame_type;
  logic        frame_stale;
  logic [1:0]  frame_losses;
  logic [17:0] frame_tag;
  logic        in_take;
  frame_word_t word;
  logic [4:0]  payload_index;

  assign word          = host_cmd_in;
  assign in_take       = host_cmd_in_valid && host_cmd_in_ready;
  assign payload_index = word_index - 5'd2;

  // command fields
  logic [7:0]  opcode;
  logic [15:0] cid;
  logic [31:0] namespace_id;
  logic [31:0] lba_low;
  logic        lba_high_zero;
  logic [8:0]  blocks;
  logic        blocks_ok;
  logic        fua;
  logic        range_ok;
  logic [35:0] range_end;
  logic [3:0]  lba_high_bits;
  vd_t         vd;
  logic        vd_ok;

  // pending command waiting for its division results
  logic        pending;
  logic        frame_tag_bit;
  logic        have_division, have_rotation;
  logic [31:0] stripe;
  logic [2:0]  chunk, rotation, rotation_now;
  logic        rotation_ready;
  logic        cmd_push;
  logic        cmd_fifo_ready;
  cmd_t        cmd_new;

  // register request
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [17:0] reg_tag;
  epoch_t      reg_epoch;
  logic        reg_full;

  // Stall rules. A command may not start its division (payload word 11) while the previous
  // one still waits. A register request holds at its last word only while 16 requests wait
  // for their answers, and that flag is registered to keep the queue level off the ready
  // path. Both use registers only.
  logic stall;
  always_comb begin
    stall = 1'b0;
    if (word_index >= 5'd13 && frame_type == FT_CMD && pending)
      stall = 1'b1;
    if (word_index == 5'd3 && frame_type == FT_REGREQ && reg_full)
      stall = 1'b1;
  end
  assign host_cmd_in_ready = run && !stall;

  // virtual drive table
  vd_entry_t [7:0] table_q;
  logic [7:0][34:0] capacity;
  assign vd_table = table_q;

  function automatic logic [2:0] data_chunks(logic [3:0] members, logic level);
    return 3'(members - 4'd1 - {3'b0, level});
  endfunction

  // division of the first block by the data chunk count
  logic        div_in_valid;
  // The top quotient bits are zero for any block inside the capacity, which is checked.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] div_quotient;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]  div_remainder;
  logic        div_out_valid, div_out_tag;
  logic [8:0][3:0] div_nibbles;
  logic        rot_out_valid, rot_out_tag;
  logic [2:0]  rot_value;

  assign div_in_valid = in_take && word_index >= 5'd2 && frame_type == FT_CMD && payload_index == 5'd11;

  cmd_divider #(.WIDTH(36), .NIBBLES(1)) u_divider (
    .clk      (clk),
    .rst      (rst),
    .in_valid (div_in_valid),
    .dividend ({word.data[3:0], lba_low}),
    .divisor  ({1'b0, data_chunks(table_q[vd].members, table_q[vd].level)}),
    .in_tag   (!frame_tag_bit),
    .out_valid(div_out_valid),
    .quotient (div_quotient),
    .remainder(div_remainder),
    .out_tag  (div_out_tag),
    .nibbles  (div_nibbles)
  );

  cmd_rotation #(.STAGES(9)) u_rotation (
    .clk      (clk),
    .rst      (rst),
    .in_valid (div_in_valid),
    .in_tag   (!frame_tag_bit),
    .members  (table_q[vd].members),
    .nibbles  (div_nibbles),
    .out_valid(rot_out_valid),
    .out_tag  (rot_out_tag),
    .rotation (rot_value)
  );

  // frame parse
  logic frame_end_cmd, frame_end_reg, frame_end_bad;
  always_comb begin
    frame_end_cmd = 1'b0;
    frame_end_reg = 1'b0;
    frame_end_bad = 1'b0;
    if (in_take && word.eof) begin
      if (word_index < 5'd2 || word.sof) frame_end_bad = 1'b1;
      else if (frame_stale) frame_end_bad = 1'b0;
      else if (frame_type == FT_CMD && payload_index == 5'd15) frame_end_cmd = 1'b1;
      else if (frame_type == FT_REGREQ && payload_index == 5'd1) frame_end_reg = 1'b1;
      else frame_end_bad = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_index    <= '0;
      frame_type    <= '0;
      frame_stale   <= 1'b0;
      frame_tag_bit <= 1'b0;
    end else if (in_take) begin
      if (word.eof) word_index <= '0;
      else if (word_index != 5'd31) word_index <= word_index + 5'd1;

      if (word_index == 5'd0) begin
        frame_type  <= word.data[3:0];
        frame_stale <= word.data[6:4] != host_epoch;
        frame_losses <= losses;
      end
      if (div_in_valid) frame_tag_bit <= !frame_tag_bit;
      if (word_index == 5'd1) frame_tag <= word.data[31:14];

      if (word_index >= 5'd2 && frame_type == FT_CMD) begin
        case (payload_index)
          5'd0: begin
            opcode <= word.data[7:0];
            cid    <= word.data[31:16];
          end
          5'd1: begin
            namespace_id <= word.data;
            vd           <= 3'(word.data[2:0] - 3'd1);
          end
          5'd2: vd_ok <= (namespace_id >= 32'd1) && (namespace_id <= 32'd8) && table_q[vd].enable;
          5'd10: lba_low <= word.data;
          5'd11: lba_high_zero <= word.data[31:3] == '0;
          5'd12: begin
            blocks    <= {1'b0, word.data[7:0]} + 9'd1;
            blocks_ok <= word.data[15:8] == '0;
            fua       <= word.data[30];
          end
          5'd13: range_end <= {lba_high_bits, lba_low} + {27'b0, blocks};
          5'd14: range_ok  <= lba_high_zero && (range_end <= {1'b0, capacity[vd]});
          default: ;
        endcase
      end

      if (word_index >= 5'd2 && frame_type == FT_REGREQ) begin
        if (payload_index == 5'd0) begin
          reg_addr  <= word.data[15:0];
          reg_write <= word.data[31];
        end
        if (payload_index == 5'd1) begin
          reg_wdata <= word.data;
          reg_tag   <= frame_tag;
          reg_epoch <= host_epoch;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_take && word_index >= 5'd2 && frame_type == FT_CMD && payload_index == 5'd11)
      lba_high_bits <= {1'b0, word.data[2:0]};
  end

  // command status
  status_t check_status;
  always_comb begin
    if (opcode != NVME_WRITE && opcode != NVME_READ) check_status = ST_INVALID_OPCODE;
    else if (!vd_ok)                                 check_status = ST_INVALID_NS;
    else if (!blocks_ok)                             check_status = ST_INVALID_FIELD;
    else if (!range_ok)                              check_status = ST_LBA_RANGE;
    else if (!drive_link_up)                         check_status = ST_NS_NOT_READY;
    else                                             check_status = ST_SUCCESS;
  end

  logic [15:0] pending_stamp;
  status_t     pending_status;
  logic [15:0] pending_cid;
  vd_t         pending_vd;
  logic        pending_write;
  logic        pending_fua;
  logic [8:0]  pending_blocks;
  logic [1:0]  pending_losses;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending       <= 1'b0;
      have_division <= 1'b0;
      have_rotation <= 1'b0;
    end else begin
      if (frame_end_cmd) begin
        pending        <= 1'b1;
        pending_stamp  <= stamp;
        pending_status <= check_status;
        pending_cid    <= cid;
        pending_vd     <= vd;
        pending_write  <= opcode == NVME_WRITE;
        pending_fua    <= fua;
        pending_blocks <= blocks;
        pending_losses <= frame_losses;
      end else if (cmd_push) begin
        pending       <= 1'b0;
        have_division <= 1'b0;
        have_rotation <= 1'b0;
      end

      // results of an earlier rejected command may still come in before the next start
      if (div_in_valid) begin
        have_division <= 1'b0;
        have_rotation <= 1'b0;
      end
      if (div_out_valid && div_out_tag == frame_tag_bit) begin
        have_division <= 1'b1;
        stripe        <= div_quotient[31:0];
        chunk         <= div_remainder;
      end
      if (rot_out_valid && rot_out_tag == frame_tag_bit && !cmd_push) begin
        have_rotation <= 1'b1;
        rotation      <= rot_value;
      end
    end
  end

  // The command is pushed in the cycle its rotation is picked, or later from the register
  // if the queue was full. A rejected command needs no division results.
  assign rotation_ready = have_rotation || (rot_out_valid && rot_out_tag == frame_tag_bit);
  assign rotation_now   = have_rotation ? rotation : rot_value;
  assign cmd_push = pending && cmd_fifo_ready &&
                    ((have_division && rotation_ready) || pending_status != ST_SUCCESS);

  always_comb begin
    cmd_new          = '0;
    cmd_new.cid      = pending_cid;
    cmd_new.vd       = pending_vd;
    cmd_new.write    = pending_write;
    cmd_new.fua      = pending_fua;
    cmd_new.blocks   = pending_blocks;
    cmd_new.stripe   = stripe;
    cmd_new.chunk    = chunk;
    cmd_new.rotation = rotation_now;
    cmd_new.status   = pending_status;
    cmd_new.stamp    = pending_stamp;
    cmd_new.losses   = pending_losses;
  end

  logic [3:0] cmd_level_unused;
  cmd_fifo #(.WIDTH($bits(cmd_t)), .DEPTH_LOG2(2)) u_cmd_queue (
    .clk      (clk),
    .rst      (rst),
    .clear    (1'b0),
    .in_valid (cmd_push),
    .in_ready (cmd_fifo_ready),
    .in_data  (cmd_new),
    .out_valid(cmd_valid),
    .out_ready(cmd_ready),
    .out_data (cmd),
    .level    (cmd_level_unused)
  );

  logic front_busy;
  assign front_busy = pending || cmd_valid || (cmd_level_unused != '0);

  // A command whose frame began before a host link loss belongs to the lost host. The
  // loss count is used rather than the epoch, because the epoch also moves on the advance
  // requested after a reset, which loses nothing. A frame takes far less time than a
  // retrain, so two bits of count cannot wrap under one.
  assign cmd_lost = cmd.losses != losses;

  // counters
  always_comb begin
    count_command     = cmd_push;
    count_reject      = cmd_push && pending_status != ST_SUCCESS && pending_status != ST_NS_NOT_READY;
    count_reject_down = cmd_push && pending_status == ST_NS_NOT_READY;
    count_bad_frame   = frame_end_bad;
    err_valid         = frame_end_bad;
    err               = '{ERR_SOURCE, ERR_BAD_FRAME, {16'b0, frame_type}};
  end

  // register requests
  typedef struct packed {
    logic        answered;
    logic        write;
    logic [15:0] addr;
    logic [31:0] data;
    logic        error;
    logic [17:0] tag;
    epoch_t      epoch;
  } reg_entry_t;

  // The two intake cycles after a REGREQ ends read the parse registers, which the next
  // REGREQ can overwrite from its third word on.
  logic reg_decode, reg_store, reg_push;
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_decode <= 1'b0;
      reg_store  <= 1'b0;
      reg_push   <= 1'b0;
    end else begin
      reg_decode <= frame_end_reg;
      reg_store  <= reg_decode;
      reg_push   <= reg_store;
    end
  end

  logic local_range;
  logic local_aligned;
  assign local_range = reg_addr[15:10] == 6'b0 && reg_addr[9];
  assign local_aligned = reg_addr[1:0] == 2'b00;

  // own register read
  logic [31:0] local_rdata;
  logic        local_error;
  logic [2:0]  table_index;
  logic [34:0] capacity_entry;
  logic [5:0]  status_word;
  assign table_index = reg_addr[7:5];
  assign capacity_entry = capacity[table_index];
  assign status_word = reg_addr[7:2];

  always_comb begin
    local_rdata = '0;
    local_error = 1'b0;
    if (!reg_addr[8]) begin
      case (reg_addr[4:2])
        3'd0: local_rdata = {24'b0, table_q[table_index].members, 2'b0,
                             table_q[table_index].level, table_q[table_index].enable};
        3'd1: local_rdata = {8'b0, table_q[table_index].map};
        3'd2: local_rdata = table_q[table_index].base;
        3'd3: local_rdata = table_q[table_index].stripes;
        3'd4: local_rdata = capacity_entry[31:0];
        3'd5: local_rdata = {29'b0, capacity_entry[34:32]};
        3'd6: local_rdata = {25'b0, vd_open[table_index]};
        default: local_rdata = '0;
      endcase
    end else if (status_word < 6'(STATUS_WORDS)) begin
      local_rdata = status_regs[status_word];
    end else begin
      local_error = 1'b1;
    end
    if (!local_aligned) begin
      local_rdata = '0;
      local_error = 1'b1;
    end
  end

  // Bit m is set when the first m members of the map are all different, and is clear for
  // every m above 8.
  function automatic logic [15:0] map_distinct(logic [23:0] map);
    logic [15:0] distinct;
    distinct = 16'h01FF;
    for (int m = 2; m <= 8; m++) begin
      distinct[m] = distinct[m-1];
      for (int k = 0; k < m - 1; k++)
        if (map[3*k +: 3] == map[3*(m-1) +: 3]) distinct[m] = 1'b0;
    end
    return distinct;
  endfunction

  // A table write takes two cycles. The entry, its lock and the duplicate search of its
  // map are registered in the decode cycle, and the new entry is written in the store cycle.
  logic        local_write;
  vd_entry_t   entry_new;
  logic        geometry_locked;
  vd_entry_t   write_old;
  logic        write_locked;
  logic [15:0] write_distinct;
  logic        geometry_ok;
  assign local_write     = reg_store && local_range && reg_write && local_aligned && !reg_addr[8];
  assign geometry_locked = table_q[table_index].enable || vd_busy[table_index] || front_busy;

  always_ff @(posedge clk) begin
    if (reg_decode) begin
      write_old      <= table_q[table_index];
      write_locked   <= geometry_locked;
      write_distinct <= map_distinct(table_q[table_index].map);
    end
  end

  assign geometry_ok = (write_old.stripes != '0) && (reg_wdata[7:4] >= (reg_wdata[1] ? 4'd4 : 4'd3)) &&
                       write_distinct[reg_wdata[7:4]];

  always_comb begin
    entry_new = write_old;
    case (reg_addr[4:2])
      3'd0: begin
        if (!write_locked) begin
          entry_new.level   = reg_wdata[1];
          entry_new.members = reg_wdata[7:4];
          entry_new.enable  = reg_wdata[0] && geometry_ok;
        end else if (!reg_wdata[0]) begin
          entry_new.enable = 1'b0;
        end
      end
      3'd1: if (!write_locked) entry_new.map     = reg_wdata[23:0];
      3'd2: if (!write_locked) entry_new.base    = reg_wdata;
      3'd3: if (!write_locked) entry_new.stripes = reg_wdata;
      default: ;
    endcase
  end

  // The table is configuration and keeps its contents through a reset of this domain.
  always_ff @(posedge clk) begin
    if (board_rst)                table_q <= '0;
    else if (local_write && run)  table_q[table_index] <= entry_new;
  end

  // Capacity is stripes times data chunks, one addition a cycle after the write. A
  // register answer and a range check both come later than the third cycle.
  logic        cap_start, cap_add, cap_store;
  logic [2:0]  cap_index, cap_chunks;
  logic [31:0] cap_stripes;
  logic [34:0] cap_sum;

  always_ff @(posedge clk) begin
    if (board_rst) begin
      cap_start <= 1'b0;
      cap_add   <= 1'b0;
      cap_store <= 1'b0;
    end else begin
      cap_start <= local_write && run;
      cap_add   <= cap_start;
      cap_store <= cap_add;
    end
    if (local_write) begin
      cap_index   <= table_index;
      cap_stripes <= entry_new.stripes;
      cap_chunks  <= data_chunks(entry_new.members, entry_new.level);
    end
    if (cap_start)
      cap_sum <= (cap_chunks[0] ? {3'b0, cap_stripes} : 35'd0) +
                 (cap_chunks[1] ? {2'b0, cap_stripes, 1'b0} : 35'd0);
    else if (cap_add)
      cap_sum <= cap_sum + (cap_chunks[2] ? {1'b0, cap_stripes, 2'b0} : 35'd0);
    if (board_rst) capacity <= '0;
    else if (cap_store) capacity[cap_index] <= cap_sum;
  end

  assign status_write = reg_decode && local_range && reg_write && local_aligned && reg_addr[8];
  assign status_index = status_word;
  assign status_wdata = reg_wdata;

  // Own-range answers are read in the store cycle, because a capacity written by the
  // REGREQ just ahead is visible from that cycle on.
  reg_entry_t intake;
  always_ff @(posedge clk) begin
    if (reg_store) begin
      intake.answered <= local_range;
      intake.write    <= reg_write;
      intake.addr     <= reg_addr;
      intake.data     <= !local_range ? reg_wdata : reg_write ? 32'b0 : local_rdata;
      intake.error    <= local_range && local_error;
      intake.tag      <= reg_tag;
      intake.epoch    <= reg_epoch;
    end
  end

  // answer queue
  typedef enum logic [1:0] {R_IDLE, R_EXT_REQ, R_EXT_WAIT, R_SEND} reg_state_e;
  reg_state_e  reg_state;
  reg_entry_t  queue_head;
  // the answered flag is read at the queue head only
  /* verilator lint_off UNUSEDSIGNAL */
  reg_entry_t  service;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        queue_valid, queue_pop;
  logic        queue_ready_unused;
  logic [5:0]  queue_level_unused;
  logic [4:0]  reg_waiting;
  logic [11:0] ext_timer;
  logic [1:0]  send_index;

  assign queue_pop = queue_valid && reg_state == R_IDLE;

  cmd_fifo #(.WIDTH($bits(reg_entry_t)), .DEPTH_LOG2(4)) u_reg_queue (
    .clk      (clk),
    .rst      (rst),
    .clear    (1'b0),
    .in_valid (reg_push),
    .in_ready (queue_ready_unused),
    .in_data  (intake),
    .out_valid(queue_valid),
    .out_ready(queue_pop),
    .out_data (queue_head),
    .level    (queue_level_unused)
  );

  // Requests are counted from their decode cycle, which keeps the input handshake off
  // this adder. The next REGREQ ends three cycles later at the earliest, so it still sees
  // the count, and a taken REGREQ always finds room in the queue.
  logic [4:0] waiting_next;
  assign waiting_next = reg_waiting + {4'b0, reg_decode} - {4'b0, queue_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_waiting <= '0;
      reg_full    <= 1'b0;
    end else begin
      reg_waiting <= waiting_next;
      reg_full    <= waiting_next == 5'd16;
    end
  end

  // register request sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_state <= R_IDLE;
    end else begin
      case (reg_state)
        R_IDLE: if (queue_valid) begin
          service    <= queue_head;
          reg_state  <= queue_head.answered ? R_SEND : R_EXT_REQ;
          send_index <= '0;
          ext_timer  <= '0;
        end
        R_EXT_REQ: if (ext_req_valid && ext_req_ready) reg_state <= R_EXT_WAIT;
        R_EXT_WAIT: begin
          ext_timer <= ext_timer + 12'd1;
          if (ext_rsp_valid) begin
            service.data  <= service.write ? 32'b0 : ext_rsp.rdata;
            service.error <= ext_rsp.error;
            reg_state     <= R_SEND;
          end else if (ext_timer == 12'(EXT_TIMEOUT)) begin
            service.data  <= '0;
            service.error <= 1'b1;
            reg_state     <= R_SEND;
          end
        end
        R_SEND: if (host_regrsp_out_valid && host_regrsp_out_ready) begin
          send_index <= send_index + 2'd1;
          if (send_index == 2'd3) reg_state <= R_IDLE;
        end
        default: reg_state <= R_IDLE;
      endcase
    end
  end

  assign ext_req_valid = run && reg_state == R_EXT_REQ;
  assign ext_req       = '{service.write, service.addr, service.data};

  // response frame
  frame_header_t header;
  always_comb begin
    header            = '0;
    header.frame_type = FT_REGRSP;
    // An answer carries the epoch of its request, so the link drops it if the host link
    // moved on meanwhile and the host never sees an old request answered in a new epoch.
    header.epoch      = service.epoch;
    header.length     = frame_words(FT_REGRSP);
    header.tag        = service.tag;
    host_regrsp_out_valid = run && reg_state == R_SEND;
    host_regrsp_out.sof   = send_index == 2'd0;
    host_regrsp_out.eof   = send_index == 2'd3;
    case (send_index)
      2'd0:    host_regrsp_out.data = header[31:0];
      2'd1:    host_regrsp_out.data = header[63:32];
      2'd2:    host_regrsp_out.data = {15'b0, service.error, service.addr};
      default: host_regrsp_out.data = service.data;
    endcase
  end
endmodule
