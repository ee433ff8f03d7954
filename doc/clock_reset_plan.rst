Clock and reset plan
====================

The initiator has seven clock domains, all asynchronous to each other. Two PLLs make the
transmit edge clock and the three core clocks, and the two bridges forward the receive
clocks. Every link clock is a 300 MHz edge clock divided by two in a CLKDIVF, and every
fabric clock reaches its logic through a DCCA onto the global network. Each domain has one
reset, asserted asynchronously and released by a synchronizer in that domain.

The sites below come from the seed 1 and seed 2 runs of
``runs/2026-12-21-three-seeds-e8c27a4.md`` (netlist of commit e8c27a4, nextpnr-ecp5
0.11.1, static placer). Both seeds put every clock cell on the same site. The top level
and the PHYs have not changed since that commit. Site names are those of the Trellis
database, with column X and row Y counted from the top left corner of the die.

Clocks
------

=============  ====  =================================  ==============================  ==================
clock          MHz   source                             edge clock and divider          global buffer
=============  ====  =================================  ==============================  ==================
host_rx_clk    150   host forwarded clock, PCLKT pin    ECLKSYNC1_BK6 (X0/Y47),         LDCC1 (X3/Y46)
                     H2                                 CLKDIV1 (X0/Y46)
drive_rx_clk   150   drive forwarded clock, PCLKT pin   ECLKSYNC1_BK3 (X126/Y47),       RDCC1 (X123/Y46)
                     H25                                CLKDIV1 (X126/Y46)
host_tx_clk    150   tx_pll CLKOP through               BRGECLKSYNC0 (X126/Y46) onto    LDCC4 (X3/Y46)
                     ECLKBRIDGECS0 (X126/Y46)           bank 6 ECLK0, CLKDIV0 (X0/Y46)
drive_tx_clk   150   tx_pll CLKOP                       ECLKSYNC0_BK3 (X126/Y47),       RDCC4 (X123/Y46)
                                                        CLKDIV0 (X126/Y46)
buf_clk        100   core_pll CLKOP                     none                            TDCC0 (X67/Y0)
cmd_clk        75    core_pll CLKOS                     none                            TDCC5 (X67/Y0)
mgmt_clk       50    core_pll CLKOS2                    none                            TDCC2 (X67/Y0)
=============  ====  =================================  ==============================  ==================

The four 300 MHz edge clocks leave their synchronizers through the edge clock buffers
ECLKBUF0 and ECLKBUF1 of each side (X0/Y47 and X126/Y47) and clock only the IDDRX2F and
ODDRX2F cells of their lanes. Every other register of a link runs on the divided clock.

==============  ====================================================================
clock           clocks
==============  ====================================================================
host_rx_clk     host link receiver (capture, deskew, training, frame checker and the
                write side of its two receive rings)
drive_rx_clk    drive link receiver, the drive link read-data sink and the write side
                of the data path's drive read-data FIFO
host_tx_clk     host link transmitter, with the read side of its source FIFOs
drive_tx_clk    drive link transmitter, its write-data source and the read side of the
                data path's drive write-data FIFO
buf_clk         data path (buffer banks, both switches, parity lanes and queue, movers,
                data registers), the host link's write-data sink and its write-request
                and response sources, the far side of the data register bridge
cmd_clk         command path, lock manager, both link cores and their command,
                completion and register-response ports, register fabric, near side of
                both register bridges, the data path's job and event FIFOs, core status
                registers, the management block's error event FIFO
mgmt_clk        management block (registers, error log, flash manager, sideband), far
                side of the management register bridge, link state synchronizers,
                register reset hold in the reset controller, the three PHY start-up
                sequencers
==============  ====================================================================

The flash clock is not a clock domain. ``flash_sck`` is a mgmt_clk register that leaves
through USRMCLK (X0/Y95) onto the configuration clock pin, so the flash interface is timed
as mgmt_clk outputs and inputs in the interface timing section of the specification.

PLLs
----

Both PLLs take the 100 MHz board reference from W25 and use internal feedback from CLKOP.
Phase settings are the zero-phase values (CPHASE one below the divider, FPHASE 0).

========  =====================  ========  =========  =====  ====================================
PLL       site                   CLKI_DIV  CLKFB_DIV  VCO    outputs (divider)
========  =====================  ========  =========  =====  ====================================
tx_pll    X124/Y94/EHXPLL_LR     1         3          600    CLKOP 300 MHz (2)
core_pll  X125/Y4/EHXPLL_UR      1         1          600    CLKOP 100 (6), CLKOS 75 (8),
                                                             CLKOS2 50 MHz (12)
========  =====================  ========  =========  =====  ====================================

tx_pll is fixed to the LRC PLL by a BEL attribute in ``hba_top``, because the packer would
otherwise give the one PLL with a dedicated input from W25 to either instance. core_pll is
not fixed. Both seeds placed it on the URC PLL, which takes the reference through general
routing. We accept that because core_pll drives no edge clock and every core domain is
asynchronous to the links. ``flow/clock_sites.csv`` holds the expected site of tx_pll,
the bridge, the four edge clock synchronizers and the four dividers, and ``flow/report.py``
fails a run when one of them moves. It does not check core_pll or the DCCAs.

The LPF gives one ``FREQUENCY`` per clock (the reference and both forwarded clock pins,
tx_pll's CLKOP and the seven domain nets) and nothing else. It has no false or multicycle
path. nextpnr times each domain on its own and reports paths between domains without
checking them, so the crossings are bounded by the routed crossing check instead (below).

Routed timing
~~~~~~~~~~~~~

The runs were made with ``--timing-allow-fail`` and close no clock but mgmt_clk, so
these are measurements of the netlist of e8c27a4, not the release figures. The least data
arrival time stands in for a hold margin, since nextpnr 0.11.1 reports hold violations
but no hold slack. It is the same on both seeds except for mgmt_clk (seed 1, then
seed 2). Neither seed reported a hold violation.

=============  ==========  ===========  ===========  ===================
clock          target MHz  seed 1 MHz   seed 2 MHz   least arrival (ns)
=============  ==========  ===========  ===========  ===================
host_rx_clk    150         110.1        127.6        0.600
host_tx_clk    150         110.3        127.7        0.639
drive_rx_clk   150         102.8        122.0        0.600
drive_tx_clk   150         90.2         122.2        0.639
buf_clk        100         62.9         56.8         0.413
cmd_clk        75          53.1         54.6         0.413
mgmt_clk       50          85.9         91.2         0.619 / 0.639
=============  ==========  ===========  ===========  ===================

Edge clock start-up
-------------------

Each CLKDIVF must leave reset while its edge clock is stopped, so that the divider and the
gearboxes on it start on the same edge. ``phy_clock_sync`` runs this sequence in mgmt_clk
for three groups, and the clock structure section of the specification gives its steps.

=========  ===========================================  ========================================
group      request                                      divided clocks held
=========  ===========================================  ========================================
host rx    board reset, loss of core_pll lock           host_rx_clk
drive rx   board reset, loss of core_pll lock           drive_rx_clk
transmit   board reset, loss of lock of either PLL      host_tx_clk and drive_tx_clk together
=========  ===========================================  ========================================

The request holds the dividers and gearboxes in reset at once, without a clock, and the
divided clock stays low until the sequence ends, about 27 mgmt_clk cycles (0.54 µs) after
the request falls. A reset of a link domain through the ``RESET`` register or a link loss
does not restart its edge clock. Only the domain's logic is reset.

Resets
------

Causes
~~~~~~

============  ==============================================================================
domain        asserted by
============  ==============================================================================
host_rx       board reset, loss of core_pll lock, ``RESET`` bit 0, host link loss
drive_rx      board reset, loss of core_pll lock, ``RESET`` bit 1, drive link loss
host_tx       board reset, loss of lock of either PLL, ``RESET`` bit 2
drive_tx      board reset, loss of lock of either PLL, ``RESET`` bit 3
buf           board reset, loss of core_pll lock, ``RESET`` bit 4
cmd           board reset, loss of core_pll lock, ``RESET`` bit 5, the buf reset
mgmt          board reset, loss of core_pll lock, ``RESET`` bit 6
============  ==============================================================================

A ``RESET`` bit is a one-cycle pulse from the management block, which the reset controller
(``reset_ctrl``) holds for 16 mgmt_clk cycles. The hold lives in the controller because a
write that resets mgmt clears the register that made it. The link loss signals are
one-cycle pulses from cmd_clk registers in the link cores. A loss is declared when the
receive clock's toggle stops for 2 µs, when training has not come up within 100 µs, or
when either link domain is reset after the link was up. A receive domain whose forwarded
clock has stopped stays in reset until the clock returns.

The PLL causes follow the edge clock start-up groups above. Every loss of lock that stops
a domain's clock also resets that domain, so the domain starts from its reset state when
the clock returns. A loss of core_pll lock therefore resets all seven domains, because
the start-up sequencers run on mgmt_clk and stop every divided link clock with it. The
link domains leave reset last, on the third edge of their divided clocks, about 0.56 µs
after core_pll locks again.
The link cores keep their epoch and their been-up flag through a cmd reset, so after
such a loss each counts the loss of a link that was up and moves it to the next epoch.

Synchronizers and copies
~~~~~~~~~~~~~~~~~~~~~~~~

Every domain reset comes from one ``reset_sync`` in ``reset_ctrl``: an OR of registered
causes sets three flip-flops asynchronously, and they release on the third edge of the
domain's clock. The third flip-flop is copied once per load, with a keep attribute, and
``hba_core`` wires each copy to one unit or port group. All copies of a domain assert and
release together. The last copy of each domain feeds only the in-reset bits of
``RESET``. ``make reset-copies-check`` counts the copies in the synthesized netlist.

===============  ===========================================================================
copy             load
===============  ===========================================================================
host_rx[0..6]    host link receiver, one copy for each sub-block (``link_pkg``)
host_rx[7]       ``RESET`` in-reset bit
drive_rx[0..6]   drive link receiver, one copy for each sub-block
drive_rx[7]      drive link read-data sink
drive_rx[8]      data path read-data port
drive_rx[9]      ``RESET`` in-reset bit
host_tx[0..3]    host link transmitter, one copy for each sub-block
host_tx[4]       ``RESET`` in-reset bit
drive_tx[0..3]   drive link transmitter, one copy for each sub-block
drive_tx[4]      drive link write-data source
drive_tx[5]      data path write-data port
drive_tx[6]      ``RESET`` in-reset bit
buf[0]           host link write-data sink
buf[1]           host link write-request and response sources (one copy for both)
buf[2]           drive link buf_clk source, tied off
buf[3..20]       data path, one copy for each sub-block (Data path, section Resets)
buf[21]          far side of the data register bridge
buf[22]          ``RESET`` in-reset bit
buf, internal    the buf cause of the cmd reset, inside ``reset_ctrl``
cmd[0]           host link command sink
cmd[1]           host link register-response source
cmd[2]           host link core
cmd[3]           drive link completion sink
cmd[4]           drive link descriptor source
cmd[5]           drive link core
cmd[6]           command path
cmd[7]           lock manager
cmd[8]           data path command side (job and event FIFOs)
cmd[9]           register fabric
cmd[10]          near side of the data register bridge
cmd[11]          near side of the management register bridge
cmd[12]          core status registers (lock status, link-up registers)
cmd[13]          error event source of the management block
cmd[14]          ``RESET`` in-reset bit
mgmt[0]          far side of the management register bridge
mgmt[1]          link state synchronizers
mgmt[2]          management block
mgmt[3]          ``RESET`` in-reset bit
===============  ===========================================================================

Five more synchronizers take a reset of their own. The table of stripes in doubt and the
epoch registers of the two link cores have a cmd_clk synchronizer on the board reset
alone (``u_board_cmd``, one copy for each), so a cmd reset keeps them.
The register reset hold in ``reset_ctrl`` is reset by the board reset or a loss of
core_pll lock, and each of the three start-up sequencers is reset by its own request.
Every dual-clock FIFO, handshake and pulse crossing also has a ``reset_sync`` on each
side, set by either side's domain reset, and each receive ring has one on its sink's
reset (Clock crossings in the specification). These are local to their blocks and are
not counted as copies.

Note that the routed runs named above predate the copies. In the netlist of e8c27a4 each
domain reset came from one flip-flop, and its worst link path started there. The copies
have not yet been through place and route.

Release order
~~~~~~~~~~~~~

After the board reset, with both PLLs locked, the domains leave reset as below. The
times are counted from the rising edge of ``board_rst_n``.

==================  ====================================================  ==============
domain              released on                                           time
==================  ====================================================  ==============
buf                 third buf_clk edge                                    20 to 30 ns
mgmt                third mgmt_clk edge                                   40 to 60 ns
cmd                 third cmd_clk edge after the buf release              47 to 70 ns
host_tx, drive_tx   third edge of the divided clock, after the transmit   about 0.56 µs
                    start-up sequence
host_rx, drive_rx   third edge of the forwarded clock, after the receive  see below
                    start-up sequence
==================  ====================================================  ==============

The receive domains can leave reset only once the bridge forwards its clock. The
management block holds both bridges and every member in reset for the power-on hold of
100 ms after its own reset, and we do not rely on a bridge forwarding its clock while it
is held, so a receive domain may stay in reset until the end of that hold. Every
dual-clock FIFO and handshake keeps both of its sides idle until both are out of reset,
so no crossing relies on this order.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A lone reset of host_rx, host_tx, drive_rx or drive_tx retrains its link, and if the link
was up in its current epoch the link core reports a loss, so the link moves to a new
epoch. A lone buf reset also resets cmd, because the command tree cannot finish transfers
that the data path has forgotten. A lone cmd reset loses the command tree, lock table and
queue engines, and moves both links to a new epoch, but keeps the table of stripes in
doubt. A lone mgmt reset returns the management registers to their reset values, stops a
flash operation with its chip select released and empties the error log, while traffic
goes on. The resets and link loss section of the specification gives the full effect of
each, and the ports around a reset.

Clock crossings
---------------

A signal changes domain only inside one of five shared blocks, and the clock crossings
section of the specification describes each block, its rules and the structural check.

=================  =================  ========================================================
crossing kind      block              synchronizer
=================  =================  ========================================================
stream of words    ``async_fifo``     Gray pointers through two flip-flops each way, data
                                      read from RAM in the destination domain
occasional word    ``cdc_handshake``  held source word, request and acknowledge through
                                      ``sync_bit``
one-cycle pulse    ``pulse_sync``     source toggle through ``sync_bit``
level              ``sync_bit``       two flip-flops
reset              ``reset_sync``     asynchronous set, three flip-flops, third copied
gearbox reset      PHY                gearbox RST shared with its CLKDIVF, released while
                                      the edge clock is stopped
=================  =================  ========================================================

``make cdc-check`` lists every crossing of the design, one row per destination register,
with its source and destination domains and kind. On the current design it finds 276
crossings and no violation. Most of the reset rows are the reset coupling of the crossing
blocks, two registers on each side of each block, and the rest are the domain resets
and the sink resets of three receive rings.

==================  =========
kind                crossings
==================  =========
fifo pointer        30
fifo data           15
handshake data      14
handshake control   28
level               21
reset               142
gearbox reset       26
==================  =========

``make cdc-routed`` bounds the 44 multi-bit buses (30 Gray pointers and 14 handshake
words) in a routed netlist. On both seeds named above every bus was within its bounds.
The largest pointer skew was 0.719 ns on seed 1 and 0.712 ns on seed 2, against a
smallest bound of 6.667 ns, and the largest routed delay of any bus bit was 1.375 ns and
1.229 ns, against the same smallest bound. The reset copies were not in that netlist,
and they carry no bus.
