Engine interface
================

``lut_engine`` runs one job at a time. Software writes the plane count B, the K-steps per block K and the block count N over APB and writes START. The engine then takes the job's activation and index beats on two valid/ready ports and returns 64 result beats per block on a third. ``ROWS`` (PE rows per tile, even, 4 to 10) sets the width of the index port and the length of a chunk. It is 10 in this design, and figures that depend on it are given as formulas with their value at ROWS = 10.

Top ports
---------

===========  ===  ==================================  ========  ======  ============================================================
port         dir  width                               clock     budget  function
===========  ===  ==================================  ========  ======  ============================================================
clk          in   1                                   (clock)   none    core clock, period 0.709 ns or more
apb_clk      in   1                                   (clock)   none    APB clock, period 5.0 ns or more, any ratio and phase to clk
scan_clk     in   1                                   (clock)   none    shift clock, 10.0 ns, used when test_mode = 1
rst_n        in   1                                   async     none    core reset, active low
apb_rst_n    in   1                                   async     none    APB reset, active low
test_mode    in   1                                   static    none    0 in function, 1 in shift
scan_en      in   1                                   static    none    0 in function, 1 in shift
scan_in      in   8                                   scan_clk  none    chain inputs
scan_out     out  8                                   scan_clk  none    chain outputs (0 in RTL simulation)
act_valid    in   1                                   clk       280 ps  activation beat valid
act_data     in   64                                  clk       280 ps  eight INT8 activations
act_ready    out  1                                   clk       280 ps  activation beat taken
idx_valid    in   1                                   clk       280 ps  index beat valid
idx_data     in   128·ROWS (1,280)                    clk       280 ps  one 4-bit index per PE of all eight tiles
idx_ready    out  1                                   clk       280 ps  index beat taken
res_valid    out  1                                   clk       320 ps  result beat valid
res_data     out  96                                  clk       320 ps  four 24-bit sums
res_ready    in   1                                   clk       320 ps  result beat taken
apb_psel     in   1                                   apb_clk   2.5 ns  APB4 select
apb_penable  in   1                                   apb_clk   2.5 ns  APB4 enable
apb_pwrite   in   1                                   apb_clk   2.5 ns  1 for a write
apb_paddr    in   12                                  apb_clk   2.5 ns  byte address
apb_pwdata   in   32                                  apb_clk   2.5 ns  write data
apb_pstrb    in   4                                   apb_clk   2.5 ns  write strobes, must be 4'hF on a write
apb_pprot    in   3                                   apb_clk   2.5 ns  ignored
apb_prdata   out  32                                  apb_clk   2.5 ns  read data
apb_pready   out  1                                   apb_clk   2.5 ns  transfer ends
apb_pslverr  out  1                                   apb_clk   2.5 ns  transfer refused, no effect
===========  ===  ==================================  ========  ======  ============================================================

The budget is the input or output delay for every signal of the port, with a minimum of 0. Every activation, index, result and APB signal is registered at the port, so no input reaches an output in the same cycle. Each ready output (``act_ready``, ``idx_ready``, ``apb_pready``) and ``res_valid`` is its register ANDed with its domain's synchronized reset. ``test_mode`` and ``scan_en`` must be 0 for everything that follows, with one exception: with ``test_mode`` = 1 and ``scan_en`` = 0, ``scan_clk`` clocks both the core and the APB logic in place of ``clk`` and ``apb_clk``, and the engine then behaves as described at the ``scan_clk`` period. The clocks that ``test_mode`` does not select may run or be still. After a shift, ``test_mode`` and ``scan_en`` return to 0 and both resets are applied at their minimum length before the engine is used in function mode. ``res_valid`` never waits for ``res_ready``.

Transfers
---------

A beat moves on a rising edge of ``clk`` at which valid and ready are both 1. The engine does not require a source to hold a beat that was not taken, because only the handshake counts. Once ``res_valid`` is 1 it stays 1 with ``res_data`` unchanged until the beat is taken, unless the core reset takes effect first.

Beat formats
------------

Activations
~~~~~~~~~~~

Activation beat m of a block carries activations 8m to 8m+7 of that block, activation 8m+i in ``act_data[8i+7:8i]`` as a signed byte. A block has K·ROWS/2 beats. Chunk (k, r) is activations 4·(ROWS·k + r) to 4·(ROWS·k + r) + 3 of the block, called a0 to a3, and is used by PE row r in K-step k. Beat m holds chunk 2m in bits 31:0 and chunk 2m+1 in bits 63:32.

Activations restart at every block. The source sends all K·ROWS/2 beats of every block, in block order, even when the values repeat.

Indices
~~~~~~~

An index beat carries, for tile t, column c and row r, the index in ``idx_data[16·ROWS·t + 4·ROWS·c + 4·r +: 4]``. Within a job the beats run in the order block, K-step k, plane b (0 first), slot j (0 to 7), so beat ((n·K + k)·B + b)·8 + j of the job belongs to block n, K-step k, plane b, slot j. A block has 8·K·B index beats.

Index bits 2:0 select a table entry and bit 3 negates it. For the signs σ0 to σ3 of one weight plane over a0 to a3 (σ = 1 means weight −1), the index is {σ0, σ3⊕σ0, σ2⊕σ0, σ1⊕σ0}. All weights +1 give index 0 and all weights −1 give index 8.

===========  =====
σ0 σ1 σ2 σ3  index
===========  =====
0 0 0 0      0
0 1 0 0      1
0 0 1 0      2
0 0 0 1      4
1 1 1 1      8
1 0 0 0      15
===========  =====

Tables
~~~~~~

Entry e (0 to 7) of a chunk is a0 + s1·a1 + s2·a2 + s3·a3, where s_i is −1 when bit i−1 of e is set and +1 otherwise. Entries are 10-bit signed (−512 to 511). On the table bus inside the engine, entry e of a lane sits in bits 10e+9:10e of that lane's 80-bit word.

Results
~~~~~~~

Each block returns 64 result beats. Beat 8t + j of the block holds tile t, slot j, with output channel 32t + 4j + c in ``res_data[24c+23:24c]`` as a signed 24-bit number. Blocks return in order, so a job gives 64·N beats.

Arithmetic
~~~~~~~~~~

- PE value (11-bit signed): −entry when index bit 3 (neg) is set, else entry, computed as (entry ^ {11{neg}}) + neg.
- Column sum (14-bit signed): the sum of the column's ROWS PE values for one index beat.
- Output channel 32t + 4j + c of a block: the sum over k and b of 2^b · colsum(k, b, j, t, c), modulo 2^24 and read as signed.

``model/lut_model.py`` implements these definitions.

Registers
---------

The slave is APB4 with 32-bit data. ``apb_paddr`` is a byte address, registers are word aligned, and ``apb_pprot`` and the strobes of a read are ignored. All registers except INFO live in the core domain, and every transfer crosses to it and back, so every transfer has wait states. Their number is not fixed. It is 5 or 6 at the rated clocks and 8 to 10 in test mode, and fewer for a transfer refused by error 7 or 8. ``apb_prdata`` is valid only on a read that ends with ``apb_pslverr`` = 0.

=====  ======  ==============  ========  =========================================================================
addr   name    access          reset     fields
=====  ======  ==============  ========  =========================================================================
0x000  CTRL    write, reads 0  0         bit 0 START (1 starts a job, 0 does nothing)
0x004  STATUS  read            0         bit 0 BUSY, bits 31:16 JOBS_DONE (jobs completed since core reset, wraps)
0x008  PLANES  read, write     1         bits 2:0 B, legal 1 to 4
0x00C  KSTEPS  read, write     1         bits 15:0 K, legal 1 to 65535
0x010  BLOCKS  read, write     1         bits 15:0 N, legal 1 to 65535
0x014  INFO    read            constant  {8'd8 tiles, 8'd4 columns, 8'dROWS, 8'h01 version}
=====  ======  ==============  ========  =========================================================================

Unused bits read 0 and are ignored on a write. Only the field bits are checked for legality. INFO reads 0x08040A01 at ROWS = 10.

Errors
~~~~~~

A transfer that ends with ``apb_pslverr`` = 1 has no effect, except one abandoned by an APB reset (see Resets).

===  ======================================================================================================================
no.  transfer refused with PSLVERR
===  ======================================================================================================================
1    address not in the map, including any address with bits 1:0 not 0
2    write to STATUS or INFO
3    write with ``apb_pstrb`` other than 4'hF, at any address
4    write to PLANES, KSTEPS or BLOCKS while BUSY = 1
5    write to CTRL with bit 0 = 1 while BUSY = 1
6    write of B outside 1 to 4, K = 0 or N = 0
7    any read or write while the APB side sees the core in reset (see Resets)
8    an access phase (PSEL and PENABLE) whose setup phase the slave did not see, for example one held through ``apb_rst_n``
===  ======================================================================================================================

A read of CTRL returns 0 and a write of 0 to CTRL bit 0 ends normally and does nothing, also while BUSY = 1.

Jobs
----

Configuration and start
~~~~~~~~~~~~~~~~~~~~~~~

PLANES, KSTEPS and BLOCKS keep their values from job to job until they are written or the core is reset. A write of 1 to START while BUSY = 0 starts a job with the current B, K and N and sets BUSY. Configuration writes and START are refused while BUSY = 1, so a job's configuration cannot change while it runs.

Acceptance
~~~~~~~~~~

The activation and index ports take only the current job's beats. Beats offered before START or after the job's last beat are not taken.

- ``act_ready`` is 0 outside a job. During a job the port takes exactly N·K·ROWS/2 beats, and ``act_ready`` stays 0 after the last of them until the next START.
- ``idx_ready`` is 0 from START until the tables of the job's first K-step are in place. That needs all ROWS/2 activation beats of the first K-step, so no index beat is taken at or before the edge at which the job's (ROWS/2)-th activation beat is taken. The port then takes exactly N·8·K·B beats, and ``idx_ready`` stays 0 after the last of them until the next START.
- The activation source must not wait for index beats to be taken, since no index beat is taken before the first K-step's activations are in.
- Later K-steps wait for their activations in the same way, but their index beats may be taken first and wait in the index FIFO. Late activations stall the index port only once that FIFO is full, and never change a result.

Completion
~~~~~~~~~~

BUSY falls, and JOBS_DONE increments, two ``clk`` edges after the edge at which the job's last result beat is taken. Until then a START completes with PSLVERR like any other write during a job. A STATUS read returns BUSY and JOBS_DONE from one core cycle, so it shows either BUSY = 1 with the old count or BUSY = 0 with the new one.

Throughput and drain stall
~~~~~~~~~~~~~~~~~~~~~~~~~~

A final beat (last K-step, last plane) of a block may write a drain slot only after the previous block's result for that slot has been read from all eight tiles, and the result port takes one beat per cycle, so a block takes at least 64 cycles. When 8·K·B < max(ROWS + 60, 64) this holds back each block after the first. With ``act_valid``, ``idx_valid`` and ``res_ready`` at 1 in every cycle from START on:

- each block's 64 result beats are taken on 64 consecutive edges,
- the first result beats of consecutive blocks are max(8·K·B, ROWS + 60, 64) edges apart, which is a stall of S = max(0, max(ROWS + 60, 64) − 8·K·B) cycles per block,
- at ROWS = 10 there is no stall when K·B ≥ 9, and ``idx_ready`` then stays 1 from the job's first taken index beat to its last.

=====  ============
K·B    S at ROWS 10
=====  ============
8      6
9, 10  0
=====  ============

The index port shows the stall once the engine's index FIFO is full. Its depth is not part of the interface, so the stall is checked at the result port. The throughput figure of a run is floor(100·M / (e_M − e_1 + 1)), where M index beats of the job were taken at edges e_1 to e_M (counted in ``clk`` cycles). It is 100 whenever K·B ≥ 9 under the conditions above.

When ``res_ready`` is 0 the engine holds its results and no beat is lost or reordered. It stops taking index beats as its buffers fill and resumes without loss.

A result needs no later index beat, so once a slot's final index beat has been taken its result beats leave in order. The exception is slot 7 of every block but the job's last. Its final beat carries the swap to the next block's first K-step, so beats 7 to 63 of the block also wait for that K-step's ROWS/2 activation beats, and the activation source must not hold them back for the results.

Resets
------

Both resets are asynchronous inputs, active low. Each is synchronized by two flops in its own domain and then used synchronously, so both clocks must run while either reset is low. Edges are named from the first rising clock edge that samples the pin:

====  =======  =================================================
name  clock    first edge that samples
====  =======  =================================================
a1    clk      ``rst_n`` low
b1    clk      ``rst_n`` high again
c1    apb_clk  ``apb_rst_n`` low
d1    apb_clk  ``apb_rst_n`` high again
g1    apb_clk  ``rst_n`` low (APB side's copy of the core reset)
h1    apb_clk  ``rst_n`` high again
====  =======  =================================================

Minimum lengths
~~~~~~~~~~~~~~~

=========  ========================================================
reset      minimum low time
=========  ========================================================
rst_n      64 ``clk`` cycles and 8 ``apb_clk`` cycles (40 ns), both
apb_rst_n  4 ``apb_clk`` cycles
=========  ========================================================

The ``rst_n`` length lets the APB side see the core reset and drop any request before the core's request synchronizer runs again.

Core reset alone
~~~~~~~~~~~~~~~~

- Transfers on the activation, index and result ports can still complete at edges a1 and a1+1, and belong to the aborted job. None completes from a1+2 to b1+2. ``res_valid`` may fall with its beat not taken.
- The job is aborted. Every FIFO and pipeline is emptied, and beats in flight are dropped.
- BUSY and JOBS_DONE go to 0 and PLANES, KSTEPS and BLOCKS to 1.
- After release ``act_ready`` and ``idx_ready`` stay 0 until a START, and ``res_valid`` stays 0.
- The APB side keeps running and refuses transfers with PSLVERR while it sees the core in reset (below).

APB reset alone
~~~~~~~~~~~~~~~

- The core keeps running. A job in progress continues, and the activation, index and result ports are unaffected.
- Configuration, BUSY and JOBS_DONE are kept, because they live in the core domain.
- A transfer can still end at edges c1 and c1+1. None ends from c1+2 to d1+2.
- A transfer pending at c1+2 is abandoned. The core performs a request in one cycle once it sees it, so a write may or may not have taken effect. If the master still holds the access phase after release, it ends with PSLVERR. Software reads STATUS (and the register it wrote) afterwards.

Both resets give the union of the two. Their order and overlap are free. Whatever the state at power-up, once both resets have been applied, in either order, the core holds no request from before them.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

The outcome depends on the edge at which the slave samples the transfer's setup phase (PSEL = 1, PENABLE = 0).

=======================================  ================================================================================
setup phase sampled                      outcome
=======================================  ================================================================================
before c1+2, transfer not ended by c1+1  abandoned, may or may not have taken effect, PSLVERR if still held after release
from c1+2 to d1                          PSLVERR at its access phase after release, no effect
at d1+1                                  normal, or PSLVERR with no effect
at d1+2 or later                         normal
pending at g1, or sampled up to g1+2     normal or PSLVERR, core registers at reset values after
from g1+3 to h1 (core in reset)          PSLVERR, no effect
at h1+1 or h1+2                          normal, or PSLVERR with no effect
at h1+3 or later                         normal
=======================================  ================================================================================

"Normal" includes PSLVERR for the reasons in the error table.

Requests that meet
------------------

=========================================================  =====================================================================================================================
case                                                       outcome
=========================================================  =====================================================================================================================
configuration write while BUSY = 1                         PSLVERR, register unchanged
START while BUSY = 1                                       PSLVERR, no second job
START in the core cycle in which the last result is taken  the access still sees BUSY = 1 and gets PSLVERR; software reads STATUS and writes START again
two START writes back to back                              the first starts the job, the second gets PSLVERR unless the job ended in between
STATUS read while a job ends                               BUSY and JOBS_DONE from one cycle, never mixed
APB transfer while the core is in reset                    PSLVERR, no effect
access phase without a seen setup phase                    PSLVERR, not forwarded to the core, so a START is never performed twice
APB reset during a pending transfer                        abandoned, may or may not have taken effect, software reads STATUS
core reset during a pending transfer                       PSLVERR, or normal with the answer given before the reset if the core answered first, and the registers hold reset values afterwards
core reset in mid-job                                      job aborted, no further result beats, BUSY = 0 and JOBS_DONE = 0, a new job needs START
beats offered outside a job or before START                not taken
late activations                                           index port stalls, results unchanged
result port held off (``res_ready`` = 0)                   results held in order, index port stalls when full
drain read of an unwritten slot                            never happens: a slot is read only after the block's final beat for it has been written
stale tables or accumulators from an earlier job           no effect: the first K-step's tables are installed before the first index beat, and each slot loads on its first beat
=========================================================  =====================================================================================================================

Tile ports
----------

``lut_tile`` is instantiated eight times by the top. ``R`` is ROWS and ``L`` is LANES = ceil(ROWS/8). All ports except ``clk``, ``scan_en``, ``scan_in`` and ``scan_out`` are registered at the tile edge.

=========  ===  =====  =======  =====================================================================
port       dir  width  ROWS 10  function
=========  ===  =====  =======  =====================================================================
clk        in   1      1        core clock, not registered
rst_n      in   1      1        registered copy of the synchronized core reset, registered again here
scan_en    in   1      1        to scan flops and clock gate test enables through buffers only
scan_in    in   8      8        chain inputs, not registered
scan_out   out  8      8        chain outputs, tied low in RTL and stitched in the flow
tbl_valid  in   L      2        lane l carries a table
tbl_row    in   4L     8        row of lane l in [4l+3:4l]
tbl_data   in   80L    160      table of lane l in [80l+79:80l], entry e in [80l+10e+9:80l+10e]
idx_data   in   16R    160      index of column c, row r in [4R·c + 4r +: 4]
idx_valid  in   1      1        beat valid
idx_swap   in   1      1        install the shadow tables after this beat
idx_slot   in   3      3        slot j
idx_plane  in   2      2        plane b
idx_first  in   1      1        k = 0 and b = 0: the slot loads instead of adding
idx_last   in   1      1        k = K−1 and b = B−1: the result goes to the drain buffer
drn_pop    in   1      1        read one drain entry
drn_valid  out  1      1        one cycle per pop
drn_data   out  96     96       drain entry, column c in [24c+23:24c]
=========  ===  =====  =======  =====================================================================

Tile timing
~~~~~~~~~~~

Edges are those at which the tile's port registers capture. A beat with ``idx_valid`` = 0 and ``idx_swap`` = 1 is a swap bubble, which installs tables and touches no accumulator.

- An index beat captured at T0 reaches the accumulators at T0 + R + 1. There, if ``idx_last``, drain[slot] takes (``idx_first`` ? 0 : acc[slot]) + value and acc is kept. Otherwise acc[slot] takes value if ``idx_first`` and acc[slot] + value if not. Value is the column sum sign-extended to 24 bits and shifted left by the plane.
- If the beat has ``idx_swap`` = 1, row r's active tables load from their shadows at T0 + r + 1, so later beats use the new tables.
- A table captured at E on lane l goes into the column-0 shadow of row ``tbl_row`` at E+1 and into column c at E+1+c. A table for row r must be captured no earlier than T0' + r, where T0' is the capture edge of the swap that installed the row's previous table, and no later than T0 + r − 4, where T0 is the capture edge of the swap that installs it. Two lanes never name the same row in one cycle.
- A pop captured at P0 gives ``drn_valid`` = 1 and ``drn_data`` = drain[pointer] from edge P0+1, and the pointer advances (0 to 7, then 0). ``drn_valid`` is 0 after an edge without a pop. A pop returns a slot written at T0 + R + 1 only if P0 ≥ T0 + R + 1.
- The tile answers every pop. The top pops only written slots, in slot order.
- The index-to-accumulator latency is R + 2 cycles counting the port register, 12 at ROWS = 10 (limit R + 3, 13 cycles), and a table reaches column 3 five cycles after it is captured (limit 8).
