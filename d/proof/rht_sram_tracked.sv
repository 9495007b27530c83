// Stand-in for D's 1024x64 line-buffer SRAM that holds the word of one free address.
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

  // Registers with no initial value that keep it, so each is a free
  // constant. The miter ties those of the two copies together.
  logic [9:0]  tracked_address;
  logic [63:0] first_word;
  logic        written = 1'b0;
  logic [63:0] word;
  logic [63:0] read_word;

  always_ff @(posedge A_CLK) begin
    tracked_address <= tracked_address;
    first_word <= first_word;
  end

  // TRACKED WORD
  // Every other address reads as zero in both copies, which is enough
  // because the tracked address is free and the control never reads data.
  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN && A_ADDR == tracked_address) begin
      written <= 1'b1;
      word <= ((written ? word : first_word) & ~A_BM) | (A_DIN & A_BM);
    end
    if (A_MEN && !A_WEN && A_REN) begin
      read_word <= (A_ADDR != tracked_address) ? 64'd0 : written ? word : first_word;
    end
  end

  assign A_DOUT = read_word;

endmodule
