// ---------------------------------------------------------------------------
//  bdm_message_port.sv       16-bit message port with valid and ready
// ---------------------------------------------------------------------------

module bdm_message_port (
  input  logic        clk,
  input  logic        clk_msg,
  input  logic        rst_msg_n,
  input  logic        bist_mode,

  input  logic        drain_valid,
  output logic        drain_ready,
  input  logic [31:0] drain_data,
  output logic        drain_flush,
  output logic        drain_sent,

  output logic [15:0] msg_data,
  output logic        msg_valid,
  input  logic        msg_ready
);

  // ------------------------------------------------------------------------
  //  clk_msg rising edge
  // ------------------------------------------------------------------------

  logic msg_toggle;
  logic ready_sampled;

  always_ff @(posedge clk_msg or negedge rst_msg_n) begin
    if (!rst_msg_n) begin
      msg_toggle    <= 1'b0;
      ready_sampled <= 1'b0;
    end else begin
      msg_toggle    <= ~msg_toggle;
      ready_sampled <= msg_ready;
    end
  end

  // ------------------------------------------------------------------------
  //  Control on clk_core
  // ------------------------------------------------------------------------

  logic        toggle_seen;
  logic        msg_edge;
  logic        transfer;
  logic        need_word;
  logic        next_valid;
  logic [15:0] next_data;
  logic [15:0] low_half;
  logic        low_pending;

  // msg_edge marks the clk_core cycle that follows each clk_msg rise
  assign msg_edge    = msg_toggle ^ toggle_seen;
  assign transfer    = msg_valid & ready_sampled;
  assign need_word   = msg_edge & (transfer | ~next_valid);
  assign drain_ready = need_word & ~low_pending;

  // High half of the held word transferred
  assign drain_sent = msg_edge & transfer & low_pending;

  always_ff @(posedge clk or negedge rst_msg_n) begin
    if (!rst_msg_n) begin
      toggle_seen <= 1'b0;
      drain_flush <= 1'b1;
      next_valid  <= 1'b0;
      next_data   <= '0;
      low_half    <= '0;
      low_pending <= 1'b0;
    end else begin
      toggle_seen <= msg_toggle;
      drain_flush <= 1'b0;
      if (need_word) begin
        if (low_pending) begin
          next_valid  <= 1'b1;
          next_data   <= low_half;
          low_pending <= 1'b0;
        end else if (drain_valid) begin
          next_valid  <= 1'b1;
          next_data   <= drain_data[31:16];
          low_half    <= drain_data[15:0];
          low_pending <= 1'b1;
        end else begin
          next_valid <= 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  //  Output stage on the clk_msg falling edge
  // ------------------------------------------------------------------------
  //  clk_msg is clk_core / 4 from a divider on clk_core. next_valid and
  //  next_data change only in the cycle after a clk_msg rise, a full clk_core
  //  period before the falling edge that samples them. Every crossing between
  //  the two clocks is timed as one clk_core period and needs no exception.

  always_ff @(negedge clk_msg or negedge rst_msg_n) begin
    if (!rst_msg_n) begin
      msg_valid <= 1'b0;
      msg_data  <= '0;
    end else begin
      msg_valid <= next_valid & ~bist_mode;
      msg_data  <= next_data;
    end
  end

endmodule
