Run release-candidate of 2026-12-23
===================================

Cause and fix
-------------

This run was made to close the release 1.1 changes at full size: the
dispatch records' registered issue choice and the shorter grant path, the
slice's two-cycle count update and late record writes, the slot order that
gives events one slot in two against timeouts, and the four-way lock table
with its wait lists (10 DP16KD, 207 of 208 in all). It ran the steps of
``make full`` as separate make calls, side by side, on a clean checkout:
synthesis, interfaces, xcheck, netlist smoke, model and ``make ooc`` on
commit d9f3ea9, and ``make pnr-seeds``, crossings, budgets, test-full,
coverage and test-seeds on commit 0e89a9f after a pull. The two commits
differ only in the floorplan table and its chapter, which no step before
``pnr-seeds`` reads.

The first ``pnr-seeds`` on d9f3ea9 stopped in the floorplan script with
``pin group centre_upper has 18 block RAMs for 15 sites``, because the lock
table gained three blocks. Commit 0e89a9f gives the lock table and arbiter
three sites of row y 82 that slices 2 and 3 did not use, and the second run
placed all 207 blocks.

Every seed meets every clock with no hold violation. The core clock gained
2.5 MHz on the committed seed (94.96 to 97.48 MHz), and the worst core slack
of the four seeds went from -0.03 ns to +0.11 ns (seed 3, 94.70 MHz). The seal-and-dispatch loop
has 0.409 ns of slack in the slot read-modify-write (0.136 ns before) and
2.658 ns in the credit arbiter (1.281 ns), and the lock checks, now the
four-way table's link address, 0.487 ns (1.786 ns). The rx and SRAM clocks
lost some margin (slowest rx 420.34 MHz against 250, SRAM 183.65 against
150). The bitstream of seed 2 packed (``ecppack --compress``, 1,808,312
bytes). ``make crossings`` bounded 34 crossings in 1,728 arcs, and ``make
budgets`` gave a worst ingress margin of 0.17 ns after drift, a host port
margin of 9.81 ns and an SRAM read capture margin of 1.58 ns each side. The
pin and I/O lines of ``constraints/event_aggregator.lpf`` are unchanged since
release 1.0 (``git diff ef0a0be 0e89a9f -- constraints/`` is empty).

================= =================================================== ==========
Step              Result                                              Commit
================= =================================================== ==========
``interfaces``    pass, 0 exceptions                                  d9f3ea9
``xcheck``        pass, no unknown control output                     d9f3ea9
``netlist-smoke`` pass in 607 s, 147 vectors match the RTL run        d9f3ea9
``ooc``           slice 111.88 MHz and lock table 113.84 MHz miss     d9f3ea9
                  125 MHz, the six other units pass
``model``         45 runs as expected, 3 did not finish in 300 s      d9f3ea9
                  beside the place and route (see below)
``pnr-seeds``     all four seeds meet every clock                     0e89a9f
``crossings``     pass, 34 crossings                                  0e89a9f
``budgets``       pass, 0.17 ns ingress margin                        0e89a9f
``test-full``     6 of 6 pass                                         0e89a9f
``coverage``      pass, 98.6% (4,144 of 4,204 lines)                  0e89a9f
``test-seeds``    seed 1 clean; unlisted failures on seeds 2 to 6;    0e89a9f
                  seeds 7 and 8 stopped in bring-up
================= =================================================== ==========

Full rate at seed 1: ``full_rate`` accepted 62.503 M messages/s (52.628 M
events and 9.875 M releases) for 10 ms, ``single_flow`` 62.503 M/s, and
``five_members`` 62.503 M/s at 5.0 members per vector with every egress
backlog flat (fitted rise -0.009 to +0.006 vectors over the run). Vectors
behind at most one older frame left within 1.299 µs in ``full_rate`` and
1.174 µs in ``single_flow``. Of all count-sealed and timed-out vectors with
credit and no lock, 99.03% left within 2 µs in ``full_rate`` (worst
3.677 µs), 97.70% in ``single_flow`` (4.501 µs), 99.48% in ``five_members``
and 97.89% in ``five_members_mixed``; every miss had two or more older
frames ahead. Single-member vectors left at 242.3 ns per vector per link
against 160 ns of wire time.

Seeds 7 and 8 of ``test-seeds`` stopped at 10.67 ns on the lock table's new
token and retry checks, which met the simulator's random power-up state
before the reset, as the slice's checks did before release 1.1. Commit
247ea7b arms them after the reset is sampled. The change is inside
``ifndef SYNTHESIS`` and leaves the netlist unchanged, so it was not placed
and routed again. The other unlisted failures are listed per seed in the
verification chapter, section Seeds. ``protocol_two_atomic``,
``dispatch_weighted`` and ``dispatch_register_write`` ran past the five
minute limit in this run, which gave ``make model`` one thread
(``MODEL_THREADS=1``) while four place and route runs shared the machine. Run
again afterwards one at a time with the default two threads
(``make build/model/<name>.ok``), they pass in 176, 184 and 183 s with
3,354,176, 2,146,910 and 2,447,479 states, so all 48 runs give their expected
result. ``make test-seeds TB_SEEDS="7 8"`` on commit 247ea7b gives seed 8
with no unlisted failure and seed 7 with one, ``capacity_atomic``, in which
four count-sealed vectors behind one older frame miss 2 µs (from 2.05 µs).
The cause was not traced on this commit. On commit 2070952 the same scenario
and seed missed by a vector behind a frame of a lower slice that won the
equal-age tie.

Results
-------

The figures below come from ``timing_summary.txt`` and ``ooc_summary.txt`` in this folder.

::

   seed2: PASS
   seed1: PASS
   seed3: PASS
   seed4: PASS
   committed seed passes, 3 of 3 other seeds pass
   timing_summary: 4 passed, 0 failed

Before and after (before is 2026-12-22-release):

=============== ====== ======
Figure          Before After
=============== ====== ======
DP16KD          204    207
FF              46098  46894
Fmax core (MHz) 94.96  97.48
Fmax rx (MHz)   479.85 420.34
Fmax sram (MHz) 205.42 183.65
Fmax tx (MHz)   190.01 173.46
IO              177    177
LUT             60805  62774
global clocks   13     13
=============== ====== ======

Units
-----

Cells per unit instance after synthesis (``units.txt``, scripts/unit_table.py). Logic cells count LUT4, two per CCU2C and four per LUT RAM cell, and the estimate is logic cells / DP16KD from the requirements. OVER marks an instance more than a quarter above its estimate.

====================== =========== ======= ====== =========== ====
Instance               Logic cells LUT RAM DP16KD Estimate    Flag
====================== =========== ======= ====== =========== ====
aggregator[0].unit     6732        460     45     4800 / 22   OVER
aggregator[1].unit     6790        460     45     4800 / 22   OVER
aggregator[2].unit     6780        460     45     4800 / 22   OVER
aggregator[3].unit     6723        460     45     4800 / 22   OVER
clocks                 128         0       0      -
aggregator[0].settings 110         0       0      -
aggregator[1].settings 110         0       0      -
aggregator[2].settings 110         0       0      -
aggregator[3].settings 110         0       0      -
dispatch_settings      33          0       0      -
context_a              3091        432     0      2000 / 4    OVER
context_b              3086        432     0      2000 / 4    OVER
dispatch               5061        364     8      4500 / 16
egress[0].unit         657         168     0      1300 / 2
egress[1].unit         657         168     0      1300 / 2
egress[2].unit         657         168     0      1300 / 2
egress[3].unit         657         168     0      1300 / 2
steering               1242        0       0      3500 / 0
host                   2382        36      1      2500 / 2
ingress[0].unit        1146        16      1      1400 / 2
ingress[1].unit        1146        16      1      1400 / 2
ingress[2].unit        1146        16      1      1400 / 2
ingress[3].unit        1146        16      1      1400 / 2
ingress[4].unit        1145        16      1      1400 / 2
ingress[5].unit        1146        16      1      1400 / 2
ingress[6].unit        1146        16      1      1400 / 2
ingress[7].unit        1146        16      1      1400 / 2
locks                  3827        640     10     -
time_base              22          0       0      -
(top level)            0           0       0      -
total                  58132       4544    207    50100 / 138
====================== =========== ======= ====== =========== ====

Seal-and-dispatch loop
----------------------

Worst routed paths that end in each unit of the loop (``loop_paths.txt``, scripts/loop_paths.py)::

   Register-to-register paths on the core clock (93.75 MHz, 10.667 ns), from build/pnr/seed2/event_aggregator.sdf.
   Delays are the maximum values of the SDF and include the setup time, and no clock skew is modelled.
   
   slot read-modify-write: worst slack 0.409 ns
     Slack ns  Delay ns  Cells  From unit                Endpoint
        0.409    10.258     11  aggregator[1].unit       aggregator[1].unit.applied_next_data[1]_TRELLIS_FF_Q_18/M
                                                         from aggregator[1].unit.action_TRELLIS_FF_DI_Q_TRELLIS_FF_Q
        0.496    10.171      9  aggregator[3].unit       aggregator[3].unit.stage_set_0[0]_TRELLIS_FF_Q/CE
                                                         from aggregator[3].unit.grant_take_LUT4_Z_D_LUT4_Z_1_D_LUT4_Z_D_LUT4_Z_D_TRELLIS_FF_Q
        0.496    10.171      9  aggregator[3].unit       aggregator[3].unit.stage_set_1[0]_TRELLIS_FF_Q_8/CE
                                                         from aggregator[3].unit.grant_take_LUT4_Z_D_LUT4_Z_1_D_LUT4_Z_D_LUT4_Z_D_TRELLIS_FF_Q
   
   lock checks: worst slack 0.487 ns
     Slack ns  Delay ns  Cells  From unit                Endpoint
        0.487    10.180     10  locks                    locks.links.0.4/ADB12
                                                         from locks.history_entry_we[1]_TRELLIS_FF_Q
        0.506    10.161     10  locks                    locks.links.0.3/ADB12
                                                         from locks.history_entry_we[1]_TRELLIS_FF_Q
        0.594    10.073     10  locks                    locks.links.0.2/ADB9
                                                         from locks.history_entry_we[1]_TRELLIS_FF_Q
   
   credit arbiter: worst slack 2.658 ns
     Slack ns  Delay ns  Cells  From unit                Endpoint
        2.658     8.009      7  dispatch                 dispatch.link_grant_TRELLIS_FF_Q_2_DI_LUT4_Z_C_LUT4_D_3_Z_LUT4_Z_D_LUT4_D_Z_LUT4_C_Z_TRELLIS_FF_CE_Q_LUT4_B_Z_LUT4_D_Z_LUT4_D_Z_LUT4_Z_3_D_LUT4_Z_D_TRELLIS_FF_Q_CE_LUT4_Z_A_LUT4_A_2_Z_TRELLIS_FF_CE_Q_LUT4_D_Z_LUT4_D_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_D_LUT4_Z_B_TRELLIS_FF_Q_CE_LUT4_Z_B_LUT4_B_1_Z_TRELLIS_FF_CE/CE
                                                         from dispatch.select.winner_link_TRELLIS_FF_Q
        2.719     7.948      7  dispatch                 dispatch.link_grant_TRELLIS_FF_Q_2_DI_LUT4_Z_C_LUT4_D_3_Z_LUT4_Z_D_LUT4_D_Z_LUT4_C_Z_TRELLIS_FF_CE_Q_LUT4_B_Z_LUT4_D_Z_LUT4_D_Z_LUT4_Z_3_D_LUT4_Z_D_TRELLIS_FF_Q_CE_LUT4_Z_A_LUT4_A_2_Z_TRELLIS_FF_CE_Q_LUT4_D_Z_LUT4_D_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_D_LUT4_Z_1_B_TRELLIS_FF_Q_CE_LUT4_Z_B_LUT4_B_A_LUT4_A_1_Z_TRELLIS_FF_CE/CE
                                                         from dispatch.select.winner_link_TRELLIS_FF_Q
        2.843     7.824      7  dispatch                 dispatch.link_grant_TRELLIS_FF_Q_2_DI_LUT4_Z_C_LUT4_D_3_Z_LUT4_Z_D_LUT4_D_Z_LUT4_C_Z_TRELLIS_FF_CE_Q_LUT4_B_Z_LUT4_D_Z_LUT4_D_Z_LUT4_Z_3_D_LUT4_Z_D_TRELLIS_FF_Q_CE_LUT4_Z_A_LUT4_A_2_Z_TRELLIS_FF_CE_Q_LUT4_D_Z_LUT4_D_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_D_LUT4_Z_B_TRELLIS_FF_Q_CE_LUT4_Z_B_LUT4_B_Z_TRELLIS_FF_CE/CE
                                                         from dispatch.select.winner_link_TRELLIS_FF_Q
   

Testbench seeds
---------------

The CI suite on each seed (``make test-seeds``, logs ``seed_N.log``):

==== ====== ====== =========================================
Seed Passed Failed Unlisted failures
==== ====== ====== =========================================
1    43     9      none
2    44     8      corner_two_ticks
3    41     11     corner_two_ticks chained_timeout_deadline
4    42     10     corner_two_ticks back_to_back_key
5    41     11     corner_two_ticks corner_count_share
6    41     11     corner_two_ticks corner_count_share
7    -      -      no summary
8    -      -      no summary
==== ====== ====== =========================================

.. image:: placement.png
   :alt: placement of the committed seed, coloured by unit

Failed or unchecked
-------------------

- timing_summary.txt: (none)                             tx_eclk           -     250.00          -  not timed by nextpnr
- timing_summary.txt: (none)                             tx_eclk           -     250.00          -  not timed by nextpnr
- timing_summary.txt: (none)                             tx_eclk           -     250.00          -  not timed by nextpnr
- timing_summary.txt: (none)                             tx_eclk           -     250.00          -  not timed by nextpnr
- ooc_summary.txt: aggregator_slice: FAIL
- ooc_summary.txt: FAIL: nextpnr ended with status 1
- ooc_summary.txt: FAIL: log: ERROR: Max frequency for clock 'clk': 111.88 MHz (FAIL at 125.00 MHz)
- ooc_summary.txt: FAIL: clock clk reaches 111.88 MHz against 125.00 MHz
- ooc_summary.txt: lock_table: FAIL
- ooc_summary.txt: FAIL: nextpnr ended with status 1
- ooc_summary.txt: FAIL: log: ERROR: Max frequency for clock 'clk': 113.84 MHz (FAIL at 125.00 MHz)
- ooc_summary.txt: FAIL: clock clk reaches 113.84 MHz against 125.00 MHz
- seed 2 of make test-seeds: unlisted failures corner_two_ticks.
- seed 3 of make test-seeds: unlisted failures corner_two_ticks, chained_timeout_deadline.
- seed 4 of make test-seeds: unlisted failures corner_two_ticks, back_to_back_key.
- seed 5 of make test-seeds: unlisted failures corner_two_ticks, corner_count_share.
- seed 6 of make test-seeds: unlisted failures corner_two_ticks, corner_count_share.
- seed 7 of make test-seeds left no summary line.
- seed 8 of make test-seeds left no summary line.
