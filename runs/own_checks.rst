The project's own checks on bad inputs
======================================

Each check that the project writes for a target that the sign-off command does
not measure was run once on an input made to break it, and failed. The table
gives the input and what the check printed. Rows that name a run record come
from that record. The others were run on copies made from the routed layout of
run SO2 (commit ``37a2e4e``).

==============================  ======================================================  ======================================================
Check                           Bad input                                               Result
==============================  ======================================================  ======================================================
Floorplan and scan targets      placed DEF with bank 0 turned to R0 and ``clk`` on      failed ``macro_orientation`` and ``pin_sides``,
(``check_floorplan.tcl``)       the west edge (``placement_first.rst``)                 exit 1
Insertion delay and skew        trial tree with the macros fed apart                    SS clk skew 171.9 ps, insertion 398.1 ps, exit 1
(``clock_report.tcl``)          (``routing_first.rst``)
Grid share of M6 and M7         power grid script with the M7 straps 2.0 um wide        ``M7 straps take 39.1% of the tracks over the rows``,
tracks (power grid stage)                                                               the flow stopped
Routed slack, DRC, antennas     route summary with setup WNS edited to -3.5 ps          ``FAIL setup: -3.5, not listed in signoff/pending``,
(``check_routed.py``)                                                                   exit 1
SLVT share (``slvt_share.py``)  routed netlist with every third R or L cell renamed     ``SLVT 41315 (38.6%, limit 28%)``, exit 1
                                to SL
Scan shift of every chain       routed netlist with one scan flop's SI joined to its    chain 6 wrong from shift cycle 2,247 on,
(``scan_shift.sh``)             own D net                                               ``SCAN FAIL: 1 of 17 chains``, exit 1
Four-state reset check          netlist with the core leaving reset before the ring     unknown ``s_axis_tready``, which led to the power-up
(``sim-reset-x``)               (``doc/integration.rst``, Resets)                       order rule
Synthesized netlist against     synthesized netlist with one AND2 cell changed to OR2   ``NOT-EQUIVALENT (exit 1)``
the RTL (``equivalence``)
Routed netlist against the      routed netlist with one AND2 cell changed to OR2        ``NOT-EQUIVALENT (exit 1)``
synthesized one
(``equivalence-layout``)
Hand-off views                  a fast view written with the slow corner loaded too,    each ``FAIL`` with the item, exit 1
(``check_views.py``)            an M7 shape renamed M8, a port removed, a missing or
                                cut Liberty file
==============================  ======================================================  ======================================================

The four-state reset check also fails when its control outputs are known before
any clock edge, so that it cannot pass on a netlist that the simulator never
reset.
