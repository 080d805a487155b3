diff -ru a/rtl/rh_axis_stage.sv b/rtl/rh_axis_stage.sv
--- a/rtl/rh_axis_stage.sv
+++ b/rtl/rh_axis_stage.sv
@@ -66,6 +66,9 @@
   logic [7:0]        take_addr;
   logic [3:0]        bank_take_valid;
   logic [3:0][31:0]  bank_take_data;
+  logic [3:0][3:0]   bank_byte_clamp;
+  logic [1:0][3:0]   pair_clamp;
+  logic              axis_saturated;
   logic [7:0][3:0]   result_orientation;
   logic [7:0][1:0]   result_ratio;
   logic [7:0][2:0]   result_length;
@@ -249,6 +252,7 @@
       /* verilator lint_off PINCONNECTEMPTY */
       .clamp          (),
       /* verilator lint_on PINCONNECTEMPTY */
+      .byte_clamp     (bank_byte_clamp[bank]),
       .bist_en        (bist_en[bank]),
       .bist_read      (bist_read),
       .bist_write     (bist_write),
@@ -258,6 +262,31 @@
     );
   end
 
+  // Clamps of each facing bank pair, registered once for each byte beside that byte's adders. A byte's carry
+  // settles late in the cycle and a bank's bytes lie along a 700 um channel, so one register at the mouth
+  // could not be reached in time.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      pair_clamp <= '0;
+    end else begin
+      for (int pair = 0; pair < 2; pair++) begin
+        pair_clamp[pair] <= bank_byte_clamp[2 * pair] | bank_byte_clamp[2 * pair + 1];
+      end
+    end
+  end
+
+  // clamps of the record's axis vote
+  // the stage clock runs through the search, which outlasts the registered clamp of the last vote
+  always_ff @(posedge gated_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      axis_saturated <= 1'b0;
+    end else if (accept) begin
+      axis_saturated <= 1'b0;
+    end else if (|pair_clamp) begin
+      axis_saturated <= 1'b1;
+    end
+  end
+
   // candidate words
   rh_output u_output (
     .clk            (clk),
@@ -270,6 +299,7 @@
     .partial        (record.partial),
     .overflow       (record.overflow),
     .no_table       (record.no_table),
+    .saturated      (record.saturated | axis_saturated),
     .number         (record.number),
     .count          (record.count),
     .cand_row       (record.cand_row),
diff -ru a/rtl/rh_center_stage.sv b/rtl/rh_center_stage.sv
--- a/rtl/rh_center_stage.sv
+++ b/rtl/rh_center_stage.sv
@@ -61,6 +61,8 @@
   logic [7:0][7:0]                     bank_addr;
   logic [7:0][1:0][INC_BITS-1:0]       bank_increment;
   logic [7:0][15:0]                    take_data;
+  logic [7:0]                          bank_clamp;
+  logic [3:0]                          pair_clamp;
 
   logic                                config_write;
   logic                                event_start;
@@ -235,8 +237,9 @@
       .take_valid     (),
       /* verilator lint_on PINCONNECTEMPTY */
       .take_data      (take_data[bank]),
+      .clamp          (bank_clamp[bank]),
       /* verilator lint_off PINCONNECTEMPTY */
-      .clamp          (),
+      .byte_clamp     (),
       /* verilator lint_on PINCONNECTEMPTY */
       .bist_en        (bist_en[bank]),
       .bist_read      (bist_read),
@@ -247,6 +250,17 @@
     );
   end
 
+  // clamps of each facing bank pair, registered once at the channel mouth
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      pair_clamp <= '0;
+    end else begin
+      for (int pair = 0; pair < 4; pair++) begin
+        pair_clamp[pair] <= bank_clamp[2 * pair] | bank_clamp[2 * pair + 1];
+      end
+    end
+  end
+
   // readout
   rh_peak_finder u_peak_finder (
     .clk         (clk),
@@ -256,7 +270,9 @@
     .start       (readout_start),
     .threshold   (peak_threshold),
     .swept       (swept),
+    .clamp       (|pair_clamp),
     .done        (readout_done),
+    .saturated   (event_data.saturated),
     .take_valid  (take_valid),
     .take_addr   (take_addr),
     .take_data   (take_data),
diff -ru a/rtl/rh_output.sv b/rtl/rh_output.sv
--- a/rtl/rh_output.sv
+++ b/rtl/rh_output.sv
@@ -9,6 +9,7 @@
   input  logic             partial,
   input  logic             overflow,
   input  logic             no_table,
+  input  logic             saturated,
   input  logic [7:0]       number,
   input  logic [3:0]       count,
   input  logic [7:0][5:0]  cand_row,
@@ -30,6 +31,7 @@
   logic             held_partial;
   logic             held_overflow;
   logic             held_no_table;
+  logic             held_saturated;
   logic [7:0]       held_number;
   logic [3:0]       held_count;
   logic [7:0][5:0]  held_row;
@@ -56,6 +58,7 @@
       held_partial      <= 1'b0;
       held_overflow     <= 1'b0;
       held_no_table     <= 1'b0;
+      held_saturated    <= 1'b0;
       held_number       <= 8'd0;
       held_count        <= 4'd0;
       held_row          <= '0;
@@ -70,6 +73,7 @@
       held_partial      <= partial;
       held_overflow     <= overflow;
       held_no_table     <= no_table;
+      held_saturated    <= saturated;
       held_number       <= number;
       held_count        <= count;
       held_row          <= cand_row;
@@ -88,6 +92,7 @@
 
   always_comb begin
     word        = 64'd0;
+    word[63]    = held_saturated;
     word[62]    = last;
     word[61]    = empty;
     word[60]    = held_partial;
diff -ru a/rtl/rh_peak_finder.sv b/rtl/rh_peak_finder.sv
--- a/rtl/rh_peak_finder.sv
+++ b/rtl/rh_peak_finder.sv
@@ -6,7 +6,9 @@
   input  logic             start,
   input  logic [7:0]       threshold,
   output logic             swept,
+  input  logic             clamp,
   output logic             done,
+  output logic             saturated,
   output logic             take_valid,
   output logic [7:0]       take_addr,
   input  logic [7:0][15:0] take_data,
@@ -40,6 +42,7 @@
   logic [8:0]       incoming;
   logic             evaluate;
   logic             scan_end;
+  logic             clamp_seen;
 
   logic [4:0][15:0][7:0] value;
   logic [7:0]            value_last;
@@ -145,6 +148,7 @@
       incoming    <= '0;
       evaluate    <= 1'b0;
       done        <= 1'b0;
+      saturated   <= 1'b0;
     end else if (flush) begin
       state       <= SWEEP;
       issue_index <= '0;
@@ -183,14 +187,28 @@
         end
         default: begin
           if (scan_end) begin
-            state <= IDLE;
-            done  <= 1'b1;
+            state     <= IDLE;
+            done      <= 1'b1;
+            saturated <= clamp_seen;
           end
         end
       endcase
     end
   end
 
+  // clamps of the center vote
+  // the readout ends after every add of the event has landed and before the next event votes,
+  // so the copy taken at its end belongs to this event alone
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clamp_seen <= 1'b0;
+    end else if (flush | scan_end) begin
+      clamp_seen <= 1'b0;
+    end else if (clamp) begin
+      clamp_seen <= 1'b1;
+    end
+  end
+
   // arriving word in bin order
   // the sweep and the rows below the plane shift in zeros
   assign row_in = incoming[7:2];
diff -ru a/rtl/rh_pkg.sv b/rtl/rh_pkg.sv
--- a/rtl/rh_pkg.sv
+++ b/rtl/rh_pkg.sv
@@ -9,7 +9,9 @@
   /* verilator lint_on UNUSEDSIGNAL */
 
   // one event handed from the center stage to the axis stage
+  // the flag comes first, so that the other fields keep their bit positions in the record
   typedef struct packed {
+    logic             saturated;
     logic             buffer;
     logic [9:0]       hits;
     logic             partial;
diff -ru a/rtl/rh_vote_bank.sv b/rtl/rh_vote_bank.sv
--- a/rtl/rh_vote_bank.sv
+++ b/rtl/rh_vote_bank.sv
@@ -11,6 +11,7 @@
   output logic                           take_valid,
   output logic [BYTES*8-1:0]             take_data,
   output logic                           clamp,
+  output logic [BYTES-1:0]               byte_clamp,
   input  logic                           bist_en,
   input  logic                           bist_read,
   input  logic                           bist_write,
@@ -137,6 +138,7 @@
   assign take_valid     = add_valid & add_take;
   assign take_data      = current_word;
   assign clamp          = add_valid & ~add_take & (|saturated);
+  assign byte_clamp     = {BYTES{add_valid & ~add_take}} & saturated;
   assign bist_read_data = read_word;
 
 `ifndef SYNTHESIS
