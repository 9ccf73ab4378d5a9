// Ring node: register ring frames on ring_clk, with a handshake into the core domain.
module ring_node (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        core_rst_n_in,    // raw core reset, synchronized here

    // RING
    input  logic        ring_in_valid,
    input  logic [7:0]  ring_in_data,
    output logic        ring_out_valid,
    output logic [7:0]  ring_out_data,

    // HANDSHAKE TO THE CORE
    output logic        req,
    output logic        req_write,
    output logic [15:0] req_addr,
    output logic [31:0] req_wdata,
    input  logic        ack,              // core domain
    input  logic [31:0] ack_rdata         // stable while ack is high
);

  // Cycles are counted from the one in which byte 0 sits in the input register.
  localparam int REQUEST_AT = 7;         // byte 7 in the input register
  localparam int SEND_AT    = 15;        // byte 0 leaves 16 cycles after the edge that took it in
  localparam int ANSWER_AT  = SEND_AT + 4;
  localparam int LAST_AT    = SEND_AT + 8;

  localparam logic [7:0] STATUS_DONE    = 8'h01;
  localparam logic [7:0] STATUS_REFUSED = 8'h02;

  typedef enum logic [1:0] {
    IDLE,
    ARMED,
    REQUEST,
    RELEASE
  } handshake_t;

  logic       in_valid;
  logic [7:0] in_data;
  logic       in_valid_last;
  logic       frame_start;
  logic       busy;
  logic [4:0] cycle;
  logic       frame_whole;
  logic [7:0] frame [9];
  logic       ours;
  logic       answered;                  // the core acknowledged before byte 4 left
  logic       core_up;
  logic       ack_seen;
  handshake_t handshake;
  logic       take_request;
  logic [3:0] send_byte;
  logic [7:0] send_data;

  // SYNCHRONIZERS
  sync_2ff u_core_up (
      .clk  (ring_clk),
      .rst_n(ring_rst_n),
      .d    (core_rst_n_in),
      .q    (core_up)
  );

  sync_2ff u_ack (
      .clk  (ring_clk),
      .rst_n(ring_rst_n),
      .d    (ack),
      .q    (ack_seen)
  );

  // RING INPUT
  // A frame starts only on a rising valid, so the tail of a frame that was under way
  // when the ring reset ended is never taken as a new frame. The input registers have no
  // reset and keep sampling in reset, so a frame that starts in the first cycle after
  // the release is still seen to rise.
  always_ff @(posedge ring_clk) begin
    in_valid      <= ring_in_valid;
    in_valid_last <= in_valid;
    in_data       <= ring_in_data;
  end

  assign frame_start = in_valid & ~in_valid_last & ~busy;

  // FRAME TIMING
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      busy        <= 1'b0;
      cycle       <= '0;
      frame_whole <= 1'b0;
    end else if (frame_start) begin
      busy        <= 1'b1;
      cycle       <= 5'd1;
      frame_whole <= 1'b1;
    end else if (busy) begin
      cycle <= cycle + 5'd1;
      if (cycle <= 5'd8 && !in_valid) begin
        frame_whole <= 1'b0;
      end
      if (cycle == 5'(LAST_AT)) begin
        busy <= 1'b0;
      end
    end
  end

  // FRAME STORE
  always_ff @(posedge ring_clk) begin
    for (int index = 0; index < 9; index++) begin
      if ((frame_start && index == 0) || (busy && cycle == 5'(index))) begin
        frame[index] <= in_data;
      end
    end
    if (handshake == REQUEST && ack_seen && cycle < 5'(ANSWER_AT) && !req_write) begin
      frame[4] <= ack_rdata[7:0];
      frame[5] <= ack_rdata[15:8];
      frame[6] <= ack_rdata[23:16];
      frame[7] <= ack_rdata[31:24];
    end
  end

  // HANDSHAKE
  // Bundle registers change only while req and the synchronized ack are both low, and req
  // rises one cycle after them. A core reset too short for u_core_up to see leaves a
  // request up that the core will never take, so req is also withdrawn when byte 4 leaves
  // unanswered. The core answers any request that it took within a few core cycles.
  assign take_request = busy && cycle == 5'(REQUEST_AT) && in_valid && frame_whole && frame[0] == 8'd0;

  always_ff @(posedge ring_clk) begin
    if (take_request && handshake == IDLE && !ack_seen) begin
      req_write <= frame[1][0];
      req_addr  <= {frame[3], frame[2]};
      req_wdata <= {in_data, frame[6], frame[5], frame[4]};
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      handshake <= IDLE;
      req       <= 1'b0;
      ours      <= 1'b0;
      answered  <= 1'b0;
    end else begin
      if (frame_start) begin
        ours     <= 1'b0;
        answered <= 1'b0;
      end else if (take_request) begin
        ours <= 1'b1;
      end

      case (handshake)
        IDLE: begin
          if (take_request && !ack_seen) begin
            handshake <= ARMED;
          end
        end

        ARMED: begin
          if (core_up) begin
            req       <= 1'b1;
            handshake <= REQUEST;
          end else begin
            handshake <= IDLE;
          end
        end

        REQUEST: begin
          if (!core_up || ack_seen || cycle >= 5'(ANSWER_AT)) begin
            req       <= 1'b0;
            handshake <= RELEASE;
          end
          if (ack_seen && cycle < 5'(ANSWER_AT)) begin
            answered <= 1'b1;
          end
        end

        RELEASE: begin
          if (!ack_seen) begin
            handshake <= IDLE;
          end
        end
      endcase
    end
  end

  // RING OUTPUT
  assign send_byte = 4'(cycle - 5'(SEND_AT));

  always_comb begin
    send_data = frame[0] - 8'd1;
    for (int index = 1; index < 9; index++) begin
      if (send_byte == 4'(index)) begin
        send_data = frame[index];
      end
    end
    if (send_byte == 4'd8 && ours) begin
      send_data = answered ? STATUS_DONE : STATUS_REFUSED;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else if (busy && frame_whole && cycle >= 5'(SEND_AT) && cycle <= 5'(LAST_AT)) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= send_data;
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end
  end

endmodule
