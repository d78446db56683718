// ---------------------------------------------------------------------------
//  bdm_spi_reset_tb.sv   SPI frame held open across the reset release
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module bdm_spi_reset_tb;

  import bdm_tb_pkg::*;

  localparam real         CORE_HALF_NS  = 4.3475;
  localparam real         MOSI_DELAY_NS = 10.0;
  localparam real         FRAME_GAP_NS  = 1000.0;
  localparam logic [31:0] OPEN_VALUE    = 32'h0000_0015;
  localparam logic [31:0] CHECK_VALUE   = 32'h0000_000A;

  // Pins
  logic        clk_core;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic        smp_clk;
  logic        smp_strobe;
  logic [11:0] smp_data;
  logic        msg_ready;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        pps;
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

  // ------------------------------------------------------------------------
  //  SPI frames
  // ------------------------------------------------------------------------

  // Clocks out the first edges bits of bits_out, MSB first, into a frame
  // whose spi_cs_n is already low, and samples spi_miso before each rising
  // edge.
  task automatic clock_bits(input logic [63:0] bits_out,
                            input int          edges,
                            output logic [63:0] bits_in);
    bits_in  = '0;
    spi_mosi = bits_out[63];
    #(SPI_HALF_NS);
    for (int bit_index = 0; bit_index < edges; bit_index++) begin
      bits_in  = {bits_in[62:0], spi_miso};
      spi_sclk = 1'b1;
      #(SPI_HALF_NS);
      spi_sclk = 1'b0;
      #(MOSI_DELAY_NS);
      spi_mosi = bits_out[62 - bit_index];
      #(SPI_HALF_NS - MOSI_DELAY_NS);
    end
  endtask

  task automatic close_frame();
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(FRAME_GAP_NS);
  endtask

  task automatic write_register(input logic [6:0] address, input logic [31:0] value);
    logic [63:0] bits_in;
    spi_cs_n = 1'b0;
    clock_bits({1'b1, address, value, 24'h0}, 40, bits_in);
    close_frame();
  endtask

  task automatic read_register(input logic [6:0] address, output logic [31:0] value);
    logic [63:0] bits_in;
    spi_cs_n = 1'b0;
    clock_bits({1'b0, address, 56'h0}, 48, bits_in);
    value = bits_in[31:0];
    close_frame();
  endtask

  // ------------------------------------------------------------------------
  //  Case
  // ------------------------------------------------------------------------

  int          edges;
  logic [2:0]  power_up_value;
  logic [2:0]  power_up_state;
  logic [2:0]  release_state;
  logic        armed_after;
  logic        spi_reset_after;
  logic        spi_cleared;
  logic [31:0] open_read;
  logic [31:0] check_read;
  logic [63:0] bits_in;
  string       result;

  function automatic logic [2:0] arming_state();
    return {dut.u_core.u_clock_reset.u_sync_cs.stage1,
            dut.u_core.u_clock_reset.u_sync_cs.stage2,
            dut.u_core.u_clock_reset.spi_armed};
  endfunction

  initial begin
    edges = 0;
    void'($value$plusargs("edges=%d", edges));

    clk_core   = 1'b0;
    rst_n      = 1'b1;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    smp_clk    = 1'b0;
    smp_strobe = 1'b0;
    smp_data   = 12'd0;
    msg_ready  = 1'b1;
    spi_sclk   = 1'b0;
    spi_cs_n   = 1'b0;
    spi_mosi   = 1'b0;
    pps        = 1'b0;

    // Power-up values of the registers without a reset are written
    // directly, because Verilator lost a forced stage2 at its release. They
    // are read back before the first clk_core edge.
    if ($value$plusargs("power_up=%b", power_up_value)) begin
      dut.u_core.u_clock_reset.u_sync_cs.stage1 = power_up_value[2];
      dut.u_core.u_clock_reset.u_sync_cs.stage2 = power_up_value[1];
      dut.u_core.u_clock_reset.spi_armed        = power_up_value[0];
    end

    // rst_n falls 1 ns after power-up, with no clk_core edge before it,
    // because Verilator clears an asynchronous reset only at its falling
    // edge. The chip clears on the level.
    #1.0;
    rst_n = 1'b0;
    #100.0;
    power_up_state = arming_state();

    // clk_core edges during the reset
    for (int edge_index = 0; edge_index < edges; edge_index++) begin
      clk_core = 1'b1;
      #(CORE_HALF_NS);
      clk_core = 1'b0;
      #(100.0 - CORE_HALF_NS);
    end

    // Release with the frame open
    release_state = arming_state();
    rst_n = 1'b1;
    #(3.0 * CORE_HALF_NS);
    fork
      forever begin
        clk_core = 1'b1;
        #(CORE_HALF_NS);
        clk_core = 1'b0;
        #(CORE_HALF_NS);
      end
    join_none
    repeat (16)
      @(posedge clk_core);
    armed_after     = dut.u_core.u_clock_reset.spi_armed;
    spi_reset_after = dut.u_core.rst_spi_n;
    spi_cleared     = (dut.u_core.u_spi.bit_count == 6'd0) && (dut.u_core.u_spi.frame_write == 1'b0)
                      && (dut.u_core.u_registers.irq_enable == 5'd0);

    // Rest of the open frame, a whole write
    clock_bits({1'b1, ADDR_IRQ_ENABLE, OPEN_VALUE, 24'h0}, 40, bits_in);
    close_frame();
    read_register(ADDR_IRQ_ENABLE, open_read);

    // Register and read path after the open frame
    write_register(ADDR_IRQ_ENABLE, CHECK_VALUE);
    read_register(ADDR_IRQ_ENABLE, check_read);

    if (!spi_cleared || check_read != CHECK_VALUE)
      result = "invalid";
    else if (open_read == 32'h0)
      result = "discarded";
    else if (open_read == OPEN_VALUE)
      result = "accepted";
    else
      result = "invalid";

    $display("edges %0d  power-up %03b  at release %03b  armed %b  rst_spi_n %b  cleared %b  open frame 0x%08h  check 0x%08h  %s",
             edges, power_up_state, release_state, armed_after, spi_reset_after, spi_cleared,
             open_read, check_read, result);
    $display("SPI-RESET %s", result);
    $finish;
  end

endmodule
