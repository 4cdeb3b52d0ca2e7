// ---------------------------------------------------------------------------
// netlist_latency_tb.sv  Verdict, merge and passing-bus latencies of the netlist
// ---------------------------------------------------------------------------
`timescale 1ns/1ps
module netlist_latency_tb;
  import tsb_pkg::*;

  localparam real CLK_PERIOD   = 1.111;
  localparam real CFG_PERIOD   = 5.0;
  localparam int  RESET_CYCLES = 24;
  localparam int  WATCHDOG     = 2000;
  localparam int  HISTORY      = 16;

  // Row address bits [11:0] select the slice by their XOR fold
  localparam logic [ROW_ADDR_W-1:0] BASE_ADDR = 42'h3_5a5a_5000;

  // =========================================================================
  // Design under test
  // =========================================================================
  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  cfg_clk = 1'b0;
  logic                  cfg_rst_n = 1'b0;
  logic                  load_valid = 1'b0;
  logic                  load_ready;
  logic [ROW_ADDR_W-1:0] load_addr = '0;
  logic [TAG_W-1:0]      load_tag = '0;
  logic                  verdict_valid;
  logic [TAG_W-1:0]      verdict_tag;
  logic [MASK_W-1:0]     verdict_mask;
  logic                  verdict_replay;
  logic                  fill_valid = 1'b0;
  logic                  fill_ready;
  logic [TAG_W-1:0]      fill_tag = '0;
  logic [DATA_W-1:0]     fill_data = '0;
  logic                  drain_valid;
  logic [ROW_ADDR_W-1:0] drain_addr;
  logic [MASK_W-1:0]     drain_mask;
  logic [DATA_W-1:0]     drain_data;
  logic                  store_valid = 1'b0;
  logic                  store_ready;
  logic [ROW_ADDR_W-1:0] store_addr = '0;
  logic [MASK_W-1:0]     store_mask = '0;
  logic [DATA_W-1:0]     store_data = '0;
  logic                  merged_valid;
  logic [TAG_W-1:0]      merged_tag;
  logic [DATA_W-1:0]     merged_data;
  logic [PASS_W-1:0]     pass_in = '0;
  logic [PASS_W-1:0]     pass_out;
  logic                  cfg_ack;
  logic [CFG_DATA_W-1:0] cfg_rdata;
  logic [SCAN_PORTS-1:0] scan_out;

  tsb dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .load_valid     (load_valid),
    .load_ready     (load_ready),
    .load_addr      (load_addr),
    .load_tag       (load_tag),
    .verdict_valid  (verdict_valid),
    .verdict_tag    (verdict_tag),
    .verdict_mask   (verdict_mask),
    .verdict_replay (verdict_replay),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_tag       (fill_tag),
    .fill_data      (fill_data),
    .drain_valid    (drain_valid),
    .drain_ready    (1'b1),
    .drain_addr     (drain_addr),
    .drain_mask     (drain_mask),
    .drain_data     (drain_data),
    .store_valid    (store_valid),
    .store_ready    (store_ready),
    .store_addr     (store_addr),
    .store_mask     (store_mask),
    .store_data     (store_data),
    .merged_valid   (merged_valid),
    .merged_ready   (1'b1),
    .merged_tag     (merged_tag),
    .merged_data    (merged_data),
    .pass_in        (pass_in),
    .pass_out       (pass_out),
    .cfg_req        (1'b0),
    .cfg_ack        (cfg_ack),
    .cfg_write      (1'b0),
    .cfg_addr       ('0),
    .cfg_wdata      ('0),
    .cfg_rdata      (cfg_rdata),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;

  // =========================================================================
  // Rows, one per slice
  // =========================================================================
  logic [MASK_W-1:0] row_mask [SLICES];
  logic [DATA_W-1:0] row_data [SLICES];
  logic [DATA_W-1:0] row_fill [SLICES];

  function automatic logic [ROW_ADDR_W-1:0] row_addr(int slice);
    return BASE_ADDR | ROW_ADDR_W'(slice);
  endfunction

  function automatic logic [TAG_W-1:0] row_tag(int slice);
    return TAG_W'(8 + slice);
  endfunction

  function automatic logic [DATA_W-1:0] merged_row(int slice);
    logic [DATA_W-1:0] row;
    for (int b = 0; b < MASK_W; b++) begin
      row[8*b +: 8] = row_mask[slice][b] ? row_data[slice][8*b +: 8] : row_fill[slice][8*b +: 8];
    end
    return row;
  endfunction

  initial begin
    for (int s = 0; s < SLICES; s++) begin
      for (int w = 0; w < MASK_W / 32; w++) begin
        row_mask[s][32*w +: 32] = $urandom;
      end
      for (int w = 0; w < DATA_W / 32; w++) begin
        row_data[s][32*w +: 32] = $urandom;
        row_fill[s][32*w +: 32] = $urandom;
      end
    end
  end

  // =========================================================================
  // Handshakes, seen at the edge with the values that the edge takes
  // =========================================================================
  // Flop outputs of the netlist change 10 ps after the edge, so a process on
  // the edge reads them as they were before it.
  int                edge_count = 0;
  int                load_edge [TAGS];
  int                fill_edge [TAGS];
  logic [PASS_W-1:0] pass_taken [HISTORY];
  bit                load_taken;
  bit                store_taken;
  bit                fill_taken;

  always @(posedge clk) begin
    edge_count++;
    pass_taken[edge_count % HISTORY] = pass_in;
    if (load_valid && load_ready) begin
      load_edge[load_tag] = edge_count;
      load_taken = 1'b1;
    end
    if (store_valid && store_ready) begin
      store_taken = 1'b1;
    end
    if (fill_valid && fill_ready) begin
      fill_edge[fill_tag] = edge_count;
      fill_taken = 1'b1;
    end
  end

  // =========================================================================
  // Outputs, seen in the middle of each cycle
  // =========================================================================
  // A latency counts the cycles from the edge that takes a request to the
  // cycle in which its answer is valid, both included, as in the interface.
  int       verdict_worst = -1;
  int       merge_worst = -1;
  int       pass_worst = -1;
  int       pass_best = HISTORY;
  int       verdicts = 0;
  int       merges = 0;
  int       errors = 0;
  bit       judging = 1'b0;
  int       fill_queue [$];

  function automatic int slice_of(logic [TAG_W-1:0] tag);
    return int'(tag) - 8;
  endfunction

  function automatic void error(string text);
    $display("ERROR %s", text);
    errors++;
  endfunction

  always @(negedge clk) begin
    int latency;
    int slice;

    // Verdicts, each answered by its fill in the same cycle. Outputs are
    // judged once the resets end, since the random start state can show
    // valid rows until the reset acts.
    if (judging && verdict_valid === 1'b1) begin
      slice = slice_of(verdict_tag);
      if (slice < 0 || slice >= SLICES) begin
        error($sformatf("verdict with tag %0d, which no load used", verdict_tag));
      end else begin
        latency = edge_count - load_edge[verdict_tag] + 1;
        $display("verdict tag %0d slice %0d: %0d cycles, mask %h, replay %b",
                 verdict_tag, slice, latency, verdict_mask, verdict_replay);
        if (verdict_replay !== 1'b0 || verdict_mask !== row_mask[slice]) begin
          error($sformatf("verdict of tag %0d forwards %h with replay %b, expected %h",
                          verdict_tag, verdict_mask, verdict_replay, row_mask[slice]));
        end
        verdict_worst = latency > verdict_worst ? latency : verdict_worst;
        verdicts++;
        fill_queue.push_back(slice);
      end
    end else if (judging && verdict_valid !== 1'b0) begin
      error("verdict_valid is unknown");
    end

    // Merged rows
    if (judging && merged_valid === 1'b1) begin
      slice = slice_of(merged_tag);
      if (slice < 0 || slice >= SLICES) begin
        error($sformatf("merged row with tag %0d, which no fill used", merged_tag));
      end else begin
        latency = edge_count - fill_edge[merged_tag] + 1;
        $display("merged tag %0d slice %0d: %0d cycles", merged_tag, slice, latency);
        if (merged_data !== merged_row(slice)) begin
          error($sformatf("merged row of tag %0d differs from the store and fill in bytes %h",
                          merged_tag, merged_data ^ merged_row(slice)));
        end
        merge_worst = latency > merge_worst ? latency : merge_worst;
        merges++;
      end
    end else if (judging && merged_valid !== 1'b0) begin
      error("merged_valid is unknown");
    end

    // Passing bus, from the third edge on
    if (edge_count > 3) begin
      latency = 0;
      for (int back = 0; back < HISTORY - 1 && latency == 0; back++) begin
        if (pass_out === pass_taken[(edge_count - back) % HISTORY]) begin
          latency = back + 1;
        end
      end
      if (latency == 0) begin
        error($sformatf("pass_out in cycle %0d matches no recent pass_in", edge_count));
      end else begin
        pass_worst = latency > pass_worst ? latency : pass_worst;
        pass_best = latency < pass_best ? latency : pass_best;
      end
    end
    for (int w = 0; w < PASS_W / 32; w++) begin
      pass_in[32*w +: 32] = $urandom;
    end

    // Fills
    if (fill_taken) begin
      void'(fill_queue.pop_front());
      fill_taken = 1'b0;
    end
    fill_valid = fill_queue.size() > 0;
    if (fill_valid) begin
      fill_tag = row_tag(fill_queue[0]);
      fill_data = row_fill[fill_queue[0]];
    end
  end

  // =========================================================================
  // Sequence
  // =========================================================================
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Every flop and SRAM word starts from a random value, which the first edge
  // loads through the flop's D pin. Left unknown, the flops without reset make
  // the netlist's gates pass X where the RTL has none.
  `include "netlist_start.svh"

  initial begin
    // Random start under both resets
    fill_memories();
    force_start_state();
    wait_cycles(2);
    release_start_state();

    // Both resets together, longer than either minimum
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    judging = 1'b1;
    while (!(load_ready === 1'b1 && store_ready === 1'b1 && fill_ready === 1'b1)) begin
      wait_cycles(1);
    end

    // One partial store row into each slice
    for (int s = 0; s < SLICES; s++) begin
      store_valid = 1'b1;
      store_addr = row_addr(s);
      store_mask = row_mask[s];
      store_data = row_data[s];
      store_taken = 1'b0;
      do wait_cycles(1); while (!store_taken);
    end
    store_valid = 1'b0;
    wait_cycles(4);

    // A load of each row, back to back
    for (int s = 0; s < SLICES; s++) begin
      load_valid = 1'b1;
      load_addr = row_addr(s);
      load_tag = row_tag(s);
      load_taken = 1'b0;
      do wait_cycles(1); while (!load_taken);
    end
    load_valid = 1'b0;

    wait (merges == SLICES);
    wait_cycles(4);

    $display("LATENCY verdict %0d", verdict_worst);
    $display("LATENCY merge %0d", merge_worst);
    $display("LATENCY pass %0d", pass_worst);
    if (pass_best != pass_worst) begin
      error($sformatf("the passing bus took between %0d and %0d cycles", pass_best, pass_worst));
    end
    $display("DONE %0d verdicts, %0d merged rows, %0d errors", verdicts, merges, errors);
    $finish;
  end

  initial begin
    wait_cycles(WATCHDOG);
    error($sformatf("watchdog after %0d cycles with %0d verdicts and %0d merged rows", WATCHDOG, verdicts, merges));
    $finish;
  end

endmodule
