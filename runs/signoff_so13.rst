Record run of release 1.3 (SO13)
================================

SO13 is ``make signoff SIGNOFF_WHOLE_CORES=8 SIGNOFF_FLAGS=--record`` from a
clean checkout of commit 003a5ca, in a fresh folder under ``/var/cache``, with
the locked limits copied beside it and an empty home folder. Beside it ran one
CI run (``.ci/run`` with an empty home) on a fresh clone of the same commit,
which passed 31 of 31 steps in 55 minutes.

The base rebuilt from the RTL and passed the check against SO7's SHA-256
(``e1b082d1...``), release 1.2's ECO came out as SO10's byte for byte and
passed its check (``7d97a7c0...``), and release 1.3's ECO came out as the
working checkout's build of ``fc3ece2`` byte for byte (SHA-256
``ddd3db461430ddf3...``). The own checks passed: routed slack and router DRC,
SLVT share (9.4% of 108,461 cells), the floorplan and scan targets, the clock
report, the scan shift of every chain, the four-state bench (twelve runs) and
reset check, the macro clock unit testbench, both proofs and the views with
their readback (the LEF equal to release 1.2's). Build and own checks took
about 20 minutes. The sign-off command (``signoff run
signoff/rp_tile_1_3.toml --out build/signoff/eco_1_3 -j 8 --record``, version
1.6d) took about 50 minutes beside the CI run and ended::

  PASS  frozen       6 of 6 items passed, 417 s
          note: placement: frozen.except allows 20 changes
  PASS  slack        36 of 36 items passed, 432 s
  PASS  crossings    7 of 7 items passed, 502 s
  PASS  bench        16 of 16 items passed, 579 s
  PASS  equiv        6 of 6 items passed, 607 s
  PASS  rtl          6 of 6 items passed, 609 s
  PASS  ir           2 of 2 items passed, 2364 s
  PASS  mutants      2 of 2 items passed, 2709 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       9 of 9 items passed, 258 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rp_tile-1.3: 30 passed; not applicable: antenna, rebuilt, levels, record

Figures, all from the run's report:

* frozen: ports, pins, pin order, outline and placement unchanged against
  release 1.2's routed DEF, with the 20 cells of ``frozen.except`` (ten
  removed and ten renamed in place); ``cells_added`` 43, ``cells_removed`` 20,
  ``cells_moved`` 0, ``cells_resized`` 0, ``nets_rerouted`` 83.
* goals: ``cells_moved`` 0 (at most 0), IR drop 1.921% (at most 2), die area
  67,213 um\ :sup:`2`, sustained rate 0.8203, peak 1, uncontended latency 15
  cycles.
* slack, extracted by sign-off: setup +23.4 ps at SS, +101.4 at TT and +144.3
  at FF in the functional mode, worst at SS from ``m_axis_tready`` to the
  output row counter's step register, the same port path as in SO7 and SO10
  (data arrival 901.4 ps against SO7's 901.1 ps); hold +5.63 ps at FF in both
  modes (``batch_stall_cycles[2]`` to the scan input of its snapshot copy, as
  in SO10), +13.4 at TT, +21.3 at SS; shift setup +215.5 ps at SS.
* ir: 1.921% (13.4 mV) on ``VDD`` and 1.477% (10.3 mV) on ``VSS``, at the
  landing sites over the traffic window; power 174.96 mW at TT.
* bench, coverage, mutants: twelve runs pass, with both sweeps inside
  ``handshake_resets``; 100% of 732 lines and 272 branches; mutants 28 of 30
  and 19 of 20. The survivors are those of release 1.2 under new numbers (13,
  15 and 107 for 14, 15 and 106), since the changed RTL shifts the count.
* faults: 9 of 9 planted faults caught, both of DR-9 by ``handshake_resets``.
* drc: no violation in 141 of 704 windows; 235,697 markers in 14 rules that
  stock blocks also break were not judged. lvs: metal and vias traced to the
  cells' pins, with the macros as their LEF pins.

Antenna (no rules in the kit), rebuilt (no view listed), levels (no hardened
block) and record (this run writes the file) had nothing to judge. Timing,
power and IR rest on the macros' typical-only views and are estimates.
