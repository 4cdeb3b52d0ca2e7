// ---------------------------------------------------------------------------
// tsb_slice_data.sv  Row data SRAMs and read row register
// ---------------------------------------------------------------------------
module tsb_slice_data
  import tsb_pkg::*;
(
  input  logic                             clk,
  input  logic                             scan_en,

  // Store write
  input  logic [GRANULES-1:0]              write_granule,
  input  logic [SLOT_W-1:0]                write_slot,
  input  logic [DATA_W-1:0]                write_data,
  input  logic [MASK_W-1:0]                write_mask,

  // Load read
  input  logic [GRANULES-1:0]              load_read_enable,
  input  logic [GRANULES-1:0][SLOT_W-1:0]  load_read_slot,
  input  logic                             load_read_taken,
  input  logic [MASK_W-1:0]                load_read_mask,

  // Drain read
  input  logic [GRANULES-1:0]              drain_read_granule,
  input  logic [SLOT_W-1:0]                drain_read_slot,
  input  logic                             drain_read_taken,
  input  logic [MASK_W-1:0]                drain_read_mask,

  output logic [DATA_W-1:0]                read_data
);

  // ---------------------------------------------------------------------------
  // Granule SRAMs
  // ---------------------------------------------------------------------------

  logic [DATA_W-1:0] sram_data;

  for (genvar granule = 0; granule < GRANULES; granule++) begin : g_granule
    logic [SLOT_W-1:0]    read_slot;
    logic [GRANULE_W-1:0] bit_mask;

    // The load select arrives before the drain decision, which waits for the
    // replay of every granule.
    assign read_slot = load_read_enable[granule] ? load_read_slot[granule] : drain_read_slot;

    for (genvar byte_index = 0; byte_index < GRANULE_BYTES; byte_index++) begin : g_byte
      assign bit_mask[byte_index*8 +: 8] = {8{write_mask[granule*GRANULE_BYTES + byte_index]}};
    end

    tsb_sram u_sram (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (load_read_enable[granule] | drain_read_granule[granule]),
      .read_address  ({1'b0, read_slot}),
      .read_data     (sram_data[granule*GRANULE_W +: GRANULE_W]),
      .write_enable  (write_granule[granule]),
      .write_address ({1'b0, write_slot}),
      .write_data    (write_data[granule*GRANULE_W +: GRANULE_W]),
      .write_mask    (bit_mask)
    );
  end

  // ---------------------------------------------------------------------------
  // Read row register
  // ---------------------------------------------------------------------------

  // Bytes outside the forwarded or drained mask are cleared here, because an
  // SRAM word keeps the bytes of the row that held the slot before.
  logic [MASK_W-1:0] byte_mask;
  logic [DATA_W-1:0] bit_enable;
  logic              read_clk;

  assign byte_mask = load_read_mask | (drain_read_mask & {MASK_W{drain_read_taken}});

  for (genvar byte_index = 0; byte_index < MASK_W; byte_index++) begin : g_enable
    assign bit_enable[byte_index*8 +: 8] = {8{byte_mask[byte_index]}};
  end

  tsb_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (load_read_taken | drain_read_taken),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= sram_data & bit_enable;
  end

endmodule
