//------------------------------------------------------------------------------
// plrx_equalizer.sv
// Per-tone equalizer, phase tracking and LMS update
//------------------------------------------------------------------------------
module plrx_equalizer
  import plrx_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              xform_valid,
  input  logic [1:0]        xform_phase,
  input  logic              xform_half,
  input  logic [1:0]        xform_kind,
  input  logic [2:0]        symbol_urgent,
  output logic [2:0]        half_release,

  output logic              eq_read,
  output logic [1:0]        eq_read_phase,
  output logic [8:0]        eq_read_address,
  input  logic [31:0]       eq_read_data,

  input  logic [2:0]        cfg_phase_enable,
  input  logic [2:0]        phase_running,
  input  logic [3:0]        cfg_loop_kp,
  input  logic [3:0]        cfg_loop_ki,
  input  logic [3:0]        cfg_lms_step_train,
  input  logic [3:0]        cfg_lms_step_data,

  input  logic              chan_request,
  input  logic              chan_write,
  input  logic [1:0]        chan_phase,
  input  logic [7:0]        chan_tone,
  input  logic [1:0]        chan_field,
  input  logic [19:0]       chan_write_data,
  output logic              chan_ack,
  output logic [19:0]       chan_read_data,

  output logic              eq_valid,
  output logic [1:0]        eq_phase,
  output logic [15:0]       eq_real,
  output logic [15:0]       eq_imag,
  output logic [7:0]        eq_map,
  output logic [1:0]        eq_kind,
  output logic              eq_first_tone,
  output logic              sweep_tone,
  output logic              sweep_cycle,

  input  mbist_op_t         bist_op,
  input  logic [2:0]        bist_select,
  input  logic [2:0]        bist_invert,
  output logic [2:0]        bist_mismatch_a
);

  //============================================================================
  // Slot descriptor carried down the pipeline
  //============================================================================
  typedef struct packed {
    logic       tone;
    logic [1:0] phase;
    logic [7:0] position;
    logic [1:0] kind;
    logic [2:0] training_point;
    logic       restart;
  } slot_t;

  localparam int STAGES = 12;

  //============================================================================
  // Slot counter and sweep control
  //============================================================================
  logic [1:0] slot;
  logic       sweep_active;
  logic [7:0] position;
  logic       sweep_start;
  logic       sweep_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 2'd0;
    end else begin
      slot <= (slot == 2'd2) ? 2'd0 : slot + 2'd1;
    end
  end

  // Waiting symbols, two per phase at most (one per half)
  logic [2:0]      queue_valid [2];
  logic [2:0]      queue_half  [2];
  logic [1:0]      queue_kind  [2][3];
  logic [2:0]      waiting;
  logic            all_ready;
  logic            urgent_ready;

  assign waiting      = queue_valid[0];
  assign all_ready    = (&(waiting | ~(cfg_phase_enable & phase_running))) && (|waiting);
  assign urgent_ready = |(waiting & symbol_urgent);

  // Sweeps begin on slot 0, so phase p always reads in slot p
  assign sweep_end   = sweep_active && (position == 8'd255) && (slot == 2'd2);
  assign sweep_start = (!sweep_active || sweep_end) && (slot == 2'd2) && (all_ready || urgent_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      position     <= 8'd0;
    end else if (sweep_start) begin
      sweep_active <= 1'b1;
      position     <= 8'd0;
    end else if (sweep_end) begin
      sweep_active <= 1'b0;
      position     <= 8'd0;
    end else if (sweep_active && slot == 2'd2) begin
      position     <= position + 8'd1;
    end
  end

  // Symbol queue: push on transform done, pop the oldest at sweep start
  logic [2:0] next_valid [2];
  logic [2:0] next_half  [2];
  logic [1:0] next_kind  [2][3];

  always_comb begin
    next_valid = queue_valid;
    next_half  = queue_half;
    next_kind  = queue_kind;

    for (int phase = 0; phase < 3; phase++) begin
      if (sweep_start && queue_valid[0][phase]) begin
        next_valid[0][phase] = queue_valid[1][phase];
        next_half[0][phase]  = queue_half[1][phase];
        next_kind[0][phase]  = queue_kind[1][phase];
        next_valid[1][phase] = 1'b0;
      end

      if (xform_valid && xform_phase == 2'(phase)) begin
        if (!next_valid[0][phase]) begin
          next_valid[0][phase] = 1'b1;
          next_half[0][phase]  = xform_half;
          next_kind[0][phase]  = xform_kind;
        end else begin
          next_valid[1][phase] = 1'b1;
          next_half[1][phase]  = xform_half;
          next_kind[1][phase]  = xform_kind;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '{default: '0};
      queue_half  <= '{default: '0};
      queue_kind  <= '{default: '{default: '0}};
    end else begin
      queue_valid <= next_valid;
      queue_half  <= next_half;
      queue_kind  <= next_kind;
    end
  end

  // Symbols of the running sweep and the settings it uses
  logic [2:0] served;
  logic [2:0] served_half;
  logic [1:0] served_kind [3];
  logic [3:0] loop_kp;
  logic [3:0] loop_ki;
  logic [3:0] lms_step_train;
  logic [3:0] lms_step_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      served         <= '0;
      served_half    <= '0;
      served_kind    <= '{default: '0};
      loop_kp        <= '0;
      loop_ki        <= '0;
      lms_step_train <= '0;
      lms_step_data  <= '0;
    end else if (sweep_start) begin
      served         <= waiting;
      served_half    <= queue_half[0];
      served_kind    <= queue_kind[0];
      loop_kp        <= cfg_loop_kp;
      loop_ki        <= cfg_loop_ki;
      lms_step_train <= cfg_lms_step_train;
      lms_step_data  <= cfg_lms_step_data;
    end
  end

  // Training reference, PRBS9 restarted at every sweep, two bits per position
  logic [8:0] prbs;
  logic       reference_b0;
  logic       reference_b1;

  assign reference_b0 = prbs[8] ^ prbs[4];
  assign reference_b1 = prbs[7] ^ prbs[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prbs <= 9'h1FF;
    end else if (sweep_start) begin
      prbs <= 9'h1FF;
    end else if (sweep_active && slot == 2'd2) begin
      prbs <= {prbs[6:0], reference_b0, reference_b1};
    end
  end

  //============================================================================
  // Issue
  //============================================================================
  slot_t issue;
  logic  issue_half;

  always_comb begin
    issue           = '0;
    issue.tone      = sweep_active && served[slot];
    issue.phase     = slot;
    issue.position  = position;
    issue.kind      = served_kind[slot];
    issue.training_point = {reference_b1, reference_b0 ^ reference_b1, 1'b1};
    issue.restart   = (position == 8'd0) && (served_kind[slot] == SYMBOL_TRAIN_FIRST);
  end

  assign issue_half      = served_half[slot];
  assign eq_read         = issue.tone;

  // Throughput counts cover the sweeps that serve all three phases
  assign sweep_tone  = issue.tone & (&served);
  assign sweep_cycle = sweep_active & (&served);
  assign eq_read_phase   = slot;
  assign eq_read_address = {issue_half, position + 8'd128};

  // Descriptor pipeline, stage n holds the slot issued n cycles earlier
  slot_t stage [1:STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 1; index <= STAGES; index++) begin
        stage[index] <= '0;
      end
    end else begin
      stage[1] <= issue;
      for (int index = 2; index <= STAGES; index++) begin
        stage[index] <= stage[index - 1];
      end
    end
  end

  // Release a half once its last tone has been read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_release <= '0;
    end else begin
      half_release <= '0;
      if (stage[2].tone && stage[2].position == 8'd255) begin
        half_release[stage[2].phase] <= 1'b1;
      end
    end
  end

  //============================================================================
  // Channel RAMs: slot p reads, slot p+1 writes back, slot p+2 serves the host
  //============================================================================
  logic [2:0]        ram_enable;
  logic [2:0]        ram_write;
  logic [7:0]        ram_address [3];
  logic [47:0]       ram_write_data [3];
  logic [47:0]       ram_write_mask [3];
  logic [47:0]       ram_read_data [3];

  logic              host_issue;
  logic              host_pending;
  logic [1:0]        host_slot;
  logic [47:0]       host_data;
  logic [47:0]       host_mask;
  logic [1:0]        host_phase [2];
  logic [1:0]        host_field [2];
  logic [1:0]        host_ack;

  logic              writeback_valid;
  logic [1:0]        writeback_phase;
  logic [7:0]        writeback_tone;
  logic [19:0]       writeback_real;
  logic [19:0]       writeback_imag;

  always_comb begin
    case (chan_phase)
      2'd0:    host_slot = 2'd2;
      2'd1:    host_slot = 2'd0;
      default: host_slot = 2'd1;
    endcase
  end

  assign host_issue = chan_request && !host_pending && (slot == host_slot) && (chan_phase != 2'd3);

  always_comb begin
    host_data = '0;
    host_mask = '0;
    case (chan_field)
      FIELD_MAP: begin
        host_data[47:40] = chan_write_data[7:0];
        host_mask[47:40] = '1;
      end
      FIELD_W_REAL: begin
        host_data[19:0] = chan_write_data;
        host_mask[19:0] = '1;
      end
      FIELD_W_IMAG: begin
        host_data[39:20] = chan_write_data;
        host_mask[39:20] = '1;
      end
      default: begin
        host_data = '0;
        host_mask = '0;
      end
    endcase
  end

  always_comb begin
    for (int phase = 0; phase < 3; phase++) begin
      ram_enable[phase]     = 1'b0;
      ram_write[phase]      = 1'b0;
      ram_address[phase]    = position + 8'd128;
      ram_write_data[phase] = {8'd0, writeback_imag, writeback_real};
      ram_write_mask[phase] = {8'd0, {40{1'b1}}};

      if (issue.tone && slot == 2'(phase)) begin
        ram_enable[phase] = 1'b1;
      end else if (writeback_valid && writeback_phase == 2'(phase)) begin
        ram_enable[phase]  = 1'b1;
        ram_write[phase]   = 1'b1;
        ram_address[phase] = writeback_tone;
      end else if (host_issue && chan_phase == 2'(phase)) begin
        ram_enable[phase]     = 1'b1;
        ram_write[phase]      = chan_write;
        ram_address[phase]    = chan_tone;
        ram_write_data[phase] = host_data;
        ram_write_mask[phase] = host_mask;
      end
    end
  end

  plrx_sram_1p_256x48 channel_ram0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (ram_enable[0]),
    .write      (ram_write[0]),
    .address    (ram_address[0]),
    .write_data (ram_write_data[0]),
    .write_mask (ram_write_mask[0]),
    .read_data  (ram_read_data[0]),
    .bist_op    (bist_op),
    .bist_select(bist_select[0]),
    .bist_invert(bist_invert[0]),
    .mismatch_a (bist_mismatch_a[0])
  );

  plrx_sram_1p_256x48 channel_ram1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (ram_enable[1]),
    .write      (ram_write[1]),
    .address    (ram_address[1]),
    .write_data (ram_write_data[1]),
    .write_mask (ram_write_mask[1]),
    .read_data  (ram_read_data[1]),
    .bist_op    (bist_op),
    .bist_select(bist_select[1]),
    .bist_invert(bist_invert[1]),
    .mismatch_a (bist_mismatch_a[1])
  );

  plrx_sram_1p_256x48 channel_ram2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (ram_enable[2]),
    .write      (ram_write[2]),
    .address    (ram_address[2]),
    .write_data (ram_write_data[2]),
    .write_mask (ram_write_mask[2]),
    .read_data  (ram_read_data[2]),
    .bist_op    (bist_op),
    .bist_select(bist_select[2]),
    .bist_invert(bist_invert[2]),
    .mismatch_a (bist_mismatch_a[2])
  );

  // Host access answered when its read data leaves the wrapper flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending  <= 1'b0;
      host_ack      <= '0;
      host_phase[0] <= '0;
      host_phase[1] <= '0;
      host_field[0] <= '0;
      host_field[1] <= '0;
    end else begin
      if (host_issue) begin
        host_pending <= 1'b1;
      end else if (host_ack[1]) begin
        host_pending <= 1'b0;
      end
      host_ack      <= {host_ack[0], host_issue};
      host_phase[0] <= chan_phase;
      host_phase[1] <= host_phase[0];
      host_field[0] <= chan_field;
      host_field[1] <= host_field[0];
    end
  end

  logic [47:0] host_word;

  assign host_word = ram_read_data[host_phase[1]];
  assign chan_ack  = host_ack[1];

  always_comb begin
    case (host_field[1])
      FIELD_MAP:    chan_read_data = {12'd0, host_word[47:40]};
      FIELD_W_REAL: chan_read_data = host_word[19:0];
      FIELD_W_IMAG: chan_read_data = host_word[39:20];
      default:      chan_read_data = '0;
    endcase
  end

  //============================================================================
  // Tone and channel word capture
  //============================================================================
  // Datapath registers below hold no control state and are written before use
  logic signed [15:0] tone_real;
  logic signed [15:0] tone_imag;
  logic signed [19:0] weight_real [3:11];
  logic signed [19:0] weight_imag [3:11];
  logic [7:0]         tone_map [3:12];
  logic               tone_silent [4:12];
  logic [47:0]        channel_word;

  assign channel_word = ram_read_data[stage[2].phase];

  always_ff @(posedge clk) begin
    tone_real      <= eq_read_data[31:16];
    tone_imag      <= eq_read_data[15:0];
    weight_real[3] <= channel_word[19:0];
    weight_imag[3] <= channel_word[39:20];
    tone_map[3]    <= channel_word[47:40];
    for (int index = 4; index <= 11; index++) begin
      weight_real[index] <= weight_real[index - 1];
      weight_imag[index] <= weight_imag[index - 1];
    end
    for (int index = 4; index <= 12; index++) begin
      tone_map[index] <= tone_map[index - 1];
    end
    tone_silent[4] <= (tone_real == '0) && (tone_imag == '0);
    for (int index = 5; index <= 12; index++) begin
      tone_silent[index] <= tone_silent[index - 1];
    end
  end

  //============================================================================
  // W[k] * Y[k], rounded to the 2048 unit circle
  //============================================================================
  logic signed [35:0] product_rr;
  logic signed [35:0] product_ii;
  logic signed [35:0] product_ri;
  logic signed [35:0] product_ir;
  logic signed [36:0] equalized_real;
  logic signed [36:0] equalized_imag;
  logic signed [13:0] ring_real;
  logic signed [13:0] ring_imag;

  always_ff @(posedge clk) begin
    product_rr <= weight_real[3] * tone_real;
    product_ii <= weight_imag[3] * tone_imag;
    product_ri <= weight_real[3] * tone_imag;
    product_ir <= weight_imag[3] * tone_real;
  end

  always_ff @(posedge clk) begin
    equalized_real <= 37'(product_rr) - 37'(product_ii) + 37'sd8192;
    equalized_imag <= 37'(product_ri) + 37'(product_ir) + 37'sd8192;
  end

  // Bits 13:0 are below the rounding point and W is Q6.14
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic signed [13:0] saturate14(input logic signed [36:0] value);
    logic signed [20:0] scaled;
    scaled = value[34:14];
    if (scaled > 21'sd8191) begin
      return 14'sd8191;
    end else if (scaled < -21'sd8191) begin
      return -14'sd8191;
    end
    return scaled[13:0];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    ring_real <= saturate14(equalized_real);
    ring_imag <= saturate14(equalized_imag);
  end

  //============================================================================
  // Tracking loop
  //============================================================================
  logic        map_active [3:12];
  logic        ring_tracked;
  logic        ring_training;
  logic signed [14:0] rotated_real;
  logic signed [14:0] rotated_imag;
  logic [2:0]  decision;

  for (genvar index = 3; index <= 12; index++) begin : g_active
    assign map_active[index] = tone_map[index][MAP_ACTIVE] && (tone_map[index][6:5] != 2'd3);
  end

  // Tones below half weight leave the loop alone
  assign ring_tracked  = map_active[6] && (tone_map[6][4:3] != 2'd0);
  assign ring_training = (stage[6].kind == SYMBOL_TRAIN_FIRST) || (stage[6].kind == SYMBOL_TRAIN_SECOND);

  plrx_equalizer_ring u_ring (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_loop_kp  (loop_kp),
    .cfg_loop_ki  (loop_ki),
    .in_tone      (stage[6].tone),
    .in_tracked   (ring_tracked),
    .in_modulation(tone_map[6][6:5]),
    .in_training  (ring_training),
    .in_reference (stage[6].training_point),
    .in_upper     (stage[6].position[7]),
    .in_last      (stage[6].position == 8'd255),
    .in_real      (ring_real),
    .in_imag      (ring_imag),
    .next_restart (stage[5].tone && stage[5].restart),
    .rotated_real (rotated_real),
    .rotated_imag (rotated_imag),
    .decision     (decision)
  );

  //============================================================================
  // Output to the demapper
  //============================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_valid      <= 1'b0;
      eq_phase      <= '0;
      eq_real       <= '0;
      eq_imag       <= '0;
      eq_map        <= '0;
      eq_kind       <= '0;
      eq_first_tone <= 1'b0;
    end else begin
      eq_valid      <= stage[7].tone;
      eq_phase      <= stage[7].phase;
      eq_real       <= 16'(rotated_real);
      eq_imag       <= 16'(rotated_imag);
      eq_map        <= tone_map[7];
      eq_kind       <= stage[7].kind;
      eq_first_tone <= stage[7].position == 8'd0;
    end
  end

  //============================================================================
  // LMS update: W <- W + W (1 - R / D) 2^-step, D on the 2048 circle
  //============================================================================
  // Relative error times 2048: 2048 - Q with Q = R exp(-j point pi/4)
  logic signed [15:0] diagonal_sum;
  logic signed [15:0] diagonal_difference;
  logic signed [15:0] scaled_sum;
  logic signed [15:0] scaled_difference;
  logic signed [15:0] projected_real;
  logic signed [15:0] projected_imag;
  logic signed [12:0] error_real;
  logic signed [12:0] error_imag;

  // Diagonal terms are scaled from the ring's rotate register while the
  // slicer decides, so the error cycle holds only the selection and limit.
  // 1/sqrt(2) taken as 181/256
  assign diagonal_sum        = 16'(rotated_real) + 16'(rotated_imag);
  assign diagonal_difference = 16'(rotated_imag) - 16'(rotated_real);

  always_ff @(posedge clk) begin
    scaled_sum        <= 16'((24'(diagonal_sum) * 24'sd181) >>> 8);
    scaled_difference <= 16'((24'(diagonal_difference) * 24'sd181) >>> 8);
  end

  always_comb begin
    case (decision)
      3'd0:    {projected_real, projected_imag} = {$signed(eq_real), $signed(eq_imag)};
      3'd1:    {projected_real, projected_imag} = {scaled_sum, scaled_difference};
      3'd2:    {projected_real, projected_imag} = {$signed(eq_imag), -$signed(eq_real)};
      3'd3:    {projected_real, projected_imag} = {scaled_difference, -scaled_sum};
      3'd4:    {projected_real, projected_imag} = {-$signed(eq_real), -$signed(eq_imag)};
      3'd5:    {projected_real, projected_imag} = {-scaled_sum, -scaled_difference};
      3'd6:    {projected_real, projected_imag} = {-$signed(eq_imag), $signed(eq_real)};
      default: {projected_real, projected_imag} = {-scaled_difference, scaled_sum};
    endcase
  end

  function automatic logic signed [12:0] clip13(input logic signed [16:0] value);
    if (value > 17'sd4095) begin
      return 13'sd4095;
    end else if (value < -17'sd4095) begin
      return -13'sd4095;
    end
    return value[12:0];
  endfunction

  always_ff @(posedge clk) begin
    error_real <= clip13(17'sd2048 - 17'(projected_real));
    error_imag <= clip13(-17'(projected_imag));
  end

  logic signed [32:0] update_rr;
  logic signed [32:0] update_ii;
  logic signed [32:0] update_ri;
  logic signed [32:0] update_ir;
  logic signed [33:0] update_real;
  logic signed [33:0] update_imag;
  logic signed [19:0] adapted_real;
  logic signed [19:0] adapted_imag;

  always_ff @(posedge clk) begin
    update_rr <= weight_real[9] * error_real;
    update_ii <= weight_imag[9] * error_imag;
    update_ri <= weight_real[9] * error_imag;
    update_ir <= weight_imag[9] * error_real;
  end

  always_ff @(posedge clk) begin
    update_real <= 34'(update_rr) - 34'(update_ii);
    update_imag <= 34'(update_ri) + 34'(update_ir);
  end

  logic [3:0] lms_step;

  assign lms_step = (stage[11].kind == SYMBOL_TRAIN_FIRST || stage[11].kind == SYMBOL_TRAIN_SECOND)
                  ? lms_step_train
                  : lms_step_data;

  function automatic logic signed [19:0] adapt(input logic signed [19:0] weight,
                                               input logic signed [33:0] update,
                                               input logic [3:0] step);
    logic signed [22:0] shifted;
    logic signed [23:0] sum;
    shifted = 23'(update >>> (5'd11 + 5'(step)));
    sum     = 24'(weight) + 24'(shifted);
    if (sum > 24'sd524287) begin
      return 20'sd524287;
    end else if (sum < -24'sd524287) begin
      return -20'sd524287;
    end
    return sum[19:0];
  endfunction

  always_ff @(posedge clk) begin
    adapted_real <= adapt(weight_real[11], update_real, lms_step);
    adapted_imag <= adapt(weight_imag[11], update_imag, lms_step);
  end

  // Write-back register, one slot after the read of the same RAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_valid <= 1'b0;
      writeback_phase <= '0;
      writeback_tone  <= '0;
      writeback_real  <= '0;
      writeback_imag  <= '0;
    end else begin
      // A tone with Y of zero gives no error to adapt on, so its W stays
      writeback_valid <= stage[12].tone && map_active[12] && !tone_silent[12];
      writeback_phase <= stage[12].phase;
      writeback_tone  <= stage[12].position + 8'd128;
      writeback_real  <= adapted_real;
      writeback_imag  <= adapted_imag;
    end
  end

endmodule
