// Data path end to end: jobs and events, frames on every port, registers, rates
module tb_data_path;
  import hba_pkg::*;

  // clocks: buf 100 MHz, cmd 75 MHz, drive streams near 150 MHz from two sources
  logic buf_clk = 1'b0;
  logic cmd_clk = 1'b0;
  logic rd_clk = 1'b0;
  logic wd_clk = 1'b0;
  always #5ns buf_clk = ~buf_clk;
  always #6.667ns cmd_clk = ~cmd_clk;
  always #3.333ns rd_clk = ~rd_clk;
  initial begin
    #1.1ns;
    forever #3.334ns wd_clk = ~wd_clk;
  end

  logic rst = 1'b1;
  logic cmd_rst = 1'b1;
  logic rd_rst = 1'b1;
  logic wd_rst = 1'b1;

  int   errors = 0;
  bit   stall_mode = 1'b1;
  int   stall_percent = 30;

  function automatic bit stall();
    return stall_mode && ($urandom_range(99) < stall_percent);
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 40) $display("%t ERROR %s", $time, message);
  endtask

  // DUT
  logic        job_valid = 1'b0;
  logic        job_ready;
  dp_job_t     job = '0;
  logic        event_valid;
  logic        event_ready = 1'b0;
  dp_event_t   event_data;
  logic        host_wdata_in_valid = 1'b0;
  logic        host_wdata_in_ready;
  frame_word_t host_wdata_in = '0;
  logic        host_wreq_out_valid;
  logic        host_wreq_out_ready = 1'b0;
  frame_word_t host_wreq_out;
  logic        host_rsp_out_valid;
  logic        host_rsp_out_ready = 1'b0;
  frame_word_t host_rsp_out;
  logic        drive_rdata_in_valid = 1'b0;
  logic        drive_rdata_in_ready;
  frame_word_t drive_rdata_in = '0;
  logic        drive_wdata_out_valid;
  logic        drive_wdata_out_ready = 1'b0;
  frame_word_t drive_wdata_out;
  logic        reg_req_valid = 1'b0;
  logic        reg_req_ready;
  reg_req_t    reg_req = '0;
  logic        reg_rsp_valid;
  reg_rsp_t    reg_rsp;

  data_path dut (
    .buf_clk(buf_clk), .rst({dp_pkg::RESET_COPIES{rst}}), .cmd_clk(cmd_clk), .cmd_rst(cmd_rst),
    .job_valid(job_valid), .job_ready(job_ready), .job(job),
    .event_valid(event_valid), .event_ready(event_ready), .event_data(event_data),
    .host_wdata_in_valid(host_wdata_in_valid), .host_wdata_in_ready(host_wdata_in_ready), .host_wdata_in(host_wdata_in),
    .host_wreq_out_valid(host_wreq_out_valid), .host_wreq_out_ready(host_wreq_out_ready), .host_wreq_out(host_wreq_out),
    .host_rsp_out_valid(host_rsp_out_valid), .host_rsp_out_ready(host_rsp_out_ready), .host_rsp_out(host_rsp_out),
    .drive_rdata_clk(rd_clk), .drive_rdata_rst(rd_rst),
    .drive_rdata_in_valid(drive_rdata_in_valid), .drive_rdata_in_ready(drive_rdata_in_ready), .drive_rdata_in(drive_rdata_in),
    .drive_wdata_clk(wd_clk), .drive_wdata_rst(wd_rst),
    .drive_wdata_out_valid(drive_wdata_out_valid), .drive_wdata_out_ready(drive_wdata_out_ready), .drive_wdata_out(drive_wdata_out),
    .reg_req_valid(reg_req_valid), .reg_req_ready(reg_req_ready), .reg_req(reg_req),
    .reg_rsp_valid(reg_rsp_valid), .reg_rsp(reg_rsp)
  );

  // Every edge in reset, from the first on, sees the ports of that domain closed.
  always @(posedge buf_clk) begin
    if (rst && (host_wdata_in_ready || host_wreq_out_valid || host_rsp_out_valid || reg_req_ready))
      fail("a buf_clk port is open on an edge in reset");
  end
  always @(posedge rd_clk) begin
    if (rd_rst && drive_rdata_in_ready) fail("drive_rdata_in_ready on an edge in reset");
  end
  always @(posedge wd_clk) begin
    if (wd_rst && drive_wdata_out_valid) fail("drive_wdata_out_valid on an edge in reset");
  end

  // FLUSH_DONE is offered only while every unit's event FIFO is empty. The merge would
  // often send a waiting cancel first anyway, so the order alone does not show this.
  always @(posedge buf_clk) begin
    if (!rst && dut.flush_ev_valid && dut.slice_empty != '1)
      fail("FLUSH_DONE offered while a unit's event FIFO holds an event");
  end

  // The merge picks from registered valids, so a source it takes from must still be valid.
  always @(posedge buf_clk) begin
    if (!rst && dut.merge_take && (dut.picked & ~dut.src_valid) != '0)
      fail("event merge takes from a source with no event");
  end

  // Each outbound sender decides from a registered copy of its buffer, and cancels are
  // matched by key compares made a cycle early. Whenever the copy shows a ready buffer, it
  // must equal the buffer, kill mark included, and on a ready data buffer every early
  // compare must equal the compare with the cancel key of the cycle.
  always @(posedge buf_clk) begin
    if (!rst && dut.u_drive_out.u_core.current.state == 2'd2) begin
      if (dut.u_drive_out.u_core.current !== dut.u_drive_out.u_core.half[dut.u_drive_out.u_core.send_half])
        fail("drive-out sender's copy differs from its ready buffer");
      if (dut.u_drive_out.u_core.current.kind == 2'd0 && dut.u_drive_out.u_core.current_match
          !== (dut.u_drive_out.u_core.current.job.key == dut.u_drive_out.u_core.cancel_key))
        fail("drive-out sender's early key compare is wrong");
    end
    for (int h = 0; h < 4; h++) begin
      if (!rst && dut.u_drive_out.u_core.half[h].state == 2'd2 && dut.u_drive_out.u_core.half[h].kind == 2'd0
          && dut.u_drive_out.u_core.key_match[h]
             !== (dut.u_drive_out.u_core.half[h].job.key == dut.u_drive_out.u_core.cancel_key))
        fail($sformatf("drive-out buffer %0d early key compare is wrong", h));
    end
    if (!rst && dut.u_host_out.u_core.current.state == 2'd2
        && dut.u_host_out.u_core.current !== dut.u_host_out.u_core.half[dut.u_host_out.u_core.send_half])
      fail("host-out sender's copy differs from its ready buffer");
  end

  // ---------------------------------------------------------------- model

  logic [63:0] slot_mem [32][512];
  logic [63:0] host_data [32][512];
  logic [63:0] drive_data [256][512];

  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    logic [7:0] product = 8'h00;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) product ^= a;
      a = a[7] ? ((a << 1) ^ 8'h1D) : (a << 1);
    end
    return product;
  endfunction

  function automatic logic [63:0] scale(logic [63:0] d, int j);
    logic [7:0] coefficient = 8'h01;
    logic [63:0] r;
    for (int i = 0; i < j; i++) coefficient = gf_mul(coefficient, 8'h02);
    for (int b = 0; b < 8; b++) r[8*b +: 8] = gf_mul(d[8*b +: 8], coefficient);
    return r;
  endfunction

  function automatic logic [63:0] header(logic [3:0] frame_type, epoch_t epoch, logic [7:0] length, logic [17:0] tag);
    return {tag, length, 6'd0, 2'd0, 1'b0, 1'b0, 10'd0, 10'd0, 1'b0, epoch, frame_type};
  endfunction

  // ---------------------------------------------------------------- jobs

  dp_job_t job_queue [$];

  always @(posedge cmd_clk) begin
    if (cmd_rst) begin
      job_valid <= 1'b0;
    end else begin
      if (job_valid && job_ready) job_valid <= 1'b0;
      if ((!job_valid || job_ready) && job_queue.size() != 0 && !stall()) begin
        job <= job_queue.pop_front();
        job_valid <= 1'b1;
      end
    end
  end

  function automatic dp_job_t new_job(job_kind_e kind, int op);
    dp_job_t j = '0;
    j.kind = kind;
    j.op = 6'(op);
    j.epoch = 3'd2;
    return j;
  endfunction

  task automatic jobs_drained();
    while (job_queue.size() != 0 || job_valid) @(posedge cmd_clk);
  endtask

  // ---------------------------------------------------------------- events

  typedef struct {
    event_kind_e kind;
    int          op;
    int          slot;
    int          child;
    logic [3:0]  status_mask;
    int          all_sent;   // -1 either
  } expect_t;

  expect_t   expected [$];
  int        ecc_events [8];
  int        flush_done = 0;
  int        events_seen = 0;
  bit        dout_event [256];
  bit        dout_all_sent [256];
  data_status_e last_status;

  function automatic void expect_event(event_kind_e kind, int op, int slot, int child,
                                       logic [3:0] status_mask, int all_sent);
    expect_t e;
    e.kind = kind;
    e.op = op;
    e.slot = slot;
    e.child = child;
    e.status_mask = status_mask;
    e.all_sent = all_sent;
    expected.push_back(e);
  endfunction

  localparam logic [3:0] OK = 4'b0001;
  localparam logic [3:0] ECC = 4'b0010;
  localparam logic [3:0] CANCELLED = 4'b0100;

  function automatic bit has_child(event_kind_e kind);
    return kind == EV_DRIVE_OUT_DONE || kind == EV_DRIVE_IN_DONE;
  endfunction

  task automatic take_event(dp_event_t e);
    int found = -1;
    events_seen++;
    if (e.kind == EV_ECC_CORRECTED) begin
      ecc_events[e.bank]++;
      return;
    end
    if (e.kind == EV_FLUSH_DONE) begin
      flush_done++;
      if (expected.size() != 0) fail($sformatf("FLUSH_DONE ahead of %0d cancelled events", expected.size()));
      return;
    end
    foreach (expected[i]) begin
      if (found < 0 && expected[i].kind == e.kind && expected[i].op == int'(e.op)
          && expected[i].slot == int'(e.slot) && (!has_child(e.kind) || expected[i].child == int'(e.child))) begin
        found = i;
      end
    end
    if (found < 0) begin
      fail($sformatf("unexpected event kind %0d op %0d slot %0d child %0d status %0d",
                     e.kind, e.op, e.slot, e.child, e.status));
      return;
    end
    if (!expected[found].status_mask[e.status]) begin
      fail($sformatf("event kind %0d op %0d slot %0d child %0d has status %0d",
                     e.kind, e.op, e.slot, e.child, e.status));
    end
    if (expected[found].all_sent >= 0 && expected[found].all_sent != int'(e.all_sent)) begin
      fail($sformatf("drive out child %0d all_sent %0d", e.child, e.all_sent));
    end
    last_status = e.status;
    case (e.kind)
      EV_HOST_IN_DONE:  if (e.status == DS_OK) slot_mem[e.slot] = host_data[e.slot];
      EV_DRIVE_IN_DONE: if (e.status == DS_OK) slot_mem[e.slot] = drive_data[e.child];
      EV_DRIVE_OUT_DONE: begin
        dout_event[e.child] = 1'b1;
        dout_all_sent[e.child] = e.all_sent;
      end
      default: ;
    endcase
    expected.delete(found);
  endtask

  always @(posedge cmd_clk) begin
    event_ready <= !cmd_rst && !stall();
    if (event_valid && event_ready) take_event(event_data);
  end

  task automatic wait_events(int timeout_us);
    int cycles = 0;
    while (expected.size() != 0 && cycles < timeout_us * 75) begin
      @(posedge cmd_clk);
      cycles++;
    end
    if (expected.size() != 0) begin
      fail($sformatf("%0d events missing, first kind %0d op %0d slot %0d child %0d", expected.size(),
                     expected[0].kind, expected[0].op, expected[0].slot, expected[0].child));
      expected.delete();
    end
  endtask

  // ---------------------------------------------------------------- host link

  // WREQ frames, answered with WDATA unless the slot is held
  frame_word_t wreq_words [$];
  bit          host_hold [32];
  bit          host_held [32];
  int          wreq_count = 0;
  dp_job_t     wreq_expect [32];
  frame_word_t wdata_block [64][$];
  int          wdata_next_block = 0;

  task automatic queue_wdata(int slot, logic [9:0] gen, epoch_t epoch, bit fresh);
    int block = wdata_next_block;
    wdata_next_block = (wdata_next_block + 1) % 64;
    if (wdata_block[block].size() != 0) fail("WDATA block queue overrun");
    for (int w = 0; w < 512 && fresh; w++) host_data[slot][w] = {$urandom(), $urandom()};
    for (int f = 0; f < 8; f++) begin
      logic [63:0] h = header(FT_WDATA, epoch, 8'd128, host_wtag(gen, 5'(slot), 3'(f)));
      wdata_block[block].push_back('{sof: 1'b1, eof: 1'b0, data: h[31:0]});
      wdata_block[block].push_back('{sof: 1'b0, eof: 1'b0, data: h[63:32]});
      for (int w = 0; w < 64; w++) begin
        wdata_block[block].push_back('{sof: 1'b0, eof: 1'b0, data: host_data[slot][64*f + w][31:0]});
        wdata_block[block].push_back('{sof: 1'b0, eof: w == 63, data: host_data[slot][64*f + w][63:32]});
      end
    end
  endtask

  always @(posedge buf_clk) begin
    host_wreq_out_ready <= !rst && !stall();
    if (host_wreq_out_valid && host_wreq_out_ready) begin
      wreq_words.push_back(host_wreq_out);
      if (host_wreq_out.eof) begin
        logic [17:0] tag;
        int slot;
        tag = wreq_words[1].data[31:14];
        slot = int'(tag[7:3]);
        wreq_count++;
        if (wreq_words.size() != 6 || !wreq_words[0].sof || wreq_words[0].data[3:0] != FT_WREQ
            || wreq_words[1].data[13:6] != 8'd4 || tag[2:0] != 3'd0
            || tag[17:8] != wreq_expect[slot].slot_gen || wreq_words[0].data[6:4] != wreq_expect[slot].epoch
            || wreq_words[2].data != {10'h0, wreq_expect[slot].parent, wreq_expect[slot].cid}
            || wreq_words[3].data != {24'h0, wreq_expect[slot].block}
            || wreq_words[4].data != 0 || wreq_words[5].data != 0) begin
          fail($sformatf("bad WREQ for slot %0d", slot));
        end
        if (host_hold[slot]) host_held[slot] = 1'b1;
        else queue_wdata(slot, tag[17:8], wreq_words[0].data[6:4], 1'b1);
        wreq_words.delete();
      end
    end
  end

  // WDATA frames, interleaved between blocks at frame boundaries
  int wdata_current = -1;
  int wdata_words = 0;

  always @(posedge buf_clk) begin
    if (rst) begin
      host_wdata_in_valid <= 1'b0;
    end else begin
      if (host_wdata_in_valid && host_wdata_in_ready) begin
        wdata_words++;
        host_wdata_in_valid <= 1'b0;
        if (host_wdata_in.eof) wdata_current = -1;
      end
      if (!host_wdata_in_valid || host_wdata_in_ready) begin
        if (wdata_current < 0) begin
          automatic int start = $urandom_range(63);
          for (int i = 0; i < 64 && wdata_current < 0; i++) begin
            if (wdata_block[(start + i) % 64].size() != 0) wdata_current = (start + i) % 64;
          end
        end
        if (wdata_current >= 0 && wdata_block[wdata_current].size() != 0 && !stall()) begin
          host_wdata_in <= wdata_block[wdata_current].pop_front();
          host_wdata_in_valid <= 1'b1;
        end
      end
    end
  end

  // RDATA and CPL frames, checked in order
  frame_word_t rsp_expect [$];
  int          rsp_frames = 0;
  bit          host_rsp_hold = 1'b0;

  always @(posedge buf_clk) begin
    host_rsp_out_ready <= !rst && !host_rsp_hold && !stall();
    if (host_rsp_out_valid && host_rsp_out_ready) begin
      if (rsp_expect.size() == 0) begin
        fail($sformatf("unexpected host response word %h", host_rsp_out));
      end else begin
        automatic frame_word_t want = rsp_expect.pop_front();
        if (want !== host_rsp_out) fail($sformatf("host response word %h, expected %h", host_rsp_out, want));
      end
      if (host_rsp_out.eof) rsp_frames++;
    end
  end

  task automatic expect_rdata(int slot, int parent, int block, int frames);
    for (int f = 0; f < frames; f++) begin
      logic [63:0] h = header(FT_RDATA, 3'd2, 8'd128, host_rtag(6'(parent), 8'(block), 3'(f)));
      rsp_expect.push_back('{sof: 1'b1, eof: 1'b0, data: h[31:0]});
      rsp_expect.push_back('{sof: 1'b0, eof: 1'b0, data: h[63:32]});
      for (int w = 0; w < 64; w++) begin
        rsp_expect.push_back('{sof: 1'b0, eof: 1'b0, data: slot_mem[slot][64*f + w][31:0]});
        rsp_expect.push_back('{sof: 1'b0, eof: w == 63, data: slot_mem[slot][64*f + w][63:32]});
      end
    end
  endtask

  task automatic expect_cpl(int parent, logic [15:0] cid, status_t status);
    logic [63:0] h = header(FT_CPL, 3'd2, 8'd4, {12'h0, 6'(parent)});
    rsp_expect.push_back('{sof: 1'b1, eof: 1'b0, data: h[31:0]});
    rsp_expect.push_back('{sof: 1'b0, eof: 1'b0, data: h[63:32]});
    rsp_expect.push_back('{sof: 1'b0, eof: 1'b0, data: 32'h0});
    rsp_expect.push_back('{sof: 1'b0, eof: 1'b0, data: 32'h0});
    rsp_expect.push_back('{sof: 1'b0, eof: 1'b0, data: 32'h0});
    rsp_expect.push_back('{sof: 1'b0, eof: 1'b1, data: {4'h0, status, 1'b0, cid}});
  endtask

  // ---------------------------------------------------------------- drive link

  frame_word_t drdata_block [64][$];
  int          drdata_next_block = 0;
  int          drdata_current = -1;

  task automatic queue_drdata(int child, logic [6:0] gen, int first, int count, bit fresh);
    int block = drdata_next_block;
    drdata_next_block = (drdata_next_block + 1) % 64;
    for (int w = 0; w < 512 && fresh; w++) drive_data[child][w] = {$urandom(), $urandom()};
    for (int f = first; f < first + count; f++) begin
      logic [63:0] h = header(FT_DRDATA, 3'd2, 8'd128, drive_tag(gen, 8'(child), 3'(f)));
      drdata_block[block].push_back('{sof: 1'b1, eof: 1'b0, data: h[31:0]});
      drdata_block[block].push_back('{sof: 1'b0, eof: 1'b0, data: h[63:32]});
      for (int w = 0; w < 64; w++) begin
        drdata_block[block].push_back('{sof: 1'b0, eof: 1'b0, data: drive_data[child][64*f + w][31:0]});
        drdata_block[block].push_back('{sof: 1'b0, eof: w == 63, data: drive_data[child][64*f + w][63:32]});
      end
    end
  endtask

  always @(posedge rd_clk) begin
    if (rd_rst) begin
      drive_rdata_in_valid <= 1'b0;
    end else begin
      if (drive_rdata_in_valid && drive_rdata_in_ready) begin
        drive_rdata_in_valid <= 1'b0;
        if (drive_rdata_in.eof) drdata_current = -1;
      end
      if (!drive_rdata_in_valid || drive_rdata_in_ready) begin
        if (drdata_current < 0) begin
          automatic int start = $urandom_range(63);
          for (int i = 0; i < 64 && drdata_current < 0; i++) begin
            if (drdata_block[(start + i) % 64].size() != 0) drdata_current = (start + i) % 64;
          end
        end
        if (drdata_current >= 0 && drdata_block[drdata_current].size() != 0 && !stall()) begin
          drive_rdata_in <= drdata_block[drdata_current].pop_front();
          drive_rdata_in_valid <= 1'b1;
        end
      end
    end
  end

  // DWDATA frames, checked per child
  logic [63:0] dout_data [256][512];
  bit          dout_open [256];
  logic [6:0]  dout_gen [256];
  int          dout_next [256];
  frame_word_t dwdata_words [$];
  int          dwdata_word_count = 0;
  bit          drive_out_hold = 1'b0;

  always @(posedge wd_clk) begin
    drive_wdata_out_ready <= !wd_rst && !drive_out_hold && !stall();
    if (drive_wdata_out_valid && drive_wdata_out_ready) begin
      dwdata_word_count++;
      dwdata_words.push_back(drive_wdata_out);
      if (drive_wdata_out.eof) begin
        automatic logic [17:0] tag = dwdata_words[1].data[31:14];
        automatic int child = int'(tag[10:3]);
        if (dwdata_words.size() != 130 || !dwdata_words[0].sof || dwdata_words[0].data[3:0] != FT_DWDATA
            || dwdata_words[0].data[6:4] != 3'd2 || dwdata_words[1].data[13:0] != {8'd128, 6'd0}
            || dwdata_words[0].data[31:7] != '0) begin
          fail($sformatf("malformed DWDATA frame for child %0d", child));
        end else if (!dout_open[child] || tag[17:11] != dout_gen[child] || int'(tag[2:0]) != dout_next[child]) begin
          fail($sformatf("DWDATA child %0d gen %0d frame %0d not expected (open %0d gen %0d next %0d)",
                         child, tag[17:11], tag[2:0], dout_open[child], dout_gen[child], dout_next[child]));
        end else begin
          for (int w = 0; w < 64; w++) begin
            automatic logic [63:0] got = {dwdata_words[3 + 2*w].data, dwdata_words[2 + 2*w].data};
            if (got !== dout_data[child][64*dout_next[child] + w]) begin
              fail($sformatf("DWDATA child %0d frame %0d word %0d is %h, expected %h", child,
                             dout_next[child], w, got, dout_data[child][64*dout_next[child] + w]));
              break;
            end
          end
          dout_next[child]++;
        end
        dwdata_words.delete();
      end
    end
  end

  // ---------------------------------------------------------------- registers

  // Tasks drive inputs on the falling edge. A process woken by a rising edge can have its
  // writes seen by the design at that same edge, so the rising edge is left to the design.

  task automatic reg_access(bit write, logic [15:0] addr, logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    @(negedge buf_clk);
    reg_req <= '{write: write, addr: addr, wdata: wdata};
    reg_req_valid <= 1'b1;
    do @(posedge buf_clk); while (!reg_req_ready);
    @(negedge buf_clk);
    reg_req_valid <= 1'b0;
    while (!reg_rsp_valid) @(negedge buf_clk);
    rdata = reg_rsp.rdata;
    error = reg_rsp.error;
  endtask

  function automatic logic [15:0] a_corrected(int bank);
    return 16'h0040 + 16'(4 * bank);
  endfunction
  function automatic logic [15:0] a_uncorrectable(int bank);
    return 16'h0060 + 16'(4 * bank);
  endfunction
  localparam logic [15:0] A_WDATA_DROPPED  = 16'h0080;
  localparam logic [15:0] A_DRDATA_DROPPED = 16'h0084;
  localparam logic [15:0] A_WDATA_BAD      = 16'h0088;
  localparam logic [15:0] A_DRDATA_BAD     = 16'h008C;

  task automatic expect_reg(logic [15:0] addr, logic [31:0] value, string what);
    logic [31:0] rdata;
    logic error;
    reg_access(1'b0, addr, 32'h0, rdata, error);
    if (error || rdata != value) fail($sformatf("%s: register %h reads %0d (error %0b), expected %0d",
                                                what, addr, rdata, error, value));
  endtask

  task automatic clear_reg(logic [15:0] addr);
    logic [31:0] rdata;
    logic error;
    reg_access(1'b1, addr, 32'h0, rdata, error);
  endtask

  // ---------------------------------------------------------------- job tasks

  task automatic host_in(int op, int slot, int gen, int block);
    dp_job_t j = new_job(JOB_HOST_IN, op);
    j.slot = 5'(slot);
    j.slot_gen = 10'(gen);
    j.parent = 6'(op);
    j.cid = 16'h1000 + 16'(op);
    j.block = 8'(block);
    wreq_expect[slot] = j;
    job_queue.push_back(j);
    expect_event(EV_HOST_IN_DONE, op, slot, 0, OK, -1);
  endtask

  task automatic parity_gen(int op, int sources[], int index[], int p, int q, bit q_enable);
    dp_job_t j = new_job(JOB_PARITY_GEN, op);
    j.source_count = 3'(sources.size() - 1);
    for (int i = 0; i < sources.size(); i++) begin
      j.source_slot[i] = 5'(sources[i]);
      j.source_index[i] = 3'(index[i]);
    end
    j.p_slot = 5'(p);
    j.q_slot = 5'(q);
    j.q_enable = q_enable;
    job_queue.push_back(j);
    expect_event(EV_PARITY_DONE, op, p, 0, OK, -1);
    for (int w = 0; w < 512; w++) begin
      logic [63:0] pw = '0;
      logic [63:0] qw = '0;
      for (int i = 0; i < sources.size(); i++) begin
        pw ^= slot_mem[sources[i]][w];
        qw ^= scale(slot_mem[sources[i]][w], index[i]);
      end
      slot_mem[p][w] = pw;
      if (q_enable) slot_mem[q][w] = qw;
    end
  endtask

  task automatic parity_fold(int op, int source, int j_index, int p, int q, bit p_only, bit q_only);
    dp_job_t j = new_job(JOB_PARITY_FOLD, op);
    j.slot = 5'(source);
    j.source_index[0] = 3'(j_index);
    j.p_slot = 5'(p);
    j.q_slot = 5'(q);
    j.fold_p_only = p_only;
    j.fold_q_only = q_only;
    job_queue.push_back(j);
    expect_event(EV_PARITY_DONE, op, source, 0, OK, -1);
    for (int w = 0; w < 512; w++) begin
      if (!q_only) slot_mem[p][w] ^= slot_mem[source][w];
      if (!p_only) slot_mem[q][w] ^= scale(slot_mem[source][w], j_index);
    end
  endtask

  task automatic drive_out(int op, int slot, int child, int gen, logic [3:0] status_mask, int all_sent);
    dp_job_t j = new_job(JOB_DRIVE_OUT, op);
    j.slot = 5'(slot);
    j.child = 8'(child);
    j.child_gen = 7'(gen);
    dout_data[child] = slot_mem[slot];
    dout_open[child] = 1'b1;
    dout_gen[child] = 7'(gen);
    dout_next[child] = 0;
    dout_event[child] = 1'b0;
    job_queue.push_back(j);
    expect_event(EV_DRIVE_OUT_DONE, op, slot, child, status_mask, all_sent);
  endtask

  task automatic drive_in(int op, int slot, int child, int gen);
    dp_job_t j = new_job(JOB_DRIVE_IN, op);
    j.slot = 5'(slot);
    j.child = 8'(child);
    j.child_gen = 7'(gen);
    job_queue.push_back(j);
    expect_event(EV_DRIVE_IN_DONE, op, slot, child, OK, -1);
  endtask

  task automatic host_out(int op, int slot, int parent, int block, int frames, logic [3:0] status_mask);
    dp_job_t j = new_job(JOB_HOST_OUT, op);
    j.slot = 5'(slot);
    j.parent = 6'(parent);
    j.block = 8'(block);
    job_queue.push_back(j);
    expect_rdata(slot, parent, block, frames);
    expect_event(EV_HOST_OUT_DONE, op, slot, 0, status_mask, -1);
  endtask

  task automatic host_cpl(int parent, logic [15:0] cid, status_t status);
    dp_job_t j = new_job(JOB_HOST_CPL, 0);
    j.parent = 6'(parent);
    j.cid = cid;
    j.status = status;
    job_queue.push_back(j);
    expect_cpl(parent, cid, status);
  endtask

  task automatic cancel(job_kind_e kind, int slot, int child);
    dp_job_t j = new_job(kind, 0);
    j.slot = 5'(slot);
    j.child = 8'(child);
    job_queue.push_back(j);
  endtask

  // everything in flight has arrived and nothing else turns up for a while
  task automatic settle(int timeout_us);
    int cycles = 0;
    jobs_drained();
    wait_events(timeout_us);
    while (rsp_expect.size() != 0 && cycles < timeout_us * 100) begin
      @(posedge buf_clk);
      cycles++;
    end
    if (rsp_expect.size() != 0) begin
      fail($sformatf("%0d host response words missing", rsp_expect.size()));
      rsp_expect.delete();
    end
    repeat (2000) @(posedge buf_clk);
    for (int c = 0; c < 256; c++) begin
      if (dout_open[c] && dout_event[c]) begin
        if (dout_all_sent[c] && dout_next[c] != 8) fail($sformatf("child %0d all sent but %0d frames seen", c, dout_next[c]));
        if (!dout_all_sent[c] && dout_next[c] == 8) fail($sformatf("child %0d not all sent but 8 frames seen", c));
        dout_open[c] = 1'b0;
      end
    end
  endtask

  // ---------------------------------------------------------------- scenarios

  int data6[] = '{0, 4, 8, 12, 16, 20};
  int index6[] = '{0, 1, 2, 3, 4, 5};

  task automatic full_stripes();
    // RAID 6, 6+2: data in banks 0 to 5, P in 6, Q in 7
    for (int i = 0; i < 6; i++) host_in(1, data6[i], 100 + i, i);
    settle(200);
    parity_gen(1, data6, index6, 24, 28, 1'b1);
    settle(200);
    for (int i = 0; i < 6; i++) drive_out(1, data6[i], 10 + i, 5, OK, 1);
    drive_out(1, 24, 16, 5, OK, 1);
    drive_out(1, 28, 17, 5, OK, 1);
    settle(400);

    // RAID 6, 4+2, and RAID 5, 3+1
    for (int i = 0; i < 4; i++) host_in(2, 1 + 4 * i, 200 + i, i);
    for (int i = 0; i < 3; i++) host_in(3, 2 + 4 * i, 300 + i, i);
    settle(300);
    parity_gen(2, '{1, 5, 9, 13}, '{0, 1, 2, 3}, 17, 21, 1'b1);
    parity_gen(3, '{2, 6, 10}, '{0, 1, 2}, 14, 0, 1'b0);
    settle(200);
    for (int i = 0; i < 4; i++) drive_out(2, 1 + 4 * i, 20 + i, 6, OK, 1);
    drive_out(2, 17, 24, 6, OK, 1);
    drive_out(2, 21, 25, 6, OK, 1);
    drive_out(3, 14, 26, 6, OK, 1);
    settle(400);
  endtask

  task automatic read_modify_write();
    logic [63:0] expect_p [512];
    logic [63:0] expect_q [512];
    // new data for chunk 2 of the 6+2 stripe, old D, P and Q read back from the drives
    drive_data[50] = slot_mem[8];
    drive_data[51] = slot_mem[24];
    drive_data[52] = slot_mem[28];
    drive_in(4, 7, 50, 1);
    drive_in(4, 11, 51, 1);
    drive_in(4, 15, 52, 1);
    host_in(4, 3, 400, 2);
    jobs_drained();
    repeat (200) @(posedge buf_clk);
    queue_drdata(50, 7'd1, 0, 8, 1'b0);
    queue_drdata(51, 7'd1, 0, 8, 1'b0);
    queue_drdata(52, 7'd1, 0, 8, 1'b0);
    settle(300);

    // full recomputation as the reference
    for (int w = 0; w < 512; w++) begin
      expect_p[w] = '0;
      expect_q[w] = '0;
      for (int i = 0; i < 6; i++) begin
        logic [63:0] d = (i == 2) ? slot_mem[3][w] : slot_mem[data6[i]][w];
        expect_p[w] ^= d;
        expect_q[w] ^= scale(d, i);
      end
    end

    // P' and Q' from D' first, then the old chunks folded in
    parity_gen(4, '{3}, '{2}, 19, 23, 1'b1);
    parity_fold(4, 7, 2, 19, 23, 1'b0, 1'b0);
    parity_fold(4, 15, 0, 19, 23, 1'b0, 1'b1);
    parity_fold(4, 11, 0, 19, 23, 1'b1, 1'b0);
    settle(600);
    for (int w = 0; w < 512; w++) begin
      if (slot_mem[19][w] !== expect_p[w] || slot_mem[23][w] !== expect_q[w]) begin
        fail("testbench fold model disagrees with full recomputation");
        break;
      end
    end
    host_out(5, 19, 9, 0, 8, OK);
    host_out(5, 23, 9, 1, 8, OK);
    host_cpl(9, 16'hBEEF, ST_SUCCESS);
    settle(400);
  endtask

  task automatic reads_and_completions();
    // drive in, then host out in job order with completions behind their data
    drive_in(6, 18, 60, 2);
    drive_in(6, 22, 61, 2);
    drive_in(6, 26, 62, 2);
    jobs_drained();
    repeat (200) @(posedge buf_clk);
    queue_drdata(60, 7'd2, 0, 8, 1'b1);
    queue_drdata(61, 7'd2, 0, 8, 1'b1);
    queue_drdata(62, 7'd2, 0, 8, 1'b1);
    settle(300);
    host_out(7, 18, 20, 0, 8, OK);
    host_out(7, 22, 20, 1, 8, OK);
    host_cpl(20, 16'h0A0A, ST_SUCCESS);
    host_out(8, 26, 21, 5, 8, OK);
    host_cpl(21, 16'h0B0B, ST_READ_ERROR);
    host_cpl(22, 16'h0C0C, ST_ABORTED);
    settle(400);
  endtask

  task automatic cancels();
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic error;

    // host in cancelled before its data, then the late data is dropped and counted
    reg_access(1'b0, A_WDATA_DROPPED, 0, count_before, error);
    host_hold[9] = 1'b1;
    host_in(10, 9, 500, 0);
    expected.pop_back();
    expect_event(EV_HOST_IN_DONE, 10, 9, 0, CANCELLED, -1);
    jobs_drained();
    while (!host_held[9]) @(posedge buf_clk);
    cancel(JOB_HOST_IN_CANCEL, 9, 0);
    settle(100);
    host_hold[9] = 1'b0;
    host_held[9] = 1'b0;
    queue_wdata(9, 10'd500, 3'd2, 1'b1);
    // a cancel of a request that is not open gives nothing
    cancel(JOB_HOST_IN_CANCEL, 10, 0);
    cancel(JOB_HOST_IN_CANCEL, 9, 0);
    settle(200);
    reg_access(1'b0, A_WDATA_DROPPED, 0, count_after, error);
    if (count_after - count_before != 8) fail($sformatf("WDATA dropped counter moved by %0d, expected 8", count_after - count_before));

    // drive in cancelled count_after three frames, the other five dropped
    reg_access(1'b0, A_DRDATA_DROPPED, 0, count_before, error);
    drive_in(11, 25, 70, 3);
    expected.pop_back();
    expect_event(EV_DRIVE_IN_DONE, 11, 25, 70, CANCELLED, -1);
    jobs_drained();
    repeat (200) @(posedge buf_clk);
    queue_drdata(70, 7'd3, 0, 3, 1'b1);
    repeat (2000) @(posedge buf_clk);
    cancel(JOB_DRIVE_IN_CANCEL, 0, 70);
    settle(100);
    queue_drdata(70, 7'd3, 3, 5, 1'b0);
    cancel(JOB_DRIVE_IN_CANCEL, 0, 70);
    settle(200);
    reg_access(1'b0, A_DRDATA_DROPPED, 0, count_after, error);
    if (count_after - count_before != 5) fail($sformatf("DRDATA dropped counter moved by %0d, expected 5", count_after - count_before));

    // drive out: one cancelled in the stage in front of the sender, one while queued, one
    // while on the wire, one count_after it ended
    drive_out_hold = 1'b1;
    drive_out(12, 0, 80, 1, OK, 1);
    drive_out(12, 12, 83, 1, CANCELLED, 0);
    drive_out(12, 4, 81, 1, CANCELLED, 0);
    drive_out(12, 8, 82, 1, CANCELLED, 0);
    jobs_drained();
    repeat (300) @(posedge buf_clk);
    if (!dut.u_drive_out.stage_valid || dut.u_drive_out.stage_job.key != 8'd83)
      fail("drive out 83 is not waiting in the stage");
    cancel(JOB_DRIVE_OUT_CANCEL, 0, 82);
    cancel(JOB_DRIVE_OUT_CANCEL, 0, 83);
    jobs_drained();
    repeat (50) @(posedge buf_clk);
    drive_out_hold = 1'b0;
    while (dout_next[80] < 8) @(posedge wd_clk);
    while (dout_next[81] < 2) @(posedge wd_clk);
    cancel(JOB_DRIVE_OUT_CANCEL, 0, 81);
    settle(200);
    if (dout_next[82] != 0) fail("cancelled queued drive out sent frames");
    if (dout_next[83] != 0) fail("cancelled staged drive out sent frames");
    cancel(JOB_DRIVE_OUT_CANCEL, 0, 80);
    settle(100);
  endtask

  // A host-in cancel against the last word of its transfer, at offsets on both sides of
  // the cycle where the cancel closes the entry. Each transfer ends exactly once, done or
  // cancelled, and every cancelled one counts its last frame as dropped. At some offset
  // the kill must land in the very cycle the parser takes the last beat, where the
  // commit the frame made is dropped a cycle later. The offsets are swept twice, with
  // the port stalls and without them, because a stall on the last word can step over
  // that one cycle.
  int commit_voids = 0;
  always @(posedge buf_clk) begin
    if (!rst && dut.u_host_in.u_inbound.commit_void) commit_voids++;
  end

  task automatic cancel_races();
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic error;
    int cancelled = 0;

    reg_access(1'b0, A_WDATA_DROPPED, 0, count_before, error);
    for (int trial = 0; trial < 24; trial++) begin
      int offset = trial % 12;
      int block;
      frame_word_t last;
      stall_mode = trial < 12;
      host_hold[14] = 1'b1;
      host_held[14] = 1'b0;
      host_in(50 + offset, 14, 600 + trial, 0);
      expected.pop_back();
      expect_event(EV_HOST_IN_DONE, 50 + offset, 14, 0, OK | CANCELLED, -1);
      jobs_drained();
      while (!host_held[14]) @(posedge buf_clk);
      block = wdata_next_block;
      queue_wdata(14, 10'(600 + trial), 3'd2, 1'b1);
      last = wdata_block[block].pop_back();
      while (wdata_block[block].size() != 0) @(posedge buf_clk);
      repeat (20) @(posedge buf_clk);
      cancel(JOB_HOST_IN_CANCEL, 14, 0);
      do @(posedge cmd_clk); while (!(job_valid && job_ready));
      repeat (offset) @(posedge buf_clk);
      wdata_block[block].push_back(last);
      settle(100);
      if (last_status == DS_CANCELLED) cancelled++;
    end
    stall_mode = 1'b1;
    host_hold[14] = 1'b0;
    reg_access(1'b0, A_WDATA_DROPPED, 0, count_after, error);
    $display("cancel races: %0d of 24 cancelled, %0d commits dropped", cancelled, commit_voids);
    if (count_after - count_before != 32'(cancelled))
      fail($sformatf("WDATA dropped counter moved by %0d for %0d cancelled", count_after - count_before, cancelled));
    if (cancelled == 0 || cancelled == 24) fail("cancel races never went both ways");
    if (commit_voids == 0) fail("no cancel met the last beat of its frame");
  endtask

  task automatic bad_frames();
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic error;
    logic [63:0] h;

    // unknown tags are dropped and counted, malformed frames counted as bad
    reg_access(1'b0, A_WDATA_BAD, 0, count_before, error);
    h = header(FT_WDATA, 3'd2, 8'd128, host_wtag(10'd999, 5'd30, 3'd0));
    wdata_block[63].push_back('{sof: 1'b1, eof: 1'b0, data: h[31:0]});
    wdata_block[63].push_back('{sof: 1'b0, eof: 1'b0, data: h[63:32]});
    for (int w = 0; w < 20; w++) wdata_block[63].push_back('{sof: 1'b0, eof: w == 19, data: 32'(w)});
    settle(50);
    reg_access(1'b0, A_WDATA_BAD, 0, count_after, error);
    if (count_after - count_before != 1) fail($sformatf("WDATA bad counter moved by %0d, expected 1", count_after - count_before));

    reg_access(1'b0, A_DRDATA_DROPPED, 0, count_before, error);
    queue_drdata(99, 7'd9, 0, 2, 1'b1);
    settle(50);
    reg_access(1'b0, A_DRDATA_DROPPED, 0, count_after, error);
    if (count_after - count_before != 2) fail($sformatf("DRDATA dropped counter moved by %0d, expected 2", count_after - count_before));
    reg_access(1'b0, 16'h0100, 0, count_after, error);
    if (!error) fail("an unmapped register answered");
  endtask

  task automatic ecc_errors();
    logic [31:0] rdata;
    logic error;

    // one bit in bank 5: corrected on the way out, counted, reported
    for (int b = 0; b < 8; b++) ecc_events[b] = 0;
    clear_reg(a_corrected(5));
    reg_access(1'b1, 16'h0004, {1'b1, 12'h0, 3'd5, 1'b0, 7'd0, 1'b1, 7'd33}, rdata, error);
    host_in(13, 21, 600, 0);
    settle(200);
    expect_reg(16'h0004, {1'b0, 12'h0, 3'd5, 1'b0, 7'd0, 1'b1, 7'd33}, "injection disarmed");
    drive_out(13, 21, 90, 2, OK, 1);
    settle(200);
    expect_reg(a_corrected(5), 32'd1, "corrected count");
    if (ecc_events[5] != 1) fail($sformatf("%0d corrected-error events for bank 5, expected 1", ecc_events[5]));

    // two bits in word 192 of a drive-in slot: frames 0 to 2 leave, then ECC_ERROR
    clear_reg(a_uncorrectable(6));
    drive_in(14, 27, 91, 4);
    jobs_drained();
    repeat (200) @(posedge buf_clk);
    queue_drdata(91, 7'd4, 0, 3, 1'b1);
    repeat (2500) @(posedge buf_clk);
    reg_access(1'b1, 16'h0004, {1'b1, 12'h0, 3'd6, 1'b1, 7'd70, 1'b1, 7'd12}, rdata, error);
    queue_drdata(91, 7'd4, 3, 5, 1'b0);
    settle(200);
    drive_out(14, 27, 92, 4, ECC, 0);
    settle(200);
    if (dout_next[92] != 3) fail($sformatf("%0d frames left count_before the double-bit error, expected 3", dout_next[92]));
    expect_reg(a_uncorrectable(6), 32'd1, "uncorrectable count");

    // the same slot to the host, and through a parity lane
    host_out(15, 27, 30, 0, 3, ECC);
    host_cpl(30, 16'h0D0D, ST_READ_ERROR);
    settle(200);
    begin
      dp_job_t j = new_job(JOB_PARITY_GEN, 16);
      j.source_count = 3'd1;
      j.source_slot[0] = 5'd27;
      j.source_slot[1] = 5'd0;
      j.p_slot = 5'd30;
      j.q_slot = 5'd31;
      j.q_enable = 1'b1;
      job_queue.push_back(j);
      expect_event(EV_PARITY_DONE, 16, 30, 0, ECC, -1);
    end
    settle(200);
    expect_reg(a_uncorrectable(6), 32'd3, "uncorrectable count count_after three reads");
  endtask

  task automatic flush_everything();
    dp_job_t j;
    // Open work of every kind, then a flush: one cancelled event each, then FLUSH_DONE.
    // The first host out has its first frame on the wire, which is finished, and its
    // completion and the second host out are dropped.
    host_hold[10] = 1'b1;
    drive_out_hold = 1'b1;
    host_rsp_hold = 1'b1;
    host_out(24, 21, 40, 0, 1, CANCELLED);
    host_cpl(40, 16'h4040, ST_SUCCESS);
    rsp_expect = rsp_expect[0:129];
    host_out(24, 26, 41, 0, 0, CANCELLED);
    host_in(20, 10, 700, 0);
    expected.pop_back();
    expect_event(EV_HOST_IN_DONE, 20, 10, 0, CANCELLED, -1);
    drive_in(20, 29, 100, 5);
    expected.pop_back();
    expect_event(EV_DRIVE_IN_DONE, 20, 29, 100, CANCELLED, -1);
    drive_out(20, 0, 101, 5, CANCELLED, 0);
    drive_out(20, 4, 102, 5, CANCELLED, 0);
    drive_out(20, 8, 103, 5, CANCELLED, 0);
    parity_gen(21, data6, index6, 30, 31, 1'b1);
    expected.pop_back();
    expect_event(EV_PARITY_DONE, 21, 30, 0, CANCELLED, -1);
    parity_gen(21, data6, index6, 30, 31, 1'b1);
    expected.pop_back();
    expect_event(EV_PARITY_DONE, 21, 30, 0, CANCELLED, -1);
    jobs_drained();
    while (!host_held[10]) @(posedge buf_clk);
    repeat (300) @(posedge buf_clk);
    j = new_job(JOB_FLUSH, 22);
    job_queue.push_back(j);
    jobs_drained();
    repeat (2000) @(posedge buf_clk);
    drive_out_hold = 1'b0;
    host_rsp_hold = 1'b0;
    settle(200);
    if (flush_done != 1) fail($sformatf("%0d FLUSH_DONE events, expected 1", flush_done));
    host_hold[10] = 1'b0;
    host_held[10] = 1'b0;
    // work goes on count_after the flush
    host_in(23, 10, 701, 0);
    settle(200);
    drive_out(23, 10, 104, 5, OK, 1);
    settle(200);
  endtask

  // ---------------------------------------------------------------- rate

  bit  rate_run = 1'b0;
  int  rate_loops = 0;

  task automatic rate_test();
    int  drive_children = 0;
    int  host_gen = 800;
    int  parity_ops = 0;
    int  dw_start, dw_end, hw_start, hw_end;
    int  parity_start;
    time t_start, t_end;
    real drive_rate, host_rate, occupancy;
    int  wd_cycles;

    stall_mode = 1'b0;
    // sources in banks 4 and 5, four P and Q pairs in banks 5 to 7
    for (int s = 0; s < 8; s++) begin
      host_in(30, s, 900 + s, s);
      host_in(30, 16 + s, 910 + s, s);
    end
    settle(400);

    rate_run = 1'b1;
    rate_loops = 3;
    fork
      // eight drive-out transfers in flight, banks 0 and 1
      while (rate_run) begin
        int open_outs = 0;
        foreach (expected[i]) if (expected[i].kind == EV_DRIVE_OUT_DONE) open_outs++;
        if (open_outs < 8 && job_queue.size() < 4) begin
          int child = 128 + drive_children % 128;
          if (dout_open[child] && !dout_event[child]) begin
            @(posedge cmd_clk);
          end else begin
            dout_open[child] = 1'b0;
            drive_out(31, drive_children % 8, child, (drive_children / 128) % 128, OK, 1);
            drive_children++;
          end
        end else begin
          @(posedge cmd_clk);
        end
      end
      rate_loops--;
      // four host-in transfers in flight, banks 2 and 3
      while (rate_run) begin
        int open_ins = 0;
        foreach (expected[i]) if (expected[i].kind == EV_HOST_IN_DONE) open_ins++;
        if (open_ins < 4 && job_queue.size() < 4) begin
          host_in(32, 8 + host_gen % 8, host_gen, 0);
          host_gen++;
        end else begin
          @(posedge cmd_clk);
        end
      end
      rate_loops--;
      // four generations in flight on the lanes
      while (rate_run) begin
        int open_gens = 0;
        foreach (expected[i]) if (expected[i].kind == EV_PARITY_DONE) open_gens++;
        if (open_gens < 4 && job_queue.size() < 4) begin
          int k = parity_ops % 4;
          parity_gen(33 + k, '{16, 17, 18, 19, 20, 21}, '{0, 1, 2, 3, 4, 5}, 22 + 2 * k, 23 + 2 * k, 1'b1);
          parity_ops++;
        end else begin
          @(posedge cmd_clk);
        end
      end
      rate_loops--;
    join_none

    #40us;
    t_start = $time;
    dw_start = dwdata_word_count;
    hw_start = wdata_words;
    parity_start = parity_ops;
    #150us;
    t_end = $time;
    dw_end = dwdata_word_count;
    hw_end = wdata_words;
    rate_run = 1'b0;
    while (rate_loops != 0) @(posedge cmd_clk);
    stall_mode = 1'b1;

    // words are 4 bytes, 128 of every 130 carry payload
    drive_rate = real'(dw_end - dw_start) * 4.0 / real'(t_end - t_start) * 1.0e3;
    host_rate = real'(hw_end - hw_start) * 4.0 / real'(t_end - t_start) * 1.0e3;
    wd_cycles = int'(real'(t_end - t_start) / 6.668);
    occupancy = real'(dw_end - dw_start) / real'(wd_cycles);
    $display("rate: drive out %.1f MB/s of frame words (%.1f MB/s payload, %.1f%% of its clock), host in %.1f MB/s (%.1f MB/s payload), %0d parity passes",
             drive_rate, drive_rate * 128.0 / 130.0, occupancy * 100.0, host_rate, host_rate * 128.0 / 130.0,
             parity_ops - parity_start);
    if (drive_rate < 594.0) fail($sformatf("drive out %.1f MB/s, below 594", drive_rate));
    if (host_rate < 300.0) fail($sformatf("host in %.1f MB/s, below 300", host_rate));
    if (parity_ops - parity_start < 8) fail("lanes were not busy during the rate run");
    settle(800);
  endtask

  // ---------------------------------------------------------------- reset

  task automatic buf_reset();
    // a reset of buf_clk alone in mid-traffic: ports go quiet, then work from scratch
    host_in(40, 11, 1000, 0);
    drive_out(40, 0, 110, 9, OK, 1);
    jobs_drained();
    repeat (400) @(posedge buf_clk);
    @(negedge buf_clk);
    rst <= 1'b1;
    // The reset reaches the crossings' cmd_clk side through a two-stage synchronizer, so
    // those ports must be quiet from the third cmd_clk edge on, seen at the fourth.
    fork
      begin
        repeat (3) @(posedge buf_clk);
        if (host_wdata_in_ready || host_wreq_out_valid || host_rsp_out_valid || reg_req_ready)
          fail("a buf_clk port is active in reset");
      end
      begin
        repeat (4) @(posedge cmd_clk);
        if (job_ready || event_valid) fail("a cmd_clk port is active while buf_clk is in reset");
      end
    join
    repeat (10) @(negedge buf_clk);
    rst <= 1'b0;
    // The data path forgets every transfer, and so does the testbench. The host link goes
    // on with the frame it was sending, whose tail must be dropped.
    expected.delete();
    rsp_expect.delete();
    for (int c = 0; c < 256; c++) dout_open[c] = 1'b0;
    drive_out_hold = 1'b1;
    repeat (3000) @(posedge buf_clk);
    drive_out_hold = 1'b0;
    repeat (1000) @(posedge buf_clk);
    dwdata_words.delete();
    // a job in the first cycle the ports take one
    host_in(41, 11, 1001, 0);
    settle(200);
    drive_out(41, 11, 111, 9, OK, 1);
    settle(200);
  endtask

  // Resets with every port idle, so that each port's ready or valid would be high if its
  // own logic did not close it at once: buf_clk alone, then each drive stream alone, each
  // followed by work through the ports it touched.
  task automatic idle_resets();
    @(negedge buf_clk);
    rst <= 1'b1;
    repeat (4) @(negedge buf_clk);
    rst <= 1'b0;
    repeat (400) @(posedge buf_clk);
    host_in(42, 12, 1002, 0);
    settle(200);

    @(negedge rd_clk);
    rd_rst <= 1'b1;
    repeat (6) @(negedge rd_clk);
    rd_rst <= 1'b0;
    repeat (100) @(posedge buf_clk);
    drive_in(42, 13, 60, 2);
    jobs_drained();
    repeat (300) @(posedge buf_clk);
    queue_drdata(60, 7'd2, 0, 8, 1'b1);
    settle(200);

    @(negedge wd_clk);
    wd_rst <= 1'b1;
    repeat (6) @(negedge wd_clk);
    wd_rst <= 1'b0;
    repeat (100) @(posedge buf_clk);
    drive_out(42, 12, 112, 10, OK, 1);
    settle(200);
  endtask

  // ---------------------------------------------------------------- main

  initial begin
    for (int s = 0; s < 32; s++) host_hold[s] = 1'b0;
    for (int c = 0; c < 256; c++) begin
      dout_open[c] = 1'b0;
      dout_next[c] = 0;
    end
    repeat (5) @(posedge cmd_clk);
    fork
      begin repeat (4) @(negedge buf_clk); rst <= 1'b0; end
      begin repeat (4) @(negedge cmd_clk); cmd_rst <= 1'b0; end
      begin repeat (4) @(negedge rd_clk); rd_rst <= 1'b0; end
      begin repeat (4) @(negedge wd_clk); wd_rst <= 1'b0; end
    join

    full_stripes();
    $display("%t full stripes done, %0d errors", $time, errors);
    read_modify_write();
    $display("%t read-modify-write done, %0d errors", $time, errors);
    reads_and_completions();
    $display("%t reads and completions done, %0d errors", $time, errors);
    cancels();
    $display("%t cancels done, %0d errors", $time, errors);
    cancel_races();
    $display("%t cancel races done, %0d errors", $time, errors);
    bad_frames();
    $display("%t bad frames done, %0d errors", $time, errors);
    ecc_errors();
    $display("%t ECC errors done, %0d errors", $time, errors);
    flush_everything();
    $display("%t flush done, %0d errors", $time, errors);
    rate_test();
    $display("%t rate done, %0d errors", $time, errors);
    buf_reset();
    $display("%t buf_clk reset done, %0d errors", $time, errors);
    idle_resets();
    $display("%t idle resets done, %0d errors", $time, errors);

    $display("data_path: %0d events, %0d host response frames, %0d WREQs, %0d errors",
             events_seen, rsp_frames, wreq_count, errors);
    if (errors != 0) $fatal(1, "data_path: FAIL");
    $display("data_path: PASS");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "data_path: time-out");
  end
endmodule
