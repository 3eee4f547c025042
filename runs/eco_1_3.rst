==================================================
Release 1.3: the ring handshakes across a core reset
==================================================

Release 1.3 mends the core half of the three handshakes between the register
ring and the core (flop splitter write, counter snapshot, clear of the
``core_reset`` flag) as an ECO on release 1.2's routed database. ``make
eco13-layout`` rebuilds release 1.1 and release 1.2's ECO from the checkout,
stops unless release 1.2's routed DEF is that of runs SO9 to SO11 (SHA-256
``7d97a7c0...``), derives the patch again and finds it equal to
``eco/patch_1_3.tcl``, and runs the ECO. The figures below come from the
working checkout at commit ``fc3ece2``, whose ECO DEF (SHA-256
``ddd3db46...``) a second build gave again byte for byte.

The defects
===========

Two faults of release 1.2 showed at the ports with legal resets (``rst_n`` low
for four to six ``clk`` cycles).

* A clear of ``core_reset`` that the ring took shortly before a core reset
  ended could clear the flag of that reset. The ring raises its clear request
  one ring edge after the edge that takes the write, so the request can reach
  the core up to 10 ns plus the synchronizer after the reset. The core counted
  a request as stale only if it was high two cycles after the reset, and took
  the later one as new. The flag then read 0 and ``s_axis_tready`` rose with no
  batch open.
* A snapshot cut by a core reset could close twice. The reset cleared the
  core's acknowledge and request synchronizer. When the ring had just seen the
  acknowledge and dropped its request, its own synchronizer sampled the low
  acknowledge of the reset and closed the handshake. After the reset the
  core's synchronizer still saw the request, took a new copy and raised the
  acknowledge again, so SNAPSHOT bit 0 and the counters' BUSY answer rose a
  second time after software had seen the snapshot done.

The flop splitter write had the same structure, with a second write of the
same value as the only effect.

The change
==========

``eco/rtl_1_3.patch`` changes ``rp_config`` alone. The request synchronizers
of the three handshakes and the three acknowledges take no core reset, so an
acknowledge never falls while its request is high. A 5-bit count from edge B
of a core reset raises ``sync_settled`` 22 cycles after edge B (15.2 ns), and
a clear request seen before then is acknowledged without clearing. The window
covers the 14.5 cycles of a ring period and the two synchronizer stages with
five cycles to spare, and it ends before the request of a clear taken two
ring edges after edge B can arrive.

``eco/bench_1_3.patch`` adds the two sweeps to the run ``handshake_resets``
(and as runs of their own, outside the design file's list, which sign-off
holds to twelve runs):

.. list-table:: The sweeps of DR-9 on release 1.2's RTL (each sweep run alone, with the bench's limit of eight errors lifted) and on release 1.3's (``handshake_resets``), in the simulator at seed 1
   :header-rows: 1
   :widths: 22 30 24 24

   * - Sweep
     - Cases
     - Release 1.2
     - Release 1.3
   * - ``clear_reset_sweep``
     - 88: a core reset of four cycles in one-cycle steps from two ring cycles
       before the clear is sampled to one ring cycle after it, flag set and
       flag clear
     - 27 cases fail, the clear sampled 0.2 to 8.5 ns before edge B
     - pass: 42 sampled before edge B keep the flag, 28 in the ring cycle
       after it (12 kept, 16 cleared), 18 later clear it
   * - ``snapshot_reset_sweep``
     - 233: ``rst_n`` falls in half-cycle steps from 0 to 80 ns after the
       sampled write, a read in every slot
     - 15 cases fail, edge A 23.9 to 29.2 ns after the write
     - pass: 205 cases hold the copy from before the reset, 28 that from
       after it, and busy falls once, in slot 6

``handshake_resets`` also accepts a snapshot cut by a core reset with the
counts from before the reset or from after it, which the interface now
states. Two planted faults undo the mend in the patch
(``snapshot_ack_falls_in_core_reset``, ``clear_window_misses_late_request``),
and release 1.2's fault ``snapshot_handshake_keeps_core_state``, which is now
the design, leaves release 1.3's list.

The patch
=========

The fresh synthesis of release 1.3's RTL has five registers that release
1.2's lacks (``settle_count``) and ten whose kind changed (the six request
synchronizer stages and the three acknowledges lost their reset, and
``settle_first`` gained one). ``eco/derive_patch_1_3.py`` takes each one's
logic cone from the fresh synthesis back to registers and ports. An inverter
of a register's QN is taken as the register's value, which the ECO finds on
any copy of that net.

.. list-table:: Cells of the ECO (``make eco13-rerouted``, ``build/eco_1_3/cells_removed.txt``)
   :header-rows: 1
   :widths: 50 20 30

   * - Cells
     - Count
     - From
   * - ``settle_count``, scan flops beside ``settle_first``
     - 5
     - fresh synthesis (names)
   * - Count and window logic, ``split_ack``'s next state
     - 21
     - fresh synthesis
   * - Inverters of registers that the base has only as QN
     - 5
     - the ECO script
   * - Fanout buffers of the shift mode's repair
     - 2
     - the repair
   * - The ten changed registers, renamed in place
     - 10
     - counted as added and removed by the frozen check
   * - Base cells that fed only the old reset terms (8 gates, 2 inverters)
     - 10 removed
     - the ECO script's sweep

No base cell moved and none was resized. ``settle_count`` sits beside
``settle_first`` on the same leaf of the ``clk`` tree (``clknet_leaf_182_clk``,
now 15 loads), and the five new flops form a run in chain 5, which then holds
1,772 flops. The new cells lie among the ring's configuration registers,
north-west of the bank field:

.. image:: eco_1_3_area.png

Routing and timing
==================

Of 112,015 nets after the ECO, 33 are new, 37 base nets gained or lost pins
and were routed again or extended, 16 untouched nets were moved by the router
and 10 went with the removed cells; the frozen check counts 83 nets rerouted.
The router left no DRC violation and no antenna fault. The ECO's own timing
on extracted wires, before and after the repair, equals release 1.2's final
figures:

.. list-table:: ECO estimate on extracted wires (``6_eco_change.rpt``)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup WNS, slow corner
     - +19.1 ps
     - +19.1 ps
   * - Hold WNS, fast corner
     - +5.8 ps
     - +5.8 ps
   * - ``clk`` insertion and skew at SS (own clock report)
     - 347.1 ps, 53.8 ps
     - 347.1 ps, 53.8 ps

The layout netlist was proved equal to the fresh synthesis, register by
register, and the fresh synthesis to the RTL. The floorplan and scan check, the
scan shift of every chain, the four-state reset check of the RTL and the
netlist, the macro clock unit testbench and the views with their readback
passed on the ECO's layout. Sign-off's figures are in the record of run SO13 (``signoff_so13.rst``).

What was not checked
====================

The sweeps run at seed 1, with seeds 2, 3 and 7 tried once. The reset
synchronizer samples ``rst_n`` only at ``clk`` edges, so neighbouring
half-cycle steps of the snapshot sweep give the same edges A and B, and the
ring-to-core phase comes from the drift between the clocks. The copy check of
the snapshot sweep is stricter than the interface, which leaves counter reads
after a reset that follows the close undefined.
