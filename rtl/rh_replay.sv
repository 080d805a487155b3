module rh_replay (
  input  logic            clk,
  input  logic            gated_clk,
  input  logic            rst_n,
  input  logic            flush,
  input  logic            write,
  input  logic            write_buffer,
  input  logic [7:0]      write_addr,
  input  logic [31:0]     write_data,
  input  logic            read,
  input  logic            read_buffer,
  input  logic [7:0]      read_addr,
  output logic            hit_valid,
  output logic [11:0]     hit,
  output logic            capture_active,
  input  logic [1:0]      bist_en,
  input  logic            bist_read,
  input  logic            bist_write,
  input  logic [7:0]      bist_addr,
  input  logic            bist_data,
  output logic [1:0][31:0] read_data
);

  logic [1:0]        select_write;
  logic [1:0]        select_read;
  logic [1:0]        capture;
  logic [1:0][31:0]  macro_data;
  logic              read_pending;
  logic              pending_buffer;
  logic              hit_buffer;

  // buffer macros on the free clock, since the center stage writes at any time
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    assign select_write[buffer] = write & (write_buffer == 1'(buffer));
    assign select_read[buffer]  = read & (read_buffer == 1'(buffer)) & !select_write[buffer];

    rh_sram_1p_256x32 u_sram (
      .clk        (clk),
      .enable     (select_write[buffer] | select_read[buffer]),
      .write      (select_write[buffer]),
      .addr       (select_write[buffer] ? write_addr : read_addr),
      .write_data (write_data),
      .read_data  (macro_data[buffer]),
      .bist_en    (bist_en[buffer]),
      .bist_read  (bist_read),
      .bist_write (bist_write),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data)
    );

    // read data register at the macro, loaded after every read
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        capture[buffer]   <= 1'b0;
        read_data[buffer] <= '0;
      end else begin
        capture[buffer] <= select_read[buffer] | (bist_read & bist_en[buffer]);
        if (capture[buffer]) begin
          read_data[buffer] <= macro_data[buffer];
        end
      end
    end
  end

  assign capture_active = (|capture) | read | (bist_read & (|bist_en));

  // functional reads
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending   <= 1'b0;
      pending_buffer <= 1'b0;
      hit_valid      <= 1'b0;
      hit_buffer     <= 1'b0;
    end else begin
      read_pending <= read & !flush;
      hit_valid    <= read_pending & !flush;
      if (read) begin
        pending_buffer <= read_buffer;
      end
      if (read_pending) begin
        hit_buffer <= pending_buffer;
      end
    end
  end

  assign hit = read_data[hit_buffer][11:0];

endmodule
