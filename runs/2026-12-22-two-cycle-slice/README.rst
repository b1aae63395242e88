Two-cycle slot slice, full size
===============================

This run placed and routed the whole design after the units were made smaller
and every path between the slices, lock table, arbiter, steering and context
controllers was registered at both ends. It was made to decide whether the
design routes and how far the core clock is from 93.75 MHz once the device has
room. The netlist is that of commit 012f2fb (``make synth``), and nextpnr 0.11.1
ran with the committed LPF and floorplan regions, the heap placer and router2,
two threads per seed, four seeds side by side on a machine shared with other
jobs, and no option that lets timing fail.

Cause and fix
-------------

The first full-size run filled 95% of the logic cells with slices of about
10,000 cells and 47 block RAMs, and never routed. Since then the slice takes a
command every second cycle with forwarding from the two commands ahead, its
next and queue links share one memory and its previous link sits in the record
lanes (45 DP16KD, about 6,500 logic cells), the host statistics counters live
in block RAM, the ingress event FIFOs are back in block RAM, and the egress
frame FIFOs hold 32 beats of LUT RAM. Synthesis now gives::

   LUT4 equivalents          51346    83640    61.4%
   TRELLIS_FF                37457    83640    44.8%
   DP16KD                      204      208    98.1%

``make interfaces`` finds every crossing between the five units leaving a
flip-flop and entering flip-flops only. Even so, the core clock after placement
is at 51 to 54 MHz on the four seeds, no better than at 95% fill, while every
unit but the slice reaches 125 MHz of core clock alone (``ooc_summary.txt``) and the slice
reaches 104.7 MHz. The picture shows why part of it is the floorplan: the
quadrant regions let the eight ingress links spread over the whole lower half
and put the four slices in the upper band, far from the arbiter at the lower
left, so the registered buses between them (64 queue heads with their ticks,
read-out beats, events with their contexts) cross most of the die in one core
cycle. Routing is the other part. router2 reduced the overused wires quickly at
first and then slowly::

   Info:     iter=1 wires=1114868 overused=96012 overuse=118483 archfail=NA
   Info:     iter=5 wires=1215557 overused=37537 overuse=38719 archfail=NA
   Info:     iter=7 wires=1239933 overused=36371 overuse=37317 archfail=NA

The next step is a floorplan of the architecture rather than quadrants (slices
in the centre band around the arbiter, links in their banks' corners), with the
wide buses between the slices and the arbiter given a second register stage
where they cross more than a quarter of the die, and an extra read cycle in the
slice's lookup and record reads for its own 125 MHz.

Timing after placement
----------------------

nextpnr's estimate after placement, from each seed's log. The first column is
the first full-size run (RTL of commit 5b11cc5, seed 2, its best core clock).

=========================== ============ ======== ======== ======== ======== ==========
Clock (MHz)                 First run    Seed 1   Seed 2   Seed 3   Seed 4   Target
=========================== ============ ======== ======== ======== ======== ==========
``core_clk``                53.3         53.23    52.47    53.62    51.21    93.75
``sram_clk``                128 to 146   137.04   131.46   147.04   147.04   150.00
``rx_clk`` (slowest)        about 283    264.48   224.06   329.27   293.34   250.00
``tx_side_clk[0]``, ``[1]`` about 190    153.6,   152.2,   171.8,   153.8,   125.00
                                         170.0    187.4    187.8    179.4
HeAP time (s)               496          490      1,076    681      1,409
annealing time (s)          1,030        696      544      722      467
=========================== ============ ======== ======== ======== ======== ==========

Units
-----

Cells per unit instance after synthesis (``units.txt``, written by
``scripts/unit_table.py``). A unit more than a quarter above its estimate is
marked OVER. The slice's extra logic is its forwarding and the per-destination
queue and cap state that the estimate left out. The context controller's is its
write buffer with replay and the calibration of the I/O cell capture. The host
port's is the 110 statistics counters and the register copies in LUT RAM.

================== =========== ======= ====== =========== ====
Instance           Logic cells LUT RAM DP16KD Estimate    Flag
================== =========== ======= ====== =========== ====
aggregator[0].unit 6560        460     45     4800 / 22   OVER
aggregator[1].unit 6451        460     45     4800 / 22   OVER
aggregator[2].unit 6644        460     45     4800 / 22   OVER
aggregator[3].unit 6565        460     45     4800 / 22   OVER
context_a          3495        432     0      2000 / 4    OVER
context_b          3088        432     0      2000 / 4    OVER
dispatch           2741        364     8      4500 / 16
host               3152        36      1      2500 / 2    OVER
locks              2036        256     7      -
steering           1147        0       0      3500 / 0
ingress, each      668-951     16      1      1400 / 2
egress, each       632-666     168     0      1300 / 2
total              51346       4160    204    50100 / 138
================== =========== ======= ====== =========== ====

The per-unit counts are approximate at unit boundaries, because a LUT is named
after a net it touches (``units.txt`` has every instance).

Failed or unchecked
-------------------

- Routing of seeds 2, 3 and 4 was stopped after 38 minutes to free the machine
  for the CI run, at router2 iterations 4, 6 and 4 with 42,114, 39,326 and
  36,502 overused wires. Seed 1 was stopped after 58 minutes at iteration 10
  with 42,474 overused wires, rising again since iteration 7 (36,371).
- Routed timing, hold, the routed crossing bounds (``make crossings``), the
  seal-and-dispatch loop paths (``scripts/loop_paths.py`` needs the routed SDF)
  and the bitstream: no seed finished routing.
- ``make budgets`` runs on the pinout check design, not on the full design.
- The core clock misses its target on every seed by about 40 MHz, and
  ``sram_clk`` by 3 to 19 MHz, after placement.
- The testbench and ``make ooc`` ran on the same RTL; their figures are in the
  README of the repository.
