// ---------------------------------------------------------------------------
// tsb_slice_load.sv  Load compare, granule select and verdict
// ---------------------------------------------------------------------------
module tsb_slice_load
  import tsb_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,

  // Load pins
  input  logic                                       load_valid,
  input  logic [SLICE_ADDR_W-1:0]                    load_addr,
  input  logic [TAG_W-1:0]                           load_tag,
  input  logic                                       forward_enable,

  // Row flops
  input  logic [PENDING_ROWS-1:0]                    row_valid,
  input  logic [PENDING_ROWS-1:0]                    row_draining,
  input  logic [PENDING_ROWS-1:0][SLICE_ADDR_W-1:0]  row_addr,
  input  logic [PENDING_ROWS-1:0][MASK_W-1:0]        row_mask,

  // Same-edge store write
  input  logic [GRANULES-1:0]                        write_granule,
  input  logic [SLOT_W-1:0]                          write_slot,

  // Read port
  input  logic                                       drain_force,
  output logic [GRANULES-1:0]                        read_enable,
  output logic [GRANULES-1:0][SLOT_W-1:0]            read_slot,
  output logic                                       read_any,
  output logic                                       read_taken,
  output logic [MASK_W-1:0]                          read_mask,

  // Verdict
  output logic                                       verdict_valid,
  output logic [TAG_W-1:0]                           verdict_tag,
  output logic [MASK_W-1:0]                          verdict_mask,
  output logic                                       verdict_replay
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

  logic                    port_valid;
  logic [SLICE_ADDR_W-1:0] port_addr;
  logic [TAG_W-1:0]        port_tag;
  logic                    forward_enabled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_addr       <= load_addr;
    port_tag        <= load_tag;
    forward_enabled <= forward_enable;
  end

  // ---------------------------------------------------------------------------
  // Compare stage
  // ---------------------------------------------------------------------------

  logic [ROWS-1:0]   address_match;
  logic [ROWS-1:0]   open_match;
  logic [ROWS-1:0]   draining_match;
  logic [MASK_W-1:0] open_bytes;
  logic [MASK_W-1:0] draining_bytes;

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      address_match[row] = row_addr[row] == port_addr;
    end
  end

  assign open_match     = address_match & row_valid & ~row_draining;
  assign draining_match = address_match & row_draining;

  always_comb begin
    open_bytes     = '0;
    draining_bytes = '0;
    for (int row = 0; row < ROWS; row++) begin
      open_bytes     = open_bytes | ({MASK_W{open_match[row]}} & row_mask[row]);
      draining_bytes = draining_bytes | ({MASK_W{draining_match[row]}} & row_mask[row]);
    end
  end

  logic              compare_valid;
  logic [TAG_W-1:0]  compare_tag;
  logic [MASK_W-1:0] compare_open;
  logic [MASK_W-1:0] compare_draining;
  logic [SLOT_W-1:0] open_slot;
  logic [SLOT_W-1:0] draining_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_tag      <= port_tag;
    compare_open     <= open_bytes;
    compare_draining <= draining_bytes;
    open_slot        <= encode(open_match);
    draining_slot    <= encode(draining_match);
  end

  // ---------------------------------------------------------------------------
  // Granule select and replay
  // ---------------------------------------------------------------------------

  logic [GRANULES-1:0] from_open;
  logic [GRANULES-1:0] from_draining;
  logic [GRANULES-1:0] needs_both;
  logic [GRANULES-1:0] collision;
  logic [GRANULES-1:0] needed;
  logic [MASK_W-1:0]   selected_bytes;
  logic                replay;

  always_comb begin
    for (int granule = 0; granule < GRANULES; granule++) begin
      logic [GRANULE_BYTES-1:0] open_part;
      logic [GRANULE_BYTES-1:0] draining_part;
      open_part              = compare_open[granule*GRANULE_BYTES +: GRANULE_BYTES];
      draining_part          = compare_draining[granule*GRANULE_BYTES +: GRANULE_BYTES];
      from_open[granule]     = |open_part;
      from_draining[granule] = ~(|open_part) & (|draining_part);
      needs_both[granule]    = (|open_part) & (|(draining_part & ~open_part));
      collision[granule]     = write_granule[granule] & from_open[granule] & (write_slot == open_slot);
      needed[granule]        = compare_valid & (from_open[granule] | from_draining[granule]);
      selected_bytes[granule*GRANULE_BYTES +: GRANULE_BYTES] =
        open_part | (draining_part & {GRANULE_BYTES{~from_open[granule]}});
    end
  end

  // A load that needs the read port while the drain holds it is replayed.
  assign replay = compare_valid
                & ((|needs_both) | (|collision) | ((|needed) & (~forward_enabled | drain_force)));

  assign read_enable = needed & {GRANULES{~replay}};
  assign read_any    = |read_enable;

  always_comb begin
    for (int granule = 0; granule < GRANULES; granule++) begin
      read_slot[granule] = from_open[granule] ? open_slot : draining_slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Read stage
  // ---------------------------------------------------------------------------

  logic              read_valid;
  logic [TAG_W-1:0]  read_tag;
  logic              read_replay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_taken <= 1'b0;
    end else begin
      read_valid <= compare_valid;
      read_taken <= read_any;
    end
  end

  always_ff @(posedge clk) begin
    read_tag    <= compare_tag;
    read_replay <= replay;
    read_mask   <= selected_bytes & {MASK_W{compare_valid & ~replay}};
  end

  // ---------------------------------------------------------------------------
  // Verdict register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
    end else begin
      verdict_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    verdict_tag    <= read_tag;
    verdict_mask   <= read_mask;
    verdict_replay <= read_replay;
  end

endmodule
