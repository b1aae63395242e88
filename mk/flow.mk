# Lint, synthesis, place and route

DEVICE      := --85k --package CABGA554 --speed 8
SEED        := $(strip $(file < flow/seed))
OTHER_SEEDS := $(filter-out $(SEED),1 2 3 4)
OOC_SEED    := 1
OOC_UNITS   := ingress_link egress_link flow_steering context_controller aggregator_slice lock_table \
               dispatch_arbiter host_port

SYNTH_JSON    := build/synth/$(TOP).json
SYNTH_NETLIST := build/synth/$(TOP)_netlist.v
ECP5_SIM_DIR   = $(shell yosys-config --datdir)/ecp5
ECP5_CELLS_SIM = $(ECP5_SIM_DIR)/cells_sim.v
export SYNTH_NETLIST ECP5_SIM_DIR ECP5_CELLS_SIM

STAMP   := $(PYTHON) scripts/content_stamp.py
NEXTPNR := nextpnr-ecp5 $(DEVICE) --threads 1 -q

# Units out of context use HeAP. The static placer did not converge on the lock table alone.
PLACER := heap

# full-size runs
# The static placer places the full design in about ten minutes, because the floorplan fixes every block RAM
# before placement, and router1 routes it in about 22. router2 never got below about 9,000 overused wires on the
# same placements, and HeAP with the slice and centre regions left it above 22,000.
PNR_DIR       ?= build/pnr
FLOORPLAN     ?= 1
PNR_OPTIONS   := --placer static --router router1 $(if $(filter 1,$(FLOORPLAN)),--pre-place flow/floorplan.py)
PNR_JOBS      ?= 2
PNR_NEXTPNR   := nextpnr-ecp5 $(DEVICE) --threads 2 -q
PNR_TIMEOUT   ?= 4h
FLOORPLAN_FILES := flow/floorplan.csv flow/floorplan.py scripts/floorplan_regions.py

# stamps come from pattern rules, and must survive as the record of the last run
.SECONDARY:

.PHONY: FORCE lint flow-test synth pack pnr pnr-summary pnr-seeds pnr-seeds-route pnr-seeds-summary ooc netlist-smoke model \
        run-record mutation-check floorplan floorplan-picture interfaces patches
FORCE:

# stamps hold the content hashes of each stage's inputs and change only when those do
build/lint/inputs.sha256: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(RTL_HEADERS) flow/lint.vlt flow/lint_stubs.v scripts/check_stubs.py \
	  --text "$$(verilator --version)" --text "$$(yosys -V)"

build/synth/inputs.sha256: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(RTL_HEADERS) flow/synth.ys scripts/synth_check.py --text "$$(yosys -V)"

build/pack/inputs.sha256: $(SYNTH_JSON) FORCE
	@$(STAMP) $@ $(SYNTH_JSON) $(LPF) flow/clocks.csv scripts/port_check.py scripts/io_shell.py \
	  --text "$(NEXTPNR)" --text "$$(nextpnr-ecp5 --version 2>&1)"

$(PNR_DIR)/seed%/inputs.sha256: $(SYNTH_JSON) FORCE
	@$(STAMP) $@ $(SYNTH_JSON) $(LPF) $(if $(filter 1,$(FLOORPLAN)),$(FLOORPLAN_FILES)) flow/placement_dump.py \
	  --text "$(PNR_NEXTPNR) $(PNR_OPTIONS) --seed $* --sdf" --text "$$(nextpnr-ecp5 --version 2>&1)"

build/ooc/%/inputs.sha256: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(RTL_HEADERS) flow/clocks.csv flow/ooc_clocks.py flow/ooc_io_models.v \
	  --text "$(NEXTPNR) --out-of-context --placer $(PLACER) --seed $(OOC_SEED) unit $*" \
	  --text "$$(yosys -V)" --text "$$(nextpnr-ecp5 --version 2>&1)"

# lint
lint: build/lint/lint.ok
	@echo "lint: passed for the current inputs"

build/lint/lint.ok: build/lint/inputs.sha256
	@echo "lint: Verilator on $(TOP) and $(words $(RTL_FILES)) files"
	verilator --lint-only -Wall -Irtl --top-module $(TOP) flow/lint.vlt flow/lint_stubs.v $(RTL_FILES)
	$(PYTHON) scripts/check_stubs.py flow/lint_stubs.v --work build/lint
	@touch $@

# checks of the flow's own scripts
flow-test:
	$(PYTHON) scripts/flow_selftest.py

# every planted-fault patch of tests/cases still applies to the present sources
patches:
	$(PYTHON) scripts/patch_check.py --root . --patches tests/cases

# synthesis
synth: $(SYNTH_JSON)
	@echo "synth: $(SYNTH_JSON) is current"

$(SYNTH_JSON): build/synth/inputs.sha256
	@echo "synth: Yosys synth_ecp5 on $(TOP) and $(words $(RTL_FILES)) files"
	yosys -q -l build/synth/yosys.log -p 'read_verilog -Irtl $(RTL_FILES); script flow/synth.ys'
	$(PYTHON) scripts/synth_check.py --netlist $@ --log build/synth/yosys.log --report build/synth/utilization.txt
	$(PYTHON) scripts/unit_table.py --netlist $@ --output build/synth/units.txt

# packing and IO legality
pack: build/pack/pack.ok
	@echo "pack: passed for the current netlist and LPF"

build/pack/pack.ok: build/pack/inputs.sha256
	@echo "pack: ports against $(LPF)"
	$(PYTHON) scripts/port_check.py --netlist $(SYNTH_JSON) --lpf $(LPF) --clocks flow/clocks.csv
	@echo "pack: nextpnr packing of $(TOP)"
	$(NEXTPNR) --lpf $(LPF) --json $(SYNTH_JSON) --pack-only --log build/pack/nextpnr.log
	@echo "pack: IO shell placed, routed and packed for the bank and IO standard checks"
	$(PYTHON) scripts/io_shell.py $(SYNTH_JSON) > build/pack/io_shell.v
	yosys -q -l build/pack/io_shell_yosys.log -p 'read_verilog build/pack/io_shell.v; synth_ecp5 -top $(TOP) -json build/pack/io_shell.json'
	$(NEXTPNR) --lpf $(LPF) --json build/pack/io_shell.json --textcfg build/pack/io_shell.config --log build/pack/io_shell_nextpnr.log
	ecppack build/pack/io_shell.config build/pack/io_shell.bit
	@touch $@

# place and route, with nextpnr's result kept for the summary even when timing fails
# The placement is written before routing, so that a run whose routing does not finish still has its picture.
$(PNR_DIR)/seed%/report.json: $(PNR_DIR)/seed%/inputs.sha256
	@echo "pnr: nextpnr seed $* started $$(date +%H:%M:%S)"
	rm -f $(@D)/nextpnr.rc $(@D)/report.json $(@D)/routed.json $(@D)/placed.json $(@D)/$(TOP).sdf
	status=0; PLACEMENT_DUMP=$(@D)/placed.json timeout $(PNR_TIMEOUT) $(PNR_NEXTPNR) --lpf $(LPF) --json $(SYNTH_JSON) \
	  $(PNR_OPTIONS) --seed $* --pre-route flow/placement_dump.py \
	  --report $(@D)/report.json --detailed-timing-report --write $(@D)/routed.json --sdf $(@D)/$(TOP).sdf \
	  --textcfg $(@D)/$(TOP).config --log $(@D)/nextpnr.log || status=$$?; \
	  echo $$status > $(@D)/nextpnr.rc
	@test -s $@ || { echo "pnr: seed $* wrote no report, status $$(cat $(@D)/nextpnr.rc)"; exit 1; }
	@echo "pnr: nextpnr seed $* finished $$(date +%H:%M:%S) with status $$(cat $(@D)/nextpnr.rc)"

build/$(TOP).bit: $(PNR_DIR)/seed$(SEED)/report.json
	ecppack --compress $(PNR_DIR)/seed$(SEED)/$(TOP).config $@

$(PNR_DIR)/seed%/placement.png: $(PNR_DIR)/seed%/placed.json
	$(PYTHON) scripts/placement_picture.py $< --netlist $(SYNTH_JSON) --output $@

$(PNR_DIR)/seed%/placed.json: $(PNR_DIR)/seed%/report.json
	@test -s $@ || { echo "pnr: seed $* was not placed"; exit 1; }

# worst core paths after placement, estimated, because nextpnr reports paths only after routing
CORE_PERIOD := $(shell awk -F, '$$1 == "core" {printf "%.3f", 1000 / $$3}' flow/clocks.csv)
$(PNR_DIR)/seed%/placement_paths.txt: $(PNR_DIR)/seed%/placed.json
	$(PYTHON) scripts/placement_paths.py --netlist $(SYNTH_JSON) --placement $< --period $(CORE_PERIOD) --output $@

# worst routed paths of the seal-and-dispatch loop
$(PNR_DIR)/seed%/loop_paths.txt: $(PNR_DIR)/seed%/report.json
	$(PYTHON) scripts/loop_paths.py $(@D)/$(TOP).sdf --clocks flow/clocks.csv --output $@

# The summary and the bitstream are both attempted, so that a timing failure still shows whether the design packs.
pnr:
	$(MAKE) --no-print-directory $(PNR_DIR)/seed$(SEED)/report.json
	$(MAKE) --no-print-directory -k pnr-summary build/$(TOP).bit $(PNR_DIR)/seed$(SEED)/placement.png \
	  $(PNR_DIR)/seed$(SEED)/placement_paths.txt $(PNR_DIR)/seed$(SEED)/loop_paths.txt

pnr-summary:
	$(PYTHON) scripts/timing_summary.py --clocks flow/clocks.csv --output $(PNR_DIR)/summary.txt \
	  $(PNR_DIR)/seed$(SEED)

# Two runs at a time by default, because each is a long single job on a shared machine (PNR_JOBS=4 runs all four).
# When a seed fails, the summary is still written for the others. The netlist is made first, because the make of
# the seeds would otherwise build it beside netlist-smoke.
PNR_SEED_FILES := $(foreach seed,$(SEED) $(OTHER_SEEDS),$(PNR_DIR)/seed$(seed)/report.json \
                    $(PNR_DIR)/seed$(seed)/placement_paths.txt) \
                  build/$(TOP).bit $(PNR_DIR)/seed$(SEED)/placement.png $(PNR_DIR)/seed$(SEED)/loop_paths.txt

pnr-seeds-route: $(SYNTH_JSON)
	$(MAKE) --no-print-directory -k -j$(PNR_JOBS) $(PNR_SEED_FILES) || \
	  { $(MAKE) --no-print-directory pnr-seeds-summary || true; exit 1; }

pnr-seeds: pnr-seeds-route
	$(MAKE) --no-print-directory pnr-seeds-summary

pnr-seeds-summary:
	$(PYTHON) scripts/timing_summary.py --clocks flow/clocks.csv --output $(PNR_DIR)/summary.txt \
	  --committed $(PNR_DIR)/seed$(SEED) $(foreach seed,$(OTHER_SEEDS),$(PNR_DIR)/seed$(seed))

# floorplan regions against the device grid, which nextpnr reads from its chip database
build/floorplan/grid.json:
	@mkdir -p $(@D)
	DEVICE_GRID=$@ nextpnr-ecp5 $(DEVICE) -q --run flow/device_grid.py

floorplan: build/floorplan/grid.json $(SYNTH_JSON)
	$(PYTHON) scripts/floorplan_regions.py --grid $< --netlist $(SYNTH_JSON) --picture build/floorplan/floorplan.png

# The picture in doc/floorplan.rst is generated from the region table and committed with it.
floorplan-picture: build/floorplan/grid.json
	$(PYTHON) scripts/floorplan_regions.py --grid $< --picture doc/floorplan.png

# registered interfaces between the core units
# The check reads a structural netlist, flattened before any mapping, because after synth_ecp5 a LUT is named
# after a net it touches and no longer tells which unit it belongs to.
INTERFACES_JSON := build/interfaces/$(TOP).json

build/interfaces/inputs.sha256: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(RTL_HEADERS) flow/interfaces.ys --text "$$(yosys -V)"

$(INTERFACES_JSON): build/interfaces/inputs.sha256
	yosys -q -l build/interfaces/yosys.log -p 'read_verilog -Irtl $(RTL_FILES); script flow/interfaces.ys'

interfaces: $(INTERFACES_JSON)
	$(PYTHON) scripts/interface_check.py --netlist $(INTERFACES_JSON) --output build/interfaces/interfaces.txt

# out-of-context runs of the core units
# Out-of-context runs have no IO cells, so fabric models of the IO primitives are flattened into each unit and its
# tristate pins become logic.
build/ooc/%/report.json: build/ooc/%/inputs.sha256
	@echo "ooc: $* started $$(date +%H:%M:%S)"
	yosys -q -l build/ooc/$*/yosys.log -p 'read_verilog -Irtl flow/ooc_io_models.v $(RTL_FILES)' \
	  -p 'hierarchy -top $*; proc; flatten; setattr -unset syn_useioff; tribuf -formal; chformal -remove; hierarchy -top $*' \
	  -p 'synth_ecp5 -nowidelut -top $* -json build/ooc/$*/$*.json'
	rm -f build/ooc/$*/nextpnr.rc build/ooc/$*/report.json build/ooc/$*/clock_nets.txt
	status=0; OOC_NETLIST=build/ooc/$*/$*.json $(NEXTPNR) --out-of-context --json build/ooc/$*/$*.json --pre-pack flow/ooc_clocks.py \
	  --placer $(PLACER) --seed $(OOC_SEED) --report build/ooc/$*/report.json --log build/ooc/$*/nextpnr.log || status=$$?; \
	  echo $$status > build/ooc/$*/nextpnr.rc
	@test -s $@ || { echo "ooc: $* wrote no report"; exit 1; }
	@echo "ooc: $* finished $$(date +%H:%M:%S) with status $$(cat build/ooc/$*/nextpnr.rc)"

ooc:
	$(MAKE) --no-print-directory -k -j2 $(foreach unit,$(OOC_UNITS),build/ooc/$(unit)/report.json) || true
	$(PYTHON) scripts/timing_summary.py --clocks flow/clocks.csv --out-of-context --output build/ooc/summary.txt \
	  $(foreach unit,$(OOC_UNITS),build/ooc/$(unit))

# smoke scenario of the testbench on the synthesized netlist
# The netlist is flat, so Verilator puts it into a few huge functions, which g++ did not finish at -O2 within
# 28 minutes. The build therefore splits files and functions, compiles at -O1 and runs NETLIST_JOBS compilers.
NETLIST_JOBS ?= 6
NETLIST_VERILATOR_FLAGS = --cc --exe --build --top-module event_aggregator --pins-inout-enables \
  --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Irtl -Irtl/lib \
  --build-jobs $(NETLIST_JOBS) --output-split 10000 --output-split-cfuncs 1000 \
  -CFLAGS "-O1 -std=c++17 -I$(abspath tb) -I$(abspath refmodel)" \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1"

netlist-smoke: $(SYNTH_JSON)
	@echo "netlist-smoke: $(SYNTH_NETLIST) with $(ECP5_CELLS_SIM), started $$(date +%H:%M:%S)"
	@test -s $(ECP5_CELLS_SIM) || { echo "netlist-smoke: $(ECP5_CELLS_SIM) is missing"; exit 1; }
	start=$$SECONDS; status=0; \
	  $(MAKE) --no-print-directory tb-netlist-smoke TB_VERILATOR_FLAGS='$(NETLIST_VERILATOR_FLAGS)' || status=$$?; \
	  echo "netlist-smoke: finished $$(date +%H:%M:%S) after $$((SECONDS - start)) s with status $$status"; \
	  exit $$status

# Murphi models
# Each line of model/configurations.txt is one run, and the bad variants must fail.
MODEL_THREADS ?= 2
MODEL_RUNS    := $(shell sed -e '/^\s*\#/d' -e '/^\s*$$/d' -e 's/|.*//' -e 's/ //g' model/configurations.txt)

build/model/%.ok: model/configurations.txt scripts/run_model.sh $(wildcard model/*.m)
	@line=$$(grep -E "^$* +\|" model/configurations.txt); \
	  test -n "$$line" || { echo "model: $* is not in model/configurations.txt"; exit 2; }; \
	  IFS='|' read -r name model expect options settings <<< "$$line"; \
	  scripts/run_model.sh "$*" $$(echo $$model) $$(echo $$expect) "$$options" "$$settings" build/model $(MODEL_THREADS)
	@touch $@

model:
	@test -n "$(MODEL_RUNS)" || { echo "model: no runs in model/configurations.txt"; exit 1; }
	@passed=0; failed=0; for run in $(MODEL_RUNS); do \
	  if $(MAKE) --no-print-directory build/model/$$run.ok; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; echo "model: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# run record of the latest full-size results
RUN_NAME ?=
run-record:
	@test -n "$(RUN_NAME)" || { echo "run-record: give RUN_NAME=short-name"; exit 1; }
	$(PYTHON) scripts/run_record.py --name $(RUN_NAME) --summary $(PNR_DIR)/summary.txt \
	  --ooc-summary build/ooc/summary.txt --picture $(PNR_DIR)/seed$(SEED)/placement.png \
	  --units build/synth/units.txt --loop-paths $(PNR_DIR)/seed$(SEED)/loop_paths.txt --seeds $(TB_SEEDS_DIR) $(if $(BEFORE),--before $(BEFORE))

# planted faults
mutation-check:
	$(PYTHON) scripts/mutate.py check
