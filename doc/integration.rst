===================
rp_tile integration
===================

rp_tile is a hard block for the sort offload chip, placed eight times, once
behind each pair of memory channels. Rows come in on its west edge from the
memory fabric and leave, sorted into buckets, on its east edge. It is built for
the chip's seven-layer stack and uses every layer from M1 to M7, so the chip
routes around the tile and never over it. The outline is 317.52 x 211.68 um,
fixed at RTL freeze.

The figures below come from the routed layout of release 1.1 (commit
a31aec6), which the whole sign-off run SO7 judged from a clean checkout of
commit 2aef3a6 (runs/signoff_so7.rst), unless they name another run. Run SO8,
the same sign-off with the release bars from a clean checkout of a31aec6,
built the same routed DEF and found the same figures (runs/signoff_so8.rst). That layout gates the
macros' clocks, feeds the lanes on wide M5 and keeps the outline, the pins
and the landing sites of release 1.0 (commit 85d71b3, run SO5) and of run SO6.
Each figure names its source: a sign-off report, the project's clock report
on that layout, or the readback that ``make views`` runs on the views written
from it. Timing, power and IR drop rest on the SRAM macros' typical-only
views and assumed power, so their figures are estimates.

The behaviour at the ports and registers is specified in the *rp_tile
interface* document, and the design in the *rp_tile specification*.


Release 1.3
===========

Release 1.3 keeps the function and the registers of release 1.2, and ID still
reads 0x0204. It changes how the ring's three handshakes with the core behave
when the core is reset during one of them: a snapshot is done once, with the
counts from before the reset or from after it, and a ``core_reset`` clear can
no longer erase the record of a later reset. The *rp_tile interface* document
gives the outcomes (Handshakes across a reset, The core_reset flag).

The change is an ECO on release 1.2's routed database. The pins, the outline
and the LEF abstract are unchanged, and the abstract written from the ECO's
database equals release 1.2's byte for byte. The other views are written again
from the ECO's database and read back, and every port's slack through the new
Liberty lies within 5.3 ps of the flat netlist's at every corner (the readback
of ``make eco13-views``, which writes them to ``build/eco_1_3/views``). Hold at
FF is +5.6 ps, power 174.96 mW and the drop 1.921% on ``VDD`` (run SO13). The
figures below from release 1.1's or 1.2's layout describe release 1.3 as well.
Release 1.3 is commit 5345722: run SO13 recorded it from a clean checkout of
003a5ca, and run SO15 passed it with the release bars from a clean checkout of
5345722 (runs/signoff_so13.rst, runs/signoff_so15.rst).


Release 1.2
===========

Release 1.2 adds one register, BATCH_STALL_CYCLES at 0x0015, which counts
the cycles in which the input stalls while a batch is open, and ID's version
becomes 2, so ID reads 0x0204 with four lanes (0x0104 in release 1.1). A read
of 0x0015 follows the rules of the other counters (BUSY while a snapshot
runs), and a write is REFUSED. In release 1.1 both were REFUSED. The *rp_tile
interface* document gives the counting rule at every edge of a batch.

The change was made as an ECO on release 1.1's routed database, so the chip
sees little of it. The pins, the outline and the LEF abstract are unchanged:
the abstract written from the ECO's database equals release 1.1's byte for
byte. The netlist, SPEF, GDS and the Liberty views are written again from
the ECO's database and read back as before, and every port's slack through the
new Liberty lies within 5.3 ps of the flat netlist's at every corner (the
readback of ``make eco-views``). The port budgets, the clock pins, the
landing sites and the supply pins are release 1.1's. The figures below that
come from release 1.1's layout describe release 1.2 as well, except where this
section gives a new one. ``make eco-views`` writes the views to
``build/eco_1_2/views``. Release 1.2 is commit 4f8e08a: run SO10 recorded it
from a clean checkout of 55c6e51, and run SO11 passed it with the release bars
from a clean checkout of 4f8e08a (runs/signoff_so10.rst,
runs/signoff_so11.rst).

On the workload's traffic window at TT, runs SO9 and SO10 give release 1.2's layout
174.95 mW (174.90 mW for release 1.1's) and the same drop at the landing
sites, 13.4 mV (1.921%) on ``VDD`` and 10.3 mV (1.477%) on ``VSS``. Hold at FF
is +5.7 ps (+8.7 ps in release 1.1), and the chip's 5 ps of hold margin at the
tile's ports stands as before (``runs/eco_1_2.rst``).


Pins
====

Every signal pin is one shape of 0.024 x 0.084 um on the die's edge. The
centres of the west and east pins lie at y = 0.012 + 0.048 k um from the
tile's origin, and those of the north pins at x = 0.012 + 0.048 k um. So every
pin sits on a chip track when the chip's M4 tracks pass 0.012 um above the
tile's origin and its M5 tracks 0.012 um to the right of it, modulo the
0.048 um pitch. The LEF view has each pin's place.

.. list-table:: Signal pins (LEF view)
   :header-rows: 1
   :widths: 9 7 38 8 12 26

   * - Edge
     - Layer
     - Ports
     - Bits
     - Clock
     - Budget outside the tile, max / min
   * - West
     - M4
     - ``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tlast``, ``s_axis_tvalid``
     - 578
     - ``clk``
     - input, 250 ps / 0
   * - West
     - M4
     - ``s_axis_tready``
     - 1
     - ``clk``
     - output, 250 ps / 0
   * - East
     - M4
     - ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tuser``, ``m_axis_tlast``,
       ``m_axis_tvalid``
     - 588
     - ``clk``
     - output, 345 ps / 0
   * - East
     - M4
     - ``m_axis_tready``
     - 1
     - ``clk``
     - input, 345 ps / 0
   * - North
     - M5
     - ``ring_in_valid``, ``ring_in_data``
     - 97
     - ``ring_clk``
     - input, 4 ns / 0
   * - North
     - M5
     - ``ring_out_valid``, ``ring_out_data``
     - 97
     - ``ring_clk``
     - output, 4 ns / 0
   * - North
     - M5
     - ``clk``, ``ring_clk``
     - 2
     -
     - clock pins
   * - North
     - M5
     - ``rst_n``, ``ring_rst_n``
     - 2
     - own domain
     - see `Resets`_
   * - North
     - M5
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 35
     - chain's clock
     - see `Scan`_

The west and east edges carry rows 0 to 3 of the beat from north to south,
each row's keep bits beside its data (y from 4.48 to 207.23 um), with the
handshake and ``tlast`` pins in the middle (y from 89.7 to 122.0 um). On the
north edge ``ring_clk`` and the ring ports lie at x from 7.5 to 62.8 um,
``rst_n``, ``clk`` and ``scan_en`` at x from 71.6 to 72.9 um. Scan chains 0
to 15 each have their pair of pins in their own sixteenth of the width, west
to east, and chain 16 has its pair beside the ring ports. Neighbouring pins are at
least 0.288 um apart on the west and east edges and 0.096 um on the north
edge.

Each budget is the time taken outside the tile, counted from the mean clock
arrival at the tile's own registers. The minimum delay is 0 ps in every case,
so hold is met inside the tile. Every output comes straight from a flop. The
inputs with the most logic behind them are ``s_axis_tvalid`` and
``m_axis_tready``, which enable the input and output registers.

.. list-table:: Time left inside the tile for setup (period less the budget and the 20 ps uncertainty)
   :header-rows: 1
   :widths: 50 25 25

   * - Ports
     - Outside
     - Inside
   * - ``s_axis_*``
     - 250 ps
     - 419.6 ps
   * - ``m_axis_*``
     - 345 ps
     - 324.6 ps
   * - ``ring_in_*``, ``ring_out_*``
     - 4 ns
     - 5.98 ns


Clocks
======

``clk`` is the core clock, 1.45 GHz (689.6 ps), and ``ring_clk`` the register
ring clock, 100 MHz and asynchronous to ``clk``. In scan shift both run at
10 ns. The neighbouring memory-fabric tiles exchange data with this tile
without retiming, so the chip's tree must deliver ``clk`` to this pin balanced
with the clock pins of the neighbours. From the pin, the insertion delay to
every flop and macro is at most 380 ps, and the skew between any two of them
is within 60 ps. The same holds for ``ring_clk``.

.. list-table:: Clock arrival at the registers, ps
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - Figure
     - ``clk`` SS
     - ``clk`` TT
     - ``clk`` FF
     - ``ring_clk`` SS
     - ``ring_clk`` TT
     - ``ring_clk`` FF
     - Source
   * - Mean, all registers
     - 307.5
     - 236.3
     - 197.4
     - 156.8
     - 122.2
     - 103.2
     - views readback
   * - Port registers, farthest from the mean
     - 20.3
     - 19.5
     - 19.4
     - 1.2
     - 1.3
     - 2.0
     - views readback
   * - Insertion, latest flop or macro
     - 343.2
     - 266.1
     - 224.1
     - 160.0
     - 124.1
     - 105.4
     - clock report
   * - Skew, flops and macros
     - 50.5
     - 40.8
     - 39.6
     - 5.7
     - 4.5
     - 6.7
     - clock report

The port registers are the 1,664 flops on ``clk`` and 194 on ``ring_clk``
that the port paths reach. Sign-off holds them within 5% of the period of the
mean (34.5 ps on ``clk``, 500 ps on ``ring_clk``). The Liberty views carry the
insertion delay of each corner on their clock pins.


Constraints
===========

The SDC views ``rp_tile_func.sdc`` and ``rp_tile_shift.sdc`` are plain SDC.
The project's constraints count each port budget from the mean clock arrival
at the registers, which a script of the sign-off command measures in the timer
at the time they are read. In the views that arrival is a number, taken at SS
on the views' own SPEF, so an input delay is the budget plus the arrival and an
output delay the budget less the arrival. For example, ``s_axis_tdata`` has a maximum input
delay of 250 + 307.5 = 557.5 ps on ``clk``, and ``m_axis_tdata`` a maximum
output delay of 345 - 307.5 = 37.5 ps.

.. list-table:: Mean clock arrival at the registers on the views' SPEF, ps (views readback)
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Clock
     - SS, in the SDC
     - TT
     - FF
     - TT less SS
     - FF less SS
   * - ``clk``
     - 307.5
     - 236.3
     - 197.4
     - -71.2
     - -110.1
   * - ``ring_clk``
     - 156.8
     - 122.2
     - 103.2
     - -34.6
     - -53.6

At another corner the registers' clock comes earlier than the SDC assumes.
With the SS numbers at FF, the input setup and output hold checks read 110.1
ps too strict and the input hold and output setup checks 110.1 ps too loose
(53.6 ps on ``ring_clk``). To time a port at TT or FF against its budget, add the
difference in the table to every input delay of that clock and subtract it
from every output delay. The readback timed the routed netlist with its SPEF
under both views unchanged.

.. list-table:: Netlist, SPEF and SDC view, worst slack in ps, setup / hold (views readback)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode
     - SS
     - TT
     - FF
   * - ``func``
     - 19.2 / 21.2
     - 50.1 / -17.9
     - 50.5 / -75.5
   * - ``shift``
     - 446.8 / 26.9
     - 532.1 / 16.7
     - 576.0 / -50.4

The negative hold slacks at TT and FF are output hold checks made too strict by
the SS arrival, as described above. Sign-off, which counts from each corner's
own arrival, found no hold miss (8.7 ps at FF, in SO7).


Resets
======

``rst_n`` resets the core and ``ring_rst_n`` the register ring. Both are
active low and asynchronous at the pins. Each enters only the first flop of its
domain's two-flop synchronizer, and the flops that have a reset are reset
synchronously from that synchronizer, so both clocks must run while a reset is
asserted. Each reset
must be held low for at least four cycles of its own clock. The constraints
bound each pin's wire to one period of its clock (689.6 ps and 10 ns) and
check no hold on it. The two resets are independent, and a reset of one domain
alone leaves the other running.

At power-up the ring's registers hold random values until its reset has acted,
and the core reads some of them through its synchronizers (``enable`` and the
requests of the three handshakes). The core half of the handshakes takes no
core reset and follows those requests, so it is known only once the ring's
reset has cleared them. The four-state reset check showed an unknown
``s_axis_tready`` on the netlist when the core left reset first. The power-up
order is therefore:

1. Bring up VDD, then start ``clk`` and ``ring_clk``, with both resets low.
2. Keep ``rst_n`` low until at least four ``ring_clk`` cycles after
   ``ring_rst_n`` went low, and both low for at least four cycles of their own
   clocks.
3. Release the resets in either order.

Two consequences for the chip:

* After every core reset the first beat on ``m_axis`` is a reset marker
  (``tuser[9]`` set, no rows). The downstream block closes any bucket that it
  has taken only in part.
* After a core reset the tile keeps its input closed until software clears
  the ``core_reset`` status bit. Software must first bring the upstream block
  back to a batch boundary, so that the rest of a batch cut by the reset is
  not sorted as a new batch.


Power
=====

The tile has two supplies, ``VDD`` and ``VSS``, and the chip feeds them from
above. It lands a microbump on each of the tile's 40 landing sites, 20 for
each net, and feeds the tile nowhere else: the tile has no supply pin at its
edges, and the chip routes no supply wire onto it. Each site's footprint is a
round pad of 25 um on M7, filled with straps of the site's net, and those
straps are the tile's supply pins in the LEF view.

.. list-table:: Landing sites, nets by row and column (centres in um)
   :header-rows: 1
   :stub-columns: 1

   * - y \\ x
     - 18.76
     - 58.76
     - 98.76
     - 138.76
     - 178.76
     - 218.76
     - 258.76
     - 298.76
   * - 185.84
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 145.84
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 105.84
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 65.84
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 25.84
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS

The sites lie on a 40 um lattice in both directions, neighbours alternating
between the nets, which is the pitch of microbumps on a silicon interposer.
``flow/landing.tcl`` holds the plan, and ``tclsh flow/landing.tcl`` prints
every site and every strap of its footprint.

The chip lands its bumps as follows:

* Its bump array must have the 40 um pitch and put a bump on each site's
  centre, so each of the eight tiles is placed with a ``VDD`` bump at
  (18.76, 25.84) um from the tile's origin.
* Each bump's pad opening and under-bump metal sit over the footprint and
  reach the tile's M7 straps inside it. They and every layer above M7 are the
  chip's. Inside the footprint the tile's straps run 2.7 um apart, each
  0.544 um wide and as long as the pad's chord at its place, eight or nine a
  site.
* The chip draws nothing on the tile's M7 or below, and the tile's LEF view
  obstructs M1 to M7 everywhere except at the pins.

The static IR drop limit of 3% of the supply on each rail (21 mV at the typical
corner's 0.70 V) is divided between the chip and the tile, because their drops
add. The tile takes 2% (14 mV) from its landing sites to every cell and macro
supply pin, its footprints' own metal and vias included. The chip must keep
its own part within 1% (7 mV): the bump, the interposer or package and the
board up to the pad opening. The tile takes the larger part because its M6 and
M7 carry what the chip's M8 and M9 used to.

Power and drop are judged over the traffic phase of the testbench's
workload, from the first input beat of its 65,536-row batch to its last
output beat (2808.645 to 16590.705 ns of the run, 19,974 cycles), and not
over the set-up before it or the idle time after it (*rp_tile specification*,
IR drop). Over that window run SO7 measured 174.9 mW at the typical
corner, 105.6 mW of it in the macros, and a drop of 13.45 mV
(1.92%) on ``VDD`` and 10.34 mV (1.48%) on ``VSS``, each net fed at
its sites alone by ideal sources. That meets the tile's 2%, so the chip keeps its 1% (7 mV) for the bump, the package and the board, with 0.55 mV of the tile's share unused on ``VDD``. The most current in one
footprint is 24.4 mA (``VSS``, at x = 58.76, y = 25.84 um; 23.6 mA on ``VDD`` at x = 98.76, y = 185.84 um). The kit gives no current
density limit, so the chip must hold its bumps and pad openings to its own.

Each of the tile's 40 macro clock pins has a clock gate of its own, so the
macros charge their clock pins only in cycles that access them. On the
window a bank's clock runs in 41% of the cycles and a register file's read
clock in 97%, and the write clocks, which run only while splitters are
written, not at all. Between batches, with no rows moving, the banks and the
read clocks stop, so the tile's power is lower there than over the window.
The macros' share rests on their Liberty views plus the specification's
assumption of 1.5 mW for each of the 16 banks and 0.5 mW for each of the 12
register files (30 mW), so the chip's power plan can take the figure as an
upper estimate for this workload. On run SO6's layout without the gates the
same window gave 216.4 mW and 19.89 mV.


Edges and routing
=================

The stack has M1 to M7 only, and the tile has no shape or via above M7. Its
LEF must be read with the seven-layer technology LEF that the project's
technology script derives from the ASAP7 kit. The tile's cells stay 4.32 um
(16 rows) inside the outline, and its wires use that margin on M2 to M7.

The LEF view obstructs M1 to M7 over the whole outline and opens each pin by
the layer's minimum spacing around it (0.024 um on M4 and M5, 0.032 um on
M7). The supply pins are the M7 straps of the landing footprints, and nothing
else is opened for them. The chip therefore:

* routes nothing over the tile on any layer,
* reaches each signal pin on its own layer from outside the edge, straight in
  (M4 horizontally on the west and east edges, M5 vertically on the north
  edge),
* reaches the supplies only through the bumps that it lands on the
  footprints, as described under `Power`_.

The tile needs no halo of its own beyond the spacing that the chip's tools
keep from an obstruction.


Views handed over
=================

``make views`` builds the views from the routed database in
``build/layout/views`` (another folder through ``LAYOUT_VIEWS``), reads them
back in fresh sessions with only the kit's files, and writes a summary of the
readback to ``readback.rpt`` in ``build/layout/views.work``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Content
   * - ``rp_tile.gds``
     - The routed layout with the standard cells merged in. The kit has no
       layout of its fake SRAMs, so each macro cell holds the outline and the
       pins of its LEF (metal, pin shape and label). Their obstructions are left
       out, because in the kit they cover the pins and, drawn as metal, would
       short them.
   * - ``rp_tile.lef``
     - Abstract with the outline, the pins with their layers and the
       obstructions on M1 to M7, opened as under `Edges and routing`_
   * - ``rp_tile_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing model of the ports at each corner
   * - ``rp_tile.v``
     - The routed Verilog netlist
   * - ``rp_tile.spef``
     - Parasitics extracted by the router from the routed layout
   * - ``rp_tile_func.sdc``, ``rp_tile_shift.sdc``
     - Plain SDC of the functional and scan shift modes, as under
       `Constraints`_

Each corner's Liberty view is written in a session with only that corner's
libraries loaded, from the functional constraints without their
``set_driving_cell`` lines. With the slow corner loaded as well, the fast view
took the slow corner's minimum clock period, and the model writer counts the
clock port's driving cell into every arc.

The Liberty views hold the tile's derates (5% on cells and wires, 10% on the
SRAM macros) in their setup and hold arcs, but not in their clock-to-output
arcs. Written once with the derates at 1.0, the SS view's setup and hold
arcs moved by about 20 ps and its clock-to-output arcs not at all. The chip's
own OCV must therefore derate the tile's delay arcs as it derates its own cells
(``set_timing_derate -cell_delay``, early 0.95 and late 1.05 or the chip's own
figures), and must not derate the tile's checks (``-cell_check``), which would
count the tile's derates twice. Every output comes from a flop, so the 10% of
the SRAM macros touches no clock-to-output arc, and the setup and hold arcs
hold it already. The readback checks the result. With the 5% on the
Liberty's delay arcs, every port's slack through the Liberty lies between
4.5 ps below and 0.3 ps above the flat netlist's in setup, and between 5.3 ps
below and 4.7 ps above in hold, at every corner, on the layout of run SO7. A first readback without that
derate read the outputs up to 26.3 ps too optimistic at SS.

The model interpolates its tables, so a few dozen ports read a little
optimistic in hold through the Liberty (up to 3.1 ps on the layout of run
SO4, and up to 4.7 ps at ``s_axis_tdata[88]`` on that of run SO7). The chip
must keep 5 ps of hold margin on paths to and from the tile's ports, which is
also the bound that the readback holds the views to.

The model leaves out exceptions that end on a pin (``-to``) or pass through
one (``-through``). Those are the bounds on the reset synchronizers and on
``scan_out``, so the arcs of ``rst_n``, ``ring_rst_n`` and ``scan_out`` are
tighter in the view than in the constraints. The 60 keep bits that the tile
does not read (all but bit 16i of each row, see the *rp_tile interface*) have
no arc.


Register ring
=============

The tile is one node of the chip's register ring. ``ring_out`` of one node
feeds ``ring_in`` of the next, and every node adds exactly two ``ring_clk``
cycles. A master reaches the k-th tile after it, counting from 0, with hop
count k. There is no back-pressure, and a node in reset drops every flit, so
the master sends a request again after a time-out that covers the whole ring.
Every request is safe to send twice.

Software uses the following order of operations.

At power-up, after the resets (see `Resets`_):

1. Wait four ring cycles after the ring reset ends.
2. Clear ``core_reset``: write 1 to STATUS bit 0, then read STATUS until bit 0
   is 0. Repeat the write if the bit stays 1 once the write is no longer
   answered BUSY.
3. Read STATUS until bit 2 (``armed``) is 1.
4. Write all 255 splitters in any order. Send a write of levels 0 to 4 again
   when it is answered BUSY.
5. Write 1 to CONTROL (``enable``), and send it again when it is answered
   BUSY.

To change the splitters between batches:

1. Write 0 to CONTROL.
2. Read STATUS until ``armed`` is 1. That happens once the open batch, if any,
   has sent its end beat.
3. Write the splitters, then write 1 to CONTROL.

After a core reset, which STATUS bit 0 shows as 1, the splitters are kept.
Bring upstream back to a batch boundary, then clear ``core_reset`` as at
power-up. The next batch starts as soon as the bit is clear and ``enable`` is
set.

After a ring reset ``enable`` is 0. A splitter write of levels 0 to 4
answered OK just before the reset may have been lost, so wait for ``armed``,
write the splitters again and set ``enable``.

To read the counters, write to SNAPSHOT, read SNAPSHOT until bit 0 is 0, and
then read the counter registers.


Scan
====

There are 17 scan chains of at most 2,000 flops: chains 0 to 15 on ``clk`` and
chain 16 on ``ring_clk``. In scan shift ``scan_en`` is 1, both clocks run at
10 ns, and every port is held to 4 ns each way against its chain's clock. In
functional mode ``scan_en`` must be 0, ``scan_out`` toggles with the chain
contents, and the constraints bound ``scan_in`` and ``scan_out`` to one cycle
of the chain's clock with no hold check.


What was checked
================

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Check (source)
     - Covered
     - Not covered
   * - DRC (SO4, SO6, SO7)
     - The kit's deck, 258 rules, on the routed GDS: 0 violations in each
       run. The markers of the rules that stock blocks break too (78,632 in
       SO4, 160,905 in SO6, 235,347 in 14 rules in SO7, most in via arrays
       under wide straps) are not judged.
     - The deck ran on 141 of the die's 704 windows, as the sign-off command
       draws them. The SRAM macros are black boxes, taken as their LEF pins.
   * - LVS (SO4, SO6, SO7)
     - ASAP7 has no LVS deck, so the sign-off command traces the GDS's metal
       and vias to the cells' pins: 0 shorts, 0 of 110,955 nets open in SO4
       and 0 of 111,109 in SO6 and of 111,572 in SO7, every one of the 1,403 ports
       labelled on its pin.
     - No device is extracted or compared. The SRAM macros are taken as their
       LEF pins.
   * - Timing (SO4, SO7)
     - Setup and hold in both modes at SS, TT and FF on extracted parasitics,
       with 5% OCV and 10% on the macros, port budgets and skew at the port
       registers
     - The SRAM macros have typical-only views, so every figure on a path
       through them is an estimate.
   * - IR drop and power (SO6, SO7)
     - Static drop on both nets at TT, fed at the 40 landing sites alone, with
       the testbench's workload over its traffic window (SO7) and the assumed
       macro power, held to the locked 3% and to the tile's 2% as a goal
     - The sources are ideal, so the bump, the package and the board are the
       chip's to add. Dynamic drop, current density and glitch power are not
       judged.
   * - Views readback (``make views``)
     - The LEF read by OpenROAD with the seven-layer technology LEF: size,
       every pin's side and layer, no pin under an obstruction, obstructions
       on M1 to M7, every pin shape on the GDS's, and the supply pins exactly
       the landing plan's footprint straps, every site landed in full. The GDS: nothing above M7,
       no empty cell. The SDC views: SDC commands only, read without a
       message in a fresh timer session, netlist and SPEF timed at every
       corner in both modes. The Liberty views in a wrapper that puts the
       tile's ports around one ``rp_tile``: every port's slack against the
       flat netlist's at every corner, failing on a port with an arc on one
       side only, or more than 5 ps optimistic or 10 ps pessimistic.
     - The 36 ports under an exception of the constraints (resets, scan
       ports), and the shift mode, are not compared with the Liberty. The
       GDS's macro cells hold LEF shapes, not the macros' layout.
