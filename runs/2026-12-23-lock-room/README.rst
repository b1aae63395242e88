Run lock-room of 2026-12-23
===========================

Cause and fix
-------------

This run was made to close release 2.1 at full size: the lock table with two
tables of 512 sets of four ways, a stash of 16 entries and the wait lists of
the A sets as the fallback, with table B's four DP16KD taken from the spare
block and three moves to LUT RAM (host statistics counters, lock table set
words, lock table links of slots 1,024 to 1,279). It ran the steps of ``make
full`` as separate make calls, side by side, on a clean clone of commit
22366e2: synthesis, interfaces, xcheck, netlist smoke, model, ``make ooc``
and ``make pnr-seeds`` with four seeds at once, then ``make crossings`` and
``make budgets`` with ``OTHER_SEEDS=`` on the routed committed seed. The
testbench steps (``test-full``, ``test-seeds``, ``coverage``) ran on a clean
clone of commit 157b27b, which adds only testbench files and documents.

Synthesis fits with 64,443 LUT4 equivalents (77.0%, from 70.2%) and 208 of
208 DP16KD. The lock table takes 9,097 LUT4 equivalents, 3,035 flip-flops and
12 DP16KD, against 3,776, 1,994 and 10 in release 2.0, and the host port
3,201 with no DP16KD. The committed seed 2 and seed 3 meet every clock with
no hold violation: core 96.66 and 98.52 MHz against 93.75 MHz. Their
placement estimates were 85.03 and 81.59 MHz, and router1 took about 50
minutes, against about 20 in release 2.0. Seeds 1 and 4 stayed in the
placer's strict legaliser for 72 minutes and were stopped by hand, so they
have no result. The lock checks now hold the worst loop slack, 0.321 ns,
from the lock table's history write enable into a done queue count, while
the slot read-modify-write gained slack (1.328 ns, from 0.025). The
bitstream of seed 2 packed (``ecppack --compress``, 1,901,817 bytes).
``make crossings`` bounded 34 crossings in 1,728 arcs, and ``make budgets``
gave a worst ingress margin of 0.17 ns after drift, a host port margin of
8.55 ns and an SRAM read capture margin of 1.58 ns each side. The pin and
I/O lines of the constraints are unchanged since release 1.0 (``git diff
ef0a0be 22366e2 -- constraints/`` is empty).

Out of context the lock table reaches 106.21 MHz against 125 MHz (120.16 MHz
in release 2.0); the slice is unchanged at 109.29 MHz and the six other units
pass. ``make model`` gave 58 of 60 runs as expected; ``lock_wait_ways`` and
``lock_three_hold`` ran past the limit of 300 s beside the four place and
route jobs (248 and 204 s on a lighter load), and were cut down afterwards.

``full_rate_atomic`` accepted 62.503 M messages/s for 10 ms with 1,885.0
atomic flows holding locks on average (1,800 or more for 84.4% of the
window), 99,620 seals and no seal in a wait list (counter 102 is 0). On the
same stimulus the release 2.0 design sent 37,201 of 72,071 seals through
wait lists (commit a306320). The run still fails, because 2,457 of 113,788
sealed vectors never leave: 90 atomic flows stop after their first or second
vector, and their stuck vectors fill slots, so 18,260 events are dropped as
slot full. The cause, found after the run, is not in the lock table: the
dispatch records' free list took a fresh record's word as a list link, so
once the fresh records ran out it handed out live records, and the releases
of their atomic vectors matched no record. Commit c84e02f fixes that line,
and ``full_rate_atomic`` then passes on seeds 1 and 2 with no wait-list join
and no drop. The routed design of this run does not contain the fix.

================= ======================================================= ==========
Step              Result                                                  Commit
================= ======================================================= ==========
``synth``         fits, 64,443 LUT4 equivalents, 208 of 208 DP16KD        22366e2
``interfaces``    pass, 0 exceptions                                      22366e2
``xcheck``        pass, no unknown control output                         22366e2
``netlist-smoke`` pass                                                    22366e2
``ooc``           lock table 106.21 MHz and slice 109.29 MHz miss 125     22366e2
                  MHz, the six other units pass
``model``         58 of 60 as expected, 2 past the time limit             22366e2
``pnr-seeds``     seeds 2 and 3 meet every clock, seeds 1 and 4 stopped   22366e2
                  in the legaliser
``crossings``     pass, 34 crossings                                      22366e2
``budgets``       pass, 0.17 ns ingress margin                            22366e2
``test-full``     9 of 10 pass, ``full_rate_atomic`` fails (known)        157b27b
``coverage``      pass, 98.7% (4,591 of 4,650 lines)                      157b27b
``test-seeds``    seeds 1, 3 and 4 with no unlisted failure; unlisted     157b27b
                  failures on seeds 2, 5, 6, 7 and 8 (README, Other
                  seeds)
================= ======================================================= ==========

The lock table before and after (per-unit table of ``make synth``, and
``make ooc`` with the heap placer, seed 1):

=============================== ================== =========
Figure                          Release 2.0        This run
=============================== ================== =========
LUT4 equivalents                3,776              9,097
flip-flops                      1,994              3,035
DP16KD                          10                 12
out of context (target 125 MHz) 120.16 MHz         106.21 MHz
=============================== ================== =========

The slices are unchanged (6,737 to 6,832 logic cells and 45 DP16KD each), and
the design's block RAM total is 208 of 208, from 207.

Results
-------

The figures below come from ``timing_summary.txt`` and ``ooc_summary.txt`` in this folder.

::

   seed2: PASS
   seed1: FAIL
   seed3: PASS
   seed4: FAIL
   committed seed passes, 1 of 3 other seeds pass
   timing_summary: 2 passed, 2 failed

Before and after (before is 2026-12-23-second-release):

=============== ====== ======
Figure          Before After
=============== ====== ======
DP16KD          207    208
FF              47627  48593
Fmax core (MHz) 93.97  96.66
Fmax rx (MHz)   447.83 423.55
Fmax sram (MHz) 196.54 204.29
Fmax tx (MHz)   179.66 175.69
IO              177    177
LUT             63359  70271
global clocks   13     13
=============== ====== ======

Units
-----

Cells per unit instance after synthesis (``units.txt``, scripts/unit_table.py). Logic cells count LUT4, two per CCU2C and four per LUT RAM cell, and the estimate is logic cells / DP16KD from the requirements. OVER marks an instance more than a quarter above its estimate.

====================== =========== ======= ====== =========== ====
Instance               Logic cells LUT RAM DP16KD Estimate    Flag
====================== =========== ======= ====== =========== ====
aggregator[0].unit     6737        460     45     4800 / 22   OVER
aggregator[1].unit     6832        460     45     4800 / 22   OVER
aggregator[2].unit     6807        460     45     4800 / 22   OVER
aggregator[3].unit     6769        460     45     4800 / 22   OVER
clocks                 128         0       0      -
aggregator[0].settings 110         0       0      -
aggregator[1].settings 110         0       0      -
aggregator[2].settings 110         0       0      -
aggregator[3].settings 110         0       0      -
dispatch_settings      54          0       0      -
context_a              3091        432     0      2000 / 4    OVER
context_b              3086        432     0      2000 / 4    OVER
dispatch               5056        420     8      4500 / 16
egress[0].unit         652         168     0      1300 / 2
egress[1].unit         652         168     0      1300 / 2
egress[2].unit         652         168     0      1300 / 2
egress[3].unit         652         168     0      1300 / 2
steering               1242        0       0      3500 / 0
host                   3201        304     0      2500 / 2    OVER
ingress[0].unit        1158        16      1      1400 / 2
ingress[1].unit        1158        16      1      1400 / 2
ingress[2].unit        1158        16      1      1400 / 2
ingress[3].unit        1158        16      1      1400 / 2
ingress[4].unit        1167        16      1      1400 / 2
ingress[5].unit        1158        16      1      1400 / 2
ingress[6].unit        1158        16      1      1400 / 2
ingress[7].unit        1158        16      1      1400 / 2
locks                  9097        2616    12     -
time_base              22          0       0      -
(top level)            0           0       0      -
total                  64443       6844    208    50100 / 138
====================== =========== ======= ====== =========== ====

Seal-and-dispatch loop
----------------------

Worst routed paths that end in each unit of the loop (``loop_paths.txt``, scripts/loop_paths.py)::

   Register-to-register paths on the core clock (93.75 MHz, 10.667 ns), from build/pnr/seed2/event_aggregator.sdf.
   Delays are the maximum values of the SDF and include the setup time, and no clock skew is modelled.
   
   slot read-modify-write: worst slack 1.328 ns
     Slack ns  Delay ns  Cells  From unit                Endpoint
        1.328     9.339      9  aggregator[2].unit       aggregator[2].unit.row_5_TRELLIS_FF_Q_8/DI
                                                         from aggregator[2].unit.match_3_TRELLIS_FF_DI_Q_TRELLIS_FF_Q
        1.357     9.310     11  aggregator[0].unit       aggregator[0].unit.applied_next_address[1]_TRELLIS_FF_Q_2/M
                                                         from aggregator[0].unit.action_TRELLIS_FF_DI_1
        1.403     9.264     10  aggregator[3].unit       aggregator[3].unit.stage_valid[1]_LUT4_B_Z_TRELLIS_FF_DI_Q_LUT4_Z_B_TRELLIS_FF_Q_1/CE
                                                         from aggregator[3].unit.action_TRELLIS_FF_DI_Q_TRELLIS_FF_Q
   
   lock checks: worst slack 0.321 ns
     Slack ns  Delay ns  Cells  From unit                Endpoint
        0.321    10.346     14  locks                    locks.done_queue[2].decisions.count_next_CCU2C_S0_B0_TRELLIS_FF_Q/DI
                                                         from locks.history_entry_we[1]_TRELLIS_FF_Q
        0.365    10.302     14  locks                    locks.done_queue[1].decisions.count_next_CCU2C_S0_B0_TRELLIS_FF_Q/DI
                                                         from locks.history_entry_we[1]_TRELLIS_FF_Q
        0.377    10.290     12  locks                    locks.done_queue[2].decisions.count_next_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1/DI
                                                         from locks.history_entry_we[1]_TRELLIS_FF_Q
   
   credit arbiter: worst slack 2.923 ns
     Slack ns  Delay ns  Cells  From unit                Endpoint
        2.923     7.744      9  dispatch                 dispatch.select.contender_TRELLIS_FF_DI/DI
                                                         from dispatch.records.fetch_stage_LUT4_D_B_LUT4_B_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_3_C_LUT4_Z_1_C_LUT4_C_1_Z_LUT4_D_Z_LUT4_D_Z_TRELLIS_FF_DI_2_Q_TRELLIS_FF_Q
        2.923     7.744      9  dispatch                 dispatch.select.level_four[0]_LUT4_C_D_TRELLIS_FF_Q/DI
                                                         from dispatch.records.fetch_stage_LUT4_D_B_LUT4_B_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_3_C_LUT4_Z_1_C_LUT4_C_1_Z_LUT4_D_Z_LUT4_D_Z_TRELLIS_FF_DI_2_Q_TRELLIS_FF_Q
        2.923     7.744      9  dispatch                 dispatch.select.level_four[0]_LUT4_C_Z_LUT4_Z_D_TRELLIS_FF_Q/DI
                                                         from dispatch.records.fetch_stage_LUT4_D_B_LUT4_B_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_3_C_LUT4_Z_1_C_LUT4_C_1_Z_LUT4_D_Z_LUT4_D_Z_TRELLIS_FF_DI_2_Q_TRELLIS_FF_Q
   

Testbench seeds
---------------

``make test-seeds`` ran on commit 157b27b in a separate clone, whose logs the record script did not read: seeds 1, 3 and 4 have no unlisted failure, and seeds 2, 5, 6, 7 and 8 have the unlisted failures that the README gives (Other seeds).

.. image:: placement.png
   :alt: placement of the committed seed, coloured by unit

Failed or unchecked
-------------------

- timing_summary.txt: (none)                             tx_eclk           -     250.00          -  not timed by nextpnr
- timing_summary.txt: seed1: FAIL
- timing_summary.txt: (none)                             tx_eclk           -     250.00          -  not timed by nextpnr
- timing_summary.txt: seed4: FAIL
- ooc_summary.txt: aggregator_slice: FAIL
- ooc_summary.txt: FAIL: nextpnr ended with status 1
- ooc_summary.txt: FAIL: log: ERROR: Max frequency for clock 'clk': 109.29 MHz (FAIL at 125.00 MHz)
- ooc_summary.txt: FAIL: clock clk reaches 109.29 MHz against 125.00 MHz
- ooc_summary.txt: lock_table: FAIL
- ooc_summary.txt: FAIL: nextpnr ended with status 1
- ooc_summary.txt: FAIL: log: ERROR: Max frequency for clock 'clk': 106.21 MHz (FAIL at 125.00 MHz)
- ooc_summary.txt: FAIL: clock clk reaches 106.21 MHz against 125.00 MHz
- make test-seeds ran in another clone (above).
- seeds 1 and 4 were stopped by hand in the placer's strict legaliser after 72 minutes.
- ``full_rate_atomic`` failed on commit 157b27b (above); the fix of commit c84e02f is not in this run's routed design.
