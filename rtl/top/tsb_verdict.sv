// ---------------------------------------------------------------------------
// tsb_verdict.sv  Verdict collector and forward register
// ---------------------------------------------------------------------------
module tsb_verdict
  import tsb_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // Slice verdicts and read rows
  input  logic [SLICES-1:0]              slice_verdict_valid,
  input  logic [SLICES-1:0][TAG_W-1:0]   slice_verdict_tag,
  input  logic [SLICES-1:0][MASK_W-1:0]  slice_verdict_mask,
  input  logic [SLICES-1:0]              slice_verdict_replay,
  input  logic [SLICES-1:0][DATA_W-1:0]  slice_read_data,

  // Verdict pins
  output logic                           verdict_valid,
  output logic [TAG_W-1:0]               verdict_tag,
  output logic [MASK_W-1:0]              verdict_mask,
  output logic                           verdict_replay,

  // Forward register
  output logic                           forward_valid,
  output logic [TAG_W-1:0]               forward_tag,
  output logic [MASK_W-1:0]              forward_mask,
  output logic                           forward_replay,
  output logic [DATA_W-1:0]              forward_data
);

  logic              any_valid;
  logic [TAG_W-1:0]  tag;
  logic [MASK_W-1:0] mask;
  logic              replay;
  logic [DATA_W-1:0] data;
  logic              forward_clk;

  // Collect the slice verdicts
  // At most one slice has a verdict in a cycle, because loads are taken one
  // per cycle and every slice has the same latency.
  always_comb begin
    any_valid = 1'b0;
    tag = '0;
    mask = '0;
    replay = 1'b0;
    data = '0;
    for (int s = 0; s < SLICES; s++) begin
      any_valid = any_valid | slice_verdict_valid[s];
      tag = tag | ({TAG_W{slice_verdict_valid[s]}} & slice_verdict_tag[s]);
      mask = mask | ({MASK_W{slice_verdict_valid[s]}} & slice_verdict_mask[s]);
      replay = replay | (slice_verdict_valid[s] & slice_verdict_replay[s]);
      data = data | ({DATA_W{slice_verdict_valid[s]}} & slice_read_data[s]);
    end
  end

  // Verdict output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
    end else begin
      verdict_valid <= any_valid;
    end
  end

  always_ff @(posedge clk) begin
    verdict_tag <= tag;
    verdict_mask <= mask;
    verdict_replay <= replay;
  end

  // Forward register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_valid <= 1'b0;
    end else begin
      forward_valid <= any_valid;
    end
  end

  tsb_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (any_valid),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    forward_tag <= tag;
    forward_mask <= mask;
    forward_replay <= replay;
    forward_data <= data;
  end

endmodule
