// ---------------------------------------------------------------------------
//  bdm_carrier_detector.sv   first-generation carrier detection on channel power
// ---------------------------------------------------------------------------

module bdm_carrier_detector
  import bdm_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  config_t            cfg,

  input  logic               history_ready,
  input  logic               chan_valid,
  input  logic        [4:0]  chan_index,
  input  logic signed [15:0] chan_re,
  input  logic signed [15:0] chan_im,

  input  logic               fgb_message_start,
  input  logic        [4:0]  fgb_message_channel,
  input  logic               fgb_message_end,
  input  logic        [4:0]  fgb_end_channel,
  input  logic               fgb_ready,

  output logic               fgb_detect,
  output logic        [4:0]  fgb_channel,
  output logic signed [15:0] fgb_freq,
  output logic        [15:0] fgb_level
);

  // ------------------------------------------------------------------------
  //  Magnitude
  // ------------------------------------------------------------------------
  //  max + min / 2 of the one's complement magnitudes stands for |y|. The
  //  noise floor is the mean of the same estimate, so its bias largely
  //  cancels in the ratio.

  logic [14:0] absolute_re;
  logic [14:0] absolute_im;
  logic        real_larger;
  logic [14:0] larger;
  logic [14:0] smaller;
  logic [1:0]  quadrant;
  logic [2:0]  octant;

  assign absolute_re = chan_re[15] ? ~chan_re[14:0] : chan_re[14:0];
  assign absolute_im = chan_im[15] ? ~chan_im[14:0] : chan_im[14:0];
  assign real_larger = (absolute_re > absolute_im);
  assign larger      = real_larger ? absolute_re : absolute_im;
  assign smaller     = real_larger ? absolute_im : absolute_re;

  // Phase in eighths of a turn, counted anticlockwise from the real axis
  assign quadrant = {chan_im[15], chan_im[15] ^ chan_re[15]};
  assign octant   = {quadrant, quadrant[0] ? real_larger : ~real_larger};

  logic        sorted_valid;
  logic [4:0]  sorted_index;
  logic [14:0] sorted_larger;
  logic [14:0] sorted_smaller;
  logic [2:0]  sorted_octant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sorted_valid   <= 1'b0;
      sorted_index   <= '0;
      sorted_larger  <= '0;
      sorted_smaller <= '0;
      sorted_octant  <= '0;
    end else begin
      sorted_valid <= chan_valid;
      if (chan_valid) begin
        sorted_index   <= chan_index;
        sorted_larger  <= larger;
        sorted_smaller <= smaller;
        sorted_octant  <= octant;
      end
    end
  end

  // Sixteenths of a turn: each octant is split at tan(22.5 deg), taken as 13/32
  logic [14:0] tangent_limit;
  logic        outer_half;

  assign tangent_limit = (sorted_larger >> 2) + (sorted_larger >> 3) + (sorted_larger >> 5);
  assign outer_half    = (sorted_smaller > tangent_limit);

  logic        measured_valid;
  logic [4:0]  measured_index;
  logic [15:0] measured_magnitude;
  logic [3:0]  measured_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measured_valid     <= 1'b0;
      measured_index     <= '0;
      measured_magnitude <= '0;
      measured_phase     <= '0;
    end else begin
      measured_valid <= sorted_valid;
      if (sorted_valid) begin
        measured_index     <= sorted_index;
        measured_magnitude <= 16'(sorted_larger) + 16'(sorted_smaller >> 1);
        measured_phase     <= {sorted_octant, outer_half ^ sorted_octant[0]};
      end
    end
  end

  // Per-channel state, kept in a rotating register further down
  typedef struct packed {
    logic       reported;
    logic       modulated;
    logic [7:0] count;
    logic [3:0] phase;
    logic [3:0] step;
  } channel_state_t;

  channel_state_t states [32];

  // Comparisons of the magnitude get a stage of their own; channels come at
  // least four cycles apart, so the values they use are settled by then
  logic        stage_valid;
  logic [4:0]  stage_index;
  logic [15:0] magnitude;
  logic [3:0]  phase;
  logic        above;
  logic        strong_enough;
  logic        steady;
  logic        dwell_reached;
  logic        neighbour_reported;
  logic        line_held;
  logic        above_next;
  logic        strong_next;
  logic        steady_next;
  logic        dwell_next;
  logic        line_held_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid        <= 1'b0;
      stage_index        <= '0;
      magnitude          <= '0;
      phase              <= '0;
      above              <= 1'b0;
      strong_enough      <= 1'b0;
      steady             <= 1'b0;
      dwell_reached      <= 1'b0;
      neighbour_reported <= 1'b0;
      line_held          <= 1'b0;
    end else begin
      stage_valid <= measured_valid;
      if (measured_valid) begin
        stage_index        <= measured_index;
        magnitude          <= measured_magnitude;
        phase              <= measured_phase;
        above              <= above_next;
        strong_enough      <= strong_next;
        steady             <= steady_next;
        dwell_reached      <= dwell_next;
        neighbour_reported <= states[1].reported | states[31].reported;
        line_held          <= line_held_next;
      end
    end
  end


  // ------------------------------------------------------------------------
  //  Noise floor
  // ------------------------------------------------------------------------
  //  Mean magnitude of a frame in which every channel above twice the floor
  //  or within four channels of a reported carrier is replaced by the floor
  //  itself, averaged with the previous floor at equal weight. This settles
  //  at the mean of the other channels, so the floor stays at the noise while
  //  most channels carry bursts or their sidebands, and holds when none is
  //  left. The first frame after activation takes every channel. On noise
  //  alone the floor settles at 0.85 of the mean magnitude, which the
  //  threshold makes up for.

  logic        active;
  logic        frame_last;
  logic        near_carrier;
  logic        counted;
  logic [19:0] noise;
  logic        noise_valid;

  // A reported carrier spreads its modulation up to four channels away
  assign near_carrier = states[0].reported | states[1].reported | states[2].reported
                      | states[3].reported | states[4].reported | states[28].reported
                      | states[29].reported | states[30].reported | states[31].reported;

  // noise has four fraction bits, so that rounding cannot walk it down
  assign active     = cfg.run & history_ready;
  assign frame_last = stage_valid & (stage_index == 5'd31);
  assign counted    = ~noise_valid | ((17'(magnitude) < {noise[19:4], 1'b0}) & ~near_carrier);

  // One register stage between the choice and the sum
  logic        sum_valid;
  logic        sum_last;
  logic [19:0] sum_magnitude;
  logic [24:0] frame_sum;
  logic [24:0] frame_total;
  logic [19:0] frame_mean;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid     <= 1'b0;
      sum_last      <= 1'b0;
      sum_magnitude <= '0;
    end else begin
      sum_valid     <= stage_valid;
      sum_last      <= frame_last;
      sum_magnitude <= counted ? {magnitude, 4'd0} : noise;
    end
  end

  assign frame_total = frame_sum + 25'(sum_magnitude);
  assign frame_mean  = frame_total[24:5];

  // The frame mean is held for a cycle before it enters the floor
  logic        mean_ready;
  logic [19:0] mean_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mean_ready <= 1'b0;
      mean_held  <= '0;
    end else begin
      mean_ready <= sum_valid & sum_last;
      if (sum_valid && sum_last) begin
        mean_held <= frame_mean;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_sum   <= '0;
      noise       <= '0;
      noise_valid <= 1'b0;
    end else begin
      if (sum_valid) begin
        frame_sum <= sum_last ? 25'd0 : frame_total;
      end
      if (!active) begin
        noise_valid <= 1'b0;
      end else if (mean_ready) begin
        noise_valid <= 1'b1;
        if (noise_valid) begin
          noise <= 20'((21'(noise) + 21'(mean_held) + 21'd1) >> 1);
        end else begin
          noise <= mean_held;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  //  Threshold
  // ------------------------------------------------------------------------
  //  A power ratio T over Rayleigh noise is a magnitude ratio of
  //  sqrt(4 T / pi) = 1.128 sqrt(T) over the mean magnitude, 1.328 sqrt(T)
  //  over the floor. root is sqrt(CARRIER_THRESH) with 8 fraction bits and
  //  level_threshold is root * (85 / 64) * noise / 256 (noise without its
  //  fraction bits). Both are recomputed
  //  bit-serially without end, far quicker than the 32-sample frame.

  logic [3:0]  root_step;
  logic [13:0] root_remainder;
  logic [11:0] root_partial;
  logic [11:0] root;
  logic [15:0] root_remainder_next;
  logic [13:0] root_trial;
  logic        root_bit;
  logic [1:0]  radicand_pair;

  // Radicand is CARRIER_THRESH * 256, so its four lowest pairs are zero
  assign radicand_pair       = (root_step < 4'd4) ? 2'b00 : 2'(cfg.carrier_thresh >> {root_step - 4'd4, 1'b0});
  assign root_remainder_next = {root_remainder, radicand_pair};
  assign root_trial          = {root_partial, 2'b01};
  assign root_bit            = (root_remainder_next >= 16'(root_trial));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_step      <= 4'd11;
      root_remainder <= '0;
      root_partial   <= '0;
      root           <= '0;
    end else if (root_step == 4'd0) begin
      root_step      <= 4'd11;
      root_remainder <= '0;
      root_partial   <= '0;
      root           <= {root_partial[10:0], root_bit};
    end else begin
      root_step      <= root_step - 4'd1;
      root_remainder <= root_bit ? 14'(root_remainder_next - 16'(root_trial)) : 14'(root_remainder_next);
      root_partial   <= {root_partial[10:0], root_bit};
    end
  end

  logic [22:0] noise_scaled;
  logic [4:0]  product_step;
  logic [12:0] product_high;
  logic [22:0] product_low;
  logic [12:0] product_sum;
  logic [20:0] level_threshold;

  // noise * 85, registered to keep its adders out of the serial step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_scaled <= '0;
    end else begin
      noise_scaled <= {noise[19:4], 6'd0} + 23'({noise[19:4], 4'd0}) + 23'({noise[19:4], 2'd0}) + 23'(noise[19:4]);
    end
  end

  // Shift-right multiplier: the multiplier bits leave product_low at the
  // bottom while product_high takes root, so the adder is only 13 bits wide
  assign product_sum = product_low[0] ? product_high + 13'(root) : product_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_step    <= '0;
      product_high    <= '0;
      product_low     <= '0;
      level_threshold <= '1;
    end else if (product_step == 5'd0) begin
      product_step    <= 5'd23;
      product_high    <= '0;
      product_low     <= noise_scaled;
      level_threshold <= 21'({product_high, product_low} >> 14);
    end else begin
      product_step <= product_step - 5'd1;
      product_high <= product_sum >> 1;
      product_low  <= {product_sum[0], product_low[22:1]};
    end
  end

  // ------------------------------------------------------------------------
  //  Per-channel state
  // ------------------------------------------------------------------------
  //  Entry 0 holds the channel in the stage, entry 1 the next one and entry 31
  //  the previous one, so the state rotates once per channel.

  logic           rotate;
  channel_state_t state_head;
  channel_state_t state_next;
  logic           gated_clk;

  assign rotate = stage_valid;

  bdm_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (rotate),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  // No reset: every entry passes the head with detection off during the
  // first frame of the floor, and is cleared there
  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 31; i++) begin
      states[i] <= states[i+1];
    end
    states[31] <= state_next;
  end

  assign state_head = states[0];

  // A carrier turns by the same angle from frame to frame, whatever its
  // offset in the channel. The sidebands of a modulated burst spill into
  // channels up to four away at high power but turn at random, so a frame
  // counts for a new carrier only when its phase step matches the last one
  // to within two sixteenths of a turn. The head entry already belongs to
  // the coming channel a cycle before its stage, so the test is taken into
  // the stage with the magnitude.
  logic [3:0] phase_step;
  logic [3:0] step_next;
  logic [3:0] step_change;

  assign phase_step  = phase - state_head.phase;
  assign step_next   = measured_phase - state_head.phase;
  assign step_change = step_next - state_head.step;
  assign steady_next = (step_change <= 4'd2) | (step_change >= 4'd14);

  // ------------------------------------------------------------------------
  //  Modulation lines
  // ------------------------------------------------------------------------
  //  Runs, alternations and other regular patterns of FGB bits put steady
  //  lines around a burst for as long as its message lasts, which no phase
  //  test tells from a carrier. Lines over 0.23 A lie within 1.25 bit rates
  //  (40 / FGB_BIT channels) of the burst's frequency. The demodulator marks
  //  the message start with the channel m of that frequency, and channels
  //  within floor(40 / FGB_BIT + 1) of m are held back until the burst's own
  //  channel (m or a neighbour) is released, or until m is under the
  //  threshold after the demodulator has marked the message end with m. The
  //  lines' filter tails last about as long as the tail in m. Weaker lines
  //  elsewhere fall under the level rule of the detection below.

  logic       message_start;
  logic [4:0] message_channel;
  logic       message_end;
  logic [4:0] end_channel;
  logic       line_span2;
  logic       line_span3;
  logic       line_span4;
  logic       line_span5;
  logic       line_span6;

  // Registered first: the start comes from another unit and FGB_BIT changes
  // only by a register write. FGB_BIT is even and at least 8.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      message_start   <= 1'b0;
      message_channel <= '0;
      message_end     <= 1'b0;
      end_channel     <= '0;
      line_span2      <= 1'b0;
      line_span3      <= 1'b0;
      line_span4      <= 1'b0;
      line_span5      <= 1'b0;
      line_span6      <= 1'b0;
    end else begin
      message_start   <= fgb_message_start;
      message_channel <= fgb_message_channel;
      message_end     <= fgb_message_end;
      end_channel     <= fgb_end_channel;
      line_span2      <= (cfg.fgb_bit <= 12'd40);
      line_span3      <= (cfg.fgb_bit <= 12'd20);
      line_span4      <= (cfg.fgb_bit <= 12'd12);
      line_span5      <= (cfg.fgb_bit <= 12'd10);
      line_span6      <= (cfg.fgb_bit <= 12'd8);
    end
  end

  // Message starts and ends wait for their channel to come round
  logic [31:0] start_pending;
  logic [31:0] end_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= '0;
      end_pending   <= '0;
    end else if (!active) begin
      start_pending <= '0;
      end_pending   <= '0;
    end else begin
      if (stage_valid) begin
        start_pending[stage_index] <= 1'b0;
      end
      if (stage_valid && !above) begin
        end_pending[stage_index] <= 1'b0;
      end
      if (message_end) begin
        start_pending[end_channel] <= 1'b0;
        end_pending[end_channel]   <= 1'b1;
      end
      if (message_start) begin
        start_pending[message_channel] <= 1'b1;
        end_pending[message_channel]   <= 1'b0;
      end
    end
  end

  // Entries d and 32 - d hold the channels d away from the coming one
  logic [6:1] line_span;
  logic [6:1] line_near;

  assign line_span = {line_span6, line_span5, line_span4, line_span3, line_span2, 1'b1};

  always_comb begin
    for (int d = 1; d <= 6; d++) begin
      line_near[d] = line_span[d] & (states[d].modulated | states[32-d].modulated);
    end
  end

  assign line_held_next = state_head.modulated | (|line_near);

  // Level rule only while some burst is modulated
  logic any_modulated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      any_modulated <= 1'b0;
    end else begin
      any_modulated <= 1'b0;
      for (int i = 0; i < 32; i++) begin
        if (states[i].modulated) begin
          any_modulated <= 1'b1;
        end
      end
    end
  end

  // Detection rule
  logic        detecting;
  logic [5:0]  held_count;
  logic [16:0] held_strongest;
  logic        releasing;
  logic [7:0]  dwell;
  logic [7:0]  count_next;
  logic [7:0]  count_down;
  logic [7:0]  count_miss;
  logic        report;

  assign detecting          = active & noise_valid;
  assign above_next         = (21'(measured_magnitude) > level_threshold);
  assign dwell              = (cfg.carrier_dwell == 8'd0) ? 8'd1 : cfg.carrier_dwell;
  assign count_next         = (state_head.count == 8'hFF) ? 8'hFF : state_head.count + 8'd1;
  assign count_down         = (state_head.count == 8'h00) ? 8'h00 : state_head.count - 8'd1;
  assign count_miss         = (state_head.count < 8'd3) ? 8'h00 : state_head.count - 8'd3;
  assign dwell_next         = (count_next >= dwell);
  assign releasing          = state_head.reported & ~above & dwell_reached;
  assign report             = detecting & ~state_head.reported & above & steady & dwell_reached & ~neighbour_reported
                            & ~line_held & strong_enough & fgb_ready;

  // ------------------------------------------------------------------------
  //  Held strength
  // ------------------------------------------------------------------------
  //  The magnitudes of two adjacent channels add up to the amplitude of a
  //  carrier that lies between their centres, so a reported carrier is held
  //  at its own magnitude plus the larger of its two neighbours. A carrier on
  //  a channel edge then counts at its whole amplitude, as its lines in other
  //  channels do. The neighbour above comes through the stage after the
  //  report, so the sum is taken there. That stage never reports or
  //  releases, because its channel is the reported one's neighbour.

  logic [15:0] previous_magnitude;
  logic        strength_pending;
  logic [15:0] report_magnitude;
  logic [15:0] report_below;
  logic [15:0] report_neighbour;
  logic [16:0] report_strength;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_magnitude <= '0;
      strength_pending   <= 1'b0;
      report_magnitude   <= '0;
      report_below       <= '0;
    end else begin
      if (stage_valid) begin
        previous_magnitude <= magnitude;
      end
      if (!detecting) begin
        strength_pending <= 1'b0;
      end else if (stage_valid) begin
        strength_pending <= report;
      end
      if (stage_valid && report) begin
        report_magnitude <= magnitude;
        report_below     <= previous_magnitude;
      end
    end
  end

  assign report_neighbour = (magnitude > report_below) ? magnitude : report_below;
  assign report_strength  = 17'(report_magnitude) + 17'(report_neighbour);

  // While a burst is modulated a new report needs a share S of the strongest
  // held strength since the held set was last empty. S lies over the lines
  // that FGB_BIT leaves outside the held span: 3/8 under 84 samples a bit,
  // 1/4 under 256, 1/8 under 640, and none from 640, where no steady line
  // is left there.
  logic        bar_high;
  logic        bar_low;
  logic        bar_none;
  logic [16:0] held_bar;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bar_high <= 1'b1;
      bar_low  <= 1'b0;
      bar_none <= 1'b0;
    end else begin
      bar_high <= (cfg.fgb_bit < 12'd84);
      bar_low  <= (cfg.fgb_bit >= 12'd256);
      bar_none <= (cfg.fgb_bit >= 12'd640);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_bar <= '0;
    end else if (bar_none) begin
      held_bar <= '0;
    end else if (bar_high) begin
      held_bar <= (held_strongest >> 2) + (held_strongest >> 3);
    end else if (bar_low) begin
      held_bar <= held_strongest >> 3;
    end else begin
      held_bar <= held_strongest >> 2;
    end
  end

  assign strong_next = ~any_modulated | (17'(measured_magnitude) >= held_bar);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_count     <= '0;
      held_strongest <= '0;
    end else if (!detecting) begin
      held_count     <= '0;
      held_strongest <= '0;
    end else if (stage_valid && report) begin
      held_count <= held_count + 6'd1;
    end else if (stage_valid && strength_pending) begin
      held_strongest <= (report_strength > held_strongest) ? report_strength : held_strongest;
    end else if (stage_valid && releasing) begin
      held_count <= held_count - 6'd1;
      if (held_count == 6'd1) begin
        held_strongest <= '0;
      end
    end
  end

  // A carrier that qualifies while the allocator is busy keeps its count and
  // is reported when its channel comes round again with fgb_ready set.
  // The count of a new carrier goes up by one on a frame that counts and down
  // by three on one that does not, so a single noise frame only delays the
  // report, while a channel that fails a quarter of its frames never gets
  // there. A reported channel is held off until its count of frames below
  // the threshold (up one, down one) reaches the dwell as well.
  always_comb begin
    state_next       = state_head;
    state_next.phase = phase;
    state_next.step  = phase_step;
    if (!detecting) begin
      state_next.reported = 1'b0;
      state_next.count    = '0;
    end else if (!state_head.reported) begin
      if (!above || !steady) begin
        state_next.count = count_miss;
      end else if (report) begin
        state_next.reported = 1'b1;
        state_next.count    = '0;
      end else begin
        state_next.count = count_next;
      end
    end else begin
      if (above) begin
        state_next.count = count_down;
      end else if (dwell_reached) begin
        state_next.reported = 1'b0;
        state_next.count    = '0;
      end else begin
        state_next.count = count_next;
      end
    end

    // A start marks the burst's frequency channel while it or a neighbour is
    // held, until the channel is under the threshold after the message end
    state_next.modulated = detecting & (state_head.modulated | start_pending[stage_index])
                         & ~(end_pending[stage_index] & ~above)
                         & (state_next.reported | states[1].reported | states[31].reported);
  end

  // ------------------------------------------------------------------------
  //  Report
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fgb_detect  <= 1'b0;
      fgb_channel <= '0;
      fgb_level   <= '0;
    end else begin
      fgb_detect <= report & stage_valid;
      if (report && stage_valid) begin
        fgb_channel <= stage_index;
        fgb_level   <= 16'(magnitude >> 3);
      end
    end
  end

  // Channel centre in NCO units, k * 2048, channels 16 to 31 negative
  assign fgb_freq = {fgb_channel, 11'd0};

  // Channels arrive in order, 0 to 31, so entry 0 always matches the index
  logic [4:0] expected_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_index <= '0;
    end else if (stage_valid) begin
      expected_index <= expected_index + 5'd1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !stage_valid || (stage_index == expected_index));

endmodule
