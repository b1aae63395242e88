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
include mk/context.mk

# continuous integration
# Synthesis and packing run beside the testbench steps, and every step is reported with its time.
.PHONY: ci
ci:
	scripts/ci_steps.sh

# compiler cache for the testbench builds, shared with the planted-fault copies
# Paths below the checkout are hashed relative to it, so that a copy elsewhere hits the same entries. This works
# only when build/ is a folder of the checkout, as in CI, and not a link out of it.
ifneq ($(shell command -v ccache),)
export OBJCACHE          := ccache
export CCACHE_DIR        ?= $(abspath build/ccache)
export CCACHE_BASEDIR    := $(CURDIR)
export CCACHE_SLOPPINESS := pch_defines,time_macros,include_file_mtime,include_file_ctime
endif

# every result from committed files, outside CI
.PHONY: full
full: model test-full test-seeds coverage xcheck interfaces pnr-seeds crossings budgets ooc netlist-smoke
	$(MAKE) --no-print-directory run-record RUN_NAME=full
