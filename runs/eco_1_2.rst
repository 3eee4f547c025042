=========================================
Release 1.2: the batch stall counter ECO
=========================================

Release 1.2 adds BATCH_STALL_CYCLES at 0x0015 and ID's version 2 as an ECO
on release 1.1's routed database (*rp_tile specification*, Release 1.2 as an
ECO). ``make eco-layout`` rebuilt release 1.1 from the checkout, found its
routed DEF equal to run SO7's (SHA-256 ``e1b082d1...``), derived the patch
again and found it equal to ``eco/patch.tcl``, and ran the ECO. The figures
below come from the ECO as ``make signoff`` built it in run SO9, from a clean
checkout of commit ``60f1af8`` (``signoff_so9.rst``). The same ECO built in the
working checkout gave the same final DEF byte for byte.

The patch
=========

The fresh synthesis of the patched RTL has 98 registers and clock gates that
release 1.1 lacks, all in the counters. Their logic comes from the synthesis
of the patched ``rp_counters`` alone at a 450 ps clock. At the tile's 689.6 ps,
the whole tile's synthesis built the new adder 18 gates deep, and the first
ECO placed it 116.5 ps short of setup at SS, beyond what new buffers and
sizes can recover. The read side comes from ``eco/read_patch.v`` alone.

.. list-table:: Cells added, by unit and kind (``make eco-rerouted``)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Kind
     - Cells
     - From
   * - Counters: ``batch_stall_cycles``, ``snapshot_batch_stall_cycles``,
       ``batch_stall_event``
     - scan flop
     - 97
     - fresh synthesis (names)
   * - Counters: the new gate beside each of the peer's six copies
     - clock gate
     - 6
     - counters' synthesis, split as the peer
   * - Counters: adder, event and reset logic
     - logic gate, inverter
     - 108, 88
     - counters' synthesis
   * - Inverter of ``input_closed_q``, which the base has only as QN
     - inverter
     - 1
     - the ECO script
   * - Read side: decode of 0x0015 and ID, data and status over the old
       response
     - logic gate, inverter
     - 65, 50
     - ``eco/read_patch.v``
   * - Repair: fanout, slew and hold
     - buffer
     - 7
     - the repair in both modes

No cell was removed and none was resized: the read side is laid over the old
response for 0x0015 and ID alone, so the old decode keeps its function for
every other address. The repair sized 14 of the new cells (8 up, 6 to a
faster threshold) and added 7 buffers. It held every base net that the ECO
had not touched, which kept it from adding buffers behind 31 tie cells of the
lanes' register files, as a first try did.

Placement
=========

.. image:: eco_1_2_tile.png

.. image:: eco_1_2_area.png

The new cells (green) lie among the counters and the ring node, north-west of
the register files. Every base cell was FIRM while the new cells were
legalized, and the farthest new cell landed 13.8 um from where it started. 486
of the base's 137,763 fill cells gave way to new cells, and the flow filled the
rest of the freed sites again.

Frozen figures
==============

.. list-table:: Sign-off's frozen check, start = release 1.1's routed DEF
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Note
   * - ``cells_added``
     - 422
     - 415 placed by the patch, 7 by the repair
   * - ``cells_removed``
     - 0
     - goal: at most 0
   * - ``cells_moved``
     - 0
     - goal: at most 0
   * - ``cells_resized``
     - 0
     - no base cell was sized
   * - ``nets_rerouted``
     - 645
     - 422 new, 107 base nets with other pins, 116 moved by the router

The 116 nets that the ECO did not touch were moved by the router to make way
for the new wires and pins. Two of them are clock nets: the leaves of a copy
of the ring node's output gate and of a copy of the stall counter's gate. No
pin became unreachable (no DRT-1231), so no net was routed again for that.
The list of all 645 by cause is ``build/eco_1_2/rerouted.txt``.

Scan and clock
==============

The 97 new flops form one run in chain 6, after ``rows_in[39]``, which then
holds 1,864 flops. The other 16 chains are unchanged, and the scan shift of all
17 passed on the ECO's netlist. The new flops hang on the copies of the new
gate and of the snapshot gate, whose clocks come from the leaves that already
clock the counters; no tree buffer was added.

How the ECO was closed
======================

Six ECO runs in the working checkout led to the script as committed. Each
started from the same rebuilt base, and the figures are the script's own, on
extracted wires, in the functional mode (``6_eco_change.rpt``).

.. list-table::
   :header-rows: 1
   :widths: 8 46 23 23

   * - Run
     - Change
     - Routed, setup and hold (ps)
     - Final, setup and hold (ps)
   * - E1
     - Cones from the whole tile's synthesis, peers by name, one new gate,
       no repair
     - -888.2, -31.5
     - not repaired
   * - E2
     - Peers by the longest common ending, the gate split like its peer,
       repair of both modes in one session
     - -563.8, +8.4
     - -3,911.3, +8.4
   * - E3
     - Repair in one session a mode
     - -563.8, +8.4
     - -563.4, +8.4
   * - E4
     - Counters' logic from their synthesis alone at 450 ps
     - -513.8, +2.3
     - -513.6, +7.1
   * - E5
     - The ECO reads the source constraints instead of the base's written ones
     - -45.2, +2.3
     - +19.1, +5.8
   * - E6
     - Base nets that the ECO did not touch held during the repair
     - -45.2, +2.3
     - +19.1, +5.8

In E1 the event flop stood beside ``batch_event``, its peer by name, at the
east edge beside the output stage (-329.2 ps from ``s_axis_tvalid``), and one
gate drove all 48 counter flops with a 236 ps slew. E2 took
``stall_event`` as the peer and split the gate, but its repair read the shift
mode's constraints and then the functional ones in one session, and the
second set did not replace the first. E3 showed the two real misses: the
counter's adder from the tile's synthesis, 18 gates deep, 116.5 ps short at
SS, and the sixth snapshot copy timed as an ordinary path into the ring
domain (-563.4 ps), because the base's written constraints list the five
copies by name (DR-29). E4 fixed the adder and E5 the constraints. E5's
repair also added buffers behind 31 tie cells of the register files, which
sign-off's frozen check counted as 31 cells removed, and E6 held the base
nets so that the repair touches only the ECO's own.

The ECO stage itself (apply, place, route, repair in both modes, finish, final
report and GDS) took 2.4 minutes of SO9's build, against 11.5 minutes for the
base's whole layout from the synthesized netlist to its final DEF, timing ECO
included, both at 8 threads. Deriving the patch (the patched copy's synthesis,
the counters' and the read side's) took about one minute more.

Before and after
================

.. list-table:: Release 1.1 (SO8 on SO7's DEF) against release 1.2 (SO9)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup at SS, functional (sign-off)
     - +23.7 ps
     - +24.4 ps
   * - Hold at FF, functional and shift (sign-off)
     - +8.7, +8.7 ps
     - +5.7, +5.7 ps
   * - Setup at SS, scan shift (sign-off)
     - +300.2 ps
     - +215.5 ps
   * - ``clk`` insertion and skew at SS (clock report)
     - 347.1, 53.8 ps
     - 347.1, 53.8 ps
   * - at TT, at FF
     - 270.8, 45.0; 232.4, 47.3 ps
     - 270.8, 45.0; 232.5, 47.3 ps
   * - Clock slew at the registers, TT (sign-off)
     - 34.3 ps
     - 37.1 ps
   * - Power at TT on the traffic window (sign-off)
     - 174.90 mW
     - 174.95 mW
   * - Drop at the landing sites, ``VDD`` and ``VSS``
     - 13.4 mV (1.921%), 10.3 mV (1.477%)
     - 13.4 mV (1.921%), 10.3 mV (1.477%)
   * - Placed cells, fill and taps aside; synthesized cells
     - 108,016; 84,352
     - 108,438; 84,746
   * - SLVT share
     - 9.4%
     - 9.4%
   * - Flops on ``clk``, longest chain
     - 28,259; 1,767
     - 28,356; 1,864
   * - Router markers, DRC deck violations
     - 0, 0
     - 0, 0

Hold at FF fell by 3 ps to +5.7 ps in both modes, above the flow's 5 ps
margin (the repair's last figure was +5.8 ps on its own extraction). Setup in
the shift mode fell to +215.5 ps. In the clock report the flops' earliest,
mean and latest arrival moved by at most 0.1 ps at every corner, and the
latest macro pin at SS came 3.9 ps later (331.2 ps), within both limits.

Release 1.1's documents gave ``clk`` 343.2 ps and 50.5 ps at SS. The clock
report on SO7's DEF in SO8's own checks, and sign-off's ``clock_skew_ns`` in
SO8, both give 347.1 ps and 53.8 ps, so the table uses those for release 1.1.
The earlier figures come from the same clock report read with the SPEF that
the flow's final report stage writes (``build/layout/rp_tile_final.spef``)
instead of its own extraction of the DEF. Run on run SO10's base DEF, which is
SO7's byte for byte, as::

  CLOCK_DEF=build/layout/rp_tile_final.def CLOCK_PLATFORM=build/platform/asap7_m7 \
  CLOCK_SDC=constraints/rp_tile_func.sdc CLOCK_CORNERS=SS \
  CLOCK_SPEF=build/layout/rp_tile_final.spef openroad -exit -no_init scripts/clock_report.tcl

it printed ``clk`` flops 292.7 to 343.2 ps, macros 294.8 to 327.5 ps,
insertion 343.2 ps and skew 50.5 ps, and ``ring_clk`` 160.0 ps and 5.7 ps:
each figure of release 1.1's table in the specification (Clocks and clock
gating). The 3.9 ps of insertion and 3.3 ps of skew between the two are the
difference between the two extractions of the same wires. ``make
layout-clock-report``, which the own checks run, extracts the DEF itself, and
its figures are the ones that this record and the README compare. Only the SS
corner was run this way.

What was checked and what was not
=================================

SO9's own checks passed on the ECO's layout: routed slack, router markers and
antennas, SLVT share, the floorplan and scan check of the final DEF, the clock
report at three corners, the scan shift of all 17 chains, the four-state bench
and reset check of the patched copy and its synthesis, the macro clock unit
testbench on the patched RTL, the proof of the fresh synthesis against the
patched RTL and of the ECO's netlist against that synthesis, and the views
written from the ECO's database with their readback. Sign-off passed 29
checks and failed ``faults``, whose build of one planted fault stopped on a
file that the fault left beside the sources (``signoff_so9.rst``). The fix was
run as ``--only faults`` (8 of 8 caught), and then in the whole runs SO10
(``--record`` from a clean checkout of 55c6e51) and SO11 (``--release`` from a
clean checkout of 4f8e08a), which built the same ECO DEF byte for byte, passed
every check with the same figures, and caught 8 of 8 (``signoff_so10.rst``,
``signoff_so11.rst``).
Release 1.1's configuration was not run again on the base: the base's DEF is
SO7's byte for byte, which SO7 and SO8 signed off.
