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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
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

  localparam int ROWS = PENDING_ROWS;

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Store port
  // ---------------------------------------------------------------------------

  logic                    store_port_valid;
  logic [SLICE_ADDR_W-1:0] store_port_addr;
  logic [MASK_W-1:0]       store_port_mask;
  logic                    store_taken;
  logic [SLOT_W-1:0]       store_slot;
  logic [GRANULES-1:0]     write_granule;
  logic [SLOT_W-1:0]       write_slot;
  logic [DATA_W-1:0]       write_data;
  logic [MASK_W-1:0]       write_mask;

  tsb_slice_store u_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .store_valid   (store_valid),
    .store_addr    (store_addr),
    .store_mask    (store_mask),
    .store_data    (store_data),
    .port_valid    (store_port_valid),
    .port_addr     (store_port_addr),
    .port_mask     (store_port_mask),
    .store_taken   (store_taken),
    .store_slot    (store_slot),
    .write_granule (write_granule),
    .write_slot    (write_slot),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  // ---------------------------------------------------------------------------
  // Row table and age order
  // ---------------------------------------------------------------------------

  logic [ROWS-1:0]                   claim;
  logic [ROWS-1:0]                   eligible;
  logic [ROWS-1:0]                   candidate;
  logic                              candidate_valid;
  logic                              close_request;
  logic                              close_fire;
  logic                              done_valid;
  logic [SLOT_W-1:0]                 done_slot;
  logic                              drain_enabled;
  logic                              flush_requested;
  logic [5:0]                        watermark_rows;
  logic [AGE_W-1:0]                  age_threshold;
  logic [ROWS-1:0]                   row_valid;
  logic [ROWS-1:0]                   row_draining;
  logic [ROWS-1:0][SLICE_ADDR_W-1:0] row_addr;
  logic [ROWS-1:0][MASK_W-1:0]       row_mask;

  tsb_slice_rows u_rows (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .store_valid     (store_port_valid),
    .store_addr      (store_port_addr),
    .store_mask      (store_port_mask),
    .store_taken     (store_taken),
    .store_slot      (store_slot),
    .claim           (claim),
    .close_request   (close_request),
    .candidate       (candidate),
    .candidate_valid (candidate_valid),
    .close_fire      (close_fire),
    .done_valid      (done_valid),
    .done_slot       (done_slot),
    .drain_enable    (drain_enabled),
    .flush           (flush_requested),
    .watermark       (watermark_rows),
    .age_limit       (age_threshold),
    .eligible        (eligible),
    .row_valid       (row_valid),
    .row_draining    (row_draining),
    .row_addr        (row_addr),
    .row_mask        (row_mask),
    .occupancy       (occupancy),
    .store_space     (store_space)
  );

  tsb_slice_age u_age (
    .clk             (clk),
    .rst_n           (rst_n),
    .claim           (claim),
    .eligible        (eligible),
    .candidate       (candidate),
    .candidate_valid (candidate_valid)
  );

  assign drain_eligible = candidate_valid;

  // ---------------------------------------------------------------------------
  // Load pipeline
  // ---------------------------------------------------------------------------

  logic                            drain_force;
  logic [GRANULES-1:0]             load_read_enable;
  logic [GRANULES-1:0][SLOT_W-1:0] load_read_slot;
  logic                            load_read_any;
  logic                            load_read_taken;
  logic [MASK_W-1:0]               load_read_mask;

  tsb_slice_load u_load (
    .clk            (clk),
    .rst_n          (rst_n),
    .load_valid     (load_valid),
    .load_addr      (load_addr),
    .load_tag       (load_tag),
    .forward_enable (forward_enable),
    .row_valid      (row_valid),
    .row_draining   (row_draining),
    .row_addr       (row_addr),
    .row_mask       (row_mask),
    .write_granule  (write_granule),
    .write_slot     (write_slot),
    .drain_force    (drain_force),
    .read_enable    (load_read_enable),
    .read_slot      (load_read_slot),
    .read_any       (load_read_any),
    .read_taken     (load_read_taken),
    .read_mask      (load_read_mask),
    .verdict_valid  (verdict_valid),
    .verdict_tag    (verdict_tag),
    .verdict_mask   (verdict_mask),
    .verdict_replay (verdict_replay)
  );

  // ---------------------------------------------------------------------------
  // Drain pipeline
  // ---------------------------------------------------------------------------

  logic [GRANULES-1:0] drain_read_granule;
  logic [SLOT_W-1:0]   drain_read_slot;
  logic                drain_read_taken;
  logic [MASK_W-1:0]   drain_read_mask;

  tsb_slice_drain u_drain (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .drain_grant     (drain_grant),
    .drain_done      (drain_done),
    .drain_done_slot (drain_done_slot),
    .drain_valid     (drain_valid),
    .drain_empty     (drain_empty),
    .drain_slot      (drain_slot),
    .drain_addr      (drain_addr),
    .drain_mask      (drain_mask),
    .drain_enable    (drain_enable),
    .flush           (flush),
    .watermark       (watermark),
    .age_limit       (age_limit),
    .drain_enabled   (drain_enabled),
    .flush_requested (flush_requested),
    .watermark_rows  (watermark_rows),
    .age_threshold   (age_threshold),
    .candidate       (candidate),
    .candidate_valid (candidate_valid),
    .row_addr        (row_addr),
    .row_mask        (row_mask),
    .store_space     (store_space),
    .close_request   (close_request),
    .close_fire      (close_fire),
    .done_valid      (done_valid),
    .done_slot       (done_slot),
    .load_read_any   (load_read_any),
    .drain_force     (drain_force),
    .read_granule    (drain_read_granule),
    .read_slot       (drain_read_slot),
    .read_taken      (drain_read_taken),
    .read_mask       (drain_read_mask)
  );

  // ---------------------------------------------------------------------------
  // Row data
  // ---------------------------------------------------------------------------

  tsb_slice_data u_data (
    .clk                (clk),
    .scan_en            (scan_en),
    .write_granule      (write_granule),
    .write_slot         (write_slot),
    .write_data         (write_data),
    .write_mask         (write_mask),
    .load_read_enable   (load_read_enable),
    .load_read_slot     (load_read_slot),
    .load_read_taken    (load_read_taken),
    .load_read_mask     (load_read_mask),
    .drain_read_granule (drain_read_granule),
    .drain_read_slot    (drain_read_slot),
    .drain_read_taken   (drain_read_taken),
    .drain_read_mask    (drain_read_mask),
    .read_data          (read_data)
  );

endmodule
