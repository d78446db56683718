// ---------------------------------------------------------------------------
//  bdm_chan_accuracy_tb.sv   channelizer outputs for a sample file
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module bdm_chan_accuracy_tb;

  localparam int MAX_SAMPLES   = 8192;
  localparam int SAMPLE_PERIOD = 374;

  // Clock and reset
  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #4.3475 clk = ~clk;

  // Unit under test
  logic               sample_valid = 1'b0;
  logic signed [11:0] sample_i     = '0;
  logic signed [11:0] sample_q     = '0;
  logic               chan_valid;
  logic        [4:0]  chan_index;
  logic signed [15:0] chan_re;
  logic signed [15:0] chan_im;
  logic               history_ready;
  logic               chan_done;
  logic        [31:0] h0_rdata;
  logic        [31:0] h1_rdata;

  bdm_channelizer dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_core_n    (rst_n),
    .scan_en       (1'b0),
    .bist_mode     (1'b0),
    .sample_valid  (sample_valid),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .chan_valid    (chan_valid),
    .chan_index    (chan_index),
    .chan_re       (chan_re),
    .chan_im       (chan_im),
    .history_ready (history_ready),
    .chan_done     (chan_done),
    .h0_bist_en    (1'b0),
    .h0_bist_men   (1'b0),
    .h0_bist_wen   (1'b0),
    .h0_bist_ren   (1'b0),
    .h0_bist_addr  (8'd0),
    .h0_bist_din   (32'd0),
    .h0_rdata      (h0_rdata),
    .h1_bist_en    (1'b0),
    .h1_bist_men   (1'b0),
    .h1_bist_wen   (1'b0),
    .h1_bist_ren   (1'b0),
    .h1_bist_addr  (8'd0),
    .h1_bist_din   (32'd0),
    .h1_rdata      (h1_rdata)
  );

  // Sample file, one {I, Q} word of 24 bits a line
  logic [23:0] samples [MAX_SAMPLES];
  string       sample_file;
  int          sample_count;
  int          last_sample = -1;
  int          outputs     = 0;

  // Channel outputs, tagged with the index of the newest sample
  always @(posedge clk) begin
    if (chan_valid) begin
      $display("CHAN %0d %0d %0d %0d", last_sample, chan_index, chan_re, chan_im);
      outputs = outputs + 1;
    end
  end

  initial begin
    if (!$value$plusargs("samples=%s", sample_file) || !$value$plusargs("count=%d", sample_count)) begin
      $fatal(1, "usage: +samples=FILE +count=N");
    end
    if (sample_count > MAX_SAMPLES) begin
      $fatal(1, "more than %0d samples", MAX_SAMPLES);
    end
    $readmemh(sample_file, samples, 0, sample_count - 1);

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    // One sample every 374 cycles, driven between clock edges
    for (int n = 0; n < sample_count; n++) begin
      @(negedge clk);
      sample_valid = 1'b1;
      sample_i     = samples[n][23:12];
      sample_q     = samples[n][11:0];
      last_sample  = n;
      @(negedge clk);
      sample_valid = 1'b0;
      repeat (SAMPLE_PERIOD - 2) @(negedge clk);
    end

    $display("DONE samples %0d outputs %0d", sample_count, outputs);
    $finish;
  end

endmodule
