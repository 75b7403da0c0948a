// Four-entry ingress queue of one local port.
module cre_leaf_fifo (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         push,
  input  logic [6:0]   push_tag,
  input  logic [4:0]   push_count,
  input  logic [127:0] push_data,
  input  logic         pop,
  output logic [6:0]   head_tag,
  output logic [4:0]   head_count,
  output logic [127:0] head_data
);

  localparam int ENTRY_BITS = 140;

  logic [1:0]            write_pointer;
  logic [1:0]            read_pointer;
  logic [ENTRY_BITS-1:0] entry [4];

  // POINTERS
  // The sender never holds more credits than free entries, so there is no full check.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  // ENTRIES
  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry_word;

    cre_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= {push_tag, push_count, push_data};
    end

    assign entry[e] = entry_word;
  end

  // HEAD
  assign {head_tag, head_count, head_data} = entry[read_pointer];

endmodule
