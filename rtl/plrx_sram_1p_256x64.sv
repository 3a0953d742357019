//------------------------------------------------------------------------------
// plrx_sram_1p_256x64.sv
// Single-port 256x64 SRAM wrapper
//------------------------------------------------------------------------------
module plrx_sram_1p_256x64
  import plrx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data,
  input  mbist_op_t   bist_op,
  input  logic        bist_select,
  input  logic        bist_invert,
  output logic        mismatch_a
);

  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_address;
  logic [63:0] macro_write_data;
  logic [63:0] macro_mask;
  logic        memory_enable;
  logic [63:0] macro_read_data;

  plrx_mbist_collar #(
    .ADDRESS_BITS(8),
    .DATA_BITS   (64),
    .TWO_PORT    (0)
  ) collar (
    .clk               (clk),
    .rst_n             (rst_n),
    .bist_op           (bist_op),
    .bist_select       (bist_select),
    .bist_invert       (bist_invert),
    .mismatch_a        (mismatch_a),
    .mismatch_b        (),
    .a_enable          (enable),
    .a_write           (write),
    .a_address         (address),
    .a_write_data      (write_data),
    .a_write_mask      (write_mask),
    .b_enable          (1'b0),
    .b_write           (1'b0),
    .b_address         ('0),
    .b_write_data      ('0),
    .b_write_mask      ('0),
    .a_macro_enable    (macro_enable),
    .a_macro_write     (macro_write),
    .a_macro_address   (macro_address),
    .a_macro_write_data(macro_write_data),
    .a_macro_mask      (macro_mask),
    .b_macro_enable    (),
    .b_macro_write     (),
    .b_macro_address   (),
    .b_macro_write_data(),
    .b_macro_mask      (),
    .a_read_data       (read_data),
    .b_read_data       ('0)
  );

  // Memory is idle while scan shifts
  assign memory_enable = macro_enable & ~scan_en;

  RM_IHPSG13_1P_256x64_c2_bm_bist sram (
    .A_CLK      (clk),
    .A_MEN      (memory_enable),
    .A_WEN      (macro_write),
    .A_REN      (~macro_write),
    .A_ADDR     (macro_address),
    .A_DIN      (macro_write_data),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_read_data),
    .A_BM       (macro_mask),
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
