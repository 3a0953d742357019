//------------------------------------------------------------------------------
// plrx_equalizer_ring.sv
// Three-stage phase tracking loop shared by the phases
//------------------------------------------------------------------------------
module plrx_equalizer_ring (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [3:0]         cfg_loop_kp,
  input  logic [3:0]         cfg_loop_ki,

  input  logic               in_tone,
  input  logic               in_tracked,
  input  logic [1:0]         in_modulation,
  input  logic               in_training,
  input  logic [2:0]         in_reference,
  input  logic               in_upper,
  input  logic               in_last,
  input  logic signed [13:0] in_real,
  input  logic signed [13:0] in_imag,
  input  logic               next_restart,

  output logic signed [14:0] rotated_real,
  output logic signed [14:0] rotated_imag,
  output logic [2:0]         decision
);

  import plrx_pkg::*;

  // floor(1024 sin(2 pi (j + 0.5) / 512)), limited to 1023
  localparam logic [9:0] QUARTER_SINE [128] = '{
    10'd6,    10'd18,   10'd31,   10'd43,   10'd56,   10'd69,   10'd81,   10'd94,
    10'd106,  10'd119,  10'd131,  10'd144,  10'd156,  10'd168,  10'd181,  10'd193,
    10'd205,  10'd218,  10'd230,  10'd242,  10'd254,  10'd267,  10'd279,  10'd291,
    10'd303,  10'd315,  10'd327,  10'd339,  10'd350,  10'd362,  10'd374,  10'd386,
    10'd397,  10'd409,  10'd420,  10'd432,  10'd443,  10'd454,  10'd466,  10'd477,
    10'd488,  10'd499,  10'd510,  10'd521,  10'd531,  10'd542,  10'd553,  10'd563,
    10'd574,  10'd584,  10'd594,  10'd604,  10'd615,  10'd625,  10'd634,  10'd644,
    10'd654,  10'd664,  10'd673,  10'd683,  10'd692,  10'd701,  10'd710,  10'd719,
    10'd728,  10'd737,  10'd745,  10'd754,  10'd762,  10'd771,  10'd779,  10'd787,
    10'd795,  10'd803,  10'd811,  10'd818,  10'd826,  10'd833,  10'd840,  10'd847,
    10'd854,  10'd861,  10'd868,  10'd875,  10'd881,  10'd887,  10'd894,  10'd900,
    10'd906,  10'd911,  10'd917,  10'd922,  10'd928,  10'd933,  10'd938,  10'd943,
    10'd948,  10'd953,  10'd957,  10'd962,  10'd966,  10'd970,  10'd974,  10'd978,
    10'd981,  10'd985,  10'd988,  10'd991,  10'd994,  10'd997,  10'd1000, 10'd1003,
    10'd1005, 10'd1007, 10'd1009, 10'd1011, 10'd1013, 10'd1015, 10'd1017, 10'd1018,
    10'd1019, 10'd1020, 10'd1021, 10'd1022, 10'd1023, 10'd1023, 10'd1023, 10'd1023
  };

  // A phasor register p stands for p + 0.5, so a sign change is a bit
  // inversion and needs no carry. Angle zero reads table entries 127 and 0.
  localparam logic signed [10:0] START_COS = 11'sd1023;
  localparam logic signed [10:0] START_SIN = 11'sd6;

  //============================================================================
  // Ring registers
  //============================================================================
  // Loop-filter stage output, read by the rotate stage
  logic signed [10:0] phasor_cos;
  logic signed [10:0] phasor_sin;
  logic [15:0]        loop_phase;
  logic [15:0]        loop_slope;
  logic [15:0]        loop_sum;

  // Rotate stage output
  logic               rotate_tone;
  logic               rotate_tracked;
  logic [1:0]         rotate_modulation;
  logic               rotate_training;
  logic [2:0]         rotate_reference;
  logic               rotate_upper;
  logic               rotate_last;
  logic [15:0]        rotate_phase;
  logic [15:0]        rotate_slope;
  logic [15:0]        rotate_sum;

  // Slice stage output
  logic [15:0]        slice_step;
  logic [15:0]        slice_integral;
  logic [15:0]        slice_base_phase;
  logic [15:0]        slice_slope;
  logic [15:0]        slice_sum;
  logic               slice_accumulate;
  logic               slice_clear;

  //============================================================================
  // Rotate: complex multiply by the conjugate phasor
  //============================================================================
  logic signed [11:0] multiplier_cos;
  logic signed [11:0] multiplier_sin;
  // Only bits 25:11 of the products are kept
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [26:0] product_real;
  logic signed [26:0] product_imag;
  /* verilator lint_on UNUSEDSIGNAL */

  assign multiplier_cos = {phasor_cos, 1'b1};
  assign multiplier_sin = {phasor_sin, 1'b1};

  // Unit phasor is 2048 here
  assign product_real = in_real * multiplier_cos + in_imag * multiplier_sin;
  assign product_imag = in_imag * multiplier_cos - in_real * multiplier_sin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotated_real      <= '0;
      rotated_imag      <= '0;
      rotate_tone       <= 1'b0;
      rotate_tracked    <= 1'b0;
      rotate_modulation <= '0;
      rotate_training   <= 1'b0;
      rotate_reference  <= '0;
      rotate_upper      <= 1'b0;
      rotate_last       <= 1'b0;
      rotate_phase      <= '0;
      rotate_slope      <= '0;
      rotate_sum        <= '0;
    end else begin
      rotated_real      <= product_real[25:11];
      rotated_imag      <= product_imag[25:11];
      rotate_tone       <= in_tone;
      rotate_tracked    <= in_tracked;
      rotate_modulation <= in_modulation;
      rotate_training   <= in_training;
      rotate_reference  <= in_reference;
      rotate_upper      <= in_upper;
      rotate_last       <= in_last;
      rotate_phase      <= loop_phase;
      rotate_slope      <= loop_slope;
      rotate_sum        <= loop_sum;
    end
  end

  //============================================================================
  // Slice and phase detect
  //============================================================================
  logic        negative_real;
  logic        negative_imag;
  logic [13:0] magnitude_real;
  logic [13:0] magnitude_imag;
  logic        near_real_axis;
  logic        near_imag_axis;
  logic [2:0]  diagonal;
  logic [2:0]  sliced;
  logic [2:0]  point;

  assign negative_real = rotated_real[14];
  assign negative_imag = rotated_imag[14];

  // One's complement magnitude, one LSB low for negative values
  assign magnitude_real = rotated_real[13:0] ^ {14{negative_real}};
  assign magnitude_imag = rotated_imag[13:0] ^ {14{negative_imag}};

  // Within 22.5 degrees of an axis, tan(22.5) taken as 106/256
  assign near_real_axis = {magnitude_imag, 8'd0} < 22'(magnitude_real) * 22'd106;
  assign near_imag_axis = {magnitude_real, 8'd0} < 22'(magnitude_imag) * 22'd106;

  always_comb begin
    case ({negative_real, negative_imag})
      2'b00:   diagonal = 3'd1;
      2'b10:   diagonal = 3'd3;
      2'b11:   diagonal = 3'd5;
      default: diagonal = 3'd7;
    endcase
  end

  always_comb begin
    case (rotate_modulation)
      MOD_BPSK: sliced = negative_real ? 3'd4 : 3'd0;
      MOD_QPSK: sliced = diagonal;
      default: begin
        if (near_real_axis) begin
          sliced = negative_real ? 3'd4 : 3'd0;
        end else if (near_imag_axis) begin
          sliced = negative_imag ? 3'd6 : 3'd2;
        end else begin
          sliced = diagonal;
        end
      end
    endcase
  end

  assign point = rotate_training ? rotate_reference : sliced;

  // Im(R exp(-j point pi/4)) in phase units (2^16 a turn): 5 times the axis
  // term, 4 times the difference on a diagonal. The four terms are shifted
  // before the point is known, so the slicer and the shifters run side by side.
  logic signed [19:0] detect [4];
  logic signed [19:0] proportional_term [4];
  logic signed [19:0] integral_term [4];
  logic [15:0]        step_term [4];
  logic               integral_in_phase;

  assign detect[0] = (20'(rotated_imag) <<< 2) + 20'(rotated_imag);
  assign detect[1] = (20'(rotated_imag) - 20'(rotated_real)) <<< 2;
  assign detect[2] = (20'(rotated_real) <<< 2) + 20'(rotated_real);
  assign detect[3] = (20'(rotated_imag) + 20'(rotated_real)) <<< 2;

  // The phase step of each candidate is summed here, beside the slicer, so
  // that the loop-filter stage adds only two words before its table.
  assign integral_in_phase = !rotate_last;

  for (genvar term = 0; term < 4; term++) begin : g_term
    assign proportional_term[term] = detect[term] >>> cfg_loop_kp;
    assign integral_term[term]     = detect[term] >>> cfg_loop_ki;
    assign step_term[term]         = proportional_term[term][15:0]
                                   + (integral_in_phase ? integral_term[term][15:0] : 16'd0);
  end

  // Points 2, 3, 4 and 5 take the negated term. The one's complement is one
  // LSB (0.006 degree) low, which the integral path absorbs.
  logic        detect_negate;
  logic        detect_used;
  logic [15:0] phase_step;
  logic [15:0] integral_step;

  assign detect_negate = point[2] ^ point[1];
  assign detect_used   = rotate_tone && rotate_tracked;

  assign phase_step    = detect_used
                       ? (step_term[point[1:0]] ^ {16{detect_negate}})
                       : 16'd0;
  assign integral_step = detect_used
                       ? (integral_term[point[1:0]][15:0] ^ {16{detect_negate}})
                       : 16'd0;

  // Phase advance known before the error: the slope between tones. The last
  // tone of a sweep instead takes back its slope and twice the slope advances
  // of positions 128 to 254, so the next sweep starts near the lowest tone's
  // phase. A multiple of the last slope alone would carry its noise 255 times.
  logic [15:0] base_advance;
  logic [15:0] base_phase;

  always_comb begin
    if (!rotate_tone) begin
      base_advance = 16'd0;
    end else if (rotate_last) begin
      base_advance = 16'd0 - rotate_slope - (rotate_sum << 1);
    end else begin
      base_advance = rotate_slope;
    end
  end

  assign base_phase = rotate_phase + base_advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision           <= '0;
      slice_step         <= '0;
      slice_integral     <= '0;
      slice_base_phase   <= '0;
      slice_slope        <= '0;
      slice_sum          <= '0;
      slice_accumulate   <= 1'b0;
      slice_clear        <= 1'b0;
    end else begin
      decision           <= point;
      slice_step         <= phase_step;
      slice_integral     <= integral_step;
      slice_base_phase   <= base_phase;
      slice_slope        <= rotate_slope;
      slice_sum          <= rotate_sum;
      slice_accumulate   <= rotate_tone && rotate_upper && !rotate_last;
      slice_clear        <= rotate_tone && rotate_last;
    end
  end

  //============================================================================
  // Loop filter and phasor lookup
  //============================================================================
  logic [15:0] next_phase;
  logic [15:0] next_slope;
  logic [15:0] next_sum;

  assign next_phase = slice_base_phase + slice_step;
  assign next_slope = slice_slope + slice_integral;

  always_comb begin
    if (slice_clear) begin
      next_sum = 16'd0;
    end else if (slice_accumulate) begin
      next_sum = slice_sum + next_slope;
    end else begin
      next_sum = slice_sum;
    end
  end

  logic [1:0]         quadrant;
  logic [6:0]         offset;
  logic [9:0]         cos_magnitude;
  logic [9:0]         sin_magnitude;
  logic signed [10:0] table_cos;
  logic signed [10:0] table_sin;

  assign quadrant      = next_phase[15:14];
  assign offset        = next_phase[13:7];
  assign cos_magnitude = QUARTER_SINE[offset ^ {7{~quadrant[0]}}];
  assign sin_magnitude = QUARTER_SINE[offset ^ {7{quadrant[0]}}];
  assign table_cos     = {1'b0, cos_magnitude} ^ {11{quadrant[1] ^ quadrant[0]}};
  assign table_sin     = {1'b0, sin_magnitude} ^ {11{quadrant[1]}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phasor_cos     <= START_COS;
      phasor_sin     <= START_SIN;
      loop_phase     <= '0;
      loop_slope     <= '0;
      loop_sum       <= '0;
    end else if (next_restart) begin
      phasor_cos     <= START_COS;
      phasor_sin     <= START_SIN;
      loop_phase     <= '0;
      loop_slope     <= '0;
      loop_sum       <= '0;
    end else begin
      phasor_cos     <= table_cos;
      phasor_sin     <= table_sin;
      loop_phase     <= next_phase;
      loop_slope     <= next_slope;
      loop_sum       <= next_sum;
    end
  end

endmodule
