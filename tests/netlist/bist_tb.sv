`timescale 1ns/1ps

module bist_tb;

  localparam time PERIOD = 7.5ns;
  localparam int RESET_CYCLES = 5;
  localparam int SWEEP_CYCLES = 300;
  localparam int TEST_CYCLES = 10000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hit_valid = 1'b0;
  logic [31:0] hit_data = '0;
  logic        hit_ready;
  logic        cand_valid;
  logic [63:0] cand_data;
  logic        cand_ready = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        bist_start = 1'b0;
  logic        bist_done;
  logic        bist_fail;

  ring_hough dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hit_valid  (hit_valid),
    .hit_data   (hit_data),
    .hit_ready  (hit_ready),
    .cand_valid (cand_valid),
    .cand_data  (cand_data),
    .cand_ready (cand_ready),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // the macro pin that the second run holds at 0
  `include "bist_fault.svh"

  always #(PERIOD / 2) clk = ~clk;

  int errors = 0;

  // length in cycles from the rise of bist_start to that of bist_done, or -1 if it does not rise in time
  task automatic memory_test(output int length);
    bist_start = 1'b1;
    repeat (4) @(negedge clk);
    bist_start = 1'b0;
    length = 4;
    while (bist_done !== 1'b0 && length < TEST_CYCLES) begin
      @(negedge clk);
      length++;
    end
    while (bist_done !== 1'b1 && length < TEST_CYCLES) begin
      @(negedge clk);
      length++;
    end
    if (bist_done !== 1'b1) begin
      length = -1;
    end
  endtask

  task automatic expect_result(input string run, input int length, input logic fail);
    if (length < 0) begin
      $display("FAIL: %s: bist_done did not rise within %0d cycles", run, TEST_CYCLES);
      errors++;
    end else if (bist_fail !== fail) begin
      $display("FAIL: %s: bist_fail is %b after %0d cycles, expected %b", run, bist_fail, length, fail);
      errors++;
    end else begin
      $display("%s: bist_done after %0d cycles, bist_fail %b", run, length, bist_fail);
    end
  endtask

  initial begin
    int length;

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (SWEEP_CYCLES) @(negedge clk);
    if (hit_ready !== 1'b1 || bist_done !== 1'b0 || bist_fail !== 1'b0) begin
      $display("FAIL: after reset and sweep hit_ready %b bist_done %b bist_fail %b", hit_ready, bist_done, bist_fail);
      errors++;
    end

    memory_test(length);
    expect_result("clean run", length, 1'b0);

    // the sweep that follows the test, then a run with a stuck read data bit
    repeat (SWEEP_CYCLES) @(negedge clk);
    force `FAULT_NET = 1'b0;
    memory_test(length);
    expect_result({"run with ", `FAULT_NAME, " at 0"}, length, 1'b1);
    release `FAULT_NET;

    if (errors == 0) begin
      $display("PASS: memory test passes clean and fails with one stuck read data bit");
      $finish;
    end
    $fatal(1);
  end

endmodule
