# Lock table unit check

LOCK_BUILD := build/lock
LOCK_RTL   ?= rtl/lock_table.v rtl/lock_buffer.v rtl/dispatch_fifo.v rtl/lib/read_collision_check.v
LOCK_SEEDS ?= 1 2 3

# The testbench checks tables A and B and the stash unless told +one_table,
# the organization of rtl/lock_table.v and of the planted copy below.
LOCK_ORGANIZATION ?= +one_table

.PHONY: lock-test lock-starve-planted

# random seals and releases against a reference, on each seed
lock-test:
	mkdir -p $(LOCK_BUILD)
	iverilog -g2012 -o $(LOCK_BUILD)/lock_table.vvp sim/lock/lock_table_tb.v $(LOCK_RTL)
	@for seed in $(LOCK_SEEDS); do \
	  echo "lock-test: seed $$seed"; \
	  vvp -n $(LOCK_BUILD)/lock_table.vvp +seed=$$seed $(LOCK_ORGANIZATION) | tee $(LOCK_BUILD)/seed$$seed.log; \
	  grep -q "lock_table_tb: PASS" $(LOCK_BUILD)/seed$$seed.log || { echo "lock-test: FAIL on seed $$seed"; exit 1; }; \
	done
	$(MAKE) --no-print-directory lock-starve-planted

# the rule that let holders park in a closed set, which must starve the waiting seal
LOCK_STARVE_FAULT := tests/cases/lock_closed_park_fault.patch

lock-starve-planted:
	mkdir -p $(LOCK_BUILD)/planted
	patch -s -o - rtl/lock_table.v $(LOCK_STARVE_FAULT) > $(LOCK_BUILD)/planted/lock_table.v
	iverilog -g2012 -o $(LOCK_BUILD)/planted/lock_table.vvp sim/lock/lock_table_tb.v \
	  $(LOCK_BUILD)/planted/lock_table.v $(filter-out rtl/lock_table.v,$(LOCK_RTL))
	@echo "lock-starve-planted: seed 1 with holders parking in closed sets"
	vvp -n $(LOCK_BUILD)/planted/lock_table.vvp +seed=1 $(LOCK_ORGANIZATION) +closed_park +starve_only > $(LOCK_BUILD)/planted/seed1.log 2>&1 || true
	@grep -m 3 "starv\|beyond its wait bound\|FAIL" $(LOCK_BUILD)/planted/seed1.log || true
	@grep -q "ERROR: starved\|beyond its wait bound" $(LOCK_BUILD)/planted/seed1.log || \
	  { echo "lock-starve-planted: FAIL, the unbounded wait was not caught"; exit 1; }
	@echo "lock-starve-planted: passed, the unbounded wait was caught"
