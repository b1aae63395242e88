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

``make ci`` runs the steps below in order, prints each step's result and time,
and ends with a line such as ``ci: 7 passed, 0 failed``. It exits non-zero if a
step fails. A failing step does not stop the later ones, except that ``pack`` is
not run after ``synth`` has failed. ``.ci/run`` installs the Debian packages
that the checks use, checks that the FPGA tools of the machine image are on the
path, and runs ``make ci``.

=================== ==================================================================================
Step                Passes when
=================== ==================================================================================
``lint``            ``verilator --lint-only -Wall`` of the top level gives no warning that is not waived
                    in ``flow/lint.vlt``, and every primitive stub in ``flow/lint_stubs.v`` matches the
                    ports and parameters of Yosys's own ECP5 cells
``flow-test``       every script of the flow accepts a good input and rejects each bad one
``refmodel-test``   the reference model's unit tests pass
``statistics-test`` the statistics counters lose no occurrence with every counter incremented every core
                    cycle, and the same test with 6-bit low counts fails
``test``            the short testbench suite passes
``synth``           Yosys ends without error, and the netlist holds only ECP5 cells
``pack``            every port has one LOCATE and an IO_TYPE, the clock ports carry the FREQUENCY of
                    the clock table, nextpnr packs the design, and the IO shell is placed, routed and
                    written as a configuration
``mutation-check``  every active planted fault is caught by its check
=================== ==================================================================================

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

``make synth`` runs ``flow/synth.ys`` and writes:

============================================ ======================================
File                                         Contents
============================================ ======================================
``build/synth/event_aggregator.json``        netlist for nextpnr
``build/synth/event_aggregator_netlist.v``   netlist for the netlist smoke test
``build/synth/utilization.txt``              cells in total and per top-level unit
``build/synth/yosys.log``                    Yosys log
============================================ ======================================

The check fails on an ``ERROR`` line, on a multiple-driver, logic-loop or
undriven-wire warning, and on any cell that is not an ECP5 cell of Yosys's
library. A tristate buffer is accepted only where it drives a top-level pin,
because nextpnr merges it into the IO cell. In ``utilization.txt`` a CCU2C
counts as two LUT4s and a TRELLIS_DPR16X4 as four.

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

Place and route
~~~~~~~~~~~~~~~

``make pnr`` places and routes with the committed seed in ``flow/seed``:

::

   nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf constraints/event_aggregator.lpf
                --placer heap --seed 1 --report report.json --detailed-timing-report
                --write routed.json --sdf event_aggregator.sdf --textcfg event_aggregator.config

Every run uses the heap placer. The static placer stalled on the full design
with about a fifth of the block RAMs still overlapping after 55 minutes,
because the design uses 205 of the 208, and it did not converge on the lock
table placed alone.

No option lets timing fail or leaves a pin unconstrained. The results go to
``build/pnr/seedN/``, the bitstream to ``build/event_aggregator.bit`` and the
placement picture to ``build/pnr/seedN/placement.png``. ``make pnr-seeds`` runs
the committed seed and seeds 2, 3 and 4 side by side (``make -j4``). It passes
when the committed seed and at least one other seed meet every clock, and it
reports all four in ``build/pnr/summary.txt``.

``scripts/timing_summary.py`` judges each run. It fails when nextpnr's status is
not zero, a clock misses its target, a clock is constrained at another
frequency than the clock table gives, a clock matches no row of the clock
table, a required domain has no clock, the log reports a hold violation, or a
report section or log line does not parse. It also lists the longest routed
delay of every path between two clocks. nextpnr does not honour
``set_false_path``, so these crossings are reported rather than cut, and the
clock-crossing review reads them from the summary.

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
out-of-context summary, the utilization and the placement picture into
``runs/DATE-short-name/`` with a README to complete. Give ``BEFORE=runs/...``
to fill the before column of its table. The layout is described in
``runs/README.rst``.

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
and the check that must catch it:

=============== ===================================================================
Check           Command run in the faulty copy
=============== ===================================================================
``lint``        ``make lint``
``smoke``       ``make tb``, then the testbench's ``smoke`` scenario with seed 1
``pinplan``     ``python3 scripts/pinplan.py --check`` on the LPF
``flow-test``   ``make flow-test``, which judges a stored passing report
``pack``        ``make pack``, which reuses the synthesis results of the checkout
=============== ===================================================================

``make mutation-check`` first runs each named check on an unchanged copy, where
it must pass, and then applies each active row and runs its check, which must
fail. The operators are: swap ``==`` and ``!=``, invert an ``if`` condition,
drop a term of an OR, swap ``&&`` and ``||``, invert a one-bit constant, add one
to a constant, change an IO_TYPE, move a LOCATE site, lower a FREQUENCY by a
fifth and raise a clock target by 1 MHz.

New rows are drawn with ``python3 scripts/mutate.py draw --seed N --count K``,
or ``--settings`` for the constraints and the clock table, and are only added.
When a row's line is rewritten, edit the row so that the same fault follows it.
A row leaves the active set only through its status column: ``equivalent`` for a
fault shown to change nothing (with the reason in its note, and another row
drawn), ``deleted`` when its logic is gone, and ``does not build`` when the
faulty copy does not build. ``python3 scripts/mutate.py list`` shows where each
row's line is now.
