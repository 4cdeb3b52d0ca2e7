// ---------------------------------------------------------------------------
// scan_shift_tb.sv  Scan shift bench of the top netlist
// ---------------------------------------------------------------------------
`timescale 1ns/1ps
module scan_shift_tb;
  import tsb_pkg::*;

  localparam real SHIFT_PERIOD = 10.0;
  localparam int  MAX_CYCLES   = 65536;

  // =========================================================================
  // Design under test
  // =========================================================================
  // Both clocks shift in phase and every functional input is held at 0.
  logic                  clk = 1'b0;
  logic                  cfg_clk = 1'b0;
  logic [SCAN_PORTS-1:0] scan_in = '0;
  logic [SCAN_PORTS-1:0] scan_out;

  tsb dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (1'b1),
    .load_valid     (1'b0),
    .load_ready     (),
    .load_addr      ('0),
    .load_tag       ('0),
    .verdict_valid  (),
    .verdict_tag    (),
    .verdict_mask   (),
    .verdict_replay (),
    .fill_valid     (1'b0),
    .fill_ready     (),
    .fill_tag       ('0),
    .fill_data      ('0),
    .drain_valid    (),
    .drain_ready    (1'b0),
    .drain_addr     (),
    .drain_mask     (),
    .drain_data     (),
    .store_valid    (1'b0),
    .store_ready    (),
    .store_addr     ('0),
    .store_mask     ('0),
    .store_data     ('0),
    .merged_valid   (),
    .merged_ready   (1'b0),
    .merged_tag     (),
    .merged_data    (),
    .pass_in        ('0),
    .pass_out       (),
    .cfg_req        (1'b0),
    .cfg_ack        (),
    .cfg_write      (1'b0),
    .cfg_addr       ('0),
    .cfg_wdata      ('0),
    .cfg_rdata      (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(SHIFT_PERIOD / 2) begin
    clk = ~clk;
    cfg_clk = clk;
  end

  // =========================================================================
  // Shift
  // =========================================================================
  // Each line of the stimulus file gives the scan inputs of one cycle. The
  // outputs are sampled before the inputs change, half a cycle after the
  // edge, and printed for the script to judge.
  logic [SCAN_PORTS-1:0] stimulus [MAX_CYCLES];
  string                 stimulus_file;
  int                    cycles;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("ERROR missing +stimulus or +cycles");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("ERROR %0d cycles, more than %0d", cycles, MAX_CYCLES);
      $finish;
    end

    $readmemb(stimulus_file, stimulus, 0, cycles - 1);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      $display("SCAN %0d %b", cycle, scan_out);
      scan_in = stimulus[cycle];
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
