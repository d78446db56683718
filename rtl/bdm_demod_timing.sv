// ---------------------------------------------------------------------------
//  bdm_demod_timing.sv  burst timing constants derived from the registers
// ---------------------------------------------------------------------------

module bdm_demod_timing
  import bdm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  config_t     cfg,
  output logic [11:0] fgb_bit_last,
  output logic [11:0] fgb_half,
  output logic [3:0]  fgb_bit_log,
  output logic [11:0] fgb_half_last,
  output logic [11:0] fgb_quarter_last,
  output logic [11:0] fgb_three_quarter_last,
  output logic [11:0] fgb_window_b_last,
  output logic [1:0]  fgb_data_shift,
  output logic [2:0]  fgb_data_load,
  output logic [19:0] fgb_timeout,
  output logic [3:0]  sgb_chip_samples,
  output logic [8:0]  sgb_chips_last,
  output logic [3:0]  sgb_bit_log,
  output logic [3:0]  sgb_segment_log,
  output logic [6:0]  sgb_segment_mask,
  output logic [1:0]  sgb_data_shift,
  output logic [2:0]  sgb_data_load,
  output logic [2:0]  sgb_preamble_load,
  output logic [8:0]  sgb_preamble,
  output logic [8:0]  sgb_last_bit
);

  function automatic logic [3:0] floor_log2(input logic [11:0] value);
    floor_log2 = 4'd0;
    for (int i = 1; i < 12; i++) begin
      if (value[i]) begin
        floor_log2 = 4'(i);
      end
    end
  endfunction

  // FGB
  logic [3:0]  fgb_log;
  logic [3:0]  fgb_ceiling;

  assign fgb_log     = floor_log2(cfg.fgb_bit);
  assign fgb_ceiling = floor_log2(cfg.fgb_bit - 12'd1) + 4'd1;

  // The quarter bit is rounded down to a multiple of four samples, so that
  // every window edge stays on the four-sample grid of sample_index, where a
  // burst 16384 NCO units away cancels. At 8-sample bits it stays two
  // samples, so that the second grid and the middle window lie between the
  // first grid's edges.
  logic [11:0] fgb_quarter;

  assign fgb_quarter = (cfg.fgb_bit[11:4] == 8'd0) ? {2'b0, cfg.fgb_bit[11:2]} : {2'b0, cfg.fgb_bit[11:4], 2'b00};

  // SGB
  logic [3:0]  chip_samples;
  logic [11:0] bit_length;
  logic [3:0]  sgb_log;
  logic [3:0]  sgb_ceiling;
  logic [3:0]  segment_log;

  always_comb begin
    if (cfg.sgb_chip[3]) begin
      chip_samples = 4'd8;
      bit_length   = {cfg.sgb_chips_bit, 3'd0};
    end else if (cfg.sgb_chip[2]) begin
      chip_samples = 4'd4;
      bit_length   = {1'b0, cfg.sgb_chips_bit, 2'd0};
    end else begin
      chip_samples = 4'd2;
      bit_length   = {2'b0, cfg.sgb_chips_bit, 1'd0};
    end
  end

  assign sgb_log     = floor_log2(bit_length);
  assign sgb_ceiling = floor_log2(bit_length - 12'd1) + 4'd1;
  assign segment_log = (sgb_log > 4'd7) ? 4'd7 : sgb_log;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fgb_bit_last      <= '0;
      fgb_half          <= '0;
      fgb_bit_log       <= '0;
      fgb_half_last          <= '0;
      fgb_quarter_last       <= '0;
      fgb_three_quarter_last <= '0;
      fgb_window_b_last      <= '0;
      fgb_data_shift    <= '0;
      fgb_data_load     <= '0;
      fgb_timeout       <= '0;
      sgb_chip_samples  <= 4'd2;
      sgb_chips_last    <= '0;
      sgb_bit_log       <= '0;
      sgb_segment_log   <= '0;
      sgb_segment_mask  <= '0;
      sgb_data_shift    <= '0;
      sgb_data_load     <= '0;
      sgb_preamble_load <= '0;
      sgb_preamble      <= '0;
      sgb_last_bit      <= '0;
    end else begin
      fgb_bit_last      <= cfg.fgb_bit - 12'd1;
      fgb_half          <= {1'b0, cfg.fgb_bit[11:1]};
      fgb_bit_log       <= fgb_log;
      fgb_half_last          <= {1'b0, cfg.fgb_bit[11:1]} - 12'd1;
      fgb_quarter_last       <= fgb_quarter - 12'd1;
      fgb_three_quarter_last <= cfg.fgb_bit - fgb_quarter - 12'd1;
      fgb_window_b_last      <= {1'b0, cfg.fgb_bit[11:1]} + fgb_quarter - 12'd1;
      fgb_data_shift    <= (fgb_ceiling > 4'd8) ? 2'(fgb_ceiling - 4'd8) : 2'd0;
      fgb_data_load     <= (fgb_ceiling > 4'd8) ? 3'd7 : 3'(fgb_ceiling - 4'd1);
      fgb_timeout       <= {2'b00, cfg.fgb_carrier} + {4'd0, cfg.fgb_bit, 4'd0};
      sgb_chip_samples  <= chip_samples;
      sgb_chips_last    <= cfg.sgb_chips_bit - 9'd1;
      sgb_bit_log       <= sgb_log;
      sgb_segment_log   <= segment_log;
      sgb_segment_mask  <= 7'((8'd1 << segment_log) - 8'd1);
      sgb_data_shift    <= (sgb_ceiling > 4'd8) ? 2'(sgb_ceiling - 4'd8) : 2'd0;
      sgb_data_load     <= (sgb_ceiling > 4'd8) ? 3'd7 : 3'(sgb_ceiling - 4'd1);
      sgb_preamble_load <= 3'(segment_log - 4'd1);
      sgb_preamble      <= {1'b0, cfg.sgb_preamble};
      sgb_last_bit      <= {1'b0, cfg.sgb_preamble} + 9'd249;
    end
  end

endmodule
