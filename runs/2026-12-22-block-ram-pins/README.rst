Block RAM pins and unit names
=============================

This run placed the whole design after synthesis was changed to keep each unit
a module until mapping and the floorplan was given fixed block RAM sites. It
was made to find where the core clock loses its time after placement, which
nextpnr does not report, and why router2 stops converging. The netlist is that
of commit 9b07214 (RTL of e0a7a8e, ``flow/synth.ys`` of 9b07214), and nextpnr
0.11.1 placed it with the committed LPF and floorplan, the heap placer, seeds 1
and 2, two threads each, and no option that lets timing fail.

Cause and fix
-------------

``scripts/placement_paths.py`` estimates every core path from the placement
dump. On the last full-size run (``runs/2026-12-22-two-cycle-slice``, seed 1)
it found 9,720 endpoints above 10.67 ns, and many paths ran through LUTs that
the floorplan had put into the wrong unit's region. After ``synth_ecp5`` had
flattened the design, ABC named a LUT after any net it touched, so the
floorplan pulled ingress and host logic into the context controllers' corner
(a path from ``ingress[4]`` crossed the die four times on its way to a flip-flop
of the same link). The 204 block RAMs, 98% of the sites, were scattered over all
four rows, and each slice's logic spread with them.

Synthesis now keeps the units apart until mapping, so every cell carries its
unit's instance path and the unit table is exact (the arbiter has 4,732 logic
cells, not 2,741). Pin rows of ``flow/floorplan.csv`` fix each unit's blocks
beside its region. The estimate after placement improved, but not enough::

   Info: Max frequency for clock                '$glbnet$core_clk': 58.53 MHz (FAIL at 93.76 MHz)
   Info: Max frequency for clock                '$glbnet$sram_clk': 168.01 MHz (PASS at 150.01 MHz)

``placement_paths.txt`` lists what is left. The worst paths cross unit
boundaries outside the five centre units: the egress links' ``take`` and
``link_up`` come from the frame FIFO level through a carry chain and enter the
arbiter's grant logic (20.3 ns), the host's register read multiplexer gathers
status from every unit, the host's configuration feeds the slices' cap
comparisons, ``now_tick`` feeds the slices' timeout comparisons, and the
ingress links' message heads enter steering's bank selection. Inside the
slices, paths of eight LUT levels between flip-flops spread over 30 columns
(13.4 to 17.6 ns), and the block RAM outputs, with 4.1 ns from clock to data
without output register, feed up to five LUT levels.

router2 still stopped converging. Its congestion map (``--router2-heatmap``)
after four iterations has the remaining overuse in the centre band (y 40 to
72), where the arbiter, the lock table and steering meet the slices, and no
overuse on block RAM or slice-local wires. The most congested net was the core
reset, which reaches 26,404 flip-flops on general routing. The largest bundle
of wires between units is the host's configuration, 464 static bits to each
slice and 152 to the arbiter (1,856 and 152 nets).

Fixes that followed: the core reset on a global network (commit 28309cc), a
register stage on every core-domain boundary of the links, the host and the
time base, a copy of the configuration next to each slice and the arbiter,
written over a 37-bit port of the host, and registered block RAM reads in the
slice.

Timing after placement
----------------------

=========================== ============ ============ ============ ==========
Clock (MHz)                 Before       Seed 1       Seed 2       Target
                            (seed 1)
=========================== ============ ============ ============ ==========
``core_clk``                53.23        58.53        56.48        93.75
``sram_clk``                137.04       168.01       166.28       150.00
``tx_side_clk[0]``          153.6        155.11       155.26       125.00
``tx_side_clk[1]``          170.0        122.29       144.15       125.00
estimated endpoints above   9,720        4,278        5,077        0
10.67 ns
=========================== ============ ============ ============ ==========

The first column is ``runs/2026-12-22-two-cycle-slice`` (netlist of 012f2fb).
The estimated endpoints come from ``scripts/placement_paths.py``.

Routing
-------

router2 on the placement of seed 1::

   Info:     iter=1 wires=1115225 overused=102444 overuse=125444 archfail=NA
   Info:     iter=2 wires=1165345 overused=72309 overuse=80534 archfail=NA
   Info:     iter=3 wires=1188655 overused=58604 overuse=63044 archfail=NA
   Info:     iter=4 wires=1207727 overused=52251 overuse=55652 archfail=NA

Seed 2 reached 46,787 overused wires at iteration 5 and 46,951 at iteration 6.

Failed or unchecked
-------------------

- Both seeds were stopped during routing, so there is no routed timing, hold,
  crossing bound or bitstream. Seeds 3 and 4 were not run.
- ``tx_side_clk[1]`` misses 125 MHz after placement on seed 1 (122.29 MHz).
- The estimate of ``scripts/placement_paths.py`` uses nextpnr's distance
  estimate and typical cell delays, not routed delays.
