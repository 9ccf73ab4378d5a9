// Coverage accumulator: two bank pipelines that merge spans into the stripe buffer.
module coverage_accum #(
    parameter int SPAN_ENGINES = 4
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       scan_en,

    // SPANS FROM THE ENGINES
    input  logic [SPAN_ENGINES-1:0]    span_valid,
    output logic [SPAN_ENGINES-1:0]    span_pop,
    input  logic [SPAN_ENGINES*4-1:0]  span_row,
    input  logic [SPAN_ENGINES*6-1:0]  span_col,
    input  logic [SPAN_ENGINES*32-1:0] span_mask,
    input  logic                       render_buffer,

    // BANK PORTS OF THE RENDER BUFFER
    output logic [1:0]                 rd_en,          // port 1, per bank
    output logic [17:0]                rd_addr,
    input  logic [127:0]               cov_rdata,      // port 1 data of u_cov_0 to u_cov_3
    output logic [1:0]                 wr_en,          // port 0, per bank
    output logic [17:0]                wr_addr,
    output logic [63:0]                wr_data,

    // SWEEP AND STATUS
    output logic                       sweep_active,   // port 0 writes go to all four macros
    output logic                       sweep_done,
    output logic                       accum_idle,
    input  logic                       perf_clear,
    output logic [31:0]                merged_words,
    output logic [31:0]                merge_cycles
);

  localparam int POINTER_BITS = (SPAN_ENGINES > 1) ? $clog2(SPAN_ENGINES) : 1;

  // SWEEP
  logic [8:0] sweep_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_addr   <= '0;
    end else if (sweep_active) begin
      sweep_addr <= sweep_addr + 9'd1;
      if (sweep_addr == 9'd511) sweep_active <= 1'b0;
    end
  end

  assign sweep_done = ~sweep_active;

  // SPAN BANKS
  logic [SPAN_ENGINES-1:0] span_bank;

  for (genvar engine = 0; engine < SPAN_ENGINES; engine++) begin : g_span_bank
    assign span_bank[engine] = span_row[engine*4] ^ span_col[engine*6];
  end

  // BANK PIPELINES
  logic [SPAN_ENGINES-1:0] bank_grant [2];
  logic [1:0]              bank_pick;
  logic [1:0]              bank_busy;
  logic [1:0]              bank_write;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic                    gated_clk;
    logic [SPAN_ENGINES-1:0] request;
    logic [SPAN_ENGINES-1:0] upper;
    logic [SPAN_ENGINES-1:0] grant;
    logic [POINTER_BITS-1:0] next_engine;     // highest priority in the round robin
    logic [POINTER_BITS-1:0] granted_engine;
    logic [8:0]              pick_addr;
    logic [31:0]             pick_mask;

    logic                    a1_valid;
    logic                    a1_read;
    logic [8:0]              a1_addr;
    logic [31:0]             a1_mask;
    logic                    a2_valid;
    logic [8:0]              a2_addr;
    logic [31:0]             a2_mask;
    logic                    a3_valid;
    logic [8:0]              a3_addr;
    logic [31:0]             a3_mask;
    logic                    a3_from_a4;
    logic                    a3_from_w1;
    logic                    a3_from_w2;
    logic                    a4_valid;
    logic [8:0]              a4_addr;
    logic [31:0]             a4_data;
    logic                    w1_valid;        // write presented one cycle ago
    logic [8:0]              w1_addr;
    logic [31:0]             w1_data;
    logic [31:0]             w2_data;         // write presented two cycles ago

    logic [31:0]             read_data;
    logic [31:0]             base_data;
    logic [31:0]             merged;

    // CLOCK GATE
    clock_gate u_clock_gate (
        .clk        (clk),
        .enable     (bank_pick[bank] | bank_busy[bank] | w1_valid),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
    );

    // A0 ROUND ROBIN
    // The lowest requester at or after next_engine wins, else the lowest requester.
    for (genvar engine = 0; engine < SPAN_ENGINES; engine++) begin : g_request
      assign request[engine] = span_valid[engine] & (span_bank[engine] == bank[0]) & ~sweep_active;
      assign upper[engine]   = request[engine] & (engine >= int'(next_engine));
    end

    assign grant = (|upper) ? (upper & (~upper + 1'b1)) : (request & (~request + 1'b1));

    always_comb begin
      granted_engine = '0;
      for (int engine = 0; engine < SPAN_ENGINES; engine++) begin
        granted_engine = granted_engine | ({POINTER_BITS{grant[engine]}} & POINTER_BITS'(engine));
      end
    end

    always_comb begin
      pick_addr = '0;
      pick_mask = '0;
      for (int engine = 0; engine < SPAN_ENGINES; engine++) begin
        pick_addr = pick_addr | ({9{grant[engine]}} & {span_row[engine*4+:4], span_col[engine*6+1+:5]});
        pick_mask = pick_mask | ({32{grant[engine]}} & span_mask[engine*32+:32]);
      end
    end

    assign bank_grant[bank] = grant;
    assign bank_pick[bank]  = |grant;

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        next_engine <= '0;
      end else if (bank_pick[bank]) begin
        next_engine <= (int'(granted_engine) == SPAN_ENGINES - 1) ? '0 : granted_engine + 1'b1;
      end
    end

    // A1 TO A4
    // The span now in A3 writes its word in the cycle of the new span's read, which would
    // return undefined data, so that read is left out and A3 takes the word from W2.
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        a1_valid <= 1'b0;
        a1_read  <= 1'b0;
        a2_valid <= 1'b0;
        a3_valid <= 1'b0;
        a4_valid <= 1'b0;
        w1_valid <= 1'b0;
      end else begin
        a1_valid <= bank_pick[bank];
        a1_read  <= bank_pick[bank] & ~(a3_valid & (a3_addr == pick_addr));
        a2_valid <= a1_valid;
        a3_valid <= a2_valid;
        a4_valid <= a3_valid;
        w1_valid <= a4_valid;
      end
    end

    always_ff @(posedge gated_clk) begin
      a1_addr    <= pick_addr;
      a1_mask    <= pick_mask;
      a2_addr    <= a1_addr;
      a2_mask    <= a1_mask;
      a3_addr    <= a2_addr;
      a3_mask    <= a2_mask;
      a3_from_a4 <= a3_valid & (a3_addr == a2_addr);
      a3_from_w1 <= a4_valid & (a4_addr == a2_addr);
      a3_from_w2 <= w1_valid & (w1_addr == a2_addr);
      a4_addr    <= a3_addr;
      a4_data    <= merged;
      w1_addr    <= a4_addr;
      w1_data    <= a4_data;
      w2_data    <= w1_data;
    end

    // A3 MERGE
    // The read in A1 misses the writes of the three spans ahead, which are in A4, W1 and W2
    // when this span reaches A3. The youngest matching one holds the current word.
    assign read_data = render_buffer ? cov_rdata[(2+bank)*32+:32] : cov_rdata[bank*32+:32];
    assign base_data = a3_from_a4 ? a4_data
                     : a3_from_w1 ? w1_data
                     : a3_from_w2 ? w2_data
                     : read_data;

    for (genvar pixel = 0; pixel < 16; pixel++) begin : g_pixel
      logic [2:0] sum;

      assign sum = 3'(base_data[2*pixel+:2]) + 3'(a3_mask[2*pixel+:2]);
      assign merged[2*pixel+:2] = sum[2] ? 2'd3 : sum[1:0];
    end

    // PORTS
    assign rd_en[bank]           = a1_read;
    assign rd_addr[bank*9+:9]    = a1_addr;
    assign wr_en[bank]           = sweep_active | a4_valid;
    assign wr_addr[bank*9+:9]    = sweep_active ? sweep_addr : a4_addr;
    assign wr_data[bank*32+:32]  = sweep_active ? 32'd0 : a4_data;

    assign bank_busy[bank]  = a1_valid | a2_valid | a3_valid | a4_valid;
    assign bank_write[bank] = a4_valid;
  end

  assign span_pop   = bank_grant[0] | bank_grant[1];
  assign accum_idle = ~|bank_busy;

  // MERGE COUNTERS
  logic        counting;                // a span has arrived since reset or the last clear
  logic [31:0] elapsed;                 // cycles since that span
  logic [31:0] words_sum;

  assign words_sum = merged_words + 32'(bank_write[0]) + 32'(bank_write[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting     <= 1'b0;
      elapsed      <= '0;
      merged_words <= '0;
      merge_cycles <= '0;
    end else if (perf_clear) begin
      counting     <= 1'b0;
      elapsed      <= '0;
      merged_words <= '0;
      merge_cycles <= '0;
    end else begin
      if (|bank_pick) counting <= 1'b1;

      if (counting | (|bank_pick)) begin
        if (elapsed != '1) elapsed <= elapsed + 32'd1;
      end

      if (|bank_write) begin
        merged_words <= (words_sum < merged_words) ? '1 : words_sum;
        if (counting) merge_cycles <= (elapsed == '1) ? '1 : elapsed + 32'd1;
      end
    end
  end

  // INTERFACE RULES
  buffer_change_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
      $changed(render_buffer) |-> $past(accum_idle));

  for (genvar bank = 0; bank < 2; bank++) begin : g_port_rule
    no_read_of_written_word: assert property (@(posedge clk) disable iff (!rst_n)
        !(rd_en[bank] && wr_en[bank] && rd_addr[bank*9+:9] == wr_addr[bank*9+:9]));
  end

endmodule
