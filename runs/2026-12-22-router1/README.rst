Static placer and router1, full size
====================================

Cause and fix
-------------

These runs changed the full-size flow to the static placer, the logic regions
of the links, context controllers and host port only (trials E and F of
``runs/2026-12-22-placer-trials``), and router1. They were made to see
whether router1 converges where router2 never did. nextpnr 0.11.1 ran with
the committed LPF, two threads per run, and no option that lets timing fail.

The first trial routed the four placements of trial E (netlist of commit
46bc5fa, ``--no-place`` on the placement that nextpnr wrote) with each router.
router1 finished all four in 20 to 22 minutes. router2 got no lower than
12,102 overused wires with its default weights (rising to 23,108 by iteration
24) and 6,581 at iteration 110 with ``--router2-alt-weights``, where the run
was stopped. In these route-only runs the LPF frequencies did not reach the
clock nets, which nextpnr had renamed in the saved placement, so they routed
against its 12 MHz default and their figures are maximum frequencies only.
The flow was then committed (2f645aa) and ``make pnr-seeds`` routed the
netlist of commit c009d12 with the real targets. Every seed met every clock
(core 94.08 to 95.79 MHz). The routed files of seed 1 were deleted when the
stage was started again on a changed netlist, so its figures come from its
log.

On the netlist of commit 0a5c728 (registered context controller boundaries
and the dual-clock FIFO's registered empty flag), seeds 2 and 4 met every
clock, and seeds 1 and 3 missed the core clock at 90.41 and 92.50 MHz. On
seed 1 the one failing path family is the pop of the dispatch records' flushed
tag FIFOs, which waited for the issue decision (``loop_paths.txt``, credit
arbiter, -0.394 ns). On seed 3 it is the slice's per-destination count
update, from the read-out's handle increment through the count address and
the LUT RAM read and adder into its write (10.81 ns). Commit f839db0 takes a
flushed tag only into an empty request register, which removes the first
path (its worst slack on seed 1 became +1.08 ns). The slice path kept a
slack of 0.23 ns on seed 1 of 0a5c728 and was not changed.

On the netlist of f839db0 seeds 2, 3 and 4 met every clock, and seed 1
missed the core clock by 0.03 ns (93.53 MHz), now on the slice's count update
(10.69 ns from ``handle_increment`` to the ``counts_update`` write data). Two
runs of router1's timing-driven ripup (``--tmg-ripup``) on the same
placements raised seed 3 of 0a5c728 from 92.50 to 95.07 MHz, but on seed 1 of
f839db0 the second ripup round made the worst slack worse (-0.03 to -0.33 ns)
and the run was still rerouting after 2,340 s, so the option is not used.
The committed seed was moved from 1 to 2 (commit c12e63d).
Placement estimates (``scripts/placement_paths.py``) lay 15 to 20 MHz below
the routed core figures in every run.

=========================== ========== ========= ========= ========= ========= ========
Run                         Seed       core_clk  sram_clk  rx (min)  tx (min)  router1
                                       MHz       MHz       MHz       MHz       s
=========================== ========== ========= ========= ========= ========= ========
trial, no targets, 46bc5fa  1          94.50     213.04    438.60    175.13    1,308
trial, no targets, 46bc5fa  2          95.55     199.36    399.68    164.39    1,242
trial, no targets, 46bc5fa  3          92.67     175.96    441.50    166.58    1,317
trial, no targets, 46bc5fa  4          95.60     209.38    429.37    173.25    1,223
flow of 2f645aa, c009d12    1          94.08     205.63    \-        178.48    1,149
flow of 2f645aa, c009d12    2          94.89     204.83    430.85    176.55    1,115
flow of 2f645aa, c009d12    3          95.79     185.60    458.51    167.20    1,206
flow of 2f645aa, c009d12    4          95.15     198.18    465.12    178.57    1,070
0a5c728                     1          90.41     210.75    458.93    175.47    1,028
0a5c728                     2          94.77     178.54    458.93    171.61    1,109
0a5c728                     3          92.50     198.69    463.18    188.50    1,059
0a5c728                     4          94.40     209.29    511.51    180.12    1,036
f839db0                     1          93.53     201.53    486.38    184.47    1,076
f839db0                     2          94.96     205.42    479.85    190.01    1,064
f839db0                     3          94.28     201.57    465.98    176.24    1,064
f839db0                     4          94.79     188.68    496.28    188.18    1,084
=========================== ========== ========= ========= ========= ========= ========

The targets are 93.75 MHz (core), 150 MHz (SRAM), 250 MHz (rx) and 125 MHz
(tx). The slowest rx clock of seed 1 on c009d12 was not kept. nextpnr
reported no hold violation in any run. The files of this folder are those of
the run of 0a5c728, and ``make crossings`` and ``make budgets`` passed on its
seed 2 (34 crossings and 1,728 arcs; worst ingress margin 0.17 ns, host port
9.21 ns, SRAM read capture 1.58 ns each side). Its seed 1 bitstream packed
(``ecppack --compress``, 1,771,011 bytes).

The slices (about 6,850 logic cells and 45 DP16KD against 4,800 and 22) are
above their estimate for the forwarding and the per-destination queue and cap
state that the estimate left out. The context controllers (about 3,090
against 2,000) are above theirs for the write buffer with replay and the
calibration of the I/O cell capture.

Results
-------

The figures below come from ``timing_summary.txt`` and ``ooc_summary.txt`` in this folder.

::

   seed1: FAIL
   seed2: PASS
   seed3: FAIL
   seed4: PASS
   committed seed FAILS, 2 of 3 other seeds pass
   timing_summary: 2 passed, 2 failed

Before and after (before is 2026-12-22-host-centre):

=============== ====== ======
Figure          Before After
=============== ====== ======
DP16KD          -      204
FF              -      46098
Fmax core (MHz) -      90.41
Fmax rx (MHz)   -      458.93
Fmax sram (MHz) -      210.75
Fmax tx (MHz)   -      175.47
IO              -      177
LUT             -      60811
global clocks   -      13
=============== ====== ======

Units
-----

Cells per unit instance after synthesis (``units.txt``, scripts/unit_table.py). Logic cells count LUT4, two per CCU2C and four per LUT RAM cell, and the estimate is logic cells / DP16KD from the requirements. OVER marks an instance more than a quarter above its estimate.

====================== =========== ======= ====== =========== ====
Instance               Logic cells LUT RAM DP16KD Estimate    Flag
====================== =========== ======= ====== =========== ====
aggregator[0].unit     6864        460     45     4800 / 22   OVER
aggregator[1].unit     6812        460     45     4800 / 22   OVER
aggregator[2].unit     6869        460     45     4800 / 22   OVER
aggregator[3].unit     6849        460     45     4800 / 22   OVER
clocks                 128         0       0      -
aggregator[0].settings 110         0       0      -
aggregator[1].settings 110         0       0      -
aggregator[2].settings 110         0       0      -
aggregator[3].settings 110         0       0      -
dispatch_settings      33          0       0      -
context_a              3091        432     0      2000 / 4    OVER
context_b              3086        432     0      2000 / 4    OVER
dispatch               4736        364     8      4500 / 16
egress[0].unit         657         168     0      1300 / 2
egress[1].unit         657         168     0      1300 / 2
egress[2].unit         657         168     0      1300 / 2
egress[3].unit         657         168     0      1300 / 2
steering               1242        0       0      3500 / 0
host                   2327        36      1      2500 / 2
ingress[0].unit        1146        16      1      1400 / 2
ingress[1].unit        1146        16      1      1400 / 2
ingress[2].unit        1146        16      1      1400 / 2
ingress[3].unit        1146        16      1      1400 / 2
ingress[4].unit        1145        16      1      1400 / 2
ingress[5].unit        1146        16      1      1400 / 2
ingress[6].unit        1146        16      1      1400 / 2
ingress[7].unit        1146        16      1      1400 / 2
locks                  2139        256     7      -
time_base              22          0       0      -
(top level)            0           0       0      -
total                  56433       4160    204    50100 / 138
====================== =========== ======= ====== =========== ====

Seal-and-dispatch loop
----------------------

Worst routed paths that end in each unit of the loop (``loop_paths.txt``, scripts/loop_paths.py)::

   Register-to-register paths on the core clock (93.75 MHz, 10.667 ns), from build/pnr/seed1/event_aggregator.sdf.
   Delays are the maximum values of the SDF and include the setup time, and no clock skew is modelled.
   
   slot read-modify-write: worst slack 0.228 ns
     Slack ns  Delay ns  Cells  From unit                Endpoint
        0.228    10.439     23  aggregator[3].unit       aggregator[3].unit.counts_check.0.3$DPRAM_COMB1/WD
                                                         from aggregator[3].unit.handle_increment_TRELLIS_FF_DI
        0.313    10.354     15  aggregator[3].unit       aggregator[3].unit.counts_update.0.1$DPRAM_COMB1/WD
                                                         from aggregator[3].unit.handle_increment_TRELLIS_FF_DI
        0.337    10.330     22  aggregator[3].unit       aggregator[3].unit.counts_update.0.3$DPRAM_COMB0/WD
                                                         from aggregator[3].unit.handle_increment_TRELLIS_FF_DI
   
   lock checks: worst slack 1.577 ns
     Slack ns  Delay ns  Cells  From unit                Endpoint
        1.577     9.090      9  locks                    locks.parked_next.0.2/ADB12
                                                         from locks.history_way[1]_TRELLIS_FF_Q
        1.611     9.056      9  locks                    locks.parked_next.0.4/ADB12
                                                         from locks.history_way[1]_TRELLIS_FF_Q
        1.813     8.854      9  locks                    locks.parked_next.0.1/ADB12
                                                         from locks.history_way[1]_TRELLIS_FF_Q
   
   credit arbiter: worst slack -0.394 ns
     Slack ns  Delay ns  Cells  From unit                Endpoint
       -0.394    11.061      9  dispatch                 dispatch.records.flushed[1].tags.pop_LUT4_Z_C_LUT4_C_Z_TRELLIS_FF_CE_Q_LUT4_D_Z_TRELLIS_FF_Q/CE
                                                         from dispatch.records.issue_record_LUT4_Z_6_D_LUT4_Z_A_TRELLIS_FF_Q
        0.145    10.522      9  dispatch                 dispatch.records.flushed[0].tags.pop_TRELLIS_FF_CE/CE
                                                         from dispatch.records.issue_record_LUT4_Z_6_D_LUT4_Z_A_TRELLIS_FF_Q
        0.145    10.522      9  dispatch                 dispatch.records.flushed[0].tags.read_position_TRELLIS_FF_Q/CE
                                                         from dispatch.records.issue_record_LUT4_Z_6_D_LUT4_Z_A_TRELLIS_FF_Q
   

.. image:: placement.png
   :alt: placement of the committed seed, coloured by unit

Failed or unchecked
-------------------

- timing_summary.txt: seed1: FAIL
- timing_summary.txt: (none)                             tx_eclk           -     250.00          -  not timed by nextpnr
- timing_summary.txt: FAIL: nextpnr ended with status 1
- timing_summary.txt: FAIL: log: ERROR: Max frequency for clock                '$glbnet$core_clk': 90.41 MHz (FAIL at 93.76 MHz)
- timing_summary.txt: FAIL: clock core_clk reaches 90.41 MHz against 93.75 MHz
- timing_summary.txt: (none)                             tx_eclk           -     250.00          -  not timed by nextpnr
- timing_summary.txt: seed3: FAIL
- timing_summary.txt: (none)                             tx_eclk           -     250.00          -  not timed by nextpnr
- timing_summary.txt: FAIL: nextpnr ended with status 1
- timing_summary.txt: FAIL: log: ERROR: Max frequency for clock                '$glbnet$core_clk': 92.50 MHz (FAIL at 93.76 MHz)
- timing_summary.txt: FAIL: clock core_clk reaches 92.50 MHz against 93.75 MHz
- timing_summary.txt: (none)                             tx_eclk           -     250.00          -  not timed by nextpnr
- timing_summary.txt: committed seed FAILS, 2 of 3 other seeds pass
- ooc_summary.txt: aggregator_slice: FAIL
- ooc_summary.txt: FAIL: nextpnr ended with status 1
- ooc_summary.txt: FAIL: log: ERROR: Max frequency for clock 'clk': 110.78 MHz (FAIL at 125.00 MHz)
- ooc_summary.txt: FAIL: clock clk reaches 110.78 MHz against 125.00 MHz
- The routed files of seed 1 of the run on c009d12 were deleted by a later
  start of the stage, so that run has no crossing, budget or bitstream check.
- The route-only trials ran without clock targets (see above).
- ``make crossings`` and ``make budgets`` ran on seed 2 of 0a5c728, not on the
  failing committed seed.
- The 250 MHz transmit edge clock drives only the ODDRX2F cells, which
  nextpnr does not time.
