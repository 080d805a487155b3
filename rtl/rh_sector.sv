module rh_sector (
  input  logic [5:0] run,
  input  logic [5:0] rise,
  input  logic       east,
  output logic [3:0] direction
);

  logic [13:0] run_scaled;
  logic [13:0] rise_scaled;
  logic [6:0]  tests;
  logic [2:0]  sector;

  assign run_scaled = {run, 8'd0};
  assign rise_scaled  = {rise, 8'd0};

  // tangent steps of 11.25 degrees in 8-bit fixed point
  assign tests[0] = rise_scaled >= 14'(run * 8'd51);
  assign tests[1] = rise_scaled >= 14'(run * 8'd106);
  assign tests[2] = rise_scaled >= 14'(run * 8'd171);
  assign tests[3] = rise >= run;
  assign tests[4] = 14'(rise * 8'd171) >= run_scaled;
  assign tests[5] = 14'(rise * 8'd106) >= run_scaled;
  assign tests[6] = 14'(rise * 8'd51) >= run_scaled;

  // the tests form a thermometer code, so the count is its length
  assign sector[2] = tests[3];
  assign sector[1] = tests[5] | (tests[1] & !tests[3]);
  assign sector[0] = tests[6] | (tests[4] & !tests[5]) | (tests[2] & !tests[3]) | (tests[0] & !tests[1]);

  // the western quadrant counts back from 15
  assign direction = east ? {1'b0, sector} : {1'b1, ~sector};

endmodule
