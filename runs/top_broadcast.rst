Top broadcast trunks (runs 25 to 36)
====================================

These runs met the placement gate of the top (WNS no worse than -35 ps at SS
with ideal clocks) and brought the flat boundary skew near the plan's 20 ps,
on top of the signed-off flow of run 22. Run 31 failed the whole sign-off on
slew, so its changes were taken back after run 33. Runs 34 to 36 brought
them back with a second slew round in the routed ECO, and run 36 passes the
whole sign-off. It is the flow in the repository.

Cause
-----

``make top_timing`` on run 22 gives WNS -80.7 ps and TNS -2,295.6 ps. The
worst paths were read with their cell places:

- The drain collector's pop reaches ``poppable`` through gates that
  placement had put in the north band, beside the sequencer's credit
  registers that share them. The path goes from the south band to the
  north and back in one cycle (``cursor_slot[0]`` to ``poppable[4]``,
  -80.7 ps, two wires of 31 fF).
- The table bus and the index sideband, which one register at the centre
  sends to all eight tiles, were buffered as chains that wander along the
  band: 13 BUFx3 from ``tbl_data[74]`` to tile 0 (-50.2 ps). Repair
  reported that further steps cost more area than they gained.

Changes tried
-------------

- Repair priced for speed over area (the bands are about a quarter full).
- Gates of a failing path that leaves a band and comes back moved to that
  path's band before each repair round.
- A trunk for each broadcast signal: one buffer above each tile, chained
  from the root to both ends, kept as built.
- The broadcast registers as one clock group aimed at the middle of the
  tiles, in place of one group per column aimed at that column's tile.
- A last placement repair round that only sizes cells.
- In the routed ECO: tile pins taken at their real place when a receiving
  buffer is placed, kept nets and cells left alone, and APB input hold in
  shift repaired 12 ps past the flow's reference.

Results
-------

Placed figures are ``make top_timing`` (SS, ideal clocks), routed figures
the flow's fill report, boundary skew ``make flat_timing`` at SS and FF.

===  ==========================================  ================  ================  ===============  ===============================
run  change                                      placed WNS, TNS   routed setup SS,  boundary skew    sign-off
                                                                   hold FF
===  ==========================================  ================  ================  ===============  ===============================
22   signed-off flow                             -80.7, -2,295.6   +15.3, +1.2       22.7, 23.4       PASS
25   repair priced for speed                     -95.4, -184.5     not run           not run          not run
26   and detour moves                            -12.1, -21.8      not run           not run          not run
27   and trunks                                  0.0, 0            +14.9, +4.0       23.3, 24.7       not run
28   run 27 at the default price                 -10.8, -10.8      -2.9, +3.0        not run          not run
29   and broadcast clock group                   0.0, 0            +11.8, +8.9       18.8, 20.4       slew 333 ps, shift hold -0.4 ps
30   run 29, branches aimed 3 ps late            0.0, 0            +15.1, +5.9       21.8, 18.4       not run
31   run 29 and last sizing round, ECO changes   0.0, 0            +15.0, +9.4       17.8, 20.6       FAIL, slew 485 ps (16 pins)
32   run 31, receivers for far loads only        0.0, 0            +22.4, +9.4       not run          slew 562 ps (``--only``)
33   run 31, the ECO's receivers as in run 22    0.0, 0            +21.9, +9.4       not run          slew 454 ps (``--only``)
34   run 31 again                                0.0, 0            +15.0, +9.4       not run          not run (slew 514 ps in flow)
35   and slew read again after the reroute       0.0, 0            +22.4, +2.8       not run          not run (slew 453 ps in flow)
36   and receivers across from their drivers     0.0, 0            +22.7, +9.4       17.8, 20.6       PASS
===  ==========================================  ================  ================  ===============  ===============================

The placement gate held only at the committed placement seed. With seeds 2
and 3 the placed top gave -94.3 and -81.6 ps (run 31's flow), now on the
index slices' control at tiles 0 and 1, which the sequencer's accept and
fire logic reaches in one cycle across 240 um. Run 29's sign-off also
failed equivalence and parasitics on a net that had the name of its own
trunk buffer, which run 31 corrected.

Sign-off lines of run 31::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 16 pins over; worst load_slew25307/A 0.485 ns (at most 0.32)
    SIGNOFF FAIL lut_engine (not signed off): 28 passed; failed: electrical

Every other check of that run passed, with setup +16.2 ps at SS, hold
+9.4 ps at FF, a drop of 1.28% and 211.4 mW on 38,662 placed cells. Its
figures were not kept in ``signoff.csv``, which holds run 22's.

The pins over the limit are scan enable and result FIFO control nets that
run from a buffer in the north band to the result FIFO in the south band.
Their receiving buffers were placed before the ECO routed the touched nets
again, and the new routes were longer than the estimate that the slew check
in the ECO had used. Runs 32 and 33 changed only where the receivers go and
still failed, so the cause is the order of the ECO's steps, not the
placement of one buffer.

Slew after the ECO's reroute (runs 34 to 36)
--------------------------------------------

Run 34 rebuilt run 31 and read the slew on the ECO's extracted routes. The
worst pins were those of run 31's sign-off, 514 ps at ``load_slew25537/A``.
Its net ran 311 um from a receiving buffer in the south band to loads in
both bands. The receiver had been placed at the middle of all of its net's
loads, north and south alike, and halfway along the band to the driver.

Run 35 put a receiver only in front of the loads on the far side of the tile
row, at the middle of those loads, and read the slew again after the
reroute, with a second round of driver sizing and receivers. Seven pins were
still over the ECO's aim of 270 ps, the worst 453 ps at a receiver's input.
Its driver, a BUFx16f, stood 80 um along the band from the receiver and also
drove a load 120 um the other way, so it drove 316 um of wire. The second
round changed nothing, because it did not put a buffer in front of a kept
receiver.

Run 36 places each receiver straight across the row from its driver, so
that the driver takes only the crossing and the receiver the run along the
band. On the second round a slow receiver moves across from its driver, and
a slow load far along the band from its driver gets a receiver among its
neighbours. The first round added 182 receivers and left 12 pins over
270 ps. The second added 6 receivers and routed 44 nets again, and no pin
was left over 270 ps.

Sign-off lines of run 36 (``signoff run signoff/lut_engine.toml --record``)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       13 of 13 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS lut_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are in ``signoff.csv``: setup +23.1 ps at SS (``res_ready`` to
the result register), hold +9.4 ps at FF in both modes, port skew 17.9 ps
against 35.5 ps, a drop of 1.25% on VDD and 1.28% on VSS at virus power,
211.4 mW and 38,664 placed cells. A rebuild from the repository gave the
same GDS and netlist, byte for byte. The project's own checks on it:

==========================================  ==================  =======
check                                       run 36              limit
==========================================  ==================  =======
placed WNS at SS, ideal clocks              0.0 ps              -35 ps
flat setup SS, hold FF                      +7.7 ps, +8.5 ps    0
hold across tile pins FF                    +28.5 ps            0
skew across the hierarchy SS, FF            32.4 ps, 28.6 ps    120 ps
boundary skew SS, FF                        17.8 ps, 20.6 ps    20 ps
hold buffers on a tile pin net              up to 4             1
IR per instance at 1.25 x virus power       1.58% (tile 2 VSS)  3%
SLVT share of the top                       7.35%               28%
==========================================  ==================  =======

Scan shift through every chain, the four-state run, shift hold, the
floorplan check and the routed equivalence pass as well.

What is left
------------

- Flat boundary skew was 17.8 ps at SS and 20.6 ps at FF against 20 ps, with
  3 of 3,504 pairs over at FF: tile 7's index slice registers and the table
  builder's registers facing tile 3. Run 41 (runs/top_matching.rst) brings
  both corners within 20 ps. Aiming the index slice and broadcast
  branches 6 ps after their tiles (a trial on run 36) put FF within 19.7 ps,
  but the branch of tile 2 then took one more delay cell and its pairs came
  to -22.9 ps at SS, with flat setup at -4.8 ps. The matching's step of one
  delay cell (about 19 ps at SS) leaves each branch up to 9 ps from its aim,
  and this, not the aim, sets the figure.
- The placement gate holds at the committed placement seed. Runs with seeds
  2 and 3 gave -94.3 and -81.6 ps, on the index slices' control at tiles 0
  and 1, which the sequencer's fire logic reaches in one cycle across 240 um.
  Its gates zigzagged along the band: seven of them between x = 66 and
  338 um on one path. Run 38 below cures that, but it is not adopted.

Trials after run 36
-------------------

These ran on run 36's flow and were taken back, each for the reason given.

===  ================================================  ==============  ===============  =========================
run  change                                            placed WNS      boundary skew    outcome
                                                       (seed 1)        SS, FF
===  ================================================  ==============  ===============  =========================
37   index slice and broadcast groups aimed 6 ps late  0.0             -22.9, 19.7      tile 2 took one more cell
38   fire logic joins its fan-in region, ports count   0.0             24.9, 27.7       skew worse
     in detour moves, detours settled before the
     last sizing round
39   run 38 and group drivers resized within half a    0.0             -24.9, 28.8      skew worse
     delay cell
===  ================================================  ==============  ===============  =========================

Run 38 made the placement gate hold on other draws. At 4 threads, seeds 1 to
4 gave -7.3, 0, 0 and 0 ps (run 36's flow gave -94.3 ps at seed 2). The gate
that ANDs ``res_valid`` with the reset had gone to the north band at seed 3
(-123.7 ps), and counting ports as band ends brought it back. But the new
placement moved the broadcast group's branch, and its pairs at tile 3 came
to 27.7 ps at FF. Run 39 let a branch within half a cell of its aim change
its group driver's size. The global-route rounds of matching then ended
between -14.9 and +9.9 ps, no narrower than before, because the estimates of
one round moved by as much as the sizes did. Both were taken back, since
either would trade the pending skew for the gate's margin on other seeds.
