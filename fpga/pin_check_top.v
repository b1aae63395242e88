// Pinout check top level

module pin_check_top (
  input  wire        ref_clk,

  // ingress links
  input  wire [7:0]  rx_clk,
  input  wire [7:0]  rx_d0,
  input  wire [7:0]  rx_d1,

  // egress links
  output wire [3:0]  tx_clk,
  output wire [3:0]  tx_d0,
  output wire [3:0]  tx_d1,
  input  wire [3:0]  tx_ready,

  // context SRAM A
  output wire        sram_a_clk,
  output wire [18:0] sram_a_addr,
  inout  wire [35:0] sram_a_dq,
  output wire        sram_a_ce_n,
  output wire        sram_a_we_n,
  output wire        sram_a_oe_n,
  output wire        sram_a_adv_n,
  output wire        sram_a_cen_n,

  // context SRAM B
  output wire        sram_b_clk,
  output wire [18:0] sram_b_addr,
  inout  wire [35:0] sram_b_dq,
  output wire        sram_b_ce_n,
  output wire        sram_b_we_n,
  output wire        sram_b_oe_n,
  output wire        sram_b_adv_n,
  output wire        sram_b_cen_n,

  // host port
  input  wire        qspi_sclk,
  input  wire        qspi_cs_n,
  inout  wire [3:0]  qspi_io,
  output wire        host_irq_n,
  input  wire        reset_n,
  output wire [5:0]  status
);

  wire       core_clk;
  wire       sram_clk;
  wire [1:0] side_eclk;
  wire [1:0] side_clk;
  wire       plls_locked;
  wire       rst_core;
  wire [7:0] rst_rx;
  wire [1:0] rst_tx;
  wire [1:0] rst_sram;
  wire [7:0] rx_in_reset;
  wire [1:0] tx_in_reset;
  wire [1:0] sram_in_reset;
  reg  [15:0] command;
  reg        delay_move;
  reg        delay_load;

  clock_reset clocks (
    .ref_clk(ref_clk),
    .reset_n(reset_n),
    .rx_clk(rx_clk),
    .core_reset_request(command[0]),
    .rx_reset_request(command[8:1]),
    .tx_reset_request(command[10:9]),
    .sram_reset_request(command[12:11]),
    .core_clk(core_clk),
    .sram_clk(sram_clk),
    .tx_eclk(side_eclk),
    .tx_clk(side_clk),
    .plls_locked(plls_locked),
    .rst_core(rst_core),
    .rst_rx(rst_rx),
    .rst_tx(rst_tx),
    .rst_sram(rst_sram),
    .rx_in_reset(rx_in_reset),
    .tx_in_reset(tx_in_reset),
    .sram_in_reset(sram_in_reset)
  );

  // capture the ingress lanes
  wire [7:0] rx_parity_core;

  genvar link;
  generate
    for (link = 0; link < 8; link = link + 1) begin : ingress
      wire       lane0_delayed;
      wire       lane1_delayed;
      wire [1:0] lane0;
      wire [1:0] lane1;
      wire [1:0] delay_end;
      reg        parity;
      reg  [1:0] parity_sync;

      DELAYF #(
        .DEL_MODE("USER_DEFINED"),
        .DEL_VALUE(0)
      ) lane0_delay (
        .A(rx_d0[link]),
        .LOADN(1'b1),
        .MOVE(1'b0),
        .DIRECTION(1'b0),
        .Z(lane0_delayed),
        .CFLAG(delay_end[0])
      );

      DELAYF #(
        .DEL_MODE("USER_DEFINED"),
        .DEL_VALUE(0)
      ) lane1_delay (
        .A(rx_d1[link]),
        .LOADN(1'b1),
        .MOVE(1'b0),
        .DIRECTION(1'b0),
        .Z(lane1_delayed),
        .CFLAG(delay_end[1])
      );

      IDDRX1F lane0_capture (
        .D(lane0_delayed),
        .SCLK(rx_clk[link]),
        .RST(rst_rx[link]),
        .Q0(lane0[0]),
        .Q1(lane0[1])
      );

      IDDRX1F lane1_capture (
        .D(lane1_delayed),
        .SCLK(rx_clk[link]),
        .RST(rst_rx[link]),
        .Q0(lane1[0]),
        .Q1(lane1[1])
      );

      // fold the captured bits
      always @(posedge rx_clk[link] or posedge rst_rx[link])
        if (rst_rx[link])
          parity <= 1'b0;
        else
          parity <= parity ^ lane0[0] ^ lane0[1] ^ lane1[0] ^ lane1[1] ^ (delay_end != 2'b00);

      // bring the parity to the core
      always @(posedge core_clk or posedge rst_core)
        if (rst_core)
          parity_sync <= 2'b00;
        else
          parity_sync <= {parity_sync[0], parity};

      assign rx_parity_core[link] = parity_sync[1];
    end
  endgenerate

  // drive the egress links
  genvar egress;
  generate
    for (egress = 0; egress < 4; egress = egress + 1) begin : egress_link
      localparam SIDE = egress / 2;
      reg [1:0] ready_sync;
      reg [7:0] pattern;

      always @(posedge side_clk[SIDE] or posedge rst_tx[SIDE])
        if (rst_tx[SIDE]) begin
          ready_sync <= 2'b00;
          pattern <= 8'h01 << egress;
        end else begin
          ready_sync <= {ready_sync[0], tx_ready[egress]};
          if (ready_sync[1])
            pattern <= {pattern[6:0], pattern[7] ^ pattern[5] ^ pattern[4] ^ pattern[3]};
        end

      ODDRX2F clock_out (
        .D0(1'b1),
        .D1(1'b0),
        .D2(1'b1),
        .D3(1'b0),
        .ECLK(side_eclk[SIDE]),
        .SCLK(side_clk[SIDE]),
        .RST(rst_tx[SIDE]),
        .Q(tx_clk[egress])
      );

      ODDRX2F lane0_out (
        .D0(pattern[0]),
        .D1(pattern[1]),
        .D2(pattern[2]),
        .D3(pattern[3]),
        .ECLK(side_eclk[SIDE]),
        .SCLK(side_clk[SIDE]),
        .RST(rst_tx[SIDE]),
        .Q(tx_d0[egress])
      );

      ODDRX2F lane1_out (
        .D0(pattern[4]),
        .D1(pattern[5]),
        .D2(pattern[6]),
        .D3(pattern[7]),
        .ECLK(side_eclk[SIDE]),
        .SCLK(side_clk[SIDE]),
        .RST(rst_tx[SIDE]),
        .Q(tx_d1[egress])
      );
    end
  endgenerate

  // exercise the SRAM banks
  wire [1:0] sram_parity_core;

  genvar bank;
  generate
    for (bank = 0; bank < 2; bank = bank + 1) begin : sram
      reg  [18:0] address;
      reg  [35:0] write_data;
      reg         write_release;
      reg  [5:0]  release_chain;
      reg  [4:0]  control;
      (* syn_useioff *) reg [18:0] pin_address;
      (* syn_useioff *) reg [4:0]  pin_control;
      reg         parity;
      reg  [1:0]  parity_sync;
      wire        clock_pad;
      wire [35:0] dq_out;
      wire [35:0] dq_release;
      wire [35:0] dq_in;
      wire [35:0] dq_delayed;
      wire [35:0] rise_sample;
      wire [35:0] fall_sample;
      wire [35:0] delay_end;

      always @(posedge sram_clk or posedge rst_sram[bank])
        if (rst_sram[bank]) begin
          address <= 19'd0;
          write_data <= 36'd0;
          write_release <= 1'b1;
          control <= 5'b11111;
        end else begin
          address <= address + 19'd1;
          write_data <= {write_data[34:0], ~write_data[35] ^ address[bank]};
          write_release <= !address[2];
          control <= {address[7:4], ~address[3]};
        end

      // register the address and control pins in their I/O cells, as the PHY does
      always @(posedge sram_clk) begin
        pin_address <= address;
        pin_control <= control;
      end

      // carry the release along the pins, one register per group of six
      always @(posedge sram_clk)
        release_chain <= {release_chain[4:0], write_release};

      // carry the delay controls along the pins, as the PHY does
      reg [5:0] load_n_chain;
      reg [5:0] move_chain;
      always @(posedge sram_clk) begin
        load_n_chain <= {load_n_chain[4:0], !delay_load};
        move_chain <= {move_chain[4:0], delay_move};
      end

      // drive and capture each data pin in its I/O cell, as the PHY does
      genvar lane;
      for (lane = 0; lane < 36; lane = lane + 1) begin : dq_cell
        ODDRX1F data_out (
          .D0(write_data[lane]),
          .D1(write_data[lane]),
          .SCLK(sram_clk),
          .RST(1'b0),
          .Q(dq_out[lane])
        );

        // release each pin from the tristate register of its I/O cell, as the PHY does
        OFS1P3BX tristate (
          .SCLK(sram_clk),
          .PD(1'b0),
          .SP(1'b1),
          .D(release_chain[lane / 6]),
          .Q(dq_release[lane])
        );

        if (bank == 0) begin : pad_a
          BB pad (
            .I(dq_out[lane]),
            .T(dq_release[lane]),
            .O(dq_in[lane]),
            .B(sram_a_dq[lane])
          );
        end else begin : pad_b
          BB pad (
            .I(dq_out[lane]),
            .T(dq_release[lane]),
            .O(dq_in[lane]),
            .B(sram_b_dq[lane])
          );
        end

        DELAYF #(
          .DEL_MODE("USER_DEFINED"),
          .DEL_VALUE(0)
        ) delay (
          .A(dq_in[lane]),
          .LOADN(load_n_chain[lane / 6]),
          .MOVE(move_chain[lane / 6]),
          .DIRECTION(1'b0),
          .Z(dq_delayed[lane]),
          .CFLAG(delay_end[lane])
        );

        IDDRX1F capture (
          .D(dq_delayed[lane]),
          .SCLK(sram_clk),
          .RST(1'b0),
          .Q0(rise_sample[lane]),
          .Q1(fall_sample[lane])
        );
      end

      // fold the samples in registered stages, because the pins span a whole bank
      reg [35:0] lane_parity;
      reg [5:0]  group_parity;
      integer group;
      always @(posedge sram_clk) begin
        lane_parity <= rise_sample ^ fall_sample ^ delay_end;
        for (group = 0; group < 6; group = group + 1)
          group_parity[group] <= ^lane_parity[6*group +: 6];
        parity <= parity ^ (^group_parity);
      end

      always @(posedge core_clk or posedge rst_core)
        if (rst_core)
          parity_sync <= 2'b00;
        else
          parity_sync <= {parity_sync[0], parity};

      assign sram_parity_core[bank] = parity_sync[1];

      // forward the SRAM clock
      ODDRX1F clock_out (
        .D0(1'b1),
        .D1(1'b0),
        .SCLK(sram_clk),
        .RST(1'b0),
        .Q(clock_pad)
      );

      if (bank == 0) begin : pins_a
        assign sram_a_clk = clock_pad;
        assign sram_a_addr = pin_address;
        assign {sram_a_cen_n, sram_a_adv_n, sram_a_oe_n, sram_a_we_n, sram_a_ce_n} = pin_control;
      end else begin : pins_b
        assign sram_b_clk = clock_pad;
        assign sram_b_addr = pin_address;
        assign {sram_b_cen_n, sram_b_adv_n, sram_b_oe_n, sram_b_we_n, sram_b_ce_n} = pin_control;
      end
    end
  endgenerate

  // sample the host port
  reg [2:0] sclk_sync;
  reg [1:0] select_sync;
  reg [7:0] io_sync;
  reg [3:0] io_out;
  reg       io_enable;
  reg       irq;
  reg [5:0] status_out;

  always @(posedge core_clk or posedge rst_core)
    if (rst_core) begin
      sclk_sync <= 3'b000;
      select_sync <= 2'b11;
      io_sync <= 8'd0;
      command <= 16'd0;
      io_out <= 4'd0;
      io_enable <= 1'b0;
      irq <= 1'b0;
      status_out <= 6'd0;
    end else begin
      sclk_sync <= {sclk_sync[1:0], qspi_sclk};
      select_sync <= {select_sync[0], qspi_cs_n};
      io_sync <= {io_sync[3:0], qspi_io};

      // shift a command on each rising host clock
      if (!select_sync[1] && sclk_sync[1] && !sclk_sync[2])
        command <= {command[11:0], io_sync[7:4]};
      else if (select_sync[1])
        command <= 16'd0;

      io_out <= command[15:12] ^ {rx_in_reset[3:0] != 4'd0, tx_in_reset != 2'd0, sram_in_reset != 2'd0, plls_locked};
      io_enable <= !select_sync[1] && command[13];
      irq <= ^rx_parity_core ^ ^sram_parity_core;
      status_out <= {plls_locked, rx_in_reset[7:4] != 4'd0, ^rx_parity_core, ^sram_parity_core,
                     command[14], irq};
    end

  assign qspi_io = io_enable ? io_out : 4'bz;
  assign host_irq_n = ~irq;
  assign status = status_out;

  // move and load the SRAM input delays from the host
  reg [5:0] step_sync;

  always @(posedge sram_clk) begin
    step_sync <= {step_sync[3:0], command[15:14]};
    delay_move <= step_sync[2] & ~step_sync[4];
    delay_load <= step_sync[3] & ~step_sync[5];
  end

endmodule
