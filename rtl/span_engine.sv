// Span engine: walks one stroke's rows in a stripe and emits coverage spans.
module span_engine (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // STROKE IN
    input  logic         load,
    input  logic [111:0] entry,
    input  logic [5:0]   stripe,
    output logic         ready,        // the next-stroke slot is free
    output logic         idle,         // no stroke held and the FIFO is empty

    // SPANS OUT
    output logic         span_valid,
    input  logic         span_pop,
    output logic [3:0]   span_row,
    output logic [5:0]   span_col,
    output logic [31:0]  span_mask
);
endmodule
