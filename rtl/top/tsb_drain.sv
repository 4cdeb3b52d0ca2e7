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
  logic [SLICES-1:0]              pop;
  logic [1:0]                     served_slice;
  logic [1:0]                     grant_pointer;

  logic [SLICES-1:0][COUNT_W-1:0] stored_next;
  logic [SLICES-1:0]              has_row;
  logic [SLICES-1:0][ENTRY_W-1:0] head_pointer;
  logic [1:0]                     head_slice;
  logic                           head_valid;
  logic                           move;
  logic [SLICES-1:0][GRANT_W-1:0] reserved_left;
  logic [SLICES-1:0]              request;
  logic [SLICES-1:0]              granted;
  logic [1:0]                     grant_slice;
  logic                           grant_any;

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

  // ---------------------------------------------------------------------------
  // Bank pointers and counts
  // ---------------------------------------------------------------------------
  // A row moved into the output register at an edge is taken off its bank at
  // the next edge, through the registered pop. Until then the head and the
  // grant logic skip it by subtracting the pop, so drain_ready stays out of
  // both.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      stored_next[s] = stored[s] + COUNT_W'(slice_drain_valid[s]) - COUNT_W'(pop[s]);
      has_row[s] = stored[s] != COUNT_W'(pop[s]);
      head_pointer[s] = read_pointer[s];
      if (pop[s]) begin
        head_pointer[s] = (read_pointer[s] == ENTRY_W'(ENTRIES - 1)) ? '0 : read_pointer[s] + 1'b1;
      end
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
        read_pointer[s] <= head_pointer[s];
        if (slice_drain_valid[s]) begin
          write_pointer[s] <= (write_pointer[s] == ENTRY_W'(ENTRIES - 1)) ? '0 : write_pointer[s] + 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Head row
  // ---------------------------------------------------------------------------
  // The banks take turns, counted round-robin from the bank after the one
  // served last.
  always_comb begin
    head_slice = served_slice;
    for (int offset = SLICES; offset >= 1; offset--) begin
      if (has_row[2'(served_slice + 2'(offset))]) begin
        head_slice = 2'(served_slice + 2'(offset));
      end
    end
    head_valid = |has_row;
  end

  assign move = head_valid & (~drain_valid | drain_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop <= '0;
      served_slice <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        pop[s] <= move && head_slice == 2'(s);
      end
      if (move) begin
        served_slice <= head_slice;
      end
    end
  end

  logic [ROW_ADDR_W-1:0] head_addr;
  logic [MASK_W-1:0]     head_mask;
  logic [DATA_W-1:0]     head_data;
  logic [SLOT_W-1:0]     head_slot;

  always_comb begin
    head_addr = '0;
    head_mask = '0;
    head_data = '0;
    head_slot = '0;
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < ENTRIES; k++) begin
        if (head_slice == 2'(s) && head_pointer[s] == ENTRY_W'(k)) begin
          head_addr = entry_addr[s][k];
          head_mask = entry_mask[s][k];
          head_data = entry_data[s][k];
          head_slot = entry_slot[s][k];
        end
      end
    end
    for (int b = 0; b < MASK_W; b++) begin
      head_data[8*b +: 8] = head_data[8*b +: 8] & {8{head_mask[b]}};
    end
  end

  // ---------------------------------------------------------------------------
  // Drain output register
  // ---------------------------------------------------------------------------
  logic              output_clk;
  logic [1:0]        output_slice;
  logic [SLOT_W-1:0] output_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
    end else if (!drain_valid || drain_ready) begin
      drain_valid <= head_valid;
    end
  end

  tsb_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    drain_addr <= head_addr;
    drain_mask <= head_mask;
    drain_data <= head_data;
    output_slice <= head_slice;
    output_slot <= head_slot;
  end

  // Handshake back to the slice of the row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_done <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        drain_done[s] <= drain_valid && drain_ready && output_slice == 2'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    drain_done_slot <= output_slot;
  end

  // ---------------------------------------------------------------------------
  // Grants
  // ---------------------------------------------------------------------------
  // A grant reserves an entry of its slice's bank until the row moves to the
  // output register or the slice answers with drain_empty. Empty answers at
  // this edge already count as free. A move counts from the cycle after it,
  // to keep drain_ready out of the grant.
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
