Top closure against the placement seed
======================================

The placement gate of the top (``make top_timing``, ideal clocks at SS,
WNS no worse than −35 ps) had held only at the committed seed, with −94.3 and
−81.6 ps at seeds 2 and 3 on run 41's flow. A later ECO or a derivative will
move the placement, so we ran the top through routing and the routed ECO at
two other seeds and timed each routed layout with sign-off (``signoff run
signoff/lut_engine.toml --only timing``, each with its own ``--out``). The
seed is ``placement_seed`` in ``flow/lut_engine.tcl``, set to 2 and 3 in
copies of the checkout, and nothing else changed.

We ran the seeds twice. The first pair (runs 44s2 and 44s3) used the flow of
run 44, on the tile with the derived port budgets but before the branch trim
and the review's output delay. The second pair (runs 47 and 48) used the
flow of run 46, the release flow but for the wide rerouting of nets that the
routed ECO leaves slow, which acts only where sign-off's slew check would
fail and which both seeds passed without. Seeds 2 and 3 ran at 4 threads and the committed seed
at 8, so the thread count also differs between them. Flow figures are the
flow's own extracted timing after the routed ECO.

===============================  ===========  ===========  ===========  ===========  ===========
figure                           run 50       run 44s2     run 44s3     run 47       run 48
===============================  ===========  ===========  ===========  ===========  ===========
seed                             1            2            3            2            3
placement gate, ideal clocks SS  0 (+6.4)     −98.9        −140.2       −81.0        −50.1
flow, setup SS after the ECO     +17.9        +23.3        +13.8        +23.9        +26.3
flow, hold FF after fill         +8.1         +7.6         +8.3         +6.1         +8.1
sign-off setup, func SS          +19.6        +15.2        −24.4        +23.1        +15.4
sign-off hold, func FF           +7.1         +8.6         +8.3         +5.9         +7.9
sign-off hold, shift FF (SS)     +7.1 (14.7)  +8.6 (15.5)  +8.3 (19.1)  +5.9 (16.3)  +7.9 (25.4)
other timing groups              pass         pass         pass         pass         pass
===============================  ===========  ===========  ===========  ===========  ===========

Run 44s3 missed setup at sign-off by 24.4 ps on three endpoints, while the
flow read the same layout at +13.8 ps. The path runs in the drain
collector's credit logic, from ``u_drain_collect.reserved[0]`` to
``poppable[7]``, and not through the broadcast registers that runs 38 and 42
pointed to. A BUFx3 that repair had put on 45 fF of wire gave the next
NOR2x1 a 0.17 ns edge, and that gate took 117 ps in sign-off's extraction.
The routed ECO sizes up weak drivers of long wires only on paths that it
reads within 40 ps of failing, and it read this one with more to spare.

At the committed seed, run 46 missed sign-off setup by 6.4 ps on one
endpoint behind such a slow net (runs/release.rst), and run 50 adds the wide
rerouting. On the release flow both other seeds close at sign-off in both modes, so the
attempt that the plan called for, on whatever path failed, was not needed,
and none was made. The placement gate still misses at seeds 2 and 3 (−81.0
and −50.1 ps), and routed closure there comes from the tree stage, the
matching and the routed ECO. The committed seed stays 1. The weak-driver rule
of the ECO is the place to start if a later placement misses like run 44s3.

Seeds on the release 1.1 flow (runs 58 and 59)
----------------------------------------------

Release 1.1 changed the top's tree stage (branch matching with SLVT delay
chains, flavour trims) and the routed ECO after runs 47 and 48, so we ran
seeds 2 and 3 again on the flow of release 1.1, which release 1.2 starts
from. Each ran in a copy of commit 276f07f with ``placement_seed`` changed
and the tile of run 57 copied in, at 4 threads, through ``make top_timing``
and ``make gds LEVEL=lut_engine``, and then ``signoff run
signoff/lut_engine.toml --only timing`` with its own ``--out``.

===============================  ===========  ===========  ===========
figure                           run 57       run 58       run 59
===============================  ===========  ===========  ===========
seed                             1            2            3
placement gate, ideal clocks SS  +22.6        +14.4        −86.6
flow, setup SS after the ECO     +26.5        −15.8        +8.1
flow, hold FF after the ECO      +3.1         +3.6         +4.2
sign-off setup, func SS          +24.6        −27.6        −25.6
sign-off hold, func FF           +9.5         +8.8         +7.5
sign-off slew, pins over         0            2            1
===============================  ===========  ===========  ===========

Both other seeds now miss sign-off, each on one setup endpoint and on the
slew of one or two pins:

::

    fail setup/func/SS: -0.027648 ns (at least 0), u_drain_collect.cursor_slot[0]$_DFFE_PP_/QN
         to u_seq_ctrl.credit[1]$_DFF_P_/D; 1 of 19265 endpoints miss            (seed 2)
    fail slew/func/SS: 2 pins over; worst remap25078/B 0.4041 ns (at most 0.32)   (seed 2)
    fail setup/func/SS: -0.025596 ns (at least 0), u_drain_collect.cursor_slot[1]$_DFFE_PP_/QN
         to u_seq_ctrl.credit[7]$_DFF_P_/D; 1 of 19265 endpoints miss            (seed 3)
    fail slew/func/SS: 1 pins over; worst eco_receiver35479/A 0.3518 ns (at most 0.32)   (seed 3)

Both paths are the drain credits, from the drain collector in the south band
to the sequencer in the north band, across the tile row. Since release 1.1
the south band's branch is matched to the drain port registers, so the
launch clock arrives about 68 ps after the north band's capture clock on
this path (0.522 against 0.454 ns at seed 2). At seed 2 the crossing wire
reaches its receiver at 0.40 ns of slew, and the flow read the path at
−15.8 ps itself, so CI would have failed it. At seed 3 a NOR2x1 drives 30 fF
of that wire into the ECO's receiver (0.32 ns of slew), which the ECO's
weak-driver rule left alone because the flow read the path at +8.1 ps.
These are the faults of runs 44s3 and 46 again, on the one path that the
matching made tighter. The placement gate no longer predicts the result:
seed 2 passed it and missed at sign-off.

The committed seed stays 1, and release 1.2 keeps its layout. A later
placement of the top needs the drain credits retimed across the row (a
register stage in the north band, with the credit count checked for the
added cycle) or
the ECO's weak-driver and wide-route rules applied to every net that
crosses the tile row, whatever its slack. Neither has been tried.

Seeds on the release 1.3 flow (runs 60 to 62)
---------------------------------------------

Release 1.3 registers the drain credits in the drain collector and plants
every crossing of the tile row as one span between two kept buffers at the
band edges, and its placement gate reads the crossings (doc/plan.rst,
Crossings of the tile row). We ran seeds 1, 2 and 3 on that flow, each in a
copy of the checkout with ``placement_seed`` set and the tile of run 57
copied in, at 4 threads, through ``make top_timing`` and ``make gds
LEVEL=lut_engine``, and timed each with ``signoff run
signoff/lut_engine.toml --only timing`` and its own ``--out``. The copies
held the layout scripts of commit a58c72d before their comments were
finished, with the same commands. The gate and ``make crossings`` ran again
on the saved stages with the scripts as committed.

=========================================  ===========  ===========  ===========
figure                                     run 60       run 61       run 62
=========================================  ===========  ===========  ===========
seed                                       1            2            3
buffers out, gates moved, gates copied     396, 3, 13   457, 4, 23   392, 3, 16
crossings planted, unplanted               98, 0        98, 0        98, 0
gate: WNS at ideal clocks (−35)            −32.2        −24.3        −16.1
gate: worst crossing setup (at least)      129.0 (120)  57.9 (35.5)  136.8 (120)
gate: worst span slew (266.7)              204.7        190.8        203.1
gate                                       pass         pass         pass
flow, setup SS after the ECO               +21.0        +30.3        +21.9
flow, hold FF after the ECO                +4.1         +4.2         +4.1
sign-off setup, func SS                    +20.9        +27.7        +22.7
sign-off hold, func FF                     +7.5         +8.1         +8.3
sign-off hold, shift FF                    +7.5         +8.1         +8.3
sign-off slew, capacitance, fanout         pass         pass         pass
crossings routed: worst setup SS           +103.5       +71.1        +95.8
crossings routed: worst hold FF            +69.7        +64.3        +79.0
crossings routed: worst slew, longest      113 ps,      104 ps,      116 ps,
                                           171.7 um     168.6 um     172.7 um
=========================================  ===========  ===========  ===========

Figures are in ps. The gate's crossing figure at seed 2 is a port path (the
core reset to ``res_valid``), held to the port skew of 35.5 ps. All eight of
sign-off's timing groups (slack, corners, electrical, parasitics,
exceptions, clocks, constrained, sdc) pass at every seed,
and the three seeds' worst setup endpoints are the result port's
``res_ready`` paths in the south band, not crossings:

::

    seed 1  +0.0209 ns  res_ready -> u_drain_collect.res_data[47]
    seed 2  +0.0277 ns  res_ready -> u_drain_collect.reserved[3]
    seed 3  +0.0227 ns  res_ready -> u_drain_collect.fill[1]

The drain credits, which missed by 27.6 and 25.6 ps in runs 58 and 59, keep
316 to 358 ps of setup at seed 1. At every seed all 98 nets between the
bands on the routed layout are planted spans, against 223 nets in run 57,
where a signal crossed the row up to three times. Each seed passed the gate and
closed at sign-off. The routed ECO's slew rules acted on no net at any seed:
no weak driver sized up, no receiver added, no driver upsized and no pin over
270 ps after the reroute (``route eco:`` lines of its log).

The gate fails as it should on a placement without planted crossings. On
release 1.2's placed top (run 57, seed 1) it reads 164 crossing nets, none
planted, the worst crossing path (the drain credits) at 60.6 ps against
120, and a crossing slew of 333.9 ps against 266.7:

::

    crossings_unplanned 164 net575 net583 net587 ...
    crossing_worst_setup 60.6 (at least 120.0) net5199
    crossing_worst_slew 333.9 (at most 266.7)
    gate fail crossing_setup crossing_slew unplanned_crossings

That layout closed at sign-off, so there the gate was stricter than it
needed to be. At seeds 2 and 3 the same flow did not close (runs 58, 59).

What went unchecked or stays weak:

- The gate's 120 ps counts the bands' skew but not the 5% derate on their
  unshared clock paths (design review, C1). At seed 2 the gate read every
  register-to-register crossing at 142 ps or more, and ``start`` to
  ``blocks_left[0]`` kept 71.1 ps routed, so the routes and the tree took
  about 71 ps of the 120.
- Repair at the clock tree stage put buffers of the drain collector's own
  nets into the north band at seed 2: ``make crossings STAGE=cts`` listed
  105 crossing nets, 7 of them unplanted detours at −53.4 ps (placement
  estimate, tree as built). The stages on the global routes took them out
  again, and the routed layout has none, but the flow does not prevent them.
- Three seeds are a small sample, and each ran at 4 threads, where the
  release runs at 8. Run 65, the release run at 8 threads
  (runs/release.rst), gave seed 1 the figures of run 60: 396 buffers taken
  off the crossings, 3 gates moved and 13 copied, +21.0 ps of setup after
  the routed ECO, and +20.9 ps setup and +7.5 ps hold at sign-off.

The committed seed stays 1.

Seeds on the release 1.4 flow (runs 73 and 74)
----------------------------------------------

Release 1.4 changed the crossing steps and the clock leaf trim
(runs/top_relayout.rst) and was laid out at seed 1 alone. We ran seeds 2
and 3 on its flow, each in a clone of commit 47be227 with
``placement_seed`` changed and run 72's tile linked in, at 4 threads,
through ``make top_timing``, the routed top, the grid ECO, ``make
crossings``, sign-off's slack and electrical checks on the grid ECO's top
and ``make flat_timing ECO=grid_eco``.

=========================================  ===========  ===========  ===========
figure                                     run 72 (1)   run 73 (2)   run 74 (3)
=========================================  ===========  ===========  ===========
gate: WNS at ideal clocks (−35)            −40.2        0.0          −17.5
gate: crossings, unplanted                 98, 0        97, 0        97, 0
gate: worst crossing (120)                 124.7        147.5        149.2
gate                                       fail (wns)   pass         pass
routed crossing nets, unplanted            98, 0        97, 0        97, 0
flow after fill: setup SS, hold FF         +33.4, +2.4  +21.9, +5.9  +33.5, −4.6
sign-off: setup SS, hold FF                +29.3, +7.6  +23.9, +9.0  +22.0, +4.8
sign-off electrical                        pass         pass         pass
flat: boundary skew SS, FF                 −14.8, 9.9   10.5, 18.7   −10.2, 14.8
flat timing (46 items)                     pass         pass         pass
=========================================  ===========  ===========  ===========

Both other seeds pass the gate and close at sign-off and in flat timing,
so the seed-1 gate miss is that placement's and not the flow's. ``make
crossings STAGE=cts`` lists no unplanted crossing at seeds 2 and 3, where
release 1.3's seed 2 had seven transient detours. The committed seed stays
1.

Seed 3 shows one weakness. The flow's own timing after fill reads hold at
FF at −4.6 ps where sign-off reads +4.8 ps on the same layout, so the CI
gate, which reads the flow's report, would stop a build at seed 3 although
sign-off passes. Seed 1 reads +2.4 ps in the flow against +7.6 ps at
sign-off.

The seed-3 miss was traced afterwards. The flow's worst hold at FF is
``res_ready`` to ``u_drain_collect.reserved[2]/D`` in the scan_clk group,
which the flow times because its constraints leave ``test_mode`` and
``scan_en`` free. Sign-off times the same path in its shift mode at FF and
passes it:

::

    flow, fill report        input reference 280.5  arrival 343.2  required 347.8  slack  -4.6
    sign-off, shift FF       input reference 294.2  arrival 358.1  required 352.8  slack  +5.3

The data path is within 1.2 ps in the two, and the capture clock within
5 ps. The rest is the input delay's reference: the port budgets count from
the mean arrival of scan_clk at the registers, and the flow, with both
modes free, finds it 13.7 ps earlier than sign-off's shift mode does,
where ``scan_en`` is held at 1. A report from a session with the fast
corner alone read -3.6 ps, so the second corner is not the cause. On this
kind of path the flow's gate is stricter than sign-off, and it can stop a
seed that sign-off would pass, as at seed 3. At seeds 1 and 3 the flow's
hold at FF reads below sign-off's, and no seed has shown the reverse. Seed 2's boundary skew at FF, 18.7 ps, keeps 1.3 ps of the plan's
20 ps.
