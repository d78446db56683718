// ---------------------------------------------------------------------------
//  bdm_demodulator.sv  sixteen burst contexts time-shared over two banks
// ---------------------------------------------------------------------------

module bdm_demodulator
  import bdm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  config_t     cfg,

  // Samples and time base
  input  logic        sample_valid,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  input  logic [31:0] sample_index,
  input  logic [31:0] pps_count,
  input  logic [26:0] pps_cycles,
  input  logic [26:0] pps_period,

  // Allocation
  input  logic        alloc_valid,
  output logic        alloc_ready,
  input  logic        alloc_type,
  input  logic [3:0]  alloc_context,
  input  logic [15:0] alloc_freq,
  input  logic [31:0] alloc_start_sample,
  input  logic [15:0] alloc_level,
  output logic [15:0] context_busy,

  // Records
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [31:0] rec_data,
  output logic        rec_last,

  output logic        demod_done,

  // FGB message starts, for the carrier detector's line blanking
  output logic        fgb_message_start,
  output logic [4:0]  fgb_message_channel,
  output logic        fgb_message_end,
  output logic [4:0]  fgb_end_channel,

  // Memory BIST
  input  logic        bist_mode,
  input  logic        bist_clear,
  input  logic        c0_bist_en,
  input  logic        c0_bist_men,
  input  logic        c0_bist_wen,
  input  logic        c0_bist_ren,
  input  logic [7:0]  c0_bist_addr,
  input  logic [63:0] c0_bist_din,
  output logic [63:0] c0_rdata,
  input  logic        c1_bist_en,
  input  logic        c1_bist_men,
  input  logic        c1_bist_wen,
  input  logic        c1_bist_ren,
  input  logic [7:0]  c1_bist_addr,
  input  logic [63:0] c1_bist_din,
  output logic [63:0] c1_rdata
);

  // -------------------------------------------------------------------------
  //  Sample intake
  // -------------------------------------------------------------------------

  // Local copies of bist_mode and bist_clear, which reach every unit; bist_mode
  // rises three cycles before the BIST enables, so one cycle of delay is allowed
  logic bist_hold;
  logic clear_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_hold  <= 1'b0;
      clear_held <= 1'b0;
    end else begin
      bist_hold  <= bist_mode;
      clear_held <= bist_clear;
    end
  end

  // Time stamp and index are taken with the sample, because the steps come later
  logic [63:0] stamp;
  logic [26:0] stamp_period;
  logic [31:0] latest_index;
  logic [31:0] next_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp        <= '0;
      stamp_period <= '0;
      latest_index <= '1;
      next_index   <= '0;
    end else begin
      next_index <= latest_index + 32'd1;
      if (sample_valid) begin
        stamp        <= {5'd0, pps_cycles, pps_count};
        stamp_period <= pps_period;
        latest_index <= sample_index;
      end
    end
  end

  logic [15:0][13:0] rotated_i;
  logic [15:0][13:0] rotated_q;
  logic              rotator_ready;

  bdm_demod_rotator u_rotator (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (sample_valid),
    .sample_i  (sample_i),
    .sample_q  (sample_q),
    .rotated_i (rotated_i),
    .rotated_q (rotated_q),
    .ready     (rotator_ready)
  );

  // -------------------------------------------------------------------------
  //  Timing constants
  // -------------------------------------------------------------------------

  logic [11:0] fgb_bit_last;
  logic [11:0] fgb_half;
  logic [3:0]  fgb_bit_log;
  logic [11:0] fgb_half_last;
  logic [11:0] fgb_quarter_last;
  logic [11:0] fgb_three_quarter_last;
  logic [11:0] fgb_window_b_last;
  logic [1:0]  fgb_data_shift;
  logic [2:0]  fgb_data_load;
  logic [19:0] fgb_timeout;
  logic [3:0]  sgb_chip_samples;
  logic [8:0]  sgb_chips_last;
  logic [3:0]  sgb_bit_log;
  logic [3:0]  sgb_segment_log;
  logic [6:0]  sgb_segment_mask;
  logic [1:0]  sgb_data_shift;
  logic [2:0]  sgb_data_load;
  logic [2:0]  sgb_preamble_load;
  logic [8:0]  sgb_preamble;
  logic [8:0]  sgb_last_bit;

  bdm_demod_timing u_timing (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg               (cfg),
    .fgb_bit_last      (fgb_bit_last),
    .fgb_half          (fgb_half),
    .fgb_bit_log       (fgb_bit_log),
    .fgb_half_last          (fgb_half_last),
    .fgb_quarter_last       (fgb_quarter_last),
    .fgb_three_quarter_last (fgb_three_quarter_last),
    .fgb_window_b_last      (fgb_window_b_last),
    .fgb_data_shift    (fgb_data_shift),
    .fgb_data_load     (fgb_data_load),
    .fgb_timeout       (fgb_timeout),
    .sgb_chip_samples  (sgb_chip_samples),
    .sgb_chips_last    (sgb_chips_last),
    .sgb_bit_log       (sgb_bit_log),
    .sgb_segment_log   (sgb_segment_log),
    .sgb_segment_mask  (sgb_segment_mask),
    .sgb_data_shift    (sgb_data_shift),
    .sgb_data_load     (sgb_data_load),
    .sgb_preamble_load (sgb_preamble_load),
    .sgb_preamble      (sgb_preamble),
    .sgb_last_bit      (sgb_last_bit)
  );

  // -------------------------------------------------------------------------
  //  Allocation
  // -------------------------------------------------------------------------

  logic        init_request;
  logic        init_grant;
  logic        init_written;
  logic        init_drop;
  logic [3:0]  init_context;
  logic        init_type;
  logic [15:0] init_frequency;
  logic [15:0] init_level;
  logic [11:0] init_count_a;
  logic [8:0]  init_count_b;
  logic [22:0] init_code_i;
  logic [22:0] init_code_q;

  bdm_demod_init u_init (
    .clk                (clk),
    .rst_n              (rst_n),
    .clear              (clear_held),
    .hold               (bist_hold),
    .alloc_valid        (alloc_valid),
    .alloc_ready        (alloc_ready),
    .alloc_type         (alloc_type),
    .alloc_context      (alloc_context),
    .alloc_freq         (alloc_freq),
    .alloc_start_sample (alloc_start_sample),
    .alloc_level        (alloc_level),
    .next_index         (next_index),
    .sgb_chip_samples   (sgb_chip_samples),
    .sgb_chips_last     (sgb_chips_last),
    .sgb_preamble       (sgb_preamble),
    .code_seed_i        (cfg.code_seed_i),
    .code_seed_q        (cfg.code_seed_q),
    .request            (init_request),
    .grant              (init_grant),
    .written            (init_written),
    .drop               (init_drop),
    .context_index      (init_context),
    .burst_type         (init_type),
    .frequency          (init_frequency),
    .level              (init_level),
    .count_a            (init_count_a),
    .count_b            (init_count_b),
    .code_i             (init_code_i),
    .code_q             (init_code_q)
  );

  // -------------------------------------------------------------------------
  //  Step engine: t0 to t6 of one context, or t2 to t6 of an initial write
  // -------------------------------------------------------------------------

  typedef enum logic [1:0] {
    SEQUENCE_IDLE,
    SEQUENCE_ROTATE,
    SEQUENCE_STEP
  } sequence_state_t;

  sequence_state_t sequence_state;
  logic [15:0]     step_mask;
  logic            engine_running;
  logic            engine_init;
  logic [2:0]      engine_cycle;
  logic [3:0]      engine_context;
  logic [15:0]     ready;
  logic [15:0]     finished;
  logic [15:0]     deferred;
  logic [3:0]      index_settling;

  // Next context of this sample
  logic [15:0] remaining;
  logic [3:0]  next_context;

  assign remaining = (sequence_state == SEQUENCE_ROTATE) ? (context_busy & ready & ~finished & ~deferred)
                                                          : step_mask;

  always_comb begin
    next_context = 4'd0;
    for (int k = 15; k >= 0; k--) begin
      if (remaining[k]) begin
        next_context = 4'(k);
      end
    end
  end

  logic engine_last;
  logic step_start;
  logic init_start;

  assign engine_last = engine_running && (engine_cycle == 3'd6);
  assign step_start  = !bist_hold && (remaining != 16'd0)
                       && (((sequence_state == SEQUENCE_ROTATE) && rotator_ready && !engine_running)
                           || ((sequence_state == SEQUENCE_STEP) && engine_last));
  // An initial write may also use the idle engine while the sample is
  // rotated, once the sample index has reached the init unit (four cycles).
  // Its context then waits for the next sample, which its counts expect.
  assign init_start  = init_request && !bist_hold && !sample_valid && !engine_running
                       && (index_settling == 4'd0)
                       && ((sequence_state == SEQUENCE_IDLE)
                           || ((sequence_state == SEQUENCE_ROTATE) && !rotator_ready));
  assign init_grant  = init_start;
  assign init_written = engine_last && engine_init;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_state <= SEQUENCE_IDLE;
      step_mask      <= '0;
      engine_running <= 1'b0;
      engine_init    <= 1'b0;
      engine_cycle   <= '0;
      engine_context <= '0;
      demod_done     <= 1'b0;
    end else if (clear_held) begin
      sequence_state <= SEQUENCE_IDLE;
      step_mask      <= '0;
      engine_running <= 1'b0;
      engine_init    <= 1'b0;
      demod_done     <= 1'b0;
    end else begin
      demod_done <= 1'b0;

      // Engine cycles
      if (engine_running) begin
        engine_cycle <= engine_cycle + 3'd1;
        if (engine_last) begin
          engine_running <= 1'b0;
        end
      end
      if (step_start) begin
        engine_running <= 1'b1;
        engine_init    <= 1'b0;
        engine_cycle   <= 3'd0;
        engine_context <= next_context;
        step_mask      <= remaining & ~(16'd1 << next_context);
      end else if (init_start) begin
        engine_running <= 1'b1;
        engine_init    <= 1'b1;
        engine_cycle   <= 3'd2;
        engine_context <= init_context;
      end

      // Sample sequence
      case (sequence_state)
        SEQUENCE_IDLE: begin
          if (sample_valid) begin
            sequence_state <= SEQUENCE_ROTATE;
          end
        end
        SEQUENCE_ROTATE: begin
          if (rotator_ready && !engine_running) begin
            if (remaining == 16'd0) begin
              sequence_state <= SEQUENCE_IDLE;
              demod_done     <= 1'b1;
            end else if (step_start) begin
              sequence_state <= SEQUENCE_STEP;
            end
          end
        end
        default: begin
          if (engine_last && !step_start) begin
            sequence_state <= SEQUENCE_IDLE;
            demod_done     <= 1'b1;
          end
        end
      endcase
    end
  end

  // Contexts written during the rotation, left out of this sample's steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_settling <= '0;
      deferred       <= '0;
    end else begin
      index_settling <= {index_settling[2:0], sample_valid};
      if (clear_held || (sequence_state == SEQUENCE_IDLE)) begin
        deferred <= '0;
      end else if (init_start) begin
        deferred[init_context] <= 1'b1;
      end
    end
  end

  // -------------------------------------------------------------------------
  //  Context step datapath
  // -------------------------------------------------------------------------

  logic [63:0] word_a;
  logic [63:0] word_b;
  logic [63:0] word_c;
  logic [63:0] word_d;
  logic [63:0] level_word;
  logic [63:0] bits_word;
  logic [2:0]  bits_index;
  logic        stamp_write;
  logic        level_write;
  logic        bits_write;
  logic        start_found;
  logic [4:0]  start_channel;
  logic        end_found;
  logic [4:0]  end_channel;
  logic [2:0]  step_mode;

  // Step strobes come from flops, because each one loads a hundred registers
  logic strobe_first;
  logic strobe_second;
  logic strobe_update;
  logic strobe_init;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_first  <= 1'b0;
      strobe_second <= 1'b0;
      strobe_update <= 1'b0;
      strobe_init   <= 1'b0;
    end else begin
      strobe_first  <= engine_running && !engine_init && (engine_cycle == 3'd1) && !clear_held;
      strobe_second <= engine_running && !engine_init && (engine_cycle == 3'd2) && !clear_held;
      strobe_update <= engine_running && !engine_init && (engine_cycle == 3'd3) && !clear_held;
      strobe_init   <= init_start && !clear_held;
    end
  end

  bdm_demod_step u_step (
    .clk               (clk),
    .rst_n             (rst_n),
    .capture_first     (strobe_first),
    .capture_second    (strobe_second),
    .update            (strobe_update),
    .init_load         (strobe_init),
    .c0_rdata          (c0_rdata),
    .c1_rdata          (c1_rdata),
    .rotated_i         (rotated_i),
    .rotated_q         (rotated_q),
    .fgb_bit_last      (fgb_bit_last),
    .fgb_half          (fgb_half),
    .fgb_bit_log       (fgb_bit_log),
    .fgb_half_last          (fgb_half_last),
    .fgb_quarter_last       (fgb_quarter_last),
    .fgb_three_quarter_last (fgb_three_quarter_last),
    .fgb_window_b_last      (fgb_window_b_last),
    .fgb_data_shift    (fgb_data_shift),
    .fgb_data_load     (fgb_data_load),
    .fgb_timeout       (fgb_timeout),
    .sgb_chip_samples  (sgb_chip_samples),
    .sgb_chips_last    (sgb_chips_last),
    .sgb_bit_log       (sgb_bit_log),
    .sgb_segment_log   (sgb_segment_log),
    .sgb_segment_mask  (sgb_segment_mask),
    .sgb_data_shift    (sgb_data_shift),
    .sgb_data_load     (sgb_data_load),
    .sgb_preamble_load (sgb_preamble_load),
    .sgb_preamble      (sgb_preamble),
    .sgb_last_bit      (sgb_last_bit),
    .init_type         (init_type),
    .init_frequency    (init_frequency),
    .init_count_a      (init_count_a),
    .init_count_b      (init_count_b),
    .init_code_i       (init_code_i),
    .init_code_q       (init_code_q),
    .init_level        (init_level),
    .sample_phase      (latest_index[1:0]),
    .word_a            (word_a),
    .word_b            (word_b),
    .word_c            (word_c),
    .word_d            (word_d),
    .level_word        (level_word),
    .bits_word         (bits_word),
    .bits_index        (bits_index),
    .stamp_write       (stamp_write),
    .level_write       (level_write),
    .bits_write        (bits_write),
    .start_found       (start_found),
    .start_channel     (start_channel),
    .end_found         (end_found),
    .end_channel       (end_channel),
    .mode              (step_mode)
  );

  // -------------------------------------------------------------------------
  //  Records
  // -------------------------------------------------------------------------

  logic       record_request;
  logic       record_bank;
  logic [3:0] record_word;
  logic       record_grant;
  logic [3:0] record_context;
  logic       record_free;

  assign record_grant = record_request && !engine_running && !bist_hold;

  bdm_demod_record u_record (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear_held),
    .hold          (bist_hold),
    .finished      (context_busy & finished),
    .fgb_bit       (cfg.fgb_bit),
    .request       (record_request),
    .request_bank  (record_bank),
    .request_word  (record_word),
    .grant         (record_grant),
    .c0_rdata      (c0_rdata),
    .c1_rdata      (c1_rdata),
    .context_index (record_context),
    .free          (record_free),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_data      (rec_data),
    .rec_last      (rec_last)
  );

  // -------------------------------------------------------------------------
  //  Context flags, kept in registers
  // -------------------------------------------------------------------------

  logic step_result;

  assign step_result = engine_running && !engine_init && (engine_cycle == 3'd5);

  // One pulse per FGB modulation start, with the channel of its frequency,
  // and one per FGB message end, with the channel that its start gave
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fgb_message_start   <= 1'b0;
      fgb_message_channel <= '0;
      fgb_message_end     <= 1'b0;
      fgb_end_channel     <= '0;
    end else begin
      fgb_message_start   <= step_result && start_found;
      fgb_message_channel <= start_channel;
      fgb_message_end     <= step_result && end_found;
      fgb_end_channel     <= end_channel;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_busy <= '0;
      ready        <= '0;
      finished     <= '0;
    end else if (clear_held) begin
      context_busy <= '0;
      ready        <= '0;
      finished     <= '0;
    end else begin
      if (alloc_valid && alloc_ready) begin
        context_busy[alloc_context] <= 1'b1;
      end
      if (init_written) begin
        ready[engine_context] <= 1'b1;
      end
      if (init_drop) begin
        context_busy[init_context] <= 1'b0;
      end
      if (step_result && step_mode == 3'd6) begin
        finished[engine_context] <= 1'b1;
      end
      if (step_result && step_mode == 3'd7) begin
        context_busy[engine_context] <= 1'b0;
        ready[engine_context]        <= 1'b0;
      end
      if (record_free) begin
        context_busy[record_context] <= 1'b0;
        ready[record_context]        <= 1'b0;
        finished[record_context]     <= 1'b0;
      end
    end
  end

  // -------------------------------------------------------------------------
  //  Context banks
  // -------------------------------------------------------------------------

  logic       c0_en;
  logic       c0_we;
  logic [3:0] c0_word;
  logic [63:0] c0_wdata;
  logic       c1_en;
  logic       c1_we;
  logic [3:0] c1_word;
  logic [63:0] c1_wdata;
  logic [3:0] bank_context;

  assign bank_context = engine_running ? engine_context : record_context;

  // C0: word A read t0, C read t1, stamp or level written t4 (stamp t3 at
  // allocation), A t5, C t6
  always_comb begin
    c0_en    = 1'b0;
    c0_we    = 1'b0;
    c0_word  = 4'd0;
    c0_wdata = word_a;
    if (engine_running) begin
      case (engine_cycle)
        3'd0: begin
          c0_en   = 1'b1;
          c0_word = 4'd0;
        end
        3'd1: begin
          c0_en   = 1'b1;
          c0_word = 4'd1;
        end
        3'd3: begin
          c0_en    = engine_init;
          c0_we    = 1'b1;
          c0_word  = 4'd2;
          c0_wdata = stamp;
        end
        3'd4: begin
          c0_en    = level_write || (stamp_write && !engine_init);
          c0_we    = 1'b1;
          c0_word  = (stamp_write && !engine_init) ? 4'd2 : 4'd3;
          c0_wdata = (stamp_write && !engine_init) ? stamp : level_word;
        end
        3'd5: begin
          c0_en    = 1'b1;
          c0_we    = 1'b1;
          c0_word  = 4'd0;
        end
        3'd6: begin
          c0_en    = 1'b1;
          c0_we    = 1'b1;
          c0_word  = 4'd1;
          c0_wdata = word_c;
        end
        default: begin
          c0_en = 1'b0;
        end
      endcase
    end else if (record_grant && !record_bank) begin
      c0_en   = 1'b1;
      c0_word = record_word;
    end
  end

  // C1: word D read t0, B read t1, message word or the pps period that goes
  // with a new stamp written t4, B t5, D t6
  always_comb begin
    c1_en    = 1'b0;
    c1_we    = 1'b0;
    c1_word  = 4'd0;
    c1_wdata = word_b;
    if (engine_running) begin
      case (engine_cycle)
        3'd0: begin
          c1_en   = 1'b1;
          c1_word = 4'd0;
        end
        3'd1: begin
          c1_en   = 1'b1;
          c1_word = 4'd1;
        end
        3'd4: begin
          c1_en    = (bits_write || stamp_write) && !engine_init;
          c1_we    = 1'b1;
          c1_word  = bits_write ? {1'b1, bits_index} : 4'd2;
          c1_wdata = bits_write ? bits_word : {37'd0, stamp_period};
        end
        3'd5: begin
          c1_en    = 1'b1;
          c1_we    = 1'b1;
          c1_word  = 4'd1;
        end
        3'd6: begin
          c1_en    = 1'b1;
          c1_we    = 1'b1;
          c1_word  = 4'd0;
          c1_wdata = word_d;
        end
        default: begin
          c1_en = 1'b0;
        end
      endcase
    end else if (record_grant && record_bank) begin
      c1_en   = 1'b1;
      c1_word = record_word;
    end
  end

  bdm_sram_sp #(
    .DEPTH (256),
    .WIDTH (64)
  ) u_ctx_c0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .en        (c0_en && !bist_hold),
    .we        (c0_we),
    .addr      ({bank_context, c0_word}),
    .wdata     (c0_wdata),
    .rdata     (c0_rdata),
    .bist_en   (c0_bist_en),
    .bist_men  (c0_bist_men),
    .bist_wen  (c0_bist_wen),
    .bist_ren  (c0_bist_ren),
    .bist_addr (c0_bist_addr),
    .bist_din  (c0_bist_din)
  );

  bdm_sram_sp #(
    .DEPTH (256),
    .WIDTH (64)
  ) u_ctx_c1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .en        (c1_en && !bist_hold),
    .we        (c1_we),
    .addr      ({bank_context, c1_word}),
    .wdata     (c1_wdata),
    .rdata     (c1_rdata),
    .bist_en   (c1_bist_en),
    .bist_men  (c1_bist_men),
    .bist_wen  (c1_bist_wen),
    .bist_ren  (c1_bist_ren),
    .bist_addr (c1_bist_addr),
    .bist_din  (c1_bist_din)
  );

endmodule
