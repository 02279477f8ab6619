// Scan shift through every chain of the stitched netlist

module scan_shift_tb;

  localparam int CHAINS = 32;
  localparam int LONGEST = 400;
  localparam int CHECKED = 256;
  localparam int EDGES = LONGEST + CHECKED;
  localparam real PERIOD_NS = 40.0;

  // Both clocks shift at the same 40 ns period. A chain never leaves its own clock domain, so one
  // waveform can drive core_clk and hclk.
  logic clock = 1'b0;
  logic test_mode = 1'b1;
  logic [31:0] scan_in = '0;
  wire [31:0] scan_out;

  wire [11:0] ul_l1_i;
  wire [11:0] ul_l1_q;
  wire [11:0] ul_l5_i;
  wire [11:0] ul_l5_q;
  wire ul_l1_valid;
  wire ul_l5_valid;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;

  sbas_uplink dut (
    .core_clk(clock),
    .core_rst_n(1'b1),
    .hclk(clock),
    .hresetn(1'b1),
    .dl_l1_i(8'h00),
    .dl_l1_q(8'h00),
    .dl_l5_i(8'h00),
    .dl_l5_q(8'h00),
    .ul_l1_i(ul_l1_i),
    .ul_l1_q(ul_l1_q),
    .ul_l1_valid(ul_l1_valid),
    .ul_l5_i(ul_l5_i),
    .ul_l5_q(ul_l5_q),
    .ul_l5_valid(ul_l5_valid),
    .epoch_strobe(1'b0),
    .pps_strobe(1'b0),
    .hsel(1'b0),
    .haddr(16'h0000),
    .htrans(2'b00),
    .hwrite(1'b0),
    .hsize(3'd2),
    .hwdata(32'h0000_0000),
    .hready(1'b1),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .scan_en(1'b1),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD_NS / 2.0) clock = ~clock;

  logic [15:0] chain_length [CHAINS];
  logic [CHAINS-1:0] pattern [EDGES];
  logic [CHAINS-1:0] seen [EDGES + 1];
  int longest;
  int failed_chains = 0;

  // Delay at which a chain's tail repeats the pattern, or 0 if none does
  function automatic int measured_length(int chain);
    for (int delay = 1; delay <= longest + CHECKED / 2; delay++) begin
      bit match = 1;
      for (int edge_index = delay; edge_index <= longest + CHECKED; edge_index++)
        if (seen[edge_index][chain] !== pattern[edge_index - delay][chain]) begin
          match = 0;
          break;
        end
      if (match) return delay;
    end
    return 0;
  endfunction

  initial begin
    string lengths_file;
    automatic int total = 0;
    automatic int seed = 1;

    // chain table
    if (!$value$plusargs("lengths=%s", lengths_file))
      $fatal(1, "no +lengths=FILE given");
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) chain_length[chain] = 'x;
    $readmemh(lengths_file, chain_length);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_length[chain]) || chain_length[chain] == 0 || chain_length[chain] > LONGEST)
        $fatal(1, "chain %0d has no usable length in %s", chain, lengths_file);
      total += chain_length[chain];
      if (chain_length[chain] > longest) longest = chain_length[chain];
    end
    $display("scan shift: %0d chains, %0d flops, longest %0d", CHAINS, total, longest);

    // random pattern
    void'($urandom(seed));
    for (int edge_index = 0; edge_index < EDGES; edge_index++) pattern[edge_index] = $urandom;

    // shift
    // Bit n of the pattern is applied before edge n + 1 and must reach the tail of a chain of L flops
    // after edge n + L.
    for (int edge_index = 1; edge_index <= longest + CHECKED; edge_index++) begin
      @(negedge clock);
      scan_in = pattern[edge_index - 1];
      @(posedge clock);
      #(PERIOD_NS / 4.0);
      seen[edge_index] = scan_out;
    end

    // compare
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int mismatches = 0;
      automatic int first_edge = -1;
      for (int edge_index = chain_length[chain]; edge_index <= longest + CHECKED; edge_index++)
        if (seen[edge_index][chain] !== pattern[edge_index - chain_length[chain]][chain]) begin
          mismatches++;
          if (first_edge < 0) first_edge = edge_index;
        end
      if (mismatches == 0) begin
        $display("chain %2d: %0d flops, pass", chain, chain_length[chain]);
      end else begin
        automatic int delay = measured_length(chain);
        failed_chains++;
        if (delay > 0)
          $error("chain %0d: the pattern reaches scan_out[%0d] after %0d edges, not %0d",
                 chain, chain, delay, chain_length[chain]);
        else
          $error("chain %0d: broken, %0d of %0d bits wrong from edge %0d (scan_out[%0d] = %b there)",
                 chain, mismatches, longest + CHECKED - chain_length[chain] + 1, first_edge, chain,
                 seen[first_edge][chain]);
      end
    end

    // functional mode
    // Every chain is filled with ones first, so that a tail which test_mode fails to hold low shows.
    scan_in = '1;
    repeat (longest) @(posedge clock);
    #(PERIOD_NS / 4.0);
    if (scan_out !== '1) $error("scan_out is %b after shifting in ones", scan_out);
    test_mode = 1'b0;
    #(PERIOD_NS / 4.0);
    if (scan_out !== '0) $error("scan_out is %b with test_mode low", scan_out);

    if (failed_chains == 0 && scan_out === '0) $display("SCAN SHIFT PASS: %0d chains, %0d flops", CHAINS, total);
    else $display("SCAN SHIFT FAIL: %0d of %0d chains, scan_out %s with test_mode low", failed_chains, CHAINS,
                  scan_out === '0 ? "held" : "not held");
    $finish;
  end

  // watchdog
  initial begin
    #((EDGES + LONGEST + 50) * PERIOD_NS);
    $fatal(1, "scan shift did not finish");
  end

endmodule
