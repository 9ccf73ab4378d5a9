// Stroke setup: endpoints and width to the list entry of a stroke.
module stroke_setup (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // FROM FETCH
    input  logic         seg_valid,
    output logic         seg_ready,
    input  logic [15:0]  seg_x0,
    input  logic [15:0]  seg_y0,
    input  logic [15:0]  seg_x1,
    input  logic [15:0]  seg_y1,
    input  logic [11:0]  seg_width,
    input  logic [5:0]   frame_stripes_m1,

    // TO SORTER
    output logic         stroke_valid,
    input  logic         stroke_ready,
    output logic [111:0] stroke_entry,
    output logic [5:0]   stroke_bucket,

    // COUNTS
    output logic         drop_degenerate,
    output logic         drop_outside,
    output logic         setup_idle
);

  // Seventeen slots of two cycles each. In phase 0 a slot works on its own registers, and in
  // phase 1 it hands its result to the next slot. All slots move together.
  localparam int LAST = 16;

  // STEP FUNCTIONS
  typedef struct packed {
    logic [15:0] remainder;
    logic        bit_out;
  } divide_state_t;

  typedef struct packed {
    logic [17:0] remainder;
    logic [16:0] root;
  } root_state_t;

  // Restoring division step
  function automatic divide_state_t divide_step(input logic [15:0] remainder, input logic dividend_bit,
                                                 input logic [15:0] divisor);
    logic [16:0] trial;
    logic [17:0] difference;
    trial      = {remainder, dividend_bit};
    difference = {1'b0, trial} - {2'b00, divisor};
    if (difference[17]) begin
      divide_step = '{remainder: trial[15:0], bit_out: 1'b0};
    end else begin
      divide_step = '{remainder: difference[15:0], bit_out: 1'b1};
    end
  endfunction

  // Square root digit
  function automatic root_state_t root_step(input logic [17:0] remainder, input logic [16:0] root,
                                            input logic [1:0] pair);
    logic [19:0] trial;
    logic [20:0] difference;
    trial      = {remainder, pair};
    difference = {1'b0, trial} - {2'b00, root, 2'b01};
    if (difference[20]) begin
      root_step = '{remainder: trial[17:0], root: {root[15:0], 1'b0}};
    end else begin
      root_step = '{remainder: difference[17:0], root: {root[15:0], 1'b1}};
    end
  endfunction

  function automatic logic [13:0] clip(input logic signed [15:0] value);
    if (value < 0) begin
      clip = 14'd0;
    end else if (value > 16'sd16383) begin
      clip = 14'd16383;
    end else begin
      clip = value[13:0];
    end
  endfunction

  // CONTROL
  logic            phase;
  logic [LAST:0]   slot_valid;
  logic            stall;
  logic            advance;
  logic            pipe_enable;
  logic            pipe_clk;
  logic            degenerate;
  logic            outside;
  logic [108:0]    entry;

  assign stall       = phase & slot_valid[LAST] & stroke_valid & ~stroke_ready;
  assign advance     = phase & ~stall;
  assign seg_ready   = advance;
  assign pipe_enable = (|slot_valid | seg_valid) & ~stall;
  assign setup_idle  = ~|slot_valid & ~stroke_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase           <= 1'b0;
      slot_valid      <= '0;
      stroke_valid    <= 1'b0;
      drop_degenerate <= 1'b0;
      drop_outside    <= 1'b0;
    end else begin
      phase           <= stall | ~phase;
      drop_degenerate <= advance & slot_valid[0] & degenerate;
      drop_outside    <= advance & slot_valid[LAST] & outside;
      if (advance) begin
        slot_valid <= {slot_valid[LAST-1:1], slot_valid[0] & ~degenerate, seg_valid};
      end
      if (advance & slot_valid[LAST] & ~outside) begin
        stroke_valid <= 1'b1;
      end else if (stroke_ready) begin
        stroke_valid <= 1'b0;
      end
    end
  end

  // The datapath registers hold through a stall only because the gate is off then.
  clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (pipe_enable),
      .test_enable(scan_en),
      .gated_clk  (pipe_clk)
  );

  // SLOT 0: ORDER, DIFFERENCES
  // The endpoint registers take the stream's order and are put top first in phase 0.
  logic signed [15:0] s0_x0;
  logic signed [15:0] s0_y0;
  logic signed [15:0] s0_x1;
  logic signed [15:0] s0_y1;
  logic [11:0]        s0_width;
  logic [15:0]        s0_adx;
  logic [15:0]        s0_dy;
  logic               s0_dx_negative;

  logic               swap;
  logic signed [16:0] delta_x;
  logic signed [16:0] delta_y;
  logic [16:0]        magnitude_x;
  logic [16:0]        magnitude_y;

  always_comb begin
    swap        = (s0_y0 > s0_y1) | ((s0_y0 == s0_y1) & (s0_x0 > s0_x1));
    delta_x     = 17'(s0_x1) - 17'(s0_x0);
    delta_y     = 17'(s0_y1) - 17'(s0_y0);
    magnitude_x = delta_x[16] ? -delta_x : delta_x;
    magnitude_y = delta_y[16] ? -delta_y : delta_y;
  end

  always_ff @(posedge pipe_clk) begin
    if (phase) begin
      s0_x0    <= seg_x0;
      s0_y0    <= seg_y0;
      s0_x1    <= seg_x1;
      s0_y1    <= seg_y1;
      s0_width <= seg_width;
    end else begin
      s0_x0 <= swap ? s0_x1 : s0_x0;
      s0_y0 <= swap ? s0_y1 : s0_y0;
      s0_x1 <= swap ? s0_x0 : s0_x1;
      s0_y1 <= swap ? s0_y0 : s0_y1;
    end
    s0_adx         <= magnitude_x[15:0];
    s0_dy          <= magnitude_y[15:0];
    s0_dx_negative <= swap ? (delta_x > 0) : delta_x[16];
  end

  // Squares, class, first slope bit
  logic [31:0]   s0_square_x;
  logic [31:0]   s0_square_y;
  logic          s0_flat;
  logic          s0_x_major;
  divide_state_t s0_slope_step;

  always_comb begin
    s0_square_x   = s0_adx * s0_adx;
    s0_square_y   = s0_dy * s0_dy;
    s0_flat       = (s0_dy == 16'd0) | ({10'd0, s0_adx} >= {s0_dy, 10'd0});
    s0_x_major    = s0_adx > s0_dy;
    degenerate    = (s0_width == 12'd0) | ((s0_adx == 16'd0) & (s0_dy == 16'd0));
    s0_slope_step = divide_step({10'd0, s0_adx[15:10]}, s0_adx[9], s0_dy);
  end

  // SLOT 1: RADICAND
  // The slope divides adx * 1024 by dy from slot 0 to slot 10, one bit a cycle. Its dividend
  // bits are adx[9:0] and then zeros. The far endpoint travels as adx, dy and the sign of dx
  // from here to slot 14, which builds it again, to save 32 bits in each slot.
  logic signed [15:0] s1_xa;
  logic signed [15:0] s1_ya;
  logic [11:0]        s1_width;
  logic [15:0]        s1_adx;
  logic [15:0]        s1_dy;
  logic               s1_dx_negative;
  logic               s1_flat;
  logic               s1_x_major;
  logic [31:0]        s1_square_x;
  logic [31:0]        s1_square_y;
  logic [32:0]        s1_radicand;
  logic [15:0]        s1_slope_remainder;
  logic [1:0]         s1_slope_quotient;
  logic [1:0]         s1_slope_dividend;

  divide_state_t      s1_slope_step;
  root_state_t        s1_root_a;
  root_state_t        s1_root_b;
  root_state_t        s1_root_c;

  always_comb begin
    s1_slope_step = divide_step(s1_slope_remainder, s1_slope_dividend[1], s1_dy);
    s1_root_a     = root_step(18'd0, 17'd0, {1'b0, s1_radicand[32]});
    s1_root_b     = root_step(s1_root_a.remainder, s1_root_a.root, s1_radicand[31:30]);
    s1_root_c     = root_step(s1_root_b.remainder, s1_root_b.root, s1_radicand[29:28]);
  end

  always_ff @(posedge pipe_clk) begin
    if (phase) begin
      s1_xa              <= s0_x0;
      s1_ya              <= s0_y0;
      s1_width           <= s0_width;
      s1_adx             <= s0_adx;
      s1_dy              <= s0_dy;
      s1_dx_negative     <= s0_dx_negative;
      s1_flat            <= s0_flat;
      s1_x_major         <= s0_x_major;
      s1_square_x        <= s0_square_x;
      s1_square_y        <= s0_square_y;
      s1_slope_remainder <= s0_slope_step.remainder;
      s1_slope_quotient  <= 2'(s0_slope_step.bit_out);
      s1_slope_dividend  <= s0_adx[8:7];
    end else begin
      s1_slope_remainder <= s1_slope_step.remainder;
      s1_slope_quotient  <= {s1_slope_quotient[0], s1_slope_step.bit_out};
      s1_slope_dividend  <= {s1_slope_dividend[0], 1'b0};
    end
    s1_radicand <= 33'(s1_square_x) + 33'(s1_square_y);
  end

  // SLOTS 2 TO 8: SQUARE ROOT AND SLOPE
  // After j root bits the remainder is at most twice the root, so it needs j + 1 bits. Slot 2
  // takes root bits 4 and 5 in its first cycle, since their remainders have at most six bits.
  logic signed [15:0] s2_xa;
  logic signed [15:0] s2_ya;
  logic [11:0]        s2_width;
  logic [15:0]        s2_adx;
  logic [15:0]        s2_dy;
  logic               s2_dx_negative;
  logic               s2_flat;
  logic               s2_x_major;
  logic [27:0]        s2_radicand;
  logic [4:0]         s2_root;
  logic [5:0]         s2_root_remainder;
  logic [15:0]        s2_slope_remainder;
  logic [3:0]         s2_slope_quotient;
  logic [1:0]         s2_slope_dividend;

  root_state_t        s2_root_a;
  root_state_t        s2_root_b;
  divide_state_t      s2_slope_step;

  always_comb begin
    s2_root_a     = root_step(18'(s2_root_remainder), 17'(s2_root), s2_radicand[27:26]);
    s2_root_b     = root_step(s2_root_a.remainder, s2_root_a.root, s2_radicand[25:24]);
    s2_slope_step = divide_step(s2_slope_remainder, s2_slope_dividend[1], s2_dy);
  end

  always_ff @(posedge pipe_clk) begin
    if (phase) begin
      s2_xa              <= s1_xa;
      s2_ya              <= s1_ya;
      s2_width           <= s1_width;
      s2_adx             <= s1_adx;
      s2_dy              <= s1_dy;
      s2_dx_negative     <= s1_dx_negative;
      s2_flat            <= s1_flat;
      s2_x_major         <= s1_x_major;
      s2_radicand        <= s1_radicand[27:0];
      s2_root            <= 5'(s1_root_c.root[2:0]);
      s2_root_remainder  <= 6'(s1_root_c.remainder[3:0]);
      s2_slope_remainder <= s1_slope_step.remainder;
      s2_slope_quotient  <= 4'({s1_slope_quotient, s1_slope_step.bit_out});
      s2_slope_dividend  <= s1_adx[6:5];
    end else begin
      s2_radicand        <= {s2_radicand[23:0], 4'd0};
      s2_root            <= s2_root_b.root[4:0];
      s2_root_remainder  <= s2_root_b.remainder[5:0];
      s2_slope_remainder <= s2_slope_step.remainder;
      s2_slope_quotient  <= {s2_slope_quotient[2:0], s2_slope_step.bit_out};
      s2_slope_dividend  <= {s2_slope_dividend[0], 1'b0};
    end
  end

  logic signed [15:0] s3_xa;
  logic signed [15:0] s3_ya;
  logic [11:0]        s3_width;
  logic [15:0]        s3_adx;
  logic [15:0]        s3_dy;
  logic               s3_dx_negative;
  logic               s3_flat;
  logic               s3_x_major;
  logic [21:0]        s3_radicand;
  logic [6:0]         s3_root;
  logic [7:0]         s3_root_remainder;
  logic [15:0]        s3_slope_remainder;
  logic [5:0]         s3_slope_quotient;
  logic [1:0]         s3_slope_dividend;

  root_state_t        s3_root_step;
  divide_state_t      s3_slope_step;

  always_comb begin
    s3_root_step  = root_step(18'(s3_root_remainder), 17'(s3_root), s3_radicand[21:20]);
    s3_slope_step = divide_step(s3_slope_remainder, s3_slope_dividend[1], s3_dy);
  end

  always_ff @(posedge pipe_clk) begin
    if (phase) begin
      s3_xa              <= s2_xa;
      s3_ya              <= s2_ya;
      s3_width           <= s2_width;
      s3_adx             <= s2_adx;
      s3_dy              <= s2_dy;
      s3_dx_negative     <= s2_dx_negative;
      s3_flat            <= s2_flat;
      s3_x_major         <= s2_x_major;
      s3_radicand        <= s2_radicand[25:4];
      s3_root            <= 7'(s2_root_a.root[5:0]);
      s3_root_remainder  <= 8'(s2_root_a.remainder[6:0]);
      s3_slope_remainder <= s2_slope_step.remainder;
      s3_slope_quotient  <= 6'({s2_slope_quotient, s2_slope_step.bit_out});
      s3_slope_dividend  <= s2_adx[4:3];
    end else begin
      s3_radicand        <= {s3_radicand[19:0], 2'd0};
      s3_root            <= s3_root_step.root[6:0];
      s3_root_remainder  <= s3_root_step.remainder[7:0];
      s3_slope_remainder <= s3_slope_step.remainder;
      s3_slope_quotient  <= {s3_slope_quotient[4:0], s3_slope_step.bit_out};
      s3_slope_dividend  <= {s3_slope_dividend[0], 1'b0};
    end
  end

  logic signed [15:0] s4_xa;
  logic signed [15:0] s4_ya;
  logic [11:0]        s4_width;
  logic [15:0]        s4_adx;
  logic [15:0]        s4_dy;
  logic               s4_dx_negative;
  logic               s4_flat;
  logic               s4_x_major;
  logic [17:0]        s4_radicand;
  logic [8:0]         s4_root;
  logic [9:0]         s4_root_remainder;
  logic [15:0]        s4_slope_remainder;
  logic [7:0]         s4_slope_quotient;
  logic [1:0]         s4_slope_dividend;

  root_state_t        s4_root_step;
  divide_state_t      s4_slope_step;

  always_comb begin
    s4_root_step  = root_step(18'(s4_root_remainder), 17'(s4_root), s4_radicand[17:16]);
    s4_slope_step = divide_step(s4_slope_remainder, s4_slope_dividend[1], s4_dy);
  end

  always_ff @(posedge pipe_clk) begin
    if (phase) begin
      s4_xa              <= s3_xa;
      s4_ya              <= s3_ya;
      s4_width           <= s3_width;
      s4_adx             <= s3_adx;
      s4_dy              <= s3_dy;
      s4_dx_negative     <= s3_dx_negative;
      s4_flat            <= s3_flat;
      s4_x_major         <= s3_x_major;
      s4_radicand        <= s3_radicand[19:2];
      s4_root            <= 9'(s3_root_step.root[7:0]);
      s4_root_remainder  <= 10'(s3_root_step.remainder[8:0]);
      s4_slope_remainder <= s3_slope_step.remainder;
      s4_slope_quotient  <= 8'({s3_slope_quotient, s3_slope_step.bit_out});
      s4_slope_dividend  <= s3_adx[2:1];
    end else begin
      s4_radicand        <= {s4_radicand[15:0], 2'd0};
      s4_root            <= s4_root_step.root[8:0];
      s4_root_remainder  <= s4_root_step.remainder[9:0];
      s4_slope_remainder <= s4_slope_step.remainder;
      s4_slope_quotient  <= {s4_slope_quotient[6:0], s4_slope_step.bit_out};
      s4_slope_dividend  <= {s4_slope_dividend[0], 1'b0};
    end
  end

  logic signed [15:0] s5_xa;
  logic signed [15:0] s5_ya;
  logic [11:0]        s5_width;
  logic [15:0]        s5_adx;
  logic [15:0]        s5_dy;
  logic               s5_dx_negative;
  logic               s5_flat;
  logic               s5_x_major;
  logic [13:0]        s5_radicand;
  logic [10:0]        s5_root;
  logic [11:0]        s5_root_remainder;
  logic [15:0]        s5_slope_remainder;
  logic [9:0]         s5_slope_quotient;
  logic               s5_slope_dividend;

  root_state_t        s5_root_step;
  divide_state_t      s5_slope_step;

  always_comb begin
    s5_root_step  = root_step(18'(s5_root_remainder), 17'(s5_root), s5_radicand[13:12]);
    s5_slope_step = divide_step(s5_slope_remainder, s5_slope_dividend, s5_dy);
  end

  always_ff @(posedge pipe_clk) begin
    if (phase) begin
      s5_xa              <= s4_xa;
      s5_ya              <= s4_ya;
      s5_width           <= s4_width;
      s5_adx             <= s4_adx;
      s5_dy              <= s4_dy;
      s5_dx_negative     <= s4_dx_negative;
      s5_flat            <= s4_flat;
      s5_x_major         <= s4_x_major;
      s5_radicand        <= s4_radicand[15:2];
      s5_root            <= 11'(s4_root_step.root[9:0]);
      s5_root_remainder  <= 12'(s4_root_step.remainder[10:0]);
      s5_slope_remainder <= s4_slope_step.remainder;
      s5_slope_quotient  <= 10'({s4_slope_quotient, s4_slope_step.bit_out});
      s5_slope_dividend  <= s4_adx[0];
    end else begin
      s5_radicand        <= {s5_radicand[11:0], 2'd0};
      s5_root            <= s5_root_step.root[10:0];
      s5_root_remainder  <= s5_root_step.remainder[11:0];
      s5_slope_remainder <= s5_slope_step.remainder;
      s5_slope_quotient  <= {s5_slope_quotient[8:0], s5_slope_step.bit_out};
      s5_slope_dividend  <= 1'b0;
    end
  end

  logic signed [15:0] s6_xa;
  logic signed [15:0] s6_ya;
  logic [11:0]        s6_width;
  logic [15:0]        s6_adx;
  logic [15:0]        s6_dy;
  logic               s6_dx_negative;
  logic               s6_flat;
  logic               s6_x_major;
  logic [9:0]         s6_radicand;
  logic [12:0]        s6_root;
  logic [13:0]        s6_root_remainder;
  logic [15:0]        s6_slope_remainder;
  logic [11:0]        s6_slope_quotient;

  root_state_t        s6_root_step;
  divide_state_t      s6_slope_step;

  always_comb begin
    s6_root_step  = root_step(18'(s6_root_remainder), 17'(s6_root), s6_radicand[9:8]);
    s6_slope_step = divide_step(s6_slope_remainder, 1'b0, s6_dy);
  end

  always_ff @(posedge pipe_clk) begin
    if (phase) begin
      s6_xa              <= s5_xa;
      s6_ya              <= s5_ya;
      s6_width           <= s5_width;
      s6_adx             <= s5_adx;
      s6_dy              <= s5_dy;
      s6_dx_negative     <= s5_dx_negative;
      s6_flat            <= s5_flat;
      s6_x_major         <= s5_x_major;
      s6_radicand        <= s5_radicand[11:2];
      s6_root            <= 13'(s5_root_step.root[11:0]);
      s6_root_remainder  <= 14'(s5_root_step.remainder[12:0]);
      s6_slope_remainder <= s5_slope_step.remainder;
      s6_slope_quotient  <= 12'({s5_slope_quotient, s5_slope_step.bit_out});
    end else begin
      s6_radicand        <= {s6_radicand[7:0], 2'd0};
      s6_root            <= s6_root_step.root[12:0];
      s6_root_remainder  <= s6_root_step.remainder[13:0];
      s6_slope_remainder <= s6_slope_step.remainder;
      s6_slope_quotient  <= {s6_slope_quotient[10:0], s6_slope_step.bit_out};
    end
  end

  logic signed [15:0] s7_xa;
  logic signed [15:0] s7_ya;
  logic [11:0]        s7_width;
  logic [15:0]        s7_adx;
  logic [15:0]        s7_dy;
  logic               s7_dx_negative;
  logic               s7_flat;
  logic               s7_x_major;
  logic [5:0]         s7_radicand;
  logic [14:0]        s7_root;
  logic [15:0]        s7_root_remainder;
  logic [15:0]        s7_slope_remainder;
  logic [13:0]        s7_slope_quotient;

  root_state_t        s7_root_step;
  divide_state_t      s7_slope_step;

  always_comb begin
    s7_root_step  = root_step(18'(s7_root_remainder), 17'(s7_root), s7_radicand[5:4]);
    s7_slope_step = divide_step(s7_slope_remainder, 1'b0, s7_dy);
  end

  always_ff @(posedge pipe_clk) begin
    if (phase) begin
      s7_xa              <= s6_xa;
      s7_ya              <= s6_ya;
      s7_width           <= s6_width;
      s7_adx             <= s6_adx;
      s7_dy              <= s6_dy;
      s7_dx_negative     <= s6_dx_negative;
      s7_flat            <= s6_flat;
      s7_x_major         <= s6_x_major;
      s7_radicand        <= s6_radicand[7:2];
      s7_root            <= 15'(s6_root_step.root[13:0]);
      s7_root_remainder  <= 16'(s6_root_step.remainder[14:0]);
      s7_slope_remainder <= s6_slope_step.remainder;
      s7_slope_quotient  <= 14'({s6_slope_quotient, s6_slope_step.bit_out});
    end else begin
      s7_radicand        <= {s7_radicand[3:0], 2'd0};
      s7_root            <= s7_root_step.root[14:0];
      s7_root_remainder  <= s7_root_step.remainder[15:0];
      s7_slope_remainder <= s7_slope_step.remainder;
      s7_slope_quotient  <= {s7_slope_quotient[12:0], s7_slope_step.bit_out};
    end
  end

  // Last root bit, W * L
  logic signed [15:0] s8_xa;
  logic signed [15:0] s8_ya;
  logic [11:0]        s8_width;
  logic [15:0]        s8_adx;
  logic [15:0]        s8_dy;
  logic               s8_dx_negative;
  logic               s8_flat;
  logic               s8_x_major;
  logic [1:0]         s8_radicand;
  logic [16:0]        s8_root;
  logic [16:0]        s8_root_remainder;
  logic [15:0]        s8_slope_remainder;
  logic [15:0]        s8_slope_quotient;

  root_state_t        s8_root_step;
  divide_state_t      s8_slope_step;
  logic [28:0]        s8_width_length;

  always_comb begin
    s8_root_step    = root_step(18'(s8_root_remainder), s8_root, s8_radicand);
    s8_slope_step   = divide_step(s8_slope_remainder, 1'b0, s8_dy);
    s8_width_length = s8_width * s8_root;
  end

  always_ff @(posedge pipe_clk) begin
    if (phase) begin
      s8_xa              <= s7_xa;
      s8_ya              <= s7_ya;
      s8_width           <= s7_width;
      s8_adx             <= s7_adx;
      s8_dy              <= s7_dy;
      s8_dx_negative     <= s7_dx_negative;
      s8_flat            <= s7_flat;
      s8_x_major         <= s7_x_major;
      s8_radicand        <= s7_radicand[3:2];
      s8_root            <= 17'(s7_root_step.root[15:0]);
      s8_root_remainder  <= s7_root_step.remainder[16:0];
      s8_slope_remainder <= s7_slope_step.remainder;
      s8_slope_quotient  <= 16'({s7_slope_quotient, s7_slope_step.bit_out});
    end else begin
      s8_root            <= s8_root_step.root;
      s8_slope_remainder <= s8_slope_step.remainder;
      s8_slope_quotient  <= {s8_slope_quotient[14:0], s8_slope_step.bit_out};
    end
  end

  // SLOTS 9 TO 16: HALF-WIDTHS
  // With E = (W * L) >> 1, hw = floor(E / dy) takes 16 quotient bits and vw = floor(E / adx)
  // takes 12, four bits behind on the same dividend bits. hw saturates exactly when
  // E >> 16 >= dy, and vw stays below 2896 for every stroke that runs along x. The slope and
  // its rounding finish in slots 9 to 11.
  logic signed [15:0] s9_xa;
  logic signed [15:0] s9_ya;
  logic [15:0]        s9_adx;
  logic [15:0]        s9_dy;
  logic               s9_dx_negative;
  logic               s9_flat;
  logic               s9_x_major;
  logic [15:0]        s9_slope_remainder;
  logic [17:0]        s9_slope_quotient;
  logic [15:0]        s9_dividend;
  logic [15:0]        s9_vw_remainder;
  logic               s9_vw_quotient;
  logic [15:0]        s9_hw_remainder;
  logic               s9_hw_quotient;
  logic               s9_saturate;

  divide_state_t      s9_slope_step;
  divide_state_t      s9_vw_step;
  divide_state_t      s9_hw_step;

  always_comb begin
    s9_slope_step = divide_step(s9_slope_remainder, 1'b0, s9_dy);
    s9_vw_step    = divide_step(s9_vw_remainder, s9_dividend[11], s9_adx);
    s9_hw_step    = divide_step(s9_hw_remainder, s9_dividend[15], s9_dy);
  end

  // The quotient and saturation registers are read only at the next edge, so they load in
  // every cycle.
  always_ff @(posedge pipe_clk) begin
    if (phase) begin
      s9_xa              <= s8_xa;
      s9_ya              <= s8_ya;
      s9_adx             <= s8_adx;
      s9_dy              <= s8_dy;
      s9_dx_negative     <= s8_dx_negative;
      s9_flat            <= s8_flat;
      s9_x_major         <= s8_x_major;
      s9_slope_remainder <= s8_slope_step.remainder;
      s9_slope_quotient  <= 18'({s8_slope_quotient, s8_slope_step.bit_out});
      s9_dividend        <= s8_width_length[16:1];
      s9_vw_remainder    <= s8_width_length[28:13];
      s9_hw_remainder    <= 16'(s8_width_length[28:17]);
    end else begin
      s9_slope_remainder <= s9_slope_step.remainder;
      s9_slope_quotient  <= {s9_slope_quotient[16:0], s9_slope_step.bit_out};
      s9_dividend        <= {s9_dividend[14:0], 1'b0};
      s9_vw_remainder    <= s9_vw_step.remainder;
      s9_hw_remainder    <= s9_hw_step.remainder;
    end
    s9_vw_quotient <= s9_vw_step.bit_out;
    s9_hw_quotient <= s9_hw_step.bit_out;
    s9_saturate    <= s9_hw_remainder >= s9_dy;
  end

  // Last slope bit, magnitude of m
  // A negative slope rounds toward minus infinity, so a remainder adds one to the magnitude.
  logic signed [15:0] s10_xa;
  logic signed [15:0] s10_ya;
  logic [15:0]        s10_adx;
  logic [15:0]        s10_dy;
  logic               s10_dx_negative;
  logic               s10_flat;
  logic               s10_x_major;
  logic               s10_saturate;
  logic [15:0]        s10_slope_remainder;
  logic [19:0]        s10_slope_quotient;
  logic [13:0]        s10_dividend;
  logic [15:0]        s10_vw_remainder;
  logic [2:0]         s10_vw_quotient;
  logic [15:0]        s10_hw_remainder;
  logic [2:0]         s10_hw_quotient;

  divide_state_t      s10_slope_step;
  divide_state_t      s10_vw_step;
  divide_state_t      s10_hw_step;
  logic [20:0]        s10_magnitude;

  always_comb begin
    s10_slope_step = divide_step(s10_slope_remainder, 1'b0, s10_dy);
    s10_vw_step    = divide_step(s10_vw_remainder, s10_dividend[9], s10_adx);
    s10_hw_step    = divide_step(s10_hw_remainder, s10_dividend[13], s10_dy);
    s10_magnitude  = 21'(s10_slope_quotient) + 21'(s10_dx_negative & (s10_slope_remainder != 16'd0));
  end

  always_ff @(posedge pipe_clk) begin
    if (phase) begin
      s10_xa              <= s9_xa;
      s10_ya              <= s9_ya;
      s10_adx             <= s9_adx;
      s10_dy              <= s9_dy;
      s10_dx_negative     <= s9_dx_negative;
      s10_flat            <= s9_flat;
      s10_x_major         <= s9_x_major;
      s10_saturate        <= s9_saturate;
      s10_slope_remainder <= s9_slope_step.remainder;
      s10_slope_quotient  <= 20'({s9_slope_quotient, s9_slope_step.bit_out});
      s10_dividend        <= s9_dividend[14:1];
      s10_vw_remainder    <= s9_vw_step.remainder;
      s10_vw_quotient     <= 3'({s9_vw_quotient, s9_vw_step.bit_out});
      s10_hw_remainder    <= s9_hw_step.remainder;
      s10_hw_quotient     <= 3'({s9_hw_quotient, s9_hw_step.bit_out});
    end else begin
      s10_slope_remainder <= s10_slope_step.remainder;
      s10_slope_quotient  <= {s10_slope_quotient[18:0], s10_slope_step.bit_out};
      s10_dividend        <= {s10_dividend[12:0], 1'b0};
      s10_vw_remainder    <= s10_vw_step.remainder;
      s10_vw_quotient     <= {s10_vw_quotient[1:0], s10_vw_step.bit_out};
      s10_hw_remainder    <= s10_hw_step.remainder;
      s10_hw_quotient     <= {s10_hw_quotient[1:0], s10_hw_step.bit_out};
    end
  end

  // Sign of m
  logic signed [15:0] s11_xa;
  logic signed [15:0] s11_ya;
  logic [15:0]        s11_adx;
  logic [15:0]        s11_dy;
  logic               s11_dx_negative;
  logic               s11_flat;
  logic               s11_x_major;
  logic               s11_saturate;
  logic [20:0]        s11_magnitude;
  logic [11:0]        s11_dividend;
  logic [15:0]        s11_vw_remainder;
  logic [4:0]         s11_vw_quotient;
  logic [15:0]        s11_hw_remainder;
  logic [4:0]         s11_hw_quotient;

  divide_state_t      s11_vw_step;
  divide_state_t      s11_hw_step;
  logic signed [20:0] s11_m;

  always_comb begin
    s11_vw_step = divide_step(s11_vw_remainder, s11_dividend[7], s11_adx);
    s11_hw_step = divide_step(s11_hw_remainder, s11_dividend[11], s11_dy);
    s11_m       = s11_flat ? 21'sd0 : s11_dx_negative ? -$signed(s11_magnitude) : $signed(s11_magnitude);
  end

  always_ff @(posedge pipe_clk) begin
    if (phase) begin
      s11_xa           <= s10_xa;
      s11_ya           <= s10_ya;
      s11_adx          <= s10_adx;
      s11_dy           <= s10_dy;
      s11_dx_negative  <= s10_dx_negative;
      s11_flat         <= s10_flat;
      s11_x_major      <= s10_x_major;
      s11_saturate     <= s10_saturate;
      s11_magnitude    <= s10_magnitude;
      s11_dividend     <= s10_dividend[12:1];
      s11_vw_remainder <= s10_vw_step.remainder;
      s11_vw_quotient  <= 5'({s10_vw_quotient, s10_vw_step.bit_out});
      s11_hw_remainder <= s10_hw_step.remainder;
      s11_hw_quotient  <= 5'({s10_hw_quotient, s10_hw_step.bit_out});
    end else begin
      s11_dividend     <= {s11_dividend[10:0], 1'b0};
      s11_vw_remainder <= s11_vw_step.remainder;
      s11_vw_quotient  <= {s11_vw_quotient[3:0], s11_vw_step.bit_out};
      s11_hw_remainder <= s11_hw_step.remainder;
      s11_hw_quotient  <= {s11_hw_quotient[3:0], s11_hw_step.bit_out};
    end
  end

  logic signed [15:0] s12_xa;
  logic signed [15:0] s12_ya;
  logic [15:0]        s12_adx;
  logic [15:0]        s12_dy;
  logic               s12_dx_negative;
  logic               s12_flat;
  logic               s12_x_major;
  logic               s12_saturate;
  logic signed [20:0] s12_m;
  logic [9:0]         s12_dividend;
  logic [15:0]        s12_vw_remainder;
  logic [6:0]         s12_vw_quotient;
  logic [15:0]        s12_hw_remainder;
  logic [6:0]         s12_hw_quotient;

  divide_state_t      s12_vw_step;
  divide_state_t      s12_hw_step;

  always_comb begin
    s12_vw_step = divide_step(s12_vw_remainder, s12_dividend[5], s12_adx);
    s12_hw_step = divide_step(s12_hw_remainder, s12_dividend[9], s12_dy);
  end

  always_ff @(posedge pipe_clk) begin
    if (phase) begin
      s12_xa           <= s11_xa;
      s12_ya           <= s11_ya;
      s12_adx          <= s11_adx;
      s12_dy           <= s11_dy;
      s12_dx_negative  <= s11_dx_negative;
      s12_flat         <= s11_flat;
      s12_x_major      <= s11_x_major;
      s12_saturate     <= s11_saturate;
      s12_m            <= s11_m;
      s12_dividend     <= s11_dividend[10:1];
      s12_vw_remainder <= s11_vw_step.remainder;
      s12_vw_quotient  <= 7'({s11_vw_quotient, s11_vw_step.bit_out});
      s12_hw_remainder <= s11_hw_step.remainder;
      s12_hw_quotient  <= 7'({s11_hw_quotient, s11_hw_step.bit_out});
    end else begin
      s12_dividend     <= {s12_dividend[8:0], 1'b0};
      s12_vw_remainder <= s12_vw_step.remainder;
      s12_vw_quotient  <= {s12_vw_quotient[5:0], s12_vw_step.bit_out};
      s12_hw_remainder <= s12_hw_step.remainder;
      s12_hw_quotient  <= {s12_hw_quotient[5:0], s12_hw_step.bit_out};
    end
  end

  logic signed [15:0] s13_xa;
  logic signed [15:0] s13_ya;
  logic [15:0]        s13_adx;
  logic [15:0]        s13_dy;
  logic               s13_dx_negative;
  logic               s13_flat;
  logic               s13_x_major;
  logic               s13_saturate;
  logic signed [20:0] s13_m;
  logic [7:0]         s13_dividend;
  logic [15:0]        s13_vw_remainder;
  logic [8:0]         s13_vw_quotient;
  logic [15:0]        s13_hw_remainder;
  logic [8:0]         s13_hw_quotient;

  divide_state_t      s13_vw_step;
  divide_state_t      s13_hw_step;

  always_comb begin
    s13_vw_step = divide_step(s13_vw_remainder, s13_dividend[3], s13_adx);
    s13_hw_step = divide_step(s13_hw_remainder, s13_dividend[7], s13_dy);
  end

  always_ff @(posedge pipe_clk) begin
    if (phase) begin
      s13_xa           <= s12_xa;
      s13_ya           <= s12_ya;
      s13_adx          <= s12_adx;
      s13_dy           <= s12_dy;
      s13_dx_negative  <= s12_dx_negative;
      s13_flat         <= s12_flat;
      s13_x_major      <= s12_x_major;
      s13_saturate     <= s12_saturate;
      s13_m            <= s12_m;
      s13_dividend     <= s12_dividend[8:1];
      s13_vw_remainder <= s12_vw_step.remainder;
      s13_vw_quotient  <= 9'({s12_vw_quotient, s12_vw_step.bit_out});
      s13_hw_remainder <= s12_hw_step.remainder;
      s13_hw_quotient  <= 9'({s12_hw_quotient, s12_hw_step.bit_out});
    end else begin
      s13_dividend     <= {s13_dividend[6:0], 1'b0};
      s13_vw_remainder <= s13_vw_step.remainder;
      s13_vw_quotient  <= {s13_vw_quotient[7:0], s13_vw_step.bit_out};
      s13_hw_remainder <= s13_hw_step.remainder;
      s13_hw_quotient  <= {s13_hw_quotient[7:0], s13_hw_step.bit_out};
    end
  end

  logic signed [15:0] s14_xa;
  logic signed [15:0] s14_ya;
  logic [15:0]        s14_adx;
  logic [15:0]        s14_dy;
  logic               s14_dx_negative;
  logic               s14_flat;
  logic               s14_x_major;
  logic               s14_saturate;
  logic signed [20:0] s14_m;
  logic [5:0]         s14_dividend;
  logic [15:0]        s14_vw_remainder;
  logic [10:0]        s14_vw_quotient;
  logic [15:0]        s14_hw_remainder;
  logic [10:0]        s14_hw_quotient;

  divide_state_t      s14_vw_step;
  divide_state_t      s14_hw_step;
  logic signed [15:0] s14_xb;
  logic signed [15:0] s14_yb;

  always_comb begin
    s14_vw_step = divide_step(s14_vw_remainder, s14_dividend[1], s14_adx);
    s14_hw_step = divide_step(s14_hw_remainder, s14_dividend[5], s14_dy);
  end

  // Far endpoint
  always_comb begin
    s14_xb = s14_dx_negative ? s14_xa - s14_adx : s14_xa + s14_adx;
    s14_yb = s14_ya + s14_dy;
  end

  always_ff @(posedge pipe_clk) begin
    if (phase) begin
      s14_xa           <= s13_xa;
      s14_ya           <= s13_ya;
      s14_adx          <= s13_adx;
      s14_dy           <= s13_dy;
      s14_dx_negative  <= s13_dx_negative;
      s14_flat         <= s13_flat;
      s14_x_major      <= s13_x_major;
      s14_saturate     <= s13_saturate;
      s14_m            <= s13_m;
      s14_dividend     <= s13_dividend[6:1];
      s14_vw_remainder <= s13_vw_step.remainder;
      s14_vw_quotient  <= 11'({s13_vw_quotient, s13_vw_step.bit_out});
      s14_hw_remainder <= s13_hw_step.remainder;
      s14_hw_quotient  <= 11'({s13_hw_quotient, s13_hw_step.bit_out});
    end else begin
      s14_dividend     <= {s14_dividend[4:0], 1'b0};
      s14_vw_remainder <= s14_vw_step.remainder;
      s14_vw_quotient  <= {s14_vw_quotient[9:0], s14_vw_step.bit_out};
      s14_hw_remainder <= s14_hw_step.remainder;
      s14_hw_quotient  <= {s14_hw_quotient[9:0], s14_hw_step.bit_out};
    end
  end

  // Rows, clipped to the frame
  logic signed [15:0] s15_xa;
  logic signed [15:0] s15_ya;
  logic signed [15:0] s15_xb;
  logic signed [15:0] s15_yb;
  logic [15:0]        s15_dy;
  logic               s15_dx_negative;
  logic               s15_flat;
  logic               s15_x_major;
  logic               s15_saturate;
  logic signed [20:0] s15_m;
  logic [3:0]         s15_dividend;
  logic [11:0]        s15_vw;
  logic [15:0]        s15_hw_remainder;
  logic [12:0]        s15_hw_quotient;
  logic [11:0]        s15_r_top;
  logic signed [13:0] s15_r_bot;

  divide_state_t      s15_hw_step;
  logic [11:0]        s15_band;
  logic signed [17:0] s15_low_sum;
  logic signed [17:0] s15_high_sum;
  logic signed [13:0] s15_r_first;
  logic signed [13:0] s15_r_last;
  logic signed [13:0] s15_row_limit;

  always_comb begin
    s15_hw_step   = divide_step(s15_hw_remainder, s15_dividend[3], s15_dy);
    s15_band      = s15_x_major ? s15_vw : 12'd0;
    s15_low_sum   = 18'(s15_ya) + 18'sd7 - 18'(s15_band);
    s15_high_sum  = 18'(s15_yb) - 18'sd9 + 18'(s15_band);
    s15_r_first   = 14'(s15_low_sum >>> 4);
    s15_r_last    = 14'(s15_high_sum >>> 4);
    s15_row_limit = 14'({frame_stripes_m1, 4'hF});
  end

  always_ff @(posedge pipe_clk) begin
    if (phase) begin
      s15_xa           <= s14_xa;
      s15_ya           <= s14_ya;
      s15_xb           <= s14_xb;
      s15_yb           <= s14_yb;
      s15_dy           <= s14_dy;
      s15_dx_negative  <= s14_dx_negative;
      s15_flat         <= s14_flat;
      s15_x_major      <= s14_x_major;
      s15_saturate     <= s14_saturate;
      s15_m            <= s14_m;
      s15_dividend     <= s14_dividend[4:1];
      s15_vw           <= {s14_vw_quotient, s14_vw_step.bit_out};
      s15_hw_remainder <= s14_hw_step.remainder;
      s15_hw_quotient  <= 13'({s14_hw_quotient, s14_hw_step.bit_out});
    end else begin
      s15_dividend     <= {s15_dividend[2:0], 1'b0};
      s15_hw_remainder <= s15_hw_step.remainder;
      s15_hw_quotient  <= {s15_hw_quotient[11:0], s15_hw_step.bit_out};
    end
    s15_r_top <= s15_r_first[13] ? 12'd0 : s15_r_first[11:0];
    s15_r_bot <= (s15_r_last > s15_row_limit) ? s15_row_limit : s15_r_last;
  end

  // Caps, outside test, row offset
  // Ten bits of r_top make the offset, since a kept stroke has r_top <= 1023.
  logic signed [15:0] s15_x_low;
  logic signed [15:0] s15_x_high;
  logic [13:0]        s15_cap_lo;
  logic [13:0]        s15_cap_hi;
  logic signed [16:0] s15_offset;
  logic               s15_outside;

  always_comb begin
    s15_x_low   = s15_dx_negative ? s15_xb : s15_xa;
    s15_x_high  = s15_dx_negative ? s15_xa : s15_xb;
    s15_cap_lo  = s15_x_major ? clip(s15_x_low) : 14'd0;
    s15_cap_hi  = s15_x_major ? clip(s15_x_high) : 14'd16383;
    s15_offset  = $signed({3'b000, s15_r_top[9:0], 4'd8}) - 17'(s15_ya);
    s15_outside = ($signed({2'b00, s15_r_top}) > s15_r_bot) | (s15_cap_lo >= s15_cap_hi);
  end

  // SLOT 16: CENTRE AT THE TOP ROW, LAST HALF-WIDTH BITS
  logic signed [15:0] s16_xa;
  logic signed [20:0] s16_m;
  logic signed [16:0] s16_offset;
  logic [13:0]        s16_cap_lo;
  logic [13:0]        s16_cap_hi;
  logic [9:0]         s16_r_top;
  logic [9:0]         s16_r_bot;
  logic               s16_outside;
  logic [15:0]        s16_dy;
  logic               s16_flat;
  logic               s16_saturate;
  logic [1:0]         s16_dividend;
  logic [15:0]        s16_hw_remainder;
  logic [14:0]        s16_hw_quotient;
  logic signed [37:0] s16_product;

  divide_state_t      s16_hw_step;
  logic [15:0]        s16_hw;
  logic signed [34:0] s16_centre;
  logic signed [23:0] s16_c_top;

  always_ff @(posedge pipe_clk) begin
    if (phase) begin
      s16_xa           <= s15_xa;
      s16_m            <= s15_m;
      s16_offset       <= s15_offset;
      s16_cap_lo       <= s15_cap_lo;
      s16_cap_hi       <= s15_cap_hi;
      s16_r_top        <= s15_r_top[9:0];
      s16_r_bot        <= s15_r_bot[9:0];
      s16_outside      <= s15_outside;
      s16_dy           <= s15_dy;
      s16_flat         <= s15_flat;
      s16_saturate     <= s15_saturate;
      s16_dividend     <= s15_dividend[2:1];
      s16_hw_remainder <= s15_hw_step.remainder;
      s16_hw_quotient  <= 15'({s15_hw_quotient, s15_hw_step.bit_out});
    end else begin
      s16_dividend     <= {s16_dividend[0], 1'b0};
      s16_hw_remainder <= s16_hw_step.remainder;
      s16_hw_quotient  <= {s16_hw_quotient[13:0], s16_hw_step.bit_out};
    end
    s16_product <= s16_m * s16_offset;
  end

  always_comb begin
    s16_hw_step = divide_step(s16_hw_remainder, s16_dividend[1], s16_dy);
    s16_hw      = (s16_flat | s16_saturate) ? 16'hFFFF : {s16_hw_quotient, s16_hw_step.bit_out};
    s16_centre  = 35'(s16_product >>> 4) + (35'(s16_xa) <<< 6);
    if (s16_centre > 35'sh7FFFFF) begin
      s16_c_top = 24'sh7FFFFF;
    end else if (s16_centre < -35'sh800000) begin
      s16_c_top = -24'sh800000;
    end else begin
      s16_c_top = s16_centre[23:0];
    end
  end

  assign outside = s16_outside;

  // OUTPUT
  always_ff @(posedge pipe_clk) begin
    if (advance & slot_valid[LAST]) begin
      entry <= {s16_cap_hi, s16_cap_lo, s16_hw, s16_m, s16_c_top, s16_r_bot, s16_r_top};
    end
  end

  assign stroke_entry  = {3'b000, entry};
  assign stroke_bucket = entry[9:4];

  // STRIPE COUNT HOLDS WHILE BUSY
  assert property (@(posedge clk) disable iff (!rst_n) |slot_valid |=> $stable(frame_stripes_m1));

endmodule
