// AHB-Lite slave and the fabric half of the register crossing.
// A word transfer is held (address, direction, write data) and handed to the core by flipping
// request_toggle. HREADYOUT stays low until the synchronized acknowledge toggle matches, and the
// transfer then ends OKAY with the core's held read data. While either side is in reset a
// transfer ends with the two-cycle ERROR response, and a waiting request is withdrawn.
// A write is handed over only once the reset synchronizer shows that the fabric reset had not
// arrived when its data was sampled, because a master abandons its data phase at the reset.
module wgc_ahb (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_hold,
  input  logic        scan_en,

  // AHB-Lite
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // crossing to the core
  output logic        request_toggle,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_wdata,
  output logic        fabric_in_reset,
  input  logic        acknowledge_toggle,
  input  logic [31:0] acknowledge_rdata,
  input  logic        core_in_reset
);

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_DATA = 3'd1;
  localparam logic [2:0] STATE_WAIT = 3'd2;
  localparam logic [2:0] STATE_ERROR = 3'd3;
  localparam logic [2:0] STATE_ERROR_END = 3'd4;
  localparam logic [2:0] STATE_SETTLE = 3'd5;
  localparam logic [2:0] STATE_SETTLE_LAST = 3'd6;

  logic [2:0]  state;
  logic [2:0]  state_next;
  logic        ready_next;
  logic        error_next;

  logic [2:0]  reset_history;
  logic        reset_settled;
  logic        core_reset_seen;
  logic        link_clear;
  logic        acknowledge_clear;
  logic        acknowledge_seen;

  logic        address_phase;
  logic        refuse;
  logic        address_load;
  logic        data_load;
  logic        complete;
  logic        toggle_flip;
  logic        rdata_shown;
  logic        rdata_clear;

  logic        address_enable;
  logic        address_gclk;
  logic        data_enable;
  logic        data_gclk;
  logic        rdata_enable;
  logic        rdata_gclk;

  // reset state for the core
  always_ff @(posedge clk) begin
    fabric_in_reset <= rst;
  end

  // Held request data and the toggle are cleared only once our own reset has lasted four
  // cycles. The core may still be sampling the held data of a request flipped just before
  // the reset, and it must see fabric_in_reset before it sees the toggle fall.
  always_ff @(posedge clk) begin
    reset_history <= {reset_history[1:0], rst};
  end

  assign reset_settled = rst && reset_history[2];

  // core reset state
  // This synchronizer has no reset, so that the first transfer after our own reset already
  // knows whether the core is running.
  wgc_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (core_in_reset),
    .sync_out (core_reset_seen)
  );

  assign link_clear = reset_settled || core_reset_seen;
  assign acknowledge_clear = rst || core_reset_seen;

  // acknowledge toggle
  wgc_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (clk),
    .rst      (acknowledge_clear),
    .async_in (acknowledge_toggle),
    .sync_out (acknowledge_seen)
  );

  // transfer sequence
  // A transfer that meets either side in reset is refused with ERROR. One that was already
  // waiting when our own reset arrived is dropped, and the slave shows OKAY while in reset.
  assign address_phase = hsel && hready && htrans[1];
  assign refuse = rst || core_reset_seen;

  always_comb begin
    state_next = state;
    address_load = 1'b0;
    data_load = 1'b0;
    complete = 1'b0;
    toggle_flip = 1'b0;

    case (state)
      STATE_DATA: begin
        if (refuse) begin
          state_next = STATE_ERROR;
        end else if (request_write) begin
          data_load = 1'b1;
          state_next = STATE_SETTLE;
        end else begin
          toggle_flip = 1'b1;
          state_next = STATE_WAIT;
        end
      end

      // The synchronizer's second stage shows the reset pin as it was at the data edge two
      // cycles later. If the pin had fallen, the request is held until our reset drops it.
      STATE_SETTLE: begin
        if (refuse) begin
          state_next = STATE_ERROR;
        end else begin
          state_next = STATE_SETTLE_LAST;
        end
      end

      STATE_SETTLE_LAST: begin
        if (refuse) begin
          state_next = STATE_ERROR;
        end else if (!port_hold) begin
          toggle_flip = 1'b1;
          state_next = STATE_WAIT;
        end
      end

      STATE_WAIT: begin
        if (refuse) begin
          state_next = STATE_ERROR;
        end else if (acknowledge_seen == request_toggle) begin
          complete = 1'b1;
          state_next = STATE_IDLE;
        end
      end

      STATE_ERROR: begin
        state_next = STATE_ERROR_END;
      end

      default: begin
        state_next = STATE_IDLE;
        if (address_phase) begin
          if (hsize != 3'd2 || refuse) begin
            state_next = STATE_ERROR;
          end else begin
            address_load = 1'b1;
            state_next = STATE_DATA;
          end
        end
      end
    endcase

    if (rst) begin
      if (state == STATE_ERROR) begin
        state_next = STATE_ERROR_END;
      end else if (address_phase) begin
        state_next = STATE_ERROR;
      end else begin
        state_next = STATE_IDLE;
      end
    end
  end

  assign ready_next = (state_next == STATE_IDLE) || (state_next == STATE_ERROR_END);
  assign error_next = (state_next == STATE_ERROR) || (state_next == STATE_ERROR_END);

  always_ff @(posedge clk) begin
    state <= state_next;
    hreadyout <= ready_next;
    hresp <= error_next;
  end

  // request toggle
  always_ff @(posedge clk) begin
    if (link_clear) begin
      request_toggle <= 1'b0;
    end else if (toggle_flip) begin
      request_toggle <= !request_toggle;
    end
  end

  // held address and direction
  assign address_enable = address_load || link_clear;

  wgc_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_enable),
    .test_enable (scan_en),
    .gated_clk   (address_gclk)
  );

  always_ff @(posedge address_gclk) begin
    if (link_clear) begin
      request_address <= '0;
      request_write <= 1'b0;
    end else begin
      request_address <= haddr[11:2];
      request_write <= hwrite;
    end
  end

  // held write data
  assign data_enable = data_load || link_clear;

  wgc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_gclk)
  );

  always_ff @(posedge data_gclk) begin
    if (link_clear) begin
      request_wdata <= '0;
    end else begin
      request_wdata <= hwdata;
    end
  end

  // read data
  // The data is shown in the last cycle of its transfer only and cleared after it, so that a
  // later ERROR response carries 0.
  always_ff @(posedge clk) begin
    if (rst) begin
      rdata_shown <= 1'b0;
    end else begin
      rdata_shown <= complete;
    end
  end

  assign rdata_clear = rst || rdata_shown;
  assign rdata_enable = complete || rdata_clear;

  wgc_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (rdata_enable),
    .test_enable (scan_en),
    .gated_clk   (rdata_gclk)
  );

  always_ff @(posedge rdata_gclk) begin
    if (complete && !rst) begin
      hrdata <= acknowledge_rdata;
    end else begin
      hrdata <= '0;
    end
  end

endmodule
