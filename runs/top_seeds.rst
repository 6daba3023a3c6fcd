Top closure against the placement seed
======================================

The placement gate of the top (``make top_timing``, ideal clocks at SS,
WNS no worse than −35 ps) had held only at the committed seed, with −94.3 and
−81.6 ps at seeds 2 and 3 on run 41's flow. A later ECO or a derivative will
move the placement, so we ran the top through routing and the routed ECO at
two other seeds and timed each routed layout with sign-off (``signoff run
signoff/lut_engine.toml --only timing``, each with its own ``--out``). The
seed is ``placement_seed`` in ``flow/lut_engine.tcl``, set to 2 and 3 in
copies of the checkout, and nothing else changed.

We ran the seeds twice. The first pair (runs 44s2 and 44s3) used the flow of
run 44, on the tile with the derived port budgets but before the branch trim
and the review's output delay. The second pair (runs 47 and 48) used the
flow of run 46, the release flow but for the wide rerouting of nets that the
routed ECO leaves slow, which acts only where sign-off's slew check would
fail and which both seeds passed without. Seeds 2 and 3 ran at 4 threads and the committed seed
at 8, so the thread count also differs between them. Flow figures are the
flow's own extracted timing after the routed ECO.

===============================  ===========  ===========  ===========  ===========  ===========
figure                           run 50       run 44s2     run 44s3     run 47       run 48
===============================  ===========  ===========  ===========  ===========  ===========
seed                             1            2            3            2            3
placement gate, ideal clocks SS  0 (+6.4)     −98.9        −140.2       −81.0        −50.1
flow, setup SS after the ECO     +17.9        +23.3        +13.8        +23.9        +26.3
flow, hold FF after fill         +8.1         +7.6         +8.3         +6.1         +8.1
sign-off setup, func SS          +19.6        +15.2        −24.4        +23.1        +15.4
sign-off hold, func FF           +7.1         +8.6         +8.3         +5.9         +7.9
sign-off hold, shift FF (SS)     +7.1 (14.7)  +8.6 (15.5)  +8.3 (19.1)  +5.9 (16.3)  +7.9 (25.4)
other timing groups              pass         pass         pass         pass         pass
===============================  ===========  ===========  ===========  ===========  ===========

Run 44s3 missed setup at sign-off by 24.4 ps on three endpoints, while the
flow read the same layout at +13.8 ps. The path runs in the drain
collector's credit logic, from ``u_drain_collect.reserved[0]`` to
``poppable[7]``, and not through the broadcast registers that runs 38 and 42
pointed to. A BUFx3 that repair had put on 45 fF of wire gave the next
NOR2x1 a 0.17 ns edge, and that gate took 117 ps in sign-off's extraction.
The routed ECO sizes up weak drivers of long wires only on paths that it
reads within 40 ps of failing, and it read this one with more to spare.

At the committed seed, run 46 missed sign-off setup by 6.4 ps on one
endpoint behind such a slow net (runs/release.rst), and run 50 adds the wide
rerouting. On the release flow both other seeds close at sign-off in both modes, so the
attempt that the plan called for, on whatever path failed, was not needed,
and none was made. The placement gate still misses at seeds 2 and 3 (−81.0
and −50.1 ps), and routed closure there comes from the tree stage, the
matching and the routed ECO. The committed seed stays 1. The weak-driver rule
of the ECO is the place to start if a later placement misses like run 44s3.
