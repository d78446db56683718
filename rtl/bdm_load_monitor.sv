// ---------------------------------------------------------------------------
//  bdm_load_monitor.sv high-water mark of per-sample work cycles
// ---------------------------------------------------------------------------

module bdm_load_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_fe_n,
  input  logic        sample_valid,
  input  logic        window_done,
  input  logic        chan_done,
  input  logic        demod_done,
  input  logic        load_max_clear,
  output logic [15:0] load_max
);

  // Inputs registered together, so their relative timing is kept
  logic sample_seen;
  logic window_seen;
  logic chan_seen;
  logic demod_seen;

  always_ff @(posedge clk or negedge rst_fe_n) begin
    if (!rst_fe_n) begin
      sample_seen <= 1'b0;
      window_seen <= 1'b0;
      chan_seen   <= 1'b0;
      demod_seen  <= 1'b0;
    end else begin
      sample_seen <= sample_valid;
      window_seen <= window_done;
      chan_seen   <= chan_done;
      demod_seen  <= demod_done;
    end
  end

  // A done pulse in the cycle of sample_valid still belongs to the previous
  // sample. A sample that arrives before all three units have finished
  // closes the measurement at the full count, which is then at least one
  // sample period. The front-end reset ends a measurement without storing
  // it, because the channelizer's done pulse of that sample never comes.
  logic        measuring;
  logic [15:0] count;
  logic [2:0]  done_seen;
  logic [2:0]  done_now;
  logic        all_done;
  logic        closing;

  assign done_now = done_seen | {window_seen, chan_seen, demod_seen};
  assign all_done = (done_now == 3'b111);
  assign closing  = measuring & (all_done | sample_seen);

  always_ff @(posedge clk or negedge rst_fe_n) begin
    if (!rst_fe_n) begin
      measuring <= 1'b0;
      count     <= 16'd0;
      done_seen <= 3'd0;
    end else if (sample_seen) begin
      measuring <= 1'b1;
      count     <= 16'd1;
      done_seen <= 3'd0;
    end else if (measuring) begin
      measuring <= ~all_done;
      done_seen <= done_now;
      if (count != 16'hFFFF) begin
        count <= count + 16'd1;
      end
    end
  end

  // A clear in the cycle of a new maximum wins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_max <= 16'd0;
    end else if (load_max_clear) begin
      load_max <= 16'd0;
    end else if (closing && count > load_max) begin
      load_max <= count;
    end
  end

endmodule
