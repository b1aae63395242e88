// Context SRAM PHY

module sram_phy #(
  parameter TAP_STEP            = 2,
  parameter SETTLE_CYCLES       = 8,
  parameter MIN_WINDOW          = 16,
  parameter RESPONSE_DEPTH_LOG2 = 4
) (
  input  wire        clk,
  /* verilator lint_off SYNCASYNCNET */
  input  wire        rst,
  /* verilator lint_on SYNCASYNCNET */
  input  wire        link_reset,
  input  wire        restart_clear,
  output reg         restart,
  output wire        calibrated,
  output wire        calibration_failed,
  output wire [6:0]  calibration_tap,
  output wire        calibration_fall,
  output wire [1:0]  calibration_latency,

  input  wire        read_valid,
  output wire        read_ready,
  input  wire [18:0] read_address,
  input  wire        write_valid,
  output wire        write_ready,
  input  wire [55:0] write_command,
  output reg         response_valid,
  output reg  [42:0] response_data,
  input  wire [RESPONSE_DEPTH_LOG2:0] response_level,

  output wire        sram_clk_pad,
  (* syn_useioff *) output reg  [18:0] sram_addr,
  inout  wire [35:0] sram_dq,
  (* syn_useioff *) output reg         sram_ce_n,
  (* syn_useioff *) output reg         sram_we_n,
  (* syn_useioff *) output reg         sram_oe_n,
  (* syn_useioff *) output reg         sram_adv_n,
  (* syn_useioff *) output reg         sram_cen_n
);

  `include "eva_defs.vh"

  localparam LATENCY_MIN = 5;
  localparam DEPTH = LATENCY_MIN + 2;
  localparam [3:0] BATCH = 4'd8;
  localparam CONFIRM_AT = 4;
  localparam [RESPONSE_DEPTH_LOG2+1:0] SPACE_LIMIT = (1 << RESPONSE_DEPTH_LOG2) - 6;

  localparam [1:0] OP_IDLE  = 2'd0;
  localparam [1:0] OP_WRITE = 2'd1;
  localparam [1:0] OP_READ  = 2'd2;

  wire [1:0]  calibration_operation;
  wire        calibration_neighbour;
  wire [35:0] calibration_data;
  wire        delay_load;
  wire        delay_move;
  reg  [35:0] read_data;

  context_calibration #(
    .TAP_STEP      (TAP_STEP),
    .SETTLE_CYCLES (SETTLE_CYCLES),
    .MIN_WINDOW    (MIN_WINDOW)
  ) calibration (
    .clk                 (clk),
    .rst                 (rst),
    .delay_load          (delay_load),
    .delay_move          (delay_move),
    .capture_fall        (calibration_fall),
    .operation           (calibration_operation),
    .operation_neighbour (calibration_neighbour),
    .operation_data      (calibration_data),
    .read_data           (read_data),
    .calibrated          (calibrated),
    .failed              (calibration_failed),
    .tap                 (calibration_tap),
    .latency             (calibration_latency)
  );

  // restart flag for the core
  always @(posedge clk or posedge rst)
    if (rst)
      restart <= 1'b1;
    else if (restart_clear)
      restart <= 1'b0;

  // response space
  // The FIFO level is registered, compared with the room that the reads in flight leave, and the result combined
  // once more with the read gates, so the check is three cycles old. Six entries are kept spare for the responses
  // pushed and the reads taken meanwhile. The room is counted down and up, which keeps an adder out of the compare.
  reg [RESPONSE_DEPTH_LOG2:0]   level_seen;
  reg [RESPONSE_DEPTH_LOG2+1:0] reads_room;
  reg                           space;
  reg                           space_seen;
  always @(posedge clk or posedge link_reset)
    if (link_reset) begin
      level_seen <= {RESPONSE_DEPTH_LOG2+1{1'b0}};
      space      <= 1'b0;
      space_seen <= 1'b0;
    end else begin
      level_seen <= response_level;
      space      <= !reads_room[RESPONSE_DEPTH_LOG2+1] && {1'b0, level_seen} <= reads_room;
      space_seen <= space;
    end

  // command selection
  // Reads and writes go in batches of up to BATCH. A read never follows a write in the next cycle, or a write a
  // read, so that the PHY and the SRAM never drive dq in neighbouring cycles.
  reg        fill_active;
  reg        fill_last;
  reg [18:0] fill_address;
  reg        direction_write;
  reg [3:0]  batch_count;
  reg        batch_done;
  reg        batch_last;
  reg        write_gate;
  reg        space_first;
  reg        read_space;
  reg        read_space_first;

  // The gates, the response space and the batch preference are combined a cycle ahead, so that each take is one
  // LUT after the FIFO outputs.
  wire choose_read = read_valid && (write_valid ? space_first : space_seen);
  wire take_read   = read_valid && (write_valid ? read_space_first : read_space);
  wire take_write  = write_gate && write_valid && !(read_valid && space_first);
  wire fill_start  = take_write && write_command[55];

  reg  [3:0] batch_count_next;
  reg        batch_done_next;
  reg        direction_next;
  always @* begin
    direction_next   = direction_write;
    batch_count_next = batch_count;
    batch_done_next  = batch_done;
    if (take_read || take_write) begin
      direction_next = take_write;
      if (take_write != direction_write) begin
        batch_count_next = 4'd1;
        batch_done_next  = 1'b0;
      end else if (!batch_done) begin
        batch_count_next = batch_count + 4'd1;
        batch_done_next  = batch_last;
      end
    end
  end
  wire fill_next = fill_start || (fill_active && !fill_last);

  // prefer reads next unless a write batch goes on
  // Each term below comes from registers only, so that the next gates are two LUTs after a take.
  wire batch_ends      = batch_done || batch_last;
  wire first_on_write  = direction_write && batch_ends;
  wire first_on_read   = direction_write || !batch_ends;
  wire first_on_idle   = direction_write == batch_done;
  wire read_first_next = take_write ? first_on_write : take_read ? first_on_read : first_on_idle;
  wire read_gate_next  = calibrated && !take_write && !fill_active;

  assign read_ready  = take_read;
  assign write_ready = take_write;

  always @(posedge clk or posedge link_reset)
    if (link_reset) begin
      fill_active     <= 1'b0;
      fill_last       <= 1'b0;
      fill_address    <= 19'd0;
      direction_write  <= 1'b0;
      batch_count      <= 4'd0;
      batch_done       <= 1'b0;
      batch_last       <= 1'b0;
      write_gate       <= 1'b0;
      space_first      <= 1'b0;
      read_space       <= 1'b0;
      read_space_first <= 1'b0;
    end else begin
      direction_write  <= direction_next;
      batch_count      <= batch_count_next;
      batch_done       <= batch_done_next;
      batch_last       <= batch_count_next == BATCH - 4'd1;
      write_gate       <= calibrated && !fill_next && !take_read;
      space_first      <= space && read_first_next;
      read_space       <= read_gate_next && space;
      read_space_first <= read_gate_next && space && read_first_next;

      if (fill_start) begin
        fill_active  <= 1'b1;
        fill_last    <= 1'b0;
        fill_address <= 19'd0;
      end else if (fill_active) begin
        fill_address <= fill_address + 19'd1;
        fill_last    <= fill_address == `CAL_ADDRESS - 19'd2;
        if (fill_last)
          fill_active <= 1'b0;
      end
    end

  // register the chosen operation
  reg [1:0]  operation;
  reg        operation_confirm;
  reg [18:0] operation_address;
  reg [35:0] operation_data;

  always @(posedge clk or posedge link_reset)
    if (link_reset) begin
      operation         <= OP_IDLE;
      operation_confirm <= 1'b0;
    end else begin
      operation         <= OP_IDLE;
      operation_confirm <= 1'b0;
      if (fill_active) begin
        operation         <= OP_WRITE;
        operation_confirm <= fill_last;
      end else if (take_read)
        operation <= OP_READ;
      else if (take_write && !fill_start) begin
        operation         <= OP_WRITE;
        operation_confirm <= 1'b1;
      end
    end

  // the fill word stays in operation_data from the fill command to the last address
  always @(posedge clk)
    if (fill_active)
      operation_address <= fill_address;
    else if (choose_read)
      operation_address <= read_address;
    else begin
      operation_address <= write_command[54:36];
      operation_data    <= write_command[35:0];
    end

  // bus operation of this cycle
  wire [1:0]  pin_operation = calibrated ? operation : calibration_operation;
  wire [18:0] pin_address   = calibrated ? operation_address :
                              calibration_neighbour ? `CAL_ADDRESS - 19'd1 : `CAL_ADDRESS;
  wire [35:0] pin_data      = calibrated ? operation_data : calibration_data;

  // address and control pins
  reg        drive_1, release_2, read_1, read_2;
  reg [35:0] data_1, data_2;

  always @(posedge clk or posedge rst)
    if (rst) begin
      sram_addr  <= 19'd0;
      sram_ce_n  <= 1'b1;
      sram_we_n  <= 1'b1;
      sram_oe_n  <= 1'b1;
      sram_adv_n <= 1'b0;
      sram_cen_n <= 1'b0;
      read_1     <= 1'b0;
      read_2     <= 1'b0;
    end else begin
      if (pin_operation != OP_IDLE)
        sram_addr <= pin_address;
      sram_ce_n  <= pin_operation == OP_IDLE;
      sram_we_n  <= pin_operation != OP_WRITE;
      sram_adv_n <= 1'b0;
      sram_cen_n <= 1'b0;
      read_1     <= pin_operation == OP_READ;
      read_2     <= read_1;
      sram_oe_n  <= !read_2;
    end

  // finish the data phase of writes already on the bus
  // A reset between a write's address and its data would leave the SRAM to store a floating bus, so the
  // drive pipeline ignores the reset for writes already issued and only stops new ones.
  always @(posedge clk) begin
    drive_1   <= !rst && pin_operation == OP_WRITE;
    release_2 <= !drive_1;
  end

  // write data two cycles behind the address
  always @(posedge clk) begin
    data_1 <= pin_data;
    data_2 <= data_1;
  end

  // data pins
  // Each pin has its output register, tristate register, input delay and input DDR register in its own I/O cell,
  // all on clk. The output register is an ODDRX1F with equal halves, because an I/O cell in DDR input mode takes
  // no plain output flip-flop. nextpnr packs the tristate register only when it alone drives T of its pad, so
  // each pin has its own OFS1P3BX and an instantiated BB. An inferred tristate buffer would put a LUT in between.
  wire [35:0] dq_out;
  wire [35:0] dq_release;
  wire [35:0] dq_in;
  wire [35:0] dq_delayed;
  wire [35:0] rise_sample;
  wire [35:0] fall_sample;

  // the delay is counted by the calibration, so the end flags are not used
  /* verilator lint_off UNUSEDSIGNAL */
  wire [35:0] delay_end;
  /* verilator lint_on UNUSEDSIGNAL */

  // carry the delay controls along the pins
  // One control net to all 36 pins would span the bank, so each group of six pins has its own control registers,
  // fed by the group before it. The last group acts five cycles after the first, which the settle time covers.
  reg [5:0] load_n_chain;
  reg [5:0] move_chain;
  always @(posedge clk or posedge rst)
    if (rst) begin
      load_n_chain <= 6'h00;
      move_chain   <= 6'h00;
    end else begin
      load_n_chain <= {load_n_chain[4:0], !delay_load};
      move_chain   <= {move_chain[4:0], delay_move};
    end

  genvar lane;
  generate
    for (lane = 0; lane < 36; lane = lane + 1) begin : dq_cell
      ODDRX1F data_out (
        .SCLK (clk),
        .RST  (1'b0),
        .D0   (data_2[lane]),
        .D1   (data_2[lane]),
        .Q    (dq_out[lane])
      );

      OFS1P3BX tristate (
        .SCLK (clk),
        .PD   (1'b0),
        .SP   (1'b1),
        .D    (release_2),
        .Q    (dq_release[lane])
      );

      BB pad (
        .I (dq_out[lane]),
        .T (dq_release[lane]),
        .O (dq_in[lane]),
        .B (sram_dq[lane])
      );

      DELAYF #(
        .DEL_MODE  ("USER_DEFINED"),
        .DEL_VALUE (0)
      ) delay (
        .A         (dq_in[lane]),
        .LOADN     (load_n_chain[lane / 6]),
        .MOVE      (move_chain[lane / 6]),
        .DIRECTION (1'b0),
        .Z         (dq_delayed[lane]),
        .CFLAG     (delay_end[lane])
      );

      IDDRX1F capture (
        .D    (dq_delayed[lane]),
        .SCLK (clk),
        .RST  (1'b0),
        .Q0   (rise_sample[lane]),
        .Q1   (fall_sample[lane])
      );
    end
  endgenerate

  // forward the clock inverted
  // The SRAM clock rises half a cycle after the outputs change, which gives the SRAM its hold time. The clock
  // leaves through the same kind of output register as the data, so the skew between them stays small.
  ODDRX1F clock_out (
    .SCLK (clk),
    .RST  (1'b0),
    .D0   (1'b0),
    .D1   (1'b1),
    .Q    (sram_clk_pad)
  );

  // take the sample of the calibrated edge
  // Both samples leave the IDDRX1F at the same edge, the rising one taken a cycle earlier and the falling one half
  // a cycle earlier, so the edge choice and the delay together cover one period.
  always @(posedge clk)
    read_data <= calibration_fall ? fall_sample : rise_sample;

  // responses in command order
  // A write is confirmed in the cycle after the SRAM has sampled its data, whatever the read latency, so a
  // confirmation may overtake the data of an earlier read. Only the release of the writer's slot depends on it.
  reg [DEPTH:1] token_read;
  reg [CONFIRM_AT:1] token_confirm;
  reg [5:0]     confirm_count;

  wire issue_read    = operation == OP_READ && calibrated;
  wire issue_confirm = operation_confirm && calibrated;
  wire exit_read     = token_read[LATENCY_MIN + calibration_latency];
  wire exit_confirm  = token_confirm[CONFIRM_AT];
  wire [5:0] confirm_next = confirm_count + {5'd0, exit_confirm};
  wire send_confirm  = !exit_read && (confirm_count != 6'd0 || exit_confirm) && reads_room == SPACE_LIMIT && space;

  always @(posedge clk or posedge link_reset)
    if (link_reset) begin
      token_read     <= {DEPTH{1'b0}};
      token_confirm  <= {CONFIRM_AT{1'b0}};
      confirm_count  <= 6'd0;
      reads_room     <= SPACE_LIMIT;
      response_valid <= 1'b0;
    end else begin
      token_read     <= {token_read[DEPTH-1:1], issue_read};
      token_confirm  <= {token_confirm[CONFIRM_AT-1:1], issue_confirm};
      reads_room     <= reads_room - {{RESPONSE_DEPTH_LOG2+1{1'b0}}, take_read} +
                        {{RESPONSE_DEPTH_LOG2+1{1'b0}}, exit_read};
      response_valid <= exit_read || send_confirm;
      if (exit_read)
        confirm_count <= {5'd0, exit_confirm};
      else if (send_confirm)
        confirm_count <= 6'd0;
      else
        confirm_count <= confirm_next;
    end

  // load the response word every cycle, because it counts only with response_valid
  always @(posedge clk)
    response_data <= {exit_read, exit_read ? confirm_count : confirm_next, read_data};

endmodule
