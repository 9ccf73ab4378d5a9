// Register file: control, status, counters and the correction-table window.
module reg_file (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // HANDSHAKE FROM THE RING NODE
    input  logic        req,              // ring domain, synchronized here
    input  logic        req_write,
    input  logic [15:0] req_addr,
    input  logic [31:0] req_wdata,
    output logic        ack,
    output logic [31:0] ack_rdata,

    // CORRECTION TABLE, PORT 0
    output logic        corr_p0_en,
    output logic        corr_p0_we,
    output logic [7:0]  corr_p0_addr,
    output logic [31:0] corr_p0_wdata,
    input  logic [31:0] corr_p0_rdata,
    output logic        corr_wr_req,
    input  logic        corr_wr_gnt,

    // CONTROL AND STATUS
    output logic [5:0]  control_stripes_m1,
    input  logic        sweep_done,
    input  logic        intake_open,
    input  logic        render_active,
    input  logic        drain_busy,
    input  logic        frame_start,
    input  logic        overflow_pulse,
    input  logic        drop_beat,
    input  logic [15:0] segment_count,
    input  logic        drop_degenerate,
    input  logic        drop_outside,
    input  logic        frame_done,
    output logic        perf_clear,
    input  logic [31:0] merged_words,
    input  logic [31:0] merge_cycles
);

  localparam logic [31:0] BLOCK_ID = 32'h5452_0001;

  localparam logic [15:0] ADDR_ID           = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL      = 16'h0001;
  localparam logic [15:0] ADDR_STATUS       = 16'h0002;
  localparam logic [15:0] ADDR_SEGMENTS     = 16'h0003;
  localparam logic [15:0] ADDR_DEGENERATE   = 16'h0004;
  localparam logic [15:0] ADDR_OUTSIDE      = 16'h0005;
  localparam logic [15:0] ADDR_FRAMES       = 16'h0006;
  localparam logic [15:0] ADDR_MERGED_WORDS = 16'h0007;
  localparam logic [15:0] ADDR_MERGE_CYCLES = 16'h0008;
  localparam logic [15:0] ADDR_BEATS        = 16'h0009;

  typedef enum logic [2:0] {
    WAIT_LOW,                            // request must fall before the next one is taken
    IDLE,
    TABLE_READ,
    WRITE_EVEN,
    WRITE_ODD,
    ANSWER
  } state_t;

  state_t      state;
  logic        req_seen;
  logic        start;
  logic        in_table;
  logic        reg_write;
  logic        table_read;
  logic        stage_even;
  logic        write_odd;
  logic        pair_ready;
  logic [1:0]  read_delay;
  logic        answer_now;
  logic        update;
  logic        gated_clk;
  logic [31:0] read_value;
  logic [31:0] register_value;

  logic [31:0] staged_word;
  logic [6:0]  staged_die;
  logic        staged_valid;
  logic        overflow;
  logic [31:0] dropped_degenerate;
  logic [31:0] dropped_outside;
  logic [31:0] frames;
  logic [15:0] dropped_beats;

  // REQUEST SYNCHRONIZER
  // It leaves reset showing a high request, so a request that is already up when the
  // core's reset ends is never taken as new.
  sync_2ff #(
      .RESET_VALUE(1'b1)
  ) u_req (
      .clk  (clk),
      .rst_n(rst_n),
      .d    (req),
      .q    (req_seen)
  );

  // RESET HOLD-OFF
  // A reset shorter than a ring cycle can pass unseen by the node, which may then raise a
  // request for a frame that arrived across the reset. The core ignores requests for 40
  // cycles (533 ns) after its reset, so such a request is left to the node's time-out and
  // a pair whose even word the reset dropped is never torn. A frame that starts after the
  // reset raises its request more than 800 ns later and is served.
  localparam int HOLD_OFF_CYCLES = 40;

  logic [5:0] hold_off;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_off <= '0;
    end else if (hold_off != 6'(HOLD_OFF_CYCLES)) begin
      hold_off <= hold_off + 6'd1;
    end
  end

  // DECODE
  assign start      = state == IDLE && req_seen;
  assign in_table   = req_addr[15:8] == 8'h01;
  assign reg_write  = start && req_write && !in_table;
  assign table_read = start && !req_write && in_table;
  assign stage_even = start && req_write && in_table && !req_addr[0];
  assign write_odd  = start && req_write && in_table && req_addr[0];
  assign pair_ready = staged_valid && staged_die == req_addr[7:1];

  // HANDSHAKE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= WAIT_LOW;
      ack         <= 1'b0;
      corr_wr_req <= 1'b0;
      read_delay  <= '0;
    end else begin
      case (state)
        WAIT_LOW: begin
          if (!req_seen && hold_off == 6'(HOLD_OFF_CYCLES)) begin
            state <= IDLE;
          end
        end

        // An odd word with nothing staged gets no acknowledge, so the node reports it not
        // accepted when byte 4 leaves.
        IDLE: begin
          if (table_read) begin
            read_delay <= 2'd2;
            state      <= TABLE_READ;
          end else if (write_odd && !staged_valid) begin
            state <= WAIT_LOW;
          end else if (write_odd) begin
            corr_wr_req <= 1'b1;
            state       <= pair_ready ? WRITE_EVEN : WRITE_ODD;
          end else if (start) begin
            ack   <= 1'b1;
            state <= ANSWER;
          end
        end

        TABLE_READ: begin
          read_delay <= read_delay - 2'd1;
          if (read_delay == 2'd0) begin
            ack   <= 1'b1;
            state <= ANSWER;
          end
        end

        WRITE_EVEN: begin
          if (corr_wr_gnt) begin
            state <= WRITE_ODD;
          end
        end

        WRITE_ODD: begin
          if (corr_wr_gnt) begin
            corr_wr_req <= 1'b0;
            ack         <= 1'b1;
            state       <= ANSWER;
          end
        end

        ANSWER: begin
          if (!req_seen) begin
            ack   <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= WAIT_LOW;
        end
      endcase
    end
  end

  // CORRECTION PORT
  // Reads go straight to port 0. Writes wait for the grant, which keeps fetch off the
  // table, and the pair lands in the two cycles after the first granted one.
  // The port is driven from flops without reset, so a core reset reaches it only at a clock
  // edge, and port_even also starts the odd word, so a pair that has started finishes. Fetch
  // is held in reset or idle for more than one cycle after a reset, and the ring bundle holds
  // while the node still waits for its acknowledge, so the late write meets neither.
  logic port_read;
  logic port_even;
  logic port_odd;

  always_ff @(posedge clk) begin
    port_read <= table_read;
    port_even <= state == WRITE_EVEN && corr_wr_gnt;
    port_odd  <= (state == WRITE_ODD && corr_wr_gnt) || port_even;
  end

  assign corr_p0_en    = port_read || port_even || port_odd;
  assign corr_p0_we    = port_even || port_odd;
  assign corr_p0_addr  = port_even ? {staged_die, 1'b0} : req_addr[7:0];
  assign corr_p0_wdata = port_even ? staged_word : req_wdata;

  // READ DATA
  always_comb begin
    case (req_addr)
      ADDR_ID:           register_value = BLOCK_ID;
      ADDR_CONTROL:      register_value = {26'd0, control_stripes_m1};
      ADDR_STATUS:       register_value = {27'd0, drain_busy, overflow, render_active, intake_open, sweep_done};
      ADDR_SEGMENTS:     register_value = {16'd0, segment_count};
      ADDR_DEGENERATE:   register_value = dropped_degenerate;
      ADDR_OUTSIDE:      register_value = dropped_outside;
      ADDR_FRAMES:       register_value = frames;
      ADDR_MERGED_WORDS: register_value = merged_words;
      ADDR_MERGE_CYCLES: register_value = merge_cycles;
      ADDR_BEATS:        register_value = {16'd0, dropped_beats};
      default:           register_value = '0;
    endcase
  end

  assign answer_now = (start && !req_write && !in_table) || (state == TABLE_READ && read_delay == 2'd0);
  assign read_value = state == TABLE_READ ? corr_p0_rdata : register_value;

  // RING-WRITTEN REGISTERS
  // The staged word and the read answer change only on an access, behind one clock gate.
  // The registers with a reset stay on clk, because a gated clock has no edge in reset
  // and a simulator that starts in reset would never apply it.
  assign update = answer_now || stage_even;

  clock_gate u_gate (
      .clk        (clk),
      .enable     (update),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (answer_now) begin
      ack_rdata <= read_value;
    end
    if (stage_even) begin
      staged_word <= req_wdata;
      staged_die  <= req_addr[7:1];
    end
  end

  // CONTROL AND STAGING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_stripes_m1 <= 6'h3F;
      staged_valid       <= 1'b0;
    end else begin
      if (reg_write && req_addr == ADDR_CONTROL) begin
        control_stripes_m1 <= req_wdata[5:0];
      end
      if (stage_even) begin
        staged_valid <= 1'b1;
      end
    end
  end

  // STATUS AND COUNTERS
  // A clearing write wins over an event in the same cycle. The carry out of each
  // increment holds a counter at its largest value.
  logic [32:0] degenerate_next;
  logic [32:0] outside_next;
  logic [32:0] frames_next;
  logic [16:0] beats_next;

  assign degenerate_next = {1'b0, dropped_degenerate} + 33'd1;
  assign outside_next    = {1'b0, dropped_outside} + 33'd1;
  assign frames_next     = {1'b0, frames} + 33'd1;
  assign beats_next      = {1'b0, dropped_beats} + 17'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow           <= 1'b0;
      dropped_degenerate <= '0;
      dropped_outside    <= '0;
      frames             <= '0;
      dropped_beats      <= '0;
      perf_clear         <= 1'b0;
    end else begin
      if (reg_write && req_addr == ADDR_STATUS && req_wdata[3]) begin
        overflow <= 1'b0;
      end else if (overflow_pulse) begin
        overflow <= 1'b1;
      end

      if (reg_write && req_addr == ADDR_DEGENERATE) begin
        dropped_degenerate <= '0;
      end else if (drop_degenerate && !degenerate_next[32]) begin
        dropped_degenerate <= degenerate_next[31:0];
      end

      if (reg_write && req_addr == ADDR_OUTSIDE) begin
        dropped_outside <= '0;
      end else if (drop_outside && !outside_next[32]) begin
        dropped_outside <= outside_next[31:0];
      end

      if (frame_done && !frames_next[32]) begin
        frames <= frames_next[31:0];
      end

      if (reg_write && req_addr == ADDR_BEATS) begin
        dropped_beats <= '0;
      end else if (drop_beat && !beats_next[16]) begin
        dropped_beats <= beats_next[15:0];
      end

      perf_clear <= reg_write && (req_addr == ADDR_MERGED_WORDS || req_addr == ADDR_MERGE_CYCLES);
    end
  end

endmodule
