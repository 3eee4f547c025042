Record run of release 1.2 (SO10)
================================

SO10 is ``make signoff SIGNOFF_WHOLE_CORES=8 SIGNOFF_FLAGS=--record`` from a
clean checkout of commit 55c6e51 in a fresh folder under ``/var/cache``, with
the locked limits copied beside it and an empty home folder. Nothing else ran
on the machine.

The base rebuilt from the RTL, and its routed DEF passed the check against
SO7's SHA-256 (``e1b082d1...``). The patch derived again equalled
``eco/patch.tcl``, and the ECO's final DEF came out as SO9's byte for byte
(SHA-256 ``7d97a7c07fa0fd49...``). The build and the own checks took about 18
minutes; the count of the ECO's nets gave 422 new nets, 107 base nets with
other pins, 116 with the same pins and other wires and none gone. The sign-off
command (``signoff run signoff/rp_tile_1_2.toml --out build/signoff/eco_1_2
-j 8 --record``, version 1.6d) took about 39 minutes and ended::

  PASS  frozen       5 of 5 items passed, 490 s
  PASS  equiv        6 of 6 items passed, 491 s
  PASS  rtl          6 of 6 items passed, 1125 s
  PASS  ir           2 of 2 items passed, 1718 s
  PASS  mutants      2 of 2 items passed, 2145 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       8 of 8 items passed, 178 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rp_tile-1.2: 30 passed; not applicable: antenna, rebuilt, levels, record

Every check passed. Among them:

* frozen: ports, pins, pin order, outline and placement unchanged against
  release 1.1's routed DEF; ``cells_added`` 422, ``cells_removed`` 0,
  ``cells_moved`` 0, ``cells_resized`` 0, ``nets_rerouted`` 645.
* goals: ``cells_moved`` 0 and ``cells_removed`` 0 (at most 0), IR drop
  1.921% (at most 2), die area 67,213 um\ :sup:`2`, sustained rate 0.8203,
  peak 1, uncontended latency 15 cycles.
* slack, extracted by sign-off: setup +24.4 ps at SS, +102.2 at TT and
  +144.6 at FF in the functional mode (worst at SS from ``m_axis_tready`` to
  the output row counter's step register); hold +5.65 ps at FF in both modes
  (``batch_stall_cycles[2]`` to the scan input of its snapshot copy), +13.4
  at TT, +21.3 at SS; shift setup +215.5 ps at SS.
* ir: 1.921% (13.4 mV) on ``VDD`` and 1.477% (10.3 mV) on ``VSS``, at the
  landing sites over the traffic window; power 174.95 mW at TT.
* faults: 8 of 8 planted faults caught, the lane fault among them, whose build
  had failed in SO9.
* mutants: survivors 14, 15 and 106, as in release 1.1; coverage, bench,
  gatesim, crossings (with the sixth snapshot copy), clocks, constrained,
  exceptions, sdc, routing, drc (no violation; 235,684 stock markers in 14
  rules not judged, 141 of 704 windows run), lvs (metal and vias traced to
  the cells' pins; the kit has no LVS deck).

Its 17 recorded figures are the ``rp_tile-1.2`` rows of ``runs/signoff.csv``;
they equal SO9's figures (``signoff_so9.rst``). Antenna (no rules in the kit), rebuilt (no view listed) and
levels (no hardened block) had nothing to judge. The commit that adds these
rows is release 1.2's record commit; the release run with ``--release`` from a
clean checkout of it follows as run SO11.
