//------------------------------------------------------------------------------
// plrx_sram_2p_512x32.sv
// Two-port 512x32 SRAM wrapper
//------------------------------------------------------------------------------
module plrx_sram_2p_512x32
  import plrx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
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
  output logic [31:0] b_read_data,
  input  mbist_op_t   bist_op,
  input  logic        bist_select,
  input  logic        bist_invert,
  output logic        mismatch_a,
  output logic        mismatch_b
);

  logic        a_macro_enable;
  logic        a_macro_write;
  logic [8:0]  a_macro_address;
  logic [31:0] a_macro_write_data;
  logic [31:0] a_macro_mask;
  logic        b_macro_enable;
  logic        b_macro_write;
  logic [8:0]  b_macro_address;
  logic [31:0] b_macro_write_data;
  logic [31:0] b_macro_mask;
  logic        a_memory_enable;
  logic        b_memory_enable;
  logic [31:0] a_macro_read_data;
  logic [31:0] b_macro_read_data;

  plrx_mbist_collar #(
    .ADDRESS_BITS(9),
    .DATA_BITS   (32),
    .TWO_PORT    (1)
  ) collar (
    .clk               (clk),
    .rst_n             (rst_n),
    .bist_op           (bist_op),
    .bist_select       (bist_select),
    .bist_invert       (bist_invert),
    .mismatch_a        (mismatch_a),
    .mismatch_b        (mismatch_b),
    .a_enable          (a_enable),
    .a_write           (a_write),
    .a_address         (a_address),
    .a_write_data      (a_write_data),
    .a_write_mask      ('1),
    .b_enable          (b_enable),
    .b_write           (b_write),
    .b_address         (b_address),
    .b_write_data      (b_write_data),
    .b_write_mask      ('1),
    .a_macro_enable    (a_macro_enable),
    .a_macro_write     (a_macro_write),
    .a_macro_address   (a_macro_address),
    .a_macro_write_data(a_macro_write_data),
    .a_macro_mask      (a_macro_mask),
    .b_macro_enable    (b_macro_enable),
    .b_macro_write     (b_macro_write),
    .b_macro_address   (b_macro_address),
    .b_macro_write_data(b_macro_write_data),
    .b_macro_mask      (b_macro_mask),
    .a_read_data       (a_read_data),
    .b_read_data       (b_read_data)
  );

  // Memory is idle while scan shifts
  assign a_memory_enable = a_macro_enable & ~scan_en;
  assign b_memory_enable = b_macro_enable & ~scan_en;

  RM_IHPSG13_2P_512x32_c2_bm_bist sram (
    .A_CLK      (clk),
    .A_MEN      (a_memory_enable),
    .A_WEN      (a_macro_write),
    .A_REN      (~a_macro_write),
    .A_ADDR     (a_macro_address),
    .A_DIN      (a_macro_write_data),
    .A_DLY      (1'b1),
    .A_DOUT     (a_macro_read_data),
    .A_BM       (a_macro_mask),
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
    .B_WEN      (b_macro_write),
    .B_REN      (~b_macro_write),
    .B_ADDR     (b_macro_address),
    .B_DIN      (b_macro_write_data),
    .B_DLY      (1'b1),
    .B_DOUT     (b_macro_read_data),
    .B_BM       (b_macro_mask),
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
