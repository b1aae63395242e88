Placer and region trials, full size
===================================

These runs placed and routed the netlist of commit 46bc5fa (``make synth``,
56,105 LUT4 equivalents, 45,860 flip-flops, 204 DP16KD) with nextpnr 0.11.1,
the committed LPF, router2, two threads per run and no option that lets
timing fail. They changed one thing against ``runs/2026-12-22-host-centre``:
the placer, the set of floorplan rows, or both. The block RAM pin rows of
``flow/floorplan.csv`` were kept in every trial. The trials were run with
nextpnr directly, through ``flow/floorplan.py`` with ``FLOORPLAN_REGIONS``
pointing at a copy of the floorplan with rows removed; the committed flow was
not changed by them.

Cause and fix
-------------

The static placer had stalled on the first full-size run with a fifth of the
block RAMs overlapping. Since the pin rows fix every block RAM before
placement, it places the full design in 10 to 15 minutes. Trial B showed that
without logic regions router2's floor falls from 22,504 to 4,868 overused
wires, and its paths showed why the core estimate falls: the ingress links'
cells leave their pins (ingress paths up to 17.7 ns estimated). Trials E and F
therefore keep the regions of the links, the context controllers and the host
port, and drop those of the slices and the centre. They give the best core
estimates so far (80.0 and 78.5 MHz) and a floor of 8,981 to 10,007 overused
wires. No trial finished routing; every trial's overuse rose after its floor.
The next step is to commit the placer and the regions of trials E and F and
run all four seeds.

Trials
------

===== ========= =========================== ======= ========= ========= ========= ==================
Trial Placer    Floorplan rows              Seed    core_clk  sram_clk  tx (min)  router2 floor
                                                    MHz       MHz       MHz       (iteration)
===== ========= =========================== ======= ========= ========= ========= ==================
A     static    all                         1       70.95     145.71    148.13    24,285 (8)
B     static    block RAM pins              1       66.38     155.09    100.25    4,868 (14)
C     heap      block RAM pins              1       60.23     135.89    129.03    9,742 (15)
D     static    block RAM pins              2       64.06     155.55    100.25    5,321 (14)
E     static    pins, links, contexts, host 1       79.97     152.46    149.50    10,007 (12)
F     static    pins, links, contexts, host 2       78.49     134.75    141.62    8,981 (13)
===== ========= =========================== ======= ========= ========= ========= ==================

Clock figures are nextpnr's estimates after placement; the targets are 93.75,
150 and 125 MHz. The slowest rx clock after placement was 227.0 MHz (B),
283.1 (C), 204.0 (D), 298.8 (E) and 322.7 MHz (F) against 250 MHz. The last
figures seen before this record was written: A 27,597 overused wires at
iteration 13 (then stopped), B 20,496 at 43, C 20,203 at 28, D 22,038 at 44,
E 10,723 and F 9,621 at 15.

Worst estimated core paths of trial E (``placement_paths.txt``, written by
``scripts/placement_paths.py``)::

   aggregator[2].unit       aggregator[2].unit             961     14.59
   dispatch                 dispatch                       168     13.96
   aggregator[1].unit       aggregator[1].unit              94     13.30

``placement.png`` is the placement of trial E.

Failed or unchecked
-------------------

- No trial finished routing, so there is no routed timing, hold, crossing
  bound or bitstream.
- The core clock misses 93.75 MHz after placement in every trial.
- Trials E and F ran with seeds 1 and 2 only; seeds 3 and 4 were not run.
