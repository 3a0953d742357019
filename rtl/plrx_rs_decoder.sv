//------------------------------------------------------------------------------
// plrx_rs_decoder.sv
// RS(255,239) decoder with corrected byte stream
//------------------------------------------------------------------------------
module plrx_rs_decoder
  import plrx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Bank side
  input  logic        rs_block_ready,
  input  logic [1:0]  rs_block_phase,
  output logic        rs_block_start,
  output logic        rs_read,
  input  logic        rs_read_ready,
  output logic [4:0]  rs_read_word,
  input  logic        rs_read_valid,
  input  logic [63:0] rs_read_data,
  output logic        rs_block_release,

  // Corrected bytes
  output logic        out_valid,
  input  logic        out_ready,
  output logic [7:0]  out_byte,
  output logic [1:0]  out_phase,
  output logic        out_last,
  output logic        out_error,

  // Status
  output logic        block_decoded,
  output logic        block_corrected,
  output logic        block_uncorrectable
);

  localparam int CHECK_BYTES = CODEWORD_BYTES - DATA_BYTES;
  localparam int MAX_ERRORS = CHECK_BYTES / 2;
  localparam logic [7:0] LAST_CODE_BYTE = 8'(CODEWORD_BYTES - 1);
  localparam logic [7:0] LAST_DATA_BYTE = 8'(DATA_BYTES - 1);
  localparam logic [7:0] REDUCTION = 8'h1D;
  localparam logic [MAX_ERRORS:0][7:0] UNIT_POLYNOMIAL = 1;

  //============================================================================
  // Field arithmetic on constants
  //============================================================================
  function automatic logic [7:0] times_alpha_power(input logic [7:0] value, input int power);
    logic [7:0] result;
    result = value;
    for (int n = 0; n < power; n++) begin
      result = {result[6:0], 1'b0} ^ ({8{result[7]}} & REDUCTION);
    end
    return result;
  endfunction

  // Coefficient select that reads 0 past the highest term
  function automatic logic [7:0] term_of(input logic [MAX_ERRORS:0][7:0] terms, input logic [3:0] position);
    logic [7:0] result;
    result = '0;
    for (int n = 0; n <= MAX_ERRORS; n++) begin
      if (position == 4'(n)) begin
        result = terms[n];
      end
    end
    return result;
  endfunction

  function automatic logic [7:0] square(input logic [7:0] value);
    logic [7:0] result;
    result = '0;
    for (int n = 0; n < 8; n++) begin
      result = result ^ ({8{value[n]}} & times_alpha_power(8'h01, 2 * n));
    end
    return result;
  endfunction

  //============================================================================
  // State
  //============================================================================
  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_START,
    STATE_SYNDROME,
    STATE_BM_SUM,
    STATE_BM_UPDATE,
    STATE_OMEGA_SUM,
    STATE_OMEGA_STORE,
    STATE_CHIEN_INIT,
    STATE_CHIEN_COUNT,
    STATE_DECIDE,
    STATE_EVALUATE,
    STATE_DIVIDE,
    STATE_OFFER
  } state_t;

  state_t state;

  // Control
  logic [1:0] phase;
  logic [7:0] byte_index;
  logic       read_pending;
  logic       buffer_valid;
  logic [3:0] index;
  logic [3:0] step;
  logic [4:0] length;
  logic [3:0] update_index;
  logic [3:0] root_count;
  logic       uncorrectable;
  logic       corrected;
  logic [7:0] gamma;

  // Datapath, each written before it is used
  logic [63:0]                 buffer;
  logic [CHECK_BYTES-1:0][7:0] syndrome;
  logic [MAX_ERRORS:0][7:0]    locator;
  logic [MAX_ERRORS:0][7:0]    correction;
  logic [7:0]                  sum;
  logic [7:0]                  operand_a;
  logic [7:0]                  operand_b;

  //============================================================================
  // Combinational terms
  //============================================================================
  logic [7:0] current_byte;
  logic       byte_take;
  logic       pass_last;
  logic       word_end;
  logic       syndrome_done;
  logic       last_take;
  logic [7:0] horner_byte;
  logic       summing;
  logic       sum_done;
  logic [3:0] syndrome_index;
  logic       term_present;
  logic [3:0] update_term;
  logic [7:0] correction_lower;
  logic       swap;
  logic [4:0] updated_length;
  logic       bm_last;
  logic [7:0] chien_even;
  logic [7:0] chien_odd;
  logic [7:0] chien_omega;
  logic       chien_root;
  logic       chien_step;

  assign current_byte = buffer[63:56];
  assign word_end = byte_index[2:0] == 3'd7;
  assign pass_last = (state == STATE_SYNDROME) ? (byte_index == LAST_CODE_BYTE) : (byte_index == LAST_DATA_BYTE);
  assign byte_take = buffer_valid && ((state == STATE_SYNDROME) || (out_ready && (state == STATE_OFFER)));
  assign syndrome_done = byte_take && pass_last && (state == STATE_SYNDROME);
  assign last_take = byte_take && pass_last && (state == STATE_OFFER);

  // Sum of locator terms times syndromes
  assign summing = (state == STATE_BM_SUM) || (state == STATE_OMEGA_SUM);
  assign sum_done = summing && (index == 4'(MAX_ERRORS + 1));
  assign syndrome_index = step - index;
  assign term_present = index <= step;

  // Locator update, highest term first
  assign update_term = 4'(MAX_ERRORS) - index;
  assign correction_lower = term_of(correction, update_term - 4'd1);
  assign swap = (sum != 8'h00) && ({length, 1'b0} <= {2'b00, step});
  assign updated_length = swap ? ({1'b0, step} + 5'd1 - length) : length;
  assign bm_last = (state == STATE_BM_UPDATE) && (index == 4'(MAX_ERRORS + 1)) && (step == 4'(CHECK_BYTES - 1));

  // Chien search, once to count the roots and again beside the stream
  assign chien_even = locator[0] ^ locator[2] ^ locator[4] ^ locator[6] ^ locator[8];
  assign chien_odd = locator[1] ^ locator[3] ^ locator[5] ^ locator[7];
  always_comb begin
    chien_omega = '0;
    for (int j = 0; j < MAX_ERRORS; j++) begin
      chien_omega = chien_omega ^ syndrome[j];
    end
  end
  assign chien_root = chien_even == chien_odd;
  assign chien_step = (state == STATE_CHIEN_INIT) || (state == STATE_CHIEN_COUNT) || ((state == STATE_EVALUATE) && buffer_valid);

  // Horner step of the syndromes, which is also the Chien step of the evaluator
  assign horner_byte = (state == STATE_SYNDROME) ? current_byte : 8'h00;

  //============================================================================
  // Multipliers
  //============================================================================
  logic [7:0] multiply_x;
  logic [7:0] multiply_y;
  logic [7:0] product_main;
  logic [7:0] product_side;

  always_comb begin
    multiply_x = operand_a;
    multiply_y = operand_b;
    if (state == STATE_BM_UPDATE) begin
      multiply_x = gamma;
      multiply_y = operand_a;
    end else if (state == STATE_DIVIDE) begin
      multiply_y = square(operand_b);
    end
  end

  plrx_gf_multiply u_multiply_main (
    .multiplicand(multiply_x),
    .multiplier  (multiply_y),
    .product     (product_main)
  );

  plrx_gf_multiply u_multiply_side (
    .multiplicand(sum),
    .multiplier  (operand_b),
    .product     (product_side)
  );

  //============================================================================
  // Sequencer
  //============================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      phase <= '0;
      byte_index <= '0;
      read_pending <= 1'b0;
      buffer_valid <= 1'b0;
      index <= '0;
      step <= '0;
      length <= '0;
      update_index <= '0;
      root_count <= '0;
      uncorrectable <= 1'b0;
      corrected <= 1'b0;
      gamma <= '0;
      rs_block_start <= 1'b0;
      rs_block_release <= 1'b0;
      block_decoded <= 1'b0;
      block_corrected <= 1'b0;
      block_uncorrectable <= 1'b0;
    end else begin
      rs_block_start <= 1'b0;
      rs_block_release <= 1'b0;
      block_decoded <= 1'b0;
      block_corrected <= 1'b0;
      block_uncorrectable <= 1'b0;

      // Bank reads, one word in flight
      if (rs_read && rs_read_ready) begin
        read_pending <= 1'b0;
      end
      if (rs_read_valid) begin
        buffer_valid <= 1'b1;
      end
      if (byte_take) begin
        byte_index <= byte_index + 8'd1;
        if (pass_last || word_end) begin
          buffer_valid <= 1'b0;
        end
        if (word_end && !pass_last) begin
          read_pending <= 1'b1;
        end
      end

      unique case (state)
        STATE_IDLE: begin
          if (rs_block_ready) begin
            rs_block_start <= 1'b1;
            state <= STATE_START;
          end
        end

        STATE_START: begin
          phase <= rs_block_phase;
          byte_index <= '0;
          read_pending <= 1'b1;
          state <= STATE_SYNDROME;
        end

        STATE_SYNDROME: begin
          if (syndrome_done) begin
            index <= '0;
            step <= '0;
            length <= '0;
            gamma <= 8'h01;
            root_count <= '0;
            state <= STATE_BM_SUM;
          end
        end

        // Discrepancy of one step, operands one cycle ahead of the sum
        STATE_BM_SUM: begin
          index <= index + 4'd1;
          if (sum_done) begin
            index <= '0;
            state <= STATE_BM_UPDATE;
          end
        end

        STATE_BM_UPDATE: begin
          index <= index + 4'd1;
          update_index <= update_term;
          if (index == 4'(MAX_ERRORS + 1)) begin
            index <= '0;
            step <= step + 4'd1;
            length <= updated_length;
            if (swap) begin
              gamma <= sum;
            end
            state <= STATE_BM_SUM;
            if (bm_last) begin
              step <= 4'(MAX_ERRORS - 1);
              state <= (updated_length > 5'(MAX_ERRORS)) ? STATE_DECIDE : STATE_OMEGA_SUM;
            end
          end
        end

        // Evaluator terms, highest first so that each replaces its syndrome
        STATE_OMEGA_SUM: begin
          index <= index + 4'd1;
          if (sum_done) begin
            index <= '0;
            state <= STATE_OMEGA_STORE;
          end
        end

        STATE_OMEGA_STORE: begin
          step <= step - 4'd1;
          state <= (step == 4'd0) ? STATE_CHIEN_INIT : STATE_OMEGA_SUM;
        end

        STATE_CHIEN_INIT: begin
          byte_index <= '0;
          state <= STATE_CHIEN_COUNT;
        end

        // 255 steps bring the Chien registers back to position 0
        STATE_CHIEN_COUNT: begin
          byte_index <= byte_index + 8'd1;
          if (chien_root) begin
            root_count <= root_count + 4'd1;
          end
          if (byte_index == LAST_CODE_BYTE) begin
            state <= STATE_DECIDE;
          end
        end

        STATE_DECIDE: begin
          uncorrectable <= {1'b0, root_count} != length;
          corrected <= ({1'b0, root_count} == length) && (root_count != 4'd0);
          byte_index <= '0;
          read_pending <= 1'b1;
          state <= STATE_EVALUATE;
        end

        STATE_EVALUATE: begin
          index <= '0;
          if (buffer_valid) begin
            state <= (chien_root && !uncorrectable) ? STATE_DIVIDE : STATE_OFFER;
          end
        end

        // Error value by Fermat inverse, a^254 = a^2 a^4 ... a^128
        STATE_DIVIDE: begin
          index <= index + 4'd1;
          if (index == 4'd6) begin
            state <= STATE_OFFER;
          end
        end

        STATE_OFFER: begin
          if (byte_take) begin
            state <= STATE_EVALUATE;
          end
          if (last_take) begin
            rs_block_release <= 1'b1;
            block_decoded <= 1'b1;
            block_corrected <= corrected;
            block_uncorrectable <= uncorrectable;
            state <= STATE_IDLE;
          end
        end

      endcase
    end
  end

  //============================================================================
  // Datapath clock
  //============================================================================
  // Open from the start of a block to its last byte. No register below loads
  // while the sequencer is idle.
  logic datapath_clk;
  logic datapath_enable;

  assign datapath_enable = state != STATE_IDLE;

  plrx_clock_gate u_datapath_clock_gate (
    .clk      (clk),
    .enable   (datapath_enable),
    .scan_en  (scan_en),
    .clk_gated(datapath_clk)
  );

  //============================================================================
  // Word buffer
  //============================================================================
  always_ff @(posedge datapath_clk) begin
    if (rs_read_valid) begin
      buffer <= rs_read_data;
    end else if (byte_take) begin
      buffer <= {buffer[55:0], 8'h00};
    end
  end

  //============================================================================
  // Syndromes, later the evaluator
  //============================================================================
  always_ff @(posedge datapath_clk) begin
    if (state == STATE_START) begin
      syndrome <= '0;
    end else if ((byte_take && (state == STATE_SYNDROME)) || chien_step) begin
      for (int j = 0; j < CHECK_BYTES; j++) begin
        syndrome[j] <= times_alpha_power(syndrome[j], j) ^ horner_byte;
      end
    end else if (state == STATE_OMEGA_STORE) begin
      syndrome[step] <= sum;
    end
  end

  //============================================================================
  // Berlekamp-Massey without inversion
  //============================================================================
  always_ff @(posedge datapath_clk) begin
    if (summing) begin
      sum <= (index == 4'd0) ? 8'h00 : (sum ^ product_main);
      operand_a <= term_of(locator, index);
      operand_b <= term_present ? syndrome[syndrome_index] : 8'h00;
    end else if (state == STATE_BM_UPDATE) begin
      operand_a <= term_of(locator, update_term);
      operand_b <= correction_lower;
    end else if (state == STATE_EVALUATE) begin
      operand_a <= (chien_root && !uncorrectable) ? chien_omega : 8'h00;
      operand_b <= chien_odd;
    end else if (state == STATE_DIVIDE) begin
      operand_a <= product_main;
      operand_b <= square(operand_b);
    end
  end

  // Locator and correction polynomials, then the Chien registers
  always_ff @(posedge datapath_clk) begin
    if (syndrome_done) begin
      locator <= UNIT_POLYNOMIAL;
      correction <= UNIT_POLYNOMIAL;
    end else if (state == STATE_BM_UPDATE) begin
      if (index != 4'd0) begin
        locator[update_index] <= product_main ^ product_side;
      end
      if (index <= 4'(MAX_ERRORS)) begin
        correction[update_term] <= swap ? term_of(locator, update_term) : correction_lower;
      end
    end else if (chien_step) begin
      for (int j = 1; j <= MAX_ERRORS; j++) begin
        locator[j] <= times_alpha_power(locator[j], j);
      end
    end
  end

  //============================================================================
  // Outputs
  //============================================================================
  assign rs_read = read_pending;
  assign rs_read_word = byte_index[7:3];
  assign out_valid = buffer_valid && (state == STATE_OFFER);
  assign out_byte = current_byte ^ operand_a;
  assign out_phase = phase;
  assign out_last = byte_index == LAST_DATA_BYTE;
  assign out_error = uncorrectable;

endmodule
