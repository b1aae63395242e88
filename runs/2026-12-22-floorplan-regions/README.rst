Floorplan regions
=================

This run tried the floorplan of the architecture as placement regions on
today's design, which still fills 94% of the logic cells. The netlist is that
of commit 0e22992 (synthesized by ``flow/synth.ys``, 71,562 LUT4 equivalents
and 205 DP16KD), and nextpnr 0.11.1 used the committed LPF, seed 1, the heap
placer and router2, with no option that lets timing fail. One run placed
without regions (``make FLOORPLAN=0 PNR_DIR=build/pnr-open``) and one with
the regions of ``flow/floorplan.csv``.

Cause and fix
-------------

The first region layout followed the planned unit sizes: the contexts, links
and slices in regions of 23 to 45 columns, the lock table, arbiter, steering
and host port in narrow regions at the centre, and each slice's DP16KD in a
region of its own. HeAP never finished its first iteration (15 minutes, where
it takes 47 s without regions). ``--debug-placer`` showed the legaliser stuck
on a carry chain whose cells fell into different regions, because after
``synth_ecp5`` a cell is named after a net it touches and the packer adds
``$nextpnr_CCU2C_N`` cells to chains. ``flow/floorplan.py`` now leaves carry
chains free and gives each flip-flop the region of the LUT that drives it.
With that fix and without the centre and block RAM regions, the regions
fitted to the planned sizes still failed in the first iteration::

   ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.

The legaliser looks for a bel only within half a region's width of the
position that spreading chose, and at 94% fill spreading pushes many cells
further out than that. The committed regions are therefore quadrants that
overlap (``doc/floorplan.rst``). With them HeAP placed in 1,087 s and its
annealing refinement took 840 s::

   Info: HeAP Placer Time: 1086.85s
   Info: SA placement time 840.27s
   Info: Max frequency for clock                '$glbnet$core_clk': 46.39 MHz (FAIL at 93.76 MHz)
   Info: Max frequency for clock                '$glbnet$sram_clk': 149.77 MHz (FAIL at 150.01 MHz)

The regions put the context controllers under the top banks, the links on
the lower sides and the arbiter at the centre (``placement.png``, against
``placement_open.png`` without regions). They lift the SRAM clock from 110 to
150 MHz after placement, but the core clock stays at half its target in both
runs. The core clock is not expected to close by placement while the design
fills 94% of the logic cells and the paths between the slices, lock table and arbiter
are not registered at both ends (``make interfaces`` lists 283 exceptions).

Timing after placement
----------------------

nextpnr's estimate after placement, seed 1 in every column. The first column
is the first full-size run (RTL of commit 5b11cc5, no regions, one thread),
and the runs of this record used two threads on a machine shared with other
jobs, so their times are only a rough guide.

=========================== ============ ============ ============ ==========
Clock (MHz)                 First run    No regions   Regions      Target
=========================== ============ ============ ============ ==========
``core_clk``                47.08        48.49        46.39        93.75
``sram_clk``                128.32       109.95       149.77       150.00
``rx_clk`` (slowest)        283.05       350.75       273.45       250.00
tx clocks, two sides        190.0, 150.6 192.5, 159.7 181.3, 170.3 125.00
HeAP time (s)               496          1,317        1,087
annealing time (s)          1,030        1,385        840
=========================== ============ ============ ============ ==========

Routing
-------

router2 did not route either run. Without regions it still had 68,074
overused wires after seven iterations (about 40 minutes), and the count had
stopped falling. With regions it had 66,700 after three iterations, against
72,901 without::

   Info:     iter=1 wires=1400750 overused=118654 overuse=144650 archfail=NA
   Info:     iter=2 wires=1457893 overused=84112 overuse=92392 archfail=NA
   Info:     iter=3 wires=1483072 overused=66700 overuse=70563 archfail=NA

Both runs were stopped by hand, so there is no routed timing, hold result,
seal-and-dispatch path (``scripts/loop_paths.py`` needs the routed SDF) or
bitstream.

Units
-----

Cells per unit instance after synthesis (``units.txt``, scripts/unit_table.py). Logic cells count LUT4, two per CCU2C and four per LUT RAM cell, and the estimate is logic cells / DP16KD from the requirements. OVER marks an instance more than a quarter above its estimate.

================== =========== ======= ====== =========== ====
Instance           Logic cells LUT RAM DP16KD Estimate    Flag
================== =========== ======= ====== =========== ====
aggregator[0].unit 9974        1140    47     4800 / 22   OVER
aggregator[1].unit 9706        1140    47     4800 / 22   OVER
aggregator[2].unit 9835        1140    47     4800 / 22   OVER
aggregator[3].unit 9889        1140    47     4800 / 22   OVER
clocks             164         0       0      -
context_a          3032        360     0      2000 / 4    OVER
context_b          3234        360     0      2000 / 4    OVER
dispatch           4722        148     8      4500 / 16
egress[0].unit     1753        304     0      1300 / 2    OVER
egress[1].unit     1075        304     0      1300 / 2
egress[2].unit     1017        304     0      1300 / 2
egress[3].unit     996         304     0      1300 / 2
steering           1735        0       0      3500 / 0
host               1625        0       1      2500 / 2
ingress[0].unit    1217        272     0      1400 / 2
ingress[1].unit    1338        272     0      1400 / 2
ingress[2].unit    1294        272     0      1400 / 2
ingress[3].unit    1299        272     0      1400 / 2
ingress[4].unit    1195        272     0      1400 / 2
ingress[5].unit    1307        272     0      1400 / 2
ingress[6].unit    1195        272     0      1400 / 2
ingress[7].unit    1151        272     0      1400 / 2
locks              2572        48      8      -
(top level)        237         0       0      -
total              71562       8868    205    50100 / 138
================== =========== ======= ====== =========== ====

Failed or unchecked
-------------------

- Routing, routed timing, hold, the routed crossing bounds and the bitstream:
  neither run finished routing.
- The seal-and-dispatch loop paths: no routed SDF.
- Seeds 2 to 4 (``make pnr-seeds``) were not run, and ``make ooc`` was not
  run again, so ``ooc_summary.txt`` is not in this folder.
- ``timing_summary.txt`` fails, because the stopped run wrote no report.
- Regions for the lock table, arbiter, steering, host port and block RAM were
  dropped before the cluster conflicts were fixed, and were not tried again.
