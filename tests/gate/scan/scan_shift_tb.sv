// Shift bench that checks every chain of a netlist against the lengths traced from it.
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int MOST_CHAINS = 8;
  localparam real HALF_PERIOD = 20.0;
  localparam int BURST = 32;

  int chains = 0;
  int margin = 48;
  int length [MOST_CHAINS];
  int invert [MOST_CHAINS];
  int cycles;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b1;
  logic                   scan_en = 1'b1;
  logic                   test_mode = 1'b1;
  logic [MOST_CHAINS-1:0] scan_in = '1;
  logic [MOST_CHAINS-1:0] scan_out;

  scan_dut dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(HALF_PERIOD) clk = ~clk;

  // PATTERN
  // After a flush with ones, a zero marker leads a short alternating burst and ones follow.
  // The burst walks through the chain instead of filling it, so few cells switch in a cycle.
  function automatic logic pattern(int cycle);
    if (cycle == 0)
      return 1'b0;
    if (cycle <= BURST)
      return cycle[0];
    return 1'b1;
  endfunction

  // Expected scan_out of a chain before the shift edge of a pattern cycle.
  function automatic logic expected(int chain, int cycle);
    if (cycle < length[chain])
      return 1'b1 ^ invert[chain][0];
    return pattern(cycle - length[chain]) ^ invert[chain][0];
  endfunction

  initial begin
    int longest;
    int arrival [MOST_CHAINS];
    int wrong [MOST_CHAINS];
    int first_wrong [MOST_CHAINS];
    logic seen [MOST_CHAINS];
    int failures;

    void'($value$plusargs("chains=%d", chains));
    void'($value$plusargs("margin=%d", margin));
    longest = 0;
    for (int chain = 0; chain < MOST_CHAINS; chain++) begin
      int value;
      value = -1;
      void'($value$plusargs($sformatf("length%0d=%%d", chain), value));
      length[chain] = value;
      value = 0;
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), value));
      invert[chain] = value;
      if (length[chain] > longest)
        longest = length[chain];
      arrival[chain] = -1;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end
    // A chain that could not be traced is still shifted, for at least this many cycles.
    if (longest < 1024)
      longest = 1024;
    cycles = longest + margin;

    // FLUSH
    scan_in = '1;
    repeat (cycles) @(negedge clk);

    // PATTERN
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < chains; chain++) begin
        if (arrival[chain] < 0 && scan_out[chain] === (1'b0 ^ invert[chain][0]))
          arrival[chain] = cycle;
        if (length[chain] >= 0 && scan_out[chain] !== expected(chain, cycle)) begin
          if (wrong[chain] == 0)
            first_wrong[chain] = cycle;
          wrong[chain]++;
        end
        scan_in[chain] = pattern(cycle) ^ invert[chain][0];
      end
    end

    // RESULTS
    failures = 0;
    for (int chain = 0; chain < chains; chain++) begin
      if (length[chain] < 0) begin
        $display("FAIL shift %0d: no traced length, the marker came out after %0d cycles", chain, arrival[chain]);
        failures++;
      end else if (wrong[chain] != 0 || arrival[chain] != length[chain]) begin
        $display("FAIL shift %0d: the marker came out after %0d cycles against a length of %0d, %0d of %0d bits wrong from cycle %0d",
                 chain, arrival[chain], length[chain], wrong[chain], cycles, first_wrong[chain]);
        failures++;
      end else begin
        $display("PASS shift %0d: the pattern came out after exactly %0d cycles, %0d bits checked", chain, length[chain], cycles);
      end
    end
    if (chains == 0) begin
      $display("FAIL shift: no chains named");
      failures++;
    end
    $display("scan_shift: %0d chains, %0d flush and %0d pattern cycles, %0d failures", chains, cycles, cycles, failures);
    $finish;
  end

endmodule
