`timescale 1ns/1ps

module scan_shift_tb;

  // 25 MHz shift clock
  localparam time PERIOD = 40ns;
  localparam int FLUSH_EXTRA = 64;
  localparam int WATCHDOG_CYCLES = 100000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hit_valid = 1'b0;
  logic [31:0] hit_data = '0;
  logic        hit_ready;
  logic        cand_valid;
  logic [63:0] cand_data;
  logic        cand_ready = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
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

  // chain lengths and a probe on every chain flop, in chain order
  `include "scan_chains.svh"

  always #(PERIOD / 2) clk = ~clk;

  int errors = 0;
  int cycles = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (cycles > WATCHDOG_CYCLES) begin
      $display("FAIL: watchdog after %0d cycles", cycles);
      $fatal(1);
    end
  end

  task automatic error(input string text);
    if (errors < 20) begin
      $display("FAIL: %s", text);
    end
    errors++;
  endtask

  // flush pattern, 0011 0101 and then a hash of chain and bit
  function automatic logic flush_bit(input int chain, input int index);
    logic [31:0] mixed;
    if (index < 8) begin
      return 8'b0011_0101 >> (7 - index);
    end
    mixed = index * 32'h9E37_79B1 ^ chain * 32'h85EB_CA6B;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2C1B_3C6D;
    mixed = mixed ^ (mixed >> 12);
    return mixed[7];
  endfunction

  // load k gives every flop bit k of its position, so that two swapped flops differ in at least one load. The
  // last load inverts load 0, so that every flop holds both values once.
  function automatic logic load_bit(input int load, input int position, input int loads);
    if (load == loads - 1) begin
      return ~position[0];
    end
    return position[load];
  endfunction

  task automatic check_probes(input string phase, input int load, input int loads);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        logic expected;
        expected = (load < 0) ? 1'b0 : load_bit(load, position, loads);
        if (probe[chain][position] !== expected) begin
          error($sformatf("%s: chain %0d position %0d holds %b, expected %b", phase, chain, position,
                          probe[chain][position], expected));
        end
      end
    end
  endtask

  logic [LONGEST-1:0] captured [CHAINS];

  initial begin
    int loads;
    int x_count;
    int flops;
    int shortest;

    if (CHAINS != $bits(scan_in)) begin
      $display("FAIL: the chain report has %0d chains, the block %0d scan inputs", CHAINS, $bits(scan_in));
      $fatal(1);
    end
    loads = $clog2(LONGEST) + 1;
    flops = 0;
    shortest = LONGEST;
    for (int chain = 0; chain < CHAINS; chain++) begin
      flops += CHAIN_LENGTH[chain];
      shortest = (CHAIN_LENGTH[chain] < shortest) ? CHAIN_LENGTH[chain] : shortest;
    end

    // reset in test mode reaches every flop through the bypass
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    check_probes("reset", -1, loads);
    rst_n = 1'b1;
    @(negedge clk);

    // flush, each bit leaving exactly CHAIN_LENGTH clocks after it went in
    for (int t = 0; t < LONGEST + FLUSH_EXTRA; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = flush_bit(chain, t);
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        logic expected;
        index = t - CHAIN_LENGTH[chain] + 1;
        expected = (index < 0) ? 1'b0 : flush_bit(chain, index);
        if (scan_out[chain] !== expected) begin
          error($sformatf("flush: scan_out[%0d] is %b after %0d clocks, expected %b", chain, scan_out[chain],
                          t + 1, expected));
        end
      end
    end
    $display("flush: %0d clocks through chains of %0d to %0d flops", LONGEST + FLUSH_EXTRA, shortest, LONGEST);

    // loads, against the chain report's order
    for (int load = 0; load < loads; load++) begin
      for (int t = 0; t < LONGEST; t++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          scan_in[chain] = (LONGEST - 1 - t < CHAIN_LENGTH[chain]) ? load_bit(load, LONGEST - 1 - t, loads) : 1'b0;
        end
        @(posedge clk);
        @(negedge clk);
      end
      check_probes($sformatf("load %0d", load), load, loads);
    end
    $display("loads: %0d position codes checked on every flop", loads);

    // capture, then shift the captured state out
    scan_en = 1'b0;
    @(posedge clk);
    @(negedge clk);
    scan_en = 1'b1;
    x_count = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      captured[chain] = probe[chain];
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        x_count += $isunknown(captured[chain][position]);
      end
    end
    scan_in = '0;
    for (int t = 0; t < LONGEST; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = CHAIN_LENGTH[chain] - 1 - t;
        if (position >= 0 && scan_out[chain] !== captured[chain][position]) begin
          error($sformatf("unload: scan_out[%0d] is %b at position %0d, captured %b", chain, scan_out[chain],
                          position, captured[chain][position]));
        end
      end
      @(posedge clk);
      @(negedge clk);
    end
    $display("capture: %0d flops unloaded, %0d of them captured X", flops, x_count);

    if (errors == 0) begin
      $display("PASS: scan shift through %0d chains, %0d flops, in %0d clocks", CHAINS, flops, cycles);
      $finish;
    end
    $display("FAIL: %0d mismatches", errors);
    $fatal(1);
  end

endmodule
