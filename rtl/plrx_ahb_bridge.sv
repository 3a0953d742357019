//------------------------------------------------------------------------------
// plrx_ahb_bridge.sv
// Four-phase request bridge from hclk to clk_core
//------------------------------------------------------------------------------
module plrx_ahb_bridge (
  // hclk side
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [15:0] req_address,
  input  logic [31:0] req_write_data,
  output logic        req_done,
  output logic [31:0] req_read_data,
  output logic        req_error,
  output logic        core_ready,
  input  logic        irq_core,
  output logic        irq,

  // clk_core side
  input  logic        clk,
  input  logic        rst_n,
  output logic        reg_request,
  output logic        reg_write,
  output logic [15:0] reg_address,
  output logic [31:0] reg_write_data,
  input  logic        reg_done,
  input  logic [31:0] reg_read_data,
  input  logic        reg_error
);

  //============================================================================
  // hclk side
  //============================================================================
  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_REQUEST,
    BUS_DRAIN
  } bus_state_t;

  bus_state_t  bus_state;
  logic        bus_pending;
  logic        request_owned;
  logic        request_level;
  logic        acknowledge_seen;
  logic        core_alive_seen;
  logic        launch;
  logic        done_by_core;
  logic        done_without_core;
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_write_data;

  // A request is launched only once the handshake before it has ended
  assign launch = (bus_state == BUS_IDLE) && (bus_pending || req_valid) && !acknowledge_seen && core_alive_seen;

  // Held request fields have no reset and change only at a launch, so that a
  // handshake left running by hresetn ends on the fields that it started with.
  // The slave holds the data phase, and with it hwdata, until req_done.
  always_ff @(posedge hclk) begin
    if (launch) begin
      held_write <= req_write;
      held_address <= req_address;
      held_write_data <= req_write_data;
    end
  end

  // Handshake state
  // request_level and bus_state are not cleared by hresetn: a reset that cut
  // the four-phase handshake short would let the core side take a truncated
  // request or hand its acknowledge to the next transfer. They are cleared
  // while the core side is in reset, which every power-up includes.
  always_ff @(posedge hclk) begin
    if (!core_alive_seen) begin
      bus_state <= BUS_IDLE;
      request_level <= 1'b0;
    end else begin
      case (bus_state)
        BUS_IDLE: begin
          if (launch) begin
            request_level <= 1'b1;
            bus_state <= BUS_REQUEST;
          end
        end
        BUS_REQUEST: begin
          if (acknowledge_seen) begin
            request_level <= 1'b0;
            bus_state <= BUS_DRAIN;
          end
        end
        default: begin
          if (!acknowledge_seen) begin
            bus_state <= BUS_IDLE;
          end
        end
      endcase
    end
  end

  // Transfer of the slave in hand
  // Only a request launched since hresetn answers the slave. A transfer whose
  // core side enters reset ends at once with ERROR.
  assign done_by_core = (bus_state == BUS_REQUEST) && request_owned && (acknowledge_seen || !core_alive_seen);
  assign done_without_core = (bus_state != BUS_REQUEST) && bus_pending && !core_alive_seen && !acknowledge_seen;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      bus_pending <= 1'b0;
      request_owned <= 1'b0;
    end else begin
      if (launch || done_without_core) begin
        bus_pending <= 1'b0;
      end else if (req_valid) begin
        bus_pending <= 1'b1;
      end
      if (launch) begin
        request_owned <= 1'b1;
      end else if (done_by_core) begin
        request_owned <= 1'b0;
      end
    end
  end

  // Core-side response fields are stable while the acknowledge is high
  logic [31:0] response_data;
  logic        response_error;
  logic        acknowledge_level;

  assign req_done = done_by_core | done_without_core;
  assign req_read_data = response_data;
  assign req_error = ~acknowledge_seen | response_error;
  assign core_ready = core_alive_seen;

  // These synchronizers are not cleared by hresetn, so that core_ready stays valid across a bus reset
  plrx_sync u_acknowledge_sync (
    .clk     (hclk),
    .rst_n   (1'b1),
    .data_in (acknowledge_level),
    .data_out(acknowledge_seen)
  );

  logic core_alive;

  plrx_sync u_core_alive_sync (
    .clk     (hclk),
    .rst_n   (1'b1),
    .data_in (core_alive),
    .data_out(core_alive_seen)
  );

  plrx_sync u_irq_sync (
    .clk     (hclk),
    .rst_n   (hresetn),
    .data_in (irq_core),
    .data_out(irq)
  );

  //============================================================================
  // clk_core side
  //============================================================================
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_ACKNOWLEDGE
  } core_state_t;

  core_state_t core_state;
  logic        request_seen;

  plrx_sync u_request_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .data_in (request_level),
    .data_out(request_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_state <= CORE_IDLE;
      acknowledge_level <= 1'b0;
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
      case (core_state)
        CORE_IDLE: begin
          if (request_seen) begin
            core_state <= CORE_ACCESS;
          end
        end
        CORE_ACCESS: begin
          if (reg_done) begin
            acknowledge_level <= 1'b1;
            core_state <= CORE_ACKNOWLEDGE;
          end
        end
        default: begin
          if (!request_seen) begin
            acknowledge_level <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Response fields have no reset; they are read only while the acknowledge is high
  always_ff @(posedge clk) begin
    if (reg_done) begin
      response_data <= reg_read_data;
      response_error <= reg_error;
    end
  end

  // The held fields are stable from before the request level rose until after the acknowledge
  assign reg_request = (core_state == CORE_IDLE) & request_seen;
  assign reg_write = held_write;
  assign reg_address = held_address;
  assign reg_write_data = held_write_data;

endmodule
