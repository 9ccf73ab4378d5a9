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

  // Eleven slots of two cycles each. In phase 0 a slot works on its own registers, and in
  // phase 1 it hands its result to the next slot. All slots move together.
  localparam int LAST = 10;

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

  // Squares, class, first slope bits
  logic [31:0]   s0_square_x;
  logic [31:0]   s0_square_y;
  logic          s0_flat;
  logic          s0_x_major;
  divide_state_t s0_slope_a;
  divide_state_t s0_slope_b;

  always_comb begin
    s0_square_x = s0_adx * s0_adx;
    s0_square_y = s0_dy * s0_dy;
    s0_flat     = (s0_dy == 16'd0) | ({10'd0, s0_adx} >= {s0_dy, 10'd0});
    s0_x_major  = s0_adx > s0_dy;
    degenerate  = (s0_width == 12'd0) | ((s0_adx == 16'd0) & (s0_dy == 16'd0));
    s0_slope_a  = divide_step({10'd0, s0_adx[15:10]}, s0_adx[9], s0_dy);
    s0_slope_b  = divide_step(s0_slope_a.remainder, s0_adx[8], s0_dy);
  end

  // SLOT 1: RADICAND
  // The slope divides adx * 1024 by dy from slot 0 to slot 5. Its dividend bits are
  // adx[9:0] and then zeros.
  logic signed [15:0] s1_xa;
  logic signed [15:0] s1_ya;
  logic signed [15:0] s1_xb;
  logic signed [15:0] s1_yb;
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
  logic [3:0]         s1_slope_quotient;
  logic [3:0]         s1_slope_dividend;

  divide_state_t      s1_slope_a;
  divide_state_t      s1_slope_b;
  root_state_t        s1_root_a;
  root_state_t        s1_root_b;
  root_state_t        s1_root_c;

  always_comb begin
    s1_slope_a    = divide_step(s1_slope_remainder, s1_slope_dividend[3], s1_dy);
    s1_slope_b    = divide_step(s1_slope_a.remainder, s1_slope_dividend[2], s1_dy);
    s1_root_a     = root_step(18'd0, 17'd0, {1'b0, s1_radicand[32]});
    s1_root_b     = root_step(s1_root_a.remainder, s1_root_a.root, s1_radicand[31:30]);
    s1_root_c     = root_step(s1_root_b.remainder, s1_root_b.root, s1_radicand[29:28]);
  end

  always_ff @(posedge pipe_clk) begin
    if (phase) begin
      s1_xa          <= s0_x0;
      s1_ya          <= s0_y0;
      s1_xb          <= s0_x1;
      s1_yb          <= s0_y1;
      s1_width       <= s0_width;
      s1_adx         <= s0_adx;
      s1_dy          <= s0_dy;
      s1_dx_negative <= s0_dx_negative;
      s1_flat        <= s0_flat;
      s1_x_major     <= s0_x_major;
      s1_square_x    <= s0_square_x;
      s1_square_y    <= s0_square_y;
      s1_slope_remainder <= s0_slope_b.remainder;
      s1_slope_quotient  <= {2'b00, s0_slope_a.bit_out, s0_slope_b.bit_out};
      s1_slope_dividend  <= s0_adx[7:4];
    end else begin
      s1_slope_remainder <= s1_slope_b.remainder;
      s1_slope_quotient  <= {s1_slope_quotient[1:0], s1_slope_a.bit_out, s1_slope_b.bit_out};
      s1_slope_dividend  <= {s1_slope_dividend[1:0], 2'b00};
    end
    s1_radicand <= 33'(s1_square_x) + 33'(s1_square_y);
  end

  // SLOTS 2 TO 5: SQUARE ROOT AND SLOPE
  // After j root bits the remainder is at most twice the root, so it needs j + 1 bits.
  logic signed [15:0] s2_xa;
  logic signed [15:0] s2_ya;
  logic signed [15:0] s2_xb;
  logic signed [15:0] s2_yb;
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
  logic [7:0]         s2_slope_quotient;
  logic [3:0]         s2_slope_dividend;

  root_state_t        s2_root_a;
  root_state_t        s2_root_b;
  divide_state_t      s2_slope_a;
  divide_state_t      s2_slope_b;

  always_comb begin
    s2_root_a     = root_step(18'(s2_root_remainder), 17'(s2_root), s2_radicand[27:26]);
    s2_root_b     = root_step(s2_root_a.remainder, s2_root_a.root, s2_radicand[25:24]);
    s2_slope_a    = divide_step(s2_slope_remainder, s2_slope_dividend[3], s2_dy);
    s2_slope_b    = divide_step(s2_slope_a.remainder, s2_slope_dividend[2], s2_dy);
  end

  always_ff @(posedge pipe_clk) begin
    if (phase) begin
      s2_xa              <= s1_xa;
      s2_ya              <= s1_ya;
      s2_xb              <= s1_xb;
      s2_yb              <= s1_yb;
      s2_width           <= s1_width;
      s2_adx             <= s1_adx;
      s2_dy              <= s1_dy;
      s2_dx_negative     <= s1_dx_negative;
      s2_flat            <= s1_flat;
      s2_x_major         <= s1_x_major;
      s2_radicand        <= s1_radicand[27:0];
      s2_root            <= 5'(s1_root_c.root[2:0]);
      s2_root_remainder  <= 6'(s1_root_c.remainder[3:0]);
      s2_slope_remainder <= s1_slope_b.remainder;
      s2_slope_quotient  <= 8'({s1_slope_quotient, s1_slope_a.bit_out, s1_slope_b.bit_out});
      s2_slope_dividend  <= s1_adx[3:0];
    end else begin
      s2_radicand        <= {s2_radicand[23:0], 4'd0};
      s2_slope_dividend  <= {s2_slope_dividend[1:0], 2'b00};
      s2_root            <= s2_root_b.root[4:0];
      s2_root_remainder  <= s2_root_b.remainder[5:0];
      s2_slope_remainder <= s2_slope_b.remainder;
      s2_slope_quotient  <= {s2_slope_quotient[5:0], s2_slope_a.bit_out, s2_slope_b.bit_out};
    end
  end

  logic signed [15:0] s3_xa;
  logic signed [15:0] s3_ya;
  logic signed [15:0] s3_xb;
  logic signed [15:0] s3_yb;
  logic [11:0]        s3_width;
  logic [15:0]        s3_adx;
  logic [15:0]        s3_dy;
  logic               s3_dx_negative;
  logic               s3_flat;
  logic               s3_x_major;
  logic [19:0]        s3_radicand;
  logic [8:0]         s3_root;
  logic [9:0]         s3_root_remainder;
  logic [15:0]        s3_slope_remainder;
  logic [11:0]        s3_slope_quotient;

  root_state_t        s3_root_a;
  root_state_t        s3_root_b;
  divide_state_t      s3_slope_a;
  divide_state_t      s3_slope_b;

  always_comb begin
    s3_root_a  = root_step(18'(s3_root_remainder), 17'(s3_root), s3_radicand[19:18]);
    s3_root_b  = root_step(s3_root_a.remainder, s3_root_a.root, s3_radicand[17:16]);
    s3_slope_a = divide_step(s3_slope_remainder, 1'b0, s3_dy);
    s3_slope_b = divide_step(s3_slope_a.remainder, 1'b0, s3_dy);
  end

  always_ff @(posedge pipe_clk) begin
    if (phase) begin
      s3_xa              <= s2_xa;
      s3_ya              <= s2_ya;
      s3_xb              <= s2_xb;
      s3_yb              <= s2_yb;
      s3_width           <= s2_width;
      s3_adx             <= s2_adx;
      s3_dy              <= s2_dy;
      s3_dx_negative     <= s2_dx_negative;
      s3_flat            <= s2_flat;
      s3_x_major         <= s2_x_major;
      s3_radicand        <= s2_radicand[23:4];
      s3_root            <= 9'(s2_root_b.root[6:0]);
      s3_root_remainder  <= 10'(s2_root_b.remainder[7:0]);
      s3_slope_remainder <= s2_slope_b.remainder;
      s3_slope_quotient  <= 12'({s2_slope_quotient, s2_slope_a.bit_out, s2_slope_b.bit_out});
    end else begin
      s3_radicand        <= {s3_radicand[15:0], 4'd0};
      s3_root            <= s3_root_b.root[8:0];
      s3_root_remainder  <= s3_root_b.remainder[9:0];
      s3_slope_remainder <= s3_slope_b.remainder;
      s3_slope_quotient  <= {s3_slope_quotient[9:0], s3_slope_a.bit_out, s3_slope_b.bit_out};
    end
  end

  logic signed [15:0] s4_xa;
  logic signed [15:0] s4_ya;
  logic signed [15:0] s4_xb;
  logic signed [15:0] s4_yb;
  logic [11:0]        s4_width;
  logic [15:0]        s4_adx;
  logic [15:0]        s4_dy;
  logic               s4_dx_negative;
  logic               s4_flat;
  logic               s4_x_major;
  logic [11:0]        s4_radicand;
  logic [12:0]        s4_root;
  logic [13:0]        s4_root_remainder;
  logic [15:0]        s4_slope_remainder;
  logic [15:0]        s4_slope_quotient;

  root_state_t        s4_root_a;
  root_state_t        s4_root_b;
  divide_state_t      s4_slope_a;
  divide_state_t      s4_slope_b;

  always_comb begin
    s4_root_a  = root_step(18'(s4_root_remainder), 17'(s4_root), s4_radicand[11:10]);
    s4_root_b  = root_step(s4_root_a.remainder, s4_root_a.root, s4_radicand[9:8]);
    s4_slope_a = divide_step(s4_slope_remainder, 1'b0, s4_dy);
    s4_slope_b = divide_step(s4_slope_a.remainder, 1'b0, s4_dy);
  end

  always_ff @(posedge pipe_clk) begin
    if (phase) begin
      s4_xa              <= s3_xa;
      s4_ya              <= s3_ya;
      s4_xb              <= s3_xb;
      s4_yb              <= s3_yb;
      s4_width           <= s3_width;
      s4_adx             <= s3_adx;
      s4_dy              <= s3_dy;
      s4_dx_negative     <= s3_dx_negative;
      s4_flat            <= s3_flat;
      s4_x_major         <= s3_x_major;
      s4_radicand        <= s3_radicand[15:4];
      s4_root            <= 13'(s3_root_b.root[10:0]);
      s4_root_remainder  <= 14'(s3_root_b.remainder[11:0]);
      s4_slope_remainder <= s3_slope_b.remainder;
      s4_slope_quotient  <= 16'({s3_slope_quotient, s3_slope_a.bit_out, s3_slope_b.bit_out});
    end else begin
      s4_radicand        <= {s4_radicand[7:0], 4'd0};
      s4_root            <= s4_root_b.root[12:0];
      s4_root_remainder  <= s4_root_b.remainder[13:0];
      s4_slope_remainder <= s4_slope_b.remainder;
      s4_slope_quotient  <= {s4_slope_quotient[13:0], s4_slope_a.bit_out, s4_slope_b.bit_out};
    end
  end

  // Last root digits, W * L, m
  logic signed [15:0] s5_xa;
  logic signed [15:0] s5_ya;
  logic signed [15:0] s5_xb;
  logic signed [15:0] s5_yb;
  logic [11:0]        s5_width;
  logic [15:0]        s5_adx;
  logic [15:0]        s5_dy;
  logic               s5_dx_negative;
  logic               s5_flat;
  logic               s5_x_major;
  logic [3:0]         s5_radicand;
  logic [16:0]        s5_root;
  logic [15:0]        s5_root_remainder;
  logic [15:0]        s5_slope_remainder;
  logic [19:0]        s5_slope_quotient;

  root_state_t        s5_root_a;
  root_state_t        s5_root_b;
  divide_state_t      s5_slope_a;
  divide_state_t      s5_slope_b;
  logic [20:0]        s5_rounded;
  logic signed [20:0] s5_m;
  logic [28:0]        s5_width_length;

  always_comb begin
    s5_root_a  = root_step(18'(s5_root_remainder), s5_root, s5_radicand[3:2]);
    s5_root_b  = root_step(s5_root_a.remainder, s5_root_a.root, s5_radicand[1:0]);
    s5_slope_a = divide_step(s5_slope_remainder, 1'b0, s5_dy);
    s5_slope_b = divide_step(s5_slope_a.remainder, 1'b0, s5_dy);
  end

  // A negative slope rounds toward minus infinity, so a remainder adds one to the magnitude.
  always_comb begin
    s5_rounded      = 21'(s5_slope_quotient) + 21'(s5_slope_remainder != 16'd0);
    s5_m            = s5_flat ? 21'sd0 : s5_dx_negative ? -$signed(s5_rounded) : $signed(21'(s5_slope_quotient));
    s5_width_length = s5_width * s5_root;
  end

  always_ff @(posedge pipe_clk) begin
    if (phase) begin
      s5_xa              <= s4_xa;
      s5_ya              <= s4_ya;
      s5_xb              <= s4_xb;
      s5_yb              <= s4_yb;
      s5_width           <= s4_width;
      s5_adx             <= s4_adx;
      s5_dy              <= s4_dy;
      s5_dx_negative     <= s4_dx_negative;
      s5_flat            <= s4_flat;
      s5_x_major         <= s4_x_major;
      s5_radicand        <= s4_radicand[7:4];
      s5_root            <= 17'(s4_root_b.root[14:0]);
      s5_root_remainder  <= s4_root_b.remainder[15:0];
      s5_slope_remainder <= s4_slope_b.remainder;
      s5_slope_quotient  <= 20'({s4_slope_quotient, s4_slope_a.bit_out, s4_slope_b.bit_out});
    end else begin
      s5_root            <= s5_root_b.root;
      s5_slope_remainder <= s5_slope_b.remainder;
      s5_slope_quotient  <= {s5_slope_quotient[17:0], s5_slope_a.bit_out, s5_slope_b.bit_out};
    end
  end

  // SLOTS 6 TO 9: HALF-WIDTHS
  // With E = (W * L) >> 1, hw = floor(E / dy) takes 16 quotient bits and vw = floor(E / adx)
  // takes 12, four steps behind on the same dividend bits. hw saturates exactly when
  // E >> 16 >= dy, and vw stays below 2896 for every stroke that runs along x.
  logic signed [15:0] s6_xa;
  logic signed [15:0] s6_ya;
  logic signed [15:0] s6_xb;
  logic signed [15:0] s6_yb;
  logic [15:0]        s6_adx;
  logic [15:0]        s6_dy;
  logic               s6_dx_negative;
  logic               s6_flat;
  logic               s6_x_major;
  logic signed [20:0] s6_m;
  logic [15:0]        s6_dividend;
  logic [15:0]        s6_vw_remainder;
  logic [1:0]         s6_vw_quotient;
  logic [15:0]        s6_hw_remainder;
  logic [1:0]         s6_hw_quotient;
  logic               s6_saturate;

  divide_state_t      s6_vw_a;
  divide_state_t      s6_vw_b;
  divide_state_t      s6_hw_a;
  divide_state_t      s6_hw_b;

  always_comb begin
    s6_vw_a = divide_step(s6_vw_remainder, s6_dividend[11], s6_adx);
    s6_vw_b = divide_step(s6_vw_a.remainder, s6_dividend[10], s6_adx);
    s6_hw_a = divide_step(s6_hw_remainder, s6_dividend[15], s6_dy);
    s6_hw_b = divide_step(s6_hw_a.remainder, s6_dividend[14], s6_dy);
  end

  // The quotient and saturation registers are read only at the next edge, so they load in
  // every cycle.
  always_ff @(posedge pipe_clk) begin
    if (phase) begin
      s6_xa           <= s5_xa;
      s6_ya           <= s5_ya;
      s6_xb           <= s5_xb;
      s6_yb           <= s5_yb;
      s6_adx          <= s5_adx;
      s6_dy           <= s5_dy;
      s6_dx_negative  <= s5_dx_negative;
      s6_flat         <= s5_flat;
      s6_x_major      <= s5_x_major;
      s6_m            <= s5_m;
      s6_dividend     <= s5_width_length[16:1];
      s6_vw_remainder <= s5_width_length[28:13];
      s6_hw_remainder <= 16'(s5_width_length[28:17]);
    end else begin
      s6_dividend     <= {s6_dividend[13:0], 2'b00};
      s6_vw_remainder <= s6_vw_b.remainder;
      s6_hw_remainder <= s6_hw_b.remainder;
    end
    s6_vw_quotient <= {s6_vw_a.bit_out, s6_vw_b.bit_out};
    s6_hw_quotient <= {s6_hw_a.bit_out, s6_hw_b.bit_out};
    s6_saturate    <= s6_hw_remainder >= s6_dy;
  end

  logic signed [15:0] s7_xa;
  logic signed [15:0] s7_ya;
  logic signed [15:0] s7_xb;
  logic signed [15:0] s7_yb;
  logic [15:0]        s7_adx;
  logic [15:0]        s7_dy;
  logic               s7_dx_negative;
  logic               s7_flat;
  logic               s7_x_major;
  logic               s7_saturate;
  logic signed [20:0] s7_m;
  logic [11:0]        s7_dividend;
  logic [15:0]        s7_vw_remainder;
  logic [5:0]         s7_vw_quotient;
  logic [15:0]        s7_hw_remainder;
  logic [5:0]         s7_hw_quotient;

  divide_state_t      s7_vw_a;
  divide_state_t      s7_vw_b;
  divide_state_t      s7_hw_a;
  divide_state_t      s7_hw_b;

  always_comb begin
    s7_vw_a = divide_step(s7_vw_remainder, s7_dividend[7], s7_adx);
    s7_vw_b = divide_step(s7_vw_a.remainder, s7_dividend[6], s7_adx);
    s7_hw_a = divide_step(s7_hw_remainder, s7_dividend[11], s7_dy);
    s7_hw_b = divide_step(s7_hw_a.remainder, s7_dividend[10], s7_dy);
  end

  always_ff @(posedge pipe_clk) begin
    if (phase) begin
      s7_xa           <= s6_xa;
      s7_ya           <= s6_ya;
      s7_xb           <= s6_xb;
      s7_yb           <= s6_yb;
      s7_adx          <= s6_adx;
      s7_dy           <= s6_dy;
      s7_dx_negative  <= s6_dx_negative;
      s7_flat         <= s6_flat;
      s7_x_major      <= s6_x_major;
      s7_saturate     <= s6_saturate;
      s7_m            <= s6_m;
      s7_dividend     <= s6_dividend[13:2];
      s7_vw_remainder <= s6_vw_b.remainder;
      s7_vw_quotient  <= 6'({s6_vw_quotient, s6_vw_a.bit_out, s6_vw_b.bit_out});
      s7_hw_remainder <= s6_hw_b.remainder;
      s7_hw_quotient  <= 6'({s6_hw_quotient, s6_hw_a.bit_out, s6_hw_b.bit_out});
    end else begin
      s7_dividend     <= {s7_dividend[9:0], 2'b00};
      s7_vw_remainder <= s7_vw_b.remainder;
      s7_vw_quotient  <= {s7_vw_quotient[3:0], s7_vw_a.bit_out, s7_vw_b.bit_out};
      s7_hw_remainder <= s7_hw_b.remainder;
      s7_hw_quotient  <= {s7_hw_quotient[3:0], s7_hw_a.bit_out, s7_hw_b.bit_out};
    end
  end

  logic signed [15:0] s8_xa;
  logic signed [15:0] s8_ya;
  logic signed [15:0] s8_xb;
  logic signed [15:0] s8_yb;
  logic [15:0]        s8_adx;
  logic [15:0]        s8_dy;
  logic               s8_dx_negative;
  logic               s8_flat;
  logic               s8_x_major;
  logic               s8_saturate;
  logic signed [20:0] s8_m;
  logic [7:0]         s8_dividend;
  logic [15:0]        s8_vw_remainder;
  logic [9:0]         s8_vw_quotient;
  logic [15:0]        s8_hw_remainder;
  logic [9:0]         s8_hw_quotient;

  divide_state_t      s8_vw_a;
  divide_state_t      s8_vw_b;
  divide_state_t      s8_hw_a;
  divide_state_t      s8_hw_b;

  always_comb begin
    s8_vw_a = divide_step(s8_vw_remainder, s8_dividend[3], s8_adx);
    s8_vw_b = divide_step(s8_vw_a.remainder, s8_dividend[2], s8_adx);
    s8_hw_a = divide_step(s8_hw_remainder, s8_dividend[7], s8_dy);
    s8_hw_b = divide_step(s8_hw_a.remainder, s8_dividend[6], s8_dy);
  end

  always_ff @(posedge pipe_clk) begin
    if (phase) begin
      s8_xa           <= s7_xa;
      s8_ya           <= s7_ya;
      s8_xb           <= s7_xb;
      s8_yb           <= s7_yb;
      s8_adx          <= s7_adx;
      s8_dy           <= s7_dy;
      s8_dx_negative  <= s7_dx_negative;
      s8_flat         <= s7_flat;
      s8_x_major      <= s7_x_major;
      s8_saturate     <= s7_saturate;
      s8_m            <= s7_m;
      s8_dividend     <= s7_dividend[9:2];
      s8_vw_remainder <= s7_vw_b.remainder;
      s8_vw_quotient  <= 10'({s7_vw_quotient, s7_vw_a.bit_out, s7_vw_b.bit_out});
      s8_hw_remainder <= s7_hw_b.remainder;
      s8_hw_quotient  <= 10'({s7_hw_quotient, s7_hw_a.bit_out, s7_hw_b.bit_out});
    end else begin
      s8_dividend     <= {s8_dividend[5:0], 2'b00};
      s8_vw_remainder <= s8_vw_b.remainder;
      s8_vw_quotient  <= {s8_vw_quotient[7:0], s8_vw_a.bit_out, s8_vw_b.bit_out};
      s8_hw_remainder <= s8_hw_b.remainder;
      s8_hw_quotient  <= {s8_hw_quotient[7:0], s8_hw_a.bit_out, s8_hw_b.bit_out};
    end
  end

  // Rows, clipped to the frame
  logic signed [15:0] s9_xa;
  logic signed [15:0] s9_ya;
  logic signed [15:0] s9_xb;
  logic signed [15:0] s9_yb;
  logic [15:0]        s9_dy;
  logic               s9_dx_negative;
  logic               s9_flat;
  logic               s9_x_major;
  logic               s9_saturate;
  logic signed [20:0] s9_m;
  logic [3:0]         s9_dividend;
  logic [11:0]        s9_vw;
  logic [15:0]        s9_hw_remainder;
  logic [13:0]        s9_hw_quotient;
  logic [11:0]        s9_r_top;
  logic signed [13:0] s9_r_bot;

  divide_state_t      s9_hw_a;
  divide_state_t      s9_hw_b;
  logic [11:0]        s9_band;
  logic signed [17:0] s9_low_sum;
  logic signed [17:0] s9_high_sum;
  logic signed [13:0] s9_r_first;
  logic signed [13:0] s9_r_last;
  logic signed [13:0] s9_row_limit;

  always_comb begin
    s9_hw_a      = divide_step(s9_hw_remainder, s9_dividend[3], s9_dy);
    s9_hw_b      = divide_step(s9_hw_a.remainder, s9_dividend[2], s9_dy);
    s9_band      = s9_x_major ? s9_vw : 12'd0;
    s9_low_sum   = 18'(s9_ya) + 18'sd7 - 18'(s9_band);
    s9_high_sum  = 18'(s9_yb) - 18'sd9 + 18'(s9_band);
    s9_r_first   = 14'(s9_low_sum >>> 4);
    s9_r_last    = 14'(s9_high_sum >>> 4);
    s9_row_limit = 14'({frame_stripes_m1, 4'hF});
  end

  always_ff @(posedge pipe_clk) begin
    if (phase) begin
      s9_xa           <= s8_xa;
      s9_ya           <= s8_ya;
      s9_xb           <= s8_xb;
      s9_yb           <= s8_yb;
      s9_dy           <= s8_dy;
      s9_dx_negative  <= s8_dx_negative;
      s9_flat         <= s8_flat;
      s9_x_major      <= s8_x_major;
      s9_saturate     <= s8_saturate;
      s9_m            <= s8_m;
      s9_dividend     <= s8_dividend[5:2];
      s9_vw           <= {s8_vw_quotient, s8_vw_a.bit_out, s8_vw_b.bit_out};
      s9_hw_remainder <= s8_hw_b.remainder;
      s9_hw_quotient  <= 14'({s8_hw_quotient, s8_hw_a.bit_out, s8_hw_b.bit_out});
    end else begin
      s9_dividend     <= {s9_dividend[1:0], 2'b00};
      s9_hw_remainder <= s9_hw_b.remainder;
      s9_hw_quotient  <= {s9_hw_quotient[11:0], s9_hw_a.bit_out, s9_hw_b.bit_out};
    end
    s9_r_top <= s9_r_first[13] ? 12'd0 : s9_r_first[11:0];
    s9_r_bot <= (s9_r_last > s9_row_limit) ? s9_row_limit : s9_r_last;
  end

  // Caps, outside test, row offset
  // Ten bits of r_top make the offset, since a kept stroke has r_top <= 1023.
  logic signed [15:0] s9_x_low;
  logic signed [15:0] s9_x_high;
  logic [13:0]        s9_cap_lo;
  logic [13:0]        s9_cap_hi;
  logic signed [16:0] s9_offset;
  logic               s9_outside;
  logic [15:0]        s9_hw;

  always_comb begin
    s9_x_low   = s9_dx_negative ? s9_xb : s9_xa;
    s9_x_high  = s9_dx_negative ? s9_xa : s9_xb;
    s9_cap_lo  = s9_x_major ? clip(s9_x_low) : 14'd0;
    s9_cap_hi  = s9_x_major ? clip(s9_x_high) : 14'd16383;
    s9_offset  = $signed({3'b000, s9_r_top[9:0], 4'd8}) - 17'(s9_ya);
    s9_outside = ($signed({2'b00, s9_r_top}) > s9_r_bot) | (s9_cap_lo >= s9_cap_hi);
    s9_hw      = (s9_flat | s9_saturate) ? 16'hFFFF : {s9_hw_quotient, s9_hw_a.bit_out, s9_hw_b.bit_out};
  end

  // SLOT 10: CENTRE AT THE TOP ROW
  logic signed [15:0] s10_xa;
  logic signed [20:0] s10_m;
  logic signed [16:0] s10_offset;
  logic [13:0]        s10_cap_lo;
  logic [13:0]        s10_cap_hi;
  logic [9:0]         s10_r_top;
  logic [9:0]         s10_r_bot;
  logic               s10_outside;
  logic [15:0]        s10_hw;
  logic signed [37:0] s10_product;

  logic signed [34:0] s10_centre;
  logic signed [23:0] s10_c_top;

  always_ff @(posedge pipe_clk) begin
    if (phase) begin
      s10_xa      <= s9_xa;
      s10_m       <= s9_m;
      s10_offset  <= s9_offset;
      s10_cap_lo  <= s9_cap_lo;
      s10_cap_hi  <= s9_cap_hi;
      s10_r_top   <= s9_r_top[9:0];
      s10_r_bot   <= s9_r_bot[9:0];
      s10_outside <= s9_outside;
      s10_hw      <= s9_hw;
    end
    s10_product <= s10_m * s10_offset;
  end

  always_comb begin
    s10_centre = 35'(s10_product >>> 4) + (35'(s10_xa) <<< 6);
    if (s10_centre > 35'sh7FFFFF) begin
      s10_c_top = 24'sh7FFFFF;
    end else if (s10_centre < -35'sh800000) begin
      s10_c_top = -24'sh800000;
    end else begin
      s10_c_top = s10_centre[23:0];
    end
  end

  assign outside = s10_outside;

  // OUTPUT
  always_ff @(posedge pipe_clk) begin
    if (advance & slot_valid[LAST]) begin
      entry <= {s10_cap_hi, s10_cap_lo, s10_hw, s10_m, s10_c_top, s10_r_bot, s10_r_top};
    end
  end

  assign stroke_entry  = {3'b000, entry};
  assign stroke_bucket = entry[9:4];

  // STRIPE COUNT HOLDS WHILE BUSY
  assert property (@(posedge clk) disable iff (!rst_n) |slot_valid |=> $stable(frame_stripes_m1));

endmodule
