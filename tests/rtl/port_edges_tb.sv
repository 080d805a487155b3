`timescale 1ns/1ps

// Edge counts at the ports, as the interface document gives them in its sections Reset and Memory test.
// Each count is the number of the rising edge of clk, counted from the first edge after the input changed, on
// which an output changes. Inputs change on falling edges. The bench prints every count and fails on any that
// differs from the expected one; +speed_grade expects the speed grade's counts.
module port_edges_tb;

  localparam time PERIOD = 7.5ns;
  localparam int LIMIT = 20000;

  // expected counts
  localparam int RESET_READY = 263;       // hit_ready first rises after rst_n rises
  localparam int REQUEST_TAKEN = 3;       // bist_done and bist_fail fall after bist_start rises
  localparam int PORT_STOP = 4;           // hit_ready falls after bist_start rises
  localparam int TEST_IDLE = 7696;        // bist_done rises, port idle with hit_ready high
  localparam int TEST_READY_LOW = 7695;   // bist_done rises, hit_ready already low (request during a readout)
  localparam int TEST_LAST_WORD = 7697;   // bist_done rises, a configuration word taken on the fourth edge
  localparam int TEST_READY = 261;        // hit_ready rises after the edge on which bist_done rises
  localparam int NEXT_EVENT = 272;        // an empty event's end-of-event word to the next event's first hit

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hit_valid = 1'b0;
  logic [31:0] hit_data = '0;
  logic        hit_ready;
  logic        cand_valid;
  logic [63:0] cand_data;
  logic        cand_ready = 1'b1;
  logic        test_mode = 1'b1;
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

  int edges = 0;
  always @(posedge clk) edges++;

  int errors = 0;
  int speed_grade = 0;

  task automatic check(input string what, input int got, input int expected);
    if (got == expected) begin
      $display("%s: edge %0d", what, got);
    end else begin
      $display("FAIL: %s: edge %0d, expected %0d", what, got, expected);
      errors++;
    end
  endtask

  // the number of the edge, counted from base, after which signal first reads value; -1 past the limit
  task automatic wait_edge(ref logic signal, input logic value, input int base, output int number);
    number = -1;
    while (edges - base < LIMIT) begin
      @(negedge clk);
      if (signal === value) begin
        number = edges - base;
        return;
      end
    end
  endtask

  // bist_start high for four cycles, then low; returns the edge count before its rise
  task automatic request(output int base);
    base = edges;
    bist_start = 1'b1;
    fork
      begin
        repeat (4) @(negedge clk);
        bist_start = 1'b0;
      end
    join_none
  endtask

  function automatic logic [31:0] config_word(input logic [5:0] register, input logic [15:0] data);
    return {2'b10, register, 8'd0, data};
  endfunction

  int base;
  int number;
  int after;

  initial begin
    if ($test$plusargs("speed_grade")) speed_grade = 1;

    // reset through the bypass, which reaches the gated registers, then the normal release
    #1ps rst_n = 1'b0;
    @(negedge clk);
    test_mode = 1'b0;
    repeat (5) @(negedge clk);
    base = edges;
    rst_n = 1'b1;
    wait_edge(hit_ready, 1'b1, base, number);
    check("hit_ready rises after rst_n rises", number, RESET_READY + speed_grade);

    // an event of no hits, whose readout finds no bin over the threshold, then a hit offered at once
    hit_data = {2'b01, 30'd0};
    hit_valid = 1'b1;
    do @(posedge clk); while (hit_ready !== 1'b1);
    base = edges;
    @(negedge clk);
    hit_data = {2'b00, 18'd0, 6'd5, 6'd5};
    do @(posedge clk); while (hit_ready !== 1'b1);
    check("next event: first hit taken after the end-of-event word", edges - base, NEXT_EVENT + speed_grade);
    @(negedge clk);
    hit_data = {2'b01, 30'd0};
    do @(posedge clk); while (hit_ready !== 1'b1);
    @(negedge clk);
    hit_valid = 1'b0;
    repeat (2000) @(negedge clk);

    // a first test, so that bist_done is high before the measured ones
    request(base);
    wait_edge(bist_done, 1'b1, base, number);
    wait_edge(hit_ready, 1'b1, base, number);
    repeat (20) @(negedge clk);

    // idle port with hit_ready high
    request(base);
    wait_edge(bist_done, 1'b0, base, number);
    check("idle port: bist_done falls after bist_start rises", number, REQUEST_TAKEN);
    if (bist_fail !== 1'b0) begin
      $display("FAIL: bist_fail is %b after the request was taken", bist_fail);
      errors++;
    end
    wait_edge(hit_ready, 1'b0, base, number);
    check("idle port: hit_ready falls after bist_start rises", number, PORT_STOP);
    wait_edge(bist_done, 1'b1, base, number);
    check("idle port: bist_done rises after bist_start rises", number, TEST_IDLE);
    after = edges;
    wait_edge(hit_ready, 1'b1, after, number);
    check("hit_ready rises after the edge on which bist_done rises", number, TEST_READY + speed_grade);

    // a rise in the clear sweep after a test starts a new test
    repeat (100) @(negedge clk);
    request(base);
    wait_edge(bist_done, 1'b0, base, number);
    check("request in the clear sweep: bist_done falls after bist_start rises", number, REQUEST_TAKEN);
    wait_edge(bist_done, 1'b1, base, number);
    wait_edge(hit_ready, 1'b1, base, number);
    repeat (20) @(negedge clk);

    // request during the readout of an empty event, with hit_ready already low
    hit_data = {2'b01, 30'd0};
    hit_valid = 1'b1;
    // the word is taken on the first edge with hit_ready high
    do @(posedge clk); while (hit_ready !== 1'b1);
    @(negedge clk);
    hit_valid = 1'b0;
    repeat (50) @(negedge clk);
    if (hit_ready !== 1'b0) begin
      $display("FAIL: hit_ready high during the readout");
      errors++;
    end
    request(base);
    wait_edge(bist_done, 1'b0, base, number);
    check("during a readout: bist_done falls after bist_start rises", number, REQUEST_TAKEN);
    wait_edge(bist_done, 1'b1, base, number);
    check("during a readout: bist_done rises after bist_start rises", number, TEST_READY_LOW);
    wait_edge(hit_ready, 1'b1, base, number);
    repeat (20) @(negedge clk);

    // threshold words one a cycle until hit_ready falls; the last is taken on the fourth edge
    hit_data = config_word(6'h01, 16'd40);
    hit_valid = 1'b1;
    request(base);
    wait_edge(hit_ready, 1'b0, base, number);
    check("word stream: hit_ready falls after bist_start rises", number, PORT_STOP);
    hit_valid = 1'b0;
    wait_edge(bist_done, 1'b1, base, number);
    check("word stream: bist_done rises after bist_start rises", number, TEST_LAST_WORD);

    if (errors == 0) begin
      $display("PASS: port edges");
    end else begin
      $display("FAIL: port edges, %0d errors", errors);
      $error("port edges");
    end
    $finish;
  end

endmodule
