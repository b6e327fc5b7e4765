// Records the TPC stream of a gate-level rake_top under the testbench's workload run.
module tpc_bench;

  rake_tb u_tb ();

  // RUN LENGTH
  // With a window the run stops that many cycles after the first TPC word, else it ends with the bench.
  longint window = 0;
  string  stream_path = "tpc_stream.txt";
  int     stream;
  longint first_edge = -1;
  int     words = 0;
  longint stimulus = 0;

  initial begin
    void'($value$plusargs("window=%d", window));
    void'($value$plusargs("stream=%s", stream_path));
    stream = $fopen(stream_path, "w");
  end

  // RECORDER
  // Outputs and inputs are taken at the falling edge, half a cycle clear of every register update.
  always @(negedge u_tb.clk) begin
    stimulus = stimulus * 31 + longint'({u_tb.rst_n, u_tb.presetn, u_tb.samp_valid, u_tb.sym_tready, u_tb.psel,
                                         u_tb.penable, u_tb.pwrite});
    stimulus = stimulus * 31 + longint'(u_tb.samp_data);
    stimulus = stimulus * 31 + longint'({u_tb.pwdata, u_tb.paddr});

    if (u_tb.tpc_valid) begin
      if (first_edge < 0)
        first_edge = u_tb.edge_count;
      words++;
      $fdisplay(stream, "word %0d %0d %0d", u_tb.edge_count, u_tb.tpc_user, u_tb.tpc_bit);
    end

    if (window > 0 && first_edge >= 0 && u_tb.edge_count >= first_edge + window)
      $finish;
  end

  final begin
    $fdisplay(stream, "first %0d", first_edge);
    $fdisplay(stream, "last %0d", u_tb.edge_count);
    $fdisplay(stream, "stimulus %h", stimulus);
    $fclose(stream);
    $display("TPC STREAM %0d words from edge %0d to %0d, %0d bench errors", words, first_edge, u_tb.edge_count,
             u_tb.errors);
  end

endmodule
