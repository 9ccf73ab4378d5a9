// Stripe drain: reads a finished buffer, clears it behind the read and drives the stripe stream.
module stripe_drain (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // FROM DISPATCH
    input  logic         drain_start,
    input  logic [5:0]   drain_stripe,
    output logic         drain_ready,     // no stripe is being read
    output logic         drain_active,    // reads or clears of drain_buffer are under way
    output logic         drain_buffer,
    output logic         drain_busy,      // drain_active, or beats in the read FIFO or output buffer

    // BANK PORTS OF THE DRAINED BUFFER
    output logic [1:0]   rd_en,
    output logic [17:0]  rd_addr,
    input  logic [127:0] cov_rdata,
    output logic [1:0]   clr_en,
    output logic [17:0]  clr_addr,

    // STRIPE STREAM
    output logic         m_axis_tvalid,
    input  logic         m_axis_tready,
    output logic [63:0]  m_axis_tdata,
    output logic         m_axis_tlast,
    output logic [5:0]   m_axis_tuser
);

  localparam int FIFO_DEPTH = 8;

  // CLOCK GATE
  logic gated_clk;

  clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (drain_start | drain_busy),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
  );

  // READ ISSUE
  // A read is issued only when the FIFO has room for it and for every read still in flight,
  // so a stall of the stream never drops a beat that has already been cleared.
  logic [5:0] stripe;
  logic       reading;                    // beats of the stripe are left to read
  logic [8:0] beat;
  logic       read_issue;
  logic [3:0] fifo_count;
  logic [3:0] occupancy;

  logic       read_valid;
  logic [8:0] read_beat;
  logic       clear_valid;
  logic [8:0] clear_beat;
  logic       capture_valid;
  logic       capture_swap;               // row is odd, so bank 1 holds the even column
  logic       capture_last;

  assign occupancy  = fifo_count + 4'(read_valid) + 4'(clear_valid) + 4'(capture_valid);
  assign read_issue = reading & (occupancy < 4'(FIFO_DEPTH));

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stripe        <= '0;
      drain_active  <= 1'b0;
      reading       <= 1'b0;
      beat          <= '0;
      read_valid    <= 1'b0;
      clear_valid   <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      if (drain_start) begin
        stripe       <= drain_stripe;
        drain_active <= 1'b1;
        reading      <= 1'b1;
        beat         <= '0;
      end else begin
        if (read_issue) begin
          beat <= beat + 9'd1;
          if (beat == 9'd511) reading <= 1'b0;
        end
        if (capture_valid & capture_last) drain_active <= 1'b0;
      end

      read_valid    <= read_issue;
      clear_valid   <= read_valid;
      capture_valid <= clear_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    read_beat    <= beat;
    clear_beat   <= read_beat;
    capture_swap <= clear_beat[5];
    capture_last <= (clear_beat == 9'd511);
  end

  assign drain_ready  = ~drain_active;
  assign drain_buffer = stripe[0];

  assign rd_en    = {2{read_valid}};
  assign rd_addr  = {read_beat, read_beat};
  assign clr_en   = {2{clear_valid}};
  assign clr_addr = {clear_beat, clear_beat};

  // READ FIFO
  logic [31:0] bank0_data;
  logic [31:0] bank1_data;
  logic [63:0] beat_data;
  logic        fifo_pop;
  logic [2:0]  fifo_wr_ptr;
  logic [2:0]  fifo_rd_ptr;
  logic [63:0] fifo_data  [FIFO_DEPTH];
  logic        fifo_last  [FIFO_DEPTH];
  logic [5:0]  fifo_user  [FIFO_DEPTH];

  assign bank0_data = drain_buffer ? cov_rdata[95:64] : cov_rdata[31:0];
  assign bank1_data = drain_buffer ? cov_rdata[127:96] : cov_rdata[63:32];
  assign beat_data  = capture_swap ? {bank0_data, bank1_data} : {bank1_data, bank0_data};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_wr_ptr <= '0;
      fifo_rd_ptr <= '0;
      fifo_count  <= '0;
    end else begin
      if (capture_valid) fifo_wr_ptr <= fifo_wr_ptr + 3'd1;
      if (fifo_pop) fifo_rd_ptr <= fifo_rd_ptr + 3'd1;
      fifo_count <= fifo_count + 4'(capture_valid) - 4'(fifo_pop);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (capture_valid) begin
      fifo_data[fifo_wr_ptr] <= beat_data;
      fifo_last[fifo_wr_ptr] <= capture_last;
      fifo_user[fifo_wr_ptr] <= stripe;
    end
  end

  // OUTPUT BUFFER
  // Entries are loaded on the buffer's own valid flags and never on m_axis_tready, which reaches
  // only the read pointer and the flags. The stream then sees one 2:1 mux behind the entries.
  logic        buffer_wr_ptr;
  logic        buffer_rd_ptr;
  logic [1:0]  buffer_valid;
  logic [63:0] buffer_data  [2];
  logic        buffer_last  [2];
  logic [5:0]  buffer_user  [2];
  logic        stream_take;

  assign fifo_pop    = (fifo_count != 4'd0) & ~(&buffer_valid);
  assign stream_take = m_axis_tvalid & m_axis_tready;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_wr_ptr  <= 1'b0;
      buffer_rd_ptr  <= 1'b0;
      buffer_valid   <= '0;
      buffer_last[0] <= 1'b0;
      buffer_last[1] <= 1'b0;
    end else begin
      if (fifo_pop) begin
        buffer_wr_ptr               <= ~buffer_wr_ptr;
        buffer_valid[buffer_wr_ptr] <= 1'b1;
        buffer_last[buffer_wr_ptr]  <= fifo_last[fifo_rd_ptr];
      end
      if (stream_take) begin
        buffer_rd_ptr               <= ~buffer_rd_ptr;
        buffer_valid[buffer_rd_ptr] <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (fifo_pop) begin
      buffer_data[buffer_wr_ptr] <= fifo_data[fifo_rd_ptr];
      buffer_user[buffer_wr_ptr] <= fifo_user[fifo_rd_ptr];
    end
  end

  assign m_axis_tvalid = |buffer_valid;
  assign m_axis_tdata  = buffer_data[buffer_rd_ptr];
  assign m_axis_tlast  = buffer_last[buffer_rd_ptr];
  assign m_axis_tuser  = buffer_user[buffer_rd_ptr];

  assign drain_busy = drain_active | (fifo_count != 4'd0) | m_axis_tvalid;

  // INTERFACE RULES
  start_when_ready: assert property (@(posedge clk) disable iff (!rst_n) drain_start |-> drain_ready);

  // BUFFER RULES
  fifo_write_room: assert property (@(posedge clk) disable iff (!rst_n) capture_valid |-> fifo_count < 4'(FIFO_DEPTH));
  buffer_load_free: assert property (@(posedge clk) disable iff (!rst_n) fifo_pop |-> !buffer_valid[buffer_wr_ptr]);
  buffer_take_held: assert property (@(posedge clk) disable iff (!rst_n) stream_take |-> buffer_valid[buffer_rd_ptr]);

endmodule
