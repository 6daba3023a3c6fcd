Top broadcast trunks (runs 25 to 33, taken back)
================================================

These runs tried to meet the placement gate of the top (WNS no worse than
-35 ps at SS with ideal clocks) and the plan's boundary skew of 20 ps, on
top of the signed-off flow of run 22. Both were met, but the whole sign-off
then failed on slew, and the changes were taken back. The flow in the
repository is again that of run 22, and its sign-off (SIGNOFF PASS) stands.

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

What is left
------------

- The slew check of the routed ECO should run again on the new routes
  after its reroute, with a second round of driver sizing. With that in
  place the changes above can be tried again as one run.
- The slices' control paths need the same treatment as the table bus if
  the placement gate is to hold for other placement draws.
