//------------------------------------------------------------------------------
// plrx_decimator.sv
// Mixer, 4:1 FIR and symbol framing, three phases
//------------------------------------------------------------------------------
module plrx_decimator
  import plrx_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [2:0]       fifo_empty,
  input  logic [2:0][19:0] fifo_data,
  output logic [2:0]       fifo_read,

  input  logic [2:0]       cfg_phase_enable,
  input  logic [2:0]       cfg_arm,
  input  logic [2:0][15:0] cfg_start_offset,
  input  logic [2:0][7:0]  cfg_prefix_length,
  input  logic [2:0]       frame_done,
  output logic [2:0]       phase_armed,
  output logic [2:0]       phase_running,
  output logic [2:0]       deadline_miss,

  output logic             sample_write,
  output logic [1:0]       sample_phase,
  output logic [8:0]       sample_address,
  output logic [31:0]      sample_data,
  output logic             symbol_valid,
  output logic [1:0]       symbol_phase,
  output logic             symbol_half,
  output logic [1:0]       symbol_kind,
  output logic [2:0]       symbol_urgent,
  input  logic [2:0]       half_release
);

  localparam int TAPS = 65;
  localparam int LAST_TAP = 32;
  localparam int HISTORY_BITS = 18;
  localparam int PRE_BITS = 20;
  localparam int COEFFICIENT_BITS = 15;
  localparam int DIGITS = 8;
  localparam int SUM_BITS = 36;
  localparam int OUTPUT_SHIFT = 18;
  localparam int SYMBOL_SAMPLES = 256;
  // Outputs ahead of a refill at which symbol_urgent rises: ten samples leave
  // at least 900 cycles after the output-time jitter of the shared filter.
  localparam logic [16:0] URGENT_SAMPLES = 17'd10;

  typedef enum logic [1:0] {
    PHASE_IDLE    = 2'd0,
    PHASE_ARMED   = 2'd1,
    PHASE_RUNNING = 2'd2
  } phase_state_t;

  //============================================================================
  // History priming
  //============================================================================
  // After reset every history is filled with zeros before the first word is
  // taken, so that no output depends on the unreset history flops.
  logic [6:0] prime_count;
  logic       priming;

  assign priming = prime_count != 7'(TAPS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prime_count <= '0;
    end else if (priming) begin
      prime_count <= prime_count + 7'd1;
    end
  end

  //============================================================================
  // Word intake and gain compensation
  //============================================================================
  // x = sample * 2^(7-g) is kept as floor(x / 32), 18 bits.
  function automatic logic signed [HISTORY_BITS-1:0] compensate(input logic [19:0] word);
    logic [2:0] gain;
    logic signed [HISTORY_BITS-1:0] sample;
    gain = word[19] ? 3'd7 : word[18:16];
    sample = HISTORY_BITS'($signed(word[15:0]));
    case (gain)
      3'd0:    compensate = sample <<< 2;
      3'd1:    compensate = sample <<< 1;
      3'd2:    compensate = sample;
      3'd3:    compensate = sample >>> 1;
      3'd4:    compensate = sample >>> 2;
      3'd5:    compensate = sample >>> 3;
      3'd6:    compensate = sample >>> 4;
      default: compensate = sample >>> 5;
    endcase
  endfunction

  logic [2:0]       phase_active;
  logic             engine_busy;
  logic [1:0]       engine_phase;
  logic [5:0]       engine_tap;
  logic [2:0][2:0]  loaded;
  logic [2:0]       job_ready;
  logic [2:0]       job_skip;
  logic [2:0]       job_done;
  logic [2:0]       output_odd;
  logic [2:0]       take_word;
  logic [2:0][HISTORY_BITS-1:0] newest;
  logic [2:0][HISTORY_BITS-1:0] oldest;

  always_comb begin
    for (int phase = 0; phase < 3; phase++) begin
      take_word[phase] = ~priming & ~fifo_empty[phase] & (loaded[phase] != 3'd4);
      job_ready[phase] = (loaded[phase] == 3'd4) & phase_active[phase];
      job_skip[phase] = (loaded[phase] == 3'd4) & ~phase_active[phase]
                      & ~(engine_busy & (engine_phase == 2'(phase)));
    end
  end

  assign fifo_read = take_word;

  // While a job runs, the phase's history turns as two rings so that the
  // operands of tap t sit at entries 0 and 64: entries 0 to 32 against the
  // load direction, entries 33 to 64 with it. After the job both rings are
  // back in order. Each ring has its own clock gate, so a held ring needs no
  // hold multiplexer, and the back ring loads and turns the same way.
  logic [2:0] load;
  logic [2:0] turn_front;
  logic [2:0] turn_back;
  logic [2:0] front_enable;
  logic [2:0] back_enable;

  always_comb begin
    for (int phase = 0; phase < 3; phase++) begin
      load[phase] = priming | take_word[phase];
      turn_front[phase] = engine_busy & (engine_phase == 2'(phase));
      turn_back[phase] = turn_front[phase] & (engine_tap != 6'(LAST_TAP));
      front_enable[phase] = load[phase] | turn_front[phase];
      back_enable[phase] = load[phase] | turn_back[phase];
    end
  end

  for (genvar phase = 0; phase < 3; phase++) begin : g_history
    logic                                        front_clk;
    logic                                        back_clk;
    logic [LAST_TAP:0][HISTORY_BITS-1:0]         front;
    logic [TAPS-1:LAST_TAP+1][HISTORY_BITS-1:0]  back;

    plrx_clock_gate u_front_clock_gate (
      .clk      (clk),
      .enable   (front_enable[phase]),
      .scan_en  (scan_en),
      .clk_gated(front_clk)
    );

    plrx_clock_gate u_back_clock_gate (
      .clk      (clk),
      .enable   (back_enable[phase]),
      .scan_en  (scan_en),
      .clk_gated(back_clk)
    );

    always_ff @(posedge front_clk) begin
      if (load[phase]) begin
        for (int index = LAST_TAP; index > 0; index--) begin
          front[index] <= front[index - 1];
        end
        front[0] <= priming ? '0 : compensate(fifo_data[phase]);
      end else begin
        for (int index = 0; index < LAST_TAP; index++) begin
          front[index] <= front[index + 1];
        end
        front[LAST_TAP] <= front[0];
      end
    end

    always_ff @(posedge back_clk) begin
      for (int index = TAPS - 1; index > LAST_TAP + 1; index--) begin
        back[index] <= back[index - 1];
      end
      back[LAST_TAP + 1] <= load[phase] ? front[LAST_TAP] : back[TAPS - 1];
    end

    assign newest[phase] = front[0];
    assign oldest[phase] = back[TAPS - 1];
  end

  // A job starts when four words have been taken. The history is frozen
  // until the job's last tap is issued. Idle phases skip the filter.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= '0;
      output_odd <= '0;
    end else begin
      for (int phase = 0; phase < 3; phase++) begin
        if (job_done[phase] || job_skip[phase]) begin
          loaded[phase] <= '0;
          output_odd[phase] <= ~output_odd[phase];
        end else if (take_word[phase]) begin
          loaded[phase] <= loaded[phase] + 3'd1;
        end
      end
    end
  end

  //============================================================================
  // Filter schedule
  //============================================================================
  logic       engine_last;
  logic       engine_odd;
  logic       start_job;
  logic [1:0] next_phase;

  assign engine_last = engine_busy & (engine_tap == 6'(LAST_TAP));

  // Round robin, starting from the phase after the current one
  logic [1:0] first_choice;
  logic [1:0] second_choice;
  logic [2:0] job_eligible;
  logic       engine_free;

  assign first_choice = (engine_phase == 2'd2) ? 2'd0 : engine_phase + 2'd1;
  assign second_choice = (first_choice == 2'd2) ? 2'd0 : first_choice + 2'd1;
  assign engine_free = ~engine_busy | engine_last;
  assign job_eligible = job_ready & ~job_done;

  always_comb begin
    job_done = '0;
    job_done[engine_phase] = engine_last;
  end

  always_comb begin
    next_phase = engine_phase;
    if (job_eligible[first_choice]) begin
      next_phase = first_choice;
    end else if (job_eligible[second_choice]) begin
      next_phase = second_choice;
    end
  end

  assign start_job = engine_free & (job_eligible != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_busy <= 1'b0;
      engine_phase <= '0;
      engine_tap <= '0;
      engine_odd <= 1'b0;
    end else if (start_job) begin
      engine_busy <= 1'b1;
      engine_phase <= next_phase;
      engine_tap <= '0;
      engine_odd <= output_odd[next_phase];
    end else if (engine_last) begin
      engine_busy <= 1'b0;
    end else if (engine_busy) begin
      engine_tap <= engine_tap + 6'd1;
    end
  end

  //============================================================================
  // Filter pipeline
  //============================================================================
  // Mixer with the 1/sqrt(2) of odd n folded into the coefficients.
  // cos(pi n / 4) and -sin(pi n / 4) as {nonzero, negative}.
  function automatic logic [1:0] factor_real(input logic [2:0] mix);
    case (mix)
      3'd0, 3'd1, 3'd7: factor_real = 2'b10;
      3'd3, 3'd4, 3'd5: factor_real = 2'b11;
      default:          factor_real = 2'b00;
    endcase
  endfunction

  function automatic logic [1:0] factor_imag(input logic [2:0] mix);
    case (mix)
      3'd5, 3'd6, 3'd7: factor_imag = 2'b10;
      3'd1, 3'd2, 3'd3: factor_imag = 2'b11;
      default:          factor_imag = 2'b00;
    endcase
  endfunction

  // The pre-add forms a + b, a - b, a, b or 0, and a common sign is left
  // to the multiplier, so that the adder never negates.
  typedef struct packed {
    logic use_a;
    logic use_b;
    logic invert;
    logic negate;
  } mix_t;

  function automatic mix_t mix_control(input logic [1:0] factor_a, input logic [1:0] factor_b);
    mix_control.use_a = factor_a[1];
    mix_control.use_b = factor_b[1];
    mix_control.invert = factor_a[1] & factor_b[1] & (factor_a[0] ^ factor_b[0]);
    mix_control.negate = factor_a[1] ? factor_a[0] : factor_b[0];
  endfunction

  // Tap t pairs history samples t and 64 - t, which share a coefficient. The
  // newest word of a job has n = 4m + 3, so n mod 8 is {m[0], 2'b11} and the
  // mixer phase of sample k is (n - k) mod 8.
  logic                           fetch_valid;
  logic                           fetch_first;
  logic                           fetch_last;
  logic [1:0]                     fetch_phase;
  logic [5:0]                     fetch_tap;
  mix_t                           fetch_mix_real;
  mix_t                           fetch_mix_imag;
  logic signed [HISTORY_BITS-1:0] fetch_a;
  logic signed [HISTORY_BITS-1:0] fetch_b;
  logic [2:0]                     newest_mix;

  assign newest_mix = {engine_odd, 2'b11};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_first <= 1'b0;
      fetch_last <= 1'b0;
      fetch_phase <= '0;
      fetch_tap <= '0;
      fetch_mix_real <= '0;
      fetch_mix_imag <= '0;
    end else begin
      fetch_valid <= engine_busy;
      fetch_first <= engine_busy & (engine_tap == 6'd0);
      fetch_last <= engine_last;
      fetch_phase <= engine_phase;
      fetch_tap <= engine_tap;
      fetch_mix_real <= mix_control(factor_real(newest_mix - engine_tap[2:0]),
                                    factor_real(newest_mix + engine_tap[2:0]));
      fetch_mix_imag <= mix_control(factor_imag(newest_mix - engine_tap[2:0]),
                                    factor_imag(newest_mix + engine_tap[2:0]));
    end
  end

  // Operand registers hold data only and have no reset
  always_ff @(posedge clk) begin
    fetch_a <= newest[engine_phase];
    fetch_b <= (engine_tap == 6'(LAST_TAP)) ? '0 : oldest[engine_phase];
  end

  // Coefficients at 2^16 for unity gain. Even taps hold odd n and are
  // divided by sqrt(2).
  function automatic logic signed [COEFFICIENT_BITS-1:0] coefficient(input logic [5:0] tap);
    case (tap)
      6'd0:    coefficient = -15'sd6;
      6'd1:    coefficient = -15'sd17;
      6'd2:    coefficient = -15'sd11;
      6'd3:    coefficient =  15'sd6;
      6'd4:    coefficient =  15'sd31;
      6'd5:    coefficient =  15'sd79;
      6'd6:    coefficient =  15'sd56;
      6'd7:    coefficient =  15'sd20;
      6'd8:    coefficient = -15'sd63;
      6'd9:    coefficient = -15'sd192;
      6'd10:   coefficient = -15'sd148;
      6'd11:   coefficient = -15'sd88;
      6'd12:   coefficient =  15'sd105;
      6'd13:   coefficient =  15'sd381;
      6'd14:   coefficient =  15'sd316;
      6'd15:   coefficient =  15'sd233;
      6'd16:   coefficient = -15'sd154;
      6'd17:   coefficient = -15'sd683;
      6'd18:   coefficient = -15'sd605;
      6'd19:   coefficient = -15'sd515;
      6'd20:   coefficient =  15'sd203;
      6'd21:   coefficient =  15'sd1173;
      6'd22:   coefficient =  15'sd1120;
      6'd23:   coefficient =  15'sd1077;
      6'd24:   coefficient = -15'sd245;
      6'd25:   coefficient = -15'sd2097;
      6'd26:   coefficient = -15'sd2229;
      6'd27:   coefficient = -15'sd2489;
      6'd28:   coefficient =  15'sd273;
      6'd29:   coefficient =  15'sd5075;
      6'd30:   coefficient =  15'sd7293;
      6'd31:   coefficient =  15'sd14422;
      6'd32:   coefficient =  15'sd11297;
      default: coefficient = '0;
    endcase
  endfunction

  // Radix-4 Booth digits of a coefficient, {negative, two, one} per digit
  function automatic logic [DIGITS-1:0][2:0] booth_digits(input logic signed [COEFFICIENT_BITS-1:0] value);
    logic [COEFFICIENT_BITS+1:0] bits;
    bits = {value[COEFFICIENT_BITS-1], value, 1'b0};
    for (int digit = 0; digit < DIGITS; digit++) begin
      case (bits[2 * digit +: 3])
        3'b001, 3'b010: booth_digits[digit] = 3'b001;
        3'b011:         booth_digits[digit] = 3'b010;
        3'b100:         booth_digits[digit] = 3'b110;
        3'b101, 3'b110: booth_digits[digit] = 3'b101;
        default:        booth_digits[digit] = 3'b000;
      endcase
    end
  endfunction

  // Partial product row before its shift. A negative digit inverts the row,
  // and the missing one is added at the digit's weight in a separate row.
  function automatic logic [SUM_BITS-1:0] booth_row(input logic [2:0] digit,
                                                    input logic signed [PRE_BITS-1:0] value);
    logic [SUM_BITS-1:0] magnitude;
    case (digit[1:0])
      2'b01:   magnitude = SUM_BITS'(value);
      2'b10:   magnitude = SUM_BITS'(value) << 1;
      default: magnitude = '0;
    endcase
    booth_row = digit[2] ? ~magnitude : magnitude;
  endfunction

  // Carry-save adder, {carry, sum}
  function automatic logic [2*SUM_BITS-1:0] compress(input logic [SUM_BITS-1:0] first,
                                                     input logic [SUM_BITS-1:0] second,
                                                     input logic [SUM_BITS-1:0] third);
    logic [SUM_BITS-2:0] carry;
    carry = (first[SUM_BITS-2:0] & second[SUM_BITS-2:0]) | (first[SUM_BITS-2:0] & third[SUM_BITS-2:0])
          | (second[SUM_BITS-2:0] & third[SUM_BITS-2:0]);
    compress = {carry, 1'b0, first ^ second ^ third};
  endfunction

  // Pre-add
  function automatic logic signed [PRE_BITS-1:0] pre_add(input mix_t                           mix,
                                                         input logic signed [HISTORY_BITS-1:0] value_a,
                                                         input logic signed [HISTORY_BITS-1:0] value_b);
    logic [PRE_BITS-1:0] operand_a;
    logic [PRE_BITS-1:0] operand_b;
    operand_a = mix.use_a ? PRE_BITS'(value_a) : '0;
    operand_b = (mix.use_b ? PRE_BITS'(value_b) : '0) ^ {PRE_BITS{mix.invert}};
    pre_add = operand_a + operand_b + PRE_BITS'(mix.invert);
  endfunction

  logic                               pre_valid;
  logic                               pre_first;
  logic                               pre_last;
  logic [1:0]                         pre_phase;
  logic signed [PRE_BITS-1:0]         pre_real;
  logic signed [PRE_BITS-1:0]         pre_imag;
  logic [DIGITS-1:0][2:0]             pre_digits;
  logic                               pre_negate_real;
  logic                               pre_negate_imag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pre_valid <= 1'b0;
      pre_first <= 1'b0;
      pre_last <= 1'b0;
      pre_phase <= '0;
    end else begin
      pre_valid <= fetch_valid;
      pre_first <= fetch_first;
      pre_last <= fetch_last;
      pre_phase <= fetch_phase;
    end
  end

  always_ff @(posedge clk) begin
    pre_real <= pre_add(fetch_mix_real, fetch_a, fetch_b);
    pre_imag <= pre_add(fetch_mix_imag, fetch_a, fetch_b);
    pre_negate_real <= fetch_mix_real.negate;
    pre_negate_imag <= fetch_mix_imag.negate;
    pre_digits <= booth_digits(coefficient(fetch_tap));
  end

  // Multiply: eight Booth rows and their corrections reduced to two rows.
  // The mixer's sign flips every digit, a zero digit included, whose
  // inverted row and correction cancel.
  function automatic logic [2*SUM_BITS-1:0] multiply(input logic [DIGITS-1:0][2:0] digits,
                                                     input logic                   negate,
                                                     input logic signed [PRE_BITS-1:0] value);
    logic [DIGITS:0][SUM_BITS-1:0] rows;
    logic [2*SUM_BITS-1:0] level_a;
    logic [2*SUM_BITS-1:0] level_b;
    logic [2*SUM_BITS-1:0] level_c;
    logic [2*SUM_BITS-1:0] level_d;
    logic [2*SUM_BITS-1:0] level_e;
    logic [2*SUM_BITS-1:0] level_f;
    rows[DIGITS] = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      rows[digit] = booth_row({digits[digit][2] ^ negate, digits[digit][1:0]}, value) << (2 * digit);
      rows[DIGITS][2 * digit] = digits[digit][2] ^ negate;
    end

    // Nine rows to six, four, three and two
    level_a = compress(rows[0], rows[1], rows[2]);
    level_b = compress(rows[3], rows[4], rows[5]);
    level_c = compress(rows[6], rows[7], rows[8]);
    level_d = compress(level_a[SUM_BITS-1:0], level_a[2*SUM_BITS-1:SUM_BITS], level_b[SUM_BITS-1:0]);
    level_e = compress(level_b[2*SUM_BITS-1:SUM_BITS], level_c[SUM_BITS-1:0], level_c[2*SUM_BITS-1:SUM_BITS]);
    level_f = compress(level_d[SUM_BITS-1:0], level_d[2*SUM_BITS-1:SUM_BITS], level_e[SUM_BITS-1:0]);
    multiply = compress(level_f[SUM_BITS-1:0], level_f[2*SUM_BITS-1:SUM_BITS], level_e[2*SUM_BITS-1:SUM_BITS]);
  endfunction

  logic                      product_valid;
  logic                      product_first;
  logic                      product_last;
  logic [1:0]                product_phase;
  logic [2*SUM_BITS-1:0]     product_real;
  logic [2*SUM_BITS-1:0]     product_imag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      product_phase <= '0;
    end else begin
      product_valid <= pre_valid;
      product_first <= pre_first;
      product_last <= pre_last;
      product_phase <= pre_phase;
    end
  end

  always_ff @(posedge clk) begin
    product_real <= multiply(pre_digits, pre_negate_real, pre_real);
    product_imag <= multiply(pre_digits, pre_negate_imag, pre_imag);
  end

  // Accumulate in carry-save form. Tap 0 starts from the rounding constant
  // instead of zero, so the output stage only truncates.
  localparam logic [SUM_BITS-1:0] ROUNDING = SUM_BITS'(1) << (OUTPUT_SHIFT - 1);

  function automatic logic [2*SUM_BITS-1:0] accumulate(input logic                  first,
                                                       input logic [2*SUM_BITS-1:0] sum,
                                                       input logic [2*SUM_BITS-1:0] product);
    logic [2*SUM_BITS-1:0] partial;
    partial = compress(first ? ROUNDING : sum[SUM_BITS-1:0],
                       first ? '0 : sum[2*SUM_BITS-1:SUM_BITS],
                       product[SUM_BITS-1:0]);
    accumulate = compress(partial[SUM_BITS-1:0], partial[2*SUM_BITS-1:SUM_BITS],
                          product[2*SUM_BITS-1:SUM_BITS]);
  endfunction

  logic                      sum_done;
  logic [1:0]                sum_phase;
  logic [2*SUM_BITS-1:0]     sum_real;
  logic [2*SUM_BITS-1:0]     sum_imag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_done <= 1'b0;
      sum_phase <= '0;
    end else begin
      sum_done <= product_valid & product_last;
      sum_phase <= product_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      sum_real <= accumulate(product_first, sum_real, product_real);
      sum_imag <= accumulate(product_first, sum_imag, product_imag);
    end
  end

  // Resolve the carry-save sum: the kept bits with and without the carry
  // out of the dropped low bits, and that carry
  localparam int KEPT_BITS = SUM_BITS - OUTPUT_SHIFT;

  typedef struct packed {
    logic                 carry;
    logic [KEPT_BITS-1:0] kept;
    logic [KEPT_BITS-1:0] kept_carry;
  } resolve_t;

  function automatic resolve_t resolve_low(input logic [2*SUM_BITS-1:0] sum);
    logic [OUTPUT_SHIFT:0] low;
    low = {1'b0, sum[OUTPUT_SHIFT-1:0]} + {1'b0, sum[SUM_BITS+OUTPUT_SHIFT-1:SUM_BITS]};
    resolve_low.carry = low[OUTPUT_SHIFT];
    resolve_low.kept = sum[SUM_BITS-1:OUTPUT_SHIFT] + sum[2*SUM_BITS-1:SUM_BITS+OUTPUT_SHIFT];
    resolve_low.kept_carry = sum[SUM_BITS-1:OUTPUT_SHIFT] + sum[2*SUM_BITS-1:SUM_BITS+OUTPUT_SHIFT]
                           + KEPT_BITS'(1);
  endfunction

  logic     resolve_valid;
  logic [1:0] resolve_phase;
  resolve_t resolve_real;
  resolve_t resolve_imag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resolve_valid <= 1'b0;
      resolve_phase <= '0;
    end else begin
      resolve_valid <= sum_done;
      resolve_phase <= sum_phase;
    end
  end

  always_ff @(posedge clk) begin
    resolve_real <= resolve_low(sum_real);
    resolve_imag <= resolve_low(sum_imag);
  end

  // Select and saturate
  function automatic logic [15:0] saturate(input resolve_t part);
    logic [KEPT_BITS-1:0] scaled;
    scaled = part.carry ? part.kept_carry : part.kept;
    if (scaled[KEPT_BITS-1:15] == '0 || scaled[KEPT_BITS-1:15] == '1) begin
      saturate = scaled[15:0];
    end else begin
      saturate = scaled[KEPT_BITS-1] ? 16'h8000 : 16'h7fff;
    end
  endfunction

  logic        out_valid;
  logic [1:0]  out_phase;
  logic [31:0] out_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_phase <= '0;
    end else begin
      out_valid <= resolve_valid;
      out_phase <= resolve_phase;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= {saturate(resolve_real), saturate(resolve_imag)};
  end

  //============================================================================
  // Symbol framing
  //============================================================================
  // Each period discards skip_length outputs and writes 256. The counters
  // carry registered zero flags, so that the decision for an output needs
  // no wide comparison.
  phase_state_t [2:0] state;
  logic [2:0]         stop_pending;
  logic [2:0][15:0]   offset_count;
  logic [2:0]         offset_zero;
  logic [2:0]         period_start;
  logic [2:0][7:0]    skip_left;
  logic [2:0]         skip_left_zero;
  logic [2:0][7:0]    write_index;
  logic [2:0][1:0]    symbol_count;
  logic [2:0]         fill_half;
  logic [2:0][1:0]    pending;
  logic [2:0][7:0]    skip_length;
  logic [2:0]         skip_length_zero;
  logic [2:0][7:0]    skip_length_less;
  logic [2:0]         skip_length_one;

  // Skip per period, with a prefix below 8 counted as 8
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_length <= '0;
      skip_length_zero <= '1;
      skip_length_less <= '0;
      skip_length_one <= '0;
    end else begin
      for (int phase = 0; phase < 3; phase++) begin
        skip_length[phase] <= (cfg_prefix_length[phase] <= 8'd8) ? 8'd0 : cfg_prefix_length[phase] - 8'd8;
        skip_length_zero[phase] <= cfg_prefix_length[phase] <= 8'd8;
        skip_length_less[phase] <= cfg_prefix_length[phase] - 8'd9;
        skip_length_one[phase] <= cfg_prefix_length[phase] == 8'd9;
      end
    end
  end

  always_comb begin
    for (int phase = 0; phase < 3; phase++) begin
      phase_active[phase] = cfg_phase_enable[phase] | (state[phase] != PHASE_IDLE);
    end
  end

  // Current output, decided per phase. An armed phase whose offset has run
  // out starts its first period with this output. write_index is 0 at every
  // period start.
  logic [2:0] frame_here;
  logic [2:0] frame_starting;
  logic [2:0] frame_in;
  logic [2:0] frame_begin;
  logic [2:0] frame_take;
  logic [2:0] frame_first;
  logic [2:0] frame_last;

  always_comb begin
    for (int phase = 0; phase < 3; phase++) begin
      frame_here[phase] = out_valid & (out_phase == 2'(phase));
      frame_starting[phase] = (state[phase] == PHASE_ARMED) & cfg_phase_enable[phase] & offset_zero[phase];
      frame_in[phase] = frame_here[phase] & ((state[phase] == PHASE_RUNNING) | frame_starting[phase]);
      frame_begin[phase] = frame_starting[phase] | period_start[phase];
      frame_take[phase] = frame_in[phase]
                        & (frame_begin[phase] ? skip_length_zero[phase] : skip_left_zero[phase]);
      frame_first[phase] = frame_take[phase] & (write_index[phase] == 8'd0);
      frame_last[phase] = frame_take[phase] & (write_index[phase] == 8'd255);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= {3{PHASE_IDLE}};
      stop_pending <= '0;
      offset_count <= '0;
      offset_zero <= '1;
      period_start <= '1;
      skip_left <= '0;
      skip_left_zero <= '1;
      write_index <= '0;
      symbol_count <= '0;
      fill_half <= '0;
    end else begin
      for (int phase = 0; phase < 3; phase++) begin
        if (state[phase] == PHASE_RUNNING && frame_done[phase]) begin
          stop_pending[phase] <= 1'b1;
        end

        // Arm and offset
        if (state[phase] == PHASE_IDLE && cfg_arm[phase] && cfg_phase_enable[phase]) begin
          state[phase] <= PHASE_ARMED;
          offset_count[phase] <= cfg_start_offset[phase];
          offset_zero[phase] <= cfg_start_offset[phase] == 16'd0;
        end else if (state[phase] == PHASE_ARMED && !cfg_phase_enable[phase]) begin
          state[phase] <= PHASE_IDLE;
        end else if (frame_here[phase]) begin
          if (frame_starting[phase]) begin
            state[phase] <= PHASE_RUNNING;
            stop_pending[phase] <= 1'b0;
            symbol_count[phase] <= '0;
          end else if (state[phase] == PHASE_ARMED) begin
            offset_count[phase] <= offset_count[phase] - 16'd1;
            offset_zero[phase] <= offset_count[phase] == 16'd1;
          end

          // Symbol period
          if (frame_in[phase]) begin
            period_start[phase] <= frame_last[phase];
            if (frame_take[phase]) begin
              write_index[phase] <= write_index[phase] + 8'd1;
            end else if (frame_begin[phase]) begin
              skip_left[phase] <= skip_length_less[phase];
              skip_left_zero[phase] <= skip_length_one[phase];
            end else begin
              skip_left[phase] <= skip_left[phase] - 8'd1;
              skip_left_zero[phase] <= skip_left[phase] == 8'd1;
            end
            if (frame_last[phase]) begin
              fill_half[phase] <= ~fill_half[phase];
              if (symbol_count[phase] != 2'd3) begin
                symbol_count[phase] <= symbol_count[phase] + 2'd1;
              end
              if (stop_pending[phase] || frame_done[phase]) begin
                state[phase] <= PHASE_IDLE;
                stop_pending[phase] <= 1'b0;
              end
            end
          end
        end
      end
    end
  end

  //============================================================================
  // Half bookkeeping
  //============================================================================
  // pending counts the phase's symbols handed over and not yet released. The
  // next half to fill is free while fewer than two are pending.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int phase = 0; phase < 3; phase++) begin
        if (frame_last[phase] && !half_release[phase]) begin
          if (pending[phase] != 2'd3) begin
            pending[phase] <= pending[phase] + 2'd1;
          end
        end else if (half_release[phase] && !frame_last[phase]) begin
          if (pending[phase] != 2'd0) begin
            pending[phase] <= pending[phase] - 2'd1;
          end
        end
      end
    end
  end

  // Outputs up to and including the first sample of the next refill, and
  // whether the half that it fills still holds a pending symbol
  logic [2:0][16:0] to_refill;
  logic [2:0]       refill_blocked;

  always_comb begin
    for (int phase = 0; phase < 3; phase++) begin
      refill_blocked[phase] = pending[phase] >= 2'd2;
      if (state[phase] == PHASE_ARMED) begin
        to_refill[phase] = 17'(offset_count[phase]) + 17'(skip_length[phase]) + 17'd1;
      end else if (period_start[phase]) begin
        to_refill[phase] = 17'(skip_length[phase]) + 17'd1;
      end else if (write_index[phase] == 8'd0) begin
        to_refill[phase] = 17'(skip_left[phase]) + 17'd1;
      end else begin
        // Writing now, so the refill goes to the other half
        to_refill[phase] = 17'(SYMBOL_SAMPLES) - 17'(write_index[phase]) + 17'(skip_length[phase]) + 17'd1;
        refill_blocked[phase] = pending[phase] >= 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_urgent <= '0;
    end else begin
      for (int phase = 0; phase < 3; phase++) begin
        symbol_urgent[phase] <= (state[phase] != PHASE_IDLE) & refill_blocked[phase]
                              & (to_refill[phase] <= URGENT_SAMPLES);
      end
    end
  end

  //============================================================================
  // FFT RAM writes and symbol events
  //============================================================================
  function automatic logic [7:0] bit_reverse(input logic [7:0] value);
    for (int index = 0; index < 8; index++) begin
      bit_reverse[index] = value[7 - index];
    end
  endfunction

  logic       write_last;
  logic [1:0] write_kind;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_write <= 1'b0;
      sample_phase <= '0;
      sample_address <= '0;
      write_last <= 1'b0;
      write_kind <= '0;
      symbol_valid <= 1'b0;
      symbol_phase <= '0;
      symbol_half <= 1'b0;
      symbol_kind <= '0;
      deadline_miss <= '0;
      phase_armed <= '0;
      phase_running <= '0;
    end else begin
      sample_write <= frame_take != 3'd0;
      sample_phase <= out_phase;
      sample_address <= {fill_half[out_phase], bit_reverse(write_index[out_phase])};
      write_last <= frame_last != 3'd0;
      write_kind <= frame_starting[out_phase] ? SYMBOL_TRAIN_FIRST : symbol_count[out_phase];
      symbol_valid <= write_last;
      symbol_phase <= sample_phase;
      symbol_half <= sample_address[8];
      symbol_kind <= write_kind;
      for (int phase = 0; phase < 3; phase++) begin
        deadline_miss[phase] <= frame_first[phase] & (pending[phase] >= 2'd2);
        phase_armed[phase] <= state[phase] == PHASE_ARMED;
        phase_running[phase] <= state[phase] == PHASE_RUNNING;
      end
    end
  end

  always_ff @(posedge clk) begin
    sample_data <= out_data;
  end

endmodule
