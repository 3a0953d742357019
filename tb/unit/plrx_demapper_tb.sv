//------------------------------------------------------------------------------
// plrx_demapper_tb.sv
// Demapper unit testbench against a max-log reference
//------------------------------------------------------------------------------
`timescale 1ns / 1ps

module plrx_demapper_tb;
  import plrx_pkg::*;

  localparam real PI      = 3.14159265358979;
  localparam int  RECORDS = 3000;

  logic            clk = 1'b0;
  logic            rst_n = 1'b0;
  logic            eq_valid = 1'b0;
  logic [1:0]      eq_phase = '0;
  logic [15:0]     eq_real = '0;
  logic [15:0]     eq_imag = '0;
  logic [7:0]      eq_map = '0;
  logic [1:0]      eq_kind = '0;
  logic            eq_first_tone = 1'b0;
  logic            soft_valid;
  logic [1:0]      soft_phase;
  logic [1:0]      soft_count;
  logic [2:0][3:0] soft_value;
  logic            soft_frame_start;

  always #4.1665 clk = ~clk;

  plrx_demapper dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .eq_valid        (eq_valid),
    .eq_phase        (eq_phase),
    .eq_real         (eq_real),
    .eq_imag         (eq_imag),
    .eq_map          (eq_map),
    .eq_kind         (eq_kind),
    .eq_first_tone   (eq_first_tone),
    .soft_valid      (soft_valid),
    .soft_phase      (soft_phase),
    .soft_count      (soft_count),
    .soft_value      (soft_value),
    .soft_frame_start(soft_frame_start)
  );

  //============================================================================
  // Reference: max-log LLR, 7 at the minimum distance for weight 16
  //============================================================================
  typedef struct {
    int count;
    int value [3];
    int phase;
    bit frame_start;
  } expected_t;

  expected_t expected [$];
  int        errors = 0;
  int        checked = 0;
  int        off_by_one = 0;

  function automatic int label_bit(input int modulation, input int point, input int bit_index);
    int labels [8] = '{3'b000, 3'b001, 3'b011, 3'b010, 3'b110, 3'b111, 3'b101, 3'b100};
    if (modulation == 0) return point / 4;
    if (modulation == 1) begin
      // points 1, 3, 5, 7 carry (b0, b1) = 00, 10, 11, 01
      int qpsk [4] = '{2'b00, 2'b10, 2'b11, 2'b01};
      return (qpsk[point / 2] >> (1 - bit_index)) & 1;
    end
    return (labels[point] >> (2 - bit_index)) & 1;
  endfunction

  function automatic expected_t reference(input logic [7:0] map, input real x, input real y);
    expected_t result;
    int  modulation;
    int  bits;
    real minimum_distance;
    modulation = int'(map[6:5]);
    result.value = '{0, 0, 0};
    if (!map[7] || modulation == 3) begin
      result.count = 0;
      return result;
    end
    bits = modulation + 1;
    result.count = bits;
    minimum_distance = (modulation == 0) ? 4.0 : (modulation == 1) ? 2.0 : 4.0 * $sin(PI / 8) ** 2;
    for (int bit_index = 0; bit_index < bits; bit_index++) begin
      real best [2];
      real llr;
      best[0] = 1.0e9;
      best[1] = 1.0e9;
      for (int point = 0; point < 8; point++) begin
        real distance;
        if (modulation == 0 && point % 4 != 0) continue;
        if (modulation == 1 && point % 2 != 1) continue;
        distance = (x - $cos(point * PI / 4)) ** 2 + (y - $sin(point * PI / 4)) ** 2;
        if (distance < best[label_bit(modulation, point, bit_index)]) begin
          best[label_bit(modulation, point, bit_index)] = distance;
        end
      end
      llr = (best[1] - best[0]) * 7.0 * map[4:0] / 16.0 / minimum_distance;
      if (llr > 7.0) llr = 7.0;
      if (llr < -7.0) llr = -7.0;
      result.value[bit_index] = $rtoi(llr + ((llr < 0.0) ? -0.5 : 0.5));
    end
    return result;
  endfunction

  //============================================================================
  // Stimulus
  //============================================================================
  task automatic send(input logic [7:0] map, input int kind, input real x, input real y,
                      input int position, input int phase);
    expected_t record;
    @(posedge clk);
    eq_valid      <= 1'b1;
    eq_phase      <= 2'(phase);
    eq_real       <= 16'($rtoi(x * 2048.0));
    eq_imag       <= 16'($rtoi(y * 2048.0));
    eq_map        <= map;
    eq_kind       <= 2'(kind);
    eq_first_tone <= position == 0;
    if (kind >= 2) begin
      record = reference(map, $rtoi(x * 2048.0) / 2048.0, $rtoi(y * 2048.0) / 2048.0);
      record.phase = phase;
      record.frame_start = (position == 0) && (kind == 2);
      expected.push_back(record);
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && soft_valid) begin
      expected_t record;
      if (expected.size() == 0) begin
        $display("ERROR record without input");
        errors++;
      end else begin
        record = expected.pop_front();
        checked++;
        if (soft_count != 2'(record.count) || soft_phase != 2'(record.phase) || soft_frame_start != record.frame_start) begin
          $display("ERROR record fields: count %0d/%0d phase %0d/%0d", soft_count, record.count, soft_phase, record.phase);
          errors++;
        end
        for (int bit_index = 0; bit_index < 3; bit_index++) begin
          int value;
          int difference;
          value = int'($signed(soft_value[bit_index]));
          difference = value - record.value[bit_index];
          if (bit_index >= record.count && value != 0) begin
            $display("ERROR unused soft value %0d is %0d", bit_index, value);
            errors++;
          end
          if (difference > 1 || difference < -1) begin
            $display("ERROR bit %0d soft %0d, reference %0d", bit_index, value, record.value[bit_index]);
            errors++;
          end else if (difference != 0) begin
            off_by_one++;
          end
          if (value == -8) begin
            $display("ERROR soft value -8");
            errors++;
          end
        end
      end
    end
  end

  //============================================================================
  // Sequence
  //============================================================================
  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    // Training records give nothing
    for (int position = 0; position < 8; position++) begin
      send({1'b1, 2'd1, 5'd16}, 0, 0.7, 0.7, position, 0);
    end

    // Noise-free points of every modulation
    for (int point = 0; point < 8; point++) begin
      send({1'b1, 2'd2, 5'd16}, 2, $cos(point * PI / 4), $sin(point * PI / 4), point, 1);
      send({1'b1, 2'd1, 5'd16}, 3, $cos(point * PI / 4), $sin(point * PI / 4), 8 + point, 1);
      send({1'b1, 2'd0, 5'd16}, 3, $cos(point * PI / 4), $sin(point * PI / 4), 16 + point, 1);
    end

    // Random points, amplitudes, weights and maps, inactive tones included
    for (int index = 0; index < RECORDS; index++) begin
      real angle;
      real amplitude;
      angle = $urandom_range(0, 35999) / 100.0 * PI / 180.0;
      amplitude = $urandom_range(0, 200) / 100.0;
      send({1'($urandom_range(0, 7) != 0), 2'($urandom_range(0, 3)), 5'($urandom_range(0, 31))},
           2 + $urandom_range(0, 1), amplitude * $cos(angle), amplitude * $sin(angle), index % 256, index % 3);
    end
    send({1'b1, 2'd2, 5'd16}, 3, 1.0, 0.0, 255, 2);

    @(posedge clk);
    eq_valid <= 1'b0;
    repeat (20) @(posedge clk);

    if (expected.size() != 0) begin
      $display("ERROR %0d records missing", expected.size());
      errors++;
    end
    $display("checked %0d records, %0d values one step from the reference", checked, off_by_one);
    if (errors == 0 && checked > RECORDS) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
