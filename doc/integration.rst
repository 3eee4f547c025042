===================
rp_tile integration
===================

rp_tile is a hard block for the sort offload chip, placed eight times, once
behind each pair of memory channels. Rows come in on its west edge from the
memory fabric and leave, sorted into buckets, on its east edge. It is built for
the chip's seven-layer stack and uses every layer from M1 to M7, so the chip
routes around the tile and never over it. The outline is 317.52 x 211.68 um,
fixed at RTL freeze. Measured figures below come from the routed layout that
the whole sign-off run SO3 passed, in the run records. Timing figures rest on the SRAMs' typical-only views,
so they are estimates.

The behaviour at the ports and registers is specified in the *rp_tile
interface* document, and the design in the *rp_tile specification*.


Ports and sides
===============

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Edge
     - Ports
     - Order
   * - West
     - ``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tlast``,
       ``s_axis_tvalid``, ``s_axis_tready``
     - Rows 0 to 3 of the beat from north to south, each row's keep bits
       beside its data
   * - East
     - ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tuser``,
       ``m_axis_tlast``, ``m_axis_tvalid``, ``m_axis_tready``
     - Beat rows 0 to 3 from north to south
   * - North
     - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``ring_in_valid``,
       ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - ``clk`` near the middle of the edge
   * - South
     - None
     -

Signal pins lie on M4 and M6 on the west and east edges and on M5 and M7 on
the north edge. Their exact places are in the LEF view. The supply pins are
described under `Power`_.


Clocks
======

``clk`` is the core clock, 1.45 GHz (689.6 ps), and ``ring_clk`` the register
ring clock, 100 MHz and asynchronous to ``clk``. In scan shift both run at
10 ns.

The neighbouring memory-fabric tiles exchange data with this tile without
retiming, so the tile promises a fixed window for its clock. From the ``clk``
pin, the insertion delay to every flop and macro is at most 380 ps, and the
skew between any two of them is within 60 ps. The same holds for ``ring_clk``.
The chip's clock tree delivers ``clk`` to this pin balanced with the clock
pins of the neighbours. On the routed tile ``clk`` reaches its flops and macros
in at most 304 ps at the slow corner with 36.8 ps of skew, and ``ring_clk`` in
167 ps with 12.7 ps. The Liberty views carry the insertion delay of each corner.


Port budgets
============

Each budget is the time taken outside the tile, counted from the mean clock
arrival at the tile's own registers. The minimum delay is 0 ps in every case,
so hold is met inside the tile.

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - Ports
     - Clock
     - Outside the tile
     - Left inside (setup)
   * - ``s_axis_*``, in and out
     - ``clk``
     - 250 ps
     - about 420 ps
   * - ``m_axis_*``, in and out
     - ``clk``
     - 345 ps
     - about 325 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4 ns
     - about 6 ns

The time left inside is the period less the outside budget and the 20 ps of
setup uncertainty. Every output comes straight from a flop. The inputs with the
most logic behind them are ``s_axis_tvalid`` and ``m_axis_tready``, which
enable the input and output registers. The timing views assume a ``BUFx2_ASAP7_75t_L`` driving
each input and 2 fF on each output.


Resets
======

``rst_n`` resets the core and ``ring_rst_n`` the register ring. Both are
active low and asynchronous at the pins, are synchronized inside the tile, and
must be held low for at least four cycles of their own clock. They are
independent, and a reset of one domain alone leaves the other running.

At power-up the ring's registers hold random values until its reset has acted,
and the core reads some of them through its synchronizers (``enable`` and the
clear request of ``core_reset``). So ``rst_n`` must stay low until at least
four ``ring_clk`` cycles after ``ring_rst_n`` has gone low. The four-state reset
check showed an unknown ``s_axis_tready`` on the netlist when the core left
reset first.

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

The tile has two supplies, ``VDD`` and ``VSS``. It is fed over its M7 straps,
which are its supply pins, as in the chip's grid. The straps run north-south
over the full height of the tile in pairs every 10.8 um, 0.288 um wide. The
chip's M7 straps continue them across the north and south edges, so the chip
grid uses the same pitch and offset over the tile's columns. There is no
supply pin on any other layer.

The static IR drop limit of 3% of the supply on each rail (21 mV at the
typical corner's 0.70 V) is divided between the chip and the tile, because
their drops add. The tile takes 1% (7 mV) from its M7 pins to any cell or
macro inside, and the chip's grid must deliver the supply to the tile's M7
pins within the other 2%. Sign-off measured 0.92% (6.5 mV) on the worse rail
from the M7 pins, inside the tile's share, at 205.5 mW on the testbench's
sustained workload at the typical corner. Of that, 146.7 mW is in the macros,
as their Liberty gives it plus the specification's 1.5 mW for each bank and
0.5 mW for each register file, so the chip's power plan can take the figure as
an upper estimate for this workload.


Layers
======

The stack has M1 to M7 only. The tile has no shape or via above M7, and its
LEF must be read with the seven-layer technology LEF that the project's
technology script derives from the ASAP7 kit. Inside the tile the power grid
takes 14.2% of the M6 tracks and 11.9% of the M7 tracks over the cell rows,
within the limit of 30%. Since the tile uses M7 for signals and straps, the chip routes no wire
across it.


Register ring
=============

The tile is one node of the chip's register ring. ``ring_out`` of one node
feeds ``ring_in`` of the next, and every node adds exactly two ``ring_clk``
cycles. A master reaches the k-th tile after it, counting from 0, with hop
count k. There is no back-pressure, and a node in reset drops every flit, so
the master sends a request again after a time-out that covers the whole ring.
Every request is safe to send twice.

Software uses the following order of operations.

At power-up:

1. Hold both resets low together for at least four ring cycles, release them
   in either order, and wait four ring cycles after the ring reset ends.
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

After a ring reset ``enable`` is 0. A splitter write answered OK just before
the reset may have been lost, so wait for ``armed``, write the splitters again
and set ``enable``.

To read the counters, write to SNAPSHOT, read SNAPSHOT until bit 0 is 0, and
then read the counter registers.


Scan
====

There are 17 scan chains of at most 2,000 flops: chains 0 to 15 on ``clk`` and
chain 16 on ``ring_clk``. In scan shift ``scan_en`` is 1 and both clocks run at
10 ns. In functional mode ``scan_en`` must be 0, and ``scan_out`` toggles with
the chain contents.


Views handed over
=================

The Makefile builds every view from the routed tile.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Content
   * - GDS
     - The routed layout with the cells and macros merged in
   * - LEF
     - Abstract with the outline, pins and obstructions on M1 to M7
   * - Liberty
     - Timing model of the ports at the slow, typical and fast corners
   * - Netlist
     - The routed Verilog netlist
   * - SPEF
     - Parasitics extracted from the routed layout
   * - SDC
     - Constraints of the functional and scan shift modes, with the port
       budgets above

``make views`` writes them to ``build/layout/views`` and checks that each
Liberty view has the tile's ports, that its clock-to-output and clock arcs grow
from the fast to the slow corner, and that the LEF has the die's size and no
layer above M7. Each corner's Liberty view is written in a session that has
only that corner's libraries loaded, because with the slow corner loaded as
well the fast view took the slow corner's minimum clock period.

Three things to know when using the Liberty views:

* They are written from the functional constraints without the
  ``set_driving_cell`` lines, so the arcs hold no driver of the chip's. They do
  hold the constraints' derates (5% on cells and wires, 10% on the SRAMs), so
  the chip should not derate the tile's cell again.
* The model leaves out exceptions that end on a pin (``-to``) or pass through
  one (``-through``). Those are the bounds on the synchronizers and on
  ``scan_out``, whose arcs are therefore tighter in the view than in the
  constraints.
* The SDC view uses the sign-off command's helper script for the mean clock
  arrival at the registers (``at_mean_arrival``), so it is read where that
  command is installed.
