Top to GDS and its first whole sign-off
=======================================

The top (``make gds LEVEL=lut_engine``) was taken from the placement of
runs/top_placement.rst through the clock tree, global and detailed routing,
fill and the GDS merge with the routed tile, and then signed off whole
(``signoff run signoff/lut_engine.toml``). The route is clean, the routed
netlist is proved equal to the RTL, and most checks pass. Timing, the
clocks' port skew, the top's VSS drop and the boundary skew between the
tiles and the top are open.

What the layout needed
----------------------

Each of these came from a report line of the run before it.

- **Port buffers out of their regions.** The first detailed placement moved
  cells by 7.4 um on average and up to 257 um (``DPL`` displacement), and the
  input buffer of ``idx_data[603]`` ended 85 um from its pin and its
  register. The legalizer keeps every region's rows for that region's
  members, and the cells that buffer insertion and repair add belong to none.
  Before each legalization a new cell now joins the region of its cones, or
  the one under it (``join_regions`` in ``flow/lut_engine/bands.tcl``).
  Displacement fell to 0.2 um on average and 8.6 um at most, and port buffers
  sit 2.4 um from their pins (median).
- **Gated branches late.** In one pass the tree builder took each clock gate
  for a register, so the registers behind the 34 gates arrived 130 to 290 ps
  after the rest. The gated branches are now built first and the trunk after
  them, which brought the top's registers at SS from 530 to 760 ps to 565 to
  634 ps at the tree (placement estimate), against tile pins at 381 to 416 ps
  plus the tile's own insertion.
- **scan_clk in function mode.** Synthesis made each clock mux an OA222 whose
  consensus term passes ``scan_clk`` whatever ``test_mode`` is, so case
  analysis could not stop it. ``clk_mux`` is now an inverter and an AO22 from
  the kit, kept through synthesis and layout.
- **The two trees in shift.** In shift both trees carry ``scan_clk``, and the
  APB tree was about 500 ps shorter than the core tree. The D paths between
  them missed hold by up to 230 ps, and the buffers that repair put there
  broke their 709 ps bound in function. A chain of 13 delay cells on the APB
  mux's ``scan_clk`` input now matches the two trees in shift to 3.3 ps.
- **Hold repair capped.** Index and drain bits cross register to register
  with almost no logic, and repair stopped at its default cap of a fifth of
  the cells with hold still failing. The cap is now half the cells.
- **Port budgets on stale arrivals.** The budgets count from the register
  nearest the mean clock arrival, which the SDC picks when it is read. The
  global-route stage now reads it again on the routed estimate.
- **V6 spacing.** DRC found 59,141 V6 cuts 34 nm apart against 45 nm in the
  stacks from the rails to M7. That connection now has a cut pitch of
  0.078 um, like the one from the tile straps to M7.
- **The placement check stopped** with an index error on the bands' regions
  and groups (``vector::_M_range_check``), which OpenROAD's
  ``check_placement`` also gives on the same layout. They served placement
  only and are dropped in the fill stage.
- **Configuration.** The lockup latch and the unread APB inputs
  (``apb_pprot``, ``apb_pwdata[31:16]``) are allowed with reasons, and the
  crossings are listed by scheme: the two reset pins, the request and
  acknowledge synchronizers, the held access and read data they qualify, and
  the scan ports in function.

First whole run
---------------

The first run (route 1) gave::

    FAIL  structure    4 of 6 items passed       (latch, unread inputs: configuration)
    ERROR placement    3 of 4 items passed       (check_placement stopped on the regions)
    FAIL  crossings    1 of 2 items passed       (no [[crossing]] entries yet)
    OPEN  slack        29 of 36 items passed
        fail setup/func/SS: -0.14537 ns, u_drain_collect.cursor_tile[1] to u_drain_collect.blocks_left[9]; 366 of 19265 endpoints miss
        fail hold/func/FF: -0.018535 ns, u_act_ingress.g_lane[1].g_entry[3].entry[63] to ...g_entry[4].entry[63]/SI; 51 of 19195 endpoints miss
    OPEN  clocks       8 of 13 items passed
        fail port_skew/func/SS/clk: 0.073086 ns (at most 0.03545); 274 of 1465 port registers over
        fail slew/func/TT: 108.3 ps (at most 60), u_act_ingress.in_data[38]/CLK; 147 of 8220 pins over
    OPEN  ir           1 of 2 items passed
        fail drop/VSS: 1.8274 % (at most 1.8), 12.8 mV at clkbuf_8_4__f__09052_ (183.006, 192.78)
    OPEN  drc          3 of 4 items passed       (V6.S.1-2-3, 59141 markers)
    OPEN  gatesim      12 of 24 items passed     (synthesized netlist, second start state)
    FAIL  levels       0 of 1 items passed       (the tile's report older than rtl/clk_mux.sv)

and passed lock, size, design, bench, coverage, mutants, equiv, rtl, macros,
grid, routing, parasitics, electrical, corners, power, lvs, constrained,
exceptions, sdc and goals. The gate-level failure was the bench's: its
result-stability assertion judged the second clock edge, before the bench had
seen the first core reset, and a netlist started from random states offered a
beat there. The assertion now waits for the first reset, and all 96 gate-level
runs pass (12 runs, four start states, both netlists).

The worst setup path shows what is left. A drain counter's next-state logic,
rebuilt by repair, crossed between the bands four times, each crossing a
wire of 23 to 30 fF on a small gate::

    remap29071/Y (OAI21x1_ASAP7_75t_SL)   22.8 fF   94.5 ps
    remap29072/Y (OA21x2_ASAP7_75t_SL)    29.9 fF  115.6 ps
    remap28871/Y (INVx4_ASAP7_75t_SL)     23.0 fF   91.1 ps
    remap29087/Y (AND2x6_ASAP7_75t_SL)    25.6 fF   31.0 ps

We then joined the gates that repair builds to the region of their cones
before each legalization, as the floorplan's gates are. The second run (route
2, stopped before DRC) showed that this moved them after the last repair:
``electrical`` failed with 390 pins over the slew limit at SS (worst
1.17 ns at ``load_slew11224/A`` against 0.32 ns), so the change was taken
back. An aim of 45 ps for the tree's slew at SS, tried in the same run, put
553 clock pins over 60 ps at TT instead of 147, and was taken back too. The
same run moved port skew from 73.1 to 44.0 ps and brought the top's VSS drop
to 2.01%, now with each tile at the new virus's 20.95 mW.

Its worst setup path was chain 5 from tile 7's ``scan_out`` pin to the top's
first flop of that chain, at -801 ps in function mode. A tile's scan outputs
feed only the SI input of the next link, whose SE is held at 0 in function,
so the function mode now bounds them by the scan period with no hold check,
as it does the tiles' scan inputs; the shift mode times them.

Third run, the recorded one
---------------------------

Route 3 keeps every fix above except the two taken back, and adds the scan
output bound. ``signoff run signoff/lut_engine.toml --record`` gave::

    PASS  placement, structure, equiv, rtl, parasitics, corners, grid, macros,
          coverage, bench, lvs, routing, power, gatesim, constrained,
          exceptions, sdc, mutants
    FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 74 pins over; worst u_drain_collect.capture_data[3][74]$_DFF_P_/SE 0.4712 ns (at most 0.32)
    OPEN  slack        30 of 36 items passed
        fail setup/func/SS: -0.092876 ns, u_act_ingress.g_lane[0].read_select[2] to u_table_builder.tbl_data[68]; 170 of 19265 endpoints miss, by 3.162 ns in all
        fail output_setup/func/SS: -0.019475 ns, u_drain_collect.out_valid to res_valid
        fail hold/func/FF: -0.019522 ns, res_ready to u_drain_collect.res_data[46]; 89 of 19187 endpoints miss
        fail hold/shift/FF: -0.024051 ns, res_ready to u_drain_collect.res_data[46]; 121 of 19262 endpoints miss
    FAIL  crossings    8 of 9 items passed
        fail qualified/u_cfg_cdc.access_addr: scan_out[7] takes u_cfg_cdc.access_addr with no select ...
    OPEN  ir           0 of 2 items passed
        fail drop/VDD: 1.8741 % (at most 1.8), 13.1 mV at clkbuf_2_1__f__09052_ (308.016, 190.35)
        fail drop/VSS: 1.9456 % (at most 1.8), 13.6 mV at clkbuf_leaf_77__09052_ (182.682, 191.16)
    OPEN  clocks       8 of 13 items passed
        fail port_skew/func/SS/clk: 0.12425 ns (at most 0.03545), g_tile[3].u_idx.in_data[158]; 124 of 1465 port registers over
        fail slew/func/TT: 93 ps (at most 60), g_tile[3].u_idx.tile_data[158]/CLK; 119 of 8220 pins over

The crossing failure is the order of our entries: the held APB access also
reaches ``scan_out[7]`` along chain 7, and the qualified entry, listed first,
took that crossing. The scan-end entries now come first, and
``signoff run signoff/lut_engine.toml --only crossings`` then passes (9 of
9 items, only the pending row left over). DRC passed but for its pending
row: the V6 markers are gone, and 383,027 markers lie in the 14 rules that
stock blocks break as well. The record check failed the same way. The slew failure is
the scan enable's tree at the drain registers in the south band, which the
repairs after the tree moved.

=============================================  ================  ================  ================
figure                                         run 1 (route 1)   run 2 (route 2)   run 3 (route 3)
=============================================  ================  ================  ================
setup, func SS                                 −145.4 ps         −801.0 ps (scan)  −92.9 ps
endpoints missing setup at SS                  366               369               170
hold, func FF                                  −18.5 ps          −10.4 ps          −19.5 ps
hold, shift FF                                 −18.5 ps          −11.1 ps          −24.1 ps
port skew, func SS (limit 35.5 ps)             73.1 ps           44.0 ps           124.3 ps
clock pins over 60 ps slew at TT               147               553               119
pins over the slew limit at SS                 0                 390               74
drop VDD, VSS at virus power (limit 1.8%)      1.74%, 1.83%      n/a, 2.01%        1.87%, 1.94%
tile power in the top's analysis               18.37 mW          20.95 mW          20.95 mW
V6 spacing markers                             59,141            not run           0
=============================================  ================  ================  ================

Runs 1 and 3 differ in the clock tree's outcome as much as in the fixes: the
same steps give port skews from 44 to 124 ps and setup from −93 to −145 ps
from one netlist to the next, which is the clock problem below.

Own checks on the routed top
----------------------------

On route 3:

=====================================  ================================  ==============  ======
check                                  result                            limit           verdict
=====================================  ================================  ==============  ======
scan shift, 8 chains through 8 tiles   11,107 to 11,116 flops, 0 errors  every chain     pass
four-state run after reset             0 unknown control outputs         none            pass
SLVT share                             10.4% of 32,849 cells             28%             pass
floorplan and scan targets             14 of 14                          every item      pass
routed netlist against the RTL         EQUIVALENT                        equivalent      pass
shift hold, scan_en free, SS           +16.4 ps                          0               pass
shift hold, scan_en free, FF           −6.6 ps, 26 endpoints             0               fail
flat setup, SS                         −139.5 ps, 277 endpoints          0               fail
flat hold, FF                          −6.7 ps, 15 endpoints             0               fail
skew within a tile                     12.6 ps (SS)                      60 ps           pass
skew across the hierarchy              165.4 ps (SS), 153.7 ps (FF)      120 ps          fail
boundary skew                          131.6 ps (SS), 118.1 ps (FF)      20 ps           fail
hold buffers on a tile pin net         up to 6, 6,859 in all             1               fail
per-instance IR at 1.25 x virus        1.58% worst (tile 2, VSS)         3%              pass
=====================================  ================================  ==============  ======

Per-instance IR (``make ir_instances``) adds the top's drop at each tile's
pins to the tile's own worst drop (0.173% on VDD and 0.218% on VSS at the new
virus) and scales by 1.25. Every one of the 16 instance rails holds, with the
most margin at tiles 4 and 5 under the centre bumps.

The floorplan check first failed chain 0 on route 3, because repair had sized
the chain's end inverter to a ``CKINVDCx20`` that its buffer pattern left
out; the scan shift check had the same gap on route 1. Both now count clock
inverters as inverters, and the scan shift simulation shifts that chain
without error.

Cause and next step
-------------------

Most of what fails goes back to the top's clock tree. At the tree the top's
registers lie within 70 ps, but once routed they spread over 110 to 190 ps,
and the tile pins over 34 to 43 ps. Every tile port register and the top
register facing it then differ by up to 130 ps against 20 ps, the hold repair
that follows puts up to nine buffers on a tile pin net (about 12,000 hold
buffers in all), and those buffers and the skew cost the port paths their
setup. The top's own cells, hold buffers and clock buffers included, also set
both drop hot spots in the north band.

The next step is a clock structure of our own: one tap per tile in the north
band, fed by a balanced trunk, driving that tile's clock pin and, behind a
delay matched to the tile's port registers, the index slice above it, and a
branch down the channel to the drain registers below it. The tree builder
then builds only the leaves of each tap.

Drop hot spot trials
--------------------

Both drop hot spots sit at clock buffers in the north band, where the band's
own cells feed the M7 straps through the rail stacks at the V6 pitch that
the rules allow. We widened the M7 straps from 0.544 to 0.800 um, which holds
more cuts in each stack, and rebuilt the top from the grid on (sign-off's
``power`` and ``ir`` on each layout, per-instance IR by ``make ir_instances``):

==============================  ============  ============  ============  ==================
layout                          VDD drop      VSS drop      worst place   worst instance rail
==============================  ============  ============  ============  ==================
route 3, M7 0.544 um (record)   1.87%         1.95%         north band    1.58% (tile 2, VSS)
route 4, M7 0.800 um, and a     1.66%         1.70%         north band    1.53% (tile 2, VSS)
second electrical repair
route 5, M7 0.800 um alone      1.60%         1.88%         north band    1.53% (tile 2, VSS)
==============================  ============  ============  ============  ==================

The wider straps take 0.2 to 0.3 points off both rails, but route 4 also
fell to -548 ps of setup by the flow's own report (TNS -124 ns), and route 5
gave -167.5 ps at SS in sign-off (115 endpoints, the core reset to the drain
counters) against route 3's -92.9 ps, while its hold (-4.6 ps) and slew (one
pin) came out better. Neither layout holds both rails under 1.8%, and both
move timing by more than the fix itself explains, so the grid stays at
0.544 um in the flow until the clock structure is settled. Spreading the
clock buffers in the north band is the other half of the fix.

Not run
-------

- An ECO round on the routed database (``repair_routed_timing``) was tried
  once on route 1. It mended hold but made setup worse by the flow's own
  figure, so it is not part of the flow.
- Run 2 was stopped before DRC, clocks, mutants and the record.
- The widened straps were not taken through a whole sign-off run.
