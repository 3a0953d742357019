//------------------------------------------------------------------------------
// plrx_fft.sv
// 256-point in-place FFT over the phase RAMs
//------------------------------------------------------------------------------
module plrx_fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sample_write,
  input  logic [1:0]  sample_phase,
  input  logic [8:0]  sample_address,
  input  logic [31:0] sample_data,
  input  logic        symbol_valid,
  input  logic [1:0]  symbol_phase,
  input  logic        symbol_half,
  input  logic [1:0]  symbol_kind,
  output logic        xform_valid,
  output logic [1:0]  xform_phase,
  output logic        xform_half,
  output logic [1:0]  xform_kind,
  input  logic        eq_read,
  input  logic [1:0]  eq_read_phase,
  input  logic [8:0]  eq_read_address,
  output logic [31:0] eq_read_data,
  input  plrx_pkg::mbist_op_t bist_op,
  input  logic [2:0]  bist_select,
  input  logic [2:0]  bist_invert,
  output logic [2:0]  bist_mismatch_a,
  output logic [2:0]  bist_mismatch_b
);

  //============================================================================
  // Twiddle table
  //============================================================================
  // Entry k holds {cos, sin} of 2*pi*k/256 in Q1.14, and the factor is
  // cos - j*sin. The table is built at elaboration from a Taylor series, so
  // no system function is needed. The cast rounds half away from zero.
  localparam real PI = 3.14159265358979323846;

  typedef logic [31:0] twiddle_table_t [128];

  function automatic logic [31:0] twiddle_entry(int index);
    real angle;
    real term;
    real cosine;
    real sine;
    angle = 2.0 * PI * index / 256.0;
    cosine = 0.0;
    sine = 0.0;
    term = 1.0;
    for (int n = 0; n < 40; n++) begin
      case (n % 4)
        0: cosine = cosine + term;
        1: sine = sine + term;
        2: cosine = cosine - term;
        default: sine = sine - term;
      endcase
      term = term * angle / (n + 1);
    end
    return {16'(int'(cosine * 16384.0)), 16'(int'(sine * 16384.0))};
  endfunction

  function automatic twiddle_table_t twiddle_build();
    twiddle_table_t table_value;
    for (int index = 0; index < 128; index++) begin
      table_value[index] = twiddle_entry(index);
    end
    return table_value;
  endfunction

  localparam twiddle_table_t TWIDDLE = twiddle_build();

  function automatic logic [31:0] phase_select(logic [1:0] phase, logic [2:0][31:0] data);
    return phase[1] ? data[2] : (phase[0] ? data[1] : data[0]);
  endfunction

  //============================================================================
  // Symbol queue
  //============================================================================
  // Two entries hold the symbols of the other two phases while one transforms.
  // A phase delivers at most one symbol per 25,600 cycles and three transforms
  // take under 7,000, so a third waiting symbol cannot occur.
  logic [1:0] queue_phase [2];
  logic       queue_half [2];
  logic [1:0] queue_kind [2];
  logic [1:0] queue_write_pointer;
  logic [1:0] queue_read_pointer;
  logic       queue_empty;
  logic       queue_full;

  logic       busy;
  logic       start;
  logic [1:0] job_phase;
  logic       job_half;
  logic [1:0] job_kind;

  assign queue_empty = (queue_write_pointer == queue_read_pointer);
  assign queue_full = (queue_write_pointer == {~queue_read_pointer[1], queue_read_pointer[0]});
  assign start = !busy && !queue_empty;

  always_ff @(posedge clk) begin
    if (symbol_valid) begin
      queue_phase[queue_write_pointer[0]] <= symbol_phase;
      queue_half[queue_write_pointer[0]] <= symbol_half;
      queue_kind[queue_write_pointer[0]] <= symbol_kind;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
    end else begin
      if (symbol_valid) begin
        queue_write_pointer <= queue_write_pointer + 2'd1;
      end
      if (start) begin
        queue_read_pointer <= queue_read_pointer + 2'd1;
      end
    end
  end

  // Protocol check
  always_ff @(posedge clk) begin
    if (symbol_valid) begin
      assert (!queue_full || start);
    end
  end

  //============================================================================
  // Schedule
  //============================================================================
  // A stage is 262 slots. Even slots 0..254 read butterfly slot/2 and odd
  // slots 7..261 write butterfly (slot-7)/2. The stage's last write is in its
  // last slot, so the next stage's first read follows every write. A slot
  // advances only in a cycle in which the FFT holds both ports of its RAM.
  logic [2:0] stage;
  logic [8:0] slot;
  logic       conflict;
  logic       advance;
  logic       last_slot;
  logic       done;
  logic       read_slot;
  logic       write_slot;
  logic [6:0] butterfly;
  logic [7:0] low_mask;
  logic [7:0] high_mask;
  logic [7:0] upper_index;
  logic [7:0] lower_index;
  logic [6:0] twiddle_index;
  logic [1:0] read_tag;

  assign conflict = (sample_write && sample_phase == job_phase) ||
                    (eq_read && eq_read_phase == job_phase);
  assign advance = busy && !conflict;
  assign last_slot = (slot == 9'd261);
  assign done = advance && last_slot && (stage == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      job_phase <= '0;
      job_half <= 1'b0;
      job_kind <= '0;
      stage <= '0;
      slot <= '0;
      xform_valid <= 1'b0;
      read_tag <= '0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        job_phase <= queue_phase[queue_read_pointer[0]];
        job_half <= queue_half[queue_read_pointer[0]];
        job_kind <= queue_kind[queue_read_pointer[0]];
      end else if (done) begin
        busy <= 1'b0;
      end

      if (advance) begin
        if (last_slot) begin
          slot <= '0;
          stage <= stage + 3'd1;
        end else begin
          slot <= slot + 9'd1;
        end
      end

      xform_valid <= done;
      read_tag <= {read_tag[0], advance && read_slot};
    end
  end

  assign xform_phase = job_phase;
  assign xform_half = job_half;
  assign xform_kind = job_kind;

  // Butterfly addresses
  assign read_slot = !slot[0] && !slot[8];
  assign write_slot = slot[0] && (slot >= 9'd7);
  assign butterfly = slot[0] ? slot[7:1] - 7'd3 : slot[7:1];
  assign low_mask = (8'd1 << stage) - 8'd1;
  assign high_mask = ~((8'd2 << stage) - 8'd1);
  assign upper_index = ({butterfly, 1'b0} & high_mask) | ({1'b0, butterfly} & low_mask);
  assign lower_index = upper_index | (8'd1 << stage);

  // Looked up in the slot that loads the operands, one after the next read
  assign twiddle_index = (slot[7:1] - 7'd1) << (3'd7 - stage);

  //============================================================================
  // Datapath clocks
  //============================================================================
  logic pipeline_clk;
  logic operand_clk;
  logic hold_clk;
  logic operand_load;

  assign operand_load = advance && !slot[0];

  plrx_clock_gate u_pipeline_clock_gate (
    .clk      (clk),
    .enable   (advance),
    .scan_en  (scan_en),
    .clk_gated(pipeline_clk)
  );

  plrx_clock_gate u_operand_clock_gate (
    .clk      (clk),
    .enable   (operand_load),
    .scan_en  (scan_en),
    .clk_gated(operand_clk)
  );

  plrx_clock_gate u_hold_clock_gate (
    .clk      (clk),
    .enable   (read_tag[1]),
    .scan_en  (scan_en),
    .clk_gated(hold_clk)
  );

  //============================================================================
  // Butterfly datapath
  //============================================================================
  // Butterfly i is read in slot 2i, loaded into the operand registers in slot
  // 2i+2 and multiplied by its twiddle in two halves, the real part of the
  // product in slot 2i+3 and the imaginary part in slot 2i+4. Sum and
  // difference follow one slot later each, and the pair is written in slot
  // 2i+7. The datapath has no reset: a value reaches a RAM only in a write
  // slot, after the pipeline has been loaded from that butterfly's reads.
  logic [2:0][31:0] ram_a_read_data;
  logic [2:0][31:0] ram_b_read_data;
  logic [31:0]      read_a;
  logic [31:0]      read_b;
  logic [31:0]      hold_b;
  logic [31:0]      read_b_held;
  logic [31:0]      operand_a;
  logic [31:0]      operand_a_delay;
  logic [15:0]      operand_b_real;
  logic [15:0]      operand_b_imag;
  logic [31:0]      twiddle;

  logic signed [16:0] multiplicand_cos;
  logic signed [16:0] multiplicand_sin;
  logic signed [7:0]  cos_high;
  logic signed [8:0]  cos_low;
  logic signed [7:0]  sin_high;
  logic signed [8:0]  sin_low;
  logic signed [23:0] partial_cos_high;
  logic signed [23:0] partial_cos_low;
  logic signed [23:0] partial_sin_high;
  logic signed [23:0] partial_sin_low;

  logic signed [31:0] product_full;
  logic signed [17:0] product;
  logic               product_inexact;

  logic signed [15:0] a_part;
  logic signed [17:0] difference_round;
  logic [31:0]        result_x;
  logic [31:0]        result_y;

  function automatic logic [15:0] round_saturate(logic [16:0] quotient);
    if (quotient[16] != quotient[15]) begin
      return quotient[16] ? 16'h8000 : 16'h7fff;
    end
    return quotient[15:0];
  endfunction

  // Port B read data lives in the wrapper flop for one cycle only when an
  // equalizer read follows, so it is held here for a butterfly whose operand
  // slot was stalled. Port A needs no copy: only the FFT reads it, and the
  // macro keeps its read data through writes, which run with A_REN low.
  assign read_a = phase_select(job_phase, ram_a_read_data);
  assign read_b = phase_select(job_phase, ram_b_read_data);

  always_ff @(posedge hold_clk) begin
    hold_b <= read_b;
  end

  // Operands and twiddle, loaded in even slots
  assign read_b_held = read_tag[1] ? read_b : hold_b;
  assign operand_b_real = read_b_held[31:16];
  assign operand_b_imag = read_b_held[15:0];

  always_ff @(posedge operand_clk) begin
    operand_a <= read_a;
    operand_a_delay <= operand_a;
    twiddle <= TWIDDLE[twiddle_index];
  end

  // The multiplicands are (b_real, b_imag) in odd slots for the real part of
  // b * (cos - j*sin) and (b_imag, -b_real) in even slots for the imaginary
  // part, so the product sum below never subtracts.
  always_ff @(posedge pipeline_clk) begin
    if (!slot[0]) begin
      multiplicand_cos <= 17'(signed'(operand_b_real));
      multiplicand_sin <= 17'(signed'(operand_b_imag));
    end else begin
      multiplicand_cos <= multiplicand_sin;
      multiplicand_sin <= -multiplicand_cos;
    end
  end

  // Partial products
  assign cos_high = twiddle[31:24];
  assign cos_low = {1'b0, twiddle[23:16]};
  assign sin_high = twiddle[15:8];
  assign sin_low = {1'b0, twiddle[7:0]};

  always_ff @(posedge pipeline_clk) begin
    partial_cos_high <= 24'(multiplicand_cos * cos_high);
    partial_cos_low <= 24'(multiplicand_cos * cos_low);
    partial_sin_high <= 24'(multiplicand_sin * sin_high);
    partial_sin_low <= 24'(multiplicand_sin * sin_low);
  end

  // Product sum, real part in even slots and imaginary part in odd slots.
  // Only floor(p / 2^14) and a flag for a nonzero remainder are kept, which
  // is all the rounding needs.
  assign product_full = ((32'(partial_cos_high) + 32'(partial_sin_high)) <<< 8) +
                        32'(partial_cos_low) + 32'(partial_sin_low);

  always_ff @(posedge pipeline_clk) begin
    product <= 18'(product_full >>> 14);
    product_inexact <= (product_full[13:0] != 14'd0);
  end

  // Sum and difference halved with a single rounding of the exact value, half
  // up: x = floor((a + p + 1) / 2) and y = floor((a - p + 1) / 2) with p the
  // exact product. The difference needs the ceiling of the scaled product,
  // hence the flag. Real parts in odd slots, imaginary parts in even slots.
  assign a_part = slot[0] ? operand_a_delay[31:16] : operand_a_delay[15:0];
  assign difference_round = product_inexact ? 18'sd0 : 18'sd1;

  always_ff @(posedge pipeline_clk) begin
    result_x <= {result_x[15:0], round_saturate(17'((18'(a_part) + product + 18'sd1) >>> 1))};
    result_y <= {result_y[15:0], round_saturate(17'((18'(a_part) - product + difference_round) >>> 1))};
  end

  //============================================================================
  // RAM ports
  //============================================================================
  // Port A carries decimator writes ahead of the FFT, port B equalizer reads
  // ahead of the FFT. A cycle that gives either port away stalls the FFT.
  logic [2:0]       ram_a_enable;
  logic [2:0]       ram_a_write;
  logic [2:0][8:0]  ram_a_address;
  logic [2:0][31:0] ram_a_write_data;
  logic [2:0]       ram_b_enable;
  logic [2:0]       ram_b_write;
  logic [2:0][8:0]  ram_b_address;
  logic [1:0]       eq_phase_delay1;
  logic [1:0]       eq_phase_delay2;

  for (genvar phase = 0; phase < 3; phase++) begin : g_port
    logic decimator_here;
    logic equalizer_here;
    logic fft_here;

    assign decimator_here = sample_write && sample_phase == 2'(phase);
    assign equalizer_here = eq_read && eq_read_phase == 2'(phase);
    assign fft_here = advance && job_phase == 2'(phase) && (read_slot || write_slot);

    assign ram_a_enable[phase] = decimator_here || fft_here;
    assign ram_a_write[phase] = decimator_here || write_slot;
    assign ram_a_address[phase] = decimator_here ? sample_address : {job_half, upper_index};
    assign ram_a_write_data[phase] = decimator_here ? sample_data : result_x;

    assign ram_b_enable[phase] = equalizer_here || fft_here;
    assign ram_b_write[phase] = !equalizer_here && write_slot;
    assign ram_b_address[phase] = equalizer_here ? eq_read_address : {job_half, lower_index};
  end

  plrx_sram_2p_512x32 fft_ram0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .a_enable    (ram_a_enable[0]),
    .a_write     (ram_a_write[0]),
    .a_address   (ram_a_address[0]),
    .a_write_data(ram_a_write_data[0]),
    .a_read_data (ram_a_read_data[0]),
    .b_enable    (ram_b_enable[0]),
    .b_write     (ram_b_write[0]),
    .b_address   (ram_b_address[0]),
    .b_write_data(result_y),
    .b_read_data (ram_b_read_data[0]),
    .bist_op     (bist_op),
    .bist_select (bist_select[0]),
    .bist_invert (bist_invert[0]),
    .mismatch_a  (bist_mismatch_a[0]),
    .mismatch_b  (bist_mismatch_b[0])
  );

  plrx_sram_2p_512x32 fft_ram1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .a_enable    (ram_a_enable[1]),
    .a_write     (ram_a_write[1]),
    .a_address   (ram_a_address[1]),
    .a_write_data(ram_a_write_data[1]),
    .a_read_data (ram_a_read_data[1]),
    .b_enable    (ram_b_enable[1]),
    .b_write     (ram_b_write[1]),
    .b_address   (ram_b_address[1]),
    .b_write_data(result_y),
    .b_read_data (ram_b_read_data[1]),
    .bist_op     (bist_op),
    .bist_select (bist_select[1]),
    .bist_invert (bist_invert[1]),
    .mismatch_a  (bist_mismatch_a[1]),
    .mismatch_b  (bist_mismatch_b[1])
  );

  plrx_sram_2p_512x32 fft_ram2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .a_enable    (ram_a_enable[2]),
    .a_write     (ram_a_write[2]),
    .a_address   (ram_a_address[2]),
    .a_write_data(ram_a_write_data[2]),
    .a_read_data (ram_a_read_data[2]),
    .b_enable    (ram_b_enable[2]),
    .b_write     (ram_b_write[2]),
    .b_address   (ram_b_address[2]),
    .b_write_data(result_y),
    .b_read_data (ram_b_read_data[2]),
    .bist_op     (bist_op),
    .bist_select (bist_select[2]),
    .bist_invert (bist_invert[2]),
    .mismatch_a  (bist_mismatch_a[2]),
    .mismatch_b  (bist_mismatch_b[2])
  );

  //============================================================================
  // Equalizer read data
  //============================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_phase_delay1 <= '0;
      eq_phase_delay2 <= '0;
    end else begin
      eq_phase_delay1 <= eq_read_phase;
      eq_phase_delay2 <= eq_phase_delay1;
    end
  end

  assign eq_read_data = phase_select(eq_phase_delay2, ram_b_read_data);

endmodule
