Record run of release 1.2 (SO9)
===============================

SO9 is ``make signoff SIGNOFF_WHOLE_CORES=6 SIGNOFF_FLAGS=--record`` from a
clean checkout of commit 60f1af8 in a fresh folder under ``/var/cache``, with
the locked limits copied beside it. Beside it ran one CI run on a fresh clone of
c5f3337, which passed 29 of 29 steps.

The base rebuilt from the RTL, and its routed DEF passed the check against
SO7's SHA-256. The patch derived again equalled ``eco/patch.tcl``, and the
ECO's final DEF equalled the working checkout's byte for byte. The own checks
passed in about 22 minutes (``eco_1_2.rst``). The sign-off command
(``signoff run signoff/rp_tile_1_2.toml --out build/signoff/eco_1_2 -j 6
--record``) took 98 minutes and ended::

  ERROR faults       7 of 8 items passed, 429 s
          error level6_rereads_address_stage: the fault's build failed, which is no catch
  SIGNOFF FAIL rp_tile-1.2 (not signed off): 29 passed; failed: faults; not applicable: antenna, rebuilt, levels, record

Sign-off applies a fault's patch to the copy's ``rtl/`` and then runs its build,
``make eco-sources``. The lane fault's patch applied with an offset and left
``rtl/rp_lane.v.orig``, which ``make eco-sources`` copied and then refused,
because it took any ``.orig`` file in the patched copy for a patch that had
failed. The check now looks for rejected hunks alone (commit 1d92d21), since
``patch`` itself stops the build on a hunk that fails. ``signoff run
signoff/rp_tile_1_2.toml --only faults`` on the working checkout then caught
8 of 8::

  PASS  faults       8 of 8 items passed, 452 s

Every other check passed, among them frozen (ports, pins, pin order, outline
and placement unchanged; ``cells_added`` 422, ``cells_removed`` 0,
``cells_moved`` 0, ``cells_resized`` 0, ``nets_rerouted`` 645), equiv and rtl
against the fresh synthesis and the patched RTL, crossings with the sixth
snapshot copy, gatesim on both netlists, coverage (100% of lines and
branches), mutants (28 of 30 and 19 of 20, survivors 14, 15 and 106 as in
release 1.1), slack in both modes at three corners, clocks, power, ir, drc
(258 rules, no violation, 235,684 stock markers not judged), lvs and goals
(IR 1.921% against 2%, the ECO's goals met). Its figures are in
``eco_1_2.rst``.

Because the run failed, its rows of ``runs/signoff.csv`` were not committed,
and it is not a record of release 1.2. The next record run and the release
run come from clean checkouts of the commits that follow.
