Integration notes
=================

The engine is handed to the NPU as one hardened block, ``lut_engine``, with
its eight ``lut_tile`` instances inside. ``make handoff`` builds both levels
from a clean checkout and gathers what the chip needs in ``build/handoff``.
The hand-off is release 1.5: release 1.1's tile and a top whose
configuration crossing holds its answer through a core reset and drops a
request that no transfer made, with the metal-only grid ECO of release 1.2
at both levels. Figures below come from run 72, release 1.4's clean run, on
the ECO'd levels (runs/release.rst), unless another run is named. Run 75,
release 1.5's clean run, built the same four GDS files.

Changes at the interface in release 1.5
---------------------------------------

None. Release 1.5 changes only how ``ROWS`` is set in the RTL: every
module takes it from the package ``lut_sizes``, which the define
``LUT_ROWS`` sets, so no tool or instance can give the top and its tiles
different values. The netlists, layouts and views are release 1.4's.

Changes at the interface in release 1.4
---------------------------------------

Against release 1.3, the block's outline, pins (names, directions, edges,
layers and places, kept by ``flow/lut_engine/pin_placement.tsv``), supply
grid and supply pins, bump points, modes and scan chains are unchanged, and
so is the tile, whose filled DEF and GDS are byte-identical to release
1.3's. What a user of the block sees:

- A transfer pending when ``rst_n`` falls ends with PSLVERR, or normally
  with the answer that the core gave before its reset. In release 1.3 a
  read could end normally with a register's reset value, and a refused
  write could end without PSLVERR, when ``rst_n`` fell in a window of about
  7 ns after the core had answered.
- After both resets, in either order, the core holds no request from
  before them, whatever the block's state at power-up. In release 1.3 a
  request left in the APB side's power-up state could be performed when the
  core reset ended, so that a job started with no START.
- The top's placement and clock tree are new, so the timing views, the
  netlist, the parasitics and the clock arrivals below are new as well.

The interface specification also states rules that held in release 1.3
already: the clocks' ratio and phase are free, what the unselected clock
may do in test mode, that index beats of a later K-step may wait in the
index FIFO, the result order (with the exception of slot 7 of a block that
another follows, which waits for the next block's first activations), and
the number of wait states.

Hand-off files
--------------

=====================================  ==========================================================
file                                   contents
=====================================  ==========================================================
``lut_engine.gds``                     routed top with the tile's layout merged in
``lut_engine.lef``                     abstract: outline, signal pins, M9 supply pins, obstructions
``lut_engine_SS.lib`` (FF, TT)         timing views of the function mode, one corner each
``lut_engine.v``                       routed netlist, eight ``lut_tile`` instances inside
``lut_engine.spef``                    extracted parasitics of the top's own nets
``lut_engine_func.sdc``, ``_shift``    each mode's constraints as the routed layout resolves them
``lut_engine_grid.txt``                power straps and vias by net and layer, as built
``lut_engine_bumps.toml``              the points where each rail is fed, for static drop
``virus_stimulus.txt``                 port stimulus of the power-virus run
``lut_tile.*``                         the same set for the tile (no bumps or stimulus)
=====================================  ==========================================================

The constraints are written in ps and fF, as the cell libraries count. Port
delays count from the mean clock arrival at the block's port registers, and
the written files name a register clocked at that mean as the reference pin
of each port delay.

Outline and pins
----------------

The block is 485.622 x 203.040 um. Activation and index pins are on the
north edge, each tile's index slice above its tile, the result port on the
south edge, and the APB, clock, reset and test pins on the west edge. Signals
are routed on M1 to M7 inside the block, and the abstract obstructs every
layer over the whole outline, so the chip routes around the block and
reaches it only at its edges. The abstract's check (``make views
LEVEL=lut_engine``) fails if a signal pin leaves its planned edge.

Power
-----

M8 and M9 carry only power. Both are 2 um straps at 10 um per rail, M8
horizontal and M9 vertical, and the M9 straps are the block's supply pins.
A 1 um M8 strap lies in every 3 um gap of the M8 mesh, on the net of the
strap below it, and stops 0.4 um short of the top's M7 clock wires. Each
tile's M6 supply pins include two short segments along its north edge, over
the index input buffers, on which the top's M7 straps land.
The grid was sized for bumps on a fixed 50 um array with centres at
(25 + 50i, 25 + 50j) um from the block's lower-left corner, VDD where i + j
is even and VSS where it is odd, each a 20 um square pad that feeds the M9
straps it crosses. ``lut_engine_bumps.toml`` lists those feed points, which
sign-off used.

At the virus run's power of 222.7 mW (TT, sign-off), the static drop is
1.22% on VDD and 1.31% on VSS within the top, and 1.35% at worst for a tile
instance at 1.25 times that power, the tile's own drop included (tile 2,
VSS, ``make ir_maps ECO=grid_eco``, runs/ir_maps.rst). The chip's share of the 3% budget starts at the
bumps, so a bump array other than the one above needs a new drop run.

Clocks and modes
----------------

============  =========  ================================================  ==============================
clock         period     reaches                                           mean arrival at port registers
============  =========  ================================================  ==============================
``clk``       709 ps     core and the eight tiles, when test_mode = 0      499.8 ps SS, 384.6 TT, 319.8 FF
``apb_clk``   5.0 ns     APB registers and the crossing, test_mode = 0     153.9 ps SS, 108.7 TT, 83.2 FF
``scan_clk``  10.0 ns    both trees, when test_mode = 1                    514.2 ps SS, 393.5 TT, 325.3 FF
============  =========  ================================================  ==============================

The arrivals are sign-off's, from the clock pin to the mean of the port
registers (``signoff run``, clocks). The chip's side of each port path may
take the port's budget, counted from that arrival: 280 ps on the activation
and index ports, 320 ps on the result port and 2.5 ns on APB. ``clk`` and ``apb_clk`` are
asynchronous to each other. In ``func`` both ``test_mode`` and ``scan_en``
are 0, and in ``shift`` both are 1. The timing views cover ``func``, since
shift is a test mode. Timing shift at the chip takes the netlist, the
parasitics of both levels and ``lut_engine_shift.sdc``.

Flat timing
-----------

For timing across the block's edge and inside it, read ``lut_engine.v`` and
``lut_tile.v`` together, with ``lut_tile.spef`` for each tile instance and
``lut_engine.spef`` for the top, as ``make flat_timing`` does. Flat, setup
holds by 10.6 ps at SS and hold by 7.2 ps at FF, the paths across the tile
pins hold by 34.9 ps at FF, and the skew across the hierarchy is 34.8 ps at
SS. The boundary clock skew is 14.8 ps at SS and 9.9 ps at FF against the
plan's 20 ps, and no tile pin net carries more than two hold buffers
(runs/release.rst).

The tile's own timing views count on the top's side of each crossing that
the plan derives (doc/plan.rst, tile port budgets): at least 35 ps at FF
from a register's clock pin to the driver of an index, reset or pop pin, and
55 ps to a table bus or sideband pin. A chip that reuses the tile elsewhere
must keep those, or time the crossing flat. ``make flat_timing`` checks the
tile's whole bound for every pin, with the clock paths' parting point and the
port registers' offsets, and every pin keeps at least 17.2 ps.

Scan
----

There are eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, each through
chain i of tiles 0 to 7 and then a segment of the top's flops, about 11,110
flops a chain. ``scan_en`` and ``test_mode`` are not registered inside the
block. The APB flops close chain 7, behind the block's one lockup latch,
where the chain passes from the core tree to the APB tree. The chains pass
from tile to tile without a latch, and sign-off times that hop in the shift
mode. ``make scan_shift LEVEL=lut_engine`` shifts a pattern through every
chain of the routed netlist.

Resets
------

``rst_n`` must stay low for at least 64 ``clk`` cycles and 8 ``apb_clk``
cycles, and ``apb_rst_n`` for at least 4 ``apb_clk`` cycles. What each reset
alone does is given in doc/interface.rst.

Virus stimulus
--------------

``virus_stimulus.txt`` holds the inputs of the bench's ``virus`` run as the
block samples them: one weight plane, tables refreshed back to back, index
beats that are each the complement of the one before from a random beat at
each K-step, and random activations whose chunks give table entries of one
sign that alternates by row and K-step, so that every PE's value changes sign
on every beat. Each line is one rising edge, of ``clk`` (time,
``test_mode``, ``scan_en``, ``rst_n``, the activation and index ports in
hexadecimal, ``res_ready``) or of ``apb_clk`` (time, ``apb_rst_n`` and the
APB request). A module bound into the bench (``tb/stimulus_dump.sv``) writes
it with ``+stimulus=FILE``, in a bench build of its own, since the bench that
sign-off runs writes no files. Sign-off's power
and drop count this run's activity from 331 to 1,783 ns, the span of its
index stream, and its power is at least 1.3 times that of the sustained
workload (runs/power_ratio.rst).

Not run or estimated
--------------------

- Power and drop are sign-off's, at TT from a zero-delay simulation, so
  glitch power is left out. The drop is static, with each rail fed at the
  points in ``lut_engine_bumps.toml``, and no dynamic drop was run.
- The per-instance drop adds the top's drop at each instance's power pin
  node to the tile's own drop. The top's report holds one node for each
  instance and rail, so the top's part is one value for the whole tile
  (runs/ir_maps.rst).
- The top's timing views cover ``func`` only. Shift was timed at sign-off on
  the flat layout and by ``make shift_hold``.
- Flat timing is the project's own run. Sign-off times the top by the tile's
  views.
- The hand-off was loaded once as the chip would load it, with ``make
  handoff_load`` (runs/release.rst). No chip-level run was made.

Open items
----------

The block passes sign-off at both levels and every own check, with nothing
pending. Release 1.4's flow also closes the top at placement seeds 2 and
3, in sign-off's timing and flat timing (runs/top_seeds.rst); the committed
seed is 1. What remains, none of it failing a check on the delivered
layout:

- The top's placement gate reads WNS −40.2 ps at ideal clocks against
  −35 ps on the sideband to tile 0, which the later stages close
  (runs/top_relayout.rst). A top placed again for a functional ECO or a
  derivative should be read by sign-off and ``make flat_timing`` before it
  is handed on.
- The top's placement gate allows 120 ps of margin on a crossing of the
  tile row for the skew between the bands, but not for the 5% derate on
  their unshared clock paths (doc/design_review.rst, C1).
- The per-instance drop takes the top's part at one node per tile
  (above).
- Results of a block that another block follows wait, from beat 7 on, for
  the next block's first activations (doc/interface.rst, Throughput and
  drain stall), so the activation source must not wait for results.
