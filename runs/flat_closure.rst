Flat timing closure
===================

The release run 50 passed sign-off at both levels, but flat timing failed on
two items. One boundary pair of 3,504 stood at −20.4 ps at SS, and five index
inputs of the tile (40 pin nets in the top) carried three hold buffers
against the budget of two. The per-pin form of the tile's port bound (design
review T1) was not checked. Runs 51 to 53 close all three, and run 54 widens
the boundary margin. Each run rebuilt the tile and the top from the changed
scripts, and the figures below are from ``make flat_timing`` on that run's
routed top and tiles.

Hold chains in the tile
-----------------------

The tile repairs hold on the global routes. There it read five index inputs
some 18 ps worse than their extracted routes came out, and it strung three
BUFx2 of about 12 ps at FF on each of them. Its other inputs took two BUFx4 of
about 17 ps. The new ECO stage on the tile's routes (``flow/route_eco.tcl``)
keeps the first two buffers of a chain over the budget, sizes them to BUFx4,
takes out the rest and routes the 24 touched nets again. A trimmed chain must
still hold the tile's 8 ps margin at both corners on the new routes, or the
stage stops. From ``reports/route_eco_chains.txt`` (hold slack, ps):

===============  ===============  ===============  ================
input            SS before, after FF before, after  buffer removed
===============  ===============  ===============  ================
``idx_data[0]``  64.7, 63.3       23.6, 22.6       hold2813
``idx_data[16]`` 56.4, 54.8       20.8, 19.6       hold2810
``idx_data[18]`` 60.2, 57.9       22.6, 21.0       hold2816
``idx_data[30]`` 56.6, 54.2       20.8, 19.2       hold2807
``idx_data[43]`` 52.9, 52.3       19.1, 18.4       hold2804
===============  ===============  ===============  ================

The tile's histogram of hold buffers on its input chains went from
0:46 1:67 2:223 3:5 to 0:46 1:67 2:228. Tile setup and hold at the end of the
flow did not move (+13.1 ps at SS, +7.5 ps at FF).

Boundary skew
-------------

The top's branches that face the tile's port registers (index slices, the
broadcast registers and drain capture) were matched to the middle of the
tile's whole tree and trimmed on the global routes. On run 50's routes the
index slices stood up to 9 ps after their tiles at SS and 6 to 11 ps before
them at FF. Two causes showed in the branch arrivals:

- The top's delay chains were LVT cells, 1.83 times slower at SS than at FF,
  while the tile's tree, with its long wires, is 1.66 times slower. A chain
  that met its tile at SS came some 9 ps early at FF, and the trim could only
  split the miss between the corners.
- In tile 3's index slice one leaf buffer's registers arrived 14 ps after
  another's, against 2 to 8 ps in the other slices. The pair at −20.4 ps was a
  register of that late leaf.

The changes, in ``flow/lut_engine/clock_match.tcl``:

- The tile's views give each port group's mean clock arrival as an offset
  from the middle of its tree (``views/lut_tile_CORNER_port_clock.txt``), and
  a facing branch aims at its group. The offsets are small (−2.5 ps for the
  index registers at SS, +0.1 ps at FF).
- Facing chains are built of SLVT delay cells, whose ratio of 1.69 follows
  the tile's tree.
- After the cell of the chain nearest its group, each leaf buffer below the
  group driver takes the threshold flavour that brings its registers nearest
  the tile at the worse corner.
- The trim is repeated on the extracted routes at the start of the top's ECO
  stage. Only flavours change, so no wire moves.

Run 51 had the offsets and the leaf trim with LVT chains and failed at both
corners (−21.4 ps at SS on two pairs, 20.7 ps at FF on three). Run 52 added the
SLVT chains, and boundary skew passed (−18.3 and 17.6 ps).

A scan input missed by the flow
-------------------------------

Run 52's flat setup at SS was −12.1 ps, and ``signoff run --only timing`` gave
the same path −2.5 ps in the function mode at SS, from
``u_drain_collect.capture_valid[4]`` to the SI pin of
``u_drain_collect.capture_data[4][45]``. That SI hangs at the far end of the
capture enable's buffer tree, about 600 ps of data path, and the leaf trim had
given the launching register's leaf an RVT buffer. The flow's constraints had
a false path on scan inputs' setup within clk, because the flow leaves
``scan_en`` free and the sign-off modes were taken to drop these paths by
case analysis. They do not, since the scan flop's SI check has no condition
on SE. The flow now times them as sign-off does, and its repair saw the path.
Run 53 passed flat timing, and sign-off's slack check on the top passed with
36 of 36 items.

Trunk trim
----------

Run 53 passed with 0.2 ps to spare at SS and 0.6 ps at FF, and sign-off's
setup at SS was only +3.1 ps. Its worst pairs were the broadcast registers
against tiles 7 (SS) and 3 (FF), because the broadcast registers face all
eight tiles and the tiles' clock pins stood 7.6 ps apart on the routes, the
west half later. Run 54 trims the trunk first: each cell from the two
halves down to the taps takes the flavour that brings the eight pins closest
at the worse corner, 3.8 ps apart after the trim. A column's own branches
hang from its tap and move with its tile. Boundary skew came to −10.4 ps at SS
and 14.7 ps at FF, and ``signoff run --only timing`` on the top passed its
slack check with setup +24.6 ps at SS and hold +9.5 ps at FF.

Per-pin port bound
------------------

Flat timing now checks every tile pin's minimum delay d from
``constraints/lut_tile.sdc`` against its own bound, at SS and FF, for the
worst register pair of the pin (plan, tile port budgets): Q − 0.95·s −
0.1·p + 0.95·o for inputs and −h − 1.05·s − 1.05·o − 0.1·p − c for outputs. Q,
s, p, o and h are measured on each pair. The output credit c cannot be seen
flat and is the 5.3 ps that the plan takes from the tile's view. A constraint
line that cannot be read, or a pin without a delay or a term, fails the
verdict. ``make test_flat_bound`` shows it failing on a negative margin and
on an unread line.

The check found that the broadcast registers stand on tile 4's tap, so their
clock parts from the far tiles' at the trunk root (p about 89 ps at FF for
tile 0) but from tile 5's a level lower (p about 25 ps). The plan's table gave
90 ps for all of them. Each pair's own p is used.

Figures
-------

=================================  =============  =============  =============  =============  =============
figure (flat)                      run 50         run 51         run 52         run 53         run 54
=================================  =============  =============  =============  =============  =============
boundary skew, SS                  −20.4 ps (1)   −21.4 ps (2)   −18.3 ps       −19.8 ps       −10.4 ps
boundary skew, FF                  15.0 ps        20.7 ps (3)    17.6 ps        19.4 ps        14.7 ps
most hold buffers on a pin net     3 (40 nets)    2              2              2              2
hold buffers on tile pin nets      5,376          5,336          5,336          5,336          5,336
setup, SS                          +10.8 ps       +10.8 ps       −12.1 ps       +10.8 ps       +10.8 ps
hold, FF                           +7.5 ps        +7.5 ps        +7.5 ps        +7.5 ps        +7.5 ps
hold across tile pins, FF          +36.6 ps       +34.6 ps       +35.6 ps       +33.9 ps       +35.7 ps
skew across the hierarchy, SS      42.5 ps        44.5 ps        39.9 ps        37.4 ps        41.9 ps
port bound margin beside, FF       22.7 ps        21.8 ps        28.2 ps        29.6 ps        29.5 ps
port bound margin broadcast, FF    32.6 ps        24.1 ps        31.8 ps        33.6 ps        30.4 ps
port bound margin outputs, SS/FF   21.0, 21.1 ps  20.6, 21.1 ps  21.1, 18.7 ps  20.9, 18.8 ps  21.6, 19.1 ps
verdict                            2 fail         2 fail         1 fail         46 pass        46 pass
=================================  =============  =============  =============  =============  =============

Numbers in brackets count the pairs over 20 ps. Run 50's port bound margins
come from the new check run on that build. Hold buffers by pin net on runs 51 to 54 are
0:368 1:936 2:2200, 4,192 of them inside the tiles.

What is left
------------

- Boundary skew holds with 9.6 ps to spare at SS and 5.3 ps at FF on run 54.
  The worst pairs are the sequencer's sideband registers against tile 7 at
  SS and the table builder against tiles 0, 1 and 4 at FF.
- Flat timing covers the function mode. Shift hold at the tile pins is timed
  by sign-off's shift mode at the top and ``make shift_hold``.
- The output credit c is the plan's figure, not measured flat.
