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
endmodule
