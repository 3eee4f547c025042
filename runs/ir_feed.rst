Static IR drop for the ways the chip can feed the M7 straps
===========================================================

The tile's supply pins are its M7 straps, 29 on each net, and the chip has no
layer above M7. Run SO3 measured 0.92% (``VDD``) and 0.91% (``VSS``) static drop
with each net fed as an ideal supply over the whole length of its M7 pins. The
chip cannot build that feed. It can reach a strap only by bumps or pad openings
on M7 over the tile, or at the strap's north and south ends from its own M7. We
estimated the tile's own drop for those feeds with ``scripts/ir_feed.tcl``.

Method
------

The script reads the seven-layer platform's LEF files, the kit's TT Liberty for
the R, L and SL cells, the Liberty views of the three macros, the routed DEF and
the platform's layer and via resistances (``setRC.tcl``). It then runs
OpenROAD's ``analyze_power_grid`` (OpenROAD 26Q2) on each net for each feed. The
powers are SO3's per-instance powers at TT on the testbench's sustained workload
(``power/instances.tsv``, 175.5 mW), given to the analysis with
``set_pdnsim_inst_power``, plus the specification's 1.5 mW for each bank and
0.5 mW for each register file (30.0 mW), so 205.5 mW in all. The analysis adds
each cell's own Liberty power to the power it is given, so the script sets every
activity to zero and takes the leakage that remains (3.7 mW) off the given
power. A feed is an ideal 0.70 V or 0 V source on the strap's M7 node nearest the
feed point. Bumps sit on every strap of the net at a regular pitch along y,
starting half a pitch from the strap's south end, so the strap ends are half a
pitch from a bump. The drop is the worst over every cell and macro supply pin.

The DEF is SO3's routed DEF (SHA-256
``478b0cab1342614ac3d51d4cbc1ce855c1e25396b0f0b1b1857337973e85a8e1``), the one
that the per-instance powers belong to. The layout of run FO1, rebuilt with
the fanout limit (``acca4f2cbc28750daf09300fb8a2b05b185fe30bb194e789f0ab3d7ccb1f9b9e``), has the
same special nets byte for byte, so the same grid, but about 15,000 of its cells
carry other names, and the script refuses it with SO3's power file.

Each case ran as::

  IR_DEF=rp_tile_final.def IR_POWER=power/instances.tsv IR_OUT=out IR_CASES="pins bumps25" \
  openroad -exit -no_init -threads 1 scripts/ir_feed.tcl

Results
-------

The whole-length feed (``pins``) repeats SO3's 6.47 and 6.34 mV to within
0.02 mV, which calibrates the set-up. The other cases are feeds that the chip
can build.

==========  ===============================================  ==========  ==========  ==============================================
Case        Feed on every strap of the net                   VDD drop    VSS drop    Worst pin (x, y in um)
==========  ===============================================  ==========  ==========  ==============================================
pins        whole length of the M7 pin (SO3's set-up)        6.46 mV     6.34 mV     lane 3 level-6 register file (67.1, 25.2),
                                                             0.92%       0.91%       both nets
bumps25     points every 25 um along y, 8 a strap            10.03 mV    10.12 mV    lane 3 level-6 register file (67.1, 25.2),
                                                             1.43%       1.45%       both nets
bumps50     points every 50 um along y, 4 a strap            17.86 mV    18.01 mV    lane 1 level-6 register file (67.1, 144.2),
                                                             2.55%       2.57%       both nets
bumps100    points every 100 um along y, 2 a strap           43.07 mV    42.86 mV    clock leaf buffers at (61.4, 197.9), 10 um
                                                             6.15%       6.12%       from the north end of the straps
ends        north and south ends, 116 ends                   81.97 mV    81.96 mV    VDD: cell rows at (28.2, 119.1), VSS: lane 1
                                                             11.71%      11.71%      level-5 register file (42.6, 144.2)
ends_open   the 113 ends that the chip's M7 can reach        82.05 mV    81.99 mV    as for ``ends``
                                                             11.72%      11.71%
==========  ===============================================  ==========  ==========  ==============================================

None of the feeds that the chip can build keeps the tile within its 1% (7 mV).
Feeding the strap ends alone takes 11.7%, nearly four times the whole 3% limit,
because the current runs up to 100 um along straps of about 370 squares of M7
each, with only the narrow M5 straps in parallel. The three blocked ends change it by less than
0.1 mV. Bumps on every strap at 50 um take 2.6%, which leaves the chip 0.4%, and
even at 25 um the tile takes 1.4%. The tile meets its share only if the chip
lands bumps on every strap at well under 25 um, or if the grid gets stronger or
the split between chip and tile changes.

Run SO4's layout
----------------

The same script then ran on the layout that run SO4 signed off (DEF SHA-256
beginning 2b94a093) with SO4's own powers of each instance (207.0 mW with the
macros), one case a session::

  IR_DEF=build/layout/rp_tile_final.def IR_POWER=build/signoff/full/power/instances.tsv \
  IR_OUT=out/bumps50 IR_CASES=bumps50 openroad -exit -no_init -threads 1 scripts/ir_feed.tcl

==========  ===============================================  ==========  ==========  ==============================================
Case        Feed on every strap of the net                   VDD drop    VSS drop    Worst pin (x, y in um)
==========  ===============================================  ==========  ==========  ==============================================
pins        whole length of the M7 pin (SO4's set-up)        6.48 mV     6.35 mV     lane 3 level-6 register file (67.1, 25.2),
                                                             0.93%       0.91%       both nets
bumps25     points every 25 um along y, 8 a strap            10.22 mV    10.30 mV    lane 3 level-6 register file (67.1, 25.2),
                                                             1.46%       1.47%       both nets
bumps50     points every 50 um along y, 4 a strap            18.80 mV    18.93 mV    lane 1 level-6 register file (67.1, 144.2),
                                                             2.69%       2.70%       both nets
bumps100    points every 100 um along y, 2 a strap           42.10 mV    42.61 mV    cells near (61.4, 197.9), 10 um from the
                                                             6.01%       6.09%       north end of the straps
ends_open   every end but the three that SO3's layout        82.78 mV    82.73 mV    lane 1 level-5 register file (42.6, 144.2),
            blocked, 57 on VDD and 56 on VSS                 11.83%      11.82%      both nets
==========  ===============================================  ==========  ==========  ==============================================

The whole-length case equals SO4's sign-off figures (6.48 and 6.35 mV) to the
0.01 mV shown. The other cases move by less than 0.15 points of the supply from
SO3's. The script names the blocked ends by hand, and they are still SO3's
three, while SO4's LEF view opens only 105 of the 116 ends (*rp_tile
integration* document, Power). On SO3's layout all 116 ends against 113
changed the drop by less than 0.1 mV, so we did not run SO4's 105.

Checks on bad inputs
--------------------

The script stops with exit 1 on a missing input, on a power file whose powered
instances are not all in the layout, and on a case that gives a net no source::

  ir_feed: IR_DEF .../missing.def is not readable
  ir_feed: 15113 powered instances of .../power/instances.tsv are not in the layout, first _3484_
  ir_feed: case bumps500 gives VDD no source

The second line is the rebuilt layout read with SO3's power file.

Not analysed
------------

- The chip's side of the feed. The sources are ideal, with no bump, pad, via or
  package resistance, and no resistance in the chip's M7 up to the strap ends.
- Bump size and placement. A bump is a point on one strap. A real bump pad on M7
  is far wider than the 1.088 um between a ``VDD`` and a ``VSS`` strap, so one
  pad per strap needs a landing pattern that the grid does not have. Only one
  bump phase was run (half a pitch from the south end).
- Dynamic drop, electromigration, corners other than TT and workloads other than
  SO3's.
- Other bump phases and pad shapes on SO4's layout, and the 105 ends that its
  LEF view opens.
