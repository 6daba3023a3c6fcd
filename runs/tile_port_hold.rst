Hold buffers on the tile pin nets
=================================

Run 41 carried 6,578 hold buffers on the 3,504 tile pin nets, up to 4 on
one net, and all but 42 of them stood inside the tiles between a tile pin and
its port register. The cause was in the tile's own constraints. Every input
was launched at the mean clock arrival with a minimum delay of 0, so the
tile's view carried no clock-to-output of the top's register, while the port
registers see the clock up to 8 ps after that mean and the 5% derates open
another 13 ps between the two tile clock paths at FF. The tile then repaired
port hold at the tree stage, on placement estimates, to 8 ps of margin.

The flat run of run 41 shows how much of that was never needed: the tile pin
paths held by 27.1 ps at FF, and the top's side of a crossing (from the
launching register's clock pin to the driver of the tile pin) was at least
42.6 ps at FF beside the tiles and 65.8 ps for the broadcast pins.

What changed
------------

- The tile's minimum delays are derived in the plan (tile port budgets) from
  the top's side of each crossing, the 20 ps boundary skew and the derates on
  the clock paths that the two levels do not share: 12 ps for the index,
  reset and pop inputs, 23 ps for the table bus and the sideband, and −35 ps
  for the drain outputs. The review of that derivation (design review, rows
  T1 to T6) added the reconvergence credit that the tile's view gives its
  outputs, which took the output delay from −29 to −35 ps.
- The tile repairs hold on the global routes only. The tree stage repairs
  setup alone.
- Flat timing holds the top to its side of the contract (Q at least 35 ps
  beside the tiles and 55 ps broadcast at FF, 36 and 62 ps at SS), and gives
  the histogram below. The budget of hold buffers on a pin net is now two,
  derived in the plan.
- The branches of the top's tree that face the tiles get a fine trim after
  the whole-cell matching: the last delay cell of each chain takes the
  threshold flavour that brings the branch nearest its tile (a step of a few
  ps). This came from the boundary skew of run 44 below, whose top was
  rebuilt on the new tile views.

Runs
----

Run 43 (tile only) moved the hold repair to the global routes and kept the
old constraints. It put more buffers on the tile inputs, 913 against 812 a
tile, so the place of the repair alone was not the cause. Run 44 added the
derived minimum delays, and run 45 the output delay of the review and the
trim. Run 45 is the flow of the release: its clean rebuild (run 46) gave
byte-identical GDS of both levels. The figures are from ``make flat_timing``
on each run's routed top and tile.

===================================  =============  ===============  ===============
figure                               run 41         run 44           run 45
===================================  =============  ===============  ===============
hold buffers on tile pin nets        6,578          5,050            5,376
of them inside the tiles             6,536          4,448            4,232
most on one net                      4              3                3
nets with more than one              2,197          1,910            2,200
hold across tile pins, FF            +27.1 ps       +26.5 ps         +36.6 ps
boundary skew, SS                    18.8 ps        −21.4 ps (13)    −20.4 ps (1)
boundary skew, FF                    17.5 ps        19.2 ps          15.0 ps
flat setup SS, hold FF               +4.7, +4.2     +8.5, +5.6       +10.8, +7.5
top side beside, broadcast (FF)      42.6, 65.8     42.4, 62.5       42.5, 62.8
===================================  =============  ===============  ===============

The numbers in brackets count the pairs over 20 ps. Buffers by pin net
(pins with that many hold buffers on the way between the two registers):

========  ======  ======  ======  ======  =====
buffers   0       1       2       3       4
========  ======  ======  ======  ======  =====
run 41    875     432     741     1,160   296
run 44    508     1,086   1,766   144     0
run 45    368     936     2,160   40      0
========  ======  ======  ======  ======  =====

Inside one tile (every tile is the same), by pin:

===============  =================================  =====================
tile             inputs (0, 1, 2, 3, 4 buffers)     outputs (0, 1, 2)
===============  =================================  =====================
run 41           20, 49, 90, 145, 37 (812 in all)   97, 0, 0
run 45           46, 67, 223, 5, 0 (528 in all)     1, 49, 47 (143 in all)
===============  =================================  =====================

The outputs gain buffers, because their minimum delay went from 0, which was
optimistic by the top's skew and derates, to −35 ps. The top now repairs more
of the crossing on its own side (1,144 buffers against 42), since the tile's
views ask for the hold that the tile no longer adds.

What was left
-------------

Run 45 left forty pins with three buffers against the budget of two, one
boundary pair at −20.4 ps at SS (tile 3's index slice), and the tile's bound
checked only on the top side Q. Runs 51 to 53 close all three
(runs/flat_closure.rst): the tile trims such chains on its extracted routes,
the top's facing branches are matched to the port registers with SLVT delay
chains and a trim of every leaf buffer, and flat timing checks the whole
bound for every pin.
