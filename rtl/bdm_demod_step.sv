// ---------------------------------------------------------------------------
//  bdm_demod_step.sv  one context step: mix, despread, track, decide
// ---------------------------------------------------------------------------

module bdm_demod_step (
  input  logic             clk,
  input  logic             rst_n,

  // Step cycles: t2 carries words A and D, t3 words C and B, t4 updates
  input  logic             capture_first,
  input  logic             capture_second,
  input  logic             update,
  input  logic             init_load,
  input  logic [63:0]      c0_rdata,
  input  logic [63:0]      c1_rdata,

  // Sample
  input  logic [15:0][13:0] rotated_i,
  input  logic [15:0][13:0] rotated_q,

  // Timing constants
  input  logic [11:0]      fgb_bit_last,
  input  logic [11:0]      fgb_half,
  input  logic [11:0]      fgb_half_last,
  input  logic [11:0]      fgb_quarter_last,
  input  logic [11:0]      fgb_three_quarter_last,
  input  logic [11:0]      fgb_window_b_last,
  input  logic [3:0]       fgb_bit_log,
  input  logic [1:0]       fgb_data_shift,
  input  logic [2:0]       fgb_data_load,
  input  logic [19:0]      fgb_timeout,
  input  logic [3:0]       sgb_chip_samples,
  input  logic [8:0]       sgb_chips_last,
  input  logic [3:0]       sgb_bit_log,
  input  logic [3:0]       sgb_segment_log,
  input  logic [6:0]       sgb_segment_mask,
  input  logic [1:0]       sgb_data_shift,
  input  logic [2:0]       sgb_data_load,
  input  logic [2:0]       sgb_preamble_load,
  input  logic [8:0]       sgb_preamble,
  input  logic [8:0]       sgb_last_bit,

  // Initial state of an allocated context
  input  logic             init_type,
  input  logic [15:0]      init_frequency,
  input  logic [11:0]      init_count_a,
  input  logic [8:0]       init_count_b,
  input  logic [22:0]      init_code_i,
  input  logic [22:0]      init_code_q,
  input  logic [15:0]      init_level,
  input  logic [1:0]       sample_phase,

  // Words to write back
  output logic [63:0]      word_a,
  output logic [63:0]      word_b,
  output logic [63:0]      word_c,
  output logic [63:0]      word_d,
  output logic [63:0]      level_word,
  output logic [63:0]      bits_word,
  output logic [2:0]       bits_index,
  output logic             stamp_write,
  output logic             level_write,
  output logic             bits_write,
  output logic             start_found,
  output logic [4:0]       start_channel,
  output logic             end_found,
  output logic [4:0]       end_channel,
  output logic [2:0]       mode
);

  // -------------------------------------------------------------------------
  //  Modes and constants
  // -------------------------------------------------------------------------

  localparam logic [2:0] MODE_WIDE   = 3'd1;
  localparam logic [2:0] MODE_NARROW = 3'd2;
  localparam logic [2:0] MODE_TRACK  = 3'd3;
  localparam logic [2:0] MODE_DATA   = 3'd4;
  localparam logic [2:0] MODE_FINISH = 3'd5;
  localparam logic [2:0] MODE_DONE   = 3'd6;
  localparam logic [2:0] MODE_DROP   = 3'd7;

  localparam logic [3:0] CORDIC_DONE = 4'd10;

  // The stored phase runs half a sixty-fourth of a turn ahead, so that the
  // mixer's phase select rounds by truncation
  localparam logic [21:0] PHASE_HALF_STEP = 22'h008000;
  localparam logic [3:0] CORDIC_IDLE = 4'd15;

  // Modulation steps are 1.1 rad, so carrier tracking limits errors to 0.35 rad
  localparam logic signed [15:0] TRACK_LIMIT = 16'sd3640;

  localparam logic [8:0] FGB_MESSAGE_FIRST = 9'd24;
  localparam logic [8:0] FGB_SYNC_LAST     = 9'd23;
  localparam logic [8:0] FGB_SYNC_FIRST    = 9'd15;
  localparam logic [8:0] FGB_SETTLE_LAST   = 9'd8;
  localparam logic [8:0] FGB_ZERO_LIMIT    = 9'd20;

  // The narrow loop runs for at least two bit lengths, so that the carrier
  // track on whole bits starts with the frequency within a few units
  localparam logic [8:0] FGB_NARROW_BITS   = 9'd2;
  localparam logic [8:0] FGB_SHORT_LAST    = 9'd111;
  localparam logic [8:0] FGB_LONG_LAST     = 9'd143;
  localparam logic [8:0] FRAME_SYNC        = 9'b000101111;

  // -------------------------------------------------------------------------
  //  Working state, as packed into words A, D, C and B
  // -------------------------------------------------------------------------

  // Auxiliary fields by burst type and mode:
  //   SGB       [84] code I msb, [83] code Q msb, [82:76] age, [75:54] code I,
  //             [53:32] code Q, [31:0] message bits (preamble: [31:16] level)
  //   FGB early [84:65] age (wide stage: [84:73] last angle), [64] start window
  //             negative, [63] start found, [62] carrier dropped, [61:60] window over threshold, [59:44] carrier
  //             reference, [43:22] and [21:0] the two half-bit window sums
  //             (wide and narrow stages: [31:16] level)
  //   FGB data  [84:69] start offset, [68:65] bit slip, [58:54] start
  //             channel, [53:32] half-bit
  //             difference, [31:0] message bits (first bits: [25:22] search
  //             exponent, [26] grid moved, [27] phase set, [21:0] middle
  //             window sum)
  logic [21:0]        phase;
  logic [21:0]        frequency;
  logic               burst_type;
  logic               stamp_next;
  logic               flush;
  logic [3:0]         segment_count;
  logic               long_format;
  logic               frame_ok;
  logic signed [15:0] cordic_x;
  logic signed [15:0] cordic_y;
  logic [13:0]        cordic_z;
  logic [3:0]         cordic_iteration;
  logic signed [21:0] acc_i;
  logic signed [21:0] acc_q;
  logic [11:0]        count_a;
  logic [8:0]         count_b;
  logic [84:0]        aux;

  assign word_a = {phase, frequency, mode, burst_type, stamp_next, flush, segment_count,
                   long_format, frame_ok, aux[84:77]};
  assign word_d = {cordic_x, cordic_y, cordic_z, cordic_iteration, aux[76:63]};
  assign word_c = {acc_i, acc_q, aux[62:43]};
  assign word_b = {count_a, count_b, aux[42:0]};

  // Step pipeline
  logic signed [14:0] mixed_i;
  logic signed [14:0] mixed_q;
  logic               mixed_negate_i;
  logic               mixed_negate_q;
  logic               bit_end;
  logic               preamble_end;
  logic               timeout;
  logic               applied;
  logic               settled;
  logic               detected;
  logic               detected_late;
  logic               window_a_end;
  logic               window_b_end;
  logic               carrier_bit_end;
  logic [15:0]        carrier_reference;
  logic [8:0]         bit_index;
  logic [15:0]        level_value;
  logic               level_pending;
  logic [21:0]        phase_delta;
  logic [21:0]        frequency_delta;
  logic               frequency_round;

  assign level_word  = {48'd0, level_value};

  // Valid in t5: the step has just found an FGB modulation start, or has
  // just finished an FGB message. Channel k is centred on 2048 k NCO units.
  // The start keeps its channel in word C, so that the end gives the same.
  logic [4:0] frequency_channel;

  assign frequency_channel = frequency[21:17] + {4'd0, frequency[16]};
  assign start_channel     = aux[58:54];
  assign end_found         = !burst_type && (mode == MODE_DONE);
  assign end_channel       = aux[58:54];
  assign level_write = level_pending;
  assign stamp_write = stamp_next || detected;

  logic pre_data;
  logic acquiring;

  assign pre_data  = (mode == MODE_WIDE) || (mode == MODE_NARROW) || (mode == MODE_TRACK);
  assign acquiring = (mode == MODE_WIDE) || (mode == MODE_NARROW);

  // -------------------------------------------------------------------------
  //  t2: oscillator and mixer
  // -------------------------------------------------------------------------

  logic [21:0]        nco_phase;
  logic signed [13:0] nco_i;
  logic signed [13:0] nco_q;
  logic               nco_negate_i;
  logic               nco_negate_q;

  bdm_nco u_nco (
    .phase      (c0_rdata[63:42]),
    .frequency  (c0_rdata[41:20]),
    .rotated_i  (rotated_i),
    .rotated_q  (rotated_q),
    .next_phase (nco_phase),
    .part_i     (nco_i),
    .part_q     (nco_q),
    .negate_i   (nco_negate_i),
    .negate_q   (nco_negate_q)
  );

  // -------------------------------------------------------------------------
  //  Angle finder: one micro-rotation in each of t3 and t4
  // -------------------------------------------------------------------------

  logic signed [15:0] cordic_in_x;
  logic signed [15:0] cordic_in_y;
  logic [13:0]        cordic_in_z;
  logic [3:0]         cordic_in_iteration;
  logic signed [15:0] cordic_next_x;
  logic signed [15:0] cordic_next_y;
  logic [13:0]        cordic_next_z;
  logic               cordic_running;
  logic               cordic_active;

  assign cordic_in_x         = cordic_x;
  assign cordic_in_y         = cordic_y;
  assign cordic_in_z         = cordic_z;
  assign cordic_in_iteration = cordic_iteration;
  assign cordic_running      = cordic_active;

  bdm_demod_cordic u_cordic (
    .x         (cordic_in_x),
    .y         (cordic_in_y),
    .z         (cordic_in_z),
    .iteration (cordic_in_iteration),
    .next_x    (cordic_next_x),
    .next_y    (cordic_next_y),
    .next_z    (cordic_next_z)
  );

  // -------------------------------------------------------------------------
  //  t3: despread, accumulate, count
  // -------------------------------------------------------------------------

  logic [84:0]        aux_now;
  logic signed [21:0] acc_i_now;
  logic signed [21:0] acc_q_now;
  logic [11:0]        count_a_now;
  logic [8:0]         count_b_now;

  assign aux_now     = {aux[84:63], c0_rdata[19:0], c1_rdata[42:0]};
  assign acc_i_now   = c0_rdata[63:42];
  assign acc_q_now   = c0_rdata[41:20];
  assign count_a_now = c1_rdata[63:52];
  assign count_b_now = c1_rdata[51:43];

  // Despreading multiplies by the conjugate of (cI + j cQ). With the mixer's
  // signs, each rail reduces to plus or minus (u + v) or (u - v). It is done in
  // t2, where the chip signs arrive with word A.
  logic               chip_i;
  logic               chip_q;
  logic signed [14:0] wide_i;
  logic signed [14:0] wide_q;
  logic signed [14:0] mix_sum;
  logic signed [14:0] mix_difference;
  logic               same_sign;
  logic signed [14:0] term_i;
  logic signed [14:0] term_q;
  logic               negative_i;
  logic               negative_q;

  assign chip_i         = c0_rdata[7];
  assign chip_q         = c0_rdata[6];
  assign wide_i         = 15'(nco_i);
  assign wide_q         = 15'(nco_q);
  assign mix_sum        = wide_i + wide_q;
  assign mix_difference = wide_i - wide_q;
  assign same_sign      = (chip_i ^ chip_q) == (nco_negate_i ^ nco_negate_q);

  // Long bits are scaled down on the way in
  logic [1:0] input_shift;

  always_comb begin
    input_shift = 2'd0;
    if (c0_rdata[19:17] == MODE_DATA) begin
      input_shift = c0_rdata[16] ? sgb_data_shift : fgb_data_shift;
    end else if (c0_rdata[19:17] == MODE_TRACK) begin
      input_shift = fgb_data_shift;
    end
  end

  always_comb begin
    if (c0_rdata[16]) begin
      term_i     = same_sign ? mix_sum : mix_difference;
      term_q     = same_sign ? mix_difference : mix_sum;
      negative_i = chip_i ^ nco_negate_i;
      negative_q = !(chip_i ^ nco_negate_q) ^ !same_sign;
    end else begin
      term_i     = wide_i;
      term_q     = wide_q;
      negative_i = nco_negate_i;
      negative_q = nco_negate_q;
    end
  end

  logic signed [14:0] scaled_i;
  logic signed [14:0] scaled_q;
  logic signed [21:0] addend_i;
  logic signed [21:0] addend_q;
  logic signed [21:0] acc_i_sum;
  logic signed [21:0] acc_q_sum;

  // The mixed sample is held as its one's complement when negative; the
  // carry-in completes the negation
  assign scaled_i  = mixed_i;
  assign scaled_q  = mixed_q;
  assign addend_i  = 22'(scaled_i);
  assign addend_q  = 22'(scaled_q);
  assign acc_i_sum = acc_i_now + addend_i + 22'(mixed_negate_i);
  assign acc_q_sum = acc_q_now + addend_q + 22'(mixed_negate_q);

  // FGB counters and sums
  logic [19:0]        fgb_age;
  logic signed [21:0] fgb_difference;
  logic signed [21:0] difference_plus;
  logic signed [21:0] difference_minus;
  logic               fgb_negative;
  logic               fgb_last_sample;
  logic [11:0]        fgb_count_a;
  logic [8:0]         fgb_count_b;

  // Half-bit windows of the quadrature rail on two grids, half a window
  // apart, so that a modulated half bit fills at least one of them. They
  // reject the other bursts as the half-bit integrations do. A start needs
  // two windows in a row over the threshold on the same grid.
  logic signed [21:0] fgb_window_a;
  logic signed [21:0] fgb_window_b;
  logic               fgb_window_a_end;
  logic               fgb_window_b_end;
  logic               fgb_middle_window;
  logic               middle_corrects;
  logic               fgb_padding;
  logic               fgb_lead;
  logic               fgb_long_bit;
  logic signed [21:0] middle_half;
  logic signed [21:0] middle_sum;
  logic signed [21:0] middle_inside;
  logic signed [21:0] middle_outside;
  logic [3:0]         climb_shift;

  assign fgb_age           = aux_now[84:65];
  assign fgb_long_bit      = (fgb_half[11:5] != 7'd0);
  assign fgb_last_sample   = (count_a_now == fgb_bit_last);
  assign fgb_count_a       = fgb_last_sample ? 12'd0 : count_a_now + 12'd1;
  assign fgb_count_b       = (fgb_last_sample && count_b_now != 9'h1FF) ? count_b_now + 9'd1 : count_b_now;
  assign fgb_negative      = (count_a_now >= fgb_half);
  assign difference_plus   = $signed(aux_now[53:32]) + addend_q + 22'(mixed_negate_q);
  assign difference_minus  = $signed(aux_now[53:32]) + ~addend_q + 22'(!mixed_negate_q);
  assign fgb_difference    = fgb_negative ? difference_minus : difference_plus;

  assign fgb_window_a      = $signed(aux_now[21:0]) + addend_q + 22'(mixed_negate_q);
  assign fgb_window_b      = $signed(aux_now[43:22]) + addend_q + 22'(mixed_negate_q);
  assign fgb_window_a_end  = (count_a_now == fgb_half_last) || fgb_last_sample;
  assign fgb_window_b_end  = (count_a_now == fgb_quarter_last) || (count_a_now == fgb_window_b_last);
  assign fgb_middle_window = (count_a_now > fgb_quarter_last) && (count_a_now <= fgb_three_quarter_last);
  // The middle window carries half the bit sum's quadrature part when the
  // phase is off. On every bit after bit 1 the sum takes that out as it
  // goes: half of each sample in the window, minus half of each outside.
  // The samples that a late move puts ahead of a bit (padding) go into no
  // sum, so that the bit after such a move is whole.
  assign fgb_padding       = !burst_type && (mode == MODE_DATA) && (count_a_now > fgb_bit_last);
  // Carrier tracking starts inside a bit. The samples of its first bit before
  // count 4 go into no sum, because other bursts 16384 NCO units away cancel
  // only over whole groups of four, and a share of them left in the first
  // bit's sum raises the carrier reference that the next bits are tested
  // against.
  assign fgb_lead          = !burst_type && (mode == MODE_TRACK) && (count_b_now == 9'd0) && (count_a_now[11:2] == 10'd0);
  assign middle_corrects   = (count_b_now != 9'd1);
  assign middle_half       = addend_q >>> 1;
  assign middle_inside     = $signed(aux_now[21:0]) + middle_half;
  assign middle_outside    = $signed(aux_now[21:0]) - middle_half;
  assign middle_sum        = !middle_corrects ? fgb_window_a : (fgb_middle_window ? middle_inside : middle_outside);
  assign climb_shift       = (aux_now[25:22] >= fgb_bit_log - 4'd1) ? fgb_bit_log - {3'd0, !fgb_long_bit}
                                                                    : aux_now[25:22] + {3'd0, fgb_long_bit};

  // SGB chip counters and codes
  logic [2:0]  sgb_sample_in_chip;
  logic [8:0]  sgb_chip_in_bit;
  logic [8:0]  sgb_bit_index;
  logic [22:0] sgb_code_i;
  logic [22:0] sgb_code_q;
  logic        sgb_bit_end;
  logic [6:0]  sgb_age;

  bdm_demod_code u_code (
    .chip_samples        (sgb_chip_samples),
    .chips_last          (sgb_chips_last),
    .sample_in_chip      (count_a_now[2:0]),
    .chip_in_bit         (count_a_now[11:3]),
    .bit_index           (count_b_now),
    .code_i              ({aux_now[84], aux_now[75:54]}),
    .code_q              ({aux_now[83], aux_now[53:32]}),
    .next_sample_in_chip (sgb_sample_in_chip),
    .next_chip_in_bit    (sgb_chip_in_bit),
    .next_bit_index      (sgb_bit_index),
    .next_code_i         (sgb_code_i),
    .next_code_q         (sgb_code_q),
    .bit_end             (sgb_bit_end)
  );

  assign sgb_age = aux_now[82:76];

  // Angle finder load at the end of a segment or bit, decided in t3
  logic       load_now;
  logic [2:0] load_shift_now;
  logic       segment_end_now;
  logic bit_end_now;
  logic preamble_end_now;

  assign segment_end_now  = burst_type ? acquiring && ((sgb_age & sgb_segment_mask) == sgb_segment_mask)
                                       : (acquiring && (fgb_age[3:0] == 4'hF)) || ((mode == MODE_TRACK) && fgb_last_sample);
  assign bit_end_now      = (mode == MODE_DATA) && (burst_type ? sgb_bit_end : fgb_last_sample);
  assign preamble_end_now = burst_type && acquiring && sgb_bit_end && (count_b_now + 9'd1 == sgb_preamble);

  always_comb begin
    load_now = 1'b0;
    if (mode == MODE_DATA) begin
      load_now = bit_end_now && (burst_type || (count_b_now > FGB_SETTLE_LAST)
                                 || (fgb_long_bit && (count_b_now != 9'd0))
                                 || ((count_b_now >= 9'd2) && !aux_now[26] && !aux_now[27]));
    end else if (pre_data) begin
      load_now = segment_end_now && !preamble_end_now;
    end
  end

  // -------------------------------------------------------------------------
  //  t3: loop filter on a finished angle, added in t4
  // -------------------------------------------------------------------------

  logic signed [15:0] theta;
  logic signed [15:0] theta_loop;
  logic signed [15:0] theta_step;
  logic signed [15:0] wide_step;
  logic               theta_small;
  logic               wide_gain;
  logic               accept;
  logic [3:0]         loop_log;
  logic [4:0]         loop_shift;
  logic               loop_quiet;
  logic signed [21:0] loop_term;
  logic signed [21:0] loop_scaled;
  logic               loop_round;
  logic signed [21:0] phase_term;
  logic [15:0]        level_estimate;

  assign theta       = $signed({cordic_z, 2'b00});
  assign theta_step  = wide_step;
  assign theta_small = (theta < TRACK_LIMIT) && (theta > -TRACK_LIMIT);
  assign wide_gain   = (mode == MODE_WIDE);
  assign accept      = (mode == MODE_NARROW) || (mode == MODE_DATA) || (mode == MODE_TRACK)
                       || ((mode == MODE_WIDE) && segment_count[0]);

  // A larger angle in carrier tracking is taken at the limit, so that the
  // loop keeps pulling a carrier that the narrow stage left drifting
  always_comb begin
    theta_loop = theta;
    if ((mode == MODE_TRACK) && !theta_small) begin
      theta_loop = theta[15] ? -TRACK_LIMIT : TRACK_LIMIT;
    end
  end

  // Loop shift taken in t2 from words A and D
  logic [2:0] first_mode;
  logic       first_quiet;

  assign first_mode = c0_rdata[19:17];

  // A stronger burst elsewhere in the band leaks through the sidelobes of
  // the narrow loop's 16-sample sums, and the loop follows its beat by a few
  // NCO units, which at long bits turn the phase by tens of degrees a bit.
  // From age 512 on (the wide stage leaves only the age's low eight bits),
  // once the loop has pulled in, its gains drop to 1/8 and 1/128. That
  // halves the bandwidth at the same damping. Only narrow stages of two bits
  // from about 192-sample bits on last that long.
  assign first_quiet = !c0_rdata[16] && (first_mode == MODE_NARROW)
                       && ((c0_rdata[7:0] != 8'd0) || (c1_rdata[13:11] != 3'd0));

  always_comb begin
    if (c0_rdata[16]) begin
      loop_log = (first_mode == MODE_DATA) ? sgb_bit_log : sgb_segment_log;
    end else begin
      loop_log = ((first_mode == MODE_WIDE) || (first_mode == MODE_NARROW)) ? 4'd4 : fgb_bit_log;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_shift <= '0;
      loop_quiet <= 1'b0;
    end else if (capture_first) begin
      loop_shift <= {1'b0, loop_log} + ((first_mode == MODE_WIDE) ? 5'd0
                                        : ((((first_mode == MODE_DATA) && !c0_rdata[16]) || first_quiet) ? 5'd7 : 5'd5));
      loop_quiet <= first_quiet;
    end
  end

  // Wide stage: the frequency seen between two segments, on every second
  // segment, because a correction lands in the middle of the segment after it.
  // Its last angle also sets the phase. Narrow loops: proportional gain 1/4,
  // integral gain 1/32 per segment.
  assign loop_term   = wide_gain ? {theta_step, 6'b000000} : {theta_loop, 6'b000000};
  assign loop_scaled = loop_term >>> loop_shift;
  assign loop_round  = (loop_shift != 5'd0) && loop_term[loop_shift - 5'd1];

  // A whole bit of ones sums to a real value at any bit timing, so the angle
  // of a bit sum is the phase error, taken in full. From 64-sample bits on it
  // is taken from every bit from bit 1 to bit 8, because the carrier turns
  // over long bits, and a turn left in the middle window reads as a timing
  // error whose sign flips past a quarter turn. Under 64 it is taken once,
  // from the first bit after bit 1 with no grid move before it, because the
  // sums of short bits are noisy.
  logic settle_correction;

  assign settle_correction = !burst_type && (mode == MODE_DATA) && (count_b_now <= FGB_SETTLE_LAST);

  always_comb begin
    if (settle_correction) begin
      phase_term = 22'($signed({theta, 6'b000000}));
    end else if (!burst_type && (mode == MODE_DATA)) begin
      phase_term = 22'($signed({theta, 3'b000}));
    end else if (!wide_gain) begin
      phase_term = loop_quiet ? 22'($signed({theta_loop, 3'b000})) : 22'($signed({theta_loop, 4'b0000}));
    end else if (segment_count == 4'd7) begin
      phase_term = 22'($signed({theta, 6'b000000}));
    end else begin
      phase_term = 22'd0;
    end
  end

  // Amplitude from the vector length: 0.1875 x for FGB, 0.1289 x for SGB,
  // averaged over the narrow-loop segments after the first, which the
  // phase set at the end of the wide stage splits. A segment under half the
  // average is left out, because an overlapping burst can cancel it.
  logic [15:0] level_average;
  logic        level_update;

  assign level_estimate = 16'((cordic_x >>> 3) + (burst_type ? (cordic_x >>> 8) : (cordic_x >>> 4)));
  assign level_update   = (cordic_iteration == CORDIC_DONE) && (mode == MODE_NARROW) && (segment_count != 4'd0)
                          && (level_estimate > {1'b0, aux_now[31:17]});
  assign level_average  = (aux_now[31:16] == 16'd0) ? level_estimate
                                                    : 16'(({1'b0, aux_now[31:16]} + {1'b0, level_estimate}) >> 1);

  // Fields after t3
  logic [84:0] aux_second;
  logic [11:0] count_a_second;
  logic [8:0]  count_b_second;

  always_comb begin
    aux_second     = aux_now;
    count_a_second = count_a_now;
    count_b_second = count_b_now;
    if (burst_type) begin
      count_a_second    = {sgb_chip_in_bit, sgb_sample_in_chip};
      count_b_second    = sgb_bit_index;
      aux_second[84]    = sgb_code_i[22];
      aux_second[83]    = sgb_code_q[22];
      aux_second[82:76] = sgb_age + 7'd1;
      aux_second[75:54] = sgb_code_i[21:0];
      aux_second[53:32] = sgb_code_q[21:0];
    end else begin
      if ((mode == MODE_NARROW) || (mode == MODE_TRACK) || (mode == MODE_DATA)) begin
        count_a_second = fgb_count_a;
        count_b_second = fgb_count_b;
      end
      if (pre_data) begin
        aux_second[84:65] = fgb_age + 20'd1;
      end
      if (mode == MODE_TRACK) begin
        aux_second[21:0]  = fgb_window_a;
        aux_second[43:22] = fgb_window_b;
      end
      if (mode == MODE_DATA && count_a_now <= fgb_bit_last) begin
        aux_second[53:32] = fgb_difference;
      end
      if (mode == MODE_DATA && count_b_now <= FGB_SETTLE_LAST && (fgb_middle_window || (middle_corrects && !fgb_padding))) begin
        aux_second[21:0] = middle_sum;
      end
    end
    if (level_update) begin
      aux_second[31:16] = level_average;
    end
    if (!burst_type && mode == MODE_WIDE && cordic_iteration == CORDIC_DONE) begin
      aux_second[84:73] = cordic_z[13:2];
    end
  end

  // -------------------------------------------------------------------------
  //  t4: angle finder load, decisions, mode changes
  // -------------------------------------------------------------------------

  logic               load;
  logic               full_range;
  logic [2:0]         load_shift;
  logic               load_negate;
  logic signed [21:0] load_i;
  logic signed [21:0] load_q;
  logic signed [15:0] start_x;
  logic signed [15:0] start_y;

  always_comb begin
    if (burst_type) begin
      load_shift_now = (mode == MODE_DATA) ? sgb_data_load : sgb_preamble_load;
    end else begin
      load_shift_now = acquiring ? 3'd3 : fgb_data_load;
    end
  end

  assign full_range = !(burst_type && (mode == MODE_DATA));
  assign load_i     = acc_i >>> load_shift;
  assign load_q     = acc_q >>> load_shift;
  assign start_x    = load_i[15:0];
  assign start_y    = load_q[15:0];
  assign load_negate = start_x[15];

  // Bit decision and its place in the message word
  logic        decided_bit;
  logic [8:0]  message_first;
  logic [8:0]  message_index;
  logic [8:0]  flush_position;
  logic [31:0] bit_mask;
  logic [31:0] shift_register;
  logic [31:0] inserted;

  assign message_first  = burst_type ? sgb_preamble : FGB_MESSAGE_FIRST;
  assign decided_bit    = burst_type ? acc_i[21] : !aux[53] && (aux[53:32] != 22'd0);
  assign message_index  = bit_index - message_first;
  assign bit_mask       = 32'h8000_0000 >> message_index[4:0];
  assign flush_position = count_b - 9'd1 - message_first;
  assign bits_index     = flush_position[7:5];
  assign bits_word      = {32'd0, aux[31:0]};
  assign bits_write     = flush;
  assign shift_register = flush ? 32'd0 : aux[31:0];
  assign inserted       = shift_register | (decided_bit ? bit_mask : 32'd0);

  // A decided zero is weak when its half-bit difference is under half the
  // real part of its bit sum
  logic [21:0] difference_size;
  logic        zero_weak;

  assign difference_size = aux[53] ? ~aux[53:32] : aux[53:32];
  assign zero_weak       = !acc_i[21] && (difference_size < {1'b0, acc_i[21:1]});

  // Grid search over the first bits after the start. Under 64-sample bits
  // steps are whole multiples of four samples, so that the windows stay on
  // the grid where a burst 16384 NCO units away cancels, and the search ends
  // under four. From 16-sample bits on, a bit whose half-bit difference is
  // under 1.5 times its real sum lies a sample or more off the grid, and
  // there the search goes on to one sample. From 64-sample bits on, two
  // stray samples are under a sixteenth of a window and the search always
  // goes on to one sample, which keeps the time stamp's resolution, and a
  // step is taken from an error of about the step on, where shorter bits
  // need twice the step. At 8-sample bits a bit whose half-bit difference is
  // under half its real sum lies two samples off, and the grid moves by a
  // quarter bit, which keeps it on the grid of a burst that starts on a
  // multiple of four.
  logic [15:0] start_offset;
  logic [11:0] climb_base;
  logic        climb_flip;
  logic        climb_fine;
  logic        climb_late;
  logic        climb_retard;
  logic [3:0]  climb_exponent;
  logic [11:0] climb_step;
  logic        climb_off;
  logic        climb_quarter;

  assign start_offset   = aux[84:69];
  assign climb_retard   = climb_flip || climb_late;
  assign climb_exponent = (climb_flip || (aux[25:22] == 4'hF)) ? aux[25:22] : aux[25:22] + 4'd1;
  assign climb_step     = climb_flip ? fgb_half
                                     : climb_quarter ? {1'b0, fgb_half[11:1]}
                                     : (!climb_fine ? 12'd0
                                                    : (!climb_off ? {climb_base[11:2], 2'b00}
                                                                  : ((climb_base != 12'd0) ? climb_base : 12'd1)));

  // The modulation takes the carrier's real sum down to cos(1.1) of it; the
  // windows of other bursts do not. A start needs a bit sum under 3/4 of the
  // held reference, the larger of the last bit sum and the reference before
  // it less an eighth. A bit grid half a bit off the message lowers the sum
  // over two or more bits, none of them under 3/4 of the bit before.
  // The test is made in t4 on the finished bit sum, where bursts 16384 NCO
  // units away cancel, scaled in t3 by 1 - 1/FGB_BIT (FGB_BIT rounded down
  // to a power of two) to the size of the sum of FGB_BIT - 1 samples that
  // the windows' threshold was set for. The window test of the bit's last
  // sample compares against the reference and the decayed one apart, which
  // is the test against the larger of them, to keep the held value off the
  // path.
  logic [15:0] carrier_decayed;
  logic [15:0] carrier_held;
  logic        carrier_drop;
  logic        dropped;

  assign carrier_decayed   = aux[59:44] - {3'b000, aux[59:47]};
  assign carrier_held      = (carrier_reference > carrier_decayed) ? carrier_reference : carrier_decayed;
  assign carrier_drop      = (aux[59:44] != 16'd0)
                             && (carrier_reference < aux[59:44] - {2'b00, aux[59:46]});
  assign dropped           = aux[62] || (carrier_bit_end && carrier_drop);

  // A finished half-bit window against a quarter of the held carrier reference
  logic signed [21:0] window_sum;
  logic [18:0]        window_size;
  logic               window_over;

  assign window_sum  = window_a_end ? $signed(aux[21:0]) : $signed(aux[43:22]);
  assign window_size = window_sum[21] ? 19'(~window_sum[21:3]) : window_sum[21:3];
  assign window_over = carrier_bit_end ? (((carrier_reference != 16'd0) || (carrier_decayed != 16'd0))
                                           && (window_size > {3'd0, carrier_reference})
                                           && (window_size > {3'd0, carrier_decayed}))
                                        : ((aux[59:44] != 16'd0) && (window_size > {3'd0, aux[59:44]}));

  // At 8-sample bits the second grid's windows straddle the phase steps of
  // bursts that start on multiples of four, where those of the first grid
  // cancel them. A start on the second grid then needs the first grid's last
  // window under the threshold.
  logic window_a_over;

  assign window_a_over = aux[60] && (fgb_half[11:3] == 9'd0);

  // Bit slip of an FGB burst, found at the frame sync
  logic [3:0] bit_slip;

  assign bit_slip = 4'(FGB_SYNC_FIRST - bit_index);

  // Next state after t4
  logic [2:0]  mode_next;
  logic [3:0]  segment_next;
  logic        stamp_following;
  logic        flush_next;
  logic        long_next;
  logic        frame_next;
  logic        acc_clear;
  logic        count_clear;
  logic        count_set;
  logic [11:0] count_a_set;
  logic [8:0]  count_b_set;
  logic        cordic_stop;
  logic [84:0] aux_update;

  always_comb begin
    mode_next       = mode;
    segment_next    = segment_count;
    stamp_following = 1'b0;
    flush_next      = 1'b0;
    long_next       = long_format;
    frame_next      = frame_ok;
    acc_clear       = load;
    count_clear     = 1'b0;
    count_set       = 1'b0;
    count_a_set     = 12'd0;
    count_b_set     = 9'd0;
    cordic_stop     = 1'b0;
    aux_update      = aux;
    aux_update[31:0] = shift_register;

    // Message bits
    if (bit_end) begin
      aux_update[31:0] = inserted;
      if (bit_index >= message_first && message_index[4:0] == 5'd31 && (burst_type || segment_count == 4'd0)) begin
        flush_next = 1'b1;
      end
    end

    // Acquisition loops
    if (applied && acquiring) begin
      segment_next = segment_count + 4'd1;
      if (segment_count == 4'd7) begin
        segment_next = 4'd0;
        if (mode == MODE_WIDE) begin
          mode_next         = MODE_NARROW;
          aux_update[84:73] = '0;
        end else if (burst_type || !settled || (count_b < FGB_NARROW_BITS)) begin
          segment_next = 4'd7;
        end else begin

          // The angle lands a few samples into the next segment, whose
          // partial sum must not reach the first bit's carrier reference
          mode_next          = MODE_TRACK;
          aux_update[64:0]   = '0;
          acc_clear          = 1'b1;
          count_clear        = 1'b1;
        end
      end
    end

    if (burst_type) begin

      // SGB
      if (preamble_end) begin
        mode_next        = MODE_DATA;
        segment_next     = 4'd0;
        stamp_following  = 1'b1;
        acc_clear        = 1'b1;
        cordic_stop      = 1'b1;
        aux_update[31:0] = '0;
      end
      if (mode == MODE_DATA && bit_end && bit_index == sgb_last_bit) begin
        flush_next = 1'b1;
        mode_next  = MODE_FINISH;
      end
    end else begin

      // FGB
      if (pre_data && timeout) begin
        mode_next = MODE_DROP;
      end else if (mode == MODE_TRACK) begin
        if (carrier_bit_end) begin
          aux_update[59:44] = carrier_held;
          aux_update[62]    = dropped;
        end
        if (window_a_end) begin
          aux_update[21:0] = '0;
          aux_update[60]   = window_over;
        end
        if (window_b_end) begin
          aux_update[43:22] = '0;
          aux_update[61]    = window_over;
        end
        if ((window_a_end || window_b_end) && window_over && dropped && (window_a_end ? aux[60] : (aux[61] && !window_a_over))) begin
          aux_update[63] = 1'b1;
          aux_update[64] = window_sum[21];
        end
        if (detected) begin

          // The window that ended one sample ago is a first half (positive)
          // or a second half of a one, and the start offset counts from the
          // start of bit 0. After a second half this sample goes into no
          // sum, so its bit is one sample short, and it is bit 0, which the
          // timing search skips: a short bit keeps a share of the bursts
          // that cancel over four samples.
          mode_next        = MODE_DATA;
          segment_next     = 4'd2;
          acc_clear        = 1'b1;
          cordic_stop      = 1'b1;
          aux_update       = '0;
          count_set        = 1'b1;
          aux_update[58:54] = frequency_channel;
          if (detected_late) begin
            count_a_set        = 12'd1;
            count_b_set        = 9'd0;
            aux_update[84:69]  = 16'd0;
          end else begin
            count_a_set        = fgb_half + 12'd1;
            count_b_set        = 9'd0;
            aux_update[84:69]  = 16'd0 - {4'd0, fgb_half};
          end
        end
      end
      if (mode == MODE_DATA && bit_end) begin
        aux_update[53:32] = '0;
        acc_clear         = 1'b1;
        if (bit_index <= FGB_SETTLE_LAST) begin

          // Binary search on the middle window of the ones: a grid tau
          // samples early sums 2 s tau there; a first bit with a negative
          // half-bit difference is half a bit off
          aux_update[31:0] = '0;
          if (bit_index != 9'd0) begin
            aux_update[25:22] = climb_exponent;
            aux_update[26]    = (climb_step != 12'd0);
            aux_update[27]    = aux[27] || load;
            count_set         = 1'b1;
            count_b_set       = count_b;
            if (climb_retard) begin
              count_a_set       = 12'd0 - climb_step;
              aux_update[84:69] = start_offset + {4'd0, climb_step};
            end else begin
              count_a_set       = climb_step;
              aux_update[84:69] = start_offset - {4'd0, climb_step};
            end
          end
        end else if (segment_count == 4'd2) begin

          // Frame sync starts with the first zero after the ones: bit 16. A
          // zero with less half-bit difference than half the bit's real sum
          // is taken as a one read badly.
          aux_update[31:0] = '0;
          if (!decided_bit && !zero_weak) begin
            segment_next      = 4'd0;
            count_set         = 1'b1;
            count_a_set       = count_a;
            count_b_set       = FGB_SYNC_FIRST + 9'd1;
            aux_update[68:65] = bit_slip;
          end else if (bit_index >= FGB_ZERO_LIMIT) begin
            mode_next = MODE_DROP;
          end
        end else begin
          if (bit_index == FGB_SYNC_LAST) begin
            frame_next       = (inserted[8:0] == FRAME_SYNC);
            aux_update[31:0] = '0;
          end
          if (bit_index == FGB_MESSAGE_FIRST) begin
            long_next = decided_bit;
          end
          if (bit_index == (long_format ? FGB_LONG_LAST : FGB_SHORT_LAST)) begin
            flush_next = 1'b1;
            mode_next  = MODE_FINISH;
          end
        end
      end
    end
    if (mode == MODE_FINISH) begin
      mode_next = MODE_DONE;
    end
  end

  // -------------------------------------------------------------------------
  //  Registers
  // -------------------------------------------------------------------------

  // Word A fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase         <= '0;
      frequency     <= '0;
      mode          <= '0;
      burst_type    <= 1'b0;
      stamp_next    <= 1'b0;
      flush         <= 1'b0;
      segment_count <= '0;
      long_format   <= 1'b0;
      frame_ok      <= 1'b0;
    end else if (init_load) begin
      phase         <= PHASE_HALF_STEP;
      frequency     <= {init_frequency, 6'd0};
      mode          <= init_type ? MODE_NARROW : MODE_WIDE;
      burst_type    <= init_type;
      stamp_next    <= 1'b0;
      flush         <= 1'b0;
      segment_count <= '0;
      long_format   <= 1'b0;
      frame_ok      <= 1'b0;
    end else if (capture_first) begin
      phase         <= nco_phase;
      frequency     <= c0_rdata[41:20];
      mode          <= c0_rdata[19:17];
      burst_type    <= c0_rdata[16];
      stamp_next    <= c0_rdata[15];
      flush         <= c0_rdata[14];
      segment_count <= c0_rdata[13:10];
      long_format   <= c0_rdata[9];
      frame_ok      <= c0_rdata[8];
    end else if (update) begin
      phase         <= phase + phase_delta;
      frequency     <= frequency + frequency_delta + 22'(frequency_round);
      mode          <= mode_next;
      stamp_next    <= stamp_following;
      flush         <= flush_next;
      segment_count <= segment_next;
      long_format   <= long_next;
      frame_ok      <= frame_next;
    end
  end

  // Micro-rotation pending in the next cycle, kept beside the count so that
  // the rotation's selects start at a flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_active <= 1'b0;
    end else if (init_load) begin
      cordic_active <= 1'b0;
    end else if (capture_first) begin
      cordic_active <= (c1_rdata[17:14] < CORDIC_DONE);
    end else if (update && load) begin
      cordic_active <= 1'b1;
    end else if (capture_second || update) begin
      cordic_active <= cordic_active && (cordic_iteration + 4'd1 < CORDIC_DONE) && !(update && cordic_stop);
    end
  end

  // Word D fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_x         <= '0;
      cordic_y         <= '0;
      cordic_z         <= '0;
      cordic_iteration <= CORDIC_IDLE;
    end else if (init_load) begin
      cordic_iteration <= CORDIC_IDLE;
    end else if (capture_first) begin
      cordic_x         <= c1_rdata[63:48];
      cordic_y         <= c1_rdata[47:32];
      cordic_z         <= c1_rdata[31:18];
      cordic_iteration <= c1_rdata[17:14];
    end else if (update && load) begin
      cordic_x         <= load_negate ? ~start_x : start_x;
      cordic_y         <= load_negate ? ~start_y : start_y;
      cordic_z         <= (load_negate && full_range) ? 14'd8192 : 14'd0;
      cordic_iteration <= 4'd0;
    end else if (capture_second || update) begin
      cordic_x         <= cordic_running ? cordic_next_x : cordic_in_x;
      cordic_y         <= cordic_running ? cordic_next_y : cordic_in_y;
      cordic_z         <= cordic_running ? cordic_next_z : cordic_in_z;
      cordic_iteration <= cordic_running ? cordic_in_iteration + 4'd1 : cordic_in_iteration;
      if ((capture_second && cordic_iteration == CORDIC_DONE) || (update && cordic_stop)) begin
        cordic_iteration <= CORDIC_IDLE;
      end
    end
  end

  // Words C and B fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i   <= '0;
      acc_q   <= '0;
      count_a <= '0;
      count_b <= '0;
      aux     <= '0;
    end else if (init_load) begin
      acc_i   <= '0;
      acc_q   <= '0;
      count_a <= init_count_a;
      count_b <= init_count_b;
      aux     <= init_type ? {init_code_i[22], init_code_q[22], 7'd0, init_code_i[21:0], init_code_q[21:0], 32'd0}
                           : 85'd0;
    end else if (capture_first) begin
      aux[84:77] <= c0_rdata[7:0];
      aux[76:63] <= c1_rdata[13:0];
    end else if (capture_second) begin
      acc_i   <= (fgb_padding || fgb_lead) ? acc_i_now : acc_i_sum;
      acc_q   <= (fgb_padding || fgb_lead) ? acc_q_now : acc_q_sum;
      count_a <= count_a_second;
      count_b <= count_b_second;
      aux     <= aux_second;
    end else if (update) begin
      acc_i   <= acc_clear ? 22'sd0 : acc_i;
      acc_q   <= acc_clear ? 22'sd0 : acc_q;
      if (count_set) begin
        count_a <= count_a_set;
        count_b <= count_b_set;
      end else if (count_clear) begin
        count_a <= {10'd0, sample_phase + 2'd1};
        count_b <= '0;
      end
      aux     <= aux_update;
    end
  end

  // Mixer output, taken in t2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mixed_i        <= '0;
      mixed_q        <= '0;
      mixed_negate_i <= 1'b0;
      mixed_negate_q <= 1'b0;
    end else if (capture_first) begin
      mixed_i        <= negative_i ? ~(term_i >>> input_shift) : (term_i >>> input_shift);
      mixed_q        <= negative_q ? ~(term_q >>> input_shift) : (term_q >>> input_shift);
      mixed_negate_i <= negative_i;
      mixed_negate_q <= negative_q;
    end
  end

  // Events and loop filter terms, taken in t3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_end         <= 1'b0;
      preamble_end    <= 1'b0;
      timeout         <= 1'b0;
      applied         <= 1'b0;
      settled         <= 1'b0;
      load            <= 1'b0;
      load_shift      <= '0;
      detected        <= 1'b0;
      detected_late   <= 1'b0;
      window_a_end    <= 1'b0;
      window_b_end    <= 1'b0;
      carrier_bit_end <= 1'b0;
      start_found     <= 1'b0;
      bit_index       <= '0;
      phase_delta     <= '0;
      frequency_delta <= '0;
      frequency_round <= 1'b0;
    end else if (capture_second) begin
      bit_index       <= count_b_now;
      load_shift      <= load_shift_now;
      load            <= load_now;
      applied         <= acquiring && (cordic_iteration == CORDIC_DONE);
      settled         <= theta_small;
      phase_delta     <= '0;
      frequency_delta <= '0;
      frequency_round <= 1'b0;
      if (cordic_iteration == CORDIC_DONE && accept) begin
        phase_delta     <= phase_term;
        frequency_delta <= settle_correction ? 22'sd0 : loop_scaled;
        frequency_round <= loop_round && !settle_correction;
      end
      detected      <= 1'b0;
      detected_late <= 1'b0;
      window_a_end  <= 1'b0;
      window_b_end  <= 1'b0;
      carrier_bit_end <= 1'b0;
      start_found   <= 1'b0;
      bit_end      <= bit_end_now;
      preamble_end <= preamble_end_now;
      if (burst_type) begin
        timeout      <= 1'b0;
      end else begin
        timeout      <= pre_data && (mode != MODE_WIDE) && (fgb_age >= fgb_timeout);
        window_a_end  <= (mode == MODE_TRACK) && fgb_window_a_end;
        window_b_end  <= (mode == MODE_TRACK) && fgb_window_b_end;
        carrier_bit_end <= (mode == MODE_TRACK) && fgb_last_sample;
        detected      <= (mode == MODE_TRACK) && aux_now[63];
        start_found   <= (mode == MODE_TRACK) && aux_now[63];
        detected_late <= aux_now[64];
      end
    end
  end

  // Carrier reference from the finished bit sum, taken in t3
  logic signed [21:0] bit_sum_scaled;

  assign bit_sum_scaled = acc_i_sum - (acc_i_sum >>> fgb_bit_log);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_reference <= '0;
    end else if (capture_second) begin
      carrier_reference <= bit_sum_scaled[21] ? 16'd0 : bit_sum_scaled[20:5];
    end
  end

  // Search decisions, taken in t3 from the finished sums that t3 writes to
  // word B and the accumulators: the half-bit difference, the real sum and
  // the middle window, each with the bit's last sample. A bit without its
  // last sample keeps a share of the bursts that cancel over four samples,
  // and a decision on it can be the opposite of the finished bit's.
  logic signed [21:0] acc_i_second;
  logic [20:0]        difference_second;
  logic [21:0]        real_second;
  logic [20:0]        middle_second;

  assign acc_i_second      = (fgb_padding || fgb_lead) ? acc_i_now : acc_i_sum;
  assign difference_second = aux_second[53] ? 21'd0 : aux_second[52:32];
  assign real_second       = acc_i_second[21] ? 22'd0 : {1'b0, acc_i_second[20:0]};
  assign middle_second     = aux_second[21] ? ~aux_second[20:0] : aux_second[20:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      climb_base    <= '0;
      climb_flip    <= 1'b0;
      climb_fine    <= 1'b0;
      climb_late    <= 1'b0;
      climb_off     <= 1'b0;
      climb_quarter <= 1'b0;
    end else if (capture_second) begin
      climb_base    <= fgb_half >> (aux_now[25:22] + 4'd1);
      climb_flip    <= (count_b_now == 9'd1) && aux_second[53];
      climb_late    <= !aux_second[21] && (aux_second[21:0] != 22'd0);
      climb_fine    <= ({11'd0, middle_second} << climb_shift) >= {11'd0, difference_second};
      climb_off     <= fgb_long_bit
                       || ((fgb_half[11:3] != 9'd0)
                           && ({1'b0, difference_second} < real_second + {1'b0, real_second[21:1]}));
      climb_quarter <= (fgb_half[11:3] == 9'd0) && (difference_second < real_second[21:1]);
    end
  end

  // Wide-stage angle step, taken in t2 from words A and D
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wide_step <= '0;
    end else if (capture_first) begin
      wide_step <= $signed({c1_rdata[31:18], 2'b00}) - $signed({c0_rdata[7:0], c1_rdata[13:10], 4'b0000});
    end
  end

  // Level for the record header, taken in t3 or at allocation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_value   <= '0;
      level_pending <= 1'b0;
    end else if (init_load) begin
      level_value   <= init_level;
      level_pending <= 1'b1;
    end else if (capture_second) begin
      level_value   <= level_average;
      level_pending <= level_update;
    end
  end

endmodule
