// ---------------------------------------------------------------------------
// four_state_reset_tb.sv  Four-state reset bench of the top level
// ---------------------------------------------------------------------------
`timescale 1ps/1ps
module four_state_reset_tb;
  import tsb_pkg::*;

  localparam int CLK_PERIOD = 1111;
  localparam int CFG_PERIOD = 5000;
  localparam int CFG_OFFSET = 1300;
  localparam int WINDOW     = 50;

  // =========================================================================
  // Design under test
  // =========================================================================
  logic                  clk = 1'b0;
  logic                  rst_n;
  logic                  cfg_clk = 1'b0;
  logic                  cfg_rst_n;
  logic                  load_valid;
  logic                  load_ready;
  logic [ROW_ADDR_W-1:0] load_addr;
  logic [TAG_W-1:0]      load_tag;
  logic                  verdict_valid;
  logic [TAG_W-1:0]      verdict_tag;
  logic [MASK_W-1:0]     verdict_mask;
  logic                  verdict_replay;
  logic                  fill_valid;
  logic                  fill_ready;
  logic [TAG_W-1:0]      fill_tag;
  logic [DATA_W-1:0]     fill_data;
  logic                  drain_valid;
  logic                  drain_ready;
  logic [ROW_ADDR_W-1:0] drain_addr;
  logic [MASK_W-1:0]     drain_mask;
  logic [DATA_W-1:0]     drain_data;
  logic                  store_valid;
  logic                  store_ready;
  logic [ROW_ADDR_W-1:0] store_addr;
  logic [MASK_W-1:0]     store_mask;
  logic [DATA_W-1:0]     store_data;
  logic                  merged_valid;
  logic                  merged_ready;
  logic [TAG_W-1:0]      merged_tag;
  logic [DATA_W-1:0]     merged_data;
  logic [PASS_W-1:0]     pass_in;
  logic [PASS_W-1:0]     pass_out;
  logic                  cfg_req;
  logic                  cfg_ack;
  logic                  cfg_write;
  logic [CFG_ADDR_W-1:0] cfg_addr;
  logic [CFG_DATA_W-1:0] cfg_wdata;
  logic [CFG_DATA_W-1:0] cfg_rdata;
  logic                  scan_en;
  logic [SCAN_PORTS-1:0] scan_in;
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
    .drain_ready    (drain_ready),
    .drain_addr     (drain_addr),
    .drain_mask     (drain_mask),
    .drain_data     (drain_data),
    .store_valid    (store_valid),
    .store_ready    (store_ready),
    .store_addr     (store_addr),
    .store_mask     (store_mask),
    .store_data     (store_data),
    .merged_valid   (merged_valid),
    .merged_ready   (merged_ready),
    .merged_tag     (merged_tag),
    .merged_data    (merged_data),
    .pass_in        (pass_in),
    .pass_out       (pass_out),
    .cfg_req        (cfg_req),
    .cfg_ack        (cfg_ack),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // =========================================================================
  // Clocks
  // =========================================================================
  initial begin
    forever begin
      #(CLK_PERIOD / 2);
      clk = 1'b1;
      #(CLK_PERIOD - CLK_PERIOD / 2);
      clk = 1'b0;
    end
  end

  initial begin
    #CFG_OFFSET;
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD / 2);
      cfg_clk = 1'b0;
      #(CFG_PERIOD / 2);
    end
  end

  // =========================================================================
  // Control outputs
  // =========================================================================
  localparam int CORE_CONTROLS = 7;

  logic [CORE_CONTROLS-1:0] core_controls;
  assign core_controls = {merged_valid, drain_valid, verdict_replay, verdict_valid,
                          fill_ready, store_ready, load_ready};

  function automatic string core_name(int index);
    case (index)
      0:       return "load_ready";
      1:       return "store_ready";
      2:       return "fill_ready";
      3:       return "verdict_valid";
      4:       return "verdict_replay";
      5:       return "drain_valid";
      default: return "merged_valid";
    endcase
  endfunction

  string phase = "power-up";
  int    core_left;
  int    cfg_left;
  int    core_samples;
  int    cfg_samples;
  int    unknown_samples;

  // Each window opens at the first edge of its clock after a reset ends and
  // is sampled in the middle of the cycle that follows.
  always @(negedge clk) begin
    if (core_left > 0) begin
      core_samples++;
      for (int i = 0; i < CORE_CONTROLS; i++) begin
        if ($isunknown(core_controls[i])) begin
          unknown_samples++;
          $display("UNKNOWN %s %s cycle %0d after rst_n (%0t ps) value %b", phase, core_name(i),
                   WINDOW - core_left + 1, $time, core_controls[i]);
        end
      end
      core_left--;
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_left > 0) begin
      cfg_samples++;
      if ($isunknown(cfg_ack)) begin
        unknown_samples++;
        $display("UNKNOWN %s cfg_ack cycle %0d after cfg_rst_n (%0t ps) value %b", phase,
                 WINDOW - cfg_left + 1, $time, cfg_ack);
      end
      cfg_left--;
    end
  end

  task automatic open_core_window();
    @(posedge clk);
    core_left = WINDOW;
  endtask

  task automatic open_cfg_window();
    @(posedge cfg_clk);
    cfg_left = WINDOW;
  endtask

  task automatic wait_windows();
    #1;
    wait (core_left == 0 && cfg_left == 0);
  endtask

  // =========================================================================
  // Resets
  // =========================================================================
  int rst_cycles;
  int cfg_rst_cycles;
  int rst_length;
  int cfg_rst_length;

  task automatic core_reset(int delay);
    #delay;
    rst_n = 1'b0;
    #rst_length;
    rst_n = 1'b1;
    open_core_window();
  endtask

  task automatic cfg_reset(int delay);
    #delay;
    cfg_rst_n = 1'b0;
    #cfg_rst_length;
    cfg_rst_n = 1'b1;
    open_cfg_window();
  endtask

  initial begin
    if (!$value$plusargs("rst_cycles=%d", rst_cycles) || !$value$plusargs("cfg_rst_cycles=%d", cfg_rst_cycles)) begin
      $display("ERROR reset lengths not given");
      $finish;
    end
    rst_length = rst_cycles * CLK_PERIOD;
    cfg_rst_length = cfg_rst_cycles * CFG_PERIOD;
    $display("RESET rst_n %0d clk cycles (%0d ps), cfg_rst_n %0d cfg_clk cycles (%0d ps)",
             rst_cycles, rst_length, cfg_rst_cycles, cfg_rst_length);

    // Controls idle and data unknown from the start
    load_valid = 1'b0;
    store_valid = 1'b0;
    fill_valid = 1'b0;
    drain_ready = 1'b1;
    merged_ready = 1'b1;
    cfg_req = 1'b0;
    scan_en = 1'b0;
    load_addr = 'x;
    load_tag = 'x;
    fill_tag = 'x;
    fill_data = 'x;
    store_addr = 'x;
    store_mask = 'x;
    store_data = 'x;
    pass_in = 'x;
    cfg_write = 1'bx;
    cfg_addr = 'x;
    cfg_wdata = 'x;
    scan_in = 'x;

    // Both resets from power-up, rst_n ending first. The count of unknown
    // controls before the first edge shows that the run starts from X.
    fork
      core_reset(0);
      cfg_reset(0);
      begin
        #1;
        $display("START unknown controls before the first edge: %0d of %0d",
                 $countbits({core_controls, cfg_ack}, 1'bx, 1'bz), CORE_CONTROLS + 1);
      end
    join
    wait_windows();

    // Configuration reset alone
    phase = "cfg_rst_n-alone";
    cfg_reset(3 * CLK_PERIOD + 217);
    wait_windows();

    // Core reset alone
    phase = "rst_n-alone";
    core_reset(2 * CFG_PERIOD + 389);
    wait_windows();

    // Both resets, cfg_rst_n ending first
    phase = "both-cfg-first";
    fork
      cfg_reset(1000);
      core_reset(1000 + cfg_rst_length / 2);
    join
    wait_windows();

    $display("DONE core_samples %0d cfg_samples %0d unknown %0d", core_samples, cfg_samples, unknown_samples);
    $finish;
  end

endmodule
