Registered boundaries, full size
================================

This run placed and routed the whole design after every boundary of the core
domain outside the five centre units was registered, the core reset was put on
a global network and the host's configuration was copied next to each slice
and the arbiter. It was made to measure what these fixes gained after
placement, on all four seeds, and whether router2 now converges. The netlist
is that of commit 113c76d (``make synth``, 54,308 LUT4 equivalents, 42,936
flip-flops, 204 DP16KD), and nextpnr 0.11.1 ran ``make pnr-seeds PNR_JOBS=4``
with the committed LPF and floorplan (block RAM pins, host port at the lower
right, one region for each side's links), the heap placer and router2, two
threads per seed, and no option that lets timing fail.

Cause and fix
-------------

The run record ``runs/2026-12-22-block-ram-pins`` left the paths between the
links, the host port, the time base and the centre units as the worst after
placement. With those registered, the core clock after placement rose from
58.5 to 75.9 MHz on seed 1, and from 53.2 on the run of 012f2fb. The worst
estimated paths are now inside the slices, eight LUT levels spread over up to
30 columns, and inside the ingress links, whose logic spread over 30 rows
beside pins that lie 40 rows apart (``placement_paths.txt``)::

   aggregator[1].unit       aggregator[1].unit             798     14.44
   aggregator[0].unit       aggregator[0].unit             846     14.41
   ingress[7].unit          ingress[7].unit                335     14.39

router2 did not converge on any seed. The overuse fell to 31,708 wires on seed
3 at iteration 8 and then rose again on every seed. A congestion map of the
same netlist (``--router2-heatmap``) put the remaining overuse in the lower
right, where slice 3, the host port, four ingress and two egress links shared
one quadrant at about 80% of its logic cells. The host port was moved to the
top centre between the context controllers, with its block RAM at the centre
of row 46, and each link was given a band beside its own pins (commit
46bc5fa). On seed 1 that placement reached 79.6 MHz core, and router2 fell to
20,864 overused wires at iteration 8, half of this run's figure, but stayed at
21,000 to 23,000 up to iteration 12, now with the overuse in the centre
around the arbiter, the lock table and steering.

Timing after placement
----------------------

nextpnr's estimate after placement, from each seed's log. The first column is
``runs/2026-12-22-two-cycle-slice`` (netlist of 012f2fb, seed 1).

=========================== ============ ======== ======== ======== ======== ==========
Clock (MHz)                 Before       Seed 1   Seed 2   Seed 3   Seed 4   Target
=========================== ============ ======== ======== ======== ======== ==========
``core_clk``                53.23        75.87    71.75    76.16    70.81    93.75
``sram_clk``                137.04       141.26   164.58   166.28   163.11   150.00
``rx_clk`` (slowest)        264.48       240.79   252.08   244.44   248.20   250.00
``tx_side_clk[0]``          153.6        161.47   166.47   163.11   152.32   125.00
``tx_side_clk[1]``          170.0        152.32   153.78   150.90   153.78   125.00
HeAP time (s)               490          615      670      695      686
annealing time (s)          696          575      705      720      725
=========================== ============ ======== ======== ======== ======== ==========

The slowest rx clock is that of link 4 on seeds 1 and 2 and of link 7 on seeds
3 and 4, the two links whose data pins lie farthest from their clock pins.

Routing
-------

Last router2 iteration of each seed before the runs were stopped::

   seed 1  iter=11 wires=1302659 overused=51140 overuse=53358
   seed 2  iter=11 wires=1300549 overused=50447 overuse=52460
   seed 3  iter=13 wires=1301239 overused=40761 overuse=42073
   seed 4  iter=9  wires=1286583 overused=48153 overuse=50450

Units
-----

``units.txt`` has the cells of each unit instance after synthesis, now exact,
because synthesis keeps each unit a module until mapping. A unit more than a
quarter above its estimate is marked OVER. The slice's extra logic is its
forwarding and the per-destination queue and cap state that the estimate left
out, and the context controller's is its write buffer with replay and the
calibration of the I/O cell capture.

Failed or unchecked
-------------------

- Every seed was stopped after about an hour of routing, when router2 had
  stopped reducing its overuse, so there is no routed timing, hold, crossing
  bound, seal-and-dispatch loop path or bitstream.
- After placement the core clock misses 93.75 MHz on every seed, ``sram_clk``
  misses 150 MHz on seed 1, and the rx clock of link 4 or 7 misses 250 MHz on
  seeds 1, 3 and 4.
- The testbench ran on this netlist's RTL (ci suite 36 of 40, the four others
  listed known failures); the full suite, coverage and the netlist smoke test
  did not.
