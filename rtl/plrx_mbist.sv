//------------------------------------------------------------------------------
// plrx_mbist.sv
// Memory test sequencer
//------------------------------------------------------------------------------
module plrx_mbist
  import plrx_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Register file
  input  logic                      start,
  input  logic                      check_enable,
  input  logic [3:0]                check_memory,
  input  logic [MBIST_MEMORIES-1:0] memory_select,
  output logic                      busy,
  output logic                      done,
  output logic                      done_event,
  output logic [MBIST_PORTS-1:0]    fail,
  output logic                      diag_valid,
  output logic [3:0]                diag_port,
  output logic [3:0]                diag_element,
  output logic [8:0]                diag_address,
  output logic [15:0]               cycles,

  // Collars
  output mbist_op_t                 bist_op,
  output logic [MBIST_MEMORIES-1:0] bist_select,
  output logic [MBIST_MEMORIES-1:0] bist_invert,
  input  logic [MBIST_PORTS-1:0]    mismatch
);

  //============================================================================
  // Elements
  //============================================================================
  localparam logic [3:0] SOLID_FIRST = 4'd6;
  localparam logic [3:0] LAST_ELEMENT = 4'(MBIST_ELEMENTS - 1);

  function automatic logic descending(logic [3:0] element);
    return (element == 4'd3) | (element == 4'd4) | (element == 4'd9) | (element == 4'd10);
  endfunction

  function automatic logic single_operation(logic [3:0] element);
    return (element == 4'd0) | (element == 4'd5) | (element == 4'd6) | (element == 4'd11);
  endfunction

  // March C- on the checkerboard and the solid background, then the two mask elements
  function automatic mbist_op_t operation(logic valid, logic port_b, logic [3:0] element, logic step,
                                          logic [8:0] address);
    mbist_op_t result;
    logic      value;
    result.valid = valid;
    result.port_b = port_b;
    result.address = address;
    result.checkerboard = (element < SOLID_FIRST);
    result.mask = MASK_ALL;
    value = 1'b0;
    case (element)
      4'd0,
      4'd6: begin
        result.write = 1'b1;
      end
      4'd1,
      4'd3,
      4'd7,
      4'd9: begin
        result.write = step;
        value = step;
      end
      4'd2,
      4'd4,
      4'd8,
      4'd10: begin
        result.write = step;
        value = ~step;
      end
      default: begin
        result.write = 1'b0;
      end
    endcase
    if (element < SOLID_FIRST) begin
      result.data = value ? PATTERN_ODD : PATTERN_EVEN;
    end else begin
      result.data = value ? PATTERN_ONES : PATTERN_ZEROS;
    end

    // Write through the mask, then read the word back
    if (element == 4'd12) begin
      result.write = ~step;
      result.data = step ? PATTERN_EVEN : PATTERN_ONES;
      result.mask = step ? MASK_ALL : MASK_EVEN;
    end
    if (element == LAST_ELEMENT) begin
      result.write = ~step;
      result.data = step ? PATTERN_ONES : PATTERN_ODD;
      result.mask = step ? MASK_ALL : MASK_ODD;
    end
    return result;
  endfunction

  //============================================================================
  // Test control
  //============================================================================
  logic                      fft_selected;
  logic                      launch;
  logic                      last_operation;
  logic [2:0]                drain;
  logic [MBIST_MEMORIES-1:0] invert_select;

  assign fft_selected = |bist_select[2:0];

  // The first operation follows the cycle in which the selection is loaded
  assign launch = busy & ~bist_op.valid & (drain == 3'd0);
  assign done_event = drain[2];

  always_comb begin
    for (int memory = 0; memory < MBIST_MEMORIES; memory++) begin
      invert_select[memory] = check_enable & (check_memory == 4'(memory));
    end
  end

  // The last read reaches its mismatch flop three cycles after its operation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      drain <= '0;
      bist_select <= '0;
      bist_invert <= '0;
    end else begin
      drain <= {drain[1:0], last_operation};
      if (start) begin
        busy <= 1'b1;
        done <= 1'b0;
        bist_select <= memory_select;
        bist_invert <= invert_select;
      end else if (drain[2]) begin
        busy <= 1'b0;
        done <= 1'b1;
        bist_select <= '0;
        bist_invert <= '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles <= '0;
    end else begin
      if (start) begin
        cycles <= '0;
      end else if (busy) begin
        cycles <= cycles + 16'd1;
      end
    end
  end

  //============================================================================
  // Operation sequence
  //============================================================================
  logic [3:0] element;
  logic       step;
  logic       address_done;
  logic       address_last;
  logic       element_done;
  logic       phase_done;
  logic       next_valid;
  logic       next_port_b;
  logic [3:0] next_element;
  logic       next_step;
  logic [8:0] next_address;

  assign address_done = single_operation(element) | step;
  assign address_last = descending(element) ? (bist_op.address == 9'd0) : (bist_op.address == 9'd511);
  assign element_done = address_done & address_last;
  assign phase_done = element_done & (element == LAST_ELEMENT);
  assign last_operation = bist_op.valid & phase_done & (bist_op.port_b | ~fft_selected);

  // Phase B follows phase A at once when an fft_ram takes part
  always_comb begin
    next_valid = bist_op.valid;
    next_port_b = bist_op.port_b;
    next_element = element;
    next_step = 1'b0;
    next_address = bist_op.address;
    if (launch) begin
      next_valid = 1'b1;
      next_port_b = 1'b0;
      next_element = '0;
      next_address = '0;
    end else if (bist_op.valid) begin
      if (!address_done) begin
        next_step = 1'b1;
      end else if (phase_done) begin
        next_valid = ~last_operation;
        next_port_b = 1'b1;
        next_element = '0;
        next_address = '0;
      end else if (element_done) begin
        next_element = element + 4'd1;
        next_address = descending(next_element) ? '1 : '0;
      end else if (descending(element)) begin
        next_address = bist_op.address - 9'd1;
      end else begin
        next_address = bist_op.address + 9'd1;
      end
    end
  end

  // The broadcast leaves these flops with no logic behind them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_op <= '0;
      element <= '0;
      step <= 1'b0;
    end else begin
      bist_op <= operation(next_valid, next_port_b, next_element, next_step, next_address);
      element <= next_element;
      step <= next_step;
    end
  end

  //============================================================================
  // Fail bits and first fail
  //============================================================================
  logic [1:0][3:0] trail_element;
  logic [1:0][8:0] trail_address;
  logic [3:0]      mismatch_port;
  logic [3:0]      first_port;
  logic [3:0]      first_element;
  logic [8:0]      first_address;

  always_comb begin
    mismatch_port = '0;
    for (int port = MBIST_PORTS - 1; port >= 0; port--) begin
      if (mismatch[port]) begin
        mismatch_port = 4'(port);
      end
    end
  end

  // first_element and first_address follow the operations three cycles late
  // until the first fail freezes them at the failing read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trail_element <= '0;
      trail_address <= '0;
      fail <= '0;
      diag_valid <= 1'b0;
      first_port <= '0;
      first_element <= '0;
      first_address <= '0;
    end else begin
      trail_element <= {trail_element[0], element};
      trail_address <= {trail_address[0], bist_op.address};
      if (start) begin
        fail <= '0;
        diag_valid <= 1'b0;
      end else begin
        fail <= fail | mismatch;
        if (!diag_valid && (mismatch != '0)) begin
          diag_valid <= 1'b1;
          first_port <= mismatch_port;
        end
      end
      if (!diag_valid && (mismatch == '0)) begin
        first_element <= trail_element[1];
        first_address <= trail_address[1];
      end
    end
  end

  assign diag_port = diag_valid ? first_port : '0;
  assign diag_element = diag_valid ? first_element : '0;
  assign diag_address = diag_valid ? first_address : '0;

endmodule
