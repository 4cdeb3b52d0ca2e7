// ---------------------------------------------------------------------------
// tsb_slice_drain.sv  Drain grants, close and read port arbitration
// ---------------------------------------------------------------------------
module tsb_slice_drain
  import tsb_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,

  // Drain pins
  input  logic                                       drain_grant,
  input  logic                                       drain_done,
  input  logic [SLOT_W-1:0]                          drain_done_slot,
  output logic                                       drain_valid,
  output logic                                       drain_empty,
  output logic [SLOT_W-1:0]                          drain_slot,
  output logic [SLICE_ADDR_W-1:0]                    drain_addr,
  output logic [MASK_W-1:0]                          drain_mask,

  // Configuration pins and their port register
  input  logic                                       drain_enable,
  input  logic                                       flush,
  input  logic [5:0]                                 watermark,
  input  logic [AGE_W-1:0]                           age_limit,
  output logic                                       drain_enabled,
  output logic                                       flush_requested,
  output logic [5:0]                                 watermark_rows,
  output logic [AGE_W-1:0]                           age_threshold,

  // Row table
  input  logic [PENDING_ROWS-1:0]                    candidate,
  input  logic                                       candidate_valid,
  input  logic [PENDING_ROWS-1:0][SLICE_ADDR_W-1:0]  row_addr,
  input  logic [PENDING_ROWS-1:0][MASK_W-1:0]        row_mask,
  input  logic                                       store_space,
  output logic                                       close_request,
  input  logic                                       close_fire,
  output logic                                       done_valid,
  output logic [SLOT_W-1:0]                          done_slot,

  // Read port
  input  logic                                       load_read_any,
  output logic                                       drain_force,
  output logic [GRANULES-1:0]                        read_granule,
  output logic [SLOT_W-1:0]                          read_slot,
  output logic                                       read_taken,
  output logic [MASK_W-1:0]                          read_mask
);

  localparam int ROWS = PENDING_ROWS;

  function automatic logic [SLOT_W-1:0] encode(input logic [ROWS-1:0] onehot);
    logic [SLOT_W-1:0] slot;
    slot = '0;
    for (int row = 0; row < ROWS; row++) begin
      slot = slot | ({SLOT_W{onehot[row]}} & SLOT_W'(row));
    end
    return slot;
  endfunction

  // ---------------------------------------------------------------------------
  // Port register
  // ---------------------------------------------------------------------------

  logic grant_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      done_valid  <= 1'b0;
    end else begin
      grant_valid <= drain_grant;
      done_valid  <= drain_done;
    end
  end

  always_ff @(posedge clk) begin
    done_slot       <= drain_done_slot;
    drain_enabled   <= drain_enable;
    flush_requested <= flush;
    watermark_rows  <= watermark;
    age_threshold   <= age_limit;
  end

  // ---------------------------------------------------------------------------
  // Grant counter and close
  // ---------------------------------------------------------------------------

  localparam int COUNT_W = $clog2(GRANTS_PER_SLICE + 1);

  logic [COUNT_W-1:0] grant_count;
  logic               answer;
  logic               held_valid;
  logic               held_empty;
  logic               advance;

  // One grant is taken at a time and only into an empty holding register, so
  // two closes are at least two edges apart and the registered candidate
  // always reflects the previous close.
  assign close_request = (grant_valid | (grant_count != '0)) & ~held_valid;
  assign answer        = close_request & (close_fire | ~candidate_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_count <= '0;
    end else begin
      grant_count <= grant_count + COUNT_W'(grant_valid) - COUNT_W'(answer);
    end
  end

  // ---------------------------------------------------------------------------
  // Holding register
  // ---------------------------------------------------------------------------

  logic [SLOT_W-1:0]       held_slot;
  logic [SLICE_ADDR_W-1:0] held_addr;
  logic [MASK_W-1:0]       held_mask;
  logic [SLICE_ADDR_W-1:0] candidate_addr;
  logic [MASK_W-1:0]       candidate_mask;
  logic                    held_clk;

  always_comb begin
    candidate_addr = '0;
    candidate_mask = '0;
    for (int row = 0; row < ROWS; row++) begin
      candidate_addr = candidate_addr | ({SLICE_ADDR_W{candidate[row]}} & row_addr[row]);
      candidate_mask = candidate_mask | ({MASK_W{candidate[row]}} & row_mask[row]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= answer | (held_valid & ~advance);
    end
  end

  // The register follows the candidate while a grant waits and holds once the
  // grant is answered.
  tsb_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (close_request),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_empty <= ~candidate_valid;
    held_slot  <= encode(candidate);
    held_addr  <= candidate_addr;
    held_mask  <= candidate_mask;
  end

  // ---------------------------------------------------------------------------
  // Read port arbitration
  // ---------------------------------------------------------------------------

  localparam int BLOCKED_W = $clog2(BLOCKED_LIMIT + 1);
  localparam logic [BLOCKED_W-1:0] BLOCKED_CYCLES_MAX = BLOCKED_W'(BLOCKED_LIMIT);

  logic                 held_row;
  logic                 drain_read;
  logic [BLOCKED_W-1:0] blocked_cycles;

  assign held_row    = held_valid & ~held_empty;
  assign drain_force = held_row & (~store_space | (blocked_cycles == BLOCKED_CYCLES_MAX));
  assign drain_read  = held_row & (drain_force | ~load_read_any);
  assign advance     = held_valid & (held_empty | drain_read);
  assign read_slot   = held_slot;

  always_comb begin
    for (int granule = 0; granule < GRANULES; granule++) begin
      read_granule[granule] = drain_read & (|held_mask[granule*GRANULE_BYTES +: GRANULE_BYTES]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocked_cycles <= '0;
    end else if (held_row && !drain_read) begin
      blocked_cycles <= blocked_cycles + 1'b1;
    end else begin
      blocked_cycles <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Drain outputs
  // ---------------------------------------------------------------------------

  // The holding register keeps the row through the cycle after its read, so
  // the outputs and the read mask are taken from it one edge later.
  logic advanced;
  logic output_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advanced   <= 1'b0;
      read_taken <= 1'b0;
    end else begin
      advanced   <= advance;
      read_taken <= drain_read;
    end
  end

  assign read_mask = held_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      drain_empty <= 1'b0;
    end else begin
      drain_valid <= advanced & ~held_empty;
      drain_empty <= advanced & held_empty;
    end
  end

  tsb_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (advanced),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    drain_slot <= held_slot;
    drain_addr <= held_addr;
    drain_mask <= held_mask;
  end

endmodule
