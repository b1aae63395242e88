# Reference model

REFMODEL_BUILD := build/refmodel
REFMODEL_CXX := g++
REFMODEL_CXXFLAGS := -O2 -std=c++17 -Wall -Wextra -Irefmodel
REFMODEL_HEADERS := $(wildcard refmodel/*.h refmodel/tests/*.h)
REFMODEL_OBJECTS := $(patsubst refmodel/%.cpp,$(REFMODEL_BUILD)/%.o,$(wildcard refmodel/*.cpp))
REFMODEL_TEST_OBJECTS := $(patsubst refmodel/%.cpp,$(REFMODEL_BUILD)/%.o,$(wildcard refmodel/tests/*.cpp))
REFMODEL_LIBRARY := $(REFMODEL_BUILD)/librefmodel.a
REFMODEL_TEST_RUNNER := $(REFMODEL_BUILD)/refmodel_tests

.PHONY: refmodel refmodel-test

refmodel: $(REFMODEL_LIBRARY)

refmodel-test: $(REFMODEL_TEST_RUNNER)
	$(REFMODEL_TEST_RUNNER)

$(REFMODEL_BUILD)/%.o: refmodel/%.cpp $(REFMODEL_HEADERS)
	@mkdir -p $(dir $@)
	$(REFMODEL_CXX) $(REFMODEL_CXXFLAGS) -c $< -o $@

$(REFMODEL_LIBRARY): $(REFMODEL_OBJECTS)
	rm -f $@
	ar rcs $@ $^

$(REFMODEL_TEST_RUNNER): $(REFMODEL_TEST_OBJECTS) $(REFMODEL_LIBRARY)
	$(REFMODEL_CXX) $(REFMODEL_CXXFLAGS) -o $@ $(REFMODEL_TEST_OBJECTS) $(REFMODEL_LIBRARY)

# planted numbering fault in the context pipeline, which the model must report
REFMODEL_FAULT          ?= tests/cases/context_sequence_fault.patch
REFMODEL_FAULT_BUILD    := $(REFMODEL_BUILD)/fault
REFMODEL_FAULT_SCENARIO ?= smoke
REFMODEL_FAULT_LOG      := $(REFMODEL_FAULT_BUILD)/$(REFMODEL_FAULT_SCENARIO).log

.PHONY: refmodel-fault

refmodel-fault:
	rm -rf $(REFMODEL_FAULT_BUILD)
	mkdir -p $(REFMODEL_FAULT_BUILD)
	cp -r rtl $(REFMODEL_FAULT_BUILD)/rtl
	patch -d $(REFMODEL_FAULT_BUILD) -p1 < $(REFMODEL_FAULT)
	$(MAKE) --no-print-directory tb TB_BUILD=$(REFMODEL_FAULT_BUILD) \
	  TB_RTL="$(addprefix $(REFMODEL_FAULT_BUILD)/,$(wildcard rtl/*.v rtl/lib/*.v))"
	@echo "refmodel-fault: running $(REFMODEL_FAULT_SCENARIO) with $(REFMODEL_FAULT), which must fail"
	$(REFMODEL_FAULT_BUILD)/obj/Vevent_aggregator --seed $(TB_SEED) $(REFMODEL_FAULT_SCENARIO) \
	  > $(REFMODEL_FAULT_LOG) 2>&1 || true
	@grep -E "errors by kind|REFMODEL result|^(PASS|FAIL)" $(REFMODEL_FAULT_LOG) || true
	@grep -q "^FAIL $(REFMODEL_FAULT_SCENARIO)" $(REFMODEL_FAULT_LOG) || \
	  { echo "refmodel-fault: FAIL, $(REFMODEL_FAULT_SCENARIO) did not fail, see $(REFMODEL_FAULT_LOG)"; exit 1; }
	@grep -qE "errors by kind:.* sequence [0-9]+" $(REFMODEL_FAULT_LOG) || \
	  { echo "refmodel-fault: FAIL, the model reported no sequence error, see $(REFMODEL_FAULT_LOG)"; exit 1; }
	@echo "refmodel-fault: PASS, the model reported the planted fault"
