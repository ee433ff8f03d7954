// Loader alone: a flush must free the loader from a frame whose source never finishes it
`timescale 1ps / 1ps
module load_cut_tb
  import hba_pkg::*;
  import link_pkg::*;
;
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #3333 clk = !clk;

  logic                   flush = 1'b0, flush_next = 1'b0;
  logic [2:0]             source_valid, source_ready;
  frame_word_t [2:0]      source_data;
  logic                   ram_write;
  logic [REPLAY_LOG2-1:0] ram_addr;
  logic [31:0]            ram_data;
  logic [19:0]            table_entry_a;
  logic [REPLAY_LOG2:0]   table_ptr_b, head_ptr;
  seq_t                   next_seq;
  logic                   epoch_drop, source_drop;

  link_tx_load u_load (
    .clk(clk), .rst(rst), .flush(flush), .flush_next(flush_next), .hold(1'b0), .epoch(3'd2),
    .source_valid(source_valid), .source_ready(source_ready), .source_data(source_data),
    .source_level({2{5'd16}}), .source_reset(3'b000),
    .ram_write(ram_write), .ram_addr(ram_addr), .ram_data(ram_data),
    .table_index_a(next_seq[TABLE_LOG2-1:0] - TABLE_LOG2'(1)), .table_entry_a(table_entry_a),
    .table_index_b('0), .table_ptr_b(table_ptr_b),
    .head_ptr(head_ptr), .next_seq(next_seq),
    .tail_ptr(head_ptr), .tail_seq(next_seq), .busy(1'b0), .busy_ptr('0), .send_free(1'b1),
    .far_limit({4{6'd30}}), .far_known(4'b1111),
    .epoch_drop(epoch_drop), .source_drop(source_drop)
  );

  always_ff @(posedge clk) flush <= flush_next;

  // Each source gives the words of its script up to offered[s]. No source is ever reset,
  // so a frame that stops short is cut the way a reset on the far side of a source
  // crossing cuts it.
  frame_word_t script [3][1024];
  int          written [3];
  int          head [3];
  int          offered [3];

  initial for (int s = 0; s < 3; s++) begin
    written[s] = 0;
    head[s] = 0;
    offered[s] = 0;
  end

  for (genvar s = 0; s < 3; s++) begin : g_source
    assign source_valid[s] = head[s] < offered[s];
    assign source_data[s]  = script[s][head[s] % 1024];
    always @(posedge clk) if (source_valid[s] && source_ready[s]) head[s] <= head[s] + 1;
  end

  // A frame with the tag in header word 1, and the tag and word number in the payload.
  task automatic add_frame(int s, logic [3:0] frame_type, int tag, int words = -1);
    int length;
    length = frame_words(frame_type);
    if (words < 0) words = length + 2;
    for (int i = 0; i < words; i++) begin
      frame_word_t word;
      word.sof = i == 0;
      word.eof = i == length + 1;
      case (i)
        0:       word.data = {14'd0, 10'd0, 1'b0, 3'd2, frame_type};
        1:       word.data = {18'(tag), 8'(length), 6'd0};
        default: word.data = 32'(tag * 256 + i);
      endcase
      script[s][written[s]] = word;
      written[s]++;
    end
  endtask

  task automatic offer_all(int s);
    @(negedge clk) offered[s] = written[s];
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic flush_now();
    @(negedge clk) flush_next = 1'b1;
    @(negedge clk) flush_next = 1'b0;
  endtask

  // tags of committed frames, read back from the replay buffer
  logic [31:0] ram [1 << REPLAY_LOG2];
  always_ff @(posedge clk) if (ram_write) ram[ram_addr] <= ram_data;

  int committed [$];
  int source_drops = 0;
  int epoch_drops = 0;
  always @(posedge clk) begin
    if (!rst && source_drop) source_drops++;
    if (!rst && epoch_drop) epoch_drops++;
    if (!rst && u_load.commit) begin
      @(negedge clk);
      committed.push_back(int'(ram[REPLAY_LOG2'(table_entry_a[8 +: REPLAY_LOG2] + 1)][31:14]));
    end
  end

  int errors = 0;
  task automatic fail(string what);
    errors++;
    $display("%0t FAIL %s", $time, what);
  endtask

  function automatic bit was_committed(int tag);
    foreach (committed[i]) if (committed[i] == tag) return 1'b1;
    return 1'b0;
  endfunction

  task automatic expect_committed(int tag, string what);
    if (!was_committed(tag)) fail($sformatf("frame %0h not committed (%s)", tag, what));
  endtask

  initial begin
    repeat (5) @(posedge clk);
    #1 rst = 1'b0;
    wait_cycles(10);

    // A data frame stops after its sixth word and never goes on.
    add_frame(2, FT_DWDATA, 'h100, 6);
    offer_all(2);
    wait_cycles(50);
    if (u_load.state != 2'd1) fail("the loader is not loading the cut data frame");
    flush_now();
    add_frame(0, FT_DESC, 'h101);
    offer_all(0);
    wait_cycles(200);
    expect_committed('h101, "descriptor after a flush that met a cut data frame");

    // The rest of a frame given up at a flush comes later and is dropped uncounted.
    begin
      int start;
      start = written[2];
      add_frame(2, FT_DWDATA, 'h102);
      @(negedge clk) offered[2] = start + 6;
    end
    wait_cycles(50);
    flush_now();
    wait_cycles(20);
    add_frame(2, FT_DWDATA, 'h103);
    offer_all(2);
    wait_cycles(600);
    if (was_committed('h102)) fail("frame 102, given up at the flush, was committed");
    expect_committed('h103, "data frame after the rest of one given up");

    // A descriptor passes a data frame and stops short. The flush gives up both.
    add_frame(2, FT_DWDATA, 'h104, 8);
    offer_all(2);
    wait_cycles(30);
    add_frame(0, FT_DESC, 'h105, 4);
    offer_all(0);
    wait_cycles(50);
    if (!u_load.parked) fail("the data frame was not passed");
    flush_now();
    add_frame(1, FT_DESC, 'h106);
    offer_all(1);
    wait_cycles(200);
    expect_committed('h106, "descriptor after a flush that met a passing frame cut short");
    add_frame(0, FT_DESC, 'h107);
    add_frame(2, FT_DWDATA, 'h108);
    offer_all(0);
    offer_all(2);
    wait_cycles(600);
    expect_committed('h107, "source 0 after its cut frame");
    expect_committed('h108, "source 2 after its cut frame");

    if (source_drops != 0) fail($sformatf("%0d source frames counted as dropped", source_drops));
    if (epoch_drops != 0) fail($sformatf("%0d source frames counted as dropped for their epoch", epoch_drops));
    if (errors != 0) $fatal(1, "FAIL load_cut: %0d errors, %0d frames committed", errors, committed.size());
    $display("PASS load_cut: %0d frames committed, none held by a cut frame", committed.size());
    $finish;
  end
endmodule
