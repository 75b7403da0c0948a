// Round rules of one meta word for a contribution or a mask write.
module cre_leaf_meta_update (
  input  logic [15:0] meta_in,
  input  logic        cfg,
  input  logic [3:0]  port,           // one-hot local port of a contribution
  input  logic [4:0]  count,
  input  logic [3:0]  new_mask,
  output logic [15:0] meta_out,
  output logic        write,
  output logic        accept,
  output logic        first,
  output logic        forward,
  output logic        outside,
  output logic        duplicate,
  output logic [6:0]  forward_count,
  output logic [3:0]  forward_ports
);

  logic [3:0] mask;
  logic [3:0] arrived;
  logic [6:0] total;
  logic       forwarded;

  logic       in_mask;
  logic       seen;
  logic [3:0] arrived_next;
  logic [6:0] total_next;
  logic       covered;
  logic       flit_forward;
  logic       cfg_forward;

  // FIELDS
  assign mask = meta_in[3:0];
  assign arrived = meta_in[7:4];
  assign total = meta_in[14:8];
  assign forwarded = meta_in[15];

  // CONTRIBUTION
  assign in_mask = |(port & mask);
  assign seen = |(port & arrived);
  assign arrived_next = arrived | port;
  assign total_next = total + 7'(count);
  assign covered = ~|(mask & ~arrived_next);
  assign flit_forward = accept && covered;

  // MASK WRITE
  // A write that leaves the arrived set covering the new mask closes the round at once.
  assign cfg_forward = !forwarded && |arrived && ~|(new_mask & ~arrived);

  // OUTCOME
  assign outside = !cfg && !in_mask;
  assign duplicate = !cfg && in_mask && (forwarded || seen);
  assign accept = !cfg && in_mask && !forwarded && !seen;
  assign first = accept && ~|arrived;
  assign forward = cfg ? cfg_forward : flit_forward;
  assign write = cfg || accept;
  assign forward_count = cfg ? total : total_next;
  assign forward_ports = cfg ? arrived : arrived_next;

  always_comb begin
    if (cfg) begin
      meta_out = {forwarded || cfg_forward, total, arrived, new_mask};
    end else if (accept) begin
      meta_out = {flit_forward, total_next, arrived_next, mask};
    end else begin
      meta_out = meta_in;
    end
  end

endmodule
