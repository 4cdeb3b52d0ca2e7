// ---------------------------------------------------------------------------
// tsb_slice.sv  One pending-row slice of the store buffer
// ---------------------------------------------------------------------------
module tsb_slice
  import tsb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Scan
  input  logic                    scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out,

  // Load request
  input  logic                    load_valid,
  input  logic [SLICE_ADDR_W-1:0] load_addr,
  input  logic [TAG_W-1:0]        load_tag,

  // Verdict
  output logic                    verdict_valid,
  output logic [TAG_W-1:0]        verdict_tag,
  output logic [MASK_W-1:0]       verdict_mask,
  output logic                    verdict_replay,

  // Read row, forwarded granules or drain row
  output logic [DATA_W-1:0]       read_data,

  // Drain
  input  logic                    drain_grant,
  output logic                    drain_valid,
  output logic                    drain_empty,
  output logic [SLOT_W-1:0]       drain_slot,
  output logic [SLICE_ADDR_W-1:0] drain_addr,
  output logic [MASK_W-1:0]       drain_mask,
  input  logic                    drain_done,
  input  logic [SLOT_W-1:0]       drain_done_slot,
  output logic                    drain_eligible,

  // Static configuration and status
  input  logic                    forward_enable,
  input  logic                    drain_enable,
  input  logic                    flush,
  input  logic [5:0]              watermark,
  input  logic [AGE_W-1:0]        age_limit,
  output logic [5:0]              occupancy,

  // Store row
  input  logic                    store_valid,
  input  logic [SLICE_ADDR_W-1:0] store_addr,
  input  logic [MASK_W-1:0]       store_mask,
  input  logic [DATA_W-1:0]       store_data,
  output logic                    store_space
);

endmodule
