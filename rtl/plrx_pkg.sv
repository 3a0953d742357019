//------------------------------------------------------------------------------
// plrx_pkg.sv
// Shared sizes and field positions
//------------------------------------------------------------------------------
package plrx_pkg;

  // Sizing
  parameter int VIT_ACS = 16;
  localparam int PHASES = 3;
  localparam int TONES = 256;

  // AFE word
  localparam int SAMPLE_BITS = 16;
  localparam int GAIN_BITS = 4;
  localparam int WORD_BITS = 20;

  // Channel word fields
  localparam int W_BITS = 20;
  localparam int MAP_LSB = 40;
  localparam int MAP_ACTIVE = 7;
  localparam int MAP_MOD_LSB = 5;
  localparam int MAP_WEIGHT_BITS = 5;

  // Modulation codes
  localparam logic [1:0] MOD_BPSK = 2'd0;
  localparam logic [1:0] MOD_QPSK = 2'd1;
  localparam logic [1:0] MOD_8PSK = 2'd2;

  // Symbol kinds carried with each symbol
  localparam logic [1:0] SYMBOL_TRAIN_FIRST = 2'd0;
  localparam logic [1:0] SYMBOL_TRAIN_SECOND = 2'd1;
  localparam logic [1:0] SYMBOL_DATA_FIRST = 2'd2;
  localparam logic [1:0] SYMBOL_DATA = 2'd3;

  // Channel array fields seen by the host
  localparam logic [1:0] FIELD_MAP = 2'd0;
  localparam logic [1:0] FIELD_W_REAL = 2'd1;
  localparam logic [1:0] FIELD_W_IMAG = 2'd2;

  // Code block
  localparam int CODED_BITS = 4092;
  localparam int TRELLIS_STEPS = 2046;
  localparam int CODEWORD_BYTES = 255;
  localparam int DATA_BYTES = 239;

  // Memory test
  localparam int MBIST_MEMORIES = 10;
  localparam int MBIST_PORTS = 13;
  localparam int MBIST_ELEMENTS = 14;

  // Memory test data and mask codes
  localparam logic [1:0] PATTERN_ZEROS = 2'd0;
  localparam logic [1:0] PATTERN_ONES = 2'd1;
  localparam logic [1:0] PATTERN_EVEN = 2'd2;
  localparam logic [1:0] PATTERN_ODD = 2'd3;
  localparam logic [1:0] MASK_ALL = 2'd0;
  localparam logic [1:0] MASK_EVEN = 2'd1;
  localparam logic [1:0] MASK_ODD = 2'd2;

  // Memory test operation, the same to every collar
  typedef struct packed {
    logic       valid;
    logic       write;
    logic       port_b;
    logic [8:0] address;
    logic [1:0] data;
    logic       checkerboard;
    logic [1:0] mask;
  } mbist_op_t;

endpackage
