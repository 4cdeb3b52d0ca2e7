// ---------------------------------------------------------------------------
// tsb_pkg.sv  Sizes and configuration defaults of Clonmel-TSB
// ---------------------------------------------------------------------------
package tsb_pkg;

  // Capacity
  localparam int PENDING_ROWS     = 22;
  localparam int SLOT_W           = 5;
  localparam int SLICES           = 4;
  localparam int TAGS             = 64;

  // Row format
  localparam int ROW_ADDR_W       = 42;
  localparam int SLICE_ADDR_W     = 40;
  localparam int TAG_W            = 6;
  localparam int MASK_W           = 64;
  localparam int DATA_W           = 512;
  localparam int GRANULES         = 8;
  localparam int GRANULE_W        = 64;
  localparam int GRANULE_BYTES    = 8;

  // Passing bus and configuration port
  localparam int PASS_W           = 544;
  localparam int CFG_ADDR_W       = 6;
  localparam int CFG_DATA_W       = 32;

  // Drain and store flow control
  localparam int DRAIN_FIFO_DEPTH = 12;
  localparam int GRANTS_PER_SLICE = 4;
  localparam int STORE_SPACE_MIN  = 4;
  localparam int PRESSURE_ROWS    = 6;
  localparam int BLOCKED_LIMIT    = 16;

  // Row age
  localparam int AGE_W            = 8;
  localparam int AGE_TICK         = 16;

  // Scan
  localparam int SLICE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS   = 4;
  localparam int SCAN_PORTS        = SLICES * SLICE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Configuration reset values
  localparam logic       FORWARD_ENABLE_RESET = 1'b1;
  localparam logic       DRAIN_ENABLE_RESET   = 1'b1;
  localparam logic [5:0] WATERMARK_RESET      = 6'(PENDING_ROWS - 8);
  localparam logic [7:0] AGE_LIMIT_RESET      = 8'd32;

  // Configuration register map
  localparam logic [CFG_ADDR_W-1:0] CFG_CTRL      = 6'h00;
  localparam logic [CFG_ADDR_W-1:0] CFG_WATERMARK = 6'h01;
  localparam logic [CFG_ADDR_W-1:0] CFG_AGE_LIMIT = 6'h02;
  localparam logic [CFG_ADDR_W-1:0] CFG_OCCUPANCY = 6'h03;
  localparam logic [CFG_ADDR_W-1:0] CFG_ERROR     = 6'h04;
  localparam logic [CFG_ADDR_W-1:0] CFG_PARAMS    = 6'h05;

endpackage
