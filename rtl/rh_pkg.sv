package rh_pkg;

  // bank of a center bin; the hash spreads tilted loci over the banks
  // callers pass the whole column, of which the bank takes the low three bits
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [2:0] center_bank(input logic [5:0] row, input logic [5:0] column);
    center_bank = column[2:0] ^ {row[0], row[2], row[1]} ^ row[5:3];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // one event handed from the center stage to the axis stage
  typedef struct packed {
    logic             buffer;
    logic [9:0]       hits;
    logic             partial;
    logic             overflow;
    logic             no_table;
    logic [7:0]       number;
    logic [3:0]       count;
    logic [7:0][5:0]  cand_row;
    logic [7:0][5:0]  cand_column;
    logic [7:0][7:0]  cand_votes;
    logic [6:0]       radius_min;
    logic [6:0]       radius_max;
    logic [7:0]       length_base;
    logic [63:0][7:0] axis_table;
  } event_t;

endpackage
