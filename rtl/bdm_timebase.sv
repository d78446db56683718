// ---------------------------------------------------------------------------
//  bdm_timebase.sv   1PPS edge count and core cycles since the edge
// ---------------------------------------------------------------------------

module bdm_timebase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pps,
  output logic [31:0] pps_count,
  output logic [26:0] pps_cycles,
  output logic [26:0] pps_period,
  output logic        pps_event
);

  logic       pps_synced;
  logic       pps_previous;
  logic       pps_edge;
  logic [1:0] pps_settle;

  bdm_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync_pps (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pps),
    .q     (pps_synced)
  );

  // The synchronizer and pps_previous start at 0, so a pps that is already
  // high at the release of rst_n would pass as a rising edge. An edge counts
  // only from the third cycle after the release, when pps_synced and
  // pps_previous both hold samples of the pin taken after it.
  assign pps_edge = (pps_settle == 2'd3) && pps_synced && !pps_previous;

  // Counts move on the registered edge, one cycle after detection. The cycle
  // count saturates, so a missing pps never wraps the time stamp.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_previous <= 1'b0;
      pps_settle   <= '0;
      pps_count    <= '0;
      pps_cycles   <= '0;
      pps_period   <= '0;
      pps_event    <= 1'b0;
    end else begin
      pps_previous <= pps_synced;
      pps_settle   <= (pps_settle == 2'd3) ? 2'd3 : pps_settle + 2'd1;
      pps_event    <= pps_edge;
      if (pps_event) begin
        pps_count  <= pps_count + 32'd1;
        pps_cycles <= '0;
        pps_period <= pps_cycles + 27'd1;
      end else if (pps_cycles != '1) begin
        pps_cycles <= pps_cycles + 27'd1;
      end
    end
  end

endmodule
