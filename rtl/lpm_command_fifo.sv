// Command FIFO

module lpm_command_fifo
  import lpm_pkg::*;
#(
  parameter int DEPTH = 32,
  parameter int WIDTH = WORD_BITS + 1
) (
  input  logic                    scan_en,

  // host side
  input  logic                    host_clk,
  input  logic                    host_flush,
  input  logic                    append,
  input  logic                    close_packet,
  input  logic                    replace_packet,
  input  logic [WIDTH-1:0]        write_entry,
  output logic [$clog2(DEPTH):0]  used,

  // lookup side
  input  logic                    lookup_clk,
  input  logic                    lookup_flush,
  input  logic                    read_hold,
  input  logic                    pop,
  output logic                    head_valid,
  output logic [WIDTH-1:0]        head_entry,
  output logic [$clog2(DEPTH):0]  queued
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int PTR_BITS = ADDR_BITS + 1;

  function automatic logic [PTR_BITS-1:0] to_gray(input logic [PTR_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_BITS-1:0] from_gray(input logic [PTR_BITS-1:0] value);
    logic [PTR_BITS-1:0] result;
    result[PTR_BITS-1] = value[PTR_BITS-1];
    for (int bit_index = PTR_BITS - 2; bit_index >= 0; bit_index--) begin
      result[bit_index] = result[bit_index+1] ^ value[bit_index];
    end
    return result;
  endfunction

  // write pointers
  // Entries between publish_ptr and tail_ptr are written but not yet
  // visible to the reader. packet_start is the first entry of the open
  // packet.
  logic [PTR_BITS-1:0] tail_ptr;
  logic [PTR_BITS-1:0] packet_start;
  logic [PTR_BITS-1:0] packet_end;
  logic [PTR_BITS-1:0] publish_ptr;
  logic [PTR_BITS-1:0] publish_gray;
  logic [PTR_BITS-1:0] publish_next;
  logic [ADDR_BITS-1:0] write_addr;
  logic                write_enable;

  assign write_addr = replace_packet ? packet_start[ADDR_BITS-1:0] : tail_ptr[ADDR_BITS-1:0];
  assign write_enable = append || replace_packet;

  always_ff @(posedge host_clk) begin
    if (host_flush) begin
      tail_ptr <= '0;
      packet_start <= '0;
      packet_end <= '0;
    end else if (replace_packet) begin
      tail_ptr <= packet_start + 1'b1;
      packet_start <= packet_start + 1'b1;
      packet_end <= packet_start + 1'b1;
    end else if (close_packet) begin
      packet_start <= tail_ptr;
      packet_end <= tail_ptr;
    end else if (append) begin
      tail_ptr <= tail_ptr + 1'b1;
    end
  end

  // Publish one entry a cycle, so that the Gray pointer moves one step at
  // a time however many entries a packet adds.
  assign publish_next = publish_ptr + PTR_BITS'(publish_ptr != packet_end);

  always_ff @(posedge host_clk) begin
    if (host_flush) begin
      publish_ptr <= '0;
      publish_gray <= '0;
    end else begin
      publish_ptr <= publish_next;
      publish_gray <= to_gray(publish_next);
    end
  end

  // storage, one clock gate per entry
  logic [WIDTH-1:0] storage [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_value;

    lpm_clock_gate u_clock_gate (
      .clk        (host_clk),
      .enable     (write_enable && write_addr == ADDR_BITS'(entry)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= write_entry;
    end

    assign storage[entry] = entry_value;
  end

  // read pointer seen from the host side
  logic [PTR_BITS-1:0] read_gray;
  logic [PTR_BITS-1:0] read_gray_host;
  logic [PTR_BITS-1:0] read_ptr_host;

  lpm_sync #(
    .WIDTH(PTR_BITS)
  ) u_read_ptr_sync (
    .clk     (host_clk),
    .async_in(read_gray),
    .sync_out(read_gray_host)
  );

  always_ff @(posedge host_clk) begin
    if (host_flush) begin
      read_ptr_host <= '0;
    end else begin
      read_ptr_host <= from_gray(read_gray_host);
    end
  end

  assign used = tail_ptr - read_ptr_host;

  // write pointer seen from the lookup side
  logic [PTR_BITS-1:0] publish_gray_lookup;
  logic [PTR_BITS-1:0] visible_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic                read_clear;
  logic                fetch;

  lpm_sync #(
    .WIDTH(PTR_BITS)
  ) u_write_ptr_sync (
    .clk     (lookup_clk),
    .async_in(publish_gray),
    .sync_out(publish_gray_lookup)
  );

  // A command that the engine has started keeps reading its own beats
  // through a flush (read_hold), up to the write pointer seen before it.
  // The writer cannot reuse those entries until its own flush ends, which
  // the minimum reset length places after the last of these reads.
  assign read_clear = lookup_flush && !read_hold;

  always_ff @(posedge lookup_clk) begin
    if (read_clear) begin
      visible_ptr <= '0;
    end else if (!lookup_flush) begin
      visible_ptr <= from_gray(publish_gray_lookup);
    end
  end

  // head register
  assign fetch = (!head_valid || pop) && read_ptr != visible_ptr;

  always_ff @(posedge lookup_clk) begin
    if (read_clear) begin
      read_ptr <= '0;
      head_valid <= 1'b0;
    end else if (fetch) begin
      read_ptr <= read_ptr + 1'b1;
      head_valid <= 1'b1;
    end else if (pop) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge lookup_clk) begin
    if (fetch) begin
      head_entry <= storage[read_ptr[ADDR_BITS-1:0]];
    end
  end

  // An entry is free once it is in the head register.
  always_ff @(posedge lookup_clk) begin
    if (lookup_flush) begin
      read_gray <= '0;
    end else begin
      read_gray <= to_gray(read_ptr);
    end
  end

  assign queued = visible_ptr - read_ptr + PTR_BITS'(head_valid);

endmodule
