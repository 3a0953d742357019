//------------------------------------------------------------------------------
// plrx.sv
// Awaji-PLRX receiver top level
//------------------------------------------------------------------------------
module plrx
  import plrx_pkg::*;
(
  // AFE link
  input  logic        afe_clk,
  input  logic        afe_rst_n,
  input  logic [2:0]  afe_data,
  input  logic        afe_frame,

  // AHB-Lite slave
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  output logic        irq,

  // Decoded stream
  output logic [31:0] dec_data,
  output logic [3:0]  dec_keep,
  output logic [1:0]  dec_phase,
  output logic        dec_last,
  output logic        dec_error,
  output logic        dec_valid,
  input  logic        dec_ready,

  // Core clock and reset
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_clk,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  //============================================================================
  // Clocks and resets
  //============================================================================
  logic core_clk;
  logic capture_clk;
  logic bus_clk;
  logic core_rst_n;
  logic capture_rst_n;

  plrx_clock_mux u_core_clock_mux (
    .clk_functional(clk_core),
    .clk_scan      (scan_clk),
    .select_scan   (test_mode),
    .clk_out       (core_clk)
  );

  plrx_clock_mux u_afe_clock_mux (
    .clk_functional(afe_clk),
    .clk_scan      (scan_clk),
    .select_scan   (test_mode),
    .clk_out       (capture_clk)
  );

  plrx_clock_mux u_bus_clock_mux (
    .clk_functional(hclk),
    .clk_scan      (scan_clk),
    .select_scan   (test_mode),
    .clk_out       (bus_clk)
  );

  plrx_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_in_n (rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  plrx_reset_sync u_afe_reset_sync (
    .clk      (capture_clk),
    .rst_in_n (afe_rst_n),
    .test_mode(test_mode),
    .rst_out_n(capture_rst_n)
  );

  //============================================================================
  // Lane capture and sample FIFOs
  //============================================================================
  logic [2:0][19:0] capture_word;
  logic             capture_valid;
  logic [2:0]       fifo_empty;
  logic [2:0][19:0] fifo_data;
  logic [2:0]       fifo_read;
  logic [2:0]       fifo_overflow;

  plrx_afe_capture u_afe_capture (
    .clk       (capture_clk),
    .rst_n     (capture_rst_n),
    .lane_data (afe_data),
    .lane_frame(afe_frame),
    .word_data (capture_word),
    .word_valid(capture_valid)
  );

  plrx_sample_fifo u_sample_fifo0 (
    .test_mode     (test_mode),
    .write_clk     (capture_clk),
    .write_rst_n   (capture_rst_n),
    .write_valid   (capture_valid),
    .write_data    (capture_word[0]),
    .read_clk      (core_clk),
    .read_rst_n    (core_rst_n),
    .read_enable   (fifo_read[0]),
    .read_data     (fifo_data[0]),
    .read_empty    (fifo_empty[0]),
    .read_overflow (fifo_overflow[0])
  );

  plrx_sample_fifo u_sample_fifo1 (
    .test_mode     (test_mode),
    .write_clk     (capture_clk),
    .write_rst_n   (capture_rst_n),
    .write_valid   (capture_valid),
    .write_data    (capture_word[1]),
    .read_clk      (core_clk),
    .read_rst_n    (core_rst_n),
    .read_enable   (fifo_read[1]),
    .read_data     (fifo_data[1]),
    .read_empty    (fifo_empty[1]),
    .read_overflow (fifo_overflow[1])
  );

  plrx_sample_fifo u_sample_fifo2 (
    .test_mode     (test_mode),
    .write_clk     (capture_clk),
    .write_rst_n   (capture_rst_n),
    .write_valid   (capture_valid),
    .write_data    (capture_word[2]),
    .read_clk      (core_clk),
    .read_rst_n    (core_rst_n),
    .read_enable   (fifo_read[2]),
    .read_data     (fifo_data[2]),
    .read_empty    (fifo_empty[2]),
    .read_overflow (fifo_overflow[2])
  );

  //============================================================================
  // Configuration and status between the register file and the datapath
  //============================================================================
  logic [2:0]       cfg_phase_enable;
  logic [2:0]       cfg_arm;
  logic [2:0][15:0] cfg_start_offset;
  logic [2:0][7:0]  cfg_prefix_length;
  logic [2:0][7:0]  cfg_frame_blocks;
  logic [3:0]       cfg_loop_kp;
  logic [3:0]       cfg_loop_ki;
  logic [3:0]       cfg_lms_step_train;
  logic [3:0]       cfg_lms_step_data;

  logic [2:0]       phase_armed;
  logic [2:0]       phase_running;
  logic [2:0]       deadline_miss;
  logic [2:0]       frame_done;
  logic [2:0]       lost_block;
  logic             block_decoded;
  logic             block_corrected;
  logic             block_uncorrectable;
  logic             sweep_tone;
  logic             sweep_cycle;

  logic             chan_request;
  logic             chan_write;
  logic [1:0]       chan_phase;
  logic [7:0]       chan_tone;
  logic [1:0]       chan_field;
  logic [19:0]      chan_write_data;
  logic             chan_ack;
  logic [19:0]      chan_read_data;

  //============================================================================
  // Memory test broadcast and results
  //============================================================================
  mbist_op_t        bist_op;
  logic [9:0]       bist_select;
  logic [9:0]       bist_invert;
  logic [12:0]      bist_mismatch;

  //============================================================================
  // Decimator
  //============================================================================
  logic        sample_write;
  logic [1:0]  sample_phase;
  logic [8:0]  sample_address;
  logic [31:0] sample_data;
  logic        symbol_valid;
  logic [1:0]  symbol_phase;
  logic        symbol_half;
  logic [1:0]  symbol_kind;
  logic [2:0]  symbol_urgent;
  logic [2:0]  half_release;

  plrx_decimator u_decimator (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .fifo_empty       (fifo_empty),
    .fifo_data        (fifo_data),
    .fifo_read        (fifo_read),
    .cfg_phase_enable (cfg_phase_enable),
    .cfg_arm          (cfg_arm),
    .cfg_start_offset (cfg_start_offset),
    .cfg_prefix_length(cfg_prefix_length),
    .frame_done       (frame_done),
    .phase_armed      (phase_armed),
    .phase_running    (phase_running),
    .deadline_miss    (deadline_miss),
    .sample_write     (sample_write),
    .sample_phase     (sample_phase),
    .sample_address   (sample_address),
    .sample_data      (sample_data),
    .symbol_valid     (symbol_valid),
    .symbol_phase     (symbol_phase),
    .symbol_half      (symbol_half),
    .symbol_kind      (symbol_kind),
    .symbol_urgent    (symbol_urgent),
    .half_release     (half_release)
  );

  //============================================================================
  // FFT
  //============================================================================
  logic        xform_valid;
  logic [1:0]  xform_phase;
  logic        xform_half;
  logic [1:0]  xform_kind;
  logic        eq_read;
  logic [1:0]  eq_read_phase;
  logic [8:0]  eq_read_address;
  logic [31:0] eq_read_data;

  plrx_fft u_fft (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .sample_write   (sample_write),
    .sample_phase   (sample_phase),
    .sample_address (sample_address),
    .sample_data    (sample_data),
    .symbol_valid   (symbol_valid),
    .symbol_phase   (symbol_phase),
    .symbol_half    (symbol_half),
    .symbol_kind    (symbol_kind),
    .xform_valid    (xform_valid),
    .xform_phase    (xform_phase),
    .xform_half     (xform_half),
    .xform_kind     (xform_kind),
    .eq_read        (eq_read),
    .eq_read_phase  (eq_read_phase),
    .eq_read_address(eq_read_address),
    .eq_read_data   (eq_read_data),
    .bist_op        (bist_op),
    .bist_select    (bist_select[2:0]),
    .bist_invert    (bist_invert[2:0]),
    .bist_mismatch_a(bist_mismatch[2:0]),
    .bist_mismatch_b(bist_mismatch[12:10])
  );

  //============================================================================
  // Equalizer and demapper
  //============================================================================
  logic        eq_valid;
  logic [1:0]  eq_phase;
  logic [15:0] eq_real;
  logic [15:0] eq_imag;
  logic [7:0]  eq_map;
  logic [1:0]  eq_kind;
  logic        eq_first_tone;

  plrx_equalizer u_equalizer (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .xform_valid       (xform_valid),
    .xform_phase       (xform_phase),
    .xform_half        (xform_half),
    .xform_kind        (xform_kind),
    .symbol_urgent     (symbol_urgent),
    .half_release      (half_release),
    .eq_read           (eq_read),
    .eq_read_phase     (eq_read_phase),
    .eq_read_address   (eq_read_address),
    .eq_read_data      (eq_read_data),
    .cfg_phase_enable  (cfg_phase_enable),
    .phase_running     (phase_running),
    .cfg_loop_kp       (cfg_loop_kp),
    .cfg_loop_ki       (cfg_loop_ki),
    .cfg_lms_step_train(cfg_lms_step_train),
    .cfg_lms_step_data (cfg_lms_step_data),
    .chan_request      (chan_request),
    .chan_write        (chan_write),
    .chan_phase        (chan_phase),
    .chan_tone         (chan_tone),
    .chan_field        (chan_field),
    .chan_write_data   (chan_write_data),
    .chan_ack          (chan_ack),
    .chan_read_data    (chan_read_data),
    .eq_valid          (eq_valid),
    .eq_phase          (eq_phase),
    .eq_real           (eq_real),
    .eq_imag           (eq_imag),
    .eq_map            (eq_map),
    .eq_kind           (eq_kind),
    .eq_first_tone     (eq_first_tone),
    .sweep_tone        (sweep_tone),
    .sweep_cycle       (sweep_cycle),
    .bist_op           (bist_op),
    .bist_select       (bist_select[5:3]),
    .bist_invert       (bist_invert[5:3]),
    .bist_mismatch_a   (bist_mismatch[5:3])
  );

  logic            soft_valid;
  logic [1:0]      soft_phase;
  logic [1:0]      soft_count;
  logic [2:0][3:0] soft_value;
  logic            soft_frame_start;

  plrx_demapper u_demapper (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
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
  // Deinterleaver, Viterbi and RS decoders
  //============================================================================
  logic            block_ready;
  logic            block_start;
  logic            vit_read;
  logic            vit_read_ready;
  logic [11:0]     vit_read_position;
  logic            vit_soft_valid;
  logic [1:0][3:0] vit_soft;
  logic            byte_word_valid;
  logic            byte_word_ready;
  logic [4:0]      byte_word_index;
  logic [63:0]     byte_word_data;
  logic            decode_done;
  logic            rs_block_ready;
  logic [1:0]      rs_block_phase;
  logic            rs_block_start;
  logic            rs_read;
  logic            rs_read_ready;
  logic [4:0]      rs_read_word;
  logic            rs_read_valid;
  logic [63:0]     rs_read_data;
  logic            rs_block_release;

  plrx_deinterleaver u_deinterleaver (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .cfg_frame_blocks (cfg_frame_blocks),
    .soft_valid       (soft_valid),
    .soft_phase       (soft_phase),
    .soft_count       (soft_count),
    .soft_value       (soft_value),
    .soft_frame_start (soft_frame_start),
    .frame_done       (frame_done),
    .lost_block       (lost_block),
    .block_ready      (block_ready),
    .block_start      (block_start),
    .vit_read         (vit_read),
    .vit_read_ready   (vit_read_ready),
    .vit_read_position(vit_read_position),
    .vit_soft_valid   (vit_soft_valid),
    .vit_soft         (vit_soft),
    .byte_word_valid  (byte_word_valid),
    .byte_word_ready  (byte_word_ready),
    .byte_word_index  (byte_word_index),
    .byte_word_data   (byte_word_data),
    .decode_done      (decode_done),
    .rs_block_ready   (rs_block_ready),
    .rs_block_phase   (rs_block_phase),
    .rs_block_start   (rs_block_start),
    .rs_read          (rs_read),
    .rs_read_ready    (rs_read_ready),
    .rs_read_word     (rs_read_word),
    .rs_read_valid    (rs_read_valid),
    .rs_read_data     (rs_read_data),
    .rs_block_release (rs_block_release),
    .bist_op          (bist_op),
    .bist_select      (bist_select[8:6]),
    .bist_invert      (bist_invert[8:6]),
    .bist_mismatch_a  (bist_mismatch[8:6])
  );

  plrx_viterbi #(
    .ACS(VIT_ACS)
  ) u_viterbi (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .block_ready      (block_ready),
    .block_start      (block_start),
    .vit_read         (vit_read),
    .vit_read_ready   (vit_read_ready),
    .vit_read_position(vit_read_position),
    .vit_soft_valid   (vit_soft_valid),
    .vit_soft         (vit_soft),
    .byte_word_valid  (byte_word_valid),
    .byte_word_ready  (byte_word_ready),
    .byte_word_index  (byte_word_index),
    .byte_word_data   (byte_word_data),
    .decode_done      (decode_done),
    .bist_op          (bist_op),
    .bist_select      (bist_select[9]),
    .bist_invert      (bist_invert[9]),
    .bist_mismatch_a  (bist_mismatch[9])
  );

  logic       out_valid;
  logic       out_ready;
  logic [7:0] out_byte;
  logic [1:0] out_phase;
  logic       out_last;
  logic       out_error;

  plrx_rs_decoder u_rs_decoder (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .rs_block_ready     (rs_block_ready),
    .rs_block_phase     (rs_block_phase),
    .rs_block_start     (rs_block_start),
    .rs_read            (rs_read),
    .rs_read_ready      (rs_read_ready),
    .rs_read_word       (rs_read_word),
    .rs_read_valid      (rs_read_valid),
    .rs_read_data       (rs_read_data),
    .rs_block_release   (rs_block_release),
    .out_valid          (out_valid),
    .out_ready          (out_ready),
    .out_byte           (out_byte),
    .out_phase          (out_phase),
    .out_last           (out_last),
    .out_error          (out_error),
    .block_decoded      (block_decoded),
    .block_corrected    (block_corrected),
    .block_uncorrectable(block_uncorrectable)
  );

  plrx_stream_out u_stream_out (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .in_valid (out_valid),
    .in_ready (out_ready),
    .in_byte  (out_byte),
    .in_phase (out_phase),
    .in_last  (out_last),
    .in_error (out_error),
    .dec_data (dec_data),
    .dec_keep (dec_keep),
    .dec_phase(dec_phase),
    .dec_last (dec_last),
    .dec_error(dec_error),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready)
  );

  //============================================================================
  // Host interface
  //============================================================================
  logic        req_valid;
  logic        req_write;
  logic [15:0] req_address;
  logic [31:0] req_write_data;
  logic        req_done;
  logic [31:0] req_read_data;
  logic        req_error;
  logic        core_ready;
  logic        reg_request;
  logic        reg_write;
  logic [15:0] reg_address;
  logic [31:0] reg_write_data;
  logic        reg_done;
  logic [31:0] reg_read_data;
  logic        reg_error;
  logic        irq_core;
  logic        mbist_start;
  logic        mbist_check_enable;
  logic [3:0]  mbist_check_memory;
  logic [9:0]  mbist_memory_select;
  logic        mbist_busy;
  logic        mbist_done;
  logic        mbist_done_event;
  logic [12:0] mbist_fail;
  logic        mbist_diag_valid;
  logic [3:0]  mbist_diag_port;
  logic [3:0]  mbist_diag_element;
  logic [8:0]  mbist_diag_address;
  logic [15:0] mbist_cycles;

  plrx_ahb_slave u_ahb_slave (
    .hclk          (bus_clk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .req_valid     (req_valid),
    .req_write     (req_write),
    .req_address   (req_address),
    .req_write_data(req_write_data),
    .req_done      (req_done),
    .req_read_data (req_read_data),
    .req_error     (req_error),
    .core_ready    (core_ready)
  );

  plrx_ahb_bridge u_ahb_bridge (
    .hclk          (bus_clk),
    .hresetn       (hresetn),
    .req_valid     (req_valid),
    .req_write     (req_write),
    .req_address   (req_address),
    .req_write_data(req_write_data),
    .req_done      (req_done),
    .req_read_data (req_read_data),
    .req_error     (req_error),
    .core_ready    (core_ready),
    .irq_core      (irq_core),
    .irq           (irq),
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .reg_request   (reg_request),
    .reg_write     (reg_write),
    .reg_address   (reg_address),
    .reg_write_data(reg_write_data),
    .reg_done      (reg_done),
    .reg_read_data (reg_read_data),
    .reg_error     (reg_error)
  );

  plrx_registers u_registers (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .reg_request        (reg_request),
    .reg_write          (reg_write),
    .reg_address        (reg_address),
    .reg_write_data     (reg_write_data),
    .reg_done           (reg_done),
    .reg_read_data      (reg_read_data),
    .reg_error          (reg_error),
    .cfg_phase_enable   (cfg_phase_enable),
    .cfg_arm            (cfg_arm),
    .cfg_start_offset   (cfg_start_offset),
    .cfg_prefix_length  (cfg_prefix_length),
    .cfg_frame_blocks   (cfg_frame_blocks),
    .cfg_loop_kp        (cfg_loop_kp),
    .cfg_loop_ki        (cfg_loop_ki),
    .cfg_lms_step_train (cfg_lms_step_train),
    .cfg_lms_step_data  (cfg_lms_step_data),
    .phase_armed        (phase_armed),
    .phase_running      (phase_running),
    .deadline_miss      (deadline_miss),
    .fifo_overflow      (fifo_overflow),
    .frame_done         (frame_done),
    .lost_block         (lost_block),
    .block_decoded      (block_decoded),
    .block_corrected    (block_corrected),
    .block_uncorrectable(block_uncorrectable),
    .sweep_tone         (sweep_tone),
    .sweep_cycle        (sweep_cycle),
    .sample_read        (fifo_read),
    .sample_word        (fifo_data),
    .chan_request       (chan_request),
    .chan_write         (chan_write),
    .chan_phase         (chan_phase),
    .chan_tone          (chan_tone),
    .chan_field         (chan_field),
    .chan_write_data    (chan_write_data),
    .chan_ack           (chan_ack),
    .chan_read_data     (chan_read_data),
    .mbist_start        (mbist_start),
    .mbist_check_enable (mbist_check_enable),
    .mbist_check_memory (mbist_check_memory),
    .mbist_memory_select(mbist_memory_select),
    .mbist_busy         (mbist_busy),
    .mbist_done         (mbist_done),
    .mbist_done_event   (mbist_done_event),
    .mbist_fail         (mbist_fail),
    .mbist_diag_valid   (mbist_diag_valid),
    .mbist_diag_port    (mbist_diag_port),
    .mbist_diag_element (mbist_diag_element),
    .mbist_diag_address (mbist_diag_address),
    .mbist_cycles       (mbist_cycles),
    .irq_core           (irq_core)
  );

  plrx_mbist u_mbist (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .start        (mbist_start),
    .check_enable (mbist_check_enable),
    .check_memory (mbist_check_memory),
    .memory_select(mbist_memory_select),
    .busy         (mbist_busy),
    .done         (mbist_done),
    .done_event   (mbist_done_event),
    .fail         (mbist_fail),
    .diag_valid   (mbist_diag_valid),
    .diag_port    (mbist_diag_port),
    .diag_element (mbist_diag_element),
    .diag_address (mbist_diag_address),
    .cycles       (mbist_cycles),
    .bist_op      (bist_op),
    .bist_select  (bist_select),
    .bist_invert  (bist_invert),
    .mismatch     (bist_mismatch)
  );

  //============================================================================
  // Scan ports, stitched in the layout flow
  //============================================================================
  assign scan_out = '0;

endmodule
