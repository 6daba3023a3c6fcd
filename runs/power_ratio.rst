Virus and sustained power of the tile
=====================================

The requirement asks the power virus to draw at least 1.3 times the
standard-cell power of the sustained workload. Both are runs of the engine's
testbench (``tb/lut_engine_tb.sv``), measured by sign-off's own power check on
the routed tile at TT over the run's index stream (``[power]`` in
``signoff/lut_tile.toml``). The first whole tile sign-off gave 18.37 mW for the
virus and 15.82 mW for the sustained run, a ratio of 1.16.

Every figure here comes from ``signoff run`` on a copy of
``signoff/lut_tile.toml`` with ``--only power -j 4`` (and
``-D workload=sustained`` for the sustained run), on the signed-off layout of
the tile (``build/lut_tile/fill.def``) and a copy of the bench for each
stimulus. Each run took about four minutes.

Workloads
---------

==============  ======  ==  ==  ==============================  ======================================  ===============
run             planes  K   N   activations                     indices                                 window
==============  ======  ==  ==  ==============================  ======================================  ===============
``sustained``   2       8   6   layer, −24 to 24, peaked at 0   sign planes of random two-bit weights   306 to 851 ns
``virus``       1       16  16  uniform, −128 to 127            uniform random beats                    291 to 1,744 ns
virus, new      1       16  16  a0 ±64 to ±127, alternating     inverting beats, random per K-step      286 to 1,739 ns
==============  ======  ==  ==  ==============================  ======================================  ===============

Both runs keep one index beat a cycle from the first to the last
(``FIGURE throughput_pct 100``). A table refresh comes every 8 beats in the
virus and every 16 in the sustained run.

Where the power goes
--------------------

We summed sign-off's ``power/instances.tsv`` by cell class. Clock buffers were
traced from the ``clk`` port, and those behind a clock gate are counted
apart. Every unnamed logic cell was given to the registers that its output
cone reaches first, so each function below holds its registers and the logic
that feeds them.

===========================  =========  ===========  =========
class (mW)                   sustained  virus today  attempt 2
===========================  =========  ===========  =========
registers (SDFHx1)           7.42       8.83         10.44
clock tree before the gates  2.44       2.44         2.44
clock buffers behind gates   0.40       0.72         0.72
clock gates (ICGx1)          0.11       0.13         0.13
logic                        5.45       6.26         8.64
total                        15.82      18.37        22.37
===========================  =========  ===========  =========

=====================  =======  =========  ===========  =========  =========
function (mW)          flops    sustained  virus today  attempt 1  attempt 2
=====================  =======  =========  ===========  =========  =========
column sums            516      4.72       4.83         6.00       6.32
index delay            720      2.30       2.31         3.33       3.33
shadow tables          3,200    1.18       2.35         2.36       2.73
active tables          3,200    0.66       1.30         1.31       1.47
sideband               477      1.13       1.16         1.16       1.16
index port             160      0.88       0.88         1.44       1.44
accumulators           768      0.80       0.82         0.73       0.95
drain buffers          768      0.64       0.64         0.55       0.78
table port             170      0.48       0.70         0.70       0.80
clock (tree, gates)               2.95       3.29         3.29       3.29
=====================  =======  =========  ===========  =========  =========

The data toggle rates from the runs' own activity, per register bit and
cycle, show what moves:

==================  =========  ===========  =========  =========
register D pins     sustained  virus today  attempt 1  attempt 2
==================  =========  ===========  =========  =========
index delay         0.498      0.499        0.935      0.935
column sums         0.456      0.466        0.428      0.547
active tables       0.031      0.062        0.062      0.077
accumulators        0.483      0.486        0.399      0.615
table port          0.151      0.306        0.308      0.379
==================  =========  ===========  =========  =========

To separate the clock from the data, we ran the power script of each baseline
run again with every pin outside the clock network held still. That leaves
7.97 mW for the virus and 6.99 mW for the sustained run. Of these, 2.44 mW is
the tree before the gates, and 3.2 mW is the clock pins of the 2,043
registers that are clocked on every cycle (index port and delay, column sums,
sideband, table port), at about 1.56 uW each.

Why the ratio was 1.16
----------------------

Of the 2.55 mW between the two runs, 2.37 mW comes from the table refresh.
The shadow and active tables, their clock branches and gates and the table
port draw 5.20 mW in the virus and 2.82 mW in the sustained run, because the
tables load twice as often at one plane. The column sums add 0.11 mW and
every other group less than 0.03 mW.

The rest does not depend on the workload as the bench draws it. Both runs
push one random index beat a cycle through the index port, the index delay
lines and every PE's lookup, negate and add. A random negate bit flips the
sign of the addend on half of the beats, so the column sums toggle at 0.46
whatever the activation range is. The narrow activations of the sustained run
only change the low bits of the table entries. In the sustained run 5.7 mW is
the clock of the ungated registers and of the tree before the gates, which no
stimulus changes, and the index and sum path draws another 5.7 mW of data
power, which random indices drive at the same rate in both runs. The table
path alone cannot make up the difference. Its data part is 2.8 mW in the
virus today, and the ratio needs 2.2 mW more. Even chunks that invert most
table bits at every refresh (attempt 3) add only 1.1 mW there.

This also explains the earlier trial with activations drawn from {−128, 127}
(17.68 mW). Such chunks give entries that cancel to small values and repeat
often, so the tables toggle less than with uniform draws.

The sustained run
-----------------

We kept the sustained run as it is. The engine codes a two-plane weight
as 2·s1 + s0 with two signs, so a trained layer's weights of −3, −1, 1 and 3
become one sign per plane. For any distribution that is symmetric about zero
each plane's sign is 1 with a probability of one half, whatever share of the
weights sits at ±1. So each plane's index is uniform, as in the bench. Beats in
a row belong to different output channels (slot ``j``), whose weights are
independent in a real layer, so each index bit toggles on half of the beats.
The bench's random two-bit weights give the same statistics. The activation
statistics hardly matter. A register-level model of the tile gives a
column-sum toggle rate of 0.461 for the bench's layer, 0.457 with half of the
activations zero and 0.458 after a ReLU. A second seed moved the sustained
figure from 15.817 to 15.815 mW.

Attempts
--------

All three change only the virus stimulus. The plane count, K, N and the
throughput stay, and the bench still checks every result of the run against
its own reference model.

Attempt 1, index beats that invert each other. Within each K-step the first
beat is drawn at random and every later beat is the bitwise complement of the
beat before. The requirement asks every PE to switch on every cycle. With
independent random beats a PE keeps its index on one beat in 16 and flips two
of its four index bits on average. With the complement every index bit of
every PE changes on every beat inside a K-step, and each beat is still
uniform over the 16 indices. The index port, the delay lines and the lookup
select toggle at 0.94, and the tile draws 20.95 mW, a ratio of 1.325. The
column sums toggle less (0.43). A PE's value for the inverted index differs
from the one before only by twice a0 (up to the negation it is −a0 + S
against a0 + S, with S the signed sum of a1 to a3), and with uniform
activations S usually outweighs a0, so the value keeps its sign more often
than between random beats.

Attempt 2, attempt 1 plus chunks whose entries change sign at every refresh.
Each chunk's a0 is drawn with a magnitude of 64 to 127, and a1 to a3 are
drawn within a third of that magnitude less one. All eight entries then take
the sign of a0. That sign alternates from one K-step to the next for each row
and from row to row, so every refresh inverts the sign of every entry, and
the table bus changes sign on every row it carries. With the inverting
indices a PE's value then changes sign on every beat as well. The column
sums toggle at 0.55 and the tables at 0.077, and the tile draws 22.37 mW, a
ratio of 1.414. On its own, with random index beats, the same chunk rule
gave only 18.91 mW (1.196), because the values keep their random negation.

Attempt 3, attempt 2 with every second K-step the exact complement of the one
before. a0 is inverted and a1 to a3 are negated, which inverts every entry
bit, so the active tables toggle at 0.101. The tile draws 22.86 mW, a ratio of
1.446. Half of the K-steps are then not drawn at all, so this departs from
random activations for only 0.5 mW more. We do not use it.

==========================================  =============  ======  ===========
virus stimulus                              virus (mW)     ratio   throughput
==========================================  =============  ======  ===========
uniform activations, random beats (today)   18.37          1.162   100%
attempt 1, inverting index beats            20.95          1.325   100%
attempt 1, second seed                      20.96          1.325   100%
sign-alternating chunks alone               18.91          1.196   100%
attempt 2, both                             22.37          1.414   100%
attempt 3, complemented K-step pairs        22.86          1.446   100%
==========================================  =============  ======  ===========

The ratios divide by the sustained run's 15.82 mW, which the bench changes do
not touch.

Registers clocked without need
------------------------------

No register group is clocked more often than its function needs, but two
are clocked on every cycle in both workloads while they hold nothing new on
most of them:

- The table port (``tbl_data_q``, ``tbl_row_q``, 168 flops, 0.26 mW of clock
  alone) captures the bus on every cycle, while a lane carries a table on 10
  cycles of 16 in the virus and 10 of 32 in the sustained run. A gate on each
  lane's ``tbl_valid`` would serve, since the shadows read the port only on a
  row hit.
- The sideband copies of each column hold ``valid``, ``swap``, ``first``,
  ``last`` and the plane (232 flops, about 0.37 mW of clock alone). These
  bits are constant over most of a K-step, and the plane is always 0 in the
  virus.

Gating both would take roughly the same power off both workloads and so
raise the ratio a little (0.01 to 0.02, before the cost of the gates). We changed nothing in the RTL.

Conclusion
----------

The first choice was attempt 1, because attempt 2's sign pattern looked less
like random activations. The requirement holds the ratio for the engine,
though, and at the top the clock trunk, the index ingress and the activation
path draw much the same in both workloads, so a tile margin of 2% was not
enough. The virus now uses attempt 2 (``ACT_ALTERNATING`` with
``IDX_TOGGLE`` in ``test_virus``). Its activations are still drawn at random
within the rule: a0 has a magnitude of 64 to 127, and a1 to a3 lie within a
third of it less one, so all eight entries of a chunk take a0's sign. That
sign alternates from row to row and from one K-step to the next, and the
bench checks the rule on every staged beat before the job starts. With ROWS
= 10, row 9 of one K-step and row 0 of the next carry the same sign, so the
table bus keeps its sign once at each K-step boundary. The sustained run is
unchanged.

The engine
----------

``make power_ratio`` at each level divides the virus power of that level's
whole sign-off run by the sustained power of a run of its own. At the top,
each tile counts with the power of the tile's own run of the same workload:
the sustained tile figure is a whole tile sign-off on the sustained workload
(``signoff/lut_tile_sustained.toml``), because sign-off counts a hardened
block's power only from a run of it that passed. Figures from run 55, the
release 1.1 run (runs/release.rst), at TT over each run's index stream:

=======================  ======  =========  =====
power (mW)               virus   sustained  ratio
=======================  ======  =========  =====
tile (own run)           22.13   15.71      1.409
eight tiles, in the top  177.07  125.67
top's own cells          45.24   33.63
engine (top report)      222.31  159.29     1.396
=======================  ======  =========  =====

Run 50 (release 1.0) gave 222.85 and 159.61 mW for the engine, the same
ratio. Run 65 (release 1.3, after the grid ECO) gave 222.29 and 159.66 mW,
a ratio of 1.392: the tiles' shares are unchanged (177.06 and 125.66 mW),
and the top's own cells, placed again, draw 45.23 and 33.99 mW.

The top's own cells draw more in the virus as well, since its index ingress
and activation path carry the same toggling beats, so the engine's ratio
stays close to the tile's. The drop of both levels is signed off at this
virus (runs/ir_maps.rst), and ``make handoff`` writes its port stimulus.

Not checked
-----------

- Glitches are left out of the power check (zero-delay activity). The
  inverting indices will make the lookup and add glitch more, so the real
  ratio is likely higher, but that is not measured.
- The power check runs at TT only, as sign-off sets it.
- The split of logic by function above is a structural estimate. A cell that
  feeds several groups is split among them by the number of registers it
  reaches.
