// Stroke setup: endpoints and width to the list entry of a stroke.
module stroke_setup (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // FROM FETCH
    input  logic         seg_valid,
    output logic         seg_ready,
    input  logic [15:0]  seg_x0,
    input  logic [15:0]  seg_y0,
    input  logic [15:0]  seg_x1,
    input  logic [15:0]  seg_y1,
    input  logic [11:0]  seg_width,
    input  logic [5:0]   frame_stripes_m1,

    // TO SORTER
    output logic         stroke_valid,
    input  logic         stroke_ready,
    output logic [111:0] stroke_entry,
    output logic [5:0]   stroke_bucket,

    // COUNTS
    output logic         drop_degenerate,
    output logic         drop_outside,
    output logic         setup_idle
);
endmodule
