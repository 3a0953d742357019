//------------------------------------------------------------------------------
// plrx_demapper.sv
// Max-log soft values scaled by the tone weight
//------------------------------------------------------------------------------
module plrx_demapper
  import plrx_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  input  logic            eq_valid,
  input  logic [1:0]      eq_phase,
  input  logic [15:0]     eq_real,
  input  logic [15:0]     eq_imag,
  input  logic [7:0]      eq_map,
  input  logic [1:0]      eq_kind,
  input  logic            eq_first_tone,

  output logic            soft_valid,
  output logic [1:0]      soft_phase,
  output logic [1:0]      soft_count,
  output logic [2:0][3:0] soft_value,
  output logic            soft_frame_start
);

  localparam int STAGES = 5;

  typedef struct packed {
    logic       valid;
    logic [1:0] phase;
    logic [1:0] count;
    logic [4:0] weight;
    logic       frame_start;
  } record_t;

  // Record pipeline, stage n is n cycles after eq_valid
  record_t record_in;
  record_t stage [1:STAGES];

  logic       data_symbol;
  logic       active;
  logic [1:0] modulation;

  assign data_symbol = (eq_kind == SYMBOL_DATA_FIRST) || (eq_kind == SYMBOL_DATA);
  assign modulation  = eq_map[6:5];
  assign active      = eq_map[MAP_ACTIVE] && (modulation != 2'd3);

  always_comb begin
    record_in             = '0;
    record_in.valid       = eq_valid && data_symbol;
    record_in.phase       = eq_phase;
    record_in.count       = active ? modulation + 2'd1 : 2'd0;
    record_in.weight      = eq_map[4:0];
    record_in.frame_start = eq_first_tone && (eq_kind == SYMBOL_DATA_FIRST);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 1; index <= STAGES; index++) begin
        stage[index] <= '0;
      end
    end else begin
      stage[1] <= record_in;
      for (int index = 2; index <= STAGES; index++) begin
        stage[index] <= stage[index - 1];
      end
    end
  end

  //============================================================================
  // Projections on the 8PSK points
  //============================================================================
  // Datapath registers below are written before use and need no reset
  logic signed [15:0] point_real;
  logic signed [15:0] point_imag;
  always_ff @(posedge clk) begin
    point_real <= eq_real;
    point_imag <= eq_imag;
  end

  // 1/sqrt(2) taken as 181/256
  logic signed [16:0] sum;
  logic signed [16:0] difference;
  logic signed [16:0] projection_x;
  logic signed [16:0] projection_y;
  logic signed [16:0] projection_p;
  logic signed [16:0] projection_q;

  assign sum        = 17'(point_real) + 17'(point_imag);
  assign difference = 17'(point_real) - 17'(point_imag);

  always_ff @(posedge clk) begin
    projection_x <= 17'(point_real);
    projection_y <= 17'(point_imag);
    projection_p <= 17'((25'(sum) * 25'sd181) >>> 8);
    projection_q <= 17'((25'(difference) * 25'sd181) >>> 8);
  end

  //============================================================================
  // Bit metrics: best point with the bit 0 less best point with the bit 1
  //============================================================================
  function automatic logic signed [16:0] maximum(input logic signed [16:0] a, input logic signed [16:0] b);
    return (a > b) ? a : b;
  endfunction

  function automatic logic signed [16:0] minimum(input logic signed [16:0] a, input logic signed [16:0] b);
    return (a < b) ? a : b;
  endfunction

  function automatic logic signed [16:0] magnitude(input logic signed [16:0] a);
    return (a < 0) ? -a : a;
  endfunction

  // Bit b0 groups points 0..3, b1 points 0, 1, 6, 7, and b2 the points on
  // either side of the real axis. For b0 and b1 the other group is the
  // negated set, so the metric is the set's maximum plus its minimum.
  logic signed [16:0] b0_high [2];
  logic signed [16:0] b0_low  [2];
  logic signed [16:0] b1_high [2];
  logic signed [16:0] b1_low  [2];
  logic signed [16:0] b2_zero;
  logic signed [16:0] b2_one;
  logic signed [16:0] plain_x;
  logic signed [16:0] plain_y;

  always_ff @(posedge clk) begin
    b0_high[0] <= maximum(projection_x, projection_p);
    b0_low[0]  <= minimum(projection_x, projection_p);
    b0_high[1] <= maximum(projection_y, -projection_q);
    b0_low[1]  <= minimum(projection_y, -projection_q);
    b1_high[0] <= maximum(projection_x, projection_p);
    b1_low[0]  <= minimum(projection_x, projection_p);
    b1_high[1] <= maximum(-projection_y, projection_q);
    b1_low[1]  <= minimum(-projection_y, projection_q);
    b2_zero    <= maximum(magnitude(projection_x), magnitude(projection_q));
    b2_one     <= maximum(magnitude(projection_p), magnitude(projection_y));
    plain_x    <= projection_x;
    plain_y    <= projection_y;
  end

  // Metric times weight times K / 2^18 gives the soft value: K is 56 for
  // BPSK, 79 for QPSK and 191 for 8PSK (7 at the minimum distance, weight 16)
  logic signed [17:0] metric [3];
  logic [12:0]        scale;

  always_ff @(posedge clk) begin
    case (stage[3].count)
      2'd3: begin
        metric[0] <= 18'(maximum(b0_high[0], b0_high[1])) + 18'(minimum(b0_low[0], b0_low[1]));
        metric[1] <= 18'(maximum(b1_high[0], b1_high[1])) + 18'(minimum(b1_low[0], b1_low[1]));
        metric[2] <= 18'(b2_zero) - 18'(b2_one);
        scale     <= 13'(stage[3].weight) * 13'd191;
      end
      2'd2: begin
        metric[0] <= 18'(plain_x);
        metric[1] <= 18'(plain_y);
        metric[2] <= '0;
        scale     <= 13'(stage[3].weight) * 13'd79;
      end
      2'd1: begin
        metric[0] <= 18'(plain_x);
        metric[1] <= '0;
        metric[2] <= '0;
        scale     <= 13'(stage[3].weight) * 13'd56;
      end
      default: begin
        metric[0] <= '0;
        metric[1] <= '0;
        metric[2] <= '0;
        scale     <= '0;
      end
    endcase
  end

  logic signed [31:0] scaled [3];

  always_ff @(posedge clk) begin
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      scaled[bit_index] <= 32'(metric[bit_index]) * $signed({19'd0, scale});
    end
  end

  //============================================================================
  // Round and limit to -7..+7
  //============================================================================
  // Bits 16:0 are below the rounding point
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [3:0] limit(input logic signed [31:0] value);
    logic signed [13:0] rounded;
    rounded = 14'((value + 32'sd131072) >>> 18);
    if (rounded > 14'sd7) begin
      return 4'sd7;
    end else if (rounded < -14'sd7) begin
      return -4'sd7;
    end
    return rounded[3:0];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_valid       <= 1'b0;
      soft_phase       <= '0;
      soft_count       <= '0;
      soft_value       <= '0;
      soft_frame_start <= 1'b0;
    end else begin
      soft_valid       <= stage[5].valid;
      soft_phase       <= stage[5].phase;
      soft_count       <= stage[5].count;
      soft_frame_start <= stage[5].valid && stage[5].frame_start;
      for (int bit_index = 0; bit_index < 3; bit_index++) begin
        soft_value[bit_index] <= limit(scaled[bit_index]);
      end
    end
  end

endmodule
