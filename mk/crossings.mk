# Clock crossing check

PYTHON          ?= python3
TOP             ?= event_aggregator
SEED            ?= $(strip $(file < flow/seed))
CROSSINGS_RUN   ?= build/pnr/seed$(SEED)
CROSSINGS_SDF    = $(CROSSINGS_RUN)/$(TOP).sdf
CROSSINGS_JSON   = $(CROSSINGS_RUN)/routed.json
CROSSINGS_TEST  := build/crossings/selftest
CROSSING_CHECK  := $(PYTHON) scripts/crossing_check.py

.PHONY: crossings crossings-inputs crossings-selftest sync-stages

# the routed full-size run of the committed seed, with the SDF file beside the routed netlist
# OTHER_SEEDS= routes the committed seed alone.
crossings-inputs: pnr-seeds-route
	@test -s $(CROSSINGS_SDF) || { echo "crossings: $(CROSSINGS_SDF) is missing"; exit 1; }
	@test -s $(CROSSINGS_JSON) || { echo "crossings: $(CROSSINGS_JSON) is missing"; exit 1; }

crossings: crossings-inputs scripts/crossing_check.py
	$(CROSSING_CHECK) --sdf $(CROSSINGS_SDF) --routed $(CROSSINGS_JSON)

# synchronizer first stages of the synthesized netlist, the rule of make crossings that needs no routing
sync-stages: $(SYNTH_JSON) scripts/sync_stages.py scripts/crossing_check.py
	$(PYTHON) scripts/sync_stages.py --netlist $(SYNTH_JSON)

# The script must reject a slow pointer bit, a pointer bit whose spread exceeds the source period, a renamed
# synchronizer and an SDF line that it cannot parse.
RENAME      := s/\.alive_sync\.stage_TRELLIS_FF_Q/.alive_renamed_TRELLIS_FF_Q/g
POINTER_ARC := ingress\\\[3\\\]\.unit\.crossing\.write_gray_meta_TRELLIS_FF_Q_2\/\(M\|DI\) (

crossings-selftest: crossings-inputs scripts/crossing_check.py
	mkdir -p $(CROSSINGS_TEST)
	sed '/$(POINTER_ARC)/s/ ([0-9:]*) ([0-9:]*))$$/ (40000:40000:40000) (40000:40000:40000))/' \
	  $(CROSSINGS_SDF) > $(CROSSINGS_TEST)/slow_pointer.sdf
	sed '/$(POINTER_ARC)/s/ ([0-9:]*) ([0-9:]*))$$/ (6000:6000:6000) (6000:6000:6000))/' \
	  $(CROSSINGS_SDF) > $(CROSSINGS_TEST)/wide_pointer.sdf
	sed '/$(POINTER_ARC)/s/ ([0-9:]*))$$/)/' $(CROSSINGS_SDF) > $(CROSSINGS_TEST)/bad_line.sdf
	sed '$(RENAME)' $(CROSSINGS_SDF) > $(CROSSINGS_TEST)/renamed.sdf
	sed '$(RENAME)' $(CROSSINGS_JSON) > $(CROSSINGS_TEST)/renamed.json
	! cmp -s $(CROSSINGS_TEST)/slow_pointer.sdf $(CROSSINGS_SDF)
	! cmp -s $(CROSSINGS_TEST)/wide_pointer.sdf $(CROSSINGS_SDF)
	! cmp -s $(CROSSINGS_TEST)/bad_line.sdf $(CROSSINGS_SDF)
	! cmp -s $(CROSSINGS_TEST)/renamed.json $(CROSSINGS_JSON)
	status=0; $(CROSSING_CHECK) --sdf $(CROSSINGS_TEST)/slow_pointer.sdf --routed $(CROSSINGS_JSON) \
	  > $(CROSSINGS_TEST)/slow_pointer.out || status=$$?; test $$status -eq 1
	grep 'FAIL ingress\[3\]\.unit\.crossing\.write_gray_meta .* to 40\.000 ns' $(CROSSINGS_TEST)/slow_pointer.out
	status=0; $(CROSSING_CHECK) --sdf $(CROSSINGS_TEST)/wide_pointer.sdf --routed $(CROSSINGS_JSON) \
	  > $(CROSSINGS_TEST)/wide_pointer.out || status=$$?; test $$status -eq 1
	grep 'FAIL ingress\[3\]\.unit\.crossing\.write_gray_meta .* to 6\.000 ns.*(skew <= 4\.00, ' $(CROSSINGS_TEST)/wide_pointer.out
	status=0; $(CROSSING_CHECK) --sdf $(CROSSINGS_TEST)/bad_line.sdf --routed $(CROSSINGS_JSON) \
	  > $(CROSSINGS_TEST)/bad_line.out || status=$$?; test $$status -eq 1
	grep 'FAIL: .*bad_line.sdf:[0-9]* does not parse' $(CROSSINGS_TEST)/bad_line.out
	status=0; $(CROSSING_CHECK) --sdf $(CROSSINGS_TEST)/renamed.sdf --routed $(CROSSINGS_TEST)/renamed.json \
	  > $(CROSSINGS_TEST)/renamed.out || status=$$?; test $$status -eq 1
	grep 'FAIL no routed arc matches .*alive_sync' $(CROSSINGS_TEST)/renamed.out
	grep -m 2 'FAIL .*alive_renamed_TRELLIS_FF_Q.* in no crossing of the table' $(CROSSINGS_TEST)/renamed.out
	@echo "crossings-selftest: PASS"
