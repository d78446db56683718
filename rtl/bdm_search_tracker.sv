// ---------------------------------------------------------------------------
//  bdm_search_tracker.sv     merges dwell peaks into one report per burst
// ---------------------------------------------------------------------------

module bdm_search_tracker #(
  parameter int CANDIDATES = 2,
  parameter int RECENT     = 2,
  parameter int OFFSETS    = 8,
  parameter int INDEX_BITS = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  peak_valid,
  input  logic                  peak_hit,
  input  logic [INDEX_BITS-1:0] peak_index,
  input  logic [22:0]           peak_magnitude,
  input  logic [31:0]           sample_count,
  input  logic [11:0]           dwell_group,
  input  logic [15:0]           dwell_freq,
  input  logic                  dwell_sweep_end,
  input  logic                  dwell_final,
  input  logic [1:0]            chip_shift,
  input  logic [11:0]           tolerance,
  input  logic [3:0]            level_shift,
  output logic                  sgb_detect,
  input  logic                  sgb_ready,
  output logic [31:0]           sgb_start_sample,
  output logic [15:0]           sgb_freq,
  output logic [15:0]           sgb_level
);

  // Start samples are kept as their low 12 bits. A burst is reported within
  // a few hundred samples of its start, well inside the 4,096 samples that
  // 12 bits tell apart, and the full start is rebuilt from the write count.
  localparam int SHORT = 12;

  typedef enum logic [1:0] {
    FREE    = 2'd0,
    PENDING = 2'd1,
    DUE     = 2'd2
  } candidate_state_t;

  // ------------------------------------------------------------------------
  //  Dwell result
  // ------------------------------------------------------------------------

  // Hypothesis h of the group starting at p tests the start p + (OFFSETS -
  // 1 - h) half chips. The first two hypotheses lie within a chip of the
  // next group, which may hold the same burst at a better offset. The
  // dwell's group, frequency and flags stay on the inputs until the next
  // transfer, which comes after they have been taken here.
  logic             found_valid;
  logic             found_hit;
  logic [SHORT-1:0] found_group;
  logic [SHORT-1:0] found_start;
  logic [15:0]      found_freq;
  logic [15:0]      found_level;
  logic             found_border;
  logic [SHORT-1:0] offset;
  logic [22:0]      scaled;

  assign offset = SHORT'(INDEX_BITS'(OFFSETS - 1) - peak_index) << chip_shift;
  assign scaled = peak_magnitude >> level_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found_valid  <= 1'b0;
      found_hit    <= 1'b0;
      found_group  <= '0;
      found_start  <= '0;
      found_freq   <= '0;
      found_level  <= '0;
      found_border <= 1'b0;
    end else begin
      found_valid <= peak_valid;
      if (peak_valid) begin
        found_hit    <= peak_hit;
        found_group  <= dwell_group;
        found_start  <= dwell_group + offset;
        found_freq   <= dwell_freq;
        found_level  <= (scaled[22:16] != '0) ? 16'hFFFF : scaled[15:0];
        found_border <= peak_index <= INDEX_BITS'(1);
      end
    end
  end

  // ------------------------------------------------------------------------
  //  Comparisons
  // ------------------------------------------------------------------------

  // A start is near when the new start lies in [start - tolerance,
  // start + tolerance). The tolerance is a power of two, so the test is a
  // check for zeros above the window width. The results are registered, and
  // the candidates act on them in the next cycle.
  candidate_state_t      state [CANDIDATES];
  logic [SHORT-1:0]      start [CANDIDATES];
  logic [15:0]           freq  [CANDIDATES];
  logic [15:0]           level [CANDIDATES];
  logic [CANDIDATES-1:0] border;
  logic [SHORT-1:0]      opened_group [CANDIDATES];
  logic [RECENT-1:0]     recent_valid;
  logic [RECENT-1:0]     recent_aged;
  logic [SHORT-1:0]      recent_start [RECENT];

  logic [SHORT-1:0] near_base;
  logic [SHORT-1:0] near_mask;
  logic [SHORT-1:0] last_group;

  assign near_base = found_start + tolerance;
  assign near_mask = ~((tolerance << 1) - 1'b1);

  function automatic logic is_near(input logic [SHORT-1:0] base, input logic [SHORT-1:0] mask, input logic [SHORT-1:0] value);
    logic [SHORT-1:0] distance;
    distance = base - value;
    return (distance & mask) == '0;
  endfunction

  logic                  judged;
  logic                  judged_sweep_end;
  logic                  judged_final;
  logic                  group_moved;
  logic [CANDIDATES-1:0] near;
  logic [CANDIDATES-1:0] stronger;
  logic [RECENT-1:0]     recent_near;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      judged           <= 1'b0;
      judged_sweep_end <= 1'b0;
      judged_final     <= 1'b0;
      group_moved      <= 1'b0;
      last_group       <= '0;
      near             <= '0;
      stronger         <= '0;
      recent_near      <= '0;
    end else begin
      judged           <= found_valid;
      judged_sweep_end <= found_valid && dwell_sweep_end;
      judged_final     <= found_valid && dwell_final;
      group_moved      <= found_valid && (found_group != last_group);
      if (found_valid) begin
        last_group <= found_group;
      end
      for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
        near[candidate]     <= is_near(near_base, near_mask, start[candidate]);
        stronger[candidate] <= found_level > level[candidate];
      end
      for (int slot = 0; slot < RECENT; slot++) begin
        recent_near[slot] <= is_near(near_base, near_mask, recent_start[slot]);
      end
    end
  end

  // ------------------------------------------------------------------------
  //  Decisions
  // ------------------------------------------------------------------------

  // A hit near a recent report is a repeat and is dropped. A hit near a
  // candidate replaces it when stronger. Any other hit opens a free
  // candidate, and is dropped when there is none; a burst that is still in
  // view is then taken up by a later sweep.
  logic                  suppressed;
  logic                  matched;
  logic                  hit;
  logic                  report_busy;
  logic [CANDIDATES-1:0] update;
  logic [CANDIDATES-1:0] allocate;
  logic [CANDIDATES-1:0] report;
  logic                  match_seen;
  logic                  free_seen;
  logic                  due_seen;

  assign suppressed = (recent_valid & recent_near) != '0;
  assign hit        = judged && found_hit && !suppressed;

  always_comb begin
    matched = 1'b0;
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      if ((state[candidate] != FREE) && near[candidate]) begin
        matched = 1'b1;
      end
    end
  end

  always_comb begin
    update     = '0;
    allocate   = '0;
    report     = '0;
    match_seen = 1'b0;
    free_seen  = 1'b0;
    due_seen   = 1'b0;
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      if ((state[candidate] != FREE) && near[candidate] && !match_seen) begin
        match_seen        = 1'b1;
        update[candidate] = hit && (state[candidate] == PENDING) && stronger[candidate];
      end
      if ((state[candidate] == FREE) && !free_seen) begin
        free_seen           = 1'b1;
        allocate[candidate] = hit && !matched;
      end
      if ((state[candidate] == DUE) && !due_seen) begin
        due_seen          = 1'b1;
        report[candidate] = !report_busy && sgb_ready;
      end
    end
  end

  // ------------------------------------------------------------------------
  //  Candidates
  // ------------------------------------------------------------------------

  // Candidates are reported at the end of the sweep in which they were
  // opened, when every bin has had its look at the group. A candidate at the
  // border stays open while its own group is swept again and is reported at
  // the end of the first sweep of another group, which is the next group
  // unless the search has skipped ahead, or when the search stops. A group
  // that is swept twice therefore leaves the next group its look at the
  // border, whatever the number of bins.
  logic [CANDIDATES-1:0] next_border;

  always_comb begin
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      if (update[candidate] || allocate[candidate]) begin
        next_border[candidate] = found_border;
      end else begin
        next_border[candidate] = border[candidate];
      end
    end
  end

  for (genvar candidate = 0; candidate < CANDIDATES; candidate++) begin : g_candidate
    logic opened;
    logic held;

    assign opened = (state[candidate] == PENDING) || allocate[candidate];
    assign held   = next_border[candidate] && !judged_final &&
                    (last_group == (allocate[candidate] ? found_group : opened_group[candidate]));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state[candidate]   <= FREE;
        start[candidate]   <= '0;
        freq[candidate]    <= '0;
        level[candidate]   <= '0;
        border[candidate]       <= 1'b0;
        opened_group[candidate] <= '0;
      end else begin
        if (report[candidate]) begin
          state[candidate] <= FREE;
        end
        if (update[candidate] || allocate[candidate]) begin
          start[candidate]  <= found_start;
          freq[candidate]   <= found_freq;
          level[candidate]  <= found_level;
          border[candidate] <= found_border;
        end
        if (allocate[candidate]) begin
          state[candidate]        <= PENDING;
          opened_group[candidate] <= found_group;
        end
        if (judged_sweep_end && opened) begin
          if (held) begin
            state[candidate] <= PENDING;
          end else begin
            state[candidate] <= DUE;
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  //  Recent reports
  // ------------------------------------------------------------------------

  // A reported start goes to a free slot, or else to the one after the
  // slot filled last. It is forgotten once the search has moved on by two
  // groups, because only its own group and the next one can hold it.
  logic [SHORT-1:0]          report_start;
  logic [RECENT-1:0]         recent_fill;
  logic [$clog2(RECENT)-1:0] recent_next;
  logic                      open_seen;

  always_comb begin
    report_start = '0;
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      if (report[candidate]) begin
        report_start = start[candidate];
      end
    end
  end

  always_comb begin
    recent_fill = '0;
    open_seen   = 1'b0;
    for (int slot = 0; slot < RECENT; slot++) begin
      if (!recent_valid[slot] && !open_seen) begin
        open_seen         = 1'b1;
        recent_fill[slot] = report != '0;
      end
    end
    if (!open_seen) begin
      recent_fill[recent_next] = report != '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_valid <= '0;
      recent_aged  <= '0;
      recent_next  <= '0;
      for (int slot = 0; slot < RECENT; slot++) begin
        recent_start[slot] <= '0;
      end
    end else begin
      for (int slot = 0; slot < RECENT; slot++) begin
        if (recent_fill[slot]) begin
          recent_valid[slot] <= 1'b1;
          recent_aged[slot]  <= 1'b0;
          recent_start[slot] <= report_start;
          recent_next        <= ($clog2(RECENT))'((slot + 1) % RECENT);
        end else if (group_moved) begin
          recent_valid[slot] <= recent_valid[slot] && !recent_aged[slot];
          recent_aged[slot]  <= 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  //  Report
  // ------------------------------------------------------------------------

  // The chosen candidate is registered, then copied to the outputs. The
  // start's upper bits are those of the write count, or one less when the
  // start lies before the count's last multiple of 4,096; both are kept in
  // registers, since the count moves only once a sample.
  logic [CANDIDATES-1:0] chosen;
  logic                  copy_pending;
  logic [31-SHORT:0]     count_upper;
  logic [31-SHORT:0]     count_upper_less;
  logic [SHORT-1:0]      count_lower;
  logic [SHORT-1:0]      chosen_start;
  logic [15:0]           chosen_freq;
  logic [15:0]           chosen_level;

  // One report at a time, and the allocator must have taken the last one
  // (sgb_ready falls the cycle after sgb_detect) before the next is chosen.
  assign report_busy = (chosen != '0) || copy_pending || sgb_detect;

  always_comb begin
    chosen_start = '0;
    chosen_freq  = '0;
    chosen_level = '0;
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      if (chosen[candidate]) begin
        chosen_start = start[candidate];
        chosen_freq  = freq[candidate];
        chosen_level = level[candidate];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chosen           <= '0;
      copy_pending     <= 1'b0;
      count_upper      <= '0;
      count_upper_less <= '0;
      count_lower      <= '0;
      sgb_detect       <= 1'b0;
      sgb_start_sample <= '0;
      sgb_freq         <= '0;
      sgb_level        <= '0;
    end else begin
      chosen           <= report;
      copy_pending     <= report != '0;
      count_upper      <= sample_count[31:SHORT];
      count_upper_less <= sample_count[31:SHORT] - 1'b1;
      count_lower      <= sample_count[SHORT-1:0];
      sgb_detect       <= copy_pending;
      if (copy_pending) begin
        sgb_start_sample <= {(chosen_start > count_lower) ? count_upper_less : count_upper, chosen_start};
        sgb_freq         <= chosen_freq;
        sgb_level        <= chosen_level;
      end
    end
  end

endmodule
