// History of the commanded code and carrier phases. At every dump event we
// read the four entries of event k - R for the loop processor and then write
// the modulator snapshots at address k mod 512. Bus reads take any other
// cycle, so a bus read that meets the event's accesses waits for them.

module history_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        event_now,
  input  logic [31:0] epoch_count,
  input  logic [8:0]  round_trip,
  input  logic        invalidate,
  input  logic        event_forced,
  input  logic [31:0] cmd_code_l1,
  input  logic [31:0] cmd_carrier_l1,
  input  logic [31:0] cmd_code_l5,
  input  logic [31:0] cmd_carrier_l5,
  output logic        history_ready,
  output logic [31:0] hist_code_l1,
  output logic [31:0] hist_carrier_l1,
  output logic [31:0] hist_code_l5,
  output logic [31:0] hist_carrier_l5,
  output logic        compare_valid,
  input  logic        bus_request,
  input  logic [1:0]  bus_memory,
  input  logic [8:0]  bus_index,
  output logic        bus_done,
  output logic [31:0] bus_read_data
);

  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_READ,
    CORE_WRITE,
    CORE_WAIT,
    CORE_CAPTURE
  } core_access_t;

  core_access_t core_access;
  logic [9:0]   fill;
  logic [8:0]   round_trip_used;
  logic [8:0]   read_address;

  // ROUND_TRIP values 0 and 1 act as 2
  assign round_trip_used = round_trip < 9'd2 ? 9'd2 : round_trip;
  assign read_address = epoch_count[8:0] - round_trip_used;

  // event sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_access <= CORE_IDLE;
    end else if (event_now) begin
      core_access <= CORE_READ;
    end else begin
      unique case (core_access)
        CORE_READ: core_access <= CORE_WRITE;
        CORE_WRITE: core_access <= CORE_WAIT;
        CORE_WAIT: core_access <= CORE_CAPTURE;
        default: core_access <= CORE_IDLE;
      endcase
    end
  end

  // fill level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
    end else if (event_now) begin
      if (invalidate || event_forced) begin
        fill <= '0;
      end else if (fill != 10'd512) begin
        fill <= fill + 10'd1;
      end
    end
  end

  // bus requests
  logic       bus_pending;
  logic [1:0] bus_memory_q;
  logic [8:0] bus_index_q;
  logic       bus_issue;
  logic       bus_issued;
  logic       bus_latched;

  assign bus_issue = bus_pending && core_access != CORE_READ && core_access != CORE_WRITE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_pending <= 1'b0;
      bus_memory_q <= '0;
      bus_index_q <= '0;
      bus_issued <= 1'b0;
      bus_latched <= 1'b0;
      bus_done <= 1'b0;
    end else begin
      if (bus_request) begin
        bus_pending <= 1'b1;
        bus_memory_q <= bus_memory;
        bus_index_q <= bus_index;
      end else if (bus_issue) begin
        bus_pending <= 1'b0;
      end
      bus_issued <= bus_issue;
      bus_latched <= bus_issued;
      bus_done <= bus_latched;
    end
  end

  // memories
  logic        core_select;
  logic        write;
  logic [8:0]  address;
  logic [3:0]  select;
  logic [3:0][31:0] read_data;

  assign core_select = core_access == CORE_READ || core_access == CORE_WRITE;
  assign write = core_access == CORE_WRITE;

  always_comb begin
    address = bus_index_q;
    if (core_access == CORE_READ) begin
      address = read_address;
    end else if (core_access == CORE_WRITE) begin
      address = epoch_count[8:0];
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      select[m] = core_select || (bus_issue && bus_memory_q == 2'(m));
    end
  end

  sram_512x32 u_ram_l1_code (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .select     (select[0]),
    .write      (write),
    .address    (address),
    .write_data (cmd_code_l1),
    .read_data  (read_data[0])
  );

  sram_512x32 u_ram_l1_carrier (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .select     (select[1]),
    .write      (write),
    .address    (address),
    .write_data (cmd_carrier_l1),
    .read_data  (read_data[1])
  );

  sram_512x32 u_ram_l5_code (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .select     (select[2]),
    .write      (write),
    .address    (address),
    .write_data (cmd_code_l5),
    .read_data  (read_data[2])
  );

  sram_512x32 u_ram_l5_carrier (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .select     (select[3]),
    .write      (write),
    .address    (address),
    .write_data (cmd_carrier_l5),
    .read_data  (read_data[3])
  );

  // The read capture registers in the wrappers are overwritten by bus reads,
  // so the event's entries are held here for the loop processor.
  logic hold_clk;

  // The gate stays open during reset, so that the asynchronous reset reaches these registers in a
  // simulation whose reset never shows a falling edge.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (core_access == CORE_CAPTURE || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_code_l1 <= '0;
      hist_carrier_l1 <= '0;
      hist_code_l5 <= '0;
      hist_carrier_l5 <= '0;
      compare_valid <= 1'b0;
    end else begin
      hist_code_l1 <= read_data[0];
      hist_carrier_l1 <= read_data[1];
      hist_code_l5 <= read_data[2];
      hist_carrier_l5 <= read_data[3];
      compare_valid <= fill > {1'b0, round_trip_used};
    end
  end

  // ready flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_ready <= 1'b0;
    end else if (event_now) begin
      history_ready <= 1'b0;
    end else if (core_access == CORE_CAPTURE) begin
      history_ready <= 1'b1;
    end
  end

  assign bus_read_data = read_data[bus_memory_q];

  // checks
  always_ff @(posedge clk) begin
    if (rst_n && event_now) begin
      assert (core_access == CORE_IDLE);
    end
  end

endmodule
