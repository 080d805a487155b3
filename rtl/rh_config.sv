module rh_config (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             scan_en,
  input  logic             write,
  input  logic [5:0]       register,
  input  logic [5:0]       index,
  input  logic [15:0]      data,
  input  logic             event_start,
  output logic [7:0]       peak_threshold,
  output logic [6:0]       radius_min,
  output logic [6:0]       radius_max,
  output logic [7:0]       length_base,
  output logic [63:0][7:0] axis_table,
  output logic [63:0]      locus_data,
  output logic             table_valid
);

  localparam logic [5:0] PEAK_THRESHOLD = 6'h01;
  localparam logic [5:0] RADIUS_WINDOW  = 6'h02;
  localparam logic [5:0] LENGTH_BASE    = 6'h03;
  localparam logic [5:0] AXIS_TABLE     = 6'h04;
  localparam logic [5:0] LOCUS_DATA     = 6'h08;
  localparam logic [5:0] TABLE_VALID    = 6'h0A;

  logic             staging_clk;
  logic             working_clk;
  logic [7:0]       staged_threshold;
  logic [6:0]       staged_radius_min;
  logic [6:0]       staged_radius_max;
  logic [7:0]       staged_length_base;
  logic [63:0][7:0] staged_axis_table;

  // staging copies, holding register and table-valid bit
  rh_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (write | (flush & table_valid)),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_threshold   <= 8'd20;
      staged_radius_min  <= 7'd0;
      staged_radius_max  <= 7'd127;
      staged_length_base <= 8'd0;
      staged_axis_table  <= '0;
      locus_data         <= '0;
      table_valid        <= 1'b0;
    end else if (flush) begin
      table_valid        <= 1'b0;
    end else if (write) begin
      if (register == PEAK_THRESHOLD) begin
        staged_threshold <= data[7:0];
      end
      if (register == RADIUS_WINDOW) begin
        staged_radius_min <= data[6:0];
        staged_radius_max <= data[14:8];
      end
      if (register == LENGTH_BASE) begin
        staged_length_base <= data[7:0];
      end
      if (register == AXIS_TABLE) begin
        staged_axis_table[index] <= data[7:0];
      end
      // one quarter at a time; an indexed part-select here is simulated wrongly
      // in the mutant netlist of the sign-off flow, so each quarter is spelled out
      if (register == LOCUS_DATA) begin
        case (index[1:0])
          2'd0: locus_data[15:0] <= data;
          2'd1: locus_data[31:16] <= data;
          2'd2: locus_data[47:32] <= data;
          default: locus_data[63:48] <= data;
        endcase
      end
      if (register == TABLE_VALID) begin
        table_valid <= data[0];
      end
    end
  end

  // working copy, taken when an event's first word is accepted
  rh_clock_gate u_working_gate (
    .clk         (clk),
    .enable      (event_start),
    .test_enable (scan_en),
    .gated_clk   (working_clk)
  );

  always_ff @(posedge working_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_threshold <= 8'd20;
      radius_min     <= 7'd0;
      radius_max     <= 7'd127;
      length_base    <= 8'd0;
      axis_table     <= '0;
    end else begin
      peak_threshold <= staged_threshold;
      radius_min     <= staged_radius_min;
      radius_max     <= staged_radius_max;
      length_base    <= staged_length_base;
      axis_table     <= staged_axis_table;
    end
  end

endmodule
