Building and testing
====================

The design is built with Yosys (``synth_ecp5``), nextpnr-ecp5 and ecppack for the
LFE5U-85F, speed grade 8, in the CABGA554 package, and it is checked with
Verilator, Icarus Verilog and the reference model. Every step is a make target
run from the top of the checkout. Results go to ``build/``, which is never
committed.

The RTL is every ``rtl/*.v`` and ``rtl/lib/*.v`` file, read with ``-Irtl`` for
the shared headers. The top level is ``event_aggregator`` and its pins are in
``constraints/event_aggregator.lpf``.

Checks in CI
------------

``make ci`` runs the steps below in three lanes side by side, so that
synthesis (about 12 minutes) does not wait for the testbench:

- ``synth``, then ``pack``, which is not run after ``synth`` has failed
- ``lint``, ``flow-test``, ``patches``, ``interfaces``, ``refmodel-test``,
  ``statistics-test``, ``host-registers-test``, ``lock-test``, ``links-test``,
  ``records-test``, ``dispatch-test``, ``dispatch-fault``, ``context-init-test``
  and ``xcheck``
- ``test``, then ``sync-stages`` and ``mutation-check`` once ``synth`` has
  ended, where ``sync-stages`` is not run after ``synth`` has failed

Each step writes its output to ``build/ci/STEP.log``. The progress lines give
each step's start, result and time, and a failing step also prints the end of
its log. The run ends with one line per step and a line such as
``ci: 15 passed, 0 failed``, and it exits non-zero if any step failed. A step
that leaves no result counts as failed. ``.ci/run`` installs the Debian
packages that the checks use, checks that the FPGA tools of the machine image
are on the path, and runs ``make ci``.

The testbench C++ is compiled through ccache when it is installed. The cache
lives in ``build/ccache`` and is shared with the copies that the planted-fault
check builds, so each faulty copy recompiles only the files that its fault
changed. ``MUTATION_JOBS`` sets how many copies are checked at a time (four in
``.ci/run``) and ``TB_JOBS`` the compile jobs of each build.

A clean run of ``.ci/run`` in a fresh clone of commit c12e63d, with an
empty ``HOME``, ``TB_JOBS=4 MUTATION_JOBS=3`` and ``make full`` running
beside it on the same 15-core machine, took 386 s and passed every step.
``context-init-test`` came later and is not in the table. On commit 9fbb10e
it took 53 s alone without the compiler cache and 28 s with it, in a lane that
is not the longest. ``host-registers-test`` came later too and takes about
1 s, ``dispatch-test`` 106 s and ``dispatch-fault`` 2 s. ``sync-stages`` takes
8 s after synthesis. ``patches`` came later and takes under a second.

==================== ========= ==================================================
Step                 Time (s)  Note
==================== ========= ==================================================
``lint``             5
``flow-test``        3
``interfaces``       18
``refmodel-test``    15
``statistics-test``  28
``lock-test``        20
``links-test``       1
``records-test``     4
``xcheck``           2
``test``             194       testbench build, then the suite
``synth``            245       beside ``test``
``pack``             19
``mutation-check``   135       faulty builds from the compiler cache
==================== ========= ==================================================

Synthesis, packing and the planted faults are the longest lane.

======================= ==================================================================================
Step                    Passes when
======================= ==================================================================================
``lint``                ``verilator --lint-only -Wall`` of the top level gives no warning that is not waived
                        in ``flow/lint.vlt``, and every primitive stub in ``flow/lint_stubs.v`` matches the
                        ports and parameters of Yosys's own ECP5 cells
``flow-test``           every script of the flow accepts a good input and rejects each bad one, every
                        step of ``make full`` waits for the steps whose files it reads, and the planted-fault
                        check tells a caught fault from a copy that does not build on its fixture
``patches``             every planted-fault patch of ``tests/cases`` applies whole to the present sources
                        (``patch --dry-run --forward``), so that no planted-fault target fails on its patch
                        instead of showing its check; ``make flow-test`` shows it failing on a patch whose
                        context is gone, on one already applied and on a folder without patches
``refmodel-test``       the reference model's unit tests pass
``statistics-test``     the 126 statistics counters lose no occurrence with every counter incremented every
                        core cycle, and the same test with 7-bit low counts fails
``host-registers-test`` the dispatch registers reach the arbiter's copy with their reset values, written
                        values and the cycle of a credit limit write, and a planted copy that mixes the
                        pages fails
``lock-test``           the lock table's Icarus testbench agrees with its reference on seeds 1 to 3 with no
                        waiting vector passed beyond its wait bound, and fails its starvation case with the
                        previous closed-set rule planted
``links-test``          the ingress and egress reset testbenches see the first access in the cycles of the
                        links chapter and every frame cut by a transmit reset reported as flushed
``records-test``        the dispatch records' Icarus testbench retires every record in its watchdog window,
                        across the tick wrap
``dispatch-test``       the arbiter's weighted unit testbench agrees with its model of the grant rule and the
                        16 class counters on seeds 1 to 3
``dispatch-fault``      the same testbench fails on a copy of the arbiter that charges one word too few
``context-init-test``   the context initialization testbench passes, with core and PHY resets during the fill,
                        and fails with a fill that skips a word and with a replay that drops the fill
``xcheck``              the Icarus four-state run shows no unknown control output after reset
``test``                the short testbench suite passes, and each listed known failure fails only with the
                        kinds of failure that its line names
``synth``               Yosys ends without error, the netlist holds only ECP5 cells, and no resource exceeds
                        the device
``pack``                every port has one LOCATE and an IO_TYPE, the clock ports carry the FREQUENCY of
                        the clock table, nextpnr packs the design, and the IO shell is placed, routed and
                        written as a configuration
``sync-stages``         every synchronizer first stage of the synthesized netlist drives only the data pin
                        of its second stage
``mutation-check``      every active planted fault builds and is caught by its check's own failure report
======================= ==================================================================================

The coverage check is not part of ``make ci`` yet, because its run time is not
known. It is part of ``make full``.

Lint
~~~~

Verilator reads ``flow/lint_stubs.v``, which declares the ports and parameters
of the ECP5 primitives that the RTL instantiates and nothing else. Each waiver
in ``flow/lint.vlt`` has its reason above it. Add a waiver there only for a
warning that is wrong for a whole class of code. Fix any other warning in the
RTL.

Synthesis
~~~~~~~~~

``make synth`` runs ``flow/synth.ys`` and writes the files below. Each unit
(slice, lock table, arbiter, steering, context controller, host port, links,
clocks) is kept a module of its own through ``synth_ecp5`` and flattened only
after mapping. A cell of the netlist is therefore named after its unit
instance (``aggregator[2].unit.*``), which the floorplan, the unit table and
the placement path report rely on. Flattened before mapping, ABC named a LUT
after any net that it touched, often one of a neighbouring unit, so the
floorplan pulled cells into the region of the wrong unit.


============================================ ======================================
File                                         Contents
============================================ ======================================
``build/synth/event_aggregator.json``        netlist for nextpnr
``build/synth/event_aggregator_netlist.v``   netlist for the netlist smoke test
``build/synth/utilization.txt``              cells in total and per top-level unit
``build/synth/units.txt``                    cells per unit instance against the estimates
``build/synth/yosys.log``                    Yosys log
============================================ ======================================

The check fails on an ``ERROR`` line, on a multiple-driver, logic-loop or
undriven-wire warning, and on any cell that is not an ECP5 cell of Yosys's
library. A tristate buffer is accepted only where it drives a top-level pin,
because nextpnr merges it into the IO cell. In ``utilization.txt`` a CCU2C
counts as two LUT4s and a TRELLIS_DPR16X4 as four.

``scripts/unit_table.py`` writes ``units.txt``. It gives each unit instance's
logic cells (LUT4, two per CCU2C and four per TRELLIS_DPR16X4), LUT RAM in the
same units, flip-flops and DP16KD, next to the estimate of the requirements
from ``flow/unit_estimates.csv``. An instance more than a quarter above its
estimate in either figure is marked ``OVER``. The lock table has no estimate,
because the requirements count the locks in the slice.

Registered interfaces
~~~~~~~~~~~~~~~~~~~~~

``make interfaces`` checks that every path between the units of the core
domain is registered at both ends. The units are the slices, the lock table,
the dispatch arbiter, flow steering, the context controllers, the ingress and
egress links, the host port, ``clock_reset`` and the time base, and the
flip-flops of the top level itself count as one more unit. Yosys first writes
a structural netlist with ``flow/interfaces.ys`` (``proc``, enables folded into
the flip-flops, then ``flatten``), and ``scripts/interface_check.py`` reads it.
The check follows every net that leaves one of these units into another,
through any logic of the top level. It passes only when every such net is
driven by the output of a flip-flop and enters only the data inputs of
flip-flops. Every other net is listed in ``build/interfaces/interfaces.txt``
by its unit pair and name, with the reason: driven by logic, passing logic in
the top level, or entering logic or a clock enable.

Three kinds of net are not data paths of the core clock, and the check treats
them as follows:

* a net from a flip-flop on another clock ends in a synchronizer and is left
  to the clock crossing check,
* a net into a clock pin (``CLK``, ``SCLK``, ``ECLK`` and the like) is a clock,
* a net into an asynchronous reset pin is counted apart, and it must still
  leave a flip-flop without passing top-level logic, or a global buffer
  (``DCCA``) whose input comes straight from a flip-flop, as the core reset
  does.

A configuration copy (``config_copy``) is placed in the region of the one unit
that it feeds and counts as part of that unit, so that its path from the host
port is checked as that unit's input. A copy that feeds more than one unit
stays a unit of its own.

A missing unit, or a netlist without the one-bit net ``core_clk``, fails the
check. ``make flow-test`` builds small netlists on which it must pass or fail,
among them a top-level register that feeds logic in a unit.

The check does not read the netlist of ``make synth``. After ``synth_ecp5`` a
LUT is named after one of the nets it touches, so at a unit boundary its name
can carry the path of the neighbouring unit, and the unit of a cell is no
longer known. Before mapping, every cell keeps the path of its instance.

On the RTL of commit e0a7a8e, the nine units that existed then (the time base
was still top-level logic) gave 450 exceptions over 89 unit pairs. Results for
later commits are in the links chapter, Registered boundaries. The check stays
outside CI until the units meet it.

Packing and IO legality
~~~~~~~~~~~~~~~~~~~~~~~

``nextpnr-ecp5 --pack-only`` applies the LPF, fails on an unconstrained port,
on a site that the package lacks, and on an IO register mode that the site does
not support (for example ODDRX2F on a top-bank pin). It does not check bank
voltages, because nextpnr does that only while writing the configuration. The
``pack`` step therefore also builds an IO shell, a module with the ports of the
synthesized top level and a few gates that keep every pin in use. The shell is
placed, routed and written with ``--textcfg`` in a few seconds, which runs
nextpnr's bank voltage and reference checks on the real LPF. Note that nextpnr
accepts an input standard whose voltage differs from its bank's (for example an
LVCMOS33 input in a 2.5 V bank), so the pin plan check has to catch that.

Full-size runs
--------------

These targets are run outside CI. ``make full`` rebuilds every result from the
committed files: the Murphi models, the full testbench suite, coverage, the
four place-and-route seeds, the out-of-context runs, the netlist smoke test and
a run record.

Each step of ``make full`` has the steps whose files it reads as its
prerequisites, so you can run it in parallel (``make -j5 full``) in the order
of a serial run. ``crossings`` and ``budgets`` wait for the routing of
the seeds (``pnr-seeds-route``), the seeds and ``netlist-smoke`` wait for the
synthesized netlist, and ``netlist-smoke`` waits for the testbench that
``test-full`` and ``test-seeds`` run, because its RTL reference run uses it.
No file is built by two makes at once. ``make flow-test`` checks this from
``make -p -n full``. ``scripts/full_order_check.py`` holds the files that each
step reads, records the goals of every sub-make without running it, and fails
when a step does not wait for the target that writes a file it reads, or when
a file is built by ``make full`` and by a sub-make at the same time. It fails
on copies of the Makefile with one of these prerequisites taken out, and it
failed on the Makefile before they were given (11 failures, commit 16ff3a4).
No full-size run has been made in parallel with this order.

Place and route
~~~~~~~~~~~~~~~

``make pnr`` places and routes with the committed seed in ``flow/seed``:

::

   nextpnr-ecp5 --85k --package CABGA554 --speed 8 --threads 2 --lpf constraints/event_aggregator.lpf
                --placer static --router router1 --pre-place flow/floorplan.py --seed 2
                --pre-route flow/placement_dump.py --report report.json --detailed-timing-report
                --write routed.json --sdf event_aggregator.sdf --textcfg event_aggregator.config

``flow/floorplan.py`` fixes the block RAMs to their sites, constrains each
unit to its region (see the floorplan chapter) and stops the run when the
packed design does not fit. ``flow/placement_dump.py`` writes the placement to
``placed.json`` before routing starts, so that a run whose routing does not
finish still gives its placement picture and its estimated core paths.

nextpnr reports no path after placement, only the estimated frequency per
clock. ``scripts/placement_paths.py`` therefore estimates every core clock
path from ``placed.json`` and the netlist, with nextpnr's distance estimate
for each net and typical cell delays of the Trellis database, and writes the
failing endpoints by unit pair and the worst path of each pair to
``build/pnr/seedN/placement_paths.txt``. The figures are a guide to where the
time goes, not a timing result, and they lie well above the routed delays.
In ``runs/2026-12-22-router1`` the placement of seed 1 was estimated at 79.97
MHz and routed at 94.50 MHz. A block RAM output is counted at its
clock-to-output time of 4.1 ns without output register. Each run is limited
to ``PNR_TIMEOUT`` (four hours), and a
run that is stopped by the limit writes no report and fails. Give
``FLOORPLAN=0`` to place without regions and ``PNR_DIR`` to keep such a run
apart.

Full-size runs use the static placer (``--placer static``) and router1.
The static placer had stalled on the first full-size run with a fifth of the
block RAMs overlapping, but since the floorplan fixes every block RAM before
placement it places the full design in about ten minutes. router1 then routes
it in about 22 minutes (``runs/2026-12-22-router1``). router2 never converged
on this design: on the same placement its overuse stopped between 7,800 and
12,000 wires, and with HeAP and the slice and centre regions it never got
below 22,000. The units out of context are placed by HeAP
(``--placer heap``), because the static placer did not converge on the lock
table alone. router1's timing-driven ripup (``--tmg-ripup``) is not used. It raised the
core clock of seed 3 of the netlist of commit 0a5c728 from 92.50 to 95.07 MHz
on the same placement, but on seed 1 of commit f839db0 its second round made
the worst slack worse (-0.03 to -0.33 ns) and the run was still rerouting
after 2,340 s, and on seed 1 of 0a5c728 it was stopped after 2,874 s. Each
round rips up every arc below a slack threshold and routes the design to a
legal state again, so its run time cannot be bounded in advance.

The committed seed is 2. On the netlist of commit f839db0 seed 1 missed the
core clock by 0.03 ns (93.53 MHz) and seeds 2 to 4 met every clock
(``runs/2026-12-22-router1``), and the committed seed was moved to 2 after
that run. ``make pnr-seeds`` runs the committed seed and the other three of
seeds 1 to 4. The units out of context keep seed 1.

No option lets timing fail or leaves a pin unconstrained. The results go to
``build/pnr/seedN/``, the bitstream to ``build/event_aggregator.bit`` and the
placement picture to ``build/pnr/seedN/placement.png``.

``make pnr-seeds`` runs the committed seed and seeds 2, 3 and 4, two at a time
by default (``PNR_JOBS=2``), because each run takes several cores and hours on
a shared machine. Give ``PNR_JOBS=4`` to run all four side by side on a
machine of your own. It passes when the committed seed and at least one other
seed meet every clock, and it reports every clock and the hold result of all
four in ``build/pnr/summary.txt``. The routing, the bitstream, the placement
pictures and the path lists are made by one make (``make pnr-seeds-route``),
which goes on past a failed seed and writes the summary before it fails. The
bitstream is packed from the committed seed whatever the timing result, so
that a timing failure still shows whether the design packs.

``scripts/timing_summary.py`` judges each run. It fails when nextpnr's status is
not zero, a clock misses its target, a clock is constrained at another
frequency than the clock table gives, a clock matches no row of the clock
table, a required domain has no clock, the log reports a hold violation, or a
report section or log line does not parse. It also lists the longest routed
delay of every path between two clocks. nextpnr does not honour
``set_false_path``, so these crossings are reported rather than cut, and the
clock-crossing review reads them from the summary.

Seal-and-dispatch loop
~~~~~~~~~~~~~~~~~~~~~~

nextpnr's report gives one critical path per pair of clocks, which is not
enough to see each part of the loop. ``scripts/loop_paths.py`` therefore
times the routed SDF of the committed seed itself and writes
``build/pnr/seedN/loop_paths.txt``. It takes the maximum delay of every cell
and interconnect arc, starts at the clock-to-output arc of every register on
the core clock and ends at every register input with a setup check. For each
part of the loop it lists the worst endpoints with their slack, routed delay
(setup included) and start unit:

============================= ================================
Part of the loop              Endpoints in
============================= ================================
slot read-modify-write        ``aggregator[N].unit``
lock checks                   ``locks``
credit arbiter                ``dispatch``
============================= ================================

No clock skew is modelled, as in nextpnr. On a small routed test design the
script gives the same Fmax as nextpnr's report (393.39 MHz). It fails when
a part of the loop has no path, or when the SDF has no interconnect or timing
check.

Clock table
~~~~~~~~~~~

``flow/clocks.csv`` gives each clock domain once:

========= ========== ========= ============================================= ================ ==================
Domain    Target MHz In report Out-of-context ports                          Out-of-context   Clock names
                                                                             MHz
========= ========== ========= ============================================= ================ ==================
core      93.75      required  ``clk``                                       125              ``core_clk``
rx        250        required  ``rx_clk``                                    333              ``rx_clk``
tx        125        required  ``tx_clk``                                    166              ``tx_clk``
tx_eclk   250        optional  ``tx_eclk``                                   333              ``tx_eclk``
sram      150        required  ``sram_clk``                                  200              ``sram_*clk``
reference 100        no                                                                       ``ref_clk``
========= ========== ========= ============================================= ================ ==================

The clock names are matched after nextpnr's ``$glbnet$`` prefix and IO suffix
are removed. The tx edge clock drives only ODDRX2F cells, which nextpnr does not
time, so it is marked optional and the summary says that it was not timed. The
``lpf_port`` column names the ports whose FREQUENCY constraint the pack step
compares with the target.

Out-of-context runs
~~~~~~~~~~~~~~~~~~~

``make ooc`` synthesizes and places each core unit alone with
``--out-of-context``, two at a time, with the unit's clocks a third above their
targets as given in the clock table. The summary goes to
``build/ooc/summary.txt`` with LUTs, flip-flops, block RAMs and Fmax per clock
for each unit. Out-of-context runs have no IO cells, so
``flow/ooc_io_models.v`` replaces DELAYF, IDDRX1F, ODDRX1F and ODDRX2F by fabric
registers and the unit's tristate pins become logic. These runs therefore time
the fabric of a unit, and the IO registers are timed only in the full run.

Netlist smoke test
~~~~~~~~~~~~~~~~~~

``make netlist-smoke`` synthesizes the design and then runs the target
``tb-netlist-smoke`` of ``mk/tb.mk`` with two variables set:

===================== ============================================================
Variable              Value
===================== ============================================================
``SYNTH_NETLIST``     ``build/synth/event_aggregator_netlist.v``
``ECP5_SIM_DIR``      ``ecp5`` under ``yosys-config --datdir``
``ECP5_CELLS_SIM``    ``cells_sim.v`` in ``ECP5_SIM_DIR``
===================== ============================================================

Read ``cells_sim.v`` with ``ECP5_SIM_DIR`` on the include path and
``NO_INCLUDES`` defined, because it includes ``cells_ff.vh`` and ``cells_io.vh``
twice otherwise. Note that its DP16KD (Yosys 0.69) declares the ports and
parameters but has no behaviour, and that it has no model of the clock and IO
primitives, so the testbench supplies models of its own for those.

The synthesized netlist is flat, so Verilator puts it into a few very large
functions. At ``-O2`` the C++ build had not finished after 28 minutes. The
target therefore builds with ``--output-split 10000 --output-split-cfuncs
1000``, compiles at ``-O1`` and runs ``NETLIST_JOBS`` compilers (six by
default). It is outside CI.

The target first builds the RTL testbench and runs the smoke scenario on it
with ``--pin-record``, then builds the netlist model and runs the scenario on
it with ``--netlist``, ``--pin-reference`` and the known failures. The netlist
run fails unless its vectors match those of the RTL run to the picosecond,
and when they match it reports the failures of the RTL run as its own. The checks of each
build are listed in the verification chapter (Netlist run).

One run of ``make netlist-smoke`` on commit fccc39c, with ``build/tb/netlist``
removed first (Verilator 5.046, six jobs, on the shared 15-core machine), took
677 s and ended with status 0:

========================== =========== ================================================
Stage                      Time        Result
========================== =========== ================================================
synthesis                  0 s         up to date (10.3 min when it ran)
RTL testbench build        0 s         up to date (10.5 min with two jobs)
RTL ``smoke`` run          27 s        158 vectors and 12 failures recorded
Verilator                  6.5 min     654 C++ files, 624 MB
C++ build                  56 s        ``ccache`` hits, 4.2 min without them
bring-up                   184 s       ready at 1,199.4 µs of simulated time
``smoke``                  20.2 s      FAIL (known)
========================== =========== ================================================

All 158 vectors of the netlist matched the RTL run, and the 18 host counters
advanced as the pins show. The scenario fails as on the RTL, on 12 timeout
seals overdue by up to 22 cycles, which ``tests/cases/known_failures.txt``
lists for ``smoke``. Run the binary with ``--verbose`` to see each check
(``build/tb/netlist/Vevent_aggregator --seed 1 --verbose --netlist
--pin-reference build/tb/smoke_rtl_pins.txt smoke``).

Murphi models
~~~~~~~~~~~~~

``make model`` runs every line of ``model/configurations.txt``. A line names a
model, the constants or range types that it sets, the rumur options, and
whether the run must pass or fail, because each model also has bad variants
that must be seen to fail. ``scripts/run_model.sh`` compiles the run with rumur
and ``cc -O2 -mcx16`` and runs it on ``MODEL_THREADS`` threads (two unless you
say otherwise) with a limit of five minutes. A run fails when it times out,
when its result is not recognized, or when the result is not the expected
one.

Run records
~~~~~~~~~~~

``make run-record RUN_NAME=short-name`` copies the timing summary, the
out-of-context summary, the utilization, the cells per unit, the worst paths
of the seal-and-dispatch loop and the placement picture into
``runs/DATE-short-name/`` with a README to complete. The README gets the unit
table and the loop paths, and the script prints both. Give
``BEFORE=runs/...`` to fill the before column of its table. The layout is
described in ``runs/README.rst``.

Rebuilding only what changed
----------------------------

Each stage keeps a stamp file (``inputs.sha256``) with the SHA-256 of every
input file, the tool versions and its settings. The stamp is rewritten only
when that content changes, and the stage depends on the stamp alone. A stage
therefore runs again when the content of its inputs changes, and not when a
fresh checkout gives the files new dates. You can run ``make synth`` in a new
checkout with an old ``build/`` and get the old results at once.

You can point the flow at other files with ``make RTL_FILES="..."`` or
``make LPF=...``. The stamps include the file names, so the stages run again.

Planted faults
--------------

``tests/mutations/table.csv`` lists faults planted in copies of the design. Each
row names its line by the file, the line's text without surrounding blanks and
the occurrence of that text in the file, so the fault follows the line when it
moves. The row also gives the operator, the text replaced and its replacement,
and the check that must catch it. A check builds the faulty copy and then
runs. A fault is caught only when the run reports the check's own failure, and
a copy that fails to build is reported as ``does not build``, never as caught:

=============== ======================================= ============================================
Check           Build, then run in the faulty copy      Caught when the run prints
=============== ======================================= ============================================
``lint``        ``verilator --lint-only`` without the   a ``%Warning-`` line
                lint warnings, then ``make lint``
``smoke``       ``make tb``, then the testbench's       ``FAIL smoke: checks failed``, or the
                ``smoke`` scenario with seed 1          ``$stop`` of an assertion in the Verilog
``pinplan``     ``python3 scripts/pinplan.py --check``  ``pinplan: FAIL, N violations``
                on the LPF
``flow-test``   ``make flow-test``, which judges a      ``flow-test: N passed, M failed`` with ``M``
                stored passing report                   above 0
``pack``        ``make pack``, which reuses the         a ``port_check`` error count or a nextpnr
                synthesis results of the checkout       ``ERROR``
``scenario:X``  ``make tb``, then the testbench's       ``FAIL X: checks failed``, or the ``$stop``
                scenario ``X`` with seed 1              of an assertion in the Verilog
``icarus:X``    Icarus on ``tb/icarus/X.v`` and the     ``X: FAIL``
                RTL, then ``vvp``
=============== ======================================= ============================================

A time-out, a crash or an exit status without the report is not a catch. A
check that prints a pass report (every one except ``lint`` and ``pack``) must
print it on the unchanged copy. ``make mutation-check`` first runs each named
check on an unchanged copy, where it must pass, and then applies each active
row and runs its check, which must catch it. It fails when a row is not
caught, and when a row's copy does not build, which then needs its status set
to ``does not build`` and another row drawn. The operators are: swap ``==`` and
``!=``, invert an ``if`` condition, drop a term of an OR, swap ``&&`` and
``||``, invert a one-bit constant, add one to a constant, change an IO_TYPE,
move a LOCATE site, lower a FREQUENCY by a fifth and raise a clock target by 1
MHz. ``make flow-test`` runs the check on a fixture of three rows in
``tests/cases/mutate_fixture``, where one row is caught, one copy does not
build and one fault passes its check, and expects exactly that.

New rows are drawn with ``python3 scripts/mutate.py draw --seed N --count K``,
or ``--settings`` for the constraints and the clock table, and are only added.
To plant faults in the lines of a change, give ``--file`` with the files,
``--changed-since`` with the commit before the change, ``--match`` with a
regular expression that the drawn line must contain, and ``--check`` with the
check that must catch the fault. The script still draws the lines among those
that qualify, and notes the restriction in the row.
When a row's line is rewritten, edit the row so that the same fault follows it.
A row leaves the active set only through its status column: ``equivalent`` for a
fault shown to change nothing (with the reason in its note, and another row
drawn), ``deleted`` when its logic is gone, and ``does not build`` when the
faulty copy does not build. ``python3 scripts/mutate.py list`` shows where each
row's line is now.
