// Table of stripes whose parity is in doubt.
// A lookup compares the key with every entry and registers the match vector, and the
// hit and a free entry are encoded a cycle later. The owner of the stripe's lock then
// marks, settles or removes an entry by index. The entries survive a reset of cmd_clk
// alone (only the board reset clears them), so a pending entry left by a lost operation
// simply becomes settled. A write that finds no free entry is counted for its virtual
// drive instead, and the drive is flagged whole only when such a write has to settle and
// still finds no room, or is lost in a reset of cmd_clk. A register write clears the flag.
module cmd_doubt
  import hba_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        board_rst,

  input  stripe_key_t lookup_key,
  output logic        lookup_hit,     // two cycles after the key
  output logic [4:0]  lookup_index,
  output logic        lookup_free,
  output logic [4:0]  free_index,

  input  logic        mark_valid,
  input  stripe_key_t mark_key,
  input  logic        mark_hit,       // the lookup's results for this key
  input  logic [4:0]  mark_index,
  input  logic        mark_free,
  input  logic [4:0]  mark_free_index,
  input  logic        mark_settle,    // the new entry is settled at once
  input  logic        unmarked_end,   // a write counted without a mark has finished
  input  logic        update_valid,
  input  logic [4:0]  update_index,
  input  logic        update_remove,  // otherwise settle

  input  logic [7:0]  overflow_clear,
  output logic [7:0]  overflow,
  output logic [5:0]  settled_count
);
  logic [31:0]        valid;
  logic [31:0]        pending;
  stripe_key_t [31:0] keys;

  // compare, then encode
  logic [31:0] match, match_q;
  always_comb
    for (int i = 0; i < 32; i++) match[i] = valid[i] && keys[i] == lookup_key;

  always_ff @(posedge clk) match_q <= match;

  logic       hit_now, free_now;
  logic [4:0] hit_index_now, free_index_now;
  cmd_first_one #(.GROUPS(4), .GROUP_SIZE(8)) u_match (.bits(match_q), .found(hit_now),  .index(hit_index_now));
  cmd_first_one #(.GROUPS(4), .GROUP_SIZE(8)) u_free  (.bits(~valid),  .found(free_now), .index(free_index_now));

  always_ff @(posedge clk) begin
    lookup_hit   <= hit_now;
    lookup_index <= hit_index_now;
    lookup_free  <= free_now;
    free_index   <= free_index_now;
  end

  // entries: only the board reset clears them
  logic       mark_new, mark_full;
  logic [7:0] vd_bit;
  assign mark_new  = !rst && mark_valid && !mark_hit && mark_free;
  assign mark_full = !rst && mark_valid && !mark_hit && !mark_free;
  assign vd_bit    = 8'b1 << mark_key[34:32];

  // writes under way without a mark, for each virtual drive
  logic [7:0][6:0] unmarked;
  logic [7:0]      unmarked_lost;
  always_comb
    for (int v = 0; v < 8; v++) unmarked_lost[v] = unmarked[v] != '0;

  always_ff @(posedge clk) begin
    if (board_rst) begin
      valid    <= '0;
      overflow <= '0;
    end else if (rst) begin
      overflow <= (overflow | unmarked_lost) & ~overflow_clear;
    end else begin
      if (mark_new) begin
        valid[mark_free_index] <= 1'b1;
        keys[mark_free_index]  <= mark_key;
      end
      if (update_valid && update_remove) valid[update_index] <= 1'b0;
      overflow <= (overflow | ((mark_full && mark_settle) ? vd_bit : 8'b0)) & ~overflow_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || board_rst) begin
      unmarked <= '0;
    end else begin
      for (int v = 0; v < 8; v++) begin
        if (mark_full && !mark_settle && vd_bit[v]) unmarked[v] <= unmarked[v] + 7'd1;
        if (unmarked_end && vd_bit[v])               unmarked[v] <= unmarked[v] - 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || board_rst) begin
      pending <= '0;
    end else begin
      if (mark_valid && mark_hit && !mark_settle) pending[mark_index] <= 1'b1;
      if (mark_new && !mark_settle)               pending[mark_free_index] <= 1'b1;
      if (update_valid)                           pending[update_index] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    logic [5:0] total;
    total = '0;
    for (int i = 0; i < 32; i++) total = total + {5'b0, valid[i] && !pending[i]};
    settled_count <= total;
  end
endmodule
