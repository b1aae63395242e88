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
and ``make pnr-seeds`` with four seeds at once. The testbench steps
(``test-full``, ``test-seeds``, ``coverage``) ran on a clean clone of commit
157b27b, which adds only testbench files and documents.

Synthesis fits: 64,443 LUT4 equivalents (77.0%, from 70.2%) and 208 of 208
DP16KD. The lock table takes 9,097 LUT4 equivalents, 3,035 flip-flops and 12
DP16KD against 3,776, 1,994 and 10 in release 2.0, and 2,616 of its cells
are LUT RAM. The host port takes 3,201 with no DP16KD.

The design did not route. After placement nextpnr estimated the core clock
at 85.03 MHz on seed 2 and 81.59 MHz on seed 3 against 93.76 MHz, and
``sram_clk`` at 131.46 and 148.39 MHz, and router1 was still above 56,000
overused arcs after 2,050 s of routing on both. Seeds 1 and 4 stayed in the
strict legaliser of the placer for more than 35 minutes. In release 2.0 the
placer finished in 10 to 15 minutes on every seed. The lock table grew 2.4
times while its floorplan region was sized for the single table, and the
centre block RAM group now fills 20 of its sites, so the likely cause is the
region and its congestion at the centre, where the lock table meets the
arbiter and the steering. The run was stopped by hand (see below); it gives
no routed timing, hold, crossing bound, budget or bitstream.

Out of context the lock table reaches 106.21 MHz against 125 MHz (120.16 MHz
in release 2.0); the slice is unchanged at 109.29 MHz and the other six
units pass. ``make interfaces`` and ``make xcheck`` pass, and the netlist
smoke test passes. The fix that follows is to size the lock table's region
for the new table, shorten its stage 4 place preparation, and run the seeds
again.

================= ======================================================= ==========
Step              Result                                                  Commit
================= ======================================================= ==========
``synth``         fits, 64,443 LUT4 equivalents, 208 of 208 DP16KD        22366e2
``interfaces``    pass, 0 exceptions                                      22366e2
``xcheck``        pass, no unknown control output                         22366e2
``netlist-smoke`` pass                                                    22366e2
``ooc``           lock table 106.21 MHz and slice 109.29 MHz miss 125     22366e2
                  MHz, the six other units pass
``model``         MODEL_RESULT                                            22366e2
``pnr-seeds``     no seed routed (above)                                  22366e2
``crossings``     not run, no routed design                               22366e2
``budgets``       not run, no routed design                               22366e2
``test-full``     9 of 10 pass; ``full_rate_atomic`` fails (below)        157b27b
``coverage``      pass, 98.7% (4,591 of 4,650 lines)                      157b27b
``test-seeds``    SEEDS_RESULT                                            157b27b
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

The slices are unchanged (6,737 to 6,832 logic cells and 45 DP16KD each).
The design's block RAM total is 208 of 208, from 207.

``full_rate_atomic`` accepted 62.503 M messages/s for 10 ms with 1,885.0
atomic flows holding locks on average (1,800 or more for 84.4% of the
window), 99,620 seals and no seal in a wait list (counter 102 is 0), where
release 2.0's design sent 37,201 of 72,071 seals through wait lists on the
same stimulus (commit a306320). It fails because 2,457 of 113,788 sealed
vectors never leave: 90 atomic flows stop after their first or second
vector, and their stuck vectors fill slots, so 18,260 events are dropped as
slot full. The cause is a fault of the new lock table that the CI suite and
``make lock-test`` do not reach; it was not found in this session.

The placement picture is missing from this record, because no seed finished
placement and routing, so the placer wrote no placed design. No
``timing_summary.txt`` or ``loop_paths.txt`` was produced for the same
reason.

Not checked: routed timing and hold of any seed, the bitstream, clock
crossings, budgets, the pins against a routed design (the constraints are
unchanged: ``git diff ef0a0be 22366e2 -- constraints/`` is empty).
