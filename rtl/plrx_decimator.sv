//------------------------------------------------------------------------------
// plrx_decimator.sv
// Mixer, 4:1 FIR and symbol framing, three phases
//------------------------------------------------------------------------------
module plrx_decimator
  import plrx_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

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
  localparam int PRODUCT_BITS = 35;
  localparam int ACCUMULATOR_BITS = 36;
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
  logic [2:0][TAPS-1:0][HISTORY_BITS-1:0] history;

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
  // back in order.
  logic [2:0] turn_front;
  logic [2:0] turn_back;

  always_comb begin
    for (int phase = 0; phase < 3; phase++) begin
      turn_front[phase] = engine_busy & (engine_phase == 2'(phase));
      turn_back[phase] = turn_front[phase] & (engine_tap != 6'(LAST_TAP));
    end
  end

  always_ff @(posedge clk) begin
    for (int phase = 0; phase < 3; phase++) begin
      if (priming || take_word[phase]) begin
        for (int index = TAPS - 1; index > 0; index--) begin
          history[phase][index] <= history[phase][index - 1];
        end
        history[phase][0] <= priming ? '0 : compensate(fifo_data[phase]);
      end else begin
        if (turn_front[phase]) begin
          for (int index = 0; index < LAST_TAP; index++) begin
            history[phase][index] <= history[phase][index + 1];
          end
          history[phase][LAST_TAP] <= history[phase][0];
        end
        if (turn_back[phase]) begin
          for (int index = TAPS - 1; index > LAST_TAP + 1; index--) begin
            history[phase][index] <= history[phase][index - 1];
          end
          history[phase][LAST_TAP + 1] <= history[phase][TAPS - 1];
        end
      end
    end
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
  // Tap t pairs history samples t and 64 - t, which share a coefficient. The
  // newest word of a job has n = 4m + 3, so n mod 8 is {m[0], 2'b11} and the
  // mixer phase of sample k is (n - k) mod 8.
  logic                           fetch_valid;
  logic                           fetch_first;
  logic                           fetch_last;
  logic [1:0]                     fetch_phase;
  logic [5:0]                     fetch_tap;
  logic [2:0]                     fetch_mix_a;
  logic [2:0]                     fetch_mix_b;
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
      fetch_mix_a <= '0;
      fetch_mix_b <= '0;
    end else begin
      fetch_valid <= engine_busy;
      fetch_first <= engine_busy & (engine_tap == 6'd0);
      fetch_last <= engine_last;
      fetch_phase <= engine_phase;
      fetch_tap <= engine_tap;
      fetch_mix_a <= newest_mix - engine_tap[2:0];
      fetch_mix_b <= newest_mix + engine_tap[2:0];
    end
  end

  // Operand registers hold data only and have no reset
  always_ff @(posedge clk) begin
    fetch_a <= history[engine_phase][0];
    fetch_b <= (engine_tap == 6'(LAST_TAP)) ? '0 : history[engine_phase][TAPS - 1];
  end

  // Mixer with the 1/sqrt(2) of odd n folded into the coefficients
  function automatic logic signed [HISTORY_BITS:0] mix_real(input logic [2:0] mix,
                                                            input logic signed [HISTORY_BITS-1:0] value);
    case (mix)
      3'd0, 3'd1, 3'd7: mix_real = (HISTORY_BITS + 1)'(value);
      3'd3, 3'd4, 3'd5: mix_real = -(HISTORY_BITS + 1)'(value);
      default:          mix_real = '0;
    endcase
  endfunction

  function automatic logic signed [HISTORY_BITS:0] mix_imag(input logic [2:0] mix,
                                                            input logic signed [HISTORY_BITS-1:0] value);
    case (mix)
      3'd5, 3'd6, 3'd7: mix_imag = (HISTORY_BITS + 1)'(value);
      3'd1, 3'd2, 3'd3: mix_imag = -(HISTORY_BITS + 1)'(value);
      default:          mix_imag = '0;
    endcase
  endfunction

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

  // Pre-add
  logic                               pre_valid;
  logic                               pre_first;
  logic                               pre_last;
  logic [1:0]                         pre_phase;
  logic signed [PRE_BITS-1:0]         pre_real;
  logic signed [PRE_BITS-1:0]         pre_imag;
  logic signed [COEFFICIENT_BITS-1:0] pre_coefficient;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pre_valid <= 1'b0;
      pre_first <= 1'b0;
      pre_last <= 1'b0;
      pre_phase <= '0;
      pre_coefficient <= '0;
    end else begin
      pre_valid <= fetch_valid;
      pre_first <= fetch_first;
      pre_last <= fetch_last;
      pre_phase <= fetch_phase;
      pre_coefficient <= coefficient(fetch_tap);
    end
  end

  always_ff @(posedge clk) begin
    pre_real <= PRE_BITS'(mix_real(fetch_mix_a, fetch_a)) + PRE_BITS'(mix_real(fetch_mix_b, fetch_b));
    pre_imag <= PRE_BITS'(mix_imag(fetch_mix_a, fetch_a)) + PRE_BITS'(mix_imag(fetch_mix_b, fetch_b));
  end

  // Multiply, split into an upper and a lower coefficient byte
  logic                                     part_valid;
  logic                                     part_first;
  logic                                     part_last;
  logic [1:0]                               part_phase;
  logic signed [PRE_BITS+6:0]               part_real_high;
  logic signed [PRE_BITS+8:0]               part_real_low;
  logic signed [PRE_BITS+6:0]               part_imag_high;
  logic signed [PRE_BITS+8:0]               part_imag_low;
  logic signed [COEFFICIENT_BITS-9:0]       coefficient_high;
  logic signed [8:0]                        coefficient_low;

  assign coefficient_high = pre_coefficient[COEFFICIENT_BITS-1:8];
  assign coefficient_low = $signed({1'b0, pre_coefficient[7:0]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
      part_first <= 1'b0;
      part_last <= 1'b0;
      part_phase <= '0;
    end else begin
      part_valid <= pre_valid;
      part_first <= pre_first;
      part_last <= pre_last;
      part_phase <= pre_phase;
    end
  end

  always_ff @(posedge clk) begin
    part_real_high <= pre_real * coefficient_high;
    part_real_low <= pre_real * coefficient_low;
    part_imag_high <= pre_imag * coefficient_high;
    part_imag_low <= pre_imag * coefficient_low;
  end

  logic                           product_valid;
  logic                           product_first;
  logic                           product_last;
  logic [1:0]                     product_phase;
  logic signed [PRODUCT_BITS-1:0] product_real;
  logic signed [PRODUCT_BITS-1:0] product_imag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      product_phase <= '0;
    end else begin
      product_valid <= part_valid;
      product_first <= part_first;
      product_last <= part_last;
      product_phase <= part_phase;
    end
  end

  always_ff @(posedge clk) begin
    product_real <= (PRODUCT_BITS'(part_real_high) <<< 8) + PRODUCT_BITS'(part_real_low);
    product_imag <= (PRODUCT_BITS'(part_imag_high) <<< 8) + PRODUCT_BITS'(part_imag_low);
  end

  // Accumulate
  logic                               sum_done;
  logic [1:0]                         sum_phase;
  logic signed [ACCUMULATOR_BITS-1:0] sum_real;
  logic signed [ACCUMULATOR_BITS-1:0] sum_imag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_done <= 1'b0;
      sum_phase <= '0;
      sum_real <= '0;
      sum_imag <= '0;
    end else begin
      sum_done <= product_valid & product_last;
      sum_phase <= product_phase;
      if (product_valid) begin
        sum_real <= (product_first ? '0 : sum_real) + ACCUMULATOR_BITS'(product_real);
        sum_imag <= (product_first ? '0 : sum_imag) + ACCUMULATOR_BITS'(product_imag);
      end
    end
  end

  // Round and saturate
  function automatic logic [15:0] round_saturate(input logic signed [ACCUMULATOR_BITS-1:0] sum);
    logic signed [ACCUMULATOR_BITS-1:0] scaled;
    scaled = (sum + ACCUMULATOR_BITS'(1 << (OUTPUT_SHIFT - 1))) >>> OUTPUT_SHIFT;
    if (scaled > ACCUMULATOR_BITS'(32767)) begin
      round_saturate = 16'h7fff;
    end else if (scaled < -ACCUMULATOR_BITS'(32768)) begin
      round_saturate = 16'h8000;
    end else begin
      round_saturate = scaled[15:0];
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
      out_valid <= sum_done;
      out_phase <= sum_phase;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= {round_saturate(sum_real), round_saturate(sum_imag)};
  end

  //============================================================================
  // Symbol framing
  //============================================================================
  phase_state_t [2:0] state;
  logic [2:0]         stop_pending;
  logic [2:0][15:0]   offset_count;
  logic [2:0][8:0]    position;
  logic [2:0][7:0]    skip;
  logic [2:0][1:0]    symbol_count;
  logic [2:0]         fill_half;
  logic [2:0][1:0]    pending;
  logic [2:0][7:0]    skip_config;

  always_comb begin
    for (int phase = 0; phase < 3; phase++) begin
      skip_config[phase] = (cfg_prefix_length[phase] < 8'd8) ? 8'd0 : cfg_prefix_length[phase] - 8'd8;
      phase_active[phase] = cfg_phase_enable[phase] | (state[phase] != PHASE_IDLE);
    end
  end

  // Current output within its symbol period. An armed phase whose offset
  // has run out starts its first period with this output.
  logic [1:0] frame_phase;
  logic       frame_starting;
  logic       frame_in;
  logic [8:0] frame_position;
  logic [7:0] frame_skip;
  logic       frame_take;
  logic [8:0] frame_index;
  logic       frame_first;
  logic       frame_last;

  assign frame_phase = out_phase;
  assign frame_starting = (state[frame_phase] == PHASE_ARMED) & cfg_phase_enable[frame_phase]
                        & (offset_count[frame_phase] == 16'd0);
  assign frame_in = out_valid & ((state[frame_phase] == PHASE_RUNNING) | frame_starting);
  assign frame_position = frame_starting ? 9'd0 : position[frame_phase];
  assign frame_skip = (frame_position == 9'd0) ? skip_config[frame_phase] : skip[frame_phase];
  assign frame_take = frame_in & (frame_position >= {1'b0, frame_skip});
  assign frame_index = frame_position - {1'b0, frame_skip};
  assign frame_first = frame_take & (frame_index == 9'd0);
  assign frame_last = frame_take & (frame_index == 9'(SYMBOL_SAMPLES - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= {3{PHASE_IDLE}};
      stop_pending <= '0;
      offset_count <= '0;
      position <= '0;
      skip <= '0;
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
        end else if (state[phase] == PHASE_ARMED && !cfg_phase_enable[phase]) begin
          state[phase] <= PHASE_IDLE;
        end else if (out_valid && frame_phase == 2'(phase)) begin
          if (frame_starting) begin
            state[phase] <= PHASE_RUNNING;
            stop_pending[phase] <= 1'b0;
            symbol_count[phase] <= '0;
          end else if (state[phase] == PHASE_ARMED) begin
            offset_count[phase] <= offset_count[phase] - 16'd1;
          end

          // Symbol period
          if (frame_in) begin
            if (frame_position == 9'd0) begin
              skip[phase] <= skip_config[phase];
            end
            if (frame_last) begin
              position[phase] <= '0;
              fill_half[phase] <= ~fill_half[phase];
              if (symbol_count[phase] != 2'd3) begin
                symbol_count[phase] <= symbol_count[phase] + 2'd1;
              end
              if (stop_pending[phase] || frame_done[phase]) begin
                state[phase] <= PHASE_IDLE;
                stop_pending[phase] <= 1'b0;
              end
            end else begin
              position[phase] <= frame_position + 9'd1;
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
  logic [2:0] symbol_handover;

  always_comb begin
    symbol_handover = '0;
    symbol_handover[frame_phase] = frame_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int phase = 0; phase < 3; phase++) begin
        if (symbol_handover[phase] && !half_release[phase]) begin
          if (pending[phase] != 2'd3) begin
            pending[phase] <= pending[phase] + 2'd1;
          end
        end else if (half_release[phase] && !symbol_handover[phase]) begin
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
        to_refill[phase] = 17'(offset_count[phase]) + 17'(skip_config[phase]) + 17'd1;
      end else if (position[phase] == 9'd0) begin
        to_refill[phase] = 17'(skip_config[phase]) + 17'd1;
      end else if (position[phase] <= {1'b0, skip[phase]}) begin
        to_refill[phase] = 17'(skip[phase]) - 17'(position[phase]) + 17'd1;
      end else begin
        // Writing now, so the refill goes to the other half
        to_refill[phase] = 17'(skip[phase]) + 17'(SYMBOL_SAMPLES) - 17'(position[phase])
                         + 17'(skip_config[phase]) + 17'd1;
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
      sample_write <= frame_take;
      sample_phase <= frame_phase;
      sample_address <= {fill_half[frame_phase], bit_reverse(frame_index[7:0])};
      write_last <= frame_last;
      write_kind <= frame_starting ? SYMBOL_TRAIN_FIRST : symbol_count[frame_phase];
      symbol_valid <= write_last;
      symbol_phase <= sample_phase;
      symbol_half <= sample_address[8];
      symbol_kind <= write_kind;
      for (int phase = 0; phase < 3; phase++) begin
        deadline_miss[phase] <= frame_first & (frame_phase == 2'(phase)) & (pending[phase] >= 2'd2);
        phase_armed[phase] <= state[phase] == PHASE_ARMED;
        phase_running[phase] <= state[phase] == PHASE_RUNNING;
      end
    end
  end

  always_ff @(posedge clk) begin
    sample_data <= out_data;
  end

endmodule
