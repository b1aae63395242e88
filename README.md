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
testbenches of the statistics counters, the lock table, the link resets and the
dispatch records, runs the short testbench suite, synthesizes the design (and
fails if it does not fit the device), packs it, and checks that each planted
fault in `tests/mutations/table.csv` is caught. Outside CI:

| Command | Result |
|---|---|
| `make pinout` | places, routes and packs a top with every port on the frozen pinout |
| `make budgets` | LVDS, rate and host port budgets from routed delays |
| `make model` | runs the Murphi models (needs `rumur`) |
| `make test-full` | full-rate testbench runs |
| `make coverage` | line coverage of the RTL by the testbench |
| `make xcheck` | four-state check of the control outputs after reset (Icarus) |
| `make pnr-seeds` | full place and route on the committed seed and three others |
| `make crossings` | routed bound of every clock crossing, after `make pnr-seeds` |
| `make ooc` | each unit placed and routed alone |
| `make interfaces` | every path between the slices, lock table, arbiter, steering and context controllers registered at both ends |
| `make netlist-smoke` | smoke scenario on the synthesized netlist, matched at the pins against the RTL run |
| `make full` | every result above, from committed files |

Make `build/` a link to a folder with room for the full-size runs. A stage is
run again when the content of its inputs changes.

## Status

Release 1.0 is not reached: the core clock is not closed at full size and no
seed has finished routing. The testbench and synthesis figures come from
commit 46bc5fa, whose RTL is that of the last full-size run
(`runs/2026-12-22-host-centre`). Figures from other commits name them.

**Met**

| Item | Result | Source |
|---|---|---|
| Pinout | 214 of 259 I/O, every port located with its I/O standard, checked against `iodb.json` and placed, routed and packed | `make pinout` |
| Fit | 56,105 LUT4 equivalents (67.1%), 45,860 FF and 204 of 208 DP16KD after synthesis, with the ingress event FIFOs in block RAM | `make synth`, commit 46bc5fa |
| Testbench, CI suite | 36 of 40 scenarios pass, the 4 others fail and are listed with their causes in `tests/cases/known_failures.txt` | `make test`, seed 1, commit 46bc5fa |
| Full rate | 62.502 M messages/s (52.640 M events and 9.863 M releases) with 96 flows, and 62.500 M/s with one flow at a link's rate beside full-rate links, no FIFO drop | `make test-full`, seed 1, commit 46bc5fa |
| 2 µs bound | every count-sealed or timed-out vector behind at most one older frame of its link meets it: 1.199 µs worst in `full_rate` (936 vectors), 1.141 µs in `single_flow` (829 vectors) | `make test-full`, seed 1, commit 46bc5fa |
| Oldest-first grant | no vector overtaken in any scenario of either suite | `make test`, `make test-full`, seed 1, commit 46bc5fa |
| Timeout sealing | `capacity` passes: 4,096 vectors opened at the full ingress rate are sealed within the specification's bound of 14 + 4b cycles | `make test`, seed 1, commit 46bc5fa |
| Resets | each domain's reset alone, in mid-traffic and with an access in the first cycle after it; no port takes a transfer in reset, and each port assertion fails once on its planted transfer (`reset_planted`) | `make test`, seed 1, commit 46bc5fa |
| Netlist smoke test | passes in 775 s: the synthesized netlist matches the RTL run at the pins vector by vector (152 vectors, 624 events, 18 host counters checked at the pins) | `make netlist-smoke`, RTL and synthesis script of commit 46bc5fa |
| Line coverage | 97.4% of RTL lines (3,758 of 3,858) | `make coverage`, seed 1, RTL of commit 46bc5fa |
| Four-state check | no unknown control output after reset | `make xcheck`, commit 46bc5fa |
| Murphi models | 31 runs give their expected result: every configuration of the protocol, slice pipeline, lock table and context replay models passes and every bad variant fails | `make model`, commit 9a1318d |
| Reference model | 46 unit tests pass | `make refmodel-test`, commit 46bc5fa |
| Out of context | ingress link 137.6 and 579.4 MHz, egress link 198.3 and 173.4 MHz, steering 181.5, arbiter 138.2, host port 159.5 MHz (commit 09e16bc); lock table 139.2 and context controller core 138.9 MHz (commit 012f2fb) | `make ooc`, heap placer, seed 1 |
| SRAM read capture | in the I/O cells (DELAYF and IDDRX1F on `sram_clk`), pad-to-cell skew 0.000 ns, capture margin 1.58 ns each side | `make budgets`, on the routed pinout check design |
| LVDS and host budgets | worst ingress margin 0.17 ns after drift, host port 10.00 ns | `make budgets`, on the routed pinout check design |

**Open**

| Item | Best figure | Target |
|---|---|---|
| Core clock, full design | 80.0 MHz after placement (static placer, regions of the links, contexts and host only, seed 1, `runs/2026-12-22-placer-trials`); 69.1 to 78.1 MHz on four seeds with the committed flow (`runs/2026-12-22-host-centre`) | 93.75 MHz |
| Routing, full design | router2 on no seed: 22,504 overused wires at best with the committed regions (seed 1, iteration 9, `runs/2026-12-22-host-centre`), 4,868 with the static placer and block RAM pins alone (seed 1, iteration 14, `runs/2026-12-22-placer-trials`), then rising on every run | routed |
| SRAM and rx clocks, full design | met after placement on all four seeds (`sram_clk` 158.6 to 166.8 MHz, slowest rx clock 252.1 MHz), not routed | 150 and 250 MHz |
| Slice out of context | 113.1 MHz (108.6 and 114.5 on seeds 2 and 3), commit 7c460cc | 125 MHz |
| Context controller `sram_clk` out of context | 193.1 MHz on commit 012f2fb, 199.1 to 205.0 MHz on other seeds and placements | 200 MHz |
| Registered interfaces | 38 exceptions: the slices use their tick copies in logic (12), and the context controllers' reset, status and host request paths (26) | 0 exceptions, `make interfaces`, commit 46bc5fa |
| Hold, routed crossing bounds, bitstream of the full design | not run, because no seed finished routing | all met |

## Known issues

Each entry gives the figure, its source and what limits it.

1. **Core clock at full size.** Five full-size runs have missed 93.75 MHz
   after placement: the first at 95% of the logic cells (47 to 53 MHz on four
   seeds), one with quadrant regions at 94% (46.4 MHz),
   `runs/2026-12-22-two-cycle-slice` at 61% (51.2 to 53.6 MHz),
   `runs/2026-12-22-registered-boundaries` with block RAM pins and every link,
   host and time base boundary registered (70.8 to 76.2 MHz), and
   `runs/2026-12-22-host-centre` with the host port at the top centre, the links in bands beside their pins and registered slice reads (69.1 to 78.1 MHz). What limits it: paths of
   eight LUT levels inside the slices (the decision stage, the per-destination
   count update, the apply logic into the timeout lists) whose cells spread
   with the slice's 45 block RAMs over half of two block RAM rows, and the
   ingress links' control paths beside pins that lie 40 rows apart
   (`placement_paths.txt` of each record). The next steps are a further
   pipeline stage in the slice's decision and apply stages (item 2), capture
   registers for the tick copies inside the slices, and narrower interfaces
   from the slices and links into the centre.
2. **Routing at full size.** No seed of any full-size run has finished
   routing. router2 reduces the overused wires to a floor and then rises
   again: about 36,000 on the run of 012f2fb, 31,708 at best on
   `runs/2026-12-22-registered-boundaries`, and 22,504 to 25,721 on `runs/2026-12-22-host-centre` at iteration 9, rising to over 51,000 by iteration 23. Its
   congestion map puts the remaining overuse in the centre, where the arbiter,
   the lock table and steering meet the 1,528 nets from the slices and the
   1,624 nets from the ingress links. `runs/2026-12-22-placer-trials` placed
   the same netlist with the static placer, which now places in about 15
   minutes because the block RAMs are fixed before placement, and without the
   logic regions: router2's floor fell to 4,868 and 5,321 overused wires (seeds
   1 and 2, iteration 14) and rose after it, while the core estimate after
   placement fell to 64.1 and 66.4 MHz, because the links' cells left their
   pins (ingress paths up to 17.7 ns). With the logic regions the static placer
   reached 24,285, and the heap placer without them 9,742. These figures
   point to the regions of the slices and the centre as a cause of the
   congestion, and to the links' regions as needed for their timing. Keeping
   only the regions of the links, context controllers and host port gave the
   best core estimates so far (80.0 and 78.5 MHz on seeds 1 and 2) and a
   floor of 8,981 to 10,007; the committed flow does not use this set yet.
   Hold, routed crossing bounds, the
   seal-and-dispatch loop paths and the bitstream of the full design are
   therefore not available.
3. **Slice timing out of context.** The slice reaches 113.1 MHz (commit
   7c460cc, heap placer, seed 1) against 125 MHz, after four attempts: the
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
   lasts. A timed-out vector leaves within 1.99 µs of its deadline behind one
   frame, but 2.03 µs when the arbiter's turn is held by the slice spacing,
   2.34 µs when the frame ahead waits in its own slice's read-out, and 2.14 µs
   in the two-tick case (specification, Sealing). A flow set that puts more
   than about 56% of the messages into one slice exceeds the slice's 46.9 M
   commands/s.
7. **Failing scenarios** (seed 1, listed in `tests/cases/known_failures.txt`):
   `lock_path_storm` (lock decisions of timed-out atomic vectors wait behind
   hand-overs and timeouts in slice 0), `timeout_two_ticks` and
   `slice_stall_events` (their stimulus no longer reaches the worst mix or the
   stall), and `release_storm_atomic` (item 8). Other seeds are not run in
   CI. The chapter's slice test cases 21 to 23 (registered reads) have no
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
    grants to one slice are spaced by 8 cycles and a granted link skips its
    next turn. The slice's pop now comes two cycles later, which may widen
    the spacing, and this was not measured again.
12. **Context controller.** `sram_clk` reaches 193.1 to 205.0 MHz out of
    context depending on placement, against 200 MHz, and the controller takes
    about 3,060 logic cells against an estimate of 2,000. The 36 data pins of
    a bank share one delay setting, so board skew between pins is not
    calibrated away, and the testbench models an exact 25 ps tap with no
    jitter or drift. Its reset, status and host request paths are not yet
    registered at both ends (item 17).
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
17. **Registered interfaces.** `make interfaces` lists 38 exceptions on
    commit 46bc5fa: the slices use the time base's tick copies in logic (12)
    and the context controllers' reset, status and host request paths (26).
    The context controllers now capture all of theirs, with an acknowledge
    handshake for the host request, so 12 remain.
18. **Checks with limits.** The netlist smoke test replaces the reference
    model by a match at the pins against the RTL run of the same seed.
    Nothing checks `now_tick` across its wrap at the top level (11.2 ms);
    `make records-test` covers it in the dispatch records. The core paths
    after placement (`scripts/placement_paths.py`) are an estimate from
    nextpnr's distance formula and typical cell delays, not routed delays.
    The specification's Latency tables count 7 to 10 cycles from head to
    grant and 10 or 11 from grant to the first read-out beat, which gives
    about 0.73 µs before the link wait and 0.82 µs for an atomic vector. An
    atomic vector whose flow holds no lock, behind a full frame just started
    and more than two lock table requests ahead of its seal, misses 2 µs by
    design (1.97 µs plus one cycle per request); the testbench has no
    scenario for this case.
19. **Assumed figures.** Every datasheet figure in the budgets (DELAYF tap,
    IDDRX1F window, PLL phase, SRAM timing, pad delays) is assumed and marked
    so, and nextpnr models no clock network delay.
20. **CI time.** A clean `.ci/run` of commit 43be961 passed its 12 steps in
    1,198 s (about 20 minutes) while a full-size place and route ran beside it
    on the same machine, the testbench lane (692 s) and the planted faults
    (501 s) being the longest. A clean `.ci/run` of commit 46bc5fa passed its 12 steps in 832 s beside four full-size routing runs.
