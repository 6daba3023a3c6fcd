Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and had only the requirements and the plan. Each finding came with a failing case and was checked against the plan, which was then fixed. Rows R1 to R10 come from the review of the first plan. Rows S1 to S5 come from a second review, of the revised plan. Rows T1 to T6 come from a review of the tile's port budgets and the top's floorplan as built, which were added to the plan later. Rows G1 to G5 come from a review of the grid ECO of release 1.2 (plan, grid ECO), given the requirements and the changed plan alone. Rows C1 to C5 come from a review of release 1.3's change, the registered drain credits and the planted crossings of the tile row, given the requirements, the changed plan, the interface specification and the RTL change, with the routed top of seed 1 to read hold from. Rows P1 to P6 come from a review of the kept pin placement of the top, given the requirements and the changed plan alone. Rows K1 to K4 come from a review of release 1.4's changes to the plan (ROWS through the package ``lut_sizes``, the crossing steps' copy and planting rules, the clock leaf size trim, and the scan and bench notes), given the requirements and the changed plan alone. Rows L1 to L6 come from a review of release 1.5's change, which makes ROWS a local parameter taken from the package in every module, given the requirements and the changed plan alone.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run that covers it
   * - R1
     - A 13-bit column sum overflows. Activations of −128 with every plane weight −1 give index 8 and +512 in every PE, so the sum is 4,096 at 8 rows and wraps to −4,096. At 10 rows saturated positive data (10 × 508 = 5,080) wraps as well.
     - high
     - PE value 11 bits (inverted entry plus carry-in), column sum 14 bits at every ROWS (needed from ROWS 8 on), reference model at full width.
     - ``+test=extremes`` with vector cases r1_b1 (B = 1), r1_b4 (B = 4), r1_pos_b1 and rand_b2 from the model's generator, against their result files. Passes. Model tests at ROWS 8 and 10 pass.
   * - R2
     - The top's IR share cannot be met with an ordinary mesh. At 3 to 5 W/mm² over the tile, a mesh that dropped 1.3% at 1.6 W/mm² drops 2.7 to 4% against the top's 1.8%, and same-rail bumps are 70.7 um apart, not 50.
     - high
     - M8 and M9 straps at least 2 um wide at a pitch of 10 um or less per rail, M7 over every tile, tile M5 and M6 sized for 0.6% at 5 W/mm², grid sized by an IR run on the first top floorplan.
     - runs/ir_grid_study.rst sized the grid on the first floorplan with a stand-in tile. On the routed top the drop first missed the top's 1.8% (1.87% on VDD, 1.95% on VSS) at piles of clock buffers in the north band. With the tree's buffers moved among their loads, sign-off's drop at virus power is 1.37% (VDD) and 1.39% (VSS) on the release run 50, at the stronger virus of the power ratio, and ``make ir_maps`` gives 1.64% at worst (tile 2, VSS) against 3% per instance rail, with the tile's own drop added. Without the move the top's VDD drop is 1.83% on the same flow (run 49, runs/ir_maps.rst).
   * - R3
     - At one plane, a rule that waits for the next K-step's tables stalls every K-step. Row 7 swaps at A+8, so its next table cannot be in place when ``idx_ready`` is decided at A+7, which costs one to four bubbles per K-step.
     - high
     - Tables of the next K-step go out row by row after each row's swap and reach column 3 before the next swap. A K-step waits only for its chunks to be in the activation FIFO.
     - ``+test=virus`` at B = 1 and ``+test=sustained`` both print ``FIGURE throughput_pct 100``, and an assertion fails if ``idx_ready`` falls inside a job while K·B ≥ 9 and every source and the sink are ready. Both pass.
   * - R4
     - The drain cannot overlap the next block at K·B = 8. Tile 7's slot j leaves about five cycles after the beat that overwrites it would be released. A shifting drain buffer and a 2-entry skid at the result port also lose beats when ``res_ready`` falls with three pops in flight.
     - medium
     - Slot-addressed drain buffer, drain credits from pops, a result FIFO of 8 entries with pops only against free space counting pops in flight, and the stall S = max(0, ROWS + 59 − 8·K·B) stated in the interface. Release 1.3 registers the credits, and the interface now states S = max(0, max(ROWS + 60, 64) − 8·K·B).
     - ``+test=drain_stall``: ``res_ready`` low for 1, 3 and 20 cycles near block ends at (K, B) = (8, 1), (4, 2), (2, 4), and the block period at K·B = 8, 9 and 10 against the stated stall. Passes.
   * - R5
     - A flow SDC with ``scan_en`` = 1 leaves about 6,650 of the tile's 8,200 flops untimed in shift, because ASAP7 clock gates held at SE = 1 pass no rising edge in the timer. Shift hold at FF is then first seen at sign-off.
     - medium
     - The flow's SDC leaves ``scan_en`` and ``test_mode`` free, and only the sign-off modes set them.
     - ``make shift_hold`` on run 50: the routed tile holds by +15.0 ps at SS and +7.5 ps at FF, and the routed top by +18.4 ps at SS and +8.1 ps at FF over 8,253 scan inputs, none untimed in either level. Sign-off's shift mode holds by +7.0 ps (tile) and +7.1 ps (top) at FF (runs/release.rst).
   * - R6
     - A registered ``scan_en`` at the tile port sits on a chain. Once shift data reaches it, idle clock gates stop the tables and accumulators and the chains corrupt.
     - medium
     - ``clk``, ``scan_en``, ``scan_in`` and ``scan_out`` are not registered, and ``scan_en`` reaches SE pins and gate test enables through buffers only.
     - ``make scan_shift``: all eight chains of the routed tile (1,260 and 1,261 flops) and of the routed top (11,107 to 11,116 flops through the eight tiles, one lockup latch) shift four patterns with no error, and five bad netlists in tests/cases fail.
   * - R7
     - The tile outline was sized for 6,900 flops. Counting every register gives about 8,200 scan flops (2,990 um²) and about 3,900 um² of cells, 64% of a 45 × 135 um strip before growth of 8 to 24%.
     - medium
     - Every register counted. The tile starts at 51.30 × 153.90 um at ROWS 8 (56.43 × 169.29 um at 10), and the die width and bump pattern follow from the synthesized outline.
     - runs/trial_synthesis.rst: 4,851.7 um² of cells after the scan swap at ROWS 10. The placed tile is at 63.5% utilization in a 51.462 × 154.440 um core (runs/tile_placement.rst).
   * - R8
     - The 60 and 120 ps skew budgets fall on register-to-register crossings at the tile edge. At FF an LVT scan flop leaves about 6.5 ps of hold margin, so 60 ps of skew costs about five hold buffers on each index bit.
     - medium
     - The top's tree is balanced to the latency of the tile port registers, and each boundary pair is within 20 ps at SS and FF.
     - ``make flat_timing`` on the routed top and tiles (runs/flat_closure.rst, run 54): hold on the tile pin nets is met (+35.7 ps at FF, +101.6 ps at SS), skew across the hierarchy is 41.9 ps at SS, and boundary skew is −10.4 ps at SS and 14.7 ps at FF on all 3,504 pairs. Tile pin nets carry at most two hold buffers, the budget that the plan derives with the derates (rows T1 to T6), 5,336 in all against 6,578 on run 41. Run 50 had one pair at −20.4 ps and three buffers on 40 nets.
   * - R9
     - The accumulator's slot read, 24-bit add and write is a second one-cycle path left out of the budget, about 695 ps in LVT at SS with a full 8:1 read select. The budget line also let a 744 ps path pass.
     - medium
     - Slot pre-decoded one-hot in the sideband, the accumulator path in the budget table, and the placement gate written as WNS no worse than −35 ps and positive at sign-off.
     - Placed timing of the tile at SS with scan flops, 5% derates and ideal clocks (runs/tile_placement.rst): WNS 0, worst PE path +30.6 ps, worst accumulator path +82.5 ps. The tile's sign-off gives +16.3 ps of setup at SS on run 50. The placed top with ideal clocks (``make top_timing``) has WNS +6.4 ps (WNS 0) at SS at the committed seed, and the top's sign-off gives +19.6 ps of setup on run 50. Placement seeds 2 and 3 miss the gate (−81.0 and −50.1 ps) but close at sign-off once routed (+23.1 and +15.4 ps, runs/top_seeds.rst).
   * - R10
     - A beat is lost on the edge at which reset takes effect, because the synchronized reset clears the ingress valid at the same edge as a handshake completes with the registered ready still 1. The same holds for PREADY.
     - low
     - Each ready output and ``res_valid`` is its register ANDed with the synchronized reset. Reset entry and minimum lengths count from the synchronizer.
     - ``+test=reset_core``, ``+test=reset_apb`` and ``+test=reset_both``, with port monitors that fail any handshake at an edge where its reset is asserted. All three pass.
   * - S1
     - Sign-off never checks shift hold on clock-gated flops. Its shift mode sets ``scan_en`` = 1 by case analysis, so the gated tables and accumulators have no clock edge in the timer there either.
     - medium
     - A project timing run on the routed netlist with ``scan_en`` free, at SS and FF.
     - ``make shift_hold`` times the routed netlist with ``scan_en`` and ``test_mode`` free at SS and FF and fails on any untimed scan input or hold miss. Both levels pass on run 50: the tile by +7.5 ps and the top by +8.1 ps at FF, the worse corner (runs/release.rst).
   * - S2
     - A K-step can start before its tables are loaded when activations arrive late. The last rows are sent too close to the swap and column 3 still holds the previous table.
     - high
     - Swap rule: a swap event fires only when at least 4 rows of the K-step have been sent and the rest of its chunks are in the lane FIFO. K-step 0 of a job gets a swap bubble, and ``idx_ready`` rises only after it.
     - ``+test=late_act``, results checked against the model, and a check that no index beat is taken before the job's first ROWS/2 activation beats. Passes.
   * - S3
     - Drain pops are not tied to written slots. With a slow index source the collector can pop a slot before the block's final beat has written it and return the previous block's sums.
     - high
     - Written-slot tracking in ``drain_collect``: a slot becomes poppable ROWS + 2 cycles after its final beat fires, only written slots are popped, and the tile gives exactly one ``drn_valid`` per pop.
     - ``+test=drain_stall`` and ``+test=late_act``, with every result beat checked against the model. Both pass.
   * - S4
     - An APB reset during a START can start a job twice. The master holds the access phase through the reset, and the slave forwards it again after release.
     - medium
     - An access phase whose setup phase the slave did not see ends with PSLVERR and is not forwarded. Software reads STATUS after an APB reset.
     - ``+test=apb`` (every PSLVERR case, and an unannounced START refused) and ``+test=reset_apb`` (reset in each phase of a START, JOBS_DONE rises by at most one). Both pass.
   * - S5
     - Activation numbering has no block term, so a bench and the RTL can disagree on which activations a later block uses.
     - medium
     - Fixed in the specification: activations restart at every block and the streamer sends them for every block.
     - ``+test=extremes`` with vector case rand_b2 (two blocks with different activations), and the model test of a two-block job. Both pass.
   * - T1
     - The top is held only to its side Q of each crossing, but the tile's bound also rests on p and o and on the corner. A broadcast pin at SS with p = 180 ps and Q at its 55 ps budget bounds d at 14.7 ps against 23. A group beside the tile fed from the trunk root (p = 90 ps) bounds it at 3.7 ps against 12, and a rebuilt tile tree with o = −10 ps at 6.2 ps.
     - medium
     - Q budgets by corner (SS: 36 and 62 ps), and flat timing checks the whole inequality for every tile pin with its own Q, s, p, o and h. The output credit c is the tile view's 5.3 ps, since flat timing cannot see it.
     - ``make flat_timing`` on run 54 (runs/flat_closure.rst): every one of the 3,504 pins keeps its bound at SS and FF, the least margin 19.1 ps (outputs, FF). ``make test_flat_bound`` fails the verdict on a negative margin and on an unread constraint line.
   * - T2
     - The bounds assume that the tile's view gives no reconvergence credit between the reference register and a port register. It gives none to inputs, but an output path gets up to 5.3 ps at FF (``drn_data[22]``), so −29 ps was optimistic.
     - medium
     - Credit c in the output bound, minimum output delay −35 ps.
     - The tile's hold report at FF (input paths show no credit) and the tile's sign-off.
   * - T3
     - p was defined on the top register's clock path, which for an output is the 157 ps branch to the drain register, not the 3 ps tap-to-pin wire the table uses. At SS the output bound is −29.02 ps, past −29.
     - low
     - p defined as the top's part of the tile's clock path after it parts from the top register's. Output delay now −35 ps.
     - Plan, tile port budgets.
   * - T4
     - Whether s and o are derated was not stated. Taken early-derated, s = 20 ps is 21.05 ps underated and the beside bound falls to 11.4 ps.
     - low
     - s and o stated on underated arrivals, as flat timing measures them (midpoints).
     - ``make flat_timing`` (boundary skew on midpoints).
   * - T5
     - The hold-buffer count mixed two forms of the flat sum, entered o at 0.95 instead of 1.05, and left the outputs out.
     - low
     - Count taken from the tile's view only, o at 1.05 (22 ps, two buffers), outputs worked (at most one).
     - ``make flat_timing``: buffer histogram and the budget of two per pin net.
   * - T6
     - A scan input's minimum delay of 0 was justified by unmatched clocks, which argue for a negative delay instead. The reviewer took a lockup latch between tiles as the reason, but chains pass from tile to tile without one.
     - low
     - Reason restated: the skew between the scan flops of neighbouring tiles has no budget, so that hold is timed at the top, in the shift mode only, since the function mode makes hold to every tile's ``scan_in`` a false path.
     - Sign-off's shift mode and ``make shift_hold`` on the routed top.
   * - G1
     - The tile's estimated saving (0.37 mV on VDD, 0.39 mV on VSS) exceeds what the plan's own series path allows for removing the M5 climb (4.41 of 23.41 Ω on VDD, at most 0.27 mV). The new segments are power pins, which the tile's sign-off takes as ideal supplies, so part of the drop moves to the top's side. The doubled-via trial, which left VDD unchanged, does not show that the rails hold the rest.
     - medium
     - Plan states the cause, drops the claim about the rails and records the doubled-via trial as deciding nothing. The per-instance figure still takes the top's drop at one node near each tile's centre, not at the landings on the segments. That is listed as a weakness, with over 1.6 points of margin left.
     - Sign-off IR of both ECO configurations and ``make ir_instances ECO=grid_eco`` (runs/grid_eco.rst).
   * - G2
     - The segments block 13 to 14 M6 tracks over the top rows (0.072 um spacing to wide M6), not two, in the north-edge field, and the 16 rerouted nets include index and table nets with tight minimum delays. The plan gave no timing after the ECO.
     - medium
     - Track count corrected. The tile's sign-off and flat timing run on the ECO'd levels, and the record compares them with release 1.1.
     - ``signoff run signoff/lut_tile_grid_eco.toml`` (setup and hold at SS and FF) and ``make flat_timing ECO=grid_eco`` (port bounds, hold across tile pins), runs/grid_eco.rst.
   * - G3
     - "Meets M8 every 5 um" is wrong. A rail's M8 straps stand 2.5 and 7.5 um apart in turn, so the longest run along M7 to the rail's M8 falls from 5 to 3.75 um.
     - low
     - Text corrected.
     - Plan, grid ECO.
   * - G4
     - The release column of the drop table disagreed with the paragraph before it (1.37% and 1.39%, from an older run), and the table listed 2 of the 16 instance rails.
     - low
     - Paragraph brought to run 55 (1.42% and 1.36%). Every instance rail before and after goes in the drop record.
     - runs/ir_maps.rst, release 1.1 and ECO columns.
   * - G5
     - "Pins stay" contradicts the segments becoming M6 power pins, which changes the tile's abstract that the top reads.
     - low
     - Plan says that signal pins stay and that the ECO writes the tile's views again. The top's ECO reads the ECO'd tile's views and lands on the new pin shapes.
     - Sign-off's frozen check (pins and pin order unchanged) and the top's ECO configuration, whose macro is the ECO'd tile.
   * - C1
     - The placement gate can pass a placement that fails sign-off. Its 120 ps crossing margin covers the skew between the bands but not the 5% derate on their unshared clock paths (about 22 ps on 436 ps) nor what the routes move. A crossing read at 125 ps with the bands 100 to 120 ps apart, which the skew limit allows, ends 20 to 30 ps negative, the size of the misses at seeds 2 and 3 of release 1.2.
     - medium
     - None in release 1.3. A margin of about 145 ps would have failed seed 1, which closed, and a check of the crossings on the clock tree stage read −53.4 ps at seed 2 on detours that the later stages remove, so neither predicts better on the three seeds. The weakness is listed in the plan (Placement gate) and the README, with the figures: as built, the worst register-to-register crossing gave up about 71 ps of its 120 (seed 2).
     - Seeds 1 to 3 through the gate, the routed ECO and sign-off's timing (runs/top_seeds.rst, runs 60 to 62): all three pass the gate and close.
   * - C2
     - The span sizing gave a longest span of about 190 um from a driver at one channel to a receiver at another, and a span delay of about 45 ps. The script puts both cells over one channel, the routed spans are 161.9 to 172.7 um, and a span takes 94 to 108 ps from driver input to receiver output at SS.
     - low
     - Plan restated with the routed lengths, slews and delays.
     - ``make crossings STAGE=route_eco`` at each seed.
   * - C3
     - The plan gave the gate's slew limit as 0.32 ns less 20% (256 ps), the script divides by 1.2 (266.7 ps), and on the spans the global route read 204.7 ps where extraction gave at most 113 ps.
     - low
     - Plan states the script's limit and that on the spans the global route is the pessimistic estimate.
     - ``make top_timing`` against ``make crossings STAGE=route_eco`` (runs/top_seeds.rst).
   * - C4
     - Hold was left out of the crossing plan. At FF the south band's registers see the clock 50 to 68 ps after the north band's, and the north-to-south crossings hold only by their launch delay and the span, which repair cannot lengthen.
     - low
     - Plan gives the hold argument and the margins as built (64.3 ps worst over three seeds).
     - Sign-off hold at FF in both modes at each seed, ``make crossings STAGE=route_eco``.
   * - C5
     - BUSY falls two core edges after the last result beat is taken, not on that edge as the interface specification said (``job_end`` waits for the output register to empty, then ``job_done`` and BUSY are registered), and a START in those two cycles ends with PSLVERR. This predates release 1.3.
     - low
     - Specification corrected to the RTL (Completion). The RTL is unchanged.
     - ``make busy_check``: a checker bound into the bench reads the core-domain BUSY and JOBS_DONE and, in all twelve runs, finds both 2 core edges after each job's last result beat (87 job ends, 30 jobs cut by core resets not judged). With ``+busy_edges=1`` or 3 every run fails (``make test_busy_check``). The STATUS reads on ``apb_clk`` alone could not place it to one core edge.
   * - P1
     - The file holds absolute places, but the top's outline follows the tile. A tile one core row taller raises the north edge by 0.27 um and leaves the 1,348 north pins inside the die, and a tile about 4% wider adds a pitch step that moves tile 7 12.1 um from its index pins. The floorplan check allows 0.5 um from an edge, so it would pass the first case.
     - high
     - The floorplan checks each pin of the file against the die edge exactly and against its stretch of the edge (each tile's index pins above that tile), and stops otherwise. A change that moves the outline or the tiles needs a new file (plan, top floorplan).
     - Tried on the floorplan stage: a file with one activation pin 0.27 um inside the die and one with an index pin over another tile both stop the floorplan, and the released file places all 1,557 pins.
   * - P2
     - At ROWS = 8 no port is new, but ``idx_data`` shrinks to 1,024 bits. A file kept from ROWS = 10 would leave 256 stale entries and put the bits of tile 7 over slices 5 and 6.
     - high
     - The floorplan stops on a pin that is no port, on a port that the file leaves out and on a pin off its stretch, so a narrower port stops it. The plan names a change of the port list, a port's width or ROWS as needing a new file.
     - Tried on the floorplan stage: a file with a pin that is no port and one that leaves a port out both stop it.
   * - P3
     - Adding one port needs a run of the pin placer, which by the plan's own figures reorders almost every pin, so a functional ECO with a new port moves the chip's wiring anyway and cannot stay a script on the frozen database.
     - medium
     - None in release 1.3, which adds no port. New ports should be placed in free places of their stretch with the file's pins held, and their lines added to the file.
     - Not covered. Listed in the plan.
   * - P4
     - The kept order is the placer's order within each stretch, set by the netlist, not one designed from the data flow, and freezing it makes it permanent. An index bit can cross up to about 50 um of the north band between its pin and the slice register it feeds.
     - medium
     - None in release 1.3. The stretches are designed from the data flow (each index slice above its tile, the activation and result ports about the centre), and the port paths meet their budgets as placed (runs/release.rst). An order keyed on tile, column and bit would move the pins once more, itself an interface change.
     - Sign-off's port timing on release 1.3 (run 67).
   * - P5
     - Release 1.3 moves 1,427 of the top's pins against release 1.2, and a chip that routed to release 1.2 finds out only when its routes to the block break.
     - medium
     - The integration notes say that release 1.3 moves the pins once and keeps them from then on, and that a new file is an interface change.
     - doc/integration.rst, Changes at the interface.
   * - P6
     - Release 1.3 was signed off with the placer's pins (run 65), and the next build reads the file instead, so the rebuilt layout is not shown to match the signed one.
     - low
     - A clean ``make signoff`` with the file (run 67), whose GDS is compared with run 65's.
     - Run 67 (runs/release.rst).
   * - K1
     - A top whose ``ROWS`` parameter is set apart from ``LUT_ROWS`` gets tiles at the package's value, and nothing stops it: lint at one define sees both levels agree, and a top rebuilt alone at ROWS = 8 would connect 128 index bits to a tile view of 160.
     - medium
     - Release 1.5: every module takes ROWS from the package as a local parameter, so an override of either level's ROWS, by an instance or by a tool's top parameter, stops the elaboration with an error. Release 1.4 kept the top's parameter and only linted a top set apart, which showed width warnings but built.
     - ``make lint`` and ``make rows_apart`` (the top and the tile at ROWS 8 by either kind of override, refused in lint, the four-state simulator and synthesis).
   * - K2
     - A chain of two shared inverters, G1 feeding G2, both north with loads in both bands: G2's copy in the south takes its input from G1, an original, so the new rule does not apply and the net from G1 to the copy crosses the row from a gate.
     - medium
     - None. The copy rounds repeat until no crossing leaves a gate, so the next round copies G1 for that load and the crossing moves back to the register, at the cost of a second copy of G1. This case was reasoned through, not built, and the placement gate fails on any crossing left unplanted (``crossings_unplanned``).
     - The placement gate on every build (run 72: 98 crossings, none unplanted).
   * - K3
     - ``make ... ROWS=8`` through the top stops at the floorplan, whose kept pin file holds the index port at ROWS = 10, and sign-off's configurations read the RTL at the package's default only.
     - low
     - The plan's sizing section says that a layout at another ROWS needs ``PIN_PLACEMENT`` empty and that sign-off runs at ROWS = 10 only.
     - Not covered by a run at ROWS = 8 beyond synthesis, lint and the bench.
   * - K4
     - The plan says the south band sees the clock 50 to 68 ps after the north band at FF, which would put pairs between the bands near the 120 ps limit at SS, against a reported 34.8 ps across the hierarchy.
     - low
     - The sentence is release 1.3's, from its crossing report, and was not read again. In run 72 flat timing puts every register of ``clk`` in the hierarchy within 42.8 ps at SS and 35.7 ps at FF (underated arrivals), so no pair between the bands is 50 ps apart; the plan now says so.
     - ``make flat_timing`` (run 72).
   * - L1
     - A tile hardened at ROWS = 10 and a top built at 8 against its views leaves the tiles' index inputs above bit 127 open. Equivalence (tile as a black box), the bench (one package value) and INFO (the top's value) all pass, and every sum is wrong.
     - high
     - Each ROWS builds in its own folder and the top reads the tile's views from the folder of the same ROWS. The floorplan check now fails a top with any tile input left open, or a connection to a pin that the tile's view lacks.
     - ``make test_check_floorplan`` (cases ``floorplan_bad_tile_input`` and ``floorplan_bad_tile_pin``); ``check_floorplan`` on the top, 351 inputs on each of 8 tiles, none open. Not shown on a top laid out at ROWS 8 against views at 10.
   * - L2
     - ``make signoff ROWS=8`` cannot pass, because sign-off reads the RTL at the package's default, and the plan gave no way to sign off at another ROWS.
     - medium
     - The plan says what a sign-off at another ROWS changes together: the package's default, the bench's ROWS default and the vector files.
     - Not covered by a run at ROWS 8 (K3).
   * - L3
     - The tile grid ECO was taken to place its M6 segments at fixed heights of the 10-row tile, which a shorter tile would put off the die.
     - medium
     - Not as stated: the segments' heights come from the topmost M5 straps, found by query. Only the x span of the north pin field (9.9 to 25.7 um) is fixed, and the plan says to check it for a new tile.
     - Not covered at another ROWS.
   * - L4
     - An odd or out-of-range ``LUT_ROWS`` (9, or 12) elaborates, and INFO and the bench agree on it, so nothing stops a K-step that starts in the middle of a beat.
     - low
     - Both levels stop the elaboration unless ROWS is even and from 4 to 10, and the bench's build turns that ``$error`` into an error.
     - ``make lint`` and ``make rows_apart`` (``LUT_ROWS`` 9, 12 and 2; all twelve cases elaborated without the check).
   * - L5
     - The apart cases cover only the two levels. A submodule that kept an overridable ROWS, used only for counter limits, would show no width warning.
     - low
     - ``make lint`` fails on any file in rtl/ that declares ROWS or LANES as a parameter rather than a local parameter.
     - ``make lint`` (it found eight such files in the release 1.4 RTL).
   * - L6
     - The plan said a column sum needs 14 bits for ROWS 5 to 10, but 512·ROWS fits 13 signed bits up to ROWS 7.
     - low
     - The plan now says 14 bits are needed from ROWS 8 on. The sum is 14 bits at every ROWS, so the RTL is unchanged.
     - ``extremes`` at ROWS 10 and 8 (R1).

The bench runs at ROWS = 10, and ``make test`` also runs it at ROWS = 8 on vector files of that size (tests/cases/rows8). All twelve runs (``sustained``, ``virus``, ``planes``, ``stalls``, ``extremes``, ``drain_stall``, ``late_act``, ``apb``, ``reset_core``, ``reset_apb``, ``reset_both`` and ``scan_clock``) pass in the simulator and in the sign-off bench check. The model tests pass, and the vector files in tests/cases are generated at ROWS = 10 and those in tests/cases/rows8 at ROWS = 8.
