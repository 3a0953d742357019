//------------------------------------------------------------------------------
// plrx_mbist_collar.sv
// Memory test multiplexer and compare
//------------------------------------------------------------------------------
module plrx_mbist_collar
  import plrx_pkg::*;
#(
  parameter int ADDRESS_BITS = 9,
  parameter int DATA_BITS = 32,
  parameter int TWO_PORT = 0
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // Sequencer
  input  mbist_op_t               bist_op,
  input  logic                    bist_select,
  input  logic                    bist_invert,
  output logic                    mismatch_a,
  output logic                    mismatch_b,

  // Datapath
  input  logic                    a_enable,
  input  logic                    a_write,
  input  logic [ADDRESS_BITS-1:0] a_address,
  input  logic [DATA_BITS-1:0]    a_write_data,
  input  logic [DATA_BITS-1:0]    a_write_mask,
  input  logic                    b_enable,
  input  logic                    b_write,
  input  logic [ADDRESS_BITS-1:0] b_address,
  input  logic [DATA_BITS-1:0]    b_write_data,
  input  logic [DATA_BITS-1:0]    b_write_mask,

  // Macro inputs
  output logic                    a_macro_enable,
  output logic                    a_macro_write,
  output logic [ADDRESS_BITS-1:0] a_macro_address,
  output logic [DATA_BITS-1:0]    a_macro_write_data,
  output logic [DATA_BITS-1:0]    a_macro_mask,
  output logic                    b_macro_enable,
  output logic                    b_macro_write,
  output logic [ADDRESS_BITS-1:0] b_macro_address,
  output logic [DATA_BITS-1:0]    b_macro_write_data,
  output logic [DATA_BITS-1:0]    b_macro_mask,

  // Read registers
  input  logic [DATA_BITS-1:0]    a_read_data,
  input  logic [DATA_BITS-1:0]    b_read_data
);

  localparam int HALF_BITS = DATA_BITS / 2;

  // Expected word of a read, one value for the even and one for the odd bits
  typedef struct packed {
    logic even;
    logic odd;
  } expected_t;

  // Even bits against one expected value, odd bits against the other
  function automatic logic word_differs(logic [DATA_BITS-1:0] word, logic expected_even, logic expected_odd);
    logic [HALF_BITS-1:0] even_bits;
    logic [HALF_BITS-1:0] odd_bits;
    logic                 even_differs;
    logic                 odd_differs;
    for (int index = 0; index < HALF_BITS; index++) begin
      even_bits[index] = word[2 * index];
      odd_bits[index] = word[2 * index + 1];
    end
    even_differs = expected_even ? ~&even_bits : |even_bits;
    odd_differs = expected_odd ? ~&odd_bits : |odd_bits;
    return even_differs | odd_differs;
  endfunction

  //============================================================================
  // Selection
  //============================================================================
  logic select_q;
  logic invert_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_q <= 1'b0;
      invert_q <= 1'b0;
    end else begin
      select_q <= bist_select;
      invert_q <= bist_invert;
    end
  end

  //============================================================================
  // Test word and mask
  //============================================================================
  logic                 in_range;
  logic                 flip;
  logic                 even_value;
  logic                 odd_value;
  logic                 even_written;
  logic                 odd_written;
  logic [DATA_BITS-1:0] test_word;
  logic [DATA_BITS-1:0] test_mask;
  logic                 test_a_enable;

  // A 256-word memory takes part in the lower half of the sequence only
  assign in_range = (ADDRESS_BITS == 9) | ~bist_op.address[8];

  assign flip = bist_op.checkerboard & bist_op.address[0];
  assign even_value = ((bist_op.data == PATTERN_ONES) | (bist_op.data == PATTERN_EVEN)) ^ flip;
  assign odd_value = ((bist_op.data == PATTERN_ONES) | (bist_op.data == PATTERN_ODD)) ^ flip;
  assign even_written = (bist_op.mask != MASK_ODD);
  assign odd_written = (bist_op.mask != MASK_EVEN);
  // A read drives the complement of the expected word, so that a write
  // enable stuck at 1 writes a word that the compare rejects
  assign test_word = {HALF_BITS{odd_value ^ ~bist_op.write, even_value ^ ~bist_op.write}};
  assign test_mask = {HALF_BITS{odd_written, even_written}};

  //============================================================================
  // Expected word
  //============================================================================
  expected_t expected1;
  expected_t expected2;

  // The read register holds the word two cycles after the operation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected1 <= '0;
      expected2 <= '0;
    end else begin
      expected1.even <= even_value ^ invert_q;
      expected1.odd <= odd_value ^ invert_q;
      expected2 <= expected1;
    end
  end

  //============================================================================
  // Port A
  //============================================================================
  logic a_read1;
  logic a_read2;
  logic idle_a;

  assign test_a_enable = bist_op.valid & ~bist_op.port_b & in_range;

  // The idle port of a two-port memory is set to write, so that an enable
  // stuck at 1 changes the word that the other port is testing
  assign idle_a = (TWO_PORT == 1) & bist_op.port_b;

  assign a_macro_enable = select_q ? test_a_enable : a_enable;
  assign a_macro_write = select_q ? (bist_op.write | idle_a) : a_write;
  assign a_macro_address = select_q ? bist_op.address[ADDRESS_BITS-1:0] : a_address;
  assign a_macro_write_data = select_q ? test_word : a_write_data;
  assign a_macro_mask = select_q ? test_mask : a_write_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_read1 <= 1'b0;
      a_read2 <= 1'b0;
      mismatch_a <= 1'b0;
    end else begin
      a_read1 <= select_q & test_a_enable & ~bist_op.write;
      a_read2 <= a_read1;
      mismatch_a <= a_read2 & word_differs(a_read_data, expected2.even, expected2.odd);
    end
  end

  //============================================================================
  // Port B
  //============================================================================
  if (TWO_PORT == 1) begin : g_port_b
    logic test_b_enable;
    logic b_read1;
    logic b_read2;

    assign test_b_enable = bist_op.valid & bist_op.port_b & in_range;

    assign b_macro_enable = select_q ? test_b_enable : b_enable;
    assign b_macro_write = select_q ? (bist_op.write | ~bist_op.port_b) : b_write;
    assign b_macro_address = select_q ? bist_op.address[ADDRESS_BITS-1:0] : b_address;
    assign b_macro_write_data = select_q ? test_word : b_write_data;
    assign b_macro_mask = select_q ? test_mask : b_write_mask;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        b_read1 <= 1'b0;
        b_read2 <= 1'b0;
        mismatch_b <= 1'b0;
      end else begin
        b_read1 <= select_q & test_b_enable & ~bist_op.write;
        b_read2 <= b_read1;
        mismatch_b <= b_read2 & word_differs(b_read_data, expected2.even, expected2.odd);
      end
    end
  end else begin : g_single_port
    assign b_macro_enable = 1'b0;
    assign b_macro_write = 1'b0;
    assign b_macro_address = '0;
    assign b_macro_write_data = '0;
    assign b_macro_mask = '0;
    assign mismatch_b = 1'b0;
  end

endmodule
