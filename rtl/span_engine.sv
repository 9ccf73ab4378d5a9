// Span engine: walks one stroke's rows in a stripe and emits coverage spans.
module span_engine (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // STROKE IN
    input  logic         load,
    input  logic [111:0] entry,
    input  logic [5:0]   stripe,
    output logic         ready,        // the next-stroke slot is free
    output logic         idle,         // no stroke held and the FIFO is empty

    // SPANS OUT
    output logic         span_valid,
    input  logic         span_pop,
    output logic [3:0]   span_row,
    output logic [5:0]   span_col,
    output logic [31:0]  span_mask
);

  localparam int ROW_DEPTH  = 4;
  localparam int SPAN_DEPTH = 4;

  localparam logic [1:0] SLOT_FREE   = 2'd0;
  localparam logic [1:0] SLOT_LOADED = 2'd1;
  localparam logic [1:0] SLOT_STEP   = 2'd2;
  localparam logic [1:0] SLOT_READY  = 2'd3;

  // CLOCK GATE
  logic gated_clk;

  clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (load | ~idle),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
  );

  // NEXT-STROKE SLOT
  logic [1:0]         slot_state;
  logic [9:0]         slot_top;
  logic [9:0]         slot_bottom;
  logic signed [31:0] slot_c;          // c_top, then c at the first row
  logic signed [20:0] slot_m;
  logic [15:0]        slot_hw;
  logic [13:0]        slot_cap_lo;
  logic [13:0]        slot_cap_hi;
  logic [5:0]         slot_stripe;
  logic [9:0]         slot_delta;      // first row less r_top
  logic [3:0]         slot_first;
  logic [3:0]         slot_last;
  logic               slot_take;

  logic [9:0]         stripe_top;
  logic [9:0]         stripe_bottom;
  logic [9:0]         first_row;
  logic [9:0]         last_row;
  logic signed [31:0] entry_offset;

  assign stripe_top    = {slot_stripe, 4'h0};
  assign stripe_bottom = {slot_stripe, 4'hf};
  assign first_row     = (slot_top > stripe_top) ? slot_top : stripe_top;
  assign last_row      = (slot_bottom < stripe_bottom) ? slot_bottom : stripe_bottom;
  assign entry_offset  = slot_m * $signed({1'b0, slot_delta});

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_state <= SLOT_FREE;
    end else begin
      case (slot_state)
        SLOT_FREE:   if (load) slot_state <= SLOT_LOADED;
        SLOT_LOADED: slot_state <= (first_row > last_row) ? SLOT_FREE : SLOT_STEP;
        SLOT_STEP:   slot_state <= SLOT_READY;
        default:     if (slot_take) slot_state <= SLOT_FREE;
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load) begin
      slot_top    <= entry[9:0];
      slot_bottom <= entry[19:10];
      slot_c      <= 32'(signed'(entry[43:20]));
      slot_m      <= entry[64:44];
      slot_hw     <= entry[80:65];
      slot_cap_lo <= entry[94:81];
      slot_cap_hi <= entry[108:95];
      slot_stripe <= stripe;
    end

    if (slot_state == SLOT_LOADED) begin
      slot_delta <= first_row - slot_top;
      slot_first <= first_row[3:0];
      slot_last  <= last_row[3:0];
    end

    if (slot_state == SLOT_STEP) begin
      slot_c <= slot_c + entry_offset;
    end
  end

  assign ready = (slot_state == SLOT_FREE);

  // ROW WALK
  logic               row_active;
  logic signed [31:0] row_c;
  logic signed [20:0] row_m;
  logic [15:0]        row_hw;
  logic [13:0]        row_cap_lo;
  logic [13:0]        row_cap_hi;
  logic [3:0]         row_index;
  logic [3:0]         row_last;
  logic               row_issue;
  logic               row_done;

  logic               edge_valid;
  logic [14:0]        edge_lo;         // cx - hw limited to 0 .. 16384
  logic [13:0]        edge_hi;         // cx + hw limited to 0 .. 16383
  logic [13:0]        edge_cap_lo;
  logic [13:0]        edge_cap_hi;
  logic [3:0]         edge_row;

  logic [2:0]         row_count;
  logic signed [25:0] centre;
  logic signed [26:0] centre_lo;
  logic signed [26:0] centre_hi;

  assign row_issue = row_active & ({1'b0, row_count} + 4'(edge_valid) < 4'(ROW_DEPTH));
  assign row_done  = row_issue & (row_index == row_last);
  assign slot_take = (slot_state == SLOT_READY) & (~row_active | row_done);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_active <= 1'b0;
      edge_valid <= 1'b0;
    end else begin
      row_active <= slot_take | (row_active & ~row_done);
      edge_valid <= row_issue;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (slot_take) begin
      row_c      <= slot_c;
      row_m      <= slot_m;
      row_hw     <= slot_hw;
      row_cap_lo <= slot_cap_lo;
      row_cap_hi <= slot_cap_hi;
      row_index  <= slot_first;
      row_last   <= slot_last;
    end else if (row_issue) begin
      row_c     <= row_c + 32'(row_m);
      row_index <= row_index + 4'd1;
    end
  end

  // Both edges are limited to the frame here, which keeps the second stage narrow and
  // leaves every row's outcome as it was, because the caps lie within 0 .. 16383.
  assign centre    = row_c[31:6];
  assign centre_lo = 27'(centre) - 27'(row_hw);
  assign centre_hi = 27'(centre) + 27'(row_hw);

  always_ff @(posedge gated_clk) begin
    if (row_issue) begin
      if (centre_lo < 0) edge_lo <= 15'd0;
      else if (centre_lo > 27'sd16384) edge_lo <= 15'd16384;
      else edge_lo <= centre_lo[14:0];

      if (centre_hi < 0) edge_hi <= 14'd0;
      else if (centre_hi > 27'sd16383) edge_hi <= 14'd16383;
      else edge_hi <= centre_hi[13:0];

      edge_cap_lo <= row_cap_lo;
      edge_cap_hi <= row_cap_hi;
      edge_row    <= row_index;
    end
  end

  // ROW QUEUE
  logic [14:0] covered_lo;
  logic [13:0] covered_hi;
  logic [13:0] covered_last;
  logic        covered;
  logic        row_push;
  logic        row_pop;
  logic [1:0]  row_wr_ptr;
  logic [1:0]  row_rd_ptr;

  logic [3:0]  queue_row        [ROW_DEPTH];
  logic [5:0]  queue_first_col  [ROW_DEPTH];
  logic [6:0]  queue_lo_sample  [ROW_DEPTH];
  logic [5:0]  queue_last_col   [ROW_DEPTH];
  logic [5:0]  queue_hi_sample  [ROW_DEPTH];

  assign covered_lo   = (edge_lo > {1'b0, edge_cap_lo}) ? edge_lo : {1'b0, edge_cap_lo};
  assign covered_hi   = (edge_hi < edge_cap_hi) ? edge_hi : edge_cap_hi;
  assign covered      = covered_lo < {1'b0, covered_hi};
  assign covered_last = covered_hi - 14'd1;
  assign row_push     = edge_valid & covered;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_wr_ptr <= '0;
      row_rd_ptr <= '0;
      row_count  <= '0;
    end else begin
      if (row_push) row_wr_ptr <= row_wr_ptr + 2'd1;
      if (row_pop) row_rd_ptr <= row_rd_ptr + 2'd1;
      row_count <= row_count + 3'(row_push) - 3'(row_pop);
    end
  end

  // Sample n = 4 * pixel + k (k = 1 to 3) sits at offset 4n in its word, so a row edge is
  // kept as the first and last sample index that it covers.
  always_ff @(posedge gated_clk) begin
    if (row_push) begin
      queue_row[row_wr_ptr]       <= edge_row;
      queue_first_col[row_wr_ptr] <= covered_lo[13:8];
      queue_lo_sample[row_wr_ptr] <= 7'((9'(covered_lo[7:0]) + 9'd3) >> 2);
      queue_last_col[row_wr_ptr]  <= covered_last[13:8];
      queue_hi_sample[row_wr_ptr] <= covered_last[7:2];
    end
  end

  // SPAN ISSUE
  logic       span_started;            // the head row has emitted a span
  logic [5:0] span_next_col;
  logic [5:0] issue_col;
  logic       issue_last;
  logic       span_issue;
  logic [2:0] span_count;

  logic       mask_valid;
  logic [3:0] mask_row;
  logic [5:0] mask_col;
  logic [6:0] mask_lo_sample;
  logic [5:0] mask_hi_sample;

  assign issue_col  = span_started ? span_next_col : queue_first_col[row_rd_ptr];
  assign issue_last = (issue_col == queue_last_col[row_rd_ptr]);
  assign span_issue = (row_count != 3'd0) & ~mask_valid & (span_count < 3'(SPAN_DEPTH));
  assign row_pop    = span_issue & issue_last;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      span_started <= 1'b0;
      mask_valid   <= 1'b0;
    end else begin
      if (span_issue) span_started <= ~issue_last;
      mask_valid <= span_issue;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (span_issue) begin
      span_next_col  <= issue_col + 6'd1;
      mask_row       <= queue_row[row_rd_ptr];
      mask_col       <= issue_col;
      mask_lo_sample <= span_started ? 7'd0 : queue_lo_sample[row_rd_ptr];
      mask_hi_sample <= issue_last ? queue_hi_sample[row_rd_ptr] : 6'd63;
    end
  end

  // COVERAGE MASK
  logic [47:0] sample_hit;
  logic [31:0] coverage;

  always_comb begin
    for (int pixel = 0; pixel < 16; pixel++) begin
      for (int k = 1; k <= 3; k++) begin
        sample_hit[3*pixel+k-1] = (7'(4 * pixel + k) >= mask_lo_sample)
                                & (6'(4 * pixel + k) <= mask_hi_sample);
      end
      coverage[2*pixel+:2] = 2'(sample_hit[3*pixel]) + 2'(sample_hit[3*pixel+1])
                           + 2'(sample_hit[3*pixel+2]);
    end
  end

  // OUTPUT FIFO
  logic [1:0]  span_wr_ptr;
  logic [1:0]  span_rd_ptr;
  logic [3:0]  fifo_row   [SPAN_DEPTH];
  logic [5:0]  fifo_col   [SPAN_DEPTH];
  logic [31:0] fifo_mask  [SPAN_DEPTH];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      span_wr_ptr <= '0;
      span_rd_ptr <= '0;
      span_count  <= '0;
    end else begin
      if (mask_valid) span_wr_ptr <= span_wr_ptr + 2'd1;
      if (span_pop) span_rd_ptr <= span_rd_ptr + 2'd1;
      span_count <= span_count + 3'(mask_valid) - 3'(span_pop);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (mask_valid) begin
      fifo_row[span_wr_ptr]  <= mask_row;
      fifo_col[span_wr_ptr]  <= mask_col;
      fifo_mask[span_wr_ptr] <= coverage;
    end
  end

  assign span_valid = (span_count != 3'd0);
  assign span_row   = fifo_row[span_rd_ptr];
  assign span_col   = fifo_col[span_rd_ptr];
  assign span_mask  = fifo_mask[span_rd_ptr];

  assign idle = (slot_state == SLOT_FREE) & ~row_active & ~edge_valid & (row_count == 3'd0)
              & ~mask_valid & ~span_valid;

  // INTERFACE RULES
  load_when_ready: assert property (@(posedge clk) disable iff (!rst_n) load |-> ready);
  pop_when_valid:  assert property (@(posedge clk) disable iff (!rst_n) span_pop |-> span_valid);

endmodule
