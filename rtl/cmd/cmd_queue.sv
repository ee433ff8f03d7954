// Child queue engine of one drive link member.
// Descriptors wait in order in one of two queues, the first children of their parents in
// a queue of their own. A child given to the link enters the table of outstanding
// children, which holds at most OUTSTANDING, and leaves it when its completion matches.
// A pop from the drive TX is applied a cycle late from a register, and the head reads
// as not valid until then. On a drive link loss every child queued or outstanding at that
// moment is reported failed, one a cycle, while children queued later stay.
module cmd_queue
  import hba_pkg::*;
  import cmd_pkg::*;
#(
  parameter int OUTSTANDING = 16
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         push_valid,
  input  logic         push_first,
  input  queue_entry_t push_entry,

  output logic         first_valid,
  output queue_entry_t first_head,
  input  logic         first_pop,
  output logic         norm_valid,
  output queue_entry_t norm_head,
  input  logic         norm_pop,
  output logic         room,

  input  logic         give_valid,
  input  child_ref_t   give,

  input  child_ref_t   cpl,
  output logic         cpl_match,
  input  logic         cpl_take,

  input  logic         loss,
  output logic         fail_valid,
  input  logic         fail_ready,
  output child_cpl_t   fail,
  output logic [4:0]   outstanding
);
  localparam int SLOT_LOG = $clog2(OUTSTANDING);

  // queues
  logic         first_in_ready, norm_in_ready;
  logic         first_out_valid, norm_out_valid;
  logic [7:0]   first_level;
  logic [9:0]   norm_level;
  logic         flush_first_pop, flush_norm_pop;
  logic         first_pop_q, norm_pop_q;

  // Pushes never find a queue full: every queued child holds one of the 256 child
  // entries, and each queue has room for more than its share.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_ready;
  assign unused_ready = first_in_ready & norm_in_ready;
  /* verilator lint_on UNUSEDSIGNAL */

  cmd_fifo #(.WIDTH($bits(queue_entry_t)), .DEPTH_LOG2(6)) u_first (
    .clk(clk), .rst(rst), .clear(1'b0),
    .in_valid(push_valid && push_first), .in_ready(first_in_ready), .in_data(push_entry),
    .out_valid(first_out_valid), .out_ready(first_pop_q || flush_first_pop), .out_data(first_head),
    .level(first_level));

  cmd_fifo #(.WIDTH($bits(queue_entry_t)), .DEPTH_LOG2(8)) u_norm (
    .clk(clk), .rst(rst), .clear(1'b0),
    .in_valid(push_valid && !push_first), .in_ready(norm_in_ready), .in_data(push_entry),
    .out_valid(norm_out_valid), .out_ready(norm_pop_q || flush_norm_pop), .out_data(norm_head),
    .level(norm_level));

  // outstanding children
  logic [OUTSTANDING-1:0]             table_valid;
  child_ref_t [OUTSTANDING-1:0]       table_child;
  logic [OUTSTANDING-1:0]             match, match_q;
  logic [OUTSTANDING-1:0]             free_slot;

  // The completion is compared a cycle before it can be taken, so cpl must hold for a
  // cycle first. A slot given in that cycle was free before, so it cannot match late.
  always_comb begin
    for (int i = 0; i < OUTSTANDING; i++)
      match[i] = table_valid[i] && table_child[i].child == cpl.child && table_child[i].gen == cpl.gen;
  end

  // A child is in the table at most once, so a match is one-hot. The lowest free slot and
  // the lowest pending flush are isolated one-hot through a carry chain.
  assign free_slot = ~table_valid & (table_valid + OUTSTANDING'(1));
  assign cpl_match = |match_q;

  // flush after a loss
  logic [OUTSTANDING-1:0] flush_table;
  logic [7:0]             flush_first_left;
  logic [9:0]             flush_norm_left;
  logic [SLOT_LOG-1:0]    flush_index;
  logic [OUTSTANDING-1:0] flush_pending, flush_slot;
  logic                   loss_q;

  assign flush_pending = flush_table & table_valid;
  assign flush_slot = flush_pending & ~(flush_pending - OUTSTANDING'(1));
  always_comb begin
    flush_index = '0;
    for (int i = OUTSTANDING - 1; i >= 0; i--) if (flush_pending[i]) flush_index = SLOT_LOG'(i);
  end

  logic       offer_valid, offer_room;
  child_cpl_t offer;

  always_comb begin
    offer_valid     = 1'b0;
    offer           = '0;
    offer.status    = ST_NS_NOT_READY;
    flush_first_pop = 1'b0;
    flush_norm_pop  = 1'b0;
    if (flush_pending != '0) begin
      offer_valid = 1'b1;
      offer.child = table_child[flush_index].child;
      offer.gen   = table_child[flush_index].gen;
    end else if (flush_first_left != '0 && first_out_valid && !first_pop_q) begin
      offer_valid     = 1'b1;
      offer.child     = first_head.child;
      offer.gen       = first_head.gen;
      flush_first_pop = offer_room;
    end else if (flush_norm_left != '0 && norm_out_valid && !norm_pop_q) begin
      offer_valid    = 1'b1;
      offer.child    = norm_head.child;
      offer.gen      = norm_head.gen;
      flush_norm_pop = offer_room;
    end
  end

  // Failed children leave through a two-entry queue whose room is a register, so the
  // completion merge's ready ends at this queue and never reaches the flush. A child in
  // it still counts as outstanding, or as queued, until it is reported.
  child_cpl_t [1:0] fail_store;
  logic [1:0]       fail_from_table;
  logic [1:0]       fail_count, fail_queued, fail_tabled;
  logic             offer_take, offer_from_table, fail_pop;

  assign offer_room       = fail_count != 2'd2;
  assign offer_take       = offer_valid && offer_room;
  assign offer_from_table = flush_pending != '0;
  assign fail_pop         = fail_valid && fail_ready;
  assign fail_valid       = fail_count != 2'd0;
  assign fail             = fail_store[0];

  // entries from the flushed queues and from the table, as they will be
  logic [1:0] fail_queued_next, fail_tabled_next;
  assign fail_queued_next = fail_queued + {1'b0, offer_take && !offer_from_table} -
                            {1'b0, fail_pop && !fail_from_table[0]};
  assign fail_tabled_next = fail_tabled + {1'b0, offer_take && offer_from_table} -
                            {1'b0, fail_pop && fail_from_table[0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      fail_count  <= '0;
      fail_queued <= '0;
      fail_tabled <= '0;
    end else begin
      fail_count  <= fail_count + {1'b0, offer_take} - {1'b0, fail_pop};
      fail_queued <= fail_queued_next;
      fail_tabled <= fail_tabled_next;
      if (fail_pop) begin
        fail_store[0]      <= fail_store[1];
        fail_from_table[0] <= fail_from_table[1];
      end
      if (offer_take) begin
        fail_store[1'(fail_count - {1'b0, fail_pop})]      <= offer;
        fail_from_table[1'(fail_count - {1'b0, fail_pop})] <= offer_from_table;
      end
    end
  end

  // a flag of its own keeps the two counters off the drive TX's take
  logic flushing;
  assign first_valid = first_out_valid && !flushing && !first_pop_q;
  assign norm_valid  = norm_out_valid && !flushing && !norm_pop_q;

  // Queue levels at a loss leave out a child popped in this cycle or the last one. The
  // three pops of a queue exclude each other, and the one from the take only selects
  // between levels computed from registers, which keeps the take off the adders.
  logic [7:0] first_level_less;
  logic [9:0] norm_level_less;
  logic       first_leaving, norm_leaving;
  assign first_level_less = first_level - 8'd1;
  assign norm_level_less  = norm_level - 10'd1;
  assign first_leaving    = first_pop || first_pop_q || flush_first_pop;
  assign norm_leaving     = norm_pop || norm_pop_q || flush_norm_pop;

  // next state of the table, which the flush snapshot and its stale bits follow
  logic [OUTSTANDING-1:0] table_next;
  always_comb begin
    table_next = table_valid;
    if (cpl_take) table_next = table_next & ~match_q;
    if (offer_take) table_next = table_next & ~flush_slot;
    if (give_valid) table_next = table_next | free_slot;
  end

  // outstanding children, with those that wait to be reported
  logic [4:0] table_total, table_spare;
  always_comb begin
    table_total = '0;
    for (int i = 0; i < OUTSTANDING; i++) table_total = table_total + {4'b0, table_valid[i]};
  end
  assign table_spare = 5'(OUTSTANDING) - table_total;
  assign outstanding = table_total + {3'b0, fail_tabled};

  // The flush takes the table as it will be after this cycle, so a child given in the
  // cycle of the loss went out in the old epoch too. So did one given in the next, which
  // the drive TX took in the cycle of the loss. A child held at a loss is only ever
  // reported failed, so its completion matches nothing from then on.
  logic [OUTSTANDING-1:0] flush_table_next;
  assign flush_table_next = loss ? table_next :
                            (flush_table | ((loss_q && give_valid) ? free_slot : '0)) &
                            table_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_pop_q      <= 1'b0;
      norm_pop_q       <= 1'b0;
      match_q          <= '0;
      room             <= 1'b0;
      table_valid      <= '0;
      flush_table      <= '0;
      flush_first_left <= '0;
      flush_norm_left  <= '0;
      flushing         <= 1'b0;
      loss_q           <= 1'b0;
    end else begin
      loss_q <= loss;
      first_pop_q <= first_pop;
      norm_pop_q  <= norm_pop;
      table_valid <= table_next;
      match_q     <= match & table_next & ~flush_table_next;
      // Room lags the table by a cycle, which is safe because a given descriptor keeps the
      // port busy for ten cycles.
      room        <= table_spare > {3'b0, fail_tabled};
      for (int i = 0; i < OUTSTANDING; i++) if (give_valid && free_slot[i]) table_child[i] <= give;
      if (flush_first_pop) flush_first_left <= flush_first_left - 8'd1;
      if (flush_norm_pop)  flush_norm_left  <= flush_norm_left - 10'd1;
      flush_table <= flush_table_next;
      flushing <= (flush_first_left - {7'b0, flush_first_pop}) != '0 ||
                  (flush_norm_left - {9'b0, flush_norm_pop}) != '0 || fail_queued_next != '0;
      if (loss) begin
        flush_first_left <= first_leaving ? first_level_less : first_level;
        flush_norm_left  <= norm_leaving ? norm_level_less : norm_level;
        flushing         <= (first_leaving ? first_level_less : first_level) != '0 ||
                            (norm_leaving ? norm_level_less : norm_level) != '0 ||
                            fail_queued_next != '0;
      end
    end
  end
endmodule
