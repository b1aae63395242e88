Host port at the centre, full size
==================================

This run placed and routed the whole design with the host port moved to the
top centre, each link in a band beside its pins, and the slice's registered
block RAM reads. It was made to see whether router2 converges once the lower
right quadrant is relieved. The netlist is that of commit 46bc5fa (``make
synth``, 56,105 LUT4 equivalents, 45,860 flip-flops, 204 DP16KD), and
nextpnr 0.11.1 ran ``make pnr-seeds PNR_JOBS=4`` with the committed LPF and
floorplan, the heap placer and router2, two threads per seed, and no option
that lets timing fail.

Cause and fix
-------------

In ``runs/2026-12-22-registered-boundaries`` router2 stopped at 31,708 to
51,140 overused wires, with its congestion map on the lower right. After the
move, every clock but the core clock meets its target after placement on all
four seeds, and router2 halved its floor: 22,504 to 25,721 overused wires at
iteration 9. From there the overuse rose on every seed, to over 51,000 by
iteration 23, and the runs were stopped. A trial with a larger centre region
(x 30 to 96, y 30 to 82) reached 26,289 at best and rose the same way. The
congestion map of the first trial of this floorplan puts the remaining
overuse in the centre, around the arbiter, the lock table and steering, which
take 1,528 nets from the slices and 1,624 from the ingress links. The worst
estimated core paths are inside the slices (``placement_paths.txt``)::

   aggregator[2].unit       aggregator[2].unit             380     14.56
   aggregator[1].unit       aggregator[1].unit             741     14.47

The next steps are narrower interfaces from the slices and links into the
centre and a further pipeline stage in the slice's decision and apply stages.

Timing after placement
----------------------

=========================== ============ ======== ======== ======== ======== ==========
Clock (MHz)                 Before       Seed 1   Seed 2   Seed 3   Seed 4   Target
                            (seed 1)
=========================== ============ ======== ======== ======== ======== ==========
``core_clk``                75.87        75.80    78.07    73.78    69.05    93.75
``sram_clk``                141.26       158.60   166.81   161.29   166.28   150.00
``rx_clk`` (slowest)        240.79       273.45   252.08   268.89   288.02   250.00
``tx_side_clk`` (slower)    152.32       163.11   161.47   149.50   155.26   125.00
best router2 overuse        42,417       22,504   25,721   25,522   24,689   0
=========================== ============ ======== ======== ======== ======== ==========

The first column is ``runs/2026-12-22-registered-boundaries`` (netlist of
113c76d). The overuse is the lowest count of overused wires, reached at
iteration 9 on every seed here.

Failed or unchecked
-------------------

- No seed finished routing, so there is no routed timing, hold, crossing
  bound, seal-and-dispatch loop path or bitstream; ``make pnr-seeds`` reports
  every seed as failed for its missing report.
- The core clock misses 93.75 MHz after placement on every seed.
- The netlist smoke test and coverage were not run on this netlist.
