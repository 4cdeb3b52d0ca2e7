// ---------------------------------------------------------------------------
// tsb_slice_store.sv  Store port register and SRAM write stage
// ---------------------------------------------------------------------------
module tsb_slice_store
  import tsb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Store pins
  input  logic                    store_valid,
  input  logic [SLICE_ADDR_W-1:0] store_addr,
  input  logic [MASK_W-1:0]       store_mask,
  input  logic [DATA_W-1:0]       store_data,

  // Port register to the row table
  output logic                    port_valid,
  output logic [SLICE_ADDR_W-1:0] port_addr,
  output logic [MASK_W-1:0]       port_mask,

  // Row table result
  input  logic                    store_taken,
  input  logic [SLOT_W-1:0]       store_slot,

  // SRAM write
  output logic [GRANULES-1:0]     write_granule,
  output logic [SLOT_W-1:0]       write_slot,
  output logic [DATA_W-1:0]       write_data,
  output logic [MASK_W-1:0]       write_mask
);

  // ---------------------------------------------------------------------------
  // Port register
  // ---------------------------------------------------------------------------

  logic [DATA_W-1:0] port_data;
  logic              port_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= store_valid;
    end
  end

  tsb_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (store_valid),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_addr <= store_addr;
    port_mask <= store_mask;
    port_data <= store_data;
  end

  // ---------------------------------------------------------------------------
  // Write stage
  // ---------------------------------------------------------------------------

  logic [GRANULES-1:0] granule_written;
  logic                write_clk;

  always_comb begin
    for (int granule = 0; granule < GRANULES; granule++) begin
      granule_written[granule] = store_taken & (|port_mask[granule*GRANULE_BYTES +: GRANULE_BYTES]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_granule <= '0;
    end else begin
      write_granule <= granule_written;
    end
  end

  tsb_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (port_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_slot <= store_slot;
    write_data <= port_data;
    write_mask <= port_mask;
  end

endmodule
