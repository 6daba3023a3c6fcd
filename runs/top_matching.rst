Boundary skew at both corners (runs 40 to 42)
=============================================

Run 36 left 3 of the 3,504 boundary pairs over the plan's 20 ps, all at FF
(20.6 ps), while SS was within 17.8 ps. These runs match the top's branches
at both corners, and run 41 is the flow in the repository.

Cause
-----

The clock matching (``flow/lut_engine/clock_match.tcl``) measured each
branch against its tile at SS only. A branch's added delay is a chain of
BUFx2 delay cells, which lose more of their delay from SS to FF than the
tile's tree does, since that tree has long wires down the strip and wire
delay does not change with the corner. So a branch left 5 to 9 ps early at
SS, which half a delay cell (about 9.5 ps) allows, came another 3 to 7 ps
earlier at FF. The flat figures of run 36 show the shift, as the range of
boundary skew (capture less launch) on the tiles' inputs:

==========  ================  ================
corner      lowest            highest
==========  ================  ================
SS          -10.2 ps          17.8 ps
FF          1.5 ps            20.6 ps
==========  ================  ================

Aiming those branches a few ps late at SS (run 37) only moved where the
rounding to whole cells fell, and another branch went over at SS.

Fix
---

Each round of matching now also measures every branch at FF, against the
tile's FF view, with a delay cell worth the SS step times the ratio of the
FF to the SS clock arrival at the tile pins. A branch that faces the tiles'
port registers (the index slices, the broadcast registers and the drain
capture) takes, from the nearest whole count of cells and one either side,
the count that leaves it nearest its tile at the worse of the two corners.
Other branches are matched at SS as before, where their own paths are timed.

Results
-------

All three runs keep run 36's placement (WNS 0 at SS, ideal clocks).
Routed figures are the flow's fill report, boundary skew and flat setup
``make flat_timing``, and sign-off the whole run.

===  ====================================  ===============  ===============  ============  ===========================
run  change                                routed setup SS, boundary skew    flat setup    sign-off
                                           hold FF          SS, FF           SS
===  ====================================  ===============  ===============  ============  ===========================
36   matched at SS                         +22.7, +9.4      17.8, 20.6       +7.7          PASS, +23.1 ps, +9.4 ps
40   every branch at both corners          +4.0, +6.1       -18.9, 17.6      -0.5          not run
41   branches facing the tiles only        +4.7, +4.2       -18.8, 17.5      +4.7          PASS, +22.5 ps, +4.0 ps
42   run 41 with run 38's placement        +24.8, +6.8      -24.7, 19.4      -8.1          not run
===  ====================================  ===============  ===============  ============  ===========================

In run 40 the port register groups moved too, and ``res_ready`` reached
``u_drain_collect.reserved[1]`` 0.5 ps late in flat timing, through two hold
buffers on that path. Run 41 leaves those
groups as they were. Its flow setup of +4.7 ps (the drain capture to the
result FIFO) reads +22.5 ps at sign-off, as run 36's +22.7 ps read +23.1 ps.
Run 42 tried again run 38's placement changes, which hold the placement
gate on other seeds, with the new matching: the sequencer's sideband
registers (``tile_last``, ``tile_plane``) were clocked up to 24.7 ps after
the port registers of tiles 6 and 7 at SS, so run 38 stays taken back.

Sign-off lines of run 41 (``signoff run signoff/lut_engine.toml --record``)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       13 of 13 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS lut_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are in ``signoff.csv``: setup +22.5 ps at SS (the drain
capture of tile 4 to the result FIFO), hold +4.0 ps at FF in both modes (the
result FIFO's scan path), port skew 21.1 ps against 35.5 ps, a drop of
1.31% on VDD and 1.37% on VSS at virus power, 211.9 mW and 38,522 placed
cells. The run rebuilt from the repository gave the same GDS as the trial,
byte for byte. The project's own checks on it:

==========================================  ==================  =======
check                                       run 41              limit
==========================================  ==================  =======
placed WNS at SS, ideal clocks              0.0 ps              -35 ps
flat setup SS, hold FF                      +4.7 ps, +4.2 ps    0
hold across tile pins FF                    +27.1 ps            0
skew across the hierarchy SS, FF            38.0 ps, 29.7 ps    120 ps
boundary skew SS, FF                        18.8 ps, 17.5 ps    20 ps
hold buffers on a tile pin net              up to 4             1
IR per instance at 1.25 x virus power       1.58% (tile 2 VSS)  3%
SLVT share of the top                       8.63%               28%
==========================================  ==================  =======

Scan shift through every chain, the four-state run, shift hold, the
floorplan check and the routed equivalence pass as well. ``make
flat_timing`` fails 2 of its 36 items, the hold buffer count at SS and FF.

What is left
------------

- Hold buffers on tile pin nets: still up to 4 on one, 6,578 on 3,504 pins,
  6,496 of them inside the tiles. In the routed tile's own view at FF,
  ``idx_data[20]`` is launched at the reference register's early clock
  (118.9 ps, the tile's mean arrival with the 5% early derate) and captured
  at 147.3 ps (its own register, about 15 ps later than the mean, with the late
  derate). With 7.7 ps of hold time and 8 ps of uncertainty, the path needs
  about 28 ps beyond its input buffer, and the tile's repair at the tree
  stage, with its 8 ps margin on estimated wires, gave it three buffers
  (48 ps). Routed, it holds by 21.1 ps at FF and 76.7 ps at SS. The tile's
  view counts no clock-to-output for the top's register (about 29 ps at
  FF), which flat timing does: the worst path across a tile pin holds by
  27.1 ps at FF, on a drain bit with no hold buffer. Counting the top's
  clock-to-output less the 20 ps boundary budget (about +7 ps of minimum
  input delay in the tile), and repairing hold in the tile only from global
  routing on, would take about one buffer off most pins. That is a new tile
  sign-off and was not started.
- Hold at FF is +4.0 ps at sign-off (run 36: +9.4 ps), on the result FIFO's
  scan path.
