# Synthesis of the event aggregator

# Keep each unit a module of its own until mapping is done, then flatten.
# Flattening first lets ABC name a LUT after any net it touches, often one of a neighbouring unit, and then the
# floorplan regions and the unit table, which find a unit's cells by their instance prefix, pull cells into the
# wrong unit. Every path between units is registered, so keeping the units apart costs little.
hierarchy -top event_aggregator
setattr -mod -set keep_hierarchy 1 *config_copy* *aggregator_slice* *ingress_link* *egress_link* *flow_steering* *context_controller* *dispatch_arbiter* *host_port* *lock_table* *clock_reset*
synth_ecp5 -nowidelut -top event_aggregator
setattr -mod -unset keep_hierarchy *
flatten
opt_clean
write_json build/synth/event_aggregator.json
tee -q -o build/synth/yosys_stat.txt stat
write_verilog -noattr build/synth/event_aggregator_netlist.v
