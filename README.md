# Event vector aggregator

The event vector aggregator coalesces events from eight LVDS ingress links into
vectors of handles and dispatches them to 16 destinations over four egress
links. Ordered flows keep arrival order and atomic flows stay exclusive. It
runs on a Lattice LFE5U-85F, speed grade 8, CABGA554, with two 150 MHz
pipelined SRAM banks holding the context of one million flows and a QSPI host
port.

## Documents

| Chapter | Contents |
|---|---|
| `doc/specification.rst` | operation, frames, seal, order and lock rules, resets, budgets, capacity, contradictions |
| `doc/interface.rst` | ports, host protocol, registers, counters, outcomes of requests that meet |
| `doc/pins.rst` | pin and bank plan, with the generated pin table |
| `doc/clocks.rst` | PLLs, edge clocks, resets and every clock crossing |
| `doc/units.rst` | unit interfaces |
| `doc/links.rst`, `doc/context.rst`, `doc/pipeline.rst`, `doc/protocol.rst` | unit chapters, with the Murphi models |
| `doc/lock_table.rst` | lock table: two tables and a stash, credit ports, requests, seven stages, memories and its Murphi model |
| `doc/budgets.rst` | LVDS, rate and host port timing budgets |
| `doc/design_review.rst` | review findings and the tests that cover them |
| `doc/verification.rst`, `doc/refmodel.rst` | testbench, scenarios and reference model |
| `doc/flow.rst` | build and test flow |
| `doc/floorplan.rst` | placement regions of the units, with a generated picture |
| `runs/` | records of full-size runs |

## Building and testing

You need Yosys with `synth_ecp5`, nextpnr-ecp5, ecppack, Verilator 5, Icarus
Verilog, g++ and Python 3. The test command, which CI runs through `.ci/run`,
is

    make ci

It lints the RTL, tests the flow scripts and the reference model, checks that
every planted-fault patch in `tests/cases` still applies, runs the unit
testbenches of the statistics counters, the dispatch registers, the lock table,
the link resets, the dispatch records, the weighted dispatch arbiter (with its
planted fault) and the context initialization, runs the
short testbench suite, synthesizes the design (and fails if it does not fit the device), packs
it, and checks that each planted fault in `tests/mutations/table.csv` is
caught. Outside CI:

| Command | Result |
|---|---|
| `make pinout` | places, routes and packs a top with every port on the frozen pinout |
| `make budgets` | LVDS, SRAM and host port budgets from the routed full design, routing the seeds first when their inputs changed |
| `make budgets-pinout` | the same budgets on the routed pinout check design |
| `make model` | runs the Murphi models (needs `rumur`) |
| `make test-full` | full-rate testbench runs, 10 ms of traffic each |
| `make test-seeds` | the CI testbench suite on seeds 1 to 8 |
| `make read-collision-test` | plants a block RAM read during a write and expects the check to stop it |
| `make chain-restart-test` | plants the old timeout chain rule in the slice and expects the void timeout check to stop `slice_case_25` |
| `make chain-tick-test` | plants a chained timeout aged from the tick of the slot ahead and expects `chained_timeout_deadline` to find seals before their deadlines |
| `make event-loss-test` | plants an event lost beside a lock decision after 8 cycles of waiting and expects `lock_path_storm` to find events not delivered |
| `make release-loss-test` | plants a slot release lost beside an opening of its destination and expects `dest_cap_churn` to find the destination at its cap |
| `make lock-wait-test` | plants a slice that takes no command while a lock request waits and expects `lock_path_storm` to find 20 µs without a grant or an accepted event |
| `make event-quiet-test` | plants a slice that takes no event for 96 cycles after a lock decision and expects `count_seal_storm` to find a count seal past 2 µs |
| `make slice-faults-test` | the five planted slice faults above, which replace the stale patches `slice_faults_a` (chain tick, event loss, release loss), `slice_faults_b` (lock wait) and `slice_faults_c` (event quiet) |
| `make room-flag-test` | plants a lock room flag written from the count of its own cycle and expects the room flag check to stop `lock_path_storm` |
| `make lock-clear-test` | plants a lock table whose cleared ways read as used by flow 0 and expects the table's own check to stop `lock_flow_zero_after_reset` |
| `make refmodel-fault` | plants a numbering fault in the context path and expects `smoke` to fail |
| `make refmodel-grant-fault` | plants a swapped tie rule in the grant selection and expects the grant rule to fail `smoke` |
| `make lock-room` | Monte Carlo of the lock table's room with its own hashes and placement rule, at 512, 1,024 and 2,048 active atomic flows, with the rank and spread checks of the hashes |
| `make coverage` | line coverage of the RTL by the testbench |
| `make xcheck` | four-state check of the control outputs after reset (Icarus) |
| `make pnr-seeds` | full place and route on the committed seed and three others |
| `make crossings` | routed bound of every clock crossing, routing the seeds first when their inputs changed |
| `make ooc` | each unit placed and routed alone |
| `make sync-stages` | every synchronizer first stage of the synthesized netlist feeds only its second stage (also in CI) |
| `make interfaces` | every path between core units registered at both ends (also in CI) |
| `make netlist-smoke` | smoke scenario on the synthesized netlist, matched at the pins against the RTL run |
| `make full` | the models, `test-full`, `test-seeds`, `coverage`, `xcheck`, `interfaces`, `pnr-seeds`, `crossings`, `budgets`, `ooc` and `netlist-smoke`, from committed files; the planted-fault targets above and `make pinout` are run on their own |

Make `build/` a link to a folder with room for the full-size runs. A stage is
run again when the content of its inputs changes. Every step of `make full`
waits for the steps whose files it reads, which `make flow-test` checks from
`make -p -n full`, so a parallel run (`make -j5 full`) keeps the order of a
serial one. The full-size runs since this order was given ran the steps of
`make full` as separate make calls side by side, not as one `make full`.

## Status

Release 2.1 with four mends is signed off at full size. A frame whose CRC
word has started is counted sent when its link goes down, so a flushed frame
never reaches the far end whole and an atomic flow keeps its lock; the SRAM
`dq` output enables come from a tristate register in each pin's I/O cell;
every dual-clock FIFO reads only the second stage of its pointer
synchronizer; and `INGRESS_STATUS` bit 7 shows a stopped forwarded clock. The
release also carries the dispatch records fix of commit c84e02f, and the
slice reads its two room limits from registers, which took the count compares
off the path that had missed the core clock. The full-size run of commit
b4a1058 (`runs/2026-12-24-room-flags`) meets every clock with no hold
violation on all four seeds (core 98.94 MHz on the committed seed 2, 94.17,
98.43 and 97.36 MHz on seeds 1, 3 and 4), on the pins of release 1.0;
crossings, budgets (with the check of every SRAM output path), the
bitstream, the netlist smoke test, coverage, the Murphi models and the
full-rate runs pass on that commit. Open: the lock table (107.0 MHz) and the
slice (112.9 MHz) out of context against 125, member storage for every mix
of 4,096 vectors and 32,768 handles (specification, Capacity), the 2 µs
corners and the other rows of the Open table. The figures come from the
steps of `make full` run on a clean clone of commit b4a1058, unless a row
names another commit.

**Met**

| Item | Result | Source |
|---|---|---|
| Full-size timing | all four seeds meet every clock with no hold violation: core 98.94 MHz on the committed seed 2, 94.17, 98.43 and 97.36 MHz on seeds 1, 3 and 4; static placer and router1 | `make pnr-seeds`, commit b4a1058 |
| Seal-and-dispatch loop | worst routed slack on seed 2: slot read-modify-write 0.712 ns, lock checks 0.560 ns, credit arbiter 2.826 ns | `loop_paths.txt`, commit b4a1058 |
| Bitstream | the committed seed's routed design packs (`ecppack --compress`, 1,905,282 bytes) | `make pnr-seeds`, commit b4a1058 |
| Clock crossings | 34 crossings listed, synchronized and bounded in the routed delays of the committed seed (1,728 arcs), Gray pointer spreads within the shorter period, every first stage feeding only its second stage; `make sync-stages` passes on 109 first-stage registers | `make crossings`, `make sync-stages`, commit b4a1058 |
| LVDS, SRAM and host budgets | on the routed committed seed: worst ingress margin 0.17 ns after drift, host port 8.89 ns, SRAM read capture 1.58 ns each side; every SRAM output path checked, `dq` enables 0.050 ns to the pad (write setup 1.483, turn-off 4.283 ns); the check fails on the routed design of commit 21a898b (enable setup -3.26 ns); every datasheet figure assumed and marked | `make budgets`, commit b4a1058 |
| Pins of release 1.0 | `git diff ef0a0be b4a1058 -- constraints/` is empty | run record |
| Lock table room | two tables of 512 x 4 ways and a stash of 16: no wait in 10^8 seals at 2,048 active atomic flows numbered at random (at most 14 stash entries used) and none at 512 and 1,024; flows numbered in sequence or by strides 4 to 64 and 512 wait for none either; `full_rate_atomic` holds 1,885.0 atomic flows with locks on average (1,800 or more for 84.4% of the window) and no seal joins a wait list in 99,620; `corner_lock_set` holds all eight flows of one A set at once | `make lock-room`, commit 59161fb; `make test-full`, seed 1, commit 157b27b |
| Thousands of atomic flows | `full_rate_atomic` passes: 62.5 M messages/s for 10 ms with about 1,885 atomic flows holding locks, no seal of 102,322 in a wait list and no event dropped; a planted free list fault fails `make records-test` | `make test-full` scenario alone, seeds 1 and 2, commit c84e02f |
| Lock table unit testbench | seeds 1 to 3 pass with both tables full for one flow, the stash full, the fallback wait list, a release in each place with and without parked vectors, a core reset with locks in every place, the forwarding of B free ways and stash entries, the table guard, the placement order, and a wake request entering while other slices' done queues are full (releases wait at most 114 cycles); each new case fails once on its planted fault; the closed-park rule is caught (`lock-starve-planted`) | `make lock-test`, commit d0b7036 |
| Block RAM | 208 of 208 DP16KD: table B's four blocks come from the spare block and from the host statistics counters, the lock table's set words and its upper links moved to LUT RAM (376, about 1,700 and about 1,700 LUT4 equivalents) | `make synth`, commit 22366e2 |
| Registered interfaces and four-state check | every path between core units registered at both ends (0 exceptions); no unknown control output after reset | `make interfaces`, `make xcheck`, commit b4a1058 |
| Netlist smoke test | passes: 147 vectors of the synthesized netlist match the RTL run at the pins | `make netlist-smoke`, commit b4a1058 |
| Out of context | ingress link 134.2 and 541.4 MHz, egress link 211.8 and 186.5 MHz, steering 181.5, context controller 151.7 and 200.9 MHz, arbiter 140.2, host port 153.2 MHz | `make ooc`, heap placer, seed 1, commit b4a1058 |
| Testbench, CI suite | 60 of 69 scenarios pass, the 9 others fail only with the kinds of failure that their lines in `tests/cases/known_failures.txt` name; a time-out, crash or other kind fails the run; the link fault scenarios `frame_end_ready`, `frame_end_reset`, `clock_seen_power_up` and `clock_seen_stop` pass and fail on the RTL of commit 21a898b; the room flag check runs in every scenario | `make test`, seed 1, commits b70ec04, b4a1058 and b5d0033 |
| Line coverage | 98.8% of RTL lines (4,603 of 4,661) | `make coverage`, seed 1, commit b4a1058 |
| Make full order | every step of `make full` waits for the steps whose files it reads, checked from `make -p -n full`; the check fails on the Makefile before the change (11 failures) | `make flow-test`, commit 6b9650b |
| Murphi models | the lock table model of two tables, the stash and the wait lists, with the RTL's guard windows: 12 configurations pass and 18 bad variants fail as expected; `make model` gave 63 of 63 runs as expected beside the place and route jobs | `make build/model/lock_*.ok MODEL_THREADS=3`, commit bbf75b9; `make model`, commit b4a1058 |
| Reference model | 73 unit tests pass; an atomic vector is held to 2 µs unless its seal got a retry from a wait list, and an undecided grant fails its run unless the scenario expects it | `make refmodel-test`, commit 6996164 |
| Pinout | 214 of 259 I/O, every port located with its I/O standard, checked against `iodb.json` and placed, routed and packed; the pin and I/O lines of the constraints are unchanged since release 1.0 | `make pinout`, commit 67e3954 |
| Registered interfaces | every path between core units leaves a flip-flop and enters flip-flops only (0 exceptions) | `make interfaces`, commit 7eea2c5 |
| Read during write | no block RAM read meets a write of its word while its data is used, checked in every scenario; the planted collision stops `back_to_back_key` | `make test`, `make read-collision-test`, commit 60135c7 |
| Reference model numbering | the model numbers every flow's events in steering order; a planted numbering fault fails `smoke` | `make refmodel-fault`, commit 8b680c3 |
| Full rate | 62.503 M messages/s for 10 ms (52.628 M events and 9.875 M releases) with 96 flows, and 62.503 M/s with one flow at a link's rate beside full-rate links, no FIFO drop, in oldest-first and in weighted mode (`full_rate_weighted`, `single_flow_weighted`); `full_rate_timeouts` keeps 62.510 M/s through the 4,096-key timeout burst of `capacity` | `make test-full`, seed 1, commit a521ff0 |
| Five members per vector | `five_members` and `five_members_mixed` carry 62.503 M messages/s at 5.0 members per vector for 10 ms with no growing egress backlog (fitted rise -0.090 to +0.066 vectors over the run) | `make test-full`, seed 1, commit a521ff0 |
| 2 µs bound, one frame ahead | every count-sealed or timed-out vector behind at most one older frame of its link meets it: 1.299 µs worst in `full_rate` (23,036 vectors), 1.174 µs in `single_flow` (26,256 vectors), 1.283 µs in `full_rate_timeouts` | `make test-full`, seed 1, commit a521ff0 |
| Oldest-first grant | no vector overtaken in the full suite and in every CI scenario but `lock_path_storm`; every grant of every scenario (395,138 in the full suite) matches the reference model's grant rule | `make test`, `make test-full`, seed 1, commit a521ff0 |
| Weighted dispatch | weights 1:2:4:8 share link 0's words within 0.23% over 10,052 frames of 1 to 32 members and within 0.50% over 2,000 full frames (`weighted_share`); strict-priority vectors behind at most one frame within 2 µs, behind 1 to 8 older strict heads within `T0 + F (3 + k + floor(k / N))` (11.048 µs behind 8 against 13.412 µs, commit 9165eae) and at most 16 strict grants in a row (`strict_beside_weighted`); an atomic flow behind strict traffic, a link down with atomic vectors queued and parked, register changes at every offset around a grant, a destination losing credit with a deficit of 8,856 words (`atomic_behind_strict`, `weighted_link_down_atomic`, `dispatch_register_churn`, `deficit_credit_loss`); per-class counters equal to the pins; 7 planted faults on the changed arbiter lines caught (one equivalent) | `make test`, `make test-full`, `make mutation-check`, seed 1, commit a521ff0 |
| Word counters | 222 reads of the eight word counters of four weighted links during traffic lack at most 36 words of the vectors popped up to the cycle that each read includes (bound 72), every read equals the `class_increment` pulses up to that cycle, and every link's words are pulsed within 45 cycles of its last pop (bound 78); `word_counter_lag` | `make test`, seed 1, commit 5a1094a |
| Planted faults outside CI | on the RTL of release 2.1 every planted-fault target outside CI is caught: the five slice faults of the earlier `slice_faults` patches, the lock room flag, the block RAM read during a write, the old timeout chain rule, a lock table with every cleared way in use (`lock_flow_zero_after_reset`, stopped by the table's own check), the closed-park rule, a skipped fill word, and the reference model's numbering and grant tie faults; two patches that had stopped applying were redrawn, and `make patches` (CI) checks that every patch applies | `make slice-faults-test`, `room-flag-test`, `read-collision-test`, `chain-restart-test`, `lock-clear-test`, `lock-starve-planted`, `context-init-planted`, `refmodel-fault`, `refmodel-grant-fault`, `pinout-selftest`, seed 1, commit 67e3954 |
| Timeout sealing | `capacity` passes: 4,096 vectors opened at the full ingress rate are sealed within the specification's bound of 14 + 4b cycles; a timeout chain whose list head an event seals restarts from the new head, with at most three void timeouts in a row (`slice_case_25`), and a planted chain that follows its links is stopped by the check (`make chain-restart-test`) | `make test`, seed 1, commit a521ff0; `make chain-restart-test`, commit abc71c3 |
| Resets | each domain's reset alone, in mid-traffic and with an access in the first cycle after it; each port assertion fails once on its planted transfer (`reset_planted`) | `make test`, seed 1, commit a521ff0 |
| Host context access | `host_context` writes and reads context words in both banks, a register write during a busy access is taken for the next command, and the page 0x03 registers reset, read back and store a written 0 as 1 | `make test`, seed 1, commit a521ff0 |
| Context initialization | every word of both banks written once with the fill word in 3.495 ms, a planted skipped word caught (commit d33491c); a core reset during the fill ends it with no done and every unwritten word kept, a PHY reset restarts its bank's fill at 0x00000 after calibration while the other bank goes on, and the done waits for both; a replay that sends the fill as a plain write is caught | `make context-init-test`, commit ffdf859 |
| CI | a clean `.ci/run` passed its 19 steps in 899 s (the next commit changes only the README) | commit ef6291f |

**Open**

| Item | Best figure | Target |
|---|---|---|
| Lock table out of context | 107.0 MHz on commit b4a1058 (seed 1), 101.9 to 107.9 MHz on seeds 1 to 4 of commit 7e57018 | 125 MHz |
| Member storage for every mix | the worst mix, 3,072 vectors of 1 member and 1,024 of 29, needs 11,264 rows, 2,816 per slice with a standard deviation of 113.4, against 2,560; 3,338 rows per slice for 4.6 standard deviations and 3,860 for 9.2 need 20 to 36 more DP16KD; `capacity_mix` drops 1,024 events as chunk full, `capacity_mix_spread` passes | 4,096 vectors of 1 to 32 members with 32,768 handles |
| Flow sets that defeat the hashes | multiples of 513 wait for 4.3%, 32.6% and 53.0% of their seals at 512, 1,024 and 2,048 active flows, multiples of 3 for 1.7e-4 at 2,048 | fewer than 1 in 10^6 |
| 2 µs, atomic vector whose seal joins a wait list | within `(4 + p + k) H + 2 (k + 1) x 513 (R + 1)` (lock table chapter, Wait bound); 9.016 µs in `lock_starve`, commit 45d38b7 | 2 µs |
| CI suite on seeds 2 to 8 | seeds 1, 3, 5 and 6 clean; `weighted_short_frames` on seed 2 (spacing and read-out cases behind a same-tick frame), `capacity_atomic` on 7 (equal-age grant); listed scenarios that pass on some seeds (`corner_atomic_storm` on 2, 7 and 8, `slice_stall_events` on 2 and 4) fail those seeds; `make test-seeds`, commit b5d0033 | no unlisted failure |
| Failing scenarios | 9 of 69 in the CI suite, listed with their causes in `tests/cases/known_failures.txt`; `capacity_mix` among them | all pass |
| Slice out of context | 112.9 MHz on commit b4a1058, 113.1 MHz at best (commit 7c460cc), heap placer, seed 1 | 125 MHz |
| 2 µs, timed-out vector behind a frame waiting in its slice's read-out | 2.167 to 2.199 µs (`corner_timeout_readout`, `slice_case_23`) | 2 µs |
| 2 µs, count seals while a slice takes more than 0.225 of the messages at the worst mix | 2.026 to 2.172 µs (`slice_stall_events`), 2.10 to 2.34 µs (`lock_path_storm`) | 2 µs |
| 2 µs, vectors around the slice spacing | 2.022 to 2.117 µs (`corner_timeout_spacing`) | 2 µs |
| 2 µs, two consecutive ticks of eight openings | 1.953 µs at seed 1, 2.028 and 2.039 µs at seeds 5 and 2 (`corner_two_ticks`); timeout seal 58 cycles after its deadline against 48 (`timeout_two_ticks`) | 2 µs |
| 2 µs, atomic vector behind more than one lock request or in a release storm | not reached by `corner_atomic_requests` and `corner_atomic_storm` (1.963 and 1.705 µs); 1,986 ns plus one cycle per request and 2.27 µs by the specification | 2 µs |
| 2 µs, vectors behind two or more older frames | 99.03% of all count-sealed and timed-out vectors with credit and no lock leave within 2 µs in `full_rate` (worst 3.677 µs), 97.70% in `single_flow` (4.501 µs), 99.48% in `five_members`, 97.89% in `five_members_mixed` | 2 µs |
| 2 µs, strict-priority vector in weighted mode with a guard turn due, two frames ahead or older strict heads | 3.04 µs by the specification (3.13 µs if atomic), `T0 + F (3 + k + floor(k / N))` behind `k` older strict heads; 2.376 µs behind two frames and 11.048 µs behind 8 older strict heads in `strict_beside_weighted` (commit 9165eae), 2.047 µs in `single_flow_weighted` (not classified) | 2 µs |
| 2 µs, weighted vector in weighted mode under contention | `Tw` by the specification, 39.4 µs to 868.2 µs in its worked example; 137.9 µs in `strict_beside_weighted`, 4.858 µs in `full_rate_weighted` | 2 µs |

## Known issues

Each entry gives the figure, its source and what limits it.

1. **Core clock margin.** On commit b4a1058 all four seeds meet 93.75 MHz
   (`runs/2026-12-24-room-flags`), but seed 1 keeps only 0.05 ns (94.17
   MHz) on the slot count update of slice 3 (`history_slot_increment` to
   `history_slot`, 10.62 ns), and the committed seed 2 keeps 0.560 ns on the
   lock checks and 0.712 ns on the slot read-modify-write. On commit b70ec04,
   before the room registers, the committed seed 2 missed at 89.42 MHz on the
   slot read-modify-write and seed 1 at 90.91 MHz on a lock table done queue
   count, so a small change elsewhere in the design can still move a seed
   below the clock. Every seed leaves the placer's strict legaliser in about
   15 minutes, because LUT RAM is not held in the logic regions (floorplan
   chapter); routing takes 60 to 95 minutes with four seeds and the
   testbench side by side. router2 never converged on the full design, so
   every run uses router1.
2. **Transmit edge clock.** The 250 MHz edge clocks drive only the ODDRX2F
   cells of the egress links, which nextpnr does not time. Their timing rests
   on the I/O cell's own specification, not on a report.
3. **Slice timing out of context.** The slice reaches 111.9 MHz on commit
   d9f3ea9 (113.1 MHz at best, commit 7c460cc; heap placer, seed 1) against
   125 MHz, after five attempts: the stage 5 queue tail selection moved to
   stage 4, the two-cycle slot pipeline, packed memories with registered
   read-out, registered block RAM reads with forwarding, and the two-cycle
   count update (110.78 and 110.82 MHz before and after, the worst path being
   elsewhere). The figure moves by about 6 MHz between seeds (105.6 to 114.6
   MHz on one tree). The worst paths are the decision stage and the timeout
   list apply logic, about nine LUT levels each. A read-out that serves four
   jobs at once met the read-out corner but reached only 102.8 MHz and was
   not kept. The timeout chain restart of commit abc71c3 gives 109.3 MHz with
   seed 1, and seeds 1 to 5 give 109.3 to 115.9 MHz against 107.9 to 117.1
   MHz on commit d1ac4e5; the full-size run's `make ooc` gives 109.29 MHz
   (commit 7eea2c5) and, with the room limits in registers, 112.87 MHz
   (commit b4a1058), the worst path being the timeout list apply logic.
4. **Lock table timing out of context.** The lock table of release 2.1 reaches
   106.2 MHz (commit 22366e2, heap placer, seed 1; seeds 1 to 4 of commit
   7e57018 give 106.2, 101.9, 104.4 and 107.9 MHz) against 125 MHz, from
   120.2 MHz for the single table of release 2.0. Three changes on the way
   each cost speed: the set words and the upper links in LUT RAM (110.2 MHz
   mean over four seeds, from 121.5), and table B with the stash. Moving the
   older guards and the head choice into stage 2 and preparing the new lock's
   place in stage 4 for each way that D1 can change brought it back to 105.1
   MHz mean; moving the D3 to D6 way forwarding into stage 3 gave 100.5 MHz
   and was not kept. With the done queue count behind one selecting LUT it
   reaches 107.02 MHz (commit b4a1058, seed 1). The worst paths end in the stage 4 place preparation.
   The lock table takes 9,097 LUT4 equivalents, 3,035 flip-flops and 12
   DP16KD (`make synth`, commit 7e57018), against 3,776 and 10 in release 2.0.
5. **Block RAM.** The design uses 208 of 208 DP16KD, none spare. Table B's
   four blocks came from the spare block, the host statistics counters moved
   to LUT RAM (376 LUT4 equivalents), the lock table's set words moved to
   LUT RAM (about 1,700) and its links of slots 1,024 to 1,279 moved to LUT
   RAM (about 1,700), measured with `synth_ecp5 -nowidelut` on each unit
   alone (commit 24775d3). A slice needs 45 against the 42 of its design,
   because the threaded free lists need the read cycle of the grant path and
   the write cycle of the unlink writes (pipeline chapter, Free lists). The
   egress frame FIFOs stay in 32 entries of LUT RAM.
6. **Lock table wait lists.** A seal whose flow holds no lock now waits only
   when its A set, its B set and the 16-entry stash are all full, or when its
   A set is closed. For flows numbered at random `make lock-room` finds no
   wait in 10^8 seals at 2,048 active atomic flows and at most 14 stash
   entries in use (commit 59161fb), and `full_rate_atomic` runs with
   about 1,900 atomic flows holding locks (see the Met table). Flow sets that
   fall into one class of a linear hash defeat the tables: the multiples of
   513 put 1,152 of their first 2,048 flows into A set 0 and wait for 4.3%,
   32.6% and 53.0% of their seals at 512, 1,024 and 2,048 active flows, and
   the multiples of 3 wait for 1.7e-4 of their seals at 2,048. Their seals
   fall back to the A set's wait list, which keeps its release 2.0 rules: a
   closed A set sends every seal of the set through the list, holders
   included, at about 3.5 M vectors/s for all closed sets, and a freed B way
   or stash entry makes no set due, so a waiting head can wait beside a free
   stash entry until a way of its A set frees. The stash serves the whole
   table, so 16 long-held locks (up to the watchdog time) fill it for every
   set. The bound of 8 in `lock_starve` counts only the holders of the A
   set's table A ways. A release that waits 64 cycles for room holds seals
   out of the pipeline, bounding its wait at 430 cycles while no hand-over
   ahead of it is held back by timeouts; `make lock-test` sees releases wait
   at most 114 cycles, so the four-slice worst case of that bound is derived
   and not reached. The stash rule's 2.7e-7 bound at 2,048 flows rests on an
   assumed fall of the stash tail beyond 14 entries, which the Monte Carlo
   run does not reach (specification, Locks).
7. **Slice command budget and seal bound.** A slice takes one command per two
   cycles. Against timeouts alone, events now get one slot in two and the
   count-seal bound holds up to a share of 0.45 of the messages, but while
   sealing lock decisions also wait (the true worst mix) events get one slot
   in four and the bound holds only up to 0.225: `slice_stall_events` gives
   2.026 to 2.172 µs and `lock_path_storm` 2.10 to 2.34 µs. A timed-out vector
   behind a frame that waits in its own slice's read-out leaves 2.167 to
   2.199 µs after its deadline (`corner_timeout_readout`, `slice_case_23`),
   vectors around the slice spacing 2.022 to 2.117 µs
   (`corner_timeout_spacing`), and the two-tick case 2.028 and 2.039 µs on
   seeds 5 and 2 (`corner_two_ticks`). The specification's figures with the
   shorter grant path are 1.998 µs behind one frame, 2.04 or 2.08 µs with the
   spacing, 2.35 µs with the read-out wait and 2.15 µs for two ticks. A flow
   set that puts more than about 56% of the messages into one slice exceeds
   the slice's 46.9 M commands/s. Three attempts were made on these corners,
   each kept only where it did not cost the core clock: a shorter fixed path
   (head to grant 5 to 8 cycles instead of 7 to 10, read-out switch 2 cycles
   instead of 3, no skipped turn), which brought the vector behind one frame
   to 1.998 µs by the specification; a slot order that gives events one slot
   in two against timeouts, which closed `corner_count_share`; and a slice
   read-out that serves four jobs at once, which met the read-out corner in
   simulation but reached only 102.8 MHz out of context and was not kept.
   What limits the rest is the slice's budget of one command per two cycles
   and its one read-out at a time.
8. **Atomic vectors and the lock path.** An atomic vector whose flow holds no
   lock, behind a full frame just started, meets 2 µs only with at most one
   lock table request ahead of its seal (1,986 ns plus one cycle per request),
   and can take 2.27 µs in a release storm. `corner_atomic_requests` and
   `corner_atomic_storm` do not reach these cases, because the pins deliver
   seals and releases together at no more than 0.67 per cycle. In
   `lock_path_storm` 17 timed-out atomic vectors are reported overtaken and
   9 timeout seals are late, because their lock decisions wait behind
   hand-overs in slice 0.
9. **Failing scenarios.** At seed 1, 9 of the 69 CI scenarios fail and are
   listed in `tests/cases/known_failures.txt` with their causes (items 6 to 8
   and 15). On other seeds more fail, see item 10.
10. **Other seeds.** On commit b5d0033 `make test-seeds` leaves these
    unlisted failures: `weighted_short_frames` on seed 2 (vectors behind a
    frame that joined in the same tick and won the tie, with the spacing and
    read-out cases of the specification, Sealing) and `capacity_atomic` on
    seed 7 (the equal-age grant of item 11). `timeout_two_ticks` and
    `word_counter_lag` now repeat their stimulus until they reach their case
    on every seed; `timeout_two_ticks` finds one good send offset of 48 on
    seed 5, so a little more drift could make it miss again. The
    known-failures list holds the failures of seed 1 only, and a listed
    scenario that passes on another seed (`corner_atomic_storm` on seeds 2,
    7 and 8, `slice_stall_events` on 2 and 4) fails that seed too, so seeds
    1, 3, 5 and 6 are clean. The three latency
    corners reach their case on every seed from 1 to 8. The planted read
    collision is caught on seed 1 only, by `back_to_back_key`.
11. **Equal-age grants.** A vector of a lower slice queued in the same tick
    wins the tie and can start its frame ahead of a vector that arrived
    earlier. On seed 7 of `capacity_atomic` a vector of slice 2 was queued in
    the same tick as a 32-member vector of slice 0 that arrived 26 ns later,
    lost the tie on an idle link and left 2.045 µs after its last member
    (traced on the seeds change, commit 4065363). The tie also goes to the
    lower destination: on seed 2 of `weighted_short_frames` a frame that
    joined 2 cycles after a vector went ahead of it. The specification's
    latency analysis does not count this case.
12. **Slice timeout chain.** A list head sealed by an event while a timeout
    chain was in flight let the chained timeouts follow the next links past
    the new head, void for as long as the chain lasted (seven in a row on
    seed 7 of `drift`, commit 2070952, and 123 in `slice_case_25` at seed 1
    with the check's stop removed, with keys sealed 282 cycles after their
    deadlines). Since commit abc71c3 a chain restarts from the list head register behind
    a timeout that found no slot, and the slice stops on a fourth void
    timeout of a class in a row with its list head unchanged. A chain can
    still end with three void timeouts, one more than the pipeline chapter
    gave before, because of the lag of the expired and overdue bits. The
    restart is not in the Murphi model, and the slice's out-of-context
    figure with seed 1 fell from 111.9 to 109.3 MHz while the mean of seeds
    1 to 5 rose from 111.1 to 113.1 MHz (pipeline chapter, Logic).
13. **Reference model.** The model numbers events itself but does not predict
    which context writes a core reset loses: after a core reset it takes each
    flow's word from the SRAM and checks it against the last 64 numbered
    arrivals of the bank. A host context write racing events of its flow is
    not checked. No CI scenario reaches a release dropped at a full ingress
    FIFO, so that path has only a unit test. `make refmodel-fault`,
    `make refmodel-grant-fault`, `make read-collision-test`,
    `make chain-restart-test`, `make slice-faults-test`,
    `make lock-clear-test` and the planted `host_context` fault are not CI
    steps and not part of `make full` (`make patches` in CI only checks that their
    patches apply), and
    `read-collision-test` depends on the stimulus of `back_to_back_key`. A
    grant that the rule leaves undecided, because eligible heads joined 2^15
    ticks or more apart, is checked only for going to an eligible head, and
    it fails its run unless the scenario expects it with a reason. No
    scenario of the CI suite has one on seeds 1 to 8 (`make test`,
    `make test-seeds`, commit 9165eae).
14. **Read-during-write checks.** Each memory's "data used" condition is
    written by hand, so a wrong one would hide a collision. The retry path of
    the lock table's link check has not been seen to fire on a planted fault,
    and the counts of flagged but unused reads in the verification chapter
    are of the two-way lock table.
15. **Vectors and handles.** Member storage is allocated in rows of four
    handles, so not every mix of 4,096 vectors and 32,768 handles fits. The
    worst mix, 3,072 vectors of 1 member and 1,024 of 29, needs 11,264 rows,
    2,816 per slice with a standard deviation of 113.4 under the hash,
    against the 2,560 of a slice; 3,338 rows per slice would give the 4.6
    standard deviations and 3,860 the 9.2 that the specification gives for
    vectors of equal size (`scripts/capacity_mix.py`, specification,
    Capacity). The cheapest remedy, threaded free lists with a pool of 3,584
    rows, costs 20 more DP16KD, and the device has none left after the lock
    table took the last. `capacity_mix` (1,024 vectors of 5 and 3,072 of 9)
    drops 1,024 events as chunk full; `capacity_mix_spread` (4,096 vectors
    of 1 to 15 members) passes with 34 rows to spare at worst on seeds 1 to
    8 (commit 2244319). Even 3,640 vectors of 9 members need 10,920 rows,
    -2.17 standard deviations, so mixes of equal size do not all fit either.
16. **Small vectors.** Vectors of one member leave at 242.3 ns per vector per
    link against 160 ns of wire time (`single_member_spacing`, commit
    0e89a9f), because a link takes its next vector only after the last beat
    of the one before and grants to one slice are spaced.
17. **Context controller.** The controller takes about 3,090 logic cells
    against an estimate of 2,000. The 36 data pins of a bank share one delay
    setting, so board skew between pins is not calibrated away, and the
    testbench models an exact 25 ps tap with no jitter or drift.
18. **Default destination caps.** The reset values (320 slots and 2,560
    handles per slice) let the four destinations of one link fill a whole
    slice, so an overloaded link is kept to its own destinations only with
    smaller caps, as scenario `egress_overload` sets them.
19. **Resets.** A core reset loses context writes still in the core domain,
    so the sequence of such a flow repeats. The slices' timeouts are aligned
    to the tick's phase after reset; the time base starts its divider at 1 to
    keep the bound of 14 + 4b cycles, and nothing documents or checks this
    dependency beyond the timeout scenarios. `make context-init-test` runs a
    core reset and a PHY reset right after the initialization command and in
    the middle of the fill, but none near its end, and checks the command
    written again after the core resets only with a PHY reset inside it
    (verification chapter, Resets during an initialization).
20. **Registered link boundaries.** Steering serves each link queue at most
    once per 7 cycles, the egress frame FIFO can hold 30 of its 32 entries,
    and grants in the 3 cycles after `tx_in_reset` rises are discarded and
    reported as flushed. The testbench's frame parser takes a frame header as
    cut by a link drop when its third word and the word after it are training
    words, or when the receiver loses the link inside it (commit 55ea78c).
    Such a frame carries no tag, so the reference model checks only the
    header fields that arrived and counts its vector as flushed because the
    link went down, without tying it to the design's flush report, and the
    link-down evidence comes from the same word stream. A header with
    nonzero reserved bits on a link that stays up is still a format error
    (`egress_parser_header_cut`).
21. **Host context access.** A host access reaches the context pipeline two
    cycles after its register write and its fields are fixed at the
    acknowledge; a register write during a busy access is taken for the next
    command, which rests on the 28 core cycles that a QSPI write takes and is
    checked only during a PHY calibration. A PHY reset can add one count to
    the replayed-writes counter. The initialization is tested on the host
    port and both controllers alone (`make context-init-test`), whose SRAM
    bus reads zero when undriven and whose clocks do not drift. The host
    port's wait for the acknowledge to fall cannot be reached from the QSPI
    pins.
22. **Checks with limits.** The netlist smoke test replaces the reference
    model by a match at the pins against the RTL run of the same seed. The
    core paths after placement are an estimate from nextpnr's distance
    formula and typical cell delays. The egress backlog of `five_members` is
    measured from the model's records, not the design's queue counts.
23. **Assumed figures.** Every datasheet figure in the budgets (DELAYF tap,
    IDDRX1F window, PLL phase, SRAM timing, pad delays) is assumed and marked
    so, and nextpnr models no clock network delay.
24. **Second release.** Weighted dispatch with a strict-priority class is
    built as specified. In weighted mode, weighted vectors lose the 2 µs
    bound (39.4 µs without strict traffic in the worked example, up to
    868.2 µs beside strict traffic), and a strict-priority vector with a
    guard turn due or behind two frames takes up to 3.04 µs (3.13 µs if
    atomic), as the specification lists. The arbiter's word counters count
    a frame's words from its pop, one 6-bit count per link, and can read up
    to 72 words behind by the interface chapter. `word_counter_lag` measured
    at most 36 words at 222 reads and 41 words inside the arbiter (seed 1,
    commit 5a1094a), so the bound of 72 is loose: a copy whose word pulses
    were delayed by 72 cycles still read within it (63 words) and was caught
    only by the 78-cycle rule and the arbiter's words waiting, and one
    delayed by 36 cycles only by the 78-cycle rule, by 3 cycles. The cycle-level Murphi
    model of the weighted pipeline follows the RTL's timing since commit
    3bb03f8 (state read at `G - 3` after the link's adder slot, no skipped
    turn, weight writes three cycles after their strobe), with one slice,
    links 2 and 3 left out and link 1 cut down. It lets `link_take` rise
    from the cycle after the pop's capture, earlier than the slice and link
    allow, because only then can the pending-charge hold act; at the timing
    worked out from the documents the hold never acts, so no scenario can
    reach it and only the model checks it. Its liveness check does not run
    in `dispatch_weighted`, `dispatch_register_write` and
    `dispatch_slice_timing`, and `dispatch_weighted` takes about 180 s of
    the run limit of 300 s with three threads. The testbench checks every
    grant against the rule but never reads the arbiter's own deficit
    registers. Strict-priority vectors behind older strict heads are held to
    their bound in `strict_beside_weighted` alone, whose strict traffic is
    one destination, and the grant check does not run in the netlist smoke
    test. The weight table's
    reset sweep relies on a QSPI write taking longer than 16 core cycles,
    checked in simulation only. The arbiter's margin to the limit is 160
    logic cells (`make synth`, commit b4a1058), and ABC moves the total by about 40 cells from one change
    to another.
25. **CI time.** A clean `.ci/run` of commit ef6291f passed its 19 steps in
    899 s; `test` took 460 s, `lock-test` 517 s beside it, `synth` 429 s,
    `mutation-check` 321 s and `context-init-test`, with its reset cases,
    97 s.
26. **Host port size.** The host port takes 3,201 LUT4 equivalents with its
    126 counters in LUT RAM (`make synth`, commit 22366e2), against the
    requirements' estimate of 2,500. The counters' move from their DP16KD
    to LUT RAM cost 376, and the page 0x03 registers and counters 432 before
    that.
27. **Planted slice faults.** The five faults of the stale
    `slice_faults_a`, `_b` and `_c` patches are planted again on the present
    slice, one patch each, and `make slice-faults-test` sees each caught
    (verification chapter, Planted faults). Two are caught by another
    scenario than before: the lost event only by `lock_path_storm`, a listed
    failure, through its undelivered events, and the slice that holds every
    command while a lock request waits stops slice 0 for good there. With
    either fault `make test` fails, because those failures are of kinds that
    the scenario's line in the known failures does not name. The same
    hold on events and timeouts alone, with lock decisions free, is caught by
    no scenario of the CI suite at seed 1. `tests/mutations/table.csv` has
    no row in the slice, so no slice fault runs in CI.
28. **Dispatch records free list.** Since release 1.0 a fetch of a fresh
    record took the fresh record's word as a list link whenever two or more
    retired records were on the free list, which moved the list head off the
    list once the fresh records ran out; later fetches then handed out live
    records, whose releases matched no record, so their atomic flows kept
    their locks and stopped. `full_rate_atomic` lost 2,457 vectors of 90
    flows this way on commit 157b27b. Commit c84e02f fixes it (one line), and
    `make records-test` has a case that fails without the fix. Release 2.0's
    figures were made with the fault, which needed more than 2,048 grants and
    a release order that left the head on a live record; no scenario of
    release 2.0 reported a lost release, but its results were not rerun with
    the fix beyond `make test` and `full_rate_atomic`. The records checker
    sees only a read and a write of one record in one cycle, not a wrong
    list head.
29. **Lock table checks.** The pipeline model holds at most two sets per
    table, two ways per set and two stash entries, without the real hashes,
    and it would also pass guards narrower than the RTL's between D3 and D5,
    because on its sizes only the D6 guard is needed. `lock_wait_ways` and
    `lock_three_hold` ran past the 300 s limit in `make model` beside the
    place and route jobs, so their search is now bounded to 30 cycles after
    reset (95 and 76 s, commit f9f61b2): each still reaches its case, in 26
    and 12 cycles, but longer sequences after it are not checked. The unit
    testbench's reference shares its reading of the placement rule with the
    RTL, it now reads internal signals of the two-table RTL so `+one_table`
    no longer builds, and `make lock-test` takes about 6.5 minutes for three
    seeds. The release wait bound of 430 cycles is derived, and the unit
    testbench sees at most 114. `lock_starve` and `lock_set_eight` need the
    stash's valid bits as a probe, so they cannot run on the netlist.
30. **SRAM output enables.** Each `dq` pin of both banks has its own
    tristate register (OFS1P3BX) on the `T` input of its pad, which nextpnr
    packs into the pin's I/O cell beside the ODDRX1F, DELAYF and IDDRX1F. The
    bitstream sets the pad's tristate source to the I/O cell's register, but
    the Trellis database has no `IDDRX1_ODDRX1.TRISTATE` setting, which
    nextpnr writes for such a cell, so the register in that mode is not
    confirmed on a device. nextpnr models no I/O cell clock-to-output and no
    clock network delay, so the 0.05 ns from the register to the pad is only
    the hop, and the budget's assumed 0.4 ns output skew covers the rest. The
    pinout check design meets `sram_clk` by 0.01 ns and uses one release
    register per six pins, where the PHY has one per bank. Whether the
    tristate registers leave configuration released depends on the global
    set and was not checked.
31. **Testbench checks.** Each listed kind excuses every failure of that kind
    in its scenario, and some kinds are broad (`model.latency_bound` in five
    scenarios, `not_delivered` in `capacity_mix`). `make sync-stages` finds
    first stages by their names (`*_meta`, `*.stage`), so a synchronizer
    named otherwise is not checked. `scripts/mutate.py` takes any stop of a
    Verilog assertion as the check's own report. The three latency corners
    do not reach their case on every seed (Open table, CI suite on seeds 2
    to 8), and the spacing check accepts a wait of exactly 8 cycles.
    The corners' seal stream can loop without end once every lock table set
    is at its limit, which the scenarios avoid by starting a fresh stream
    every ten rounds.
32. **Link fault scenarios.** `frame_end_ready` finds the boundary between a
    cut and a whole frame to 4 ns (between 84 and 80 ns before the frame's
    end), and `tx_ready` has no metastability model. `frame_end_reset`
    depends on V0 following a long frame back to back and covers resets from
    96 ns before to 16 ns after the frame's end. The clock-seen bit is tested
    on link 3 only. These scenarios read `stat_increment`, `egress_up` and
    `rst_tx` and cannot run on the netlist.
