// Scan flush of the final netlist: a random pattern through every chain, checked at its scan output.
`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int  CHAINS  = 9;
  localparam int  PATTERN = 256;       // bits checked behind each chain's fill
  localparam real PERIOD  = 50.0;      // shift clock, both domains

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  logic        s_axis_tready;
  logic        m_axis_tvalid;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic [5:0]  m_axis_tuser;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;

  trace_renderer dut (
      .clk           (clk),
      .rst_n         (rst_n),
      .ring_clk      (ring_clk),
      .ring_rst_n    (ring_rst_n),
      .s_axis_tvalid (1'b0),
      .s_axis_tready (s_axis_tready),
      .s_axis_tdata  (64'd0),
      .s_axis_tkeep  (8'd0),
      .s_axis_tlast  (1'b0),
      .m_axis_tvalid (m_axis_tvalid),
      .m_axis_tready (1'b0),
      .m_axis_tdata  (m_axis_tdata),
      .m_axis_tlast  (m_axis_tlast),
      .m_axis_tuser  (m_axis_tuser),
      .ring_in_valid (1'b0),
      .ring_in_data  (8'd0),
      .ring_out_valid(ring_out_valid),
      .ring_out_data (ring_out_data),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .scan_in       (scan_in),
      .scan_out      (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) ring_clk = ~ring_clk;

  int length [CHAINS];
  int longest;
  int cycles;
  int checked [CHAINS];
  int errors;
  bit sent [CHAINS][$];

  // SHIFT AND CHECK
  // Bit k goes in ahead of rising edge k. After edge k the last flop of a chain of length L
  // holds bit k - L + 1, which is read at the falling edge that follows.
  initial begin
    longest = 0;
    foreach (length[chain]) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "scan flush: no length for chain %0d (+length%0d=N)", chain, chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = longest + PATTERN;
    errors = 0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int due;
        due = cycle - length[chain];
        if (due >= 0) begin
          if (scan_out[chain] !== sent[chain][due]) begin
            if (errors < 20) begin
              $error("scan flush: chain %0d, bit %0d came out as %b, sent %b", chain, due, scan_out[chain],
                     sent[chain][due]);
            end
            errors++;
          end
          checked[chain]++;
        end
        sent[chain].push_back(1'($urandom));
        scan_in[chain] = sent[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan flush: chain %0d, %0d flops, %0d bits checked", chain, length[chain], checked[chain]);
    end
    if (errors != 0) begin
      $fatal(1, "SCAN FLUSH FAIL: %0d bits wrong", errors);
    end
    $display("SCAN FLUSH PASS");
    $finish;
  end

endmodule
