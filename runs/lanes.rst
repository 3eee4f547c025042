The tile at two and three lanes, and faults of the gearbox
==========================================================

The tile is built with ``LANES`` = 4, where ``rp_in_stage`` hands row i of a
beat to lane i and its gearbox (``g_gearbox``, the row queue used with two and
three lanes) is not elaborated. The sign-off command runs the tile's testbench
on the tile as built, so its runs cannot reach the gearbox. Two CI steps do:

* ``make eco13-lanes`` (``tests/lanes_run.sh``) copies release 1.3's patched
  RTL once for each of ``LANES`` 2 and 3, sets the default of ``rp_tile``'s
  ``LANES`` in the copy (the script stops unless that is the one line
  changed), builds release 1.3's testbench on it in Verilator and runs the
  twelve runs of ``eco/design_1_3.json``. The testbench reads the lane count
  from the ID register. A run passes on ``BENCH PASS`` with no ``BENCH FAIL``
  and with each figure it prints within its goal in
  ``signoff/rp_tile.limits.toml``: sustained at least 0.8, peak at least 1.0,
  latency at most 16 (the testbench fails the latency run itself, and only
  prints the other two figures).
* ``make eco13-search`` (``tests/unit/search_run.sh``) runs the search-path
  unit testbench, which drives the input stage and the lanes and checks every
  row, its bucket and its order at the lanes' outputs, at ``LANES`` 4, 3 and
  2 on release 1.3's patched RTL. It also checks that the end marker leaves
  with the batch's last group of rows, or alone only after an empty ``tlast``
  beat (``doc/spec.rst``, Input stage). A run that hangs is stopped after
  300 s and fails.

Listed miss
-----------

At two lanes the latency run fails: 17 cycles against at most 16. The run
sends its four beats back to back, so at two lanes the fourth beat's rows wait
in the gearbox behind the first three beats' rows, and the count includes that
wait. The interface (*rp_tile interface*, Figures measured by the testbench)
takes the figure with the first three beats gone from the input stage, and
the specification gives 16 cycles for a full beat at two lanes
(``doc/spec.rst``, Pipeline and latency). The run was not changed, so that
figure has not been measured at two lanes. ``tests/lanes_run.sh`` counts this
run as a listed miss only when its log holds exactly this failure and no other
figure is outside its goal; any other outcome, passing included, fails the
step.

Results on release 1.3
----------------------

Run LN1 is the CI run on a clean checkout of ``2f25270`` with an empty HOME:
its step ``eco13-lanes`` took 204 s (both builds included) and
``eco13-search`` 106 s, on release 1.3's patched RTL, seed 1.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Tile testbench
     - ``LANES`` 2
     - ``LANES`` 3
     - Goal
   * - Runs passed of 12
     - 11, latency a listed miss
     - 12
     -
   * - ``sustained_rows_per_lane_cycle`` (workload)
     - 0.9470 (34,603 cycles)
     - 0.8970 (24,354 cycles)
     - at least 0.8
   * - ``peak_rows_per_lane_cycle`` (peak)
     - 1.0005
     - 1.0005
     - at least 1.0
   * - ``uncontended_latency_cycles`` (latency)
     - 17
     - 16
     - at most 16

The search-path unit testbench passed at ``LANES`` 4, 3 and 2 with a peak of
1.000 rows per lane and cycle at each; at 2 lanes it checked 6,038 rows in
3,095 groups and 160 batches, at 3 lanes 5,628 rows in 2,060 groups.

Not run: other seeds of either bench, the four-state simulator at two or three
lanes, and synthesis, layout or sign-off of the tile at two or three lanes.

Faults of the gearbox
---------------------

Run LM1, ``JOBS=2 make eco13-lanes-mutants`` at ``2f25270`` in the working
build (37 minutes), put each fault below into a copy of release 1.3's patched
RTL and ran both benches on it: the tile's testbench at two and three lanes
(24 runs) and the search-path unit testbench at three and then two lanes (it
stops at the first lane count that fails). The first fault is line 176 of
``rtl/rp_in_stage.v`` clearing the pending end marker on ``advance |
group_end`` instead of ``advance & group_end``. No other CI step builds the
gearbox, so these two are the only CI steps that can fail on it.

.. list-table::
   :header-rows: 1
   :widths: 22 38 20 20

   * - Fault
     - Change in ``rp_in_stage``'s gearbox
     - Tile bench, runs failed of 24
     - Search bench, first report
   * - end_clear_or
     - pending end marker cleared on ``advance | group_end``
     - 22 (end of batch not reached)
     - no output by the 300 s limit at three lanes
   * - end_clear_without_advance
     - cleared on ``group_end`` alone, also while held
     - 4
     - batch did not finish, at three lanes
   * - end_clear_on_advance
     - cleared on ``advance`` alone
     - 22
     - no output by the 300 s limit at three lanes
   * - end_set_without_accept
     - set by ``tvalid & tlast`` without the transfer
     - 8
     - end marker after 34 of 38 rows
   * - end_with_first_group
     - end marker leaves with the first group
     - 2
     - end marker after 957 of 960 rows
   * - end_after_last_group
     - end marker leaves one group after the last rows when the queue holds
       exactly ``LANES`` rows
     - 0
     - end marker alone after a ``tlast`` beat with rows
   * - room_one_more
     - room limit ``LANES`` + 3
     - 13
     - wrong row on lane 0
   * - room_one_less
     - room limit ``LANES`` + 1
     - 2 (peak 0.8892 at three lanes; latency 16 at two, not the listed 17)
     - peak rate below one row per lane and cycle
   * - take_full_group
     - a group always takes ``LANES`` rows
     - 24
     - unexpected row on lane 0
   * - three_rows_as_four
     - a beat of three rows counted as four
     - 10
     - unexpected row on lane 0
   * - rows_without_accept
     - rows counted on ``tvalid`` without the transfer
     - 24
     - wrong row on lane 1
   * - fill_index_added
     - row index of a fill added instead of subtracted
     - 17
     - wrong row on lane 1
   * - shift_without_take
     - rows shift in cycles that take none
     - 20
     - wrong row on lane 0
   * - shift_short_of_tail
     - the last slot is never shifted from
     - 19
     - wrong row on lane 2
   * - fill_one_past
     - a fill also writes the slot just past the rows held
     - 0
     - passes
   * - valid_one_more
     - ``group_valid`` one lane too many
     - 24
     - unexpected row on lane 0

``end_after_last_group`` passes the tile's testbench: it delays the end beat
by one cycle in some batches, and the interface fixes no cycle for it. The
specification does (``doc/spec.rst``, Input stage: the marker goes down the
lanes with the last group of rows, or alone when the ``tlast`` beat is
empty), and the search-path unit testbench checks that at the lanes' outputs.

``fill_one_past`` is a listed survivor, and the script fails if it is ever
detected. The extra write goes to the slot at position ``count_mid +
rows_in``, which is the row count after the edge, so the slot holds no row.
A slot comes to hold a row only in a cycle that writes it: by a fill, or by a
shift from a slot at ``p + take`` below the count, which holds a row. So the
slots below the count hold the same rows with and without the fault, and
``group_valid``, ``group_end``, ``s_axis_tready`` and the rows of the valid
lanes are the same; only rows that ``group_valid`` marks empty differ, and
the lanes carry them with their valid bit low. A scan dump of the layout's
flops would show the difference, but the interface gives no value for those
flops. This is argued, not proved.

The checks were seen to fail on bad inputs: ``tests/lanes_run.sh`` fails on
every fault above but the two passing ones, on a listed miss with another
outcome (``room_one_less``, latency 16), on a figure outside its goal
(``room_one_less``, peak 0.8892), and, with ``LIMITS`` pointing at a file
that lacks two of the goals or at no file, stops with "cannot read the
figures' goals". ``tests/lanes_mutants.sh`` failed in an earlier pass of the
same faults, before ``fill_one_past`` was listed ("1 of 16 not detected").
