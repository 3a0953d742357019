//------------------------------------------------------------------------------
// plrx_viterbi.sv
// K=7 rate-1/2 Viterbi decoder with survivor traceback
//------------------------------------------------------------------------------
module plrx_viterbi #(
  parameter int ACS = 16
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            block_ready,
  output logic            block_start,
  output logic            vit_read,
  input  logic            vit_read_ready,
  output logic [11:0]     vit_read_position,
  input  logic            vit_soft_valid,
  input  logic [1:0][3:0] vit_soft,
  output logic            byte_word_valid,
  input  logic            byte_word_ready,
  output logic [4:0]      byte_word_index,
  output logic [63:0]     byte_word_data,
  output logic            decode_done,
  input  plrx_pkg::mbist_op_t bist_op,
  input  logic            bist_select,
  input  logic            bist_invert,
  output logic            bist_mismatch_a
);

  //============================================================================
  // Sizes
  //============================================================================
  localparam int STATES = 64;
  localparam int CYCLES = STATES / ACS;
  localparam int BUTTERFLIES = ACS / 2;
  localparam int CYCLE_BITS = (CYCLES > 1) ? $clog2(CYCLES) : 1;
  localparam int STAGED = STATES - ACS;
  localparam int METRIC_BITS = 9;
  localparam int LAST_STEP = 2045;
  localparam int SOFT_DEPTH = 4;

  // Unreached start states begin above any spread the code can build up
  localparam logic [METRIC_BITS-1:0] METRIC_START = 9'd255;

  // c0 and c1 of the branch leaving old state j with input 0. The state holds
  // u[n-1] in bit 0 and u[n-6] in bit 5. Input 1 or old bit 5 set flips both.
  function automatic logic [1:0] branch_code(int state);
    logic [6:0] register;
    register[6] = 1'b0;
    for (int i = 0; i < 6; i++) begin
      register[5 - i] = state[i];
    end
    return {^(register & 7'o171), ^(register & 7'o133)};
  endfunction

  //============================================================================
  // Block control
  //============================================================================
  logic        block_active;
  logic        final_pending;
  logic        block_buffer;
  logic [1:0]  copy_pending;
  logic        start_allowed;

  assign start_allowed = !block_active && !final_pending && !copy_pending[~block_buffer];
  assign block_start = block_ready && start_allowed;

  //============================================================================
  // Soft value requests and queue
  //============================================================================
  logic [10:0] request_step;
  logic [2:0]  reserved;
  logic [1:0]  soft_head;
  logic [1:0]  soft_tail;
  logic [2:0]  soft_count;
  logic [SOFT_DEPTH-1:0][7:0] soft_queue;
  logic        soft_pop;
  logic        request_taken;

  assign vit_read = block_active && (request_step <= 11'(LAST_STEP)) && (reserved < 3'(SOFT_DEPTH));
  assign vit_read_position = {request_step, 1'b0};
  assign request_taken = vit_read && vit_read_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_step <= '0;
      reserved <= '0;
      soft_head <= '0;
      soft_tail <= '0;
      soft_count <= '0;
    end else begin
      if (block_start) begin
        request_step <= '0;
      end else if (request_taken) begin
        request_step <= request_step + 11'd1;
      end

      reserved <= reserved + 3'(request_taken) - 3'(soft_pop);
      soft_count <= soft_count + 3'(vit_soft_valid) - 3'(soft_pop);

      if (vit_soft_valid) begin
        soft_tail <= soft_tail + 2'd1;
      end
      if (soft_pop) begin
        soft_head <= soft_head + 2'd1;
      end
    end
  end

  // Entries are always written before they are read
  always_ff @(posedge clk) begin
    if (vit_soft_valid) begin
      soft_queue[soft_tail] <= {vit_soft[1], vit_soft[0]};
    end
  end

  //============================================================================
  // Step sequencing
  //============================================================================
  logic                  step_active;
  logic [CYCLE_BITS-1:0] step_cycle;
  logic [10:0]           step;
  logic [10:0]           load_step;
  logic [1:0]            segment_slot;
  logic                  last_cycle;
  logic                  commit;
  logic                  load;
  logic                  boundary;
  logic                  traceback_idle;
  logic                  launch_segment;
  logic                  launch_final;

  assign last_cycle = (step_cycle == CYCLE_BITS'(CYCLES - 1));
  assign commit = step_active && last_cycle;
  assign boundary = (load_step[5:0] == 6'd0) && (load_step != 11'd0);
  assign load = block_active && (load_step <= 11'(LAST_STEP)) && (soft_count != 3'd0)
                && (!step_active || last_cycle)
                && (!boundary || traceback_idle);
  assign soft_pop = load;

  // A segment's bits are traced once the segment after it is complete
  assign launch_segment = load && boundary && (load_step[10:6] >= 5'd2);
  assign launch_final = final_pending && traceback_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_active <= 1'b0;
      final_pending <= 1'b0;
      block_buffer <= 1'b1;
      step_active <= 1'b0;
      step_cycle <= '0;
      step <= '0;
      load_step <= '0;
      segment_slot <= 2'd2;
    end else begin
      if (block_start) begin
        block_active <= 1'b1;
        block_buffer <= ~block_buffer;
        load_step <= '0;
      end else if (load) begin
        load_step <= load_step + 11'd1;
      end

      if (commit && (step == 11'(LAST_STEP))) begin
        block_active <= 1'b0;
        final_pending <= 1'b1;
      end else if (launch_final) begin
        final_pending <= 1'b0;
      end

      if (load) begin
        step_active <= 1'b1;
        step_cycle <= '0;
        step <= load_step;
      end else if (commit) begin
        step_active <= 1'b0;
      end else if (step_active) begin
        step_cycle <= step_cycle + CYCLE_BITS'(1);
      end

      if (load && (load_step[5:0] == 6'd0)) begin
        segment_slot <= (segment_slot == 2'd2) ? 2'd0 : segment_slot + 2'd1;
      end
    end
  end

  //============================================================================
  // Branch metrics
  //============================================================================
  // Cost 7 - s for an expected 0 and 7 + s for an expected 1, -8 read as -7
  logic [3:0]      head_value0;
  logic [3:0]      head_value1;
  logic [4:0]      cost0_zero;
  logic [4:0]      cost0_one;
  logic [4:0]      cost1_zero;
  logic [4:0]      cost1_one;
  logic [3:0][4:0] branch_metric;

  function automatic logic [4:0] cost(logic [3:0] sample, logic expected);
    logic signed [4:0] value;
    value = (sample == 4'b1000) ? -5'sd7 : 5'(signed'(sample));
    return expected ? 5'(5'sd7 + value) : 5'(5'sd7 - value);
  endfunction

  assign head_value0 = soft_queue[soft_head][3:0];
  assign head_value1 = soft_queue[soft_head][7:4];
  assign cost0_zero = cost(head_value0, 1'b0);
  assign cost0_one = cost(head_value0, 1'b1);
  assign cost1_zero = cost(head_value1, 1'b0);
  assign cost1_one = cost(head_value1, 1'b1);

  // Index {c0, c1}; only loaded with a step
  always_ff @(posedge clk) begin
    if (load) begin
      branch_metric[0] <= cost0_zero + cost1_zero;
      branch_metric[1] <= cost0_zero + cost1_one;
      branch_metric[2] <= cost0_one + cost1_zero;
      branch_metric[3] <= cost0_one + cost1_one;
    end
  end

  //============================================================================
  // Add-compare-select
  //============================================================================
  logic                              metric_clk;
  logic                              metric_enable;
  logic [STATES-1:0][METRIC_BITS-1:0] metric;
  logic                              normalize;
  logic [STAGED-1:0][METRIC_BITS-1:0] staged_metric;
  logic [STAGED-1:0]                 staged_decision;
  logic [ACS-1:0][METRIC_BITS-1:0]   new_metric;
  logic [ACS-1:0]                    new_decision;
  logic                              all_high;
  logic [STATES-1:0]                 decision_word;

  // Metric registers idle between steps and between blocks
  assign metric_enable = step_active || block_start;

  plrx_clock_gate u_metric_clock_gate (
    .clk      (clk),
    .enable   (metric_enable),
    .scan_en  (scan_en),
    .clk_gated(metric_clk)
  );

  always_comb begin
    for (int u = 0; u < BUTTERFLIES; u++) begin
      logic [METRIC_BITS-1:0] old_low;
      logic [METRIC_BITS-1:0] old_high;
      logic [1:0]             code;
      logic [4:0]             metric_same;
      logic [4:0]             metric_flip;
      logic [METRIC_BITS-1:0] zero_from_low;
      logic [METRIC_BITS-1:0] zero_from_high;
      logic [METRIC_BITS-1:0] one_from_low;
      logic [METRIC_BITS-1:0] one_from_high;

      old_low = '0;
      old_high = '0;
      code = '0;
      for (int t = 0; t < CYCLES; t++) begin
        if (step_cycle == CYCLE_BITS'(t)) begin
          old_low = metric[t * BUTTERFLIES + u];
          old_high = metric[t * BUTTERFLIES + u + 32];
          code = branch_code(t * BUTTERFLIES + u);
        end
      end

      // Normalization takes half the range off every metric as it is read
      old_low[METRIC_BITS-1] = old_low[METRIC_BITS-1] & ~normalize;
      old_high[METRIC_BITS-1] = old_high[METRIC_BITS-1] & ~normalize;

      metric_same = branch_metric[code];
      metric_flip = branch_metric[~code];
      zero_from_low = old_low + METRIC_BITS'(metric_same);
      zero_from_high = old_high + METRIC_BITS'(metric_flip);
      one_from_low = old_low + METRIC_BITS'(metric_flip);
      one_from_high = old_high + METRIC_BITS'(metric_same);

      // Ties keep the predecessor whose oldest bit is 0
      new_decision[2 * u] = (zero_from_high < zero_from_low);
      new_decision[2 * u + 1] = (one_from_high < one_from_low);
      new_metric[2 * u] = new_decision[2 * u] ? zero_from_high : zero_from_low;
      new_metric[2 * u + 1] = new_decision[2 * u + 1] ? one_from_high : one_from_low;
    end
  end

  always_comb begin
    all_high = 1'b1;
    for (int s = 0; s < STAGED; s++) begin
      all_high = all_high & staged_metric[s][METRIC_BITS-1];
    end
    for (int s = 0; s < ACS; s++) begin
      all_high = all_high & new_metric[s][METRIC_BITS-1];
    end
  end

  assign decision_word = {new_decision, staged_decision};

  always_ff @(posedge metric_clk or negedge rst_n) begin
    if (!rst_n) begin
      normalize <= 1'b0;
    end else if (block_start) begin
      normalize <= 1'b0;
    end else if (commit) begin
      normalize <= all_high;
    end
  end

  // Metric contents are loaded at block start before any use
  always_ff @(posedge metric_clk) begin
    if (block_start) begin
      for (int s = 0; s < STATES; s++) begin
        metric[s] <= (s == 0) ? '0 : METRIC_START;
      end
    end else if (commit) begin
      for (int s = 0; s < STAGED; s++) begin
        metric[s] <= staged_metric[s];
      end
      for (int s = 0; s < ACS; s++) begin
        metric[STAGED + s] <= new_metric[s];
      end
    end else begin
      for (int t = 0; t < CYCLES - 1; t++) begin
        if (step_cycle == CYCLE_BITS'(t)) begin
          for (int s = 0; s < ACS; s++) begin
            staged_metric[t * ACS + s] <= new_metric[s];
            staged_decision[t * ACS + s] <= new_decision[s];
          end
        end
      end
    end
  end

  //============================================================================
  // Survivor RAM access
  //============================================================================
  // Precedence: decision write, decoded word write, traceback read, copy read
  logic        decision_pending;
  logic [7:0]  decision_address;
  logic [63:0] decision_data;
  logic        word_pending;
  logic        word_last;
  logic [7:0]  word_address;
  logic [63:0] word_data;
  logic        traceback_request;
  logic [7:0]  traceback_address;
  logic        copy_request;
  logic [7:0]  copy_address;
  logic        traceback_grant;
  logic        copy_grant;
  logic        survivor_enable;
  logic        survivor_write;
  logic [7:0]  survivor_address;
  logic [63:0] survivor_write_data;
  logic [63:0] survivor_read_data;
  logic [1:0]  traceback_tag;
  logic [1:0]  copy_tag;

  assign traceback_grant = traceback_request && !decision_pending && !word_pending;
  assign copy_grant = copy_request && !decision_pending && !word_pending && !traceback_request;
  assign survivor_enable = decision_pending || word_pending || traceback_request || copy_request;
  assign survivor_write = decision_pending || word_pending;

  always_comb begin
    survivor_address = copy_address;
    survivor_write_data = word_data;
    if (decision_pending) begin
      survivor_address = decision_address;
      survivor_write_data = decision_data;
    end else if (word_pending) begin
      survivor_address = word_address;
    end else if (traceback_request) begin
      survivor_address = traceback_address;
    end
  end

  plrx_sram_1p_256x64 survivor_ram (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (survivor_enable),
    .write      (survivor_write),
    .address    (survivor_address),
    .write_data (survivor_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (survivor_read_data),
    .bist_op    (bist_op),
    .bist_select(bist_select),
    .bist_invert(bist_invert),
    .mismatch_a (bist_mismatch_a)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_pending <= 1'b0;
      traceback_tag <= '0;
      copy_tag <= '0;
    end else begin
      decision_pending <= commit;
      traceback_tag <= {traceback_tag[0], traceback_grant};
      copy_tag <= {copy_tag[0], copy_grant};
    end
  end

  // Decision word is written in the cycle after the commit
  always_ff @(posedge clk) begin
    if (commit) begin
      decision_address <= {segment_slot, step[5:0]};
      decision_data <= decision_word;
    end
  end

  //============================================================================
  // Traceback
  //============================================================================
  // A segment traceback reads 128 words, converging over the newer segment
  // and emitting the older one. The final traceback starts in state 0 at the
  // block end and emits all of its 126 words.
  logic [7:0]  issue_left;
  logic [1:0]  issue_slot;
  logic [5:0]  issue_offset;
  logic [7:0]  result_left;
  logic [6:0]  converge_left;
  logic [5:0]  trace_state;
  logic [62:0] trace_bits;
  logic [6:0]  trace_count;
  logic [4:0]  trace_word;
  logic        trace_final;
  logic        trace_buffer;
  logic        trace_result;
  logic        emit;
  logic [63:0] emitted_bits;

  assign traceback_request = (issue_left != 8'd0);
  assign traceback_address = {issue_slot, issue_offset};
  assign traceback_idle = (result_left == 8'd0) && !word_pending;
  assign trace_result = traceback_tag[1];
  assign emit = trace_result && (converge_left == 7'd0);
  assign emitted_bits = {trace_state[0], trace_bits};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_left <= '0;
      issue_slot <= '0;
      issue_offset <= '0;
      result_left <= '0;
      converge_left <= '0;
      trace_state <= '0;
      trace_count <= '0;
      trace_word <= '0;
      trace_final <= 1'b0;
      trace_buffer <= 1'b0;
      word_pending <= 1'b0;
      word_last <= 1'b0;
      word_address <= '0;
    end else begin
      if (launch_segment) begin
        issue_left <= 8'd128;
        issue_slot <= segment_slot;
        issue_offset <= 6'd63;
        result_left <= 8'd128;
        converge_left <= 7'd64;
        trace_state <= '0;
        trace_count <= '0;
        trace_word <= load_step[10:6] - 5'd2;
        trace_final <= 1'b0;
        trace_buffer <= block_buffer;
      end else if (launch_final) begin
        issue_left <= 8'd126;
        issue_slot <= segment_slot;
        issue_offset <= 6'd61;
        result_left <= 8'd126;
        converge_left <= '0;
        trace_state <= '0;
        trace_count <= 7'd2;
        trace_word <= 5'd31;
        trace_final <= 1'b1;
        trace_buffer <= block_buffer;
      end else begin
        if (traceback_grant) begin
          issue_left <= issue_left - 8'd1;
          issue_offset <= issue_offset - 6'd1;
          if (issue_offset == 6'd0) begin
            issue_slot <= (issue_slot == 2'd0) ? 2'd2 : issue_slot - 2'd1;
          end
        end

        if (trace_result) begin
          result_left <= result_left - 8'd1;
          trace_state <= {survivor_read_data[trace_state], trace_state[5:1]};
          if (converge_left != 7'd0) begin
            converge_left <= converge_left - 7'd1;
          end
        end

        if (emit) begin
          if (trace_count == 7'd63) begin
            trace_count <= '0;
            trace_word <= trace_word - 5'd1;
          end else begin
            trace_count <= trace_count + 7'd1;
          end
        end
      end

      if (emit && (trace_count == 7'd63)) begin
        word_pending <= 1'b1;
        word_last <= trace_final && (trace_word == 5'd30);
        word_address <= {2'b11, trace_buffer, trace_word};
      end else if (word_pending && !decision_pending) begin
        word_pending <= 1'b0;
      end
    end
  end

  // The bit shift register starts empty, so word 31 gets zeros in bits 1:0
  always_ff @(posedge clk) begin
    if (launch_segment || launch_final) begin
      trace_bits <= '0;
    end else if (emit) begin
      trace_bits <= emitted_bits[63:1];
    end
  end

  always_ff @(posedge clk) begin
    if (emit && (trace_count == 7'd63)) begin
      word_data <= emitted_bits;
    end
  end

  //============================================================================
  // Copy of decoded words into the bank half
  //============================================================================
  logic       copy_active;
  logic       copy_buffer;
  logic [4:0] copy_index;
  logic       word_done;

  assign word_done = word_pending && !decision_pending && word_last;
  assign copy_address = {2'b11, copy_buffer, copy_index};
  assign byte_word_index = copy_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_pending <= '0;
      copy_active <= 1'b0;
      copy_buffer <= 1'b0;
      copy_index <= '0;
      copy_request <= 1'b0;
      byte_word_valid <= 1'b0;
      decode_done <= 1'b0;
    end else begin
      decode_done <= 1'b0;

      if (word_done) begin
        copy_pending[trace_buffer] <= 1'b1;
      end

      if (!copy_active && copy_pending[copy_buffer]) begin
        copy_active <= 1'b1;
        copy_request <= 1'b1;
        copy_index <= '0;
      end

      if (copy_grant) begin
        copy_request <= 1'b0;
      end

      if (copy_tag[1]) begin
        byte_word_valid <= 1'b1;
      end else if (byte_word_valid && byte_word_ready) begin
        byte_word_valid <= 1'b0;
        if (copy_index == 5'd31) begin
          copy_active <= 1'b0;
          copy_pending[copy_buffer] <= 1'b0;
          copy_buffer <= ~copy_buffer;
          decode_done <= 1'b1;
        end else begin
          copy_index <= copy_index + 5'd1;
          copy_request <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (copy_tag[1]) begin
      byte_word_data <= survivor_read_data;
    end
  end

endmodule
