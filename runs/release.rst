Release runs
============

Release 1.5 (run 75)
--------------------

Release 1.5 makes ``ROWS`` a local parameter, taken from the package
``lut_sizes``, in every module, so that no override can set the top apart
from its tiles, and makes both levels refuse a ROWS that is odd or outside
4 to 10. At ROWS = 10 the two synthesized netlists are byte for byte
release 1.4's, so the layouts were not expected to move.

Run 75 is ``make signoff THREADS=8 RECORD=--record`` on a clean clone of
commit 3473e48. Every step passed, in 1 hour 2 minutes, and it built run
72's layouts:

::

    bbaaeb4b5cdd9a21...  build/lut_engine/lut_engine.gds            (run 72)
    b11e684e7d79a4c2...  build/lut_engine_grid_eco/lut_engine.gds   (run 72)
    4a4c613c5302cdf7...  build/lut_tile/lut_tile.gds                (release 1.3)
    d857205f8577664b...  build/lut_tile_grid_eco/lut_tile.gds       (release 1.3)

    SIGNOFF PASS lut_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lut_tile_sustained: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lut_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS lut_tile_grid_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lut_tile_grid_eco_sustained: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lut_engine_grid_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The ECO configurations' frozen check passed 7 of 7 items at both levels.
On the ECO'd top, sign-off read setup +29.3 ps, hold +7.6 ps, drop 1.309%
against the goal of 1.34%, and 222.72 mW of virus power, as in run 72.
Mutants: 100% of the top's and 95% of its control mutants caught, as
before. The own checks gave release 1.4's results: power ratio 1.409
(tile) and 1.392 (top), 0 of 16 instance rails over 3%, flat timing 46 of
46 (boundary skew 9.9 ps at FF), 8 of 8 chains shifted at each level, no
unknown control output after reset, shift hold PASS, SLVT 4.77% and 10.40%.
``RECORD=--record`` left ``runs/signoff.csv`` unchanged.

``signoff run --release`` then ran on the tile's ECO configuration and,
after it, on the top's, and ``make handoff`` and ``make handoff_load`` ran
on the same clone:

::

    SIGNOFF PASS lut_tile_grid_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS lut_engine_grid_eco: 31 passed; not applicable: antenna, rebuilt, faults
    handoff_load PASS (files_missing 0, worst_setup_SS 33.4, worst_hold_FF 4.0)

Every hand-off file (GDS, LEF, Liberty, netlists, SPEF, constraints, grid
description and virus stimulus) has the SHA-256 of run 72's. Only the
load logs and the load report's run times differ.

Release 1.4 (runs 71 and 72)
----------------------------

Release 1.4 mends the configuration crossing and the way ``ROWS`` reaches
the tiles, and lays the top out again on the flow fixes of runs 68 to 70
(runs/top_relayout.rst). The tile is release 1.1's.

Run 71 was ``make signoff THREADS=8 RECORD=--record`` on a clean clone of
commit 0aed87d, whose top instantiated the tile as ``lut_tile
#(.ROWS(ROWS))``. It built the same layouts as run 70, and the top's
sign-off checks passed, but every tile-level configuration failed:

::

    FAIL  design       13 of 14 items passed
            fail bench/parameters: 1 overrides of the design's parameters: rtl/lut_engine.sv:237 lut_tile #
    ERROR gatesim      0 of 2 items passed
            error final/build: the bench does not build: %Error-PINNOTFOUND: rtl/lut_engine.sv:238:8: Parameter not found: 'ROWS'

Sign-off builds the top's bench on the tile's netlist, which has no
parameters, and takes a hardened level only without a parameter override
(``signoff help levels``). Mutants, power and drop failed on the same build
at the tile level. We stopped the run in its checks. Both levels now take
``ROWS`` from the package ``lut_sizes``, which the define ``LUT_ROWS``
sets, and the tile is instantiated without an override. At ROWS = 10 the
synthesized netlists are byte for byte those of run 70.

Run 72 is the same command on a clean clone of commit 86ead78. Every step
passed, in 1 hour 6 minutes, and it built run 70's layouts: the four GDS
files have the same SHA-256 as run 70's and run 71's, and the tile's are
release 1.3's.

::

    bbaaeb4b5cdd9a21...  build/lut_engine/lut_engine.gds
    b11e684e7d79a4c2...  build/lut_engine_grid_eco/lut_engine.gds
    4a4c613c5302cdf7...  build/lut_tile/lut_tile.gds            (release 1.3)
    d857205f8577664b...  build/lut_tile_grid_eco/lut_tile.gds   (release 1.3)

    SIGNOFF PASS lut_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lut_tile_sustained: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lut_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS lut_tile_grid_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lut_tile_grid_eco_sustained: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lut_engine_grid_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The ECO configurations' frozen check passed 7 of 7 items at both levels,
and their goals held: ir_drop_pct 0.15586 against 0.16 on the tile and
1.3093 against 1.34 on the top. Mutants kept the known survivors (tile 11
and top control 108, the sideband reset of one column held at 1,
doc/plan.rst), with 100% of the top's mutants and 95% of its control
mutants caught; coverage stayed at 100% of lines and branches.

Own checks on the ECO'd levels:

::

    power_ratio LEVEL=lut_tile    virus 22.132 mW, sustained 15.708 mW, ratio 1.409 (at least 1.3)
    power_ratio LEVEL=lut_engine  virus 222.715 mW, sustained 160.029 mW, ratio 1.392 (at least 1.3)
    ir_instances                  0 of 16 instance rails miss (worst 1.35%, tile 2, VSS)
    ir_maps                       0 of 16 instance rails miss 3%
    flat_timing                   FLAT TIMING PASS: 46 items
    scan_shift LEVEL=lut_tile     scan_shift PASS: 8 of 8 chains pass
    scan_shift LEVEL=lut_engine   scan_shift PASS: 8 of 8 chains pass
    four_state_sim LEVEL=lut_tile     201 checks of drn_valid, 0 unknown
    four_state_sim LEVEL=lut_engine   452 core and 70 APB checks, 0 unknown, 0 wrong
    shift_hold LEVEL=lut_engine   verdict PASS (worst hold +17.6 ps SS, +7.2 ps FF)
    vt_share LEVEL=lut_tile       slvt_share_pct 4.77 against at most 28: PASS
    vt_share LEVEL=lut_engine     slvt_share_pct 10.40 against at most 28: PASS
    signoff: every step passed

On the release the same checks passed, and ``check_floorplan`` passed 15
of 15 items on the tile and 14 of 14 on the top (channels 5.13 um; 4,572
cells in the south band and 18,945 in the north, none between the tiles).

``RECORD=--record`` renewed ``runs/signoff.csv``: the tile's rows came out
unchanged, and the top's changed with its new placement. ``signoff run
--release`` then ran on both ECO configurations, judging that record, and
``make handoff`` and ``make handoff_load`` ran on the same clone:

::

    SIGNOFF PASS lut_tile_grid_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS lut_engine_grid_eco: 31 passed; not applicable: antenna, rebuilt, faults
    handoff_load PASS (files_missing 0, worst_setup_SS 33.4, worst_hold_FF 4.0)

The top's first ``--release`` run was started beside the tile's and failed
its power, drop, levels, goals and record checks with "there is no file
build/signoff/lut_tile_grid_eco/report.json", because the tile's run
empties that folder when it starts. The top's run was repeated once the
tile's had passed, and passed; the two must run one after the other.

Release 1.3 against release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's figures on the ECO'd levels; the tile's are unchanged.

=========================================  ======================  ======================
figure                                     release 1.3 (run 65)    release 1.4 (run 72)
=========================================  ======================  ======================
setup, func SS (sign-off)                  +20.9 ps                +29.3 ps
hold, func FF                              +7.5 ps                 +7.6 ps
hold, shift SS                             +14.0 ps                +13.9 ps
port skew, SS (limit 35.5 ps)              20.8 ps                 24.1 ps
clock skew                                 53.0 ps                 60.2 ps
power, virus (sustained)                   222.29 mW (159.66)      222.72 mW (160.03)
static drop VDD, VSS (limit 1.8%)          1.218%, 1.286%          1.219%, 1.309%
cells placed, cell area                    36,462, 5,615.9 um2     36,590, 5,600.1 um2
synthesized cells (tiles apart)            16,954                  16,918
signal wire length                         364,100 um              383,514 um
nets rerouted by the ECO (frozen)          2                       2
DRC, router violations                     0, 0                    0, 0
-----------------------------------------  ----------------------  ----------------------
virus over sustained (engine, tile)        1.392, 1.409            1.392, 1.409
worst instance rail at 1.25 x virus        1.36% (tile 2, VSS)     1.35% (tile 2, VSS)
top's own cells at 1.25 x virus            1.52% VDD, 1.61% VSS    1.52% VDD, 1.64% VSS
SLVT share (top, tile)                     10.02%, 4.77%           10.40%, 4.77%
shift hold, scan_en free (SS, FF)          +18.0, +8.0 ps          +17.6, +7.2 ps
-----------------------------------------  ----------------------  ----------------------
flat setup WNS, SS                         10.6 ps                 10.6 ps
flat hold WNS, FF                          7.5 ps                  7.2 ps
skew across the hierarchy, SS (FF)         32.1 ps (29.0)          34.8 ps (32.2)
boundary skew, SS and FF (plan 20 ps)      −14.6, 19.4 ps          −14.8, 9.9 ps
hold across tile pins, FF                  33.2 ps                 34.9 ps
port bound, outputs, SS and FF             20.7, 16.9 ps           18.0, 17.2 ps
port bound, inputs at FF (beside, bcast)   28.8, 26.5 ps           27.8, 43.4 ps
hold buffers on a tile pin net             2                       2
=========================================  ======================  ======================

Every figure stays at its target. Those that moved by more than noise:

- Setup at SS rose by 8.4 ps and boundary skew at FF fell from 19.4 to 9.9
  ps, with the leaf size trim on the global routes (133 of 154 leaves took
  another cell) and the crossings planted once each.
- Signal wire rose by 5% with the new placement. Sign-off's clock skew of
  the top's own registers, which has no limit (the plan's skews are judged
  flat), rose from 53.0 to 60.2 ps, and the port skew from 20.8 to 24.1 ps
  against 35.5 ps, at the core reset synchronizer, which leads its tile on
  purpose (doc/plan.rst, Clock tree).
- Synthesis gives 36 fewer cells: the configuration crossing's request and
  access logic changed. The top's SLVT share rose from 10.02% to 10.40%
  with the repairs of the new placement.
- The VSS drop rose by 0.023 points and its margin to the ECO's goal of
  1.34% is now 0.031 points, at a broadcast buffer of the table bus.

Release 1.3 (runs 65 and 67)
----------------------------

Release 1.3 is signed off by run 67, ``make signoff THREADS=8
RECORD=--record`` on a clean clone of commit 4ee375c, which differs from
run 65's commit 0e8a321 in one respect that reaches the layout: the top's
floorplan places its signal pins from ``flow/lut_engine/pin_placement.tsv``,
written from run 65's floorplan DEF, and checks each against the die edge
and its stretch of it (doc/plan.rst, doc/design_review.rst P1 to P6). Run
67 built the same layouts as run 65. The four GDS files and the tile's two
filled DEFs are byte-identical, and the top's two filled DEFs differ from run 65's only in the 1,557 pin
lines, whose status is now FIXED where it was PLACED:

::

    840fbf033d319ac5...  build/lut_engine/lut_engine.gds            (run 65 and run 67)
    e2db90be2c568c27...  build/lut_engine_grid_eco/lut_engine.gds   (run 65 and run 67)
    diff of build/lut_engine*/fill.def: 1,557 lines each, all '+ FIXED (' for '+ PLACED ('

Every step of run 67 passed, in 1 hour 2 minutes, with the same figures as
run 65: each of the six configurations' sign-off figures (report.json) is
equal, ``runs/signoff.csv`` came out as run 65 wrote it, and every figure
line of the own checks (power ratios, instance rails, the 46 flat timing
items, scan shift, four-state runs, shift hold, SLVT shares and the
floorplan checks) is the same. The floorplan printed ``placed 1557 pins
from flow/lut_engine/pin_placement.tsv, each on its stretch of the die
edge``. ``signoff run --release`` on both ECO configurations and ``make
handoff`` and ``make handoff_load`` then ran on run 67's clone:

::

    SIGNOFF PASS lut_tile_grid_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS lut_engine_grid_eco: 31 passed; not applicable: antenna, rebuilt, faults
    handoff_load PASS (files_missing 0, worst_setup_SS 23.1, worst_hold_FF 5.3, as run 65)

The hand-off's abstract, ``lut_engine.lef``, is byte-identical to run 65's.

Run 66, the same command at commit fe97ec5 (the pin file without the
check), built the same layouts and was stopped in its checks so that run
67 could take the check; it decided nothing. The rest of this section is
run 65's record, whose figures run 67 repeats.

Run 65 is ``make signoff THREADS=8 RECORD=--record`` on a clean clone of
commit 0e8a321 with an empty ``build/``, on a machine of the same kind as
before with the same tool versions (tools/README.rst). It built the tile
from RTL to GDS as in release 1.1, the new top on the tile's views, the
grid ECO on each level, and then ran sign-off and every own check on the
release and on the ECO'd levels, the two sets side by side. Every step
passed, in 1 hour 4 minutes. ``RECORD=--record`` renewed
``runs/signoff.csv``: the tile's rows came out unchanged, and the top's
changed with its new placement (wire length −6%, cell area −1.8%), which the
record's 2% band would not have passed. The sign-off command then ran with
``--release`` on both ECO configurations, judging that renewed record, and
``make handoff`` and ``make handoff_load`` ran on the same clone. Run 64, the
same command on commit c159e14, built the same layouts and was cut off by a
machine replacement before its checks ended; it has no result.

Sign-off
~~~~~~~~

::

    SIGNOFF PASS lut_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lut_tile_sustained: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lut_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS lut_tile_grid_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lut_tile_grid_eco_sustained: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lut_engine_grid_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The record check is not applicable where a run writes the record. With
``--release`` on the ECO configurations, the record judged:

::

    SIGNOFF PASS lut_tile_grid_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS lut_engine_grid_eco: 31 passed; not applicable: antenna, rebuilt, faults

The ECO configurations' frozen check passed 7 of 7 items at both levels
(logic, placement, base layers, pins, pin order, outline and clock tree, 0
changes each) with the new release DEF as the top's frozen start, and
their goals held: ir_drop_pct 0.15586 against 0.16 on the tile and 1.2863
against 1.34 on the top. The grid ECO's scripts cut the top's new M8
straps into 428 of 566 candidate pieces, against 442 of 588 on release
1.2's top, and added 3,164 V7 and 1,562 V8 vias (3,160 and 1,570 before)
and the same 48 V6 landings on the tiles: the new top's clock wires on M7
run in other places, so the pieces that stop short of them differ.

Identity of the tile
~~~~~~~~~~~~~~~~~~~~

The tile's filled DEF and GDS, of the release and after the grid ECO, were
compared by SHA-256 against the same four files rebuilt on the same machine
from a clean clone of commit 61725a1 (release 1.2) with ``make route gds
LEVEL=lut_tile`` and ``make route gds LEVEL=lut_tile ECO=grid_eco`` at
``THREADS=8``. All four are byte-identical:

::

    f51b9f40eab7d782...  build/lut_tile/fill.def
    4a4c613c5302cdf7...  build/lut_tile/lut_tile.gds
    640f962ed602a637...  build/lut_tile_grid_eco/fill.def
    d857205f8577664b...  build/lut_tile_grid_eco/lut_tile.gds

The same clone of 61725a1 then built release 1.2's top and its grid ECO, and
``make flat_timing ECO=grid_eco`` on it gave release 1.2's flat figures of
run 57 below, to the tenth of a picosecond. That rebuild supplies the
release 1.2 column of the flat table and the clock arrivals used below to
explain the boundary skew.

Release 1.2 against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's figures on the ECO'd levels, release 1.2 from run 57 and release
1.3 from run 65; the tile's are unchanged and stand in the release 1.2
section below. Sign-off's figures are in the first block, the own checks'
in the second, flat timing in the third. The skew across the hierarchy at
FF and the input port bounds of release 1.2 come from the rebuild of
61725a1 above, since run 57's record does not list them.

=========================================  ======================  ======================
figure                                     release 1.2 (run 57)    release 1.3 (run 65)
=========================================  ======================  ======================
setup, func SS (sign-off)                  +24.6 ps                +20.9 ps
hold, func FF                              +9.5 ps                 +7.5 ps
hold, shift SS                             +17.7 ps                +14.0 ps        
port skew, SS (limit 35.5 ps)              25.4 ps                 20.8 ps
clock skew                                 63.0 ps                 53.0 ps
power, virus (sustained)                   222.31 mW (159.30)      222.29 mW (159.66)
static drop VDD, VSS (limit 1.8%)          1.333%, 1.270%          1.218%, 1.286%
cells placed, cell area                    37,639, 5,718.5 um2     36,462, 5,615.9 um2
synthesized cells (tiles apart)            16,933                  16,954
signal wire length                         387,705 um              364,100 um
nets rerouted by the ECO (frozen)          2                       2
DRC, router violations                     0, 0                    0, 0
-----------------------------------------  ----------------------  ----------------------
virus over sustained (engine, tile)        1.396, 1.409            1.392, 1.409
worst instance rail at 1.25 x virus        1.35% (tile 2, VSS)     1.36% (tile 2, VSS)
top's own cells at 1.25 x virus            1.67% VDD, 1.59% VSS    1.52% VDD, 1.61% VSS
SLVT share (top, tile)                     10.58%, 4.77%           10.02%, 4.77%
shift hold, scan_en free (SS, FF)          +17.0, +3.6 ps          +18.0, +8.0 ps
utilization, tile placed (routed)          63.5% (66.2%)           63.5% (66.2%)
channels between tiles                     5.13 um                 5.13 um
-----------------------------------------  ----------------------  ----------------------
flat setup WNS, SS                         10.6 ps                 10.6 ps
flat hold WNS, FF                          7.5 ps                  7.5 ps
skew within a tile, SS                     11.7 ps                 11.7 ps
skew across the hierarchy, SS (FF)         41.6 ps (32.6)          32.1 ps (29.0)
boundary skew, SS and FF (plan 20 ps)      −10.4, 14.8 ps          −14.6, 19.4 ps
hold across tile pins, FF                  35.7 ps                 33.2 ps
port bound, outputs, SS and FF             21.6, 19.1 ps           20.7, 16.9 ps
port bound, inputs at FF (beside, bcast)   29.5, 30.5 ps           28.8, 26.5 ps
hold buffers on a tile pin net             2                       2
=========================================  ======================  ======================

Every figure stays at its target. Those that moved by more than noise:

- Setup at SS fell by 3.7 ps. Its worst endpoint is
  ``u_drain_collect.res_data[47]``, behind the ``res_ready`` input port,
  whose budget counts from the port registers' mean clock arrival; the
  credit path across the tile row, which missed at seeds 2 and 3 of
  release 1.2, is now registered and planted (runs/top_seeds.rst).
- The top has 1,177 fewer placed cells and 6% less signal wire: the
  crossings of the tile row are single planted spans, which took about 400
  repair buffers off them, and the new placement moved the rest. Synthesis
  gives 21 more cells, from the credit register and its counters.
- Clock skew and port skew fell, and the skew across the hierarchy at SS
  fell from 41.6 to 32.1 ps, with the new clock tree built on the new
  placement.
- Boundary skew at FF rose from 14.8 to 19.4 ps, 0.6 ps inside the plan's
  20 ps. Its worst pairs run, in both releases, from the table builder's
  bus registers (``u_table_builder.tbl_data``) to the tiles' table port
  registers, captured later than they are launched. In release 1.3 the
  trunk reaches the tiles 8 to 12 ps later at FF than in release 1.2 (tile
  clock latency 307.8 to 314.5 ps against 300.2 to 303.2, flat timing of
  both rebuilds), while the worst pairs' skew grew by about 5 ps, so the
  table builder's registers are reached about 5 ps later as well (inferred
  from the two figures, not read register by register). The same shift
  takes 2.5 ps off hold across the tile pins (33.2 ps at FF) and 2 to 4 ps
  off the FF port bounds (least margin 16.9 ps, outputs), which all keep
  their limits.
- The top's SLVT share fell from 10.58% to 10.02% with the repairs of the
  new placement.
- Shift hold at SS fell by 3.7 ps. In release 1.3 its worst path is an APB
  input, ``apb_pwdata[0]``, into the APB crossing's register: the port's
  input delay counts from a port register of the core tree
  (``g_tile[1].u_idx.in_data[78]``, reached at 465.7 ps), and the APB
  tree's register is reached at 526.8 ps, so the margin follows the new
  core tree. Release 1.2's worst shift path was not kept, so the two are
  not compared path by path.
- Hold at FF fell by 2.0 ps at sign-off and is +7.5 ps in both modes (a
  drain collector ``reserved`` register behind ``res_ready``); the flat
  hold is 7.5 ps in both releases, inside the tiles.
- The top's VDD drop fell and its VSS drop rose with the placement of its
  own cells (runs/ir_maps.rst, run 65); the instance rails moved by at most
  0.01 points.
- Sustained power rose by 0.36 mW, all of it in the top's own cells
  (33.99 mW against 33.63 mW in run 55's breakdown, runs/power_ratio.rst),
  so the ratio fell from 1.396 to 1.392. The virus power of the top's own
  cells is unchanged (45.23 mW against 45.24). The sustained run's stream
  (306 to 851 ns) and the tiles' share are the same, so the change is the
  top's own cells as placed again; it was not broken down further.

Own checks
~~~~~~~~~~

Every own check passed on both. On the ECO'd levels (``ECO=grid_eco``):

::

    power_ratio LEVEL=lut_tile    virus 22.132 mW, sustained 15.708 mW, ratio 1.409 (at least 1.3)
    power_ratio LEVEL=lut_engine  virus 222.292 mW, sustained 159.657 mW, ratio 1.392 (at least 1.3)
    ir_instances                  0 of 16 instance rails miss (worst 1.36%, tile 2, VSS)
    ir_maps                       0 of 16 instance rails miss 3%
    flat_timing                   FLAT TIMING PASS: 46 items
    scan_shift LEVEL=lut_tile     scan_shift PASS: 8 of 8 chains pass
    scan_shift LEVEL=lut_engine   scan_shift PASS: 8 of 8 chains pass
    four_state_sim LEVEL=lut_tile     201 checks of drn_valid, 0 unknown
    four_state_sim LEVEL=lut_engine   452 core and 70 APB checks, 0 unknown, 0 wrong
    shift_hold LEVEL=lut_tile     verdict PASS (worst hold +15.3 ps SS, +7.5 ps FF)
    shift_hold LEVEL=lut_engine   verdict PASS (worst hold +18.0 ps SS, +8.0 ps FF)
    vt_share LEVEL=lut_tile       slvt_share_pct 4.77 against at most 28: PASS
    vt_share LEVEL=lut_engine     slvt_share_pct 10.02 against at most 28: PASS
    signoff: every step passed

On the release, the same checks passed, and ``check_floorplan`` passed 15 of
15 items on the tile (utilization 63.5% against 62%) and 14 of 14 on the top
(channels 5.13 um against 10 um; 4,581 cells in the south band and 19,046 in
the north, none between the tiles).

Hand-off
~~~~~~~~

``make handoff`` gathered the ECO'd levels' files, and ``make handoff_load``
loaded them as the chip would:

::

    files_missing 0
    unlinked_instances_SS 0
    unannotated_drivers_with_loads_SS 0
    worst_setup_SS 23.1 u_drain_collect.res_data[47]$_DFFE_PP_/D
    worst_hold_FF 5.3 u_drain_collect.reserved[2]$_DFF_P_/D
    gds_lut_engine_lut_tile_instances 8
    gds_lut_tile_in_top_matches_tile_gds yes (193 child cells, 416068 instances)
    handoff_load PASS

As before, the load times the top by the tile's views with OpenROAD's timer
and the written SDC, so its figures are the flow's timer on the hand-off
files, not sign-off's (+20.9 ps setup, +7.5 ps hold).

Release 1.2 (run 57)
--------------------

Run 57 is ``make signoff THREADS=8`` on a clean clone of commit 61725a1 with
an empty ``build/``. It rebuilt both levels from RTL to GDS as release 1.1,
applied the grid ECO to each (runs/grid_eco.rst), and then ran sign-off and
every own check on the release and on the ECO'd levels, the two sets side by
side. Every step passed, in 2 hours 12 minutes. The filled DEF and the GDS of
all four layouts were identical to those of run 55 (the release) and run 56
(the ECO). The sign-off command then ran with ``--release`` on both ECO
configurations, and ``make handoff`` and ``make handoff_load`` on the same
clone. ``RECORD`` was left empty, because both sets of checks would have
written ``runs/signoff.csv`` at once. The ``--release`` runs judged the
record that run 56 wrote, and the figures agree.

Sign-off
~~~~~~~~

::

    SIGNOFF PASS lut_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS lut_tile_sustained: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS lut_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS lut_tile_grid_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS lut_tile_grid_eco_sustained: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS lut_engine_grid_eco: 31 passed; not applicable: antenna, rebuilt, faults

With ``--release`` on the ECO configurations:

::

    SIGNOFF PASS lut_tile_grid_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS lut_engine_grid_eco: 31 passed; not applicable: antenna, rebuilt, faults

The ECO configurations' frozen check passed 7 of 7 items at both levels
(logic, placement, base layers, pins, pin order, outline and clock tree, 0
changes each), and their goals held: ir_drop_pct 0.15586 against 0.16 on the
tile and 1.333 against 1.34 on the top.

=====================================  ==================  ==================  ==================  ==================
figure (sign-off)                      tile, 1.1           tile, 1.2           top, 1.1            top, 1.2
=====================================  ==================  ==================  ==================  ==================
setup, func SS                         +16.3 ps            +16.3 ps            +24.6 ps            +24.6 ps
hold, func FF                          +7.0 ps             +7.0 ps             +9.5 ps             +9.5 ps
hold, shift SS                         +14.9 ps            +15.2 ps            +17.2 ps            +17.7 ps
port skew, SS                          8.1 ps              8.2 ps              25.4 ps             25.4 ps
clock skew                             13.2 ps             13.4 ps             62.5 ps             63.0 ps
power, virus (sustained)               22.13 mW (15.71)    22.13 mW (15.71)    222.31 mW (159.29)  222.31 mW (159.30)
static drop VDD, VSS                   0.208%, 0.205%      0.156%, 0.149%      1.418%, 1.360%      1.333%, 1.270%
nets rerouted (frozen)                                     19                                      2
signal wire length                     141,678 um          141,684 um          387,705 um          387,705 um
DRC, router violations                 0, 0                0, 0                0, 0                0, 0
=====================================  ==================  ==================  ==================  ==================

The top's port skew limit is 5% of the period (35.5 ps). The release
columns are this run's release configurations, whose figures equal those of
run 55 below.

Own checks
~~~~~~~~~~

Every own check passed on both. On the ECO'd levels (``ECO=grid_eco``):

::

    power_ratio LEVEL=lut_tile    virus 22.132 mW, sustained 15.708 mW, ratio 1.409 (at least 1.3)
    power_ratio LEVEL=lut_engine  virus 222.305 mW, sustained 159.295 mW, ratio 1.396 (at least 1.3)
    ir_instances                  0 of 16 instance rails miss (worst 1.35%, tile 2, VSS)
    ir_maps                       0 of 16 instance rails miss 3%
    flat_timing                   FLAT TIMING PASS: 46 items
    scan_shift LEVEL=lut_tile     scan_shift PASS: 8 of 8 chains pass
    scan_shift LEVEL=lut_engine   scan_shift PASS: 8 of 8 chains pass
    four_state_sim LEVEL=lut_tile     201 checks of drn_valid, 0 unknown
    four_state_sim LEVEL=lut_engine   452 core and 70 APB checks, 0 unknown, 0 wrong
    shift_hold LEVEL=lut_tile     verdict PASS (worst hold +15.3 ps SS, +7.5 ps FF)
    shift_hold LEVEL=lut_engine   verdict PASS (worst hold +17.0 ps SS, +3.6 ps FF)
    vt_share LEVEL=lut_tile       slvt_share_pct 4.77 against at most 28: PASS
    vt_share LEVEL=lut_engine     slvt_share_pct 10.58 against at most 28: PASS
    signoff: every step passed

On the release, the same checks and ``check_floorplan`` at both levels gave
the figures of run 55 below. The floorplan check reads the placed DEF, which
the ECO does not change, so it ran on the release alone.

=====================================  =============  =============
flat timing                            release 1.1    release 1.2
=====================================  =============  =============
setup WNS, SS                          10.8 ps        10.6 ps
hold WNS, FF                           7.5 ps         7.5 ps
skew within a tile, SS                 11.7 ps        11.7 ps
skew across the hierarchy, SS          41.9 ps        41.6 ps
boundary skew, SS and FF               −10.4, 14.7    −10.4, 14.8
hold across tile pins, FF              35.7 ps        35.7 ps
port bound, outputs, SS and FF         21.6, 19.1     21.6, 19.1
hold buffers on a tile pin net         2              2
=====================================  =============  =============

Every instance rail at 1.25 times the virus power came out as in run 56
(runs/ir_maps.rst), from 1.64% to 1.35% at worst (tile 2, VSS), and the
maps drawn by ``make ir_maps ECO=grid_eco`` equal ``runs/ir_maps_grid_eco.png``.

Hand-off
~~~~~~~~

``make handoff`` gathered the ECO'd levels' files, and ``make handoff_load``
loaded them as the chip would:

::

    files_missing 0
    unlinked_instances_SS 0
    unannotated_drivers_with_loads_SS 0
    worst_setup_SS 19.1 u_drain_collect.reserved[2]$_DFF_P_/D
    worst_hold_FF 5.7 u_drain_collect.res_data[42]$_DFFE_PP_/D
    gds_lut_engine_lut_tile_instances 8
    gds_lut_tile_in_top_matches_tile_gds yes (193 child cells, 416068 instances)
    handoff_load PASS

The grid reports in the hand-off list the ECO's metal: the top's 1 um M8
straps (18 rows on VDD, 19 on VSS) beside its 2 um mesh, and the tile's two
M6 pin segments as the last M6 line of each rail.

Release 1.1 (run 55)
--------------------

Run 55 is ``make signoff THREADS=8 RECORD=--record`` on a clean clone of
commit 0d38b7e (release 1.1) with an empty ``build/``. It rebuilt both levels
from RTL to GDS, ran sign-off on the tile, on the tile at the sustained
workload and on the top, and then every own check, and every step passed.
Both levels' filled layouts were identical to those of the runs they were
tried on (the tile of runs 51 to 54, the top of run 54). The sign-off command
then ran with ``--release`` on each level, and ``make handoff`` and ``make
handoff_load`` on the same clone. The changes since release 1.0 are in
runs/flat_closure.rst.

Sign-off
~~~~~~~~

::

    SIGNOFF PASS lut_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lut_tile_sustained: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lut_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With ``--release`` (record judged against the figures run 55 wrote):

::

    SIGNOFF PASS lut_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS lut_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=====================================  ======================  ======================
figure (sign-off)                      tile                    top
=====================================  ======================  ======================
setup, func SS                         +16.3 ps                +24.6 ps
hold, func FF                          +7.0 ps                 +9.5 ps
hold, shift FF (SS)                    +7.0 ps (+14.9)         +9.5 ps (+17.2)
port skew, SS                          8.1 ps                  25.4 ps (35.5)
clock skew                             13.2 ps                 62.5 ps
power, virus (sustained)               22.13 mW (15.71)        222.31 mW (159.29)
static drop VDD, VSS                   0.208%, 0.205%          1.418%, 1.360%
cells placed, cell area                25,994, 5,211.9 um2     37,639, 5,718.5 um2
wire length                            141,678 um              387,705 um
DRC, router violations                 0, 0                    0, 0
=====================================  ======================  ======================

The top's port skew limit is 5% of the period (35.5 ps).

Own checks
~~~~~~~~~~

::

    power_ratio LEVEL=lut_tile    virus 22.133 mW, sustained 15.708 mW, ratio 1.409 (at least 1.3)
    power_ratio LEVEL=lut_engine  virus 222.305 mW, sustained 159.292 mW, ratio 1.396 (at least 1.3)
    ir_instances                  0 of 16 instance rails miss (worst 1.64%, tile 2, VSS)
    ir_maps                       0 of 16 instance rails miss 3%
    flat_timing                   FLAT TIMING PASS: 46 items
    scan_shift LEVEL=lut_tile     scan_shift PASS: 8 of 8 chains pass
    scan_shift LEVEL=lut_engine   scan_shift PASS: 8 of 8 chains pass
    four_state_sim LEVEL=lut_tile     201 checks of drn_valid, 0 unknown
    four_state_sim LEVEL=lut_engine   452 core and 70 APB checks, 0 unknown, 0 wrong
    shift_hold LEVEL=lut_tile     verdict PASS (worst hold +15.0 ps SS, +7.5 ps FF)
    shift_hold LEVEL=lut_engine   verdict PASS (worst hold +16.3 ps SS, +3.3 ps FF)
    vt_share LEVEL=lut_tile       slvt_share_pct 4.77 against at most 28: PASS
    vt_share LEVEL=lut_engine     slvt_share_pct 10.58 against at most 28: PASS
    check_floorplan LEVEL=lut_tile    15 passed, 0 failed (utilization 63.5% against 62%)
    check_floorplan LEVEL=lut_engine  14 passed, 0 failed (channels 5.13 um against 10 um)
    signoff: every step passed

Flat timing: setup +10.8 ps at SS, hold +7.5 ps at FF, hold across the tile
pins +35.7 ps at FF, skew 11.7 ps within a tile and 41.9 ps across the
hierarchy, boundary skew −10.4 ps at SS and 14.7 ps at FF, at most two hold
buffers on a tile pin net, and every tile pin within its port bound (least
margin 19.1 ps, outputs at FF). The top's shift hold with ``scan_en`` free
(``make shift_hold``) fell from +8.1 to +3.3 ps at FF, at a drain collector
scan input. Sign-off's shift mode, with ``scan_en`` held, gives +9.5 ps.

Hand-off
~~~~~~~~

``make handoff`` on the same clone gathered both levels' GDS, LEF, Liberty
at SS, TT and FF, routed netlist, SPEF, SDC of each mode and grid report,
and the top's bump feed points and virus stimulus. ``make handoff_load`` then
loaded them as the chip would:

::

    files_missing 0
    unlinked_instances_SS 0
    unannotated_drivers_with_loads_SS 0
    worst_setup_SS 19.1 u_drain_collect.reserved[2]$_DFF_P_/D
    worst_hold_FF 5.7 u_drain_collect.res_data[42]$_DFFE_PP_/D
    gds_lut_engine_lut_tile_instances 8
    gds_lut_tile_in_top_matches_tile_gds yes (193 child cells, 416004 instances)
    handoff_load PASS

The load times the top by the tile's views with OpenROAD's timer and the
written SDC, so its figures are the flow's timer on the hand-off files, not
sign-off's (+24.6 ps setup, +9.5 ps hold).

Release 1.0 (run 50)
--------------------

Run 50 is ``make signoff THREADS=8 RECORD=--record`` on a clean clone of
commit 81ef9f6 with an empty ``build/``. It rebuilt both levels from RTL to
GDS, ran sign-off on the tile, on the tile at the sustained workload and on
the top, and then every own check. Both levels' GDS were byte-identical to
those of the runs they were tried on (the tile of run 45, the top of the
ECO trial below). The sign-off command then ran with ``--release`` on each
level, and ``make handoff`` and ``make handoff_load`` on the same clone.

The clean rebuild before it
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 46 was the same command at commit dc76f3e. Its tile passed, and its top
failed sign-off on one net, from ``u_seq_ctrl.tile_valid`` through a BUFx16f
to a receiving buffer of the routed ECO across the tile row:

::

    fail slew/func/SS: 1 pins over; worst eco_receiver34047/A 0.5457 ns (at most 0.32)
    fail setup/func/SS: -0.006385 ns (at least 0), u_seq_ctrl.tile_valid$_DFF_P_/QN
         to u_drain_collect.written_valid[1]$_DFF_P_/D; 1 of 19265 endpoints miss

The flow's own extraction had read that path at +15.7 ps. The net had taken
212 um of M6 in the bands to reach a free M7 track across the tile row, so
its driver was already the largest buffer and its load already a receiver,
and the ECO's second round had nothing left to do. Routed again at three
times the width and twice the spacing, it came to 90 ps at the receiver, and
the ECO now does that to any net its second round leaves over the slew aim
(commit 81ef9f6). Sign-off's timing of that layout passed before run 50
started.

Sign-off
~~~~~~~~

::

    SIGNOFF PASS lut_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lut_tile_sustained: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lut_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With ``--release`` (record judged against the figures run 50 wrote):

::

    SIGNOFF PASS lut_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS lut_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=====================================  ======================  ======================
figure (sign-off)                      tile                    top
=====================================  ======================  ======================
setup, func SS                         +16.3 ps                +19.6 ps
hold, func FF                          +7.0 ps                 +7.1 ps
hold, shift FF (SS)                    +7.0 ps (+14.9)         +7.1 ps (+14.7)
port skew, SS                          8.1 ps                  21.6 ps (35.5)
clock skew                             13.2 ps                 79.1 ps
power, virus (sustained)               22.13 mW (15.71)        222.85 mW (159.61)
static drop VDD, VSS                   0.209%, 0.205%          1.367%, 1.393%
cells placed, cell area                25,999, 5,212.0 um2     37,466, 5,737.9 um2
wire length                            141,678 um              401,603 um
DRC, router violations                 0, 0                    0, 0
=====================================  ======================  ======================

The top's port skew limit is 5% of the period (35.5 ps). The DRC check ran
the deck on 206 of the top's 1,029 windows, as sign-off samples them, and
found no marker of a rule that stock blocks keep.

Own checks
~~~~~~~~~~

::

    power_ratio LEVEL=lut_tile    virus 22.132 mW, sustained 15.708 mW, ratio 1.409 (at least 1.3)
    power_ratio LEVEL=lut_engine  virus 222.852 mW, sustained 159.606 mW, ratio 1.396 (at least 1.3)
    ir_instances                  0 of 16 instance rails miss (worst 1.64%, tile 2, VSS)
    ir_maps                       0 of 16 instance rails miss 3%
    flat_timing                   FLAT TIMING FAIL: 3 of 40 items fail
    scan_shift LEVEL=lut_tile     scan_shift PASS: 8 of 8 chains pass
    scan_shift LEVEL=lut_engine   scan_shift PASS: 8 of 8 chains pass
    four_state_sim LEVEL=lut_tile     201 checks of drn_valid, 0 unknown
    four_state_sim LEVEL=lut_engine   452 core and 70 APB checks, 0 unknown, 0 wrong
    shift_hold LEVEL=lut_tile     verdict PASS (worst hold +15.0 ps SS, +7.5 ps FF)
    shift_hold LEVEL=lut_engine   verdict PASS (worst hold +18.4 ps SS, +8.1 ps FF)
    vt_share LEVEL=lut_tile       slvt_share_pct 4.77 against at most 28: PASS
    vt_share LEVEL=lut_engine     slvt_share_pct 9.91 against at most 28: PASS
    check_floorplan LEVEL=lut_tile    15 passed, 0 failed (utilization 63.5% against 62%)
    check_floorplan LEVEL=lut_engine  14 passed, 0 failed (channels 5.13 um against 10 um)
    signoff: failed; flat_timing

Flat timing fails on the two plan targets in ``signoff/pending``: the
boundary skew at SS (−20.4 ps on one of 3,504 pairs) and the hold buffers on
a tile pin net (three on 40 nets against two). Its other 37 items pass:
setup +10.8 ps at SS, hold +7.5 ps at FF, hold across the tile pins +36.6 ps
at FF, skew 11.7 ps within a tile and 42.5 ps across the hierarchy, and the
top's side of each crossing within its budget (runs/tile_port_hold.rst).

Hand-off
~~~~~~~~

``make handoff`` on the same clone gathered 25 files in
``build/handoff`` (both levels' GDS, LEF, Liberty at SS, TT and FF, routed
netlist, SPEF, SDC of each mode and grid report, and the top's bump feed
points and virus stimulus). ``make handoff_load`` then loaded them as the
chip would:

::

    files_missing 0
    unlinked_instances_SS 0
    unannotated_drivers_with_loads_SS 0
    worst_setup_SS 13.9 u_drain_collect.reserved[3]$_DFF_P_/D
    worst_hold_FF 8.1 u_act_ingress.g_lane[0].g_entry[2].entry[18]$_DFF_P_/SI
    gds_lut_engine_lut_tile_instances 8
    gds_lut_tile_in_top_matches_tile_gds yes (193 child cells, 416002 instances)
    handoff_load PASS

No file was missing and none failed to load. The load times the top by the
tile's views with OpenROAD's timer and the written SDC, so its setup figure
(+13.9 ps) is the flow's timer on the hand-off files, not sign-off's
(+19.6 ps). Thirteen drivers without a SPEF entry have no load (full-adder
outputs left open).
