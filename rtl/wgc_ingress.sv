// Ingress port: port register, node-table lookup and hand-off to the arrival crossbar.
// A record taken at the pins is looked up in the port's own node-table copy one edge later and
// lands in the lookup register (coalescing), the side slot (broadcasting) or is dropped (disabled).
// in_ready is a flop, so a skid slot takes the record that was already on its way when a stall
// began. The read stage keeps a copy of its node word, so a table access during a stall is harmless.
module wgc_ingress
  import wgc_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_hold,
  input  logic        scan_en,
  input  logic        table_ready,

  // west pins
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [7:0]  in_node,
  input  logic [63:0] in_record,

  // node-table access from the register file
  input  logic        table_write,
  input  logic        table_read,
  input  logic [7:0]  table_addr,
  input  logic [31:0] table_wdata,
  output logic [31:0] table_rdata,

  // trace and counters
  input  logic        trace_open,
  input  logic [7:0]  trace_node,
  output logic        trace_load,
  output logic        drop_pulse,

  // candidates for the arrival crossbar
  output logic        coal_valid,
  output arrival_t    coal_entry,
  output logic [3:0]  coal_bank,
  input  logic        coal_take,
  output logic        bcast_valid,
  output arrival_t    bcast_entry,
  input  logic        bcast_take
);

  logic        ready_n;
  logic        accept;

  logic        port_valid;
  logic        port_trace;
  logic [7:0]  port_node;
  logic [63:0] port_record;
  logic        port_gclk;

  logic        skid_valid;
  logic        skid_trace;
  logic [7:0]  skid_node;
  logic [63:0] skid_record;
  logic        skid_load;
  logic        skid_gclk;

  logic        read_valid;
  logic        read_fresh;
  logic        read_trace;
  logic [7:0]  read_node;
  logic [63:0] read_record;
  logic        read_gclk;
  logic [23:0] held_word;
  logic        held_load;
  logic        held_gclk;

  logic        table_busy;
  logic        source_valid;
  logic        issue;
  logic        read_advance;
  logic        skid_valid_next;

  logic        table_enable;
  logic [7:0]  table_address;
  logic [31:0] node_rdata;

  logic [23:0] word;
  logic        word_coalesce;
  logic        word_broadcast;
  logic        word_disabled;
  logic [7:0]  fanout;
  logic        coal_load;
  logic        bcast_load;
  logic        coal_gclk;
  logic        bcast_gclk;

  logic        trace_match;

  // The pin flop stores the inverted value, because ASAP7 flops only have an inverting output
  // and in_ready must leave the flop without a gate. A second flop with the same value drives
  // the logic inside, so the pin flop has no other load.
  assign in_ready = !ready_n;

  // trace tag at the pins
  assign trace_match = trace_open && (in_node == trace_node);

  // port register
  wgc_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (port_gclk)
  );

  always_ff @(posedge port_gclk) begin
    port_node <= in_node;
    port_record <= in_record;
    port_trace <= trace_match;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      trace_load <= 1'b0;
    end else begin
      if (accept) begin
        port_valid <= in_valid;
      end else if (issue && !skid_valid) begin
        port_valid <= 1'b0;
      end
      trace_load <= accept && in_valid && trace_match;
    end
  end

  // skid slot
  // The port register is reloaded at every edge while in_ready is 1, so a record that could not
  // be issued moves here. The skid slot is always issued before the port register.
  assign skid_load = accept && port_valid && !issue;

  wgc_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_gclk)
  );

  always_ff @(posedge skid_gclk) begin
    skid_node <= port_node;
    skid_record <= port_record;
    skid_trace <= port_trace;
  end

  always_comb begin
    if (skid_valid) begin
      skid_valid_next = !issue;
    end else begin
      skid_valid_next = skid_load;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      ready_n <= 1'b1;
      accept <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      ready_n <= port_hold || !table_ready || skid_valid_next;
      accept <= !port_hold && table_ready && !skid_valid_next;
    end
  end

  // node-table macro
  // A lookup read is started whenever a record waits, even if the read stage turns out to be
  // full. Such a read only costs power, because the read stage then holds its own word copy.
  assign table_busy = table_write || table_read;
  assign source_valid = skid_valid || port_valid;
  assign table_enable = table_busy || source_valid;

  always_comb begin
    if (table_busy) begin
      table_address = table_addr;
    end else if (skid_valid) begin
      table_address = skid_node;
    end else begin
      table_address = port_node;
    end
  end

  wgc_sram_node u_table (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (table_enable),
    .write   (table_write),
    .addr    (table_address),
    .wdata   (table_wdata),
    .rdata   (node_rdata)
  );

  // only copy 0 answers register reads
  assign table_rdata = (PORT == 0) ? node_rdata : 32'd0;

  // read stage
  assign issue = source_valid && !table_busy && (!read_valid || read_advance);

  wgc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    if (skid_valid) begin
      read_node <= skid_node;
      read_record <= skid_record;
      read_trace <= skid_trace;
    end else begin
      read_node <= port_node;
      read_record <= port_record;
      read_trace <= port_trace;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_fresh <= 1'b0;
    end else begin
      read_valid <= issue || (read_valid && !read_advance);
      read_fresh <= issue;
    end
  end

  // word copy
  // The macro output changes on the next access, so the word is copied whenever the read stage
  // might stall (a candidate is waiting). With both candidates empty the read stage always moves.
  assign held_load = read_fresh && (coal_valid || bcast_valid);

  wgc_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_load),
    .test_enable (scan_en),
    .gated_clk   (held_gclk)
  );

  always_ff @(posedge held_gclk) begin
    held_word <= node_rdata[23:0];
  end

  // word decode
  assign word = read_fresh ? node_rdata[23:0] : held_word;
  assign word_coalesce = (word[1:0] == MODE_COALESCE);
  assign word_broadcast = (word[1:0] == MODE_BROADCAST);
  assign word_disabled = !word_coalesce && !word_broadcast;
  assign fanout = (word[23:16] == 8'd0) ? 8'd1 : word[23:16];

  assign coal_load = read_valid && word_coalesce && (!coal_valid || coal_take);
  assign bcast_load = read_valid && word_broadcast && (!bcast_valid || bcast_take);
  assign read_advance = (read_valid && word_disabled) || coal_load || bcast_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_pulse <= 1'b0;
    end else begin
      drop_pulse <= read_valid && word_disabled;
    end
  end

  // lookup register
  wgc_clock_gate u_coal_gate (
    .clk         (clk),
    .enable      (coal_load),
    .test_enable (scan_en),
    .gated_clk   (coal_gclk)
  );

  always_ff @(posedge coal_gclk) begin
    coal_entry.trace <= read_trace;
    coal_entry.param <= {record_limit(word[7:2]), word[15:8]};
    coal_entry.node <= read_node;
    coal_entry.record <= read_record;
    coal_bank <= bank_of(read_node);
  end

  // side slot
  wgc_clock_gate u_bcast_gate (
    .clk         (clk),
    .enable      (bcast_load),
    .test_enable (scan_en),
    .gated_clk   (bcast_gclk)
  );

  always_ff @(posedge bcast_gclk) begin
    bcast_entry.trace <= read_trace;
    bcast_entry.param <= {6'd0, fanout};
    bcast_entry.node <= read_node;
    bcast_entry.record <= read_record;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      coal_valid <= 1'b0;
      bcast_valid <= 1'b0;
    end else begin
      coal_valid <= coal_load || (coal_valid && !coal_take);
      bcast_valid <= bcast_load || (bcast_valid && !bcast_take);
    end
  end

endmodule
