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
endmodule
