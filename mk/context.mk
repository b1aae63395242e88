# Context controller unit check

CONTEXT_BUILD  := build/context
CONTEXT_RTL    ?= rtl/host_port.v rtl/host_statistics.v rtl/context_controller.v rtl/context_pipeline.v \
  rtl/context_event_receiver.v rtl/context_calibration.v rtl/sram_phy.v rtl/lib/async_fifo.v rtl/lib/sync_bit.v
CONTEXT_MODELS := sim/ecp5/DELAYF.v sim/ecp5/IDDRX1F.v sim/ecp5/ODDRX1F.v sim/ecp5/OFS1P3BX.v sim/ecp5/BB.v
CONTEXT_TB     := sim/context/context_init_tb.v sim/context/sram_model.v
CONTEXT_FAULT  := tests/cases/context_fill_skip_fault.patch
CONTEXT_FLAGS  := --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -DDELAYF_TIMED --top-module context_init_tb \
  -Irtl -Irtl/lib --build-jobs 2

.PHONY: context-init-test context-init-planted

# whole initialization of both banks through the host port, with the accesses right after it, then the planted fault
context-init-test:
	mkdir -p $(CONTEXT_BUILD)
	@echo "context-init-test: verilating the host port and both context controllers"
	verilator $(CONTEXT_FLAGS) -Mdir $(CONTEXT_BUILD)/obj $(CONTEXT_TB) $(CONTEXT_RTL) $(CONTEXT_MODELS) \
	  > $(CONTEXT_BUILD)/verilate.log 2>&1 || { tail -40 $(CONTEXT_BUILD)/verilate.log; exit 1; }
	$(CONTEXT_BUILD)/obj/Vcontext_init_tb | tee $(CONTEXT_BUILD)/init.log
	@grep -q "^context_init_tb: PASS" $(CONTEXT_BUILD)/init.log || { echo "context-init-test: FAIL"; exit 1; }
	$(MAKE) --no-print-directory context-init-planted

# the same with a fill that skips one word, which must fail
context-init-planted:
	mkdir -p $(CONTEXT_BUILD)/planted
	patch -s -o - rtl/sram_phy.v $(CONTEXT_FAULT) > $(CONTEXT_BUILD)/planted/sram_phy.v
	@echo "context-init-planted: verilating with the fill fault"
	verilator $(CONTEXT_FLAGS) -Mdir $(CONTEXT_BUILD)/planted/obj $(CONTEXT_TB) \
	  $(filter-out rtl/sram_phy.v,$(CONTEXT_RTL)) $(CONTEXT_BUILD)/planted/sram_phy.v $(CONTEXT_MODELS) \
	  > $(CONTEXT_BUILD)/planted/verilate.log 2>&1 || { tail -40 $(CONTEXT_BUILD)/planted/verilate.log; exit 1; }
	$(CONTEXT_BUILD)/planted/obj/Vcontext_init_tb > $(CONTEXT_BUILD)/planted/init.log 2>&1 || true
	@grep "written\|holds\|FAIL" $(CONTEXT_BUILD)/planted/init.log || true
	@grep -q "^context_init_tb: FAIL" $(CONTEXT_BUILD)/planted/init.log || \
	  { echo "context-init-planted: FAIL, the skipped word was not caught"; exit 1; }
	@echo "context-init-planted: passed, the skipped word was caught"
