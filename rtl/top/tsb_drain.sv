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
  // source without a multiplexer. A bank is a head register that holds its
  // oldest row and the entries behind it.
  localparam int ENTRIES  = DRAIN_FIFO_DEPTH / SLICES;
  localparam int BEHIND   = ENTRIES - 1;
  localparam int BEHIND_W = (BEHIND > 1) ? $clog2(BEHIND) : 1;
  localparam int LEFT_W   = $clog2(BEHIND + 1);
  localparam int COUNT_W  = $clog2(ENTRIES + 1);
  localparam int GRANT_W  = $clog2(GRANTS_PER_SLICE + 1);

  logic [SLICES-1:0][COUNT_W-1:0] stored;
  logic [SLICES-1:0][GRANT_W-1:0] reserved;
  logic [SLICES-1:0]              pop;
  logic [SLICES-1:0]              select;
  logic [1:0]                     served_slice;
  logic [1:0]                     grant_pointer;

  logic [SLICES-1:0][COUNT_W-1:0] stored_next;
  logic                           output_free;
  logic                           move;
  logic [SLICES-1:0]              taken;
  logic [SLICES-1:0][GRANT_W-1:0] reserved_left;
  logic [SLICES-1:0]              request;
  logic [SLICES-1:0]              granted;
  logic [1:0]                     grant_slice;
  logic                           grant_any;

  // Bank heads
  logic [SLICES-1:0]                  head_valid;
  logic [SLICES-1:0][ROW_ADDR_W-1:0]  head_addr;
  logic [SLICES-1:0][MASK_W-1:0]      head_mask;
  logic [SLICES-1:0][DATA_W-1:0]      head_data;
  logic [SLICES-1:0][SLOT_W-1:0]      head_slot;
  logic [SLICES-1:0][LEFT_W-1:0]      behind_count;

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------
  for (genvar s = 0; s < SLICES; s++) begin : g_bank
    logic [1:0]              low_bits;
    logic [ROW_ADDR_W-1:0]   in_addr;
    logic [BEHIND_W-1:0]     read_pointer;
    logic [BEHIND_W:0]       write_sum;
    logic [BEHIND_W-1:0]     write_pointer;
    logic                    has_behind;
    logic [LEFT_W-1:0]       count_after_hold;
    logic [LEFT_W-1:0]       count_after_move;
    logic [BEHIND_W-1:0]     read_next;
    logic [BEHIND_W-1:0]     read_after_move;
    logic                    valid_after_hold;
    logic                    valid_after_move;
    logic [LEFT_W-1:0]       count_hold;
    logic [LEFT_W-1:0]       count_move;
    logic [BEHIND_W-1:0]     read_hold;
    logic [BEHIND_W-1:0]     read_move;
    logic                    head_load;
    logic                    head_clk;
    logic [ROW_ADDR_W-1:0]   oldest_addr;
    logic [MASK_W-1:0]       oldest_mask;
    logic [DATA_W-1:0]       oldest_data;
    logic [SLOT_W-1:0]       oldest_slot;

    logic [BEHIND-1:0][ROW_ADDR_W-1:0] entry_addr;
    logic [BEHIND-1:0][MASK_W-1:0]     entry_mask;
    logic [BEHIND-1:0][DATA_W-1:0]     entry_data;
    logic [BEHIND-1:0][SLOT_W-1:0]     entry_slot;

    // Row address bits [1:0] from the slice index and bits [11:2]
    always_comb begin
      low_bits = 2'(s);
      for (int pair = 0; pair < 5; pair++) begin
        low_bits = low_bits ^ slice_drain_addr[s][2*pair +: 2];
      end
    end

    assign in_addr = {slice_drain_addr[s], low_bits};

    // Entries behind the head
    // An arriving row is written at the write pointer whenever the head is
    // occupied, and it counts only if it stays behind. That keeps drain_ready
    // out of the entry clock enables.
    assign write_sum = read_pointer + behind_count[s];
    assign write_pointer = (write_sum >= (BEHIND_W + 1)'(BEHIND)) ? BEHIND_W'(write_sum - BEHIND) : BEHIND_W'(write_sum);

    for (genvar k = 0; k < BEHIND; k++) begin : g_entry
      logic                  entry_clk;
      logic [ROW_ADDR_W-1:0] addr;
      logic [MASK_W-1:0]     mask;
      logic [DATA_W-1:0]     data;
      logic [SLOT_W-1:0]     slot;

      tsb_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (slice_drain_valid[s] && head_valid[s] && write_pointer == BEHIND_W'(k)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        addr <= in_addr;
        mask <= slice_drain_mask[s];
        data <= slice_read_data[s];
        slot <= slice_drain_slot[s];
      end

      assign entry_addr[k] = addr;
      assign entry_mask[k] = mask;
      assign entry_data[k] = data;
      assign entry_slot[k] = slot;
    end

    // Head refill
    // A head that moves to the output register takes the oldest entry behind
    // it, or else the arriving row, and an empty head takes the arriving row.
    // The bank state is registered for both outcomes of the move and picked
    // by the registered pop, so that inside the bank drain_ready reaches only
    // the head's clock enable.
    assign has_behind = behind_count[s] != '0;
    assign count_after_hold = behind_count[s] + LEFT_W'(slice_drain_valid[s] & head_valid[s]);
    assign count_after_move = has_behind ? behind_count[s] - LEFT_W'(!slice_drain_valid[s]) : '0;
    assign read_next = (read_pointer == BEHIND_W'(BEHIND - 1)) ? '0 : read_pointer + 1'b1;
    assign read_after_move = has_behind ? read_next : read_pointer;
    assign head_load = taken[s] ? (has_behind | slice_drain_valid[s]) : (~head_valid[s] & slice_drain_valid[s]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_after_hold <= 1'b0;
        valid_after_move <= 1'b0;
        count_hold <= '0;
        count_move <= '0;
        read_hold <= '0;
        read_move <= '0;
      end else begin
        valid_after_hold <= head_valid[s] | slice_drain_valid[s];
        valid_after_move <= has_behind | slice_drain_valid[s];
        count_hold <= count_after_hold;
        count_move <= count_after_move;
        read_hold <= read_pointer;
        read_move <= read_after_move;
      end
    end

    assign head_valid[s] = pop[s] ? valid_after_move : valid_after_hold;
    assign behind_count[s] = pop[s] ? count_move : count_hold;
    assign read_pointer = pop[s] ? read_move : read_hold;

    tsb_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      if (has_behind) begin
        oldest_addr <= entry_addr[read_pointer];
        oldest_mask <= entry_mask[read_pointer];
        oldest_data <= entry_data[read_pointer];
        oldest_slot <= entry_slot[read_pointer];
      end else begin
        oldest_addr <= in_addr;
        oldest_mask <= slice_drain_mask[s];
        oldest_data <= slice_read_data[s];
        oldest_slot <= slice_drain_slot[s];
      end
    end

    assign head_addr[s] = oldest_addr;
    assign head_mask[s] = oldest_mask;
    assign head_data[s] = oldest_data;
    assign head_slot[s] = oldest_slot;
  end

  // ---------------------------------------------------------------------------
  // Bank counts
  // ---------------------------------------------------------------------------
  // A row moved into the output register at an edge is taken off the count
  // of its bank at the next edge, through the registered pop, so that
  // drain_ready stays out of the grant logic.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      stored_next[s] = stored[s] + COUNT_W'(slice_drain_valid[s]) - COUNT_W'(pop[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= '0;
    end else begin
      stored <= stored_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Bank select
  // ---------------------------------------------------------------------------
  // The banks take turns, counted round-robin from the bank after the one
  // served last. The one-hot select is registered a cycle ahead, for both
  // outcomes of this cycle's handshake, and drain_ready only picks one of
  // the two.
  function automatic logic [SLICES-1:0] next_bank(input logic [SLICES-1:0] has_row, input logic [1:0] last);
    logic [1:0] bank;
    next_bank = '0;
    for (int offset = SLICES; offset >= 1; offset--) begin
      bank = 2'(last + 2'(offset));
      if (has_row[bank]) begin
        next_bank = '0;
        next_bank[bank] = 1'b1;
      end
    end
  endfunction

  logic [SLICES-1:0] has_after_move;
  logic [SLICES-1:0] has_after_hold;
  logic [1:0]        select_slice;
  logic [SLICES-1:0] select_after_move;
  logic [SLICES-1:0] select_after_hold;
  logic [SLICES-1:0] select_if_free;
  logic [1:0]        served_if_free;

  always_comb begin
    select_slice = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (select[s]) begin
        select_slice = 2'(s);
      end
      has_after_hold[s] = head_valid[s] | slice_drain_valid[s];
      has_after_move[s] = select[s] ? ((behind_count[s] != '0) | slice_drain_valid[s]) : has_after_hold[s];
    end
    select_after_move = next_bank(has_after_move, select_slice);
    select_after_hold = next_bank(has_after_hold, served_slice);
  end

  assign output_free = ~drain_valid | drain_ready;
  assign move = (|select) & output_free;
  assign taken = select & {SLICES{output_free}};

  assign select_if_free = (|select) ? select_after_move : select_after_hold;
  assign served_if_free = (|select) ? select_slice : served_slice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= '0;
      pop <= '0;
      served_slice <= '0;
    end else begin
      select <= output_free ? select_if_free : select_after_hold;
      pop <= taken;
      served_slice <= output_free ? served_if_free : served_slice;
    end
  end

  // ---------------------------------------------------------------------------
  // Drain output register
  // ---------------------------------------------------------------------------
  logic                  output_clk;
  logic [SLICES-1:0]     output_select;
  logic [SLOT_W-1:0]     output_slot;
  logic [ROW_ADDR_W-1:0] head_addr_out;
  logic [MASK_W-1:0]     head_mask_out;
  logic [DATA_W-1:0]     head_data_out;
  logic [SLOT_W-1:0]     head_slot_out;

  // Bytes outside the mask are cleared behind the multiplexer, once for all
  // banks.
  always_comb begin
    head_addr_out = '0;
    head_mask_out = '0;
    head_data_out = '0;
    head_slot_out = '0;
    for (int s = 0; s < SLICES; s++) begin
      head_addr_out = head_addr_out | ({ROW_ADDR_W{select[s]}} & head_addr[s]);
      head_mask_out = head_mask_out | ({MASK_W{select[s]}} & head_mask[s]);
      head_data_out = head_data_out | ({DATA_W{select[s]}} & head_data[s]);
      head_slot_out = head_slot_out | ({SLOT_W{select[s]}} & head_slot[s]);
    end
    for (int b = 0; b < MASK_W; b++) begin
      head_data_out[8*b +: 8] = head_data_out[8*b +: 8] & {8{head_mask_out[b]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
    end else if (!drain_valid || drain_ready) begin
      drain_valid <= |select;
    end
  end

  tsb_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    drain_addr <= head_addr_out;
    drain_mask <= head_mask_out;
    drain_data <= head_data_out;
    output_select <= select;
    output_slot <= head_slot_out;
  end

  // Handshake back to the slice of the row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_done <= '0;
    end else begin
      drain_done <= output_select & {SLICES{drain_valid && drain_ready}};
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
