Clock structure
===============

Two PLLs and two forwarded clocks make the seven clock domains. Each link side has two
edge clocks, ECLK0 for its transmitter and ECLK1 for its receiver, and each edge clock
is divided by two in a CLKDIVF to give the 150 MHz clock of that PHY. Every I/O lane
gears 4 bits per 150 MHz cycle to 600 Mb/s with an IDDRX2F or ODDRX2F, so an edge clock
runs at 300 MHz and clocks both of its edges.

PLLs
----

========  =====  =================  =========  ===============================================
PLL       site   input              VCO        outputs
========  =====  =================  =========  ===============================================
tx_pll    LRC    ref_clk_p, direct  600 MHz    CLKOP 300 MHz (CLKOP_DIV 2, CLKFB_DIV 3)
core_pll  URC    ref_clk_p          600 MHz    CLKOP 100, CLKOS 75, CLKOS2 50 MHz (6, 8, 12)
========  =====  =================  =========  ===============================================

Both PLLs use internal feedback from CLKOP. The reference pin W25 has a dedicated path
only into the LRC PLL, so core_pll's reference reaches the URC PLL through general
routing. We accept that because core_pll makes no edge clock, its outputs are at most
100 MHz, and every core domain is asynchronous to the links.

Edge clocks
-----------

The right-hand edge clock muxes take only the LRC and URC PLLs, and the left-hand ones
only LLC and ULC, so tx_pll cannot reach bank 6 directly. Its CLKOP crosses the die
through the edge clock bridge ECLKBRIDGECS0 and the bridge's own synchronizer
(BRGECLKSYNC0), which feeds ECLK0 of the left banks. On the right, CLKOP enters bank 3's
ECLKSYNC0 directly. The receivers take their forwarded clocks from PCLKT pins into
ECLKSYNC1 of their own bank. No edge clock passes through general routing, and the flow
never gives ``--allow-fabric-eclk``.

================  ===============================  ====  ===============  ============
edge clock        synchronizer                     bank  divider          clock
================  ===============================  ====  ===============  ============
tx_pll, bridged   BRGECLKSYNC0 (right, X126/Y46)   6     CLKDIV0, left    host_tx_clk
tx_pll            ECLKSYNC0_BK3                    3     CLKDIV0, right   drive_tx_clk
host forwarded    ECLKSYNC1_BK6                    6     CLKDIV1, left    host_rx_clk
drive forwarded   ECLKSYNC1_BK3                    3     CLKDIV1, right   drive_rx_clk
================  ===============================  ====  ===============  ============

The plan had both transmitters on one bridged ECLK0. nextpnr can place only one CLKDIVF
on an edge clock net that reaches both sides, because its packer puts every CLKDIVF of
that net on the right-hand divider. Feeding bank 3 from its own synchronizer keeps each
side's divider on the edge clock it divides, so the gearboxes on each side see an SCLK
made from their own ECLK. As a result host_tx_clk and drive_tx_clk have the same
frequency but an unknown phase, and the core treats them as asynchronous like every
other pair of domains. ``flow/clock_sites.csv`` holds the expected site of every PLL,
bridge, synchronizer and divider, and every place-and-route report checks it.

Start-up of an edge clock
-------------------------

A CLKDIVF must leave reset while its edge clock is stopped, so that the divider and the
gearboxes it clocks all start on the same edge. phy_clock_sync does this in mgmt_clk for
each of the three edge clock groups (host receive, drive receive, both transmitters).
While its request is high, the dividers and gearboxes are held in reset and the edge
clock runs. After the request falls, the steps below follow, 8 mgmt_clk cycles (160 ns)
apart.

====  ==========  ===========  ================================================
step  eclk_stop   div_rst      state
====  ==========  ===========  ================================================
1     0           1            held, edge clock running
2     1           1            edge clock stopped
3     1           0            dividers and gearboxes released, clock stopped
4     0           0            running
====  ==========  ===========  ================================================

The request of a receive group is its PHY reset from the core or the loss of core_pll
lock. The request of the transmit group is tx_phy_rst, or the loss of lock of either PLL.
A request asserts div_rst at once without a clock, since mgmt_clk may be the clock that
failed. The divided clock is held low while div_rst is high, so the domain behind it
sees no edges until step 3, and the domain's own reset synchronizer releases a few
edges after that. Each lock loss that requests a group is also a reset cause of the
domains on that group's clocks, so a loss of core_pll lock resets the four link domains
as well as the core domains.
tx_phy_rst restarts both transmitters at once, so the core asserts it only for the
board reset or a loss of tx_pll lock, never for a reset of host_tx or drive_tx alone.

Lanes
-----

A receive lane passes through a DELAYF into an IDDRX2F, and Q0 of each nibble is the
bit that arrived first. A transmit lane leaves an ODDRX2F, which sends D0 first. The
forwarded transmit clock is an ODDRX2F with D0 to D3 set to 1, 0, 1, 0, so its edges line
up with the data edges and the receiving end places its sampling point with its delay
taps. ALIGNWD is tied low on every IDDRX2F and CLKDIVF.

The input delay has 128 taps of 25 ps, so it spans 3.175 ns, about 1.9 bit times of
1.667 ns. Whatever the skew of a lane, its eye centre is therefore within reach. One
pulse on MOVE changes the delay by one tap, DIRECTION high reduces it, LOADN low
returns it to tap 0, and CFLAG is set when the last move left the delay at the end of
its range in the direction of that move.

Simulation models
-----------------

``sim/prims`` holds a model of every primitive the top level uses, named exactly as the
primitive, for Verilator (``--timing``) and Icarus. They are kept out of synthesis.
Each PLL output is an exact ratio of the reference, because the model spreads its VCO
edges evenly over each reference period it measures. A testbench can therefore drift
the reference and see every core clock follow it. LOCK rises after 64 steady reference
periods and falls when the reference stops.

The IDDRX2F model samples each bit after a window of 0.32 ns setup and 0.32 ns hold, the
figures that Lattice's high-speed I/O note gives for a centred x2 receive interface. A
data edge inside the window gives a random bit. The eye at 600 Mb/s is therefore
1.03 ns wide, about 41 taps, and the loopback test in ``tests/phy`` checks that sweeping
the taps finds failing regions 26 taps wide and 67 taps apart on every lane. The
configuration clock pin has no port, so a flash model reads it as ``mclk`` inside the
USRMCLK instance.

The DP16KD model is there for the netlist simulation, because yosys declares the block
RAM as an empty black box and a simulator then reads zero from it. It follows the pin use
of yosys's block RAM mapping. A 36-bit port A writes DIB and DIA with its byte enables on
ADA[3:0], and a 36-bit port B reads DOB and DOA. Each port reads the old word when the
other port writes the same address on the same edge, as the RTL does. Widths of 1, 2 and
4 bits must match on both ports and start from zero, because we do not know how Lattice
lays them out against the 9-bit ones. ``make tb-gate-rams`` compares the model with the
RTL on every block RAM shape the design uses.
