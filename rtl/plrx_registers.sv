//------------------------------------------------------------------------------
// plrx_registers.sv
// Register file and channel array access
//------------------------------------------------------------------------------
module plrx_registers
  import plrx_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Bridge
  input  logic             reg_request,
  input  logic             reg_write,
  input  logic [15:0]      reg_address,
  input  logic [31:0]      reg_write_data,
  output logic             reg_done,
  output logic [31:0]      reg_read_data,
  output logic             reg_error,

  // Configuration
  output logic [2:0]       cfg_phase_enable,
  output logic [2:0]       cfg_arm,
  output logic [2:0][15:0] cfg_start_offset,
  output logic [2:0][7:0]  cfg_prefix_length,
  output logic [2:0][7:0]  cfg_frame_blocks,
  output logic [3:0]       cfg_loop_kp,
  output logic [3:0]       cfg_loop_ki,
  output logic [3:0]       cfg_lms_step_train,
  output logic [3:0]       cfg_lms_step_data,

  // Status and events
  input  logic [2:0]       phase_armed,
  input  logic [2:0]       phase_running,
  input  logic [2:0]       deadline_miss,
  input  logic [2:0]       fifo_overflow,
  input  logic [2:0]       frame_done,
  input  logic [2:0]       lost_block,
  input  logic             block_decoded,
  input  logic             block_corrected,
  input  logic             block_uncorrectable,
  input  logic             sweep_tone,
  input  logic             sweep_cycle,
  input  logic [2:0]       sample_read,
  input  logic [2:0][19:0] sample_word,

  // Channel array
  output logic             chan_request,
  output logic             chan_write,
  output logic [1:0]       chan_phase,
  output logic [7:0]       chan_tone,
  output logic [1:0]       chan_field,
  output logic [19:0]      chan_write_data,
  input  logic             chan_ack,
  input  logic [19:0]      chan_read_data,

  // Memory test
  output logic             mbist_start,
  output logic             mbist_check_enable,
  output logic [3:0]       mbist_check_memory,
  output logic [9:0]       mbist_memory_select,
  input  logic             mbist_busy,
  input  logic             mbist_done,
  input  logic             mbist_done_event,
  input  logic [12:0]      mbist_fail,
  input  logic             mbist_diag_valid,
  input  logic [3:0]       mbist_diag_port,
  input  logic [3:0]       mbist_diag_element,
  input  logic [8:0]       mbist_diag_address,
  input  logic [15:0]      mbist_cycles,

  output logic             irq_core
);

  //============================================================================
  // Address decode
  //============================================================================
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_HWCFG = 16'h0004;
  localparam logic [15:0] ADDR_LOOP_GAIN = 16'h0010;
  localparam logic [15:0] ADDR_LMS_STEP = 16'h0014;
  localparam logic [15:0] ADDR_STATUS = 16'h0020;
  localparam logic [15:0] ADDR_INT_STATUS = 16'h0024;
  localparam logic [15:0] ADDR_INT_ENABLE = 16'h0028;
  localparam logic [15:0] ADDR_BLOCK_COUNT = 16'h0030;
  localparam logic [15:0] ADDR_CORRECTED_COUNT = 16'h0034;
  localparam logic [15:0] ADDR_UNCORRECTABLE_COUNT = 16'h0038;
  localparam logic [15:0] ADDR_SWEEP_TONES = 16'h0040;
  localparam logic [15:0] ADDR_SWEEP_CYCLES = 16'h0044;
  localparam logic [15:0] ADDR_MBIST_CTRL = 16'h0060;
  localparam logic [15:0] ADDR_MBIST_STATUS = 16'h0064;
  localparam logic [15:0] ADDR_MBIST_DIAG = 16'h0068;
  localparam logic [15:0] ADDR_MBIST_CYCLES = 16'h006C;
  localparam logic [31:0] BLOCK_ID = 32'h504C_5258;

  // Request held for the access
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic        access_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      access_write <= 1'b0;
      access_address <= '0;
      access_data <= '0;
    end else begin
      if (reg_request) begin
        access_pending <= 1'b1;
        access_write <= reg_write;
        access_address <= reg_address;
        access_data <= reg_write_data;
      end else if (reg_done) begin
        access_pending <= 1'b0;
      end
    end
  end

  logic       in_phase_region;
  logic [1:0] phase_index;
  logic [4:0] phase_offset;
  logic       in_channel_region;
  logic       channel_field_legal;
  logic       register_mapped;
  logic       channel_access;
  logic       register_access;
  logic       response_sent;

  assign phase_index = access_address[6:5];
  assign phase_offset = access_address[4:0];
  assign in_phase_region = (access_address[15:7] == 9'b0000_0001_0) & (phase_index != 2'd3);
  assign in_channel_region = (access_address[15:14] == 2'b01) & (access_address[13:12] != 2'b11);
  assign channel_field_legal = (access_address[3:2] != 2'b11);

  always_comb begin
    case (access_address)
      ADDR_ID,
      ADDR_HWCFG,
      ADDR_LOOP_GAIN,
      ADDR_LMS_STEP,
      ADDR_STATUS,
      ADDR_INT_STATUS,
      ADDR_INT_ENABLE,
      ADDR_BLOCK_COUNT,
      ADDR_CORRECTED_COUNT,
      ADDR_UNCORRECTABLE_COUNT,
      ADDR_SWEEP_TONES,
      ADDR_SWEEP_CYCLES,
      ADDR_MBIST_CTRL,
      ADDR_MBIST_STATUS,
      ADDR_MBIST_DIAG,
      ADDR_MBIST_CYCLES: register_mapped = 1'b1;
      default: register_mapped = in_phase_region & (phase_offset <= 5'h10) & (phase_offset[1:0] == 2'b00);
    endcase
  end

  // Register accesses finish one cycle after the request; channel accesses wait for their slot.
  // The channel window is closed while the memory test runs, so its accesses end as unmapped.
  assign channel_access = access_pending & in_channel_region & channel_field_legal & ~mbist_busy;
  assign register_access = access_pending & ~channel_access;

  // Requests refused while the memory test runs or a phase is in use
  logic phase_in_use;
  logic mbist_ctrl_refused;
  logic arm_refused;
  logic access_refused;

  assign phase_in_use = (phase_armed != '0) | (phase_running != '0);
  assign mbist_ctrl_refused = (access_address == ADDR_MBIST_CTRL) & (mbist_busy | (access_data[0] & phase_in_use));
  assign arm_refused = in_phase_region & (phase_offset == 5'h00) & access_data[1] & mbist_busy;
  assign access_refused = access_write & (mbist_ctrl_refused | arm_refused);

  //============================================================================
  // Write strobes
  //============================================================================
  logic       write_strobe;
  logic       write_loop_gain;
  logic       write_lms_step;
  logic       write_int_status;
  logic       write_int_enable;
  logic       write_block_count;
  logic       write_corrected_count;
  logic       write_uncorrectable_count;
  logic       write_sweep_counters;
  logic       write_mbist_ctrl;
  logic [2:0] write_phase_ctrl;
  logic [2:0] write_phase_timing;
  logic [2:0] write_lost_count;
  logic [2:0] write_sample_count;

  assign write_strobe = register_access & ~response_sent & access_write & register_mapped & ~access_refused;
  assign write_loop_gain = write_strobe & (access_address == ADDR_LOOP_GAIN);
  assign write_lms_step = write_strobe & (access_address == ADDR_LMS_STEP);
  assign write_int_status = write_strobe & (access_address == ADDR_INT_STATUS);
  assign write_int_enable = write_strobe & (access_address == ADDR_INT_ENABLE);
  assign write_block_count = write_strobe & (access_address == ADDR_BLOCK_COUNT);
  assign write_corrected_count = write_strobe & (access_address == ADDR_CORRECTED_COUNT);
  assign write_uncorrectable_count = write_strobe & (access_address == ADDR_UNCORRECTABLE_COUNT);
  assign write_sweep_counters = write_strobe & ((access_address == ADDR_SWEEP_TONES) | (access_address == ADDR_SWEEP_CYCLES));
  assign write_mbist_ctrl = write_strobe & (access_address == ADDR_MBIST_CTRL);

  always_comb begin
    for (int phase = 0; phase < PHASES; phase++) begin
      write_phase_ctrl[phase] = write_strobe & in_phase_region & (phase_index == 2'(phase)) & (phase_offset == 5'h00);
      write_phase_timing[phase] = write_strobe & in_phase_region & (phase_index == 2'(phase)) & (phase_offset == 5'h04);
      write_lost_count[phase] = write_strobe & in_phase_region & (phase_index == 2'(phase)) & (phase_offset == 5'h08);
      write_sample_count[phase] = write_strobe & in_phase_region & (phase_index == 2'(phase)) & (phase_offset == 5'h10);
    end
  end

  //============================================================================
  // Configuration registers
  //============================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_loop_kp <= 4'd2;
      cfg_loop_ki <= 4'd6;
      cfg_lms_step_train <= 4'd3;
      cfg_lms_step_data <= 4'd6;
    end else begin
      if (write_loop_gain) begin
        cfg_loop_kp <= access_data[3:0];
        cfg_loop_ki <= access_data[11:8];
      end
      if (write_lms_step) begin
        cfg_lms_step_train <= access_data[3:0];
        cfg_lms_step_data <= access_data[11:8];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_phase_enable <= '0;
      cfg_arm <= '0;
      for (int phase = 0; phase < PHASES; phase++) begin
        cfg_start_offset[phase] <= '0;
        cfg_prefix_length[phase] <= 8'd30;
        cfg_frame_blocks[phase] <= 8'd1;
      end
    end else begin
      for (int phase = 0; phase < PHASES; phase++) begin
        // An arm needs phase_enable in the same write
        cfg_arm[phase] <= write_phase_ctrl[phase] & access_data[1] & access_data[0];
        if (write_phase_ctrl[phase]) begin
          cfg_phase_enable[phase] <= access_data[0];
        end
        if (write_phase_timing[phase]) begin
          cfg_start_offset[phase] <= access_data[15:0];
          cfg_prefix_length[phase] <= (access_data[23:16] < 8'd8) ? 8'd8 : access_data[23:16];
          cfg_frame_blocks[phase] <= (access_data[31:24] == 8'd0) ? 8'd1 : access_data[31:24];
        end
      end
    end
  end

  //============================================================================
  // Memory test control
  //============================================================================
  // A start stores the fields in the same write, so the sequencer takes both together
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_start <= 1'b0;
      mbist_check_enable <= 1'b0;
      mbist_check_memory <= '0;
      mbist_memory_select <= '1;
    end else begin
      mbist_start <= write_mbist_ctrl & access_data[0];
      if (write_mbist_ctrl) begin
        mbist_check_enable <= access_data[1];
        mbist_check_memory <= access_data[7:4];
        mbist_memory_select <= access_data[25:16];
      end
    end
  end

  //============================================================================
  // Interrupt status
  //============================================================================
  logic [17:0] int_status;
  logic [17:0] int_enable;
  logic [17:0] int_event;
  logic [17:0] int_clear;

  assign int_event = {mbist_done_event, block_uncorrectable, 1'b0, deadline_miss, 1'b0, fifo_overflow, 1'b0, lost_block,
                      1'b0, frame_done};
  assign int_clear = write_int_status ? access_data[17:0] : '0;

  // A new event wins over a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      int_status <= '0;
      int_enable <= '0;
      irq_core <= 1'b0;
    end else begin
      int_status <= (int_status & ~int_clear) | int_event;
      if (write_int_enable) begin
        int_enable <= access_data[17:0] & 18'h3_7777;
      end
      irq_core <= |(int_status & int_enable);
    end
  end

  //============================================================================
  // Counters
  //============================================================================
  logic [15:0]       block_count;
  logic [15:0]       corrected_count;
  logic [15:0]       uncorrectable_count;
  logic [2:0][15:0]  lost_count;
  logic [31:0]       sweep_tones;
  logic [31:0]       sweep_cycles;

  // A host clear wins over an increment in the same cycle; counts saturate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_count <= '0;
      corrected_count <= '0;
      uncorrectable_count <= '0;
      lost_count <= '0;
      sweep_tones <= '0;
      sweep_cycles <= '0;
    end else begin
      if (write_block_count) begin
        block_count <= '0;
      end else if (block_decoded && (block_count != 16'hFFFF)) begin
        block_count <= block_count + 16'd1;
      end

      if (write_corrected_count) begin
        corrected_count <= '0;
      end else if (block_corrected && (corrected_count != 16'hFFFF)) begin
        corrected_count <= corrected_count + 16'd1;
      end

      if (write_uncorrectable_count) begin
        uncorrectable_count <= '0;
      end else if (block_uncorrectable && (uncorrectable_count != 16'hFFFF)) begin
        uncorrectable_count <= uncorrectable_count + 16'd1;
      end

      for (int phase = 0; phase < PHASES; phase++) begin
        if (write_lost_count[phase]) begin
          lost_count[phase] <= '0;
        end else if (lost_block[phase] && (lost_count[phase] != 16'hFFFF)) begin
          lost_count[phase] <= lost_count[phase] + 16'd1;
        end
      end

      if (write_sweep_counters) begin
        sweep_tones <= '0;
        sweep_cycles <= '0;
      end else begin
        if (sweep_tone && (sweep_tones != 32'hFFFF_FFFF)) begin
          sweep_tones <= sweep_tones + 32'd1;
        end
        if (sweep_cycle && (sweep_cycles != 32'hFFFF_FFFF)) begin
          sweep_cycles <= sweep_cycles + 32'd1;
        end
      end
    end
  end

  //============================================================================
  // Sample monitor
  //============================================================================
  logic [2:0][19:0] sample_first;
  logic [2:0][15:0] sample_count;

  // The first word delivered after a clear is kept for link bring-up
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_first <= '0;
      sample_count <= '0;
    end else begin
      for (int phase = 0; phase < PHASES; phase++) begin
        if (write_sample_count[phase]) begin
          sample_count[phase] <= '0;
        end else if (sample_read[phase]) begin
          if (sample_count[phase] == 16'd0) begin
            sample_first[phase] <= sample_word[phase];
          end
          if (sample_count[phase] != 16'hFFFF) begin
            sample_count[phase] <= sample_count[phase] + 16'd1;
          end
        end
      end
    end
  end

  //============================================================================
  // Read data
  //============================================================================
  logic [31:0] status_word;
  logic [31:0] mbist_ctrl_word;
  logic [31:0] mbist_status_word;
  logic [31:0] mbist_diag_word;
  logic [31:0] register_read;

  assign status_word = {13'd0, int_status[14:12], 1'b0, int_status[10:8], 1'b0, int_status[6:4],
                        2'd0, phase_running[2], phase_armed[2], phase_running[1], phase_armed[1],
                        phase_running[0], phase_armed[0]};
  assign mbist_ctrl_word = {6'd0, mbist_memory_select, 8'd0, mbist_check_memory, 2'd0, mbist_check_enable, 1'b0};
  assign mbist_status_word = {3'd0, mbist_fail, 13'd0, mbist_done & (mbist_fail == '0), mbist_done, mbist_busy};
  assign mbist_diag_word = {mbist_diag_valid, 3'd0, mbist_diag_port, 4'd0, mbist_diag_element, 7'd0, mbist_diag_address};

  always_comb begin
    register_read = '0;
    case (access_address)
      ADDR_ID: register_read = BLOCK_ID;
      ADDR_HWCFG: register_read = 32'(VIT_ACS);
      ADDR_LOOP_GAIN: register_read = {20'd0, cfg_loop_ki, 4'd0, cfg_loop_kp};
      ADDR_LMS_STEP: register_read = {20'd0, cfg_lms_step_data, 4'd0, cfg_lms_step_train};
      ADDR_STATUS: register_read = status_word;
      ADDR_INT_STATUS: register_read = {14'd0, int_status};
      ADDR_INT_ENABLE: register_read = {14'd0, int_enable};
      ADDR_BLOCK_COUNT: register_read = {16'd0, block_count};
      ADDR_CORRECTED_COUNT: register_read = {16'd0, corrected_count};
      ADDR_UNCORRECTABLE_COUNT: register_read = {16'd0, uncorrectable_count};
      ADDR_SWEEP_TONES: register_read = sweep_tones;
      ADDR_SWEEP_CYCLES: register_read = sweep_cycles;
      ADDR_MBIST_CTRL: register_read = mbist_ctrl_word;
      ADDR_MBIST_STATUS: register_read = mbist_status_word;
      ADDR_MBIST_DIAG: register_read = mbist_diag_word;
      ADDR_MBIST_CYCLES: register_read = {16'd0, mbist_cycles};
      default: begin
        for (int phase = 0; phase < PHASES; phase++) begin
          if (in_phase_region && (phase_index == 2'(phase))) begin
            case (phase_offset)
              5'h00: register_read = {31'd0, cfg_phase_enable[phase]};
              5'h04: register_read = {cfg_frame_blocks[phase], cfg_prefix_length[phase], cfg_start_offset[phase]};
              5'h08: register_read = {16'd0, lost_count[phase]};
              5'h0C: register_read = {12'd0, sample_first[phase]};
              5'h10: register_read = {16'd0, sample_count[phase]};
              default: register_read = '0;
            endcase
          end
        end
      end
    endcase
  end

  //============================================================================
  // Channel array requests and completion
  //============================================================================

  assign chan_request = channel_access & ~response_sent;
  assign chan_write = access_write;
  assign chan_phase = access_address[13:12];
  assign chan_tone = access_address[11:4];
  assign chan_field = access_address[3:2];
  assign chan_write_data = access_data[19:0];

  logic [31:0] channel_read;

  always_comb begin
    if (chan_field == FIELD_MAP) begin
      channel_read = {24'd0, chan_read_data[7:0]};
    end else begin
      channel_read = {{12{chan_read_data[19]}}, chan_read_data};
    end
  end

  // One response per request: response_sent holds off a second one until the request is retired
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_done <= 1'b0;
      reg_read_data <= '0;
      reg_error <= 1'b0;
      response_sent <= 1'b0;
    end else begin
      reg_done <= 1'b0;
      if (reg_done) begin
        response_sent <= 1'b0;
      end else if (channel_access && chan_ack) begin
        reg_done <= 1'b1;
        reg_read_data <= access_write ? 32'd0 : channel_read;
        reg_error <= 1'b0;
        response_sent <= 1'b1;
      end else if (register_access && !response_sent) begin
        reg_done <= 1'b1;
        reg_read_data <= access_write ? 32'd0 : register_read;
        reg_error <= ~register_mapped | access_refused;
        response_sent <= 1'b1;
      end
    end
  end

endmodule
