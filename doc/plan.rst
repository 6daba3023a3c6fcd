LUT matrix engine plan
======================

The engine computes low-bit matrix products for transformer layers by table lookup. INT8 activations arrive in groups of four, and for each group the top builds the eight sign-symmetric subset sums once. Every weight bit-plane then costs one 4-bit table index per group and output channel instead of four multiplies. Eight identical hardened tiles (``lut_tile``) take the same tables and split the output channels. Flat top logic (``lut_engine``) holds the ingress, the table builder, the sequencer, the drain and the APB registers.

The target is ASAP7 with one core clock ``clk`` of 709 ps (1.41 GHz) at SS, 0.63 V, 100 C. There are no macros and no SRAMs. Ports, registers and every rule seen at the boundary are in the interface specification (doc/interface.rst).

Sizing parameter
----------------

``ROWS`` is the number of PE rows per tile, even, and allowed from 4 to 10. The requirements plan on 8. It is set once, in the package ``lut_sizes`` by the define ``LUT_ROWS``, and every module that depends on it, ``lut_tile`` and ``lut_engine`` among them, takes it from there as a local parameter. No module has a ROWS parameter that an instance or a tool can override, because the hardened tile is instantiated without a parameter override, which sign-off requires of a hardened level, and a top set apart from its tiles would give wrong sums. An override of ROWS on either level, as an instance's parameter or a top parameter given to the simulator, lint or synthesis, stops the elaboration with an error (``make lint``, ``make rows_apart``). ``make ... ROWS=N`` builds both levels at N through ``LUT_ROWS``, each in a build folder named by N, and the top reads the tile's views from the folder of the same N. The floorplan check fails a top whose tile inputs are left open or whose connections name pins that the tile's view lacks, which is how a top laid out against tile views of another ROWS shows. A layout at another ROWS also needs ``PIN_PLACEMENT`` empty, since the kept pins are those of ROWS = 10, and the tile grid ECO's north span (9.9 to 25.7 um) checked against the new tile's pins. Sign-off's configurations read the RTL at the package's default only (design review, K3), so a sign-off at another ROWS needs the package's default, the bench's ROWS default and the vector files in tests/cases (``model/gen_cases.py N``) changed together. Both levels also refuse to elaborate at an odd ROWS or one outside 4 to 10. A trial synthesis at 8 and at 10 (runs/trial_synthesis.rst) set it to 10, which is the design value. Figures that depend on ROWS keep their formula, and a value at 8 is kept only where it shows what the trial compared. ``LANES`` = ceil(ROWS/8) is the number of table lanes, 2 at ROWS = 10. ROWS must be even because a 64-bit activation beat holds two chunks and a K-step must start on a beat boundary.

The RTL default is ROWS = 10. ``model/gen_cases.py`` writes the committed vector files for the ROWS given as its argument: tests/cases holds them at ROWS = 10 (``python3 model/gen_cases.py 10``) and tests/cases/rows8 at ROWS = 8 (``python3 model/gen_cases.py 8 --out tests/cases/rows8``).

The requirements estimate about 30,000 cells per tile and 30,000 at the top. ROWS = 10 is the largest value allowed and comes nearest to that estimate. The synthesized counts at ROWS = 10 below are now the planned sizes. Nothing was padded and nothing was cut to approach the estimates, and both levels stay far below the ceiling of 60,000 cells.

==============  ======  =========  ===========  ========  ===================
level           cells   registers  clock gates  area um²  after scan swap um²
==============  ======  =========  ===========  ========  ===================
``lut_tile``    22,730  10,084     145          4,116.5   4,851.7
``lut_engine``  16,918  8,219      34           3,160.2   3,759.4
==============  ======  =========  ===========  ========  ===================

``lut_engine`` was synthesized with the eight tiles as black boxes, so its row counts only the top logic.

Data flow
---------

- An activation beat carries eight INT8 activations. A block is K K-steps, and K-step k of a block uses activations 4·ROWS·k to 4·ROWS·(k+1) − 1 of that block, one chunk of four per PE row. The streamer sends a block's K·ROWS/2 activation beats for every block, because activations restart at every block.
- For each chunk (a0..a3) the table builder forms the eight entries a0 ± a1 ± a2 ± a3 (10-bit signed) and sends them to all tiles on the table bus.
- An index beat carries one 4-bit index per PE of every tile. Beats run in the order block, K-step, plane b, slot j, so a K-step is 8·B beats and a block 8·K·B beats.
- Each PE selects an entry with index bits 2:0, negates it when bit 3 is set, and adds it to the column sum from the row above.
- The column's accumulator adds the column sum, shifted left by the plane number, into slot j. Output channel 32t + 4j + c of tile t, column c, slot j is the sum over K-steps and planes, modulo 2^24.
- On the last K-step and plane of a block the sum goes to a drain buffer instead, so the next block starts at once. The drain returns 64 result beats per block on the 96-bit result port.

Number widths follow from the extreme chunk. An entry lies in −512..511. A negated −512 is +512, so a PE value needs 11 bits. A column of ROWS values of +512 sums to 512·ROWS (4,096 at 8, 5,120 at 10), which needs 14 bits from ROWS = 8 on, since a 13-bit sum holds at most 4,095. The sum is 14 bits at every ROWS. A 13-bit sum would wrap on this pattern at 8 rows, and on saturated positive data (508·ROWS = 5,080) at 10 rows.

Units
-----

Wrapped cells (clock gate, synchronizer, clock mux) are instantiated only through ``cg_icg``, ``sync_2ff`` and ``clk_mux``.

=============  ==========================================================================================================================================
unit           function
=============  ==========================================================================================================================================
lut_pe         shadow and active table (8 × 10 bits each, each behind its own clock gate), lookup, negate, add in one cycle
lut_acc        one per column, 8 slots × 24 bits and a drain buffer of 8 × 24 bits, slot pre-decoded one-hot, one clock gate per slot and per drain entry
lut_tile       ROWS × 4 PEs, index and sideband pipelines, four accumulators, drain read port, port registers
act_ingress    input register, one beat FIFO per lane (at least ROWS/2 beats), K-step κ goes to lane κ mod LANES
table_builder  reads a chunk per lane, builds 8 entries, registers them onto the table bus
idx_ingress    one slice per tile above that tile: input register, small FIFO, output register O
seq_ctrl       slot, plane, K-step and block counters, sideband, swap events, table sequencer per lane, drain credits
drain_collect  written-slot tracking, pops in tile and slot order, per-tile capture, 8-entry result FIFO
apb_regs       APB4 slave in ``apb_clk``, INFO, synchronized copy of the core reset
cfg_cdc        four-phase request/acknowledge crossing to the core-side registers
rst_sync       one per reset, built from ``sync_2ff``, assertion and release both synchronized
=============  ==========================================================================================================================================

Every valid and control bit has a synchronous reset from its domain's synchronized reset. Tables, sums and FIFO data have none. ASAP7 scan flops have no asynchronous reset, so no flop in the design uses one.

Pipeline and fixed latencies
----------------------------

Tile
~~~~

Let T0 be the edge at which the tile's port registers capture an index beat.

- Row r's index register holds the beat from edge T0 + r. Row 0 uses the port register itself.
- Row r's sum register captures sum[r−1] + value_r at edge T0 + r + 1. The lookup, negate and add have no register inside them.
- The sideband (valid, swap, slot, plane, first, last) has one copy per column. Stage s holds the beat's sideband from edge T0 + s, next to row s. Stage ROWS carries the slot one-hot.
- The accumulator captures sum[ROWS−1] and sideband stage ROWS at edge T0 + ROWS + 1.

The index-to-accumulator latency is therefore 1 (port) + ROWS (rows) + 1 (accumulator) = ROWS + 2 cycles, which is 12 at ROWS = 10. The requirements allow 11 cycles at 8 rows, which we read as ROWS + 3, so the limit is 13 cycles. One cycle is left for a register on the long run down the strip if placement needs it. Using that cycle moves every later event by one and changes the drain stall below.

A table sent by the top in cycle X is on the builder register at edge X+1, on the tile's table port register at X+2, in the column-0 shadow at X+3 and in the column-c shadow at X+3+c. The refresh latency is 1 (port) + 1 (column-0 shadow) + 3 (shifts) = 5 cycles against the limit of 8.

Top
~~~

Let F be the cycle in which ``seq_ctrl`` fires an index beat. O and the sideband register hold it at edge F+1, and the tile port registers at F+2, so T0 = F+2. Row r's active table loads at F+3+r for a swap beat, and the drain entry of a final beat is written at F+ROWS+3.

Fire depends only on registered state. No input port is in its cone, so the 280 ps input budget does not meet the sequencer.

Swap timing
~~~~~~~~~~~

A swap beat installs the next K-step's tables row by row, in step with the wavefront. Let C be the fire cycle of the swap event that installs K-step κ, and A the fire cycle of the one that installed κ−1. Row r of κ, sent in cycle X_r, must satisfy:

- X_r ≥ A + r, so that row r's column-0 shadow changes no earlier than the edge A+3+r at which its active table takes K-step κ−1.
- X_r ≤ C + r − 4, so that column 3's shadow (loaded at X_r + 6) is in place before the active load at C+3+r.

``seq_ctrl`` fires the swap event for κ only when at least 4 rows of κ were sent before C and every remaining chunk of κ is already in its lane FIFO. The lane then sends one row per cycle without stopping. If m ≥ 4 rows went out before C, the last of them at C−1 or earlier, row r ≥ m goes out no later than C − 1 + (r − m + 1) ≤ C + r − 4. The first K-step of a job has no earlier beat to carry its swap, so it gets a swap bubble (valid = 0, swap = 1), and ``idx_ready`` rises only after that bubble has fired. For K-step κ ≥ 1 the swap rides on the last beat of κ−1 (slot 7, plane B−1).

At one plane a K-step lasts 8 cycles. At ROWS = 8 one lane sends its 8 rows in those 8 cycles. At ROWS = 10 each of the two lanes has 16 cycles for its 10 rows, so the table bus keeps up at B = 1 in both cases.

Throughput and drain overlap
----------------------------

With every source valid, the engine fires one index beat per cycle with no bubble at K-step boundaries, for any B. The only stall comes from the drain.

A final beat (k = K−1, b = B−1) of slot j writes drain slot j of every tile, so it must wait until the previous block's slot j has been popped from all eight tiles. ``drain_collect`` pops in the order tile 0 slots 0..7, tile 1, up to tile 7, one pop per cycle. Slot j becomes poppable at F + ROWS + 2, one cycle after the earliest pop that would read the new entry. The drain collector registers the credit of tile 7's pop of slot j, because the credits cross the tile row to the sequencer, and ``credit[j]`` returns two cycles after that pop.

Let F0 be the fire cycle of slot 0's final beat in block n. With the sink always ready:

- tile t, slot j of block n is popped at F0 + ROWS + 2 + 8t + j,
- tile 7's pop of slot j is at F0 + ROWS + 58 + j, so credit[j] returns at F0 + ROWS + 60 + j,
- block n+1's final beat of slot j would otherwise fire at F0 + 8·K·B + j.

The result port also takes one beat per cycle, so a block takes at least 64 cycles. Block n+1's final beats are therefore delayed by

    S = max(0, max(ROWS + 60, 64) − 8·K·B) cycles per block,

and a block takes max(8·K·B, ROWS + 60, 64) cycles. The 64-cycle term reaches ROWS + 60 only at ROWS = 4. At ROWS = 10 there is no stall when K·B ≥ 9, and K·B = 8 gives S = 6. The registered credit costs one cycle at K·B = 8 and none at 9 or more, so the ``sustained`` and ``virus`` workloads keep 100%.

===  =====  ======  =========================  ==========================
K·B  S (8)  S (10)  index beats per cycle (8)  index beats per cycle (10)
===  =====  ======  =========================  ==========================
1    60     62      11%                        11%
8    4      6       94%                        91%
9    0      0       100%                       100%
===  =====  ======  =========================  ==========================

The index port shows the stall only once the index FIFO is full, so its depth shifts where the stall appears at the port but not its size. ``model/lut_model.py`` has the closed form and a cycle schedule of fire, pop and credit that reproduces it.

The ``sustained`` and ``virus`` workloads run at K·B of 9 or more and must show 100% of index beats.

Clocks, resets and modes
------------------------

========  ========  ========  =================================================
clock     period    source    reaches
========  ========  ========  =================================================
clk       0.709 ns  port clk  top core logic, all eight tiles
apb_clk   5.0 ns    port      ``apb_regs`` and the APB half of ``cfg_cdc``
scan_clk  10.0 ns   port      both trees through ``clk_mux`` when test_mode = 1
========  ========  ========  =================================================

``clk`` and ``apb_clk`` are asynchronous. The only crossings are ``cfg_cdc`` (request, acknowledge, hold registers) and the synchronized copy of ``rst_n`` in the APB domain. Crossings are constrained with a bounded delay and no hold check, never with a clock group.

=====  =========  =======  ======================
mode   test_mode  scan_en  clocks
=====  =========  =======  ======================
func   0          0        clk, apb_clk
shift  1          1        scan_clk on both trees
=====  =========  =======  ======================

The flow's own SDC leaves ``scan_en`` and ``test_mode`` free and defines ``clk`` and ``scan_clk`` behind ``clk_mux``. ASAP7 clock gates held at SE = 1 pass no rising edge in the timer, so a flow that fixes ``scan_en`` = 1 would leave the tables and accumulators untimed in shift. Only the sign-off modes set the two pins by case analysis.

Each reset is synchronized in its own domain by two flops and used synchronously. The tile gets a registered copy of the core reset (one top register per tile, placed near it, then the tile's port register). Each ready output and ``res_valid`` is its register ANDed with the synchronized reset, so no transfer completes on the edge where reset takes effect. The effects and minimum lengths of each reset are in the interface specification. The lengths are set by the APB side, which must see the core reset and drop its request before the core's request synchronizer runs again, and they are far longer than any pipeline needs, since every pipeline valid bit clears in one edge.

Scan
----

We use full scan with eight chains per tile (``scan_in[7:0]``, ``scan_out[7:0]``). The tile RTL declares the chain ports with ``scan_out`` tied low, and our scripts swap to scan flops after the floorplan and stitch by location after a first global placement. ``clk``, ``scan_en``, ``scan_in`` and ``scan_out`` are not registered at the tile port. ``scan_en`` reaches the scan flops and the clock gates' test enables through buffers only, because a scanned copy of it would stop the gated clocks in mid-shift.

At the top, chain i runs through chain i of tiles 0 to 7 and then a segment of the top's own flops. The APB flops close chain 7, behind the design's one lockup latch, where the chain passes from the core tree to the APB tree. The chains pass from tile to tile without a latch, and sign-off's shift mode times that hop.

At ROWS = 10 the placed tile's chains hold 1,260 or 1,261 flops (runs/tile_placement.rst). The top segment is an eighth of the top's 8,219 synthesized registers (runs/trial_synthesis.rst).

=========================  ==============
chain length               ROWS 10
=========================  ==============
per tile chain             1,260 or 1,261
top segment                about 1,030
top chain (8 tiles + top)  about 11,110
shift time per load        about 111 us
=========================  ==============

Floorplan
---------

Tile size
~~~~~~~~~

We count every register of the tile. The index delay line holds row r's 4 bits for r more cycles in each of the 4 columns, which is 4·4·(0 + 1 + … + ROWS−1) = 8·ROWS·(ROWS−1) flops on top of the 16·ROWS port register. The sideband is 9 bits per column and stage, with 5 more at stage ROWS for the one-hot slot.

=======================  =========================  ======  =======
registers                formula                    ROWS 8  ROWS 10
=======================  =========================  ======  =======
tables (shadow, active)  2 · 4 · ROWS · 80          5,120   6,400
accumulators             4 · 8 · 24                 768     768
drain buffer             8 · 96                     768     768
index port and delays    16·ROWS + 8·ROWS·(ROWS−1)  576     880
column sums              4 · ROWS · 14              448     560
sideband                 36·(ROWS+1) + 20           344     416
table port               85 · LANES                 85      170
drain port               96 + 1 + 1                 98      98
pointer, reset           3 + 1                      4       4
total                    all of the above           8,211   10,064
behind clock gates       640·ROWS + 1,536           6,656   7,936
=======================  =========================  ======  =======

Synthesis at ROWS = 10 keeps 10,084 registers, 20 more than this count (runs/trial_synthesis.rst).

A scan flop (SDFHx1) is 1.35 × 0.27 = 0.3645 um², so the flops take 2,993 um² at 8 and 3,668 um² at 10. The logic (entry select, negate, 14-bit add per PE, accumulator adders) adds about 30%, which gives 3,890 um² and 4,770 um² of cells before placement. Buffering, the clock tree and repair add 8 to 24%. At the top of that range and 62% utilization the tile needs 7,780 um² at 8 and 9,540 um² at 10. Synthesis at ROWS = 10 gives 4,851.7 um² after the scan swap, close to the 4,770 um² estimated here.

The outline is now sized from the synthesized netlist rather than from this estimate. The flow counts every flop at the area of its scan twin, adds the taps and end caps, and divides by 62%, for a strip three times as tall as wide. The core is a whole number of 0.054 um sites and 0.27 um rows, and the die adds 1.08 um on every side. Placement then adds port buffers and repair.

=================================  ==========================
tile at ROWS 10, first placement   value
=================================  ==========================
core                               51.462 × 154.440 um
die                                53.62 × 156.60 um
utilization after placement        63.5%
WNS at SS                          0
worst PE path, accumulator path    +30.6 ps, +82.5 ps
worst hold                         +6.2 ps
scan chains                        8, of 1,260 to 1,261 flops
=================================  ==========================

These figures come from the first placement (runs/tile_placement.rst). Timing there is at SS with 5% derates, 21 ps of setup uncertainty and ideal clocks. The clock tree is not built yet, so its area and skew are not included.

North pins are ``idx_data`` (16·ROWS), the 9 sideband bits, the table bus (85·LANES), ``rst_n``, ``clk``, ``scan_en`` and ``scan_in``, which is 350 pins at ROWS = 10. The south edge has ``drn_data``, ``drn_valid``, ``drn_pop`` and ``scan_out`` (106 pins). Pins take every other M5 track, and the north edge has too few of them, so 69 of the table bus and column-0 index pins go on M3 (flow/README.rst).

Top size
~~~~~~~~

The index slices dominate the top. We first sized them with a FIFO of 4 beats, so each slice held 6 stages (input register, FIFO, O) of 16·ROWS bits.

==================  ==============================  ===========  ============
registers           formula                         ROWS 8       ROWS 10
==================  ==============================  ===========  ============
index slices        8 · 6 · 16·ROWS, plus pointers  6,224        7,760
activation ingress  65 + LANES · ROWS/2 · 64        321          705
table builder       85 · LANES                      85           170
sequencer           counters, sideband, credits     about 120    about 120
drain collector     8 · (1 + 97) + 8 · 96 + 97      about 1,660  about 1,660
APB, CDC, resets    registers, hold, synchronizers  about 260    about 260
total               all of the above                about 8,670  about 10,680
==================  ==============================  ===========  ============

That is about 3,160 um² of flops at 8 and 3,890 um² at 10. The RTL uses two FIFO entries per slice, so a slice holds four stages (647 registers at ROWS = 10). This accounts for most of the difference between the estimate and the 8,219 registers and 16,918 cells of the synthesized top at ROWS = 10 (runs/trial_synthesis.rst).

Tile layout
~~~~~~~~~~~

- Pins on the north and south edges only, on M5, with M3 where an edge runs out of tracks. East and west edges carry no signal pins.
- PE rows run west to east, row 0 at the north. Column c's index pins sit above column c, and each delay stage is placed by the row it feeds, so each cycle's wire is one row pitch.
- The table bus enters at the west end of the north edge and runs down over column 0. Shadows shift east along each row.
- ``clk``, ``rst_n`` and the scan inputs enter at the centre of the north edge.
- Accumulators and the drain buffer lie along the south edge, with ``drn_*`` and ``scan_out`` pins below them.
- Signals route on M1 to M6.

Top layout
~~~~~~~~~~

The eight tiles stand in one row, all R0, tile t at the west of tile t+1. The channel between neighbours is at least 4 um, and the tile pitch is rounded up to a multiple of 1.728 um, the common step of the 0.054 um sites and the M1 to M7 track pitches, so every tile sits on the same track phase. The channels carry the top's power straps and the few signals between the bands, and the 10 um limit leaves room to widen them if the router needs it.

- The north band holds each tile's index slice right above it, the activation ingress, table builder and sequencer at the centre, and the APB and CDC logic at the west end.
- The south band holds the per-tile drain capture registers below their tiles, and the drain collector and result FIFO at the centre.
- Activation and index pins are on the north edge (each tile's index pins above its slice), result pins on the south edge, and APB, clocks, resets and test pins on the west edge.
- The top routes signals on M1 to M7, and over the tiles on M7 only.
- From release 1.3 on, the signal pins stay where release 1.3 placed them (``flow/lut_engine/pin_placement.tsv``, written from that floorplan). The pin placer orders pins within their stretches by the netlist, so the drain collector's change of release 1.3 alone moved 1,427 of the 1,557, and a fixed placement keeps the chip's wiring to the block from moving with the next change. The floorplan checks every pin of the file against its stretch (each tile's index pins above that tile, the activation and result ports about the centre, the rest on the west edge) and against the die edge, and stops on a pin off either, on a pin that is no port and on a port left out. A change of the port list, of a port's width or of ROWS, and any change that moves the outline or the tiles, therefore needs a new file, from a run with ``PIN_PLACEMENT`` empty, and is an interface change for the chip.

The die width is eight tile widths, seven channels and twice the x offset of tile 0, which starts at the 2.16 um core margin plus half a channel, rounded up to the 1.728 um step. The height is the core margin, the south band, 2.16 um of clear rows, the tile height plus 2.16 um of clear rows rounded up to whole 0.27 um rows, the north band and the core margin again. Each die edge must also keep 10 um from every bump centre line, so that no 20 um pad straddles it, and the floorplan script (``flow/lut_engine/floorplan.tcl``) moves tile 0 in by one step at a time until the width clears.

=====================  ==================================================================
top die, ROWS 10       as built on the routed tile
=====================  ==================================================================
tile outline           53.622 × 156.600 um
tile pitch, channel    34 × 1.728 = 58.752 um, 58.752 − 53.622 = 5.130 um
tile 0 offset          3 × 1.728 = 5.184 um, moved in by 3 steps to 10.368 um
width                  8·53.622 + 7·5.130 + 2·10.368 = 485.622 um
band heights (S, N)    13.50 um (capture 4.32 over the result FIFO 9.18), 24.30 um
tile rows              ceil((156.600 + 2.160) / 0.27) = 588 rows, 158.76 um
height                 2.16 + 13.50 + 2.16 + 158.76 + 24.30 + 2.16 = 203.040 um
bumps (VDD, VSS)       40 (20, 20), 10 columns by 4 rows, centres 25 to 475 and 25 to 175 um
=====================  ==================================================================

At 475.254 um, the width without the move, the east edge would stand 0.25 um past a bump centre line, so the pads of the last column would straddle it. The height clears the bumps as it is (the north edge is 28 um past the last row of centres). The bands are sized for their wiring (the index wires that turn down into the slices, the table bus, the drain OR chain) rather than for their cells, which fill 17% of the band rows before the scan swap. The first floorplan (runs/ir_grid_study.rst) used the earlier tile estimate of 56 × 168 um and gave 489.728 × 214.650 um. These figures replace it.

Crossings of the tile row
~~~~~~~~~~~~~~~~~~~~~~~~~

Every net between the north and south bands crosses the tile row, 160.92 um from the south band's top row to the north band's lowest, where the top has no rows and no cell can stand. ``make crossings LEVEL=lut_engine`` lists each such net of a saved stage with its driver, its far loads, its length, the worst path through it at SS (setup) and FF (hold) and the slew at its far end. On the routed layout of release 1.2 (run 57) 223 nets crossed:

=============  =====  ============================================  ====================================  ====  ==========  ========  =======
signal         from   launched by                                   captured by                           nets  longest um  setup SS  hold FF
=============  =====  ============================================  ====================================  ====  ==========  ========  =======
drain credits  south  pop decode (cursor, poppable, reserved)       ``u_seq_ctrl.credit``                 10    191.2       70.3      90.1
job end        south  ``u_drain_collect.job_done``                  busy and JOBS_DONE in ``u_apb_regs``  1     173.5       185.1     131.1
start          north  ``u_apb_regs.start``                          drain collector counters              12    178.9       88.5      113.1
block count    north  ``u_apb_regs.cfg_blocks``                     ``blocks_left`` through a decrement   9     178.6       113.0     94.1
final beat     north  ``tile_valid``, ``tile_last``, ``tile_slot``  ``written_valid``, ``written_slot``   5     180.2       275.8     96.1
core reset     north  ``u_core_reset.u_sync.q``                     drain collector, ``res_valid``        16    260.4       81.2      77.3
scan enable    north  port ``scan_en``                              south band scan flops, clock gates    104   232.0       shift     302.4
scan chains    both   tile ``scan_out``, top scan flops             tile ``scan_in``, top scan flops      64    177.2       116.7     127.0
detours        south  ``reserved``, ``cursor_tile``                 ``drn_pop``                           2     261.2       118.1     118.0
=============  =====  ============================================  ====================================  ====  ==========  ========  =======

Slack is in ps from the flow's extraction of run 57 with the tree as built. Repair had split most of these nets into chains of buffers that stood in one band or the other, so one signal crossed the row up to three times (the credits, the scan enable), and nothing but the routed ECO's near-failing rules watched their slew. The credits were decoded from the pop in the south band and captured in the north band in the same cycle, and they missed sign-off setup at placement seeds 2 and 3 (runs/top_seeds.rst).

From release 1.3 every crossing runs register to register, with one planted span between:

- The drain collector registers the credits, so they leave a register in the south band (Throughput and drain overlap above). Its block counter loads the configured count as it is, and the final-beat flag is the sequencer's ``tile_last`` register alone, so no logic is left between the bands on any path of the data flow.
- Before the span is planted, the buffers that placement's repair put on a crossing net are taken out, a gate on a crossing goes to the band of the registers that it feeds (or, where these lie in both bands, of those that feed it), and a gate whose loads lie in both bands, such as a term that synthesis shared between the sequencer and the drain collector, is copied into the far band for its far loads. A copy takes an input that an earlier copy drives from that copy's original instead, where the original stands in the new copy's band, so a chain of shared gates such as the reset's inverters crosses once. The nets to plant are chosen before any receiver is placed (runs/top_relayout.rst). At release 1.3's first placement this took 396 buffers out, moved 3 gates and copied 13.
- Every net that then leaves a register, a tile pin or a port (or the inverter after a register's QN output) for the far band gets a driver at the edge of its own band and a receiver at the edge of the far band, both over the channel or outer margin nearest the run from the driver to its far loads. The receiver takes every far load and the driver takes only the receiver, so the span carries one wire. Both cells and the span are kept from repair and fixed once legalized (``flow/lut_engine/crossings.tcl``).
- Repair during placement holds every functional crossing to the period less the 120 ps of skew allowed across the hierarchy, since ideal clocks see the two bands together and their trees are matched only to the tiles.

Three kinds of crossing keep a gate at the capturing end, and each gate is the capturing register's own:

- The core reset reaches each south band register through that register's synchronous reset gate, and ``res_valid`` through the port's reset gate, which the reset rules require (doc/interface.rst, Resets).
- ``start`` reaches the drain collector's counters through their load selects.
- ``scan_en`` comes from a port and reaches the south band through buffers only, because a registered copy would stop the gated clocks in mid-shift (Scan above). It is timed in shift alone, at 10 ns.

The scan chains cross from each tile's ``scan_out`` on the south edge to the next tile's ``scan_in`` on the north edge, and from the last tiles to the top's scan segments. They are register to register and are timed in shift, at 10 ns.

Span sizing
^^^^^^^^^^^

A span is the crossing's whole length, since no repeater can stand between the bands. Over the tiles the top routes on M7 alone, whose wire has 12.5 Ω and 0.147 fF per um, the least RC of the signal layers. Counting a distributed wire's 10 to 90% edge as 1.1·r·c·L² and the driver's as the slope of its output transition against load (1.06 ps/fF for BUFx12f LVT at SS), the slew at the receiver is about

    s(L) = 12 ps + 1.06·(0.147·L + 1.2) ps + 2.02·10⁻³·L² ps  (L in um).

It reaches the 0.32 ns limit at 353 um on M7, 266 um on M5 and 209 um at the placement estimate's average layer (32.3 Ω and 0.173 fF per um). The driver and the receiver stand over the same channel, so a span is the distance between the band edges and whatever legalization adds. The routed spans of release 1.3's seeds are 161.9 to 172.7 um, with 60 to 116 ps of slew at the receiver (s ≈ 105 ps at 172 um on M7), so one span on a BUFx12f serves on any layer that the router chooses, with a BUFx6f receiver for the far loads. Delay-optimal repeaters would stand every 60 to 70 um, but no row is there. From the driver's input to the receiver's output a span takes 94 to 108 ps at SS, which the crossings' setup margins absorb.

The same delay carries hold. In release 1.3's crossing report the south band's registers saw the clock 50 to 68 ps after the north band's at FF (68 ps for the core reset, which leads its tile by 25 ps by design); in release 1.4 flat timing puts every register of ``clk`` within 35.7 ps at FF (run 72, design review K4), and the north-to-south crossings hold by their launch delay and the span, 52 to 66 ps at FF. Their worst hold slack is 64.3 ps over the three seeds (``make crossings STAGE=route_eco``). The spans are kept from repair, so hold repair never lengthens them.

Placement gate
^^^^^^^^^^^^^^

``make top_timing`` reads the placed layout and decides whether it goes on to the clock tree. Run 58 passed the gate as it was (WNS no worse than −35 ps at ideal clocks) and missed sign-off setup by 27.6 ps, because the gate left out three things:

- the bands' clock arrivals. The two bands' trees are matched to the tiles, not to each other, and at seed 2 the credit's launching register saw the clock 68 ps after its capturing one,
- the crossing wires as routed. The placement estimate prices every wire at the average layer's resistance, 2.6 times M7's, so it can neither read a span's slew nor its delay,
- crossings left to the routed ECO, whose rules act only on paths within 40 ps of failing.

The gate now passes a placement only when all of these hold:

- WNS at ideal clocks on the placement estimate no worse than −35 ps (the budget table below),
- no crossing that is not a planted span,
- every path through a span, on a global route of the placement and with ``scan_en`` and ``test_mode`` at 0 as in sign-off's function mode, keeps at least 120 ps of setup slack, the skew allowed across the hierarchy. A path from or to a data port keeps at least 35.5 ps, the port skew within which sign-off holds its registers to the mean clock that the port's budget counts from (the core reset to ``res_valid``, for one),
- the slew at every span's far end on that global route within the 0.32 ns limit divided by 1.2 (266.7 ps), since sign-off's extraction has read nets up to 20% slower than the global route estimate (flow/lut_engine/global_route.tcl). On the spans themselves the global route is the pessimistic one: 190.8 to 204.7 ps there against 104 to 116 ps extracted.

The margin of 120 ps counts the skew between the bands but not the 5% derate on their unshared clock paths, about 22 ps on 436 ps (design review, C1). At seed 1 the bands stood 77 ps apart on the ``start`` crossing (36.8 ps after the reconvergence credit). At seed 2 the gate read every register-to-register crossing at 142 ps or more, and ``start`` to ``blocks_left[0]`` kept 71.1 ps on the routed layout, so that crossing gave up about 71 ps of the 120. A margin with the derate added (about 145 ps) would have failed seed 1, which closed at sign-off.

Power grid and IR drop
----------------------

Bumps are fixed. Their centres are at (25 + 50i, 25 + 50j) um from the die's lower-left corner for every such point inside the die, VDD where i + j is even and VSS where it is odd. Each is a 20 um square pad, fed at the crossings of its own rail's M9 straps. Same-rail bumps are 70.7 um apart on the diagonal, and the tile pitch is not a multiple of 50 um, so every tile instance sits under a different bump pattern.

- Tile: M1 and M2 rails, M5 straps 0.216 um wide every 2.16 um and M6 straps 0.288 um wide every 5.4 um. The M6 straps are the tile's power pins.
- Top: the same rails for the top's own cells, M7 straps 0.544 um wide over the whole die that land on every tile M6 strap they cross, and M8 and M9 meshes from the bumps. M8 and M9 carry power only, with 2 um straps at 10 um per rail.

The IR limits are percentages of the typical-corner supply (0.70 V), because power and IR are evaluated at the typical corner. Static drop scales with current, so 3% at 1.25 times the virus power is 2.4% at the virus power. We give 0.6% to the tile (from its M6 pins to its cells) and 1.8% to the top (from the bumps to the tile pins and the top's cells). Sign-off checks each level at the virus power. A project script adds, for each of the eight instances and each rail, the top's drop at that instance's pins to the tile's own drop, scales by 1.25 and compares the result with 3%.

Our estimate of virus power is 20 to 30 mW per tile at TT, which is 2.4 to 3.6 W/mm² over the placed tile's die. The tile's M5 and M6 straps are sized for 0.6% at 5 W/mm². The flow's drop analysis of the placed tile, with an input activity of 0.2 instead of the virus workload, gives 0.44% on VDD and 0.46% on VSS against 0.6% (runs/tile_placement.rst). That analysis counts against the slow-corner supply (0.63 V), and sign-off's figure at the virus power replaces it.

A mesh of ordinary strap width does not hold the top's 1.8% at this density with bumps 70.7 um apart per rail, so the M8 and M9 straps are wide and dense as above. A static IR run on the first top floorplan at 1.25 times the estimated virus power (runs/ir_grid_study.rst) sized the grid before routing, with a stand-in for the tile.

====================================  ===============  ===============  =====
result at 1.25 times virus power      VDD              VSS              limit
====================================  ===============  ===============  =====
top, worst node                       12.9 mV, 1.85%   13.8 mV, 1.97%   2.25%
worst instance, tile budget of 0.6%   2.22% (tile 0)   2.31% (tile 0)   3%
====================================  ===============  ===============  =====

The instance figures add the tile's budget of 0.6% in place of its own drop, which was not measured for that run, and the stand-in has the earlier outline of 56 × 168 um. The routed top and tile replace the study: sign-off measures each level at the virus power on the real layout, and ``make ir_maps`` draws the combined drop of every instance (runs/ir_maps.rst). Hot spots are cleared with added straps and vias and by spreading clock buffers, with routing and timing held.

On the routed top the drop first came to 1.87% on VDD and 1.95% on VSS, at piles of clock buffers that the tree builder had left at the edges of the sequencer region. Wider M7 straps took 0.2 to 0.3 points off but moved timing (runs/top_signoff.rst). Spreading the buffers among their loads cleared both hot spots with the grid unchanged. On release 1.1 (run 55), with the stronger virus of the power ratio, sign-off gives 1.42% on VDD and 1.36% on VSS, and every instance rail holds at 1.64% or less at 1.25 times the virus power (runs/ir_maps.rst, which also gives each instance before and after that fix).

Grid ECO
~~~~~~~~

Release 1.2 adds metal to the grid of release 1.1 as an ECO on the released databases (``eco/``). Cells, placement, signal pins and the release's wires stay, and only the signal wires that the new metal displaces are routed again. The tile's M6 power pins gain the two segments below, so the ECO writes the tile's abstract and timing views again, and the top reads them. The figures below are estimates from sign-off's own solver and currents of release 1.1, run on the released layout with the metal added, before the ECO was routed. Sign-off's figures on the ECO'd layout are in runs/grid_eco.rst.

The tile's worst drop is at the index input buffers packed under the dense pin field at the west of the north edge, 1.46 mV on VDD and 1.43 mV on VSS at the virus power, about fifteen times the tile's median. Their current enters through the M1 and M2 rails of the top rows. It reaches them from the last M6 pair (VDD at y = 153.18 um, VSS at 152.79 um) up 2.1 to 2.7 um of the 0.216 um M5 straps, at 2.1 Ω/um, and then through one rail via stack at each strap, whose single V4 cut (11.8 Ω) makes about 19 Ω a stack. The M5 columns above the straps are the north-edge pins' access, at 0.096 um pitch, so no M5 can be added there.

- Two M6 segments, one a rail, each 0.288 um wide with 0.096 um between them as in the tile's M6 pairs, span x = 9.91 to 25.54 um over the field. The VSS segment ends at the top of the VSS M5 straps (y = 155.53 um) and the VDD segment 0.384 um lower, inside the VDD straps, so each joins its straps with the grid's own V5 arrays and no M5 is added. The segments become part of the tile's M6 power pins, and the top lands its M7 straps on them.
- That takes the M5 climb out of the path of the two top rows and leaves the rails and stacks. Sign-off's solver gives 1.09 mV on VDD and 1.04 mV on VSS (0.156% against 0.208%), the goal in the ECO's configuration. That is more than the climb's share of the series path above (at most 19% on VDD and 23% on VSS), because the tile's sign-off takes every M6 pin as an ideal supply, the new segments too. Part of the saving thus moves to the top's side, where the per-instance figure counts the top's drop at one node near the tile's centre, not at the landings on the segments. The instance figures keep well over a point of margin, so we take that as it is and list it.
- We add no stacks into the pin field. A trial that doubled every via of the top rows' stacks took VSS to 0.96 mV and left VDD where it was, which more likely shows that the solver merges vias at one place than that the stacks carry nothing, so it decides nothing.
- With the 0.072 um spacing to wide M6, the segments block 13 to 14 M6 tracks over the top rows across 15.6 um, of about 49 between the last pair and the north edge. 16 signal nets had wires there and are routed again, index and table nets among them. Sign-off's setup and hold of the ECO'd tile and flat timing are in runs/grid_eco.rst.

The instances differ by the top's part, which is the mesh between the bumps and the tile pins. The tile draws its current (about 32 mA per rail at the virus power) over its whole footprint, through about 290 M7 landings per rail on its M6 straps. The M8 mesh carries it east and west at 0.401 Ω/sq × 10/2 = 2.0 Ω/sq per rail, the M9 mesh north and south at the same, helped by M7.

- M8 allows no strap wider than 2 um, and a strap of 1 um or more keeps 1 um from a 2 um strap. So each 3 um gap of the mesh takes one 1 um strap, on the net of the strap below it. Each rail then has 3 um of M8 in every 10 um, and its east-west resistance falls to 1.34 Ω/sq. M8 density rises from 40% to at most 60%.
- The new straps join every M7 strap of their net that they cross with 13 × 7 V7 cuts and every M9 strap with 8 × 18 V8 cuts, at the grid's cut pitches. A rail's M8 straps then stand 2.5 and 7.5 um apart in turn, so the current that a tile draws over its footprint runs at most 3.75 um along an M7 strap to its rail's M8, instead of 5 um.
- Where a new strap would cross an M7 clock wire of the top it stops 0.4 um short of it. Run over them, the straps slowed the top's branches to the tiles and the drain registers by 1 to 2 ps and cost 1.5 ps of the drain port bound on flat timing. Pieces that land on no strap are left out. 442 pieces remain.
- The M7 straps land on the tiles' new segments, three for each segment, 48 V6 arrays in all. No M7 track is taken, since the landings lie under M7 power straps.
- Denser via arrays between the meshes take almost nothing off. The mesh's own arrays have 182 V7 cuts (0.045 Ω) and 306 V8 cuts (0.021 Ω) a crossing, and each landing on the tile has 28 V6 cuts (0.29 Ω) for about 0.11 mA, 0.03 mV.

The release column is sign-off's own figure on run 55. runs/ir_maps.rst gives all sixteen instance rails before and after, from sign-off's reports.

=============================  ============  ============
top, at the virus power        release 1.1   ECO estimate
=============================  ============  ============
worst node VDD                 9.93 mV       9.33 mV
worst node VSS                 9.52 mV       8.89 mV
tile 2 VSS, at its pin node    7.75 mV       6.55 mV
tile 1 VDD, at its pin node    6.95 mV       5.69 mV
=============================  ============  ============

The top's own peaks in the north band (the core clock's input buffer at the west edge on VDD, a table bus buffer at (198.3, 178.2) um on VSS) lie near bumps of the other rail, 68 and 27 um from the nearest of their own. The M8 pieces serve them too, but less than the instances, because the clock trunk's wires cut the north band's new straps into short pieces.

Clock tree
----------

- ``clk`` enters on the west edge, passes ``clk_mux`` and reaches a root at the centre of the north band. From there the top's tree runs along the north band to the eight tile clock pins and the north-band flops, and down the central channel to the south band.
- Each tile has its own tree from its north-edge pin down the strip.
- The top's tree is balanced to the clock latency of the tile's port registers, not to the tile's mean insertion delay, because every index, table and drain bit crosses the tile edge register to register. North-band registers are matched to the tile's north port registers and south-band registers to its south port registers.
- Each tile port register and the top register facing it are clocked within 20 ps of each other at SS and FF on flat timing. With the tile's port budgets below, that keeps every tile pin net to at most two hold buffers.
- Skew is at most 60 ps inside a tile and 120 ps across the hierarchy, measured on flat timing.
- Clock buffers are spread and kept off the densest PE rows, where they would add to the IR hot spots.
- ``apb_clk`` has a small tree at the west end of the north band, behind its own ``clk_mux``.
- Each ``clk_mux`` is an inverter and an AND-OR kit cell, so case analysis on ``test_mode`` stops the unselected clock. A mux left to synthesis became an OA222 whose consensus term passed ``scan_clk`` in function mode.
- The trunk is our own: from the core mux at the centre of the north band, equal halving branches run along the band to one tap above each tile's clock pin, and each tap feeds a second tap in the south band below its tile. A tap drives its tile's pin directly.
- The top's registers are grouped by tile column and band, and each clock gate is a branch of its own. A chain of delay cells in front of each branch matches its registers' mean arrival to the tile's port registers, which see the clock the middle of the tile view's shortest and longest clock tree paths after the pin, plus the offset of the port group that the branch faces. The tile's views give that offset for the index, broadcast and drain groups at each corner. The matching is done on the placement and again on the global routes, to within half a delay cell (9 ps). A branch later than its tile is fed from higher up the trunk.
- The chains of the branches that face the tiles are SLVT delay cells. They slow down from FF to SS by 1.69 times, close to the tile's tree (1.66), where LVT cells slow down by 1.83 times and left such a branch 9 ps early at FF once it met its tile at SS.
- The trunk's cells first take the threshold flavour that brings the eight tile clock pins closest together at the worse of SS and FF, since the broadcast registers face every tile. The cell of each facing chain nearest its group and each leaf buffer below the group driver then take the flavour that brings their registers nearest the tile. This trim is done on the global routes, where a leaf may also take another size of the tree's buffers ahead of legalization, and again on the extracted routes, where it keeps each cell's footprint and moves no wire.
- Registers on paths from or to the data ports form groups of their own, matched like the rest, so that they stay within the port skew of 35.5 ps.
- The core reset synchronizer leads its tile by 25 ps, because its paths to the drain counters at the far side of the tile row are the top's longest. It also reaches ``res_valid`` through the port's reset gate, so its lead stays within the port skew of 35.5 ps.
- In shift both trees carry ``scan_clk``. A chain of delay cells on the APB mux's ``scan_clk`` input matches the APB tree to the core tree there, so the functional paths between the two trees hold in shift without buffers that would break their bound in function.

With the tree builder's own structure the routed registers spread over 110 to 190 ps and the boundary pairs differed by up to 132 ps (runs/top_signoff.rst). The structure above, with the broadcast registers in one group aimed at the middle of the tiles, and the branches that face the tiles matched at SS and FF together, brought the boundary pairs to within 18.8 ps at SS and 17.5 ps at FF on run 41 (runs/top_matching.rst). Run 50, with LVT chains and the trim of one cell a branch, had 20.4 ps at SS on one of 3,504 pairs and 15.0 ps at FF (runs/tile_port_hold.rst). With the port group offsets, SLVT chains and the leaf trim, run 53 had 19.8 ps at SS and 19.4 ps at FF, bounded by the broadcast registers against tiles whose clock pins stood 7.6 ps apart. With the trunk trim as well, run 54 had 10.4 ps at SS and 14.7 ps at FF, with 41.9 ps of skew across the hierarchy (runs/flat_closure.rst). With the leaf size trim on the global routes, release 1.4 (run 72) has 14.8 ps at SS and 9.9 ps at FF, with 34.8 ps across the hierarchy (runs/top_relayout.rst).

Tile port budgets
~~~~~~~~~~~~~~~~~

Every tile pin but the clock and scan pins joins a tile port register to a register of the top. The tile is signed off alone, so its constraints carry what the top guarantees on its side of each crossing. The maximum delays give the top 40% of the period. The minimum delays are derived here at FF, where hold binds, with figures from run 41 (``make flat_timing``) in brackets. We write:

- Q for the top's side of an input crossing, from the launching register's clock pin to the driver of the tile pin, with early derates,
- s for the boundary skew, capture less launch arrival, at most 20 ps,
- p for the top's part of the tile's clock path after it parts from the clock path of the top's register,
- o for a port register's clock arrival less that of the reference register from which the tile's constraints count (the register nearest the mean arrival),
- h for the hold time of the top's capturing register,
- c for the reconvergence credit that the tile's view gives an output path on the tree that its register shares with the reference register.

Skews and offsets are taken on underated arrivals, the midpoint of early and late.

In its own timing the tile launches an input at the reference register's early arrival plus the minimum delay d and captures it at the port register's late arrival, with the 5% derates on both tile clock paths. Flat, the top register launches at its own early arrival plus Q, and the derates apply to each clock path from the point where the two part. The tile's view must never show more slack than flat timing, which gives

- d_in ≤ Q − 0.95·s − 0.1·p + 0.95·o_min for inputs,
- d_out ≤ −h − 1.05·s − 1.05·o_max − 0.1·p − c for outputs.

The derates on the unshared clock paths are counted once. The tile's view takes those on the tile's own tree, and the terms in p take the top's part. The view gives an input no reconvergence credit between the reference and the port register, but it gives an output up to c = 5.3 ps (``drn_data[22]``, tile view at FF).

=========  ====================================  ================  =======  =========  ======
crossing   tile pins                             top side          p        o          d
=========  ====================================  ================  =======  =========  ======
beside     ``idx_data``, ``rst_n``, ``drn_pop``  Q ≥ 35 ps (42.6)  3 ps     ≥ −3.5 ps  12 ps
broadcast  ``tbl_*``, sideband                   Q ≥ 55 ps (65.8)  ≤ 90 ps  ≥ −3.5 ps  23 ps
outputs    ``drn_valid``, ``drn_data``           h ≤ 3 ps          3 ps     ≤ 4.3 ps   −35 ps
=========  ====================================  ================  =======  =========  ======

The index slice, the reset copy and the pop register of a tile have their clock part from the tile's at the trunk tap above it, so p is the short wire to the tile's pin. The table builder and the sequencer feed all eight tiles from tile 4's tap, so their clock parts from the outer tiles' at the trunk root (p about 90 ps) and from the inner tiles' lower down (25 ps for tile 5 at FF). ``make flat_timing`` checks the whole bound for every tile pin with its pair's own Q, s, p, o and h, and takes c from the tile's view. At SS the top side doubles while s stays, so FF binds for inputs, and for outputs SS gives about the same bound (h ≤ 5 ps, o ≤ 2.3 ps). The scan inputs keep a minimum delay of 0. The chains pass from tile to tile between scan flops whose skew has no budget, and that hold is timed at the top in shift mode only, since the function mode makes hold to every tile's ``scan_in`` a false path. The Q budgets are the top's side of the contract, and ``make flat_timing`` holds the top to them. At SS, where the broadcast clock path to the tile is about 150 ps after it parts, the same bounds need Q ≥ 36 ps beside the tile and Q ≥ 62 ps for the broadcast pins.

The hold buffers follow from the same terms. In its own view a tile input needs 1.05·o, 5% of both tile clock paths (13 ps at FF on trees of about 130 ps), the 8 ps hold uncertainty, the register's hold time (up to 8 ps) and the tile's repair margin of 8 ps, less d and the port's input buffer (about 12 ps). For a pin beside the tile at o = 8.3 ps that is 22 ps, or two BUFx2 of about 12 ps at FF. An output needs 13 ps of derates, 16 ps of uncertainty and margin and 35 ps for d, less its own path of about 60 ps at FF (clock-to-output 36 ps, an inverter and the output buffer), so at most one buffer. The first plan's figure of about one buffer set the skew budget against the 6.5 ps of margin that an LVT flop leaves and left out the derates and the hold uncertainty. The budget is therefore two hold buffers on a tile pin net, and flat timing checks it. Hold repair on the global routes strings BUFx2 of about 12 ps where the routes give more delay than it reads, so the tile's ECO on its extracted routes keeps the first two buffers of a longer chain, sized to BUFx4 of about 17 ps, and removes the rest, as long as the path keeps its 8 ps of margin at both corners.

Verification
------------

The specification and the Python reference model (``model/lut_model.py``) come before the RTL. The model works at full width for any even ROWS from 4 to 10. Its tests (``model/test_lut_model.py``) check hand-computed cases, the extreme patterns, the index encoding, a direct dot product, the 24-bit wrap and the stall schedule. ``model/gen_cases.py`` writes the directed vector files in tests/cases.

The top-level testbench is written from the interface specification by someone other than the RTL's author. It is self-checking against a scoreboard that follows the model. Its runs are selected by ``+test=NAME``.

===========  ========================================================================================================
run          checks
===========  ========================================================================================================
extremes     vector cases r1_b1_n1, r1_b1, r1_b4, r1_pos_b1 and rand_b2 against their result files
sustained    B = 2, narrow activation distribution, K·B ≥ 9, prints ``FIGURE throughput_pct N``
virus        B = 1, random activations, index beats each the complement of the one before from a random beat at each K-step, K ≥ 9, prints ``FIGURE throughput_pct N``
planes       eight jobs back to back over every B from 1 to 4, with the next job's beats waiting at the ports
stalls       seven jobs with random valid and ready rates on both sources and the sink, each rate at 10% in one job
drain_stall  back-pressure (``res_ready`` low 1, 3, 20 cycles near block ends) and the block period at K·B = 8, 9, 10
late_act     activations held back, so tables and the swap rule wait for them
apb          every PSLVERR case, reads of every register, configuration while busy
reset_core   ``rst_n`` alone in mid-traffic, at minimum length, first access after release, and under a pending read or write during a job
reset_apb    ``apb_rst_n`` alone in every phase of a transfer, first access after release
reset_both   both resets from a random start state
scan_clock   ``test_mode`` = 1 and ``scan_en`` = 0, both trees on ``scan_clk``, APB, resets and two jobs
===========  ========================================================================================================

The bench takes ROWS as a parameter of its own, for its widths and expected results, and reads it back from INFO at the start of every run, so a bench built at a ROWS other than the design's fails every run. The ROWS = 8 bench sets its parameter and ``LUT_ROWS`` to 8. ``make test`` builds it at ROWS = 10 and at ROWS = 8, the value the requirements plan on, and runs all twelve runs at both, each on the vector files of its own ROWS. At ROWS = 8 the case r1_b1_n1 (every activation −128, every index 8, B = K = N = 1) must give 4,096 on every output channel.

``make lint`` lints the top's RTL with the bench's cell models at ROWS 4, 6, 8 and 10 with every Verilator warning enabled, and fails on any warning. The intended warnings are waived one by one in ``tb/lint.vlt``, each by rule, file and message, with its reason. ``make lint`` and ``make rows_apart`` also give ROWS = 8 to the top and to the tile, each as a top parameter and as an instance's parameter (tests/cases/rows_apart), and set ``LUT_ROWS`` to 9, 12 and 2, and require each of these eight cases to stop with an error that names ROWS, in lint, in the four-state simulator and in synthesis. On the release 1.4 RTL, whose two levels still had a ROWS parameter, all twelve override cases elaborated, and without the range check all twelve cases of an odd or outside ROWS did. ``make lint`` also fails if any file in rtl/ declares ROWS or LANES as a parameter rather than a local parameter, which it found in eight files of the release 1.4 RTL.

All runs carry a handshake monitor that fails any transfer at an edge where its domain's reset is asserted, and an assertion that ``idx_ready`` stays high from a job's first to its last accepted index beat whenever K·B ≥ 9 and every source and the sink are ready. Only ``sustained`` and ``virus`` print the throughput figure, since sign-off requires 100 in every run that prints it. All twelve runs pass at ROWS = 10 in the simulator and in the sign-off bench check, and both throughput figures are 100. Sign-off power and IR use the ``virus`` run, which must draw at least 1.3 times the standard-cell power of ``sustained``.

The ``reset_core`` run also resets the core under a read of KSTEPS, a read of STATUS and a refused write of BLOCKS, each pending during a job, with the fall of ``rst_n`` stepped from the transfer's setup phase to past the core's answer. Each must end with PSLVERR or with the core's answer, and the registers must read their reset values afterwards.

A thirteenth test, ``reset_order``, applies the two resets one after the other in either order, or together with ``rst_n`` released first. It then checks the reset values, that ``act_ready`` and ``idx_ready`` stay low without a START, and a job. ``make reset_order`` runs it in a bench of its own, in which a bound module starts the APB side of the configuration crossing in each of its four states with a write of 1 to CTRL requested, a power-up state that no port can set. It is not among the sign-off runs, because sign-off allows twelve.

Sign-off's mutant check catches every one of its 30 mutants at the top and 19 of its 20 control mutants (run 36). The survivor holds the reset of the sideband pipes of one tile column at 1, so that the valid, swap, first and last stages are not cleared. The pipes shift in the tile's port registers every cycle, and those are cleared by the same reset, so the shortest legal core reset of 64 cycles flushes all nine stages with zeros. No run that keeps to the reset's minimum length can tell the mutant from the design, and we list it here rather than write a test that breaks that rule.

Our own scripts cover what sign-off does not measure: a scan shift simulation through every chain of every tile and the top, a four-state simulation in which no control output is unknown after reset, flat timing across the hierarchy, boundary and tree skew, utilization and channel width, SLVT share, per-instance IR at 1.25 times the virus power, and a timing run on the routed netlist with ``scan_en`` free at SS and FF to check shift hold on the clock-gated flops.

Budgets
-------

==================================  ====================================================================  ================================
item                                budget                                                                checked by
==================================  ====================================================================  ================================
cells                               tile 22,730 and top 16,918 at ROWS 10, ceiling 60,000 each            sign-off size, trial synthesis
setup and hold uncertainty          21 ps and 8 ps                                                        sign-off constraints
PE path and accumulator path at SS  WNS no worse than −35 ps at first placement, positive at sign-off     placement timing, sign-off slack
index-to-accumulator latency        ROWS + 2 = 12 (limit ROWS + 3 = 13)                                   RTL structure, tile assertions
table refresh                       5 cycles (limit 8)                                                    RTL structure, tile assertions
boundary clock skew                 20 ps tile port register to facing register                           own script on flat timing
skew                                60 ps in a tile, 120 ps across                                        own script on flat timing
utilization, channels               62% tile, 10 um                                                       own script
SLVT share                          28% of cells at each level                                            own script
IR drop                             tile 0.6% and top 1.8% at virus power, 3% per instance at 1.25 times  sign-off IR, own script
throughput                          100% of index beats in sustained and virus                            sign-off goals
port budgets                        280 ps act and idx, 320 ps res, 2.5 ns APB                            sign-off port budgets
==================================  ====================================================================  ================================
