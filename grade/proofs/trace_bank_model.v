// Trace bank macro for the proof: its output changes only at a read edge, to any value.
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input A_CLK,
  input A_MEN,
  input A_WEN,
  input A_REN,
  input [7:0] A_ADDR,
  input [63:0] A_DIN,
  input A_DLY,
  output [63:0] A_DOUT,
  input [63:0] A_BM,
  input A_BIST_CLK,
  input A_BIST_EN,
  input A_BIST_MEN,
  input A_BIST_WEN,
  input A_BIST_REN,
  input [7:0] A_BIST_ADDR,
  input [63:0] A_BIST_DIN,
  input [63:0] A_BIST_BM
);

  (* anyseq *) wire [63:0] read_value;
  reg [63:0] read_data;

  // A read with the write enable also set writes through, so any enabled read may change the output.
  always @(posedge A_CLK) begin
    if (A_MEN && A_REN)
      read_data <= read_value;
  end

  assign A_DOUT = read_data;

endmodule
