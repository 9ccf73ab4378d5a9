// Segment sorter: writes list entries and keeps the bucket heads.
module seg_sorter (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         intake_start,

    // FROM SETUP
    input  logic         stroke_valid,
    output logic         stroke_ready,
    input  logic [111:0] stroke_entry,
    input  logic [5:0]   stroke_bucket,

    // LIST WRITE
    output logic         list_wr_en,
    output logic [8:0]   list_wr_addr,
    output logic [111:0] list_wr_entry,
    output logic [9:0]   list_wr_next,

    // HEADS FOR DISPATCH
    input  logic [5:0]   head_rd_bucket,
    output logic [9:0]   head_rd_ptr,
    input  logic         head_wr_en,
    input  logic [5:0]   head_wr_bucket,
    input  logic [9:0]   head_wr_ptr,

    output logic         sorter_idle
);
endmodule
