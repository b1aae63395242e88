// Shared widths and formats

`ifndef EVA_DEFS_VH
`define EVA_DEFS_VH

// reset values of the configuration registers
`define CFG_CREDIT_RESET     8'd16
`define CFG_SLOT_CAP_RESET   11'd320
`define CFG_HANDLE_CAP_RESET 14'd2560
`define CFG_TIMEOUT_RESET    {16'd5859, 16'd586, 16'd59, 16'd6}
`define CFG_WATCHDOG_RESET   24'd58594
`define CFG_WEIGHT_RESET     8'd1
`define CFG_STRICT_RESET     1'b0
`define CFG_WEIGHTED_RESET   1'b0
`define CFG_GUARD_RESET      6'd16

// frame sync and types
`define EVA_SYNC            8'hD5
`define EVA_TYPE_IDLE       4'h0
`define EVA_TYPE_EVENT      4'h1
`define EVA_TYPE_RELEASE    4'h2
`define EVA_TYPE_TRAINING   4'h3
`define EVA_TYPE_VECTOR     4'h1
`define EVA_TRAINING_FILL   84'h333333333333333333333
`define EVA_EGRESS_IDLE     32'hD5000000
`define EVA_EGRESS_TRAINING 32'hD5333333

// CRC-32, MSB first, no reflection, no final inversion
`define EVA_CRC_POLY        32'h04C11DB7
`define EVA_CRC_INIT        32'hFFFFFFFF

// event message {flow, dest, bytes, handle}
`define EV_W                72
`define EV_FLOW             71:52
`define EV_DEST             51:48
`define EV_BYTES            47:32
`define EV_HANDLE           31:0

// release message {flow, dest, tag}
`define REL_W               56
`define REL_FLOW            55:36
`define REL_DEST            35:32
`define REL_TAG             31:0

// flow context word
`define CTX_W               36
`define CTX_CHECK           35:32
`define CTX_CLASS           31:30
`define CTX_COUNT_LIMIT     29:25
`define CTX_BYTE_LIMIT      24:18
`define CTX_TIMEOUT_CLASS   17:16
`define CTX_SEQUENCE        15:0

`define CLASS_PARALLEL      2'd0
`define CLASS_ORDERED       2'd1
`define CLASS_ATOMIC        2'd2
`define CLASS_DISABLED      2'd3

// event with context {event, context}
`define EVC_W               108
`define EVC_EVENT           107:36
`define EVC_FLOW            107:88
`define EVC_DEST            87:84
`define EVC_BYTES           83:68
`define EVC_HANDLE          67:36
`define EVC_CONTEXT         35:0

// vector tag {generation, record}
`define TAG_GENERATION      31:11
`define TAG_RECORD          10:0
`define RECORDS             2048

// sizes
`define SLOTS_PER_SLICE     1280
`define SLOT_W              11
`define HANDLES_PER_SLICE   10240
`define MAX_MEMBERS         32
`define TICK_CYCLES         16
`define LEAD_BEATS          12

// seal reasons
`define SEAL_COUNT          2'd0
`define SEAL_BYTES          2'd1
`define SEAL_TIMEOUT        2'd2

// reserved calibration word of each bank
`define CAL_ADDRESS         19'h7FFFF

`endif
