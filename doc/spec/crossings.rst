Clock crossings
===============

The seven clock domains are asynchronous to each other, the three outputs of core_pll
included. A signal changes domain only inside one of five shared blocks, apart from the
reset of the I/O gearboxes described below.

=============  =================  ===========================================================
block          carries            how
=============  =================  ===========================================================
async_fifo     a stream of words  Gray-coded read and write pointers cross through two
                                  flip-flops each way. The words sit in a RAM written in the
                                  source domain and are read in the destination domain once
                                  the synchronized write pointer shows them.
cdc_handshake  an occasional      The word is held in a source register from request to
               word               acknowledge. Request and acknowledge cross through
                                  sync_bit, and the destination copies the held word when
                                  it sees the request.
pulse_sync     a one-cycle pulse  A source toggle crosses through sync_bit and is compared
                                  with its previous value. Source pulses must be at least
                                  three destination cycles apart, because two toggles
                                  between samples cancel.
sync_bit       a level            Two (or more) flip-flops.
reset_sync     a reset            Asserted asynchronously, released through three
                                  flip-flops. The third is copied once for each load.
=============  =================  ===========================================================

The first three blocks also couple the resets of their two sides. Each side has a
reset_sync of its own, set by the OR of both sides' resets and released in that side's
clock, and it clears the side's pointers, request, acknowledge or toggle without a clock.
Either reset therefore empties the crossing at once, even while the other side's clock is
stopped, and each side starts again on the third edge of its own clock after both resets
have fallen (Resets and link loss, Ports around a reset).

The first stage of every synchronizer carries the attribute ``(* async_reg = "true" *)``.
Three rules keep the blocks safe in use, and the structural check below enforces them.

* A synchronizer is fed straight from one register of the source domain. Logic in front
  of it can glitch, and the glitch can be sampled.
* A bus never crosses through separate sync_bit instances, because its bits can land in
  different cycles. A word that changes now and then goes through cdc_handshake and a
  stream through async_fifo.
* A register never takes its enable or its reset from another domain, except for the
  asynchronous reset input of reset_sync. That input may combine several reset causes
  from several domains. The combination must be an OR of registered causes, so that a
  glitch can only shorten an assertion, which the synchronizer then stretches again. The
  reset controller and the reset coupling of the shared blocks are built that way, and
  the check does not prove it.

Structural check
----------------

``make cdc-check`` reads the whole design with yosys (``read_slang`` keeping the hierarchy,
then ``proc``, ``flatten`` and ``opt``) and checks the flattened netlist. Every register
bit takes the domain of its clock. The clock is traced back through DCCA, ECLKSYNCB and
ECLKBRIDGECS to a top-level input or to an output of EHXPLLL, CLKDIVF or OSCG, and the net
found there must carry, at the top level, the name of exactly one clock net of the clock
table (``host_rx_clk``, ``buf_clk`` and so on), which also gives the frequencies. The gearing cells (IDDRX2F, ODDRX2F and the like) count as
registers of their SCLK domain.

For every register the check collects the registers and RAMs of other domains in the
logic cones of its data, enable and reset inputs. A register with such a source is a
crossing, and it is accepted in exactly three shapes.

=================  ========================================================================
shape              accepted when
=================  ========================================================================
synchronizer       The register is marked async_reg and sits in sync_bit, reset_sync or
                   async_fifo. Exactly one register of another domain feeds it, with no
                   logic between, on its data input (on its asynchronous reset for
                   reset_sync). A multi-bit synchronizer is accepted only in async_fifo.
capture register   The register sits in cdc_handshake or async_fifo and only its data input
                   sees the other domain. Every source is a RAM or a register with an
                   enable, and the capture register's own enable comes from logic that
                   holds a synchronizer stage of its own domain.
gearbox reset      The register is a gearing cell, only its RST input sees the other
                   domain, and that input is the same net as the RST of the CLKDIVF that
                   makes its SCLK. The PHY start-up sequence releases both while the edge
                   clock is stopped, so the release meets no clock edge.
=================  ========================================================================

Anything else is a violation. Level or pulse synchronizers fed from different bits of one
register are also violations, as a bus crossing bit by bit. One bit fanned out to several
synchronizers (a reset going to several blocks) is accepted. The check fails as well when
a register's clock cannot be traced to exactly one listed domain (a clock made in logic,
a clock multiplexer, a latch), or when an unknown primitive drives logic in a register's
cone. Note that a submodule port named like a domain does not name the clock, because a
top-level name of the net always wins.

Each crossing gets a kind from the block it sits in.

==================  ====================================================================
kind                register
==================  ====================================================================
fifo pointer        first stage of a Gray pointer in async_fifo
fifo data           RAM read register of async_fifo
fifo control        sync_bit in async_fifo
handshake data      destination copy of the held word in cdc_handshake
handshake control   sync_bit in cdc_handshake (request and acknowledge)
pulse               sync_bit in pulse_sync
level               sync_bit on its own
reset               reset_sync fed from a register of another domain (a domain reset,
                    or the reset coupling of a shared block)
gearbox reset       RST of an IDDRX2F or ODDRX2F, shared with its CLKDIVF
==================  ====================================================================

The generated table has one row for each destination register, with these columns.

===========  ==============================================================================
column       content
===========  ==============================================================================
source       domain of the source registers
destination  domain of the destination register
kind         as above, or the shape found for a violation (``unsynchronized``,
             ``synchronizer``, ``capture``, ``RAM write``, ``I/O register``)
instance     hierarchical name of the destination register
width        destination bits of a capture register, source bits of a synchronizer
status       ``ok``, or ``violation:`` and the reason
===========  ==============================================================================

Lines starting with ``untraced:`` follow the table, and the last line counts registers,
crossings, violations and untraced registers. The check exits with 1 on any violation or
untraced register.

Routed bounds
-------------

Two kinds of crossing carry several bits whose routed delays matter, the Gray pointers of
async_fifo and the held word of cdc_handshake.

The skew of a Gray pointer bus must stay below one period of its source clock. The
source changes the pointer at most once a source period, one bit at a time. A
destination edge sees each bit as it was one routed delay earlier, so it sees the source
over a window as wide as the skew. With a skew below one source period the window holds
at most one change, and the sample is the old pointer or the new one. With a larger skew
it can catch the second of two changes without the first. For example, the write pointer
goes from 4 to 5 to 6, which in Gray code is ``0110``, ``0111``, ``0101``. A destination
that sees bit 1 already cleared but bit 0 not yet set reads ``0100``, the code of 7, and
reads the word at 6, which was never written. A 150 MHz write side gives a bound of
6.667 ns.

The delay of every handshake data bit must stay below one period of the destination
clock. The held register loads on the source edge that raises the request. The
destination copies it two destination edges after the first edge that sees the request,
so the copy comes at least two destination periods after the word left, even with a
request wire of zero delay. A bound of one period keeps a full period in hand for what
the routed figure leaves out (clock to output, setup and the two clock networks).

The delay of every Gray pointer bit must also stay below one destination period. This
keeps the pointer inside one destination cycle, which the FIFO depths and the crossing
rows of the latency budget assume.

``make cdc-routed CDC_ROUTED=... CDC_NETLIST=...`` takes the routed JSON written by
nextpnr and the synthesized netlist that nextpnr read, and runs a script inside
nextpnr-ecp5 with ``--run``, which restores the placement and routing and skips the flow.
The routed JSON keeps one name for each net, so the registers are found by their cell
names, which nextpnr keeps from the synthesized netlist. For each bit the script takes
the routed interconnect delay from the source register's output to the destination
register's input (``getNetinfoRouteDelay``, the slow end of the delay model for speed
grade 8). A bus fails when one of its registers cannot be found, when logic sits between
the two registers, when a bit is not routed, or when a bound is broken. A bit that
synthesis removed at both ends (an unused field of a handshake word, for example) has no
wire to bound, so it is counted in the status and skipped. A bus with every bit removed
fails, and so does an empty bus list.

=============  =========================================================================
column         content
=============  =========================================================================
source         source domain
destination    destination domain
kind           ``fifo pointer`` or ``handshake data``
instance       destination register
width          bits
min ns         smallest routed delay of the bus
max ns         largest routed delay
skew ns        max minus min, for Gray pointers
skew bound     source period, for Gray pointers
max bound      destination period
status         ``ok`` or ``fail:`` and the reason
=============  =========================================================================

Test designs
------------

``make cdc-test`` runs the structural check on small designs and compares every row and
the exit status with the expected table kept beside each design.

=================  ===============================================================
design             expected
=================  ===============================================================
good               one crossing through each shared block between three clocks, all
                   accepted
bad_bus            a counter registered straight into another domain, and a RAM
                   written in one domain and read in another
bad_logic          an inverter before one sync_bit and a compare across a counter
                   before another
bad_parallel       a binary counter through one sync_bit a bit
bad_handshake      a cdc_handshake whose destination copies the held word every cycle
bad_untraced       registers on a clock divided in logic
bad_clock_name     a register on clk_b inside a block whose clock port is ``clk_a``
gearbox            two IDDRX2F on a CLKDIVF clock, one reset with the divider (accepted)
                   and one from a register of its own (a violation)
=================  ===============================================================

``make cdc-routed-test`` places and routes a design with four PLL clocks (150, 100, 75 and
50 MHz) and every kind of crossing, and requires its six buses to be within bounds. It
then places the design again with one write pointer bit and one handshake bit pulled to
the opposite corner of the die, and requires exactly those two buses to fail. It also
requires every bus of a placed but unrouted copy to fail as not routed, and the buses of
another design to be reported as not found.

What the checks leave out
-------------------------

The checks prove the structure and the routed delays, not the protocols. That the
pointers are Gray-coded, that the handshake holds its word until the acknowledge, that
either reset clears both sides of a crossing, that the PHY start-up sequence stops the
edge clock around the divider reset, and the order in which resets are released come
from the blocks themselves and their unit tests. One bit
taken through two synchronizers into one domain can read differently in the two for a
cycle, and the check does not look for logic that later combines the two.
Inputs synchronized straight from pins (the board reset, the quad-SPI data) are not
crossings between domains and are not listed, and the receive capture at the pins falls
under the interface timing budgets. The routed figures leave out clock to output, setup
and the skew between global clock networks, which nextpnr does not model for ECP5.
