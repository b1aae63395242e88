// Clocks and resets

module clock_reset (
  input  wire       ref_clk,
  input  wire       reset_n,
  input  wire [7:0] rx_clk,

  // reset requests, core domain
  input  wire       core_reset_request,
  input  wire [7:0] rx_reset_request,
  input  wire [7:0] link_reset_request,
  input  wire [1:0] tx_reset_request,
  input  wire [1:0] sram_reset_request,

  output wire       core_clk,
  output wire       sram_clk,
  output wire [1:0] tx_eclk,
  output wire [1:0] tx_clk,
  output wire       plls_locked,

  output wire       rst_core,
  output wire [7:0] rst_rx,
  output wire [1:0] rst_tx,
  output wire [1:0] rst_sram,

  // core domain views
  output wire [7:0] rx_in_reset,
  output wire [1:0] tx_in_reset,
  output wire [1:0] sram_in_reset
);

  wire [1:0]  edge_source;
  wire        left_lock;
  wire        right_lock;
  wire        sram_lock;
  wire [16:0] unused_outputs;

  // left PLL: left edge clock and core clock
  // The loop filter attributes are the ones ecppll writes. Without them nextpnr leaves the
  // charge pump and filter fields at zero.
  (* BEL = "X2/Y94/EHXPLL_LL", ICP_CURRENT = "12", LPF_RESISTOR = "8",
     MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(2),
    .CLKFB_DIV(5),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(3),
    .CLKOP_CPHASE(2),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(8),
    .CLKOS_CPHASE(7),
    .CLKOS_FPHASE(0),
    .DPHASE_SOURCE("DISABLED")
  ) left_pll (
    .CLKI(ref_clk),
    .CLKFB(edge_source[0]),
    .PHASESEL1(1'b0),
    .PHASESEL0(1'b0),
    .PHASEDIR(1'b0),
    .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0),
    .STDBY(1'b0),
    .PLLWAKESYNC(1'b0),
    .RST(1'b0),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .CLKOP(edge_source[0]),
    .CLKOS(core_clk),
    .CLKOS2(unused_outputs[0]),
    .CLKOS3(unused_outputs[1]),
    .LOCK(left_lock),
    .INTLOCK(unused_outputs[2]),
    .REFCLK(unused_outputs[3]),
    .CLKINTFB(unused_outputs[4])
  );

  // right PLL: right edge clock
  // Only a right-hand PLL reaches the bank 3 edge clocks over dedicated routing. Its reference
  // comes from the ref_clk pad through the fabric.
  (* BEL = "X124/Y94/EHXPLL_LR", ICP_CURRENT = "12", LPF_RESISTOR = "8",
     MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(2),
    .CLKFB_DIV(5),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(3),
    .CLKOP_CPHASE(2),
    .CLKOP_FPHASE(0),
    .DPHASE_SOURCE("DISABLED")
  ) right_pll (
    .CLKI(ref_clk),
    .CLKFB(edge_source[1]),
    .PHASESEL1(1'b0),
    .PHASESEL0(1'b0),
    .PHASEDIR(1'b0),
    .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0),
    .STDBY(1'b0),
    .PLLWAKESYNC(1'b0),
    .RST(1'b0),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .CLKOP(edge_source[1]),
    .CLKOS(unused_outputs[5]),
    .CLKOS2(unused_outputs[6]),
    .CLKOS3(unused_outputs[7]),
    .LOCK(right_lock),
    .INTLOCK(unused_outputs[8]),
    .REFCLK(unused_outputs[9]),
    .CLKINTFB(unused_outputs[10])
  );

  // SRAM PLL: sram_clk
  // The read data is captured in the I/O cells on sram_clk itself, so the PLL needs no phase port.
  (* BEL = "X1/Y4/EHXPLL_UL", ICP_CURRENT = "12", LPF_RESISTOR = "8",
     MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(2),
    .CLKFB_DIV(3),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(5),
    .CLKOP_CPHASE(4),
    .CLKOP_FPHASE(0),
    .DPHASE_SOURCE("DISABLED")
  ) sram_pll (
    .CLKI(ref_clk),
    .CLKFB(sram_clk),
    .PHASESEL1(1'b0),
    .PHASESEL0(1'b0),
    .PHASEDIR(1'b0),
    .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0),
    .STDBY(1'b0),
    .PLLWAKESYNC(1'b0),
    .RST(1'b0),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .CLKOP(sram_clk),
    .CLKOS(unused_outputs[11]),
    .CLKOS2(unused_outputs[12]),
    .CLKOS3(unused_outputs[13]),
    .LOCK(sram_lock),
    .INTLOCK(unused_outputs[14]),
    .REFCLK(unused_outputs[15]),
    .CLKINTFB(unused_outputs[16])
  );

  // board reset and lock
  wire hard_reset = ~reset_n | ~(left_lock & right_lock & sram_lock);

  reg [1:0] locked_sync;
  always @(posedge core_clk or posedge hard_reset)
    if (hard_reset)
      locked_sync <= 2'b00;
    else
      locked_sync <= {locked_sync[0], 1'b1};

  assign plls_locked = locked_sync[1];

  // synchronize the hard reset into the core domain
  reg [1:0] base_sync;
  always @(posedge core_clk or posedge hard_reset)
    if (hard_reset)
      base_sync <= 2'b11;
    else
      base_sync <= {base_sync[0], 1'b0};

  // capture the requests of the host port and the ingress links
  reg [20:0] request_seen;

  always @(posedge core_clk or posedge hard_reset)
    if (hard_reset)
      request_seen <= 21'd0;
    else
      request_seen <= {sram_reset_request, tx_reset_request, link_reset_request, rx_reset_request,
                       core_reset_request};

  // stretch every cause of reset to 16 core cycles
  // Causes are the hard reset, the core request, eight rx, two tx and two SRAM requests.
  wire [13:0] cause = {request_seen[20:17], request_seen[16:9] | request_seen[8:1], request_seen[0],
                       base_sync[1]};
  wire [13:0] cause_held;

  genvar index;
  generate
    for (index = 0; index < 14; index = index + 1) begin : stretch
      reg [3:0] count;
      reg       held;

      always @(posedge core_clk or posedge hard_reset)
        if (hard_reset) begin
          count <= 4'd15;
          held <= 1'b1;
        end else begin
          if (cause[index])
            count <= 4'd15;
          else if (count != 4'd0)
            count <= count - 4'd1;
          held <= cause[index] || count != 4'd0;
        end

      assign cause_held[index] = held;
    end
  endgenerate

  // combine the causes per domain
  wire      all_held = cause_held[0] | cause_held[1];
  reg       core_hold;
  reg [7:0] rx_hold;
  reg [1:0] tx_hold;
  reg [1:0] sram_hold;

  always @(posedge core_clk or posedge hard_reset)
    if (hard_reset) begin
      core_hold <= 1'b1;
      rx_hold <= 8'hff;
      tx_hold <= 2'b11;
      sram_hold <= 2'b11;
    end else begin
      core_hold <= all_held;
      rx_hold <= {8{all_held}} | cause_held[9:2];
      tx_hold <= {2{all_held}} | cause_held[11:10];
      sram_hold <= {2{all_held}} | cause_held[13:12];
    end

  // release the core domain
  reg [1:0] core_release;
  always @(posedge core_clk or posedge core_hold)
    if (core_hold)
      core_release <= 2'b11;
    else
      core_release <= {core_release[0], 1'b0};

  // Drive the core reset over a global network.
  // It reaches about 26,000 flip-flops, and on general routing it was the most congested net of the design.
  DCCA core_reset_buffer (
    .CLKI(core_release[1]),
    .CE  (1'b1),
    .CLKO(rst_core)
  );

  // release the ingress domains and report them to the core
  generate
    for (index = 0; index < 8; index = index + 1) begin : rx_domain
      reg [1:0] release_stages;
      reg [1:0] view_stages;

      always @(posedge rx_clk[index] or posedge rx_hold[index])
        if (rx_hold[index])
          release_stages <= 2'b11;
        else
          release_stages <= {release_stages[0], 1'b0};

      always @(posedge core_clk or posedge rx_hold[index])
        if (rx_hold[index])
          view_stages <= 2'b11;
        else
          view_stages <= {view_stages[0], release_stages[1]};

      assign rst_rx[index] = release_stages[1];
      assign rx_in_reset[index] = view_stages[1];
    end
  endgenerate

  // release the SRAM domains and report them to the core
  generate
    for (index = 0; index < 2; index = index + 1) begin : sram_domain
      reg [1:0] release_stages;
      reg [1:0] view_stages;

      always @(posedge sram_clk or posedge sram_hold[index])
        if (sram_hold[index])
          release_stages <= 2'b11;
        else
          release_stages <= {release_stages[0], 1'b0};

      always @(posedge core_clk or posedge sram_hold[index])
        if (sram_hold[index])
          view_stages <= 2'b11;
        else
          view_stages <= {view_stages[0], release_stages[1]};

      assign rst_sram[index] = release_stages[1];
      assign sram_in_reset[index] = view_stages[1];
    end
  endgenerate

  // restart each transmit side and report it to the core
  // The divider reset is released while the edge clock is stopped, and the edge clock restarts
  // afterwards, so every ODDRX2F of a side sees its edge and divided clocks start together.
  // Each phase lasts eight core cycles, which is 21 edge clock cycles.
  generate
    for (index = 0; index < 2; index = index + 1) begin : tx_side
      reg [4:0] count;
      reg       edge_stop;
      reg       divider_reset;
      reg       sequence_hold;
      reg [1:0] release_stages;
      reg [1:0] view_stages;

      always @(posedge core_clk or posedge tx_hold[index])
        if (tx_hold[index]) begin
          count <= 5'd0;
          edge_stop <= 1'b0;
          divider_reset <= 1'b1;
          sequence_hold <= 1'b1;
        end else begin
          if (count != 5'd31)
            count <= count + 5'd1;
          edge_stop <= count >= 5'd4 && count < 5'd20;
          divider_reset <= count < 5'd12;
          sequence_hold <= count < 5'd28;
        end

      ECLKSYNCB edge_sync (
        .ECLKI(edge_source[index]),
        .STOP(edge_stop),
        .ECLKO(tx_eclk[index])
      );

      CLKDIVF #(
        .GSR("DISABLED"),
        .DIV("2.0")
      ) divider (
        .CLKI(tx_eclk[index]),
        .RST(divider_reset),
        .ALIGNWD(1'b0),
        .CDIVX(tx_clk[index])
      );

      always @(posedge tx_clk[index] or posedge sequence_hold)
        if (sequence_hold)
          release_stages <= 2'b11;
        else
          release_stages <= {release_stages[0], 1'b0};

      always @(posedge core_clk or posedge tx_hold[index])
        if (tx_hold[index])
          view_stages <= 2'b11;
        else
          view_stages <= {view_stages[0], release_stages[1]};

      assign rst_tx[index] = release_stages[1];
      assign tx_in_reset[index] = view_stages[1];
    end
  endgenerate

endmodule
