`timescale 1ns/1ps

module xprop_tb;

  localparam time PERIOD = 7.5ns;
  localparam int RESET_CYCLES = 5;
  localparam int IDLE_CYCLES = 300;
  localparam int EVENTS = 2;
  localparam int WATCHDOG_CYCLES = 40000;
  // the release passes two synchronizer stages, so outputs are checked after the third edge that follows it
  localparam int FIRST_CHECKED_EDGE = 3;

  localparam logic [5:0] REG_THRESHOLD = 6'h01;
  localparam logic [5:0] REG_LOCUS_DATA = 6'h08;
  localparam logic [5:0] REG_LOCUS_WRITE = 6'h09;
  localparam logic [5:0] REG_TABLE_VALID = 6'h0A;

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

  always #(PERIOD / 2) clk = ~clk;

  int errors = 0;
  int cycles = 0;
  int edges_after_reset = 0;
  int words_out = 0;
  int events_out = 0;
  int scan_out_unknown = 0;

  task automatic error(input string text);
    if (errors < 20) begin
      $display("FAIL: cycle %0d: %s", cycles, text);
    end
    errors++;
  endtask

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (rst_n === 1'b1) begin
      edges_after_reset <= edges_after_reset + 1;
    end
    if (cycles > WATCHDOG_CYCLES) begin
      $display("FAIL: watchdog after %0d cycles, %0d of %0d events out", cycles, events_out, EVENTS);
      $fatal(1);
    end
  end

  // outputs are sampled between edges. scan_out shows a functional flop in this mode, which may hold SRAM read
  // data, so its unknown cycles are only counted.
  always @(negedge clk) begin
    if (rst_n === 1'b1 && edges_after_reset >= FIRST_CHECKED_EDGE) begin
      if ($isunknown({hit_ready, cand_valid, bist_done, bist_fail})) begin
        error($sformatf("hit_ready %b cand_valid %b bist_done %b bist_fail %b", hit_ready, cand_valid, bist_done,
                        bist_fail));
      end
      if (cand_valid === 1'b1 && $isunknown(cand_data)) begin
        error($sformatf("cand_data %h while cand_valid", cand_data));
      end
      if (cand_valid === 1'b1 && cand_ready) begin
        $display("cycle %0d: candidate word %h", cycles, cand_data);
        words_out++;
        events_out += cand_data[62];
      end
      scan_out_unknown += $isunknown(scan_out);
    end
  end

  // hit_ready is read between edges, before the edge that takes the word
  task automatic send(input logic [31:0] word);
    logic taken;
    hit_valid = 1'b1;
    hit_data = word;
    do begin
      taken = hit_ready === 1'b1;
      @(negedge clk);
    end while (!taken);
    hit_valid = 1'b0;
    hit_data = '0;
  endtask

  function automatic logic [31:0] config_word(input logic [5:0] register, input logic [7:0] index,
                                              input logic [15:0] data);
    return {2'b10, register, index, data};
  endfunction

  function automatic logic [31:0] hit_word(input int row, input int column);
    return {2'b00, 18'd0, 6'(row), 6'(column)};
  endfunction

  // a small locus, the same in every region
  function automatic logic [15:0] locus_point(input int point);
    int dx;
    int dy;
    dx = (point % 4) * 2 - 3;
    dy = 6 - (point / 8);
    return {8'(dy), 8'(dx)};
  endfunction

  initial begin
    // from X with reset asserted, then released between edges
    repeat (RESET_CYCLES) @(negedge clk);
    #(PERIOD / 4) rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);

    // event 0 without a table
    send(config_word(REG_THRESHOLD, 8'd0, 16'd3));
    send(hit_word(20, 20));
    send(hit_word(21, 30));
    send(hit_word(40, 11));
    send(32'h4000_0000);

    // full locus table, then an event that votes
    for (int address = 0; address < 256; address++) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        send(config_word(REG_LOCUS_DATA, 8'(quarter), locus_point((address % 8) * 4 + quarter)));
      end
      send(config_word(REG_LOCUS_WRITE, 8'(address), 16'd0));
    end
    send(config_word(REG_TABLE_VALID, 8'd0, 16'd1));
    for (int step = 0; step < 12; step++) begin
      send(hit_word(32 + (step % 4) * 2 - 3, 30 + step / 2));
    end
    send(32'h4000_0000);

    wait (events_out == EVENTS);
    repeat (10) @(negedge clk);
    $display("xprop: %0d candidate words of %0d events in %0d cycles, scan_out unknown in %0d checked cycles",
             words_out, events_out, cycles, scan_out_unknown);
    if (errors == 0) begin
      $display("PASS: no unknown control output from the %0drd edge after reset", FIRST_CHECKED_EDGE);
      $finish;
    end
    $display("FAIL: %0d unknown samples", errors);
    $fatal(1);
  end

endmodule
