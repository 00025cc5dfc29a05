// Core half of the register crossing and the access sequencer.
// A change of the synchronized request toggle starts an access: the fabric's held address and
// data are captured, the register or node-table access is made, and the acknowledge toggle flips
// with the read data held beside it. A node-table access waits for table_ready, and a read takes
// the macro data in the cycle after table_read.
module wgc_config_link (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // fabric half
  input  logic        request_toggle,
  input  logic [9:0]  request_address,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  input  logic        fabric_in_reset,
  output logic        acknowledge_toggle,
  output logic [31:0] acknowledge_rdata,
  output logic        core_in_reset,

  // access to the registers and node tables
  output logic [9:0]  access_address,
  output logic [31:0] access_wdata,
  output logic        access_write,
  output logic        register_write,
  input  logic [31:0] register_rdata,
  input  logic        table_ready,
  output logic        table_issue,
  input  logic [31:0] table_rdata
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_ACCESS = 2'd1;
  localparam logic [1:0] STATE_TABLE_READ = 2'd2;
  localparam logic [1:0] STATE_TABLE_DATA = 2'd3;

  logic [1:0]  state;
  logic [1:0]  state_next;

  logic [10:0] reset_history;
  logic        reset_settled;
  logic        fabric_reset_seen;
  logic        sequence_clear;
  logic        acknowledge_clear;
  logic        request_seen;

  logic        access_table;
  logic        capture;
  logic        done;
  logic        rdata_load;
  logic [31:0] rdata_next;

  logic        capture_enable;
  logic        capture_gclk;
  logic        rdata_enable;
  logic        rdata_gclk;

  // reset state for the fabric
  always_ff @(posedge clk) begin
    core_in_reset <= rst;
  end

  // The acknowledge toggle and read data are cleared only once our own reset has lasted
  // 13 cycles. The fabric may sample the read data up to seven core cycles after an
  // acknowledge that came just before the reset, and it must see core_in_reset before
  // it sees the toggle fall. The clear ends one cycle after the reset, when no request
  // can have arrived yet.
  always_ff @(posedge clk) begin
    reset_history <= {reset_history[9:0], rst};
    reset_settled <= rst && reset_history[10];
  end

  // fabric reset state
  // This synchronizer has no reset, so that the first request after our own reset already
  // knows whether the fabric is running.
  wgc_sync #(
    .WIDTH (1)
  ) u_fabric_reset_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (fabric_in_reset),
    .sync_out (fabric_reset_seen)
  );

  assign sequence_clear = rst || fabric_reset_seen;
  assign acknowledge_clear = reset_settled || fabric_reset_seen;

  // request toggle
  wgc_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .rst      (sequence_clear),
    .async_in (request_toggle),
    .sync_out (request_seen)
  );

  // access sequence
  assign access_table = (access_address[9:8] == 2'b00);

  always_comb begin
    state_next = state;
    capture = 1'b0;
    done = 1'b0;
    rdata_load = 1'b0;
    rdata_next = register_rdata;
    register_write = 1'b0;
    table_issue = 1'b0;

    case (state)
      STATE_ACCESS: begin
        if (!access_table) begin
          register_write = access_write;
          rdata_load = !access_write;
          done = 1'b1;
          state_next = STATE_IDLE;
        end else if (table_ready) begin
          table_issue = 1'b1;
          if (access_write) begin
            done = 1'b1;
            state_next = STATE_IDLE;
          end else begin
            state_next = STATE_TABLE_READ;
          end
        end
      end

      STATE_TABLE_READ: begin
        state_next = STATE_TABLE_DATA;
      end

      STATE_TABLE_DATA: begin
        rdata_next = table_rdata;
        rdata_load = 1'b1;
        done = 1'b1;
        state_next = STATE_IDLE;
      end

      default: begin
        if (request_seen != acknowledge_toggle) begin
          capture = 1'b1;
          state_next = STATE_ACCESS;
        end
      end
    endcase

    if (sequence_clear) begin
      state_next = STATE_IDLE;
      capture = 1'b0;
      done = 1'b0;
      rdata_load = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    state <= state_next;
  end

  // acknowledge toggle
  always_ff @(posedge clk) begin
    if (acknowledge_clear) begin
      acknowledge_toggle <= 1'b0;
    end else if (done) begin
      acknowledge_toggle <= !acknowledge_toggle;
    end
  end

  // captured request
  assign capture_enable = capture || sequence_clear;

  wgc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_gclk)
  );

  always_ff @(posedge capture_gclk) begin
    if (sequence_clear) begin
      access_address <= '0;
      access_write <= 1'b0;
      access_wdata <= '0;
    end else begin
      access_address <= request_address;
      access_write <= request_write;
      access_wdata <= request_wdata;
    end
  end

  // held read data
  assign rdata_enable = rdata_load || acknowledge_clear;

  wgc_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (rdata_enable),
    .test_enable (scan_en),
    .gated_clk   (rdata_gclk)
  );

  always_ff @(posedge rdata_gclk) begin
    if (acknowledge_clear) begin
      acknowledge_rdata <= '0;
    end else begin
      acknowledge_rdata <= rdata_next;
    end
  end

endmodule
