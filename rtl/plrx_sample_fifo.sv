//------------------------------------------------------------------------------
// plrx_sample_fifo.sv
// Asynchronous sample FIFO, eight 20-bit words
//------------------------------------------------------------------------------
module plrx_sample_fifo (
  input  logic        test_mode,

  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_valid,
  input  logic [19:0] write_data,

  input  logic        read_clk,
  // The read reset is also sent to the write side as data
  /* verilator lint_off SYNCASYNCNET */
  input  logic        read_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        read_enable,
  output logic [19:0] read_data,
  output logic        read_empty,
  output logic        read_overflow
);

  // Cycles that a side waits after the last handshake change before it trusts
  // the pointer from the other side. A pointer moved by a reset can change
  // several bits at once, and its retimed copy settles within four cycles.
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  // Lane capture writes a word eleven afe_clk edges after the edge that took
  // the rising frame bit. A word is taken once the write side has been out
  // of reset, and the copy has shown the read side out of reset, for eleven
  // cycles, so only words framed after both releases are taken.
  localparam logic [3:0] FRAME_CYCLES = 4'd11;

  logic       write_clearing;
  logic       write_ack;
  logic [3:0] write_gray;
  logic       overflow_toggle;
  logic       read_clearing;
  logic       read_ack;
  logic [3:0] read_gray;

  //============================================================================
  // Write side
  //============================================================================
  logic       read_clearing_w;
  logic       read_ack_w;
  logic [3:0] read_gray_sync_w;
  logic [3:0] read_gray_retimed_w;
  logic [3:0] read_gray_w;
  logic       write_waiting;
  logic       write_peer_clearing;
  logic [2:0] write_clear_settle;
  logic [2:0] write_settle;
  logic       write_hold;
  logic       read_live_w;
  logic [3:0] write_open_cycles;
  logic       write_open;
  logic       write_accept;
  logic [3:0] write_count;
  logic [3:0] write_count_next;
  logic       write_full;
  logic [7:0][19:0] memory;

  plrx_sync #(
    .WIDTH      (2),
    .RESET_VALUE(2'b01)
  ) u_read_flags_sync (
    .clk     (write_clk),
    .rst_n   (write_rst_n),
    .data_in ({read_ack, read_clearing}),
    .data_out({read_ack_w, read_clearing_w})
  );

  plrx_sync #(
    .WIDTH(4)
  ) u_read_pointer_sync (
    .clk     (write_clk),
    .rst_n   (write_rst_n),
    .data_in (read_gray),
    .data_out(read_gray_sync_w)
  );

  // The copy is not cleared by the write reset, so that after afe_rst_n it
  // shows at once a read side that stayed out of reset
  plrx_sync u_read_reset_sync (
    .clk     (write_clk),
    .rst_n   (1'b1),
    .data_in (read_rst_n),
    .data_out(read_live_w)
  );

  // Two more stages on the pointer, so that a clearing flag raised by a reset
  // arrives no later than the pointer that the same reset moved.
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      read_gray_retimed_w <= '0;
      read_gray_w <= '0;
    end else begin
      read_gray_retimed_w <= read_gray_sync_w;
      read_gray_w <= read_gray_retimed_w;
    end
  end

  // Clearing handshake. The own clear ends once the read side has aligned to
  // the cleared pointer. Traffic waits for the read side's clear as well.
  assign write_waiting = write_clearing & ~read_ack_w & ~test_mode;
  assign write_peer_clearing = read_clearing_w & ~test_mode;
  assign write_hold = write_clearing | write_peer_clearing | (write_settle != 3'd0);

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_clearing <= 1'b1;
      write_ack <= 1'b0;
      write_clear_settle <= '0;
      write_settle <= '0;
    end else begin
      write_ack <= write_peer_clearing;
      if (write_waiting) begin
        write_clear_settle <= SETTLE_CYCLES;
      end else if (write_clear_settle != 3'd0) begin
        write_clear_settle <= write_clear_settle - 3'd1;
      end
      if (!write_waiting && write_clear_settle == 3'd0) begin
        write_clearing <= 1'b0;
      end
      if (write_peer_clearing) begin
        write_settle <= SETTLE_CYCLES;
      end else if (write_settle != 3'd0) begin
        write_settle <= write_settle - 3'd1;
      end
    end
  end

  // Words framed before both sides were out of reset. A read reset too short
  // for the reset copy is covered by the clearing hold instead.
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_open_cycles <= '0;
    end else if (!read_live_w) begin
      write_open_cycles <= '0;
    end else if (!write_open) begin
      write_open_cycles <= write_open_cycles + 4'd1;
    end
  end

  assign write_open = write_open_cycles == FRAME_CYCLES;
  assign write_accept = write_valid & ~write_hold & write_open;

  // Pointer and overflow
  assign write_count_next = write_count + 4'd1;
  assign write_full = write_gray == {~read_gray_w[3:2], read_gray_w[1:0]};

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_count <= '0;
      write_gray <= '0;
      overflow_toggle <= 1'b0;
    end else if (write_accept) begin
      if (write_full) begin
        overflow_toggle <= ~overflow_toggle;
      end else begin
        write_count <= write_count_next;
        write_gray <= write_count_next ^ (write_count_next >> 1);
      end
    end
  end

  // Storage, no reset: a word is read only after its pointer has crossed
  always_ff @(posedge write_clk) begin
    if (write_accept && !write_full) begin
      memory[write_count[2:0]] <= write_data;
    end
  end

  //============================================================================
  // Read side
  //============================================================================
  logic       write_clearing_r;
  logic       write_ack_r;
  logic [4:0] write_state_sync_r;
  logic [4:0] write_state_retimed_r;
  logic [3:0] write_gray_r;
  logic       overflow_toggle_r;
  logic       overflow_seen;
  logic       read_waiting;
  logic       read_peer_clearing;
  logic       read_follow;
  logic [2:0] read_clear_settle;
  logic [2:0] read_settle;
  logic       read_hold;
  logic [3:0] read_count;
  logic [3:0] read_count_next;
  logic [3:0] write_count_r;

  plrx_sync #(
    .WIDTH      (2),
    .RESET_VALUE(2'b01)
  ) u_write_flags_sync (
    .clk     (read_clk),
    .rst_n   (read_rst_n),
    .data_in ({write_ack, write_clearing}),
    .data_out({write_ack_r, write_clearing_r})
  );

  plrx_sync #(
    .WIDTH(5)
  ) u_write_pointer_sync (
    .clk     (read_clk),
    .rst_n   (read_rst_n),
    .data_in ({overflow_toggle, write_gray}),
    .data_out(write_state_sync_r)
  );

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      write_state_retimed_r <= '0;
      overflow_toggle_r <= 1'b0;
      write_gray_r <= '0;
    end else begin
      write_state_retimed_r <= write_state_sync_r;
      {overflow_toggle_r, write_gray_r} <= write_state_retimed_r;
    end
  end

  // Clearing handshake. The own clear ends once the write side has stopped
  // writing. Traffic waits for the write side's clear as well.
  assign read_waiting = read_clearing & ~write_ack_r & ~test_mode;
  assign read_peer_clearing = write_clearing_r & ~test_mode;
  assign read_hold = read_clearing | read_peer_clearing | (read_settle != 3'd0);
  assign read_follow = read_clearing | read_peer_clearing;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_clearing <= 1'b1;
      read_ack <= 1'b0;
      read_clear_settle <= '0;
      read_settle <= '0;
    end else begin
      read_ack <= read_peer_clearing & (write_gray_r == 4'd0) & (read_gray == 4'd0);
      if (read_waiting) begin
        read_clear_settle <= SETTLE_CYCLES;
      end else if (read_clear_settle != 3'd0) begin
        read_clear_settle <= read_clear_settle - 3'd1;
      end
      if (!read_waiting && read_clear_settle == 3'd0) begin
        read_clearing <= 1'b0;
      end
      if (read_peer_clearing) begin
        read_settle <= SETTLE_CYCLES;
      end else if (read_settle != 3'd0) begin
        read_settle <= read_settle - 3'd1;
      end
    end
  end

  // Pointer: while clearing, the read pointer follows the write pointer so
  // that every word written before the clear is dropped.
  assign write_count_r = {write_gray_r[3],
                          ^write_gray_r[3:2],
                          ^write_gray_r[3:1],
                          ^write_gray_r[3:0]};

  assign read_count_next = read_count + 4'd1;
  assign read_empty = read_hold | (read_gray == write_gray_r);

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_count <= '0;
      read_gray <= '0;
    end else if (read_follow) begin
      read_count <= write_count_r;
      read_gray <= write_gray_r;
    end else if (read_enable && !read_empty) begin
      read_count <= read_count_next;
      read_gray <= read_count_next ^ (read_count_next >> 1);
    end
  end

  assign read_data = memory[read_count[2:0]];

  // Overflow events
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      overflow_seen <= 1'b0;
      read_overflow <= 1'b0;
    end else begin
      overflow_seen <= overflow_toggle_r;
      read_overflow <= (overflow_toggle_r ^ overflow_seen) & ~read_hold;
    end
  end

endmodule
