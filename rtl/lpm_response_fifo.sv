// Response FIFO

module lpm_response_fifo #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 28
) (
  input  logic             scan_en,

  // lookup side
  input  logic             lookup_clk,
  input  logic             lookup_flush,
  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  output logic             room,

  // host side
  input  logic             host_clk,
  input  logic             host_reset,
  input  logic             host_flush,
  input  logic             out_taken,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_entry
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

  // write pointer
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] write_gray;

  always_ff @(posedge lookup_clk) begin
    if (lookup_flush) begin
      write_ptr <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_ptr <= write_ptr + 1'b1;
      write_gray <= to_gray(write_ptr + 1'b1);
    end
  end

  // storage, one clock gate per entry
  logic [WIDTH-1:0] storage [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_value;

    lpm_clock_gate u_clock_gate (
      .clk        (lookup_clk),
      .enable     (push && write_ptr[ADDR_BITS-1:0] == ADDR_BITS'(entry)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= push_entry;
    end

    assign storage[entry] = entry_value;
  end

  // read pointer seen from the lookup side
  logic [PTR_BITS-1:0] read_gray;
  logic [PTR_BITS-1:0] read_gray_lookup;
  logic [PTR_BITS-1:0] read_ptr_lookup;
  logic [PTR_BITS-1:0] used_next;

  lpm_sync #(
    .WIDTH(PTR_BITS)
  ) u_read_ptr_sync (
    .clk     (lookup_clk),
    .async_in(read_gray),
    .sync_out(read_gray_lookup)
  );

  always_ff @(posedge lookup_clk) begin
    if (lookup_flush) begin
      read_ptr_lookup <= '0;
    end else begin
      read_ptr_lookup <= from_gray(read_gray_lookup);
    end
  end

  // Count this cycle's push, so that room holds for a command that starts
  // in the next cycle.
  assign used_next = write_ptr - read_ptr_lookup + PTR_BITS'(push);

  always_ff @(posedge lookup_clk) begin
    if (lookup_flush) begin
      room <= 1'b0;
    end else begin
      room <= used_next < PTR_BITS'(DEPTH);
    end
  end

  // write pointer seen from the host side
  logic [PTR_BITS-1:0] write_gray_host;
  logic [PTR_BITS-1:0] visible_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic                load;

  lpm_sync #(
    .WIDTH(PTR_BITS)
  ) u_write_ptr_sync (
    .clk     (host_clk),
    .async_in(write_gray),
    .sync_out(write_gray_host)
  );

  always_ff @(posedge host_clk) begin
    if (host_flush) begin
      visible_ptr <= '0;
    end else begin
      visible_ptr <= from_gray(write_gray_host);
    end
  end

  // output register
  // A flush leaves the offered beat in place. Only a transfer or a host
  // reset removes it.
  assign load = (!out_valid || out_taken) && read_ptr != visible_ptr && !host_flush;

  always_ff @(posedge host_clk) begin
    if (host_flush) begin
      read_ptr <= '0;
      read_gray <= '0;
    end else if (load) begin
      read_ptr <= read_ptr + 1'b1;
      read_gray <= to_gray(read_ptr + 1'b1);
    end
  end

  always_ff @(posedge host_clk) begin
    if (host_reset) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= 1'b1;
    end else if (out_taken) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge host_clk) begin
    if (load) begin
      out_entry <= storage[read_ptr[ADDR_BITS-1:0]];
    end
  end

endmodule
