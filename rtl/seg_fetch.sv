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
endmodule
