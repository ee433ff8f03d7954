// Link control in the core clock: epoch, loss detection and the register port.
// The epoch lives here and in the transmit domain. Our copy, and whether the link has been
// up in it, survive every reset but the board reset, so the transmit side learns the
// epoch from us after its own reset and we take it back from the transmit side after
// ours. A loss is declared when training has not come up within 100 us, and, once the
// link has been up in the current epoch, when the receive clock stops for 2 us or either
// link clock domain is reset. Counters are kept in the link clocks and copied here in
// turn, so a register read never waits for a link clock.
module link_core
  import hba_pkg::*;
  import link_pkg::*;
#(
  parameter bit INITIATOR = 1'b1,
  parameter int CORE_MHZ  = 75
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          board_rst,

  output tx_command_t   tx_command,
  input  logic          tx_report_valid,
  input  tx_report_t    tx_report_data,
  input  logic          rx_status_valid,
  input  rx_status_t    rx_status_data,
  input  logic          rx_alive,
  input  logic          rx_rst,

  output logic          link_up,
  output epoch_t        epoch,
  output logic          loss,
  input  logic          epoch_advance,

  input  logic          reg_req_valid,
  output logic          reg_req_ready,
  input  reg_req_t      reg_req,
  output logic          reg_rsp_valid,
  output reg_rsp_t      reg_rsp
);
  localparam int WATCHDOG    = 2 * CORE_MHZ;
  localparam int TRAIN_LIMIT = 100 * CORE_MHZ;

  // link clock copies, whose counter fields are kept in the value tables instead
  /* verilator lint_off UNUSEDSIGNAL */
  tx_report_t tx_report;
  logic       tx_seen;
  logic       tx_known_q;
  rx_status_t rx_status;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_report  <= '0;
      tx_seen    <= 1'b0;
      tx_known_q <= 1'b0;
      rx_status  <= '0;
    end else begin
      if (tx_report_valid) begin
        tx_report  <= tx_report_data;
        tx_seen    <= 1'b1;
        tx_known_q <= tx_report_data.known;
      end
      if (rx_status_valid) rx_status <= rx_status_data;
    end
  end

  // The copied values sit in LUT RAM, and an entry reads as zero until it has been
  // written since the last reset or clear.
  logic [15:0] tx_values [8];
  logic [31:0] rx_values [8];
  logic [7:0]  tx_written, rx_written;

  always_ff @(posedge clk) begin
    if (tx_report_valid) tx_values[tx_report_data.index] <= tx_report_data.value;
    if (rx_status_valid) rx_values[rx_status_data.index] <= rx_status_data.value;
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      tx_written <= '0;
      rx_written <= '0;
    end else begin
      if (tx_report_valid) tx_written[tx_report_data.index] <= 1'b1;
      if (rx_status_valid) rx_written[rx_status_data.index] <= 1'b1;
    end
  end

  // resets and clock of the receive side
  logic rx_in_reset, rx_in_reset_q;
  logic alive_sync, alive_q;
  sync_bit #(.RESET_VALUE(1'b1)) u_rx_rst (.clk(clk), .rst(rst), .d(rx_rst), .q(rx_in_reset));
  sync_bit u_alive (.clk(clk), .rst(rst), .d(rx_alive), .q(alive_sync));

  logic [7:0] watchdog_timer;
  logic       watchdog_armed;
  logic       watchdog_fire;
  assign watchdog_fire = watchdog_armed && watchdog_timer == 8'(WATCHDOG - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_in_reset_q  <= 1'b1;
      alive_q        <= 1'b0;
      watchdog_timer <= '0;
      watchdog_armed <= 1'b0;
    end else begin
      rx_in_reset_q <= rx_in_reset;
      alive_q       <= alive_sync;
      if (alive_sync != alive_q) begin
        watchdog_timer <= '0;
        watchdog_armed <= 1'b1;
      end else if (watchdog_fire) begin
        watchdog_armed <= 1'b0;
      end else if (watchdog_armed) begin
        watchdog_timer <= watchdog_timer + 8'd1;
      end
    end
  end

  // epoch and loss
  logic        known;
  logic        been_up;
  logic [1:0]  restart;
  logic        clear_toggle;
  logic        advance_pending;
  logic [13:0] train_timer;
  logic        train_fail, tx_was_reset, rx_was_reset, lost, adopt;
  logic        resume, resume_lost;

  assign link_up = known && tx_report.known && tx_report.state == LS_UP && tx_report.epoch == epoch;
  assign train_fail = train_timer == 14'(TRAIN_LIMIT - 1);
  assign tx_was_reset = tx_report_valid && tx_known_q && !tx_report_data.known;
  assign rx_was_reset = rx_in_reset && !rx_in_reset_q;
  assign lost = known && (train_fail || (been_up && (watchdog_fire || tx_was_reset || rx_was_reset)));
  assign adopt = !INITIATOR && known && tx_report.far_epoch_valid && tx_report.known
                 && tx_report.far_epoch != epoch;

  // The first report after our reset tells whether the transmit side still has the epoch.
  // If it was reset with us after the link was up, that is a loss.
  assign resume      = !known && tx_seen;
  assign resume_lost = resume && !tx_report.known && been_up;

  always_ff @(posedge clk) begin
    if (board_rst) begin
      epoch   <= '0;
      been_up <= 1'b0;
    end else if (!rst) begin
      if (resume && tx_report.known) begin
        epoch   <= tx_report.epoch;
        been_up <= tx_report.state == LS_UP || (been_up && tx_report.epoch == epoch);
      end else if (lost || resume_lost) begin
        been_up <= 1'b0;
        if (INITIATOR) epoch <= epoch + epoch_t'(1);
      end else if (known) begin
        if (link_up) been_up <= 1'b1;
        if (advance_pending) begin
          // Only the initiator owns the epoch, so a bridge ignores the request.
          if (INITIATOR) begin
            been_up <= 1'b0;
            epoch   <= epoch + epoch_t'(1);
          end
        end else if (adopt) begin
          been_up <= 1'b0;
          epoch   <= tx_report.far_epoch;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    loss <= 1'b0;
    if (rst) begin
      known           <= 1'b0;
      restart         <= '0;
      clear_toggle    <= 1'b0;
      advance_pending <= 1'b0;
      train_timer     <= '0;
    end else begin
      if (epoch_advance) advance_pending <= 1'b1;

      if (resume) begin
        known <= 1'b1;
        if (resume_lost) begin
          loss            <= 1'b1;
          advance_pending <= 1'b0;
        end
      end else if (known) begin
        if (link_up || train_fail) train_timer <= '0;
        else                       train_timer <= train_timer + 14'd1;

        if (lost) begin
          loss    <= 1'b1;
          if (!INITIATOR) restart <= restart + 2'd1;
          train_timer <= '0;
          advance_pending <= 1'b0;
        end else if (advance_pending) begin
          if (INITIATOR) train_timer <= '0;
          advance_pending <= 1'b0;
        end
      end

      if (clear) clear_toggle <= !clear_toggle;
    end
  end

  always_comb begin
    tx_command.known   = known;
    tx_command.epoch   = epoch;
    tx_command.restart = restart;
    tx_command.clear   = clear_toggle;
  end

  // loss counter
  logic [15:0] losses;
  always_ff @(posedge clk) begin
    if (rst || clear) losses <= '0;
    else if (loss && losses != 16'hFFFF) losses <= losses + 16'd1;
  end

  // register port
  // The port takes requests on a run flag of its own, which drops as soon as the reset
  // asserts and rises one cycle after it ends, so that ready is a register output and
  // not a gate on the reset net.
  logic       running;
  logic       accept;
  logic [3:0] offset;
  logic       unaligned;

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk or posedge rst) begin
    if (rst) running <= 1'b0;
    else     running <= 1'b1;
  end
  /* verilator lint_on SYNCASYNCNET */

  assign reg_req_ready = running;
  assign accept = reg_req_valid && reg_req_ready;
  assign offset = reg_req.addr[5:2];
  assign unaligned = reg_req.addr[1:0] != 2'b00;
  assign clear = accept && reg_req.write && !unaligned && offset == 4'hF && reg_req.wdata[0];

  // value tables by offset: 0x08 to 0x1C from the receive side, 0x20 to 0x2C from the
  // transmit side, and 0x34 and 0x38 from both
  logic [2:0]  rx_entry, tx_entry;
  logic [31:0] rx_value;
  logic [15:0] tx_value;

  always_comb begin
    rx_entry = 3'(offset - 4'h2);
    tx_entry = 3'(offset - 4'h8);
    if (offset == 4'hD) begin
      rx_entry = 3'd6;
      tx_entry = 3'd4;
    end else if (offset == 4'hE) begin
      rx_entry = 3'd7;
      tx_entry = 3'd5;
    end
    rx_value = rx_written[rx_entry] ? rx_values[rx_entry] : 32'd0;
    tx_value = tx_written[tx_entry] ? tx_values[tx_entry] : 16'd0;
  end

  logic [31:0] read_value;
  always_comb begin
    case (offset)
      4'h0: read_value = {21'd0, known && tx_report.known && rx_status.known, tx_report.ready,
                          rx_status.aligned, 1'b0, rx_status.step, 2'd0,
                          known ? tx_report.state : LS_DOWN};
      4'h1: read_value = {29'd0, epoch};
      4'h2, 4'h3, 4'h4, 4'h5, 4'h6, 4'h7: read_value = rx_value;
      4'h8, 4'h9, 4'hA, 4'hB: read_value = {16'd0, tx_value};
      4'hC: read_value = {16'd0, losses};
      4'hD, 4'hE: read_value = {tx_value, rx_value[15:0]};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_rsp_valid <= 1'b0;
      reg_rsp       <= '0;
    end else begin
      reg_rsp_valid <= accept;
      if (accept) begin
        reg_rsp.rdata <= (reg_req.write || unaligned) ? 32'd0 : read_value;
        reg_rsp.error <= unaligned || (reg_req.write && offset != 4'hF);
      end
    end
  end
endmodule
