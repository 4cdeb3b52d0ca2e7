// ---------------------------------------------------------------------------
// tsb_pass_bus.sv  Two register stages of the passing fill bus
// ---------------------------------------------------------------------------
module tsb_pass_bus
  import tsb_pkg::*;
(
  input  logic              clk,
  input  logic [PASS_W-1:0] pass_in,
  output logic [PASS_W-1:0] pass_out
);

  logic [PASS_W-1:0] stage_one;

  // The bus owners fix its latency, and it carries no reset.
  always_ff @(posedge clk) begin
    stage_one <= pass_in;
    pass_out <= stage_one;
  end

endmodule
