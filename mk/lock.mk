# Lock table unit check

LOCK_BUILD := build/lock
LOCK_RTL   ?= rtl/lock_table.v rtl/lock_buffer.v rtl/dispatch_fifo.v rtl/lib/read_collision_check.v
LOCK_SEEDS ?= 1 2 3

.PHONY: lock-test

# random seals and releases against a reference, on each seed
lock-test:
	mkdir -p $(LOCK_BUILD)
	iverilog -g2012 -o $(LOCK_BUILD)/lock_table.vvp sim/lock/lock_table_tb.v $(LOCK_RTL)
	@for seed in $(LOCK_SEEDS); do \
	  echo "lock-test: seed $$seed"; \
	  vvp -n $(LOCK_BUILD)/lock_table.vvp +seed=$$seed | tee $(LOCK_BUILD)/seed$$seed.log; \
	  grep -q "lock_table_tb: PASS" $(LOCK_BUILD)/seed$$seed.log || { echo "lock-test: FAIL on seed $$seed"; exit 1; }; \
	done
