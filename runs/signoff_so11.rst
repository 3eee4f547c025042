Release run of release 1.2 (SO11)
=================================

SO11 is ``make signoff SIGNOFF_WHOLE_CORES=8 SIGNOFF_FLAGS=--release`` from a
clean checkout of commit 4f8e08a, the commit that adds run SO10's figures, in a
fresh folder under ``/var/cache``, with the locked limits copied beside it and
an empty home folder. Beside it ran one CI run (``.ci/run`` with an empty
home) on a fresh clone of the same commit, which passed 29 of 29 steps.

The base rebuilt from the RTL and passed the check against SO7's SHA-256
(``e1b082d1...``); the ECO's final DEF came out as SO9's and SO10's byte for
byte (SHA-256 ``7d97a7c07fa0fd49...``). The own checks passed, ``make
eco-views`` among them with the readback of every view. Build and own checks
took about 17 minutes. The sign-off command (``signoff run
signoff/rp_tile_1_2.toml --out build/signoff/eco_1_2 -j 8 --release``,
version 1.6d) took about 38 minutes and ended::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  frozen       5 of 5 items passed, 380 s
  PASS  equiv        6 of 6 items passed, 469 s
  PASS  rtl          6 of 6 items passed, 782 s
  PASS  ir           2 of 2 items passed, 1852 s
  PASS  mutants      2 of 2 items passed, 2128 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       8 of 8 items passed, 145 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS rp_tile-1.2: 31 passed; not applicable: antenna, rebuilt, levels

Under the release bars every check passed and nothing was open. Record found
each of the 17 recorded ``rp_tile-1.2`` figures equal to SO10's (setup
+24.398 ps, hold +5.65 ps, power 174.95 mW, 84,746 synthesized cells, sustained
rate 0.8203 among them), no figure missing from ``signoff.csv`` and none
unmeasured. Antenna (no rules in the kit), rebuilt (no view listed) and levels
(no hardened block) had nothing to judge. The other figures equal SO10's
(``signoff_so10.rst``). Commit 4f8e08a is release 1.2.
