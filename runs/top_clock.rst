Top clock structure, hot spots and the routed ECO
==================================================

Route 3 (runs/top_signoff.rst) left the top's timing, port skew, clock slew,
electrical limits and its own IR share open, and traced most of it to the
clock tree. The tree builder balanced the tiles against the top's registers
at the tree, but once routed the top's registers spread over 110 to 190 ps,
and the boundary pairs between a tile's port registers and the top registers
facing them differed by up to 132 ps against 20 ps. These runs replace that
tree with a structure of our own (flow/README.rst, "Top clock structure")
and add an ECO stage on the routed top. Each step below comes from a report
line of the run before it. Run 22 is the recorded one.

What each run showed
--------------------

Own trunk (runs 9 and 10)
  A trunk of equal halving branches from the mux at the centre of the north
  band to one tap above each tile pin, with the top's registers in groups by
  column and band behind chains of delay cells matched to the tile's port
  registers. At the tree the tile pins came within 8 ps of each other and
  every group within 9 ps of its tile. The result FIFO's gates were late:
  fed from their tap through 170 um of wire, each ICGx1 took 250 ps, and
  their trees over the 117 um wide FIFO spread by 40 to 50 ps. South taps,
  ICGx4 gates and feeding late branches from higher up the trunk followed.
  Routed, the core reset's paths to the drain counters missed setup by
  123 ps: repair had buffered the reset's 4,000 loads as long nets of up to
  18 loads, one of them on a 120 um detour. A fanout bound of 16 for repair
  (tools/README.rst) and a lead of the reset synchronizer's clock took that
  path to -82 ps in the flow.

Matching on the routes (runs 9 to 12)
  From the placement estimate to the global routes the branches moved
  against their tiles by -35 to +60 ps, so the matching runs again on the
  routes, where delay cells are added or taken out.

Hot spots (run 12)
  Both drop hot spots of route 3 sat at piles of clock buffers at the edges
  of the sequencer region, 46 cells within 9 um at x = 303 to 309 um. The
  tree builder keeps its cells out of the band regions, whose rows the
  legalizer holds for their members. Widening the centre regions to four
  tile pitches spread the result FIFO's logic and cost 520 ps of setup at
  the tree (run 11, stopped). Moving each clock buffer to the middle of its
  loads, where it joins the region it stands in, cleared the hot spots:
  sign-off's drop fell from 1.87% and 1.95% to 1.20% on VDD and 1.39% on
  VSS, with the grid unchanged.

Routed ECO and the last misses (runs 12 to 22)
  Sign-off on run 12 passed setup in every mode and corner. Shift-mode hold
  at the APB inputs (-24.2 ps at SS) was left, which only the shift mode had
  timed; the flow's constraints now time the functional ports against
  scan_clk too. The scan enable of the drain capture rows came to 417 ps
  against 320 ps, driven across the tile row by a BUFx2 that the legalizer
  had moved to the north end of its wire. The new stage ``route_eco``
  repairs setup and hold on the extracted routes, ends slow nets across the
  tile row at a receiving buffer among their loads, and sizes up slow
  drivers. An electrical repair there put a BUFx2 on the table bus to
  tile 7 and cost 100 ps of setup, so it is not used. The reset
  synchronizer's lead of 80 ps put it 83 ps before the port registers' mean,
  since it also reaches ``res_valid``, so the lead is now 25 ps. In the
  groups of their regions the result port's registers then came 37 ps early
  (run 17, port skew 36.8 ps against 35.5 ps), so registers on port paths
  form groups of their own (run 19, port skew passes). The last setup miss
  at sign-off, one endpoint 1.7 ps short in the drain collector (run 21),
  sat behind a BUFx2 on 28 fF of wire; sign-off's extraction read that path
  17 ps slower than the flow's. The ECO sizes up such drivers on nearly
  critical paths (run 22).

Figures
-------

Sign-off runs, whole or with ``--only``, each on the layout of its run;
drop at virus power. Flat timing is ``make flat_timing`` on the same layout.

=======================================  ==============  ==============  ==============  ==============
figure                                   route 3         run 9           run 12          run 22
=======================================  ==============  ==============  ==============  ==============
setup, func SS (sign-off)                −92.9 ps        −123.3 ps       met             +12.5 ps
hold, func FF (sign-off)                 −19.5 ps        −19.4 ps        met             +5.7 ps
hold, shift (sign-off, worst corner)     −24.1 ps (FF)   −19.4 ps (FF)   −24.2 ps (SS)   +3.6 ps (TT)
port skew (limit 35.5 ps)                124.3 ps        not run         82.6 ps         28.3 ps
clock pins over 60 ps at TT              119             not run         0               0 (20.0 ps)
pins over the slew limit at SS           74              22              109             0
drop VDD, VSS (limit 1.8%)               1.87%, 1.95%    1.89%, 1.87%    1.20%, 1.39%    1.35%, 1.34%
flat setup SS                            −139.5 ps       not run         −85.6 ps (1)    +7.7 ps
flat hold FF                             −6.7 ps         −20.9 ps        +4.3 ps         +8.5 ps
skew across the hierarchy SS, FF         165.4, 153.7    not run, 67.4   98.7, 68.9      53.5, 27.0
boundary skew SS, FF (limit 20 ps)       131.6, 118.1    not run, 26.8   39.4, 20.7      22.7, 23.4
flow's routed setup SS                   n/a             −108.1 ps       −12.4 ps        +15.3 ps
=======================================  ==============  ==============  ==============  ==============

(1) Chain 0's hand-off from tile 7's scan output to the top, which the flat
script did not bound as the function mode does at the tile pins; the script
now does.

What is left
------------

Run 36 (runs/top_broadcast.rst) replaced run 22 as the signed-off top. It
added trunks for the broadcast signals, one clock group for the broadcast
registers and a second slew round in the ECO, and brought the boundary skew
to 17.8 ps at SS and 20.6 ps at FF. Run 41 (runs/top_matching.rst) then
matched the branches facing the tiles at both corners, which brought it to
18.8 and 17.5 ps. What was left after run 22:

- Boundary skew was within 20 ps but for 18 of 3,504 pairs at SS and 100 at
  FF. The matching leaves each
  branch within half a delay cell (9 ps) of its tile, the tile's own
  registers spread over 15 ps, and the top's branches scale from SS to FF a
  little less than the tile's tree does, so that at FF the tile's index
  registers see the clock up to 24 ps after the top's registers facing them.
  Aiming every branch 5 ps after its tile at SS (run 23, a trial) put all
  3,504 pairs within 20 ps (17.1 ps at SS, 18.8 ps at FF, flat timing), but
  the later launch cost the table bus to tile 0 its setup at sign-off
  (``tbl_row[3]``, -5.7 ps, one endpoint), so the trial was taken back.
- Hold buffers on tile pin nets: 6,765 on 3,504 pins, up to 4 on one. Of
  these, 812 a tile (6,496 in all) stand inside the tiles, between their
  input pins and first registers: the tile repaired hold at its own ports
  against inputs that may change at the mean clock arrival (minimum input
  delay 0), with 5% derates on its 210 ps of tree. The boundary paths hold
  with 27 ps to spare at FF flat. This is unchanged in run 36.
- The placed top with ideal clocks missed the -35 ps gate at -80.7 ps
  (``make top_timing``), on the drain collector's credit paths and the table
  bus to tile 0. Run 36 meets it (WNS 0).
- A third round of matching on the extracted routes, in the ECO stage
  (run 16), moved the top's latest register from 510 to 549 ps once routed
  again, with setup at -10.5 ps and hold at -2.3 ps at FF, so it was taken
  back.

Whole sign-off on run 22
------------------------

``signoff run signoff/lut_engine.toml --record`` gave::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       13 of 13 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS lut_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with setup +12.5 ps at SS, hold +5.7 ps at FF in function and +3.6 ps at TT
in shift, port skew 28.3 ps, a worst clock pin slew of 20.0 ps at TT, 210.9 mW
at virus power and 36,256 placed cells (runs/signoff.csv). DRC has no marker
beyond the 379,136 of the rules that stock blocks break as well. On the same
layout ``make ir_instances`` gives 1.59% at worst (tile 2, VSS) against 3%
on all 16 instance rails, and the scan shift simulation (8 chains), the
four-state run, the SLVT share (8.6%), the floorplan check, shift hold with
scan_en free (+7.7 ps at SS, +4.9 ps at FF) and the routed equivalence all
pass. Flat timing fails only the two items above.

Not run
-------

- Run 11 (centre regions four tile pitches wide) was stopped at the tree.
- Runs 9, 12 and 15 had ``--only`` sign-off runs; runs 17, 19, 20 and 21
  had whole runs, of which 19, 20 and 21 were stopped once the item that
  failed was known.
