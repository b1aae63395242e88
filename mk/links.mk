# Link unit checks

LINKS_BUILD   := build/links
LINKS_MODELS  := sim/ecp5/ODDRX2F.v sim/ecp5/CLKDIVF.v sim/ecp5/ECLKSYNCB.v sim/ecp5/DELAYF.v sim/ecp5/IDDRX1F.v
LINKS_RTL     ?= rtl/egress_link.v rtl/egress_transmit.v rtl/lib/async_fifo.v rtl/lib/sync_bit.v
LINKS_IN_RTL  ?= $(wildcard rtl/ingress_*.v) rtl/lib/sync_bit.v rtl/lib/read_collision_check.v

.PHONY: links-test

# transmit reset at every offset around the end of a frame, and the first word after an ingress reset
links-test:
	mkdir -p $(LINKS_BUILD)
	@echo "links-test: transmit reset around the end of a frame"
	iverilog -g2012 -o $(LINKS_BUILD)/egress_reset.vvp -Irtl -Irtl/lib sim/links/egress_reset_tb.v $(LINKS_RTL) \
	  $(LINKS_MODELS)
	vvp -n $(LINKS_BUILD)/egress_reset.vvp
	@echo "links-test: first word after an ingress link reset"
	iverilog -g2012 -o $(LINKS_BUILD)/ingress_reset.vvp -Irtl -Irtl/lib sim/links/ingress_reset_tb.v $(LINKS_IN_RTL) \
	  $(LINKS_MODELS)
	vvp -n $(LINKS_BUILD)/ingress_reset.vvp
