// Ring node: register ring frames on ring_clk, with a handshake into the core domain.
module ring_node (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        core_rst_n_in,    // raw core reset, synchronized here

    // RING
    input  logic        ring_in_valid,
    input  logic [7:0]  ring_in_data,
    output logic        ring_out_valid,
    output logic [7:0]  ring_out_data,

    // HANDSHAKE TO THE CORE
    output logic        req,
    output logic        req_write,
    output logic [15:0] req_addr,
    output logic [31:0] req_wdata,
    input  logic        ack,              // core domain
    input  logic [31:0] ack_rdata         // stable while ack is high
);
endmodule
