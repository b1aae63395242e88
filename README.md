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
| `doc/lock_table.rst` | lock table: credit ports, requests, seven stages, memories and its Murphi model |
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

It lints the RTL, tests the flow scripts and the reference model, runs the unit
testbenches of the statistics counters, the lock table, the link resets, the
dispatch records and the context initialization, runs the short testbench
suite, synthesizes the design (and fails if it does not fit the device), packs
it, and checks that each planted fault in `tests/mutations/table.csv` is
caught. Outside CI:

| Command | Result |
|---|---|
| `make pinout` | places, routes and packs a top with every port on the frozen pinout |
| `make budgets` | LVDS, SRAM and host port budgets from the routed full design, after `make pnr-seeds` |
| `make budgets-pinout` | the same budgets on the routed pinout check design |
| `make model` | runs the Murphi models (needs `rumur`) |
| `make test-full` | full-rate testbench runs, 10 ms of traffic each |
| `make test-seeds` | the CI testbench suite on seeds 1 to 8 |
| `make read-collision-test` | plants a block RAM read during a write and expects the check to stop it |
| `make refmodel-fault` | plants a numbering fault in the context path and expects `smoke` to fail |
| `make coverage` | line coverage of the RTL by the testbench |
| `make xcheck` | four-state check of the control outputs after reset (Icarus) |
| `make pnr-seeds` | full place and route on the committed seed and three others |
| `make crossings` | routed bound of every clock crossing, after `make pnr-seeds` |
| `make ooc` | each unit placed and routed alone |
| `make interfaces` | every path between core units registered at both ends (also in CI) |
| `make netlist-smoke` | smoke scenario on the synthesized netlist, matched at the pins against the RTL run |
| `make full` | every result above, from committed files |

Make `build/` a link to a folder with room for the full-size runs. A stage is
run again when the content of its inputs changes.

## Status

Release 1.0. Every clock meets its target on the committed seed (2) and on
seeds 3 and 4 of the full-size run, and the bitstream of the committed seed
packs. Seed 1 misses the core clock by 0.03 ns. The figures come from `make
full` on a clean checkout of commit c12e63d (`runs/2026-12-22-release`), whose
RTL is that of commit f839db0, and from a clean `.ci/run` of the same commit,
unless a row names another commit. `make full`
itself ends with a failure, because the slice misses its out-of-context
target (see Open). The open items and known issues below give each miss with
its reason.

**Met**

| Item | Result | Source |
|---|---|---|
| Pinout | 214 of 259 I/O, every port located with its I/O standard, checked against `iodb.json` and placed, routed and packed | `make pinout` |
| Fit | 56,427 LUT4 equivalents (67.5%), 46,142 FF and 204 of 208 DP16KD after synthesis, with the ingress event FIFOs in block RAM | `make synth`, commit c12e63d |
| Full-size timing | committed seed 2: core 94.96 MHz, `sram_clk` 205.42, slowest rx clock 479.85, slower tx side 190.01 MHz; seeds 3 and 4 meet every clock too (core 94.28 and 94.79 MHz); no hold violation on any seed; static placer and router1, 18 to 21 minutes of routing per seed | `make pnr-seeds`, commit c12e63d |
| Bitstream | the committed seed's routed design packs (`ecppack --compress`) | `make pnr-seeds`, commit c12e63d |
| Clock crossings | 34 crossings listed, synchronized and bounded in the routed delays of the committed seed (1,728 arcs), SRAM read capture in the I/O cells with 0.000 ns pad-to-cell skew | `make crossings`, commit c12e63d |
| LVDS, SRAM and host budgets | on the routed full design of the committed seed: worst ingress margin 0.17 ns after drift, host port 9.15 ns, SRAM read capture 1.58 ns each side, every datasheet figure assumed and marked | `make budgets`, commit c12e63d |
| Registered interfaces | every path between core units leaves a flip-flop and enters flip-flops only (0 exceptions) | `make interfaces`, commit c12e63d |
| Out of context | ingress link 137.6 and 579.4 MHz, egress link 213.5 and 183.5 MHz, steering 181.5, context controller 148.2 and 220.1 MHz, lock table 139.2, arbiter 141.1, host port 149.5 MHz; every unit but the slice a third above its clocks | `make ooc`, heap placer, seed 1, commit c12e63d |
| Testbench, CI suite | 37 of 41 scenarios pass, the 4 others fail and are listed with their causes in `tests/cases/known_failures.txt` | `make test`, seed 1, commit c12e63d |
| Full rate | 62.502 M messages/s (52.640 M events and 9.863 M releases) with 96 flows, and 62.500 M/s with one flow at a link's rate beside full-rate links, no FIFO drop | `make test-full`, seed 1, commit c12e63d |
| 2 µs bound | every count-sealed or timed-out vector behind at most one older frame of its link meets it: 1.199 µs worst in `full_rate` (936 vectors), 1.141 µs in `single_flow` (829 vectors) | `make test-full`, seed 1, commit c12e63d |
| Oldest-first grant | no vector overtaken in any scenario of either suite | `make test`, `make test-full`, seed 1, commit c12e63d |
| Timeout sealing | `capacity` passes: 4,096 vectors opened at the full ingress rate are sealed within the specification's bound of 14 + 4b cycles | `make test`, seed 1, commit c12e63d |
| Resets | each domain's reset alone, in mid-traffic and with an access in the first cycle after it; no port takes a transfer in reset, and each port assertion fails once on its planted transfer (`reset_planted`) | `make test`, seed 1, commit c12e63d |
| Host context access | `host_context` writes and reads context words through the registers in both banks, one SRAM request per access, and during calibration after a PHY reset | `make test`, seed 1, commit c12e63d |
| Context initialization | every word of both banks written once with the fill word in 3.495 ms, busy and readiness around the fill, a planted skipped word caught | `make context-init-test`, commit d33491c |
| Netlist smoke test | passes in 518 s: the synthesized netlist matches the RTL run at the pins vector by vector (152 vectors, 624 events, 18 host counters checked at the pins) | `make netlist-smoke`, commit c12e63d |
| Line coverage | 98.5% of RTL lines (3,841 of 3,901) | `make coverage`, seed 1, commit c12e63d |
| Four-state check | no unknown control output after reset | `make xcheck`, commit c12e63d |
| Murphi models | 31 runs give their expected result: every configuration of the protocol, slice pipeline, lock table and context replay models passes and every bad variant fails | `make model`, commit c12e63d |
| Reference model | 46 unit tests pass | `make refmodel-test`, commit c12e63d |

**Open**

| Item | Best figure | Target |
|---|---|---|
| Core clock on seed 1 | 93.53 MHz (0.03 ns short), on the slice's per-destination count update | 93.75 MHz |
| Slice out of context | 113.1 MHz on commit 7c460cc, 110.8 MHz on commit c12e63d (heap placer, seed 1) | 125 MHz |
| Failing scenarios | 4 of 41 in the CI suite, listed with their causes in `tests/cases/known_failures.txt` | all pass |

## Known issues

Each entry gives the figure, its source and what limits it.

1. **Core clock margin at full size.** The core clock meets 93.75 MHz on three of the four seeds
   with 0.06 to 0.14 ns of slack (94.28 to 94.96 MHz), and seed 1 misses it
   at 93.53 MHz (`runs/2026-12-22-release`). The committed seed was moved
   from 1 to 2 after the run of f839db0 in `runs/2026-12-22-router1` showed the
   same figures, so that the released bitstream meets its clocks. A change of
   RTL or placement can therefore lose a seed. The worst core paths are
   about ten LUT levels with 8 to 9 ns of routing: the slice's per-destination
   count update (from the read-out's handle increment through the count
   address, the LUT RAM read and the adder into its write), which is spread
   over up to 30 rows because the slices have no logic region, and the
   dispatch records' issue choice. Placement estimates
   (`scripts/placement_paths.py`) lie 15 to 20 MHz below the routed figures.
   Before router1, no full-size run had finished routing: router2 stopped at
   22,504 overused wires or more with the slice and centre regions
   (`runs/2026-12-22-host-centre`), and at 6,581 after 110 iterations on the
   placement of `runs/2026-12-22-router1`.
2. **Transmit edge clock.** The 250 MHz edge clocks drive only the ODDRX2F
   cells of the egress links, which nextpnr does not time. Their timing rests
   on the I/O cell's own specification, not on a report.
3. **Slice timing out of context.** The slice reaches 113.1 MHz (commit
   7c460cc, heap placer, seed 1) and 110.8 MHz on commit c12e63d against
   125 MHz, after four attempts: the
   stage 5 queue tail selection moved to stage 4 (98.8 MHz), the two-cycle
   slot pipeline (109.0 MHz), the packed memories with registered read-out
   (107.3 MHz) and registered block RAM reads with D6/A6 forwarding (113.1
   MHz). No worst path starts at a block RAM now; the decision stage, the
   per-destination count update and the timeout list apply logic are about
   eight LUT levels each. The row chain read still has no output register.
4. **Slice block RAM.** A slice needs 45 DP16KD against the 42 of its design,
   because the threaded free lists need the read cycle that the grant path
   takes and the write cycle that the unlink writes take (pipeline chapter,
   Free lists). To fit the device (204 of 208), the egress frame FIFOs stay in
   32 entries of LUT RAM, while the ingress event FIFOs are back in block RAM.
5. **Slice record read during a write.** The prev link is written one cycle
   after the apply through the write port of the block that also holds record
   fields 4 to 6 (limit, class, lookup way, first row), and that write can
   fall on the slot that stage 2 reads. If a DP16KD returns undefined data for
   the whole word in such a collision, these fields are wrong. The Murphi
   model does not cover it and the ECP5 behaviour has not been confirmed. A
   memory of its own for the prev link would remove it at one block per slice.
6. **Slice command budget and seal bound.** A slice takes one command per two
   cycles and gives events one slot in four at the worst mix. There the 2 µs
   count-seal bound holds only with at most 3 events queued ahead, which a
   slice with more than 0.225 of the messages exceeds while the worst mix
   lasts. A timed-out vector leaves within 1.998 µs of its deadline behind one
   frame, but 2.04 or 2.08 µs when the arbiter's turn is held by the slice
   spacing, 2.35 µs when the frame ahead waits in its own slice's read-out, and
   2.15 µs in the two-tick case (specification, Sealing). A flow set that puts more
   than about 56% of the messages into one slice exceeds the slice's 46.9 M
   commands/s.
7. **Failing scenarios** (seed 1, listed in `tests/cases/known_failures.txt`):
   `lock_path_storm` (lock decisions of timed-out atomic vectors wait behind
   hand-overs and timeouts in slice 0), `timeout_two_ticks` and
   `slice_stall_events` (their stimulus no longer reaches the worst mix or the
   stall), and `release_storm_atomic` (item 8). Other seeds are not run in
   CI. On seeds 4 and 7 the testbench stops during bring-up, on an assertion
   in `lock_buffer` or `slice_event_fifo` at 10.7 ns that meets the random
   power-up state before the reset reaches those checks; this happens on the
   RTL before the latest changes too. The chapter's slice test cases 21 to 23 (registered reads) have no
   scenario yet.
8. **Lock table capacity.** The lock table holds 1,024 locks (512 sets of two
   ways) against 2,048 records, so with credit limits above 1,024 in all,
   atomic vectors are dropped at seal, and a third flow holding a lock in one
   set is dropped even when the table is nearly empty (about even odds with
   100 flows holding locks at once). It uses 7 DP16KD against a budget of 6.
9. **Reference model gaps.** It does not model a vector dropped because the
   lock table is full, nor a release dropped at a full ingress FIFO, and it
   takes a flow's sequence from the slice trace, so it no longer checks how the
   context controller numbers the events of a flow.
10. **Chunks of four handles.** 1,024 vectors of 5 members and 3,072 of 9
    (32,768 handles in 4,096 vectors) need 11,264 rows against the 10,240 of
    the four slices (specification, Capacity).
11. **Small vectors.** Vectors of one member leave at about one per 337 ns on
    each egress link against 160 ns of wire time (commit 012f2fb), because
    a link takes its next vector only after the last beat of the one before
    and grants to one slice are spaced by 8 cycles. The slice's pop now comes
    two cycles later and the arbiter's path from head to first beat three
    cycles sooner, and the rate was not measured again.
12. **Context controller.** The controller takes about 3,090 logic cells
    against an estimate of 2,000. The 36 data pins of a bank share one delay
    setting, so board skew between pins is not calibrated away, and the
    testbench models an exact 25 ps tap with no jitter or drift.
13. **Default destination caps.** The reset values (320 slots and 2,560
    handles per slice) let the four destinations of one link fill a whole
    slice, so an overloaded link is kept to its own destinations only with
    smaller caps, as scenario `egress_overload` sets them.
14. **Resets.** A core reset loses context writes still in the core domain,
    so the sequence of such a flow repeats. The slices' timeouts are aligned
    to the tick's phase after reset; the time base starts its divider at 1 to
    keep the bound of 14 + 4b cycles, and a one-cycle shift made timeouts up
    to 23 cycles late in development. Nothing documents or checks this
    dependency beyond the timeout scenarios.
15. **Lock path latency.** An atomic vector behind a full frame stays within
    2 µs only with at most 21 lock requests ahead of its seal; in a release
    storm it can reach about 2.05 µs (lock table chapter, Latency).
16. **Registered link boundaries.** Steering now serves each link queue at
    most once per 7 cycles (4 before), the egress frame FIFO can hold 30 of
    its 32 entries, grants in the 3 cycles after `tx_in_reset` rises are
    discarded and reported as flushed, and a frame cut inside its 3-word
    header by a link drop is treated by the testbench's frame parser as a
    format error (`egress_down` passes at seed 1).
17. **Host context access.** A host access reaches the context pipeline two
    cycles later than before the boundary was registered, and the request's
    flow, data and command are fixed when the controller acknowledges it. A
    write of `CONTEXT_FLOW` or `CONTEXT_DATA` during a busy access is taken for
    the next command (interface chapter, Requests that meet). A PHY reset can
    add one count to the replayed-writes counter, because a write can now
    leave in the cycle after the reset view rises and is then replayed. The
    initialization command (3) takes 3.5 ms of simulated time, so it has no
    top-level scenario and is tested by `make context-init-test` on the host
    port and both controllers alone. The host port's wait for the acknowledge
    to fall cannot be reached from the QSPI pins.
18. **Checks with limits.** The netlist smoke test replaces the reference
    model by a match at the pins against the RTL run of the same seed.
    Nothing checks `now_tick` across its wrap at the top level (11.2 ms);
    `make records-test` covers it in the dispatch records. The core paths
    after placement (`scripts/placement_paths.py`) are an estimate from
    nextpnr's distance formula and typical cell delays, not routed delays.
    The specification's Latency tables count 5 to 8 cycles from head to
    grant, 10 or 11 from grant to the first read-out beat and 3 through the
    read-out switch to the link's capture, which gives about 0.74 µs before
    the link wait and 0.83 µs for an atomic vector. An atomic vector whose
    flow holds no lock, behind a full frame just started and more than one
    lock table request ahead of its seal, misses 2 µs by design (1,986 ns
    plus one cycle per request); the testbench has no scenario for this case.
19. **Assumed figures.** Every datasheet figure in the budgets (DELAYF tap,
    IDDRX1F window, PLL phase, SRAM timing, pad delays) is assumed and marked
    so, and nextpnr models no clock network delay.
20. **CI time.** A clean `.ci/run` of commit c12e63d passed its 13 steps in
    386 s, with `make full` running beside it on the same machine, and one of
    commit d968673, whose code is the same, in 298 s alone.
