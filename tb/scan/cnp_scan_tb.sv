// Scan shift testbench

`timescale 1ns / 1ps

module cnp_scan_tb;

  localparam int CHAINS = 8;
  localparam real CLK_HALF = 25.0;
  localparam int HISTORY = 4096;
  localparam int REPORTED = 5;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic [13:0] adc_data = '0;
  logic        adc_strobe = 1'b0;
  logic        m_axis_tready = 1'b0;
  logic [3:0]  ring_in = '0;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = '0;

  wire  [15:0] dac_carrier;
  wire  [15:0] dac_nuller;
  wire         dac_strobe;
  wire  [39:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire  [3:0]  ring_out;
  wire  [7:0]  scan_out;

  int length [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  logic [CHAINS-1:0] applied [HISTORY];
  int edges = 0;
  int cycles = 0;
  int seed = 1;
  int progress = 200;

  cnp dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .adc_data(adc_data),
    .adc_strobe(adc_strobe),
    .dac_carrier(dac_carrier),
    .dac_nuller(dac_nuller),
    .dac_strobe(dac_strobe),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // count the edges that take scan_in
  always @(posedge clk) edges++;

  // Check scan_out and apply the next bits in the low phase. After edge e a chain of L
  // flip-flops shows the bit taken at edge e - L + 1, which is the bit applied L cycles
  // before the edge that follows.
  always @(negedge clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > 0 && edges >= length[chain]) begin
        logic expected;
        logic seen;
        expected = applied[(edges - length[chain] + 1) % HISTORY][chain];
        seen = scan_out[chain];
        checked[chain]++;
        if (seen !== 1'b0 && seen !== 1'b1) begin
          unknowns[chain]++;
          if (unknowns[chain] + mismatches[chain] <= REPORTED) begin
            $display("scan: chain %0d after edge %0d: scan_out is %b, expected %b",
                     chain, edges, seen, expected);
          end
        end else if (seen !== expected) begin
          mismatches[chain]++;
          if (unknowns[chain] + mismatches[chain] <= REPORTED) begin
            $display("scan: chain %0d after edge %0d: scan_out is %b, expected %b",
                     chain, edges, seen, expected);
          end
        end
      end
    end
    scan_in = CHAINS'($random(seed));
    applied[(edges + 1) % HISTORY] = scan_in;
  end

  initial begin
    int longest = 0;
    int failed = 0;
    bit missing = 1'b0;

    // read the chain lengths
    for (int chain = 0; chain < CHAINS; chain++) begin
      int given;
      given = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given) || given < 1) begin
        $display("scan: no length for chain %0d (+length%0d=N)", chain, chain);
        missing = 1'b1;
        given = 0;
      end
      length[chain] = given;
      longest = (given > longest) ? given : longest;
    end
    if (missing) begin
      $display("SCAN FAIL");
      $finish;
    end
    if (longest + 2 > HISTORY) begin
      $display("scan: a chain of %0d flip-flops exceeds the history of %0d bits", longest, HISTORY);
      $display("SCAN FAIL");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("progress=%d", progress));
    cycles = 2 * longest + 20;
    void'($value$plusargs("cycles=%d", cycles));
    if (cycles < 2 * longest + 20) begin
      $display("scan: %0d cycles are too few for a chain of %0d", cycles, longest);
      $display("SCAN FAIL");
      $finish;
    end
    $timeformat(-9, 1, " ns", 0);
    $display("scan: shifting %0d cycles of %.1f ns, seed %0d, longest chain %0d", cycles,
             2.0 * CLK_HALF, seed, longest);

    // shift, with the first bits in place before the first edge
    scan_in = CHAINS'($random(seed));
    applied[1] = scan_in;
    #(CLK_HALF);
    fork
      forever #(CLK_HALF) clk = ~clk;
    join_none
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(posedge clk);
      if (cycle % progress == 0) begin
        $display("scan: %0d of %0d cycles at %0t", cycle, cycles, $time);
      end
    end
    @(negedge clk);
    #1;

    // report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit pass;
      pass = (mismatches[chain] == 0 && unknowns[chain] == 0 && checked[chain] >= length[chain] + 20);
      failed += !pass;
      $display("scan: chain %0d, %0d flip-flops: %s, %0d bits checked, %0d mismatches, %0d X or Z",
               chain, length[chain], pass ? "PASS" : "FAIL", checked[chain], mismatches[chain],
               unknowns[chain]);
    end
    $display("scan: %0d of %0d chains failed", failed, CHAINS);
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
