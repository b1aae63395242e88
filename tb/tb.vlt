`verilator_config

lint_off -file "*/sim/ecp5/*"

// PLL model outputs written by the testbench
public_flat_rw -module "EHXPLLL" -var "clock_drive_*"
public_flat_rw -module "EHXPLLL" -var "lock_drive"
public_flat_rd -module "EHXPLLL" -var "config_*"
public_flat_rd -module "EHXPLLL" -var "phase_steps"
public_flat_rd -module "EHXPLLL" -var "reset_seen"

// input delays sampled by the testbench
public_flat_rw -module "DELAYF" -var "delayed_drive"
public_flat_rd -module "DELAYF" -var "tap"
public_flat_rd -module "DELAYF" -var "input_seen"

// slice trace outputs
public_flat_rd -module "aggregator_slice" -var "trace_*"

// domain resets and time base
public_flat_rd -module "event_aggregator" -var "rst_*"
public_flat_rd -module "event_aggregator" -var "now_tick"

// link and bank state, to tell which sent messages the design can receive
public_flat_rd -module "ingress_link" -var "link_up"
public_flat_rd -module "event_aggregator" -var "bank_ready"
public_flat_rd -module "event_aggregator" -var "egress_up"

// counter occurrences, checked against the host port counters
public_flat_rd -module "event_aggregator" -var "stat_increment"

// lock table request pulses, to count seals and releases of one flow close together
public_flat_rd -module "lock_table" -var "seal_valid"
public_flat_rd -module "lock_table" -var "seal_flow"
public_flat_rd -module "lock_table" -var "release_valid"
public_flat_rd -module "lock_table" -var "release_flow"

// stash entries in use, to show that a seal found the stash full
public_flat_rd -module "lock_table" -var "stash_valid"

// grants, read-out starts and lock decisions, to time the stages of a vector
public_flat_rd -module "dispatch_arbiter" -var "pop_valid"
public_flat_rd -module "dispatch_arbiter" -var "pop_tag"
public_flat_rd -module "dispatch_arbiter" -var "pop_flush"
public_flat_rd -module "dispatch_arbiter" -var "readout_valid"
public_flat_rd -module "dispatch_arbiter" -var "readout_first"
public_flat_rd -module "lock_table" -var "seal_slot"
public_flat_rd -module "lock_table" -var "done_valid"
public_flat_rd -module "lock_table" -var "done_slot"
public_flat_rd -module "lock_table" -var "done_credit"
public_flat_rd -module "lock_table" -var "done_retry"
public_flat_rd -module "lock_table" -var "seal_retry"
public_flat_rd -module "dispatch_arbiter" -var "link_grant"

// record unit stage 4, to time each watchdog retirement
public_flat_rd -module "dispatch_records" -var "s4_kind"
public_flat_rd -module "dispatch_records" -var "s4_match"
public_flat_rd -module "dispatch_records" -var "s4_record"
public_flat_rd -module "dispatch_records" -var "s4_generation"

// domain reset views and FIFO writes, for the port reset assertions
public_flat_rd -module "event_aggregator" -var "rx_in_reset"
public_flat_rd -module "event_aggregator" -var "tx_in_reset"
public_flat_rd -module "event_aggregator" -var "sram_in_reset"
public_flat_rd -module "ingress_link" -var "is_event"
public_flat_rd -module "ingress_link" -var "is_release"

// bank inputs and FIFO drops, for the reference model's numbering and dropped releases
public_flat_rd -module "event_aggregator" -var "steer_valid"
public_flat_rd -module "event_aggregator" -var "steer_data"
public_flat_rd -module "ingress_link" -var "message_drop"

// destination queue heads, for an access in the first cycle after a transmit reset
public_flat_rd -module "aggregator_slice" -var "head_valid"

// event handshake of each slice, to see a slice leave events waiting
public_flat_rd -module "aggregator_slice" -var "event_valid"
public_flat_rd -module "aggregator_slice" -var "event_ready"

// ports of the dispatch arbiter, from which the grant rule names the winner of every grant
// (its heads are the slices' outputs and its link_up is egress_up)
public_flat_rd -module "aggregator_slice" -var "head_tick"
public_flat_rd -module "dispatch_arbiter" -var "pop_dest"
public_flat_rd -module "dispatch_arbiter" -var "pop_count"
public_flat_rd -module "dispatch_arbiter" -var "outstanding"
public_flat_rd -module "dispatch_arbiter" -var "credit_limit"
public_flat_rd -module "dispatch_arbiter" -var "grant_valid"
public_flat_rd -module "dispatch_arbiter" -var "grant_dest"
public_flat_rd -module "dispatch_arbiter" -var "grant_link"
public_flat_rd -module "dispatch_arbiter" -var "grant_flush"
public_flat_rd -module "dispatch_arbiter" -var "dispatch_weighted"
public_flat_rd -module "dispatch_arbiter" -var "dispatch_guard"
public_flat_rd -module "dispatch_arbiter" -var "dispatch_strict"
public_flat_rd -module "dispatch_arbiter" -var "dispatch_weight"
public_flat_rd -module "dispatch_arbiter" -var "class_increment"

// counter read requests of the host port, to place each read against the word pulses
public_flat_rd -module "host_port" -var "read_request"
public_flat_rd -module "host_port" -var "read_address"
