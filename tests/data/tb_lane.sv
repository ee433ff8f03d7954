// Parity lanes against a software GF(2^8) model, through the port-B switch and real banks
module tb_lane;
  import hba_pkg::*;
  import dp_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  int errors = 0;

  // independent GF(2^8) arithmetic, polynomial 0x11D
  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    logic [7:0] product = 8'h00;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) product ^= a;
      a = a[7] ? ((a << 1) ^ 8'h1D) : (a << 1);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_pow2(int j);
    logic [7:0] value = 8'h01;
    for (int i = 0; i < j; i++) value = gf_mul(value, 8'h02);
    return value;
  endfunction

  function automatic logic [63:0] scale(logic [63:0] d, int j);
    logic [63:0] r;
    for (int b = 0; b < 8; b++) r[8*b +: 8] = gf_mul(d[8*b +: 8], gf_pow2(j));
    return r;
  endfunction

  // parity unit, port-B switch and banks
  logic        job_valid = 1'b0;
  logic        job_ready;
  parity_job_t job;
  logic        flush = 1'b0;
  logic        flushed;
  logic        ev_valid;
  logic        ev_ready = 1'b1;
  dp_event_t   ev;

  logic [7:0]         b_req_valid, b_req_ready, b_rsp_valid, b_rsp_error, b_ack_valid;
  bank_op_t [7:0]     b_req_op;
  logic [7:0][63:0]   b_rsp_data;
  logic [7:0]         bank_valid;
  bank_cmd_t [7:0]    bank_cmd;
  logic [7:0][2:0]    bank_tag;
  logic [7:0]         bank_rsp_valid, bank_rsp_we, bank_rsp_error;
  logic [7:0][2:0]    bank_rsp_tag;
  logic [7:0][63:0]   bank_rsp_data;

  dp_parity u_parity (
    .clk(clk), .rst(rst), .job_valid(job_valid), .job_ready(job_ready), .job(job),
    .flush(flush), .flushed(flushed), .ev_valid(ev_valid), .ev_ready(ev_ready), .ev(ev),
    .req_valid(b_req_valid), .req_ready(b_req_ready), .req_op(b_req_op),
    .rsp_valid(b_rsp_valid), .rsp_data(b_rsp_data), .rsp_error(b_rsp_error), .ack_valid(b_ack_valid)
  );

  dp_switch #(.REQUESTERS(8), .WRITES(8'b1010_1010)) u_switch (
    .clk(clk), .rst(rst), .req_valid(b_req_valid), .req_ready(b_req_ready), .req_op(b_req_op),
    .rsp_valid(b_rsp_valid), .rsp_data(b_rsp_data), .rsp_error(b_rsp_error), .ack_valid(b_ack_valid),
    .bank_valid(bank_valid), .bank_cmd(bank_cmd), .bank_tag(bank_tag),
    .bank_rsp_valid(bank_rsp_valid), .bank_rsp_we(bank_rsp_we), .bank_rsp_tag(bank_rsp_tag),
    .bank_rsp_data(bank_rsp_data), .bank_rsp_error(bank_rsp_error)
  );

  // port A belongs to the testbench
  logic [7:0]         a_valid = '0;
  bank_cmd_t [7:0]    a_cmd;
  logic [7:0]         a_rsp_valid;
  logic [7:0][63:0]   a_rsp_data;
  logic [7:0]         a_rsp_error;
  logic [7:0]         inject_armed = '0;
  logic [71:0]        inject_mask = '0;
  logic [7:0]         inject_done;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [1:0] rsp_valid, rsp_we, rsp_error, corrected, uncorrectable;
    logic [1:0][2:0] rsp_tag;
    logic [1:0][63:0] rsp_data;
    dp_bank u_bank (
      .clk(clk), .rst(rst),
      .cmd_valid({bank_valid[b], a_valid[b]}), .cmd({bank_cmd[b], a_cmd[b]}), .cmd_tag({bank_tag[b], 3'd0}),
      .rsp_valid(rsp_valid), .rsp_we(rsp_we), .rsp_tag(rsp_tag), .rsp_data(rsp_data), .rsp_error(rsp_error),
      .inject_armed(inject_armed[b]), .inject_mask(inject_mask), .inject_done(inject_done[b]),
      .corrected(corrected), .uncorrectable(uncorrectable)
    );
    assign bank_rsp_valid[b] = rsp_valid[1];
    assign bank_rsp_we[b]    = rsp_we[1];
    assign bank_rsp_tag[b]   = rsp_tag[1];
    assign bank_rsp_data[b]  = rsp_data[1];
    assign bank_rsp_error[b] = rsp_error[1];
    assign a_rsp_valid[b]    = rsp_valid[0] && !rsp_we[0];
    assign a_rsp_data[b]     = rsp_data[0];
    assign a_rsp_error[b]    = rsp_error[0];
  end

  // model of the buffer
  logic [63:0] model [32][512];
  bit          model_known [32];

  // Port A access, one word a cycle. Tasks drive on the falling edge: a process woken by
  // a rising edge can have its writes seen by the design at that same edge.
  task automatic write_slot(int slot, int first, int count);
    for (int w = first; w < first + count; w++) begin
      @(negedge clk);
      a_cmd[slot / 4] <= '{we: 1'b1, addr: 11'((slot % 4) * 512 + w), wdata: model[slot][w]};
      a_valid[slot / 4] <= 1'b1;
    end
    @(negedge clk);
    a_valid[slot / 4] <= 1'b0;
  endtask

  task automatic fill_slot(int slot, int kind);
    for (int w = 0; w < 512; w++) begin
      case (kind)
        0: model[slot][w] = {$urandom(), $urandom()};
        default: model[slot][w] = {8{8'(kind)}};
      endcase
    end
    model_known[slot] = 1'b1;
    write_slot(slot, 0, 512);
  endtask

  // expected contents worked out by hand, every byte the same
  function automatic void set_slot(int slot, logic [7:0] value);
    for (int w = 0; w < 512; w++) model[slot][w] = {8{value}};
  endfunction

  logic [63:0] read_back [512];
  logic        read_error [512];
  int          read_count;

  task automatic read_slot(int slot);
    int bank = slot / 4;
    read_count = 0;
    fork
      begin
        for (int w = 0; w < 512; w++) begin
          @(negedge clk);
          a_cmd[bank] <= '{we: 1'b0, addr: 11'((slot % 4) * 512 + w), wdata: '0};
          a_valid[bank] <= 1'b1;
        end
        @(negedge clk);
        a_valid[bank] <= 1'b0;
      end
      begin
        while (read_count < 512) begin
          @(posedge clk);
          if (a_rsp_valid[bank]) begin
            read_back[read_count] = a_rsp_data[bank];
            read_error[read_count] = a_rsp_error[bank];
            read_count++;
          end
        end
      end
    join
  endtask

  task automatic check_slot(int slot, string what);
    int bad = 0;
    read_slot(slot);
    for (int w = 0; w < 512; w++) begin
      if (read_back[w] !== model[slot][w]) begin
        if (bad < 4) $display("%s: slot %0d word %0d is %h, model %h", what, slot, w, read_back[w], model[slot][w]);
        bad++;
      end
    end
    if (bad != 0) begin
      errors++;
      $display("%s: slot %0d has %0d wrong words", what, slot, bad);
    end
  endtask

  // jobs, model updated in issue order
  task automatic send(parity_job_t j);
    @(negedge clk);
    job <= j;
    job_valid <= 1'b1;
    do @(posedge clk); while (!job_ready);
    @(negedge clk);
    job_valid <= 1'b0;
  endtask

  function automatic parity_job_t gen_job(int op, int sources[], int index[], int p, int q, bit q_enable);
    parity_job_t j = '0;
    j.fold = 1'b0;
    j.op = 6'(op);
    j.source_count = 3'(sources.size() - 1);
    for (int i = 0; i < sources.size(); i++) begin
      j.source_slot[i] = 5'(sources[i]);
      j.source_index[i] = 3'(index[i]);
    end
    j.p_slot = 5'(p);
    j.q_slot = 5'(q);
    j.q_enable = q_enable;
    return j;
  endfunction

  function automatic void model_gen(int sources[], int index[], int p, int q, bit q_enable);
    for (int w = 0; w < 512; w++) begin
      logic [63:0] pw = '0, qw = '0;
      for (int i = 0; i < sources.size(); i++) begin
        pw ^= model[sources[i]][w];
        qw ^= scale(model[sources[i]][w], index[i]);
      end
      model[p][w] = pw;
      if (q_enable) model[q][w] = qw;
    end
  endfunction

  function automatic parity_job_t fold_job(int op, int source, int j_index, int p, int q, bit p_only, bit q_only);
    parity_job_t j = '0;
    j.fold = 1'b1;
    j.op = 6'(op);
    j.source_slot[0] = 5'(source);
    j.source_index[0] = 3'(j_index);
    j.p_slot = 5'(p);
    j.q_slot = 5'(q);
    j.fold_p_only = p_only;
    j.fold_q_only = q_only;
    return j;
  endfunction

  function automatic void model_fold(int source, int j_index, int p, int q, bit p_only, bit q_only);
    for (int w = 0; w < 512; w++) begin
      if (!q_only) model[p][w] ^= model[source][w];
      if (!p_only) model[q][w] ^= scale(model[source][w], j_index);
    end
  endfunction

  // events
  dp_event_t events [$];
  always @(posedge clk) begin
    if (ev_valid && ev_ready) events.push_back(ev);
  end

  task automatic expect_events(int count, data_status_e status, int timeout_us);
    int waited = 0;
    while (events.size() < count && waited < timeout_us * 100) begin
      @(posedge clk);
      waited++;
    end
    if (events.size() != count) begin
      errors++;
      $display("expected %0d events, got %0d", count, events.size());
    end
    foreach (events[i]) begin
      if (events[i].kind != EV_PARITY_DONE || events[i].status != status) begin
        errors++;
        $display("event %0d: kind %0d status %0d, expected parity done with status %0d",
                 i, events[i].kind, events[i].status, status);
      end
    end
    events.delete();
  endtask

  // Lane stages against the term list they stand for: the issue and write flags, the
  // write phase, the read request registers, the Q matrix and the term ring seen by each
  // returning word, the word the write side offers from the result queue or straight
  // from the accumulators, the queue's stored flag and the count of words in flight.
  int stage_checks = 0;

  for (genvar l = 0; l < 4; l++) begin : g_stage_check
    int          returned_term = 0;
    bit          second_write = 1'b0;
    logic [127:0] words_done [$];
    int          in_flight = 0;

    always @(posedge clk) begin
      if (!rst) begin
        automatic logic expected_issuing = u_parity.g_lane[l].u_lane.state == 2'd1
                                           && !u_parity.g_lane[l].u_lane.stop
                                           && u_parity.g_lane[l].u_lane.issue_word != 10'd512;
        automatic logic [4:0] slot = u_parity.g_lane[l].u_lane.term_slot[u_parity.g_lane[l].u_lane.issue_term];
        automatic bank_op_t op = b_req_op[2*l];

        if (u_parity.g_lane[l].u_lane.writing !== (u_parity.g_lane[l].u_lane.state == 2'd1
                                                   && !u_parity.g_lane[l].u_lane.stop
                                                   && (u_parity.g_lane[l].u_lane.write_p
                                                       || u_parity.g_lane[l].u_lane.write_q))) begin
          errors++;
          $display("ERROR lane %0d: writing %b does not follow state, stop and job", l,
                   u_parity.g_lane[l].u_lane.writing);
        end
        if (u_parity.g_lane[l].u_lane.state == 2'd1) begin
          automatic logic expected_q = second_write || !u_parity.g_lane[l].u_lane.write_p;
          if (u_parity.g_lane[l].u_lane.doing_q !== expected_q
              || u_parity.g_lane[l].u_lane.last_phase !== (expected_q || !u_parity.g_lane[l].u_lane.write_q)) begin
            errors++;
            $display("ERROR lane %0d: doing_q %b last_phase %b, expected %b for a %s write", l,
                     u_parity.g_lane[l].u_lane.doing_q, u_parity.g_lane[l].u_lane.last_phase, expected_q,
                     second_write ? "second" : "first");
          end
        end
        if (u_parity.g_lane[l].u_lane.job_valid && u_parity.g_lane[l].u_lane.job_ready) second_write = 1'b0;
        else if (u_parity.g_lane[l].u_lane.result_pop) second_write = 1'b0;
        else if (b_req_valid[2*l+1] && b_req_ready[2*l+1]) second_write = 1'b1;
        if (u_parity.g_lane[l].u_lane.issuing !== expected_issuing) begin
          errors++;
          $display("ERROR lane %0d: issuing %b, state, stop and word say %b", l,
                   u_parity.g_lane[l].u_lane.issuing, expected_issuing);
        end
        if (b_req_valid[2*l] && (op.bank !== slot[4:2]
            || op.cmd.addr !== {slot[1:0], u_parity.g_lane[l].u_lane.issue_word[8:0]})) begin
          errors++;
          $display("ERROR lane %0d: read request bank %0d addr %h for term %0d of word %0d", l,
                   op.bank, op.cmd.addr, u_parity.g_lane[l].u_lane.issue_term,
                   u_parity.g_lane[l].u_lane.issue_word);
        end

        if (u_parity.g_lane[l].u_lane.job_valid && u_parity.g_lane[l].u_lane.job_ready) returned_term = 0;
        if (b_rsp_valid[2*l]) begin
          automatic int t = returned_term;
          if (u_parity.g_lane[l].u_lane.ring_power[0] !== u_parity.g_lane[l].u_lane.term_power[t]
              || u_parity.g_lane[l].u_lane.ring_p[0] !== u_parity.g_lane[l].u_lane.term_p[t]
              || u_parity.g_lane[l].u_lane.ring_q[0] !== u_parity.g_lane[l].u_lane.term_q[t]
              || u_parity.g_lane[l].u_lane.ring_first[0] !== (t == 0)
              || u_parity.g_lane[l].u_lane.ring_last[0] !== (t == int'(u_parity.g_lane[l].u_lane.last_term))) begin
            errors++;
            $display("ERROR lane %0d: term ring does not show term %0d", l, t);
          end
          for (int j = 0; j < 8; j++) begin
            automatic logic [63:0] column = scale(64'(1) << j, int'(u_parity.g_lane[l].u_lane.term_power[t]));
            for (int i = 0; i < 8; i++) begin
              if (u_parity.g_lane[l].u_lane.q_matrix[i][j] !== (u_parity.g_lane[l].u_lane.term_q[t] && column[i])) begin
                errors++;
                $display("ERROR lane %0d: Q matrix bit %0d,%0d wrong for term %0d", l, i, j, t);
              end
            end
          end
          returned_term = (t == int'(u_parity.g_lane[l].u_lane.last_term)) ? 0 : t + 1;
          stage_checks++;
        end

        // every finished word, in order, is what the write side offers
        if (u_parity.g_lane[l].u_lane.push) words_done.push_back({u_parity.g_lane[l].u_lane.acc_q,
                                                                  u_parity.g_lane[l].u_lane.acc_p});
        if (u_parity.g_lane[l].u_lane.result_valid) begin
          if (words_done.size() == 0 || u_parity.g_lane[l].u_lane.result !== words_done[0]) begin
            errors++;
            $display("ERROR lane %0d: result offered is not the oldest finished word", l);
          end
        end
        if (u_parity.g_lane[l].u_lane.result_pop && words_done.size() != 0) void'(words_done.pop_front());
        if (u_parity.g_lane[l].u_lane.job_valid && u_parity.g_lane[l].u_lane.job_ready) words_done.delete();

        // the stored flag and the in-flight count against the counts they replace
        if (u_parity.g_lane[l].u_lane.result_stored !== (u_parity.g_lane[l].u_lane.result_count != '0)) begin
          errors++;
          $display("ERROR lane %0d: result_stored %b with %0d results queued", l,
                   u_parity.g_lane[l].u_lane.result_stored, u_parity.g_lane[l].u_lane.result_count);
        end
        if (u_parity.g_lane[l].u_lane.state == 2'd1 && int'(u_parity.g_lane[l].u_lane.in_flight) != in_flight) begin
          errors++;
          $display("ERROR lane %0d: in_flight %0d, %0d words started and not yet popped", l,
                   u_parity.g_lane[l].u_lane.in_flight, in_flight);
        end
        if (u_parity.g_lane[l].u_lane.job_valid && u_parity.g_lane[l].u_lane.job_ready) begin
          in_flight = 0;
        end else begin
          if (u_parity.g_lane[l].u_lane.read_fire && u_parity.g_lane[l].u_lane.issue_term == 3'd0) in_flight++;
          if (u_parity.g_lane[l].u_lane.result_pop) in_flight--;
        end
      end
    end
  end

  initial begin
    automatic int src6[] = '{0, 4, 8, 12, 16, 20};
    automatic int idx6[] = '{0, 1, 2, 3, 4, 5};
    automatic int src4[] = '{1, 5, 9, 13};
    automatic int idx4[] = '{0, 1, 2, 3};
    time start;

    a_cmd = '0;
    repeat (10) @(negedge clk);
    rst <= 1'b0;
    repeat (300) @(posedge clk);   // table clear and reset release

    // hand-worked bytes: six chunks of 0x01 give P 0x00 and Q 0x3F (1^2^4^8^0x10^0x20)
    for (int i = 0; i < 6; i++) fill_slot(src6[i], 8'h01);
    set_slot(24, 8'h00);
    set_slot(28, 8'h3F);
    send(gen_job(1, src6, idx6, 24, 28, 1'b1));
    expect_events(1, DS_OK, 200);
    check_slot(24, "hand P of six 0x01");
    check_slot(28, "hand Q of six 0x01");

    // 0x80 in chunks 0 and 1: Q = 0x80 ^ 0x1D = 0x9D; 0x80 in chunk 5 alone: Q = 0xCD
    fill_slot(0, 8'h80);
    fill_slot(4, 8'h80);
    set_slot(24, 8'h00);
    set_slot(28, 8'h9D);
    send(gen_job(2, '{0, 4}, '{0, 1}, 24, 28, 1'b1));
    expect_events(1, DS_OK, 200);
    check_slot(24, "hand P of 0x80, 0x80");
    check_slot(28, "hand Q of 0x80, 0x80");
    fill_slot(20, 8'h80);
    set_slot(24, 8'h80);
    set_slot(28, 8'hCD);
    send(gen_job(3, '{20}, '{5}, 24, 28, 1'b1));
    expect_events(1, DS_OK, 200);
    check_slot(24, "hand P of 0x80 at index 5");
    check_slot(28, "hand Q of 0x80 at index 5");

    // random full chunks, 6+2 and 4+2, on four lanes at once
    for (int s = 0; s < 24; s++) fill_slot(s, 0);
    start = $time;
    send(gen_job(10, src6, idx6, 24, 28, 1'b1));
    model_gen(src6, idx6, 24, 28, 1'b1);
    send(gen_job(11, src4, idx4, 25, 29, 1'b1));
    model_gen(src4, idx4, 25, 29, 1'b1);
    send(gen_job(12, '{2, 6, 10, 14, 18}, '{4, 3, 2, 1, 0}, 26, 30, 1'b1));
    model_gen('{2, 6, 10, 14, 18}, '{4, 3, 2, 1, 0}, 26, 30, 1'b1);
    // RAID 5: Q slot must stay as it is
    fill_slot(31, 0);
    send(gen_job(13, '{3, 7, 11}, '{0, 1, 2}, 27, 31, 1'b0));
    model_gen('{3, 7, 11}, '{0, 1, 2}, 27, 31, 1'b0);
    expect_events(4, DS_OK, 400);
    $display("four generations in %0t", $time - start);
    for (int s = 24; s < 32; s++) check_slot(s, "generation");

    // folds of one operation, queued back to back, must run in order on one lane
    send(fold_job(20, 0, 2, 24, 28, 1'b0, 1'b0));
    model_fold(0, 2, 24, 28, 1'b0, 1'b0);
    send(fold_job(20, 5, 0, 24, 28, 1'b1, 1'b0));
    model_fold(5, 0, 24, 28, 1'b1, 1'b0);
    send(fold_job(20, 9, 0, 24, 28, 1'b0, 1'b1));
    model_fold(9, 0, 24, 28, 1'b0, 1'b1);
    send(fold_job(20, 24, 5, 25, 29, 1'b0, 1'b0));
    model_fold(24, 5, 25, 29, 1'b0, 1'b0);
    send(fold_job(21, 13, 3, 26, 30, 1'b0, 1'b0));
    model_fold(13, 3, 26, 30, 1'b0, 1'b0);
    expect_events(5, DS_OK, 800);
    for (int s = 24; s < 31; s++) check_slot(s, "fold");

    // One job alone on a lane, timed: it must run at one read and one write a cycle,
    // so a word costs as many cycles as its reads or its writes, whichever is more.
    begin
      time start_time;
      time limit;
      for (int kind = 0; kind < 3; kind++) begin
        start_time = $time;
        case (kind)
          0: begin
            send(gen_job(40, '{1}, '{2}, 25, 29, 1'b1));
            model_gen('{1}, '{2}, 25, 29, 1'b1);
          end
          1: begin
            send(fold_job(41, 5, 3, 25, 29, 1'b0, 1'b0));
            model_fold(5, 3, 25, 29, 1'b0, 1'b0);
          end
          default: begin
            send(fold_job(42, 9, 0, 25, 29, 1'b1, 1'b0));
            model_fold(9, 0, 25, 29, 1'b1, 1'b0);
          end
        endcase
        expect_events(1, DS_OK, 100);
        // 512 words at 2, 3 and 2 cycles, plus 60 cycles to fill and drain the pipeline
        limit = (kind == 1 ? 1536 : 1024) * 10 + 600;
        $display("lane: %s alone took %0t", kind == 0 ? "one-source generation" : kind == 1 ? "fold" : "P-only fold",
                 $time - start_time);
        if ($time - start_time > limit) begin
          errors++;
          $display("lane: job took %0t, limit %0t", $time - start_time, limit);
        end
      end
      check_slot(25, "timed P");
      check_slot(29, "timed Q");
    end

    // P and Q in the same bank as a source
    send(gen_job(30, '{0, 1, 4}, '{0, 1, 2}, 2, 3, 1'b1));
    model_gen('{0, 1, 4}, '{0, 1, 2}, 2, 3, 1'b1);
    expect_events(1, DS_OK, 400);
    check_slot(2, "same-bank P");
    check_slot(3, "same-bank Q");

    // double-bit error in a source stops the pass with ECC_ERROR
    @(negedge clk);
    inject_mask <= (72'h1 << 5) | (72'h1 << 40);
    inject_armed[4] <= 1'b1;
    write_slot(17, 100, 1);
    while (!inject_done[4]) @(negedge clk);
    inject_armed[4] <= 1'b0;
    send(gen_job(31, '{16, 17}, '{0, 1}, 26, 30, 1'b1));
    expect_events(1, DS_ECC_ERROR, 400);

    // a flush stops a running pass and cancels queued ones
    send(gen_job(32, src6, idx6, 24, 28, 1'b1));
    send(gen_job(32, src4, idx4, 25, 29, 1'b1));
    repeat (100) @(negedge clk);
    flush <= 1'b1;
    do @(negedge clk); while (!flushed);
    flush <= 1'b0;
    expect_events(2, DS_CANCELLED, 10);

    if (stage_checks == 0) begin
      errors++;
      $display("ERROR no returning word was checked against the term ring");
    end
    $display("lane: %0d errors, %0d returning words checked against the term ring", errors, stage_checks);
    if (errors != 0) $fatal(1, "lane: FAIL");
    $display("lane: PASS");
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "lane: time-out");
  end
endmodule
