// ---------------------------------------------------------------------------
//  bdm_channelizer.sv        32-channel polyphase filter bank
// ---------------------------------------------------------------------------

module bdm_channelizer
  import bdm_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           rst_core_n,
  input  logic                           scan_en,
  input  logic                           bist_mode,

  input  logic                           sample_valid,
  input  logic signed [SAMPLE_WIDTH-1:0] sample_i,
  input  logic signed [SAMPLE_WIDTH-1:0] sample_q,

  output logic                           chan_valid,
  output logic        [4:0]              chan_index,
  output logic signed [15:0]             chan_re,
  output logic signed [15:0]             chan_im,
  output logic                           history_ready,
  output logic                           chan_done,

  input  logic                           h0_bist_en,
  input  logic                           h0_bist_men,
  input  logic                           h0_bist_wen,
  input  logic                           h0_bist_ren,
  input  logic        [7:0]              h0_bist_addr,
  input  logic        [31:0]             h0_bist_din,
  output logic        [31:0]             h0_rdata,

  input  logic                           h1_bist_en,
  input  logic                           h1_bist_men,
  input  logic                           h1_bist_wen,
  input  logic                           h1_bist_ren,
  input  logic        [7:0]              h1_bist_addr,
  input  logic        [31:0]             h1_bist_din,
  output logic        [31:0]             h1_rdata
);

  // ------------------------------------------------------------------------
  //  Job schedule, in cycles after the sample is taken
  // ------------------------------------------------------------------------
  //  0         history write
  //  1..29     tap pair reads, every fourth cycle
  //  3..34     tap products, real and imaginary of each tap
  //  38        branch output rounded
  //  39..166   transform products, four for each channel
  //  172       done

  localparam logic [7:0] STEP_READ_LAST = 8'd29;
  localparam logic [7:0] STEP_TAP_FIRST = 8'd3;
  localparam logic [7:0] STEP_TAP_LAST  = 8'd34;
  localparam logic [7:0] STEP_BRANCH    = 8'd38;
  localparam logic [7:0] STEP_DFT_FIRST = 8'd39;
  localparam logic [7:0] STEP_DFT_LAST  = 8'd166;
  localparam logic [7:0] STEP_DONE      = 8'd172;

  logic                           busy;
  logic [7:0]                     step;
  logic signed [SAMPLE_WIDTH-1:0] held_i;
  logic signed [SAMPLE_WIDTH-1:0] held_q;
  logic [8:0]                     position;
  logic                           history_full;
  logic [3:0]                     block;
  logic [4:0]                     phase;
  logic                           frame_end;

  assign block     = position[8:5];
  assign phase     = position[4:0];
  assign frame_end = (phase == 5'd31);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      step         <= '0;
      held_i       <= '0;
      held_q       <= '0;
      position     <= '0;
      history_full <= 1'b0;
      chan_done    <= 1'b0;
    end else begin
      chan_done <= 1'b0;
      if (bist_mode) begin
        busy <= 1'b0;
      end else if (!busy) begin
        if (sample_valid) begin
          busy   <= 1'b1;
          step   <= '0;
          held_i <= sample_i;
          held_q <= sample_q;
        end
      end else if (step == STEP_DONE) begin
        busy      <= 1'b0;
        chan_done <= 1'b1;
        position  <= position + 9'd1;
        if (position == 9'd511) begin
          history_full <= 1'b1;
        end
      end else begin
        step <= step + 8'd1;
      end
    end
  end

  assign history_ready = history_full;

  // Tap and transform windows are decoded from the next step and held in
  // registers, to keep the step compares off the operand path
  logic       busy_next;
  logic [7:0] step_next;
  logic       tap_window;
  logic       dft_window;

  always_comb begin
    busy_next = busy;
    step_next = step;
    if (bist_mode) begin
      busy_next = 1'b0;
    end else if (!busy) begin
      busy_next = sample_valid;
      step_next = '0;
    end else if (step == STEP_DONE) begin
      busy_next = 1'b0;
    end else begin
      step_next = step + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_window <= 1'b0;
      dft_window <= 1'b0;
    end else begin
      tap_window <= busy_next & (step_next >= STEP_TAP_FIRST) & (step_next <= STEP_TAP_LAST);
      dft_window <= busy_next & (step_next >= STEP_DFT_FIRST) & (step_next <= STEP_DFT_LAST);
    end
  end

  // ------------------------------------------------------------------------
  //  History banks
  // ------------------------------------------------------------------------
  //  Sample s is kept in bank (s / 32) mod 2 at address ((s / 64) mod 8) * 32
  //  + s mod 32, so taps t and t + 1 of one branch always sit in different
  //  banks and a pair is read in one cycle.

  logic       write_step;
  logic       write_next;
  logic       read_next;
  logic [2:0] pair;
  logic [2:0] row_a;
  logic [2:0] row_b;
  logic       tap_a_valid;
  logic       tap_b_valid;

  // The bank controls are decoded from the next step and driven from
  // registers, because the macro pins have a large setup time
  assign write_step  = busy & (step == 8'd0);
  assign write_next  = busy_next & (step_next == 8'd0);
  assign read_next   = busy_next & (step_next != 8'd0) & (step_next <= STEP_READ_LAST) & (step_next[1:0] == 2'd1);
  assign pair        = 3'((step_next - 8'd1) >> 2);
  assign row_a       = block[3:1] - pair;
  assign row_b       = block[3:1] - pair - {2'b00, ~block[0]};
  assign tap_a_valid = history_full | ({1'b0, pair, 1'b0} <= {1'b0, block});
  assign tap_b_valid = history_full | ({1'b0, pair, 1'b1} <= {1'b0, block});

  // Tap a is in the bank of the current block, tap b in the other one
  logic        h0_en;
  logic        h1_en;
  logic        bank_we;
  logic [7:0]  h0_addr;
  logic [7:0]  h1_addr;
  logic        h0_en_next;
  logic        h1_en_next;
  logic [7:0]  h0_addr_next;
  logic [7:0]  h1_addr_next;
  logic [31:0] sample_word;

  assign sample_word = {{4{held_i[SAMPLE_WIDTH-1]}}, held_i, {4{held_q[SAMPLE_WIDTH-1]}}, held_q};

  always_comb begin
    h0_en_next   = 1'b0;
    h1_en_next   = 1'b0;
    h0_addr_next = {block[3:1], phase};
    h1_addr_next = {block[3:1], phase};
    if (write_next) begin
      h0_en_next = ~block[0];
      h1_en_next = block[0];
    end else if (read_next) begin
      if (!block[0]) begin
        h0_en_next   = tap_a_valid;
        h0_addr_next = {row_a, phase};
        h1_en_next   = tap_b_valid;
        h1_addr_next = {row_b, phase};
      end else begin
        h1_en_next   = tap_a_valid;
        h1_addr_next = {row_a, phase};
        h0_en_next   = tap_b_valid;
        h0_addr_next = {row_b, phase};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h0_en   <= 1'b0;
      h1_en   <= 1'b0;
      bank_we <= 1'b0;
      h0_addr <= '0;
      h1_addr <= '0;
    end else begin
      h0_en   <= h0_en_next;
      h1_en   <= h1_en_next;
      bank_we <= write_next;
      h0_addr <= h0_addr_next;
      h1_addr <= h1_addr_next;
    end
  end

  bdm_sram_sp #(.DEPTH(256), .WIDTH(32)) u_hist_h0 (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .en        (h0_en & ~bist_mode),
    .we        (bank_we),
    .addr      (h0_addr),
    .wdata     (sample_word),
    .rdata     (h0_rdata),
    .bist_en   (h0_bist_en),
    .bist_men  (h0_bist_men),
    .bist_wen  (h0_bist_wen),
    .bist_ren  (h0_bist_ren),
    .bist_addr (h0_bist_addr),
    .bist_din  (h0_bist_din)
  );

  bdm_sram_sp #(.DEPTH(256), .WIDTH(32)) u_hist_h1 (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .en        (h1_en & ~bist_mode),
    .we        (bank_we),
    .addr      (h1_addr),
    .wdata     (sample_word),
    .rdata     (h1_rdata),
    .bist_en   (h1_bist_en),
    .bist_men  (h1_bist_men),
    .bist_wen  (h1_bist_wen),
    .bist_ren  (h1_bist_ren),
    .bist_addr (h1_bist_addr),
    .bist_din  (h1_bist_din)
  );

  // ------------------------------------------------------------------------
  //  Operand selection
  // ------------------------------------------------------------------------


  logic        tap_step;
  logic        dft_step;
  logic [4:0]  tap_op;
  logic [1:0]  dft_op;
  logic [3:0]  tap;
  logic        tap_valid;
  logic        tap_bank;
  logic [11:0] tap_re;
  logic [11:0] tap_im;
  logic [3:0]  tap_next;
  logic [8:0]  tap_index_next;
  logic [7:0]  coefficient_index;

  assign tap_step  = tap_window;
  assign dft_step  = dft_window;
  assign tap_op    = 5'(step - STEP_TAP_FIRST);
  assign dft_op    = 2'(step - STEP_DFT_FIRST);
  assign tap       = tap_op[4:1];
  assign tap_valid = history_full | ({1'b0, tap} <= {1'b0, block});
  assign tap_bank  = block[0] ^ tap[0];
  assign tap_re    = tap_bank ? h1_rdata[27:16] : h0_rdata[27:16];
  assign tap_im    = tap_bank ? h1_rdata[11:0] : h0_rdata[11:0];

  // Branch p = 31 - phase uses taps 32 t + p; the second half is mirrored.
  // The table index is formed from the next step and held in a register,
  // so only the table itself lies before the multiplier operand.
  assign tap_next       = 4'((step_next - STEP_TAP_FIRST) >> 1);
  assign tap_index_next = {tap_next, ~phase};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient_index <= '0;
    end else begin
      coefficient_index <= tap_index_next[8] ? ~tap_index_next[7:0] : tap_index_next[7:0];
    end
  end

  logic signed [11:0] coefficient;
  logic signed [11:0] twiddle_re;
  logic signed [11:0] twiddle_im;
  logic        [4:0]  twiddle_index;

  bdm_chan_coefficients u_coefficients (
    .index       (coefficient_index),
    .coefficient (coefficient)
  );

  bdm_chan_twiddles u_twiddles (
    .index      (twiddle_index),
    .twiddle_re (twiddle_re),
    .twiddle_im (twiddle_im)
  );

  logic signed [11:0] branch_re;
  logic signed [11:0] branch_im;
  logic signed [11:0] operand_a;
  logic signed [11:0] operand_b;
  logic               target_issue;
  logic               real_done_issue;
  logic               last_issue;

  // Real part of a channel term from ops 0 and 1, imaginary from ops 2 and 3
  always_comb begin
    operand_a       = '0;
    operand_b       = '0;
    target_issue    = 1'b0;
    real_done_issue = 1'b0;
    last_issue      = 1'b0;
    if (tap_step) begin
      operand_a = tap_op[0] ? $signed(tap_im) : $signed(tap_re);
      if (!tap_valid) begin
        operand_a = '0;
      end
      operand_b    = coefficient;
      target_issue = tap_op[0];
    end else if (dft_step) begin
      unique case (dft_op)
        2'd0 : begin
          operand_a = branch_re;
          operand_b = twiddle_re;
        end
        2'd1 : begin
          operand_a       = branch_im;
          operand_b       = -twiddle_im;
          real_done_issue = 1'b1;
        end
        2'd2 : begin
          operand_a    = branch_re;
          operand_b    = twiddle_im;
          target_issue = 1'b1;
        end
        2'd3 : begin
          operand_a    = branch_im;
          operand_b    = twiddle_re;
          target_issue = 1'b1;
          last_issue   = 1'b1;
        end
      endcase
    end
  end

  // Twiddle of channel k is W^(k * phase), stepped once per channel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_index <= '0;
    end else if (write_step) begin
      twiddle_index <= '0;
    end else if (last_issue) begin
      twiddle_index <= twiddle_index + phase;
    end
  end

  // ------------------------------------------------------------------------
  //  Shared multiplier
  // ------------------------------------------------------------------------

  logic signed [11:0] multiplier_a;
  logic signed [11:0] multiplier_b;
  logic signed [23:0] product;
  logic        [2:0]  target_stages;
  logic        [3:0]  real_done_stages;
  logic        [4:0]  last_stages;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplier_a     <= '0;
      multiplier_b     <= '0;
      target_stages    <= '0;
      real_done_stages <= '0;
      last_stages      <= '0;
    end else begin
      multiplier_a     <= operand_a;
      multiplier_b     <= operand_b;
      target_stages    <= {target_stages[1:0], target_issue};
      real_done_stages <= {real_done_stages[2:0], real_done_issue};
      last_stages      <= {last_stages[3:0], last_issue};
    end
  end

  bdm_chan_multiplier u_multiplier (
    .clk     (clk),
    .a       (multiplier_a),
    .b       (multiplier_b),
    .product (product)
  );

  // ------------------------------------------------------------------------
  //  Accumulation
  // ------------------------------------------------------------------------

  // Tap sums stay below 2^22 (2047 times a branch's absolute coefficient
  // sum of at most 1.91) and transform terms below 2^22, so 24 bits hold both.
  // A branch output is therefore at most 1951 and needs no saturation.
  logic signed [23:0] accumulator_re;
  logic signed [23:0] accumulator_im;
  logic               branch_step;
  logic               clear_re;
  logic               clear_im;

  // Each sum is cleared in a cycle in which nothing is added to it, which
  // keeps a load multiplexer out of the adder path
  assign branch_step = busy & (step == STEP_BRANCH);
  assign clear_re    = write_step | branch_step | real_done_stages[3];
  assign clear_im    = write_step | branch_step | last_stages[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_re <= '0;
      accumulator_im <= '0;
    end else begin
      if (clear_re) begin
        accumulator_re <= '0;
      end else if (busy && !target_stages[2]) begin
        accumulator_re <= add_split(accumulator_re, product);
      end
      if (clear_im) begin
        accumulator_im <= '0;
      end else if (busy && target_stages[2]) begin
        accumulator_im <= add_split(accumulator_im, product);
      end
    end
  end

  // Branch outputs rounded to the 2^11 scale
  logic signed [14:0] rounded_re;
  logic signed [14:0] rounded_im;

  assign rounded_re = 15'((accumulator_re + 24'sd1024) >>> 11);
  assign rounded_im = 15'((accumulator_im + 24'sd1024) >>> 11);

  // Transform terms keep one bit more than the branch outputs. At 2^11, a
  // twiddle of exactly 1 or j would make every odd branch output a tie, and
  // the 32 ties of a frame would all round the same way (16 LSB).
  logic signed [15:0] fine_re;
  logic signed [15:0] fine_im;

  assign fine_re = 16'((accumulator_re + 24'sd512) >>> 10);
  assign fine_im = 16'((accumulator_im + 24'sd512) >>> 10);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_re <= '0;
      branch_im <= '0;
    end else if (branch_step) begin
      branch_re <= 12'(rounded_re);
      branch_im <= 12'(rounded_im);
    end
  end

  // ------------------------------------------------------------------------
  //  Channel accumulators
  // ------------------------------------------------------------------------

  logic signed [15:0] term_re;
  logic signed [15:0] term_im;
  logic signed [16:0] head_re;
  logic signed [16:0] head_im;
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [16:0] shift_in_re;
  logic signed [16:0] shift_in_im;
  logic signed [15:0] output_re;
  logic signed [15:0] output_im;
  logic               update;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_re <= '0;
      term_im <= '0;
    end else begin
      if (real_done_stages[3]) begin
        term_re <= fine_re;
      end
      if (last_stages[3]) begin
        term_im <= fine_im;
      end
    end
  end

  assign update      = last_stages[4];
  // Sums at the 2^10 scale, rounded once at the output
  assign sum_re      = saturate17(18'(head_re) + 18'(term_re));
  assign sum_im      = saturate17(18'(head_im) + 18'(term_im));
  assign shift_in_re = frame_end ? 17'sd0 : sum_re;
  assign shift_in_im = frame_end ? 17'sd0 : sum_im;
  assign output_re   = 16'((18'(sum_re) + 18'sd1) >>> 1);
  assign output_im   = 16'((18'(sum_im) + 18'sd1) >>> 1);

  bdm_chan_accumulators #(
    .ENTRIES (32),
    .WIDTH   (17)
  ) u_accumulators (
    .clk         (clk),
    .scan_en     (scan_en),
    .shift       (update),
    .shift_in_re (shift_in_re),
    .shift_in_im (shift_in_im),
    .head_re     (head_re),
    .head_im     (head_im)
  );

  // Outputs at the end of a frame, channel 0 first. The first frame after a
  // reset starts from accumulators that were never written and is not output.
  logic [4:0] channel;
  logic       first_frame;

  assign first_frame = ~history_full & (block == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel    <= '0;
      chan_valid <= 1'b0;
      chan_index <= '0;
      chan_re    <= '0;
      chan_im    <= '0;
    end else begin
      chan_valid <= update & frame_end & ~first_frame;
      if (update) begin
        channel <= channel + 5'd1;
      end
      if (update && frame_end && !first_frame) begin
        chan_index <= channel;
        chan_re    <= output_re;
        chan_im    <= output_im;
      end
    end
  end

  // ------------------------------------------------------------------------
  //  Arithmetic
  // ------------------------------------------------------------------------

  // Carry-select sum: both upper halves are formed while the lower carry
  // settles, which keeps the accumulate loop to a 12-bit carry chain
  function automatic logic signed [23:0] add_split(input logic signed [23:0] a, input logic signed [23:0] b);
    logic [12:0] low;
    logic [11:0] high_plain;
    logic [11:0] high_carry;
    low        = {1'b0, a[11:0]} + {1'b0, b[11:0]};
    high_plain = a[23:12] + b[23:12];
    high_carry = a[23:12] + b[23:12] + 12'd1;
    return {low[12] ? high_carry : high_plain, low[11:0]};
  endfunction


  // At +/-65,534 the rounded output stays within +/-32,767
  function automatic logic signed [16:0] saturate17(input logic signed [17:0] value);
    if (value > 18'sd65534) begin
      return 17'sd65534;
    end else if (value < -18'sd65534) begin
      return -17'sd65534;
    end
    return 17'(value);
  endfunction

  // A sample must never arrive during a job
  assert property (@(posedge clk) disable iff (!rst_n) !busy || !sample_valid);

endmodule
