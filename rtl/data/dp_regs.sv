// Data path registers: ECC and frame-drop counters, error injection
module dp_regs (
  input  logic                clk,
  input  logic                rst,

  input  logic                req_valid,
  output logic                req_ready,
  input  hba_pkg::reg_req_t   req,
  output logic                rsp_valid,
  output hba_pkg::reg_rsp_t   rsp,

  input  logic [7:0][1:0]     corrected,
  input  logic [7:0][1:0]     uncorrectable,
  input  logic                wdata_unmatched,
  input  logic                drdata_unmatched,
  input  logic                wdata_bad,
  input  logic                drdata_bad,
  input  logic                flushing,

  output logic [7:0]          inject_armed,
  output logic [71:0]         inject_mask,
  input  logic [7:0]          inject_done
);
  localparam logic [15:0] A_STATUS    = 16'h0000;
  localparam logic [15:0] A_INJECT    = 16'h0004;
  localparam logic [15:0] A_COUNTERS  = 16'h0040;

  // counters from 0x40: eight corrected, eight uncorrectable, WDATA and DRDATA
  // unmatched, WDATA and DRDATA malformed
  localparam int COUNTERS = 20;

  logic [COUNTERS-1:0][31:0] count;
  logic [COUNTERS-1:0][1:0]  step;
  logic [COUNTERS-1:0]       clear;

  // generated, because Icarus takes a loop variable only in the last index of a packed array
  for (genvar b = 0; b < 8; b++) begin : g_bank
    assign step[b]     = 2'(corrected[b][0]) + 2'(corrected[b][1]);
    assign step[8 + b] = 2'(uncorrectable[b][0]) + 2'(uncorrectable[b][1]);
  end
  assign step[16] = 2'(wdata_unmatched);
  assign step[17] = 2'(drdata_unmatched);
  assign step[18] = 2'(wdata_bad);
  assign step[19] = 2'(drdata_bad);

  logic write_fire;
  logic read_fire;
  assign req_ready = !rst;
  assign write_fire = req_valid && req_ready && req.write;
  assign read_fire = req_valid && req_ready;

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) clear[i] = write_fire && (req.addr == A_COUNTERS + 16'(4 * i));
  end

  // counts saturate, a write of any value clears
  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (rst || clear[i]) begin
        count[i] <= '0;
      end else if (step[i] != 2'd0) begin
        if (count[i] > 32'hFFFF_FFFD && step[i] == 2'd2) count[i] <= 32'hFFFF_FFFF;
        else if (count[i] != 32'hFFFF_FFFF) count[i] <= count[i] + 32'(step[i]);
      end
    end
  end

  // injection: first bit [6:0] with enable [7], second bit [14:8] with enable [15],
  // bank [18:16], armed [31] until the next write to that bank has taken the flips
  logic [18:0] inject;
  logic        armed;

  always_ff @(posedge clk) begin
    if (rst) begin
      inject <= '0;
      armed  <= 1'b0;
    end else if (write_fire && req.addr == A_INJECT) begin
      inject <= req.wdata[18:0];
      armed  <= req.wdata[31];
    end else if (inject_done[inject[18:16]]) begin
      armed <= 1'b0;
    end
  end

  always_comb begin
    inject_mask = '0;
    for (int i = 0; i < 72; i++) begin
      if ((inject[7] && inject[6:0] == 7'(i)) || (inject[15] && inject[14:8] == 7'(i))) inject_mask[i] = 1'b1;
    end
    inject_armed = '0;
    inject_armed[inject[18:16]] = armed;
  end

  // reads answer in the next cycle
  logic [31:0] rdata;
  logic        miss;

  always_comb begin
    rdata = '0;
    miss  = 1'b0;
    if (req.addr == A_STATUS) begin
      rdata = {30'h0, armed, flushing};
    end else if (req.addr == A_INJECT) begin
      rdata = {armed, 12'h000, inject};
    end else if (req.addr >= A_COUNTERS && req.addr < A_COUNTERS + 16'(4 * COUNTERS)
                 && req.addr[1:0] == 2'b00) begin
      rdata = count[5'((req.addr - A_COUNTERS) >> 2)];
    end else begin
      miss = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) rsp_valid <= 1'b0;
    else     rsp_valid <= read_fire;
    rsp.error <= miss;
    rsp.rdata <= req.write ? 32'h0 : rdata;
  end
endmodule
