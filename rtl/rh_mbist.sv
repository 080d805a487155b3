module rh_mbist (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                start,
  output logic                busy,
  output logic [14:0]         bist_en,
  output logic                bist_read,
  output logic                bist_write,
  output logic [7:0]          bist_addr,
  output logic                bist_data,
  input  logic [7:0][15:0]    center_bank_data,
  input  logic [3:0][31:0]    axis_bank_data,
  input  logic [63:0]         locus_data,
  input  logic [1:0][31:0]    replay_data,
  output logic [14:0]         fail_map
);

  typedef enum logic [1:0] {
    IDLE,
    SETTLE,
    RUN,
    DRAIN
  } state_t;

  state_t      state;
  logic [2:0]  element;
  logic        phase;
  logic        drain_count;
  logic        check_issue;
  logic        check_compare;
  logic        expect_issue;
  logic        expect_compare;
  logic        gated_clk;
  logic        clock_enable;
  logic        running;
  logic        two_ops;
  logic        descending;
  logic        last_address;
  logic        next_descending;
  logic [2:0]  group_active;
  logic [14:0] mismatch;

  // own clock, off between tests
  assign clock_enable = start | (state != IDLE);

  rh_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // march c- elements
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  assign running         = (state == RUN);
  assign two_ops         = (element != 3'd0) & (element != 3'd5);
  assign descending      = (element == 3'd3) | (element == 3'd4);
  assign next_descending = (element == 3'd2) | (element == 3'd3);
  assign last_address    = descending ? (bist_addr == 8'h00) : (bist_addr == 8'hFF);

  assign bist_read  = running & (element != 3'd0) & !phase;
  assign bist_write = running & ((element == 3'd0) | phase);
  assign bist_data  = element[0];
  assign busy       = (state != IDLE);

  // one enable per group: histogram banks, accumulator banks, locus table and replay buffers
  assign bist_en = {{3{group_active[2]}}, {4{group_active[1]}}, {8{group_active[0]}}};

  // sequencer
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      element      <= 3'd0;
      phase        <= 1'b0;
      bist_addr    <= 8'h00;
      drain_count  <= 1'b0;
      group_active <= 3'b000;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state        <= SETTLE;
            group_active <= 3'b001;
          end
        end
        SETTLE: begin
          state <= RUN;
        end
        RUN: begin
          if (two_ops & !phase) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            if (!last_address) begin
              bist_addr <= descending ? bist_addr - 8'd1 : bist_addr + 8'd1;
            end else if (element == 3'd5) begin
              state     <= DRAIN;
              element   <= 3'd0;
              bist_addr <= 8'h00;
            end else begin
              element   <= element + 3'd1;
              bist_addr <= next_descending ? 8'hFF : 8'h00;
            end
          end
        end
        DRAIN: begin
          // two quiet cycles, so the last read is compared before the enables move
          drain_count <= !drain_count;
          if (drain_count) begin
            if (group_active[2]) begin
              state        <= IDLE;
              group_active <= 3'b000;
            end else begin
              state        <= SETTLE;
              group_active <= {group_active[1:0], 1'b0};
            end
          end
        end
      endcase
    end
  end

  // read data check
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      mismatch[bank] = expect_compare ? !(&center_bank_data[bank]) : |center_bank_data[bank];
    end
    for (int bank = 0; bank < 4; bank++) begin
      mismatch[8 + bank] = expect_compare ? !(&axis_bank_data[bank]) : |axis_bank_data[bank];
    end
    mismatch[12] = expect_compare ? !(&locus_data) : |locus_data;
    for (int buffer = 0; buffer < 2; buffer++) begin
      mismatch[13 + buffer] = expect_compare ? !(&replay_data[buffer]) : |replay_data[buffer];
    end
  end

  // a read at edge E is in the stage's data register after E+1 and is compared at E+2
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_issue    <= 1'b0;
      check_compare  <= 1'b0;
      expect_issue   <= 1'b0;
      expect_compare <= 1'b0;
      fail_map       <= '0;
    end else begin
      check_issue    <= bist_read;
      check_compare  <= check_issue;
      expect_issue   <= !element[0];
      expect_compare <= expect_issue;
      if (start & (state == IDLE)) begin
        fail_map <= '0;
      end else if (check_compare) begin
        fail_map <= fail_map | (mismatch & bist_en);
      end
    end
  end

endmodule
