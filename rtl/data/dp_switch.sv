// Switch from a set of requesters to one port of each of the eight banks
// Every requester fills its own queue in the middle under credits, and the banks of its
// first two entries sit in registers, so next cycle it offers its second entry while a
// granted first one leaves. The eight arbiters sit together beside the queues and work
// from registers only, and each grant is registered again on its way to its bank, so no
// path runs from the bank row into the arbitration loop. All banks have the same latency,
// so read data and write acknowledges come back in order.
module dp_switch #(
  parameter int                    REQUESTERS  = 4,
  parameter logic [REQUESTERS-1:0] WRITES      = '0   // set: only writes, clear: only reads
) (
  input  logic                                      clk,
  input  logic                                      rst,

  input  logic [REQUESTERS-1:0]                     req_valid,
  output logic [REQUESTERS-1:0]                     req_ready,
  // the direction comes from WRITES, and readers carry no data
  /* verilator lint_off UNUSEDSIGNAL */
  input  dp_pkg::bank_op_t [REQUESTERS-1:0]         req_op,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [REQUESTERS-1:0]                     rsp_valid,
  output logic [REQUESTERS-1:0][63:0]               rsp_data,
  output logic [REQUESTERS-1:0]                     rsp_error,
  output logic [REQUESTERS-1:0]                     ack_valid,

  output logic [7:0]                                bank_valid,
  output dp_pkg::bank_cmd_t [7:0]                   bank_cmd,
  output logic [7:0][dp_pkg::TAG_BITS-1:0]          bank_tag,
  input  logic [7:0]                                bank_rsp_valid,
  input  logic [7:0]                                bank_rsp_we,
  input  logic [7:0][dp_pkg::TAG_BITS-1:0]          bank_rsp_tag,
  input  logic [7:0][63:0]                          bank_rsp_data,
  input  logic [7:0]                                bank_rsp_error
);
  import dp_pkg::*;

  // A credit comes back six cycles after it was taken. Ten credits keep a requester at
  // one access a cycle with some slack for lost arbitration, and the queue RAM has room
  // for all of them and for the entry still being read after its grant.
  localparam int QUEUE_LOG2 = 4;
  localparam int CREDITS    = 10;
  localparam int COUNT_BITS = 5;

  // Grants and bank numbers are unpacked because Icarus indexes only the last dimension
  // of a packed array with a variable, and the loops below index both.
  logic [7:0][REQUESTERS-1:0]  grant;
  logic [REQUESTERS-1:0]       granted [8];    // grant of the last cycle
  logic [REQUESTERS-1:0]       taken;          // requester was granted last cycle
  logic [7:0]                  first_bank [REQUESTERS];    // first two queue entries,
  logic [7:0]                  second_bank [REQUESTERS];   // one-hot, zero when empty
  logic [REQUESTERS-1:0][10:0] offer_addr;     // entry granted two cycles ago
  logic [REQUESTERS-1:0][63:0] offer_wdata;

  // A requester offers to one bank a cycle, and the entry a bank granted is the first
  // one now, so a grant from any bank means the first entry was taken.
  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      taken[r] = 1'b0;
      for (int b = 0; b < 8; b++) taken[r] = taken[r] | granted[b][r];
    end
  end

  // port run flag, cleared at once by rst
  logic run;
  always_ff @(posedge clk or posedge rst) begin
    if (rst) run <= 1'b0;
    else     run <= 1'b1;
  end

  for (genvar r = 0; r < REQUESTERS; r++) begin : g_requester
    logic [COUNT_BITS-1:0] credits;
    logic                  credit_ok;
    logic                  take;
    logic                  in_valid;
    bank_op_t              in_op;
    logic                  credit_mid;
    logic                  credit_back;

    // requester side
    // The ready is registered and errs low by one cycle when a single credit is left and
    // none comes back, which keeps the credit adder out of the requester's logic.
    assign req_ready[r] = run && credit_ok;
    assign take = req_valid[r] && req_ready[r];

    always_ff @(posedge clk) begin
      if (rst) begin
        credits     <= COUNT_BITS'(CREDITS);
        credit_ok   <= 1'b1;
        in_valid    <= 1'b0;
        credit_mid  <= 1'b0;
        credit_back <= 1'b0;
      end else begin
        credits     <= credits - COUNT_BITS'(take) + COUNT_BITS'(credit_back);
        credit_ok   <= (credits > COUNT_BITS'(1)) || credit_back;
        in_valid    <= take;
        credit_mid  <= taken[r];
        credit_back <= credit_mid;
      end
      in_op <= req_op[r];
    end

    // Queue RAM. An entry stays in it until it has been granted and read out a cycle
    // later; only the banks of the first two are registered.
    logic [QUEUE_LOG2-1:0] write_ptr;
    logic [QUEUE_LOG2-1:0] head;
    logic [QUEUE_LOG2:0]   stored;
    logic [1:0]            loaded;
    logic [QUEUE_LOG2-1:0] load_ptr;
    logic [7:0]            bank_ram [1 << QUEUE_LOG2];
    logic [10:0]           addr_ram [1 << QUEUE_LOG2];
    logic [QUEUE_LOG2-1:0] offer_index;
    logic [7:0]            bank0, bank1;
    logic [7:0]            bank0_next, bank1_next;
    logic [7:0]            next_bank;
    logic                  load;
    logic [1:0]            kept;
    logic [1:0]            loaded_next;

    always_ff @(posedge clk) begin
      if (in_valid) begin
        bank_ram[write_ptr] <= 8'(1) << in_op.bank;
        addr_ram[write_ptr] <= in_op.cmd.addr;
      end
    end

    if (WRITES[r]) begin : g_data
      logic [63:0] data_ram [1 << QUEUE_LOG2];
      always_ff @(posedge clk) begin
        if (in_valid) data_ram[write_ptr] <= in_op.cmd.wdata;
        offer_wdata[r] <= data_ram[offer_index];
      end
    end else begin : g_no_data
      always_ff @(posedge clk) offer_wdata[r] <= '0;
    end

    always_ff @(posedge clk) begin
      offer_addr[r] <= addr_ram[offer_index];
    end

    // The entry to load next sits at head + loaded whether or not the first one leaves
    // this cycle, so the load does not wait for the grant. That pointer is registered
    // and the queue keeps the bank one-hot, because the queue RAM is placed apart from
    // the bank registers and its read was the longest path out of the arbiters.
    assign next_bank = bank_ram[load_ptr];
    assign kept = loaded - 2'(taken[r]);
    assign load = ({3'b000, loaded} < stored) && (kept != 2'd2);
    assign loaded_next = kept + 2'(load);

    always_comb begin
      bank0_next = bank0;
      bank1_next = bank1;
      if (taken[r]) bank0_next = (kept == 2'd1) ? bank1 : next_bank;
      else if (loaded == 2'd0) bank0_next = next_bank;
      if (kept == 2'd1) bank1_next = next_bank;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        write_ptr      <= '0;
        head           <= '0;
        stored         <= '0;
        loaded         <= '0;
        load_ptr       <= '0;
        first_bank[r]  <= '0;
        second_bank[r] <= '0;
      end else begin
        write_ptr      <= write_ptr + QUEUE_LOG2'(in_valid);
        head           <= head + QUEUE_LOG2'(taken[r]);
        stored         <= stored + (QUEUE_LOG2 + 1)'(in_valid) - (QUEUE_LOG2 + 1)'(taken[r]);
        loaded         <= loaded_next;
        load_ptr       <= head + QUEUE_LOG2'(taken[r]) + QUEUE_LOG2'(loaded_next);
        first_bank[r]  <= (loaded_next != 2'd0) ? bank0_next : 8'h00;
        second_bank[r] <= (loaded_next == 2'd2) ? bank1_next : 8'h00;
      end
      bank0       <= bank0_next;
      bank1       <= bank1_next;
      offer_index <= head + QUEUE_LOG2'(taken[r]);
    end
  end

  // Per-bank matrix arbiter: a grant is one wide AND over the other requesters, which
  // keeps the loop from one bank's grant to the next grant short. A granted requester
  // goes to the back one cycle late, from the registered grant, to keep the priority
  // update off that loop. It can win twice in a row at most, so every requester is still
  // served within 2 * REQUESTERS grants.
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [REQUESTERS-1:0] request;
    logic [REQUESTERS-1:0] beats [REQUESTERS];      // beats[i][j]: i wins over j, for i < j
    logic [REQUESTERS-1:0] issued;                  // grant of two cycles ago, at the bank
    bank_cmd_t             selected;
    logic [TAG_BITS-1:0]   winner;

    // What each requester offers to this bank, worked out here. A requester granted last
    // cycle, by whichever bank, now offers its second entry, and otherwise its first.
    always_comb begin
      for (int r = 0; r < REQUESTERS; r++) begin
        request[r] = taken[r] ? second_bank[r][b] : first_bank[r][b];
      end
    end

    always_comb begin
      for (int i = 0; i < REQUESTERS; i++) begin
        grant[b][i] = request[i];
        for (int j = 0; j < REQUESTERS; j++) begin
          if (j < i && request[j] && beats[j][i])  grant[b][i] = 1'b0;
          if (j > i && request[j] && !beats[i][j]) grant[b][i] = 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        for (int i = 0; i < REQUESTERS; i++) beats[i] <= '1;
        granted[b] <= '0;
      end else begin
        for (int i = 0; i < REQUESTERS; i++) begin
          for (int j = i + 1; j < REQUESTERS; j++) begin
            if (granted[b][i]) beats[i][j] <= 1'b0;
            if (granted[b][j]) beats[i][j] <= 1'b1;
          end
        end
        granted[b] <= grant[b];
      end
    end

    // Bank stage. The grant is registered once more here, a cycle's wire away from the
    // arbiters, and meets the entry that its requester read out in the meantime.
    always_comb begin
      selected = '0;
      winner = '0;
      for (int r = 0; r < REQUESTERS; r++) begin
        if (issued[r]) begin
          selected.we    = selected.we | WRITES[r];
          selected.addr  = selected.addr | offer_addr[r];
          selected.wdata = selected.wdata | offer_wdata[r];
          winner         = winner | TAG_BITS'(r);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        issued        <= '0;
        bank_valid[b] <= 1'b0;
      end else begin
        issued        <= granted[b];
        bank_valid[b] <= issued != '0;
      end
      bank_cmd[b] <= selected;
      bank_tag[b] <= winner;
    end
  end

  // responses, a register in the middle and one at the requester
  for (genvar r = 0; r < REQUESTERS; r++) begin : g_return
    logic        hit;
    logic [63:0] data;
    logic        error;
    logic        mid_hit;
    logic [63:0] mid_data;
    logic        mid_error;

    always_comb begin
      hit = 1'b0;
      data = '0;
      error = 1'b0;
      for (int b = 0; b < 8; b++) begin
        if (bank_rsp_valid[b] && bank_rsp_tag[b] == TAG_BITS'(r) && (bank_rsp_we[b] == WRITES[r])) begin
          hit = 1'b1;
          if (!WRITES[r]) begin
            data = data | bank_rsp_data[b];
            error = error | bank_rsp_error[b];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        mid_hit      <= 1'b0;
        rsp_valid[r] <= 1'b0;
        ack_valid[r] <= 1'b0;
      end else begin
        mid_hit      <= hit;
        rsp_valid[r] <= mid_hit && !WRITES[r];
        ack_valid[r] <= mid_hit && WRITES[r];
      end
      mid_data     <= data;
      mid_error    <= error;
      rsp_data[r]  <= mid_data;
      rsp_error[r] <= mid_error;
    end
  end
endmodule
