// Span dispatch: frame phases, bucket walks and stroke hand-off to the engines.
module span_dispatch #(
    parameter int SPAN_ENGINES = 4
) (
    input  logic                    clk,
    input  logic                    rst_n,

    // FRAME PHASES
    output logic                    intake_open,
    output logic                    intake_start,
    output logic                    render_active,
    input  logic                    frame_end,
    output logic                    frame_done,
    input  logic                    fetch_idle,
    input  logic                    setup_idle,
    input  logic                    sorter_idle,
    input  logic                    sweep_done,
    input  logic [5:0]              frame_stripes_m1,

    // BUCKET HEADS
    output logic [5:0]              head_rd_bucket,
    input  logic [9:0]              head_rd_ptr,
    output logic                    head_wr_en,
    output logic [5:0]              head_wr_bucket,
    output logic [9:0]              head_wr_ptr,

    // LIST PORT 0
    output logic                    list_rd_en,
    output logic [8:0]              list_rd_addr,
    input  logic [111:0]            list_rd_entry,     // valid two cycles after the read
    input  logic [9:0]              list_rd_next,
    output logic                    list_link_wr_en,
    output logic [8:0]              list_link_wr_addr,
    output logic [9:0]              list_link_wr_next,

    // ENGINES
    output logic [SPAN_ENGINES-1:0] eng_load,
    output logic [111:0]            eng_entry,
    output logic [5:0]              eng_stripe,
    input  logic [SPAN_ENGINES-1:0] eng_ready,
    input  logic [SPAN_ENGINES-1:0] eng_idle,
    input  logic                    accum_idle,

    // BUFFERS
    output logic                    render_buffer,
    output logic                    drain_start,
    output logic [5:0]              drain_stripe,
    input  logic                    drain_ready
);

  typedef enum logic [2:0] {
    BOOT,
    INTAKE,
    WAIT_BUFFER,
    HEAD,
    WALK,
    DRAWN
  } state_t;

  // An engine loaded in cycle t shows as busy in engines_idle only from t + 2, while entry_valid
  // covers the stroke up to t, so quiet can rise for one cycle with the stroke on its way.
  // A stripe counts as drawn only after this many quiet cycles.
  localparam int SETTLE_CYCLES = 3;

  state_t     state;
  logic [5:0] stripe;
  logic       frame_end_seen;
  logic       drain_pending;                            // last stripe of a frame waits for the drain
  logic       render_go;
  logic       buffer_free;
  logic       last_stripe;
  logic       entry_valid;                              // list_rd_entry holds a stroke not yet handed off
  logic       read_wait;                                // read issued last cycle
  logic       walk_end;                                 // no more pointers to follow
  logic       load;
  logic       read_go;
  logic [8:0] read_addr;
  logic       carry_on;
  logic       link_wait;
  logic [SPAN_ENGINES-1:0] engines_idle;                // a cycle old
  logic       accumulator_idle;                         // a cycle old
  logic       quiet;
  logic [1:0] settle;
  logic       drawn;

  // FRAME PHASES
  assign render_go   = frame_end_seen & fetch_idle & setup_idle & sorter_idle & sweep_done;
  // drain_ready falls only in the cycle after drain_start.
  assign buffer_free = drain_ready & ~drain_pending & ~drain_start;
  assign last_stripe = stripe == frame_stripes_m1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= BOOT;
      intake_open    <= 1'b0;
      intake_start   <= 1'b0;
      render_active  <= 1'b0;
      frame_done     <= 1'b0;
      frame_end_seen <= 1'b0;
      stripe         <= '0;
      head_rd_bucket <= '0;
    end else begin
      intake_start <= 1'b0;
      frame_done   <= 1'b0;
      if (frame_end) begin
        frame_end_seen <= 1'b1;
      end

      case (state)
        BOOT: begin
          intake_open  <= 1'b1;
          intake_start <= 1'b1;
          state        <= INTAKE;
        end

        INTAKE: begin
          if (render_go) begin
            intake_open    <= 1'b0;
            render_active  <= 1'b1;
            frame_end_seen <= 1'b0;
            stripe         <= '0;
            head_rd_bucket <= '0;
            state          <= WAIT_BUFFER;
          end
        end

        WAIT_BUFFER: begin
          if (buffer_free) begin
            state <= HEAD;
          end
        end

        // The walk reads the head of bucket k here, then watches bucket k + 1 for carried strokes.
        HEAD: begin
          head_rd_bucket <= stripe + 6'd1;
          state          <= WALK;
        end

        WALK: begin
          if (drawn && last_stripe) begin
            intake_open   <= 1'b1;
            intake_start  <= 1'b1;
            render_active <= 1'b0;
            frame_done    <= 1'b1;
            state         <= INTAKE;
          end else if (drawn) begin
            state <= DRAWN;
          end
        end

        DRAWN: begin
          if (drain_ready) begin
            stripe <= stripe + 6'd1;
            state  <= HEAD;
          end
        end

        default: begin
          state <= BOOT;
        end
      endcase
    end
  end

  // BUFFER HAND-OVER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_start   <= 1'b0;
      drain_pending <= 1'b0;
      drain_stripe  <= '0;
    end else begin
      drain_start <= 1'b0;
      if (state == WALK && drawn && last_stripe) begin
        drain_pending <= 1'b1;
        drain_stripe  <= stripe;
      end else if (state == DRAWN && drain_ready) begin
        drain_start  <= 1'b1;
        drain_stripe <= stripe;
      end else if (drain_pending && drain_ready && !drain_start) begin
        drain_start   <= 1'b1;
        drain_pending <= 1'b0;
      end
    end
  end

  assign render_buffer = stripe[0];
  assign eng_stripe    = stripe;

  // BUCKET WALK
  // One read every three cycles: the next pointer arrives with the entry and goes
  // straight into the next read address.
  assign load    = entry_valid & (|eng_ready);
  assign read_go = state == HEAD ? ~head_rd_ptr[9] : load & ~list_rd_next[9];
  assign read_addr = state == HEAD ? head_rd_ptr[8:0] : list_rd_next[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_rd_en  <= 1'b0;
      read_wait   <= 1'b0;
      entry_valid <= 1'b0;
      walk_end    <= 1'b1;
    end else begin
      list_rd_en  <= read_go;
      read_wait   <= list_rd_en;
      entry_valid <= read_wait | (entry_valid & ~load);
      if (state == HEAD) begin
        walk_end <= head_rd_ptr[9];
      end else if (load) begin
        walk_end <= list_rd_next[9];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      list_rd_addr <= read_addr;
    end
  end

  // ENGINE HAND-OFF
  // The lowest engine with a free slot takes the stroke, straight from the list read register.
  always_comb begin
    eng_load = '0;
    for (int engine = SPAN_ENGINES - 1; engine >= 0; engine--) begin
      if (eng_ready[engine]) begin
        eng_load = '0;
        eng_load[engine] = entry_valid;
      end
    end
  end

  assign eng_entry = list_rd_entry;

  // CARRY INTO THE NEXT BUCKET
  // The link write waits one cycle so that it falls between the reads of a walk.
  assign carry_on = load & (list_rd_entry[19:14] > stripe) & (stripe < frame_stripes_m1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_wr_en      <= 1'b0;
      link_wait       <= 1'b0;
      list_link_wr_en <= 1'b0;
    end else begin
      head_wr_en      <= carry_on;
      link_wait       <= carry_on;
      list_link_wr_en <= link_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (carry_on) begin
      head_wr_bucket    <= head_rd_bucket;
      head_wr_ptr       <= {1'b0, list_rd_addr};
      list_link_wr_addr <= list_rd_addr;
      list_link_wr_next <= head_rd_ptr;
    end
  end

  // STRIPE DRAWN
  // The idle flags are registered to keep the engines' state registers and idle logic out of
  // the paths into the state, stripe and drain registers.
  always_ff @(posedge clk) begin
    engines_idle     <= eng_idle;
    accumulator_idle <= accum_idle;
  end

  assign quiet = walk_end & ~list_rd_en & ~read_wait & ~entry_valid & ~link_wait & ~list_link_wr_en
               & ~head_wr_en & (&engines_idle) & accumulator_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
    end else if (state != WALK || !quiet) begin
      settle <= '0;
    end else if (settle != 2'(SETTLE_CYCLES)) begin
      settle <= settle + 2'd1;
    end
  end

  assign drawn = quiet & (settle == 2'(SETTLE_CYCLES));

  // Port 0 of the list macros takes one access a cycle.
  assert property (@(posedge clk) disable iff (!rst_n) !(list_rd_en && list_link_wr_en));
  assert property (@(posedge clk) disable iff (!rst_n) (eng_load & (eng_load - 1'b1)) == '0);

endmodule
