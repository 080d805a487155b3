module rh_control (
  input  logic clk,
  input  logic rst_n,
  input  logic bist_request,
  input  logic output_between,
  input  logic port_empty,
  input  logic mbist_busy,
  input  logic mbist_fail,
  output logic intake_stop,
  output logic hold_output,
  output logic flush,
  output logic mbist_start,
  output logic bist_done,
  output logic bist_fail
);

  typedef enum logic [1:0] {
    IDLE        = 2'd0,
    WAIT_OUTPUT = 2'd1,
    START       = 2'd2,
    TEST        = 2'd3
  } state_t;

  state_t state;
  logic   request_last;
  logic   request_edge;

  // start edge
  assign request_edge = bist_request & !request_last;

  // stages stop from the request on, and flush through start and test
  // the flush waits until the hit port's buffer is empty and hit_ready is low, so that every word
  // taken before hit_ready fell has left the buffer and every configuration word among them was written
  assign intake_stop = (state != IDLE);
  assign hold_output = (state != IDLE);
  assign flush       = state[1];
  assign mbist_start = (state == START);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_last <= 1'b0;
    end else begin
      request_last <= bist_request;
    end
  end

  // test sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_edge) begin
            state     <= WAIT_OUTPUT;
            bist_done <= 1'b0;
            bist_fail <= 1'b0;
          end
        end
        WAIT_OUTPUT: begin
          if (output_between & port_empty) begin
            state <= START;
          end
        end
        START: begin
          state <= TEST;
        end
        TEST: begin
          if (!mbist_busy) begin
            state     <= IDLE;
            bist_done <= 1'b1;
            bist_fail <= mbist_fail;
          end
        end
      endcase
    end
  end

endmodule
