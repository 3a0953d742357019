//------------------------------------------------------------------------------
// plrx_stream_out.sv
// Packs decoded bytes into 32-bit stream words
//------------------------------------------------------------------------------
module plrx_stream_out (
  input  logic        clk,
  input  logic        rst_n,

  // Byte side
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [7:0]  in_byte,
  input  logic [1:0]  in_phase,
  input  logic        in_last,
  input  logic        in_error,

  // Word side
  output logic [31:0] dec_data,
  output logic [3:0]  dec_keep,
  output logic [1:0]  dec_phase,
  output logic        dec_last,
  output logic        dec_error,
  output logic        dec_valid,
  input  logic        dec_ready
);

  logic [23:0] gather_data;
  logic [1:0]  gather_count;
  logic        word_complete;
  logic        output_free;
  logic        byte_accept;
  logic [31:0] placed_byte;

  // Handshake
  assign word_complete = in_last || (gather_count == 2'd3);
  assign output_free = !dec_valid || dec_ready;
  assign in_ready = !word_complete || output_free;
  assign byte_accept = in_valid && in_ready;
  assign placed_byte = {24'h000000, in_byte} << {gather_count, 3'b000};

  // Byte gathering, cleared at each word so unused lanes of the last word are zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_data <= '0;
      gather_count <= '0;
    end else if (byte_accept) begin
      if (word_complete) begin
        gather_data <= '0;
        gather_count <= '0;
      end else begin
        gather_data <= gather_data | placed_byte[23:0];
        gather_count <= gather_count + 2'd1;
      end
    end
  end

  // Output word, held while the sink stalls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_data <= '0;
      dec_keep <= '0;
      dec_phase <= '0;
      dec_last <= 1'b0;
      dec_error <= 1'b0;
      dec_valid <= 1'b0;
    end else if (byte_accept && word_complete) begin
      dec_data <= {8'h00, gather_data} | placed_byte;
      dec_keep <= {gather_count == 2'd3, gather_count >= 2'd2, gather_count >= 2'd1, 1'b1};
      dec_phase <= in_phase;
      dec_last <= in_last;
      dec_error <= in_error;
      dec_valid <= 1'b1;
    end else if (dec_ready) begin
      dec_valid <= 1'b0;
    end
  end

endmodule
