# Event aggregator

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS   += --no-builtin-rules

# Keep TMPDIR short, because Yosys's ABC hangs on a long one.
export TMPDIR := /tmp
export PYTHONUNBUFFERED := 1
export PYTHONDONTWRITEBYTECODE := 1

TOP         := event_aggregator
RTL_FILES   ?= $(sort $(wildcard rtl/*.v rtl/lib/*.v))
RTL_HEADERS := $(sort $(wildcard rtl/*.vh rtl/lib/*.vh))
LPF         ?= constraints/event_aggregator.lpf
PYTHON      ?= python3

.DEFAULT_GOAL := ci

include mk/flow.mk
include mk/pinout.mk
include mk/refmodel.mk
include mk/tb.mk
include mk/budgets.mk
include mk/crossings.mk
include mk/links.mk
include mk/lock.mk

# continuous integration
CI_STEPS := lint flow-test refmodel-test test synth pack mutation-check

.PHONY: ci
ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  start=$$SECONDS; \
	  if [ "$$step" = pack ] && [[ " $$failures " == *" synth "* ]]; then \
	    echo "=== pack not run, because synth failed"; failed=$$((failed + 1)); failures="$$failures pack"; continue; \
	  fi; \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "=== $$step passed in $$((SECONDS - start)) s"; \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$step"; echo "=== $$step FAILED in $$((SECONDS - start)) s"; \
	  fi; \
	done; \
	[ -z "$$failures" ] || echo "failed steps:$$failures"; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# every result from committed files, outside CI
.PHONY: full
full: model test-full coverage pnr-seeds crossings ooc netlist-smoke
	$(MAKE) --no-print-directory run-record RUN_NAME=full
