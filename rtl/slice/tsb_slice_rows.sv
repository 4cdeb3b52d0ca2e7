// ---------------------------------------------------------------------------
// tsb_slice_rows.sv  Pending row table and store compare
// ---------------------------------------------------------------------------
module tsb_slice_rows
  import tsb_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,

  // Store port register
  input  logic                                       store_valid,
  input  logic [SLICE_ADDR_W-1:0]                    store_addr,
  input  logic [MASK_W-1:0]                          store_mask,

  // Store result
  output logic                                       store_taken,
  output logic [SLOT_W-1:0]                          store_slot,
  output logic [PENDING_ROWS-1:0]                    claim,

  // Drain close and release
  input  logic                                       close_request,
  input  logic [PENDING_ROWS-1:0]                    candidate,
  input  logic                                       candidate_valid,
  output logic                                       close_fire,
  input  logic                                       done_valid,
  input  logic [SLOT_W-1:0]                          done_slot,

  // Eligibility
  input  logic                                       drain_enable,
  input  logic                                       flush,
  input  logic [5:0]                                 watermark,
  input  logic [AGE_W-1:0]                           age_limit,
  output logic [PENDING_ROWS-1:0]                    eligible,

  // Row flops
  output logic [PENDING_ROWS-1:0]                    row_valid,
  output logic [PENDING_ROWS-1:0]                    row_draining,
  output logic [PENDING_ROWS-1:0][SLICE_ADDR_W-1:0]  row_addr,
  output logic [PENDING_ROWS-1:0][MASK_W-1:0]        row_mask,

  // Status
  output logic [5:0]                                 occupancy,
  output logic                                       store_space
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

  logic [ROWS-1:0]             row_blocked;
  logic [ROWS-1:0][SLOT_W-1:0] row_blocker;
  logic [ROWS-1:0][AGE_W-1:0]  row_age;

  // ---------------------------------------------------------------------------
  // Store compare
  // ---------------------------------------------------------------------------

  logic [ROWS-1:0] address_match;
  logic [ROWS-1:0] open_match;
  logic [ROWS-1:0] draining_match;
  logic            store_hit;

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      address_match[row] = row_addr[row] == store_addr;
    end
  end

  assign open_match     = address_match & row_valid & ~row_draining;
  assign draining_match = address_match & row_draining;
  assign store_hit      = |open_match;

  // Lowest free slot
  // Built from the row flops alone so that it runs beside the compare.
  logic [ROWS-1:0] row_free;
  logic [ROWS-1:0] lowest_free;

  assign row_free = ~row_valid;

  always_comb begin
    logic free_below;
    free_below = 1'b0;
    for (int row = 0; row < ROWS; row++) begin
      lowest_free[row] = row_free[row] & ~free_below;
      free_below       = free_below | row_free[row];
    end
  end

  // Coalesce or allocate
  // Every store writes address, mask, age and blocked flag of the lowest free
  // row, even when it coalesces elsewhere, because a free row is never read.
  // Only the valid bit waits for the hit, which keeps the hit off the wide
  // row flops and the age matrix.
  logic [ROWS-1:0] coalesce;
  logic            allocate_any;

  assign coalesce     = {ROWS{store_valid}} & open_match;
  assign claim        = {ROWS{store_valid}} & lowest_free;
  assign allocate_any = store_valid & ~store_hit & (|row_free);
  assign store_taken  = store_valid & (store_hit | (|row_free));
  assign store_slot   = store_hit ? encode(open_match) : encode(lowest_free);

  // ---------------------------------------------------------------------------
  // Close and release
  // ---------------------------------------------------------------------------

  logic [ROWS-1:0] close_row;
  logic [ROWS-1:0] release_row;
  logic            release_any;

  // A store that coalesces into the candidate at this edge cancels the close,
  // because its SRAM write would land at or after the drain read of the row.
  assign close_fire = close_request & candidate_valid & ~(|(coalesce & candidate));
  assign close_row  = {ROWS{close_fire}} & candidate;

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      release_row[row] = done_valid & (done_slot == SLOT_W'(row)) & row_draining[row];
    end
  end

  assign release_any = |release_row;

  // ---------------------------------------------------------------------------
  // Row state
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid    <= '0;
      row_draining <= '0;
    end else begin
      row_valid    <= (row_valid | (claim & {ROWS{~store_hit}})) & ~release_row;
      row_draining <= (row_draining | close_row) & ~release_row;
    end
  end

  // Blocked by a draining row
  // Rows waiting on a freed slot are unblocked one edge after the free. A
  // store that allocates at the free edge still saw the row draining, so it
  // sets blocked and is cleared with the others, which keeps the release off
  // the store compare.
  logic              blocked_at_allocate;
  logic [SLOT_W-1:0] blocker_at_allocate;
  logic              freed_valid;
  logic [SLOT_W-1:0] freed_slot;

  assign blocked_at_allocate = |draining_match;
  assign blocker_at_allocate = encode(draining_match);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed_valid <= 1'b0;
    end else begin
      freed_valid <= release_any;
    end
  end

  always_ff @(posedge clk) begin
    freed_slot <= done_slot;
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < ROWS; row++) begin
      if (claim[row]) begin
        row_blocked[row] <= blocked_at_allocate;
      end else if (freed_valid && (row_blocker[row] == freed_slot)) begin
        row_blocked[row] <= 1'b0;
      end
    end
  end

  // Address, blocker and mask
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic                    address_clk;
    logic                    mask_clk;
    logic [SLICE_ADDR_W-1:0] address;
    logic [SLOT_W-1:0]       blocker;
    logic [MASK_W-1:0]       mask;

    tsb_clock_gate u_address_gate (
      .clk         (clk),
      .enable      (claim[row]),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      address <= store_addr;
      blocker <= blocker_at_allocate;
    end

    assign row_addr[row]    = address;
    assign row_blocker[row] = blocker;

    tsb_clock_gate u_mask_gate (
      .clk         (clk),
      .enable      (claim[row] | coalesce[row]),
      .test_enable (scan_en),
      .gated_clk   (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      mask <= (mask & {MASK_W{open_match[row]}}) | store_mask;
    end

    assign row_mask[row] = mask;
  end

  // ---------------------------------------------------------------------------
  // Row age
  // ---------------------------------------------------------------------------

  logic [$clog2(AGE_TICK)-1:0] tick_count;
  logic                        tick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= '0;
    end else begin
      tick_count <= tick_count + 1'b1;
    end
  end

  assign tick = &tick_count;

  logic [ROWS-1:0] age_step;

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      age_step[row] = tick & ~(&row_age[row]);
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < ROWS; row++) begin
      if (claim[row]) begin
        row_age[row] <= '0;
      end else begin
        row_age[row] <= row_age[row] + AGE_W'(age_step[row]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Eligibility
  // ---------------------------------------------------------------------------

  logic            slice_reason;
  logic            pressure;
  logic [ROWS-1:0] age_reached;

  assign pressure     = occupancy > 6'(ROWS - PRESSURE_ROWS);
  assign slice_reason = (occupancy >= watermark) | flush | pressure;

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      age_reached[row] = row_age[row] >= age_limit;
    end
  end

  assign eligible = row_valid & ~row_draining & ~row_blocked & {ROWS{drain_enable}}
                  & ({ROWS{slice_reason}} | age_reached);

  // ---------------------------------------------------------------------------
  // Occupancy and store space
  // ---------------------------------------------------------------------------

  // The three outcomes are compared from the occupancy flops and picked by the
  // late allocate, which keeps the store compare off the comparators.
  localparam logic [5:0] SPACE_LIMIT = 6'(ROWS - STORE_SPACE_MIN);

  logic       grow;
  logic       shrink;
  logic [5:0] occupancy_next;
  logic       space_next;

  assign grow   = allocate_any & ~release_any;
  assign shrink = release_any & ~allocate_any;

  always_comb begin
    if (grow) begin
      occupancy_next = occupancy + 6'd1;
      space_next     = occupancy < SPACE_LIMIT;
    end else if (shrink) begin
      occupancy_next = occupancy - 6'd1;
      space_next     = occupancy <= SPACE_LIMIT + 6'd1;
    end else begin
      occupancy_next = occupancy;
      space_next     = occupancy <= SPACE_LIMIT;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy   <= '0;
      store_space <= 1'b0;
    end else begin
      occupancy   <= occupancy_next;
      store_space <= space_next;
    end
  end

endmodule
