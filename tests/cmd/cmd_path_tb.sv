// Self-checking testbench of cmd_path with the lock manager and behavioural data path,
// drive bridge and host
`timescale 1ns/1ps
module cmd_path_tb;
  import hba_pkg::*;

  // ------------------------------------------------------------------ clock and reset
  logic clk = 1'b0;
  always #5 clk = ~clk;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  logic rst = 1'b1;
  logic board_rst = 1'b1;

  // ------------------------------------------------------------------ results
  int errors = 0;
  int checks = 0;
  int tests_passed = 0;
  int tests_failed = 0;
  int test_errors_at_start = 0;
  string test_name = "";

  task automatic fail(string message);
    errors++;
    $display("[%0d] FAIL %s: %s", cycle, test_name, message);
  endtask

  task automatic check(bit condition, string message);
    checks++;
    if (!condition) fail(message);
  endtask

  task automatic begin_test(string name);
    test_name = name;
    test_errors_at_start = errors;
    $display("[%0d] test %s", cycle, name);
  endtask

  task automatic end_test();
    if (errors == test_errors_at_start) begin
      tests_passed++;
      $display("[%0d] PASS %s", cycle, test_name);
    end else begin
      tests_failed++;
      $display("[%0d] FAIL %s (%0d errors)", cycle, test_name, errors - test_errors_at_start);
    end
  endtask

  // ------------------------------------------------------------------ DUT
  logic        host_cmd_in_valid = 1'b0, host_cmd_in_ready;
  frame_word_t host_cmd_in = '0;
  logic        host_regrsp_out_valid, host_regrsp_out_ready = 1'b1;
  frame_word_t host_regrsp_out;
  logic        drive_cpl_in_valid = 1'b0, drive_cpl_in_ready;
  frame_word_t drive_cpl_in = '0;
  logic        drive_desc_out_valid, drive_desc_out_ready = 1'b1;
  frame_word_t drive_desc_out;
  logic        drive_desc_sent = 1'b0;
  logic        job_valid, job_ready = 1'b1;
  dp_job_t     job;
  logic        event_valid = 1'b0, event_ready;
  dp_event_t   event_data = '0;
  logic        lock_req_valid, lock_req_ready;
  lock_req_t   lock_req;
  logic        lock_grant_valid;
  op_t         lock_grant_op;
  logic        host_link_up = 1'b1, drive_link_up = 1'b1;
  epoch_t      host_epoch = 3'd0, drive_epoch = 3'd0;
  // the path sees the host epoch a cycle late
  epoch_t      host_epoch_seen = 3'd0, host_epoch_seen_before = 3'd0;
  always @(posedge clk) begin
    host_epoch_seen        <= host_epoch;
    host_epoch_seen_before <= host_epoch_seen;
  end
  logic        host_link_loss = 1'b0, drive_link_loss = 1'b0;
  logic        drive_bridge_held = 1'b0;
  logic        epoch_advance_req, drive_advance_req;
  logic        ext_req_valid, ext_req_ready = 1'b1;
  reg_req_t    ext_req;
  logic        ext_rsp_valid = 1'b0;
  reg_rsp_t    ext_rsp = '0;
  logic        err_valid, err_ready = 1'b1;
  err_event_t  err;

  cmd_path dut (
    .cmd_clk              (clk),
    .rst                  (rst),
    .board_rst            (board_rst),
    .host_cmd_in_valid    (host_cmd_in_valid),
    .host_cmd_in_ready    (host_cmd_in_ready),
    .host_cmd_in          (host_cmd_in),
    .host_regrsp_out_valid(host_regrsp_out_valid),
    .host_regrsp_out_ready(host_regrsp_out_ready),
    .host_regrsp_out      (host_regrsp_out),
    .drive_cpl_in_valid   (drive_cpl_in_valid),
    .drive_cpl_in_ready   (drive_cpl_in_ready),
    .drive_cpl_in         (drive_cpl_in),
    .drive_desc_out_valid (drive_desc_out_valid),
    .drive_desc_out_ready (drive_desc_out_ready),
    .drive_desc_out       (drive_desc_out),
    .drive_desc_sent      (drive_desc_sent),
    .job_valid            (job_valid),
    .job_ready            (job_ready),
    .job                  (job),
    .event_valid          (event_valid),
    .event_ready          (event_ready),
    .event_data           (event_data),
    .lock_req_valid       (lock_req_valid),
    .lock_req_ready       (lock_req_ready),
    .lock_req             (lock_req),
    .lock_grant_valid     (lock_grant_valid),
    .lock_grant_op        (lock_grant_op),
    .host_link_up         (host_link_up),
    .host_epoch           (host_epoch),
    .host_link_loss       (host_link_loss),
    .drive_link_up        (drive_link_up),
    .drive_epoch          (drive_epoch),
    .drive_link_loss      (drive_link_loss),
    .drive_bridge_held    (drive_bridge_held),
    .epoch_advance_req    (epoch_advance_req),
    .drive_advance_req    (drive_advance_req),
    .ext_req_valid        (ext_req_valid),
    .ext_req_ready        (ext_req_ready),
    .ext_req              (ext_req),
    .ext_rsp_valid        (ext_rsp_valid),
    .ext_rsp              (ext_rsp),
    .err_valid            (err_valid),
    .err_ready            (err_ready),
    .err                  (err)
  );

  // the lock manager under its own reset, which follows the cmd_clk reset
  logic       lock_error_valid, lock_error_release;
  op_t        lock_error_op;
  logic [6:0] lock_held, lock_waiters;
  logic [63:0] lock_mask;
  lock_mgr u_lock (
    .clk          (clk),
    .rst          (rst),
    .req_valid    (lock_req_valid),
    .req_ready    (lock_req_ready),
    .req          (lock_req),
    .grant_valid  (lock_grant_valid),
    .grant_op     (lock_grant_op),
    .error_valid  (lock_error_valid),
    .error_op     (lock_error_op),
    .error_release(lock_error_release),
    .held_count   (lock_held),
    .waiter_count (lock_waiters),
    .held_mask    (lock_mask)
  );

  always @(posedge clk) if (!rst && lock_error_valid)
    fail($sformatf("lock manager refused op %0d release %0b", lock_error_op, lock_error_release));

  // ------------------------------------------------------------------ virtual drives
  typedef struct {
    bit           enable;
    bit           level;
    int           members;
    int           map[8];
    longint       base;
    longint       stripes;
  } vd_t_tb;
  vd_t_tb vds[8];

  function automatic int chunks_of(int vd);
    return vds[vd].members - 1 - (vds[vd].level ? 1 : 0);
  endfunction

  // set position of P, Q and data chunk j of stripe s
  function automatic int p_position(int vd, longint s);
    return vds[vd].members - 1 - int'(s % vds[vd].members);
  endfunction
  function automatic int q_position(int vd, longint s);
    return (p_position(vd, s) + 1) % vds[vd].members;
  endfunction
  function automatic int data_position(int vd, longint s, int j);
    return (p_position(vd, s) + 1 + (vds[vd].level ? 1 : 0) + j) % vds[vd].members;
  endfunction

  // ------------------------------------------------------------------ data values and parity
  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    logic [7:0] product;
    logic [7:0] x;
    product = '0;
    x = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) product ^= x;
      x = x[7] ? ((x << 1) ^ 8'h1D) : (x << 1);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_pow2(int j);
    logic [7:0] value;
    value = 8'h01;
    for (int i = 0; i < j; i++) value = gf_mul(value, 8'h02);
    return value;
  endfunction

  function automatic logic [31:0] gf_scale(logic [31:0] value, int j);
    logic [31:0] result;
    for (int b = 0; b < 4; b++) result[8*b +: 8] = gf_mul(value[8*b +: 8], gf_pow2(j));
    return result;
  endfunction

  function automatic logic [31:0] host_value(int cid, int block);
    return {cid[15:0] ^ 16'h5A3C, block[7:0], 8'hC3} ^ (32'h9E3779B9 * (block + 1));
  endfunction

  function automatic logic [31:0] format_value(int vd, longint s, int j);
    return (32'h01000193 * (vd * 4096 + int'(s) * 8 + j + 1)) ^ 32'hA5A5_0F0F;
  endfunction

  // drive contents by {member, lba}, and the virtual drive contents the host expects
  logic [31:0] drive_mem[longint];
  logic [31:0] ref_mem[longint];

  function automatic longint mem_key(int member, longint lba);
    return (longint'(member) << 40) | lba;
  endfunction
  function automatic longint ref_key(int vd, longint lba);
    return (longint'(vd) << 40) | lba;
  endfunction

  task automatic format_stripe(int vd, longint s);
    logic [31:0] p, q, v;
    p = '0;
    q = '0;
    for (int j = 0; j < chunks_of(vd); j++) begin
      v = format_value(vd, s, j);
      drive_mem[mem_key(vds[vd].map[data_position(vd, s, j)], vds[vd].base + s)] = v;
      ref_mem[ref_key(vd, s * chunks_of(vd) + j)] = v;
      p ^= v;
      q ^= gf_scale(v, j);
    end
    drive_mem[mem_key(vds[vd].map[p_position(vd, s)], vds[vd].base + s)] = p;
    if (vds[vd].level) drive_mem[mem_key(vds[vd].map[q_position(vd, s)], vds[vd].base + s)] = q;
  endtask

  // parity of a stripe as it stands on the drives
  task automatic check_stripe(int vd, longint s, string what);
    logic [31:0] p, q, v;
    p = '0;
    q = '0;
    for (int j = 0; j < chunks_of(vd); j++) begin
      v = drive_mem[mem_key(vds[vd].map[data_position(vd, s, j)], vds[vd].base + s)];
      check(v == ref_mem[ref_key(vd, s * chunks_of(vd) + j)],
            $sformatf("%s: vd %0d stripe %0d chunk %0d holds %h, expected %h", what, vd, s, j, v,
                      ref_mem[ref_key(vd, s * chunks_of(vd) + j)]));
      p ^= v;
      q ^= gf_scale(v, j);
    end
    check(drive_mem[mem_key(vds[vd].map[p_position(vd, s)], vds[vd].base + s)] == p,
          $sformatf("%s: vd %0d stripe %0d P is wrong", what, vd, s));
    if (vds[vd].level)
      check(drive_mem[mem_key(vds[vd].map[q_position(vd, s)], vds[vd].base + s)] == q,
            $sformatf("%s: vd %0d stripe %0d Q is wrong", what, vd, s));
  endtask

  // ------------------------------------------------------------------ commands
  typedef struct {
    int       vd;
    bit       write;
    longint   lba;
    int       blocks;
    bit       expect_reject;
    status_t  expect_status;
    bit       done;
    status_t  status;
    int       t_eof, t_offer, t_lockreq, t_grant, t_push, t_desc;
    int       port_wait;
    int       first_child, first_member;
    int       descs;
    int       expect_descs;
    bit       first_seen;
    int       host_outs;
    bit       drop_ok;
  } cmd_rec_t;
  cmd_rec_t cmds[int];
  int       host_lost_at[int];       // cycle of the host link loss that took the command's host
  int       next_cid = 1;
  int       parent_cid[int];
  int       op_parent[int];
  int       exp_desc[longint];       // {cid, member, lba, write} -> count
  bit       doubt_model[longint];    // {vd, stripe}: the testbench's view of the in-doubt table

  function automatic longint desc_key(int cid, int member, longint lba, bit write);
    return (longint'(cid & 16'hFFFF) << 40) | (longint'(member) << 36) | (longint'(write) << 35) | (lba & 35'h7_FFFF_FFFF);
  endfunction

  // expected descriptors of one command, following the stripe operation table
  task automatic expect_descriptors(int cid);
    int vd, d, n, count, j0;
    longint lba, s, left;
    vd  = cmds[cid].vd;
    d   = chunks_of(vd);
    n   = vds[vd].members;
    lba = cmds[cid].lba;
    left = cmds[cid].blocks;
    while (left > 0) begin
      s     = lba / d;
      j0    = int'(lba % d);
      count = (d - j0 < left) ? d - j0 : int'(left);
      for (int p = 0; p < n; p++) begin
        int  member, j;
        bit  is_p, is_q, touched;
        member  = vds[vd].map[p];
        is_p    = p == p_position(vd, s);
        is_q    = vds[vd].level && p == q_position(vd, s);
        j       = (p - p_position(vd, s) - 1 - (vds[vd].level ? 1 : 0) + 2 * n) % n;
        touched = !is_p && !is_q && j >= j0 && j < j0 + count;
        if (!cmds[cid].write) begin
          if (touched) add_desc(cid, member, vds[vd].base + s, 1'b0);
        end else if (count == d) begin
          add_desc(cid, member, vds[vd].base + s, 1'b1);
        end else if (doubt_model.exists((longint'(vd) << 40) | s)) begin
          if (!is_p && !is_q && !touched) add_desc(cid, member, vds[vd].base + s, 1'b0);
          if (is_p || is_q || touched)     add_desc(cid, member, vds[vd].base + s, 1'b1);
        end else if (is_p || is_q || touched) begin
          add_desc(cid, member, vds[vd].base + s, 1'b0);
          add_desc(cid, member, vds[vd].base + s, 1'b1);
        end
      end
      left -= count;
      lba  += count;
    end
  endtask

  task automatic add_desc(int cid, int member, longint lba, bit write);
    longint key;
    key = desc_key(cid, member, lba, write);
    if (exp_desc.exists(key)) exp_desc[key]++;
    else exp_desc[key] = 1;
    cmds[cid].expect_descs++;
  endtask

  // ------------------------------------------------------------------ host side
  logic [33:0] host_words[$];
  int          eof_owner[$];          // cid of each queued frame, 0 for a register request
  bit          host_gaps = 1'b0;

  always @(posedge clk) begin
    bit taken;
    taken = host_cmd_in_valid && host_cmd_in_ready;
    if (taken && host_cmd_in.eof) begin
      int owner;
      owner = eof_owner.pop_front();
      if (owner != 0 && cmds.exists(owner)) cmds[owner].t_eof = cycle;
    end
    if (!host_cmd_in_valid || taken) begin
      if (host_words.size() > 0 && !(host_gaps && ($urandom % 3 == 0))) begin
        logic [33:0] w;
        w = host_words.pop_front();
        host_cmd_in       <= '{sof: w[33], eof: w[32], data: w[31:0]};
        host_cmd_in_valid <= 1'b1;
      end else begin
        host_cmd_in_valid <= 1'b0;
      end
    end
  end

  function automatic logic [31:0] header0(frame_type_e frame_type, epoch_t epoch);
    frame_header_t h;
    h = '0;
    h.frame_type = frame_type;
    h.epoch = epoch;
    return h[31:0];
  endfunction
  function automatic logic [31:0] header1(int words, logic [17:0] tag);
    frame_header_t h;
    h = '0;
    h.length = 8'(words);
    h.tag = tag;
    return h[63:32];
  endfunction

  // queue a CMD frame and record what it must do
  task automatic send_command(int vd_number, bit write, longint lba, int blocks, int opcode_override = -1,
                              bit expect_reject = 1'b0, status_t expect_status = ST_SUCCESS,
                              output int cid);
    logic [31:0] payload[16];
    cid = next_cid++;
    for (int i = 0; i < 16; i++) payload[i] = '0;
    payload[0]  = {cid[15:0], 8'b0, (opcode_override >= 0) ? 8'(opcode_override) : (write ? NVME_WRITE : NVME_READ)};
    payload[1]  = vd_number;
    payload[10] = lba[31:0];
    payload[11] = lba[63:32];
    payload[12] = 32'(blocks - 1);
    cmds[cid] = '{vd: vd_number - 1, write: write, lba: lba, blocks: blocks, expect_reject: expect_reject,
                  expect_status: expect_status, done: 1'b0, status: '0, t_eof: -1, t_offer: -1,
                  t_lockreq: -1, t_grant: -1, t_push: -1, t_desc: -1, port_wait: 0, first_child: -1, first_member: 0, descs: 0, expect_descs: 0,
                  first_seen: 1'b0, host_outs: 0, drop_ok: 1'b0};
    if (!expect_reject) expect_descriptors(cid);
    host_words.push_back({2'b10, header0(FT_CMD, host_epoch)});
    host_words.push_back({2'b00, header1(16, '0)});
    for (int i = 0; i < 16; i++) host_words.push_back({1'b0, i == 15, payload[i]});
    eof_owner.push_back(cid);
  endtask

  // register requests and their responses
  int          reg_tag = 1;
  logic [31:0] reg_rsp_data[int];
  bit          reg_rsp_error[int];
  logic [31:0] rsp_words[$];

  always @(posedge clk) begin
    if (host_regrsp_out_valid && host_regrsp_out_ready) begin
      if (host_regrsp_out.sof) rsp_words = {};
      rsp_words.push_back(host_regrsp_out.data);
      if (host_regrsp_out.eof) begin
        frame_header_t h;
        h = {rsp_words[1], rsp_words[0]};
        check(rsp_words.size() == 4 && h.frame_type == FT_REGRSP && h.length == 8'd2, "malformed REGRSP");
        reg_rsp_data[int'(h.tag)]  = rsp_words[3];
        reg_rsp_error[int'(h.tag)] = rsp_words[2][16];
      end
    end
  end

  task automatic reg_access(bit write, logic [15:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                            output bit error);
    int tag, waited;
    tag = reg_tag++;
    host_words.push_back({2'b10, header0(FT_REGREQ, host_epoch)});
    host_words.push_back({2'b00, header1(2, 18'(tag))});
    host_words.push_back({2'b00, write, 15'b0, addr});
    host_words.push_back({2'b01, wdata});
    eof_owner.push_back(0);
    waited = 0;
    while (!reg_rsp_data.exists(tag) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    check(reg_rsp_data.exists(tag), $sformatf("no REGRSP for address %h", addr));
    rdata = reg_rsp_data.exists(tag) ? reg_rsp_data[tag] : 32'hDEAD_BEEF;
    error = reg_rsp_error.exists(tag) ? reg_rsp_error[tag] : 1'b1;
  endtask

  task automatic reg_write(logic [15:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    reg_access(1'b1, addr, data, rdata, error);
    check(!error, $sformatf("register write to %h answered with the error bit", addr));
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data);
    bit error;
    reg_access(1'b0, addr, '0, data, error);
    check(!error, $sformatf("register read of %h answered with the error bit", addr));
  endtask

  // slaves outside the command path's range answer after a few cycles
  int ext_countdown = -1;
  reg_req_t ext_seen;
  always @(posedge clk) begin
    ext_rsp_valid <= 1'b0;
    if (ext_req_valid && ext_req_ready) begin
      ext_seen      = ext_req;
      ext_countdown = 3;
    end else if (ext_countdown > 0) begin
      ext_countdown--;
    end else if (ext_countdown == 0) begin
      ext_countdown = -1;
      ext_rsp_valid <= 1'b1;
      ext_rsp       <= '{error: ext_seen.addr == 16'h0FFC, rdata: {16'hE0E0, ext_seen.addr}};
    end
  end

  task automatic configure_vd(int number, bit level, int members, int map[8], longint base, longint stripes);
    int v;
    logic [23:0] packed_map;
    v = number - 1;
    vds[v].level   = level;
    vds[v].members = members;
    vds[v].base    = base;
    vds[v].stripes = stripes;
    packed_map = '0;
    for (int k = 0; k < 8; k++) begin
      vds[v].map[k] = map[k];
      packed_map[3*k +: 3] = 3'(map[k]);
    end
    reg_write(16'h0200 + 16'(32 * v), 32'h0);
    reg_write(16'h0204 + 16'(32 * v), {8'b0, packed_map});
    reg_write(16'h0208 + 16'(32 * v), base[31:0]);
    reg_write(16'h020C + 16'(32 * v), stripes[31:0]);
    reg_write(16'h0200 + 16'(32 * v), {24'b0, 4'(members), 2'b0, level, 1'b1});
    vds[v].enable = 1'b1;
  endtask

  // ------------------------------------------------------------------ probes for the stage latencies
  always @(posedge clk) if (!rst) begin
    if (dut.u_tree.cmd_valid) begin
      int cid;
      cid = int'(dut.u_tree.cmd.cid);
      if (cmds.exists(cid) && cmds[cid].t_offer < 0) cmds[cid].t_offer = cycle;
    end
    if (dut.u_tree.command_take) parent_cid[int'(dut.u_tree.command_parent)] = int'(dut.u_tree.command_cid);
    if (dut.u_tree.info_write) op_parent[int'(dut.u_tree.info_op)] = int'(dut.u_tree.info.parent);
    if (lock_req_valid && lock_req_ready && !lock_req.release_lock) begin
      int cid;
      cid = parent_cid[op_parent[int'(lock_req.op)]];
      if (cmds.exists(cid) && cmds[cid].t_lockreq < 0) cmds[cid].t_lockreq = cycle;
    end
    if (lock_grant_valid) begin
      int cid;
      cid = parent_cid[op_parent[int'(lock_grant_op)]];
      if (cmds.exists(cid) && cmds[cid].t_grant < 0) cmds[cid].t_grant = cycle;
    end
    // cycles a first child waits at the head of its queue while the port carries other frames
    foreach (cmds[c]) if (cmds[c].first_child >= 0 && cmds[c].t_desc < 0) begin
      int m;
      m = cmds[c].first_member;
      if (dut.u_tx.first_valid[m] && int'(dut.u_tx.first_head[m].child) == cmds[c].first_child &&
          drive_desc_out_valid && !(dut.u_tx.take_desc && dut.u_tx.pick_first && int'(dut.u_tx.pick_member) == m))
        cmds[c].port_wait++;
    end
    if (dut.u_tree.push_valid && dut.u_tree.push_first) begin
      int cid;
      cid = parent_cid[op_parent[int'(dut.u_tree.push_entry.op)]];
      if (cmds.exists(cid) && cmds[cid].t_push < 0) begin
        cmds[cid].t_push       = cycle;
        cmds[cid].first_child  = int'(dut.u_tree.push_entry.child);
        cmds[cid].first_member = int'(dut.u_tree.push_member);
      end
    end
  end

  // lock acquires and grants, for the tests of grants that come together
  int acquire_cycle[int];
  int grant_log_cycle[$];
  int grant_log_op[$];
  bit grant_log_direct[$];
  always @(posedge clk) if (!rst) begin
    if (lock_req_valid && lock_req_ready && !lock_req.release_lock) acquire_cycle[int'(lock_req.op)] = cycle;
    if (lock_grant_valid) begin
      grant_log_cycle.push_back(cycle);
      grant_log_op.push_back(int'(lock_grant_op));
      grant_log_direct.push_back(acquire_cycle.exists(int'(lock_grant_op)) &&
                                 acquire_cycle[int'(lock_grant_op)] == cycle - 4);
    end
  end

  // Slots reserved by setups never exceed the free ones, or a setup would find none, and
  // the count the starts are checked against is the difference of the two.
  always @(posedge clk) if (!rst && (dut.u_tree.u_engine.free_slots > 6'd32 ||
                                     dut.u_tree.u_engine.reserved > dut.u_tree.u_engine.free_slots ||
                                     dut.u_tree.u_engine.unreserved !=
                                     dut.u_tree.u_engine.free_slots - dut.u_tree.u_engine.reserved))
    fail($sformatf("slots reserved beyond the free ones or miscounted (%0d reserved, %0d free, %0d unreserved)",
                   dut.u_tree.u_engine.reserved, dut.u_tree.u_engine.free_slots, dut.u_tree.u_engine.unreserved));

  // Children the engine holds. No pass may act on a completion or wire pulse of a child
  // it has freed, even one that passed the lookup before the free.
  bit child_held[256];
  int freed_child_pulses = 0;
  always @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < 256; c++) child_held[c] = 1'b0;
    end else begin
      if (dut.u_tree.u_engine.apply &&
          (dut.u_tree.u_engine.p_kind == dut.u_tree.u_engine.PK_WIRE ||
           dut.u_tree.u_engine.p_kind == dut.u_tree.u_engine.PK_CPL) &&
          !child_held[int'(dut.u_tree.u_engine.p_look.child)]) begin
        if (dut.u_tree.u_engine.p_kind == dut.u_tree.u_engine.PK_WIRE) freed_child_pulses++;
        if (dut.u_tree.u_engine.c_ctx_we)
          fail($sformatf("pass acts on a message of freed child %0d", dut.u_tree.u_engine.p_look.child));
      end
      if (dut.u_tree.u_engine.free_child_valid) child_held[int'(dut.u_tree.u_engine.free_child)] = 1'b0;
      if (dut.u_tree.u_engine.alloc_valid) child_held[int'(dut.u_tree.u_engine.alloc_child)] = 1'b1;
    end
  end

  // The ABORT of a queued write that the drive TX had already given leaves from the pass
  // that cancelled it, so no other cancel comes in between.
  int abort_due = -1;
  bit write_cancel_q = 1'b0;
  always @(posedge clk) begin
    if (rst) begin
      abort_due      = -1;
      write_cancel_q = 1'b0;
    end else begin
      if (dut.u_tree.u_engine.abort_valid && dut.u_tree.u_engine.abort_ready &&
          int'(dut.u_tree.u_engine.abort_ref.child) == abort_due)
        abort_due = -1;
      if (dut.u_tree.u_engine.cancel_valid && abort_due >= 0)
        fail($sformatf("a cancel went out before the ABORT of given write child %0d", abort_due));
      if (write_cancel_q && dut.u_tx.cancel_given) abort_due = int'(dut.u_tx.cancel_q_child);
      write_cancel_q = dut.u_tree.u_engine.early_cancel;
    end
  end

  // an acquire offered while a release waits
  int acquire_release_meets = 0;
  always @(posedge clk) if (!rst && dut.u_tree.acquire_valid && dut.u_tree.release_head_valid)
    acquire_release_meets++;

  // ------------------------------------------------------------------ data path stand-in
  typedef struct {
    int      due;
    dp_job_t job;
  } xfer_t;
  xfer_t       xfers[$];
  dp_event_t   events[$];
  logic [31:0] slot_value[32];
  slot_gen_t   last_slot_gen[32];
  bit          slot_gen_seen[32];
  dp_job_t     drive_in_open[int];
  bit          job_stalls = 1'b0;
  bit          job_hold = 1'b0;         // no job is taken while set
  int          host_in_delay = 40;
  bit          host_in_hold = 1'b0;     // host data never arrives while set
  int          ecc_on_parity = 0;       // fail the next parity passes with a double-bit error
  int          ecc_on_host_out = 0;     // fail the next HOST_OUT jobs with a double-bit error
  int          flushes_seen = 0;
  int          drive_outs_seen = 0;
  int          host_cpl_parent_outs[int];

  function automatic dp_event_t make_event(event_kind_e kind, dp_job_t j, data_status_e status);
    dp_event_t e;
    e = '0;
    e.kind   = kind;
    e.op     = j.op;
    e.slot   = j.slot;
    e.child  = j.child;
    e.status = status;
    return e;
  endfunction

  task automatic finish_xfer(dp_job_t j);
    case (j.kind)
      JOB_HOST_IN: begin
        int cid;
        cid = int'(j.cid);
        slot_value[j.slot] = host_value(cid, int'(j.block));
        events.push_back(make_event(EV_HOST_IN_DONE, j, DS_OK));
      end
      JOB_PARITY_GEN, JOB_PARITY_FOLD: begin
        if (ecc_on_parity > 0) begin
          ecc_on_parity--;
          events.push_back(make_event(EV_PARITY_DONE, j, DS_ECC_ERROR));
        end else begin
          if (j.kind == JOB_PARITY_GEN) begin
            logic [31:0] p, q;
            p = '0;
            q = '0;
            for (int i = 0; i <= int'(j.source_count); i++) begin
              p ^= slot_value[j.source_slot[i]];
              q ^= gf_scale(slot_value[j.source_slot[i]], int'(j.source_index[i]));
            end
            slot_value[j.p_slot] = p;
            if (j.q_enable) slot_value[j.q_slot] = q;
          end else begin
            if (!j.fold_q_only) slot_value[j.p_slot] ^= slot_value[j.slot];
            if (!j.fold_p_only) slot_value[j.q_slot] ^= gf_scale(slot_value[j.slot], int'(j.source_index[0]));
          end
          events.push_back(make_event(EV_PARITY_DONE, j, DS_OK));
        end
      end
      JOB_DRIVE_OUT: begin
        dp_event_t e;
        bridge_write_data(int'(j.child), int'(j.child_gen), slot_value[j.slot]);
        e = make_event(EV_DRIVE_OUT_DONE, j, DS_OK);
        e.all_sent = 1'b1;
        events.push_back(e);
      end
      JOB_HOST_OUT: begin
        int cid;
        cid = parent_cid.exists(int'(j.parent)) ? parent_cid[int'(j.parent)] : -1;
        if (ecc_on_host_out > 0) begin
          ecc_on_host_out--;
          events.push_back(make_event(EV_HOST_OUT_DONE, j, DS_ECC_ERROR));
          return;
        end
        if (cmds.exists(cid)) begin
          int vd;
          longint lba;
          vd  = cmds[cid].vd;
          lba = cmds[cid].lba + longint'(j.block);
          check(slot_value[j.slot] == ref_mem[ref_key(vd, lba)],
                $sformatf("read data of cid %0d block %0d is %h, expected %h", cid, j.block,
                          slot_value[j.slot], ref_mem[ref_key(vd, lba)]));
          cmds[cid].host_outs++;
        end else begin
          fail($sformatf("HOST_OUT for unknown parent %0d", j.parent));
        end
        events.push_back(make_event(EV_HOST_OUT_DONE, j, DS_OK));
      end
      default: ;
    endcase
  endtask

  task automatic cancel_xfer(job_kind_e kind, dp_job_t c);
    for (int i = 0; i < xfers.size(); i++) begin
      if (xfers[i].job.kind == kind &&
          ((kind == JOB_HOST_IN) ? xfers[i].job.slot == c.slot : xfers[i].job.child == c.child)) begin
        dp_event_t e;
        e = make_event(kind == JOB_HOST_IN ? EV_HOST_IN_DONE : EV_DRIVE_OUT_DONE, xfers[i].job, DS_CANCELLED);
        events.push_back(e);
        xfers.delete(i);
        return;
      end
    end
  endtask

  always @(posedge clk) begin
    if (rst) begin
      xfers = {};
      events = {};
      drive_in_open.delete();
      event_valid <= 1'b0;
    end else begin
      // jobs
      if (job_valid && job_ready) begin
        dp_job_t j;
        j = job;
        check(flushes_seen > 0 || j.kind == JOB_FLUSH, "a job came before the reset flush");
        // the link takes host work only in its current epoch
        if ((j.kind == JOB_HOST_IN || j.kind == JOB_HOST_OUT || j.kind == JOB_HOST_CPL) &&
            host_lost_at.exists(int'(j.cid)) && cycle > host_lost_at[int'(j.cid)])
          check(j.epoch != host_epoch,
                $sformatf("%s of cid %0d, which lost its host, sent in the new host epoch %0d", j.kind.name(),
                          j.cid, j.epoch));
        case (j.kind)
          JOB_HOST_IN: begin
            if (slot_gen_seen[j.slot])
              check(j.slot_gen != last_slot_gen[j.slot], $sformatf("slot %0d reused with the same generation", j.slot));
            last_slot_gen[j.slot] = j.slot_gen;
            slot_gen_seen[j.slot] = 1'b1;
            // A job assembled in the cycle before the path sees a new epoch carries the old one.
            check(j.epoch == host_epoch_seen || j.epoch == host_epoch_seen_before, "HOST_IN in a stale host epoch");
            xfers.push_back('{due: host_in_hold ? 32'h7FFF_FFFF : cycle + host_in_delay + int'($urandom % 20), job: j});
          end
          JOB_PARITY_GEN, JOB_PARITY_FOLD: xfers.push_back('{due: cycle + 30, job: j});
          JOB_DRIVE_OUT: begin
            drive_outs_seen++;
            check(bridge_sent(int'(j.child), int'(j.child_gen)),
                  $sformatf("DRIVE_OUT for child %0d before its descriptor went on the wire", j.child));
            xfers.push_back('{due: cycle + 20 + int'($urandom % 10), job: j});
          end
          JOB_DRIVE_IN: begin
            check(!bridge_known(int'(j.child), int'(j.child_gen)),
                  $sformatf("DRIVE_IN for child %0d after its descriptor reached the bridge", j.child));
            drive_in_open[int'(j.child)] = j;
          end
          // host data leaves slower than the operation can finish, so an early
          // completion would overtake it
          JOB_HOST_OUT: xfers.push_back('{due: cycle + 120, job: j});
          JOB_HOST_CPL: record_completion(j);
          JOB_HOST_IN_CANCEL:   cancel_xfer(JOB_HOST_IN, j);
          JOB_DRIVE_OUT_CANCEL: cancel_xfer(JOB_DRIVE_OUT, j);
          JOB_DRIVE_IN_CANCEL: begin
            if (drive_in_open.exists(int'(j.child))) begin
              events.push_back(make_event(EV_DRIVE_IN_DONE, drive_in_open[int'(j.child)], DS_CANCELLED));
              drive_in_open.delete(int'(j.child));
            end
          end
          JOB_FLUSH: begin
            dp_event_t e;
            flushes_seen++;
            xfers = {};
            drive_in_open.delete();
            e = '0;
            e.kind = EV_FLUSH_DONE;
            events.push_back(e);
          end
          default: fail("unknown job kind");
        endcase
      end

      // transfers that finish now
      for (int i = 0; i < xfers.size(); i++) begin
        if (xfers[i].due <= cycle) begin
          finish_xfer(xfers[i].job);
          xfers.delete(i);
          break;
        end
      end

      // events out
      if (event_valid && event_ready) begin
        void'(events.pop_front());
      end
      if (events.size() > 0) begin
        event_valid <= 1'b1;
        event_data  <= events[0];
      end else begin
        event_valid <= 1'b0;
      end
      // long stalls, so that a descriptor pushed too early would overtake its job
      if (job_hold)        job_ready <= 1'b0;
      else if (job_stalls) job_ready <= (cycle % 40) < 8;
      else            job_ready <= 1'b1;
    end
  end

  // read data arriving from the bridge
  // The entry is read only after exists() said so. With both tests in one condition, the
  // simulator left a zero entry for a missing child, which matched a child of generation 0.
  task automatic deliver_read(int child, int gen, logic [31:0] value);
    bit open;
    open = 1'b0;
    if (drive_in_open.exists(child)) open = int'(drive_in_open[child].child_gen) == gen;
    if (open) begin
      slot_value[drive_in_open[child].slot] = value;
      events.push_back(make_event(EV_DRIVE_IN_DONE, drive_in_open[child], DS_OK));
      drive_in_open.delete(child);
    end else begin
      fail($sformatf("read data of child %0d found no open DRIVE_IN", child));
    end
  endtask

  // completions to the host
  int completions_seen = 0;
  task automatic record_completion(dp_job_t j);
    int cid;
    cid = int'(j.cid);
    completions_seen++;
    if (!cmds.exists(cid)) begin
      fail($sformatf("completion for unknown cid %0d", cid));
      return;
    end
    check(!cmds[cid].done, $sformatf("second completion for cid %0d", cid));
    cmds[cid].done   = 1'b1;
    cmds[cid].status = j.status;
    check(j.status == cmds[cid].expect_status,
          $sformatf("cid %0d completed with status %h, expected %h", cid, j.status, cmds[cid].expect_status));
    if (!cmds[cid].write && j.status == ST_SUCCESS)
      check(cmds[cid].host_outs == cmds[cid].blocks,
            $sformatf("cid %0d completed after %0d of %0d host data blocks", cid, cmds[cid].host_outs, cmds[cid].blocks));
    if (!cmds[cid].expect_reject && j.status == ST_SUCCESS)
      check(cmds[cid].descs == cmds[cid].expect_descs,
            $sformatf("cid %0d completed with %0d descriptors, expected %0d", cid, cmds[cid].descs, cmds[cid].expect_descs));
    if (cmds[cid].write && j.status == ST_SUCCESS)
      for (int b = 0; b < cmds[cid].blocks; b++)
        ref_mem[ref_key(cmds[cid].vd, cmds[cid].lba + b)] = host_value(cid, b);
    if (j.status != ST_SUCCESS) forget_descs(cid);
  endtask

  task automatic forget_descs(int cid);
    foreach (exp_desc[k]) if (int'(k >> 40) == (cid & 16'hFFFF)) exp_desc[k] = 0;
  endtask

  // sequence of first flags on the wire, for the priority test
  bit first_flags[$];

  // ------------------------------------------------------------------ drive bridge stand-in
  typedef struct {
    bit          open;
    int          gen;
    int          member;
    longint      lba;
    bit          write;
    int          op;
    int          parent;
    bit          data_in;
    logic [31:0] data;
    bit          sent;
  } bchild_t;
  bchild_t     bchild[256];
  logic [33:0] dcpl_words[$];
  int          pulse_due[$];
  int          pending[$];             // {kind, child, due}: 0 read data, 1 land write, 2 complete
  int          pending_due[$];
  int          pending_child[$];
  int          pending_kind[$];
  logic [31:0] desc_words[$];
  int          desc_sof_cycle;
  int          frames_given[$];        // child or -1 for an abort, in wire order
  int          write_holder[longint];  // {member, lba} -> op holding an open write child
  int          fail_next_write = 0;    // fail this many write children with a write fault
  int          bridge_delay = 60;
  bit          dcpl_hold = 1'b0;       // completion frames wait at the bridge while set
  bit          bridge_quiet = 1'b0;    // drop every descriptor, as a bridge behind a lost link
  bit          pulse_hold = 1'b0;      // wire pulses wait while set
  int          drop_read_data = 0;     // complete this many reads without their data
  bit          stray_pulse = 1'b0;     // one wire pulse with no frame behind it, at the next edge

  function automatic bit bridge_known(int child, int gen);
    return bchild[child].open && bchild[child].gen == gen;
  endfunction
  function automatic bit bridge_sent(int child, int gen);
    return bchild[child].open && bchild[child].gen == gen && bchild[child].sent;
  endfunction

  task automatic schedule(int kind, int child, int delay);
    pending_kind.push_back(kind);
    pending_child.push_back(child);
    pending_due.push_back(cycle + delay);
  endtask

  task automatic send_dcpl(int child, bit aborted, status_t status);
    frame_header_t h;
    h = '0;
    h.frame_type = FT_DCPL;
    h.epoch      = drive_epoch;
    h.length     = 8'd2;
    h.tag        = {7'(bchild[child].gen), 8'(child), 3'b0};
    dcpl_words.push_back({2'b10, h[31:0]});
    dcpl_words.push_back({2'b00, h[63:32]});
    dcpl_words.push_back({2'b00, 15'b0, aborted, 1'b0, 7'(bchild[child].gen), 8'(child)});
    dcpl_words.push_back({2'b01, 21'b0, status});
  endtask

  task automatic send_qrep(epoch_t epoch);
    frame_header_t h;
    h = '0;
    h.frame_type = FT_QREP;
    h.epoch      = drive_epoch;
    h.length     = 8'd1;
    dcpl_words.push_back({2'b10, h[31:0]});
    dcpl_words.push_back({2'b00, h[63:32]});
    dcpl_words.push_back({2'b01, 29'b0, epoch});
  endtask

  task automatic bridge_write_data(int child, int gen, logic [31:0] value);
    if (bchild[child].open && bchild[child].gen == gen && bchild[child].write && !bchild[child].data_in) begin
      bchild[child].data_in = 1'b1;
      bchild[child].data    = value;
      if (!bridge_quiet) schedule(1, child, bridge_delay / 2 + int'($urandom % 16));
    end
  endtask

  task automatic close_child(int child);
    longint key;
    key = mem_key(bchild[child].member, bchild[child].lba);
    if (bchild[child].write && write_holder.exists(key) && write_holder[key] == bchild[child].op)
      write_holder.delete(key);
    bchild[child].open = 1'b0;
  endtask

  // A frame that was leaving the port when the link was lost carries the old epoch. The
  // link takes it and drops it without a pulse, and a test that makes one says so here.
  int stale_frames_ok = 0;
  int stale_member    = -1;
  bit stale_first     = 1'b0;

  // descriptor frames in
  task automatic take_desc_frame();
    frame_header_t h;
    h = {desc_words[1], desc_words[0]};
    if (h.epoch != drive_epoch && stale_frames_ok > 0) begin
      stale_frames_ok--;
      stale_member = int'(desc_words[2][10:8]);
      stale_first  = desc_words[2][12];
      return;
    end
    check(h.epoch == drive_epoch, "descriptor frame in a stale epoch");
    if (h.frame_type == FT_ABORT) begin
      int child;
      check(desc_words.size() == 4 && h.length == 8'd2, "malformed ABORT");
      child = int'(desc_words[2][7:0]);
      frames_given.push_back(-1);
      aborts_seen++;
      if (bchild[child].open && bchild[child].gen == int'(desc_words[2][14:8]) && bchild[child].write &&
          !bchild[child].data_in) begin
        send_dcpl(child, 1'b1, ST_ABORTED);
        close_child(child);
      end
    end else begin
      int child, gen, member, op, parent, cid;
      longint lba, stripe;
      bit write, first;
      check(h.frame_type == FT_DESC && desc_words.size() == 10 && h.length == 8'd8, "malformed DESC");
      child  = int'(desc_words[2][23:16]);
      gen    = int'(desc_words[2][30:24]);
      member = int'(desc_words[2][10:8]);
      first  = desc_words[2][12];
      write  = desc_words[2][7:0] == NVME_WRITE;
      lba    = {desc_words[5], desc_words[4]};
      op     = int'(desc_words[7][13:8]);
      parent = int'(desc_words[7][5:0]);
      stripe = longint'(desc_words[8]);
      check(h.tag == {7'(gen), 8'(child), 3'b0}, "DESC tag differs from its payload");
      check(desc_words[2][7:0] == NVME_WRITE || desc_words[2][7:0] == NVME_READ, "DESC opcode");
      check(desc_words[3] == 32'd1 && desc_words[6] == 32'd0, "DESC namespace or block count");
      check(!bchild[child].open, $sformatf("child %0d reused while open", child));
      frames_given.push_back(child);
      cid = parent_cid.exists(parent) ? parent_cid[parent] : -1;
      if (!cmds.exists(cid)) begin
        fail($sformatf("DESC for unknown parent %0d", parent));
      end else begin
        longint key;
        check(lba == vds[cmds[cid].vd].base + stripe,
              $sformatf("DESC member LBA %0d is not base + stripe %0d", lba, stripe));
        key = desc_key(cid, member, lba, write);
        if (exp_desc.exists(key) && exp_desc[key] > 0) exp_desc[key]--;
        else fail($sformatf("unexpected DESC cid %0d member %0d lba %0d write %0b", cid, member, lba, write));
        cmds[cid].descs++;
        first_flags.push_back(first);
        if (first) begin
          check(!cmds[cid].first_seen && cmds[cid].descs == 1,
                $sformatf("first flag on a later descriptor of cid %0d", cid));
          cmds[cid].first_seen = 1'b1;
          cmds[cid].t_desc = desc_sof_cycle;
        end else begin
          check(cmds[cid].first_seen, $sformatf("first descriptor of cid %0d lacks the first flag", cid));
        end
      end
      if (write) begin
        longint key;
        key = mem_key(member, lba);
        check(!write_holder.exists(key) || write_holder[key] == op,
              $sformatf("two writes hold member %0d lba %0d (ops %0d and %0d)", member, lba,
                        write_holder.exists(key) ? write_holder[key] : -1, op));
        write_holder[key] = op;
      end
      bchild[child] = '{open: 1'b1, gen: gen, member: member, lba: lba, write: write, op: op,
                        parent: parent, data_in: 1'b0, data: '0, sent: 1'b0};
      if (bridge_quiet) begin
        // nothing happens to it until the link is lost
      end else if (!write) begin
        schedule(0, child, bridge_delay + int'($urandom % 40));
      end
    end
    pulse_due.push_back(cycle + 3 + int'($urandom % 3));
  endtask

  int aborts_seen = 0;

  // takes seen at the port, each starting a frame in the cycle after the last word of the one before
  int last_eof_cycle  = -1;
  int last_take_cycle = -1;
  int last_loss_cycle = -1;
  int frames_started  = 0;
  always @(posedge clk) begin
    if (drive_desc_out_valid && drive_desc_out_ready && drive_desc_out.eof) last_eof_cycle = cycle;
    if (drive_desc_out_valid && drive_desc_out.sof && last_eof_cycle == cycle - 1) last_take_cycle = cycle - 1;
    if (drive_desc_out_valid && drive_desc_out_ready && drive_desc_out.sof) frames_started++;
    if (drive_link_loss) last_loss_cycle = cycle;
  end

  always @(posedge clk) begin
    if (drive_desc_out_valid && drive_desc_out_ready) begin
      if (drive_desc_out.sof) begin
        desc_words = {};
        desc_sof_cycle = cycle;
      end
      desc_words.push_back(drive_desc_out.data);
      if (drive_desc_out.eof) take_desc_frame();
    end

    // wire pulses, in order
    drive_desc_sent <= 1'b0;
    if (!pulse_hold && pulse_due.size() > 0 && pulse_due[0] <= cycle) begin
      int child;
      void'(pulse_due.pop_front());
      child = frames_given.pop_front();
      if (child >= 0 && bchild[child].open) bchild[child].sent = 1'b1;
      drive_desc_sent <= drive_link_up;
    end
    if (stray_pulse) begin
      stray_pulse = 1'b0;
      drive_desc_sent <= drive_link_up;
    end

    // bridge work
    for (int i = 0; i < pending_due.size(); i++) begin
      if (pending_due[i] <= cycle) begin
        int child, kind;
        child = pending_child[i];
        kind  = pending_kind[i];
        pending_due.delete(i);
        pending_child.delete(i);
        pending_kind.delete(i);
        if (bchild[child].open) begin
          if (kind == 0) begin
            if (drop_read_data > 0) drop_read_data--;
            else deliver_read(child, bchild[child].gen, drive_mem[mem_key(bchild[child].member, bchild[child].lba)]);
            schedule(2, child, 4);
          end else if (kind == 1) begin
            if (fail_next_write > 0) begin
              fail_next_write--;
              send_dcpl(child, 1'b0, ST_WRITE_FAULT);
            end else begin
              drive_mem[mem_key(bchild[child].member, bchild[child].lba)] = bchild[child].data;
              send_dcpl(child, 1'b0, ST_SUCCESS);
            end
            close_child(child);
          end else begin
            send_dcpl(child, 1'b0, ST_SUCCESS);
            close_child(child);
          end
        end
        break;
      end
    end

    // completion frames out
    if (drive_cpl_in_valid && drive_cpl_in_ready) void'(dcpl_words.pop_front());
    if (dcpl_words.size() > 0 &&
        !(dcpl_hold && dcpl_words[0][33] && !(drive_cpl_in_valid && !drive_cpl_in_ready))) begin
      drive_cpl_in_valid <= 1'b1;
      drive_cpl_in       <= '{sof: dcpl_words[0][33], eof: dcpl_words[0][32], data: dcpl_words[0][31:0]};
    end else begin
      drive_cpl_in_valid <= 1'b0;
    end
  end

  // a bridge that sees a new drive epoch forgets every child of the old one
  epoch_t bridge_epoch = 3'd0;
  always @(posedge clk) begin
    if (drive_epoch != bridge_epoch) begin
      bridge_epoch = drive_epoch;
      for (int c = 0; c < 256; c++) bchild[c].open = 1'b0;
      write_holder.delete();
      pending_due = {};
      pending_child = {};
      pending_kind = {};
      pulse_due = {};
      frames_given = {};
      dcpl_words = {};
    end
  end

  // the core's answer to an epoch request: both links move on, and the bridge reports
  // the old drive epoch finished unless it was held in reset
  bit advance_qrep = 1'b1;
  always @(posedge clk) begin
    if (!rst && epoch_advance_req) begin
      fork begin
        epoch_t old;
        repeat (6) @(posedge clk);
        old = drive_epoch;
        drive_epoch <= drive_epoch + 3'd1;
        host_epoch  <= host_epoch + 3'd1;
        repeat (20) @(posedge clk);
        if (advance_qrep) send_qrep(old);
      end join_none
    end
  end

  // The core's answer to a drive epoch request: the drive link alone retrains into the next
  // epoch, and the bridge, which held the epoch the link was up in, reports it.
  // hold_drive_qrep keeps that report back so that a test can send it itself.
  int drive_advance_pulses = 0;
  bit hold_drive_qrep = 1'b0;
  int drive_qrep_delay = 20;
  int frames_at_drive_qrep = -1;
  always @(posedge clk) begin
    if (drive_advance_req) begin
      drive_advance_pulses++;
      fork begin
        epoch_t held;
        repeat (6) @(posedge clk);
        held = drive_epoch;
        drive_link_up <= 1'b0;
        drive_epoch   <= drive_epoch + 3'd1;
        repeat (30) @(posedge clk);
        drive_link_up <= 1'b1;
        repeat (drive_qrep_delay) @(posedge clk);
        if (!hold_drive_qrep) begin
          frames_at_drive_qrep = frames_started;
          send_qrep(held);
        end
      end join_none
    end
  end

  // ------------------------------------------------------------------ helpers
  task automatic wait_done(int cid, int limit = 200000);
    int waited;
    waited = 0;
    while (!cmds[cid].done && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(cmds[cid].done, $sformatf("cid %0d did not complete", cid));
  endtask

  // until no parent or operation is open, or the limit; the callers check what is left
  task automatic wait_tree_idle(int limit);
    int waited;
    waited = 0;
    while ((dut.u_tree.parents_open != 0 || dut.u_tree.ops_open != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  task automatic wait_all(int limit = 400000);
    int waited;
    bit all_done;
    waited = 0;
    do begin
      all_done = 1'b1;
      foreach (cmds[c]) if (!cmds[c].done && !cmds[c].drop_ok) all_done = 1'b0;
      if (!all_done) @(posedge clk);
      waited++;
    end while (!all_done && waited < limit);
    foreach (cmds[c]) if (!cmds[c].done && !cmds[c].drop_ok)
      fail($sformatf("cid %0d never completed", c));
  endtask

  task automatic expect_all_descs_used();
    foreach (exp_desc[k]) if (exp_desc[k] != 0)
      fail($sformatf("expected descriptor never seen: cid %0d member %0d lba %0d write %0b count %0d",
                     int'(k >> 40), int'((k >> 36) & 7), k & 35'h7_FFFF_FFFF, int'((k >> 35) & 1), exp_desc[k]));
  endtask

  task automatic idle_check(string what);
    logic [31:0] occupancy;
    repeat (50) @(posedge clk);
    reg_read(16'h0320, occupancy);
    check(occupancy[6:0] == 0 && occupancy[14:8] == 0, $sformatf("%s: parents or operations left open (%h)", what, occupancy));
    check(occupancy[21:16] == 32 && occupancy[31:23] == 256, $sformatf("%s: slots or children not all free (%h)", what, occupancy));
  endtask

  // The held frame goes, and the drive link is lost in the cycle after its last word, in
  // which the next frame was taken. The link drops that frame for its old epoch. A take
  // in the cycle of the loss itself cannot happen, because the loss empties the record of
  // frames given and a descriptor needs room there.
  // The frame ending as the link is lost carries the old epoch, and so does the one taken
  // in that cycle, because the path sees the loss a cycle late.
  task automatic release_into_loss();
    stale_frames_ok = 2;
    stale_member    = -1;
    last_take_cycle = -1;
    drive_desc_out_ready <= 1'b1;
    repeat (9) @(posedge clk);
    drive_link_loss <= 1'b1;
    drive_link_up   <= 1'b0;
    drive_epoch     <= drive_epoch + 3'd1;
    @(posedge clk);
    drive_link_loss <= 1'b0;
    repeat (2) @(posedge clk);
    check(last_take_cycle >= 0 && last_loss_cycle == last_take_cycle,
          $sformatf("loss in cycle %0d is not the one of the take in cycle %0d", last_loss_cycle, last_take_cycle));
  endtask

  // the link back up and the quiesce report of the epoch before the loss
  task automatic drive_link_back();
    repeat (50) @(posedge clk);
    drive_link_up <= 1'b1;
    send_qrep(drive_epoch - 3'd1);
    repeat (50) @(posedge clk);
  endtask

  // A one-chunk read with its child first in the member's queue, and a full-stripe write
  // with a child on every member. Both must succeed.
  task automatic member_works(int member, longint write_stripe, string what);
    int c1, c2, j;
    longint s;
    s = -1;
    j = 0;
    for (longint t = 2; t < 6; t++)
      for (int k = 0; k < 6; k++)
        if (s < 0 && vds[0].map[data_position(0, t, k)] == member) begin
          s = t;
          j = k;
        end
    check(s >= 0, $sformatf("%s: no chunk of stripes 2 to 5 on member %0d", what, member));
    send_command(1, 1'b0, s * 6 + j, 1, -1, 1'b0, ST_SUCCESS, c1);
    send_command(1, 1'b1, write_stripe * 6, 6, -1, 1'b0, ST_SUCCESS, c2);
    wait_done(c1, 20000);
    wait_done(c2, 20000);
    check(cmds[c1].done && cmds[c1].status == ST_SUCCESS && cmds[c2].done && cmds[c2].status == ST_SUCCESS,
          $sformatf("%s: a child queued on member %0d after the loss did not succeed", what, member));
    check_stripe(0, write_stripe, what);
  endtask

  // latency of one command through the stages
  int worst_front = 0, worst_tree = 0, worst_lock = 0, worst_queue = 0, worst_total = 0;
  int worst_read_tree = 0, worst_read_total = 0, worst_port = 0;
  task automatic measure(int cid);
    int front, tree, lock, queue, total;
    if (cmds[cid].t_eof < 0 || cmds[cid].t_offer < 0 || cmds[cid].t_desc < 0 || cmds[cid].t_push < 0) begin
      fail($sformatf("cid %0d has no complete latency record", cid));
      return;
    end
    front = cmds[cid].t_offer - cmds[cid].t_eof;
    total = cmds[cid].t_desc - cmds[cid].t_eof;
    if (cmds[cid].port_wait > worst_port) worst_port = cmds[cid].port_wait;
    if (front > worst_front) worst_front = front;
    if (cmds[cid].write && cmds[cid].t_lockreq >= 0) begin
      tree  = cmds[cid].t_lockreq - cmds[cid].t_offer;
      lock  = cmds[cid].t_grant - cmds[cid].t_lockreq;
      queue = cmds[cid].t_desc - cmds[cid].t_grant - cmds[cid].port_wait;
      if (tree > worst_tree) worst_tree = tree;
      if (lock > worst_lock) worst_lock = lock;
      if (queue > worst_queue) worst_queue = queue;
      if (total > worst_total) worst_total = total;
      check(front <= 8 && tree <= 6 && lock <= 6 && queue <= 15,
            $sformatf("cid %0d write stages %0d/%0d/%0d/%0d cycles over the budget 8/6/6/15", cid, front, tree, lock, queue));
    end else begin
      tree = cmds[cid].t_desc - cmds[cid].t_offer - cmds[cid].port_wait;
      if (tree > worst_read_tree) worst_read_tree = tree;
      if (total > worst_read_total) worst_read_total = total;
      check(front <= 8 && tree <= 23,
            $sformatf("cid %0d read stages %0d/%0d cycles over the budget 8/23", cid, front, tree));
    end
  endtask

  // ------------------------------------------------------------------ tests
  int map_6p2[8] = '{1, 4, 7, 2, 5, 0, 3, 6};
  int map_r5[8]  = '{6, 2, 0, 5, 3, 0, 0, 0};
  int map_2p2[8] = '{3, 7, 1, 5, 0, 0, 0, 0};

  initial begin
    int cid, c1, c2, c3;
    int ids[$];
    logic [31:0] value, error_value;
    bit error;

    repeat (8) @(posedge clk);
    board_rst <= 1'b0;
    rst       <= 1'b0;
    repeat (4) @(posedge clk);

    // ---------------------------------------------------------------- registers
    begin_test("registers");
    configure_vd(1, 1'b1, 8, map_6p2, 64'h1000, 64);
    configure_vd(2, 1'b0, 5, map_r5, 64'h8000, 64);
    configure_vd(3, 1'b1, 4, map_2p2, 64'h2_0000, 64);
    reg_read(16'h0200, value);
    check(value == 32'h0000_0083, $sformatf("vd 1 control reads %h", value));
    reg_read(16'h0204, value);
    check(value[23:0] == {3'd6, 3'd3, 3'd0, 3'd5, 3'd2, 3'd7, 3'd4, 3'd1}, $sformatf("vd 1 map reads %h", value));
    reg_read(16'h0210, value);
    check(value == 32'd384, $sformatf("vd 1 capacity reads %0d", value));
    reg_read(16'h0230, value);
    check(value == 32'd256, $sformatf("vd 2 capacity reads %0d", value));
    reg_access(1'b0, 16'h0104, '0, value, error);
    check(!error && value == 32'hE0E0_0104, $sformatf("forwarded read returned %h error %0b", value, error));
    reg_access(1'b0, 16'h0FFC, '0, value, error);
    check(error, "forwarded read of an absent register did not set the error bit");
    reg_access(1'b0, 16'h03FC, '0, value, error);
    check(error, "read of an undefined status word did not set the error bit");
    // geometry is locked while enabled
    reg_write(16'h0208, 32'h7777);
    reg_read(16'h0208, value);
    check(value == 32'h1000, "base of an enabled virtual drive changed");
    for (int s = 0; s < 64; s++) begin
      format_stripe(0, s);
      format_stripe(1, s);
      format_stripe(2, s);
    end
    end_test();

    // ---------------------------------------------------------------- RAID 6 full-stripe write
    begin_test("raid6 full-stripe write");
    send_command(1, 1'b1, 9 * 6, 6, -1, 1'b0, ST_SUCCESS, cid);
    wait_done(cid);
    measure(cid);
    check_stripe(0, 9, "after the write");
    end_test();

    // ---------------------------------------------------------------- RAID 6 full-stripe read
    begin_test("raid6 full-stripe read");
    send_command(1, 1'b0, 9 * 6, 6, -1, 1'b0, ST_SUCCESS, cid);
    wait_done(cid);
    measure(cid);
    end_test();

    // ---------------------------------------------------------------- back to back
    // each burst fits in the 32 slots, as the latency budget assumes
    begin_test("back-to-back commands");
    for (int burst = 0; burst < 3; burst++) begin
      ids = {};
      for (int i = 0; i < 4; i++) begin
        send_command(1, i % 2 == 0, (i % 2 == 0) ? (10 + 4 * burst + i) * 6 : (30 + 4 * burst + i) * 6, 6,
                     -1, 1'b0, ST_SUCCESS, cid);
        ids.push_back(cid);
      end
      wait_all();
      foreach (ids[i]) measure(ids[i]);
    end
    ids = {};
    for (int i = 0; i < 8; i++) begin
      send_command(1, 1'b0, (40 + i) * 6 + i % 6, 1, -1, 1'b0, ST_SUCCESS, cid);
      ids.push_back(cid);
    end
    wait_all();
    foreach (ids[i]) measure(ids[i]);
    for (int s = 10; s < 22; s++) check_stripe(0, s, "after back-to-back writes");
    end_test();

    // ---------------------------------------------------------------- overlapping writes
    begin_test("overlapping writes serialized");
    send_command(1, 1'b1, 20 * 6, 6, -1, 1'b0, ST_SUCCESS, c1);
    send_command(1, 1'b1, 20 * 6, 6, -1, 1'b0, ST_SUCCESS, c2);
    send_command(1, 1'b1, 20 * 6, 6, -1, 1'b0, ST_SUCCESS, c3);
    wait_all();
    check_stripe(0, 20, "after overlapping writes");
    for (int b = 0; b < 6; b++)
      check(ref_mem[ref_key(0, 20 * 6 + b)] == host_value(c3, b), "last of the overlapping writes does not hold the stripe");
    send_command(1, 1'b0, 20 * 6, 6, -1, 1'b0, ST_SUCCESS, cid);
    wait_done(cid);
    end_test();

    // ---------------------------------------------------------------- partial and multi-stripe reads
    begin_test("partial and multi-stripe reads");
    send_command(1, 1'b0, 9 * 6 + 2, 3, -1, 1'b0, ST_SUCCESS, c1);
    send_command(1, 1'b0, 10 * 6 + 4, 14, -1, 1'b0, ST_SUCCESS, c2);
    send_command(2, 1'b0, 3, 9, -1, 1'b0, ST_SUCCESS, c3);
    wait_all();
    end_test();

    // ---------------------------------------------------------------- job port stalls
    begin_test("job port stalls and gaps in the command stream");
    job_stalls = 1'b1;
    host_gaps  = 1'b1;
    send_command(1, 1'b0, 12 * 6, 6, -1, 1'b0, ST_SUCCESS, c1);
    send_command(1, 1'b1, 44 * 6, 6, -1, 1'b0, ST_SUCCESS, c2);
    send_command(2, 1'b0, 9 * 4 + 1, 7, -1, 1'b0, ST_SUCCESS, c3);
    wait_all();
    job_stalls = 1'b0;
    host_gaps  = 1'b0;
    check_stripe(0, 44, "after a write under job stalls");
    end_test();

    // ---------------------------------------------------------------- rejected commands
    begin_test("rejected commands");
    send_command(1, 1'b1, 0, 1, 8'h05, 1'b1, ST_INVALID_OPCODE, c1);
    send_command(9, 1'b0, 0, 1, -1, 1'b1, ST_INVALID_NS, c2);
    send_command(1, 1'b0, 380, 5, -1, 1'b1, ST_LBA_RANGE, c3);
    send_command(4, 1'b0, 0, 1, -1, 1'b1, ST_INVALID_NS, cid);
    wait_all();
    end_test();


    // ---------------------------------------------------------------- read-modify-write
    begin_test("raid6 read-modify-write");
    send_command(1, 1'b1, 21 * 6 + 2, 1, -1, 1'b0, ST_SUCCESS, c1);
    wait_done(c1);
    check_stripe(0, 21, "after a one-chunk write");
    send_command(1, 1'b1, 22 * 6 + 1, 3, -1, 1'b0, ST_SUCCESS, c2);
    send_command(1, 1'b1, 23 * 6 + 5, 1, -1, 1'b0, ST_SUCCESS, c3);
    wait_all();
    check_stripe(0, 22, "after a three-chunk write");
    check_stripe(0, 23, "after a one-chunk write at the last chunk");
    send_command(1, 1'b0, 21 * 6, 18, -1, 1'b0, ST_SUCCESS, cid);
    wait_done(cid);
    end_test();

    begin_test("raid5 and 2+2 writes");
    send_command(2, 1'b1, 5 * 4, 4, -1, 1'b0, ST_SUCCESS, c1);
    send_command(2, 1'b1, 6 * 4 + 1, 2, -1, 1'b0, ST_SUCCESS, c2);
    send_command(3, 1'b1, 7 * 2, 2, -1, 1'b0, ST_SUCCESS, c3);
    send_command(3, 1'b1, 8 * 2 + 1, 1, -1, 1'b0, ST_SUCCESS, cid);
    wait_all();
    check_stripe(1, 5, "raid5 full stripe");
    check_stripe(1, 6, "raid5 read-modify-write");
    check_stripe(2, 7, "2+2 full stripe");
    check_stripe(2, 8, "2+2 read-modify-write");
    send_command(2, 1'b0, 5 * 4, 8, -1, 1'b0, ST_SUCCESS, c1);
    send_command(3, 1'b0, 7 * 2, 4, -1, 1'b0, ST_SUCCESS, c2);
    wait_all();
    end_test();

    begin_test("multi-stripe write with partial ends");
    send_command(1, 1'b1, 24 * 6 + 3, 20, -1, 1'b0, ST_SUCCESS, c1);
    wait_done(c1);
    for (int st = 24; st < 28; st++) check_stripe(0, st, "after a multi-stripe write");
    send_command(1, 1'b0, 24 * 6 + 3, 20, -1, 1'b0, ST_SUCCESS, c2);
    wait_done(c2);
    end_test();

    // ---------------------------------------------------------------- priority class
    begin_test("first children limited to four in a row");
    drive_desc_out_ready <= 1'b0;
    first_flags = {};
    send_command(1, 1'b0, 50 * 6, 2, -1, 1'b0, ST_SUCCESS, c1);
    repeat (60) @(posedge clk);
    for (int i = 0; i < 6; i++) send_command(1, 1'b0, (51 + i) * 6 + 1, 1, -1, 1'b0, ST_SUCCESS, cid);
    repeat (300) @(posedge clk);
    drive_desc_out_ready <= 1'b1;
    wait_all();
    // The ordinary child waits from before the six one-chunk reads, so it must go after at
    // most four first children, or five when the two-chunk read's own first child was
    // taken before it was queued. Without the limit it would go last.
    check(first_flags.size() == 8, $sformatf("%0d descriptors in the priority test", first_flags.size()));
    if (first_flags.size() == 8) begin
      int ordinary_at;
      ordinary_at = -1;
      foreach (first_flags[i]) if (!first_flags[i]) ordinary_at = i;
      check(ordinary_at == 4 || ordinary_at == 5, $sformatf("wire order of first flags %p", first_flags));
    end
    end_test();

    // ---------------------------------------------------------------- a failed parity pass
    begin_test("double-bit error aborts a full-stripe write");
    aborts_seen = 0;
    ecc_on_parity = 1;
    send_command(1, 1'b1, 28 * 6, 6, -1, 1'b0, ST_WRITE_FAULT, c1);
    wait_done(c1);
    check(aborts_seen == 8, $sformatf("%0d aborts sent, expected 8", aborts_seen));
    reg_read(16'h0310, value);
    check(value == 0, $sformatf("%0d stripes in doubt after a write that never sent data", value));
    send_command(1, 1'b1, 28 * 6, 6, -1, 1'b0, ST_SUCCESS, c2);
    wait_done(c2);
    check_stripe(0, 28, "after the retried write");
    end_test();

    // ---------------------------------------------------------------- a failed write child
    begin_test("write fault leaves the stripe in doubt");
    fail_next_write = 1;
    send_command(1, 1'b1, 29 * 6, 6, -1, 1'b0, ST_WRITE_FAULT, c1);
    wait_done(c1);
    repeat (20) @(posedge clk);
    reg_read(16'h0310, value);
    check(value == 1, $sformatf("%0d stripes in doubt after a write fault, expected 1", value));
    doubt_model[(longint'(0) << 40) | 29] = 1'b1;
    // the next partial write reconstructs P and Q from every data chunk
    for (int j = 0; j < 6; j++) ref_mem[ref_key(0, 29 * 6 + j)] = drive_mem[mem_key(vds[0].map[data_position(0, 29, j)], vds[0].base + 29)];
    send_command(1, 1'b1, 29 * 6 + 2, 2, -1, 1'b0, ST_SUCCESS, c2);
    wait_done(c2);
    doubt_model.delete((longint'(0) << 40) | 29);
    check_stripe(0, 29, "after the reconstruct-write");
    repeat (20) @(posedge clk);
    reg_read(16'h0310, value);
    check(value == 0, $sformatf("%0d stripes in doubt after the reconstruct-write, expected 0", value));
    end_test();

    // ---------------------------------------------------------------- drive link loss
    begin_test("drive link loss");
    bridge_quiet = 1'b1;
    send_command(1, 1'b1, 30 * 6, 6, -1, 1'b0, ST_NS_NOT_READY, c1);
    send_command(1, 1'b0, 31 * 6, 6, -1, 1'b0, ST_NS_NOT_READY, c2);
    repeat (400) @(posedge clk);
    drive_link_loss <= 1'b1;
    drive_link_up   <= 1'b0;
    @(posedge clk);
    drive_link_loss <= 1'b0;
    drive_epoch     <= drive_epoch + 3'd1;
    bridge_quiet = 1'b0;
    wait_done(c1);
    wait_done(c2);
    send_command(1, 1'b0, 31 * 6, 1, -1, 1'b1, ST_NS_NOT_READY, c3);
    wait_done(c3);
    drive_link_up <= 1'b1;
    doubt_model[(longint'(0) << 40) | 30] = 1'b1;
    send_command(1, 1'b1, 30 * 6 + 4, 1, -1, 1'b0, ST_SUCCESS, cid);
    repeat (300) @(posedge clk);
    check(cmds[cid].descs == 0, "a descriptor left before the quiesce report");
    send_qrep(drive_epoch - 3'd1);
    // what landed before the loss is what the reconstruct-write must read
    for (int j = 0; j < 6; j++) ref_mem[ref_key(0, 30 * 6 + j)] = drive_mem[mem_key(vds[0].map[data_position(0, 30, j)], vds[0].base + 30)];
    ref_mem[ref_key(0, 30 * 6 + 4)] = host_value(cid, 0);
    wait_done(cid);
    doubt_model.delete((longint'(0) << 40) | 30);
    check_stripe(0, 30, "after the reconstruct-write that followed the loss");
    end_test();

    // ---------------------------------------------------------------- host link loss
    begin_test("host link loss");
    host_in_hold = 1'b1;
    send_command(1, 1'b1, 32 * 6, 6, -1, 1'b0, ST_SUCCESS, c1);
    send_command(1, 1'b1, 33 * 6 + 1, 2, -1, 1'b0, ST_SUCCESS, c2);
    cmds[c1].drop_ok = 1'b1;
    cmds[c2].drop_ok = 1'b1;
    repeat (400) @(posedge clk);
    reg_read(16'h030C, value);
    host_link_loss <= 1'b1;
    @(posedge clk);
    host_link_loss <= 1'b0;
    host_epoch     <= host_epoch + 3'd1;
    repeat (2000) @(posedge clk);
    host_in_hold = 1'b0;
    check(!cmds[c1].done && !cmds[c2].done, "a completion was sent after the host link loss");
    reg_read(16'h030C, error_value);
    check(error_value == value + 2, $sformatf("%0d completions dropped, expected 2", error_value - value));
    forget_descs(c1);
    forget_descs(c2);
    send_command(1, 1'b1, 32 * 6, 6, -1, 1'b0, ST_SUCCESS, c3);
    wait_done(c3);
    check_stripe(0, 32, "after a write that followed the host link loss");
    end_test();

    // ---------------------------------------------------------------- loss next to a take
    // A take pops its queue a cycle late, so the queue level at a loss in the cycle after
    // the take still counts the child, which the outstanding table reports already. The
    // path sees the link a cycle late, so the loss on the link comes in the take's cycle.
    begin_test("drive link loss in the cycle after a first child is taken");
    bridge_quiet = 1'b1;
    drive_desc_out_ready <= 1'b0;
    ids = {};
    for (int i = 0; i < 4; i++) begin
      send_command(1, 1'b0, (2 + i) * 6 + i, 1, -1, 1'b0, ST_NS_NOT_READY, cid);
      ids.push_back(cid);
    end
    repeat (300) @(posedge clk);
    release_into_loss();
    bridge_quiet = 1'b0;
    wait_all(20000);
    check(stale_member >= 0 && stale_first, "the frame taken before the loss was not a first child");
    drive_link_back();
    member_works(stale_member, 6, "first child taken before the loss");
    end_test();

    begin_test("drive link loss in the cycle after an ordinary child is taken");
    bridge_quiet = 1'b1;
    drive_desc_out_ready <= 1'b0;
    send_command(1, 1'b1, 7 * 6, 6, -1, 1'b0, ST_NS_NOT_READY, c1);
    repeat (300) @(posedge clk);
    release_into_loss();
    bridge_quiet = 1'b0;
    wait_done(c1, 20000);
    check(stale_member >= 0 && !stale_first, "the frame taken before the loss was not an ordinary child");
    drive_link_back();
    member_works(stale_member, 7, "ordinary child taken before the loss");
    end_test();

    // ---------------------------------------------------------------- drops in a row
    // The link is lost and back, and the path waits for the quiesce report. Four full-stripe
    // writes fail on parity meanwhile, so every child they queued is cancelled before the
    // drive TX may drop any. Their first children share one member, whose first-child
    // queue is then dropped from again and again.
    begin_test("cancelled children dropped in a row from one member");
    drive_link_loss <= 1'b1;
    drive_link_up   <= 1'b0;
    drive_epoch     <= drive_epoch + 3'd1;
    @(posedge clk);
    drive_link_loss <= 1'b0;
    repeat (20) @(posedge clk);
    drive_link_up <= 1'b1;
    aborts_seen = 0;
    value = frames_started;
    ecc_on_parity = 4;
    ids = {};
    for (int i = 0; i < 4; i++) begin
      send_command(1, 1'b1, (1 + 8 * i) * 6, 6, -1, 1'b0, ST_WRITE_FAULT, cid);
      ids.push_back(cid);
    end
    for (int waited = 0; ecc_on_parity > 0 && waited < 20000; waited++) @(posedge clk);
    check(ecc_on_parity == 0, "the four writes did not reach their parity passes");
    repeat (1000) @(posedge clk);
    send_qrep(drive_epoch - 3'd1);
    foreach (ids[i]) wait_done(ids[i], 20000);
    foreach (ids[i])
      check(cmds[ids[i]].done, $sformatf("cid %0d lost a child to the drops in a row", ids[i]));
    check(frames_started == value && aborts_seen == 0,
          $sformatf("%0d frames sent for writes cancelled before any was given", frames_started - value));
    for (int i = 0; i < 4; i++) check_stripe(0, 1 + 8 * i, "after writes cancelled in the queue");
    idle_check("after the drops");
    end_test();

    // ---------------------------------------------------------------- review: host loss around a new write
    // A loss at every cycle from the end of a write frame until well after its operation
    // is made. The command must never complete, must be counted as dropped, and must give
    // back its lock, slots and children, because no host data comes.
    begin_test("host loss while a write waits in the front end or is being made");
    host_in_hold = 1'b1;
    for (int delay = 0; delay < 22; delay++) begin
      logic [31:0] dropped_before, dropped_after;
      reg_read(16'h030C, dropped_before);
      send_command(1, 1'b1, 37 * 6, 6, -1, 1'b0, ST_SUCCESS, cid);
      cmds[cid].drop_ok = 1'b1;
      while (cmds[cid].t_eof < 0) @(posedge clk);
      repeat (delay) @(posedge clk);
      host_link_loss <= 1'b1;
      @(posedge clk);
      host_link_loss <= 1'b0;
      host_epoch     <= host_epoch + 3'd1;
      repeat (800) @(posedge clk);
      check(!cmds[cid].done, $sformatf("cid %0d completed after a host loss %0d cycles after its frame", cid, delay));
      reg_read(16'h030C, dropped_after);
      check(dropped_after == dropped_before + 1,
            $sformatf("%0d completions dropped after a loss %0d cycles after the frame, expected 1",
                      dropped_after - dropped_before, delay));
      forget_descs(cid);
    end
    host_in_hold = 1'b0;
    idle_check("after the host losses around a new write");
    check(lock_held == 0, $sformatf("%0d locks held after the host losses", lock_held));
    end_test();

    // ---------------------------------------------------------------- review: two sweeps at once
    // A has every descriptor at the bridge, B has some queued when the host is lost, so the
    // two failure sweeps alternate and each must read its own cancel answers.
    begin_test("two writes sweep at once with descriptors given and queued");
    host_in_hold = 1'b1;
    aborts_seen  = 0;
    send_command(1, 1'b1, 38 * 6, 6, -1, 1'b0, ST_SUCCESS, c1);
    cmds[c1].drop_ok = 1'b1;
    while (cmds[c1].descs < 8) @(posedge clk);
    send_command(1, 1'b1, 39 * 6, 6, -1, 1'b0, ST_SUCCESS, c2);
    cmds[c2].drop_ok = 1'b1;
    while (cmds[c2].descs < 4) @(posedge clk);
    drive_desc_out_ready <= 1'b0;
    repeat (20) @(posedge clk);
    reg_read(16'h030C, value);
    host_link_loss <= 1'b1;
    @(posedge clk);
    host_link_loss <= 1'b0;
    host_epoch     <= host_epoch + 3'd1;
    repeat (1500) @(posedge clk);
    drive_desc_out_ready <= 1'b1;
    repeat (1500) @(posedge clk);
    check(cmds[c2].descs < 8, "every descriptor of the second write reached the bridge");
    check(aborts_seen == cmds[c1].descs + cmds[c2].descs,
          $sformatf("%0d aborts sent for two sweeping writes, expected %0d", aborts_seen,
                    cmds[c1].descs + cmds[c2].descs));
    reg_read(16'h030C, error_value);
    check(error_value == value + 2, $sformatf("%0d completions dropped after two sweeps, expected 2", error_value - value));
    forget_descs(c1);
    forget_descs(c2);
    host_in_hold = 1'b0;
    idle_check("after two sweeps at once");
    check(lock_held == 0, $sformatf("%0d locks held after two sweeps", lock_held));
    end_test();

    // ---------------------------------------------------------------- pulses of freed children
    // The wire pulses of a full-stripe write are held while a host link loss fails it, so
    // every child completes aborted before its pulse. The pulses are let go at a sweep of
    // moments from the last completion, through the finish passes, and one that passed
    // the lookup just before its child was freed must be dropped (monitor above).
    begin_test("wire pulses let go while a failed write frees its children");
    freed_child_pulses = 0;
    for (int shift = 0; shift < 80; shift++) begin
      int aborts_before;
      host_in_hold  = 1'b1;
      pulse_hold    = 1'b1;
      aborts_before = aborts_seen;
      send_command(1, 1'b1, (40 + shift % 8) * 6, 6, -1, 1'b0, ST_SUCCESS, cid);
      cmds[cid].drop_ok = 1'b1;
      while (cmds[cid].descs < 8) @(posedge clk);
      repeat (20) @(posedge clk);
      host_link_loss <= 1'b1;
      @(posedge clk);
      host_link_loss <= 1'b0;
      host_epoch     <= host_epoch + 3'd1;
      for (int waited = 0; waited < 5000 && (aborts_seen < aborts_before + 8 || dcpl_words.size() > 0); waited++)
        @(posedge clk);
      check(aborts_seen == aborts_before + 8, $sformatf("%0d aborts for a failed write, expected 8",
                                                        aborts_seen - aborts_before));
      repeat (shift) @(posedge clk);
      pulse_hold = 1'b0;
      repeat (600) @(posedge clk);
      check(!cmds[cid].done, "a write whose host was lost completed");
      forget_descs(cid);
    end
    host_in_hold = 1'b0;
    $display("[%0d] a wire pulse reached its pass after its child was freed %0d times", cycle, freed_child_pulses);
    check(freed_child_pulses > 0, "no wire pulse reached its pass after its child was freed");
    idle_check("after the pulses of freed children");
    check(lock_held == 0, $sformatf("%0d locks held after the failed writes", lock_held));
    end_test();

    // ---------------------------------------------------------------- review: small writes to stripes in doubt
    // Eight one-chunk writes to stripes in doubt are granted while the job port is held,
    // so all eight first setups come in a row. Each is planned for 4 slots and becomes a
    // reconstruct-write that needs 8, so only four fit at a time.
    begin_test("eight small writes to stripes in doubt start together");
    for (int st = 1; st <= 8; st++) begin
      fail_next_write = 1;
      send_command(1, 1'b1, st * 6, 6, -1, 1'b0, ST_WRITE_FAULT, cid);
      wait_done(cid);
      doubt_model[(longint'(0) << 40) | st] = 1'b1;
      for (int j = 0; j < 6; j++)
        ref_mem[ref_key(0, st * 6 + j)] = drive_mem[mem_key(vds[0].map[data_position(0, st, j)], vds[0].base + st)];
    end
    repeat (20) @(posedge clk);
    reg_read(16'h0310, value);
    check(value >= 8, $sformatf("%0d stripes in doubt after eight write faults", value));
    job_hold = 1'b1;
    ids = {};
    for (int st = 1; st <= 8; st++) begin
      send_command(1, 1'b1, st * 6 + st % 6, 1, -1, 1'b0, ST_SUCCESS, cid);
      ids.push_back(cid);
    end
    repeat (250) @(posedge clk);
    job_hold = 1'b0;
    wait_all();
    for (int st = 1; st <= 8; st++) begin
      doubt_model.delete((longint'(0) << 40) | st);
      check_stripe(0, st, "after a small write to a stripe in doubt");
    end
    repeat (20) @(posedge clk);
    reg_read(16'h0310, error_value);
    check(error_value == value - 8, $sformatf("%0d stripes in doubt after the reconstruct-writes, expected %0d",
                                              error_value, value - 8));
    idle_check("after the reconstruct-writes");
    end_test();

    // ---------------------------------------------------------------- slot need of small writes
    // A one-chunk RAID 6 write reads the old D, P and Q and takes the new D, so it needs 4
    // slots. Eight of them to stripes not in doubt, with their host data held, must all
    // start at once and fill the 32 slots.
    begin_test("eight small writes start together with four slots each");
    host_in_hold = 1'b1;
    ids = {};
    for (int st = 56; st < 64; st++) begin
      send_command(1, 1'b1, st * 6 + st % 6, 1, -1, 1'b0, ST_SUCCESS, cid);
      ids.push_back(cid);
    end
    repeat (1500) @(posedge clk);
    foreach (ids[i])
      check(cmds[ids[i]].descs >= 3, $sformatf("cid %0d has %0d descriptors out and waits for slots",
                                               ids[i], cmds[ids[i]].descs));
    reg_read(16'h0320, value);
    check(value[21:16] == 0, $sformatf("%0d slots free with eight small writes open, expected 0", value[21:16]));
    host_in_hold = 1'b0;
    foreach (xfers[i])
      if (xfers[i].job.kind == JOB_HOST_IN && xfers[i].due == 32'h7FFF_FFFF) xfers[i].due = cycle + host_in_delay;
    wait_all();
    for (int st = 56; st < 64; st++) check_stripe(0, st, "after eight small writes");
    idle_check("after eight small writes");
    end_test();

    // ---------------------------------------------------------------- review: acquire beside a release
    // Write X finishes once its completions, held at the bridge, are let go, and a new
    // write is sent at a sweep of moments after that, so that its lock acquire meets the
    // release of X. Acquires go first, and none may be lost.
    begin_test("acquires and releases meet at the lock request");
    acquire_release_meets = 0;
    for (int shift = 0; shift < 64; shift++) begin
      int x, z;
      dcpl_hold = 1'b1;
      send_command(2, 1'b1, (12 + shift % 40) * 4, 4, -1, 1'b0, ST_SUCCESS, x);
      repeat (400) @(posedge clk);
      dcpl_hold = 1'b0;
      repeat (shift) @(posedge clk);
      send_command(2, 1'b1, (52 + shift % 8) * 4, 4, -1, 1'b0, ST_SUCCESS, z);
      wait_all();
    end
    for (int st = 12; st < 60; st++) check_stripe(1, st, "after writes whose acquires met releases");
    $display("[%0d] an acquire met a waiting release %0d times", cycle, acquire_release_meets);
    check(acquire_release_meets > 0, "no acquire met a waiting release");
    idle_check("after acquires beside releases");
    end_test();

    // ---------------------------------------------------------------- review: hand-off beside a new grant
    // Write X holds stripe S with its completions held at the bridge and Y waits for S.
    // Letting the completions go hands S to Y, and a new write Z to a free stripe is sent
    // at a sweep of moments so that its grant comes one cycle after Y's. Z's first
    // descriptor must stay within its stage budget.
    begin_test("hand-off grant beside a new grant");
    begin
      int meets;
      meets = 0;
      for (int shift = 0; shift < 48; shift++) begin
        int x, y, z, y_op, z_op, y_grant, z_grant;
        dcpl_hold = 1'b1;
        grant_log_cycle = {};
        grant_log_op = {};
        grant_log_direct = {};
        send_command(3, 1'b1, 20 * 2, 2, -1, 1'b0, ST_SUCCESS, x);
        send_command(3, 1'b1, 20 * 2, 2, -1, 1'b0, ST_SUCCESS, y);
        repeat (400) @(posedge clk);
        dcpl_hold = 1'b0;
        repeat (shift) @(posedge clk);
        send_command(3, 1'b1, (21 + shift % 40) * 2, 2, -1, 1'b0, ST_SUCCESS, z);
        wait_all();
        measure(z);
        y_grant = -1;
        z_grant = -1;
        foreach (grant_log_op[i]) begin
          int owner;
          owner = parent_cid[op_parent[grant_log_op[i]]];
          if (owner == y && !grant_log_direct[i]) y_grant = grant_log_cycle[i];
          if (owner == z && grant_log_direct[i])  z_grant = grant_log_cycle[i];
        end
        if (y_grant >= 0 && z_grant == y_grant + 1) meets++;
      end
      $display("[%0d] a new grant came one cycle after a hand-off %0d times", cycle, meets);
      check(meets > 0, "no new grant came one cycle after a hand-off");
    end
    idle_check("after hand-offs beside new grants");
    end_test();

    // ---------------------------------------------------------------- reset of cmd_clk alone
    begin_test("cmd_clk reset in mid-traffic");
    send_command(1, 1'b1, 34 * 6, 6, -1, 1'b0, ST_SUCCESS, c1);
    send_command(1, 1'b1, 35 * 6, 6, -1, 1'b0, ST_SUCCESS, c2);
    cmds[c1].drop_ok = 1'b1;
    cmds[c2].drop_ok = 1'b1;
    value = drive_outs_seen;
    while (drive_outs_seen == value) @(posedge clk);
    repeat (2) @(posedge clk);
    value = flushes_seen;
    rst <= 1'b1;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    forget_descs(c1);
    forget_descs(c2);
    // an access in the first cycle after the reset: the front end takes it
    send_command(1, 1'b0, 36 * 6, 6, -1, 1'b0, ST_SUCCESS, c3);
    repeat (200) @(posedge clk);
    check(flushes_seen == value + 1, "no flush after the reset");
    wait_done(c3);
    reg_read(16'h0310, value);
    check(value >= 1, "stripes with writes in flight at the reset are not in doubt");
    end_test();

    // ---------------------------------------------------------------- review: start queues
    review_start_queue_tests();

    // ---------------------------------------------------------------- quiesce wait and epochs
    quiesce_tests();

    lap_tests();

    // ---------------------------------------------------------------- outcomes
    outcome_tests();

    // ---------------------------------------------------------------- counters
    counter_tests();

    counter_clear_tests();

    // ---------------------------------------------------------------- host loss in an engine pass
    host_pass_tests();

    // ---------------------------------------------------------------- register queue
    register_queue_tests();

    // ---------------------------------------------------------------- the end
    begin_test("resources returned");
    expect_all_descs_used();
    idle_check("at the end");
    end_test();

    $display("stage latency, worst write: front end %0d, tree %0d, lock %0d, slots and queue %0d, total %0d cycles",
             worst_front, worst_tree, worst_lock, worst_queue, worst_total);
    $display("stage latency, worst read: front end %0d, tree and queue %0d, total %0d cycles",
             worst_front, worst_read_tree, worst_read_total);
    $display("stage latency, worst wait for another frame on the descriptor port: %0d cycles (in the totals)", worst_port);
    $display("cmd: %0d passed, %0d failed (%0d checks, %0d errors)", tests_passed, tests_failed, checks, errors);
    $finish;
  end

  // time limit
  initial begin
    #20ms;
    $display("cmd: time limit reached");
    $display("cmd: %0d passed, %0d failed (%0d checks, %0d errors)", tests_passed, tests_failed + 1, checks, errors + 1);
    $finish;
  end

  // ------------------------------------------------------------------ review: start queues, slots and operation numbers
  int map_wide[8] = '{6, 3, 0, 5, 2, 7, 4, 1};

  // Operation numbers in use, from the record the walk stage writes to the done message it
  // takes back. A number handed out twice or given back twice fails at once.
  bit op_in_use[64];
  always @(posedge clk) begin
    if (rst) begin
      for (int o = 0; o < 64; o++) op_in_use[o] = 1'b0;
    end else begin
      if (dut.u_tree.u_walk.op_push) begin
        if (!op_in_use[int'(dut.u_tree.u_walk.op_back)])
          fail($sformatf("operation %0d given back while free", dut.u_tree.u_walk.op_back));
        op_in_use[int'(dut.u_tree.u_walk.op_back)] = 1'b0;
      end
      if (dut.u_tree.record_write) begin
        if (op_in_use[int'(dut.u_tree.record_op)])
          fail($sformatf("operation %0d handed out while still in use", dut.u_tree.record_op));
        op_in_use[int'(dut.u_tree.record_op)] = 1'b1;
      end
    end
  end

  // The three setup queues as the testbench sees them. Every pop must give the oldest push,
  // every read the walk stage makes must be pushed in its C cycle, and every grant must
  // reach a queue at once or from the holding register in the next cycle.
  int start_first[$], start_hand[$], start_other[$];
  int grant_wait_op[$], grant_wait_until[$];
  int start_meets_hand = 0, start_meets_direct = 0;

  task automatic start_queue_step(ref int model[$], input int queue, input bit push, input int push_op,
                                  input bit pop, input int head_op);
    if (pop) begin
      if (model.size() == 0) begin
        fail($sformatf("setup queue %0d popped op %0d while empty", queue, head_op));
      end else begin
        int oldest;
        oldest = model.pop_front();
        if (oldest != head_op)
          fail($sformatf("setup queue %0d started op %0d ahead of op %0d, pushed before it", queue, head_op, oldest));
      end
    end
    if (push) begin
      foreach (grant_wait_op[i]) if (grant_wait_op[i] == push_op) begin
        grant_wait_op.delete(i);
        grant_wait_until.delete(i);
        break;
      end
      model.push_back(push_op);
    end
  endtask

  always @(posedge clk) begin
    if (rst) begin
      start_first = {};
      start_hand = {};
      start_other = {};
      grant_wait_op = {};
      grant_wait_until = {};
    end else begin
      if (dut.u_tree.u_engine.read_push) begin
        int queue;
        bit pushed;
        int pushed_op;
        queue     = int'(dut.u_tree.u_engine.read_queue);
        pushed    = (queue == 0) ? dut.u_tree.u_engine.q_push[0] : dut.u_tree.u_engine.q_push[2];
        pushed_op = (queue == 0) ? int'(dut.u_tree.u_engine.q_push_entry[0].op) :
                                   int'(dut.u_tree.u_engine.q_push_entry[2].op);
        if (!pushed || pushed_op != int'(dut.u_tree.u_engine.read_entry.op))
          fail($sformatf("the start of read op %0d was not pushed in its C cycle (queue %0d took op %0d)",
                         dut.u_tree.u_engine.read_entry.op, queue, pushed_op));
        if (dut.u_tree.u_engine.grant_valid && int'(dut.u_tree.u_engine.grant_queue) == queue) begin
          if (dut.u_tree.u_engine.grant_direct) start_meets_direct++;
          else                                  start_meets_hand++;
        end
      end
      if (dut.u_tree.u_engine.grant_valid) begin
        grant_wait_op.push_back(int'(dut.u_tree.u_engine.grant_op));
        grant_wait_until.push_back(cycle + 1);
      end
      start_queue_step(start_first, 0, dut.u_tree.u_engine.q_push[0], int'(dut.u_tree.u_engine.q_push_entry[0].op),
                       dut.u_tree.u_engine.q_pop[0], int'(dut.u_tree.u_engine.q_head[0].op));
      start_queue_step(start_hand, 1, dut.u_tree.u_engine.q_push[1], int'(dut.u_tree.u_engine.q_push_entry[1].op),
                       dut.u_tree.u_engine.q_pop[1], int'(dut.u_tree.u_engine.q_head[1].op));
      start_queue_step(start_other, 2, dut.u_tree.u_engine.q_push[2], int'(dut.u_tree.u_engine.q_push_entry[2].op),
                       dut.u_tree.u_engine.q_pop[2], int'(dut.u_tree.u_engine.q_head[2].op));
      foreach (grant_wait_op[i]) if (grant_wait_until[i] < cycle) begin
        fail($sformatf("the grant of op %0d reached no setup queue", grant_wait_op[i]));
        grant_wait_op.delete(i);
        grant_wait_until.delete(i);
        break;
      end
    end
  end

  // While the head of the first-start or the hand-off queue does not fit, no later start
  // may take slots. The counts show that a later start that did fit was held back.
  int held_behind_first = 0, held_behind_hand = 0;
  always @(posedge clk) if (!rst) begin
    bit first_waits, hand_waits;
    first_waits = dut.u_tree.u_engine.q_valid[0] && !dut.u_tree.u_engine.room_for[dut.u_tree.u_engine.q_head[0].need];
    hand_waits  = dut.u_tree.u_engine.q_valid[1] && !dut.u_tree.u_engine.room_for[dut.u_tree.u_engine.q_head[1].need];
    if (first_waits && (dut.u_tree.u_engine.sel_hand || dut.u_tree.u_engine.sel_other))
      fail($sformatf("a later start took slots while the head of the first-start queue (op %0d, %0d slots) waited",
                     dut.u_tree.u_engine.q_head[0].op, dut.u_tree.u_engine.q_head[0].need));
    if (hand_waits && dut.u_tree.u_engine.sel_other)
      fail($sformatf("a later start took slots while the head of the hand-off queue (op %0d, %0d slots) waited",
                     dut.u_tree.u_engine.q_head[1].op, dut.u_tree.u_engine.q_head[1].need));
    if (dut.u_tree.u_engine.q_valid[2] && dut.u_tree.u_engine.room_for[dut.u_tree.u_engine.q_head[2].need]) begin
      if (first_waits)     held_behind_first++;
      else if (hand_waits) held_behind_hand++;
    end
  end

  // walk passes, where a host link loss meets them, and operation-done passes while the
  // command at the head waits for an operation
  int walk_take_cycle = -1;
  bit walk_pass_on = 1'b0;
  logic [4:0] walk_loss_cycles = '0;    // select, read, P, R, C
  int head_wait_cycles = 0, done_while_head_waits = 0;
  int cpl_epoch[int];
  always @(posedge clk) begin
    if (rst) begin
      walk_pass_on = 1'b0;
    end else begin
      if (dut.u_tree.u_walk.host_loss) begin
        if (dut.u_tree.u_walk.take_walk) walk_loss_cycles[0] = 1'b1;
        else if (walk_pass_on)
          case (dut.u_tree.u_walk.phase)
            dut.u_tree.u_walk.W_READ: walk_loss_cycles[1] = 1'b1;
            dut.u_tree.u_walk.W_PLAN: walk_loss_cycles[2] = 1'b1;
            dut.u_tree.u_walk.W_ROLE: walk_loss_cycles[3] = 1'b1;
            dut.u_tree.u_walk.W_MAKE: walk_loss_cycles[4] = 1'b1;
            default: ;
          endcase
      end
      if (dut.u_tree.u_walk.take_walk) begin
        walk_take_cycle = cycle;
        walk_pass_on    = 1'b1;
      end else if (dut.u_tree.u_walk.phase == dut.u_tree.u_walk.W_MAKE && !dut.u_tree.u_walk.make_stall) begin
        walk_pass_on = 1'b0;
      end
      if (dut.u_tree.cmd_valid && dut.u_tree.u_walk.head_seen && !dut.u_tree.u_walk.op_valid) begin
        head_wait_cycles++;
        if (dut.u_tree.u_walk.take_done) done_while_head_waits++;
      end
      if (job_valid && job_ready && job.kind == JOB_HOST_CPL) cpl_epoch[int'(job.cid)] = int'(job.epoch);
    end
  end

  int handoff_cycle = -1;
  always @(posedge clk) if (!rst && lock_grant_valid && !dut.u_tree.grant_direct) handoff_cycle = cycle;

  // twelve reads of three stripes each on the 2+2 set, away from stripes 61 and 62
  task automatic send_read_train();
    for (int k = 0; k < 12; k++) begin
      int cid;
      send_command(3, 1'b0, 8 * k + 1, 4, -1, 1'b0, ST_SUCCESS, cid);
    end
  endtask

  task automatic release_host_data();
    host_in_hold = 1'b0;
    foreach (xfers[i])
      if (xfers[i].job.kind == JOB_HOST_IN && xfers[i].due == 32'h7FFF_FFFF) xfers[i].due = cycle + host_in_delay;
  endtask

  // the two reads walk until their operations hold the slots and later ones wait
  task automatic long_reads_hold_slots(output int first, output int second);
    int waited;
    send_command(4, 1'b0, 0, 256, -1, 1'b0, ST_SUCCESS, first);
    send_command(4, 1'b0, 126, 256, -1, 1'b0, ST_SUCCESS, second);
    waited = 0;
    while (!(dut.u_tree.u_engine.q_valid[2] && dut.u_tree.u_engine.unreserved < 6'd6) && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    check(waited < 5000, "the two long reads did not fill the slots");
  endtask

  task automatic review_start_queue_tests();
    int r1, r2, x, w;

    configure_vd(4, 1'b1, 8, map_wide, 64'h3_0000, 64);
    for (int s = 0; s < 64; s++) format_stripe(3, s);

    // ---------------------------------------------------------------- CT-6, first-start queue
    // A one-stripe read takes 6 slots, two 256-block reads then walk a 6+2 set and hold
    // 24 more, and a two-chunk read takes the last 2. A full-stripe write granted at once
    // waits at the head of the first-start queue for 8 slots. The one-stripe read ends
    // first and alone, which frees 6 slots, enough for the next read operation of a walk.
    // The write must get its slots first and end long before the walks. The bridge is
    // slowed down, so that slots and not engine passes are what the reads lack.
    begin_test("full-stripe write behind two long reads");
    held_behind_first = 0;
    bridge_delay = 3000;
    send_command(4, 1'b0, 62 * 6, 6, -1, 1'b0, ST_SUCCESS, x);
    repeat (500) @(posedge clk);
    long_reads_hold_slots(r1, r2);
    send_command(4, 1'b0, 63 * 6, 2, -1, 1'b0, ST_SUCCESS, x);
    for (int waited = 0; dut.u_tree.u_engine.unreserved != 6'd0 && waited < 2000; waited++) @(posedge clk);
    check(dut.u_tree.u_engine.unreserved == 6'd0, "the two-chunk read did not take the last slots");
    send_command(1, 1'b1, 12 * 6, 6, -1, 1'b0, ST_SUCCESS, w);
    wait_done(w, 40000);
    $display("[%0d] write cid %0d: grant %0d, first push %0d, a fitting later start held back %0d cycles",
             cycle, w, cmds[w].t_grant, cmds[w].t_push, held_behind_first);
    check(!cmds[r1].done && !cmds[r2].done, "the write completed only after a long read ended");
    check(held_behind_first > 0, "no later start that fitted was held back while the write waited");
    wait_all(200000);
    check_stripe(0, 12, "after a write behind two long reads");
    idle_check("after a write behind two long reads");
    end_test();

    // ---------------------------------------------------------------- CT-6, hand-off queue
    // The same with the write granted by a release: X holds the stripe while its host data
    // is held, and W gets the stripe from X and waits at the head of the hand-off queue.
    begin_test("hand-off write behind two long reads");
    held_behind_hand = 0;
    grant_log_cycle = {};
    grant_log_op = {};
    grant_log_direct = {};
    host_in_hold = 1'b1;
    send_command(1, 1'b1, 13 * 6, 6, -1, 1'b0, ST_SUCCESS, x);
    send_command(1, 1'b1, 13 * 6, 6, -1, 1'b0, ST_SUCCESS, w);
    long_reads_hold_slots(r1, r2);
    release_host_data();
    wait_done(w, 40000);
    $display("[%0d] write cid %0d: grant %0d, first push %0d, a fitting later start held back %0d cycles",
             cycle, w, cmds[w].t_grant, cmds[w].t_push, held_behind_hand);
    begin
      bit handed;
      handed = 1'b0;
      foreach (grant_log_op[i])
        if (parent_cid[op_parent[grant_log_op[i]]] == w && !grant_log_direct[i]) handed = 1'b1;
      check(handed, "the second write was not granted by the release of the first");
    end
    check(!cmds[r1].done && !cmds[r2].done, "the hand-off write completed only after a long read ended");
    check(held_behind_hand > 0, "no later start that fitted was held back while the hand-off write waited");
    wait_all(200000);
    bridge_delay = 60;
    check_stripe(0, 13, "after a hand-off write behind two long reads");
    idle_check("after a hand-off write behind two long reads");
    end_test();

    // ---------------------------------------------------------------- CT-8
    // Write W covers stripes 61 and 62 of the 2+2 set, and its second operation waits for
    // stripe 62, which X holds. X's completions are held at the bridge and let go at a
    // sweep of moments against a train of reads, whose walk passes come back to back, so
    // that the release of X hands stripe 62 to W in the C cycle of a read. The first round
    // has no train and measures how long the hand-off takes from the completions.
    begin_test("hand-off grant in the C cycle of a read");
    start_meets_hand   = 0;
    start_meets_direct = 0;
    begin
      int handoff_delay, rounds;
      handoff_delay = -1;
      rounds = 0;
      for (int trial = 0; trial < 80 && start_meets_hand < 3 && errors == test_errors_at_start; trial++) begin
        int waited, release_cycle, lead;
        rounds++;
        host_in_hold = 1'b1;
        dcpl_hold    = 1'b1;
        send_command(3, 1'b1, 62 * 2, 2, -1, 1'b0, ST_SUCCESS, x);
        send_command(3, 1'b1, 61 * 2, 4, -1, 1'b0, ST_SUCCESS, w);
        waited = 0;
        while (lock_waiters == 0 && waited < 2000) begin
          @(posedge clk);
          waited++;
        end
        check(waited < 2000, "the second operation of W did not wait for stripe 62");
        release_host_data();
        repeat (600) @(posedge clk);

        // the train's walk passes run from about 30 to 300 cycles after it is sent
        lead = (trial == 0) ? 0 : 30 + trial - handoff_delay;
        if (trial > 0 && lead > 0) begin
          send_read_train();
          repeat (lead) @(posedge clk);
        end
        release_cycle = cycle;
        dcpl_hold     = 1'b0;
        if (trial > 0 && lead <= 0) begin
          repeat (-lead) @(posedge clk);
          send_read_train();
        end
        waited = 0;
        while (handoff_cycle < release_cycle && waited < 5000) begin
          @(posedge clk);
          waited++;
        end
        check(waited < 5000, "W's second operation was not handed stripe 62");
        if (trial == 0) handoff_delay = handoff_cycle - release_cycle;
        wait_all(40000);
      end
      $display("[%0d] hand-off %0d cycles after the completions are let go, %0d rounds", cycle, handoff_delay, rounds);
    end
    $display("[%0d] a grant met a read push in one cycle %0d times by hand-off, %0d times direct", cycle,
             start_meets_hand, start_meets_direct);
    check(start_meets_hand > 0, "no hand-off grant came in the C cycle of a read");
    check(start_first.size() == 0 && start_hand.size() == 0 && start_other.size() == 0,
          $sformatf("setup queues hold %0d, %0d and %0d starts when idle", start_first.size(), start_hand.size(),
                    start_other.size()));
    check_stripe(2, 61, "after the hand-off sweep");
    check_stripe(2, 62, "after the hand-off sweep");
    idle_check("after the hand-off sweep");
    end_test();

    // ---------------------------------------------------------------- CT-9
    // A 256-block read walks and 65 one-chunk reads follow while the completions are held
    // at the bridge, so all 64 operations are in use and the command at the head waits.
    // The completions are let go, and the host link is lost k cycles into the next walk
    // pass. No command may complete after the loss, each must be counted as dropped, and
    // every operation number must come back.
    begin_test("65 one-chunk reads and a host loss in a walk pass");
    walk_loss_cycles      = '0;
    head_wait_cycles      = 0;
    done_while_head_waits = 0;
    for (int k = 0; k < 8 && errors == test_errors_at_start; k++) begin
      int ids[$], long_read, waited, release_cycle, lost, late, c1, c2;
      logic [31:0] dropped_before, dropped_after, occupancy;
      bit done_at_loss[int];
      reg_read(16'h030C, dropped_before);
      dcpl_hold = 1'b1;
      send_command(4, 1'b0, 0, 256, -1, 1'b0, ST_SUCCESS, long_read);
      ids.push_back(long_read);
      repeat (100) @(posedge clk);
      for (int i = 0; i < 65; i++) begin
        int cid;
        send_command(4, 1'b0, (i % 64) * 6 + i % 6, 1, -1, 1'b0, ST_SUCCESS, cid);
        ids.push_back(cid);
      end
      waited = 0;
      while (!(dut.u_tree.u_walk.op_free == 7'd0 && dut.u_tree.cmd_valid) && waited < 20000) begin
        @(posedge clk);
        waited++;
      end
      check(waited < 20000, "the reads did not take all 64 operations");
      repeat (50) @(posedge clk);
      check(dut.u_tree.u_walk.op_free == 7'd0 && dut.u_tree.cmd_valid,
            "the command at the head did not wait with all 64 operations in use");

      release_cycle = cycle;
      dcpl_hold = 1'b0;
      waited = 0;
      while (walk_take_cycle < release_cycle && waited < 20000) begin
        @(posedge clk);
        waited++;
      end
      check(waited < 20000, "no walk pass after the completions were let go");
      repeat (k) @(posedge clk);
      host_link_loss <= 1'b1;
      @(posedge clk);
      host_link_loss <= 1'b0;
      host_epoch     <= host_epoch + 3'd1;
      foreach (ids[i]) begin
        cmds[ids[i]].drop_ok = 1'b1;
        done_at_loss[ids[i]] = cmds[ids[i]].done;
      end

      wait_tree_idle(40000);
      repeat (50) @(posedge clk);
      reg_read(16'h030C, dropped_after);
      reg_read(16'h0320, occupancy);
      lost = 0;
      late = 0;
      foreach (ids[i]) begin
        if (!cmds[ids[i]].done) lost++;
        else if (!done_at_loss[ids[i]] && cpl_epoch[ids[i]] == int'(host_epoch)) late++;
      end
      $display("[%0d] loss %0d cycles after a walk pass was chosen: %0d commands dropped, %0d completed before",
               cycle, k, lost, ids.size() - lost);
      check(late == 0, $sformatf("%0d commands completed in the new host epoch after a loss %0d cycles into a walk pass",
                                 late, k));
      check(dropped_after - dropped_before == lost,
            $sformatf("%0d completions dropped, expected %0d, after a loss %0d cycles into a walk pass",
                      dropped_after - dropped_before, lost, k));
      check(occupancy[6:0] == 0 && occupancy[14:8] == 0,
            $sformatf("%0d parents and %0d operations still open after a loss %0d cycles into a walk pass",
                      occupancy[6:0], occupancy[14:8], k));
      foreach (ids[i]) forget_descs(ids[i]);

      // the next epoch's commands get operations and complete
      send_command(4, 1'b0, 5 * 6 + 1, 1, -1, 1'b0, ST_SUCCESS, c1);
      send_command(4, 1'b0, 7 * 6, 12, -1, 1'b0, ST_SUCCESS, c2);
      wait_done(c1, 20000);
      wait_done(c2, 20000);
    end
    $display("[%0d] host losses met walk pass cycles %b (C, R, P, read, select), a done pass ran %0d times in %0d cycles of the head waiting for an operation",
             cycle, walk_loss_cycles, done_while_head_waits, head_wait_cycles);
    check(walk_loss_cycles[4], "no host loss came in the C cycle of a walk pass");
    check(done_while_head_waits > 0, "no operation-done pass ran while the command at the head waited");
    idle_check("after the host losses in walk passes");
    end_test();
  endtask
  // ------------------------------------------------------------------ quiesce wait and epochs
  task automatic expect_no_quiesce_wait(string what);
    logic [31:0] status;
    reg_read(16'h0300, status);
    check(!status[2], $sformatf("%s: STATUS %h still waits for a quiesce report", what, status));
  endtask

  task automatic drive_epoch_step(bit down);
    drive_link_loss <= 1'b1;
    if (down) drive_link_up <= 1'b0;
    drive_epoch <= drive_epoch + 3'd1;
    @(posedge clk);
    drive_link_loss <= 1'b0;
  endtask

  task automatic quiesce_tests();
    int c1, c2, cid;
    epoch_t lost_epoch;

    // The bridge is held in reset across our own reset and leaves it with no epoch. It
    // takes the current one from training and sends no report.
    begin_test("cmd_clk reset with the drive bridge held");
    advance_qrep = 1'b0;
    drive_bridge_held <= 1'b1;
    drive_link_up     <= 1'b0;
    repeat (10) @(posedge clk);
    rst <= 1'b1;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (500) @(posedge clk);
    drive_bridge_held <= 1'b0;
    repeat (200) @(posedge clk);
    drive_link_up <= 1'b1;
    repeat (50) @(posedge clk);
    expect_no_quiesce_wait("after the bridge left reset");
    send_command(1, 1'b0, 3 * 6 + 2, 1, -1, 1'b0, ST_SUCCESS, cid);
    wait_done(cid, 20000);
    advance_qrep = 1'b1;
    end_test();

    // The bridge is held for a while with the link up and idle. The link is lost, and
    // comes back after a training time-out, with no report from the fresh bridge.
    begin_test("drive bridge held in reset with the link up");
    drive_bridge_held <= 1'b1;
    repeat (30) @(posedge clk);
    drive_epoch_step(1'b1);
    repeat (1500) @(posedge clk);
    drive_bridge_held <= 1'b0;
    repeat (100) @(posedge clk);
    drive_epoch_step(1'b0);
    repeat (50) @(posedge clk);
    drive_link_up <= 1'b1;
    repeat (50) @(posedge clk);
    expect_no_quiesce_wait("after the bridge came back");
    send_command(1, 1'b0, 4 * 6 + 1, 1, -1, 1'b0, ST_SUCCESS, cid);
    wait_done(cid, 20000);
    end_test();

    // Children are open in epoch e when the link is lost. Nothing is given in e+1, a
    // training time-out moves us to e+2, and the bridge, which never saw e+1, reports e.
    begin_test("training time-out after a loss, report of the epoch before the loss");
    bridge_quiet = 1'b1;
    send_command(1, 1'b0, 40 * 6, 6, -1, 1'b0, ST_NS_NOT_READY, c1);
    repeat (400) @(posedge clk);
    check(cmds[c1].descs > 0, "no descriptor left before the loss");
    lost_epoch = drive_epoch;
    drive_epoch_step(1'b1);
    bridge_quiet = 1'b0;
    wait_done(c1);
    repeat (200) @(posedge clk);
    drive_epoch_step(1'b1);
    repeat (50) @(posedge clk);
    drive_link_up <= 1'b1;
    send_command(1, 1'b0, 41 * 6, 1, -1, 1'b0, ST_SUCCESS, cid);
    repeat (300) @(posedge clk);
    check(cmds[cid].descs == 0, "a descriptor left before the quiesce report");
    send_qrep(lost_epoch);
    wait_done(cid, 20000);
    end_test();

    // The same, but the bridge saw e+1 and its report of e was lost, so it reports e+1 in
    // e+2. A report of an epoch before e must not end the wait.
    begin_test("training time-out after a loss, report of a later epoch");
    bridge_quiet = 1'b1;
    send_command(1, 1'b0, 42 * 6, 6, -1, 1'b0, ST_NS_NOT_READY, c1);
    repeat (400) @(posedge clk);
    check(cmds[c1].descs > 0, "no descriptor left before the loss");
    lost_epoch = drive_epoch;
    drive_epoch_step(1'b1);
    bridge_quiet = 1'b0;
    wait_done(c1);
    repeat (200) @(posedge clk);
    drive_epoch_step(1'b1);
    repeat (50) @(posedge clk);
    drive_link_up <= 1'b1;
    send_command(1, 1'b0, 43 * 6, 1, -1, 1'b0, ST_SUCCESS, cid);
    send_qrep(lost_epoch - 3'd1);
    repeat (300) @(posedge clk);
    check(cmds[cid].descs == 0, "a report of an epoch before the awaited one ended the wait");
    send_qrep(lost_epoch + 3'd1);
    wait_done(cid, 20000);
    idle_check("after the quiesce reports");
    end_test();

    // A loss and a time-out as above, then our own reset while the link is still down.
    // The bridge never saw the epoch current at the reset, so it can only report e.
    begin_test("cmd_clk reset while waiting for a bridge that missed the epochs");
    bridge_quiet = 1'b1;
    send_command(1, 1'b0, 44 * 6, 6, -1, 1'b0, ST_NS_NOT_READY, c1);
    repeat (400) @(posedge clk);
    check(cmds[c1].descs > 0, "no descriptor left before the loss");
    lost_epoch = drive_epoch;
    drive_epoch_step(1'b1);
    bridge_quiet = 1'b0;
    wait_done(c1);
    repeat (200) @(posedge clk);
    drive_epoch_step(1'b1);
    advance_qrep = 1'b0;
    repeat (10) @(posedge clk);
    rst <= 1'b1;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (300) @(posedge clk);
    drive_link_up <= 1'b1;
    send_command(1, 1'b0, 45 * 6, 1, -1, 1'b0, ST_SUCCESS, cid);
    repeat (300) @(posedge clk);
    check(cmds[cid].descs == 0, "a descriptor left before the quiesce report");
    send_qrep(lost_epoch);
    wait_done(cid, 20000);
    advance_qrep = 1'b1;
    idle_check("after the reset during the wait");
    end_test();
  endtask

  // ------------------------------------------------------------------ quiesce wait that comes round
  int drive_loss_events = 0;
  always @(posedge clk) if (!rst && err_valid && err_ready && err.code == 8'h05) drive_loss_events++;

  // Children open in epoch e when the link is lost, then more epoch moves with the link
  // down and nothing given, `moves` changes in all.
  task automatic cut_for_epochs(int moves, longint stripe, output epoch_t lost_epoch);
    int c1;
    bridge_quiet = 1'b1;
    send_command(1, 1'b0, stripe * 6, 6, -1, 1'b0, ST_NS_NOT_READY, c1);
    repeat (400) @(posedge clk);
    check(cmds[c1].descs > 0, "no descriptor left before the loss");
    lost_epoch = drive_epoch;
    drive_epoch_step(1'b1);
    bridge_quiet = 1'b0;
    wait_done(c1);
    for (int m = 1; m < moves; m++) begin
      repeat (100) @(posedge clk);
      drive_epoch_step(1'b1);
    end
    repeat (100) @(posedge clk);
  endtask

  task automatic expect_quiesce_wait(string what);
    logic [31:0] status;
    reg_read(16'h0300, status);
    check(status[2], $sformatf("%s: STATUS %h does not wait for a quiesce report", what, status));
  endtask

  task automatic expect_losses(logic [31:0] counted_before, int events_before, int moves, string what);
    logic [31:0] after;
    reg_read(16'h0334, after);
    check(after - counted_before == moves,
          $sformatf("%s: DRIVE_LOSSES counted %0d, expected %0d", what, after - counted_before, moves));
    check(drive_loss_events - events_before == moves,
          $sformatf("%s: %0d drive link loss events, expected %0d", what, drive_loss_events - events_before, moves));
  endtask

  task automatic expect_one_request(int pulses_before, string when);
    check(drive_advance_pulses == pulses_before + 1,
          $sformatf("%0d drive epoch requests %s, expected one", drive_advance_pulses - pulses_before, when));
  endtask

  task automatic lap_tests();
    int cid, events_before, pulses_before, frames_up;
    logic [31:0] losses_before;
    epoch_t lost_epoch;

    // Eight moves bring the link back to e, which the bridge may still hold. Once the link
    // is up we ask for e+1, and only the report of e lets descriptors go.
    begin_test("quiesce wait comes round in eight moves, one drive epoch request");
    reg_read(16'h0334, losses_before);
    events_before = drive_loss_events;
    pulses_before = drive_advance_pulses;
    hold_drive_qrep = 1'b1;
    cut_for_epochs(8, 52, lost_epoch);
    check(drive_epoch == lost_epoch, "eight moves did not bring the drive epoch round");
    check(drive_advance_pulses == pulses_before, "a drive epoch was requested while the link was down");
    expect_quiesce_wait("with the link down");
    drive_link_up <= 1'b1;
    repeat (200) @(posedge clk);
    expect_one_request(pulses_before, "after the link came up");
    check(drive_epoch == lost_epoch + 3'd1 && drive_link_up, "the drive link is not up in the next epoch after the request");
    send_command(1, 1'b0, 53 * 6 + 1, 1, -1, 1'b0, ST_SUCCESS, cid);
    repeat (300) @(posedge clk);
    check(cmds[cid].descs == 0, "a descriptor left before the report of the epoch the link was up in");
    expect_quiesce_wait("after the request");
    send_qrep(lost_epoch - 3'd1);
    repeat (300) @(posedge clk);
    check(cmds[cid].descs == 0, "a report of an epoch before the awaited one ended the wait");
    send_qrep(lost_epoch);
    wait_done(cid, 20000);
    expect_no_quiesce_wait("after the report");
    repeat (500) @(posedge clk);
    expect_one_request(pulses_before, "by 500 cycles after the report");
    expect_losses(losses_before, events_before, 8, "eight moves and a request");
    hold_drive_qrep = 1'b0;
    idle_check("after the wait that came round");
    end_test();

    // Seven moves leave the link short of e, so the bridge can see a change and no request
    // may come.
    begin_test("quiesce wait seven moves on, no drive epoch request");
    reg_read(16'h0334, losses_before);
    events_before = drive_loss_events;
    pulses_before = drive_advance_pulses;
    cut_for_epochs(7, 54, lost_epoch);
    drive_link_up <= 1'b1;
    send_command(1, 1'b0, 55 * 6 + 2, 1, -1, 1'b0, ST_SUCCESS, cid);
    repeat (500) @(posedge clk);
    check(drive_advance_pulses == pulses_before, "a wait that did not come round requested a drive epoch");
    check(drive_epoch == lost_epoch + 3'd7, "the drive epoch moved without a request");
    check(cmds[cid].descs == 0, "a descriptor left before the quiesce report");
    send_qrep(lost_epoch);
    wait_done(cid, 20000);
    expect_losses(losses_before, events_before, 7, "seven moves");
    idle_check("after seven moves");
    end_test();

    // Sixteen moves come round twice with the link down. One request once it is up, and the
    // bench's own answer reports e.
    begin_test("quiesce wait comes round twice before the link is up");
    reg_read(16'h0334, losses_before);
    events_before = drive_loss_events;
    pulses_before = drive_advance_pulses;
    frames_at_drive_qrep = -1;
    cut_for_epochs(16, 56, lost_epoch);
    check(drive_advance_pulses == pulses_before, "a drive epoch was requested while the link was down");
    drive_qrep_delay = 400;
    drive_link_up <= 1'b1;
    repeat (100) @(posedge clk);
    frames_up = frames_started;
    send_command(1, 1'b1, 57 * 6 + 3, 1, -1, 1'b0, ST_SUCCESS, cid);
    wait_done(cid, 20000);
    expect_one_request(pulses_before, "after the link came up");
    check(frames_at_drive_qrep >= 0, "the bench's bridge sent no report");
    check(frames_at_drive_qrep <= frames_up, $sformatf("%0d descriptors left before the report of the epoch the link was up in",
                                                       frames_at_drive_qrep - frames_up));
    drive_qrep_delay = 20;
    repeat (500) @(posedge clk);
    expect_one_request(pulses_before, "by 500 cycles after the report");
    expect_losses(losses_before, events_before, 16, "sixteen moves and a request");
    idle_check("after the wait that came round twice");
    end_test();

    // Nine moves: the wait came round at e and the link is up in e+1, which the bridge may
    // hold after a short visit. The request moves to e+2 and the wait now needs e+1.
    begin_test("quiesce wait one move past coming round, awaits the epoch the link was up in");
    reg_read(16'h0334, losses_before);
    events_before = drive_loss_events;
    pulses_before = drive_advance_pulses;
    hold_drive_qrep = 1'b1;
    cut_for_epochs(9, 58, lost_epoch);
    drive_link_up <= 1'b1;
    repeat (200) @(posedge clk);
    expect_one_request(pulses_before, "after the link came up");
    check(drive_epoch == lost_epoch + 3'd2 && drive_link_up, "the drive link is not up in the next epoch after the request");
    send_command(1, 1'b0, 59 * 6 + 4, 1, -1, 1'b0, ST_SUCCESS, cid);
    repeat (300) @(posedge clk);
    check(cmds[cid].descs == 0, "a descriptor left before the report of the epoch the link was up in");
    send_qrep(lost_epoch);
    repeat (300) @(posedge clk);
    check(cmds[cid].descs == 0, "a report of the epoch before the one the link was up in ended the wait");
    send_qrep(lost_epoch + 3'd1);
    wait_done(cid, 20000);
    expect_losses(losses_before, events_before, 9, "nine moves and a request");
    hold_drive_qrep = 1'b0;
    idle_check("after the wait one move past");
    end_test();
  endtask

  // ------------------------------------------------------------------ outcomes: read errors, loss after a completion, in-doubt table full, counters
  int doubt_full_events = 0;
  always @(posedge clk) if (!rst && err_valid && err_ready && err.code == 8'h04) doubt_full_events++;

  // a drive link loss with the bridge's answer, after which no child of the old epoch is open
  task automatic lose_drive_link();
    drive_link_loss <= 1'b1;
    drive_link_up   <= 1'b0;
    @(posedge clk);
    drive_link_loss <= 1'b0;
    drive_epoch     <= drive_epoch + 3'd1;
    drive_link_back();
  endtask

  task automatic outcome_tests();
    int cid, c1, c2, c3, events_before, waited;
    logic [31:0] value, value_before, occupancy;

    begin_test("double-bit error in the chunk of a read");
    ecc_on_host_out = 1;
    send_command(1, 1'b0, 3 * 6 + 2, 1, -1, 1'b0, ST_READ_ERROR, c1);
    wait_done(c1, 20000);
    check(cmds[c1].host_outs == 0, "read data of a chunk with a double-bit error reached the host");
    idle_check("after a read with a double-bit error");
    end_test();

    begin_test("read data lost with the drive link after the read completed");
    drop_read_data = 1;
    send_command(1, 1'b0, 4 * 6 + 1, 1, -1, 1'b0, ST_NS_NOT_READY, c1);
    waited = 0;
    while (drop_read_data > 0 && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    repeat (100) @(posedge clk);
    check(!cmds[c1].done, "the read completed without its data");
    reg_read(16'h0320, occupancy);
    check(occupancy[14:8] == 1, $sformatf("%0d operations open while the read waits for its data", occupancy[14:8]));
    lose_drive_link();
    wait_done(c1, 20000);
    idle_check("after a read whose data was lost with the link");
    member_works(vds[0].map[data_position(0, 4, 1)], 36, "after a read whose data was lost with the link");
    end_test();

    begin_test("old data lost with the drive link after its reads completed");
    drop_read_data = 3;
    reg_read(16'h0310, value_before);
    send_command(1, 1'b1, 5 * 6 + 2, 1, -1, 1'b0, ST_NS_NOT_READY, c1);
    waited = 0;
    while (drop_read_data > 0 && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    repeat (100) @(posedge clk);
    check(!cmds[c1].done, "the write completed without its old data");
    lose_drive_link();
    wait_done(c1, 20000);
    reg_read(16'h0310, value);
    check(value == value_before, "a write that never sent data left its stripe in doubt");
    idle_check("after a read-modify-write whose old data was lost with the link");
    send_command(1, 1'b1, 5 * 6 + 2, 1, -1, 1'b0, ST_SUCCESS, c2);
    wait_done(c2, 20000);
    check_stripe(0, 5, "after the retried read-modify-write");
    end_test();

    // Writes with a failed child fill the table with settled marks. A write that then
    // finds no room must flag its virtual drive only if it fails, and log one event.
    begin_test("a full in-doubt table flags only the virtual drive of a failed write");
    reg_write(16'h0324, 32'hFF);
    reg_read(16'h0310, value);
    for (int st = 20; st < 64 && value < 32; st++) begin
      if (doubt_model.exists((longint'(1) << 40) | st)) continue;
      fail_next_write = 1;
      send_command(2, 1'b1, st * 4 + 1, 1, -1, 1'b0, ST_WRITE_FAULT, cid);
      wait_done(cid, 20000);
      doubt_model[(longint'(1) << 40) | st] = 1'b1;
      repeat (20) @(posedge clk);
      reg_read(16'h0310, value);
    end
    check(value == 32, $sformatf("%0d stripes in doubt after the failed writes, expected 32", value));
    reg_read(16'h0324, value);
    check(value == 0, $sformatf("DOUBT_FULL reads %h while the table fills", value));
    events_before = doubt_full_events;
    send_command(3, 1'b1, 30 * 2 + 1, 1, -1, 1'b0, ST_SUCCESS, c1);
    wait_done(c1, 20000);
    repeat (50) @(posedge clk);
    reg_read(16'h0324, value);
    check(value == 0, $sformatf("DOUBT_FULL reads %h after a write that succeeded", value));
    check(doubt_full_events == events_before,
          $sformatf("%0d in-doubt-table-full events after a write that succeeded", doubt_full_events - events_before));
    check_stripe(2, 30, "after a write that found the table full");
    // still a read-modify-write, which the descriptor check sees
    send_command(3, 1'b1, 31 * 2, 1, -1, 1'b0, ST_SUCCESS, c2);
    wait_done(c2, 20000);
    check_stripe(2, 31, "after the next partial write");
    fail_next_write = 1;
    send_command(3, 1'b1, 32 * 2 + 1, 1, -1, 1'b0, ST_WRITE_FAULT, c3);
    wait_done(c3, 20000);
    repeat (50) @(posedge clk);
    reg_read(16'h0324, value);
    check(value == 32'h4, $sformatf("DOUBT_FULL reads %h after a failed write to vd 3, expected 4", value));
    check(doubt_full_events == events_before + 1,
          $sformatf("%0d in-doubt-table-full events for one failed write, expected 1", doubt_full_events - events_before));
    reg_write(16'h0324, 32'h4);
    reg_read(16'h0324, value);
    check(value == 0, $sformatf("DOUBT_FULL reads %h after the clear", value));
    idle_check("after the writes to a full in-doubt table");
    end_test();
  endtask

  // ------------------------------------------------------------------ counters with several events in one cycle
  // The tests queue their frames and events between edges, so every stand-in starts on
  // the same edge and each source reaches its counter after a fixed number of cycles.
  bit watch_bad   = 1'b0;
  bit watch_stale = 1'b0;
  int bad_events = 0, bad_pairs = 0;
  int stale_cycles[4];
  int stale_last[3];       // cycle of the last count from the tree, an unknown DCPL, a wire pulse

  always @(posedge clk) begin
    if (watch_bad) begin
      bad_events += int'(dut.front_bad) + int'(dut.rx_bad);
      if (dut.front_bad && dut.rx_bad) bad_pairs++;
    end
    if (watch_stale) begin
      stale_cycles[int'(dut.tree_stale) + int'(dut.stale_dcpl) + int'(dut.tx_sent_lost)]++;
      if (dut.tree_stale)   stale_last[0] = cycle;
      if (dut.stale_dcpl)   stale_last[1] = cycle;
      if (dut.tx_sent_lost) stale_last[2] = cycle;
    end
  end

  task automatic wait_streams_idle();
    while (host_words.size() > 0 || dcpl_words.size() > 0 || events.size() > 0 ||
           host_cmd_in_valid || drive_cpl_in_valid || event_valid)
      @(posedge clk);
    @(negedge clk);
  endtask

  // DCPL-typed frames on the command input and CMD-typed frames on the completion input,
  // so that both ends of the command path count a bad frame
  task automatic queue_bad_frames(int host_frames, int host_length, int drive_frames, int drive_length);
    frame_header_t h;
    for (int i = 0; i < host_frames; i++) begin
      host_words.push_back({2'b10, header0(FT_DCPL, host_epoch)});
      host_words.push_back({2'b00, header1(host_length - 2, '0)});
      for (int w = 2; w < host_length - 1; w++) host_words.push_back({2'b00, 32'h0});
      host_words.push_back({2'b01, 32'h0});
      eof_owner.push_back(0);
    end
    h = '0;
    h.frame_type = FT_CMD;
    h.epoch      = drive_epoch;
    h.length     = 8'(drive_length - 2);
    for (int i = 0; i < drive_frames; i++) begin
      dcpl_words.push_back({2'b10, h[31:0]});
      dcpl_words.push_back({2'b00, h[63:32]});
      for (int w = 2; w < drive_length - 1; w++) dcpl_words.push_back({2'b00, 32'h0});
      dcpl_words.push_back({2'b01, 32'h0});
    end
  endtask

  // the three kinds of stale event, each from its own port
  task automatic queue_stale(int source);
    case (source)
      0: begin
        dp_event_t e;
        e = '0;
        e.kind = EV_HOST_IN_DONE;
        e.op   = op_t'(41);
        events.push_back(e);
      end
      1: begin
        frame_header_t h;
        h = '0;
        h.frame_type = FT_DCPL;
        h.epoch      = drive_epoch;
        h.length     = 8'd2;
        h.tag        = {7'd5, 8'd250, 3'b0};
        dcpl_words.push_back({2'b10, h[31:0]});
        dcpl_words.push_back({2'b00, h[63:32]});
        dcpl_words.push_back({2'b00, 15'b0, 1'b0, 1'b0, 7'd5, 8'd250});
        dcpl_words.push_back({2'b01, 21'b0, ST_SUCCESS});
      end
      default: stray_pulse = 1'b1;
    endcase
  endtask

  task automatic counter_tests();
    logic [31:0] value, value_before;
    int latency[3];
    int latest;
    int shots[$] = '{7, 7, 7, 3, 3, 5, 5, 6, 6};
    string source_name[3] = '{"data path event of an idle operation", "DCPL of no outstanding child",
                              "wire pulse with no frame given"};

    begin_test("bad frames ending on both inputs in one cycle are each counted");
    reg_read(16'h0344, value_before);
    wait_streams_idle();
    bad_events = 0;
    bad_pairs  = 0;
    watch_bad  = 1'b1;
    // eight pairs of four-word frames, every pair ending in one cycle
    queue_bad_frames(8, 4, 8, 4);
    wait_streams_idle();
    // five-word against four-word frames, 20 words each side, so only the last ones meet
    queue_bad_frames(4, 5, 5, 4);
    wait_streams_idle();
    repeat (4) @(posedge clk);
    watch_bad = 1'b0;
    reg_read(16'h0344, value);
    $display("[%0d] bad frames: %0d ends seen, %0d cycles with one on each input, BAD_FRAMES up by %0d",
             cycle, bad_events, bad_pairs, value - value_before);
    check(bad_pairs == 9, $sformatf("%0d cycles with a bad frame ending on both inputs, expected 9", bad_pairs));
    check(bad_events == 25, $sformatf("%0d bad frame ends seen, expected 25", bad_events));
    check(value - value_before == 25, $sformatf("BAD_FRAMES counted %0d of 25 bad frames", value - value_before));
    end_test();

    // Each source is first timed alone, then two or three are started so that their
    // counts land in one cycle.
    begin_test("stale events of the tree, the completion input and the wire pulses in one cycle");
    reg_read(16'h0328, value_before);
    wait_streams_idle();
    stale_cycles = '{0, 0, 0, 0};
    watch_stale  = 1'b1;
    for (int source = 0; source < 3; source++) begin
      int start;
      stale_last[source] = -1;
      start = cycle;
      queue_stale(source);
      repeat (40) @(negedge clk);
      latency[source] = stale_last[source] - start;
      check(stale_last[source] >= 0, $sformatf("a %s was not counted as stale", source_name[source]));
    end
    $display("[%0d] stale count latency: tree %0d, DCPL %0d, wire pulse %0d cycles",
             cycle, latency[0], latency[1], latency[2]);
    latest = 0;
    for (int source = 0; source < 3; source++) if (latency[source] > latest) latest = latency[source];
    foreach (shots[i]) begin
      int target;
      target = cycle + latest + 2;
      while (cycle <= target) begin
        for (int source = 0; source < 3; source++)
          if (shots[i][source] && cycle == target - latency[source]) queue_stale(source);
        @(negedge clk);
      end
      repeat (40) @(negedge clk);
    end
    watch_stale = 1'b0;
    reg_read(16'h0328, value);
    $display("[%0d] stale: %0d cycles with one event, %0d with two, %0d with three, STALE up by %0d",
             cycle, stale_cycles[1], stale_cycles[2], stale_cycles[3], value - value_before);
    check(stale_cycles[3] == 3, $sformatf("%0d cycles with three stale events, expected 3", stale_cycles[3]));
    check(stale_cycles[2] == 6, $sformatf("%0d cycles with two stale events, expected 6", stale_cycles[2]));
    check(stale_cycles[1] == 3, $sformatf("%0d cycles with one stale event, expected 3", stale_cycles[1]));
    check(value - value_before == 24, $sformatf("STALE counted %0d of 24 stale events", value - value_before));
    idle_check("after the stale events");
    end_test();
  endtask


  always @(posedge clk) if (!rst && host_link_loss)
    foreach (cmds[c]) if (!cmds[c].done && !host_lost_at.exists(c)) host_lost_at[c] = cycle;

  // ------------------------------------------------------------------ counter cleared in the cycle of an event
  int clear_cycle = -1, bad_cycle = -1;
  always @(posedge clk) if (!rst) begin
    if (dut.status_write && dut.status_index == 6'h11) clear_cycle = cycle;
    if (dut.rx_bad) bad_cycle = cycle;
  end

  // A write that clears BAD_FRAMES and a bad frame on the completion input, started so that
  // the frame's end comes from three cycles before the write to three after it. Only an
  // event in the cycle of the write or later may be left in the counter.
  task automatic counter_clear_tests();
    logic [31:0] value;
    int tag, start, clear_latency, bad_latency, latest, target;
    bit met[int];

    begin_test("a bad frame in the cycle of the write that clears BAD_FRAMES is kept");
    wait_streams_idle();
    start = cycle;
    clear_cycle = -1;
    post_register(1'b1, 16'h0344, 32'h0, tag);
    repeat (60) @(negedge clk);
    clear_latency = clear_cycle - start;
    start = cycle;
    bad_cycle = -1;
    queue_bad_frames(0, 4, 1, 4);
    repeat (40) @(negedge clk);
    bad_latency = bad_cycle - start;
    check(clear_cycle >= 0 && bad_cycle >= 0, "the clearing write or the bad frame was not seen");
    latest = clear_latency > bad_latency ? clear_latency : bad_latency;
    for (int offset = -3; offset <= 3; offset++) begin
      target = cycle + latest + 4;
      clear_cycle = -1;
      bad_cycle   = -1;
      while (cycle <= target + 3) begin
        if (cycle == target - clear_latency) post_register(1'b1, 16'h0344, 32'h0, tag);
        if (cycle == target + offset - bad_latency) queue_bad_frames(0, 4, 1, 4);
        @(negedge clk);
      end
      repeat (60) @(negedge clk);
      reg_read(16'h0344, value);
      met[bad_cycle - clear_cycle] = 1'b1;
      check(value == ((bad_cycle >= clear_cycle) ? 32'd1 : 32'd0),
            $sformatf("BAD_FRAMES reads %0d after a bad frame %0d cycles from the write that clears it, expected %0d",
                      value, bad_cycle - clear_cycle, (bad_cycle >= clear_cycle) ? 1 : 0));
    end
    $display("[%0d] clear latency %0d, bad frame latency %0d cycles", cycle, clear_latency, bad_latency);
    check(met.exists(-1) && met.exists(0) && met.exists(1),
          "the bad frames did not meet the write a cycle before, in its cycle and a cycle after");
    end_test();
  endtask

  // ------------------------------------------------------------------ host loss in an engine pass
  // The watched pass is the first setup pass of a full-stripe write, which issues a
  // HOST_IN, counted from the take of its command, or the first progress pass of a one-chunk read after its chunk has landed,
  // which issues the HOST_OUT. The stage in which the engine sees the loss is noted, 0 for
  // select to 5 for commit, 6 after the pass and 7 before it.
  int  watch_cid = -1;
  int  watch_op;
  bit  watch_write;
  bit  watch_ready;          // the write taken by the walk stage or the read's chunk landed
  bit  watch_on, watch_over;
  int  watch_loss_stage;
  int  watch_jobs;           // HOST_IN and HOST_OUT jobs of the watched command

  always @(posedge clk) if (!rst && watch_cid >= 0) begin
    int s;
    if (dut.u_tree.info_write && parent_cid.exists(int'(dut.u_tree.info.parent)) &&
        parent_cid[int'(dut.u_tree.info.parent)] == watch_cid)
      watch_op = int'(dut.u_tree.info_op);
    s = -1;
    if (watch_on) for (int k = 1; k <= 5; k++) if (dut.u_tree.u_engine.stage[k]) s = k;
    if (!watch_on && !watch_over && watch_ready && dut.u_tree.u_engine.sel_pass &&
        int'(dut.u_tree.u_engine.sel_op) == watch_op &&
        (watch_write ? dut.u_tree.u_engine.sel_first : dut.u_tree.u_engine.sel_prog)) begin
      watch_on = 1'b1;
      s = 0;
    end
    if (dut.host_loss_engine && watch_loss_stage < 0) watch_loss_stage = s >= 0 ? s : watch_over ? 6 : 7;
    if (watch_on && dut.u_tree.u_engine.stage[5] && dut.u_tree.u_engine.fire) begin
      watch_on   = 1'b0;
      watch_over = 1'b1;
    end
    if (watch_write && dut.u_tree.command_take && int'(dut.u_tree.command_cid) == watch_cid) watch_ready = 1'b1;
    if (watch_op >= 0 && !watch_write && dut.u_tree.u_engine.stage[5] && dut.u_tree.u_engine.fire &&
        dut.u_tree.u_engine.p_kind == dut.u_tree.u_engine.PK_EVENT && int'(dut.u_tree.u_engine.p_op) == watch_op)
      watch_ready = 1'b1;
    if (job_valid && job_ready && int'(job.cid) == watch_cid && (job.kind == JOB_HOST_IN || job.kind == JOB_HOST_OUT))
      watch_jobs++;
  end

  task automatic host_loss_in_pass(bit write, int delay, inout logic [7:0] stages);
    int cid, waited;
    logic [31:0] dropped_before, dropped_after;
    string job_name;
    job_name = write ? "HOST_IN" : "HOST_OUT";
    reg_read(16'h030C, dropped_before);
    watch_op         = -1;
    watch_write      = write;
    watch_ready      = 1'b0;
    watch_on         = 1'b0;
    watch_over       = 1'b0;
    watch_loss_stage = -1;
    watch_jobs       = 0;
    if (write) begin
      host_in_hold = 1'b1;
      send_command(1, 1'b1, (40 + delay) * 6, 6, -1, 1'b0, ST_SUCCESS, cid);
    end else begin
      dcpl_hold = 1'b1;
      send_command(1, 1'b0, (40 + delay) * 6 + 2, 1, -1, 1'b0, ST_SUCCESS, cid);
    end
    watch_cid = cid;
    cmds[cid].drop_ok = 1'b1;
    waited = 0;
    while (!watch_ready && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    check(watch_ready, $sformatf("cid %0d never reached its %s pass", cid, job_name));
    repeat (delay) @(posedge clk);
    host_link_loss <= 1'b1;
    host_epoch     <= host_epoch + 3'd1;
    @(posedge clk);
    host_link_loss <= 1'b0;
    repeat (40) @(posedge clk);
    dcpl_hold    = 1'b0;
    host_in_hold = 1'b0;
    wait_tree_idle(20000);
    repeat (200) @(posedge clk);
    reg_read(16'h030C, dropped_after);
    $display("[%0d] %s pass, loss %0d cycles after the trigger: seen in stage %0d, %0d host jobs", cycle, job_name,
             delay, watch_loss_stage, watch_jobs);
    check(!cmds[cid].done, $sformatf("cid %0d completed after a host loss in stage %0d of its %s pass", cid,
                                     watch_loss_stage, job_name));
    check(dropped_after - dropped_before == 1,
          $sformatf("%0d completions dropped after a host loss in stage %0d of a %s pass, expected 1",
                    dropped_after - dropped_before, watch_loss_stage, job_name));
    if (watch_loss_stage <= 4)
      check(watch_jobs == 0, $sformatf("%0d %s jobs after the engine saw the host loss in stage %0d of the pass",
                                       watch_jobs, job_name, watch_loss_stage));
    if (watch_loss_stage == 5)
      check(watch_jobs == 1, $sformatf("%0d %s jobs from a pass that saw the host loss at its commit, expected 1",
                                       watch_jobs, job_name));
    if (watch_loss_stage >= 0 && watch_loss_stage < 8) stages[watch_loss_stage] = 1'b1;
    watch_cid = -1;
    forget_descs(cid);
  endtask

  task automatic host_pass_tests();
    logic [7:0] stages;
    for (int write = 0; write < 2; write++) begin
      begin_test($sformatf("host loss in each cycle of an engine pass that issues %s", write ? "HOST_IN" : "HOST_OUT"));
      stages = '0;
      for (int delay = 0; delay < (write ? 14 : 10); delay++) host_loss_in_pass(write, delay, stages);
      check(stages[5:0] == 6'h3F, $sformatf("host losses met the stages %b of the pass (commit to select)", stages[5:0]));
      idle_check("after the host losses in engine passes");
      check(lock_held == 0, $sformatf("%0d locks held after the host losses", lock_held));
      end_test();
    end
  endtask

  // ------------------------------------------------------------------ register queue
  // A forwarded register slave that holds ready low for ext_hold cycles after each take,
  // so the register bus is slower than the command stream.
  int ext_hold = 0;
  int ext_hold_left = 0;
  int ext_open = 0;
  always @(posedge clk) begin
    if (ext_req_valid && ext_req_ready) begin
      check(ext_open == 0, "a forwarded request was given while another one was open");
      ext_open++;
      if (ext_hold > 0) begin
        ext_req_ready <= 1'b0;
        ext_hold_left = ext_hold;
      end
    end else if (ext_hold_left > 0) begin
      ext_hold_left--;
      if (ext_hold_left == 0) ext_req_ready <= 1'b1;
    end
    if (ext_rsp_valid) ext_open--;
  end

  // answers in the order they leave, and the input stream held at each kind of frame
  int          answer_tags[$];
  logic [31:0] answer_words[$];
  logic [3:0]  in_type;
  int          held_at_register = 0;
  int          held_at_other = 0;
  int          register_frames_taken = 0;
  always @(posedge clk) begin
    if (host_regrsp_out_valid && host_regrsp_out_ready) begin
      if (host_regrsp_out.sof) answer_words = {};
      answer_words.push_back(host_regrsp_out.data);
      if (host_regrsp_out.eof && answer_words.size() == 4) begin
        frame_header_t h;
        h = {answer_words[1], answer_words[0]};
        answer_tags.push_back(int'(h.tag));
      end
    end
    if (host_cmd_in_valid) begin
      logic [3:0] word_type;
      word_type = host_cmd_in.sof ? host_cmd_in.data[3:0] : in_type;
      if (host_cmd_in.sof && host_cmd_in_ready) in_type <= host_cmd_in.data[3:0];
      if (!host_cmd_in_ready && !rst) begin
        if (word_type == FT_REGREQ) held_at_register++;
        else held_at_other++;
      end
      if (host_cmd_in_ready && host_cmd_in.eof && word_type == FT_REGREQ) register_frames_taken++;
    end
  end

  task automatic post_register(bit write, logic [15:0] addr, logic [31:0] wdata, output int tag);
    tag = reg_tag++;
    host_words.push_back({2'b10, header0(FT_REGREQ, host_epoch)});
    host_words.push_back({2'b00, header1(2, 18'(tag))});
    host_words.push_back({2'b00, write, 15'b0, addr});
    host_words.push_back({2'b01, wdata});
    eof_owner.push_back(0);
  endtask

  // Every posted request must be answered once, in the order posted, with its own data.
  task automatic expect_answers(int tags[$], logic [31:0] data[$], bit errors_expected[$], string what);
    int waited;
    waited = 0;
    while (answer_tags.size() < tags.size() && waited < 40000) begin
      @(posedge clk);
      waited++;
    end
    check(answer_tags.size() == tags.size(),
          $sformatf("%s: %0d answers for %0d requests", what, answer_tags.size(), tags.size()));
    foreach (tags[i]) begin
      if (i >= answer_tags.size()) break;
      check(answer_tags[i] == tags[i], $sformatf("%s: answer %0d names request %0d, expected %0d",
                                                 what, i, answer_tags[i], tags[i]));
      if (reg_rsp_data.exists(tags[i])) begin
        check(reg_rsp_data[tags[i]] == data[i], $sformatf("%s: request %0d answered %h, expected %h",
                                                          what, tags[i], reg_rsp_data[tags[i]], data[i]));
        check(reg_rsp_error[tags[i]] == errors_expected[i],
              $sformatf("%s: request %0d error bit %0b", what, tags[i], reg_rsp_error[tags[i]]));
      end
    end
    answer_tags = {};
  endtask

  task automatic register_queue_tests();
    int tags[$];
    logic [31:0] data[$];
    bit errors_expected[$];
    int tag, cid, sent, words_ahead;
    logic [31:0] control, value, commands_before;

    host_gaps = 1'b0;
    reg_read(16'h0200, control);

    // Eight forwarded reads that the slave answers slowly, then a one-block read. The
    // command frame must not wait behind them.
    begin_test("command behind eight forwarded register reads");
    ext_hold = 20;
    tags = {};
    data = {};
    errors_expected = {};
    answer_tags = {};
    held_at_other = 0;
    for (int i = 0; i < 8; i++) begin
      post_register(1'b0, 16'h0100 + 16'(4 * i), '0, tag);
      tags.push_back(tag);
      data.push_back({16'hE0E0, 16'h0100 + 16'(4 * i)});
      errors_expected.push_back(1'b0);
    end
    words_ahead = 8 * 4;
    sent = cycle;
    send_command(1, 1'b0, 40 * 6 + 2, 1, -1, 1'b0, ST_SUCCESS, cid);
    wait_done(cid, 20000);
    check(cmds[cid].t_eof >= 0 && cmds[cid].t_eof - sent <= words_ahead + 18 + 2,
          $sformatf("command frame ended %0d cycles after it was sent behind %0d register words",
                    cmds[cid].t_eof - sent, words_ahead));
    $display("[%0d] behind eight forwarded reads: frame end %0d cycles and first descriptor %0d cycles after the send",
             cycle, cmds[cid].t_eof - sent, cmds[cid].t_desc - sent);
    measure(cid);
    check(cmds[cid].t_desc - sent <= words_ahead + 18 + 2 + 31,
          $sformatf("first descriptor %0d cycles after the command was sent", cmds[cid].t_desc - sent));
    expect_answers(tags, data, errors_expected, "eight forwarded reads");
    check(held_at_other == 0, $sformatf("command words held for %0d cycles", held_at_other));
    end_test();

    // An own-range write behind slow forwarded requests takes effect before the command
    // behind it is checked, and that command is not held either.
    begin_test("enable cleared behind forwarded requests, command behind it");
    tags = {};
    data = {};
    errors_expected = {};
    answer_tags = {};
    held_at_other = 0;
    for (int i = 0; i < 4; i++) begin
      post_register(1'b0, 16'h0140 + 16'(4 * i), '0, tag);
      tags.push_back(tag);
      data.push_back({16'hE0E0, 16'h0140 + 16'(4 * i)});
      errors_expected.push_back(1'b0);
    end
    post_register(1'b1, 16'h0200, control & ~32'd1, tag);
    tags.push_back(tag);
    data.push_back('0);
    errors_expected.push_back(1'b0);
    post_register(1'b0, 16'h0200, '0, tag);
    tags.push_back(tag);
    data.push_back(control & ~32'd1);
    errors_expected.push_back(1'b0);
    words_ahead = 6 * 4;
    sent = cycle;
    send_command(1, 1'b0, 41 * 6, 1, -1, 1'b1, ST_INVALID_NS, cid);
    wait_done(cid, 20000);
    check(cmds[cid].status == ST_INVALID_NS,
          $sformatf("command behind the enable clear completed with status %h", cmds[cid].status));
    check(cmds[cid].t_eof >= 0 && cmds[cid].t_eof - sent <= words_ahead + 18 + 2,
          $sformatf("rejected command frame ended %0d cycles after it was sent", cmds[cid].t_eof - sent));
    expect_answers(tags, data, errors_expected, "enable clear");
    reg_write(16'h0200, control);
    reg_read(16'h0200, value);
    check(value == control, $sformatf("control of vd 1 reads %h after it was enabled again", value));
    check(held_at_other == 0, $sformatf("command words held for %0d cycles", held_at_other));
    end_test();

    // With the slave stalled, 18 requests are taken (one answered, one in service and 16
    // waiting) and the 19th waits at the input. The rest and a command follow once room
    // frees.
    begin_test("register queue full");
    ext_hold = 400;
    held_at_register = 0;
    register_frames_taken = 0;
    tags = {};
    data = {};
    errors_expected = {};
    answer_tags = {};
    held_at_other = 0;
    for (int i = 0; i < 24; i++) begin
      post_register(1'b0, 16'h0500 + 16'(4 * (i % 4)), '0, tag);
      tags.push_back(tag);
      data.push_back({16'hE0E0, 16'h0500 + 16'(4 * (i % 4))});
      errors_expected.push_back(1'b0);
    end
    post_register(1'b0, 16'h0200, '0, tag);
    tags.push_back(tag);
    data.push_back(control);
    errors_expected.push_back(1'b0);
    send_command(1, 1'b0, 42 * 6 + 1, 1, -1, 1'b0, ST_SUCCESS, cid);
    repeat (200) @(posedge clk);
    check(register_frames_taken == 18, $sformatf("%0d register requests taken with the slave stalled",
                                                 register_frames_taken));
    check(held_at_register > 50, $sformatf("input held %0d cycles at a register request", held_at_register));
    ext_hold = 20;
    wait_done(cid, 40000);
    measure(cid);
    expect_answers(tags, data, errors_expected, "queue full");
    check(held_at_other == 0, $sformatf("command words held for %0d cycles", held_at_other));
    end_test();

    // Only own-range writes reach the command path's counters.
    begin_test("forwarded writes leave the command counters alone");
    ext_hold = 0;
    reg_read(16'h0304, commands_before);
    check(commands_before != 0, "no command counted before the forwarded writes");
    reg_write(16'h0104, 32'h1);
    reg_write(16'h0124, 32'hFF);
    reg_write(16'h0504, 32'h1);
    reg_read(16'h0304, value);
    check(value == commands_before, $sformatf("COMMANDS reads %0d after forwarded writes, %0d before",
                                              value, commands_before));
    end_test();
  endtask
endmodule
