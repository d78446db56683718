// ---------------------------------------------------------------------------
//  bdm_scan_tb.sv    shift a pattern through every scan chain
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

// Integrated clock gate, which the Liberty reader leaves without a model
module sg13g2_slgcp_1 (
  input  logic GATE,
  input  logic SCE,
  input  logic CLK,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK)
      enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule

module bdm_scan_tb;

  localparam int CHAINS = 8;

  logic        clk_core   = 1'b0;
  logic        rst_n      = 1'b1;
  logic        test_mode  = 1'b1;
  logic        scan_en    = 1'b1;
  logic        smp_clk    = 1'b0;
  logic        smp_strobe = 1'b0;
  logic [11:0] smp_data   = 12'd0;
  logic        msg_ready  = 1'b0;
  logic        spi_sclk   = 1'b0;
  logic        spi_cs_n   = 1'b1;
  logic        spi_mosi   = 1'b0;
  logic        pps        = 1'b0;
  wire         msg_clk;
  wire  [15:0] msg_data;
  wire         msg_valid;
  wire         spi_miso;
  wire         irq;

  bdm_chip dut (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .smp_clk    (smp_clk),
    .smp_strobe (smp_strobe),
    .smp_data   (smp_data),
    .msg_clk    (msg_clk),
    .msg_data   (msg_data),
    .msg_valid  (msg_valid),
    .msg_ready  (msg_ready),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .irq        (irq),
    .pps        (pps)
  );

  // Shift clock, 25 MHz
  always #20 clk_core = ~clk_core;

  // Shift cycles from scan in to scan out of each chain
  int delay [CHAINS];
  int longest;
  int cycles;

  // Pattern: one 16-bit LFSR per chain, seeded apart
  logic [15:0] lfsr [CHAINS];
  logic        pattern [CHAINS][];

  int compared [CHAINS];
  int errors;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("delay%0d=%%d", chain), delay[chain])) begin
        $display("SCAN FAIL no length for chain %0d", chain);
        $finish;
      end
      if (delay[chain] > longest)
        longest = delay[chain];
    end
    cycles = longest + 200;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      lfsr[chain] = 16'hACE1 ^ (16'h1F3D * (chain + 1));
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[chain][cycle] = lfsr[chain][0];
        lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
      end
    end

    // The loop counts the clock period and never waits on a clock edge.
    // With Verilator 5.046 a testbench wait on posedge clk_core shares one
    // edge detector with the netlist's negedge trigger, so a wait armed at
    // a falling edge swallows that edge and the falling-edge flops never load.
    errors = 0;
    #20;
    for (int cycle = 0; cycle < cycles; cycle++) begin

      // Scan out on msg_data[7:0], 5 ns after the rising edge
      #5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= delay[chain]) begin
          compared[chain]++;
          if (msg_data[chain] !== pattern[chain][cycle - delay[chain]]) begin
            errors++;
            if (errors <= 10)
              $display("chain %0d cycle %0d: scan out %b, expected %b", chain, cycle,
                       msg_data[chain], pattern[chain][cycle - delay[chain]]);
          end
        end
      end

      // Scan in on smp_data[7:0], 10 ns after the rising edge
      #5;
      for (int chain = 0; chain < CHAINS; chain++)
        smp_data[chain] = pattern[chain][cycle];
      #30;
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: %0d shift cycles, %0d bits compared", chain, delay[chain], compared[chain]);
    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL %0d wrong bits", errors);
    $finish;
  end

endmodule
