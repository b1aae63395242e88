# Link and host port timing budgets

PYTHON ?= python3
BUDGETS_BUILD := build/budgets
BUDGETS_SOURCES := fpga/pin_check_top.v rtl/clock_reset.v
BUDGETS_LPF := constraints/event_aggregator.lpf
BUDGETS_RUN = pinout check design, $(shell nextpnr-ecp5 --version 2>&1 | grep -o 'nextpnr-[0-9][0-9.]*'), default seed

.PHONY: budgets budgets-pinout budgets-selftest

# place and route the pinout check exactly as make pinout does, keeping the routed delays
$(BUDGETS_BUILD)/routed.json: $(BUDGETS_SOURCES) $(BUDGETS_LPF)
	mkdir -p $(BUDGETS_BUILD)
	yosys -q -l $(BUDGETS_BUILD)/yosys.log -p "read_verilog $(BUDGETS_SOURCES); synth_ecp5 -top pin_check_top -json $(BUDGETS_BUILD)/pin_check_top.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf $(BUDGETS_LPF) --json $(BUDGETS_BUILD)/pin_check_top.json --textcfg $(BUDGETS_BUILD)/pin_check_top.config --log $(BUDGETS_BUILD)/nextpnr.log --quiet --report $(BUDGETS_BUILD)/report.json --detailed-timing-report --sdf $(BUDGETS_BUILD)/pin_check_top.sdf --write $@

budgets-pinout: $(BUDGETS_BUILD)/routed.json scripts/lvds_budget.py scripts/sram_budget.py
	$(PYTHON) scripts/lvds_budget.py --sdf $(BUDGETS_BUILD)/pin_check_top.sdf --routed $< --run "$(BUDGETS_RUN)"
	$(PYTHON) scripts/sram_budget.py --sdf $(BUDGETS_BUILD)/pin_check_top.sdf --routed $< --run "$(BUDGETS_RUN)"

# the routed full design of the committed seed
BUDGETS_FULL     ?= build/pnr/seed$(strip $(file < flow/seed))
BUDGETS_FULL_RUN  = full design $(BUDGETS_FULL), $(shell nextpnr-ecp5 --version 2>&1 | grep -o 'nextpnr-[0-9][0-9.]*')

budgets: pnr-seeds-route scripts/lvds_budget.py scripts/sram_budget.py
	@test -s $(BUDGETS_FULL)/event_aggregator.sdf || { echo "budgets: $(BUDGETS_FULL)/event_aggregator.sdf is missing"; exit 1; }
	@test -s $(BUDGETS_FULL)/routed.json || { echo "budgets: $(BUDGETS_FULL)/routed.json is missing"; exit 1; }
	$(PYTHON) scripts/lvds_budget.py --sdf $(BUDGETS_FULL)/event_aggregator.sdf --routed $(BUDGETS_FULL)/routed.json --run "$(BUDGETS_FULL_RUN)"
	$(PYTHON) scripts/sram_budget.py --sdf $(BUDGETS_FULL)/event_aggregator.sdf --routed $(BUDGETS_FULL)/routed.json --run "$(BUDGETS_FULL_RUN)"

# The scripts must reject a netlist without one capture cell, an SDF without one clock net and a line they cannot
# parse, and the SRAM script one data enable 5.4 ns from its pad.
budgets-selftest: $(BUDGETS_BUILD)/routed.json scripts/lvds_budget.py scripts/sram_budget.py
	mkdir -p $(BUDGETS_BUILD)/selftest
	sed 's/"rx_d1\[5\]\$$tr_io\$$IOL":/"renamed_capture":/' $< > $(BUDGETS_BUILD)/selftest/no_cell.json
	grep -v 'rx_clk\\\[6\\\]\\\$$tr_io/O' $(BUDGETS_BUILD)/pin_check_top.sdf > $(BUDGETS_BUILD)/selftest/no_clock.sdf
	sed '/INTERCONNECT rx_d0\\\[2\\\]\\\$$tr_io\/O/s/(50:50:50)/(50:50)/' $(BUDGETS_BUILD)/pin_check_top.sdf > $(BUDGETS_BUILD)/selftest/bad_line.sdf
	! cmp -s $(BUDGETS_BUILD)/selftest/no_cell.json $<
	! cmp -s $(BUDGETS_BUILD)/selftest/no_clock.sdf $(BUDGETS_BUILD)/pin_check_top.sdf
	! cmp -s $(BUDGETS_BUILD)/selftest/bad_line.sdf $(BUDGETS_BUILD)/pin_check_top.sdf
	status=0; $(PYTHON) scripts/lvds_budget.py --sdf $(BUDGETS_BUILD)/pin_check_top.sdf --routed $(BUDGETS_BUILD)/selftest/no_cell.json --run selftest > $(BUDGETS_BUILD)/selftest/no_cell.out || status=$$?; test $$status -eq 1
	grep -q 'FAIL: cell rx_d1\[5\]\$$tr_io\$$IOL is missing' $(BUDGETS_BUILD)/selftest/no_cell.out
	status=0; $(PYTHON) scripts/lvds_budget.py --sdf $(BUDGETS_BUILD)/selftest/no_clock.sdf --routed $< --run selftest > $(BUDGETS_BUILD)/selftest/no_clock.out || status=$$?; test $$status -eq 1
	grep -q 'FAIL: expected one routed arc from rx_clk\[6\]\$$tr_io/O, found 0' $(BUDGETS_BUILD)/selftest/no_clock.out
	status=0; $(PYTHON) scripts/lvds_budget.py --sdf $(BUDGETS_BUILD)/selftest/bad_line.sdf --routed $< --run selftest > $(BUDGETS_BUILD)/selftest/bad_line.out || status=$$?; test $$status -eq 1
	grep -q 'FAIL: .*bad_line.sdf:[0-9]* does not parse' $(BUDGETS_BUILD)/selftest/bad_line.out
	sed 's/"sram\[1\]\.dq_cell\[7\]\.pad_b\.pad\$$IOL":/"renamed_capture":/' $< > $(BUDGETS_BUILD)/selftest/no_sram_cell.json
	! cmp -s $(BUDGETS_BUILD)/selftest/no_sram_cell.json $<
	status=0; $(PYTHON) scripts/sram_budget.py --sdf $(BUDGETS_BUILD)/pin_check_top.sdf --routed $(BUDGETS_BUILD)/selftest/no_sram_cell.json --run selftest > $(BUDGETS_BUILD)/selftest/no_sram_cell.out || status=$$?; test $$status -eq 1
	grep -q 'FAIL: cell sram\[1\]\.dq_cell\[7\]\.pad_b\.pad\$$IOL is missing' $(BUDGETS_BUILD)/selftest/no_sram_cell.out
	sed '/INTERCONNECT sram\\\[1\\\]\.dq_cell\\\[7\\\]\.pad_b\.pad\\\$$IOL\/IOLTO/s/(50:50:50) (50:50:50)/(5400:5400:5400) (5400:5400:5400)/' $(BUDGETS_BUILD)/pin_check_top.sdf > $(BUDGETS_BUILD)/selftest/late_enable.sdf
	! cmp -s $(BUDGETS_BUILD)/selftest/late_enable.sdf $(BUDGETS_BUILD)/pin_check_top.sdf
	status=0; $(PYTHON) scripts/sram_budget.py --sdf $(BUDGETS_BUILD)/selftest/late_enable.sdf --routed $< --run selftest > $(BUDGETS_BUILD)/selftest/late_enable.out || status=$$?; test $$status -eq 1
	grep -q 'FAIL: negative output margin, bank B enable setup' $(BUDGETS_BUILD)/selftest/late_enable.out
	status=0; $(PYTHON) scripts/sram_budget.py --sdf $(BUDGETS_BUILD)/selftest/bad_line.sdf --routed $< --run selftest > $(BUDGETS_BUILD)/selftest/sram_bad_line.out || status=$$?; test $$status -eq 1
	grep -q 'FAIL: .*bad_line.sdf:[0-9]* does not parse' $(BUDGETS_BUILD)/selftest/sram_bad_line.out
	@echo "budgets-selftest: PASS"
