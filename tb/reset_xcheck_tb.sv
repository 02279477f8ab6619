// Four-state check that no control output is unknown after each reset alone

module reset_xcheck_tb;

  localparam int CONTROL = 'h100;
  localparam int APPLY = 'h180;
  localparam int BUS_STATUS = 'h184;
  localparam int EPOCH_COUNT = 'h208;
  localparam logic [31:0] MOD_L1_EN = 32'h001;
  localparam logic [31:0] MOD_L5_EN = 32'h002;
  localparam logic [31:0] CORE_IN_RESET = 32'h002;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  real core_period;
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b1;
  logic hresetn = 1'b1;

  logic epoch_strobe = 1'b0;
  logic hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0] htrans = IDLE;
  logic hwrite = 1'b0;
  logic [31:0] hwdata = '0;

  wire [11:0] ul_l1_i;
  wire [11:0] ul_l1_q;
  wire [11:0] ul_l5_i;
  wire [11:0] ul_l5_q;
  wire ul_l1_valid;
  wire ul_l5_valid;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire [31:0] scan_out;

  sbas_uplink dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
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
    .epoch_strobe(epoch_strobe),
    .pps_strobe(1'b0),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(3'd2),
    .hwdata(hwdata),
    .hready(hreadyout),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(32'h0000_0000),
    .scan_out(scan_out)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 12.218;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.3;
    forever #10.0 hclk = ~hclk;
  end

  // monitor
  // A domain's outputs are judged from the moment its own reset is first asserted. scan_out is judged
  // from the start, because test_mode alone must hold it low.
  bit core_judged = 0;
  bit bus_judged = 0;
  bit must_run = 0;
  int errors = 0;

  task automatic judge(input string name, input logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      errors++;
      if (errors <= 20) $error("%s is %b at %0t", name, value, $realtime);
    end
  endtask

  always @(core_clk or hclk) begin
    #0.5;
    if (scan_out !== '0) begin
      errors++;
      if (errors <= 20) $error("scan_out is %h at %0t", scan_out, $realtime);
    end
    if (core_judged) begin
      judge("ul_l1_valid", ul_l1_valid);
      judge("ul_l5_valid", ul_l5_valid);
    end
    if (bus_judged) begin
      judge("hreadyout", hreadyout);
      judge("hresp", hresp);
    end
    if (must_run && !(ul_l1_valid === 1'b1 && ul_l5_valid === 1'b1)) begin
      errors++;
      if (errors <= 20) $error("the modulators stopped during the bus reset at %0t", $realtime);
    end
  end

  // bus master
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic bus_cycles(input int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic address_phase(input logic write, input int address);
    hsel <= 1'b1;
    htrans <= NONSEQ;
    hwrite <= write;
    haddr <= 16'(address);
    do @(posedge hclk); while (hreadyout !== 1'b1);
    hsel <= 1'b0;
    htrans <= IDLE;
  endtask

  task automatic data_phase(input logic [31:0] write_data, output logic [31:0] read_data,
                            output logic error);
    int waited = 0;
    hwdata <= write_data;
    do begin
      @(posedge hclk);
      waited++;
      if (waited > 2000) $fatal(1, "bus transfer to %h never completed", haddr);
    end while (hreadyout !== 1'b1);
    read_data = hrdata;
    error = hresp;
  endtask

  task automatic bus_write(input int address, input logic [31:0] data, output logic error);
    logic [31:0] ignored;
    address_phase(1'b1, address);
    data_phase(data, ignored, error);
  endtask

  task automatic bus_read(input int address, output logic [31:0] data, output logic error);
    address_phase(1'b0, address);
    data_phase('0, data, error);
  endtask

  task automatic wait_core_up();
    logic [31:0] status;
    logic error;
    status = CORE_IN_RESET;
    for (int attempt = 0; attempt < 50 && status[1] !== 1'b0; attempt++)
      bus_read(BUS_STATUS, status, error);
    if (status[1] !== 1'b0) $fatal(1, "CORE_IN_RESET stays %b after the core reset", status[1]);
  endtask

  task automatic start_modulators();
    logic error;
    bus_write(CONTROL, MOD_L1_EN | MOD_L5_EN, error);
    bus_write(APPLY, 32'h0, error);
    if (error !== 1'b0) $fatal(1, "APPLY write refused");
    core_cycles(2);
    epoch_strobe <= 1'b1;
    core_cycles(3);
    epoch_strobe <= 1'b0;
    for (int cycle = 0; cycle < 200 && !(ul_l1_valid === 1'b1 && ul_l5_valid === 1'b1); cycle++)
      core_cycles(1);
    if (!(ul_l1_valid === 1'b1 && ul_l5_valid === 1'b1))
      $fatal(1, "the modulators did not start (valid %b %b)", ul_l1_valid, ul_l5_valid);
  endtask

  initial begin
    logic [31:0] data;
    logic error;
    $timeformat(-9, 1, " ns", 12);

    // bus reset alone, from power-up
    // Every register starts unknown. Neither reset has been asserted yet.
    bus_cycles(3);
    #7.0 hresetn = 1'b0;
    #5.0 bus_judged = 1;
    bus_cycles(4);
    hresetn <= 1'b1;
    bus_cycles(20);
    $display("%0t: bus reset alone from power-up done", $realtime);

    // core reset alone, from power-up
    #4.1 core_rst_n = 1'b0;
    #5.0 core_judged = 1;
    core_cycles(6);
    #5.3 core_rst_n = 1'b1;
    core_cycles(12);
    wait_core_up();
    start_modulators();
    $display("%0t: core reset alone from power-up done, modulators running", $realtime);

    // core reset alone, apply in flight
    bus_write(CONTROL, MOD_L1_EN | MOD_L5_EN, error);
    fork
      bus_write(APPLY, 32'h0, error);
      begin
        bus_cycles(2);
        #3.0 core_rst_n = 1'b0;
      end
    join
    $display("%0t: APPLY in flight at the core reset ended with %s", $realtime, error ? "ERROR" : "OKAY");
    core_cycles(8);
    #2.2 core_rst_n = 1'b1;
    core_cycles(12);
    wait_core_up();
    start_modulators();
    $display("%0t: core reset alone in mid-traffic done, modulators running again", $realtime);

    // bus reset alone, core read in flight
    // The modulators must keep running, and a transfer starts in the first cycle after the release.
    must_run = 1;
    fork
      begin : read_in_flight
        bus_read(EPOCH_COUNT, data, error);
      end
      begin
        bus_cycles(3);
        #6.0 hresetn = 1'b0;
        disable read_in_flight;
      end
    join
    hsel <= 1'b0;
    htrans <= IDLE;
    bus_cycles(3);
    hresetn <= 1'b1;
    bus_read(BUS_STATUS, data, error);
    bus_read(EPOCH_COUNT, data, error);
    if (error !== 1'b0) $fatal(1, "EPOCH_COUNT read refused after the bus reset");
    core_cycles(50);
    must_run = 0;
    $display("%0t: bus reset alone in mid-traffic done, EPOCH_COUNT %0d", $realtime, data);

    if (errors == 0) $display("RESET XCHECK PASS");
    else $display("RESET XCHECK FAIL: %0d unknown or wrong output samples", errors);
    $finish;
  end

  // watchdog
  initial begin
    #200_000;
    $fatal(1, "reset check did not finish");
  end

endmodule
