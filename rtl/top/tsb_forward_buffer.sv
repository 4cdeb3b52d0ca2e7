// ---------------------------------------------------------------------------
// tsb_forward_buffer.sv  Forwarded rows by tag and per-tag flags
// ---------------------------------------------------------------------------
module tsb_forward_buffer
  import tsb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Load handshake
  input  logic              tag_set_valid,
  input  logic [TAG_W-1:0]  tag_set,

  // Entry write from the forward register
  input  logic              write_valid,
  input  logic [TAG_W-1:0]  write_tag,
  input  logic [MASK_W-1:0] write_mask,
  input  logic              write_replay,
  input  logic [DATA_W-1:0] write_data,

  // Fill side
  input  logic              tag_clear_valid,
  input  logic [TAG_W-1:0]  tag_clear,
  input  logic              tag_drop_valid,
  input  logic [TAG_W-1:0]  tag_drop,
  input  logic              read_enable,
  input  logic [TAG_W-1:0]  read_tag,
  output logic [MASK_W-1:0] read_mask,
  output logic [DATA_W-1:0] read_data,

  // Flags
  output logic [TAGS-1:0]   tag_pending,
  output logic [TAGS-1:0]   tag_written,
  output logic [TAGS-1:0]   tag_replay
);

  localparam logic [GRANULE_W-1:0] ALL_BITS = '1;

  // ---------------------------------------------------------------------------
  // Entry memories
  // ---------------------------------------------------------------------------
  // A data granule that holds no forwarded byte is not written, because the
  // merge takes every byte outside the entry mask from the fill.
  for (genvar g = 0; g < GRANULES; g++) begin : g_data
    logic granule_write;

    assign granule_write = write_valid & (|write_mask[GRANULE_BYTES*g +: GRANULE_BYTES]);

    tsb_sram u_sram (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (read_enable),
      .read_address  (read_tag),
      .read_data     (read_data[GRANULE_W*g +: GRANULE_W]),
      .write_enable  (granule_write),
      .write_address (write_tag),
      .write_data    (write_data[GRANULE_W*g +: GRANULE_W]),
      .write_mask    (ALL_BITS)
    );
  end

  tsb_sram u_mask_sram (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_tag),
    .read_data     (read_mask),
    .write_enable  (write_valid),
    .write_address (write_tag),
    .write_data    (write_mask),
    .write_mask    (ALL_BITS)
  );

  // ---------------------------------------------------------------------------
  // Tag flags
  // ---------------------------------------------------------------------------
  // A load handshake wins over a write or a clear of the same tag at the same
  // edge, since its own entry is still to be written.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_pending <= '0;
      tag_written <= '0;
      tag_replay <= '0;
    end else begin
      for (int t = 0; t < TAGS; t++) begin
        if (tag_set_valid && tag_set == TAG_W'(t)) begin
          tag_pending[t] <= 1'b1;
          tag_written[t] <= 1'b0;
        end else begin
          if ((tag_clear_valid && tag_clear == TAG_W'(t)) || (tag_drop_valid && tag_drop == TAG_W'(t))) begin
            tag_pending[t] <= 1'b0;
            tag_written[t] <= 1'b0;
            tag_replay[t] <= 1'b0;
          end
          if (write_valid && write_tag == TAG_W'(t)) begin
            tag_written[t] <= 1'b1;
            tag_replay[t] <= write_replay;
          end
        end
      end
    end
  end

endmodule
