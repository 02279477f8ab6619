// SRAM macro clocks during scan shift and on the first cycle after it

module macro_shift_tb;

  localparam int MACROS = 6;
  localparam int MOST_EDGES = 1024;
  localparam real PERIOD_NS = 40.0;

  // Both scan clocks run on one waveform, as in the scan shift check.
  logic clock = 1'b0;
  logic scan_en = 1'b1;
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
    .scan_en(scan_en),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD_NS / 2.0) clock = ~clock;

  // macro pins
  wire [MACROS-1:0] macro_clock;
  wire [MACROS-1:0] macro_select_n;

  macro_shift_probes probes (
    .clock(macro_clock),
    .select_n(macro_select_n)
  );

  // clk0 edges
  // Every change counts in shift, to and from x as well. After shift only a clean rise counts.
  logic in_shift = 1'b0;
  logic in_capture = 1'b0;
  logic [MACROS-1:0] last_clock = 'x;
  int shift_edges [MACROS];
  int capture_rises [MACROS];

  always @(macro_clock) begin
    for (int macro = 0; macro < MACROS; macro++)
      if (macro_clock[macro] !== last_clock[macro]) begin
        if (in_shift) shift_edges[macro]++;
        if (in_capture && last_clock[macro] === 1'b0 && macro_clock[macro] === 1'b1) capture_rises[macro]++;
      end
    last_clock = macro_clock;
  end

  logic [31:0] pattern [MOST_EDGES];
  int shift;
  logic [MACROS-1:0] start_clock;
  logic [MACROS-1:0] end_select_n;
  int selected_cycles [MACROS];

  initial begin
    string pattern_file;
    automatic int clocked = 0;
    automatic int unselected = 0;
    automatic int without_clock = 0;
    automatic int total_edges = 0;

    // load pattern
    if (!$value$plusargs("pattern=%s", pattern_file)) $fatal(1, "no +pattern=FILE given");
    if (!$value$plusargs("shift=%d", shift)) $fatal(1, "no +shift=N given");
    if (shift < 1 || shift > MOST_EDGES) $fatal(1, "shift of %0d cycles is outside 1 to %0d", shift, MOST_EDGES);
    for (int edge_index = 0; edge_index < MOST_EDGES; edge_index++) pattern[edge_index] = 'x;
    $readmemh(pattern_file, pattern);
    for (int edge_index = 0; edge_index < shift; edge_index++)
      if ($isunknown(pattern[edge_index])) $fatal(1, "%s has no word %0d", pattern_file, edge_index);
    for (int macro = 0; macro < MACROS; macro++) begin
      shift_edges[macro] = 0;
      capture_rises[macro] = 0;
      selected_cycles[macro] = 0;
    end

    // settle
    // One shift edge passes before the count starts, so that clk0 leaves the unknown start.
    @(negedge clock);
    start_clock = macro_clock;
    in_shift = 1'b1;

    // shift
    // Word n of the pattern is applied before shift edge n + 1.
    for (int edge_index = 0; edge_index < shift; edge_index++) begin
      for (int macro = 0; macro < MACROS; macro++)
        if (macro_select_n[macro] === 1'b0) selected_cycles[macro]++;
      scan_in = pattern[edge_index];
      @(negedge clock);
    end
    in_shift = 1'b0;

    // first cycle out of shift
    // scan_en falls in the low phase, while the gate latches are open, and the next rising edge is the
    // first one with the macros selected.
    end_select_n = macro_select_n;
    scan_en = 1'b0;
    scan_in = '0;
    in_capture = 1'b1;
    @(negedge clock);
    in_capture = 1'b0;

    // per macro
    for (int macro = 0; macro < MACROS; macro++) begin
      automatic bit held = !$isunknown(start_clock[macro]) && shift_edges[macro] == 0;
      automatic bit selected = end_select_n[macro] === 1'b0 && selected_cycles[macro] > 0;
      automatic bit back = capture_rises[macro] == 1;
      total_edges += shift_edges[macro];
      if (!held) clocked++;
      if (!selected) unselected++;
      else if (!back) without_clock++;
      $display("macro %0d %s: clk0 %s in shift (%0d edges from %b), csb0 low in %0d of %0d shift cycles and %b at the end, %0d clk0 rises on the first selected cycle: %s",
               macro, probes.name(macro), held ? "held" : "not held", shift_edges[macro], start_clock[macro],
               selected_cycles[macro], shift, end_select_n[macro], capture_rises[macro],
               held && selected && back ? "pass" : "fail");
      if (!held) $error("%s: clk0 %s in shift", probes.name(macro),
                        $isunknown(start_clock[macro]) ? "unknown at the start" : "toggles");
      if (!selected) $error("%s: csb0 not loaded low as planned", probes.name(macro));
      else if (!back) $error("%s: clk0 rose %0d times on the first selected cycle, not once",
                             probes.name(macro), capture_rises[macro]);
    end

    if (clocked == 0 && unselected == 0 && without_clock == 0)
      $display("MACRO CLOCK SHIFT PASS: %0d macros, 0 edges in %0d shift cycles, clock back on the first selected cycle",
               MACROS, shift);
    else
      $display("MACRO CLOCK SHIFT FAIL: %0d of %0d macros with clk0 edges in shift (%0d edges in %0d shift cycles), %0d without the clock on the first selected cycle, %0d with chip select not loaded",
               clocked, MACROS, total_edges, shift, without_clock, unselected);
    $finish;
  end

  // watchdog
  initial begin
    #((MOST_EDGES + 10) * PERIOD_NS);
    $fatal(1, "macro shift did not finish");
  end

endmodule
