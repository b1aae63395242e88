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
| `doc/lock_table.rst` | lock table: registered interfaces, requests, stages, memories, the proposed seven-stage pipeline and its Murphi model |
| `doc/budgets.rst` | LVDS, rate and host port timing budgets |
| `doc/design_review.rst` | review findings and the tests that cover them |
| `doc/verification.rst`, `doc/refmodel.rst` | testbench, scenarios and reference model |
| `doc/flow.rst` | build and test flow |
| `runs/` | records of full-size runs |

## Building and testing

You need Yosys with `synth_ecp5`, nextpnr-ecp5, ecppack, Verilator 5, Icarus
Verilog, g++ and Python 3. The test command, which CI runs through `.ci/run`,
is

    make ci

It lints the RTL, tests the flow scripts and the reference model, runs the
short testbench suite, synthesizes and packs the design, and checks that each
planted fault in `tests/mutations/table.csv` is caught. Outside CI:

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
| `make full` | every result above, from committed files |

Make `build/` a link to a folder with room for the full-size runs. A stage is
run again when the content of its inputs changes.

## Status

Figures come from commit b74b9b3 unless a line names another. The full-size
figures are those of `runs/2026-12-21-first-full-size` (RTL of commit
5b11cc5).

**Met**

| Item | Result | Source |
|---|---|---|
| Pinout | 214 of 259 I/O, every port located with its I/O standard, checked against `iodb.json` and placed, routed and packed | `make pinout` |
| Block RAM | 205 of 208 DP16KD | full-size run |
| Testbench, CI suite | 27 of 28 scenarios pass, `capacity` fails and is listed | `make test`, seed 1 |
| Full rate | 62.505 M messages/s (52.617 M events and 9.887 M releases) over 400 µs with 96 flows, 24 on each egress link, and 62.507 M/s with one flow at a link's rate beside full-rate links | `make test-full`, seed 1 |
| Uncontended 2 µs bound | 1.857 µs worst in `full_rate`, 1.529 µs in `single_flow` | `make test-full`, seed 1 |
| Line coverage | 96.2% of RTL lines (2,925 of 3,039) | `make coverage`, seed 1 |
| Four-state check | no unknown control output after reset | `make xcheck` |
| Murphi models | all 25 configurations give their expected result, the nine of `model/lock_pipeline.m` included (after commit 8afd358) | `make model` |
| Reference model | 43 unit tests pass | `make refmodel-test` |
| LVDS and host budgets | worst ingress margin 0.17 ns after drift, host port 9.99 ns | `make budgets` |
| Out of context | ingress link (127.2 and 489.5 MHz), egress link (228.2 and 182.8 MHz) and steering (158.8 MHz) meet a third above their clocks | `make ooc`, heap placer, seed 1 |

**Open**

| Item | Best figure | Target |
|---|---|---|
| Core clock, full design | 53.3 MHz after placement (seed 2 of four), routing not finished | 93.75 MHz |
| SRAM clock, full design | 145.7 MHz after placement (seed 3 of four) | 150 MHz |
| Logic cells | 79,520 of 83,640 (95%) | estimate about 50,100 LUTs |
| Out of context, core clock | slice 97.2, lock table 111.9 (commit 8afd358, 2,043 logic cells), arbiter 117.5, host port 114.5, context controller 123.5 MHz | 125 MHz |
| Lock table block RAM | 8 DP16KD; the proposed set encoding gives 7 | 6 DP16KD |
| Out of context, SRAM clock | context controller 185.9 MHz | 200 MHz |
| Hold, routed crossing bounds, bitstream of the full design | not run, the full design did not route | all met |
| Netlist smoke test | not run to the end | passes |

## Known issues

Each entry gives the figure, its source and what limits it.

1. **LUT use far above the estimate.** Synthesis of commit 5b11cc5 gives
   55,504 LUT4, 3,784 CCU2C and 2,217 LUT RAM cells, which nextpnr packs into
   79,520 of the device's 83,640 logic cells (95%), against the requirements'
   estimate of about 50,100 LUTs. Each slice takes about 10,000 logic cells
   against an estimate of 4,800. The full-size run of
   `runs/2026-12-21-first-full-size` shows what this does to placement.
2. **Block RAM at 205 of 208.** The slices need 47 DP16KD each against a
   budget of 38 (`doc/pipeline.rst`, Block RAM). To fit, the ingress event
   FIFOs (16 events per bank) and the egress frame FIFOs (64 beats) moved to
   LUT RAM, which adds to item 1. Three further packings are worked out in the
   pipeline chapter (queue link in the next link, threaded free lists, a
   narrower record) and each needs a pipeline change and a model run.
3. **Slice timing out of context.** The slice reaches 97.2 MHz (heap placer, seed 1),
   below the 125 MHz out-of-context target and the 93.75 MHz core clock. The
   worst path is in stage 5, where the destination selects one of 16 queue
   tails, compares it with the slot and drives the queue head registers.
4. **Other units out of context** (`make ooc`, heap placer, seed 1, targets a
   third above each clock): the lock table reaches 110.3 MHz, the dispatch
   arbiter 117.5 MHz, the host port 114.5 MHz and the context controller
   123.5 MHz against 125 MHz, and the context controller's `sram_clk` logic
   185.9 MHz against 200 MHz.
5. **Oldest-first grant is not exact.** A head whose slice still has a grant
   in flight is left out of the age comparison, so a younger head of another
   slice can overtake it. In `full_rate` 193 vectors were overtaken, and one
   vector once waited 2.80 µs in an earlier build (overtaken vectors reach
   3.81 µs, and they are reported as contended). Holding the link for the
   oldest head instead lowered the link rate below 0.9 Gb/s in
   `egress_overload` and was taken back. The fix is to let the arbiter keep
   more than one grant in flight per slice.
6. **Timeout seals at most one per 8 cycles per slice.** Scenario `capacity`
   fails and is listed in `tests/cases/known_failures.txt`: 4,096 vectors
   opened at the full ingress rate are sealed up to 21 µs after their
   deadlines, because a slice keeps one timeout per class in flight.
7. **Contended latency.** A vector that waits behind older full vectors of its
   own link, or of its own destination, can leave more than 2 µs after its
   last member (the specification, Contradictions between external figures).
   The testbench reports these vectors apart. In `full_rate` (seed 1) the
   uncontended maximum was 1.857 µs and the contended maximum 3.81 µs.
8. **SRAM read capture skew.** In a routed design with stand-ins for the
   slices, the pad-to-capture spread of the SRAM read data was 1.25 ns (bank
   A) and 0.98 ns (bank B) against the 0.6 ns that the SRAM budget assumes,
   because the capture registers sit in the fabric. `make crossings` fails on
   it.
9. **Lock table.** Out of context (`make build/ooc/lock_table/report.json`,
   heap placer, seed 1) the lock table of commit 8afd358 reaches
   111.9 MHz with 2,043 logic cells and 8 DP16KD, against 125 MHz and a budget
   of 6 DP16KD. The worst path is stage 4, which forwards, decides and writes
   in one cycle. A seven-stage pipeline with two one-way set blocks is
   described and modelled in `doc/lock_table.rst` but not built. It would use
   7 DP16KD, because the 5,120 parked links need 5 blocks unless five links
   are packed in each 72-bit word, which needs a read-modify-write that has not
   been worked out. Its done queue rule rises from five to seven free entries.
   The lock table's part of the Murphi model still sits in
   `model/slice_pipeline.m` (part 2) beside `model/lock_pipeline.m`.
10. **Host port size.** The statistics counters take about 4,600 logic cells
    against an estimate of 2,500, because every counter keeps an 8-bit
    pending count in the fabric.
11. **Default destination caps.** The reset values (320 slots and 2,560
    handles per slice) let the four destinations of one link fill a whole
    slice, so with the defaults an overloaded link is not kept to its own
    destinations. Scenario `egress_overload` runs with caps of 16 slots and
    128 handles.
12. **Resets.** A core reset loses context writes that are still in the core
    domain, so the sequence of such a flow repeats. A transmit reset within
    about two transmit cycles after a frame's last word cuts its CRC at the
    pins while the frame is reported sent, so its record waits for the
    watchdog.
13. **Watchdog timing.** Records are swept in free RAM cycles, so a retirement
    can come up to one sweep (33 to 115 µs in the scenarios) after the
    watchdog time. The reference model assumes retirement at that time and
    the `release_lost` scenario allows for the sweep.
14. **Not run.** The smoke scenario on the synthesized netlist
    (`make netlist-smoke`) was started but its C++ build did not finish within
    28 minutes, so it has no result. The lookup has no test with three or more
    keys in one set. The Murphi models leave out what each chapter lists.
15. **CI time.** A clean run of `.ci/run` took 39 minutes (2,351 s) on this
    machine against the aim of 20, mostly synthesis (about 9 minutes) and the
    four testbench builds of the suite and the three planted faults.
16. **Assumed figures.** Every datasheet figure in the budgets (DELAYF tap,
    IDDRX1F window, PLL phase step, SRAM timing, pad delays) is assumed and
    marked so, and nextpnr models no clock network delay.
17. **Lock table interface rate and latency.** Each seal source and the
    release source can transfer one request every three cycles, and each slice
    can take one lock decision every two cycles, because a ready or a
    `done_valid` is never raised in two cycles in a row. A seal reaches its
    decision on `done` three cycles later than with unregistered ports. The
    slices and the arbiter still drive and sample their side of these
    interfaces without registers, so the handshake has been tested only with
    senders that see ready in the same cycle.
