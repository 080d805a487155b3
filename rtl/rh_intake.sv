module rh_intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        intake_stop,
  input  logic        hit_valid,
  input  logic        hit_ready,
  input  logic        hit_control,
  input  logic        head_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] head_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        spare_valid,
  input  logic        spare_control,
  output logic        pop,
  output logic        admit,
  input  logic        lanes_ready,
  input  logic        lanes_credit,
  input  logic        lanes_idle,
  output logic        start,
  output logic        write_request,
  input  logic        write_grant,
  input  logic        scatter_idle,
  input  logic        table_valid,
  output logic        config_write,
  output logic        event_start,
  input  logic        swept,
  output logic        readout_start,
  input  logic        readout_done,
  output logic        event_valid,
  input  logic        event_ready,
  output logic        buffer,
  output logic [9:0]  hits,
  output logic        partial,
  output logic        overflow,
  output logic        no_table,
  output logic [7:0]  number,
  output logic        replay_write,
  output logic [7:0]  replay_addr,
  output logic [31:0] replay_data
);

  // event_valid is the top state bit
  typedef enum logic [2:0] {
    IDLE    = 3'b000,
    OPEN    = 3'b001,
    DRAIN   = 3'b010,
    READOUT = 3'b011,
    OFFER   = 3'b100
  } state_t;

  localparam logic [5:0] LOCUS_WRITE = 6'h09;

  state_t state;
  logic   gate_open;
  logic   gate_open_next;
  logic   head_hit;
  logic   head_end;
  logic   head_config;
  logic   head_reserved;
  logic   take_hit;
  logic   take_end;
  logic   handover;
  logic   head_blocks;
  logic   spare_blocks;
  logic   accept_event_word;
  logic [11:0] hit_position;
  logic [11:0] replay_position;

  // word at the head of the skid buffer
  assign head_hit      = head_valid & (head_data[31:30] == 2'b00);
  assign head_end      = head_valid & (head_data[31:30] == 2'b01);
  assign head_config   = head_valid & (head_data[31:30] == 2'b10);
  assign head_reserved = head_valid & (head_data[31:30] == 2'b11);
  assign hit_position  = head_data[11:0];

  assign gate_open     = (state == IDLE) | (state == OPEN);
  assign start         = gate_open & head_hit & table_valid & lanes_ready;
  assign take_hit      = gate_open & head_hit & (~table_valid | lanes_ready);
  assign take_end      = gate_open & head_end;
  assign write_request = head_config & (head_data[29:24] == LOCUS_WRITE);
  assign config_write  = head_config & (head_data[29:24] != LOCUS_WRITE);
  assign pop           = take_hit | take_end | config_write | (write_request & write_grant) | head_reserved;
  assign event_start   = (state == IDLE) & (take_hit | take_end);
  assign readout_start = (state == DRAIN) & lanes_idle & scatter_idle;
  assign handover      = (state == OFFER) & event_ready;
  assign event_valid   = state[2];

  // hit_ready credit
  // an event word is taken only into an empty skid buffer and only when the lanes will be free for it,
  // so a voting hit starts reading the table in the cycle after it is accepted
  assign accept_event_word = hit_valid & hit_ready & ~hit_control;
  assign head_blocks       = head_valid & ~head_data[31] & ~pop;
  assign spare_blocks      = spare_valid & ~spare_control;
  assign gate_open_next    = (gate_open & ~take_end) | handover;
  assign admit             = ~intake_stop & ~flush & swept & gate_open_next & lanes_credit & ~accept_event_word & ~head_blocks & ~spare_blocks;

  // event framing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state    <= IDLE;
      buffer   <= 1'b0;
      number   <= '0;
      partial  <= 1'b1;
      hits     <= '0;
      overflow <= 1'b0;
      no_table <= 1'b0;
    end else if (flush) begin
      state    <= IDLE;
      buffer   <= 1'b0;
      number   <= '0;
      partial  <= 1'b1;
      hits     <= '0;
      overflow <= 1'b0;
      no_table <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take_end) begin
            state <= DRAIN;
          end else if (take_hit) begin
            state <= OPEN;
          end
        end
        OPEN: begin
          if (take_end) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (readout_start) begin
            state <= READOUT;
          end
        end
        READOUT: begin
          if (readout_done) begin
            state <= OFFER;
          end
        end
        default: begin
          if (event_ready) begin
            state <= IDLE;
          end
        end
      endcase
      if (take_hit) begin
        hits     <= hits + 10'(hits != 10'd1023);
        overflow <= overflow | (hits[9:8] != 2'd0);
        no_table <= no_table | ~table_valid;
      end
      if (handover) begin
        buffer   <= ~buffer;
        number   <= number + 1'b1;
        partial  <= 1'b0;
        hits     <= '0;
        overflow <= 1'b0;
        no_table <= 1'b0;
      end
    end
  end

  // replay buffer write, the first 256 hits of the event
  // the axis stage reads only the row and column, so the ignored bits are not stored
  assign replay_data = {20'd0, replay_position};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_write    <= 1'b0;
      replay_addr     <= '0;
      replay_position <= '0;
    end else if (flush) begin
      replay_write <= 1'b0;
    end else begin
      replay_write <= take_hit & (hits[9:8] == 2'd0);
      if (take_hit) begin
        replay_addr     <= hits[7:0];
        replay_position <= hit_position;
      end
    end
  end

endmodule
