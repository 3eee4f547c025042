Release run of release 1.3 (SO15)
=================================

SO15 repeats SO14 after the disk that stopped it was cleared
(``signoff_so14.rst``). It is ``make signoff SIGNOFF_WHOLE_CORES=8
SIGNOFF_FLAGS=--release`` from a clean checkout of commit 5345722, in a fresh
folder under ``/var/cache``, with the locked limits copied beside it and an
empty home folder. 5345722 holds SO13's rows in ``runs/signoff.csv`` and, after
51b3636, changes the README and run records alone. Beside it ran one CI run
(``.ci/run`` with an empty home) on a fresh clone of the same commit, which
passed 31 of 31 steps in 46 minutes. The disk had 59 GB or more free at each
reading taken during the run.

The base rebuilt and passed the check against SO7's SHA-256
(``e1b082d1...``), release 1.2's ECO passed its check against SO10's
(``7d97a7c0...``), and release 1.3's ECO came out as SO13's byte for byte
(SHA-256 ``ddd3db461430ddf3...``). The own checks passed. Build and own checks
took about 17 minutes and the sign-off command (``signoff run
signoff/rp_tile_1_3.toml --out build/signoff/eco_1_3 -j 8 --release``, version
1.6d) about 43, 60 minutes in all. It ended::

  PASS  frozen       6 of 6 items passed, 273 s
          note: placement: frozen.except allows 20 changes
  PASS  slack        36 of 36 items passed, 346 s
  PASS  bench        16 of 16 items passed, 425 s
  PASS  ir           2 of 2 items passed, 1591 s
  PASS  mutants      2 of 2 items passed, 2347 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       9 of 9 items passed, 237 s
          note: the project is over 3 GB, so its copies lack 212 built files of over 1 MB; a fault's needs = [paths] adds some
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS rp_tile-1.3: 31 passed; not applicable: antenna, rebuilt, levels

The report says ``"release": true``. Record compared all 19 items with SO13's
rows and found them equal: setup +23.4 ps at SS, hold +5.63 ps at FF, power
174.96 mW, 84,814 synthesized cells, sustained rate 0.8203, uncontended
latency 15 cycles, among the rest. IR drop was 1.921% on ``VDD``, and the
frozen figures were those of SO13 (43 cells added, 20 removed, none moved or
resized, 83 nets rerouted).

The faults check ran its nine copies without a full disk and caught all nine,
as in SO13. Release 1.3 is commit 5345722.

=====================  ============  ============
Figure                 SO13          SO15
=====================  ============  ============
Verdict                PASS, record  PASS, release
Checks passed          30            31
Setup at SS            +23.4 ps      +23.4 ps
Hold at FF             +5.63 ps      +5.63 ps
Power                  174.96 mW     174.96 mW
IR drop on VDD         1.921%        1.921%
Faults caught          9 of 9        9 of 9
ECO DEF SHA-256        ddd3db46...   ddd3db46...
=====================  ============  ============
