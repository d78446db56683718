// ---------------------------------------------------------------------------
//  bdm_nco.sv        context oscillator step and 64-phase mixer
// ---------------------------------------------------------------------------

module bdm_nco (
  input  logic [21:0]        phase,
  input  logic [21:0]        frequency,
  input  logic [15:0][13:0]  rotated_i,
  input  logic [15:0][13:0]  rotated_q,
  output logic [21:0]        next_phase,
  output logic signed [13:0] part_i,
  output logic signed [13:0] part_q,
  output logic               negate_i,
  output logic               negate_q
);

  // Phase in 1/64 units of a 16-bit turn, kept half a sixty-fourth ahead by
  // the caller, so that its top bits select the nearest sixty-fourth
  logic [5:0]  phase_select;
  logic [1:0]  quadrant;
  logic [3:0]  fine;
  logic [13:0] fine_i;
  logic [13:0] fine_q;

  assign next_phase    = phase + frequency;
  assign phase_select  = phase[21:16];
  assign quadrant      = phase_select[5:4];
  assign fine          = phase_select[3:0];
  assign fine_i        = rotated_i[fine];
  assign fine_q        = rotated_q[fine];

  // Quarter turns by exchange. The mixed sample is (negate_i ? -part_i : part_i,
  // negate_q ? -part_q : part_q); the accumulators negate through their carry-in.
  assign part_i   = quadrant[0] ? fine_q : fine_i;
  assign part_q   = quadrant[0] ? fine_i : fine_q;
  assign negate_i = quadrant[1];
  assign negate_q = quadrant[1] ^ quadrant[0];

endmodule
