//------------------------------------------------------------------------------
// plrx_tb_checks.sv
// Port protocol checks of the plrx testbench
//------------------------------------------------------------------------------
`timescale 1ns / 1ps

module plrx_tb_checks (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp,
  input  logic        irq,
  input  logic [31:0] dec_data,
  input  logic [3:0]  dec_keep,
  input  logic [1:0]  dec_phase,
  input  logic        dec_last,
  input  logic        dec_error,
  input  logic        dec_valid,
  input  logic        dec_ready,
  input  logic [7:0]  scan_out,
  output int          error_count,
  output int          stall_cycles
);

  localparam int BLOCK_WORDS = 60;

  initial begin
    error_count  = 0;
    stall_cycles = 0;
  end

  task automatic report(input string message);
    error_count++;
    $display("BENCH ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  //============================================================================
  // Clock edges and reset history
  //============================================================================
  realtime core_edge_time = -1.0;
  realtime bus_edge_time  = -1.0;
  realtime core_reset_time = -1.0;
  realtime bus_reset_time  = -1.0;
  bit      core_reset_seen = 1'b0;
  bit      bus_reset_seen  = 1'b0;

  always @(posedge clk_core) begin
    core_edge_time = $realtime;
    if (rst_core_n === 1'b0) begin
      core_reset_seen = 1'b1;
    end
  end

  always @(posedge hclk) begin
    bus_edge_time = $realtime;
    if (hresetn === 1'b0) begin
      bus_reset_seen = 1'b1;
    end
  end

  // Event controls inside the process, so that every simulator runs these
  // on each change rather than treating them as combinational logic
  always begin
    @(rst_core_n);
    core_reset_time = $realtime;
  end

  always begin
    @(hresetn);
    bus_reset_time = $realtime;
  end

  //============================================================================
  // Outputs change only at their own clock edge or reset
  //============================================================================
  // A change between edges means that an output depends on an input
  // combinationally (dec_ready, for example) or glitches. Changes are judged
  // at the next falling edge, once every event of their time has been seen.
  realtime stream_output_time = -1.0;
  realtime irq_time           = -1.0;

  always begin
    @(dec_data or dec_keep or dec_phase or dec_last or dec_error or dec_valid);
    if (core_reset_seen) begin
      stream_output_time = $realtime;
    end
  end

  always @(negedge clk_core) begin
    if (stream_output_time >= 0.0 && stream_output_time != core_edge_time && stream_output_time != core_reset_time) begin
      report($sformatf("stream output changed at %0.3f ns, between clk_core edges", stream_output_time));
    end
    stream_output_time = -1.0;
  end

  always begin
    @(irq);
    if (bus_reset_seen) begin
      irq_time = $realtime;
    end
  end

  always @(negedge hclk) begin
    if (irq_time >= 0.0 && irq_time != bus_edge_time && irq_time != bus_reset_time) begin
      report($sformatf("irq changed at %0.3f ns, between hclk edges", irq_time));
    end
    irq_time = -1.0;
  end

  // AHB-Lite lets a slave answer its inputs combinationally, so a change at
  // the time of an input or reset change passes. It is judged at the falling
  // edge, once every change of that time has been seen.
  realtime bus_input_time  = -1.0;
  realtime bus_output_time = -1.0;

  always begin
    @(hsel or haddr or htrans or hwrite or hsize or hwdata);
    bus_input_time = $realtime;
  end

  logic [33:0] bus_output_last;
  string       bus_output_change;

  always begin
    @(hreadyout or hresp or hrdata);
    if (bus_reset_seen) begin
      bus_output_time   = $realtime;
      bus_output_change = $sformatf("%h to %h", bus_output_last, {hreadyout, hresp, hrdata});
    end
    bus_output_last = {hreadyout, hresp, hrdata};
  end

  always @(negedge hclk) begin
    if (bus_output_time >= 0.0 && bus_output_time != bus_edge_time && bus_output_time != bus_input_time &&
        bus_output_time != bus_reset_time) begin
      report($sformatf("AHB outputs {hreadyout, hresp, hrdata} changed from %s at %0.3f ns, between hclk edges",
                       bus_output_change, bus_output_time));
    end
    bus_output_time = -1.0;
  end

  //============================================================================
  // No unknown output after reset
  //============================================================================
  // Ports are judged at the falling edge, where the values that the next
  // rising edge takes are settled and no bench input changes.
  always @(negedge clk_core) begin
    if (core_reset_seen) begin
      if ($isunknown({dec_data, dec_keep, dec_phase, dec_last, dec_error, dec_valid})) begin
        report("unknown value on the stream outputs");
      end
      if ($isunknown(scan_out)) begin
        report("unknown value on scan_out");
      end
    end
  end

  always @(negedge hclk) begin
    if (bus_reset_seen && $isunknown({hreadyout, hresp, hrdata, irq})) begin
      report("unknown value on the AHB outputs or irq");
    end
  end

  //============================================================================
  // AHB-Lite responses
  //============================================================================
  bit bus_reset_held   = 1'b0;
  bit data_phase_busy  = 1'b0;
  bit error_first_seen = 1'b0;

  always @(negedge hclk) begin
    if (hresetn !== 1'b1) begin
      // Outputs are judged once the reset has been low for a whole cycle,
      // so that a synchronous or an asynchronous reset both pass.
      if (bus_reset_held && (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'h0 || irq !== 1'b0)) begin
        report($sformatf("AHB outputs not at reset values during hresetn (hreadyout %b hresp %b hrdata %h irq %b)",
                         hreadyout, hresp, hrdata, irq));
      end
      bus_reset_held   = 1'b1;
      data_phase_busy  = 1'b0;
      error_first_seen = 1'b0;
    end else begin
      bus_reset_held = 1'b0;

      // Two-cycle ERROR response
      if (error_first_seen && !(hresp === 1'b1 && hreadyout === 1'b1)) begin
        report("ERROR response not completed in its second cycle");
      end
      if (!error_first_seen && hresp === 1'b1 && hreadyout === 1'b1) begin
        report("ERROR response without its first cycle");
      end
      error_first_seen = (hresp === 1'b1) && (hreadyout === 1'b0);

      // IDLE, BUSY and unselected transfers get a zero-wait OKAY
      if (!data_phase_busy && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        report("wait state or ERROR in the data phase of no transfer");
      end

      if (hreadyout === 1'b1) begin
        data_phase_busy = (hsel === 1'b1) && (hready === 1'b1) && (htrans[1] === 1'b1);
      end
    end
  end

  //============================================================================
  // Stream hold rule and block structure
  //============================================================================
  bit          held_pending = 1'b0;
  logic [39:0] held_word;
  int          block_position = 0;
  logic [1:0]  block_phase;
  logic        block_error;
  bit          core_reset_held = 1'b0;
  bit          word_offered = 1'b0;
  logic [39:0] offered_word;

  always @(negedge rst_core_n) begin
    held_pending   = 1'b0;
    block_position = 0;
  end

  always @(negedge clk_core) begin
    if (rst_core_n !== 1'b1) begin
      if (core_reset_held && dec_valid !== 1'b0) begin
        report("dec_valid high during rst_core_n");
      end
      if (core_reset_held && {dec_error, dec_last, dec_phase, dec_keep, dec_data} !== 40'h0) begin
        report($sformatf("stream outputs %h during rst_core_n, not their reset values",
                         {dec_error, dec_last, dec_phase, dec_keep, dec_data}));
      end
      core_reset_held = 1'b1;
      held_pending    = 1'b0;
      block_position  = 0;
      word_offered    = 1'b0;
    end else begin
      core_reset_held = 1'b0;

      // Between words the outputs keep the last word offered, or their reset
      // values before the first word
      if (dec_valid === 1'b1) begin
        word_offered = 1'b1;
        offered_word = {dec_error, dec_last, dec_phase, dec_keep, dec_data};
      end else if (word_offered && {dec_error, dec_last, dec_phase, dec_keep, dec_data} !== offered_word) begin
        report($sformatf("stream outputs %h with dec_valid 0, not the last word offered %h",
                         {dec_error, dec_last, dec_phase, dec_keep, dec_data}, offered_word));
      end else if (!word_offered && {dec_error, dec_last, dec_phase, dec_keep, dec_data} !== 40'h0) begin
        report($sformatf("stream outputs %h before the first word, not their reset values",
                         {dec_error, dec_last, dec_phase, dec_keep, dec_data}));
      end

      // Held word
      if (held_pending) begin
        if (dec_valid !== 1'b1) begin
          report("dec_valid fell while dec_ready was low");
        end else if ({dec_error, dec_last, dec_phase, dec_keep, dec_data} !== held_word) begin
          report($sformatf("stream word changed while held: %h became %h", held_word,
                           {dec_error, dec_last, dec_phase, dec_keep, dec_data}));
        end
      end
      held_pending = (dec_valid === 1'b1) && (dec_ready !== 1'b1);
      held_word    = {dec_error, dec_last, dec_phase, dec_keep, dec_data};
      if (held_pending) begin
        stall_cycles++;
      end

      // Block structure
      if (dec_valid === 1'b1 && dec_ready === 1'b1) begin
        if (block_position == 0) begin
          block_phase = dec_phase;
          block_error = dec_error;
        end else begin
          if (dec_phase !== block_phase) begin
            report($sformatf("phase %0d word inside a block of phase %0d", dec_phase, block_phase));
          end
          if (dec_error !== block_error) begin
            report("dec_error not the same on every word of a block");
          end
        end
        if (dec_phase === 2'd3) begin
          report("dec_phase 3");
        end
        if (dec_last !== (block_position == BLOCK_WORDS - 1)) begin
          report($sformatf("dec_last %b on word %0d of a block", dec_last, block_position));
        end
        if (block_position == BLOCK_WORDS - 1) begin
          if (dec_keep !== 4'b0111) begin
            report($sformatf("dec_keep %b on the last word", dec_keep));
          end
          if (dec_data[31:24] !== 8'h00) begin
            report("byte not kept on the last word is not 0");
          end
        end else if (dec_keep !== 4'b1111) begin
          report($sformatf("dec_keep %b on word %0d", dec_keep, block_position));
        end
        block_position = (block_position == BLOCK_WORDS - 1) ? 0 : block_position + 1;
      end
    end
  end

endmodule
