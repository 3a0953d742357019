//------------------------------------------------------------------------------
// plrx_sram_1p_256x64.sv
// Single-port 256x64 SRAM wrapper
//------------------------------------------------------------------------------
module plrx_sram_1p_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data
);

  logic             memory_enable;
  logic [63:0] macro_read_data;

  // Memory is idle while scan shifts
  assign memory_enable = enable & ~scan_en;

  RM_IHPSG13_1P_256x64_c2_bm_bist sram (
    .A_CLK      (clk),
    .A_MEN      (memory_enable),
    .A_WEN      (write),
    .A_REN      (~write),
    .A_ADDR     (address),
    .A_DIN      (write_data),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_read_data),
    .A_BM       (write_mask),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN ('0),
    .A_BIST_BM  ('0)
  );

  // Read data is captured at the macro pins with no logic in between
  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
  end

endmodule
