# Context controller unit check

CONTEXT_BUILD       := build/context
CONTEXT_RTL         ?= rtl/host_port.v rtl/host_statistics.v rtl/context_controller.v rtl/context_pipeline.v \
  rtl/context_event_receiver.v rtl/context_calibration.v rtl/sram_phy.v rtl/lib/async_fifo.v rtl/lib/sync_bit.v
CONTEXT_MODELS      := sim/ecp5/DELAYF.v sim/ecp5/IDDRX1F.v sim/ecp5/ODDRX1F.v sim/ecp5/OFS1P3BX.v sim/ecp5/BB.v
CONTEXT_TB          := sim/context/context_init_tb.v sim/context/sram_model.v
CONTEXT_FAULT       := tests/cases/context_fill_skip_fault.patch
CONTEXT_RESET_FAULT := tests/cases/context_replay_init_fault.patch
CONTEXT_FLAGS       := --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -DDELAYF_TIMED --top-module context_init_tb \
  -Irtl -Irtl/lib --build-jobs 2

.PHONY: context-init-test context-init-run context-init-planted context-reset-planted

# whole initialization of both banks through the host port, with the accesses right after it, then core and PHY
# resets during the fill, with both planted faults built and run beside it
context-init-test:
	mkdir -p $(CONTEXT_BUILD)
	@echo "context-init-test: verilating the host port and both context controllers"
	verilator $(CONTEXT_FLAGS) -Mdir $(CONTEXT_BUILD)/obj $(CONTEXT_TB) $(CONTEXT_RTL) $(CONTEXT_MODELS) \
	  > $(CONTEXT_BUILD)/verilate.log 2>&1 || { tail -40 $(CONTEXT_BUILD)/verilate.log; exit 1; }
	$(MAKE) --no-print-directory -j3 --output-sync=line context-init-run context-init-planted context-reset-planted

# run the testbench that context-init-test has built
context-init-run:
	$(CONTEXT_BUILD)/obj/Vcontext_init_tb | tee $(CONTEXT_BUILD)/init.log
	@grep -q "^context_init_tb: PASS" $(CONTEXT_BUILD)/init.log || { echo "context-init-test: FAIL"; exit 1; }

# the same with a fill that skips one word, which must fail
context-init-planted:
	mkdir -p $(CONTEXT_BUILD)/planted
	patch -s -o - rtl/sram_phy.v $(CONTEXT_FAULT) > $(CONTEXT_BUILD)/planted/sram_phy.v
	@echo "context-init-planted: verilating with the fill fault"
	verilator $(CONTEXT_FLAGS) -Mdir $(CONTEXT_BUILD)/planted/obj $(CONTEXT_TB) \
	  $(filter-out rtl/sram_phy.v,$(CONTEXT_RTL)) $(CONTEXT_BUILD)/planted/sram_phy.v $(CONTEXT_MODELS) \
	  > $(CONTEXT_BUILD)/planted/verilate.log 2>&1 || { tail -40 $(CONTEXT_BUILD)/planted/verilate.log; exit 1; }
	$(CONTEXT_BUILD)/planted/obj/Vcontext_init_tb +fill_only > $(CONTEXT_BUILD)/planted/init.log 2>&1 || true
	@grep "written\|holds\|FAIL" $(CONTEXT_BUILD)/planted/init.log | sed 's/^/context-init-planted: /' || true
	@grep -q "^context_init_tb: FAIL" $(CONTEXT_BUILD)/planted/init.log || \
	  { echo "context-init-planted: FAIL, the skipped word was not caught"; exit 1; }
	@echo "context-init-planted: passed, the skipped word was caught"

# the PHY reset case with a replay that sends the fill as a plain write, which must fail
context-reset-planted:
	mkdir -p $(CONTEXT_BUILD)/reset_planted
	patch -s -o - rtl/context_pipeline.v $(CONTEXT_RESET_FAULT) > $(CONTEXT_BUILD)/reset_planted/context_pipeline.v
	@echo "context-reset-planted: verilating with the replay fault"
	verilator $(CONTEXT_FLAGS) -Mdir $(CONTEXT_BUILD)/reset_planted/obj $(CONTEXT_TB) \
	  $(filter-out rtl/context_pipeline.v,$(CONTEXT_RTL)) $(CONTEXT_BUILD)/reset_planted/context_pipeline.v \
	  $(CONTEXT_MODELS) > $(CONTEXT_BUILD)/reset_planted/verilate.log 2>&1 || \
	  { tail -40 $(CONTEXT_BUILD)/reset_planted/verilate.log; exit 1; }
	$(CONTEXT_BUILD)/reset_planted/obj/Vcontext_init_tb +phy_reset_only > $(CONTEXT_BUILD)/reset_planted/init.log 2>&1 || true
	@grep "FAIL\|passes\|done" $(CONTEXT_BUILD)/reset_planted/init.log | sed 's/^/context-reset-planted: /' || true
	@grep -q "^context_init_tb: FAIL.*bank 0 fill did not start again at address 0" $(CONTEXT_BUILD)/reset_planted/init.log || \
	  { echo "context-reset-planted: FAIL, the lost fill replay was not caught"; exit 1; }
	@echo "context-reset-planted: passed, the lost fill replay was caught"
