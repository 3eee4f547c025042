First record run of release 1.3 (SO12)
======================================

SO12 was ``make signoff SIGNOFF_WHOLE_CORES=8 SIGNOFF_FLAGS=--record`` from a
clean checkout of commit 3b4122f, in a fresh folder under ``/var/cache``, with
the locked limits copied beside it and an empty home folder. The base and
release 1.2's ECO rebuilt byte for byte, release 1.3's ECO and the own checks
passed (about 25 minutes), and the sign-off command then reported::

  PASS  placement    4 of 4 items passed, 73 s
  PASS  size         2 of 2 items passed, 83 s
  PASS  structure    7 of 7 items passed, 108 s
  PASS  grid         7 of 7 items passed, 113 s
  FAIL  design       13 of 14 items passed, 146 s
          fail bench/runs: 14 runs (at most 12)

The design file of the commit still listed the two sweeps as runs of their
own, fourteen runs in all, where the sign-off command takes twelve. The
working checkout had already folded both sweeps into ``handshake_resets`` and
pointed both planted faults at it, but those three files were not committed.
The run was stopped there, because its result could not stand as release
1.3's record. A whole sign-off of the same layout in the working checkout, run
beside it, was stopped too, because the two together took all of the machine's
memory. That run had passed every check it reached (placement to ``gatesim``,
with ``frozen``, ``equiv``, ``rtl``, ``crossings``, ``slack``, ``power`` and
``ir`` among them) and had not reached ``drc``, ``clocks``, ``sdc``,
``constrained``, ``exceptions``, ``routing``, ``mutants``, ``goals`` and
``faults``.

Fix: commit 5ac6aa7 commits the three files (``eco/design_1_3.json``,
``eco/bench_1_3.patch``, ``signoff/rp_tile_1_3.toml``). A clean clone of the
next commit was compared with the working checkout, build folder aside, and
matched. Run SO13 is the record run that followed.
