// Loader alone: an epoch flush in the very cycle a frame is chosen must not split the frame,
// and a source 0 frame is not started before all of it is in the source FIFO
`timescale 1ps / 1ps
module load_tb
  import hba_pkg::*;
  import link_pkg::*;
;
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #3333 clk = !clk;

  logic                   flush = 1'b0, flush_next;
  logic [2:0]             source_valid, source_ready;
  frame_word_t [2:0]      source_data;
  logic                   ram_write;
  logic [REPLAY_LOG2-1:0] ram_addr;
  logic [31:0]            ram_data;
  logic [19:0]            table_entry_a;
  logic [REPLAY_LOG2:0]   table_ptr_b, head_ptr;
  seq_t                   next_seq;
  logic                   epoch_drop, source_drop;
  logic [4:0]             level0 = 5'd16;

  link_tx_load u_load (
    .clk(clk), .rst(rst), .flush(flush), .flush_next(flush_next), .hold(1'b0), .epoch(3'd2),
    .source_valid(source_valid), .source_ready(source_ready), .source_data(source_data),
    .source_level({5'd16, level0}), .source_reset(3'b000),
    .ram_write(ram_write), .ram_addr(ram_addr), .ram_data(ram_data),
    .table_index_a(next_seq[TABLE_LOG2-1:0] - TABLE_LOG2'(1)), .table_entry_a(table_entry_a),
    .table_index_b('0), .table_ptr_b(table_ptr_b),
    .head_ptr(head_ptr), .next_seq(next_seq),
    // every frame is acknowledged at once, so there is always room
    .tail_ptr(head_ptr), .tail_seq(next_seq), .busy(1'b0), .busy_ptr('0), .send_free(1'b1),
    .far_limit({4{6'd30}}), .far_known(4'b1111),
    .epoch_drop(epoch_drop), .source_drop(source_drop)
  );

  // Source 0 gives DESC frames back to back. Word 0 carries the frame number in bits
  // 31:18, which the loader copies and the sender would overwrite, and word 1 carries it
  // in the tag, so a frame whose two header words do not match was split.
  int serial = 0;
  int index = 0;
  always_comb begin
    source_valid = 3'b001;
    source_data = '0;
    source_data[0].sof = index == 0;
    source_data[0].eof = index == 9;
    case (index)
      0:       source_data[0].data = {14'(serial), 10'd0, 1'b0, 3'd2, FT_DESC};
      1:       source_data[0].data = {18'(serial), 8'd8, 6'd0};
      default: source_data[0].data = 32'(serial * 16 + index);
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst && source_valid[0] && source_ready[0]) begin
      index <= (index == 9) ? 0 : index + 1;
      if (index == 9) serial <= serial + 1;
    end
  end

  logic [31:0] ram [1 << REPLAY_LOG2];
  always_ff @(posedge clk) if (ram_write) ram[ram_addr] <= ram_data;

  // A flush in exactly the cycle in which the loader would take a frame's first word. The
  // loader chooses a cycle ahead, and the flush is announced a cycle ahead as the link's is.
  int picks = 0;
  int flushes = 0;
  logic choice;
  assign choice = !rst && u_load.state == 2'd0 && !u_load.parked && u_load.pick_candidate
                  && u_load.settled && !u_load.take && !u_load.moved;
  assign flush_next = choice && (picks % 3 == 2);
  always_ff @(posedge clk) flush <= flush_next;
  always_ff @(posedge clk) begin
    if (choice) begin
      picks <= picks + 1;
      if (flush_next) flushes <= flushes + 1;
    end
  end

  // Every committed frame starts with its own header, where the frame before it ended.
  int errors = 0;
  int committed = 0;
  seq_t seq_before;
  logic [REPLAY_LOG2:0] head_before;
  always @(posedge clk) begin
    if (!rst && u_load.commit) begin
      seq_before = next_seq;
      head_before = head_ptr;
      @(negedge clk);
      begin
        logic [REPLAY_LOG2-1:0] start;
        start = table_entry_a[8 +: REPLAY_LOG2];
        committed++;
        if (ram[start][31:18] != ram[start + 1][27:14] || ram[start][3:0] != FT_DESC
            || start != head_before[REPLAY_LOG2-1:0]) begin
          errors++;
          if (errors < 5)
            $display("FAIL frame of sequence %0d at %0d, head at %0d: word 0 %08x, word 1 %08x",
                     seq_before, start, head_before, ram[start], ram[start + 1]);
        end
      end
    end
  end

  // With the source FIFO showing fewer words than a DESC frame, no frame may be offered
  // once the level has passed the four registers on its way to the offer.
  bit short_fifo = 1'b0;
  int early_offers = 0;
  // The tail of a frame that a flush gave up has no sof, and is still taken and dropped.
  always_ff @(posedge clk)
    if (short_fifo && u_load.offer[0] && source_data[0].sof) early_offers <= early_offers + 1;

  initial begin
    int earlier;
    repeat (5) @(posedge clk);
    #1 rst = 1'b0;
    repeat (3000) @(posedge clk);
    if (flushes < 10) $fatal(1, "FAIL only %0d flushes met a frame choice", flushes);
    if (committed < 50) $fatal(1, "FAIL only %0d frames committed", committed);
    if (errors != 0) $fatal(1, "FAIL %0d frames split by a flush", errors);

    // short source FIFO
    level0 = 5'd9;
    repeat (8) @(posedge clk);
    short_fifo = 1'b1;
    repeat (300) @(posedge clk);
    short_fifo = 1'b0;
    if (early_offers != 0) $fatal(1, "FAIL %0d frames offered with 9 of their 10 words in the FIFO", early_offers);
    earlier = committed;
    level0 = 5'd10;
    repeat (300) @(posedge clk);
    if (committed - earlier < 10) $fatal(1, "FAIL only %0d frames committed once whole", committed - earlier);
    if (errors != 0) $fatal(1, "FAIL %0d frames split", errors);
    $display("PASS load: %0d frames committed, %0d flushes in the cycle of a frame choice", committed, flushes);
    $finish;
  end
endmodule
