Runs
====

One row per run that decided something. Times in ps, areas in um2. Each row
names its record. ``signoff.csv`` holds the figures of the last recorded
sign-off run of each level, written by ``signoff run --record``.
``lut_tile.png`` is the ECO'd tile of run 57 (release 1.2, the same tile
in every later release), drawn from its final DEF by ``flow/gds.py`` with
``IMAGE_WIDTH=200``, and ``lut_engine.png`` the ECO'd top of run 72
(release 1.4), drawn the same way with ``IMAGE_WIDTH=480``.

====================  ===========  ===============  =======  =======  =========  ========  =====  ===============  ======================
run                   level        stage reached    WNS      TNS      hold       overflow  DRC    cell area        record
====================  ===========  ===============  =======  =======  =========  ========  =====  ===============  ======================
trial, ROWS 8         lut_tile     synthesis        0 (est)  0        n/a        n/a       n/a    3,283.6          trial_synthesis.rst
trial, ROWS 10        lut_tile     synthesis        0 (est)  0        n/a        n/a       n/a    4,116.5          trial_synthesis.rst
trial, ROWS 10        lut_engine   synthesis        0 (est)  0        n/a        n/a       n/a    3,160.2          trial_synthesis.rst
first placement       lut_tile     placement        0        0        +6.2       n/a       n/a    4,851.7 (swap)   tile_placement.rst
grid study            lut_engine   grid, IR         n/a      n/a      n/a        n/a       n/a    stand-in tile    ir_grid_study.rst
first route           lut_tile     GDS, sign-off    0        0        +6.2 (FF)  0         0      5,232            tile_signoff.rst
first placement       lut_engine   placement        −97.7    −2,771   +24.1      n/a       n/a    4,252            top_placement.rst
first global route    lut_engine   global route     −165.1   −33,532  −124.3 FF  12        n/a    n/a              top_placement.rst
tile, new virus       lut_tile     GDS, sign-off    0        0        +6.2 (FF)  0         0      5,232            tile_signoff.rst
top route 1           lut_engine   GDS, sign-off    −145.4   −5,825   −18.5 FF   0         59141  5,794            top_signoff.rst
top route 2           lut_engine   GDS, sign-off    −801.0   −19,730  −11.1 FF   0         n/a    n/a              top_signoff.rst
top route 3           lut_engine   GDS, sign-off    −92.9    −3,162   −24.1 FF   0         0      5,275            top_signoff.rst
top run 9             lut_engine   GDS, part        −123.3   −5,809   −19.4 FF   0         n/a    n/a              top_clock.rst
top run 12            lut_engine   GDS, part        met      0        −24.2 SS   0         n/a    n/a              top_clock.rst
top run 17            lut_engine   GDS, sign-off    +14.8    0        +5.1 FF    0         0      5,657.6          top_clock.rst
top run 22            lut_engine   GDS, sign-off    +12.5    0        +3.6 TT    0         0      5,558.0          top_clock.rst
top run 31            lut_engine   GDS, sign-off    +16.2    0        +9.4 FF    0         0      n/a              top_broadcast.rst
top run 36            lut_engine   GDS, sign-off    +23.1    0        +9.4 FF    0         0      5,783.8          top_broadcast.rst
top run 41            lut_engine   GDS, sign-off    +22.5    0        +4.0 FF    0         0      5,798.4          top_matching.rst
run 43                lut_tile     GDS (flow)       met      0        +4.3 FF    0         0      n/a              tile_port_hold.rst
run 44                lut_engine   GDS, flat        met      0        +5.6 FF    0         0      n/a              tile_port_hold.rst
run 44s2, 44s3        lut_engine   GDS, timing      −24.4    n/a      +8.3 FF    0         0      n/a              top_seeds.rst
run 45                lut_engine   GDS, flat        met      0        +8.1 FF    0         0      n/a              tile_port_hold.rst
run 46                lut_engine   GDS, sign-off    −6.4     −6.4     +7.1 FF    0         0      5,737.9          release.rst
runs 47, 48           lut_engine   GDS, timing      +15.4    0        +5.9 FF    0         0      n/a              top_seeds.rst
run 49                lut_engine   GDS, power, IR   n/a      n/a      n/a        0         n/a    n/a              ir_maps.rst
run 50 (release)      lut_tile     GDS, sign-off    +16.3    0        +7.0 FF    0         0      5,212.0          release.rst
run 50 (release)      lut_engine   GDS, sign-off    +19.6    0        +7.1 FF    0         0      5,737.9          release.rst
run 51                lut_tile     GDS (flow)       +13.1    0        +7.5 FF    0         0      n/a              flat_closure.rst
run 51                lut_engine   GDS, flat        +10.8    0        +7.5 FF    0         0      n/a              flat_closure.rst
run 52                lut_engine   GDS, flat        −12.1    −12.1    +7.5 FF    0         0      n/a              flat_closure.rst
run 53                lut_engine   GDS, flat        +10.8    0        +7.5 FF    0         0      n/a              flat_closure.rst
run 54                lut_engine   GDS, timing      +24.6    0        +9.5 FF    0         0      n/a              flat_closure.rst
run 55 (release)      lut_tile     GDS, sign-off    +16.3    0        +7.0 FF    0         0      5,211.9          release.rst
run 55 (release)      lut_engine   GDS, sign-off    +24.6    0        +9.5 FF    0         0      5,718.5          release.rst
run 56 (grid ECO)     lut_tile     GDS, sign-off    +16.3    0        +7.0 FF    0         0      5,211.9          grid_eco.rst
run 56 (grid ECO)     lut_engine   GDS, sign-off    +24.6    0        +9.5 FF    0         0      5,718.5          grid_eco.rst
run 57 (release 1.2)  lut_tile     ECO, sign-off    +16.3    0        +7.0 FF    0         0      5,211.9          release.rst
run 57 (release 1.2)  lut_engine   ECO, sign-off    +24.6    0        +9.5 FF    0         0      5,718.5          release.rst
run 58, seed 2        lut_engine   GDS, timing      −27.6    −27.6    +8.8 FF    0         0      n/a              top_seeds.rst
run 59, seed 3        lut_engine   GDS, timing      −25.6    −25.6    +7.5 FF    0         0      n/a              top_seeds.rst
run 60, seed 1        lut_engine   GDS, timing      +20.9    0        +7.5 FF    0         0      n/a              top_seeds.rst
run 61, seed 2        lut_engine   GDS, timing      +27.7    0        +8.1 FF    0         0      n/a              top_seeds.rst
run 62, seed 3        lut_engine   GDS, timing      +22.7    0        +8.3 FF    0         0      n/a              top_seeds.rst
run 65 (release 1.3)  lut_tile     ECO, sign-off    +16.3    0        +7.0 FF    0         0      5,211.9          release.rst
run 65 (release 1.3)  lut_engine   ECO, sign-off    +20.9    0        +7.5 FF    0         0      5,615.9          release.rst
run 67 (release 1.3)  lut_tile     ECO, sign-off    +16.3    0        +7.0 FF    0         0      5,211.9          release.rst
run 67 (release 1.3)  lut_engine   ECO, sign-off    +20.9    0        +7.5 FF    0         0      5,615.9          release.rst
run 68                lut_engine   GDS, timing      −2.6     −3.5     +8.0 FF    0         0      n/a              top_relayout.rst
run 69                lut_engine   GDS, flat        +26.8    0        +6.7 FF    0         0      n/a              top_relayout.rst
run 70                lut_engine   GDS, flat        +29.3    0        +7.6 FF    0         0      n/a              top_relayout.rst
run 71                lut_tile     sign-off, fail   +16.3    0        +7.0 FF    0         0      5,211.9          release.rst
run 72 (release 1.4)  lut_tile     ECO, sign-off    +16.3    0        +7.0 FF    0         0      5,211.9          release.rst
run 72 (release 1.4)  lut_engine   ECO, sign-off    +29.3    0        +7.6 FF    0         0      5,600.1          release.rst
run 73, seed 2        lut_engine   GDS, timing      +23.9    0        +9.0 FF    0         0      n/a              top_seeds.rst
run 74, seed 3        lut_engine   GDS, timing      +22.0    0        +4.8 FF    0         0      n/a              top_seeds.rst
run 75 (release 1.5)  lut_tile     ECO, sign-off    +16.3    0        +7.0 FF    0         0      5,211.9          release.rst
run 75 (release 1.5)  lut_engine   ECO, sign-off    +29.3    0        +7.6 FF    0         0      5,600.1          release.rst
====================  ===========  ===============  =======  =======  =========  ========  =====  ===============  ======================

"(est)" marks the synthesis tool's own estimate with ideal clocks and no
wires. "part" marks a sign-off run with ``--only``; "met" marks a slack of
zero or more, whose figure the run did not record. The placement row has ideal clocks at SS only. The route rows
are sign-off's figures with extracted parasitics at SS (setup) and FF (hold,
the worse of the two modes). The DRC column counts markers of rules that
stock blocks do not break.
Rows marked "flow", "flat" or "timing" give the flow's own routed figures,
or sign-off's timing alone for the seed runs, whose best and worst figures
are in their record. Run 46 is the first clean rebuild, which missed one
setup endpoint at sign-off (runs/release.rst). Run 56 is the grid ECO on
the databases of run 55, not a clean rebuild. Run 57 is the clean rebuild
of release 1.2. Its rows give the ECO'd levels, and the release's own
configurations passed in the same run with run 55's figures. Runs 65 and 67
are clean rebuilds of release 1.3, before and after the top's pins were
kept in a file, with the ECO'd levels in their rows and the same figures;
run 67 is the release. Runs 68 to 70 are the top laid out again for
release 1.4, each timed by sign-off's slack check on its grid ECO and runs
69 and 70 by flat timing. Run 71 is the clean rebuild at commit 0aed87d,
whose tile-level configurations failed on the tile's parameter override
(design, and every check that builds the bench on the tile's netlist)
while their timing passed, and run 72 is release 1.4. Runs 73 and 74 are seeds 2 and 3 on release 1.4's flow. Run 75 is release 1.5, the clean rebuild at commit 3473e48, which built run 72's layouts byte for byte. Runs 63, 64 and 66 were the same command on other
commits and decided nothing: 63 and 66 were stopped after their build
phase, and 64 was cut off by a machine replacement before its checks
ended.
