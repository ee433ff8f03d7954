Management block
================

The management block (``mgmt_top``) runs on mgmt_clk and is reset by ``mgmt_rst``. The
reset controller (``reset_ctrl``) sits beside it and makes the reset of every domain.

Ports
-----

``mgmt_top``:

========================  =====  =====  ============  ================================================
port                      dir    width  clock         meaning
========================  =====  =====  ============  ================================================
``clk``, ``rst``          in     1      mgmt_clk      clock and synchronized reset
``board_rst``             in     1      mgmt_clk      the board reset alone, synchronized, for the
                                                      sideband outputs, their registers and timers
``reg_req_valid``,        in,    1      mgmt_clk      register request (``reg_req_t``), taken when
``reg_req_ready``,        out,                        valid and ready are both high. Ready is low in
``reg_req``               in                          reset, in the first cycle after it, and until
                                                      the previous access is answered.
``reg_rsp_valid``,        out    1      mgmt_clk      one-cycle answer (``reg_rsp_t``), two cycles
``reg_rsp``                                           after the request is taken
``err_clk``, ``err_rst``  in     1      err_clk       clock and reset of the error event source
``err_valid``,            in,    1      err_clk       error event (``err_event_t``). Ready is low while
``err_ready``, ``err``    out,                        either side of its crossing is in reset.
                          in
``host_link_up``,         in     1      any           link state levels, synchronized inside
``drive_link_up``
``domain_in_reset``       in     7      any           the seven domain resets, synchronized inside
``domain_reset_request``  out    7      mgmt_clk      to ``reset_ctrl``, the bits written to
                                                      ``RESET``, high for one cycle
``domain_reset_held``     in     7      mgmt_clk      from ``reset_ctrl``, the requests it holds,
                                                      read back in ``RESET``
``drive_present_n``       in     8      async         member present, low active, synchronized and
                                                      debounced inside
``drive_perst_n``         out    8      mgmt_clk      member PERST#
``drive_fault_led``       out    8      mgmt_clk      member fault LEDs, high is lit
``host_bridge_rst_n``,    out    1      mgmt_clk      bridge resets, low active
``drive_bridge_rst_n``
``reload_n``              out    1      mgmt_clk      to PROGRAMN, low for 50 cycles (1 µs) on reload
``status_led``            out    4      mgmt_clk      bit 0 heartbeat, 1 host link up, 2 drive link up,
                                                      3 error log not empty
``flash_csn``,            out    1      mgmt_clk      flash chip select and clock. ``flash_sck`` goes
``flash_sck``                                         to USRMCLK in the top level.
``flash_dq_o``,           out    4      mgmt_clk      flash data out and output enable. After a quad
``flash_dq_oe``                                       read the enables return 3 cycles after
                                                      ``flash_csn`` rises.
``flash_dq_i``            in     4      mgmt_clk      flash data in
========================  =====  =====  ============  ================================================

In ``rst``, ``flash_csn`` and ``reload_n`` are high and no register access or error event
is taken, while ``drive_perst_n``, ``drive_fault_led`` and the bridge resets keep their
state. In ``board_rst`` they are low. The hold and debounce times are in the
specification (Management, Board sideband). The module parameter ``PERST_HOLD_CYCLES``
(5,000,000) sets them, a tick being a hundredth of it.

``reset_ctrl`` takes the seven clocks, ``board_rst_n``, ``tx_pll_lock``,
``core_pll_lock``, ``domain_reset_request`` from ``mgmt_top`` and the link loss signals
``host_link_loss`` and ``drive_link_loss``. The loss signals must come straight from a
cmd_clk register and be high for at least one cmd_clk cycle. It holds each register
request for ``HOLD_CYCLES`` (16) mgmt_clk cycles counted from its pulse, a new request
restarting the count, and returns what it holds on ``domain_reset_held``. It gives
``host_rx_rst``, ``drive_rx_rst``, ``host_tx_rst``, ``drive_tx_rst``, ``buf_rst``,
``cmd_rst`` and ``mgmt_rst``, each synchronous to its own clock. Each is a vector of
copies whose width is set by a parameter (``HOST_RX_COPIES`` and so on, default 1).
The copies of one domain are equal in every cycle.

Registers
---------

The block answers at byte addresses 0x00 to 0xFF of the register space, on 32-bit
registers. An access to an address with no register, a write to a read-only register,
or an access that the notes below refuse is answered with ``error`` set and changes
nothing. Fields not listed read as zero and ignore writes.

======  ==================  ====  ======  ====================================================
offset  register            type  bits    content
======  ==================  ====  ======  ====================================================
0x00    ``ID``              RO    31:0    0x48424D01
0x04    ``SCRATCH``         RW    31:0    free for software
0x08    ``RESET``           RW    6:0     write 1 to reset a domain: bit 0 host_rx, 1 drive_rx,
                                          2 host_tx, 3 drive_tx, 4 buf, 5 cmd, 6 mgmt. Reads
                                          the requests that the reset controller still
                                          holds, each for 16 mgmt_clk cycles from the
                                          cycle after the write is taken. A write with bit
                                          4 or 5 set is never answered, one with bit 6 set
                                          is answered with the error bit, and one with bit
                                          0 or 2 set may not be answered (Requests that
                                          meet, Domain resets requested by register).
                                  14:8    domain in reset, same bit order (read only)
0x0C    ``SIDEBAND``        RW    0       hold the host bridge in reset
                                  1       hold the drive bridge in reset
                                  15:8    hold member ``i`` in PERST#. Kept through a mgmt
                                          reset, cleared by the board reset.
0x10    ``FAULT_LED``       RW    7:0     fault LED of member ``i``. Kept through a mgmt
                                          reset, cleared by the board reset.
0x14    ``PRESENT``         RO    7:0     member ``i`` present, after the debounce
                                  15:8    PERST# of member ``i`` released
                                  16      power-on hold of the bridges over
0x18    ``STATUS``          RO    0       host link up
                                  1       drive link up
0x1C    ``TIME``            RO    31:0    microseconds since the mgmt reset
0x20    ``LOG_STATUS``      RO    9:0     records held (0 to 512)
                                  16      records have been overwritten since the last clear
                                  17      the record selected by ``LOG_INDEX`` exists
0x24    ``LOG_TOTAL``       RO    31:0    records logged since the last clear, stops at its
                                          largest value
0x28    ``LOG_INDEX``       RW    9:0     selects a record, 0 the oldest held. A write above
                                          1023 is refused.
0x2C    ``LOG_TIME``        RO    31:0    time of the selected record, zero if none
0x30    ``LOG_EVENT``       RO    31:0    event of the selected record, zero if none
0x34    ``LOG_CONTROL``     WO    0       write 1 to clear the log (reads as zero)
0x40    ``FLASH_COMMAND``   RW    3:0     write starts a flash command (table below), read
                                          gives the last one written. A write while a
                                          command runs is dropped, answered without the
                                          error bit, and sets cause busy. Address, length,
                                          expected CRC and read mode are taken when a
                                          command starts.
0x44    ``FLASH_STATUS``    RO    0       flash command running, or a reload waiting for
                                          the flash to be idle
                                  7:4     cause of the last refusal or failure (table below)
                                  9:8     update state: 0 idle, 1 erased, 2 body verified,
                                          3 complete
                                  12      the last verify matched
0x48    ``FLASH_ADDRESS``   RW    23:0    flash byte address of the next command
0x4C    ``FLASH_LENGTH``    RW    23:0    bytes to verify, at least 1
0x50    ``FLASH_EXPECT``    RW    31:0    CRC that a verify must match
0x54    ``FLASH_CRC``       RO    31:0    CRC of the last verify
0x58    ``FLASH_RESULT``    RO    23:0    JEDEC identity with the first byte received in
                                          bits 23:16 (0xEF4018 for a W25Q128JV), or the
                                          last status register read in bits 7:0
0x5C    ``FLASH_INDEX``     RW    5:0     page buffer word for ``FLASH_DATA``
0x60    ``FLASH_DATA``      RW    31:0    page buffer word at ``FLASH_INDEX``, which then moves
                                          on by one modulo 64. Byte ``k`` of the page is bits
                                          ``[8(k%4)+7:8(k%4)]`` of word ``k/4``. Refused while a
                                          flash command runs.
0x64    ``FLASH_CONFIG``    RW    0       read with the quad output command (the flash's quad
                                          enable bit must be set)
0x70    ``RELOAD``          WO    31:0    writing 0x52454C44 starts a reload: status reads
                                          until write in progress is clear, then the
                                          ``reload_n`` pulse. Any other value, or a write
                                          while a flash command or reload runs, is refused.
                                          The answer to a reload that is taken may be lost
                                          (Requests that meet, Flash commands and reload).
                                          Reads as zero.
======  ==================  ====  ======  ====================================================

A write to ``RESET`` that resets mgmt itself is never answered, so the register bridge
ends it with ``error`` set. After the reset every register but ``SIDEBAND`` and
``FAULT_LED`` is back at zero and the log is empty. The page buffer behind
``FLASH_DATA`` is not cleared by a mgmt reset and keeps its contents, which are undefined
after power-up.

Flash commands
~~~~~~~~~~~~~~

=====  ==================  =============================================================
value  command             action
=====  ==================  =============================================================
1      read identity       JEDEC identity into ``FLASH_RESULT``
2      read status         status register into ``FLASH_RESULT``
3      read page           256 bytes at ``FLASH_ADDRESS`` into the page buffer
4      verify              CRC-32 of ``FLASH_LENGTH`` bytes from ``FLASH_ADDRESS`` into
                           ``FLASH_CRC``, compared with ``FLASH_EXPECT``
5      program page        the page buffer into the 256 bytes at ``FLASH_ADDRESS``
6      erase update        every sector of the update region, the first sector first
=====  ==================  =============================================================

The CRC is CRC-32 with the polynomial 0x04C11DB7, reflected, with initial value and final
XOR 0xFFFFFFFF, over the bytes in address order.

=====  ===========  =================================================================
cause  name         meaning
=====  ===========  =================================================================
0      none         the last command was taken
1      busy         a command was written while another ran, and was dropped
2      region       program outside the update region, or verify of no bytes or past
                    the end of the flash
3      order        program out of the update order (see the specification)
4      alignment    read page or program page at an address that is not a multiple of
                    256
5      command      unknown command value
6      time-out     the flash stayed busy for 4,000,000 status reads, and the command or
                    reload was dropped
=====  ===========  =================================================================

A reload and a flash command never overlap, because the one taken second is refused
(``RELOAD``) or dropped with cause 1 (``FLASH_COMMAND``). ``reload_n`` falls at the
earliest one status read (about 0.8 µs) after the ``RELOAD`` write is answered, and
never while the flash reports write in progress. The status register last read while
waiting is left in ``FLASH_RESULT``.
