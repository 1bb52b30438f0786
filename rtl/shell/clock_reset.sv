// Clocks and domain resets

module clock_reset (
  input  logic       clk_ref,

  output logic       clk_core,
  output logic       clk_sram,
  output logic       clk_sram_capture,
  output logic       clk_egress_edge,
  input  logic       clk_egress,
  input  logic       clk_ingress,

  input  logic [3:0] soft_reset,
  input  logic       ingress_locked,

  output logic       rst_ref,
  output logic       rst_qspi,
  output logic       rst_core,
  output logic       rst_sram,
  output logic       rst_egress,
  output logic       rst_ingress,
  output logic       gear_rst,
  output logic       gear_stop,
  output logic       egress_gear_rst,
  output logic       egress_gear_stop,
  output logic       egress_quiesce,

  output logic       core_lock,
  output logic       sram_lock,
  output logic       egress_lock,
  output logic       ingress_present,
  output logic       ingress_locked_ref,
  output logic       core_in_reset,
  output logic       egress_in_reset,
  output logic       ingress_in_reset,
  output logic       sram_in_reset,
  output logic       link_lost
);

  localparam int SOFT_CORE    = 0;
  localparam int SOFT_EGRESS  = 1;
  localparam int SOFT_INGRESS = 2;
  localparam int SOFT_SRAM    = 3;

  // Hold the reference domain for 16 cycles after configuration
  logic [3:0] power_on;
  logic       power_on_hold;

  initial begin
    power_on      = 4'd0;
    power_on_hold = 1'b1;
  end

  always_ff @(posedge clk_ref)
    if (power_on_hold) begin
      power_on      <= power_on + 4'd1;
      power_on_hold <= power_on != 4'd15;
    end

  reset_sync ref_reset (.clk(clk_ref), .rst_async(power_on_hold), .rst(rst_ref));

  // Release the QSPI domain with the reference domain
  // The QSPI clock only runs during a transfer, so it cannot release a
  // reset. The shift logic also clears on every chip select, and the host
  // must not start a transfer before the reference domain is up.
  assign rst_qspi = rst_ref;

  // Core PLL, 25 MHz / 5 x 18 = 90 MHz, VCO 630 MHz
  logic core_pll_lock, sram_pll_lock, egress_pll_lock;

  /* verilator lint_off PINCONNECTEMPTY */
  EHXPLLL #(
    .CLKI_DIV     (5),
    .CLKFB_DIV    (18),
    .CLKOP_DIV    (7),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOP_CPHASE (6),
    .CLKOP_FPHASE (0),
    .FEEDBK_PATH  ("CLKOP")
  ) core_pll (
    .CLKI (clk_ref), .CLKFB (clk_core),
    .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0), .PHASESTEP (1'b0), .PHASELOADREG (1'b0),
    .STDBY (1'b0), .PLLWAKESYNC (1'b0), .RST (1'b0),
    .ENCLKOP (1'b1), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .CLKOP (clk_core), .CLKOS (), .CLKOS2 (), .CLKOS3 (),
    .LOCK (core_pll_lock), .INTLOCK (), .REFCLK (), .CLKINTFB ()
  );

  // SRAM PLL, 25 MHz / 3 x 16 = 133.33 MHz, VCO 666.67 MHz
  // The capture clock lags by 1.25 VCO periods (1.875 ns, 90 degrees).
  EHXPLLL #(
    .CLKI_DIV     (3),
    .CLKFB_DIV    (16),
    .CLKOP_DIV    (5),
    .CLKOS_DIV    (5),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOS_ENABLE ("ENABLED"),
    .CLKOP_CPHASE (4),
    .CLKOP_FPHASE (0),
    .CLKOS_CPHASE (5),
    .CLKOS_FPHASE (2),
    .FEEDBK_PATH  ("CLKOP")
  ) sram_pll (
    .CLKI (clk_ref), .CLKFB (clk_sram),
    .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0), .PHASESTEP (1'b0), .PHASELOADREG (1'b0),
    .STDBY (1'b0), .PLLWAKESYNC (1'b0), .RST (1'b0),
    .ENCLKOP (1'b1), .ENCLKOS (1'b1), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .CLKOP (clk_sram), .CLKOS (clk_sram_capture), .CLKOS2 (), .CLKOS3 (),
    .LOCK (sram_pll_lock), .INTLOCK (), .REFCLK (), .CLKINTFB ()
  );

  // Egress PLL, 25 MHz x 12 = 300 MHz edge clock, VCO 600 MHz
  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (12),
    .CLKOP_DIV    (2),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOP_CPHASE (1),
    .CLKOP_FPHASE (0),
    .FEEDBK_PATH  ("CLKOP")
  ) egress_pll (
    .CLKI (clk_ref), .CLKFB (clk_egress_edge),
    .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0), .PHASESTEP (1'b0), .PHASELOADREG (1'b0),
    .STDBY (1'b0), .PLLWAKESYNC (1'b0), .RST (1'b0),
    .ENCLKOP (1'b1), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .CLKOP (clk_egress_edge), .CLKOS (), .CLKOS2 (), .CLKOS3 (),
    .LOCK (egress_pll_lock), .INTLOCK (), .REFCLK (), .CLKINTFB ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Bring the lock levels into the reference domain
  sync_bit core_lock_sync   (.clk(clk_ref), .rst(rst_ref), .d(core_pll_lock),   .q(core_lock));
  sync_bit sram_lock_sync   (.clk(clk_ref), .rst(rst_ref), .d(sram_pll_lock),   .q(sram_lock));
  sync_bit egress_lock_sync (.clk(clk_ref), .rst(rst_ref), .d(egress_pll_lock), .q(egress_lock));

  // Core and SRAM resets follow their PLL lock and soft-reset bit
  // Each synchronizer is set from one register that gathers its causes, so
  // no gate can pass a glitch into an asynchronous set.
  logic core_hold, sram_hold;

  always_ff @(posedge clk_ref or posedge rst_ref)
    if (rst_ref) begin
      core_hold <= 1'b1;
      sram_hold <= 1'b1;
    end else begin
      core_hold <= !core_lock || soft_reset[SOFT_CORE];
      sram_hold <= !sram_lock || soft_reset[SOFT_SRAM];
    end

  reset_sync core_reset (.clk(clk_core), .rst_async(core_hold), .rst(rst_core));
  reset_sync sram_reset (.clk(clk_sram), .rst_async(sram_hold), .rst(rst_sram));

  // Start the egress gearing 8 cycles after lock, then release the domain
  // The dividers and DDR cells leave reset while the edge clock is stopped,
  // and the edge clock starts two cycles later, so that every divider
  // starts on the same edge.
  logic [3:0] egress_settle;

  always_ff @(posedge clk_ref or posedge rst_ref)
    if (rst_ref)            egress_settle <= '0;
    else if (!egress_lock)  egress_settle <= '0;
    else if (egress_settle != 4'd10) egress_settle <= egress_settle + 4'd1;

  always_ff @(posedge clk_ref or posedge rst_ref)
    if (rst_ref) begin
      egress_gear_rst  <= 1'b1;
      egress_gear_stop <= 1'b1;
    end else begin
      egress_gear_rst  <= egress_settle < 4'd8;
      egress_gear_stop <= egress_settle < 4'd10;
    end

  // Delay a soft egress reset so that an open frame can be closed first
  logic [6:0] egress_soft_delay;

  always_ff @(posedge clk_ref or posedge rst_ref)
    if (rst_ref) egress_soft_delay <= '0;
    else         egress_soft_delay <= {egress_soft_delay[5:0], soft_reset[SOFT_EGRESS]};

  assign egress_quiesce = soft_reset[SOFT_EGRESS];

  // Gather the egress causes in one register
  // It loads the next state of the gearing reset, and its soft term is the
  // eighth stage of the delay, so it rises with the gearing reset and 8
  // cycles after the soft-reset bit. It falls one cycle after that bit.
  logic egress_hold;

  always_ff @(posedge clk_ref or posedge rst_ref)
    if (rst_ref) egress_hold <= 1'b1;
    else         egress_hold <= egress_settle < 4'd8
                                || (soft_reset[SOFT_EGRESS] && egress_soft_delay[6]);

  reset_sync egress_reset (.clk(clk_egress), .rst_async(egress_hold), .rst(rst_egress));

  // Watch the ingress word clock
  logic monitor_mask;

  clock_monitor monitor (
    .clk_ingress (clk_ingress),
    .clk_ref     (clk_ref),
    .rst_ref     (rst_ref),
    .mask        (monitor_mask),
    .present     (ingress_present)
  );

  sync_bit locked_sync (.clk(clk_ref), .rst(rst_ref), .d(ingress_locked), .q(ingress_locked_ref));

  // Sequence the ingress gearing
  // The gearing is restarted whenever the clock returns and whenever the
  // receiver has not locked 10 us after a restart. The monitor is masked
  // during the restart and 16 cycles after it, because CLKDIVF stops the
  // word clock while it is reset.
  typedef enum logic [1:0] {
    INGRESS_DOWN,
    INGRESS_RESTART,
    INGRESS_SETTLE,
    INGRESS_UP
  } ingress_state_t;

  localparam int RESTART_CYCLES = 8;
  localparam int SETTLE_CYCLES  = 16;
  localparam int LOCK_CYCLES    = 250;

  ingress_state_t ingress_state;
  logic [7:0]     ingress_timer;
  logic           locked_before;

  always_ff @(posedge clk_ref or posedge rst_ref)
    if (rst_ref) begin
      ingress_state <= INGRESS_DOWN;
      ingress_timer <= '0;
      locked_before <= 1'b0;
    end else begin
      ingress_timer <= ingress_timer + 8'd1;
      case (ingress_state)
        INGRESS_DOWN:
          if (ingress_present && !soft_reset[SOFT_INGRESS]) begin
            ingress_state <= INGRESS_RESTART;
            ingress_timer <= '0;
          end
        INGRESS_RESTART:
          if (ingress_timer == 8'(RESTART_CYCLES - 1)) begin
            ingress_state <= INGRESS_SETTLE;
            ingress_timer <= '0;
          end
        INGRESS_SETTLE:
          if (ingress_timer == 8'(SETTLE_CYCLES - 1)) begin
            ingress_state <= INGRESS_UP;
            ingress_timer <= '0;
          end
        default:
          if (ingress_locked_ref) ingress_timer <= '0;
          else if (ingress_timer == 8'(LOCK_CYCLES - 1)) begin
            ingress_state <= INGRESS_RESTART;
            ingress_timer <= '0;
          end
      endcase
      if (ingress_state == INGRESS_UP && (!ingress_present || soft_reset[SOFT_INGRESS]))
        ingress_state <= INGRESS_DOWN;
      locked_before <= ingress_state == INGRESS_UP && ingress_locked_ref;
    end

  // Register the gearing reset and stop, the stop ending two cycles later
  always_ff @(posedge clk_ref or posedge rst_ref)
    if (rst_ref) begin
      gear_rst  <= 1'b1;
      gear_stop <= 1'b1;
    end else begin
      gear_rst  <= ingress_state == INGRESS_RESTART;
      gear_stop <= ingress_state == INGRESS_RESTART
                   || (ingress_state == INGRESS_SETTLE && ingress_timer < 8'd2);
    end

  assign monitor_mask = ingress_state == INGRESS_RESTART || ingress_state == INGRESS_SETTLE;

  // Report a link loss once when a locked link goes down for any reason
  assign link_lost = locked_before && !(ingress_state == INGRESS_UP && ingress_locked_ref);

  // Hold the ingress domain until the gearing has restarted
  logic ingress_hold;

  always_ff @(posedge clk_ref or posedge rst_ref)
    if (rst_ref) ingress_hold <= 1'b1;
    else         ingress_hold <= !(ingress_state == INGRESS_UP && ingress_present && !soft_reset[SOFT_INGRESS]);

  reset_sync ingress_reset (.clk(clk_ingress), .rst_async(ingress_hold), .rst(rst_ingress));

  // Report each domain reset in the reference domain
  sync_bit #(.RESET_VALUE(1'b1)) core_state    (.clk(clk_ref), .rst(rst_ref), .d(rst_core),    .q(core_in_reset));
  sync_bit #(.RESET_VALUE(1'b1)) egress_state  (.clk(clk_ref), .rst(rst_ref), .d(rst_egress),  .q(egress_in_reset));
  sync_bit #(.RESET_VALUE(1'b1)) ingress_state_sync (.clk(clk_ref), .rst(rst_ref), .d(rst_ingress), .q(ingress_in_reset));
  sync_bit #(.RESET_VALUE(1'b1)) sram_state    (.clk(clk_ref), .rst(rst_ref), .d(rst_sram),    .q(sram_in_reset));

endmodule
