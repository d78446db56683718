// ---------------------------------------------------------------------------
//  bdm_search_engine.sv      sample window and SGB preamble search
// ---------------------------------------------------------------------------

module bdm_search_engine
  import bdm_pkg::*;
#(
  parameter int LANES = 32
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_core_n,
  input  config_t           cfg,
  input  logic              bist_mode,
  input  logic              sample_valid,
  input  logic [11:0]       sample_i,
  input  logic [11:0]       sample_q,
  output logic              window_done,
  output logic              window_ready,
  output logic              sgb_detect,
  input  logic              sgb_ready,
  output logic [31:0]       sgb_start_sample,
  output logic [15:0]       sgb_freq,
  output logic [15:0]       sgb_level,
  output logic [5:0]        search_steps_inc,
  input  logic              w0_bist_en,
  input  logic              w0_a_bist_men,
  input  logic [8:0]        w0_a_bist_addr,
  input  logic [31:0]       w0_a_bist_din,
  input  logic              w0_b_bist_men,
  input  logic [8:0]        w0_b_bist_addr,
  output logic [31:0]       w0_rdata,
  input  logic              w1_bist_en,
  input  logic              w1_a_bist_men,
  input  logic [8:0]        w1_a_bist_addr,
  input  logic [31:0]       w1_a_bist_din,
  input  logic              w1_b_bist_men,
  input  logic [8:0]        w1_b_bist_addr,
  output logic [31:0]       w1_rdata,
  input  logic              w2_bist_en,
  input  logic              w2_a_bist_men,
  input  logic [8:0]        w2_a_bist_addr,
  input  logic [31:0]       w2_a_bist_din,
  input  logic              w2_b_bist_men,
  input  logic [8:0]        w2_b_bist_addr,
  output logic [31:0]       w2_rdata,
  input  logic              w3_bist_en,
  input  logic              w3_a_bist_men,
  input  logic [8:0]        w3_a_bist_addr,
  input  logic [31:0]       w3_a_bist_din,
  input  logic              w3_b_bist_men,
  input  logic [8:0]        w3_b_bist_addr,
  output logic [31:0]       w3_rdata
);

  localparam int OFFSETS    = LANES / 4;
  localparam int FANNED     = 4;
  localparam int COLUMN     = 5;
  localparam int SUMMED     = 6;
  localparam int INDEX_BITS = $clog2(OFFSETS);
  localparam int SUM_BITS   = 22;

  typedef struct packed {
    logic valid;
    logic first;
    logic last;
  } flags_t;

  flags_t            issue_flags;
  flags_t [SUMMED:1] stage_flags;

  // ------------------------------------------------------------------------
  //  Configuration
  // ------------------------------------------------------------------------

  // SEARCH_DWELL is clamped to 64..1024 so that a dwell reads only the
  // newest 1,024 samples and the peak picker finishes before the next one.
  logic [10:0] dwell_clamped;
  logic [1:0]  shift_decoded;

  always_comb begin
    if (cfg.search_dwell < 11'd64) begin
      dwell_clamped = 11'd64;
    end else if (cfg.search_dwell > 11'd1024) begin
      dwell_clamped = 11'd1024;
    end else begin
      dwell_clamped = cfg.search_dwell;
    end
  end

  always_comb begin
    case (cfg.sgb_chip)
      4'd4:    shift_decoded = 2'd1;
      4'd8:    shift_decoded = 2'd2;
      default: shift_decoded = 2'd0;
    endcase
  end

  logic        run;
  logic [8:0]  dwell_groups;
  logic [1:0]  chip_shift;
  logic [3:0]  level_shift;
  logic [11:0] tolerance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run          <= 1'b0;
      dwell_groups <= 9'd128;
      chip_shift   <= 2'd2;
      level_shift  <= 4'd9;
      tolerance    <= 12'd8;
    end else begin
      run          <= cfg.run;
      dwell_groups <= dwell_clamped[10:2];
      chip_shift   <= shift_decoded;
      tolerance    <= 12'd2 << shift_decoded;
      if (dwell_clamped[10]) begin
        level_shift <= 4'd10;
      end else if (dwell_clamped[9]) begin
        level_shift <= 4'd9;
      end else if (dwell_clamped[8]) begin
        level_shift <= 4'd8;
      end else if (dwell_clamped[7]) begin
        level_shift <= 4'd7;
      end else begin
        level_shift <= 4'd6;
      end
    end
  end

  // ------------------------------------------------------------------------
  //  Window write
  // ------------------------------------------------------------------------

  // Sample n goes to bank n mod 4 at word (n div 4) mod 512. sample_count
  // counts completed writes since reset and steps on with each write. Its
  // increment is formed ahead in two registered halves, which settle one
  // after the other, because writes come at least 374 cycles apart.
  // window_done follows every sample_valid, also when bist_mode suppresses
  // the write, so that the load monitor closes its measurement.
  logic [31:0] sample_count;
  logic [16:0] count_low_next;
  logic [15:0] count_high_next;
  logic        sample_taken;
  logic        write_pending;
  logic [8:0]  write_address;
  logic [31:0] write_word;
  logic [3:0]  bank_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count    <= '0;
      count_low_next  <= 17'd1;
      count_high_next <= '0;
      sample_taken    <= 1'b0;
      write_pending   <= 1'b0;
      write_word      <= '0;
      window_done     <= 1'b0;
    end else begin
      sample_taken    <= sample_valid;
      write_pending   <= sample_valid && !bist_mode;
      window_done     <= sample_taken;
      count_low_next  <= {1'b0, sample_count[15:0]} + 17'd1;
      count_high_next <= sample_count[31:16] + 16'(count_low_next[16]);
      if (sample_valid) begin
        write_word <= {4'b0, sample_i, 4'b0, sample_q};
      end
      if (write_pending) begin
        sample_count <= {count_high_next, count_low_next[15:0]};
      end
    end
  end

  assign write_address = sample_count[10:2];

  for (genvar bank = 0; bank < 4; bank++) begin : g_write
    assign bank_write[bank] = write_pending && (sample_count[1:0] == 2'(bank)) && !bist_mode;
  end

  // ------------------------------------------------------------------------
  //  Newest window
  // ------------------------------------------------------------------------

  // The newest window holds the newest complete groups of four samples. Its
  // length travels with it, so that a change of SEARCH_DWELL can never make
  // a dwell read past the newest written sample.
  logic [30:0] window_difference;
  logic [13:0] window_group;
  logic [8:0]  window_length;

  assign window_difference = {1'b0, sample_count[31:2]} - {22'b0, dwell_groups};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_group  <= '0;
      window_length <= 9'd128;
      window_ready  <= 1'b0;
    end else begin
      window_group  <= window_difference[13:0];
      window_length <= dwell_groups;
      window_ready  <= !window_difference[30];
    end
  end

  // ------------------------------------------------------------------------
  //  Start groups
  // ------------------------------------------------------------------------

  // The search walks the start sample axis in groups of OFFSETS starts half
  // a chip apart: a group starting at sample p covers p, p + SGB_CHIP/2, up
  // to p + span. A sweep runs the group through all Doppler bins, and every
  // dwell reads the newest complete window when it is planned, which starts
  // at or after p + span. The next sweep moves on to the next group, p +
  // OFFSETS * SGB_CHIP/2, once the newest window has reached that group's
  // last start; until then the group is swept again. The window may run at
  // most one group and 12 samples past the group's last start, which bounds
  // the code preload. Beyond that the search skips ahead to the group that
  // ends at the newest window.
  //
  // Groups and windows are tracked by their low 16 bits. They lie at most
  // about 1,100 samples behind the write count, so differences of 16-bit
  // positions never wrap.
  logic [15:0] group_step;
  logic [15:0] span;
  logic [15:0] lead_limit;
  logic [15:0] issue_group;
  logic [15:0] following_group;
  logic [15:0] newest_window;
  logic [15:0] newest_group;
  logic [8:0]  newest_address;
  logic [8:0]  newest_length;
  logic [8:0]  lead_address;
  logic [8:0]  lead_length;
  logic [15:0] lead_group;
  logic [15:0] following_lead;
  logic [15:0] current_lead;
  logic        following_ready;
  logic        following_stale;
  logic        current_stale;

  assign newest_window = {window_group, 2'b00};

  // The newest window's address and group, and then the leads and the
  // window they were taken from, are registered in pairs, so that a window
  // completed in between cannot mix into a plan.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_step      <= '0;
      span            <= '0;
      lead_limit      <= '0;
      newest_group    <= '0;
      newest_address  <= '0;
      newest_length   <= 9'd128;
      following_group <= '0;
      lead_address    <= '0;
      lead_length     <= 9'd128;
      lead_group      <= '0;
      following_lead  <= '0;
      current_lead    <= '0;
    end else begin
      group_step      <= 16'(OFFSETS) << chip_shift;
      span            <= 16'(OFFSETS - 1) << chip_shift;
      lead_limit      <= (16'(OFFSETS) << chip_shift) + 16'd12;
      newest_group    <= newest_window - span;
      newest_address  <= newest_window[10:2];
      newest_length   <= window_length;
      following_group <= issue_group + group_step;
      lead_address    <= newest_address;
      lead_length     <= newest_length;
      lead_group      <= newest_group;
      following_lead  <= newest_group - following_group;
      current_lead    <= newest_group - issue_group;
    end
  end

  assign following_ready = !following_lead[15];
  assign following_stale = following_ready && (following_lead > lead_limit);
  assign current_stale   = current_lead[15] || (current_lead > lead_limit);

  // ------------------------------------------------------------------------
  //  Dwell sequencer
  // ------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE      = 2'd0,
    PRIMING   = 2'd1,
    SEARCHING = 2'd2
  } sequence_t;

  sequence_t   sequence_state;
  logic        halted;
  logic        allowed;
  logic        prime_start;
  logic        prime_started;
  logic        start_dwell;
  logic        issue_load;
  logic        priming_done;
  logic        preload_ready;
  logic [7:0]  read_left;
  logic [8:0]  read_address;
  logic        bank_read;
  logic [7:0]  issue_bin;
  logic [15:0] issue_freq;
  logic        issue_sweep_end;

  // The next dwell is planned four cycles into the current one, when the
  // group arithmetic has settled, and the code preload starts from that
  // plan a cycle later.
  logic [15:0] next_group;
  logic [8:0]  next_address;
  logic [5:0]  next_offset;
  logic [7:0]  next_last;
  logic [7:0]  next_bin;
  logic [15:0] next_freq;
  logic        next_sweep_end;
  logic        plan_now;
  logic [8:0]  bin_following;

  assign prime_start   = allowed && (sequence_state == IDLE);
  assign start_dwell   = allowed && issue_load;
  assign bank_read     = issue_flags.valid && !bist_mode;
  assign plan_now      = stage_flags[FANNED].first;
  assign bin_following = {1'b0, issue_bin} + 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      halted        <= 1'b0;
      allowed       <= 1'b0;
      prime_started <= 1'b0;
      priming_done  <= 1'b0;
    end else begin
      halted        <= halted || bist_mode;
      allowed       <= run && window_ready && !halted && !bist_mode;
      prime_started <= prime_start;
      priming_done  <= (sequence_state == PRIMING) && preload_ready && !prime_started && !priming_done;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_group     <= '0;
      next_address   <= '0;
      next_offset    <= '0;
      next_last      <= '0;
      next_bin       <= '0;
      next_freq      <= '0;
      next_sweep_end <= 1'b0;
    end else if (prime_start) begin
      next_group     <= newest_group;
      next_address   <= newest_address;
      next_offset    <= '0;
      next_last      <= 8'(newest_length - 9'd1);
      next_bin       <= '0;
      next_freq      <= cfg.doppler_base;
      next_sweep_end <= cfg.doppler_bins <= 8'd1;
    end else if (plan_now) begin
      if (!issue_sweep_end) begin
        next_bin       <= bin_following[7:0];
        next_freq      <= issue_freq + cfg.doppler_step;
        next_sweep_end <= bin_following >= 9'(cfg.doppler_bins) - 9'd1;
        if (!current_stale) begin
          next_address <= lead_address;
          next_last    <= 8'(lead_length - 9'd1);
          next_offset  <= current_lead[5:0];
        end
      end else begin
        next_bin       <= '0;
        next_freq      <= cfg.doppler_base;
        next_sweep_end <= cfg.doppler_bins <= 8'd1;
        next_address   <= lead_address;
        next_last      <= 8'(lead_length - 9'd1);
        if (following_stale || (!following_ready && current_stale)) begin
          next_group  <= lead_group;
          next_offset <= '0;
        end else if (following_ready) begin
          next_group  <= following_group;
          next_offset <= following_lead[5:0];
        end else begin
          next_offset <= current_lead[5:0];
        end
      end
    end
  end

  // The read flags are registered ahead of their cycle, because they fan
  // out to the NCO, the descriptors and the control pipeline. The dwell
  // registers load at every possible start, whether or not the dwell then
  // starts, which keeps the start decision off their enables.
  assign issue_load = issue_flags.last || priming_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_state <= IDLE;
      issue_flags    <= '0;
      read_left      <= '0;
      read_address   <= '0;
    end else begin
      if (prime_start) begin
        sequence_state <= PRIMING;
      end else if (start_dwell) begin
        sequence_state <= SEARCHING;
        issue_flags    <= '{valid: 1'b1, first: 1'b1, last: 1'b0};
        read_left      <= next_last;
        read_address   <= next_address;
      end else if (issue_flags.last || ((sequence_state == PRIMING) && !allowed)) begin
        sequence_state <= IDLE;
        issue_flags    <= '0;
      end else if (issue_flags.valid) begin
        issue_flags.first <= 1'b0;
        issue_flags.last  <= read_left == 8'd1;
        read_left         <= read_left - 1'b1;
        read_address      <= read_address + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_group     <= '0;
      issue_bin       <= '0;
      issue_freq      <= '0;
      issue_sweep_end <= 1'b0;
    end else if (issue_load) begin
      issue_group     <= next_group;
      issue_bin       <= next_bin;
      issue_freq      <= next_freq;
      issue_sweep_end <= next_sweep_end;
    end
  end

  // ------------------------------------------------------------------------
  //  Window banks
  // ------------------------------------------------------------------------

  logic [3:0][31:0] bank_rdata;

  bdm_sram_tp #(
    .DEPTH (512),
    .WIDTH (32)
  ) u_bank_w0 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .a_en        (bank_write[0]),
    .a_addr      (write_address),
    .a_wdata     (write_word),
    .b_en        (bank_read),
    .b_addr      (read_address),
    .b_rdata     (bank_rdata[0]),
    .bist_en     (w0_bist_en),
    .a_bist_men  (w0_a_bist_men),
    .a_bist_addr (w0_a_bist_addr),
    .a_bist_din  (w0_a_bist_din),
    .b_bist_men  (w0_b_bist_men),
    .b_bist_addr (w0_b_bist_addr)
  );

  bdm_sram_tp #(
    .DEPTH (512),
    .WIDTH (32)
  ) u_bank_w1 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .a_en        (bank_write[1]),
    .a_addr      (write_address),
    .a_wdata     (write_word),
    .b_en        (bank_read),
    .b_addr      (read_address),
    .b_rdata     (bank_rdata[1]),
    .bist_en     (w1_bist_en),
    .a_bist_men  (w1_a_bist_men),
    .a_bist_addr (w1_a_bist_addr),
    .a_bist_din  (w1_a_bist_din),
    .b_bist_men  (w1_b_bist_men),
    .b_bist_addr (w1_b_bist_addr)
  );

  bdm_sram_tp #(
    .DEPTH (512),
    .WIDTH (32)
  ) u_bank_w2 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .a_en        (bank_write[2]),
    .a_addr      (write_address),
    .a_wdata     (write_word),
    .b_en        (bank_read),
    .b_addr      (read_address),
    .b_rdata     (bank_rdata[2]),
    .bist_en     (w2_bist_en),
    .a_bist_men  (w2_a_bist_men),
    .a_bist_addr (w2_a_bist_addr),
    .a_bist_din  (w2_a_bist_din),
    .b_bist_men  (w2_b_bist_men),
    .b_bist_addr (w2_b_bist_addr)
  );

  bdm_sram_tp #(
    .DEPTH (512),
    .WIDTH (32)
  ) u_bank_w3 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .a_en        (bank_write[3]),
    .a_addr      (write_address),
    .a_wdata     (write_word),
    .b_en        (bank_read),
    .b_addr      (read_address),
    .b_rdata     (bank_rdata[3]),
    .bist_en     (w3_bist_en),
    .a_bist_men  (w3_a_bist_men),
    .a_bist_addr (w3_a_bist_addr),
    .a_bist_din  (w3_a_bist_din),
    .b_bist_men  (w3_b_bist_men),
    .b_bist_addr (w3_b_bist_addr)
  );

  assign w0_rdata = bank_rdata[0];
  assign w1_rdata = bank_rdata[1];
  assign w2_rdata = bank_rdata[2];
  assign w3_rdata = bank_rdata[3];

  // ------------------------------------------------------------------------
  //  Control pipeline
  // ------------------------------------------------------------------------

  // Stage 2 meets the bank outputs. The rotators, the fan-out register and
  // the column registers in front of the lanes follow, and the sums of a
  // dwell are complete in stage SUMMED.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_flags <= '0;
    end else begin
      stage_flags <= {stage_flags[SUMMED-1:1], issue_flags};
    end
  end

  // ------------------------------------------------------------------------
  //  Doppler NCO
  // ------------------------------------------------------------------------

  // Each column phase starts at c*F and steps by 4F a read. The phases carry
  // an offset of 0x1000, half an octant, so that the top three bits round
  // to the nearest octant.
  logic [15:0]      freq_double;
  logic [15:0]      freq_triple;
  logic [15:0]      phase_step;
  logic [3:0][15:0] phase;
  logic [3:0][2:0]  octant;

  assign freq_double = {issue_freq[14:0], 1'b0};
  assign freq_triple = issue_freq + freq_double;
  assign phase_step  = {issue_freq[13:0], 2'b00};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase  <= '0;
      octant <= '0;
    end else begin
      if (issue_flags.first) begin
        phase[0] <= 16'h1000;
        phase[1] <= 16'h1000 + issue_freq;
        phase[2] <= 16'h1000 + freq_double;
        phase[3] <= 16'h1000 + freq_triple;
      end else if (issue_flags.valid) begin
        for (int column = 0; column < 4; column++) begin
          phase[column] <= phase[column] + phase_step;
        end
      end
      for (int column = 0; column < 4; column++) begin
        octant[column] <= phase[column][15:13];
      end
    end
  end

  // ------------------------------------------------------------------------
  //  Rotators and fan-out
  // ------------------------------------------------------------------------

  logic [3:0][11:0] rotated_i;
  logic [3:0][11:0] rotated_q;
  logic [3:0]       rotated_negate_i;
  logic [3:0]       rotated_negate_q;
  logic [3:0][11:0] fan_i;
  logic [3:0][11:0] fan_q;
  logic [3:0]       fan_negate_i;
  logic [3:0]       fan_negate_q;
  logic [3:0][11:0] column_i;
  logic [3:0][11:0] column_q;

  for (genvar column = 0; column < 4; column++) begin : g_column
    bdm_doppler_rotator u_rotator (
      .clk      (clk),
      .rst_n    (rst_n),
      .in_i     (bank_rdata[column][27:16]),
      .in_q     (bank_rdata[column][11:0]),
      .octant   (octant[column]),
      .out_i    (rotated_i[column]),
      .out_q    (rotated_q[column]),
      .negate_i (rotated_negate_i[column]),
      .negate_q (rotated_negate_q[column])
    );
  end

  // Idle columns carry zeros, so the lanes hold still. The rotator's
  // negations travel to the lanes' chip signs instead of the samples.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fan_i        <= '0;
      fan_q        <= '0;
      fan_negate_i <= '0;
      fan_negate_q <= '0;
      column_i     <= '0;
      column_q     <= '0;
    end else begin
      fan_i        <= rotated_i;
      fan_q        <= rotated_q;
      fan_negate_i <= rotated_negate_i;
      fan_negate_q <= rotated_negate_q;
      column_i     <= stage_flags[FANNED].valid ? fan_i : '0;
      column_q     <= stage_flags[FANNED].valid ? fan_q : '0;
    end
  end

  // ------------------------------------------------------------------------
  //  Code register
  // ------------------------------------------------------------------------

  logic [LANES-1:0] lane_chip;

  bdm_code_generator #(
    .LANES (LANES)
  ) u_code (
    .clk            (clk),
    .rst_n          (rst_n),
    .seed           (cfg.code_seed_i),
    .chip_shift     (chip_shift),
    .preload_start  (prime_started || stage_flags[COLUMN].first),
    .preload_offset (next_offset),
    .preload_ready  (preload_ready),
    .load           (stage_flags[FANNED-1].first),
    .advance        (stage_flags[FANNED-1].valid),
    .lane_chip      (lane_chip)
  );

  // ------------------------------------------------------------------------
  //  Lanes
  // ------------------------------------------------------------------------

  // A restart ends a dwell and starts the next one in the same cycle: the
  // finished sums move to the hold registers and the accumulators load the
  // first sample. After the last dwell before a pause they load zeros. Every
  // lane gets its signs and restart in six flops of its own, coded so that
  // synthesis keeps them apart (see bdm_correlator_lane). A lane's sign is
  // its chip XOR the rotator's negation for its column.
  logic                           restart;
  logic [LANES-1:0]               sign_i;
  logic [LANES-1:0]               sign_q;
  logic [LANES-1:0]               lane_negative_i;
  logic [LANES-1:0]               lane_negative_q;
  logic [LANES-1:0]               lane_clear_i;
  logic [LANES-1:0]               lane_clear_q;
  logic [LANES-1:0]               lane_transfer_i;
  logic [LANES-1:0]               lane_transfer_q;
  logic [LANES+3:0][SUM_BITS-1:0] hold_i;
  logic [LANES+3:0][SUM_BITS-1:0] hold_q;

  assign restart = stage_flags[FANNED].first || stage_flags[COLUMN].last;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_sign
    assign sign_i[lane] = lane_chip[lane] ^ fan_negate_i[lane % 4];
    assign sign_q[lane] = lane_chip[lane] ^ fan_negate_q[lane % 4];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_negative_i  <= '0;
      lane_negative_q  <= '1;
      lane_clear_i     <= '0;
      lane_clear_q     <= '0;
      lane_transfer_i  <= '1;
      lane_transfer_q  <= '1;
      search_steps_inc <= '0;
    end else begin
      lane_negative_i  <= sign_i;
      lane_negative_q  <= sign_q;
      lane_clear_i     <= sign_i ^ {LANES{restart}};
      lane_clear_q     <= ~(sign_q ^ {LANES{restart}});
      lane_transfer_i  <= sign_i ^ {LANES{restart}};
      lane_transfer_q  <= ~(sign_q ^ {LANES{restart}});
      search_steps_inc <= stage_flags[FANNED].valid ? 6'(LANES) : 6'd0;
    end
  end

  assign hold_i[LANES+3:LANES] = '0;
  assign hold_q[LANES+3:LANES] = '0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    bdm_correlator_lane #(
      .SAMPLE_BITS (12),
      .SUM_BITS    (SUM_BITS)
    ) u_lane (
      .clk              (clk),
      .rst_n            (rst_n),
      .sample_i         (column_i[lane % 4]),
      .sample_q         (column_q[lane % 4]),
      .negative_i       (lane_negative_i[lane]),
      .negative_q       (lane_negative_q[lane]),
      .clear_coded_i    (lane_clear_i[lane]),
      .clear_coded_q    (lane_clear_q[lane]),
      .transfer_coded_i (lane_transfer_i[lane]),
      .transfer_coded_q (lane_transfer_q[lane]),
      .hold_in_i        (hold_i[lane + 4]),
      .hold_in_q        (hold_q[lane + 4]),
      .hold_i           (hold_i[lane]),
      .hold_q           (hold_q[lane])
    );
  end

  // ------------------------------------------------------------------------
  //  Dwell descriptors
  // ------------------------------------------------------------------------

  // A dwell's group, frequency and sweep end follow its sums: taken at the
  // last read and again at the transfer. The second copy lasts until the
  // next transfer, which comes after the peak of this dwell is out. A dwell
  // after which the search stops also ends its sweep, and is marked final.
  logic [11:0]           done_group;
  logic [15:0]           done_freq;
  logic                  done_sweep_end;
  logic                  done_final;
  logic [11:0]           pick_group;
  logic [15:0]           pick_freq;
  logic                  pick_sweep_end;
  logic                  pick_final;
  logic                  pick_valid;
  logic [INDEX_BITS-1:0] pick_step;
  logic                  pick_first;
  logic                  pick_last;

  assign pick_first = pick_valid && (pick_step == '0);
  assign pick_last  = pick_valid && (pick_step == INDEX_BITS'(OFFSETS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_group     <= '0;
      done_freq      <= '0;
      done_sweep_end <= 1'b0;
      done_final     <= 1'b0;
      pick_group     <= '0;
      pick_freq      <= '0;
      pick_sweep_end <= 1'b0;
      pick_final     <= 1'b0;
      pick_valid     <= 1'b0;
      pick_step      <= '0;
    end else begin
      if (issue_flags.valid && (read_left == 8'd0)) begin
        done_group     <= issue_group[11:0];
        done_freq      <= issue_freq;
        done_sweep_end <= issue_sweep_end || !start_dwell;
        done_final     <= !start_dwell;
      end
      if (stage_flags[SUMMED].last) begin
        pick_group     <= done_group;
        pick_freq      <= done_freq;
        pick_sweep_end <= done_sweep_end;
        pick_final     <= done_final;
        pick_valid     <= 1'b1;
        pick_step      <= '0;
      end else if (pick_valid) begin
        pick_valid <= !pick_last;
        pick_step  <= pick_step + 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------
  //  Peak picker
  // ------------------------------------------------------------------------

  logic                  peak_valid;
  logic                  peak_hit;
  logic [INDEX_BITS-1:0] peak_index;
  logic [SUM_BITS:0]     peak_magnitude;

  bdm_peak_picker #(
    .SUM_BITS   (SUM_BITS),
    .INDEX_BITS (INDEX_BITS)
  ) u_peak (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (pick_valid),
    .in_first         (pick_first),
    .in_last          (pick_last),
    .part_i           (hold_i[3:0]),
    .part_q           (hold_q[3:0]),
    .threshold        (cfg.search_thresh),
    .result_valid     (peak_valid),
    .result_hit       (peak_hit),
    .result_index     (peak_index),
    .result_magnitude (peak_magnitude)
  );

  // ------------------------------------------------------------------------
  //  One report per burst
  // ------------------------------------------------------------------------

  // Hypothesis h of a dwell in the group starting at p tests a burst that
  // started at p + (OFFSETS - 1 - h) half chips.
  bdm_search_tracker #(
    .CANDIDATES (2),
    .RECENT     (2),
    .OFFSETS    (OFFSETS),
    .INDEX_BITS (INDEX_BITS)
  ) u_tracker (
    .clk              (clk),
    .rst_n            (rst_n),
    .peak_valid       (peak_valid && !halted),
    .peak_hit         (peak_hit),
    .peak_index       (peak_index),
    .peak_magnitude   (peak_magnitude),
    .sample_count     (sample_count),
    .dwell_group      (pick_group),
    .dwell_freq       (pick_freq),
    .dwell_sweep_end  (pick_sweep_end),
    .dwell_final      (pick_final),
    .chip_shift       (chip_shift),
    .tolerance        (tolerance),
    .level_shift      (level_shift),
    .sgb_detect       (sgb_detect),
    .sgb_ready        (sgb_ready),
    .sgb_start_sample (sgb_start_sample),
    .sgb_freq         (sgb_freq),
    .sgb_level        (sgb_level)
  );

endmodule
