// Unit testbench of the management block and the reset controller
`timescale 1ns / 1ps
module mgmt_tb;
  import hba_pkg::*;

  localparam int SECTOR_LOG2    = 10;
  localparam int UPDATE_SECTORS = 4;
  localparam int SECTOR_BYTES   = 1 << SECTOR_LOG2;
  localparam int IMAGE_BYTES    = UPDATE_SECTORS * SECTOR_BYTES;
  localparam int PERST_HOLD     = 200;
  // sideband timing in mgmt_clk cycles: a tick, the hold and the debounce
  localparam int TICK           = PERST_HOLD / 100;
  localparam int HOLD           = 100 * TICK;
  localparam int DEBOUNCE       = 10 * TICK;

  // register offsets and values under test
  localparam logic [15:0] ID = 16'h00, SCRATCH = 16'h04, RESET = 16'h08, SIDEBAND = 16'h0C,
                          FAULT_LED = 16'h10, PRESENT = 16'h14, STATUS = 16'h18, TIME = 16'h1C,
                          LOG_STATUS = 16'h20, LOG_TOTAL = 16'h24, LOG_INDEX = 16'h28,
                          LOG_TIME = 16'h2C, LOG_EVENT = 16'h30, LOG_CONTROL = 16'h34,
                          FLASH_COMMAND = 16'h40, FLASH_STATUS = 16'h44, FLASH_ADDRESS = 16'h48,
                          FLASH_LENGTH = 16'h4C, FLASH_EXPECT = 16'h50, FLASH_CRC = 16'h54,
                          FLASH_RESULT = 16'h58, FLASH_INDEX = 16'h5C, FLASH_DATA = 16'h60,
                          FLASH_CONFIG = 16'h64, RELOAD = 16'h70;
  localparam int CMD_READ_ID = 1, CMD_READ_STATUS = 2, CMD_READ_PAGE = 3, CMD_VERIFY = 4,
                 CMD_PROGRAM_PAGE = 5, CMD_UPDATE_ERASE = 6;
  localparam int ERR_NONE = 0, ERR_BUSY = 1, ERR_REGION = 2, ERR_ORDER = 3, ERR_ALIGN = 4, ERR_COMMAND = 5;

  int passed = 0;
  int failed = 0;

  task automatic check(input logic condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("mgmt: FAIL %s at %0t", what, $time);
    end
  endtask

  // clocks
  logic mgmt_clk = 0, cmd_clk = 0, buf_clk = 0, host_rx_clk = 0, drive_rx_clk = 0,
        host_tx_clk = 0, drive_tx_clk = 0;
  always #10    mgmt_clk = !mgmt_clk;
  always #6.667 cmd_clk = !cmd_clk;
  always #5     buf_clk = !buf_clk;
  always #3.3   host_rx_clk = !host_rx_clk;
  always #3.4   drive_rx_clk = !drive_rx_clk;
  always #3.333 host_tx_clk = !host_tx_clk;
  always #3.333 drive_tx_clk = !drive_tx_clk;

  // resets
  logic board_rst_n = 0;
  logic tx_pll_lock = 0;
  logic core_pll_lock = 0;
  logic host_link_loss = 0;
  logic drive_link_loss = 0;
  logic [6:0] domain_reset_request;
  logic [6:0] domain_reset_held;
  logic host_rx_rst, drive_rx_rst, host_tx_rst, drive_tx_rst, buf_rst, cmd_rst, mgmt_rst;
  logic [6:0] domain_rst;
  assign domain_rst = {mgmt_rst, cmd_rst, buf_rst, drive_tx_rst, host_tx_rst, drive_rx_rst, host_rx_rst};

  reset_ctrl u_resets (
    .host_rx_clk, .drive_rx_clk, .host_tx_clk, .drive_tx_clk, .buf_clk, .cmd_clk, .mgmt_clk,
    .board_rst_n, .tx_pll_lock, .core_pll_lock, .domain_reset_request, .domain_reset_held,
    .host_link_loss, .drive_link_loss,
    .host_rx_rst, .drive_rx_rst, .host_tx_rst, .drive_tx_rst, .buf_rst, .cmd_rst, .mgmt_rst
  );

  // the sideband takes the board reset alone, as in the core
  logic board_rst_mgmt;
  reset_sync u_board_mgmt (.clk(mgmt_clk), .rst_async(!board_rst_n), .rst(board_rst_mgmt));

  // device under test
  logic        req_valid = 0;
  logic        req_ready;
  reg_req_t    req = '0;
  logic        rsp_valid;
  reg_rsp_t    rsp;
  logic        err_valid = 0;
  logic        err_ready;
  err_event_t  err = '0;
  logic        host_link_up = 0, drive_link_up = 0;
  logic [7:0]  drive_present_n = 8'b1010_0000;
  logic [7:0]  drive_perst_n, drive_fault_led;
  logic        host_bridge_rst_n, drive_bridge_rst_n, reload_n;
  logic [3:0]  status_led;
  logic        flash_csn, flash_sck;
  logic [3:0]  flash_dq_o, flash_dq_oe, flash_dq_i;

  mgmt_top #(
    .PERST_HOLD_CYCLES(PERST_HOLD), .SECTOR_LOG2(SECTOR_LOG2), .UPDATE_SECTORS(UPDATE_SECTORS),
    .POLL_LIMIT(2000)
  ) u_dut (
    .clk(mgmt_clk), .rst(mgmt_rst), .board_rst(board_rst_mgmt),
    .reg_req_valid(req_valid), .reg_req_ready(req_ready), .reg_req(req),
    .reg_rsp_valid(rsp_valid), .reg_rsp(rsp),
    .err_clk(cmd_clk), .err_rst(cmd_rst), .err_valid, .err_ready, .err,
    .host_link_up, .drive_link_up, .domain_in_reset(domain_rst), .domain_reset_request,
    .domain_reset_held,
    .drive_present_n, .drive_perst_n, .drive_fault_led, .host_bridge_rst_n, .drive_bridge_rst_n,
    .reload_n, .status_led,
    .flash_csn, .flash_sck, .flash_dq_o, .flash_dq_oe, .flash_dq_i
  );

  flash_model #(.SECTOR_LOG2(SECTOR_LOG2), .PROTECT_FROM(IMAGE_BYTES * 2)) u_flash (
    .csn(flash_csn), .sck(flash_sck), .dq_o(flash_dq_o), .dq_oe(flash_dq_oe), .dq_i(flash_dq_i)
  );

  // The shifter alone, started again in the first cycle it is free, on a flash of its
  // own. Through flash_ctrl the next start comes three cycles later, which would hide a
  // chip select gap that is too short.
  logic        alone_rst = 1;
  logic        alone_start = 0;
  logic        alone_busy;
  logic [7:0]  alone_opcode = '0;
  logic        alone_send_address = 0;
  logic [3:0]  alone_dummy = '0;
  logic        alone_quad = 0;
  logic [23:0] alone_read_count = '0;
  logic        alone_read_valid;
  logic [7:0]  alone_read_byte;
  logic        alone_csn, alone_sck;
  logic [3:0]  alone_dq_o, alone_dq_oe, alone_dq_i;

  /* verilator lint_off PINCONNECTEMPTY */
  flash_spi u_spi_alone (
    .clk(mgmt_clk), .rst(alone_rst), .start(alone_start), .busy(alone_busy), .opcode(alone_opcode),
    .send_address(alone_send_address), .address(24'h00_0100), .dummy_clocks(alone_dummy),
    .quad_read(alone_quad), .write_count(9'd0), .read_count(alone_read_count),
    .write_byte(8'h00), .write_take(), .read_valid(alone_read_valid), .read_byte(alone_read_byte),
    .flash_csn(alone_csn), .flash_sck(alone_sck), .flash_dq_o(alone_dq_o), .flash_dq_oe(alone_dq_oe),
    .flash_dq_i(alone_dq_i)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  flash_model #(.SECTOR_LOG2(SECTOR_LOG2)) u_flash_alone (
    .csn(alone_csn), .sck(alone_sck), .dq_o(alone_dq_o), .dq_oe(alone_dq_oe), .dq_i(alone_dq_i)
  );

  task automatic alone_transaction(input logic [7:0] opcode, input logic quad, input int bytes);
    @(negedge mgmt_clk);
    while (alone_busy) @(negedge mgmt_clk);
    alone_start = 1;
    alone_opcode = opcode;
    alone_send_address = opcode != 8'h05;
    alone_dummy = (opcode == 8'h05) ? 4'd0 : 4'd8;
    alone_quad = quad;
    alone_read_count = 24'(bytes);
    @(negedge mgmt_clk);
    alone_start = 0;
  endtask

  realtime alone_rose_at = 0;
  realtime alone_shortest_high = 1.0e9;
  int alone_bytes = 0;
  always @(posedge alone_csn) alone_rose_at = $realtime;
  always @(negedge alone_csn)
    if (alone_rose_at > 0 && $realtime - alone_rose_at < alone_shortest_high)
      alone_shortest_high = $realtime - alone_rose_at;
  always @(posedge mgmt_clk) if (alone_read_valid) alone_bytes++;

  initial begin
    u_flash_alone.memory[32'h100] = 8'h5A;
    #300;
    @(negedge mgmt_clk) alone_rst = 0;
    alone_transaction(8'h6B, 1, 4);
    alone_transaction(8'h05, 0, 1);
    alone_transaction(8'h6B, 1, 2);
    alone_transaction(8'h0B, 0, 2);
    alone_transaction(8'h05, 0, 1);
    @(negedge mgmt_clk);
    while (alone_busy) @(negedge mgmt_clk);
    check(alone_bytes == 10, $sformatf("shifter alone: %0d bytes read, expected 10", alone_bytes));
    check(alone_shortest_high >= 80.0,
          $sformatf("shifter alone: chip select high for %0.1f ns at least, expected 80", alone_shortest_high));
    check(u_flash_alone.log_opcode.size() >= 5 && u_flash_alone.violations == 0,
          $sformatf("shifter alone: back-to-back commands keep the flash rules (%0d violations)",
                    u_flash_alone.violations));
  end

  // register access in mgmt_clk, as the register bridge does it
  // Ready is sampled at the falling edge, because it can rise on the edge that would take
  // the access. access_wait counts the cycles the last access waited for it.
  int access_wait;

  task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic error, input logic now = 0);
    int cycles;
    if (!now) @(negedge mgmt_clk);
    req_valid = 1;
    req = '{write: write, addr: addr, wdata: wdata};
    access_wait = 0;
    while (!req_ready) begin
      @(negedge mgmt_clk);
      access_wait++;
    end
    @(negedge mgmt_clk);
    req_valid = 0;
    cycles = 0;
    while (!rsp_valid && cycles < 100) begin
      @(negedge mgmt_clk);
      cycles++;
    end
    check(rsp_valid, $sformatf("response to access at 0x%02h", addr));
    rdata = rsp.rdata;
    error = rsp.error;
  endtask

  task automatic write_reg(input logic [15:0] addr, input logic [31:0] wdata, input logic expect_error = 0);
    logic [31:0] unused;
    logic error;
    access(1, addr, wdata, unused, error);
    check(error == expect_error, $sformatf("write 0x%02h error %0d", addr, error));
  endtask

  task automatic read_reg(input logic [15:0] addr, output logic [31:0] rdata, input logic expect_error = 0);
    logic error;
    access(0, addr, '0, rdata, error);
    check(error == expect_error, $sformatf("read 0x%02h error %0d", addr, error));
  endtask

  task automatic expect_reg(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] rdata;
    read_reg(addr, rdata);
    check((rdata & mask) == value, $sformatf("%s: read 0x%08h, expected 0x%08h", what, rdata & mask, value));
  endtask

  // flash commands
  task automatic flash_command(input int command);
    logic [31:0] status;
    int polls;
    write_reg(FLASH_COMMAND, command);
    polls = 0;
    do begin
      read_reg(FLASH_STATUS, status);
      polls++;
    end while (status[0] && polls < 20000);
    check(!status[0], $sformatf("flash command %0d finishes", command));
  endtask

  task automatic expect_flash_error(input int cause, input string what);
    expect_reg(FLASH_STATUS, 32'h0000_00F0, cause << 4, what);
  endtask

  task automatic expect_update_state(input int state, input string what);
    expect_reg(FLASH_STATUS, 32'h0000_0300, state << 8, what);
  endtask

  logic [7:0] image [IMAGE_BYTES];

  function automatic logic [7:0] image_byte(input int address);
    if (address < 0 || address >= IMAGE_BYTES) return 8'h00;
    return image[address];
  endfunction

  function automatic logic [31:0] image_crc(input int first, input int count);
    logic [31:0] c;
    c = '1;
    for (int i = first; i < first + count; i++) begin
      c ^= {24'd0, image[i]};
      for (int b = 0; b < 8; b++) c = c[0] ? (c >> 1) ^ 32'hEDB8_8320 : (c >> 1);
    end
    return ~c;
  endfunction

  task automatic program_page(input int address, input int expect_cause);
    write_reg(FLASH_INDEX, 0);
    for (int w = 0; w < 64; w++)
      write_reg(FLASH_DATA, {image_byte(address + 4*w + 3), image_byte(address + 4*w + 2),
                             image_byte(address + 4*w + 1), image_byte(address + 4*w)});
    write_reg(FLASH_ADDRESS, address);
    flash_command(CMD_PROGRAM_PAGE);
    expect_flash_error(expect_cause, $sformatf("program page 0x%06h", address));
  endtask

  task automatic verify(input int address, input int count, input logic [31:0] expected, input logic match);
    write_reg(FLASH_ADDRESS, address);
    write_reg(FLASH_LENGTH, count);
    write_reg(FLASH_EXPECT, expected);
    flash_command(CMD_VERIFY);
    expect_reg(FLASH_STATUS, 32'h0000_1000, {19'd0, match, 12'd0}, $sformatf("verify 0x%06h match", address));
    expect_reg(FLASH_CRC, '1, image_crc(address, count), $sformatf("verify 0x%06h CRC", address));
  endtask

  // a verify that should match but leave the update state alone
  task automatic verify_in_place(input int address, input int count, input int state, input string what);
    logic [31:0] c;
    c = '1;
    for (int i = address; i < address + count; i++) begin
      c ^= {24'd0, u_flash.read_memory(i)};
      for (int b = 0; b < 8; b++) c = c[0] ? (c >> 1) ^ 32'hEDB8_8320 : (c >> 1);
    end
    write_reg(FLASH_ADDRESS, address);
    write_reg(FLASH_LENGTH, count);
    write_reg(FLASH_EXPECT, ~c);
    flash_command(CMD_VERIFY);
    expect_reg(FLASH_STATUS, 32'h0000_1000, 32'h0000_1000, $sformatf("%s matches", what));
    expect_update_state(state, what);
  endtask

  // error events in cmd_clk
  task automatic log_event(input int number);
    @(negedge cmd_clk);
    err_valid = 1;
    err = '{source: 4'(number % 16), code: 8'(number), info: 20'(number * 3)};
    while (!err_ready) @(negedge cmd_clk);
    @(negedge cmd_clk);
    err_valid = 0;
  endtask

  // reset checks
  // returns at the falling edge in the first cycle with mgmt out of reset
  task automatic wait_mgmt_out_of_reset();
    @(negedge mgmt_clk);
    while (mgmt_rst) @(negedge mgmt_clk);
  endtask

  always @(negedge reload_n) check(!u_flash.busy(), "flash idle when the reload starts");

  // The reload starts after a status read has found the flash idle, so it is waited for.
  task automatic wait_reload_start(input int limit_cycles, input string what);
    int cycles;
    cycles = 0;
    while (reload_n && cycles < limit_cycles) begin
      @(posedge mgmt_clk);
      cycles++;
    end
    check(!reload_n, $sformatf("%s: reload pulse starts", what));
  endtask

  // A write to RESET that resets mgmt itself, which is never answered
  task automatic reset_mgmt_from_register();
    int cycles;
    @(negedge mgmt_clk);
    req_valid = 1;
    req = '{write: 1, addr: RESET, wdata: 32'h40};
    do @(posedge mgmt_clk); while (!req_ready);
    @(negedge mgmt_clk);
    req_valid = 0;
    cycles = 0;
    while (!mgmt_rst && cycles < 10) begin
      @(posedge mgmt_clk);
      cycles++;
    end
    check(mgmt_rst, "mgmt resets itself from its register");
    check(!rsp_valid, "no answer to the access that reset mgmt");
  endtask

  task automatic wait_flash_busy(input string what);
    int cycles;
    cycles = 0;
    while (!u_flash.busy() && cycles < 2000) begin
      @(posedge mgmt_clk);
      cycles++;
    end
    check(u_flash.busy(), what);
  endtask
  int held_cycles;
  always @(posedge mgmt_clk) if (domain_reset_held != '0) held_cycles++;

  // sideband pins: release times after power-up and every change
  int          power_cycles = 0;
  int          bridges_released_at = -1;
  int          members_released_at = -1;
  int          sideband_changes = 0;
  logic [25:0] sideband_pins;
  logic [25:0] sideband_last = '0;

  assign sideband_pins = {host_bridge_rst_n, drive_bridge_rst_n, drive_fault_led, drive_perst_n};

  always @(posedge mgmt_clk) begin
    if (!mgmt_rst || power_cycles > 0) power_cycles++;
    if (host_bridge_rst_n && drive_bridge_rst_n && bridges_released_at < 0) bridges_released_at = power_cycles;
    if (drive_perst_n != 0 && members_released_at < 0) members_released_at = power_cycles;
    if (sideband_pins !== sideband_last) sideband_changes++;
    sideband_last = sideband_pins;
  end

  // Waits until PERST# of a member reaches a level and checks that this took between
  // least and most cycles.
  task automatic expect_perst(input int member, input logic level, input int least, input int most,
                              input string what);
    int cycles;
    cycles = 0;
    while (drive_perst_n[member] !== level && cycles <= most) begin
      @(posedge mgmt_clk);
      cycles++;
    end
    check(drive_perst_n[member] === level && cycles >= least && cycles <= most,
          $sformatf("%s: PERST# of member %0d %s after %0d cycles, expected %0d to %0d", what, member,
                    level ? "released" : "asserted", cycles, least, most));
  endtask

  task automatic present_pin(input int member, input logic present, input int cycles);
    drive_present_n[member] = !present;
    repeat (cycles) @(posedge mgmt_clk);
  endtask

  logic [31:0] value;
  logic [6:0]  seen;
  int          first_program_sector0;
  int          last_program_body;
  int          body_verify;

  initial begin
    for (int i = 0; i < IMAGE_BYTES; i++) image[i] = 8'((i * 37 + 11) ^ (i >> 3));

    // power-up: every domain in reset, no access taken, safe outputs
    #50;
    check(domain_rst == '1, "every domain in reset at power-up");
    check(!req_ready, "no register access while mgmt is in reset");
    check(!err_ready, "no error event while mgmt is in reset");
    board_rst_n = 1;
    #200;
    check(domain_rst == '1, "every domain held while core_pll is unlocked");
    tx_pll_lock = 1;
    core_pll_lock = 1;

    // register access offered in the first cycle after reset, taken in the second
    begin
      logic error;
      wait_mgmt_out_of_reset();
      check(!req_ready, "no register access taken in the first cycle after reset");
      access(0, ID, 0, value, error, 1);
      check(access_wait == 1, $sformatf("access offered in the first cycle after reset taken in the second (waited %0d)",
                                        access_wait));
      check(!error && value == 32'h4842_4D01, "identity read in the first cycle after reset");
    end
    #200;
    check(domain_rst == '0, "every domain released");
    check(flash_csn && reload_n, "flash deselected and no reload after reset");
    check(drive_perst_n == 8'h00 && !host_bridge_rst_n && !drive_bridge_rst_n,
          "members and bridges held during the power-on hold");

    // plain registers
    write_reg(SCRATCH, 32'hA5C3_0F96);
    expect_reg(SCRATCH, '1, 32'hA5C3_0F96, "scratch");
    write_reg(ID, 32'h1234, 1);
    expect_reg(ID, '1, 32'h4842_4D01, "identity after a refused write");
    read_reg(16'h00F8, value, 1);
    write_reg(16'h00F8, 0, 1);
    write_reg(TIME, 0, 1);

    // unaligned accesses
    write_reg(FLASH_INDEX, 5);
    for (int low = 1; low < 4; low++) begin
      read_reg(SCRATCH + 16'(low), value, 1);
      check(value == 0, $sformatf("unaligned read of 0x%02h gives zero data", SCRATCH + low));
      write_reg(SCRATCH + 16'(low), 32'hFFFF_FFFF, 1);
      read_reg(FLASH_DATA + 16'(low), value, 1);
      write_reg(FLASH_DATA + 16'(low), 32'hFFFF_FFFF, 1);
      write_reg(RESET + 16'(low), 32'h0000_0001, 1);
    end
    expect_reg(SCRATCH, '1, 32'hA5C3_0F96, "scratch unchanged by unaligned writes");
    expect_reg(FLASH_INDEX, '1, 5, "page buffer index not moved by unaligned accesses");
    expect_reg(RESET, 32'h0000_007F, 0, "no reset requested by an unaligned write");
    check(domain_rst == '0, "no domain reset by an unaligned write");

    // Power-on: members present from the start settle in one debounce and then get the
    // hold, so they leave PERST# one debounce after the bridges leave reset.
    while (power_cycles < HOLD + DEBOUNCE + 20) @(posedge mgmt_clk);
    check(bridges_released_at >= HOLD && bridges_released_at <= HOLD + 4,
          $sformatf("bridges released %0d cycles after mgmt left reset, expected %0d", bridges_released_at, HOLD));
    check(members_released_at >= HOLD + DEBOUNCE - TICK && members_released_at <= HOLD + DEBOUNCE + 6,
          $sformatf("members released %0d cycles after mgmt left reset, expected %0d", members_released_at,
                    HOLD + DEBOUNCE));
    check(drive_perst_n == 8'b0101_1111, "PERST# released for present members only");
    $display("mgmt: bridges released %0d cycles and members %0d cycles after mgmt left reset",
             bridges_released_at, members_released_at);
    write_reg(SIDEBAND, 32'h0000_0302);
    repeat (4) @(posedge mgmt_clk);
    check(drive_perst_n == 8'b0101_1100 && host_bridge_rst_n && !drive_bridge_rst_n,
          "PERST# and bridge holds follow the register");
    expect_reg(PRESENT, 32'h0001_FFFF, 32'h0001_5C5F, "present, PERST# and hold state");
    write_reg(SIDEBAND, 0);
    write_reg(FAULT_LED, 32'h0000_0081);
    repeat (2) @(posedge mgmt_clk);
    check(drive_fault_led == 8'h81, "fault LEDs follow the register");

    // a member inserted late, bouncing: PERST# stays asserted for the debounce and the
    // hold after the last bounce
    present_pin(7, 1, 5);
    present_pin(7, 0, 3);
    present_pin(7, 1, DEBOUNCE - 2 * TICK);
    present_pin(7, 0, 2);
    present_pin(7, 1, 0);
    expect_reg(PRESENT, 32'h0000_0080, 0, "member 7 not present while its pin bounces");
    expect_perst(7, 1, HOLD + DEBOUNCE - TICK - 10, HOLD + DEBOUNCE + 6, "late insertion");
    expect_reg(PRESENT, 32'h0000_8080, 32'h0000_8080, "member 7 present and released");

    // a removal shorter than the debounce is ignored, a longer one asserts PERST#
    begin
      int changes_before;
      changes_before = sideband_changes;
      present_pin(6, 0, DEBOUNCE - 2 * TICK);
      present_pin(6, 1, 3 * DEBOUNCE);
      check(sideband_changes == changes_before && drive_perst_n[6], "a short gap on the present pin ignored");
    end
    present_pin(6, 0, 0);
    expect_perst(6, 0, DEBOUNCE - TICK, DEBOUNCE + 6, "removal");
    expect_reg(PRESENT, 32'h0000_4040, 0, "member 6 gone");
    present_pin(6, 1, 0);
    expect_perst(6, 1, HOLD + DEBOUNCE - TICK, HOLD + DEBOUNCE + 6, "member 6 put back");

    // a mgmt reset and a core_pll lock loss leave every sideband pin and register alone
    write_reg(SIDEBAND, 32'h0000_2101);
    write_reg(FAULT_LED, 32'h0000_0042);
    repeat (4) @(posedge mgmt_clk);
    begin
      logic [25:0] pins;
      int          changes_before;
      pins = sideband_pins;
      changes_before = sideband_changes;
      check(pins == {1'b0, 1'b1, 8'h42, 8'b1101_1110}, $sformatf("sideband set up: 0x%07h", pins));
      reset_mgmt_from_register();
      wait_mgmt_out_of_reset();
      present_pin(5, 1, DEBOUNCE / 2);
      present_pin(5, 0, 0);
      core_pll_lock = 0;
      #100;
      check(mgmt_rst, "core_pll lock loss resets mgmt");
      check(domain_rst == '1, "core_pll lock loss resets every domain, the link domains included");
      core_pll_lock = 1;
      wait_mgmt_out_of_reset();
      repeat (2 * DEBOUNCE) @(posedge mgmt_clk);
      check(sideband_changes == changes_before && sideband_pins == pins,
            $sformatf("no sideband pin changed through the mgmt resets (%0d changes, now 0x%07h)",
                      sideband_changes - changes_before, sideband_pins));
      expect_reg(SIDEBAND, '1, 32'h0000_2101, "SIDEBAND kept through the mgmt resets");
      expect_reg(FAULT_LED, '1, 32'h0000_0042, "FAULT_LED kept through the mgmt resets");
      expect_reg(PRESENT, 32'h0001_FFFF, 32'h0001_DEDF, "PRESENT kept through the mgmt resets");
      expect_reg(SCRATCH, '1, 0, "SCRATCH cleared by the mgmt reset");
    end
    write_reg(SIDEBAND, 0);
    write_reg(FAULT_LED, 0);
    host_link_up = 1;
    repeat (4) @(posedge mgmt_clk);
    expect_reg(STATUS, 32'h3, 32'h1, "link status");
    check(status_led[1] && !status_led[2], "link LEDs");

    // each domain reset alone from the register, the others untouched, held for 16
    // cycles and read back while it is held
    for (int d = 0; d < 6; d++) begin
      seen = '0;
      held_cycles = 0;
      write_reg(RESET, 1 << d);
      expect_reg(RESET, 32'h0000_007F, 32'(1 << d), $sformatf("request of domain %0d read back while held", d));
      repeat (40) begin
        @(posedge mgmt_clk);
        seen |= domain_rst;
      end
      check(seen == 7'(1 << d), $sformatf("register reset of domain %0d alone (saw %b)", d, seen));
      check(held_cycles == 16, $sformatf("request of domain %0d held %0d cycles", d, held_cycles));
      check(domain_rst == '0, $sformatf("domain %0d released", d));
      expect_reg(RESET, 32'h0000_007F, 32'h0, $sformatf("request of domain %0d gone from RESET", d));
    end

    // link loss resets only its receive domain
    @(posedge cmd_clk) drive_link_loss = 1;
    @(posedge cmd_clk) drive_link_loss = 0;
    #5;
    check(domain_rst == 7'b0000010, "drive link loss resets drive_rx alone");
    #100;
    check(domain_rst == '0, "drive_rx released after the loss");

    // PLL lock loss
    tx_pll_lock = 0;
    #5;
    check(domain_rst == 7'b0001100, "tx_pll loss resets both transmit domains");
    tx_pll_lock = 1;
    #100;
    check(domain_rst == '0, "transmit domains released");

    // error log below and past its depth
    for (int i = 0; i < 10; i++) log_event(i);
    repeat (20) @(posedge mgmt_clk);
    expect_reg(LOG_STATUS, 32'h0001_03FF, 10, "log holds ten records");
    write_reg(LOG_INDEX, 0);
    expect_reg(LOG_EVENT, '1, {4'd0, 8'd0, 20'd0}, "oldest record before the wrap");
    write_reg(LOG_INDEX, 9);
    expect_reg(LOG_EVENT, '1, {4'd9, 8'd9, 20'd27}, "newest record before the wrap");
    check(status_led[3], "log LED lit");
    for (int i = 10; i < 600; i++) log_event(i);
    repeat (20) @(posedge mgmt_clk);
    expect_reg(LOG_STATUS, 32'h0001_03FF, 32'h0001_0200, "log full and wrapped");
    expect_reg(LOG_TOTAL, '1, 600, "records logged");
    write_reg(LOG_INDEX, 0);
    expect_reg(LOG_EVENT, '1, {4'(88 % 16), 8'd88, 20'(88 * 3)}, "oldest record after the wrap");
    expect_reg(LOG_STATUS, 32'h0002_0000, 32'h0002_0000, "selected record valid");
    write_reg(LOG_INDEX, 511);
    expect_reg(LOG_EVENT, '1, {4'(599 % 16), 8'(599), 20'(599 * 3)}, "newest record after the wrap");
    begin
      logic [31:0] t_old, t_new;
      write_reg(LOG_INDEX, 0);
      read_reg(LOG_TIME, t_old);
      write_reg(LOG_INDEX, 511);
      read_reg(LOG_TIME, t_new);
      check(t_new > t_old, "record times rise");
    end
    write_reg(LOG_INDEX, 512);
    expect_reg(LOG_STATUS, 32'h0002_0000, 0, "index past the records selects nothing");
    expect_reg(LOG_EVENT, '1, 0, "nothing read past the records");
    write_reg(LOG_INDEX, 32'h0001_0000, 1);
    write_reg(LOG_CONTROL, 1);
    expect_reg(LOG_STATUS, 32'h0001_03FF, 0, "log cleared");
    expect_reg(LOG_TOTAL, '1, 0, "total cleared");

    // flash identity and status
    flash_command(CMD_READ_ID);
    expect_reg(FLASH_RESULT, 32'h00FF_FFFF, 32'h00EF_4018, "JEDEC identity");
    flash_command(CMD_READ_STATUS);
    expect_reg(FLASH_RESULT, 32'h0000_00FF, 0, "status register idle");
    write_reg(FLASH_COMMAND, 9);
    expect_flash_error(ERR_COMMAND, "unknown command refused");

    // order: nothing is programmed before the erase
    begin
      int earlier;
      earlier = u_flash.log_opcode.size();
      program_page(SECTOR_BYTES, ERR_ORDER);
      check(u_flash.log_opcode.size() == earlier, "refused program sends nothing to the flash");
    end

    // update: erase, body, verify, first sector, verify
    flash_command(CMD_UPDATE_ERASE);
    expect_flash_error(ERR_NONE, "erase accepted");
    expect_update_state(1, "update region erased");
    program_page(0, ERR_ORDER);
    program_page(IMAGE_BYTES, ERR_REGION);
    program_page(SECTOR_BYTES + 4, ERR_ALIGN);
    for (int a = SECTOR_BYTES; a < IMAGE_BYTES; a += 256) program_page(a, ERR_NONE);

    // a verify of no bytes, whose CRC is zero, and one past the end of the flash are
    // refused before anything reaches the flash
    begin
      int earlier;
      earlier = u_flash.log_opcode.size();
      write_reg(FLASH_ADDRESS, SECTOR_BYTES);
      write_reg(FLASH_LENGTH, 0);
      write_reg(FLASH_EXPECT, 0);
      flash_command(CMD_VERIFY);
      expect_flash_error(ERR_REGION, "verify of no bytes refused");
      expect_update_state(1, "verify of no bytes leaves the update erased");
      write_reg(FLASH_ADDRESS, 32'h00FF_FF00);
      write_reg(FLASH_LENGTH, 257);
      flash_command(CMD_VERIFY);
      expect_flash_error(ERR_REGION, "verify past the end of the flash refused");
      check(u_flash.log_opcode.size() == earlier, "refused verifies send nothing to the flash");
    end
    verify(SECTOR_BYTES, IMAGE_BYTES - SECTOR_BYTES, 32'h1234_5678, 0);
    expect_update_state(1, "body verify with a wrong CRC does not advance");

    // the body verify must end inside the last page programmed
    verify_in_place(SECTOR_BYTES, 256, 1, "body verify of the first body page only");
    verify_in_place(SECTOR_BYTES, IMAGE_BYTES - SECTOR_BYTES - 256, 1, "body verify short of the last page");
    verify_in_place(SECTOR_BYTES, IMAGE_BYTES - SECTOR_BYTES + 1, 1, "body verify past the last page");
    verify_in_place(SECTOR_BYTES + 256, IMAGE_BYTES - SECTOR_BYTES - 256, 1, "body verify from the second body page");
    verify(SECTOR_BYTES, IMAGE_BYTES - SECTOR_BYTES, image_crc(SECTOR_BYTES, IMAGE_BYTES - SECTOR_BYTES), 1);
    expect_update_state(2, "body verified");
    program_page(SECTOR_BYTES, ERR_ORDER);
    for (int a = 0; a < SECTOR_BYTES; a += 256) program_page(a, ERR_NONE);

    // a reload straight after the last program must find the flash idle
    write_reg(RELOAD, 32'h5245_4C44);
    wait_reload_start(2000, "reload after the last program");
    repeat (60) @(posedge mgmt_clk);
    write_reg(FLASH_CONFIG, 1);

    // only a verify from 0 to where the body verify ended completes the update
    verify_in_place(0, 256, 2, "verify of the first page");
    verify_in_place(0, SECTOR_BYTES, 2, "verify of the first sector");
    verify_in_place(0, IMAGE_BYTES - 1, 2, "verify from 0 one byte short");
    verify_in_place(0, IMAGE_BYTES + 1, 2, "verify from 0 one byte long");
    verify_in_place(SECTOR_BYTES, IMAGE_BYTES - SECTOR_BYTES, 2, "body verify again");
    verify(0, IMAGE_BYTES, image_crc(0, IMAGE_BYTES), 1);
    expect_update_state(3, "update complete");
    program_page(0, ERR_ORDER);

    // A command takes its parameters when it starts. One written while it runs is dropped
    // and answered without the error bit, and sets cause busy.
    write_reg(FLASH_CONFIG, 0);
    write_reg(FLASH_ADDRESS, 0);
    write_reg(FLASH_LENGTH, 512);
    write_reg(FLASH_EXPECT, image_crc(0, 512));
    write_reg(FLASH_COMMAND, CMD_VERIFY);
    write_reg(FLASH_ADDRESS, 256);
    write_reg(FLASH_LENGTH, 16);
    write_reg(FLASH_EXPECT, 0);
    write_reg(FLASH_CONFIG, 1);
    expect_reg(FLASH_STATUS, 32'h1, 32'h1, "verify running while its parameters change");
    write_reg(FLASH_COMMAND, CMD_READ_ID);
    expect_reg(FLASH_COMMAND, 32'hF, CMD_READ_ID, "FLASH_COMMAND reads back the dropped command");
    begin
      int polls;
      polls = 0;
      do begin
        read_reg(FLASH_STATUS, value);
        polls++;
      end while (value[0] && polls < 20000);
    end
    expect_flash_error(ERR_BUSY, "command written during the verify dropped with cause busy");
    expect_reg(FLASH_STATUS, 32'h0000_1000, 32'h0000_1000, "verify matched with the parameters it started with");
    expect_reg(FLASH_CRC, '1, image_crc(0, 512), "verify CRC over the bytes it started with");
    write_reg(FLASH_CONFIG, 0);

    // read back a page in quad and single mode
    for (int q = 0; q < 2; q++) begin
      logic mismatch;
      write_reg(FLASH_CONFIG, q);
      write_reg(FLASH_ADDRESS, SECTOR_BYTES + 512);
      flash_command(CMD_READ_PAGE);
      write_reg(FLASH_INDEX, 0);
      mismatch = 0;
      for (int w = 0; w < 64; w++) begin
        int a;
        a = SECTOR_BYTES + 512 + 4*w;
        read_reg(FLASH_DATA, value);
        if (value != {image[a+3], image[a+2], image[a+1], image[a]}) mismatch = 1;
      end
      check(!mismatch, $sformatf("page read back (quad %0d)", q));
    end

    // the flash saw the update in the right order
    check(u_flash.violations == 0, $sformatf("flash rules kept (%0d violations)", u_flash.violations));
    begin
      int erases;
      logic order_ok;
      erases = 0;
      order_ok = 1;
      first_program_sector0 = -1;
      last_program_body = -1;
      body_verify = -1;
      for (int i = 0; i < u_flash.log_opcode.size(); i++) begin
        int op, address;
        op = u_flash.log_opcode[i];
        address = u_flash.log_address[i];
        if (op == 'hD8) begin
          if (address != erases * SECTOR_BYTES) order_ok = 0;
          erases++;
        end
        if (op == 'h02 || op == 'hD8) begin
          if (i == 0 || u_flash.log_opcode[i-1] != 'h06) order_ok = 0;
        end
        if (op == 'h02 && address < SECTOR_BYTES && first_program_sector0 < 0) first_program_sector0 = i;
        if (op == 'h02 && address >= SECTOR_BYTES) last_program_body = i;
        if ((op == 'h0B || op == 'h6B) && address == SECTOR_BYTES && body_verify < 0 && last_program_body >= 0)
          body_verify = i;
      end
      check(erases == UPDATE_SECTORS, $sformatf("every sector erased once (%0d)", erases));
      check(order_ok, "sectors erased first sector first, each write after a write enable");
      check(last_program_body >= 0 && body_verify > last_program_body
            && first_program_sector0 > body_verify,
            $sformatf("first sector programmed last (body %0d, verify %0d, first %0d)",
                      last_program_body, body_verify, first_program_sector0));
      begin
        logic content_ok;
        content_ok = 1;
        for (int i = 0; i < IMAGE_BYTES; i++)
          if (u_flash.read_memory(i) != image[i]) content_ok = 0;
        check(content_ok, "flash holds the image");
      end
    end

    // reload
    write_reg(RELOAD, 32'h1234_5678, 1);
    check(reload_n, "reload needs its key");
    write_reg(RELOAD, 32'h5245_4C44);
    wait_reload_start(200, "reload with the flash idle");
    begin
      int width;
      width = 0;
      while (!reload_n && width < 100) begin
        @(posedge mgmt_clk);
        width++;
      end
      check(width == 50, $sformatf("reload pulse of %0d cycles, expected 50", width));
    end
    write_reg(FLASH_COMMAND, CMD_UPDATE_ERASE);
    write_reg(RELOAD, 32'h5245_4C44, 1);
    check(reload_n, "no reload while the flash is busy");
    write_reg(FLASH_DATA, 0, 1);

    // a mgmt reset in the middle of the erase stops it with chip select released
    begin
      logic error;
      logic [31:0] unused;
      wait_flash_busy("erase under way");
      reset_mgmt_from_register();
      @(posedge mgmt_clk);
      @(posedge mgmt_clk);
      check(flash_csn, "chip select released in the mgmt reset");
      wait_mgmt_out_of_reset();
      check(!req_ready, "no register access taken in the first cycle after the mgmt reset");
      access(0, SCRATCH, 0, unused, error, 1);
      check(access_wait == 1, $sformatf("access offered in the first cycle after the mgmt reset taken in the second (waited %0d)",
                                        access_wait));
      check(!error && unused == 0, "registers back to their reset values");
      expect_update_state(0, "update state idle after the reset");

      // the erase cut by the reset still runs in the flash
      check(u_flash.busy(), "flash still busy after the mgmt reset");
      flash_command(CMD_READ_ID);
      expect_reg(FLASH_RESULT, 32'h00FF_FFFF, 32'h00EF_4018, "identity read after waiting for the flash");
    end
    #20000;
    check(u_flash.violations == 0, "no flash rule broken by the reset");

    // a reload written at once after a mgmt reset in the middle of an erase waits for
    // the flash, which sees nothing but status reads until the erase is over
    begin
      int first_entry;
      int status_reads;
      logic only_status;
      write_reg(FLASH_COMMAND, CMD_UPDATE_ERASE);
      wait_flash_busy("second erase under way");
      reset_mgmt_from_register();
      wait_mgmt_out_of_reset();
      check(u_flash.busy(), "flash still erasing after the second mgmt reset");
      first_entry = u_flash.log_opcode.size();
      write_reg(RELOAD, 32'h5245_4C44);
      expect_reg(FLASH_STATUS, 32'h1, 32'h1, "reload waiting shows as a running command");
      write_reg(RELOAD, 32'h5245_4C44, 1);
      check(reload_n && u_flash.busy(), "no reload while the interrupted erase runs");
      wait_reload_start(20000, "reload after the interrupted erase");
      only_status = 1;
      status_reads = 0;
      for (int i = first_entry; i < u_flash.log_opcode.size(); i++) begin
        if (u_flash.log_opcode[i] != 'h05) only_status = 0;
        else status_reads++;
      end
      check(only_status, "only status reads sent while the reload waited");
      check(status_reads >= 2, $sformatf("status polled while the flash was busy (%0d reads)", status_reads));
      expect_flash_error(ERR_NONE, "reload taken without a refusal");
      repeat (60) @(posedge mgmt_clk);
      check(reload_n, "reload pulse over");
      check(u_flash.violations == 0, "no flash rule broken by the reload");
    end

    // board reset resets every domain and the sideband
    write_reg(SIDEBAND, 32'h0000_0001);
    write_reg(FAULT_LED, 32'h0000_0018);
    board_rst_n = 0;
    #5;
    check(domain_rst == '1, "board reset reaches every domain at once");
    #100;
    check(drive_perst_n == 0 && !host_bridge_rst_n && !drive_bridge_rst_n && drive_fault_led == 0,
          "board reset holds the bridges and members and darkens the fault LEDs");
    board_rst_n = 1;
    #200;
    check(domain_rst == '0, "every domain released after the board reset");
    expect_reg(SIDEBAND, '1, 0, "SIDEBAND cleared by the board reset");
    expect_reg(FAULT_LED, '1, 0, "FAULT_LED cleared by the board reset");
    check(drive_perst_n == 0 && !host_bridge_rst_n, "power-on hold runs again after the board reset");

    $display("mgmt: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "mgmt: failures");
    $finish;
  end

  initial begin
    #20ms;
    $display("mgmt: FAIL time-out");
    $display("mgmt: %0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "mgmt: time-out");
  end
endmodule
