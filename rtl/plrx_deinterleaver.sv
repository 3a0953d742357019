//------------------------------------------------------------------------------
// plrx_deinterleaver.sv
// Soft value banks, block queues and bank arbitration
//------------------------------------------------------------------------------
module plrx_deinterleaver (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [2:0][7:0] cfg_frame_blocks,
  input  logic            soft_valid,
  input  logic [1:0]      soft_phase,
  input  logic [1:0]      soft_count,
  input  logic [2:0][3:0] soft_value,
  input  logic            soft_frame_start,
  output logic [2:0]      frame_done,
  output logic [2:0]      lost_block,
  output logic            block_ready,
  input  logic            block_start,
  input  logic            vit_read,
  output logic            vit_read_ready,
  input  logic [11:0]     vit_read_position,
  output logic            vit_soft_valid,
  output logic [1:0][3:0] vit_soft,
  input  logic            byte_word_valid,
  output logic            byte_word_ready,
  input  logic [4:0]      byte_word_index,
  input  logic [63:0]     byte_word_data,
  input  logic            decode_done,
  output logic            rs_block_ready,
  output logic [1:0]      rs_block_phase,
  input  logic            rs_block_start,
  input  logic            rs_read,
  output logic            rs_read_ready,
  input  logic [4:0]      rs_read_word,
  output logic            rs_read_valid,
  output logic [63:0]     rs_read_data,
  input  logic            rs_block_release,
  input  plrx_pkg::mbist_op_t bist_op,
  input  logic [2:0]      bist_select,
  input  logic [2:0]      bist_invert,
  output logic [2:0]      bist_mismatch_a
);

  localparam int PHASES = 3;
  localparam logic [11:0] LAST_POSITION = 12'd4091;
  localparam int QUEUE_DEPTH = 6;
  localparam int JOB_DEPTH = 4;

  //============================================================================
  // Bank ports
  //============================================================================
  logic [PHASES-1:0]       vit_grant;
  logic [PHASES-1:0]       copy_grant;
  logic [PHASES-1:0]       rs_grant;
  logic [PHASES-1:0]       bank_enable;
  logic [PHASES-1:0]       bank_write;
  logic [PHASES-1:0][8:0]  bank_address;
  logic [PHASES-1:0][63:0] bank_write_data;
  logic [PHASES-1:0][63:0] bank_read_data;

  //============================================================================
  // Soft record input register
  //============================================================================
  logic            record_valid;
  logic [1:0]      record_phase;
  logic [1:0]      record_count;
  logic [2:0][3:0] record_value;
  logic            record_frame_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= soft_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (soft_valid) begin
      record_phase <= soft_phase;
      record_count <= soft_count;
      record_value <= soft_value;
      record_frame_start <= soft_frame_start;
    end
  end

  //============================================================================
  // Per-phase packing state
  //============================================================================
  logic [PHASES-1:0][11:0] position;
  logic [PHASES-1:0]       block_open;
  logic [PHASES-1:0]       block_stored;
  logic [PHASES-1:0]       fill_half;
  logic [PHASES-1:0]       frame_open;
  logic [PHASES-1:0][7:0]  blocks_taken;
  logic [PHASES-1:0][63:0] pack;
  logic [PHASES-1:0][1:0]  half_busy;
  logic                    pack_write;
  logic [1:0]              pack_phase;
  logic [8:0]              pack_address;
  logic [63:0]             pack_data;
  logic [PHASES-1:0]       pack_here;
  logic [1:0]              rs_phase;
  logic                    rs_half;

  //============================================================================
  // Record update for the record's phase
  //============================================================================
  logic [11:0] base_position;
  logic        base_open;
  logic        base_frame;
  logic [7:0]  base_taken;
  logic        abandon;
  logic [1:0]  take_count;
  logic [11:0] remaining;
  logic        block_ends;
  logic [1:0]  leftover;
  logic        frame_closes;
  logic [71:0] extended;
  logic        word_full;
  logic [1:0]  busy_after_abandon;
  logic        allocate;
  logic        other_free;
  logic        allocated_stored;
  logic        allocated_half;
  logic        record_write;
  logic [11:0] next_position;
  logic        next_open;
  logic        next_stored;
  logic        next_half;
  logic        next_frame;
  logic [7:0]  next_taken;
  logic [63:0] next_pack;
  logic [1:0]  next_busy;

  always_comb begin
    // Frame start
    abandon = record_frame_start && block_open[record_phase] && block_stored[record_phase];
    base_position = record_frame_start ? '0 : position[record_phase];
    base_open = !record_frame_start && block_open[record_phase];
    base_frame = record_frame_start || frame_open[record_phase];
    base_taken = record_frame_start ? '0 : blocks_taken[record_phase];
    take_count = base_frame ? record_count : 2'd0;

    // Block end inside the record
    remaining = LAST_POSITION - base_position;
    block_ends = (take_count != 2'd0) && (remaining < 12'(take_count));
    leftover = take_count - remaining[1:0] - 2'd1;
    // A frame_blocks written mid-frame below the blocks taken ends the frame
    // at this block, rather than after the count wraps
    frame_closes = block_ends && ((9'(base_taken) + 9'd1) >= 9'(cfg_frame_blocks[record_phase]));

    // Values placed in an 18-nibble view of the packing register
    // Nibbles are written at constant indices, because a variable-offset write
    // is emitted by Yosys as a negative-offset select, which Verilator reads as 0.
    extended = {8'd0, pack[record_phase]};
    for (int n = 0; n < 18; n++) begin
      for (int i = 0; i < 3; i++) begin
        if ((2'(i) < take_count) && (5'(n) == 5'(base_position[3:0]) + 5'(i))) begin
          extended[4 * n +: 4] = record_value[i];
        end
      end
    end
    word_full = (5'(base_position[3:0]) + 5'(take_count)) >= 5'd16;

    // Half for a block that starts in this record
    busy_after_abandon = half_busy[record_phase];
    if (abandon) begin
      busy_after_abandon[fill_half[record_phase]] = 1'b0;
    end
    allocate = ((take_count != 2'd0) && !base_open)
               || (block_ends && (leftover != 2'd0) && !frame_closes);
    other_free = !busy_after_abandon[~fill_half[record_phase]];
    allocated_stored = other_free || !busy_after_abandon[fill_half[record_phase]];
    allocated_half = other_free ? ~fill_half[record_phase] : fill_half[record_phase];

    // Words are written only for a block open before the record
    record_write = base_open && block_stored[record_phase] && (block_ends || word_full);

    next_busy = busy_after_abandon;
    next_stored = block_stored[record_phase];
    next_half = fill_half[record_phase];
    if (allocate && allocated_stored) begin
      next_busy[allocated_half] = 1'b1;
      next_half = allocated_half;
    end
    if (allocate) begin
      next_stored = allocated_stored;
    end

    next_frame = base_frame && !frame_closes;
    if (block_ends) begin
      next_taken = base_taken + 8'd1;
      next_open = !frame_closes && (leftover != 2'd0);
      next_position = next_open ? 12'(leftover) : 12'd0;
      next_pack = 64'(extended[71:48]);
    end else begin
      next_taken = base_taken;
      next_open = base_open || (take_count != 2'd0);
      next_position = base_position + 12'(take_count);
      next_pack = word_full ? 64'(extended[71:64]) : extended[63:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      block_open <= '0;
      block_stored <= '0;
      fill_half <= '1;
      frame_open <= '0;
      blocks_taken <= '0;
      half_busy <= '0;
      pack_write <= 1'b0;
      frame_done <= '0;
      lost_block <= '0;
    end else begin
      pack_write <= record_valid && record_write;

      for (int p = 0; p < PHASES; p++) begin
        logic selected;
        selected = record_valid && (record_phase == 2'(p));

        frame_done[p] <= selected && frame_closes;
        lost_block[p] <= selected && allocate && !allocated_stored;

        if (selected) begin
          position[p] <= next_position;
          block_open[p] <= next_open;
          block_stored[p] <= next_stored;
          fill_half[p] <= next_half;
          frame_open[p] <= next_frame;
          blocks_taken[p] <= next_taken;
          half_busy[p] <= next_busy;
        end

        // The stream has taken the block, so its half is free again
        if (rs_block_release && (rs_phase == 2'(p))) begin
          half_busy[p][rs_half] <= 1'b0;
        end
      end
    end
  end

  // One record per cycle completes at most one word, and that word always
  // gets its bank in the next cycle, so one write register serves all phases.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PHASES; p++) begin
      if (record_valid && (record_phase == 2'(p))) begin
        pack[p] <= next_pack;
      end
    end
    if (record_valid) begin
      pack_phase <= record_phase;
      pack_address <= {fill_half[record_phase], base_position[11:4]};
      pack_data <= extended[63:0];
    end
  end

  //============================================================================
  // Queue of full blocks, oldest first
  //============================================================================
  logic [QUEUE_DEPTH-1:0][2:0] full_queue;
  logic [2:0]                  full_head;
  logic [2:0]                  full_tail;
  logic [2:0]                  full_count;
  logic                        full_push;
  logic [1:0]                  read_phase;
  logic                        read_half;

  assign full_push = record_valid && block_ends && base_open && block_stored[record_phase];
  assign block_ready = (full_count != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_head <= '0;
      full_tail <= '0;
      full_count <= '0;
      read_phase <= '0;
      read_half <= 1'b0;
    end else begin
      if (full_push) begin
        full_tail <= (full_tail == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : full_tail + 3'd1;
      end
      if (block_start) begin
        full_head <= (full_head == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : full_head + 3'd1;
        {read_phase, read_half} <= full_queue[full_head];
      end
      full_count <= full_count + 3'(full_push) - 3'(block_start);
    end
  end

  always_ff @(posedge clk) begin
    if (full_push) begin
      full_queue[full_tail] <= {record_phase, fill_half[record_phase]};
    end
  end

  //============================================================================
  // Viterbi read addresses
  //============================================================================
  // Coded bits c and c + 1 of step c / 2 sit at arrival positions a and a + 62,
  // a = 124 * (step mod 33) + step div 33. The quotient uses 993 / 32768,
  // which is exact for every step of a block.
  logic                     read_accept;
  logic [2:0]               in_flight;
  logic                     step_valid;
  logic [10:0]              step_value;
  logic                     step_last;
  logic                     quotient_valid;
  logic [10:0]              quotient_step;
  logic [5:0]               quotient;
  logic                     quotient_last;
  logic                     remainder_valid;
  logic [5:0]               remainder;
  logic [5:0]               remainder_quotient;
  logic                     remainder_last;
  logic [20:0]              product;
  logic [11:0]              first_arrival;
  logic [11:0]              second_arrival;

  assign vit_read_ready = (in_flight < 3'(JOB_DEPTH));
  assign read_accept = vit_read && vit_read_ready;
  assign product = {step_value, 10'd0} - {5'd0, step_value, 5'd0} + {10'd0, step_value};
  assign first_arrival = 12'({remainder, 7'd0}) - 12'({remainder, 2'd0}) + 12'(remainder_quotient);
  assign second_arrival = first_arrival + 12'd62;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      quotient_valid <= 1'b0;
      remainder_valid <= 1'b0;
    end else begin
      step_valid <= read_accept;
      quotient_valid <= step_valid;
      remainder_valid <= quotient_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_accept) begin
      step_value <= vit_read_position[11:1];
      step_last <= (vit_read_position == 12'd4090);
    end
    quotient_step <= step_value;
    quotient <= 6'(product >> 15);
    quotient_last <= step_last;
    remainder <= 6'(quotient_step - 11'({quotient, 5'd0} + 11'(quotient)));
    remainder_quotient <= quotient;
    remainder_last <= quotient_last;
  end

  //============================================================================
  // Viterbi read jobs
  //============================================================================
  logic [JOB_DEPTH-1:0][24:0] job_queue;
  logic [1:0]                 job_head;
  logic [1:0]                 job_tail;
  logic [2:0]                 job_count;
  logic                       job_valid;
  logic                       job_second;
  logic [7:0]                 job_word;
  logic [3:0]                 job_nibble;
  logic                       job_last;
  logic                       job_issue;
  logic [1:0]                 tag_valid;
  logic [1:0]                 tag_second;
  logic [1:0][3:0]            tag_nibble;
  logic [1:0]                 tag_last;
  logic [3:0]                 first_value;
  logic [63:0]                read_word;
  logic [3:0]                 read_value;
  logic                       copy_push;

  assign job_valid = (job_count != 3'd0);
  assign job_word = job_second ? job_queue[job_head][12:5] : job_queue[job_head][24:17];
  assign job_nibble = job_second ? job_queue[job_head][4:1] : job_queue[job_head][16:13];
  assign job_last = job_queue[job_head][0];

  always_ff @(posedge clk) begin
    if (remainder_valid) begin
      job_queue[job_tail] <= {first_arrival, second_arrival, remainder_last};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_head <= '0;
      job_tail <= '0;
      job_count <= '0;
      job_second <= 1'b0;
      tag_valid <= '0;
      in_flight <= '0;
      vit_soft_valid <= 1'b0;
    end else begin
      if (remainder_valid) begin
        job_tail <= job_tail + 2'd1;
      end
      if (job_issue) begin
        job_second <= ~job_second;
        if (job_second) begin
          job_head <= job_head + 2'd1;
        end
      end
      job_count <= job_count + 3'(remainder_valid) - 3'(job_issue && job_second);

      tag_valid <= {tag_valid[0], job_issue};
      vit_soft_valid <= tag_valid[1] && tag_second[1];
      in_flight <= in_flight + 3'(read_accept) - 3'(vit_soft_valid);
    end
  end

  always_ff @(posedge clk) begin
    tag_second <= {tag_second[0], job_second};
    tag_nibble <= {tag_nibble[0], job_nibble};
    tag_last <= {tag_last[0], job_last};
  end

  assign read_value = read_word[4 * tag_nibble[1] +: 4];
  assign copy_push = tag_valid[1] && tag_second[1] && tag_last[1];

  always_ff @(posedge clk) begin
    if (tag_valid[1] && !tag_second[1]) begin
      first_value <= read_value;
    end
    if (tag_valid[1] && tag_second[1]) begin
      vit_soft[0] <= first_value;
      vit_soft[1] <= read_value;
    end
  end

  //============================================================================
  // Blocks being copied and blocks for the RS decoder
  //============================================================================
  // A block joins the copy queue when its last soft value has been read, so
  // decoded words can never reach a half that still holds unread values.
  logic [1:0][2:0]             copy_queue;
  logic                        copy_head;
  logic                        copy_tail;
  logic [1:0]                  copy_count;
  logic [1:0]                  copy_phase;
  logic                        copy_half;
  logic [QUEUE_DEPTH-1:0][2:0] decoded_queue;
  logic [2:0]                  decoded_head;
  logic [2:0]                  decoded_tail;
  logic [2:0]                  decoded_count;
  logic                        rs_active;

  assign {copy_phase, copy_half} = copy_queue[copy_head];
  assign rs_block_ready = (decoded_count != 3'd0) && !rs_active;
  assign rs_block_phase = decoded_queue[decoded_head][2:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_head <= 1'b0;
      copy_tail <= 1'b0;
      copy_count <= '0;
      decoded_head <= '0;
      decoded_tail <= '0;
      decoded_count <= '0;
      rs_active <= 1'b0;
      rs_phase <= '0;
      rs_half <= 1'b0;
    end else begin
      if (copy_push) begin
        copy_tail <= ~copy_tail;
      end
      if (decode_done) begin
        copy_head <= ~copy_head;
        decoded_tail <= (decoded_tail == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : decoded_tail + 3'd1;
      end
      copy_count <= copy_count + 2'(copy_push) - 2'(decode_done);

      if (rs_block_start) begin
        decoded_head <= (decoded_head == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : decoded_head + 3'd1;
        {rs_phase, rs_half} <= decoded_queue[decoded_head];
        rs_active <= 1'b1;
      end else if (rs_block_release) begin
        rs_active <= 1'b0;
      end
      decoded_count <= decoded_count + 3'(decode_done) - 3'(rs_block_start);
    end
  end

  always_ff @(posedge clk) begin
    if (copy_push) begin
      copy_queue[copy_tail] <= {read_phase, read_half};
    end
    if (decode_done) begin
      decoded_queue[decoded_tail] <= copy_queue[copy_head];
    end
  end

  //============================================================================
  // RS decoder reads
  //============================================================================
  logic       rs_pending;
  logic [4:0] rs_word;
  logic       rs_issue;
  logic [1:0] rs_tag;

  assign rs_read_ready = !rs_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rs_pending <= 1'b0;
      rs_tag <= '0;
      rs_read_valid <= 1'b0;
    end else begin
      if (rs_read && !rs_pending) begin
        rs_pending <= 1'b1;
      end else if (rs_issue) begin
        rs_pending <= 1'b0;
      end
      rs_tag <= {rs_tag[0], rs_issue};
      rs_read_valid <= rs_tag[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rs_read && !rs_pending) begin
      rs_word <= rs_read_word;
    end
    if (rs_tag[1]) begin
      rs_read_data <= bank_read_data[rs_phase];
    end
  end

  //============================================================================
  // Bank arbitration
  //============================================================================
  // Precedence on each bank: packing write, Viterbi read, decoded word write,
  // RS read. Packing writes never wait, so the others absorb the stall.

  always_comb begin
    for (int p = 0; p < PHASES; p++) begin
      pack_here[p] = pack_write && (pack_phase == 2'(p));
      vit_grant[p] = !pack_here[p] && job_valid && (read_phase == 2'(p));
      copy_grant[p] = !pack_here[p] && !vit_grant[p] && byte_word_valid && (copy_count != 2'd0)
                      && (copy_phase == 2'(p));
      rs_grant[p] = !pack_here[p] && !vit_grant[p] && !copy_grant[p] && rs_pending && rs_active
                    && (rs_phase == 2'(p));

      bank_enable[p] = pack_here[p] || vit_grant[p] || copy_grant[p] || rs_grant[p];
      bank_write[p] = pack_here[p] || copy_grant[p];
      bank_write_data[p] = pack_here[p] ? pack_data : byte_word_data;
      if (pack_here[p]) begin
        bank_address[p] = pack_address;
      end else if (vit_grant[p]) begin
        bank_address[p] = {read_half, job_word};
      end else if (copy_grant[p]) begin
        bank_address[p] = {copy_half, 3'd0, byte_word_index};
      end else begin
        bank_address[p] = {rs_half, 3'd0, rs_word};
      end
    end
  end

  assign job_issue = |vit_grant;
  assign byte_word_ready = |copy_grant;
  assign rs_issue = |rs_grant;
  assign read_word = bank_read_data[read_phase];

  plrx_sram_1p_512x64 deinterleave_ram0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .write_mask ({64{1'b1}}),
    .read_data  (bank_read_data[0]),
    .bist_op    (bist_op),
    .bist_select(bist_select[0]),
    .bist_invert(bist_invert[0]),
    .mismatch_a (bist_mismatch_a[0])
  );

  plrx_sram_1p_512x64 deinterleave_ram1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .write_mask ({64{1'b1}}),
    .read_data  (bank_read_data[1]),
    .bist_op    (bist_op),
    .bist_select(bist_select[1]),
    .bist_invert(bist_invert[1]),
    .mismatch_a (bist_mismatch_a[1])
  );

  plrx_sram_1p_512x64 deinterleave_ram2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data[2]),
    .write_mask ({64{1'b1}}),
    .read_data  (bank_read_data[2]),
    .bist_op    (bist_op),
    .bist_select(bist_select[2]),
    .bist_invert(bist_invert[2]),
    .mismatch_a (bist_mismatch_a[2])
  );

endmodule
