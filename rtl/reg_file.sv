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
    input  logic [15:0] segment_count,
    input  logic        drop_degenerate,
    input  logic        drop_outside,
    input  logic        frame_done,
    output logic        perf_clear,
    input  logic [31:0] merged_words,
    input  logic [31:0] merge_cycles
);
endmodule
