// ---------------------------------------------------------------------------
// tsb_store_port.sv  Store input register and slice dispatch
// ---------------------------------------------------------------------------
module tsb_store_port
  import tsb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Store row pins
  input  logic                    store_valid,
  output logic                    store_ready,
  input  logic [ROW_ADDR_W-1:0]   store_addr,
  input  logic [MASK_W-1:0]       store_mask,
  input  logic [DATA_W-1:0]       store_data,

  // Slice store ports
  output logic [SLICES-1:0]       slice_store_valid,
  output logic [SLICE_ADDR_W-1:0] slice_store_addr,
  output logic [MASK_W-1:0]       slice_store_mask,
  output logic [DATA_W-1:0]       slice_store_data,
  input  logic [SLICES-1:0]       store_space
);

  logic       store_fire;
  logic [1:0] slice_index;
  logic       row_clk;

  assign store_fire = store_valid & store_ready;

  // Slice index by XOR fold
  always_comb begin
    slice_index = '0;
    for (int pair = 0; pair < 6; pair++) begin
      slice_index = slice_index ^ store_addr[2*pair +: 2];
    end
  end

  // Ready from every slice's space
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_ready <= 1'b0;
    end else begin
      store_ready <= &store_space;
    end
  end

  // Input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_store_valid <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        slice_store_valid[s] <= store_fire && slice_index == 2'(s);
      end
    end
  end

  tsb_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (store_fire),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    slice_store_addr <= store_addr[ROW_ADDR_W-1:2];
    slice_store_mask <= store_mask;
    slice_store_data <= store_data;
  end

endmodule
