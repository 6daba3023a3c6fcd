Top laid out again for the configuration crossing's mend
========================================================

Release 1.4 changes the top's RTL in two places of the configuration
crossing (``cfg_cdc``): the core reset now blocks an access, and the APB
side clears its request in every state but WAIT. ``ROWS`` now reaches the
tiles, which leaves the netlists at ROWS = 10 as they were. The tile is
unchanged. We laid the top out again with the release 1.3 flow,
seed 1 and 8 threads, rather than patch the routed release, and the new
netlist showed two weaknesses of that flow. Runs 68 to 70 are the three
layouts that decided the fixes, each from the same synthesized netlist
(16,918 cells, 8,226 registers), each timed with ``signoff run
signoff/lut_engine_grid_eco.toml --only slack,electrical`` on its grid ECO.
Runs 71 and 72 are the clean ``make signoff`` runs of the release
(runs/release.rst).

Run 68: the reset tree crossed the tile row
-------------------------------------------

The placement gate failed on every count, where release 1.3's netlist on
the same flow read −32.2 ps and no unplanted crossing (checked again on
this machine from commit 21f3caf):

::

    crossing_nets 100
    crossings_unplanned 2 crossing_copy5_net crossing_far5310
    crossing_worst_setup -42.3 (at least 120.0) crossing_far5310
    gate fail wns crossing_setup unplanned_crossings

The routed top had 107 crossing nets, nine of them unplanted and all on the
core reset's way to the drain collector, some crossing twice. The flow read
the layout at +17.0 ps, but sign-off did not:

::

    FAIL  slack        35 of 36 items passed, 167 s
            fail setup/func/SS: -0.0026 ns (at least 0), u_core_reset.u_sync.q$_DFF_P_/QN
            to u_drain_collect.poppable[5]$_DFFE_PP_/D; 2 of 19279 endpoints miss

The two unplanted nets at placement show the cause. A reset inverter in the
south band had loads in both bands, so the crossing steps copied it into
the north band, and the copy took the inverter's input. An earlier copy in
the south band drove that input, so the reset ran north, south and north
again. Then the planting step judged each net's driver only when it came
to it, and a receiver already planted on the reset's first crossing made
the next inverter look like a gate, so its crossing was left unplanted.
Repair at the tree stage and on the global routes then buffered both
detours, which gave the nine routed nets.

Two fixes went into ``flow/lut_engine/crossings.tcl``. A copy now takes an
input from the original of the copy that drives it, where that original
stands in the copy's band, and the nets to plant are all chosen before the
first receiver is placed.

Run 69: one boundary pair at 20.9 ps
------------------------------------

With the crossing fixes the gate read all 98 crossings planted, the worst
crossing path at 124.7 ps against 120 and the span slew at 174.1 ps
against 266.7. Its WNS at ideal clocks was −40.2 ps against −35, on the
sideband to tile 0 (``u_seq_ctrl.tile_last`` to ``g_tile[0].u_tile/idx_last``).
The routed top had the same 98 crossings, and sign-off's slack passed with
+26.8 ps of setup and +6.7 ps of hold. Flat timing failed one item:

::

    SS  boundary skew  -20.9 ps  limit <= 20 ps  FAIL  1 of 3504 pairs over
      -20.93  g_tile[2].u_tile/tbl_row[7]  u_table_builder.tbl_row[7]$_DFF_P_ -> g_tile[2].u_tile/tbl_row_q[7]$_DFF_P_

The table builder's ``tbl_row`` registers hang from one leaf of the
broadcast group that the tree builder had made a BUFx24 for ten registers.
On the extracted routes that leaf stood 12.4 ps after its group's target at
SS (509 against 497 ps) and 4.5 ps at FF, already in the fastest flavour,
so the flavour trim could not bring it in. The leaf trim on the global
routes now also tries each size of the tree's buffer list, since
legalization and detailed routing follow it there.

Run 70: both fixes
------------------

The leaf trim's worst miss on the global routes fell from 13.9 to 7.6 ps,
with 133 of 154 leaves changed. Flat timing passed all 46 items, with
boundary skew at −14.8 ps at SS and 9.9 ps at FF.

=================================  ============  ============  ============  ============
figure                             run 68        run 69        run 70        release 1.3
=================================  ============  ============  ============  ============
gate: WNS at ideal clocks (−35)    −240.4        −40.2         −40.2         −32.2
gate: crossings, unplanted         100, 2        98, 0         98, 0         98, 0
gate: worst crossing (120)         −42.3         124.7         124.7         129.0
routed crossing nets, unplanted    107, 9        98, 0         98, 0         98, 0
flow: setup SS, hold FF            +17.0, 6.7    +21.2, 7.1    +33.4, 2.4    n/r
sign-off: setup SS                 −2.6          +26.8         +29.3         +20.9
sign-off: hold FF                  +8.0          +6.7          +7.6          +7.5
flat: boundary skew SS, FF         n/r           −20.9, 14.2   −14.8, 9.9    −14.6, 19.4
=================================  ============  ============  ============  ============

Figures are in ps, the flow's after fill and sign-off's on the grid ECO's
top. The release 1.3 column is run 67 (and its gate, runs/top_seeds.rst).
Run 68's flat timing and release 1.3's flow figures were not read here
(n/r).

Still open: the gate's WNS at ideal clocks misses its −35 ps by 5.2 ps on
the tile 0 sideband, which the tree stage and the routed ECO close (+33.4
ps in the flow, +29.3 ps at sign-off). Seeds 2 and 3 on the same flow pass
the gate and close (runs 73 and 74, runs/top_seeds.rst).
