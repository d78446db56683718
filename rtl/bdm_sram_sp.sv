// ---------------------------------------------------------------------------
//  bdm_sram_sp.sv    single-port SRAM macro with output register
// ---------------------------------------------------------------------------

module bdm_sram_sp #(
  parameter int DEPTH = 256,
  parameter int WIDTH = 32
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     en,
  input  logic                     we,
  input  logic [$clog2(DEPTH)-1:0] addr,
  input  logic [WIDTH-1:0]         wdata,
  output logic [WIDTH-1:0]         rdata,

  input  logic                     bist_en,
  input  logic                     bist_men,
  input  logic                     bist_wen,
  input  logic                     bist_ren,
  input  logic [$clog2(DEPTH)-1:0] bist_addr,
  input  logic [WIDTH-1:0]         bist_din
);

  // Macro pins
  logic             macro_men;
  logic             macro_wen;
  logic             macro_ren;
  logic [WIDTH-1:0] macro_dout;
  logic [WIDTH-1:0] bit_mask;

  assign macro_men = en & ~bist_en;
  assign macro_wen = we;
  assign macro_ren = ~we;
  assign bit_mask  = '1;

  // Macro by size
  if (DEPTH == 256 && WIDTH == 32) begin : g_256x32
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_men),
      .A_WEN       (macro_wen),
      .A_REN       (macro_ren),
      .A_ADDR      (addr),
      .A_DIN       (wdata),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        (bit_mask),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (bist_men),
      .A_BIST_WEN  (bist_wen),
      .A_BIST_REN  (bist_ren),
      .A_BIST_ADDR (bist_addr),
      .A_BIST_DIN  (bist_din),
      .A_BIST_BM   (bit_mask)
    );
  end else if (DEPTH == 256 && WIDTH == 64) begin : g_256x64
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_men),
      .A_WEN       (macro_wen),
      .A_REN       (macro_ren),
      .A_ADDR      (addr),
      .A_DIN       (wdata),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        (bit_mask),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (bist_men),
      .A_BIST_WEN  (bist_wen),
      .A_BIST_REN  (bist_ren),
      .A_BIST_ADDR (bist_addr),
      .A_BIST_DIN  (bist_din),
      .A_BIST_BM   (bit_mask)
    );
  end else if (DEPTH == 512 && WIDTH == 32) begin : g_512x32
    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_men),
      .A_WEN       (macro_wen),
      .A_REN       (macro_ren),
      .A_ADDR      (addr),
      .A_DIN       (wdata),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        (bit_mask),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (bist_men),
      .A_BIST_WEN  (bist_wen),
      .A_BIST_REN  (bist_ren),
      .A_BIST_ADDR (bist_addr),
      .A_BIST_DIN  (bist_din),
      .A_BIST_BM   (bit_mask)
    );
  end else begin : g_unsupported
    $error("bdm_sram_sp: no single-port macro of %0d x %0d", DEPTH, WIDTH);
  end

  // Output register at the macro pins. rst_n must be the core reset, not a
  // unit's soft reset: the BIST collar compares this register, and a soft
  // reset can be written during BIST.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= macro_dout;
    end
  end

  // No access of either kind in the cycle before or after BIST_EN changes
  logic access;
  logic access_previous;
  logic bist_en_previous;

  assign access = macro_men | bist_men;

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
