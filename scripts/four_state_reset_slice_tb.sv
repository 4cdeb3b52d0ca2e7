// ---------------------------------------------------------------------------
// four_state_reset_slice_tb.sv  Four-state reset bench of one slice
// ---------------------------------------------------------------------------
`timescale 1ps/1ps
module four_state_reset_slice_tb;
  import tsb_pkg::*;

  localparam int CLK_PERIOD = 1111;
  localparam int WINDOW     = 50;

  // =========================================================================
  // Design under test
  // =========================================================================
  logic                         clk = 1'b0;
  logic                         rst_n;
  logic                         scan_en;
  logic [SLICE_SCAN_CHAINS-1:0] scan_in;
  logic [SLICE_SCAN_CHAINS-1:0] scan_out;
  logic                         load_valid;
  logic [SLICE_ADDR_W-1:0]      load_addr;
  logic [TAG_W-1:0]             load_tag;
  logic                         verdict_valid;
  logic [TAG_W-1:0]             verdict_tag;
  logic [MASK_W-1:0]            verdict_mask;
  logic                         verdict_replay;
  logic [DATA_W-1:0]            read_data;
  logic                         drain_grant;
  logic                         drain_valid;
  logic                         drain_empty;
  logic [SLOT_W-1:0]            drain_slot;
  logic [SLICE_ADDR_W-1:0]      drain_addr;
  logic [MASK_W-1:0]            drain_mask;
  logic                         drain_done;
  logic [SLOT_W-1:0]            drain_done_slot;
  logic                         drain_eligible;
  logic                         forward_enable;
  logic                         drain_enable;
  logic                         flush;
  logic [5:0]                   watermark;
  logic [AGE_W-1:0]             age_limit;
  logic [5:0]                   occupancy;
  logic                         store_valid;
  logic [SLICE_ADDR_W-1:0]      store_addr;
  logic [MASK_W-1:0]            store_mask;
  logic [DATA_W-1:0]            store_data;
  logic                         store_space;

  tsb_slice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .load_valid      (load_valid),
    .load_addr       (load_addr),
    .load_tag        (load_tag),
    .verdict_valid   (verdict_valid),
    .verdict_tag     (verdict_tag),
    .verdict_mask    (verdict_mask),
    .verdict_replay  (verdict_replay),
    .read_data       (read_data),
    .drain_grant     (drain_grant),
    .drain_valid     (drain_valid),
    .drain_empty     (drain_empty),
    .drain_slot      (drain_slot),
    .drain_addr      (drain_addr),
    .drain_mask      (drain_mask),
    .drain_done      (drain_done),
    .drain_done_slot (drain_done_slot),
    .drain_eligible  (drain_eligible),
    .forward_enable  (forward_enable),
    .drain_enable    (drain_enable),
    .flush           (flush),
    .watermark       (watermark),
    .age_limit       (age_limit),
    .occupancy       (occupancy),
    .store_valid     (store_valid),
    .store_addr      (store_addr),
    .store_mask      (store_mask),
    .store_data      (store_data),
    .store_space     (store_space)
  );

  initial begin
    forever begin
      #(CLK_PERIOD / 2);
      clk = 1'b1;
      #(CLK_PERIOD - CLK_PERIOD / 2);
      clk = 1'b0;
    end
  end

  // =========================================================================
  // Control outputs
  // =========================================================================
  localparam int CONTROLS = 7;

  // Occupancy is a count, but it is a reset state that feeds the status
  // register, so it is held to the same rule as the flags.
  logic [CONTROLS-1:0] controls;
  assign controls = {$isunknown(occupancy) ? 1'bx : 1'b0, store_space, drain_eligible, drain_empty,
                     drain_valid, verdict_replay, verdict_valid};

  function automatic string control_name(int index);
    case (index)
      0:       return "verdict_valid";
      1:       return "verdict_replay";
      2:       return "drain_valid";
      3:       return "drain_empty";
      4:       return "drain_eligible";
      5:       return "store_space";
      default: return "occupancy";
    endcase
  endfunction

  string phase = "power-up";
  int    left;
  int    samples;
  int    unknown_samples;

  always @(negedge clk) begin
    if (left > 0) begin
      samples++;
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(controls[i])) begin
          unknown_samples++;
          $display("UNKNOWN %s %s cycle %0d after rst_n (%0t ps)", phase, control_name(i),
                   WINDOW - left + 1, $time);
        end
      end
      left--;
    end
  end

  // =========================================================================
  // Resets
  // =========================================================================
  int rst_cycles;

  // The slice takes a synchronous reset from the top's distribution
  // register, so it is driven just after a rising edge.
  task automatic slice_reset();
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (rst_cycles) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    left = WINDOW;
    #1;
    wait (left == 0);
  endtask

  initial begin
    if (!$value$plusargs("rst_cycles=%d", rst_cycles)) begin
      $display("ERROR reset length not given");
      $finish;
    end
    $display("RESET rst_n %0d clk cycles", rst_cycles);

    // Controls idle, configuration at its reset values, data unknown
    load_valid = 1'b0;
    store_valid = 1'b0;
    drain_grant = 1'b0;
    drain_done = 1'b0;
    flush = 1'b0;
    forward_enable = FORWARD_ENABLE_RESET;
    drain_enable = DRAIN_ENABLE_RESET;
    watermark = WATERMARK_RESET;
    age_limit = AGE_LIMIT_RESET;
    scan_en = 1'b0;
    load_addr = 'x;
    load_tag = 'x;
    drain_done_slot = 'x;
    store_addr = 'x;
    store_mask = 'x;
    store_data = 'x;
    scan_in = 'x;
    rst_n = 1'bx;

    #1;
    $display("START unknown controls before the first edge: %0d of %0d",
             $countbits(controls, 1'bx, 1'bz), CONTROLS);
    slice_reset();

    phase = "mid-run";
    repeat (7) @(posedge clk);
    slice_reset();

    $display("DONE samples %0d unknown %0d", samples, unknown_samples);
    $finish;
  end

endmodule
