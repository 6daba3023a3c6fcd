Tile sign-off, first whole run
==============================

The routed tile at ``ROWS`` = 10 (``make route gds views LEVEL=lut_tile``,
then ``signoff run signoff/lut_tile.toml --record``) passed every check on
its first whole run. The only earlier failure was ``record``, because
``runs/signoff.csv`` had no row for the tile yet, so the run was repeated with
``--record`` and the file committed::

    PASS  slack        30 of 30 items passed, 75 s
    PASS  clocks       10 of 10 items passed, 334 s
    PASS  ir           2 of 2 items passed, 382 s
    PASS  drc          3 of 3 items passed, 423 s
    PASS  mutants      2 of 2 items passed, 430 s
    SIGNOFF PASS lut_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

=========================  ==========================  =====================
figure                     value                       limit
=========================  ==========================  =====================
setup slack, func SS       +15.6 ps                    0
hold slack, func FF        +6.2 ps                     0
hold slack, shift FF       +6.2 ps                     0
clock skew                 13.7 ps                     60 ps (plan)
port skew                  8.9 ps                      35.5 ps
clock slew at TT           29.6 ps                     60 ps
utilization                66.5%                       (62% at floorplan)
router violations          0                           0
drop, VDD and VSS          0.155% and 0.139%           0.6%
power, virus, TT           18.37 mW                    none
SLVT share                 6.3% (flow report)          28%
=========================  ==========================  =====================

The tile is tested where it stands, through the top's bench, as all eight
instances. The virus run was measured over its index stream (291 to 1,744 ns).

Virus against sustained power
-----------------------------

The same power check on the ``sustained`` run
(``-D workload=sustained``, 306 to 851 ns) gave 15.82 mW, so the ratio is
18.37 / 15.82 = 1.16 against the required 1.3 (``make power_ratio
LEVEL=lut_tile``). This is a miss and stays open.

We read the cause from the design of the datapath at full throughput (an argument, not a measured breakdown). Any workload that
keeps one index beat a cycle drives every PE's select, negate and add on every
cycle, and the random negation toggles the sign extension of every entry
whatever the activations are. The activation range of the sustained run
(about ±24) changes only the low bits of the table entries. What differs is
the table refresh rate (every 8 cycles at one plane, every 16 at two) and the
activation path at the top. A virus with activations drawn from {−128, 127}
only drew 17.68 mW, less than the uniform one, so the uniform draw stays.

The study in runs/power_ratio.rst measured where the power goes, kept the
sustained run, and changed the virus so that every index beat is the
complement of the one before.

Second whole run, new virus
---------------------------

After the virus change and the clock mux change, the tile was signed off
whole again (``signoff run signoff/lut_tile.toml --record``)::

    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS lut_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

=========================  ==============  ==============
figure                     first run       second run
=========================  ==============  ==============
power, virus, TT           18.37 mW        20.95 mW
drop, VDD and VSS          0.155%, 0.139%  0.173%, 0.218%
setup slack, func SS       +15.6 ps        +15.6 ps
hold slack, FF             +6.2 ps         +6.2 ps
=========================  ==============  ==============

``make power_ratio LEVEL=lut_tile`` then gave
``virus 20.951 mW, sustained 15.817 mW, ratio 1.325 (at least 1.3)``.
The drops come from the run's own voltage reports (``ir/VDD.voltage.csv``
and ``ir/VSS.voltage.csv``).

The own checks on the routed tile pass: the scan shift simulation through all
eight chains, the four-state run, shift hold with ``scan_en`` free (+5.8 ps at
FF) and the SLVT share (6.3%). Flat timing with the top is in
runs/top_signoff.rst.
