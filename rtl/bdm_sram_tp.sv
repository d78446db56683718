// ---------------------------------------------------------------------------
//  bdm_sram_tp.sv    two-port SRAM macro, write A and read B
// ---------------------------------------------------------------------------

module bdm_sram_tp #(
  parameter int DEPTH = 512,
  parameter int WIDTH = 32
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     a_en,
  input  logic [$clog2(DEPTH)-1:0] a_addr,
  input  logic [WIDTH-1:0]         a_wdata,

  input  logic                     b_en,
  input  logic [$clog2(DEPTH)-1:0] b_addr,
  output logic [WIDTH-1:0]         b_rdata,

  input  logic                     bist_en,
  input  logic                     a_bist_men,
  input  logic [$clog2(DEPTH)-1:0] a_bist_addr,
  input  logic [WIDTH-1:0]         a_bist_din,
  input  logic                     b_bist_men,
  input  logic [$clog2(DEPTH)-1:0] b_bist_addr
);

  // Macro pins
  logic             a_macro_men;
  logic             b_macro_men;
  logic [WIDTH-1:0] a_macro_dout;
  logic [WIDTH-1:0] b_macro_dout;
  logic [WIDTH-1:0] bit_mask;
  logic [WIDTH-1:0] unused_din;

  assign a_macro_men = a_en & ~bist_en;
  assign b_macro_men = b_en & ~bist_en;
  assign bit_mask    = '1;
  assign unused_din  = '0;

  // Macro by size
  if (DEPTH == 512 && WIDTH == 32) begin : g_512x32
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (a_macro_men),
      .A_WEN       (1'b1),
      .A_REN       (1'b0),
      .A_ADDR      (a_addr),
      .A_DIN       (a_wdata),
      .A_DLY       (1'b1),
      .A_DOUT      (a_macro_dout),
      .A_BM        (bit_mask),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (a_bist_men),
      .A_BIST_WEN  (1'b1),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR (a_bist_addr),
      .A_BIST_DIN  (a_bist_din),
      .A_BIST_BM   (bit_mask),
      .B_CLK       (clk),
      .B_MEN       (b_macro_men),
      .B_WEN       (1'b0),
      .B_REN       (1'b1),
      .B_ADDR      (b_addr),
      .B_DIN       (unused_din),
      .B_DLY       (1'b1),
      .B_DOUT      (b_macro_dout),
      .B_BM        (bit_mask),
      .B_BIST_CLK  (clk),
      .B_BIST_EN   (bist_en),
      .B_BIST_MEN  (b_bist_men),
      .B_BIST_WEN  (1'b0),
      .B_BIST_REN  (1'b1),
      .B_BIST_ADDR (b_bist_addr),
      .B_BIST_DIN  (unused_din),
      .B_BIST_BM   (bit_mask)
    );
  end else begin : g_unsupported
    $error("bdm_sram_tp: no two-port macro of %0d x %0d", DEPTH, WIDTH);
  end

  // Output register at the macro pins. rst_n must be the core reset, not a
  // unit's soft reset: the BIST collar compares this register, and a soft
  // reset can be written during BIST.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_rdata <= '0;
    end else begin
      b_rdata <= b_macro_dout;
    end
  end

  // No access of either kind in the cycle before or after BIST_EN changes
  logic access;
  logic access_previous;
  logic bist_en_previous;

  assign access = a_macro_men | b_macro_men | a_bist_men | b_bist_men;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_previous  <= 1'b0;
      bist_en_previous <= 1'b0;
    end else begin
      access_previous  <= access;
      bist_en_previous <= bist_en;
    end
  end

  always @(posedge clk) begin
    if (rst_n && bist_en != bist_en_previous) begin
      assert (!access && !access_previous);
    end
  end

endmodule
