// Stripe drain: reads a finished buffer, clears it behind the read and drives the stripe stream.
module stripe_drain (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // FROM DISPATCH
    input  logic         drain_start,
    input  logic [5:0]   drain_stripe,
    output logic         drain_ready,     // no stripe is being read
    output logic         drain_active,    // reads or clears of drain_buffer are under way
    output logic         drain_buffer,
    output logic         drain_busy,      // drain_active, or beats still in the FIFO

    // BANK PORTS OF THE DRAINED BUFFER
    output logic [1:0]   rd_en,
    output logic [17:0]  rd_addr,
    input  logic [127:0] cov_rdata,
    output logic [1:0]   clr_en,
    output logic [17:0]  clr_addr,

    // STRIPE STREAM
    output logic         m_axis_tvalid,
    input  logic         m_axis_tready,
    output logic [63:0]  m_axis_tdata,
    output logic         m_axis_tlast,
    output logic [5:0]   m_axis_tuser
);
endmodule
