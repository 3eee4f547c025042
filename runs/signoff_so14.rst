Release run of release 1.3 (SO14)
=================================

SO14 is ``make signoff SIGNOFF_WHOLE_CORES=8 SIGNOFF_FLAGS=--release`` from a
clean checkout of commit 51b3636, the commit that adds run SO13's figures, in a
fresh folder under ``/var/cache``, with the locked limits copied beside it and
an empty home folder. Beside it ran one CI run (``.ci/run`` with an empty
home) on a fresh clone of the same commit, which passed 31 of 31 steps in 47
minutes.

The base, release 1.2's ECO and release 1.3's ECO rebuilt and passed their
checks, and the own checks passed. The sign-off command passed 30 checks,
record among them (19 of 19, every figure equal to SO13's), and ended::

  ERROR faults       1 of 2 items passed, 170 s
          error run: signoff itself failed (FileNotFoundError(2, 'No such file or directory')); see build/signoff/eco_1_3/faults.traceback
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF FAIL rp_tile-1.3 (not signed off): 30 passed; failed: faults; not applicable: antenna, rebuilt, levels

The command stopped inside its own faults check: it could not find the report
of the run that it had started in its copy for the first fault
(``faults/reader_ignores_rows_in_flight/run/report.json``). Eight run logs of
fault copies were found after the run, and each of them holds::

  OSError: [Errno 28] No space left on device

The machine's disk was full. Build folders of earlier runs under
``/var/cache`` held about 80 GB, and SO14's own build, the CI run beside it and
the copies of the project that the faults check makes took the rest, so the
copies could not write their reports. The CI run of
the same stop failed in its routing step on the same full disk. The design and
the sign-off command played no part. The old folders were removed, which left
94 GB free, and the release run was repeated as SO15
(``runs/signoff_so15.rst``).
