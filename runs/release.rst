Release runs
============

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
