// ---------------------------------------------------------------------------
//  bdm_demod_rotator.sv  sample rotated in sixteen steps of 5.625 degrees
// ---------------------------------------------------------------------------

module bdm_demod_rotator (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic signed [11:0]    sample_i,
  input  logic signed [11:0]    sample_q,
  output logic [15:0][13:0]     rotated_i,
  output logic [15:0][13:0]     rotated_q,
  output logic                  ready
);

  // CORDIC in rotation mode, ten iterations a target, one iteration a cycle.
  // Every target gets the same gain (1.6468), including 0 degrees. Ten
  // iterations leave each target within 0.12 degrees of its angle.
  localparam logic [3:0] ITERATION_LAST = 4'd9;

  logic signed [15:0] x;
  logic signed [15:0] y;
  logic signed [15:0] z;
  logic signed [15:0] x_shift;
  logic signed [15:0] y_shift;
  logic signed [15:0] x_next;
  logic signed [15:0] y_next;
  logic signed [15:0] z_next;
  logic signed [15:0] angle;
  logic signed [15:0] x_start;
  logic signed [15:0] y_start;
  logic signed [15:0] x_rounded;
  logic signed [15:0] y_rounded;
  logic [3:0]         iteration;
  logic [3:0]         target;
  logic               running;

  // Arctangent table, 65536 units a turn
  always_comb begin
    case (iteration)
      4'd0:    angle = 16'sd8192;
      4'd1:    angle = 16'sd4836;
      4'd2:    angle = 16'sd2555;
      4'd3:    angle = 16'sd1297;
      4'd4:    angle = 16'sd651;
      4'd5:    angle = 16'sd326;
      4'd6:    angle = 16'sd163;
      4'd7:    angle = 16'sd81;
      4'd8:    angle = 16'sd41;
      default: angle = 16'sd20;
    endcase
  end

  // One micro-rotation
  assign x_shift = x >>> iteration;
  assign y_shift = y >>> iteration;

  always_comb begin
    if (z[15]) begin
      x_next = x + y_shift;
      y_next = y - x_shift;
      z_next = z + angle;
    end else begin
      x_next = x - y_shift;
      y_next = y + x_shift;
      z_next = z - angle;
    end
  end

  // Two fraction bits, rounded off at the output
  assign x_start   = {{2{sample_i[11]}}, sample_i, 2'b00};
  assign y_start   = {{2{sample_q[11]}}, sample_q, 2'b00};
  assign x_rounded = x_next + 16'sd2;
  assign y_rounded = y_next + 16'sd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x         <= '0;
      y         <= '0;
      z         <= '0;
      iteration <= '0;
      target    <= '0;
      running   <= 1'b0;
      ready     <= 1'b0;
      rotated_i <= '0;
      rotated_q <= '0;
    end else if (start) begin
      x         <= x_start;
      y         <= y_start;
      z         <= '0;
      iteration <= '0;
      target    <= '0;
      running   <= 1'b1;
      ready     <= 1'b0;
    end else if (running) begin
      iteration <= iteration + 4'd1;
      if (iteration == ITERATION_LAST) begin
        rotated_i[target] <= x_rounded[15:2];
        rotated_q[target] <= y_rounded[15:2];
        x                 <= x_start;
        y                 <= y_start;
        z                 <= -$signed({2'b00, target + 4'd1, 10'd0});
        iteration         <= '0;
        target            <= target + 4'd1;
        if (target == 4'd15) begin
          running <= 1'b0;
          ready   <= 1'b1;
        end
      end else begin
        x <= x_next;
        y <= y_next;
        z <= z_next;
      end
    end
  end

endmodule
