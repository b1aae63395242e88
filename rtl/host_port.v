// Host port

`include "eva_defs.vh"

module host_port (
  input  wire         clk,
  input  wire         rst,

  input  wire         qspi_sclk,
  input  wire         qspi_cs_n,
  input  wire [3:0]   qspi_io_in,
  output reg  [3:0]   qspi_io_out,
  output reg  [3:0]   qspi_io_oe,
  output reg          host_irq_n,
  output reg  [5:0]   status_pins,

  output reg  [7:0]   ingress_enable,
  output reg          config_write,
  output reg  [5:0]   config_address,
  output reg  [29:0]  config_data,
  output reg          dispatch_write,

  output reg          core_reset_request,
  output reg  [7:0]   rx_reset_request,
  output reg  [1:0]   tx_reset_request,
  output reg  [1:0]   sram_reset_request,

  output reg  [1:0]   context_valid,
  input  wire [1:0]   context_acknowledge_in,
  output reg  [1:0]   context_command,
  output reg  [19:0]  context_flow,
  output reg  [31:0]  context_data,
  input  wire [1:0]   context_done_in,
  input  wire [71:0]  context_read_data_in,
  input  wire [31:0]  context_status_in,

  input  wire [7:0]   ingress_up_in,
  input  wire [255:0] ingress_status_in,
  input  wire [3:0]   egress_up_in,
  input  wire [1:0]   bank_ready_in,
  input  wire         plls_locked_in,
  input  wire [191:0] outstanding_in,
  input  wire [125:0] stat_increment_in
);

  // capture the status of every unit
  reg [1:0]   context_acknowledge;
  reg [1:0]   context_done;
  reg [71:0]  context_read_data;
  reg [31:0]  context_status;
  reg [7:0]   ingress_up;
  reg [255:0] ingress_status;
  reg [3:0]   egress_up;
  reg [1:0]   bank_ready;
  reg         plls_locked;
  reg [191:0] outstanding;
  reg [125:0] stat_increment;

  always @(posedge clk or posedge rst)
    if (rst) begin
      context_acknowledge <= 2'd0;
      context_done        <= 2'd0;
      ingress_up          <= 8'd0;
      egress_up           <= 4'd0;
      bank_ready          <= 2'd0;
      plls_locked         <= 1'b0;
      stat_increment      <= 126'd0;
    end else begin
      context_acknowledge <= context_acknowledge_in;
      context_done        <= context_done_in;
      ingress_up          <= ingress_up_in;
      egress_up           <= egress_up_in;
      bank_ready          <= bank_ready_in;
      plls_locked         <= plls_locked_in;
      stat_increment      <= stat_increment_in;
    end

  always @(posedge clk) begin
    context_read_data <= context_read_data_in;
    context_status    <= context_status_in;
    ingress_status    <= ingress_status_in;
    outstanding       <= outstanding_in;
  end

  localparam COUNTERS = 126;

  // destination register reset values
  localparam [7:0]  CREDIT_RESET     = `CFG_CREDIT_RESET;
  localparam [10:0] SLOT_CAP_RESET   = `CFG_SLOT_CAP_RESET;
  localparam [13:0] HANDLE_CAP_RESET = `CFG_HANDLE_CAP_RESET;
  localparam [63:0] TIMEOUT_RESET    = `CFG_TIMEOUT_RESET;
  localparam [8:0]  CLASS_RESET      = {`CFG_STRICT_RESET, `CFG_WEIGHT_RESET};

  // register file
  reg [15:0] timeout_register [0:3];
  reg [23:0] watchdog_ticks;
  reg [4:0]  irq_status;
  reg [4:0]  irq_enable;
  reg [35:0] context_result;
  reg        context_busy;
  reg        context_error;
  reg [1:0]  context_pending;

  // QSPI pin sampling
  reg [2:0] sclk_sync;
  reg [1:0] cs_sync;
  reg [3:0] io_meta, io_sync, io_sample;

  always @(posedge clk or posedge rst)
    if (rst) begin
      sclk_sync <= 3'b000;
      cs_sync   <= 2'b11;
      io_meta   <= 4'd0;
      io_sync   <= 4'd0;
      io_sample <= 4'd0;
    end else begin
      sclk_sync <= {sclk_sync[1:0], qspi_sclk};
      cs_sync   <= {cs_sync[0], qspi_cs_n};
      io_meta   <= qspi_io_in;
      io_sync   <= io_meta;
      io_sample <= io_sync;
    end

  wire sclk_rise = sclk_sync[1] && !sclk_sync[2];
  wire selected  = !cs_sync[1];

  // transaction decoder
  localparam PHASE_COMMAND = 2'd0;
  localparam PHASE_ADDRESS = 2'd1;
  localparam PHASE_DUMMY   = 2'd2;
  localparam PHASE_DATA    = 2'd3;

  reg [1:0]  phase;
  reg [3:0]  nibble_count;
  reg [7:0]  command;
  reg [15:0] address;
  reg [15:0] read_address;
  /* verilator lint_off UNUSEDSIGNAL */
  reg [15:0] write_address;
  /* verilator lint_on UNUSEDSIGNAL */
  reg [31:0] shift;
  reg        write_strobe;
  reg        read_request;
  reg [31:0] read_word;

  wire is_write = command == 8'h02;
  wire is_read  = command == 8'h0B;

  always @(posedge clk or posedge rst)
    if (rst) begin
      phase         <= PHASE_COMMAND;
      nibble_count  <= 4'd0;
      command       <= 8'd0;
      address       <= 16'd0;
      read_address  <= 16'd0;
      write_address <= 16'd0;
      shift         <= 32'd0;
      write_strobe  <= 1'b0;
      read_request  <= 1'b0;
      qspi_io_oe    <= 4'd0;
      qspi_io_out   <= 4'd0;
    end else begin
      write_strobe <= 1'b0;
      read_request <= 1'b0;
      if (!selected) begin
        phase        <= PHASE_COMMAND;
        nibble_count <= 4'd0;
        qspi_io_oe   <= 4'd0;
      end else if (sclk_rise) begin
        nibble_count <= nibble_count + 1'b1;
        case (phase)
          PHASE_COMMAND: begin
            command <= {command[3:0], io_sample};
            if (nibble_count == 4'd1) begin
              phase        <= PHASE_ADDRESS;
              nibble_count <= 4'd0;
            end
          end
          PHASE_ADDRESS: begin
            address <= {address[11:0], io_sample};
            if (nibble_count == 4'd3) begin
              nibble_count <= 4'd0;
              phase        <= is_read ? PHASE_DUMMY : PHASE_DATA;
              read_address <= {address[11:0], io_sample};
              read_request <= is_read;
            end
          end
          PHASE_DUMMY: begin
            // drive the first nibble after the last dummy edge, so the host samples it a full clock later
            if (nibble_count == 4'd3) begin
              nibble_count <= 4'd0;
              phase        <= PHASE_DATA;
              shift        <= {read_word[27:0], 4'd0};
              qspi_io_out  <= read_word[31:28];
              qspi_io_oe   <= 4'hF;
            end
          end
          PHASE_DATA: begin
            if (is_write)
              shift <= {shift[27:0], io_sample};
            else begin
              shift       <= {shift[27:0], 4'd0};
              qspi_io_out <= shift[31:28];
            end

            // fetch the next word of a burst early
            if (is_read && nibble_count == 4'd1) begin
              read_address <= read_address + 16'd4;
              read_request <= 1'b1;
            end

            if (nibble_count == 4'd7) begin
              nibble_count  <= 4'd0;
              address       <= address + 16'd4;
              write_address <= address;
              write_strobe  <= is_write;
              if (is_read) begin
                shift       <= {read_word[27:0], 4'd0};
                qspi_io_out <= read_word[31:28];
              end
            end
          end
        endcase
      end
    end

  wire [31:0] write_data = shift;

  // statistics counters
  wire        counter_exists = read_address[11:9] == 3'd0 && read_address[8:2] < COUNTERS;
  wire [31:0] counter_value;

  host_statistics #(
    .COUNTERS (COUNTERS)
  ) statistics (
    .clk        (clk),
    .rst        (rst),
    .increment  (stat_increment),
    .read_valid (read_request && read_address[15:12] == 4'h1 && counter_exists),
    .read_index (read_address[8:2]),
    .read_value (counter_value)
  );

  // read copies of the destination registers
  // Reads of CREDIT_LIMIT and DEST_CAP come from LUT RAM copies, which cost far less than 16-way multiplexers
  // on the registers. A copy cannot be reset, so an entry not written since the reset reads its reset value.
  wire [3:0]  copy_entry   = write_address[5:2];
  wire        credit_write = write_strobe && write_address[15:6] == 10'b0000_0000_01;
  wire        cap_write    = write_strobe && write_address[15:6] == 10'b0000_0000_10;
  reg  [7:0]  credit_copy [0:15];
  reg  [24:0] cap_copy    [0:15];
  reg  [15:0] credit_written;
  reg  [15:0] cap_written;

  always @(posedge clk) begin
    if (credit_write)
      credit_copy[copy_entry] <= write_data[7:0];
    if (cap_write)
      cap_copy[copy_entry] <= {write_data[29:16], write_data[10:0]};
  end

  always @(posedge clk or posedge rst)
    if (rst) begin
      credit_written <= 16'd0;
      cap_written    <= 16'd0;
    end else begin
      if (credit_write)
        credit_written[copy_entry] <= 1'b1;
      if (cap_write)
        cap_written[copy_entry] <= 1'b1;
    end

  wire [7:0]  credit_read = credit_written[read_address[5:2]] ? credit_copy[read_address[5:2]] : CREDIT_RESET;
  wire [24:0] cap_read    = cap_written[read_address[5:2]] ? cap_copy[read_address[5:2]] : {HANDLE_CAP_RESET, SLOT_CAP_RESET};

  // dispatch registers of page 0x03
  // Store a written weight or guard of 0 as 1, and forward it so to the arbiter's copy, because a weight of 0
  // would never send and a guard of 0 would let weighted heads pass strict ones. The weights and strict bits
  // are read from a LUT RAM copy like the credit limits.
  wire        class_address = write_address[15:6] == 10'b0000_0011_00;
  wire        mode_address  = write_address[15:4] == 12'h034;
  wire        class_write   = write_strobe && class_address;
  wire        mode_write    = write_strobe && mode_address;
  wire [29:0] stored_data   = {write_data[29:9],
                               write_data[8] | (mode_address && write_data[13:9] == 5'd0),
                               write_data[7:1],
                               write_data[0] | (class_address && write_data[7:1] == 7'd0)};
  reg  [8:0]  class_copy [0:15];
  reg  [15:0] class_written;
  reg  [3:0]  weighted_mode;
  reg  [5:0]  guard [0:3];

  always @(posedge clk)
    if (class_write)
      class_copy[copy_entry] <= stored_data[8:0];

  wire [8:0] class_read = class_written[read_address[5:2]] ? class_copy[read_address[5:2]] : CLASS_RESET;

  // register read
  reg [31:0] register_value;
  integer    bank_index;

  always @(*) begin
    register_value = 32'd0;
    case (read_address[15:12])
      4'h0: begin
        case (read_address[11:8])
          4'h0: begin
            if (read_address[7:6] == 2'b01)
              register_value = {24'd0, credit_read};
            else if (read_address[7:6] == 2'b10)
              register_value = {2'd0, cap_read[24:11], 5'd0, cap_read[10:0]};
            else if (read_address[7:6] == 2'b11)
              register_value = {20'd0, outstanding[12*read_address[5:2] +: 12]};
            else
              case (read_address[5:2])
                4'h0: register_value = 32'h45564131;
                4'h1: register_value = 32'h00020000;
                4'h2: register_value = {24'd0, ingress_enable};
                4'h3: register_value = {15'd0, plls_locked, 2'd0, bank_ready, egress_up, ingress_up};
                4'h5: register_value = {27'd0, irq_status};
                4'h6: register_value = {27'd0, irq_enable};
                4'h8, 4'h9, 4'hA, 4'hB: register_value = {16'd0, timeout_register[read_address[3:2]]};
                4'hC: register_value = {8'd0, watchdog_ticks};
                default: register_value = 32'd0;
              endcase
          end
          4'h1: begin
            case (read_address[7:2])
              6'h00: register_value = {12'd0, context_flow};
              6'h01: register_value = context_data;
              6'h03: register_value = {30'd0, context_error, context_busy};
              6'h04: register_value = context_result[31:0];
              6'h05: register_value = {28'd0, context_result[35:32]};
              6'h06: register_value = context_status;
              default: register_value = 32'd0;
            endcase
          end
          4'h2: register_value = read_address[7:5] == 3'd0 ? ingress_status[32*read_address[4:2] +: 32] : 32'd0;
          4'h3: begin
            if (read_address[7:6] == 2'b00)
              register_value = {23'd0, class_read};
            else if (read_address[7:4] == 4'h4)
              register_value = {18'd0, guard[read_address[3:2]], 7'd0, weighted_mode[read_address[3:2]]};
          end
          default: register_value = 32'd0;
        endcase
      end
      4'h1: register_value = counter_exists ? counter_value : 32'd0;
      default: register_value = 32'd0;
    endcase
  end

  // read data is latched a few cycles after the request, which is within the dummy clocks
  reg [4:0] read_delay;

  always @(posedge clk or posedge rst)
    if (rst) begin
      read_delay <= 5'd0;
      read_word  <= 32'd0;
    end else begin
      read_delay <= {read_delay[3:0], read_request};
      if (read_delay[4])
        read_word <= register_value;
    end

  // forward writes of pages 0x00 and 0x03 to the configuration copies next to each unit
  always @(posedge clk or posedge rst)
    if (rst) begin
      config_write   <= 1'b0;
      dispatch_write <= 1'b0;
      config_address <= 6'd0;
      config_data    <= 30'd0;
    end else begin
      config_write   <= write_strobe && write_address[15:8] == 8'h00;
      dispatch_write <= class_write || mode_write;
      config_address <= write_address[7:2];
      config_data    <= stored_data;
    end

  // register write
  integer entry;
  reg [1:0] bank_ready_last;
  reg [11:0] up_last;

  always @(posedge clk or posedge rst)
    if (rst) begin
      ingress_enable     <= 8'hFF;
      for (entry = 0; entry < 4; entry = entry + 1)
        timeout_register[entry] <= TIMEOUT_RESET[16*entry +: 16];
      watchdog_ticks     <= `CFG_WATCHDOG_RESET;
      irq_status         <= 5'd0;
      irq_enable         <= 5'd0;
      core_reset_request <= 1'b0;
      rx_reset_request   <= 8'd0;
      tx_reset_request   <= 2'd0;
      sram_reset_request <= 2'd0;
      context_valid      <= 2'd0;
      context_command    <= 2'd0;
      context_flow       <= 20'd0;
      context_data       <= 32'd0;
      context_busy       <= 1'b0;
      context_error      <= 1'b0;
      context_pending    <= 2'd0;
      context_result     <= 36'd0;
      bank_ready_last    <= 2'd0;
      up_last            <= 12'd0;
      class_written      <= 16'd0;
      weighted_mode      <= {4{`CFG_WEIGHTED_RESET}};
      for (entry = 0; entry < 4; entry = entry + 1)
        guard[entry] <= `CFG_GUARD_RESET;
    end else begin
      core_reset_request <= 1'b0;
      rx_reset_request   <= 8'd0;
      tx_reset_request   <= 2'd0;
      sram_reset_request <= 2'd0;

      // interrupt sources
      bank_ready_last <= bank_ready;
      up_last         <= {egress_up, ingress_up};
      if (up_last != {egress_up, ingress_up})
        irq_status[0] <= 1'b1;
      if (bank_ready_last != bank_ready)
        irq_status[1] <= 1'b1;
      if (stat_increment[106])
        irq_status[2] <= 1'b1;
      if (stat_increment[105])
        irq_status[3] <= 1'b1;

      // context access completion
      // A bank's request is dropped once its acknowledge is seen, and the access ends when the acknowledge has
      // fallen again, so that the next request cannot meet the acknowledge of this one.
      for (bank_index = 0; bank_index < 2; bank_index = bank_index + 1) begin
        if (context_acknowledge[bank_index])
          context_valid[bank_index] <= 1'b0;
        if (context_done[bank_index]) begin
          context_pending[bank_index] <= 1'b0;
          if (context_command == 2'd1)
            context_result <= context_read_data[36*bank_index +: 36];
        end
      end
      if (context_busy && context_pending == 2'd0 && context_valid == 2'd0 && context_acknowledge == 2'd0) begin
        context_busy  <= 1'b0;
        irq_status[4] <= 1'b1;
      end

      if (write_strobe) begin
        case (write_address[15:8])
          8'h00: begin
            if (write_address[7:6] == 2'b00)
              case (write_address[5:2])
                4'h2: ingress_enable <= write_data[7:0];
                4'h4: begin
                  rx_reset_request   <= write_data[7:0];
                  tx_reset_request   <= write_data[9:8];
                  sram_reset_request <= write_data[11:10];
                  core_reset_request <= write_data[16];
                end
                4'h5: irq_status <= irq_status & ~write_data[4:0];
                4'h6: irq_enable <= write_data[4:0];
                4'h8, 4'h9, 4'hA, 4'hB: timeout_register[write_address[3:2]] <= write_data[15:0];
                4'hC: watchdog_ticks <= write_data[23:0];
                default: ;
              endcase
          end
          8'h01: begin
            case (write_address[7:2])
              6'h00: context_flow <= write_data[19:0];
              6'h01: context_data <= write_data;
              6'h02: begin
                if (context_busy || write_data[1:0] == 2'd0)
                  context_error <= 1'b1;
                else begin
                  context_error   <= 1'b0;
                  context_busy    <= 1'b1;
                  context_command <= write_data[1:0];
                  // initialization covers both banks, a read or write only the flow's bank
                  if (write_data[1:0] == 2'd3) begin
                    context_valid   <= 2'b11;
                    context_pending <= 2'b11;
                  end else begin
                    context_valid   <= bank_of(context_flow) ? 2'b10 : 2'b01;
                    context_pending <= bank_of(context_flow) ? 2'b10 : 2'b01;
                  end
                end
              end
              default: ;
            endcase
          end
          8'h03: begin
            if (class_write)
              class_written[copy_entry] <= 1'b1;
            if (mode_write) begin
              weighted_mode[write_address[3:2]] <= write_data[0];
              guard[write_address[3:2]]         <= stored_data[13:8];
            end
          end
          default: ;
        endcase
      end
    end

  // interrupt and status pins
  reg [25:0] heartbeat;
  reg [25:0] activity_timer;
  reg        activity;

  always @(posedge clk or posedge rst)
    if (rst) begin
      host_irq_n     <= 1'b1;
      status_pins    <= 6'd0;
      heartbeat      <= 26'd0;
      activity_timer <= 26'd0;
      activity       <= 1'b0;
    end else begin
      host_irq_n <= !(|(irq_status & irq_enable));
      heartbeat  <= heartbeat + 1'b1;
      if (|stat_increment[47:0] || |stat_increment[109:70]) begin
        activity       <= 1'b1;
        activity_timer <= 26'd0;
      end else if (activity_timer == 26'h3FFFFFF)
        activity <= 1'b0;
      else
        activity_timer <= activity_timer + 1'b1;
      status_pins <= {activity, plls_locked, &bank_ready, &egress_up, &ingress_up, heartbeat[25]};
    end

  `include "eva_functions.vh"

endmodule
