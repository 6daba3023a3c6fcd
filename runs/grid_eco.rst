Grid ECO on release 1.1 (run 56)
================================

Release 1.1 held every instance rail within 3%, but no strap or via had been
added for the hot spots that runs/ir_maps.rst lists. We added them as a
metal-only ECO on the released databases (``make ... ECO=grid_eco``,
``eco/lut_tile_grid.tcl`` and ``eco/lut_engine_grid.tcl``), with a sign-off
configuration of its own at each level (``signoff/lut_tile_grid_eco.toml``,
``signoff/lut_engine_grid_eco.toml``). Each holds the release's final DEF as
its frozen start and keeps logic, placement, base layers, pins, pin order,
outline and clock tree. The grid and its derivation are in doc/plan.rst
(grid ECO), and the review of that change in doc/design_review.rst (rows G1
to G5).

Run 56 is the ECO on the databases of run 55 (the release 1.1 run, whose
build was copied), with every figure below from sign-off or the own scripts
on those two builds. It is not a clean ``make signoff``.

Estimates before the change
---------------------------

Each candidate was judged before it was routed: sign-off's own drop scripts
of run 55 (its ``ir`` folders) were run on the released layout with the
metal added, with the same currents and feed points.

==========================================================  ================  ================
candidate                                                   VDD worst, mV     VSS worst, mV
==========================================================  ================  ================
tile, release 1.1                                           1.457             1.432
tile, M6 pins above the core with M5 straps run up to them  1.167             1.083
tile, M6 pins over the top rows, x = 9.9 to 25.7 um         1.091             1.039
tile, the same across the whole width                       1.091             1.039
top, release 1.1 (worst node, tile 2 VSS pin node)          9.93, 6.61        9.52, 7.75
top, 1 um M8 in both gaps on VSS                            9.93, 6.61        7.18, 5.58
top, 1 um M8 in every gap, net of the strap below           8.77, 5.41        8.16, 6.46
the same, short of the M7 clock wires, with tile landings   9.33, 5.51        8.89, 6.55
==========================================================  ================  ================

The M5 straps run up to pins above the core would have crossed the M5
columns of the north-edge pins, which stand at 0.096 um pitch over the
field, so the tile takes the segments over its top rows, within the straps'
ends. They span only the field, since the whole width gave the same worst
point for twice the M6 taken. On the top, M8 in every gap on alternating
nets lowers both rails, where two VSS straps per period help VSS alone and
leave tile 1 VDD at 1.50% after 1.25 times.

First ECO run
-------------

The first top ECO ran the new M8 straps along the whole die. Two faults
showed:

- The test for displaced signal nets counted the metal of every new via,
  also where it lay within the strap that the via joins, so the 50 signal
  wires that run beside M7 straps at minimum spacing were routed again, and
  the flow's worst hold at FF fell from 3.5 to 2.0 ps. Only via metal
  outside the joined straps counts now, and no top signal net is displaced.
- With no net moved, the straps still slowed the top's clock. M8 over the
  1,286 vertical M7 clock wires (704 crossings, most in the north band) put
  the top registers' latency up by 1 to 2 ps, and flat timing lost 1.5 ps of
  the drain port bound at FF (19.1 to 17.6 ps) and 1.2 ps of hold across
  the tile pins at FF (35.7 to 34.5 ps). Each new strap now stops 0.4 um
  short of a clock wire, and pieces that land on no strap are left out: 442
  of 588 pieces remain, with 3,160 V7 and 1,570 V8 arrays. The flow's
  timing then equals the release's (setup +18.3 ps at SS, hold +3.5 ps at
  FF, both unchanged).

The tile's ECO routed its 16 displaced nets clean on the first run.

Sign-off before and after
-------------------------

Release 1.1 is run 55, the ECO run 56. Timing is sign-off's worst slack
over both modes.

=================================  ===================  ===================  ===================  ===================
figure                             tile, 1.1            tile, ECO            top, 1.1             top, ECO
=================================  ===================  ===================  ===================  ===================
setup at SS                        +16.3 ps             +16.3 ps             +24.63 ps            +24.57 ps
hold at FF                         +7.0 ps              +7.0 ps              +9.47 ps             +9.47 ps
clock skew                         13.2 ps              13.4 ps              62.50 ps             62.96 ps
port skew                          8.1 ps               8.2 ps               25.36 ps             25.41 ps
power at virus                     22.13 mW             22.13 mW             222.31 mW            222.31 mW
static drop at virus, worst rail   0.208% (1.457 mV)    0.156% (1.091 mV)    1.418% (9.93 mV)     1.333% (9.33 mV)
goal of the ECO                                         0.16%                                     1.34%
router and DRC violations          0, 0                 0, 0                 0, 0                 0, 0
cells added, moved                                      0, 0                                      0, 0
nets rerouted (frozen)                                  19                                        2
=================================  ===================  ===================  ===================  ===================

Sign-off of the ECO'd tile: "SIGNOFF PASS lut_tile_grid_eco: 28 passed",
with frozen "7 of 7 items passed" and ir_drop_pct 0.15586 against the goal
0.16. Its first run failed only on the record check, as the configuration
had no row in runs/signoff.csv yet, and the run with ``--record`` passed.
``signoff run signoff/lut_tile_grid_eco.toml --release`` then gave
"SIGNOFF PASS lut_tile_grid_eco: 29 passed".
Sign-off of the ECO'd top passed 29 checks, goals "3 of 3 items passed"
(ir_drop_pct 1.333 against 1.34), and failed its levels check, which read
the tile's report of that first run. That run also read a GDS of the first
top ECO, which had not been streamed again after the clock gaps were cut,
so its DRC and LVS passes stand for that layout, not the final one. Its
timing, power and drop come from the final DEF. With the GDS streamed from
the final DEF, ``signoff run signoff/lut_engine_grid_eco.toml --release``
gave "SIGNOFF PASS lut_engine_grid_eco: 31 passed", levels and record
included, with the same timing, power and drop as in the table. The top's frozen check counts two nets
rerouted, the supplies, since its signal nets were not touched. The top's
setup at SS moved by 0.05 ps and its clock skew by 0.46 ps, and the tile's
clock and port skew by 0.13 ps, the coupling of the metal added.

Flat timing (``make flat_timing ECO=grid_eco``) passes 46 of 46 items. The
first top ECO, with straps over the clock wires, is in the middle column:

=================================  =============  ==============  =============
figure                             release 1.1    first top ECO   ECO
=================================  =============  ==============  =============
boundary skew, SS and FF           −10.4, 14.7    −10.9, 14.7     −10.4, 14.8
hold across tile pins at FF        35.7 ps        34.5 ps         35.7 ps
port bound, outputs, SS and FF     21.6, 19.1     19.8, 17.6      21.6, 19.1
skew across the hierarchy, SS      41.9 ps        42.2 ps         41.6 ps
hold WNS at FF                     7.5 ps         6.9 ps          7.5 ps
hold buffers on a tile pin net     2              2               2
=================================  =============  ==============  =============

Drop by hot spot
----------------

At 1.25 times the virus power, in % of 0.70 V, from sign-off's reports and
``make ir_instances`` (``make ir_maps`` gives the same per instance, and
runs/ir_maps.rst gives every instance rail):

========================================================  ===========  =====
hot spot                                                  release 1.1  ECO
========================================================  ===========  =====
tile index input buffers, VDD (tile alone)                0.26         0.19
tile index input buffers, VSS (tile alone)                0.26         0.19
tile 2 VSS, worst instance rail                           1.64         1.35
tile 1 VSS                                                1.56         1.35
tile 7 VSS                                                1.56         1.28
tile 3 VSS                                                1.55         1.30
top VDD at the core clock's input buffer, west edge       1.77         1.67
top VSS at the table bus buffer (198.3, 178.2) um         1.70         1.59
========================================================  ===========  =====

The top's own peaks stay where they were and fall least, because the clock
trunk's wires cut the north band's new straps into short pieces. Denser via
arrays between the meshes were not added, since the mesh's own arrays drop
0.03 mV or less (doc/plan.rst).

Run 56 was not a clean rebuild. Run 57 (runs/release.rst) is: ``make
signoff`` on a clean clone rebuilt release 1.1, applied this ECO and passed
every sign-off and own check at both levels, with layouts identical to run
56's, and ``signoff run --release`` passed on both ECO configurations. That
run declares release 1.2.

Not done or open
----------------

- The per-instance figure takes the top's drop at one node near each tile's
  centre, not at the landings on the new segments (review G1).
- A trial that doubled the rail via stacks under the field decided nothing,
  as the solver seems to merge vias at one place.
- ``make check_floorplan`` reads the placed DEF, which the ECO does not
  change, so it runs on the release alone. Sign-off's frozen check holds the
  ECO's placement equal to the release's.
