# Top-level testbench

TB_BUILD       ?= build/tb
TB_RTL         ?= $(wildcard rtl/*.v rtl/lib/*.v)
TB_MODELS      := $(wildcard sim/ecp5/*.v)
TB_SOURCES     := $(wildcard tb/*.cpp) $(filter-out %_test.cpp %_main.cpp,$(wildcard refmodel/*.cpp))
TB_HEADERS     := $(wildcard tb/*.h refmodel/*.h)
TB_SEED        ?= 1
TB_JOBS        ?= 2
TB_COVERAGE_MIN ?= 90
TB_TRACE       ?=
TB_COVERAGE_SUITE ?= ci
TB_KNOWN       ?= tests/cases/known_failures.txt

TB_RTL_FLAGS := --cc --exe --build -O2 --top-module event_aggregator --pins-inout-enables \
  --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  -Irtl -Irtl/lib --build-jobs $(TB_JOBS) $(if $(TB_TRACE),--trace) \
  -CFLAGS "-O2 -std=c++17 -I$(abspath tb) -I$(abspath refmodel)" -MAKEFLAGS "OPT_GLOBAL=-O2"
TB_VERILATOR_FLAGS := $(TB_RTL_FLAGS)

TB_BINARY    := $(TB_BUILD)/obj/Vevent_aggregator
TB_COV_BINARY := $(TB_BUILD)/coverage/Vevent_aggregator

.PHONY: tb test test-full test-seeds coverage xcheck tb-netlist-smoke statistics-test host-registers-test records-test \
        read-collision-test chain-restart-test chain-tick-test event-loss-test release-loss-test lock-wait-test \
        event-quiet-test slice-faults-test room-flag-test lock-clear-test

tb: $(TB_BINARY)

$(TB_BINARY): $(TB_RTL) $(TB_MODELS) $(TB_SOURCES) $(TB_HEADERS) tb/tb.vlt mk/tb.mk
	@echo "tb: verilating $(words $(TB_RTL)) RTL files"
	verilator $(TB_VERILATOR_FLAGS) -Mdir $(TB_BUILD)/obj tb/tb.vlt $(TB_RTL) $(TB_MODELS) \
	  $(abspath $(TB_SOURCES)) > $(TB_BUILD)/verilate.log 2>&1 || (tail -40 $(TB_BUILD)/verilate.log; exit 1)
	@echo "tb: built $@"

$(TB_BUILD):
	mkdir -p $@

$(TB_BINARY): | $(TB_BUILD)

# short self-checking suite for CI
test: $(TB_BINARY)
	$(TB_BINARY) --seed $(TB_SEED) --known $(TB_KNOWN) ci

# full-rate runs, outside CI
# The scenarios of the full suite run as separate processes, TB_JOBS at a time, each with its own log in
# TB_FULL_LOGS. The logs are printed whole in suite order once all have ended.
TB_FULL_LOGS ?= $(TB_BUILD)/full

test-full: $(TB_BINARY)
	rm -rf $(TB_FULL_LOGS) && mkdir -p $(TB_FULL_LOGS)
	$(TB_BINARY) --list | awk '$$2 == "full" { print $$1 }' > $(TB_FULL_LOGS)/scenarios.txt
	@test -s $(TB_FULL_LOGS)/scenarios.txt || { echo "test-full: FAIL, the full suite has no scenario"; exit 1; }
	@echo "test-full: $$(wc -l < $(TB_FULL_LOGS)/scenarios.txt) scenarios, $(TB_JOBS) at a time"
	xargs -P $(TB_JOBS) -I NAME sh -c 'echo "test-full: NAME started"; \
	  $(TB_BINARY) --seed $(TB_SEED) --known $(TB_KNOWN) NAME > $(TB_FULL_LOGS)/NAME.log 2>&1; \
	  echo $$? > $(TB_FULL_LOGS)/NAME.status; \
	  echo "test-full: $$(grep -E "^(PASS|FAIL)" $(TB_FULL_LOGS)/NAME.log || echo "NAME ended without a result")"' \
	  < $(TB_FULL_LOGS)/scenarios.txt
	@failed=0; \
	  while read name; do \
	    cat $(TB_FULL_LOGS)/$$name.log; \
	    grep -q "^PASS\|^FAIL (known)" $(TB_FULL_LOGS)/$$name.log && \
	      [ "$$(cat $(TB_FULL_LOGS)/$$name.status)" = 0 ] || failed=$$((failed + 1)); \
	  done < $(TB_FULL_LOGS)/scenarios.txt; \
	  echo "test-full: $$(wc -l < $(TB_FULL_LOGS)/scenarios.txt) scenarios, $$failed failed, logs in $(TB_FULL_LOGS)"; \
	  [ $$failed = 0 ]

# the CI suite on several seeds side by side, outside CI
# A seed fails on a failure that the known failures do not excuse, which includes a listed scenario
# failing with a kind that its line does not name, and when its run ends without its summary line. A
# listed scenario that passes on some seed is reported but fails nothing, because the list holds seed 1.
TB_SEEDS       ?= 1 2 3 4 5 6 7 8
TB_SEEDS_SUITE ?= ci
TB_SEEDS_DIR   := $(TB_BUILD)/seeds

test-seeds: $(TB_BINARY)
	rm -rf $(TB_SEEDS_DIR) && mkdir -p $(TB_SEEDS_DIR)
	@echo "test-seeds: suite $(TB_SEEDS_SUITE) on seeds $(TB_SEEDS), $(TB_JOBS) at a time"
	@printf '%s\n' $(TB_SEEDS) | xargs -P $(TB_JOBS) -I SEED sh -c \
	  '$(TB_BINARY) --seed SEED --known $(TB_KNOWN) $(TB_SEEDS_SUITE) > $(TB_SEEDS_DIR)/seed_SEED.log 2>&1; \
	   echo "test-seeds: seed SEED done (exit $$?): $$(tail -1 $(TB_SEEDS_DIR)/seed_SEED.log)"'
	@status=0; for seed in $(TB_SEEDS); do \
	  log=$(TB_SEEDS_DIR)/seed_$$seed.log; \
	  summary=$$(grep -E '^known failures: [0-9]+ listed, [0-9]+ unlisted$$' $$log || true); \
	  unlisted=$$(echo "$$summary" | sed -n 's/.* listed, \([0-9]*\) unlisted/\1/p'); \
	  if [ -z "$$unlisted" ]; then echo "test-seeds: seed $$seed FAIL, the run left no summary"; status=1; \
	  elif [ "$$unlisted" != 0 ]; then echo "test-seeds: seed $$seed FAIL, $$unlisted unlisted:"; \
	    { grep '^FAIL [a-z]' $$log || true; } | sed 's/^/    /'; status=1; \
	  else echo "test-seeds: seed $$seed $$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log), none unlisted"; fi; \
	  { grep '^passed but listed' $$log || true; } | sed "s/^/    seed $$seed: /"; \
	done; \
	if [ $$status -ne 0 ]; then echo "test-seeds: FAIL, logs in $(TB_SEEDS_DIR)"; else echo "test-seeds: passed"; fi; \
	exit $$status

# line coverage of the RTL by the short suite
$(TB_COV_BINARY): $(TB_RTL) $(TB_MODELS) $(TB_SOURCES) $(TB_HEADERS) tb/tb.vlt mk/tb.mk | $(TB_BUILD)
	@echo "tb: verilating with line coverage"
	verilator $(TB_VERILATOR_FLAGS) --coverage-line -Mdir $(TB_BUILD)/coverage tb/tb.vlt $(TB_RTL) $(TB_MODELS) \
	  $(abspath $(TB_SOURCES)) > $(TB_BUILD)/verilate_coverage.log 2>&1 || (tail -40 $(TB_BUILD)/verilate_coverage.log; exit 1)

# the figure is reported even when a scenario fails, and then the target fails too
coverage: $(TB_COV_BINARY)
	rm -rf $(TB_BUILD)/coverage_run && mkdir -p $(TB_BUILD)/coverage_run
	status=0; (cd $(TB_BUILD)/coverage_run && $(abspath $(TB_COV_BINARY)) --seed $(TB_SEED) --known $(abspath $(TB_KNOWN)) $(TB_COVERAGE_SUITE)) || status=$$?; \
	  verilator_coverage --write-info $(TB_BUILD)/coverage.info $(TB_BUILD)/coverage_run/coverage_*.dat && \
	  python3 tb/coverage_check.py --minimum $(TB_COVERAGE_MIN) $(TB_BUILD)/coverage.info $(TB_RTL) || status=1; \
	  if [ $$status -ne 0 ]; then echo "coverage: FAIL, scenarios or coverage check failed"; fi; exit $$status

# statistics counters at their worst increment rate, then with 7-bit low counts, which must lose increments at 126 counters
statistics-test: | $(TB_BUILD)
	iverilog -g2012 -o $(TB_BUILD)/host_statistics.vvp tb/icarus/host_statistics_tb.v rtl/host_statistics.v
	vvp -n $(TB_BUILD)/host_statistics.vvp
	iverilog -g2012 -P host_statistics_tb.COUNT_BITS=7 -o $(TB_BUILD)/host_statistics_short.vvp \
	  tb/icarus/host_statistics_tb.v rtl/host_statistics.v
	@echo "statistics-test: 7-bit low counts, which must fail"
	vvp -n $(TB_BUILD)/host_statistics_short.vvp > $(TB_BUILD)/host_statistics_short.log 2>&1 || true
	@grep -q "host_statistics_tb: FAIL" $(TB_BUILD)/host_statistics_short.log || \
	  { echo "statistics-test: FAIL, the 7-bit low counts were not caught"; exit 1; }
	@echo "statistics-test: passed, and the 7-bit low counts were caught"

# dispatch registers from the host port to the arbiter's copy, then with page 0x03 writes planted on page 0x00's
# strobe in the copy, which must fail
HOST_REGISTERS_RTL := rtl/host_port.v rtl/host_statistics.v

host-registers-test: | $(TB_BUILD)
	iverilog -g2012 -Irtl -o $(TB_BUILD)/host_registers.vvp tb/icarus/host_registers_tb.v rtl/config_copy.v \
	  $(HOST_REGISTERS_RTL)
	vvp -n $(TB_BUILD)/host_registers.vvp
	sed 's/dispatch_held <= dispatch_write;/dispatch_held <= write;/' rtl/config_copy.v > $(TB_BUILD)/config_copy_planted.v
	@grep -q 'dispatch_held <= write;' $(TB_BUILD)/config_copy_planted.v || \
	  { echo "host-registers-test: FAIL, the fault could not be planted"; exit 1; }
	iverilog -g2012 -Irtl -o $(TB_BUILD)/host_registers_planted.vvp tb/icarus/host_registers_tb.v \
	  $(TB_BUILD)/config_copy_planted.v $(HOST_REGISTERS_RTL)
	@echo "host-registers-test: planted copy, which must fail"
	vvp -n $(TB_BUILD)/host_registers_planted.vvp > $(TB_BUILD)/host_registers_planted.log 2>&1 || true
	@grep -q "host_registers_tb: FAIL" $(TB_BUILD)/host_registers_planted.log || \
	  { echo "host-registers-test: FAIL, the planted copy was not caught"; exit 1; }
	@echo "host-registers-test: passed, and the planted copy was caught"

# watchdog retirement of a record popped in the cycle in which the tick wraps
records-test: | $(TB_BUILD)
	iverilog -g2012 -Irtl -o $(TB_BUILD)/dispatch_records.vvp tb/icarus/dispatch_records_tb.v \
	  rtl/dispatch_records.v rtl/dispatch_fifo.v rtl/dispatch_queue.v rtl/lib/read_collision_check.v
	vvp -n $(TB_BUILD)/dispatch_records.vvp > $(TB_BUILD)/dispatch_records.log 2>&1 || true
	@cat $(TB_BUILD)/dispatch_records.log
	@grep -q "^PASS" $(TB_BUILD)/dispatch_records.log || { echo "records-test: FAIL"; exit 1; }

# four-state check of the control outputs after reset
xcheck: | $(TB_BUILD)
	iverilog -g2012 -o $(TB_BUILD)/xcheck.vvp -Irtl -Irtl/lib tb/icarus/xcheck_tb.v $(TB_RTL) $(TB_MODELS)
	vvp -n $(TB_BUILD)/xcheck.vvp

# smoke scenario on the synthesized netlist, with the cell models of Yosys and sim/ecp5
# The netlist keeps no slice traces for the reference model, so its vectors must match those of an RTL run of the
# same seed to the picosecond, and the RTL run's failures then count for the netlist.
# BB, IB, OB and OFS1P3BX come from the Yosys cell library here, so the sim/ecp5 ones are left out. The library's
# TRELLIS_IO compares T with z, which Verilator rejects on a pad, so the netlist run takes a copy of the library
# without it and the model of sim/ecp5 instead.
TB_NETLIST       ?= $(SYNTH_NETLIST)
TB_CELL_DIR      ?= $(ECP5_SIM_DIR)
TB_NETLIST_MODELS := $(filter-out %/BB.v %/IB.v %/OB.v %/OFS1P3BX.v,$(TB_MODELS))
TB_NETLIST_CELLS := $(TB_BUILD)/common_sim_netlist.vh

TB_PIN_RECORD    := $(TB_BUILD)/smoke_rtl_pins.txt

# The RTL run of tb-netlist-smoke uses the testbench that test-full and test-seeds run, so it is built here first.
netlist-smoke: $(TB_BINARY)

tb-netlist-smoke: | $(TB_BUILD)
	@test -s "$(TB_NETLIST)" || { echo "tb-netlist-smoke: netlist $(TB_NETLIST) is missing"; exit 1; }
	@test -s "$(TB_CELL_DIR)/common_sim.vh" || { echo "tb-netlist-smoke: no cell models in $(TB_CELL_DIR)"; exit 1; }

# record the pins and the failures of the RTL run, whose own result is carried in the record
	$(MAKE) --no-print-directory tb TB_VERILATOR_FLAGS='$(TB_RTL_FLAGS)'
	rm -f $(TB_PIN_RECORD)
	$(TB_BINARY) --seed $(TB_SEED) --pin-record $(TB_PIN_RECORD) smoke > $(TB_BUILD)/smoke_rtl.log 2>&1 || true
	@test -s $(TB_PIN_RECORD) || { tail -20 $(TB_BUILD)/smoke_rtl.log; echo "tb-netlist-smoke: the RTL run left no pin record"; exit 1; }
	@echo "tb: RTL pins recorded in $(TB_PIN_RECORD), $$(grep -c '^vector' $(TB_PIN_RECORD)) vectors"
	@echo "tb: verilating the netlist $(TB_NETLIST)"
	sed '/^module TRELLIS_IO(/,/^endmodule/d' $(TB_CELL_DIR)/common_sim.vh > $(TB_NETLIST_CELLS)
	! grep -q 'module TRELLIS_IO' $(TB_NETLIST_CELLS)
	grep -q 'module TRELLIS_FF' $(TB_NETLIST_CELLS)
	verilator $(TB_VERILATOR_FLAGS) -I$(TB_CELL_DIR) -Mdir $(TB_BUILD)/netlist tb/tb.vlt $(TB_NETLIST) \
	  $(TB_NETLIST_MODELS) $(TB_NETLIST_CELLS) $(TB_CELL_DIR)/ccu2c_sim.vh \
	  $(abspath $(TB_SOURCES)) > $(TB_BUILD)/verilate_netlist.log 2>&1 || (tail -40 $(TB_BUILD)/verilate_netlist.log; exit 1)
	$(TB_BUILD)/netlist/Vevent_aggregator --seed $(TB_SEED) --netlist --pin-reference $(TB_PIN_RECORD) \
	  --known $(TB_KNOWN) smoke

# Each of these builds the testbench on a copy of one RTL file with a planted fault and expects a check's message in
# a scenario's log: $(call planted_rtl_test,target,build folder,patch,scenario,message,what is planted,RTL file).
# planted_slice_test is the same on rtl/aggregator_slice.v.
define planted_rtl_test
	rm -rf $(2) && mkdir -p $(2)/rtl
	cp $(7) $(2)/rtl/
	patch -s -d $(2) -p1 < $(3)
	$(MAKE) --no-print-directory tb TB_BUILD=$(2) \
	  TB_RTL="$(2)/rtl/$(notdir $(7)) $(filter-out $(7),$(TB_RTL))"
	@echo "$(1): running $(4) with $(6)"
	$(2)/obj/Vevent_aggregator --seed $(TB_SEED) $(4) > $(2)/run.log 2>&1 || true
	@grep "$(5)" $(2)/run.log || { echo "$(1): FAIL, $(6) was not caught"; exit 1; }
	@echo "$(1): passed, the check stopped $(6)"
endef
planted_slice_test = $(call planted_rtl_test,$(1),$(2),$(3),$(4),$(5),$(6),rtl/aggregator_slice.v)

# The slice with the P link written in the cycle after the apply, where it meets stage 2 reads of its block, must
# stop on the read during write check.
COLLISION_BUILD    := $(TB_BUILD)/read_collision
COLLISION_SCENARIO ?= back_to_back_key

read-collision-test: | $(TB_BUILD)
	$(call planted_slice_test,read-collision-test,$(COLLISION_BUILD),tests/cases/read_collision.patch,$(COLLISION_SCENARIO),read a word written in the same cycle,the planted collision)

# The slice whose timeout chain follows the links whatever the timeout ahead found must stop on the void timeout
# check.
CHAIN_BUILD    := $(TB_BUILD)/chain_restart
CHAIN_SCENARIO ?= slice_case_25

chain-restart-test: | $(TB_BUILD)
	$(call planted_slice_test,chain-restart-test,$(CHAIN_BUILD),tests/cases/chain_restart_fault.patch,$(CHAIN_SCENARIO),void timeouts of class,the chain that follows its links)

# A chained timeout whose age is taken from the tick of the timeout ahead seals its slot before the deadline.
CHAIN_TICK_BUILD := $(TB_BUILD)/slice_chain_tick

chain-tick-test: | $(TB_BUILD)
	$(call planted_slice_test,chain-tick-test,$(CHAIN_TICK_BUILD),tests/cases/slice_chain_tick_fault.patch,chained_timeout_deadline,cycles before its deadline,the chained timeout aged from the tick ahead)

# An event popped from the slice's FIFO by a lock decision after 8 cycles of waiting is lost uncounted.
EVENT_LOSS_BUILD := $(TB_BUILD)/slice_event_loss

event-loss-test: | $(TB_BUILD)
	$(call planted_slice_test,event-loss-test,$(EVENT_LOSS_BUILD),tests/cases/slice_event_loss_fault.patch,lock_path_storm,events not delivered,the event lost beside a lock decision)

# A release that meets an opening of its destination frees no slot, so the destination ends below its cap.
RELEASE_LOSS_BUILD := $(TB_BUILD)/slice_release_loss

release-loss-test: | $(TB_BUILD)
	$(call planted_slice_test,release-loss-test,$(RELEASE_LOSS_BUILD),tests/cases/slice_release_loss_fault.patch,dest_cap_churn,stayed at its cap with fewer slots,the slot release lost beside an opening)

# A slice that takes no command while a lock request waits, lock decisions included, stops taking events and
# granting for good under the lock hand-overs of lock_path_storm.
LOCK_WAIT_BUILD := $(TB_BUILD)/slice_lock_wait

lock-wait-test: | $(TB_BUILD)
	$(call planted_slice_test,lock-wait-test,$(LOCK_WAIT_BUILD),tests/cases/slice_lock_wait_fault.patch,lock_path_storm,no vector granted or no event accepted,no command while a lock request waits)

# A slice that takes no event for 96 cycles after a lock decision delays count seals past 2 us.
EVENT_QUIET_BUILD := $(TB_BUILD)/slice_event_quiet

event-quiet-test: | $(TB_BUILD)
	$(call planted_slice_test,event-quiet-test,$(EVENT_QUIET_BUILD),tests/cases/slice_event_quiet_fault.patch,count_seal_storm,count-sealed vector left,no event for 96 cycles after a lock decision)

# A lock room flag written from the count of its own cycle, not from the count after it, differs from the compare
# that it stands for once the lock request queue passes 12 entries.
ROOM_FLAG_BUILD := $(TB_BUILD)/slice_room_flag

room-flag-test: | $(TB_BUILD)
	$(call planted_slice_test,room-flag-test,$(ROOM_FLAG_BUILD),tests/cases/slice_room_flag_fault.patch,lock_path_storm,room flags job,the lock room flag written from the count of its own cycle)

# A lock table whose cleared ways read state 0, a way in use by flow 0 with a list of tag 0 parked behind vector 0,
# holds flow 0 in every way after a core reset, which the table's own check finds at the first seal.
LOCK_CLEAR_BUILD := $(TB_BUILD)/lock_table_clear

lock-clear-test: | $(TB_BUILD)
	$(call planted_rtl_test,lock-clear-test,$(LOCK_CLEAR_BUILD),tests/cases/lock_table_clear_fault.patch,lock_flow_zero_after_reset,flow 00000 found in 8 places,every lock table way cleared to state 0,rtl/lock_table.v)

slice-faults-test: chain-tick-test event-loss-test release-loss-test lock-wait-test event-quiet-test

# weighted dispatch of the arbiter against a model of the rule
# The fault run plants a charge one word short into a copy of the arbiter and must fail.
DISPATCH_RTL := rtl/dispatch_arbiter.v rtl/dispatch_select.v rtl/dispatch_records.v rtl/dispatch_fifo.v \
                rtl/dispatch_queue.v rtl/dispatch_readout_switch.v rtl/lib/read_collision_check.v
DISPATCH_SEEDS ?= 1 2 3

.PHONY: dispatch-test dispatch-fault
dispatch-test: | $(TB_BUILD)
	iverilog -g2012 -Irtl -o $(TB_BUILD)/dispatch_weighted.vvp sim/dispatch/dispatch_weighted_tb.v $(DISPATCH_RTL)
	@for seed in $(DISPATCH_SEEDS); do \
	  echo "dispatch-test: seed $$seed"; \
	  vvp -n $(TB_BUILD)/dispatch_weighted.vvp +seed=$$seed > $(TB_BUILD)/dispatch_weighted_$$seed.log 2>&1 || true; \
	  tail -3 $(TB_BUILD)/dispatch_weighted_$$seed.log; \
	  grep -q "^dispatch_weighted_tb: PASS" $(TB_BUILD)/dispatch_weighted_$$seed.log || { echo "dispatch-test: FAIL on seed $$seed"; exit 1; }; \
	done
	@echo "dispatch-test: passed"

dispatch-fault: | $(TB_BUILD)
	mkdir -p $(TB_BUILD)/dispatch_fault
	sed 's/+ 6.d4;/+ 6'"'"'d3;/' rtl/dispatch_arbiter.v > $(TB_BUILD)/dispatch_fault/dispatch_arbiter.v
	@! cmp -s rtl/dispatch_arbiter.v $(TB_BUILD)/dispatch_fault/dispatch_arbiter.v || { echo "dispatch-fault: FAIL, the fault was not planted"; exit 1; }
	iverilog -g2012 -Irtl -o $(TB_BUILD)/dispatch_fault.vvp sim/dispatch/dispatch_weighted_tb.v \
	  $(TB_BUILD)/dispatch_fault/dispatch_arbiter.v $(filter-out rtl/dispatch_arbiter.v,$(DISPATCH_RTL))
	vvp -n $(TB_BUILD)/dispatch_fault.vvp +seed=1 > $(TB_BUILD)/dispatch_fault.log 2>&1 || true
	@tail -3 $(TB_BUILD)/dispatch_fault.log
	@if grep -q "^dispatch_weighted_tb: PASS" $(TB_BUILD)/dispatch_fault.log; then \
	  echo "dispatch-fault: FAIL, the planted fault was not caught"; exit 1; fi
	@grep -q "ERROR" $(TB_BUILD)/dispatch_fault.log || { echo "dispatch-fault: FAIL, the run ended without an error"; exit 1; }
	@echo "dispatch-fault: the planted fault was caught"
