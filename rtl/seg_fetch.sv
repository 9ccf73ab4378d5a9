// Segment fetch: pairs stream beats and moves the die-side endpoint by its die's correction.
module seg_fetch (
    input  logic        clk,
    input  logic        rst_n,

    // SEGMENT STREAM
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,
    input  logic [63:0] s_axis_tdata,
    input  logic [7:0]  s_axis_tkeep,
    input  logic        s_axis_tlast,

    // FRAME CONTROL
    input  logic        intake_open,         // intake phase, from dispatch
    input  logic        intake_start,        // pulse as intake opens
    output logic        frame_start,         // pulse: first beat of a frame accepted
    output logic        frame_end,           // pulse: last segment of the frame handed on or dropped
    output logic        fetch_idle,          // nothing held inside fetch
    input  logic [5:0]  control_stripes_m1,
    output logic [5:0]  frame_stripes_m1,    // taken at the first beat of a frame
    output logic [15:0] segment_count,
    output logic        overflow_pulse,
    output logic        drop_beat,           // pulse: a beat discarded

    // CORRECTION READ, PORT 1 OF THE TABLE
    output logic        corr_rd_en,
    output logic [7:0]  corr_rd_addr,
    input  logic [31:0] corr_rd_data,        // valid two cycles after the read
    input  logic        corr_wr_req,
    output logic        corr_wr_gnt,

    // TO SETUP
    output logic        seg_valid,
    input  logic        seg_ready,
    output logic [15:0] seg_x0,
    output logic [15:0] seg_y0,
    output logic [15:0] seg_x1,
    output logic [15:0] seg_y1,
    output logic [11:0] seg_width
);

  localparam int HELD_DEPTH = 2;     // segments between the input register and the reads
  localparam int OUT_DEPTH  = 3;     // moved segments waiting for setup
  localparam int LIST_SIZE  = 512;

  // INPUT REGISTER
  // Ready is a register, so it rises only while the held segments have room for every beat
  // that can still arrive before it falls.
  logic        accept;
  logic        port_first;
  logic        port_second;
  logic        closing;
  logic        closed;
  logic        closed_next;
  logic        room;
  logic        beat_valid;
  logic        beat_first;
  logic        beat_second;
  logic        beat_last;
  logic [63:0] beat_data;
  logic [2:0]  held_beats;
  logic        issue;
  logic        frame_open;
  logic        take_first;

  // A second beat with tlast closes intake only while a frame is open, counting a first beat
  // that opens the frame from the beat register in this cycle.
  assign accept      = s_axis_tvalid & s_axis_tready;
  assign port_first  = s_axis_tkeep == 8'hFF;
  assign port_second = s_axis_tkeep == 8'h0F;
  assign closing     = accept & port_second & s_axis_tlast & (frame_open | take_first);
  assign closed_next = (closed | closing) & ~intake_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
      closed        <= 1'b0;
      beat_valid    <= 1'b0;
    end else begin
      s_axis_tready <= intake_open & ~closed_next & room;
      closed        <= closed_next;
      beat_valid    <= accept;
    end
  end

  always_ff @(posedge clk) begin
    beat_first  <= port_first;
    beat_second <= port_second;
    beat_last   <= s_axis_tlast;
    beat_data   <= s_axis_tdata;
  end

  // FRAME COUNT
  // A second beat with no first beat held is discarded, but its tlast still ends an open frame.
  // It then goes on as a dropped segment that carries only the frame's end.
  logic held_half;                     // first beat held, second pending
  logic take_second;
  logic first_beat;
  logic pair_done;
  logic end_alone;
  logic held_push;
  logic discard;
  logic drop;

  assign take_first  = beat_valid & beat_first;
  assign take_second = beat_valid & beat_second;
  assign first_beat  = take_first & ~frame_open;
  assign pair_done   = take_second & held_half;
  assign end_alone   = take_second & ~held_half & beat_last & frame_open;
  assign held_push   = pair_done | end_alone;
  assign discard     = (take_first & held_half) | (beat_valid & ~beat_first & ~pair_done);
  assign drop        = segment_count >= 16'(LIST_SIZE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open       <= 1'b0;
      frame_start      <= 1'b0;
      frame_stripes_m1 <= 6'h3F;
      segment_count    <= '0;
      overflow_pulse   <= 1'b0;
      drop_beat        <= 1'b0;
    end else begin
      frame_start    <= first_beat;
      overflow_pulse <= pair_done & drop;
      drop_beat      <= discard;
      if (first_beat) begin
        frame_open       <= 1'b1;
        frame_stripes_m1 <= control_stripes_m1;
        segment_count    <= '0;
      end else if (take_second) begin
        if (beat_last) begin
          frame_open <= 1'b0;
        end
        if (held_half && segment_count != 16'hFFFF) begin
          segment_count <= segment_count + 16'd1;
        end
      end
    end
  end

  // HELD SEGMENTS
  logic [63:0] held_low    [HELD_DEPTH];
  logic [19:0] held_high   [HELD_DEPTH];  // segment bits 83:64
  logic        held_last   [HELD_DEPTH];
  logic        held_drop   [HELD_DEPTH];
  logic        held_write;
  logic        held_read;
  logic [1:0]  held_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_write <= 1'b0;
      held_read  <= 1'b0;
      held_count <= '0;
      held_half  <= 1'b0;
    end else begin
      if (take_first) begin
        held_half <= 1'b1;
      end else if (take_second) begin
        held_half <= 1'b0;
      end
      if (held_push) begin
        held_write <= ~held_write;
      end
      if (issue) begin
        held_read <= ~held_read;
      end
      held_count <= held_count + 2'(held_push) - 2'(issue);
    end
  end

  // A first beat that replaces a held one overwrites it in place.
  always_ff @(posedge clk) begin
    if (take_first) begin
      held_low[held_write] <= beat_data;
    end
    if (held_push) begin
      held_high[held_write] <= beat_data[19:0];
      held_last[held_write] <= beat_last;
      held_drop[held_write] <= drop | end_alone;
    end
  end

  // A discarded second beat that ends the frame takes a whole entry for one beat. That is safe,
  // because no beat follows it before ready falls.
  assign held_beats = {held_count, 1'b0} + 3'(held_half) + 3'(beat_valid);
  assign room       = held_beats + 3'(s_axis_tready) + 3'd1 <= 3'(2 * HELD_DEPTH) + {issue, 1'b0};

  // READ ISSUE
  // The odd word is read first, because the rotation needs more time than the offset.
  // After each grant the stream has the next pair, so neither side waits long.
  logic [5:1] stage_valid;           // 1, 2: reads on the port; 3, 4: words arrive; 5: result
  logic [2:0] in_flight;
  logic [1:0] out_count;
  logic       out_pop;
  logic       credit;
  logic       can_issue;
  logic       grant;
  logic       stream_turn;
  logic       pair_keep;

  assign in_flight = 3'(stage_valid[1]) + 3'(stage_valid[2]) + 3'(stage_valid[3]) + 3'(stage_valid[4])
                   + 3'(stage_valid[5]);
  assign credit    = 3'(out_count) - 3'(out_pop) + in_flight < 3'(OUT_DEPTH);
  assign can_issue = (held_count != 2'd0) & credit;
  assign grant     = corr_wr_req & ~corr_wr_gnt & ~stage_valid[1] & ~(stream_turn & can_issue);
  assign issue     = can_issue & ~corr_wr_gnt & ~stage_valid[1] & ~grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid  <= '0;
      corr_wr_gnt  <= 1'b0;
      stream_turn  <= 1'b0;
      corr_rd_en   <= 1'b0;
      corr_rd_addr <= '0;
    end else begin
      stage_valid <= {stage_valid[4:1], issue};
      corr_wr_gnt <= corr_wr_gnt ? corr_wr_req : grant;
      if (grant) begin
        stream_turn <= 1'b1;
      end else if (issue) begin
        stream_turn <= 1'b0;
      end
      corr_rd_en <= issue ? ~held_drop[held_read] : stage_valid[1] & pair_keep;
      if (issue) begin
        corr_rd_addr <= {held_high[held_read][18:12], 1'b1};
      end else if (stage_valid[1]) begin
        corr_rd_addr <= {corr_rd_addr[7:1], 1'b0};
      end
    end
  end

  // PIPELINE
  logic signed [15:0] pair_x0;
  logic signed [15:0] pair_y0;
  logic signed [15:0] pair_x1;
  logic signed [15:0] pair_y1;
  logic [11:0]        pair_width;
  logic               pair_die_end;
  logic               pair_last;

  always_ff @(posedge clk) begin
    if (issue) begin
      {pair_y1, pair_x1, pair_y0, pair_x0} <= held_low[held_read];
      pair_width                           <= held_high[held_read][11:0];
      pair_die_end                         <= held_high[held_read][19];
      pair_last                            <= held_last[held_read];
      pair_keep                            <= ~held_drop[held_read];
    end
  end

  logic signed [15:0] move_x;
  logic signed [15:0] move_y;
  logic signed [15:0] other_x;
  logic signed [15:0] other_y;
  logic [11:0]        move_width;
  logic               move_die_end;
  logic               move_last;
  logic               move_keep;

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      move_x       <= pair_die_end ? pair_x1 : pair_x0;
      move_y       <= pair_die_end ? pair_y1 : pair_y0;
      other_x      <= pair_die_end ? pair_x0 : pair_x1;
      other_y      <= pair_die_end ? pair_y0 : pair_y1;
      move_width   <= pair_width;
      move_die_end <= pair_die_end;
      move_last    <= pair_last;
      move_keep    <= pair_keep;
    end
  end

  // Odd word, pivot distance
  logic signed [11:0] theta;
  logic signed [16:0] pivot_ux;
  logic signed [16:0] pivot_uy;

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      theta    <= corr_rd_data[11:0];
      pivot_ux <= 17'(move_x) - 17'({corr_rd_data[21:12], 4'd0});
      pivot_uy <= 17'(move_y) - 17'({corr_rd_data[31:22], 4'd0});
    end
  end

  // Even word, offsets and rotation
  logic signed [28:0] product_x;
  logic signed [28:0] product_y;
  logic signed [11:0] turn_x;             // -1536 to 1535
  logic signed [11:0] turn_y;
  logic signed [16:0] sum_x;
  logic signed [16:0] sum_y;
  logic signed [15:0] done_x;
  logic signed [15:0] done_y;
  logic [11:0]        done_width;
  logic               done_die_end;
  logic               done_last;
  logic               done_keep;

  assign product_x = theta * pivot_uy;
  assign product_y = theta * pivot_ux;

  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      turn_x       <= 12'(product_x >>> 16);
      turn_y       <= 12'(product_y >>> 16);
      sum_x        <= 17'(move_x) + 17'($signed(corr_rd_data[15:0]));
      sum_y        <= 17'(move_y) + 17'($signed(corr_rd_data[31:16]));
      done_x       <= other_x;
      done_y       <= other_y;
      done_width   <= move_width;
      done_die_end <= move_die_end;
      done_last    <= move_last;
      done_keep    <= move_keep;
    end
  end

  logic signed [17:0] moved_x;
  logic signed [17:0] moved_y;
  logic signed [15:0] limited_x;
  logic signed [15:0] limited_y;

  always_comb begin
    moved_x = 18'(sum_x) - 18'(turn_x);
    moved_y = 18'(sum_y) + 18'(turn_y);
    if (moved_x > 18'sd32767) begin
      limited_x = 16'sh7FFF;
    end else if (moved_x < -18'sd32768) begin
      limited_x = -16'sh8000;
    end else begin
      limited_x = moved_x[15:0];
    end
    if (moved_y > 18'sd32767) begin
      limited_y = 16'sh7FFF;
    end else if (moved_y < -18'sd32768) begin
      limited_y = -16'sh8000;
    end else begin
      limited_y = moved_y[15:0];
    end
  end

  // OUTPUT QUEUE
  logic [76:0] out_entry [OUT_DEPTH];     // entry 0 is the head
  logic [76:0] out_new;
  logic [1:0]  out_place;
  logic        out_push;
  logic        end_dropped;

  assign out_push    = stage_valid[5] & done_keep;
  assign out_pop     = seg_valid & seg_ready;
  assign out_place   = out_count - 2'(out_pop);
  assign end_dropped = stage_valid[5] & ~done_keep & done_last;

  always_comb begin
    if (done_die_end) begin
      out_new = {done_last, done_width, limited_y, limited_x, done_y, done_x};
    end else begin
      out_new = {done_last, done_width, done_y, done_x, limited_y, limited_x};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_count <= '0;
      frame_end <= 1'b0;
    end else begin
      out_count <= out_count + 2'(out_push) - 2'(out_pop);
      frame_end <= (out_pop & out_entry[0][76]) | end_dropped;
    end
  end

  for (genvar place = 0; place < OUT_DEPTH; place++) begin : g_out
    logic [76:0] below;

    if (place < OUT_DEPTH - 1) begin : g_move
      assign below = out_entry[place+1];
    end else begin : g_hold
      assign below = out_entry[place];
    end

    always_ff @(posedge clk) begin
      if (out_push && out_place == 2'(place)) begin
        out_entry[place] <= out_new;
      end else if (out_pop) begin
        out_entry[place] <= below;
      end
    end
  end

  assign seg_valid = out_count != 2'd0;
  assign {seg_width, seg_y1, seg_x1, seg_y0, seg_x0} = out_entry[0][75:0];

  assign fetch_idle = ~beat_valid & ~held_half & (held_count == 2'd0) & ~|stage_valid & (out_count == 2'd0);

  // GRANT EXCLUDES READS
  assert property (@(posedge clk) disable iff (!rst_n) corr_wr_gnt |-> !corr_rd_en);

endmodule
