# Lock table unit check

LOCK_BUILD := build/lock
LOCK_RTL   ?= rtl/lock_table.v rtl/lock_buffer.v rtl/dispatch_fifo.v rtl/lib/read_collision_check.v
LOCK_SEEDS ?= 1 2 3

# The testbench checks tables A and B and the stash, as rtl/lock_table.v has
# them, and takes the single table of earlier RTL when told +one_table.
LOCK_ORGANIZATION ?=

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

# Monte Carlo of the table's room, after the hash checks and their planted faults
LOCK_ROOM_BUILD := build/lock_room
LOCK_ROOM_SEALS ?= 10000000
LOCK_ROOM_LONG_SEALS ?= 100000000
LOCK_ROOM_STRIDES ?= 1 3 4 8 16 32 64 512 513
LOCK_ROOM := $(LOCK_ROOM_BUILD)/lock_room

.PHONY: lock-room

lock-room:
	mkdir -p $(LOCK_ROOM_BUILD)
	g++ -O2 -Wall -Wextra -o $(LOCK_ROOM) scripts/lock_room.cpp
	$(LOCK_ROOM) --check
	@for planted in "--check --hash-b=previous" "--check --hash-b=unrotated" "--check --hash-b=reversed-low" "--active=0" "--stash=65" \
	    "--flows=zigzag" "--organisation=new" "--flows=sequential --stride=512 --active=2048"; do \
	  echo "lock-room: planted bad input $$planted"; \
	  if $(LOCK_ROOM) $$planted --seals=1000 > $(LOCK_ROOM_BUILD)/planted.log 2>&1; then \
	    cat $(LOCK_ROOM_BUILD)/planted.log; echo "lock-room: FAIL, $$planted was accepted"; exit 1; fi; \
	  grep "rank\|FAIL" $(LOCK_ROOM_BUILD)/planted.log; \
	done
	@rm -f $(LOCK_ROOM_BUILD)/*.run
	@for active in 512 1024 2048; do \
	  for organization in "present" "present --waiting-leave" "new --stash=8" "new --stash=16"; do \
	    name=uniform-$$(echo $$organization | tr -d ' -' | sed 's/stash=/stash/')-$$active; \
	    echo "lock-room: $$name"; \
	    $(LOCK_ROOM) --organization=$$organization --active=$$active --seals=$(LOCK_ROOM_SEALS) \
	      > $(LOCK_ROOM_BUILD)/$$name.run || exit 1; \
	  done; \
	done
	@for run in "8 2048" "16 2048" "16 1024"; do \
	  set -- $$run; name=long-newstash$$1-$$2; \
	  echo "lock-room: $$name"; \
	  $(LOCK_ROOM) --organization=new --stash=$$1 --active=$$2 --seals=$(LOCK_ROOM_LONG_SEALS) \
	    > $(LOCK_ROOM_BUILD)/$$name.run || exit 1; \
	done
	@for stride in $(LOCK_ROOM_STRIDES); do \
	  for release in random oldest; do \
	    for active in 512 1024 2048; do \
	      if [ $$stride = 512 ] && [ $$active = 2048 ]; then continue; fi; \
	      for organization in "present" "new --stash=8" "new --stash=16"; do \
	        name=stride$$stride-$$release-$$(echo $$organization | tr -d ' -' | sed 's/stash=/stash/')-$$active; \
	        echo "lock-room: $$name"; \
	        $(LOCK_ROOM) --organization=$$organization --active=$$active --flows=sequential --stride=$$stride \
	          --release=$$release --seals=$(LOCK_ROOM_SEALS) > $(LOCK_ROOM_BUILD)/$$name.run || exit 1; \
	      done; \
	    done; \
	  done; \
	done
	@cd $(LOCK_ROOM_BUILD) && grep -h "^summary:" $$(ls -tr *.run) | sed 's/^summary: //' > summary.txt
	@cat $(LOCK_ROOM_BUILD)/summary.txt
	@runs=$$(ls $(LOCK_ROOM_BUILD)/*.run | wc -l); \
	  test $$runs -gt 0 && test $$(wc -l < $(LOCK_ROOM_BUILD)/summary.txt) = $$runs || \
	  { echo "lock-room: FAIL, a run gave no summary"; exit 1; }; \
	  echo "lock-room: passed, $$runs runs in $(LOCK_ROOM_BUILD)/summary.txt"
