// ---------------------------------------------------------------------------
// tsb_load_port.sv  Load input register and slice dispatch
// ---------------------------------------------------------------------------
module tsb_load_port
  import tsb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Load request pins
  input  logic                    load_valid,
  output logic                    load_ready,
  input  logic [ROW_ADDR_W-1:0]   load_addr,
  input  logic [TAG_W-1:0]        load_tag,

  // Tag flags
  output logic                    tag_set_valid,
  output logic [TAG_W-1:0]        tag_set,
  input  logic [TAGS-1:0]         last_pending,
  input  logic                    last_set_valid,
  input  logic [TAG_W-1:0]        last_set,
  input  logic                    last_clear_valid,
  input  logic [TAG_W-1:0]        last_clear,
  input  logic                    last_drop_valid,
  input  logic [TAG_W-1:0]        last_drop,
  output logic                    tag_pending_error,

  // Slice load ports
  output logic [SLICES-1:0]       slice_load_valid,
  output logic [SLICE_ADDR_W-1:0] slice_load_addr,
  output logic [TAG_W-1:0]        slice_load_tag
);

  logic       load_fire;
  logic [1:0] slice_index;
  logic       was_pending;
  logic       cleared_now;

  assign load_fire = load_valid & load_ready;

  // Slice index by XOR fold
  always_comb begin
    slice_index = '0;
    for (int pair = 0; pair < 6; pair++) begin
      slice_index = slice_index ^ load_addr[2*pair +: 2];
    end
  end

  // Ready is low only in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_ready <= 1'b0;
    end else begin
      load_ready <= 1'b1;
    end
  end

  // Input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_load_valid <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        slice_load_valid[s] <= load_fire && slice_index == 2'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    slice_load_addr <= load_addr[ROW_ADDR_W-1:2];
    slice_load_tag <= load_tag;
  end

  // Pending flag
  // The flag belongs to the handshake edge, because a fill of the tag accepted
  // at that edge must already find it pending. The forward buffer takes the
  // set from this register and counts it as made at the handshake edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_set_valid <= 1'b0;
    end else begin
      tag_set_valid <= load_fire;
    end
  end

  assign tag_set = slice_load_tag;

  // Pending tag check
  // The check runs a cycle after the handshake, on the input register and on
  // the flags and the clears as they stood before that edge. A fill that
  // leaves the input stage or is dropped at the handshake edge clears its
  // tag, so a load reusing the tag then is legal.
  assign was_pending = last_pending[slice_load_tag] | (last_set_valid && last_set == slice_load_tag);
  assign cleared_now = (last_clear_valid && last_clear == slice_load_tag)
                     | (last_drop_valid && last_drop == slice_load_tag);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_pending_error <= 1'b0;
    end else begin
      tag_pending_error <= tag_set_valid & was_pending & ~cleared_now;
    end
  end

endmodule
