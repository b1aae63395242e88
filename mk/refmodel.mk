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

# planted tie fault in the grant selection, which the grant rule must report
GRANT_FAULT          ?= tests/cases/grant_tie_fault.patch
GRANT_FAULT_BUILD    := $(REFMODEL_BUILD)/grant_fault
GRANT_FAULT_SCENARIO ?= smoke
GRANT_FAULT_LOG      := $(GRANT_FAULT_BUILD)/$(GRANT_FAULT_SCENARIO).log

.PHONY: refmodel-grant-fault

refmodel-grant-fault:
	rm -rf $(GRANT_FAULT_BUILD)
	mkdir -p $(GRANT_FAULT_BUILD)
	cp -r rtl $(GRANT_FAULT_BUILD)/rtl
	patch -d $(GRANT_FAULT_BUILD) -p1 < $(GRANT_FAULT)
	$(MAKE) --no-print-directory tb TB_BUILD=$(GRANT_FAULT_BUILD) \
	  TB_RTL="$(addprefix $(GRANT_FAULT_BUILD)/,$(wildcard rtl/*.v rtl/lib/*.v))"
	@echo "refmodel-grant-fault: running $(GRANT_FAULT_SCENARIO) with $(GRANT_FAULT), which must fail"
	$(GRANT_FAULT_BUILD)/obj/Vevent_aggregator --seed $(TB_SEED) $(GRANT_FAULT_SCENARIO) \
	  > $(GRANT_FAULT_LOG) 2>&1 || true
	@grep -E "GRANTS result|^(PASS|FAIL)" $(GRANT_FAULT_LOG) || true
	@grep -q "^FAIL $(GRANT_FAULT_SCENARIO)" $(GRANT_FAULT_LOG) || \
	  { echo "refmodel-grant-fault: FAIL, $(GRANT_FAULT_SCENARIO) did not fail, see $(GRANT_FAULT_LOG)"; exit 1; }
	@grep -qE "GRANTS result=FAIL errors=[1-9]" $(GRANT_FAULT_LOG) || \
	  { echo "refmodel-grant-fault: FAIL, the grant rule reported no differing grant, see $(GRANT_FAULT_LOG)"; exit 1; }
	@echo "refmodel-grant-fault: PASS, the grant rule reported the planted fault"
