// ---------------------------------------------------------------------------
// tsb_slice_age.sv  Row age order and drain candidate
// ---------------------------------------------------------------------------
module tsb_slice_age
  import tsb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [PENDING_ROWS-1:0] claim,
  input  logic [PENDING_ROWS-1:0] eligible,
  output logic [PENDING_ROWS-1:0] candidate,
  output logic                    candidate_valid
);

  localparam int ROWS = PENDING_ROWS;

  // ---------------------------------------------------------------------------
  // Age matrix
  // ---------------------------------------------------------------------------

  // Only the pairs i < j are stored, as "row i is older than row j". A claimed
  // row becomes the youngest. Every pair of valid rows was written when the
  // younger one was claimed, so the flops need no reset, and pairs holding a
  // free row are never used.
  logic [ROWS-1:0] older [ROWS];

  for (genvar i = 0; i < ROWS; i++) begin : g_older
    for (genvar j = 0; j < ROWS; j++) begin : g_pair
      if (i < j) begin : g_stored
        logic i_older;

        always_ff @(posedge clk) begin
          i_older <= claim[j] | (i_older & ~claim[i]);
        end

        assign older[i][j] = i_older;
        assign older[j][i] = ~i_older;
      end else if (i == j) begin : g_self
        assign older[i][j] = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Oldest eligible row
  // ---------------------------------------------------------------------------

  logic [ROWS-1:0] oldest;

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      logic older_eligible;
      older_eligible = 1'b0;
      for (int other = 0; other < ROWS; other++) begin
        older_eligible = older_eligible | (eligible[other] & older[other][row]);
      end
      oldest[row] = eligible[row] & ~older_eligible;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate       <= '0;
      candidate_valid <= 1'b0;
    end else begin
      candidate       <= oldest;
      candidate_valid <= |eligible;
    end
  end

endmodule
