// Stand-in core for the link bench: both link units, a few registers and a descriptor pump
// Registers (byte address): 0x000-0x03C scratch, 0x100-0x13C host link unit, 0x200-0x23C
// drive link unit, 0x300 pump (write: read child for member data[2:0] at LBA data[31:8]),
// 0x304 DCPL count, 0x308 DRDATA count, 0x30C last DCPL word 1 with bit 16 aborted,
// 0x310 QREP count, 0x314 host {epoch, up}, 0x318 drive {epoch, up}.
module hba_core
  import hba_pkg::*;
#(
  parameter int PERST_HOLD_CYCLES = 5_000_000
) (
  input  logic        host_rx_clk,
  input  logic [15:0] host_rx_nib,
  output logic [3:0]  host_rx_dly_loadn,
  output logic [3:0]  host_rx_dly_move,
  output logic [3:0]  host_rx_dly_direction,
  input  logic [3:0]  host_rx_dly_cflag,
  input  logic        host_tx_clk,
  output logic [15:0] host_tx_nib,
  input  logic        drive_rx_clk,
  input  logic [31:0] drive_rx_nib,
  output logic [7:0]  drive_rx_dly_loadn,
  output logic [7:0]  drive_rx_dly_move,
  output logic [7:0]  drive_rx_dly_direction,
  input  logic [7:0]  drive_rx_dly_cflag,
  input  logic        drive_tx_clk,
  output logic [31:0] drive_tx_nib,
  input  logic        buf_clk,
  input  logic        cmd_clk,
  input  logic        mgmt_clk,
  input  logic        tx_pll_lock,
  input  logic        core_pll_lock,
  input  logic        board_rst_n,
  output logic        host_rx_phy_rst,
  output logic        drive_rx_phy_rst,
  output logic        tx_phy_rst,
  input  logic [7:0]  drive_present_n,
  output logic [7:0]  drive_perst_n,
  output logic [7:0]  drive_fault_led,
  output logic        host_bridge_rst_n,
  output logic        drive_bridge_rst_n,
  output logic        reload_n,
  output logic [3:0]  status_led,
  output logic        flash_csn,
  output logic        flash_sck,
  output logic [3:0]  flash_dq_o,
  output logic [3:0]  flash_dq_oe,
  input  logic [3:0]  flash_dq_i
);
  logic [link_pkg::RX_RESETS-1:0] host_rx_rst, drive_rx_rst;
  logic [link_pkg::TX_RESETS-1:0] host_tx_rst, drive_tx_rst;
  logic cmd_rst, board_cmd_rst, mgmt_rst;
  reset_sync #(.COPIES(link_pkg::RX_RESETS)) u_host_rx_rst (
    .clk(host_rx_clk), .rst_async(!board_rst_n), .rst(host_rx_rst));
  reset_sync #(.COPIES(link_pkg::RX_RESETS)) u_drive_rx_rst (
    .clk(drive_rx_clk), .rst_async(!board_rst_n), .rst(drive_rx_rst));
  reset_sync #(.COPIES(link_pkg::TX_RESETS)) u_host_tx_rst (
    .clk(host_tx_clk), .rst_async(!board_rst_n || !tx_pll_lock), .rst(host_tx_rst));
  reset_sync #(.COPIES(link_pkg::TX_RESETS)) u_drive_tx_rst (
    .clk(drive_tx_clk), .rst_async(!board_rst_n || !tx_pll_lock), .rst(drive_tx_rst));
  reset_sync u_cmd_rst (.clk(cmd_clk), .rst_async(!board_rst_n || !core_pll_lock), .rst(cmd_rst));
  reset_sync u_board_cmd_rst (.clk(cmd_clk), .rst_async(!board_rst_n), .rst(board_cmd_rst));
  reset_sync u_mgmt_rst (.clk(mgmt_clk), .rst_async(!board_rst_n || !core_pll_lock), .rst(mgmt_rst));

  // link units
  logic host_a_valid, host_a_ready, drive_a_valid, drive_b_valid;
  frame_word_t host_a_data, drive_a_data, drive_b_data;
  logic host_src_valid, host_src_ready, drive_src_valid, drive_src_ready;
  frame_word_t host_src_data, drive_src_data;
  logic host_up, drive_up;
  epoch_t host_epoch, drive_epoch;
  logic host_reg_valid, host_reg_ready, drive_reg_valid, drive_reg_ready;
  logic host_rsp_valid, drive_rsp_valid;
  reg_rsp_t host_rsp, drive_rsp;
  reg_req_t link_req;

  /* verilator lint_off PINCONNECTEMPTY */
  link_top #(.LANES(4)) u_host_link (
    .rx_clk(host_rx_clk), .rx_rst(host_rx_rst), .rx_nib(host_rx_nib),
    .rx_dly_loadn(host_rx_dly_loadn), .rx_dly_move(host_rx_dly_move),
    .rx_dly_direction(host_rx_dly_direction), .rx_dly_cflag(host_rx_dly_cflag),
    .tx_clk(host_tx_clk), .tx_rst(host_tx_rst), .tx_nib(host_tx_nib),
    .sink_a_clk(cmd_clk), .sink_a_rst(cmd_rst), .sink_a_valid(host_a_valid), .sink_a_ready(host_a_ready),
    .sink_a_data(host_a_data),
    .sink_b_clk(cmd_clk), .sink_b_rst(cmd_rst), .sink_b_valid(), .sink_b_ready(1'b1), .sink_b_data(),
    .src0_clk(cmd_clk), .src0_rst(cmd_rst), .src0_valid(host_src_valid), .src0_ready(host_src_ready),
    .src0_data(host_src_data),
    .src1_clk(cmd_clk), .src1_rst(cmd_rst), .src1_valid(1'b0), .src1_ready(), .src1_data('0),
    .src2_clk(cmd_clk), .src2_rst(cmd_rst), .src2_valid(1'b0), .src2_ready(), .src2_data('0),
    .core_clk(cmd_clk), .core_rst(cmd_rst), .core_board_rst(board_cmd_rst), .link_up(host_up), .epoch(host_epoch), .loss(),
    .epoch_advance(1'b0), .reg_req_valid(host_reg_valid), .reg_req_ready(host_reg_ready), .reg_req(link_req),
    .reg_rsp_valid(host_rsp_valid), .reg_rsp(host_rsp));

  link_top #(.LANES(8)) u_drive_link (
    .rx_clk(drive_rx_clk), .rx_rst(drive_rx_rst), .rx_nib(drive_rx_nib),
    .rx_dly_loadn(drive_rx_dly_loadn), .rx_dly_move(drive_rx_dly_move),
    .rx_dly_direction(drive_rx_dly_direction), .rx_dly_cflag(drive_rx_dly_cflag),
    .tx_clk(drive_tx_clk), .tx_rst(drive_tx_rst), .tx_nib(drive_tx_nib),
    .sink_a_clk(cmd_clk), .sink_a_rst(cmd_rst), .sink_a_valid(drive_a_valid), .sink_a_ready(1'b1),
    .sink_a_data(drive_a_data),
    .sink_b_clk(cmd_clk), .sink_b_rst(cmd_rst), .sink_b_valid(drive_b_valid), .sink_b_ready(1'b1),
    .sink_b_data(drive_b_data),
    .src0_clk(cmd_clk), .src0_rst(cmd_rst), .src0_valid(drive_src_valid), .src0_ready(drive_src_ready),
    .src0_data(drive_src_data),
    .src1_clk(cmd_clk), .src1_rst(cmd_rst), .src1_valid(1'b0), .src1_ready(), .src1_data('0),
    .src2_clk(cmd_clk), .src2_rst(cmd_rst), .src2_valid(1'b0), .src2_ready(), .src2_data('0),
    .core_clk(cmd_clk), .core_rst(cmd_rst), .core_board_rst(board_cmd_rst), .link_up(drive_up), .epoch(drive_epoch), .loss(),
    .epoch_advance(1'b0), .reg_req_valid(drive_reg_valid), .reg_req_ready(drive_reg_ready), .reg_req(link_req),
    .reg_rsp_valid(drive_rsp_valid), .reg_rsp(drive_rsp));
  /* verilator lint_on PINCONNECTEMPTY */

  // drive side counters
  logic [31:0] dcpl_count, drdata_count, qrep_count, last_dcpl;
  logic [2:0]  drive_word;
  logic [3:0]  drive_type;
  always_ff @(posedge cmd_clk) begin
    if (cmd_rst) begin
      dcpl_count <= '0;
      drdata_count <= '0;
      qrep_count <= '0;
      last_dcpl <= '0;
      drive_word <= '0;
      drive_type <= '0;
    end else begin
      if (drive_a_valid) begin
        drive_word <= drive_a_data.eof ? 3'd0 : (drive_word == 3'd7 ? drive_word : drive_word + 3'd1);
        if (drive_a_data.sof) drive_type <= drive_a_data.data[3:0];
        if (drive_type == FT_DCPL && drive_word == 3'd2) last_dcpl[16] <= drive_a_data.data[16];
        if (drive_type == FT_DCPL && drive_word == 3'd3) begin
          last_dcpl[10:0] <= drive_a_data.data[10:0];
          dcpl_count <= dcpl_count + 1;
        end
        if (drive_type == FT_QREP && drive_a_data.eof) qrep_count <= qrep_count + 1;
      end
      if (drive_b_valid && drive_b_data.sof) drdata_count <= drdata_count + 1;
    end
  end

  // host requests: one REGREQ at a time, answered by a REGRSP
  typedef enum logic [2:0] {R_HEADER, R_WORDS, R_ACCESS, R_LINK, R_LINK_WAIT, R_PUMP, R_ANSWER} reg_state_e;
  reg_state_e  reg_state;
  logic [2:0]  word_index;
  logic [3:0]  frame_type;
  logic [17:0] request_tag;
  logic [31:0] request_word0, request_data, answer;
  logic        answer_error;
  logic [31:0] scratch [16];
  logic [7:0]  child;
  logic [6:0]  child_gen;
  logic        link_drive;

  logic [15:0] address;
  logic        write;
  assign address = request_word0[15:0];
  assign write = request_word0[31];
  assign link_req = {write, address, request_data};
  assign host_a_ready = reg_state == R_HEADER || reg_state == R_WORDS;
  assign host_reg_valid = reg_state == R_LINK && !link_drive;
  assign drive_reg_valid = reg_state == R_LINK && link_drive;

  // frame senders
  logic [31:0] rsp_words [4];
  logic [31:0] desc_words [10];
  logic [2:0]  rsp_index;
  logic [3:0]  desc_index;
  logic        rsp_busy, desc_busy;
  assign host_src_valid = rsp_busy;
  assign host_src_data = {rsp_index == 3'd0, rsp_index == 3'd3, rsp_words[rsp_index]};
  assign drive_src_valid = desc_busy;
  assign drive_src_data = {desc_index == 4'd0, desc_index == 4'd9, desc_words[desc_index]};

  always_ff @(posedge cmd_clk) begin
    if (cmd_rst) begin
      reg_state <= R_HEADER;
      word_index <= '0;
      frame_type <= '0;
      request_tag <= '0;
      request_word0 <= '0;
      request_data <= '0;
      answer <= '0;
      answer_error <= 1'b0;
      child <= '0;
      child_gen <= '0;
      link_drive <= 1'b0;
      rsp_busy <= 1'b0;
      desc_busy <= 1'b0;
      rsp_index <= '0;
      desc_index <= '0;
      for (int i = 0; i < 16; i++) scratch[i] <= '0;
    end else begin
      if (rsp_busy && host_src_ready) begin
        rsp_index <= rsp_index + 3'd1;
        if (rsp_index == 3'd3) rsp_busy <= 1'b0;
      end
      if (desc_busy && drive_src_ready) begin
        desc_index <= desc_index + 4'd1;
        if (desc_index == 4'd9) desc_busy <= 1'b0;
      end

      case (reg_state)
        R_HEADER: if (host_a_valid) begin
          frame_type <= host_a_data.data[3:0];
          word_index <= 3'd1;
          reg_state <= host_a_data.eof ? R_HEADER : R_WORDS;
        end
        R_WORDS: if (host_a_valid) begin
          if (word_index == 3'd1) request_tag <= host_a_data.data[31:14];
          if (word_index == 3'd2) request_word0 <= host_a_data.data;
          if (word_index == 3'd3) request_data <= host_a_data.data;
          if (word_index != 3'd7) word_index <= word_index + 3'd1;
          if (host_a_data.eof) reg_state <= frame_type == FT_REGREQ ? R_ACCESS : R_HEADER;
        end
        R_ACCESS: begin
          answer <= '0;
          answer_error <= 1'b0;
          link_drive <= address[9:8] == 2'd2;
          if (address[15:10] != '0) answer_error <= 1'b1;
          if (address[15:10] == '0) begin
            case (address[9:8])
              2'd0: begin
                if (address[7:6] != 2'd0) answer_error <= 1'b1;
                else if (write) scratch[address[5:2]] <= request_data;
                else answer <= scratch[address[5:2]];
              end
              2'd3: case (address[7:2])
                6'd0: ;
                6'd1: answer <= dcpl_count;
                6'd2: answer <= drdata_count;
                6'd3: answer <= last_dcpl;
                6'd4: answer <= qrep_count;
                6'd5: answer <= {28'b0, host_epoch, host_up};
                6'd6: answer <= {28'b0, drive_epoch, drive_up};
                default: answer_error <= 1'b1;
              endcase
              default: ;
            endcase
          end
          if (address[15:10] == '0 && (address[9:8] == 2'd1 || address[9:8] == 2'd2)) reg_state <= R_LINK;
          else if (address[15:10] == '0 && address[9:2] == 8'hC0 && write) reg_state <= R_PUMP;
          else reg_state <= R_ANSWER;
        end
        R_LINK: if (link_drive ? drive_reg_ready : host_reg_ready) reg_state <= R_LINK_WAIT;
        R_LINK_WAIT: begin
          if (!link_drive && host_rsp_valid) begin
            answer <= host_rsp.rdata;
            answer_error <= host_rsp.error;
            reg_state <= R_ANSWER;
          end
          if (link_drive && drive_rsp_valid) begin
            answer <= drive_rsp.rdata;
            answer_error <= drive_rsp.error;
            reg_state <= R_ANSWER;
          end
        end
        R_PUMP: if (!desc_busy) begin
          desc_words[0] <= {25'b0, drive_epoch, FT_DESC};
          desc_words[1] <= {child_gen, child, 3'b0, 8'd8, 6'b0};
          desc_words[2] <= {1'b0, child_gen, child, 3'b0, 1'b1, 1'b0, request_data[2:0], NVME_READ};
          desc_words[3] <= 32'd1;
          desc_words[4] <= {8'b0, request_data[31:8]};
          desc_words[5] <= '0;
          desc_words[6] <= '0;
          desc_words[7] <= '0;
          desc_words[8] <= '0;
          desc_words[9] <= '0;
          desc_busy <= 1'b1;
          desc_index <= '0;
          child <= child + 8'd1;
          if (child == 8'hFF) child_gen <= child_gen + 7'd1;
          reg_state <= R_ANSWER;
        end
        R_ANSWER: if (!rsp_busy) begin
          rsp_words[0] <= {25'b0, host_epoch, FT_REGRSP};
          rsp_words[1] <= {request_tag, 8'd2, 6'b0};
          rsp_words[2] <= {15'b0, answer_error, address};
          rsp_words[3] <= write ? 32'b0 : answer;
          rsp_busy <= 1'b1;
          rsp_index <= '0;
          reg_state <= R_HEADER;
        end
        default: reg_state <= R_HEADER;
      endcase
    end
  end

  assign host_rx_phy_rst = !board_rst_n;
  assign drive_rx_phy_rst = !board_rst_n;
  assign tx_phy_rst = !board_rst_n;
  assign drive_perst_n = {8{!mgmt_rst}};
  assign drive_fault_led = ~drive_present_n;
  assign host_bridge_rst_n = !mgmt_rst;
  assign drive_bridge_rst_n = !mgmt_rst;
  assign reload_n = 1'b1;
  assign status_led = {2'b0, drive_up, host_up};
  assign flash_csn = 1'b1;
  assign flash_sck = 1'b0;
  assign flash_dq_o = '0;
  assign flash_dq_oe = '0;
  wire unused = &{1'b0, buf_clk, flash_dq_i, drive_b_data.eof, drive_b_data.data, drive_a_data.sof};
endmodule
