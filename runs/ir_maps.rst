Static drop maps of every tile instance
=======================================

The requirement limits the static drop of each rail to 3% at 1.25 times the
virus power at every one of the eight placed tiles. Sign-off measures each
level at the virus power, the tile from its M6 pins and the top from its
bumps to the tile pins and its own cells. ``make ir_maps``
(``scripts/ir_maps.py``) reads both levels' voltage reports of the same
sign-off run and draws, for each instance and rail, the combined drop at
1.25 times the virus power over the tile's area: at each point the tile's own
drop there plus the top's drop at that instance's power pin. The top's
report holds one node for each instance and rail (an M6 strap near the
tile's centre), so the top's part is one value for the whole instance. The
tile's part is the same in every instance.

.. image:: ir_maps.png
   :width: 640

The picture is from run 55, the release run (``runs/ir_maps.png``, drawn by ``make
ir_maps``): the top's own cells and the eight instances for VDD, then for
VSS, each panel with its worst point circled and the bump centres of its
rail marked.

Worst point by instance and rail
--------------------------------

At 1.25 times the virus power, in % of 0.70 V, against 3%. Run 49 is the
release flow with the step that moves the top's clock buffers among their
loads taken out, so it shows the drop before that hot-spot fix on today's
design. Route 3 (runs/top_signoff.rst) had the same fault but was measured
at the top only.

=========  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======
instance   VDD, 49  VDD, 50  VDD, 55  VSS, 49  VSS, 50  VSS, 55  VDD, 56  VSS, 56  VDD, 65  VSS, 65  VDD, 72  VSS, 72
=========  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======
tile 0     1.38     1.38     1.38     1.43     1.43     1.43     1.17     1.19     1.17     1.19     1.16     1.19
tile 1     1.50     1.50     1.50     1.57     1.57     1.56     1.21     1.35     1.21     1.35     1.21     1.35
tile 2     1.45     1.44     1.44     1.65     1.64     1.64     1.18     1.35     1.18     1.36     1.18     1.35
tile 3     1.20     1.20     1.20     1.55     1.55     1.55     1.00     1.30     1.00     1.30     1.00     1.29
tile 4     1.09     1.09     1.09     1.24     1.24     1.24     0.90     1.06     0.91     1.06     0.90     1.06
tile 5     1.16     1.15     1.15     1.28     1.28     1.28     1.01     1.05     1.01     1.05     1.01     1.06
tile 6     1.42     1.42     1.42     1.40     1.41     1.40     1.14     1.22     1.14     1.22     1.15     1.23
tile 7     1.45     1.45     1.45     1.56     1.57     1.56     1.18     1.28     1.18     1.28     1.19     1.29
top cells  1.83     1.37     1.42     1.79     1.39     1.36     1.33     1.27     1.22     1.29     1.22     1.31
=========  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======

Run 56 is the grid ECO on the databases of run 55 (runs/grid_eco.rst), with
the tile's M6 segments over its index input buffers and the top's M8 straps
in the gaps of its mesh. Its maps are ``runs/ir_maps_grid_eco.png``, drawn by
``make ir_maps ECO=grid_eco``. On VDD the tile's worst point is now a clock
leaf buffer at x = 37 um (1.09 mV), with the input buffers just below it
(1.085 mV). On VSS the input buffers stay the worst, at 1.04 mV. Every
instance rail falls, the worst from 1.64% to 1.35% (tile 2, VSS). Run 57, the clean
rebuild of release 1.2 (runs/release.rst), gave the same figures on both
levels and every instance.

Run 65 is the clean rebuild of release 1.3 (runs/release.rst), whose top
is placed again with the planted crossings of the tile row; the tile, its
grid and the top's grid and bumps are unchanged. Its instance rails move by
at most 0.01 points from run 56, the worst now 1.36% (tile 2, VSS). The
top's own cells change more, because their placement changed: the VDD peak
falls from 1.33% to 1.22%, at a clock leaf buffer of the north ports by
the west edge (24.4, 188.7 um), and the VSS peak rises from 1.27% to
1.29%, at a broadcast buffer of the table bus in the north band (75.9,
177.7 um).

Run 72 is the clean rebuild of release 1.4 (runs/release.rst), whose top
is placed again for the configuration crossing's mend, with the leaf size
trim of its clock tree (runs/top_relayout.rst). The instance rails move by
at most 0.01 points from run 65, the worst now 1.35% (tile 2, VSS). The
top's VSS peak rises to 1.31%, at a broadcast buffer of the table bus in
the north band (192.7, 177.1 um), and its VDD peak stays at 1.22%, also on
the table bus (136.7, 176.9 um). The maps below,
``runs/ir_maps_grid_eco.png``, are run 72's, drawn by ``make ir_maps
ECO=grid_eco``.

.. image:: ir_maps_grid_eco.png
   :width: 640

Run 55 is release 1.1, whose top differs from run 50 in its clock cells'
flavours and delay chains (runs/flat_closure.rst). Its top VDD peak is the
core clock's input buffer at the west edge, 0.05 points above run 50's.

The top's own row is sign-off's drop at the virus power, against the top's
share of 1.8%. Run 49's VDD misses it at a pile of clock leaf buffers of tile
4's index slice at (308, 190) um, and its VSS peak sits at a trunk buffer at
(181, 191) um. Moving each clock buffer among its loads takes both off, with
the grid unchanged. The instances hardly move, because their drop comes from
the top's grid at the tile pins, not from the north band.

Hot spots of release 1.1
------------------------

- Inside every tile the worst point is the same: the input buffers of the
  index port in the top row, at about (15.5, 155.2) um in the tile, north of
  the last M6 strap. It stands about fifteen times above the tile's median,
  but at 1.8 mV at 1.25 times the virus power it is 0.26% of the supply. The
  clock leaf buffers along x = 37 um come next.
- The instances differ only by the top's part, which follows the distance of
  each tile's pin node from the nearest bump of its rail. Tile 2's VSS node
  sits about 36 um from both nearest VSS bumps and is the worst instance rail.
- The top's own peaks lie in the north band and follow the bump pattern:
  VDD peaks under the VSS bumps and the other way round. The worst VDD point
  is the core clock's input buffer at the west edge (2.8, 189.8) um, the
  worst VSS point an index slice register of tile 4 on run 50 and a table
  bus buffer at (198.3, 178.2) um on run 55.

Every instance rail of release 1.1 held 3% with more than 1.3 points to
spare, and no strap or via was added in run 55. Release 1.2 adds them by
the grid ECO (runs/grid_eco.rst): M6 pin segments over the tile's input
buffers, and M8 straps in the top's mesh over every tile, whose drops before
and after are the run 56 columns above.

The maps of run 49 are not committed, and its table is from ``make
ir_maps`` on that run's reports.
