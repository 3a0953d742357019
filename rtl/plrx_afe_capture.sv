//------------------------------------------------------------------------------
// plrx_afe_capture.sv
// DDR lane capture and word alignment
//------------------------------------------------------------------------------
module plrx_afe_capture (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [2:0]       lane_data,
  input  logic             lane_frame,
  output logic [2:0][19:0] word_data,
  output logic             word_valid
);

  localparam logic [3:0] LAST_PAIR = 4'd9;

  //============================================================================
  // Capture flops
  //============================================================================
  // The data flops have no reset. Their values reach word_data only after
  // ten aligned pairs, and word_data is used only with word_valid.
  logic [2:0] rise_data;
  logic [2:0] fall_data;
  logic       rise_frame;
  logic       fall_frame;

  always_ff @(posedge clk) begin
    rise_data <= lane_data;
  end

  always_ff @(negedge clk) begin
    fall_data <= lane_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_frame <= 1'b0;
    end else begin
      rise_frame <= lane_frame;
    end
  end

  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fall_frame <= 1'b0;
    end else begin
      fall_frame <= lane_frame;
    end
  end

  //============================================================================
  // Deserializers
  //============================================================================
  // Each posedge takes the pair of the previous period: the rising bit
  // captured one period ago and the falling bit captured half a period ago.
  logic [2:0][19:0] shift;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 3; lane++) begin
      shift[lane] <= {shift[lane][17:0], rise_data[lane], fall_data[lane]};
    end
  end

  assign word_data = shift;

  //============================================================================
  // Word alignment
  //============================================================================
  logic       frame_pair;
  logic       frame_broken;
  logic       aligned;
  logic [3:0] pair_index;

  assign frame_pair = rise_frame & fall_frame;
  assign frame_broken = rise_frame ^ fall_frame;

  // A frame pair inside a word restarts alignment and drops the partial
  // word. A frame seen at one edge only drops alignment until the next
  // whole frame pair.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      pair_index <= '0;
      word_valid <= 1'b0;
    end else begin
      word_valid <= aligned & (pair_index == LAST_PAIR - 4'd1) & ~rise_frame & ~fall_frame;
      if (frame_pair) begin
        aligned <= 1'b1;
        pair_index <= '0;
      end else if (frame_broken) begin
        aligned <= 1'b0;
      end else if (aligned) begin
        if (pair_index == LAST_PAIR - 4'd1) begin
          aligned <= 1'b0;
        end
        pair_index <= pair_index + 4'd1;
      end
    end
  end

endmodule
