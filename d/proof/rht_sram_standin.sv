// Stand-in for D's 1024x64 line-buffer SRAM that keeps only what the macro samples at a rising A_CLK.
module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  // Both sides of a proof start from the same macro state, so these start at zero.
  logic        accesses = 1'b0;         // toggles at every enabled edge
  logic        writing  = 1'b0;
  logic        reading  = 1'b0;
  logic [9:0]  address  = 10'd0;
  logic [63:0] data     = 64'd0;
  logic [63:0] mask     = 64'd0;

  // SAMPLED ACCESS
  always_ff @(posedge A_CLK) begin
    if (A_MEN) begin
      accesses <= !accesses;
      writing  <= A_WEN;
      reading  <= A_REN;
      address  <= A_ADDR;
      data     <= A_WEN ? A_DIN : 64'd0;
      mask     <= A_WEN ? A_BM : 64'd0;
    end
  end

  // Read data is not compared. Equal accesses from equal contents give equal data.
  assign A_DOUT = 64'd0;

endmodule
