// ---------------------------------------------------------------------------
// tsb_drain.sv  Drain grants, drain FIFO and drain outputs
// ---------------------------------------------------------------------------
module tsb_drain
  import tsb_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // Slice drain ports
  input  logic [SLICES-1:0]                    drain_eligible,
  output logic [SLICES-1:0]                    drain_grant,
  input  logic [SLICES-1:0]                    slice_drain_valid,
  input  logic [SLICES-1:0]                    slice_drain_empty,
  input  logic [SLICES-1:0][SLOT_W-1:0]        slice_drain_slot,
  input  logic [SLICES-1:0][SLICE_ADDR_W-1:0]  slice_drain_addr,
  input  logic [SLICES-1:0][MASK_W-1:0]        slice_drain_mask,
  input  logic [SLICES-1:0][DATA_W-1:0]        slice_read_data,
  output logic [SLICES-1:0]                    drain_done,
  output logic [SLOT_W-1:0]                    drain_done_slot,

  // Drain row pins
  output logic                                 drain_valid,
  input  logic                                 drain_ready,
  output logic [ROW_ADDR_W-1:0]                drain_addr,
  output logic [MASK_W-1:0]                    drain_mask,
  output logic [DATA_W-1:0]                    drain_data
);

  // Two slices can deliver rows at the same edge, because each slice reads a
  // closed row only when its load stage leaves the read port free. Every entry
  // therefore belongs to one slice, so that an entry is written from a single
  // source without a multiplexer.
  localparam int ENTRIES = DRAIN_FIFO_DEPTH / SLICES;
  localparam int ENTRY_W = (ENTRIES > 1) ? $clog2(ENTRIES) : 1;
  localparam int COUNT_W = $clog2(ENTRIES + 1);
  localparam int GRANT_W = $clog2(GRANTS_PER_SLICE + 1);

  logic [SLICES-1:0][ENTRY_W-1:0] write_pointer;
  logic [SLICES-1:0][ENTRY_W-1:0] read_pointer;
  logic [SLICES-1:0][COUNT_W-1:0] stored;
  logic [SLICES-1:0][GRANT_W-1:0] reserved;
  logic [1:0]                     head_slice;
  logic [1:0]                     grant_pointer;

  logic                           handshake;
  logic [SLICES-1:0]              taken;
  logic [SLICES-1:0][COUNT_W-1:0] stored_next;
  logic [SLICES-1:0]              has_row;
  logic [SLICES-1:0][GRANT_W-1:0] reserved_left;
  logic [SLICES-1:0]              request;
  logic [SLICES-1:0]              granted;
  logic [1:0]                     grant_slice;
  logic                           grant_any;
  logic [1:0]                     next_head;

  assign handshake = drain_valid & drain_ready;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      taken[s] = handshake && head_slice == 2'(s);
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  logic [SLICES-1:0][ENTRIES-1:0][ROW_ADDR_W-1:0] entry_addr;
  logic [SLICES-1:0][ENTRIES-1:0][MASK_W-1:0]     entry_mask;
  logic [SLICES-1:0][ENTRIES-1:0][DATA_W-1:0]     entry_data;
  logic [SLICES-1:0][ENTRIES-1:0][SLOT_W-1:0]     entry_slot;

  for (genvar s = 0; s < SLICES; s++) begin : g_bank
    logic [1:0] low_bits;

    // Row address bits [1:0] from the slice index and bits [11:2]
    always_comb begin
      low_bits = 2'(s);
      for (int pair = 0; pair < 5; pair++) begin
        low_bits = low_bits ^ slice_drain_addr[s][2*pair +: 2];
      end
    end

    for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
      logic                    entry_clk;
      logic [ROW_ADDR_W-1:0]   addr;
      logic [MASK_W-1:0]       mask;
      logic [DATA_W-1:0]       data;
      logic [SLOT_W-1:0]       slot;

      tsb_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (slice_drain_valid[s] && write_pointer[s] == ENTRY_W'(k)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        addr <= {slice_drain_addr[s], low_bits};
        mask <= slice_drain_mask[s];
        data <= slice_read_data[s];
        slot <= slice_drain_slot[s];
      end

      assign entry_addr[s][k] = addr;
      assign entry_mask[s][k] = mask;
      assign entry_data[s][k] = data;
      assign entry_slot[s][k] = slot;
    end
  end

  // Bank pointers and counts
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      stored_next[s] = stored[s] + COUNT_W'(slice_drain_valid[s]) - COUNT_W'(taken[s]);
      has_row[s] = stored_next[s] != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        stored[s] <= stored_next[s];
        if (slice_drain_valid[s]) begin
          write_pointer[s] <= (write_pointer[s] == ENTRY_W'(ENTRIES - 1)) ? '0 : write_pointer[s] + 1'b1;
        end
        if (taken[s]) begin
          read_pointer[s] <= (read_pointer[s] == ENTRY_W'(ENTRIES - 1)) ? '0 : read_pointer[s] + 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Head and drain outputs
  // ---------------------------------------------------------------------------
  // After a handshake the next head is the first slice with a row, counted
  // round-robin from the slice after the one just served.
  always_comb begin
    next_head = head_slice;
    for (int offset = SLICES; offset >= 1; offset--) begin
      if (has_row[2'(head_slice + 2'(offset))]) begin
        next_head = 2'(head_slice + 2'(offset));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      head_slice <= '0;
    end else if (!drain_valid || drain_ready) begin
      drain_valid <= |has_row;
      head_slice <= next_head;
    end
  end

  always_comb begin
    drain_addr = '0;
    drain_mask = '0;
    drain_data = '0;
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < ENTRIES; k++) begin
        if (head_slice == 2'(s) && read_pointer[s] == ENTRY_W'(k)) begin
          drain_addr = entry_addr[s][k];
          drain_mask = entry_mask[s][k];
          drain_data = entry_data[s][k];
        end
      end
    end
    for (int b = 0; b < MASK_W; b++) begin
      drain_data[8*b +: 8] = drain_data[8*b +: 8] & {8{drain_mask[b]}};
    end
  end

  // Handshake back to the slice of the row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_done <= '0;
    end else begin
      drain_done <= taken;
    end
  end

  always_ff @(posedge clk) begin
    drain_done_slot <= entry_slot[head_slice][read_pointer[head_slice]];
  end

  // ---------------------------------------------------------------------------
  // Grants
  // ---------------------------------------------------------------------------
  // A grant reserves an entry of its slice's bank until the row leaves or the
  // slice answers with drain_empty. Rows taken and empty answers at this edge
  // already count as free.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      reserved_left[s] = reserved[s] - GRANT_W'(slice_drain_valid[s]) - GRANT_W'(slice_drain_empty[s]);
      request[s] = drain_eligible[s]
                 && (GRANT_W'(stored_next[s]) + reserved_left[s] < GRANT_W'(ENTRIES))
                 && reserved_left[s] < GRANT_W'(GRANTS_PER_SLICE);
    end
  end

  always_comb begin
    grant_slice = grant_pointer;
    for (int offset = SLICES; offset >= 1; offset--) begin
      if (request[2'(grant_pointer + 2'(offset))]) begin
        grant_slice = 2'(grant_pointer + 2'(offset));
      end
    end
    grant_any = |request;
    for (int s = 0; s < SLICES; s++) begin
      granted[s] = grant_any && grant_slice == 2'(s);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_grant <= '0;
      grant_pointer <= '0;
      reserved <= '0;
    end else begin
      drain_grant <= granted;
      if (grant_any) begin
        grant_pointer <= grant_slice;
      end
      for (int s = 0; s < SLICES; s++) begin
        reserved[s] <= reserved_left[s] + GRANT_W'(granted[s]);
      end
    end
  end

endmodule
