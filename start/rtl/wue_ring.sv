module wue_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_sync_n,
  input  logic        scan_en,

  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,

  output logic        access_req,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [15:0] access_wdata,
  input  logic        access_ack,
  input  logic [15:0] access_rdata,
  input  logic        access_error,
  input  logic        core_up
);

  typedef enum logic [2:0] {
    IDLE,
    COLLECT,
    ARM,
    REQUEST,
    ANSWER,
    SEND
  } state_t;

  // core side, seen through synchronizers
  logic ack;
  logic up_sync;
  logic up_q;

  wue_sync #(.WIDTH(1)) u_sync_ack (
    .clk      (ring_clk),
    .async_in (access_ack),
    .sync_out (ack)
  );

  wue_sync #(.WIDTH(1)) u_sync_up (
    .clk      (ring_clk),
    .async_in (core_up),
    .sync_out (up_sync)
  );

  // the node resets straight from its synchronizer, which sits beside it;
  // its copy of the core state resets to the in-reset value
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      up_q <= 1'b0;
    end else begin
      up_q <= up_sync;
    end
  end

  // frame position of the incoming byte
  state_t     state;
  logic [1:0] position;
  logic       taking;
  logic       start;
  logic       addressed;
  logic       take;

  assign start     = (position == 2'd0) & ring_in[7];
  assign addressed = start & !ring_in[5] & (ring_in[3:0] == 4'd0);
  assign take      = addressed & (state == IDLE);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      position <= 2'd0;
      taking   <= 1'b0;
    end else begin
      if (start || position != 2'd0) begin
        position <= position + 2'd1;
      end
      if (start) begin
        taking <= take;
      end
    end
  end

  // answer frame
  logic        write_q;
  logic        error_q;
  logic [7:0]  address_q;
  logic [15:0] data_q;
  logic [15:0] answer_q;
  logic [1:0]  send_position;
  logic        send_start;
  logic [7:0]  answer_byte;

  assign send_start = (state == ANSWER) & (position == 2'd0) & !ring_in[7];

  always_comb begin
    case (send_position)
      2'd0:    answer_byte = {1'b1, write_q, 1'b1, error_q, 4'd0};
      2'd1:    answer_byte = address_q;
      2'd2:    answer_byte = answer_q[15:8];
      default: answer_byte = answer_q[7:0];
    endcase
  end

  // pass-through register, one ring cycle of delay
  logic [7:0] pass_byte;

  always_comb begin
    if (state == SEND || send_start) begin
      pass_byte = answer_byte;
    end else if (start) begin
      if (ring_in[5]) begin
        pass_byte = ring_in;
      end else if (ring_in[3:0] != 4'd0) begin
        pass_byte = {ring_in[7:4], ring_in[3:0] - 4'd1};
      end else if (take) begin
        pass_byte = 8'h00;
      end else begin
        pass_byte = ring_in | 8'h30;
      end
    end else if (position != 2'd0 && taking) begin
      pass_byte = 8'h00;
    end else begin
      pass_byte = ring_in;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      ring_out <= 8'h00;
    end else begin
      ring_out <= pass_byte;
    end
  end

  // node gate
  logic clk_node;

  wue_clock_gate u_gate_node (
    .clk         (ring_clk),
    .enable      (!ring_rst_sync_n | take | (state != IDLE)),
    .test_enable (scan_en),
    .gated_clk   (clk_node)
  );

  // access sequence
  always_ff @(posedge clk_node) begin
    if (!ring_rst_sync_n) begin
      state         <= IDLE;
      access_req    <= 1'b0;
      send_position <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= COLLECT;
          end
        end
        COLLECT: begin
          if (position == 2'd3) begin
            state <= ARM;
          end
        end
        ARM: begin
          if (!up_q) begin
            state <= ANSWER;
          end else if (!ack) begin
            access_req <= 1'b1;
            state      <= REQUEST;
          end
        end
        REQUEST: begin
          if (!up_q || ack) begin
            access_req <= 1'b0;
            state      <= ANSWER;
          end
        end
        ANSWER: begin
          if (send_start) begin
            send_position <= 2'd1;
            state         <= SEND;
          end
        end
        default: begin
          send_position <= send_position + 2'd1;
          if (send_position == 2'd3) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // frame fields, held while the request is high
  always_ff @(posedge clk_node) begin
    if (take) begin
      write_q <= ring_in[6];
    end
    if (state == COLLECT && position == 2'd1) begin
      address_q <= ring_in;
    end
    if (state == COLLECT && position == 2'd2) begin
      data_q[15:8] <= ring_in;
    end
    if (state == COLLECT && position == 2'd3) begin
      data_q[7:0] <= ring_in;
    end
    if (state == ARM && !up_q) begin
      error_q  <= 1'b1;
      answer_q <= data_q;
    end
    if (state == REQUEST && !up_q) begin
      error_q  <= 1'b1;
      answer_q <= data_q;
    end else if (state == REQUEST && ack) begin
      error_q  <= access_error;
      answer_q <= write_q ? data_q : access_rdata;
    end
  end

  assign access_write   = write_q;
  assign access_address = address_q;
  assign access_wdata   = data_q;

endmodule
