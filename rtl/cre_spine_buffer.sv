// Two-entry input buffer for the partials of one leaf.
module cre_spine_buffer (
  input  logic              core_clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              push,
  input  logic [6:0]        push_tag,
  input  logic [6:0]        push_count,
  input  logic [3:0]        push_ports,
  input  logic [255:0]      push_data,
  input  logic              take,
  output logic              write_valid,
  output logic              write_slot,
  output logic              head_valid,
  output logic              head_slot,
  output logic [6:0]        head_tag,
  output logic [6:0]        head_count,
  output logic [3:0]        head_ports,
  output logic [1:0][255:0] entry_data
);

  logic [1:0]      entry_valid;
  logic            write_pointer;
  logic            read_pointer;
  logic [1:0][6:0] entry_tag;
  logic [1:0][6:0] entry_count;
  logic [1:0][3:0] entry_ports;

  // POINTERS
  // A push into a full buffer is lost. A leaf that keeps to its two credits never does it.
  assign write_valid = push && !entry_valid[write_pointer];
  assign write_slot = write_pointer;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      entry_valid <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      if (write_valid) begin
        entry_valid[write_pointer] <= 1'b1;
        write_pointer <= !write_pointer;
      end
      if (take) begin
        entry_valid[read_pointer] <= 1'b0;
        read_pointer <= !read_pointer;
      end
    end
  end

  // ENTRIES
  for (genvar slot = 0; slot < 2; slot++) begin : g_entry
    logic         entry_clk;
    logic [6:0]   tag;
    logic [6:0]   count;
    logic [3:0]   ports;
    logic [255:0] data;

    cre_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (write_valid && write_pointer == 1'(slot)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tag <= push_tag;
      count <= push_count;
      ports <= push_ports;
      data <= push_data;
    end

    assign entry_tag[slot] = tag;
    assign entry_count[slot] = count;
    assign entry_ports[slot] = ports;
    assign entry_data[slot] = data;
  end

  // HEAD
  assign head_valid = entry_valid[read_pointer];
  assign head_slot = read_pointer;
  assign head_tag = entry_tag[read_pointer];
  assign head_count = entry_count[read_pointer];
  assign head_ports = entry_ports[read_pointer];

endmodule
