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

Release 1.0 is not reached: the core clock is not closed at full size. The
testbench figures come from commit 012f2fb (the RTL of the full-size run; later
commits change only the order of two declarations in the slice and the
testbench's release reporting), the out-of-context figures from `make ooc` on
that commit, and the full-size figures from
`runs/2026-12-22-two-cycle-slice`.

**Met**

| Item | Result | Source |
|---|---|---|
| Pinout | 214 of 259 I/O, every port located with its I/O standard, checked against `iodb.json` and placed, routed and packed | `make pinout` |
| Fit | 51,346 LUT4 equivalents (61.4%), 37,457 FF and 204 of 208 DP16KD after synthesis, with the ingress event FIFOs in block RAM | `make synth` |
| Registered interfaces | every path between the slices, lock table, arbiter, steering and context controllers leaves a flip-flop and enters flip-flops only, 0 exceptions | `make interfaces` |
| Testbench, CI suite | 35 of 40 scenarios pass, the 5 others fail and are listed with their causes in `tests/cases/known_failures.txt` | `make test`, seed 1 |
| Full rate | 62.505 M messages/s (52.623 M events and 9.883 M releases) with 96 flows, and 62.507 M/s with one flow at a link's rate beside full-rate links, no FIFO drop | `make test-full`, seed 1 |
| 2 µs bound | every count-sealed or timed-out vector behind at most one older frame of its link meets it: 1.270 µs worst in `full_rate` (898 vectors), 1.136 µs in `single_flow` (811 vectors) | `make test-full`, seed 1 |
| Oldest-first grant | no vector overtaken in any scenario of either suite | `make test`, `make test-full`, seed 1 |
| Timeout sealing | `capacity` passes: 4,096 vectors opened at the full ingress rate are sealed within the specification's bound of 14 + 4b cycles | `make test`, seed 1 |
| Resets | each domain's reset alone, in mid-traffic and with an access in the first cycle after it; no port takes a transfer in reset, and each port assertion fails once on its planted transfer (`reset_planted`) | `make test`, seed 1 |
| Netlist smoke test | passes in 1,402 s: the synthesized netlist matches the RTL run at the pins vector by vector (160 vectors, 624 events, 18 host counters checked at the pins) | `make netlist-smoke`, commit e0a7a8e (RTL of 012f2fb with the slice's declarations reordered) |
| Line coverage | 97.3% of RTL lines (3,553 of 3,653) | `make coverage`, seed 1 |
| Four-state check | no unknown control output after reset | `make xcheck` |
| Murphi models | 29 runs give their expected result: every configuration of the protocol, slice pipeline, lock table and context replay models passes and every bad variant fails | `make model` |
| Reference model | 45 unit tests pass | `make refmodel-test` |
| Out of context | ingress link 138.5 and 541.4 MHz, egress link 231.5 and 190.2 MHz, steering 200.0, lock table 139.2, arbiter 133.7, host port 163.6 MHz, context controller core 138.9 MHz | `make ooc`, heap placer, seed 1 |
| SRAM read capture | in the I/O cells (DELAYF and IDDRX1F on `sram_clk`), pad-to-cell skew 0.000 ns, capture margin 1.58 ns each side | `make budgets`, on the routed pinout check design |
| LVDS and host budgets | worst ingress margin 0.17 ns after drift, host port 10.00 ns | `make budgets`, on the routed pinout check design |

**Open**

| Item | Best figure | Target |
|---|---|---|
| Core clock, full design | 53.6 MHz after placement (seed 3 of four), no seed routed | 93.75 MHz |
| SRAM clock, full design | 147.0 MHz after placement (seeds 3 and 4) | 150 MHz |
| Slice out of context | 104.7 MHz on this commit, 109.0 MHz at best | 125 MHz |
| Context controller `sram_clk` out of context | 193.1 MHz on this commit, 199.1 to 205.0 MHz on other seeds and placements | 200 MHz |
| Hold, routed crossing bounds, bitstream of the full design | not run, because no seed finished routing | all met |

## Known issues

Each entry gives the figure, its source and what limits it.

1. **Core clock at full size.** Three full-size runs have missed 93.75 MHz: the first
   at 95% of the logic cells (47 to 53 MHz after placement on four seeds), one
   with quadrant placement regions at 94% (46.4 MHz), and
   `runs/2026-12-22-two-cycle-slice` at 61% with every path between the five
   core units registered at both ends (51.2 to 53.6 MHz after placement on
   four seeds). None finished routing: router2 left about 36,000 overused
   wires after seven iterations on the committed seed, rising again to 42,474
   by the tenth. What limits it: the
   quadrant regions spread the ingress links over the lower half and place the
   slices in the upper band away from the arbiter, so the registered buses
   between them cross most of the die in one cycle, and the slice itself
   reaches only 104.7 MHz alone (item 2). The next steps are the
   architecture's floorplan (slices in the centre band around the arbiter), a
   second register stage on the buses that cross more than a quarter of the
   die, and the extra slice read cycle of item 2. Hold, routed crossing bounds
   and the bitstream of the full design are not available until a seed
   routes.
2. **Slice timing out of context.** The slice reaches 104.7 MHz on this commit
   (109.0 MHz at best) against 125 MHz, after three attempts: the stage 5 queue
   tail selection moved to stage 4 (98.8 MHz), the two-cycle slot pipeline
   (109.0 MHz) and the packed memories with registered read-out (107.3 MHz).
   The worst path runs from a lookup block RAM output (4.26 ns clock to output)
   into the way compare. Closing it needs one more read cycle on the lookup and
   record reads, which is a pipeline change and needs the model run again.
3. **Slice block RAM.** A slice needs 45 DP16KD against the 42 of its design,
   because the threaded free lists need the read cycle that the grant path
   takes and the write cycle that the unlink writes take (pipeline chapter,
   Free lists). To fit the device (204 of 208), the egress frame FIFOs stay in
   32 entries of LUT RAM, while the ingress event FIFOs are back in block RAM.
4. **Slice command budget.** A slice takes one command per two cycles and
   gives events one slot in four at the worst mix (timeouts in half of the
   slots and sealing lock decisions in a quarter). There the 2 µs count-seal
   bound holds only with at most 3 events queued ahead, which a slice with
   more than 0.225 of the messages exceeds while the worst mix lasts, and a
   timed-out vector of the second of two full deadline ticks leaves 2.04 µs
   after its deadline (specification, Sealing; pipeline chapter). A flow set
   that puts more than about 56% of the messages into one slice (for example
   five of eight flows at a link's rate) exceeds the slice's 46.9 M commands/s.
5. **Failing scenarios** (seed 1, listed in `tests/cases/known_failures.txt`):
   `capacity_atomic` (one vector 38 ns over 2 µs, from the cycles that the
   registered interfaces add), `lock_path_storm` (lock decisions of timed-out
   atomic vectors wait behind hand-overs and timeouts in slice 0, 20 late
   seals, 20 overtaken vectors, one latency miss), `timeout_two_ticks` and
   `slice_stall_events` (their stimulus no longer reaches the worst mix or the
   stall on the two-cycle slot slice), and `release_storm_atomic` (item 6).
   At seeds 2 and 3, `capacity_atomic` and `egress_overload` also showed
   latency misses during development; other seeds are not run in CI.
6. **Lock table capacity.** The lock table holds 1,024 locks (512 sets of two
   ways) against 2,048 records, so with credit limits above 1,024 in all,
   atomic vectors are dropped at seal, and a third flow holding a lock in one
   set is dropped even when the table is nearly empty (about even odds with
   100 flows holding locks at once). It uses 7 DP16KD against a budget of 6.
7. **Reference model gaps.** It does not model a vector dropped because the
   lock table is full, nor a release dropped at a full ingress FIFO, and it
   takes a flow's sequence from the slice trace, so it no longer checks how the
   context controller numbers the events of a flow.
8. **Chunks of four handles.** 1,024 vectors of 5 members and 3,072 of 9 (32,768
   handles in 4,096 vectors) need 11,264 rows against the 10,240 of the four
   slices (specification, Capacity).
9. **Small vectors.** Vectors of one member leave at about one per 337 ns on
   each egress link against 160 ns of wire time, because grants to one slice
   are spaced by 8 cycles and a granted link skips its next turn.
10. **Context controller.** `sram_clk` reaches 193.1 to 205.0 MHz out of context
    depending on placement, against 200 MHz, and the controller takes 3,468
    logic cells against an estimate of 2,000. The 36 data pins of a bank share
    one delay setting, so board skew between pins is not calibrated away, and
    the testbench models an exact 25 ps tap with no jitter or drift.
11. **Default destination caps.** The reset values (320 slots and 2,560 handles
    per slice) let the four destinations of one link fill a whole slice, so an
    overloaded link is kept to its own destinations only with smaller caps, as
    scenario `egress_overload` sets them.
12. **Resets.** A core reset loses context writes still in the core domain, so
    the sequence of such a flow repeats.
13. **Lock path latency.** An atomic vector behind a full frame stays within
    2 µs only with at most 21 lock requests ahead of its seal; in a release
    storm it can reach about 2.05 µs (lock table chapter, Latency).
14. **Checks with limits.** The netlist smoke test replaces the reference model
    by a match at the pins against the RTL run of the same seed. The per-unit
    cell counts of `build/synth/units.txt` are approximate at unit boundaries,
    because a LUT is named after a net it touches. Nothing checks `now_tick`
    across its wrap at the top level (11.2 ms); `make records-test` covers it
    in the dispatch records.
15. **Assumed figures.** Every datasheet figure in the budgets (DELAYF tap,
    IDDRX1F window, PLL phase, SRAM timing, pad delays) is assumed and marked
    so, and nextpnr models no clock network delay.
16. **CI time.** A clean `.ci/run` of commit 43be961 passed its 12 steps in
    1,198 s (about 20 minutes) while a full-size place and route ran beside it
    on the same machine, the testbench lane (692 s) and the planted faults
    (501 s) being the longest.
