Runs
====

Each row is a run that decided something. The records beside this file give the
cause and fix of each: ``synthesis.rst`` (trial synthesis and the choice of
``LANES``), ``placement_first.rst`` (first floorplans and placements) and
``routing_first.rst`` (clock tree, routing and the ECO). WNS is setup at SS and
hold is at FF, both in ps, with the constraints' 5% derates and 10% on the
typical-only macros. Before routing the figures rest on placement parasitics,
after it on extracted wires. Overflow is in global-route tracks over the
adjusted capacity, and DRC counts the router's markers after detailed routing.

=====  =========================================  ==============  ========  =========  ========  ========  =====  ============
Run    Netlist and change                         Stage reached   WNS       TNS        Hold      Overflow  DRC    Design area
=====  =========================================  ==============  ========  =========  ========  ========  =====  ============
S1     trial synthesis, LANES 2, 3, 4             synthesis       +7 est.   0          n/a       n/a       n/a    81,455 cells
P1     RTL netlist, macro halos of the placer     placement       -220.9    n/a        n/a       n/a       n/a    n/a
P2     RTL netlist, halos removed                 placement       -115.2    -5,603     n/a       n/a       n/a    n/a
T0     P2 with the clock tree and its repair      clock tree      +1.7      0          -4.4      3,505     n/a    42,842 um2
T1     M6 and M7 keep no capacity back            trial route     n/a       n/a        n/a       89        732    n/a
T2     M5 kept off the macros' pin columns        trial route     n/a       n/a        n/a       98        18     n/a
r7     die margin of 16 rows                      global route    +15.6     0          n/a       0         n/a    n/a
F2     synthesis netlist, cell padding            ECO             +17.2     0          +5.1      0         0      n/a
F6     M2, M3 keep 15% and 10%                    ECO             +23.5     0          +8.9      0         0      n/a
F7     scan port buffers, shift pass in the ECO   ECO             +14.9     0          +7.6      0         0      44,044 um2
CI0    clean checkout, engine gates off ready     ECO             +3.5      0          +9.5      0         2      n/a
CI1    M5 pin-column blockages kept off straps    ECO             +3.5      0          +9.5      0         0      n/a
=====  =========================================  ==============  ========  =========  ========  ========  =====  ============

CI0 and CI1 are the flow as CI runs it, on a clean checkout of the RTL in which the
output stage and the reader no longer gate clocks on ``m_axis_tready``. CI0 left two
router markers: a VDD strap on M5 stood 62 nm from the blockage that keeps M5 off a
bank's pin column, under the 72 nm that wide metal needs. The blockages are now cut
back from every strap, and CI1 routes clean. The README's figures come from CI1.

Mutants
-------

The sign-off mutant check passes its bars. At the default draw one control mutant
survives: ``rtl/rp_flush_reader.v`` line 435 inverts ``head_frees`` for window entry
7, which only announces frees of a partial fill's beats when no row waits for them,
so no port shows it. A second draw (``--seed 2``) left five survivors in the output
stage's reset marker path, the ring-clock write of a regfile, the round-robin order of
bank 9 and a stalled level-6 re-read. They were read, not proved equivalent, and no
test yet catches them; each is a known weakness of the testbench.
