// Self-checking top-level testbench of sbas_uplink

`timescale 1ns / 1ps

module sbas_uplink_tb;

  import sbas_model_pkg::*;
  import sbas_relay_pkg::*;

  localparam int CORRELATORS = sbas_pkg::CORRELATORS;
  localparam int PROMPT = (CORRELATORS - 1) / 2;

  // Configuration shadows, offsets within a frequency
  localparam int MOD_CODE_RATE = 'h00;
  localparam int MOD_CARRIER_RATE = 'h04;
  localparam int TRK_CODE_RATE = 'h08;
  localparam int TRK_CARRIER_RATE = 'h0C;
  localparam int CODE_CONFIG = 'h10;
  localparam int MOD_CODE_INIT = 'h14;
  localparam int TRK_CODE_INIT = 'h18;
  localparam int SHAPER_01 = 'h1C;
  localparam int SHAPER_23 = 'h20;
  localparam int SHAPER_45 = 'h24;
  localparam int SHAPER_67 = 'h28;
  localparam int TRACK_CONFIG = 'h2C;
  localparam int K_CARRIER_P = 'h30;
  localparam int K_CARRIER_I = 'h34;
  localparam int K_CODE = 'h38;
  localparam int K_UPLINK_CODE = 'h3C;
  localparam int K_UPLINK_CARRIER = 'h40;
  localparam int TARGET_CODE = 'h44;
  localparam int TARGET_CARRIER = 'h48;
  localparam int IONO_SCALE_CODE = 'h4C;
  localparam int IONO_SCALE_CARRIER = 'h50;
  localparam int IONO_GAIN_CODE = 'h54;
  localparam int IONO_GAIN_CARRIER = 'h58;

  // Common shadows and bus-domain control
  localparam int CONTROL = 'h100;
  localparam int ROUND_TRIP = 'h104;
  localparam int IONO_CONFIG = 'h108;
  localparam int APPLY = 'h180;
  localparam int BUS_STATUS = 'h184;

  // Core registers
  localparam int CORE_STATUS = 'h200;
  localparam int STATUS_CLEAR = 'h204;
  localparam int EPOCH_COUNT = 'h208;
  localparam int EPOCH_LENGTH = 'h20C;
  localparam int SECOND_COUNT = 'h210;
  localparam int LOOP_CYCLES = 'h214;
  localparam int SLOT_READY_L1 = 'h218;
  localparam int SLOT_READY_L5 = 'h21C;
  localparam int IONO_SMOOTHED = 'h220;
  localparam int STATUS_L1 = 'h240;
  localparam int STATUS_L5 = 'h280;
  localparam int DUMP_L1 = 'h300;
  localparam int DUMP_L5 = 'h380;
  localparam int MESSAGE_L1 = 'h1000;
  localparam int MESSAGE_L5 = 'h2000;
  localparam int HISTORY = 'h4000;

  // Per-frequency status offsets
  localparam int E_CODE = 'h00;
  localparam int E_CARRIER = 'h04;
  localparam int U_CODE = 'h08;
  localparam int U_CARRIER = 'h0C;
  localparam int STEER_CODE = 'h10;
  localparam int STEER_CARRIER = 'h14;
  localparam int D_CODE = 'h18;
  localparam int D_CARRIER = 'h1C;
  localparam int MOD_CODE_WORD = 'h20;
  localparam int MOD_CARRIER_WORD = 'h24;
  localparam int TRK_CODE_WORD = 'h28;
  localparam int TRK_CARRIER_WORD = 'h2C;
  localparam int CMD_CODE = 'h30;
  localparam int CMD_CARRIER = 'h34;
  localparam int MEAS_CODE = 'h38;
  localparam int MEAS_CARRIER = 'h3C;

  // CONTROL bits
  localparam logic [31:0] MOD_L1_EN = 32'h001;
  localparam logic [31:0] MOD_L5_EN = 32'h002;
  localparam logic [31:0] TRK_L1_EN = 32'h004;
  localparam logic [31:0] TRK_L5_EN = 32'h008;
  localparam logic [31:0] LOOP_EN = 32'h010;
  localparam logic [31:0] IONO_EN = 32'h020;
  localparam logic [31:0] RESTART = 32'h100;
  localparam logic [31:0] ALL_UNITS = 32'h00F;

  // CORE_STATUS bits
  localparam logic [31:0] PENDING = 32'h001;
  localparam logic [31:0] VALID = 32'h002;
  localparam logic [31:0] ROUND_TRIP_RANGE = 32'h004;
  localparam logic [31:0] EARLY_STROBE = 32'h008;
  localparam logic [31:0] MISSING_STROBE = 32'h010;
  localparam logic [31:0] UNDERRUN_L1 = 32'h020;
  localparam logic [31:0] UNDERRUN_L5 = 32'h040;
  localparam logic [31:0] RUNNING_MASK = 32'h780;

  localparam int LOOP_LIMIT = 4000;
  localparam int FORCED_SPACING = 131071;
  localparam int MINIMUM_SPACING = 5000;

  // HTRANS codes
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;

  // Clocks, resets and ports
  real core_period;
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b1;
  logic hresetn = 1'b1;

  logic [7:0] dl_l1_i = '0;
  logic [7:0] dl_l1_q = '0;
  logic [7:0] dl_l5_i = '0;
  logic [7:0] dl_l5_q = '0;
  logic epoch_strobe = 1'b0;
  logic pps_strobe = 1'b0;

  wire [11:0] ul_l1_i;
  wire [11:0] ul_l1_q;
  wire [11:0] ul_l5_i;
  wire [11:0] ul_l5_q;
  wire ul_l1_valid;
  wire ul_l5_valid;

  logic hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0] htrans = IDLE;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire hready;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [31:0] scan_in = '0;
  wire [31:0] scan_out;

  // The only slave on the bus drives the bus-wide HREADY
  assign hready = hreadyout;

  sbas_uplink dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .dl_l1_i(dl_l1_i),
    .dl_l1_q(dl_l1_q),
    .dl_l5_i(dl_l5_i),
    .dl_l5_q(dl_l5_q),
    .ul_l1_i(ul_l1_i),
    .ul_l1_q(ul_l1_q),
    .ul_l1_valid(ul_l1_valid),
    .ul_l5_i(ul_l5_i),
    .ul_l5_q(ul_l5_q),
    .ul_l5_valid(ul_l5_valid),
    .epoch_strobe(epoch_strobe),
    .pps_strobe(pps_strobe),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clock generation
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 12.218;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // The bus clock starts off the core clock's grid so that edges rarely meet
  initial begin
    #3.3;
    forever #10.0 hclk = ~hclk;
  end

  sbas_model model;
  sbas_relay relay;

  // While the outcome of an apply cut by hresetn is open, the candidate is the core that took the new
  // set and the model the core that did not.
  sbas_model candidate;
  bit outcome_open = 0;
  bit outcome_old = 0;
  bit outcome_new = 0;
  bit outcome_completed = 0;
  string test_name;
  int errors = 0;
  bit bus_trace = 0;

  // Error reporting
  function automatic void fail(input string text);
    errors++;
    $display("MISMATCH at %0.3f ns: %s", $realtime, text);
    if (errors >= 25) begin
      $display("too many mismatches, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void check_word(input string name, input logic [31:0] got, input logic [31:0] expected);
    if (got !== expected)
      fail($sformatf("%s expected 0x%08h got 0x%08h", name, expected, got));
  endfunction

  // Core clock domain

  int unsigned core_edges = 0;
  int unsigned high_edges = 0;
  bit core_started = 0;
  bit core_in_reset = 1'b1;
  realtime core_down_time = 0;
  realtime core_up_time = 0;
  int unsigned last_event_edge = 0;
  int unsigned previous_event_count = 0;
  int unsigned events_seen = 0;
  bit history_written[512];

  // Status words of the model around the next dump event
  bit status_watch = 0;
  logic [31:0] status_before;
  logic [31:0] status_after;
  int unsigned count_before = 0;
  int unsigned count_after = 0;

  // Model stepping
  always @(posedge core_clk) begin
    bit ok;
    core_edges++;
    if (core_rst_n !== 1'b1) begin
      high_edges = 0;
      core_started = 1'b1;
      if (!core_in_reset)
        core_down_time = $realtime;
      core_in_reset = 1'b1;
    end else if (high_edges < 3) begin
      high_edges++;
    end
    if (high_edges < 3) begin
      model.core_reset();
      if (candidate != null)
        candidate.core_reset();
    end else begin
      if (core_in_reset) begin
        core_in_reset = 1'b0;
        core_up_time = $realtime;
      end
      model.core_edge(epoch_strobe, pps_strobe, dl_l1_i, dl_l1_q, dl_l5_i, dl_l5_q);
      if (candidate != null)
        candidate.core_edge(epoch_strobe, pps_strobe, dl_l1_i, dl_l1_q, dl_l5_i, dl_l5_q);
    end
    if (model.event_count != previous_event_count) begin
      if (model.event_count != 0) begin
        last_event_edge = core_edges;
        events_seen++;
        history_written[model.event_count % 512] = 1'b1;
      end
      previous_event_count = model.event_count;
    end
    if (status_watch) begin
      if (last_event_edge == core_edges) begin
        status_after = model.core_register(CORE_STATUS, ok);
        count_after = model.event_count;
        status_watch = 1'b0;
      end else begin
        status_before = model.core_register(CORE_STATUS, ok);
        count_before = model.event_count;
      end
    end
  end

  // An asynchronous assertion reaches the bus domain before the next core edge
  always @(negedge core_rst_n)
    core_down_time = $realtime;

  // Uplink checks
  bit armed[2];
  bit measuring = 0;
  int unsigned measure_cycles = 0;
  int unsigned valid_count[2];
  bit latency_pending[2];
  int unsigned first_valid_edge[2];

  function automatic void check_band(input int band, input logic valid, input logic [11:0] sample_i,
                                     input logic [11:0] sample_q, input logic expected_valid,
                                     input logic [11:0] expected_i, input logic [11:0] expected_q);
    string name;
    name = band == 0 ? "ul_l1" : "ul_l5";
    if (core_in_reset)
      armed[band] = 1'b0;
    if (valid !== expected_valid)
      fail($sformatf("%s_valid expected %b got %b", name, expected_valid, valid));
    if (valid === 1'b1 || expected_valid === 1'b1)
      armed[band] = 1'b1;
    if (armed[band]) begin
      if (sample_i !== expected_i)
        fail($sformatf("%s_i expected %0d got %0d", name, $signed(expected_i), $signed(sample_i)));
      if (sample_q !== expected_q)
        fail($sformatf("%s_q expected %0d got %0d", name, $signed(expected_q), $signed(sample_q)));
    end
    if (measuring && valid === 1'b1)
      valid_count[band]++;
    if (latency_pending[band] && valid === 1'b1) begin
      latency_pending[band] = 1'b0;
      first_valid_edge[band] = core_edges;
    end
  endfunction

  function automatic bit ports_match(input sbas_model reference);
    return ul_l1_valid === reference.ul_l1_valid && ul_l1_i === reference.ul_l1_i && ul_l1_q === reference.ul_l1_q
           && ul_l5_valid === reference.ul_l5_valid && ul_l5_i === reference.ul_l5_i
           && ul_l5_q === reference.ul_l5_q;
  endfunction

  // Strobe and relay drive
  int unsigned strobe_next = 0;
  int unsigned strobe_period = 0;
  int unsigned strobe_width = 3;
  int unsigned strobe_until = 0;
  int unsigned last_strobe_edge = 0;
  bit strobe_hold = 0;
  int unsigned pps_next = 0;
  int unsigned pps_period = 0;
  int unsigned pps_until = 0;
  int unsigned last_pps_edge = 0;

  always @(negedge core_clk) begin
    logic [7:0] next_i;
    logic [7:0] next_q;

    // Port checks. While an outcome is open they only rule candidates out. The ports clear as soon as
    // core_rst_n falls, but the model resets at the next edge, so the half cycle between is skipped.
    if (core_started && outcome_open) begin
      if (!ports_match(model))
        outcome_old = 1'b0;
      if (candidate == null || !ports_match(candidate))
        outcome_new = 1'b0;
    end else if (core_started && (core_rst_n === 1'b1 || core_in_reset)) begin
      check_band(0, ul_l1_valid, ul_l1_i, ul_l1_q, model.ul_l1_valid, model.ul_l1_i, model.ul_l1_q);
      check_band(1, ul_l5_valid, ul_l5_i, ul_l5_q, model.ul_l5_valid, model.ul_l5_i, model.ul_l5_q);
    end
    if (core_started) begin
      if (measuring)
        measure_cycles++;
      if (scan_out !== 32'h0)
        fail($sformatf("scan_out expected 0 got 0x%08h", scan_out));
    end

    // Values driven now are sampled at edge core_edges + 1
    if (strobe_next != 0 && core_edges + 1 >= strobe_next) begin
      last_strobe_edge = core_edges + 1;
      strobe_until = core_edges + 1 + strobe_width;
      strobe_next = strobe_period != 0 ? strobe_next + strobe_period : 0;
    end
    epoch_strobe <= strobe_hold || (core_edges + 1 < strobe_until);

    if (pps_next != 0 && core_edges + 1 >= pps_next) begin
      last_pps_edge = core_edges + 1;
      pps_until = core_edges + 1 + 2;
      pps_next = pps_period != 0 ? pps_next + pps_period : 0;
    end
    pps_strobe <= core_edges + 1 < pps_until;

    relay.push(0, ul_l1_i, ul_l1_q);
    relay.push(1, ul_l5_i, ul_l5_q);
    relay.advance();
    relay.pull(0, next_i, next_q);
    dl_l1_i <= next_i;
    dl_l1_q <= next_q;
    relay.pull(1, next_i, next_q);
    dl_l5_i <= next_i;
    dl_l5_q <= next_q;
  end

  // Cycles until the next dump event that the bench can cause or the core can force
  function automatic int unsigned cycles_to_event();
    longint unsigned next;
    next = 64'hFFFF_FFFF;
    if (last_strobe_edge != 0 && last_strobe_edge + 4 >= core_edges)
      next = last_strobe_edge + 4;
    if (strobe_next != 0 && strobe_next + 4 < next)
      next = strobe_next + 4;
    if (model.event_count != 0 && last_event_edge + FORCED_SPACING < next)
      next = last_event_edge + FORCED_SPACING;
    if (next <= core_edges)
      return 0;
    return int'(next - core_edges);
  endfunction

  function automatic bit loop_finished();
    return model.event_count == 0 || core_edges - last_event_edge >= LOOP_LIMIT + 16;
  endfunction

  task automatic core_cycles(input int unsigned count);
    repeat (count) @(negedge core_clk);
  endtask

  // Wait until core registers hold the last event's final values with room for reads
  task automatic wait_core_window(input int unsigned room);
    while (core_in_reset || !loop_finished() || cycles_to_event() < room)
      @(negedge core_clk);
  endtask

  // Wait until an apply cannot land near a dump event
  task automatic wait_apply_window();
    while (core_in_reset || core_edges - last_event_edge < 16 || cycles_to_event() < 400)
      @(negedge core_clk);
  endtask

  task automatic wait_events(input int unsigned count);
    int unsigned target;
    target = events_seen + count;
    while (events_seen < target)
      @(negedge core_clk);
  endtask

  // Strobe edges are counted from the current core edge
  task automatic start_strobes(input int unsigned first, input int unsigned period);
    strobe_next = core_edges + first;
    strobe_period = period;
  endtask

  // One strobe whose dump event would fall on the given edge; returns once the pin is low again
  task automatic single_strobe(input int unsigned event_edge);
    strobe_period = 0;
    strobe_next = event_edge - 4;
    while (strobe_next != 0)
      @(negedge core_clk);
    core_cycles(strobe_width + 2);
  endtask

  task automatic stop_strobes();
    strobe_next = 0;
    strobe_period = 0;
  endtask

  // After the falling-edge checks, so that they see the outputs of the last edge
  task automatic core_reset_assert();
    @(negedge core_clk);
    #1;
    core_rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    @(negedge core_clk);
    #1;
    core_rst_n = 1'b1;
  endtask

  // Shadow mirror and address map

  logic [31:0] shadow[0:66];
  logic [31:0] active_set[0:66];
  int unsigned applies = 0;
  realtime last_apply_time = 0;
  bit message_known[2][1024];
  logic [7:0] message_value[2][1024];

  function automatic void shadow_reset();
    for (int index = 0; index <= 66; index++)
      shadow[index] = 32'h0;
    shadow[MOD_CODE_RATE / 4] = 32'h0333_3333;
    shadow[TRK_CODE_RATE / 4] = 32'h0333_3333;
    shadow[CODE_CONFIG / 4] = {8'h0, 8'd2, 2'b0, 14'd1023};
    shadow[MOD_CODE_INIT / 4] = 32'h3FF;
    shadow[TRK_CODE_INIT / 4] = 32'h3FF;
    shadow[(MOD_CODE_RATE + 'h80) / 4] = 32'h2000_0000;
    shadow[(TRK_CODE_RATE + 'h80) / 4] = 32'h2000_0000;
    shadow[(CODE_CONFIG + 'h80) / 4] = {8'h0, 8'd2, 2'b0, 14'd10230};
    shadow[(MOD_CODE_INIT + 'h80) / 4] = 32'h1FFF_1FFF;
    shadow[(TRK_CODE_INIT + 'h80) / 4] = 32'h1FFF;
    shadow[ROUND_TRIP / 4] = 32'd260;
    applies = 0;
  endfunction

  function automatic bit shadow_mapped(input int address);
    int offset;
    if (address == CONTROL || address == ROUND_TRIP || address == IONO_CONFIG)
      return 1'b1;
    if (address < 0 || address >= 'h100)
      return 1'b0;
    offset = address & 'h7F;
    return offset <= IONO_GAIN_CARRIER;
  endfunction

  // Value a shadow holds after a write
  function automatic logic [31:0] shadow_value(input int address, input logic [31:0] data);
    int offset;
    bit l5;
    case (address)
      CONTROL: return data & 32'h13F;
      ROUND_TRIP: return data & 32'h1FF;
      IONO_CONFIG: return data & 32'hF;
      default: ;
    endcase
    offset = address & 'h7F;
    l5 = address >= 'h80;
    case (offset)
      CODE_CONFIG: return data & 32'h00FF_3FFF;
      MOD_CODE_INIT: return l5 ? data & 32'h1FFF_1FFF : data & 32'h3FF;
      TRK_CODE_INIT: return l5 ? data & 32'h1FFF : data & 32'h3FF;
      SHAPER_01, SHAPER_23, SHAPER_45, SHAPER_67: return data & 32'h03FF_03FF;
      TRACK_CONFIG: return data & 32'h70F;
      K_CARRIER_P, K_CARRIER_I, K_CODE, K_UPLINK_CODE, K_UPLINK_CARRIER,
      IONO_SCALE_CODE, IONO_SCALE_CARRIER, IONO_GAIN_CODE, IONO_GAIN_CARRIER:
        return {{14{data[17]}}, data[17:0]};
      default: return data;
    endcase
  endfunction

  // Bits of a shadow read that the specification fixes
  function automatic logic [31:0] shadow_read_mask(input int address);
    int offset;
    offset = address & 'h7F;
    if (address < 'h100 && (offset == SHAPER_01 || offset == SHAPER_23 || offset == SHAPER_45 || offset == SHAPER_67))
      return 32'h03FF_03FF;
    return 32'hFFFF_FFFF;
  endfunction

  typedef enum int {
    AREA_NONE,
    AREA_SHADOW,
    AREA_APPLY,
    AREA_BUS_STATUS,
    AREA_CORE,
    AREA_MESSAGE,
    AREA_HISTORY
  } area_t;

  function automatic area_t area_of(input int address);
    if (shadow_mapped(address))
      return AREA_SHADOW;
    if (address == APPLY)
      return AREA_APPLY;
    if (address == BUS_STATUS)
      return AREA_BUS_STATUS;
    if (address >= CORE_STATUS && address <= IONO_SMOOTHED)
      return AREA_CORE;
    if (address >= STATUS_L1 && address < STATUS_L5 + 'h40)
      return AREA_CORE;
    if (address >= DUMP_L1 && address < DUMP_L1 + 8 * CORRELATORS)
      return AREA_CORE;
    if (address >= DUMP_L5 && address < DUMP_L5 + 8 * CORRELATORS)
      return AREA_CORE;
    if (address >= MESSAGE_L1 && address < MESSAGE_L5 + 'h1000)
      return AREA_MESSAGE;
    if (address >= HISTORY && address < HISTORY + 'h2000)
      return AREA_HISTORY;
    return AREA_NONE;
  endfunction

  function automatic bit write_allowed(input int address);
    case (area_of(address))
      AREA_SHADOW, AREA_APPLY, AREA_MESSAGE: return 1'b1;
      AREA_CORE: return address == STATUS_CLEAR || address == SLOT_READY_L1 || address == SLOT_READY_L5;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit needs_core(input int address, input bit write);
    case (area_of(address))
      AREA_CORE, AREA_MESSAGE, AREA_HISTORY: return 1'b1;
      AREA_APPLY: return write;
      default: return 1'b0;
    endcase
  endfunction

  // AHB-Lite master

  typedef enum int {
    CORE_OUT,
    CORE_IN,
    CORE_CHANGING
  } core_view_t;

  typedef struct {
    bit write;
    logic [1:0] trans;
    logic [2:0] size;
    int address;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit error;
    bit done;
    bit aborted;
    bit check_data;
    int waits;
    realtime start_time;
    realtime end_time;
    int unsigned start_edge;
    int unsigned end_edge;
    logic [31:0] expected_start;
    bit expected_start_ok;
  } transfer_t;

  localparam int MAX_TRANSFERS = 64;
  transfer_t transfers[MAX_TRANSFERS];
  bit bus_busy = 0;
  bit bus_release = 0;
  bit bus_release_now = 0;
  int unsigned bus_idle_edges = 0;

  function automatic void transfer_set(input int index, input bit write, input int address, input logic [31:0] data);
    transfers[index].write = write;
    transfers[index].trans = NONSEQ;
    transfers[index].size = 3'd2;
    transfers[index].address = address;
    transfers[index].wdata = data;
    transfers[index].check_data = 1'b1;
  endfunction

  // The slave is idle when no transfer of the bench is on the bus
  always @(negedge hclk) begin
    if (hresetn !== 1'b1 || bus_busy) begin
      bus_idle_edges = 0;
    end else begin
      bus_idle_edges++;
      if (bus_idle_edges >= 2 && (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'h0))
        fail($sformatf("idle slave drives hreadyout %b hresp %b hrdata 0x%08h", hreadyout, hresp, hrdata));
    end
  end

  // The bus domain follows the core reset pin within 4 bus cycles (80 ns), so 100 ns on either side is settled
  function automatic core_view_t core_view(input realtime start);
    if (core_started && core_rst_n === 1'b0 && core_down_time + 100.0 <= start)
      return CORE_IN;
    if (!core_in_reset && core_up_time + 100.0 <= start && core_down_time <= core_up_time && core_rst_n === 1'b1)
      return CORE_OUT;
    return CORE_CHANGING;
  endfunction

  function automatic logic [31:0] model_register(input int address, output bit ok);
    return model.core_register(address, ok);
  endfunction

  task automatic present(input int index);
    hsel = 1'b1;
    haddr = transfers[index].address[15:0];
    htrans = transfers[index].trans;
    hwrite = transfers[index].write;
    hsize = transfers[index].size;
    transfers[index].start_time = $realtime;
    transfers[index].start_edge = core_edges;
    if (!transfers[index].write && transfers[index].trans[1] && needs_core(transfers[index].address, 1'b0))
      transfers[index].expected_start = model_register(transfers[index].address, transfers[index].expected_start_ok);
  endtask

  task automatic present_idle();
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
  endtask

  // Runs transfers[0 .. count-1] back to back, one address phase ahead of each data phase.
  // The slave's outputs are sampled at the falling edge and the bus is driven 1 ns after the
  // rising edge, so that no simulator's ordering at the edge matters.
  task automatic bus_engine(input int count);
    int next;
    int addressed;
    int active;
    bit error_first;
    logic ready;
    logic response;
    logic [31:0] data;
    bus_busy = 1'b1;
    for (int index = 0; index < count; index++) begin
      transfers[index].waits = 0;
      transfers[index].done = 1'b0;
      transfers[index].aborted = 1'b0;
      transfers[index].error = 1'b0;
      transfers[index].rdata = '0;
    end
    if (bus_release_now) begin
      // The caller stands 1 ns after an edge, which the reset was low at
      hresetn = 1'b1;
      bus_release_now = 1'b0;
    end else begin
      @(posedge hclk);
      #1;
      if (bus_release) begin
        // Synchronous release, with the first address phase in the same cycle
        hresetn = 1'b1;
        bus_release = 1'b0;
      end else begin
        while (hresetn !== 1'b1) begin
          @(posedge hclk);
          #1;
        end
      end
    end
    present(0);
    addressed = 0;
    next = 1;
    active = -1;
    error_first = 1'b0;
    forever begin
      @(negedge hclk);
      ready = hreadyout;
      response = hresp;
      data = hrdata;
      @(posedge hclk);
      #1;
      if (hresetn !== 1'b1) begin
        for (int index = 0; index < count; index++)
          if (!transfers[index].done)
            transfers[index].aborted = 1'b1;
        present_idle();
        break;
      end
      if (active >= 0) begin
        if (!(ready === 1'b1 && response === 1'b0 && !transfers[active].write) && data !== 32'h0)
          fail($sformatf("hrdata 0x%08h outside the last cycle of a read (0x%04h)", data, transfers[active].address));
        if (ready === 1'b0 && response === 1'b0 && error_first)
          fail($sformatf("ERROR response to 0x%04h lost its second cycle", transfers[active].address));
        if (ready === 1'b0 && response === 1'b1 && error_first)
          fail($sformatf("ERROR response to 0x%04h longer than two cycles", transfers[active].address));
        if (ready === 1'b1 && response === 1'b1 && !error_first)
          fail($sformatf("ERROR response to 0x%04h without its first cycle", transfers[active].address));
        if (ready === 1'b1 && response === 1'b0 && error_first)
          fail($sformatf("OKAY to 0x%04h after an ERROR first cycle", transfers[active].address));
        if (ready === 1'b0 && response === 1'b1)
          error_first = 1'b1;
      end else if (ready !== 1'b1 || response !== 1'b0 || data !== 32'h0) begin
        fail($sformatf("slave not idle before the first transfer: hreadyout %b hresp %b", ready, response));
      end
      if (ready === 1'b1) begin
        if (active >= 0) begin
          transfers[active].done = 1'b1;
          transfers[active].error = response === 1'b1;
          transfers[active].rdata = data;
          transfers[active].end_time = $realtime;
          transfers[active].end_edge = core_edges;
          finish_transfer(active);
        end
        active = addressed;
        error_first = 1'b0;
        if (active >= 0)
          hwdata = transfers[active].write ? transfers[active].wdata : 32'h0;
        if (next < count) begin
          present(next);
          addressed = next;
          next++;
        end else begin
          present_idle();
          addressed = -1;
        end
        if (active < 0)
          break;
      end else if (active >= 0) begin
        transfers[active].waits++;
        if (transfers[active].waits > 2000) begin
          fail($sformatf("transfer to 0x%04h never completes", transfers[active].address));
          break;
        end
      end
    end
    bus_busy = 1'b0;
  endtask

  // Checks every completed transfer against the map and updates the bench and the model
  function automatic void finish_transfer(input int index);
    int address;
    bit write;
    bit immediate_error;
    bit mapped;
    bit ok;
    core_view_t view;
    area_t area;
    logic [31:0] expected;
    logic [31:0] mask;
    string name;

    address = transfers[index].address;
    write = transfers[index].write;
    area = area_of(address);
    name = $sformatf("%s 0x%04h", write ? "write" : "read", address);
    if (bus_trace)
      $display("%0.1f ns: %s data 0x%08h, %s after %0d waits", $realtime, name,
               write ? transfers[index].wdata : transfers[index].rdata, transfers[index].error ? "ERROR" : "OKAY",
               transfers[index].waits);

    if (!transfers[index].trans[1]) begin
      if (transfers[index].error || transfers[index].waits != 0)
        fail($sformatf("%s cycle got %s after %0d waits", transfers[index].trans == IDLE ? "IDLE" : "BUSY",
                       transfers[index].error ? "ERROR" : "OKAY", transfers[index].waits));
      return;
    end

    immediate_error = transfers[index].size != 3'd2 || address[1:0] != 2'b00 || area == AREA_NONE
                      || (write && !write_allowed(address));
    if (immediate_error) begin
      if (!transfers[index].error || transfers[index].waits != 1)
        fail($sformatf("%s (size %0d) expected a two-cycle ERROR, got %s after %0d waits", name,
                       transfers[index].size, transfers[index].error ? "ERROR" : "OKAY", transfers[index].waits));
      if (!write && needs_core(address, 1'b0) && address[1:0] == 2'b00 && transfers[index].size == 3'd2) begin
        void'(model_register(address, ok));
        if (ok)
          fail($sformatf("%s: the model maps an address that the specification leaves unmapped", name));
      end
      return;
    end

    if (!needs_core(address, write)) begin
      if (transfers[index].error)
        fail($sformatf("%s expected OKAY, got ERROR", name));
      if (transfers[index].waits != 0 && !(write && area == AREA_SHADOW && $realtime - last_apply_time < 2000.0))
        fail($sformatf("%s expected no wait state, got %0d", name, transfers[index].waits));
      if (transfers[index].error)
        return;
      if (write) begin
        if (area == AREA_SHADOW)
          shadow[address / 4] = shadow_value(address, transfers[index].wdata);
      end else if (transfers[index].check_data) begin
        case (area)
          AREA_SHADOW: begin
            mask = shadow_read_mask(address);
            if ((transfers[index].rdata & mask) !== (shadow[address / 4] & mask))
              fail($sformatf("%s expected 0x%08h got 0x%08h", name, shadow[address / 4] & mask,
                             transfers[index].rdata & mask));
          end
          AREA_APPLY: check_word(name, transfers[index].rdata, 32'h0);
          AREA_BUS_STATUS: begin
            check_word({name, " [31:2]"}, transfers[index].rdata & 32'hFFFF_FFFC, 32'h0);
            view = core_view(transfers[index].start_time - 40.0);
            if (view == CORE_IN && transfers[index].rdata[1] !== 1'b1)
              fail("BUS_STATUS shows the core out of reset while it is held in reset");
            if (view == CORE_OUT && transfers[index].rdata[1] !== 1'b0)
              fail("BUS_STATUS shows the core in reset while it runs");
          end
          default: ;
        endcase
      end
      return;
    end

    // Accesses that need the core
    view = core_view(transfers[index].start_time);
    if (view == CORE_IN && (!transfers[index].error || transfers[index].waits != 1))
      fail($sformatf("%s while the core is in reset expected a two-cycle ERROR, got %s after %0d waits", name,
                     transfers[index].error ? "ERROR" : "OKAY", transfers[index].waits));
    if (view == CORE_OUT && transfers[index].error)
      fail($sformatf("%s expected OKAY, got ERROR", name));
    if (transfers[index].error)
      return;

    if (write) begin
      case (area)
        AREA_APPLY: begin
          // A set that the core reset already wiped never reaches the model
          if (outcome_open) begin
            outcome_completed = 1'b1;
          end else if (core_rst_n === 1'b1 && !core_in_reset) begin
            model.apply(shadow);
            active_set = shadow;
          end
          applies++;
          last_apply_time = $realtime;
        end
        AREA_MESSAGE: begin
          model.write_message(address >= MESSAGE_L5, (address & 'hFFF) / 4, transfers[index].wdata[7:0]);
          message_known[address >= MESSAGE_L5][(address & 'hFFF) / 4] = 1'b1;
          message_value[address >= MESSAGE_L5][(address & 'hFFF) / 4] = transfers[index].wdata[7:0];
        end
        default: begin
          if (core_rst_n !== 1'b1 || core_in_reset)
            return;
          if (address == SLOT_READY_L1)
            model.set_slot_ready(0, transfers[index].wdata);
          else if (address == SLOT_READY_L5)
            model.set_slot_ready(1, transfers[index].wdata);
          else if (address == STATUS_CLEAR)
            model.clear_status(transfers[index].wdata);
        end
      endcase
      return;
    end

    // Core reads, against the model before and after the access
    if (!transfers[index].check_data)
      return;
    if (area == AREA_MESSAGE && !message_known[address >= MESSAGE_L5][(address & 'hFFF) / 4])
      return;
    if (area == AREA_HISTORY && !history_written[(address & 'h7FF) / 4])
      return;
    expected = model_register(address, ok);
    if (!ok || !transfers[index].expected_start_ok) begin
      fail($sformatf("%s: the model gives ERROR for an address that the specification maps", name));
      return;
    end
    if (address == LOOP_CYCLES) begin
      if (transfers[index].rdata[31:16] > LOOP_LIMIT || transfers[index].rdata[15:0] > transfers[index].rdata[31:16])
        fail($sformatf("LOOP_CYCLES 0x%08h breaks the 4,000-cycle bound", transfers[index].rdata));
      return;
    end
    if (transfers[index].rdata !== expected && transfers[index].rdata !== transfers[index].expected_start)
      fail($sformatf("%s expected 0x%08h got 0x%08h", name, expected, transfers[index].rdata));
  endfunction

  // The engine has a single caller, so that the simulator builds it once
  int bus_request = 0;

  initial forever begin
    wait (bus_request != 0);
    bus_engine(bus_request);
    bus_request = 0;
  end

  task automatic bus_run(input int count);
    bus_request = count;
    wait (bus_request == 0);
  endtask

  // Single transfers
  task automatic bus_write(input int address, input logic [31:0] data);
    transfer_set(0, 1'b1, address, data);
    bus_run(1);
  endtask

  task automatic bus_read(input int address, output logic [31:0] data);
    transfer_set(0, 1'b0, address, 32'h0);
    bus_run(1);
    data = transfers[0].rdata;
  endtask

  task automatic bus_check(input int address);
    logic [31:0] data;
    bus_read(address, data);
  endtask

  // A core register read once the loop processor is done with the last event
  task automatic read_core(input int address, output logic [31:0] data);
    wait_core_window(300);
    bus_read(address, data);
  endtask

  task automatic read_status(output logic [31:0] data);
    read_core(CORE_STATUS, data);
  endtask

  task automatic write_apply();
    wait_apply_window();
    bus_write(APPLY, 32'h0);
    if (transfers[0].error)
      fail("APPLY write refused");
  endtask

  task automatic poll_core_up();
    logic [31:0] data;
    data = 32'h2;
    for (int attempt = 0; attempt < 40 && data[1]; attempt++)
      bus_read(BUS_STATUS, data);
    if (data[1])
      fail("BUS_STATUS keeps CORE_IN_RESET after the core left reset");
  endtask

  // Both resets from power-up
  task automatic power_up();
    shadow_reset();
    // Both resets start high and fall after time 0, so that registers on gated clocks see the edge of
    // their asynchronous reset in a two-state simulator too.
    #2;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    core_reset_release();
    while (core_in_reset)
      @(negedge core_clk);
    poll_core_up();
  endtask

  // Configurations

  task automatic write_shadow(input int address, input logic [31:0] data);
    bus_write(address, data);
    if (transfers[0].error)
      fail($sformatf("shadow write to 0x%04h refused", address));
  endtask

  task automatic write_band(input int band, input int offset, input logic [31:0] data);
    write_shadow(band * 'h80 + offset, data);
  endtask

  // Message bytes come from a hash of their place so that every run repeats
  function automatic logic [7:0] message_byte(input int band, input int index, input int seed);
    logic [31:0] value;
    value = (band * 1024 + index + 1) * 32'h9E37_79B1 + seed * 32'h85EB_CA6B;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B_3C6D;
    return value[23:16] ^ value[7:0];
  endfunction

  task automatic write_slot(input int band, input int slot, input int seed);
    for (int index = 0; index < 32; index++)
      transfer_set(index, 1'b1, (band == 0 ? MESSAGE_L1 : MESSAGE_L5) + 4 * (32 * slot + index),
                   {24'h0, message_byte(band, 32 * slot + index, seed)});
    bus_run(32);
    for (int index = 0; index < 32; index++)
      if (transfers[index].error || transfers[index].aborted)
        fail($sformatf("message write to slot %0d byte %0d refused", slot, index));
  endtask

  task automatic check_slot(input int band, input int slot);
    for (int index = 0; index < 32; index++)
      transfer_set(index, 1'b0, (band == 0 ? MESSAGE_L1 : MESSAGE_L5) + 4 * (32 * slot + index), 32'h0);
    bus_run(32);
  endtask

  // Closed-loop settings: code periods of a fifth of an epoch, one symbol per epoch
  int unsigned loop_epoch = 0;
  int unsigned loop_round_trip = 0;

  task automatic configure_loop(input int unsigned epoch, input int unsigned round_trip, input logic [31:0] control);
    loop_epoch = epoch;
    loop_round_trip = round_trip;

    // L1: 5/16 chip per cycle, so chips take three and four cycles in turn, five code periods and one
    // symbol per epoch. The small odd parts of the rates keep the NCOs' low bits in play.
    write_band(0, MOD_CODE_RATE, 32'h5000_0081);
    write_band(0, MOD_CARRIER_RATE, 32'h0400_0123);
    write_band(0, TRK_CODE_RATE, 32'h5000_0081);
    write_band(0, TRK_CARRIER_RATE, 32'h0400_0123);
    write_band(0, CODE_CONFIG, {8'h0, 8'd5, 2'b0, 14'(epoch / 16)});
    write_band(0, MOD_CODE_INIT, 32'h2C5);
    write_band(0, TRK_CODE_INIT, 32'h2C5);

    // L5: 5/8 chip per cycle, tracking the pilot
    write_band(1, MOD_CODE_RATE, 32'hA000_0081);
    write_band(1, MOD_CARRIER_RATE, 32'h0300_0321);
    write_band(1, TRK_CODE_RATE, 32'hA000_0081);
    write_band(1, TRK_CARRIER_RATE, 32'h0300_0321);
    write_band(1, CODE_CONFIG, {8'h0, 8'd5, 2'b0, 14'(epoch / 8)});
    write_band(1, MOD_CODE_INIT, 32'h15C4_0A3B);
    write_band(1, TRK_CODE_INIT, 32'h15C4);

    for (int band = 0; band < 2; band++) begin
      write_band(band, SHAPER_01, 32'h0100_0080);
      write_band(band, SHAPER_23, 32'h0000_0080);
      write_band(band, SHAPER_45, 32'h0);
      write_band(band, SHAPER_67, 32'h0);
      write_band(band, TRACK_CONFIG, 32'h005);
      write_band(band, K_CARRIER_P, 32'd400);
      write_band(band, K_CARRIER_I, 32'd100);
      write_band(band, K_CODE, band == 0 ? 32'd1024 : 32'd700);
      write_band(band, K_UPLINK_CODE, 32'd8192);
      write_band(band, K_UPLINK_CARRIER, 32'd8192);
      write_band(band, TARGET_CODE, 32'h0000_2000);
      write_band(band, TARGET_CARRIER, 32'hFFFF_F000);
      write_band(band, IONO_SCALE_CODE, 32'd256);
      write_band(band, IONO_SCALE_CARRIER, 32'd256);
      write_band(band, IONO_GAIN_CODE, 32'd64);
      write_band(band, IONO_GAIN_CARRIER, 32'h3FFC0);
    end
    write_shadow(CONTROL, control);
    write_shadow(ROUND_TRIP, round_trip);
    write_shadow(IONO_CONFIG, 32'd2);
    set_relay(0, 0, 0);
  endtask

  // The relay returns the prompt chip round_trip epochs later, plus the ionosphere on L1.
  // L5 is turned by a quarter cycle so that its pilot, sent on Q, reaches the tracker on I.
  localparam logic [31:0] PILOT_TURN = 32'hC000_0000;

  task automatic set_relay(input int unsigned iono_samples, input logic [31:0] iono_phase, input logic [31:0] doppler);
    int unsigned lag[2];
    for (int band = 0; band < 2; band++) begin
      // The modulator pipeline gives 12 cycles and the shaper centre one more
      lag[band] = loop_round_trip * loop_epoch + PROMPT - 13 + (band == 0 ? iono_samples : 0);
      relay.delay[band] = lag[band];
      relay.phase[band] = shadow[(band * 'h80 + MOD_CARRIER_RATE) / 4] * (lag[band] + 12)
                          + (band == 0 ? iono_phase : PILOT_TURN);
      relay.doppler[band] = band == 0 ? doppler : doppler - doppler / 4;
    end
  endtask

  // Runs

  // Watchdog limits in core cycles
  task automatic watchdog();
    int unsigned limit;
    case (test_name)
      "round_trip": limit = 3_000_000;
      "apply_reset": limit = 400_000;
      "epoch_limits": limit = 600_000;
      "symbol_edges": limit = 400_000;
      default: limit = 250_000;
    endcase
    void'($value$plusargs("watchdog_cycles=%d", limit));
    #(limit * core_period);
    $display("watchdog: run %s still busy after %0d core cycles", test_name, limit);
    $display("BENCH FAIL");
    $finish;
  endtask



  task automatic write_slots(input int band, input int first, input int count, input int seed);
    for (int slot = first; slot < first + count; slot++)
      write_slot(band, slot, seed);
  endtask

  task automatic read_band_status(input int band);
    for (int index = 0; index < 16; index++)
      transfer_set(index, 1'b0, (band == 0 ? STATUS_L1 : STATUS_L5) + 4 * index, 32'h0);
    wait_core_window(600);
    bus_run(16);
  endtask

  task automatic read_dumps(input int band);
    for (int index = 0; index < 2 * CORRELATORS; index++)
      transfer_set(index, 1'b0, (band == 0 ? DUMP_L1 : DUMP_L5) + 4 * index, 32'h0);
    wait_core_window(40 * CORRELATORS);
    bus_run(2 * CORRELATORS);
  endtask

  task automatic read_common_status();
    for (int index = 0; index < 9; index++)
      transfer_set(index, 1'b0, CORE_STATUS + 4 * index, 32'h0);
    wait_core_window(400);
    bus_run(9);
  endtask

  // VALID at the event j events after the invalidating event s is 1 from j = R + 1 on
  task automatic check_valid(input int unsigned since, input int unsigned round_trip, input bit range);
    logic [31:0] status;
    read_status(status);
    if (status[1] !== (since >= round_trip + 1))
      fail($sformatf("VALID %b %0d events after the invalidating event with ROUND_TRIP %0d", status[1], since, round_trip));
    if (status[2] !== range)
      fail($sformatf("ROUND_TRIP_RANGE %b with ROUND_TRIP %0d", status[2], round_trip));
  endtask

  // Waits for the event count of the core to reach a value
  task automatic wait_epoch(input int unsigned count);
    while (model.event_count < count)
      @(negedge core_clk);
  endtask

  // Loads a set and returns the event at which it takes effect
  task automatic apply_at_next(output int unsigned event_number);
    write_apply();
    event_number = model.event_count + 1;
  endtask

  task automatic workload_common(input int unsigned round_trip);
    power_up();
    for (int band = 0; band < 2; band++)
      write_slots(band, 0, 2, 1);
    bus_write(SLOT_READY_L1, 32'h3);
    bus_write(SLOT_READY_L5, 32'h3);
    configure_loop(6000, round_trip, ALL_UNITS | LOOP_EN | IONO_EN);
    start_strobes(300, 6000);
  endtask

  task automatic run_workload();
    logic [31:0] data;
    int unsigned start_strobe;
    int unsigned latency[2];
    real rate;
    real rate_l5;

    workload_common(3);
    set_relay(1, 32'h0200_0000, 32'd8590);

    write_apply();
    start_strobe = strobe_next;
    latency_pending[0] = 1'b1;
    latency_pending[1] = 1'b1;
    wait_events(1);
    core_cycles(20);

    // Sustained window: every cycle of eight epochs
    measuring = 1'b1;
    for (int epoch = 0; epoch < 8; epoch++) begin
      read_common_status();
      read_band_status(epoch % 2);
      if (epoch % 4 == 3)
        read_dumps(epoch / 4);
      wait_events(1);
    end
    measuring = 1'b0;

    for (int band = 0; band < 2; band++) begin
      if (latency_pending[band])
        fail("no valid uplink sample after the start");
      latency[band] = first_valid_edge[band] - start_strobe - 4;
    end
    rate = real'(valid_count[0]) / real'(measure_cycles);
    rate_l5 = real'(valid_count[1]) / real'(measure_cycles);
    if (rate_l5 < rate)
      rate = rate_l5;

    // Both trackers locked at the end of the window: within 4,096 of 32,767 on both discriminators
    for (int band = 0; band < 2; band++) begin
      logic [31:0] code;
      logic [31:0] carrier;
      read_core(status_base(band) + D_CODE, code);
      read_core(status_base(band) + D_CARRIER, carrier);
      $display("L%0d discriminators: code %0d, carrier %0d", band == 0 ? 1 : 5, $signed(code), $signed(carrier));
      if ($signed(code) > 4096 || $signed(code) < -4096 || $signed(carrier) > 4096 || $signed(carrier) < -4096)
        fail($sformatf("L%0d tracker not locked at the end of the workload", band == 0 ? 1 : 5));
    end
    read_core(LOOP_CYCLES, data);

    $display("FIGURE uplink_samples_per_cycle %0.3f", rate);
    $display("FIGURE loop_cycles %0d", data[31:16]);
    $display("FIGURE uplink_latency_l1_cycles %0d", latency[0]);
    $display("FIGURE uplink_latency_l5_cycles %0d", latency[1]);
    if (data[31:16] > LOOP_LIMIT)
      fail($sformatf("LOOP_CYCLES worst %0d over %0d", data[31:16], LOOP_LIMIT));
  endtask

  // Ionosphere steering from the values read back
  logic [31:0] iono_smoothed;
  logic [31:0] iono_error[2];
  logic [31:0] iono_steer[4];

  function automatic longint saturate18(input logic [31:0] value);
    longint number;
    number = longint'($signed(value));
    if (number > 131071)
      return 131071;
    if (number < -131072)
      return -131072;
    return number;
  endfunction

  function automatic longint field18(input logic [31:0] value);
    return longint'($signed(value[17:0]));
  endfunction

  function automatic int status_base(input int band);
    return band == 0 ? STATUS_L1 : STATUS_L5;
  endfunction

  function automatic logic [31:0] wrap_difference();
    longint scaled[2];
    for (int band = 0; band < 2; band++)
      scaled[band] = (saturate18(iono_error[band]) * field18(active_set[(band * 'h80 + IONO_SCALE_CODE) / 4])) >>> 8;
    return 32'(scaled[0] - scaled[1]);
  endfunction

  task automatic check_steering();
    logic [31:0] code;
    logic [31:0] carrier;
    longint smoothed;
    longint gain;
    read_core(IONO_SMOOTHED, iono_smoothed);
    smoothed = saturate18(iono_smoothed);
    for (int band = 0; band < 2; band++) begin
      read_core(status_base(band) + E_CODE, iono_error[band]);
      read_core(status_base(band) + STEER_CODE, code);
      read_core(status_base(band) + STEER_CARRIER, carrier);
      gain = field18(active_set[(band * 'h80 + IONO_GAIN_CODE) / 4]);
      iono_steer[2 * band] = 32'((smoothed * gain) >>> 8);
      check_word($sformatf("STEER_CODE of band %0d from IONO_SMOOTHED", band), code, iono_steer[2 * band]);
      gain = field18(active_set[(band * 'h80 + IONO_GAIN_CARRIER) / 4]);
      iono_steer[2 * band + 1] = 32'(-((smoothed * gain) >>> 8));
      check_word($sformatf("STEER_CARRIER of band %0d from IONO_SMOOTHED", band), carrier, iono_steer[2 * band + 1]);

      // The modulator words that the steering moves, against the model
      read_core(status_base(band) + MOD_CODE_WORD, code);
      read_core(status_base(band) + MOD_CARRIER_WORD, carrier);
    end
  endtask

  // Steering outputs that are non-zero and differ pairwise, so that one written in place of another shows
  function automatic void check_steering_apart();
    string names[4] = '{"STEER_CODE_L1", "STEER_CARRIER_L1", "STEER_CODE_L5", "STEER_CARRIER_L5"};
    for (int first = 0; first < 4; first++) begin
      if (iono_steer[first] == 32'h0)
        fail($sformatf("%s is 0, so the gains leave it untested", names[first]));
      for (int second = first + 1; second < 4; second++)
        if (iono_steer[first] == iono_steer[second])
          fail($sformatf("%s and %s both 0x%08h, so the gains leave them untested", names[first], names[second],
                         iono_steer[first]));
    end
  endfunction

  // Reads the whole of one message slot and compares it with the bench's copy
  task automatic compare_slot(input int band, input int slot, input int skip_index);
    for (int index = 0; index < 32; index++) begin
      transfer_set(index, 1'b0, (band == 0 ? MESSAGE_L1 : MESSAGE_L5) + 4 * (32 * slot + index), 32'h0);
      transfers[index].check_data = index != skip_index;
    end
    bus_run(32);
    for (int index = 0; index < 32; index++)
      if (index != skip_index && transfers[index].rdata[7:0] !== message_value[band][32 * slot + index])
        fail($sformatf("message byte %0d of slot %0d changed to 0x%02h", index, slot, transfers[index].rdata[7:0]));
  endtask

  // The first access after the core leaves reset, then one after the bus domain has seen it
  task automatic access_after_core_reset(input int address, input bit write, input logic [31:0] data);
    while (core_in_reset)
      @(posedge core_clk);
    transfer_set(0, write, address, data);
    bus_run(1);
    $display("access in the first bus cycle after the core reset: %s after %0d waits",
             transfers[0].error ? "ERROR" : "OKAY", transfers[0].waits);
    poll_core_up();
    transfer_set(0, write, address, data);
    bus_run(1);
    if (transfers[0].error)
      fail("ERROR on an access after the bus domain saw the core release");
  endtask

  // Back-to-back BUS_STATUS reads from the edge at which the core leaves reset
  task automatic check_release_time();
    int first;
    while (core_in_reset)
      @(posedge core_clk);
    for (int index = 0; index < 16; index++) begin
      transfer_set(index, 1'b0, BUS_STATUS, 32'h0);
      transfers[index].check_data = 1'b0;
    end
    bus_run(16);
    first = -1;
    for (int index = 15; index >= 0; index--)
      if (!transfers[index].rdata[1])
        first = index;
    if (first < 0)
      fail("CORE_IN_RESET still set 16 bus cycles after the core left reset");
    else if (transfers[first].end_time - core_up_time > 5 * 20.0 + 1.0)
      fail($sformatf("the bus domain saw the core release %0.1f ns after it", transfers[first].end_time - core_up_time));
    else
      $display("bus domain saw the core release %0.1f ns after it", transfers[first].end_time - core_up_time);
  endtask

  task automatic check_core_registers();
    read_common_status();
    read_band_status(0);
    read_band_status(1);
  endtask

  // Every shadow holds the value the bench last wrote
  task automatic check_shadows();
    int count;
    count = 0;
    for (int address = 0; address <= IONO_CONFIG; address += 4)
      if (shadow_mapped(address)) begin
        transfer_set(count, 1'b0, address, 32'h0);
        count++;
        if (count == MAX_TRANSFERS) begin
          bus_run(count);
          count = 0;
        end
      end
    if (count != 0)
      bus_run(count);
  endtask

  // Apply the shadows and start the units with a strobe that the core takes as its first event
  task automatic start_units();
    write_apply();
    single_strobe(core_edges + 30);
    core_cycles(100);
  endtask

  // A message write, then reads of the history and of the slot being sent. A negative offset leaves
  // the core alone; any other asserts core_rst_n that long after the write's address phase.
  task automatic write_then_read(input int target, input logic [7:0] value, input realtime offset);
    transfer_set(0, 1'b1, MESSAGE_L1 + 4 * target, {24'h0, value});
    transfer_set(1, 1'b0, HISTORY + 4, 32'h0);
    transfer_set(2, 1'b0, MESSAGE_L1 + 4 * (target % 32), 32'h0);
    fork
      bus_run(3);
      if (offset >= 0.0) begin
        wait (bus_busy);
        repeat (2) @(posedge hclk);
        #(offset);
        core_rst_n = 1'b0;
      end
    join
  endtask

  task automatic run_core_reset();
    logic [31:0] data;
    int unsigned target;
    logic [7:0] old_value;
    logic [7:0] new_value;
    realtime span;
    realtime offset;
    int trial;

    workload_common(3);
    write_slots(0, 5, 1, 7);
    write_apply();
    wait_events(2);

    // Apply in flight after an odd number of applies
    if (applies % 2 == 0)
      write_apply();
    write_band(0, TARGET_CODE, 32'h0000_3000);
    wait_apply_window();
    fork
      bus_write(APPLY, 32'h0);
      begin
        repeat (2) @(posedge hclk);
        core_reset_assert();
      end
    join
    $display("APPLY in flight at the core reset: %s", transfers[0].error ? "ERROR" : "OKAY");
    core_cycles(16);
    bus_check(EPOCH_COUNT);
    bus_check(TARGET_CODE);
    bus_read(BUS_STATUS, data);
    if (data[1] !== 1'b1)
      fail("CORE_IN_RESET not set while the core is held in reset");
    bus_write(APPLY, 32'h0);
    core_reset_release();
    access_after_core_reset(CORE_STATUS, 1'b0, 32'h0);
    check_core_registers();
    check_shadows();

    // No phantom apply: the core keeps its defaults over two events
    wait_events(2);
    check_core_registers();

    // Message read in flight after an even number of applies
    write_apply();
    if (applies % 2 != 0)
      write_apply();
    wait_events(2);
    wait_apply_window();
    fork
      bus_check(MESSAGE_L1 + 4 * 3);
      begin
        repeat (3) @(posedge hclk);
        core_reset_assert();
      end
    join
    $display("message read in flight at the core reset: %s", transfers[0].error ? "ERROR" : "OKAY");
    core_cycles(10);
    core_reset_release();
    access_after_core_reset(MESSAGE_L1 + 4 * (32 * 5 + 9), 1'b1, 32'h0000_005A);
    compare_slot(0, 5, -1);
    wait_events(1);
    check_core_registers();

    // Core reset swept in sub-cycle steps across a message write and a history read behind it, with
    // the units and the loop processor running. Each trial starts the units from a single strobe, which
    // the core takes at once as its first after the reset.
    stop_strobes();
    write_slots(0, 6, 1, 8);
    core_reset_assert();
    core_cycles(6);
    core_reset_release();
    check_release_time();
    start_units();
    write_then_read(32 * 6, 8'h00, -1.0);
    span = transfers[1].end_time - transfers[0].start_time - 20.0;
    $display("message write and history read complete %0.1f ns after the write's address phase", span);
    trial = 0;
    for (offset = 1.1; offset < span; offset += 3.7) begin
      target = 32 * (5 + trial % 2) + (trial * 7) % 32;
      old_value = message_value[0][target];
      new_value = ~old_value;
      start_units();
      write_then_read(target, new_value, offset);
      if (transfers[0].error)
        message_known[0][target] = 1'b0;
      core_cycles(4);
      core_reset_release();
      check_release_time();
      compare_slot(0, target / 32, message_known[0][target] ? -1 : target % 32);
      if (!message_known[0][target]) begin
        if (transfers[target % 32].rdata[7:0] !== old_value && transfers[target % 32].rdata[7:0] !== new_value)
          fail($sformatf("message byte written during the core reset at %0.1f ns holds 0x%02h, neither 0x%02h nor 0x%02h",
                         offset, transfers[target % 32].rdata[7:0], old_value, new_value));
        model.write_message(0, target, transfers[target % 32].rdata[7:0]);
        message_value[0][target] = transfers[target % 32].rdata[7:0];
        message_known[0][target] = 1'b1;
      end
      trial++;
    end
    for (int slot = 0; slot < 2; slot++)
      compare_slot(0, slot, -1);
    compare_slot(1, 0, -1);
    compare_slot(1, 1, -1);
    start_strobes(300, 6000);

    // Traffic again, and the rewritten slot as the model has it
    write_apply();
    wait_events(2);
    check_core_registers();
    for (int band = 0; band < 2; band++)
      check_slot(band, 0);
    check_slot(0, 5);

    // Release with the strobe already high. The strobe pin register is cleared in reset, so the core
    // takes the strobe as a rising edge at its first edge out of reset, two edges after core_rst_n
    // rises. That fixes the first event and so the length of the next epoch.
    stop_strobes();
    core_cycles(20);
    core_reset_assert();
    strobe_hold = 1'b1;
    core_cycles(8);
    core_reset_release();
    wait_events(1);
    core_cycles(20);
    strobe_hold = 1'b0;
    single_strobe(last_event_edge + 5321);
    wait_core_window(200);
    bus_check(EPOCH_LENGTH);
    bus_check(EPOCH_COUNT);
    check_core_registers();
  endtask

  task automatic release_bus_reset_with(input int count);
    bus_release = 1'b1;
    bus_run(count);
  endtask

  task automatic bus_reset_assert();
    @(negedge hclk);
    hresetn = 1'b0;
    shadow_reset();
  endtask

  task automatic run_bus_reset();
    logic [31:0] saved[0:66];
    logic [31:0] data;
    int unsigned target;

    workload_common(3);
    write_apply();
    wait_events(2);

    // Apply in flight after an odd number of applies; the set equals the active one
    if (applies % 2 == 0)
      write_apply();
    saved = shadow;
    wait_apply_window();
    fork
      bus_write(APPLY, 32'h0);
      begin
        repeat (2) @(posedge hclk);
        bus_reset_assert();
      end
    join
    if (transfers[0].aborted)
      model.apply(saved);
    $display("APPLY in flight at hresetn: %s", transfers[0].aborted ? "cut off" : "completed");
    repeat (3) @(posedge hclk);

    // Write and read in the first cycle after the release
    transfer_set(0, 1'b1, TARGET_CODE, 32'h0001_2345);
    transfer_set(1, 1'b0, TARGET_CODE, 32'h0);
    transfer_set(2, 1'b0, BUS_STATUS, 32'h0);
    transfer_set(3, 1'b0, EPOCH_COUNT, 32'h0);
    transfers[3].check_data = 1'b0;
    release_bus_reset_with(4);
    for (int index = 0; index < 4; index++)
      if (transfers[index].error || transfers[index].aborted)
        fail($sformatf("transfer %0d in the first cycles after hresetn not served", index));
    check_word("BUS_STATUS after hresetn", transfers[2].rdata, 32'h0);

    // No phantom apply of the reset shadows, and the core runs on
    wait_events(2);
    check_core_registers();
    check_shadows();

    // Message write in flight after an even number of applies; it writes the stored value
    configure_loop(6000, 3, ALL_UNITS | LOOP_EN | IONO_EN);
    write_apply();
    write_apply();
    wait_events(1);
    target = 32 * 1 + 4;
    wait_apply_window();
    fork
      bus_write(MESSAGE_L1 + 4 * target, {24'h0, message_value[0][target]});
      begin
        repeat (2) @(posedge hclk);
        bus_reset_assert();
      end
    join
    repeat (2) @(posedge hclk);
    transfer_set(0, 1'b1, MESSAGE_L5 + 4 * target, {24'h0, message_value[1][target]});
    transfer_set(1, 1'b0, MESSAGE_L1 + 4 * target, 32'h0);
    transfer_set(2, 1'b1, IONO_CONFIG, 32'h3);
    transfer_set(3, 1'b0, IONO_CONFIG, 32'h0);
    release_bus_reset_with(4);
    for (int index = 0; index < 4; index++)
      if (transfers[index].error || transfers[index].aborted)
        fail($sformatf("transfer %0d in the first cycles after hresetn not served", index));

    // Core register read in flight
    wait_core_window(300);
    fork
      bus_check(EPOCH_LENGTH);
      begin
        repeat (3) @(posedge hclk);
        bus_reset_assert();
      end
    join
    repeat (2) @(posedge hclk);
    transfer_set(0, 1'b0, EPOCH_LENGTH, 32'h0);
    transfer_set(1, 1'b1, CONTROL, 32'h0);
    release_bus_reset_with(2);
    wait_events(2);
    check_core_registers();
    check_slot(0, 1);
  endtask

  task automatic run_apply_race();
    logic [31:0] control;
    logic [31:0] mask;
    int unsigned reads_before;
    int unsigned reads_after;
    int unsigned target;

    workload_common(3);
    write_apply();
    wait_events(2);

    // A shadow write behind APPLY waits and stays out of the copied set
    wait_apply_window();
    transfer_set(0, 1'b1, SHAPER_01, 32'h00C0_0040);
    transfer_set(1, 1'b1, APPLY, 32'h0);
    transfer_set(2, 1'b1, SHAPER_01, 32'h0010_01F0);
    transfer_set(3, 1'b0, BUS_STATUS, 32'h0);
    transfer_set(4, 1'b0, SHAPER_01, 32'h0);
    transfer_set(5, 1'b1, APPLY, 32'h0);
    transfer_set(6, 1'b1, APPLY, 32'h0);
    transfer_set(7, 1'b1, SHAPER_23 + 'h80, 32'h0000_0100);
    transfer_set(8, 1'b1, APPLY, 32'h0);
    transfer_set(9, 1'b1, SHAPER_23 + 'h80, 32'h0000_0020);
    bus_run(10);
    for (int index = 0; index < 10; index++)
      if (transfers[index].error)
        fail($sformatf("transfer %0d behind APPLY refused", index));
    $display("waits behind APPLY: shadow write %0d, second APPLY %0d, shadow write %0d",
             transfers[2].waits, transfers[6].waits, transfers[9].waits);
    wait_events(1);
    core_cycles(200);
    check_shadows();

    // Status reads that reach the core around a dump event
    control = shadow[CONTROL / 4];
    reads_before = 0;
    reads_after = 0;
    mask = PENDING | RUNNING_MASK;
    for (int step = 0; step < 8; step++) begin
      control ^= MOD_L5_EN | TRK_L5_EN;
      write_shadow(CONTROL, control);
      write_apply();
      status_watch = 1'b1;

      // From 20 cycles before the event to 8 after it, so the reads reach the core on both sides
      target = core_edges + cycles_to_event() - 20 + 4 * step;
      while (core_edges < target)
        @(negedge core_clk);
      transfer_set(0, 1'b0, CORE_STATUS, 32'h0);
      transfer_set(1, 1'b0, EPOCH_COUNT, 32'h0);
      transfers[0].check_data = 1'b0;
      transfers[1].check_data = 1'b0;
      bus_run(2);
      while (status_watch)
        @(negedge core_clk);

      if ((transfers[0].rdata & mask) === (status_before & mask))
        reads_before++;
      else if ((transfers[0].rdata & mask) === (status_after & mask))
        reads_after++;
      else
        fail($sformatf("CORE_STATUS 0x%08h read at the event is neither 0x%08h nor 0x%08h", transfers[0].rdata,
                       status_before, status_after));
      if (transfers[1].rdata !== count_before && transfers[1].rdata !== count_after)
        fail($sformatf("EPOCH_COUNT %0d read at the event is neither %0d nor %0d", transfers[1].rdata,
                       count_before, count_after));
      read_common_status();
    end
    $display("status reads at the event: %0d before it, %0d after it", reads_before, reads_after);
    if (reads_before == 0 || reads_after == 0)
      fail("the status reads did not straddle the event");
  endtask

  task automatic run_round_trip();
    logic [31:0] data;
    int unsigned start;

    power_up();
    start_strobes(200, MINIMUM_SPACING);

    // 0 and 1 act as 2
    write_shadow(ROUND_TRIP, 1);
    apply_at_next(start);
    wait_epoch(start);
    check_valid(0, 2, 1'b1);
    wait_epoch(start + 2);
    check_valid(2, 2, 1'b1);
    wait_epoch(start + 3);
    check_valid(3, 2, 1'b1);

    // The register keeps nine bits
    write_shadow(ROUND_TRIP, 32'h3FF);
    bus_read(ROUND_TRIP, data);
    check_word("ROUND_TRIP", data, 32'h1FF);

    // Range flag just outside 240 to 280
    write_shadow(ROUND_TRIP, 239);
    apply_at_next(start);
    wait_epoch(start + 1);
    check_valid(1, 239, 1'b1);
    write_shadow(ROUND_TRIP, 281);
    apply_at_next(start);
    wait_epoch(start);
    check_valid(0, 281, 1'b1);
    write_shadow(ROUND_TRIP, 511);
    apply_at_next(start);
    wait_epoch(start + 1);
    check_valid(1, 511, 1'b1);

    // The limits of the station's range
    write_shadow(ROUND_TRIP, 240);
    apply_at_next(start);
    wait_epoch(start + 1);
    check_valid(1, 240, 1'b0);
    write_shadow(ROUND_TRIP, 280);
    apply_at_next(start);
    wait_epoch(start + 1);
    check_valid(1, 280, 1'b0);

    // The full fill takes 522 epochs, far beyond the time of a run, so it runs only on request
    if ($test$plusargs("full_fill")) begin
      write_shadow(ROUND_TRIP, 240);
      apply_at_next(start);
      wait_epoch(start + 240);
      check_valid(240, 240, 1'b0);
      wait_epoch(start + 241);
      check_valid(241, 240, 1'b0);
      write_shadow(ROUND_TRIP, 280);
      apply_at_next(start);
      wait_epoch(start + 280);
      check_valid(280, 280, 1'b0);
      wait_epoch(start + 281);
      check_valid(281, 280, 1'b0);
    end else begin
      write_shadow(ROUND_TRIP, 24);
      apply_at_next(start);
      wait_epoch(start + 24);
      check_valid(24, 24, 1'b1);
      wait_epoch(start + 25);
      check_valid(25, 24, 1'b1);
    end
    read_common_status();
  endtask

  task automatic run_epoch_limits();
    logic [31:0] data;
    int unsigned start;
    int unsigned forced;

    // No forced event before the first strobe after a reset
    power_up();
    core_cycles(FORCED_SPACING + 1000);
    read_core(EPOCH_COUNT, data);
    check_word("EPOCH_COUNT without strobes", data, 32'h0);

    // A strobe that is high when the core reset ends counts as a rising edge
    strobe_hold = 1'b1;
    core_reset_assert();
    core_cycles(8);
    core_reset_release();
    while (core_in_reset)
      @(negedge core_clk);
    core_cycles(10);
    strobe_hold = 1'b0;
    poll_core_up();
    read_core(EPOCH_COUNT, data);
    check_word("EPOCH_COUNT after a strobe held through the reset", data, 32'h1);
    read_common_status();

    // Units running through the limits
    write_slots(0, 0, 2, 3);
    configure_loop(5008, 2, MOD_L1_EN | TRK_L1_EN);
    start_strobes(MINIMUM_SPACING - 100, 5008);
    apply_at_next(start);
    wait_epoch(start + 3);
    check_valid(3, 2, 1'b1);

    // Early strobes: one far too early, one a cycle short of the minimum
    stop_strobes();
    single_strobe(last_event_edge + 3000);
    single_strobe(last_event_edge + 5008);
    wait_epoch(start + 4);
    read_status(data);
    if (!data[3])
      fail("EARLY_STROBE not set by a strobe 3,000 cycles after the event");
    bus_write(STATUS_CLEAR, EARLY_STROBE);
    read_status(data);
    if (data[3])
      fail("EARLY_STROBE not cleared");
    single_strobe(last_event_edge + MINIMUM_SPACING - 1);
    single_strobe(last_event_edge + 6000);
    wait_epoch(start + 5);
    read_core(EPOCH_LENGTH, data);
    check_word("EPOCH_LENGTH after an ignored strobe", data, 6000);
    read_status(data);
    if (!data[3])
      fail("EARLY_STROBE not set by a strobe one cycle short of the minimum spacing");
    bus_write(STATUS_CLEAR, EARLY_STROBE);

    // Exactly the minimum spacing, then a strobe held high over a whole epoch
    single_strobe(last_event_edge + MINIMUM_SPACING);
    wait_epoch(start + 6);
    read_core(EPOCH_LENGTH, data);
    check_word("EPOCH_LENGTH at the minimum spacing", data, MINIMUM_SPACING);
    strobe_width = 12000;
    single_strobe(last_event_edge + 6000);
    read_core(EPOCH_COUNT, data);
    check_word("EPOCH_COUNT after a strobe held for 12,000 cycles", data, start + 7);
    strobe_width = 3;

    // Missing strobes: a forced event, then VALID low for R + 1 events
    forced = start + 8;
    wait_epoch(forced);
    read_core(EPOCH_LENGTH, data);
    check_word("EPOCH_LENGTH of the forced event", data, FORCED_SPACING);
    check_valid(0, 2, 1'b1);
    read_status(data);
    if (!data[4])
      fail("MISSING_STROBE not set by the forced event");
    start_strobes(MINIMUM_SPACING + 20, 5008);
    for (int since = 1; since <= 3; since++) begin
      wait_epoch(forced + since);
      check_valid(since, 2, 1'b1);
    end
    bus_write(STATUS_CLEAR, MISSING_STROBE);
    read_common_status();
    read_band_status(0);
  endtask

  task automatic run_message_slots();
    logic [31:0] data;
    int unsigned start;
    int unsigned start_edge;

    power_up();

    // Three seconds before the start
    pps_next = core_edges + 100;
    pps_period = 1000;
    core_cycles(2500);
    pps_period = 0;
    pps_next = 0;

    for (int band = 0; band < 2; band++)
      write_slots(band, 3, 4, 11);
    bus_write(SLOT_READY_L1, 32'h0000_0018);
    bus_write(SLOT_READY_L5, 32'h0000_0008);

    // Short codes: a slot of 250 bits lasts 16,000 cycles on L1 and 24,000 on L5
    write_band(0, MOD_CODE_RATE, 32'h8000_0000);
    write_band(0, MOD_CARRIER_RATE, 32'h0123_4567);
    write_band(0, CODE_CONFIG, {8'h0, 8'd1, 2'b0, 14'd16});
    write_band(0, MOD_CODE_INIT, 32'h155);
    write_band(1, MOD_CODE_RATE, 32'h8000_0000);
    write_band(1, MOD_CARRIER_RATE, 32'hFE00_0000);
    write_band(1, CODE_CONFIG, {8'h0, 8'd1, 2'b0, 14'd24});
    write_band(1, MOD_CODE_INIT, 32'h0F0F_1234);
    for (int band = 0; band < 2; band++) begin
      write_band(band, SHAPER_01, 32'h0200_0100);
      write_band(band, SHAPER_23, 32'h03FF_0080);
      write_band(band, SHAPER_45, 32'h0000_0300);
      write_band(band, SHAPER_67, 32'h0010_0020);
    end
    write_shadow(CONTROL, MOD_L1_EN | MOD_L5_EN);
    start_strobes(200, 8000);
    apply_at_next(start);
    wait_epoch(start);
    start_edge = last_event_edge;

    // Slot 3 on both: its bits cleared, the rest of it rewritten ahead of the modulator
    read_common_status();
    read_core(SECOND_COUNT, data);
    check_word("SECOND_COUNT in the first slot", data, 32'h0303_0003);
    read_core(SLOT_READY_L1, data);
    check_word("SLOT_READY_L1 in slot 3", data, 32'h0000_0010);
    for (int index = 20; index < 32; index++)
      transfer_set(index - 20, 1'b1, MESSAGE_L1 + 4 * (32 * 3 + index), {24'h0, 8'(index * 37)});
    bus_run(12);
    write_slot(0, 5, 12);
    write_slot(1, 6, 12);

    // A second pulse during the slot changes the count only
    pps_next = core_edges + 50;
    wait_events(1);
    read_common_status();

    // L1 slot 4 from its bit, L5 slot 4 underruns
    wait_epoch(start + 2);
    read_common_status();
    read_core(SECOND_COUNT, data);
    check_word("SECOND_COUNT in L1 slot 4", data, 32'h0304_0004);
    bus_write(SLOT_READY_L1, 32'h0000_0040);
    wait_epoch(start + 3);
    read_status(data);
    if (data[6:5] !== 2'b10)
      fail($sformatf("UNDERRUN flags %b when L5 slot 4 begins without its bit", data[6:5]));
    bus_write(STATUS_CLEAR, UNDERRUN_L5);
    read_common_status();

    // L1 slot 5 underruns
    wait_epoch(start + 4);
    read_status(data);
    if (data[6:5] !== 2'b01)
      fail($sformatf("UNDERRUN flags %b when L1 slot 5 begins without its bit", data[6:5]));
    bus_write(STATUS_CLEAR, UNDERRUN_L1 | UNDERRUN_L5);
    wait_epoch(start + 6);
    read_common_status();
    for (int band = 0; band < 2; band++)
      check_slot(band, 3);
  endtask

  task automatic run_bus_errors();
    logic [31:0] data;
    int count;
    int addresses[$];

    power_up();

    // IDLE and BUSY with the slave selected, and a transfer to another slave
    transfer_set(0, 1'b0, CORE_STATUS, 32'h0);
    transfers[0].trans = IDLE;
    transfer_set(1, 1'b1, APPLY, 32'h0);
    transfers[1].trans = BUSY;
    transfer_set(2, 1'b0, TARGET_CODE, 32'h0);
    bus_run(3);
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    haddr = TARGET_CODE;
    htrans = NONSEQ;
    hwrite = 1'b1;
    @(posedge hclk);
    #1;
    hwdata = 32'h1111_1111;
    present_idle();
    repeat (2) @(posedge hclk);
    bus_check(TARGET_CODE);
    read_core(CORE_STATUS, data);
    check_word("CORE_STATUS after IDLE and BUSY to APPLY", data & PENDING, 32'h0);

    // Every shadow with every bit set, then a pattern
    for (int address = 0; address <= IONO_CONFIG; address += 4)
      if (shadow_mapped(address))
        write_shadow(address, 32'hFFFF_FFFF);
    check_shadows();
    for (int address = 0; address <= IONO_CONFIG; address += 4)
      if (shadow_mapped(address))
        write_shadow(address, 32'h5A5A_5A5A ^ (address * 32'h0001_0203));
    check_shadows();
    bus_check(APPLY);

    // The map from 0x000 to 0x3FC, read and written
    count = 0;
    for (int address = 0; address < 'h400; address += 4) begin
      transfer_set(count, 1'b0, address, 32'h0);
      count++;
      if (count == MAX_TRANSFERS) begin
        bus_run(count);
        count = 0;
      end
    end
    addresses = '{'h005C, 'h007C, 'h00DC, 'h00FC, 'h010C, 'h017C, 'h0188, 'h01FC, 'h0224, 'h023C, 'h02C0, 'h02FC,
                  DUMP_L1 + 8 * CORRELATORS, DUMP_L1 + 8 * CORRELATORS + 4, DUMP_L5 + 8 * CORRELATORS + 4,
                  'h03FC, 'h0400, 'h0FFC, 'h3000, 'h3FFC, 'h6000, 'h8000, 'hFFFC, CORE_STATUS, EPOCH_COUNT,
                  EPOCH_LENGTH, SECOND_COUNT, LOOP_CYCLES, IONO_SMOOTHED, BUS_STATUS, STATUS_L1 + D_CODE,
                  STATUS_L5 + MEAS_CARRIER, DUMP_L1, DUMP_L5 + 8 * CORRELATORS - 4, HISTORY, HISTORY + 'h1FFC};
    foreach (addresses[index])
      transfer_set(index, 1'b1, addresses[index], 32'hFFFF_FFFF);
    bus_run(addresses.size());
    foreach (addresses[index])
      transfer_set(index, 1'b0, addresses[index], 32'h0);
    bus_run(addresses.size());
    check_core_registers();

    // Wrong sizes and unaligned addresses, on every kind of target
    addresses = '{TARGET_CODE, CONTROL, APPLY, BUS_STATUS, CORE_STATUS, SLOT_READY_L1, MESSAGE_L1 + 8, HISTORY + 4};
    count = 0;
    foreach (addresses[index]) begin
      for (int size = 0; size < 8; size++)
        if (size != 2) begin
          transfer_set(count, index % 2, addresses[index], 32'h0000_0FFF);
          transfers[count].size = 3'(size);
          count++;
        end
    end
    bus_run(count);
    count = 0;
    foreach (addresses[index])
      for (int low = 1; low < 4; low++) begin
        transfer_set(count, low % 2, addresses[index] + low, 32'h0000_0FFF);
        count++;
      end
    bus_run(count);

    // No side effect of the refused writes
    check_shadows();
    read_core(CORE_STATUS, data);
    check_word("PENDING after refused APPLY writes", data & PENDING, 32'h0);
    read_core(SLOT_READY_L1, data);
    check_word("SLOT_READY_L1 after refused writes", data, 32'h0);

    // Writable core registers and the message memories
    bus_write(SLOT_READY_L1, 32'h0000_0001);
    bus_write(SLOT_READY_L1, 32'h8000_0000);
    read_core(SLOT_READY_L1, data);
    check_word("SLOT_READY_L1 after two writes", data, 32'h8000_0001);
    bus_write(SLOT_READY_L5, 32'h0F0F_0000);
    bus_check(STATUS_CLEAR);
    bus_write(STATUS_CLEAR, 32'hFFFF_FFFF);
    write_slot(0, 31, 5);
    write_slot(1, 0, 5);
    for (int index = 0; index < 8; index++)
      transfer_set(index, 1'b1, MESSAGE_L5 + 'hFFC - 4 * index, 32'hFFFF_FF00 | index);
    bus_run(8);
    for (int index = 0; index < 8; index++)
      transfer_set(index, 1'b0, MESSAGE_L5 + 'hFFC - 4 * index, 32'h0);
    bus_run(8);
    check_slot(0, 31);
    check_slot(1, 0);

    // Errors between OKAY transfers
    transfer_set(0, 1'b0, 'h0224, 32'h0);
    transfer_set(1, 1'b0, TARGET_CODE, 32'h0);
    transfer_set(2, 1'b1, EPOCH_COUNT, 32'h1);
    transfer_set(3, 1'b0, EPOCH_COUNT, 32'h0);
    transfer_set(4, 1'b1, 'h0060, 32'h1);
    transfer_set(5, 1'b1, MESSAGE_L1, 32'h0000_00A5);
    transfer_set(6, 1'b0, MESSAGE_L1, 32'h0);
    bus_run(7);

    // A configuration that runs, so dumps and history have values, then the core map again
    write_slots(0, 0, 2, 9);
    write_slots(1, 1, 1, 9);
    configure_loop(5008, 2, ALL_UNITS);
    start_strobes(300, 5008);
    write_apply();
    wait_events(3);
    count = 0;
    for (int address = CORE_STATUS; address < 'h400; address += 4) begin
      transfer_set(count, 1'b0, address, 32'h0);
      count++;
      if (count == 16) begin
        wait_core_window(600);
        bus_run(count);
        count = 0;
      end
    end
    for (int index = 0; index < 4; index++) begin
      transfer_set(index, 1'b0, HISTORY + 'h800 * index + 4, 32'h0);
      transfer_set(index + 4, 1'b0, HISTORY + 'h800 * index + 8, 32'h0);
    end
    wait_core_window(600);
    bus_run(8);
  endtask

  task automatic run_ionosphere();
    logic [31:0] smoothed;
    logic [31:0] error_code[2];
    logic [31:0] steer[2][2];
    int unsigned start;

    workload_common(2);
    write_shadow(IONO_CONFIG, 32'd1);
    // Zero carrier rates leave the round-trip carrier errors within the estimator's 18-bit input range.
    // With a carrier rate the tracker's cycle count runs a whole round trip of cycles ahead of the
    // command it is compared with, and the errors saturate.
    for (int band = 0; band < 2; band++) begin
      write_band(band, MOD_CARRIER_RATE, 32'h0);
      write_band(band, TRK_CARRIER_RATE, 32'h0);
    end
    set_relay(1, 32'h0800_0000, 32'd8590);
    apply_at_next(start);

    // The estimator from the first valid comparison on
    for (int epoch = 0; epoch < 6; epoch++) begin
      wait_epoch(start + 2 + epoch);
      read_common_status();
      for (int band = 0; band < 2; band++)
        read_band_status(band);
      check_steering();
    end

    // IONO_EN off clears it, on again starts from the code difference
    write_shadow(CONTROL, ALL_UNITS | LOOP_EN);
    apply_at_next(start);
    wait_epoch(start);
    check_steering();
    if (iono_smoothed !== 32'h0)
      fail($sformatf("IONO_SMOOTHED 0x%08h after IONO_EN went to 0", iono_smoothed));
    write_shadow(CONTROL, ALL_UNITS | LOOP_EN | IONO_EN);
    write_shadow(IONO_CONFIG, 32'd3);
    write_band(1, IONO_SCALE_CODE, 32'h3FF00);

    // Four different gains from here on, so that no steering output can stand in for another. The L5
    // carrier gain turns positive, which clears its bit 14 after the -64 before, while L1 keeps -64.
    write_band(0, IONO_GAIN_CODE, 32'd300);
    write_band(1, IONO_GAIN_CODE, 32'd180);
    write_band(1, IONO_GAIN_CARRIER, 32'd96);
    apply_at_next(start);
    wait_epoch(start);
    check_steering();
    check_steering_apart();
    if (iono_smoothed !== wrap_difference())
      fail($sformatf("IONO_SMOOTHED 0x%08h at the first update, code difference 0x%08h", iono_smoothed,
                     wrap_difference()));
    for (int epoch = 1; epoch < 3; epoch++) begin
      wait_epoch(start + epoch);
      check_steering();
      check_steering_apart();
    end

    // Carrier phase steps on L5 alone move the L5 carrier error from epoch to epoch, so the carrier
    // difference, and not only its L1 half, reaches the smoothed value.
    for (int epoch = 3; epoch < 7; epoch++) begin
      relay.phase[1] += 32'h0200_0000 * epoch;
      wait_epoch(start + epoch);
      check_steering();
      check_steering_apart();
    end

    // A restart clears it as well
    write_shadow(CONTROL, ALL_UNITS | LOOP_EN | IONO_EN | RESTART);
    apply_at_next(start);
    wait_epoch(start);
    check_steering();
    if (iono_smoothed !== 32'h0)
      fail($sformatf("IONO_SMOOTHED 0x%08h after a restart", iono_smoothed));
  endtask

  // Symbol edges between strobes. The code period and the symbol equal the epoch, and each relay
  // delay is one epoch plus a fraction, so the received symbols change that far after every strobe.
  localparam int EDGE_EPOCH = 8192;
  localparam int EDGE_SETTLE = 4;
  localparam int EDGE_CHECKS = 6;
  localparam logic [31:0] EDGE_RATE = 32'h4000_0000;

  // Full-symbol prompt power. The uplink amplitude is 255 (c0 = 511 at a cosine of 511/1024), the
  // relay divides it by 4 and the wipe-off multiplies by 511/128, so A = 254.5 and a period of
  // 8,192 samples gives (254.5 * 8,192)^2. Rounding in that chain moves the amplitude by under 2%,
  // and the PS samples that each period takes from the symbol before it by under 0.1%, so the power
  // must stay within 5%. A dump across a symbol change at f of the way through keeps |1 - 2f| of
  // the amplitude and breaks the bound for f from 0.013 to 0.987.
  localparam real EDGE_AMPLITUDE = 255.0 / 4.0 * 511.0 / 128.0;
  localparam real EDGE_POWER_MARGIN = 0.05;

  task automatic run_symbol_edges();
    int unsigned offsets[3][2];
    int unsigned start;
    int unsigned next;
    int unsigned changes[2];
    longint prompt_i;
    longint prompt_q;
    longint previous_i[2];
    real expected;
    real ratio;
    real lowest[2];
    real highest[2];

    offsets = '{'{4096, 2458}, '{8191, 1}, '{246, 7946}};
    expected = (EDGE_AMPLITUDE * EDGE_EPOCH) ** 2;

    power_up();
    for (int band = 0; band < 2; band++)
      write_slots(band, 0, 1, 21);

    // 1/4 chip per cycle over 2,048 chips, one symbol per period, one shaper tap, no carrier
    for (int band = 0; band < 2; band++) begin
      write_band(band, MOD_CODE_RATE, EDGE_RATE);
      write_band(band, CODE_CONFIG, {8'h0, 8'd1, 2'b0, 14'd2048});
      write_band(band, SHAPER_01, 32'd511);
      write_band(band, TRACK_CONFIG, 32'h005);
    end
    write_band(0, MOD_CODE_INIT, 32'h2C5);
    write_band(0, TRK_CODE_INIT, 32'h2C5);
    write_band(1, MOD_CODE_INIT, 32'h15C4_0A3B);
    write_band(1, TRK_CODE_INIT, 32'h0A3B);
    start_strobes(300, EDGE_EPOCH);

    for (int segment = 0; segment < 3; segment++) begin
      // Modulator and tracker start together. The tracker runs 2^16 * offset below the rate for two
      // epochs of 2^13 cycles, which leaves it offset samples behind, where its prompt replica
      // follows the received code. The uplink pipeline adds 12 cycles and the prompt lags the
      // tracker's own chip index by PROMPT samples (S = 1).
      bus_write(SLOT_READY_L1, 32'h1);
      bus_write(SLOT_READY_L5, 32'h1);
      for (int band = 0; band < 2; band++)
        write_band(band, TRK_CODE_RATE, EDGE_RATE - (offsets[segment][band] << 16));
      write_shadow(CONTROL, ALL_UNITS | (segment == 0 ? 32'h0 : RESTART));
      apply_at_next(start);
      for (int band = 0; band < 2; band++) begin
        relay.delay[band] = EDGE_EPOCH + offsets[segment][band] + PROMPT - 12;
        relay.phase[band] = 0;
        relay.doppler[band] = 0;
        changes[band] = 0;
        lowest[band] = 1.0e9;
        highest[band] = 0.0;
      end

      for (int epoch = 0; epoch < EDGE_SETTLE + EDGE_CHECKS; epoch++) begin
        wait_epoch(start + epoch);
        if (epoch == 0) begin
          for (int band = 0; band < 2; band++)
            write_band(band, TRK_CODE_RATE, EDGE_RATE);
          write_shadow(CONTROL, ALL_UNITS);
          apply_at_next(next);
          if (next != start + 1)
            fail($sformatf("base rate set takes effect at event %0d, not %0d", next, start + 1));
        end

        // The first period wholly at the base rate is reported at the fourth event after the start
        for (int band = 0; band < 2; band++) begin
          read_dumps(band);
          if (model.event_count != start + epoch)
            fail($sformatf("dumps of event %0d read at event %0d", start + epoch, model.event_count));
          prompt_i = longint'($signed(transfers[2 * PROMPT].rdata));
          prompt_q = longint'($signed(transfers[2 * PROMPT + 1].rdata));
          if (epoch < EDGE_SETTLE)
            continue;
          ratio = (real'(prompt_i) ** 2 + real'(prompt_q) ** 2) / expected;
          if (ratio < lowest[band])
            lowest[band] = ratio;
          if (ratio > highest[band])
            highest[band] = ratio;
          if (ratio < 1.0 - EDGE_POWER_MARGIN || ratio > 1.0 + EDGE_POWER_MARGIN)
            fail($sformatf("L%0d prompt power %0.3f of a full symbol's at event %0d, relay delay 1 + %0d/%0d epoch",
                           band == 0 ? 1 : 5, ratio, start + epoch, offsets[segment][band], EDGE_EPOCH));
          if (epoch > EDGE_SETTLE && (prompt_i < 0) != (previous_i[band] < 0))
            changes[band]++;
          previous_i[band] = prompt_i;
        end
        read_band_status(0);
        read_band_status(1);
      end

      // Without a symbol change the offset was never tried
      for (int band = 0; band < 2; band++) begin
        $display("L%0d relay delay 1 + %0d/%0d epoch: prompt power %0.3f to %0.3f of a full symbol's, %0d symbol changes",
                 band == 0 ? 1 : 5, offsets[segment][band], EDGE_EPOCH, lowest[band], highest[band], changes[band]);
        if (changes[band] == 0)
          fail($sformatf("L%0d saw no symbol change at relay delay 1 + %0d/%0d epoch", band == 0 ? 1 : 5,
                         offsets[segment][band], EDGE_EPOCH));
      end
    end
  endtask

  // Three sets that differ in every sample, through their rates and shaping
  localparam logic [31:0] SET_CODE_RATE[2][3] = '{'{32'h4000_0000, 32'h4C00_0123, 32'h3800_4567},
                                                  '{32'h6000_0000, 32'h5400_0321, 32'h6C00_0765}};
  localparam logic [31:0] SET_CARRIER_RATE[2][3] = '{'{32'h0400_0123, 32'h0620_0457, 32'hFB00_0789},
                                                     '{32'h0300_0321, 32'hFD00_0654, 32'h0510_0987}};
  localparam logic [31:0] SET_SHAPER[3][4] = '{'{32'h0080_0100, 32'h0040_0080, 32'h0000_0020, 32'h0010_0000},
                                               '{32'h0100_00C0, 32'h03C0_0060, 32'h0020_0000, 32'h0000_03F0},
                                               '{32'h03C0_0140, 32'h0090_0010, 32'h0000_0030, 32'h0008_0008}};

  int active_index = 0;

  // Writes every shadow that the set changes from its reset value
  task automatic program_set(input int index, input bit restart);
    int count;
    count = 0;
    for (int band = 0; band < 2; band++) begin
      transfer_set(count, 1'b1, band * 'h80 + MOD_CODE_RATE, SET_CODE_RATE[band][index]);
      transfer_set(count + 1, 1'b1, band * 'h80 + MOD_CARRIER_RATE, SET_CARRIER_RATE[band][index]);
      transfer_set(count + 2, 1'b1, band * 'h80 + CODE_CONFIG, {8'h0, 8'd2, 2'b0, band == 0 ? 14'd50 : 14'd75});
      transfer_set(count + 3, 1'b1, band * 'h80 + MOD_CODE_INIT, band == 0 ? 32'h2C5 : 32'h15C4_0A3B);
      for (int pair = 0; pair < 4; pair++)
        transfer_set(count + 4 + pair, 1'b1, band * 'h80 + SHAPER_01 + 4 * pair, SET_SHAPER[index][pair]);
      count += 8;
    end
    transfer_set(count, 1'b1, CONTROL, MOD_L1_EN | MOD_L5_EN | (restart ? RESTART : 32'h0));
    transfer_set(count + 1, 1'b1, ROUND_TRIP, 3 + index);
    bus_run(count + 2);
    for (int index = 0; index < count + 2; index++)
      if (transfers[index].error || transfers[index].aborted)
        fail($sformatf("shadow write to 0x%04h refused", transfers[index].address));
  endtask

  task automatic core_reset_pulse();
    core_reset_assert();
    while (!core_in_reset)
      @(negedge core_clk);
    outcome_open = 1'b0;
    candidate = null;
    core_cycles(4);
    core_reset_release();
    while (core_in_reset)
      @(negedge core_clk);
    poll_core_up();
  endtask

  // APPLY write with hresetn asserted the given time after its address phase and released
  // synchronously after the given number of bus cycles
  task automatic cut_apply(input realtime offset, input int length);
    candidate = new model;
    candidate.apply(shadow);
    outcome_old = 1'b1;
    outcome_new = 1'b1;
    outcome_completed = 1'b0;
    outcome_open = 1'b1;
    fork
      bus_write(APPLY, 32'h0);
      begin
        wait (bus_busy);
        repeat (2) @(posedge hclk);
        #(offset);
        hresetn = 1'b0;
        shadow_reset();
        repeat (length) @(posedge hclk);
        #2;
        hresetn = 1'b1;
      end
    join
  endtask

  // PENDING and the running flags rule out a candidate before the event
  task automatic outcome_status();
    logic [31:0] mask;
    bit ok;
    mask = PENDING | RUNNING_MASK;
    core_cycles(20);
    transfer_set(0, 1'b0, CORE_STATUS, 32'h0);
    transfers[0].check_data = 1'b0;
    bus_run(1);
    if (transfers[0].error || (transfers[0].rdata & mask) !== (model.core_register(CORE_STATUS, ok) & mask))
      outcome_old = 1'b0;
    if (transfers[0].error || (transfers[0].rdata & mask) !== (candidate.core_register(CORE_STATUS, ok) & mask))
      outcome_new = 1'b0;
  endtask

  // After the event: the core must run exactly the set it had or exactly the new one
  task automatic settle_outcome(input string name, input int old_index, input int new_index, output bit settled);
    string result;
    string response;
    // A completed APPLY write was acknowledged by the core, so only the new set may follow it
    response = "cut off";
    if (outcome_completed) begin
      outcome_old = 1'b0;
      response = "completed";
    end
    settled = 1'b1;
    if (outcome_old && outcome_new) begin
      result = "sets not told apart";
      fail($sformatf("%s: the bench could not tell set %0d from set %0d", name, old_index, new_index));
    end else if (outcome_new) begin
      model = candidate;
      active_index = new_index;
      result = $sformatf("new set %0d active", new_index);
    end else if (outcome_old) begin
      active_index = old_index;
      result = $sformatf("set %0d found in the core active", old_index);
    end else begin
      settled = 1'b0;
      transfer_set(0, 1'b0, CORE_STATUS, 32'h0);
      transfers[0].check_data = 1'b0;
      bus_run(1);
      result = $sformatf("neither set active, CORE_STATUS 0x%08h", transfers[0].rdata);
      fail($sformatf("%s: the core runs neither set %0d, found in it, nor the new set %0d (APPLY %s)", name,
                     old_index, new_index, response));
    end
    candidate = null;
    if (settled)
      outcome_open = 1'b0;
    $display("%s: APPLY %s, %s", name, response, result);
  endtask

  task automatic run_apply_reset();
    realtime span;
    realtime offset;
    int trial;
    int length;
    bit settled;
    string name;

    power_up();
    write_slot(0, 0, 13);
    write_slot(1, 0, 13);

    // An undisturbed APPLY sets the span of the sweep, which ends two bus cycles after its completion
    program_set(0, 1'b0);
    write_apply();
    span = transfers[0].end_time - transfers[0].start_time - 20.0;
    $display("APPLY write completes %0.1f ns after its address phase", span);
    span += 40.0;

    trial = 0;
    for (offset = 1.5; offset < span; offset += 5.3) begin
      // A pending set waits in a core fresh out of reset, whose first strobe is taken at once
      core_reset_pulse();
      program_set(trial % 3, 1'b0);
      write_apply();
      program_set((trial + 1) % 3, 1'b0);
      length = 1 + trial % 2;
      name = $sformatf("hresetn at %0.1f ns for %0d cycles, set %0d pending", offset, length, trial % 3);
      cut_apply(offset, length);
      outcome_status();
      single_strobe(core_edges + 40);
      core_cycles(60);
      settle_outcome(name, trial % 3, (trial + 1) % 3, settled);

      // The modulators run, nothing is pending, and the new set restarts them
      if (settled) begin
        program_set((trial + 2) % 3, 1'b1);
        length = 3 - length;
        name = $sformatf("hresetn at %0.1f ns for %0d cycles, set %0d active", offset, length, active_index);
        cut_apply(offset, length);
        outcome_status();
        single_strobe(last_event_edge + MINIMUM_SPACING + 20);
        core_cycles(60);
        settle_outcome(name, active_index, (trial + 2) % 3, settled);
      end
      trial++;
    end

    if (!outcome_open) begin
      read_common_status();
      read_band_status(0);
      read_band_status(1);
    end
  endtask

  // A read cut by hresetn, which only the next bus edge sees low. Returns 1 ns after that edge, where
  // the release and the next address phase are due.
  task automatic cut_read(input int address, input realtime offset);
    transfer_set(0, 1'b0, address, 32'h0);
    transfers[0].check_data = 1'b0;
    fork
      bus_run(1);
      begin
        wait (bus_busy);
        repeat (2) @(posedge hclk);
        #(offset);
        hresetn = 1'b0;
        shadow_reset();
        @(posedge hclk);
        #1;
        wait (!bus_busy);
      end
    join
  endtask

  task automatic run_short_bus_reset();
    localparam int CUT_BYTE = 32 * 7 + 3;
    localparam int NEXT_BYTE = 32 * 7 + 17;
    localparam logic [7:0] CUT_VALUE = 8'h3C;
    localparam logic [7:0] NEXT_VALUE = 8'hC3;
    localparam logic [31:0] READY_VALUE = 32'h8421_1248;
    realtime span;
    realtime offset;
    int fresh;
    int address;
    logic [31:0] value;
    string name;

    power_up();
    write_slot(0, 7, 17);
    for (int slot = 0; slot < 3; slot++)
      write_slot(1, slot, 17);
    transfer_set(0, 1'b1, MESSAGE_L1 + 4 * CUT_BYTE, CUT_VALUE);
    transfer_set(1, 1'b1, MESSAGE_L1 + 4 * NEXT_BYTE, NEXT_VALUE);
    transfer_set(2, 1'b1, SLOT_READY_L1, READY_VALUE);
    bus_run(3);

    // An undisturbed read gives the time it is in flight
    transfer_set(0, 1'b0, MESSAGE_L1 + 4 * CUT_BYTE, 32'h0);
    bus_run(1);
    span = transfers[0].end_time - transfers[0].start_time - 20.0;
    $display("message read completes %0.1f ns after its address phase", span);

    fresh = 0;
    for (offset = 1.3; offset < span; offset += 3.1) begin
      // Message read next
      cut_read(MESSAGE_L1 + 4 * CUT_BYTE, offset);
      transfer_set(0, 1'b0, MESSAGE_L1 + 4 * NEXT_BYTE, 32'h0);
      transfers[0].check_data = 1'b0;
      bus_release_now = 1'b1;
      bus_run(1);
      name = $sformatf("hresetn %0.1f ns into a read of 0x%04h", offset, MESSAGE_L1 + 4 * CUT_BYTE);
      if (transfers[0].error || transfers[0].rdata !== {24'h0, NEXT_VALUE})
        fail($sformatf("%s: read of 0x%04h in the first cycle after it returned 0x%08h with %s, expected 0x%08h",
                       name, MESSAGE_L1 + 4 * NEXT_BYTE, transfers[0].rdata, transfers[0].error ? "ERROR" : "OKAY",
                       {24'h0, NEXT_VALUE}));

      // Message write next, then its read-back
      address = MESSAGE_L5 + 4 * fresh;
      value = {24'h0, ~message_value[1][fresh]};
      cut_read(MESSAGE_L1 + 4 * CUT_BYTE, offset);
      transfer_set(0, 1'b1, address, value);
      transfer_set(1, 1'b0, address, 32'h0);
      transfers[1].check_data = 1'b0;
      bus_release_now = 1'b1;
      bus_run(2);
      if (transfers[0].error || transfers[1].error || transfers[1].rdata !== value)
        fail($sformatf("%s: write of 0x%02h to 0x%04h in the first cycle after it, then %s, reads back 0x%08h",
                       name, value[7:0], address, transfers[0].error ? "ERROR" : "OKAY", transfers[1].rdata));
      fresh++;

      // Core register read next
      cut_read(MESSAGE_L1 + 4 * CUT_BYTE, offset);
      transfer_set(0, 1'b0, SLOT_READY_L1, 32'h0);
      transfers[0].check_data = 1'b0;
      bus_release_now = 1'b1;
      bus_run(1);
      if (transfers[0].error || transfers[0].rdata !== READY_VALUE)
        fail($sformatf("%s: read of SLOT_READY_L1 in the first cycle after it returned 0x%08h with %s, expected 0x%08h",
                       name, transfers[0].rdata, transfers[0].error ? "ERROR" : "OKAY", READY_VALUE));
    end

    // Nothing else moved
    compare_slot(0, 7, -1);
    for (int slot = 0; slot < 3; slot++)
      compare_slot(1, slot, -1);
    bus_check(SLOT_READY_L1);
  endtask

  // Edge at which bit 0 of message j after the start begins, for a code NCO that starts from phase 0
  // at edge start and keeps the word {rate, 16'h0}: the first state after 500 j PERIODS_PER_SYMBOL
  // CODE_LENGTH carries
  function automatic int unsigned message_edge(input int unsigned start, input logic [31:0] rate, input int periods,
                                               input int length, input int message);
    logic [127:0] carries;
    logic [127:0] word;
    word = {80'h0, rate, 16'h0};
    carries = 128'(message) * 128'(500 * periods * length);
    return start + int'(((carries << 48) + word - 1) / word);
  endfunction

  task automatic run_slot_drift();
    localparam int FIRST_SLOT = 29;
    localparam int MESSAGES = 4;
    localparam int PULSE_BEFORE[MESSAGES] = '{2, 25, 120, 7};
    localparam int PULSE_AFTER[MESSAGES] = '{1, 12, 60, 150};
    logic [31:0] rate[2];
    int length[2];
    logic [31:0] ready[2];
    logic [31:0] cleared;
    logic [4:0] slot;
    int unsigned start;
    int unsigned start_edge;
    int unsigned boundary[2][MESSAGES + 1];
    int unsigned last_old[2][MESSAGES + 1];
    int unsigned first_new[2][MESSAGES + 1];
    int unsigned pulses[$];
    int unsigned finish;
    int unsigned low;
    int unsigned high;
    int count;
    bit near;
    bit found;
    logic [31:0] data;

    power_up();

    // Short codes whose rates are off any whole number of cycles per chip, so that message ends drift
    rate = '{32'hB5C2_8F5C, 32'hDC28_F5C3};
    length = '{16, 20};
    ready = '{32'hE000_0403, 32'hE000_0013};
    for (int band = 0; band < 2; band++) begin
      for (int message = 0; message <= MESSAGES; message++)
        write_slot(band, (FIRST_SLOT + message) % 32, 23);
      write_band(band, MOD_CODE_RATE, rate[band]);
      write_band(band, MOD_CARRIER_RATE, band == 0 ? 32'h0234_5679 : 32'hFD00_1235);
      write_band(band, CODE_CONFIG, {8'h0, 8'd1, 2'b0, 14'(length[band])});
      write_band(band, MOD_CODE_INIT, band == 0 ? 32'h0AA : 32'h0F0F_1234);
      write_band(band, SHAPER_01, 32'h0200_0100);
      write_band(band, SHAPER_23, 32'h03FF_0080);
      write_band(band, SHAPER_45, 32'h0000_0300);
      write_band(band, SHAPER_67, 32'h0010_0020);
    end
    bus_write(SLOT_READY_L1, ready[0]);
    bus_write(SLOT_READY_L5, ready[1]);
    write_shadow(CONTROL, MOD_L1_EN | MOD_L5_EN);

    // PPS count 29 at the start
    for (int pulse = 0; pulse < FIRST_SLOT; pulse++) begin
      pps_next = core_edges + 2;
      while (pps_next != 0)
        @(negedge core_clk);
      core_cycles(3);
    end
    start_strobes(200, 8000);
    apply_at_next(start);
    wait_epoch(start);
    start_edge = last_event_edge;
    while (core_edges < start_edge + 4)
      @(negedge core_clk);

    // Message ends from the NCO arithmetic, and PPS pulses just before and just after each of them
    finish = 0;
    for (int band = 0; band < 2; band++)
      for (int message = 0; message <= MESSAGES; message++) begin
        boundary[band][message] = message_edge(start_edge, rate[band], 1, length[band], message);
        last_old[band][message] = 0;
        first_new[band][message] = 0;
        if (message > 0) begin
          pulses.push_back(boundary[band][message] - PULSE_BEFORE[message - 1]);
          pulses.push_back(boundary[band][message] + PULSE_AFTER[message - 1]);
        end
        if (boundary[band][message] > finish)
          finish = boundary[band][message];
      end
    finish += 1500;
    pulses.sort();
    fork
      foreach (pulses[index]) begin
        while (core_edges + 3 < pulses[index])
          @(negedge core_clk);
        pps_next = pulses[index];
        while (pps_next != 0)
          @(negedge core_clk);
      end
    join_none

    // SECOND_COUNT back to back, and the ready words away from message ends
    while (core_edges < finish) begin
      near = 1'b0;
      for (int band = 0; band < 2; band++)
        for (int message = 1; message <= MESSAGES; message++)
          if (core_edges + 600 > boundary[band][message] && core_edges < boundary[band][message] + 100)
            near = 1'b1;
      count = near ? 32 : 30;
      for (int index = 0; index < count; index++) begin
        transfer_set(index, 1'b0, SECOND_COUNT, 32'h0);
        transfers[index].check_data = 1'b0;
      end
      if (!near) begin
        transfer_set(30, 1'b0, SLOT_READY_L1, 32'h0);
        transfer_set(31, 1'b0, SLOT_READY_L5, 32'h0);
        transfers[30].check_data = 1'b0;
        transfers[31].check_data = 1'b0;
      end
      bus_run(32);

      // Each read latches at an edge after its start edge and no later than its end edge. SLOT and
      // SLOT_READY change within 4 cycles of the state in which bit 0 begins.
      for (int index = 0; index < 32; index++)
        for (int band = 0; band < 2; band++) begin
          low = 0;
          high = 0;
          for (int message = 1; message <= MESSAGES; message++) begin
            if (boundary[band][message] + 4 <= transfers[index].start_edge + 1)
              low = message;
            if (boundary[band][message] <= transfers[index].end_edge)
              high = message;
          end
          found = 1'b0;
          if (transfers[index].address == SECOND_COUNT) begin
            slot = band == 0 ? transfers[index].rdata[20:16] : transfers[index].rdata[28:24];
            for (int message = low; message <= high; message++)
              if (slot == 5'(FIRST_SLOT + message)) begin
                found = 1'b1;
                if (message < MESSAGES)
                  last_old[band][message + 1] = transfers[index].start_edge;
                if (first_new[band][message] == 0)
                  first_new[band][message] = transfers[index].end_edge;
              end
            if (!found)
              fail($sformatf("L%0d SLOT %0d read from edge %0d to %0d after the start, expected slot %0d to %0d",
                             band == 0 ? 1 : 5, slot, transfers[index].start_edge - start_edge,
                             transfers[index].end_edge - start_edge, (FIRST_SLOT + low) % 32,
                             (FIRST_SLOT + high) % 32));
          end else if (transfers[index].address == (band == 0 ? SLOT_READY_L1 : SLOT_READY_L5)) begin
            cleared = 32'h0;
            for (int message = 0; message <= MESSAGES; message++) begin
              cleared |= 32'h1 << ((FIRST_SLOT + message) % 32);
              if (message >= low && message <= high && transfers[index].rdata === (ready[band] & ~cleared))
                found = 1'b1;
            end
            if (!found)
              fail($sformatf("SLOT_READY_L%0d 0x%08h read from edge %0d to %0d after the start, %0d to %0d messages begun",
                             band == 0 ? 1 : 5, transfers[index].rdata, transfers[index].start_edge - start_edge,
                             transfers[index].end_edge - start_edge, low + 1, high + 1));
          end
        end
    end

    // Every message seen, each beginning where 250 bits of the code sent end
    for (int band = 0; band < 2; band++)
      for (int message = 1; message <= MESSAGES; message++) begin
        if (first_new[band][message] == 0)
          fail($sformatf("L%0d slot %0d never seen in SECOND_COUNT", band == 0 ? 1 : 5,
                         (FIRST_SLOT + message) % 32));
        else
          $display("L%0d slot %0d begins at edge %0d after the start; seen from edge %0d to %0d", band == 0 ? 1 : 5,
                   (FIRST_SLOT + message) % 32, boundary[band][message] - start_edge,
                   last_old[band][message] - start_edge, first_new[band][message] - start_edge);
      end
    read_status(data);
    if (data[6:5] !== 2'b00)
      fail($sformatf("UNDERRUN flags %b with every slot ready", data[6:5]));
  endtask

  // Every array starts cleared, also where a simulator fills variables at random
  initial begin
    model = new();
    relay = new();
    shadow_reset();
    active_set = shadow;
    foreach (history_written[index])
      history_written[index] = 1'b0;
    foreach (message_known[band, index])
      message_known[band][index] = 1'b0;
    for (int band = 0; band < 2; band++) begin
      armed[band] = 1'b0;
      valid_count[band] = 0;
      latency_pending[band] = 1'b0;
      first_valid_edge[band] = 0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    bus_trace = $test$plusargs("bus_trace");
    $display("run %s, core_clk period %0.3f ns, %0d correlators", test_name, core_period, CORRELATORS);
    fork
      watchdog();
    join_none
    case (test_name)
      "workload": run_workload();
      "core_reset": run_core_reset();
      "bus_reset": run_bus_reset();
      "apply_race": run_apply_race();
      "round_trip": run_round_trip();
      "epoch_limits": run_epoch_limits();
      "message_slots": begin
        run_message_slots();
        run_slot_drift();
      end
      "bus_errors": run_bus_errors();
      "ionosphere": run_ionosphere();
      "symbol_edges": run_symbol_edges();
      "apply_reset": run_apply_reset();
      "short_bus_reset": run_short_bus_reset();
      default: fail({"unknown run ", test_name});
    endcase
    core_cycles(20);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
