// Redistribution-layer trace renderer: segments in, coverage stripes out.
module trace_renderer #(
    parameter int SPAN_ENGINES = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ring_clk,
    input  logic        ring_rst_n,

    // SEGMENT STREAM
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,
    input  logic [63:0] s_axis_tdata,
    input  logic [7:0]  s_axis_tkeep,
    input  logic        s_axis_tlast,

    // STRIPE STREAM
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,
    output logic [63:0] m_axis_tdata,
    output logic        m_axis_tlast,
    output logic [5:0]  m_axis_tuser,

    // REGISTER RING
    input  logic        ring_in_valid,
    input  logic [7:0]  ring_in_data,
    output logic        ring_out_valid,
    output logic [7:0]  ring_out_data,

    // TEST
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [8:0]  scan_in,
    output logic [8:0]  scan_out
);

  // Chains are stitched after placement.
  assign scan_out = '0;

  // RESETS
  logic core_rst_n;
  logic ring_core_rst_n;

  reset_sync u_core_reset (
      .clk      (clk),
      .rst_n_in (rst_n),
      .test_mode(test_mode),
      .rst_n_out(core_rst_n)
  );

  reset_sync u_ring_reset (
      .clk      (ring_clk),
      .rst_n_in (ring_rst_n),
      .test_mode(test_mode),
      .rst_n_out(ring_core_rst_n)
  );

  // FETCH TO SETUP
  logic        seg_valid;
  logic        seg_ready;
  logic [15:0] seg_x0;
  logic [15:0] seg_y0;
  logic [15:0] seg_x1;
  logic [15:0] seg_y1;
  logic [11:0] seg_width;

  // SETUP TO SORTER
  logic         stroke_valid;
  logic         stroke_ready;
  logic [111:0] stroke_entry;
  logic [5:0]   stroke_bucket;

  // FRAME CONTROL
  logic        intake_open;
  logic        intake_start;
  logic        render_active;
  logic        frame_start;
  logic        frame_end;
  logic        frame_done;
  logic        fetch_idle;
  logic        setup_idle;
  logic        sorter_idle;
  logic [5:0]  control_stripes_m1;
  logic [5:0]  frame_stripes_m1;
  logic [15:0] segment_count;
  logic        overflow_pulse;
  logic        drop_beat;
  logic        drop_degenerate;
  logic        drop_outside;

  // CORRECTION TABLE
  logic        corr_rd_en;
  logic [7:0]  corr_rd_addr;
  logic [31:0] corr_rd_data;
  logic        corr_wr_req;
  logic        corr_wr_gnt;
  logic        corr_p0_en;
  logic        corr_p0_we;
  logic [7:0]  corr_p0_addr;
  logic [31:0] corr_p0_wdata;
  logic [31:0] corr_p0_rdata;

  // BUCKET HEADS
  logic [5:0] head_rd_bucket;
  logic [9:0] head_rd_ptr;
  logic       head_wr_en;
  logic [5:0] head_wr_bucket;
  logic [9:0] head_wr_ptr;

  // LIST PORT 0
  logic         sorter_wr_en;
  logic [8:0]   sorter_wr_addr;
  logic [111:0] sorter_wr_entry;
  logic [9:0]   sorter_wr_next;
  logic         dispatch_rd_en;
  logic [8:0]   dispatch_rd_addr;
  logic         dispatch_link_wr_en;
  logic [8:0]   dispatch_link_wr_addr;
  logic [9:0]   dispatch_link_wr_next;
  logic [111:0] list_rd_entry;
  logic [9:0]   list_rd_next;

  // ENGINES
  logic [SPAN_ENGINES-1:0]    eng_load;
  logic [111:0]               eng_entry;
  logic [5:0]                 eng_stripe;
  logic [SPAN_ENGINES-1:0]    eng_ready;
  logic [SPAN_ENGINES-1:0]    eng_idle;
  logic [SPAN_ENGINES-1:0]    span_valid;
  logic [SPAN_ENGINES-1:0]    span_pop;
  logic [SPAN_ENGINES*4-1:0]  span_row;
  logic [SPAN_ENGINES*6-1:0]  span_col;
  logic [SPAN_ENGINES*32-1:0] span_mask;

  // COVERAGE
  logic        render_buffer;
  logic        accum_idle;
  logic        sweep_active;
  logic        sweep_done;
  logic [1:0]  acc_rd_en;
  logic [17:0] acc_rd_addr;
  logic [1:0]  acc_wr_en;
  logic [17:0] acc_wr_addr;
  logic [63:0] acc_wr_data;
  logic        drain_start;
  logic [5:0]  drain_stripe;
  logic        drain_ready;
  logic        drain_active;
  logic        drain_buffer;
  logic        drain_busy;
  logic [1:0]  drn_rd_en;
  logic [17:0] drn_rd_addr;
  logic [1:0]  drn_clr_en;
  logic [17:0] drn_clr_addr;
  logic [127:0] cov_rdata;
  logic        perf_clear;
  logic [31:0] merged_words;
  logic [31:0] merge_cycles;

  // RING TO CORE
  logic        ring_req;
  logic        ring_req_write;
  logic [15:0] ring_req_addr;
  logic [31:0] ring_req_wdata;
  logic        core_ack;
  logic [31:0] core_ack_rdata;

  // UNITS
  seg_fetch u_fetch (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .s_axis_tvalid     (s_axis_tvalid),
      .s_axis_tready     (s_axis_tready),
      .s_axis_tdata      (s_axis_tdata),
      .s_axis_tkeep      (s_axis_tkeep),
      .s_axis_tlast      (s_axis_tlast),
      .intake_open       (intake_open),
      .intake_start      (intake_start),
      .frame_start       (frame_start),
      .frame_end         (frame_end),
      .fetch_idle        (fetch_idle),
      .control_stripes_m1(control_stripes_m1),
      .frame_stripes_m1  (frame_stripes_m1),
      .segment_count     (segment_count),
      .overflow_pulse    (overflow_pulse),
      .drop_beat         (drop_beat),
      .corr_rd_en        (corr_rd_en),
      .corr_rd_addr      (corr_rd_addr),
      .corr_rd_data      (corr_rd_data),
      .corr_wr_req       (corr_wr_req),
      .corr_wr_gnt       (corr_wr_gnt),
      .seg_valid         (seg_valid),
      .seg_ready         (seg_ready),
      .seg_x0            (seg_x0),
      .seg_y0            (seg_y0),
      .seg_x1            (seg_x1),
      .seg_y1            (seg_y1),
      .seg_width         (seg_width)
  );

  stroke_setup u_setup (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .seg_valid       (seg_valid),
      .seg_ready       (seg_ready),
      .seg_x0          (seg_x0),
      .seg_y0          (seg_y0),
      .seg_x1          (seg_x1),
      .seg_y1          (seg_y1),
      .seg_width       (seg_width),
      .frame_stripes_m1(frame_stripes_m1),
      .stroke_valid    (stroke_valid),
      .stroke_ready    (stroke_ready),
      .stroke_entry    (stroke_entry),
      .stroke_bucket   (stroke_bucket),
      .drop_degenerate (drop_degenerate),
      .drop_outside    (drop_outside),
      .setup_idle      (setup_idle)
  );

  seg_sorter u_sorter (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .intake_start  (intake_start),
      .stroke_valid  (stroke_valid),
      .stroke_ready  (stroke_ready),
      .stroke_entry  (stroke_entry),
      .stroke_bucket (stroke_bucket),
      .list_wr_en    (sorter_wr_en),
      .list_wr_addr  (sorter_wr_addr),
      .list_wr_entry (sorter_wr_entry),
      .list_wr_next  (sorter_wr_next),
      .head_rd_bucket(head_rd_bucket),
      .head_rd_ptr   (head_rd_ptr),
      .head_wr_en    (head_wr_en),
      .head_wr_bucket(head_wr_bucket),
      .head_wr_ptr   (head_wr_ptr),
      .sorter_idle   (sorter_idle)
  );

  span_dispatch #(
      .SPAN_ENGINES(SPAN_ENGINES)
  ) u_dispatch (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .intake_open      (intake_open),
      .intake_start     (intake_start),
      .render_active    (render_active),
      .frame_end        (frame_end),
      .frame_done       (frame_done),
      .fetch_idle       (fetch_idle),
      .setup_idle       (setup_idle),
      .sorter_idle      (sorter_idle),
      .sweep_done       (sweep_done),
      .frame_stripes_m1 (frame_stripes_m1),
      .head_rd_bucket   (head_rd_bucket),
      .head_rd_ptr      (head_rd_ptr),
      .head_wr_en       (head_wr_en),
      .head_wr_bucket   (head_wr_bucket),
      .head_wr_ptr      (head_wr_ptr),
      .list_rd_en       (dispatch_rd_en),
      .list_rd_addr     (dispatch_rd_addr),
      .list_rd_entry    (list_rd_entry),
      .list_rd_next     (list_rd_next),
      .list_link_wr_en  (dispatch_link_wr_en),
      .list_link_wr_addr(dispatch_link_wr_addr),
      .list_link_wr_next(dispatch_link_wr_next),
      .eng_load         (eng_load),
      .eng_entry        (eng_entry),
      .eng_stripe       (eng_stripe),
      .eng_ready        (eng_ready),
      .eng_idle         (eng_idle),
      .accum_idle       (accum_idle),
      .render_buffer    (render_buffer),
      .drain_start      (drain_start),
      .drain_stripe     (drain_stripe),
      .drain_ready      (drain_ready)
  );

  for (genvar engine = 0; engine < SPAN_ENGINES; engine++) begin : g_engine
    span_engine u_engine (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .load      (eng_load[engine]),
        .entry     (eng_entry),
        .stripe    (eng_stripe),
        .ready     (eng_ready[engine]),
        .idle      (eng_idle[engine]),
        .span_valid(span_valid[engine]),
        .span_pop  (span_pop[engine]),
        .span_row  (span_row[engine*4+:4]),
        .span_col  (span_col[engine*6+:6]),
        .span_mask (span_mask[engine*32+:32])
    );
  end

  coverage_accum #(
      .SPAN_ENGINES(SPAN_ENGINES)
  ) u_accum (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .span_valid   (span_valid),
      .span_pop     (span_pop),
      .span_row     (span_row),
      .span_col     (span_col),
      .span_mask    (span_mask),
      .render_buffer(render_buffer),
      .rd_en        (acc_rd_en),
      .rd_addr      (acc_rd_addr),
      .cov_rdata    (cov_rdata),
      .wr_en        (acc_wr_en),
      .wr_addr      (acc_wr_addr),
      .wr_data      (acc_wr_data),
      .sweep_active (sweep_active),
      .sweep_done   (sweep_done),
      .accum_idle   (accum_idle),
      .perf_clear   (perf_clear),
      .merged_words (merged_words),
      .merge_cycles (merge_cycles)
  );

  stripe_drain u_drain (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .drain_start  (drain_start),
      .drain_stripe (drain_stripe),
      .drain_ready  (drain_ready),
      .drain_active (drain_active),
      .drain_buffer (drain_buffer),
      .drain_busy   (drain_busy),
      .rd_en        (drn_rd_en),
      .rd_addr      (drn_rd_addr),
      .cov_rdata    (cov_rdata),
      .clr_en       (drn_clr_en),
      .clr_addr     (drn_clr_addr),
      .m_axis_tvalid(m_axis_tvalid),
      .m_axis_tready(m_axis_tready),
      .m_axis_tdata (m_axis_tdata),
      .m_axis_tlast (m_axis_tlast),
      .m_axis_tuser (m_axis_tuser)
  );

  ring_node u_ring (
      .ring_clk      (ring_clk),
      .ring_rst_n    (ring_core_rst_n),
      .core_rst_n_in (rst_n),
      .ring_in_valid (ring_in_valid),
      .ring_in_data  (ring_in_data),
      .ring_out_valid(ring_out_valid),
      .ring_out_data (ring_out_data),
      .req           (ring_req),
      .req_write     (ring_req_write),
      .req_addr      (ring_req_addr),
      .req_wdata     (ring_req_wdata),
      .ack           (core_ack),
      .ack_rdata     (core_ack_rdata)
  );

  reg_file u_regs (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .scan_en           (scan_en),
      .req               (ring_req),
      .req_write         (ring_req_write),
      .req_addr          (ring_req_addr),
      .req_wdata         (ring_req_wdata),
      .ack               (core_ack),
      .ack_rdata         (core_ack_rdata),
      .corr_p0_en        (corr_p0_en),
      .corr_p0_we        (corr_p0_we),
      .corr_p0_addr      (corr_p0_addr),
      .corr_p0_wdata     (corr_p0_wdata),
      .corr_p0_rdata     (corr_p0_rdata),
      .corr_wr_req       (corr_wr_req),
      .corr_wr_gnt       (corr_wr_gnt),
      .control_stripes_m1(control_stripes_m1),
      .sweep_done        (sweep_done),
      .intake_open       (intake_open),
      .render_active     (render_active),
      .drain_busy        (drain_busy),
      .frame_start       (frame_start),
      .overflow_pulse    (overflow_pulse),
      .drop_beat         (drop_beat),
      .segment_count     (segment_count),
      .drop_degenerate   (drop_degenerate),
      .drop_outside      (drop_outside),
      .frame_done        (frame_done),
      .perf_clear        (perf_clear),
      .merged_words      (merged_words),
      .merge_cycles      (merge_cycles)
  );

  // LIST MEMORIES
  // Intake writes through the sorter and render reads and relinks through dispatch, never both.
  logic         list_en;
  logic         list_we;
  logic [8:0]   list_addr;
  logic [3:0]   link_wmask;
  logic [111:0] list_wdata_entry;
  logic [9:0]   list_wdata_next;
  logic [127:0] list_rdata;

  assign list_en          = sorter_wr_en | dispatch_rd_en | dispatch_link_wr_en;
  assign list_we          = sorter_wr_en | dispatch_link_wr_en;
  assign list_addr        = sorter_wr_en ? sorter_wr_addr
                          : dispatch_link_wr_en ? dispatch_link_wr_addr
                          : dispatch_rd_addr;
  assign link_wmask       = dispatch_link_wr_en ? 4'b0011 : 4'b1111;
  assign list_wdata_entry = sorter_wr_entry;
  assign list_wdata_next  = sorter_wr_en ? sorter_wr_next : dispatch_link_wr_next;

  sram_512x32 u_seglist_0 (
      .clk     (clk),
      .scan_en (scan_en),
      .p0_en   (list_en & ~dispatch_link_wr_en),
      .p0_we   (list_we),
      .p0_wmask(4'b1111),
      .p0_addr (list_addr),
      .p0_wdata(list_wdata_entry[31:0]),
      .p0_rdata(list_rdata[31:0]),
      .p1_en   (1'b0),
      .p1_addr (9'd0),
      .p1_rdata()
  );

  sram_512x32 u_seglist_1 (
      .clk     (clk),
      .scan_en (scan_en),
      .p0_en   (list_en & ~dispatch_link_wr_en),
      .p0_we   (list_we),
      .p0_wmask(4'b1111),
      .p0_addr (list_addr),
      .p0_wdata(list_wdata_entry[63:32]),
      .p0_rdata(list_rdata[63:32]),
      .p1_en   (1'b0),
      .p1_addr (9'd0),
      .p1_rdata()
  );

  sram_512x32 u_seglist_2 (
      .clk     (clk),
      .scan_en (scan_en),
      .p0_en   (list_en & ~dispatch_link_wr_en),
      .p0_we   (list_we),
      .p0_wmask(4'b1111),
      .p0_addr (list_addr),
      .p0_wdata(list_wdata_entry[95:64]),
      .p0_rdata(list_rdata[95:64]),
      .p1_en   (1'b0),
      .p1_addr (9'd0),
      .p1_rdata()
  );

  sram_512x32 u_link (
      .clk     (clk),
      .scan_en (scan_en),
      .p0_en   (list_en),
      .p0_we   (list_we),
      .p0_wmask(link_wmask),
      .p0_addr (list_addr),
      .p0_wdata({list_wdata_entry[111:96], 6'd0, list_wdata_next}),
      .p0_rdata(list_rdata[127:96]),
      .p1_en   (1'b0),
      .p1_addr (9'd0),
      .p1_rdata()
  );

  assign list_rd_entry = {list_rdata[127:112], list_rdata[95:0]};
  assign list_rd_next  = list_rdata[105:96];

  // CORRECTION MEMORY
  sram_256x32 u_corr (
      .clk     (clk),
      .scan_en (scan_en),
      .p0_en   (corr_p0_en),
      .p0_we   (corr_p0_we),
      .p0_wmask(4'b1111),
      .p0_addr (corr_p0_addr),
      .p0_wdata(corr_p0_wdata),
      .p0_rdata(corr_p0_rdata),
      .p1_en   (corr_rd_en),
      .p1_addr (corr_rd_addr),
      .p1_rdata(corr_rd_data)
  );

  // COVERAGE MEMORIES
  // Macro 2 * buffer + bank. The drain owns the buffer that it empties, the accumulator the other,
  // and the sweep after reset writes all four through port 0.
  logic [3:0]   cov_p0_en;
  logic [35:0]  cov_p0_addr;
  logic [127:0] cov_p0_wdata;
  logic [3:0]   cov_p1_en;
  logic [35:0]  cov_p1_addr;

  for (genvar macro = 0; macro < 4; macro++) begin : g_cov_ports
    localparam int BUFFER = macro / 2;
    localparam int BANK = macro % 2;

    logic to_drain;
    logic to_accum;

    assign to_drain = drain_active & (drain_buffer == BUFFER[0]) & ~sweep_active;
    assign to_accum = sweep_active | (render_buffer == BUFFER[0]);

    assign cov_p0_en[macro]             = to_drain ? drn_clr_en[BANK] : acc_wr_en[BANK] & to_accum;
    assign cov_p0_addr[macro*9+:9]      = to_drain ? drn_clr_addr[BANK*9+:9] : acc_wr_addr[BANK*9+:9];
    assign cov_p0_wdata[macro*32+:32]   = to_drain ? 32'd0 : acc_wr_data[BANK*32+:32];
    assign cov_p1_en[macro]             = to_drain ? drn_rd_en[BANK] : acc_rd_en[BANK] & ~sweep_active & (render_buffer == BUFFER[0]);
    assign cov_p1_addr[macro*9+:9]      = to_drain ? drn_rd_addr[BANK*9+:9] : acc_rd_addr[BANK*9+:9];
  end

  sram_512x32 u_cov_0 (
      .clk     (clk),
      .scan_en (scan_en),
      .p0_en   (cov_p0_en[0]),
      .p0_we   (1'b1),
      .p0_wmask(4'b1111),
      .p0_addr (cov_p0_addr[8:0]),
      .p0_wdata(cov_p0_wdata[31:0]),
      .p0_rdata(),
      .p1_en   (cov_p1_en[0]),
      .p1_addr (cov_p1_addr[8:0]),
      .p1_rdata(cov_rdata[31:0])
  );

  sram_512x32 u_cov_1 (
      .clk     (clk),
      .scan_en (scan_en),
      .p0_en   (cov_p0_en[1]),
      .p0_we   (1'b1),
      .p0_wmask(4'b1111),
      .p0_addr (cov_p0_addr[17:9]),
      .p0_wdata(cov_p0_wdata[63:32]),
      .p0_rdata(),
      .p1_en   (cov_p1_en[1]),
      .p1_addr (cov_p1_addr[17:9]),
      .p1_rdata(cov_rdata[63:32])
  );

  sram_512x32 u_cov_2 (
      .clk     (clk),
      .scan_en (scan_en),
      .p0_en   (cov_p0_en[2]),
      .p0_we   (1'b1),
      .p0_wmask(4'b1111),
      .p0_addr (cov_p0_addr[26:18]),
      .p0_wdata(cov_p0_wdata[95:64]),
      .p0_rdata(),
      .p1_en   (cov_p1_en[2]),
      .p1_addr (cov_p1_addr[26:18]),
      .p1_rdata(cov_rdata[95:64])
  );

  sram_512x32 u_cov_3 (
      .clk     (clk),
      .scan_en (scan_en),
      .p0_en   (cov_p0_en[3]),
      .p0_we   (1'b1),
      .p0_wmask(4'b1111),
      .p0_addr (cov_p0_addr[35:27]),
      .p0_wdata(cov_p0_wdata[127:96]),
      .p0_rdata(),
      .p1_en   (cov_p1_en[3]),
      .p1_addr (cov_p1_addr[35:27]),
      .p1_rdata(cov_rdata[127:96])
  );

endmodule
