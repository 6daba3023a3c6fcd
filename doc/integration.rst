Integration notes
=================

The engine is handed to the NPU as one hardened block, ``lut_engine``, with
its eight ``lut_tile`` instances inside. ``make handoff`` builds both levels
from a clean checkout and gathers what the chip needs in ``build/handoff``.
The hand-off is release 1.3: release 1.1's tile and a top whose drain
credits are registered before they cross the tile row, with the metal-only
grid ECO of release 1.2 at both levels. Figures below come from run 67, its
clean run, on the ECO'd levels (runs/release.rst), unless another run is
named.

Changes at the interface in release 1.3
---------------------------------------

Against release 1.2, the block's outline, pin names, directions, edges and
layers, supply grid and supply pins, bump points, modes and scan chains are
unchanged, and so is the tile, whose filled DEF and GDS are byte-identical
to release 1.2's. What a user of the block sees:

- The signal pins moved along their edges. The floorplan places them in
  fixed regions of each edge (each tile's index slice above its tile, the
  activation and result ports about the centre, the rest on the west
  edge), but their order and offsets within a region follow the netlist,
  which the drain collector's change altered. Against release 1.2's
  abstract (rebuilt from commit 61725a1), 1,427 of the 1,557 signal pins
  stand elsewhere on the same edge and layer: the index pins by 0.5 um on
  average and 41.6 um at most, the activation pins by 7.4 um on average,
  the result pins by 5.0 um, and the west edge's pins by up to 15.5 um.
  The chip must take release 1.3's ``lut_engine.lef``. From release 1.3 on,
  the floorplan keeps every signal pin at these places
  (``flow/lut_engine/pin_placement.tsv``), so a later change of logic
  leaves them where they are.

- The drain credits take one cycle longer to reach the sequencer, so a
  block's first result beat comes max(8·K·B, ROWS + 60, 64) cycles after
  the one before, a drain stall of 6 cycles per block at K·B = 8 (5 in
  release 1.2) and none at K·B of 9 or more (doc/interface.rst, Throughput
  and drain stall). The sustained and virus workloads keep 100% index
  throughput.
- BUSY falls, and JOBS_DONE counts, two ``clk`` edges after the edge at
  which the job's last result beat is taken. The block did this in release
  1.2 too; the interface specification now says so (Completion), and a
  START in those two cycles ends with PSLVERR as during any job.
- The top's placement and clock tree are new, so the timing views, the
  netlist, the parasitics and the clock arrivals below are new as well.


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

At the virus run's power of 222.3 mW (TT, sign-off), the static drop is
1.22% on VDD and 1.29% on VSS within the top, and 1.36% at worst for a tile
instance at 1.25 times that power, the tile's own drop included (tile 2,
VSS, ``make ir_maps ECO=grid_eco``, runs/ir_maps.rst). The chip's share of the 3% budget starts at the
bumps, so a bump array other than the one above needs a new drop run.

Clocks and modes
----------------

============  =========  ================================================  ==============================
clock         period     reaches                                           mean arrival at port registers
============  =========  ================================================  ==============================
``clk``       709 ps     core and the eight tiles, when test_mode = 0      496.1 ps SS, 381.3 TT, 316.5 FF
``apb_clk``   5.0 ns     APB registers and the crossing, test_mode = 0     140.3 ps SS, 98.5 TT, 75.1 FF
``scan_clk``  10.0 ns    both trees, when test_mode = 1                    502.2 ps SS, 382.6 TT, 314.7 FF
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
holds by 10.6 ps at SS and hold by 7.5 ps at FF, the paths across the tile
pins hold by 33.2 ps at FF, and the skew across the hierarchy is 32.1 ps at
SS. The boundary clock skew is 14.6 ps at SS and 19.4 ps at FF against the
plan's 20 ps, and no tile pin net carries more than two hold buffers. The
19.4 ps are on the table bus from the table builder to tiles 1 and 3, 4.6
ps more than in release 1.2, since the top's new tree reaches the tiles
later at FF (runs/release.rst).

The tile's own timing views count on the top's side of each crossing that
the plan derives (doc/plan.rst, tile port budgets): at least 35 ps at FF
from a register's clock pin to the driver of an index, reset or pop pin, and
55 ps to a table bus or sideband pin. A chip that reuses the tile elsewhere
must keep those, or time the crossing flat. ``make flat_timing`` checks the
tile's whole bound for every pin, with the clock paths' parting point and the
port registers' offsets, and every pin keeps at least 16.9 ps.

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
pending. The top now closes at placement seeds 1, 2 and 3
(runs/top_seeds.rst), so it can be placed again for a functional ECO or a
derivative; the committed seed is 1. What remains, none of it failing a
check on the delivered layout:

- The boundary skew at FF is 0.6 ps inside the plan's 20 ps (above). A top
  placed again should be read by ``make flat_timing`` before it is handed
  on.
- The top's placement gate allows 120 ps of margin on a crossing of the
  tile row for the skew between the bands, but not for the 5% derate on
  their unshared clock paths (doc/design_review.rst, C1). All three seeds
  that passed the gate closed at sign-off.
- The per-instance drop takes the top's part at one node per tile
  (above).
