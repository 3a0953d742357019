//------------------------------------------------------------------------------
// plrx_sram_2p_512x32.sv
// Two-port 512x32 SRAM wrapper
//------------------------------------------------------------------------------
module plrx_sram_2p_512x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        a_enable,
  input  logic        a_write,
  input  logic [8:0]  a_address,
  input  logic [31:0] a_write_data,
  output logic [31:0] a_read_data,
  input  logic        b_enable,
  input  logic        b_write,
  input  logic [8:0]  b_address,
  input  logic [31:0] b_write_data,
  output logic [31:0] b_read_data
);

  logic        a_memory_enable;
  logic        b_memory_enable;
  logic [31:0] a_macro_read_data;
  logic [31:0] b_macro_read_data;

  // Memory is idle while scan shifts
  assign a_memory_enable = a_enable & ~scan_en;
  assign b_memory_enable = b_enable & ~scan_en;

  RM_IHPSG13_2P_512x32_c2_bm_bist sram (
    .A_CLK      (clk),
    .A_MEN      (a_memory_enable),
    .A_WEN      (a_write),
    .A_REN      (~a_write),
    .A_ADDR     (a_address),
    .A_DIN      (a_write_data),
    .A_DLY      (1'b1),
    .A_DOUT     (a_macro_read_data),
    .A_BM       ('1),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN ('0),
    .A_BIST_BM  ('0),
    .B_CLK      (clk),
    .B_MEN      (b_memory_enable),
    .B_WEN      (b_write),
    .B_REN      (~b_write),
    .B_ADDR     (b_address),
    .B_DIN      (b_write_data),
    .B_DLY      (1'b1),
    .B_DOUT     (b_macro_read_data),
    .B_BM       ('1),
    .B_BIST_CLK (1'b0),
    .B_BIST_EN  (1'b0),
    .B_BIST_MEN (1'b0),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (1'b0),
    .B_BIST_ADDR('0),
    .B_BIST_DIN ('0),
    .B_BIST_BM  ('0)
  );

  // Read data is captured at the macro pins with no logic in between
  always_ff @(posedge clk) begin
    a_read_data <= a_macro_read_data;
    b_read_data <= b_macro_read_data;
  end

endmodule
