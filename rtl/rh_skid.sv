module rh_skid #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  input  logic             admit,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic             spare_valid,
  output logic [WIDTH-1:0] spare_data,
  input  logic             out_ready
);

  logic       accept;
  logic       pop;
  logic [1:0] level_next;

  assign accept     = in_valid & in_ready;
  assign pop        = out_valid & out_ready;
  assign level_next = 2'(out_valid) + 2'(spare_valid) + 2'(accept) - 2'(pop);

  // ready is a flop, so the spare entry takes a word accepted while the head waits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready    <= 1'b0;
      out_valid   <= 1'b0;
      out_data    <= '0;
      spare_valid <= 1'b0;
      spare_data  <= '0;
    end else if (flush) begin
      in_ready    <= 1'b0;
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      in_ready <= admit & (level_next <= 2'd1);
      if (pop) begin
        out_valid   <= spare_valid | accept;
        out_data    <= spare_valid ? spare_data : in_data;
        spare_valid <= spare_valid & accept;
        if (spare_valid & accept) begin
          spare_data <= in_data;
        end
      end else if (accept) begin
        if (out_valid) begin
          spare_valid <= 1'b1;
          spare_data  <= in_data;
        end else begin
          out_valid   <= 1'b1;
          out_data    <= in_data;
        end
      end
    end
  end

endmodule
