# Structural netlist for the registered interfaces check

read_verilog -lib +/ecp5/cells_bb.v
hierarchy -top event_aggregator
proc

# fold enables into the flip-flops inside each unit, so that every cell keeps its instance path
opt_expr
opt_clean
opt_dff
opt_clean
flatten
opt_clean
write_json build/interfaces/event_aggregator.json
