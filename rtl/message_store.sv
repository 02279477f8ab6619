// Message memories and bit streams for the two modulators (index 0 is L1, 1 is L5)
//
// Each frequency has one 1024x8 SRAM holding 32 slots of 32 bytes. A start
// reads byte 0 of the slot given by the PPS count, and from then on the store
// keeps the current byte and prefetches the next one as soon as a byte is
// taken into use. The bus shares each SRAM port, and a modulator read always
// goes first, with the bus waiting one cycle.

module message_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        event_soon,
  input  logic        event_now,
  input  logic [1:0]  start,
  input  logic [1:0]  enable_next,
  input  logic [15:0] second_count,
  input  logic [1:0]  bit_take,
  output logic [1:0]  next_bit,
  output logic [4:0]  slot_l1,
  output logic [4:0]  slot_l5,
  output logic [31:0] slot_ready_l1,
  output logic [31:0] slot_ready_l5,
  output logic [1:0]  underrun,
  input  logic [1:0]  ready_set,
  input  logic [31:0] ready_set_bits,
  input  logic        bus_request,
  input  logic        bus_band,
  input  logic        bus_write,
  input  logic [9:0]  bus_index,
  input  logic [7:0]  bus_write_data,
  output logic        bus_done,
  output logic [7:0]  bus_read_data
);

  typedef enum logic [1:0] {
    READ_NONE,
    READ_START,
    READ_PREFETCH,
    READ_BUS
  } read_kind_t;

  localparam logic [4:0] LAST_BYTE = 5'd31;
  localparam logic [2:0] LAST_BIT_OF_LAST_BYTE = 3'd1;

  // Bus request
  logic       bus_pending_q;
  logic       bus_band_q;
  logic       bus_write_q;
  logic [9:0] bus_index_q;
  logic [7:0] bus_write_data_q;
  logic       bus_done_q;
  logic [7:0] bus_read_data_q;

  // Per frequency
  logic       soon_q;
  logic [1:0] start_pending_q;
  logic [1:0] active_q;
  logic [4:0] start_slot_q [2];
  logic [4:0] pointer_slot_q [2];
  logic [4:0] pointer_byte_q [2];
  logic [2:0] pointer_bit_q [2];
  logic [7:0] current_byte_q [2];
  logic [7:0] prefetch_byte_q [2];
  logic [1:0] prefetch_needed_q;
  logic [1:0] prefetch_ready_q;
  logic [1:0] next_bit_q;
  logic [4:0] slot_q [2];
  logic [31:0] ready_q [2];
  logic [1:0] underrun_q;
  read_kind_t read_kind_q [2][3];

  logic [1:0] start_read;
  logic [1:0] prefetch_read;
  logic [1:0] bus_go;
  logic [1:0] ram_select;
  logic [1:0] ram_write;
  logic [9:0] ram_address [2];
  logic [9:0] prefetch_address [2];
  logic [7:0] ram_read_data [2];
  read_kind_t issued_kind [2];
  logic [1:0] byte_end;

  // Port arbitration
  // Prefetches keep clear of the two cycles around the start read. A
  // modulator read then never follows another in the next cycle, so a bus
  // access is deferred by one cycle at most.
  always_comb begin
    for (int band = 0; band < 2; band++) begin
      prefetch_address[band] = (pointer_byte_q[band] == LAST_BYTE)
                             ? {pointer_slot_q[band] + 5'd1, 5'd0}
                             : {pointer_slot_q[band], pointer_byte_q[band] + 5'd1};

      start_read[band] = soon_q && start[band];
      prefetch_read[band] = prefetch_needed_q[band] && active_q[band] && !start_pending_q[band]
                          && !event_soon && !soon_q;
      bus_go[band] = bus_pending_q && (bus_band_q == band[0])
                   && !start_read[band] && !prefetch_read[band];

      byte_end[band] = pointer_bit_q[band] == 3'd7
                     || (pointer_byte_q[band] == LAST_BYTE && pointer_bit_q[band] == LAST_BIT_OF_LAST_BYTE);

      ram_select[band] = start_read[band] || prefetch_read[band] || bus_go[band];
      ram_write[band] = bus_go[band] && bus_write_q;

      if (start_read[band]) begin
        ram_address[band] = {second_count[4:0], 5'd0};
        issued_kind[band] = READ_START;
      end else if (prefetch_read[band]) begin
        ram_address[band] = prefetch_address[band];
        issued_kind[band] = READ_PREFETCH;
      end else begin
        ram_address[band] = bus_index_q;
        issued_kind[band] = bus_go[band] ? READ_BUS : READ_NONE;
      end
    end
  end

  // SRAMs
  sram_1024x8 u_ram_l1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .select     (ram_select[0]),
    .write      (ram_write[0]),
    .address    (ram_address[0]),
    .write_data (bus_write_data_q),
    .read_data  (ram_read_data[0])
  );

  sram_1024x8 u_ram_l5 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .select     (ram_select[1]),
    .write      (ram_write[1]),
    .address    (ram_address[1]),
    .write_data (bus_write_data_q),
    .read_data  (ram_read_data[1])
  );

  // Access tracking
  // read_data is valid just after the second edge following the request, so
  // the kind of each access follows it through three registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int band = 0; band < 2; band++) begin
        for (int stage = 0; stage < 3; stage++) begin
          read_kind_q[band][stage] <= READ_NONE;
        end
      end
    end else begin
      for (int band = 0; band < 2; band++) begin
        read_kind_q[band][0] <= issued_kind[band];
        read_kind_q[band][1] <= read_kind_q[band][0];
        read_kind_q[band][2] <= read_kind_q[band][1];
      end
    end
  end

  // Bus side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_pending_q <= 1'b0;
      bus_band_q <= 1'b0;
      bus_write_q <= 1'b0;
      bus_index_q <= '0;
      bus_write_data_q <= '0;
      bus_done_q <= 1'b0;
      bus_read_data_q <= '0;
    end else begin
      if (bus_request) begin
        bus_pending_q <= 1'b1;
        bus_band_q <= bus_band;
        bus_write_q <= bus_write;
        bus_index_q <= bus_index;
        bus_write_data_q <= bus_write_data;
      end else if (bus_go != 2'b00) begin
        bus_pending_q <= 1'b0;
      end

      bus_done_q <= 1'b0;
      for (int band = 0; band < 2; band++) begin
        if (read_kind_q[band][2] == READ_BUS) begin
          bus_done_q <= 1'b1;
          bus_read_data_q <= bus_write_q ? 8'd0 : ram_read_data[band];
        end
      end
    end
  end

  assign bus_done = bus_done_q;
  assign bus_read_data = bus_read_data_q;

  // Start sequencing
  // The slot count is read in the cycle after event_soon, where the epoch
  // timer holds it at the edges sampled up to D - 4.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soon_q <= 1'b0;
      start_pending_q <= '0;
      active_q <= '0;
      start_slot_q[0] <= '0;
      start_slot_q[1] <= '0;
    end else begin
      soon_q <= event_soon;
      for (int band = 0; band < 2; band++) begin
        if (start_read[band]) begin
          start_pending_q[band] <= 1'b1;
          start_slot_q[band] <= second_count[4:0];
        end else if (read_kind_q[band][2] == READ_START) begin
          start_pending_q[band] <= 1'b0;
        end

        if (read_kind_q[band][2] == READ_START) begin
          active_q[band] <= 1'b1;
        end else if (event_now && !enable_next[band]) begin
          active_q[band] <= 1'b0;
        end
      end
    end
  end

  // Bit pointer, current byte and prefetch
  // A start loads byte 0 at edge D + 2, ahead of the encoder's first take at
  // D + 3. Takes that still arrive from the previous run up to then are
  // served from the old byte.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int band = 0; band < 2; band++) begin
        pointer_slot_q[band] <= '0;
        pointer_byte_q[band] <= '0;
        pointer_bit_q[band] <= '0;
        current_byte_q[band] <= '0;
        prefetch_byte_q[band] <= '0;
      end
      prefetch_needed_q <= '0;
      prefetch_ready_q <= '0;
      next_bit_q <= '0;
    end else begin
      for (int band = 0; band < 2; band++) begin
        if (prefetch_read[band]) begin
          prefetch_needed_q[band] <= 1'b0;
        end
        if (read_kind_q[band][2] == READ_PREFETCH) begin
          prefetch_byte_q[band] <= ram_read_data[band];
          prefetch_ready_q[band] <= 1'b1;
        end

        if (read_kind_q[band][2] == READ_START) begin
          pointer_slot_q[band] <= start_slot_q[band];
          pointer_byte_q[band] <= '0;
          pointer_bit_q[band] <= '0;
          current_byte_q[band] <= ram_read_data[band];
          next_bit_q[band] <= ram_read_data[band][7];
          prefetch_needed_q[band] <= 1'b1;
          prefetch_ready_q[band] <= 1'b0;
        end else if (bit_take[band]) begin
          if (byte_end[band]) begin
            if (pointer_byte_q[band] == LAST_BYTE) begin
              pointer_slot_q[band] <= pointer_slot_q[band] + 5'd1;
            end
            pointer_byte_q[band] <= pointer_byte_q[band] + 5'd1;
            pointer_bit_q[band] <= '0;
            current_byte_q[band] <= prefetch_byte_q[band];
            next_bit_q[band] <= prefetch_byte_q[band][7];
            prefetch_needed_q[band] <= 1'b1;
            prefetch_ready_q[band] <= 1'b0;
          end else begin
            pointer_bit_q[band] <= pointer_bit_q[band] + 3'd1;
            next_bit_q[band] <= current_byte_q[band][3'd6 - pointer_bit_q[band]];
          end
        end
      end
    end
  end

  assign next_bit = next_bit_q;

  // Slot bookkeeping
  // Taking bit 0 of a slot shows the slot, clears its ready bit and flags an
  // underrun if it was already clear. A bus set in the same cycle is applied
  // after the clear.
  logic [1:0] slot_begin;

  always_comb begin
    for (int band = 0; band < 2; band++) begin
      slot_begin[band] = bit_take[band] && pointer_byte_q[band] == '0 && pointer_bit_q[band] == '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q[0] <= '0;
      slot_q[1] <= '0;
      ready_q[0] <= '0;
      ready_q[1] <= '0;
      underrun_q <= '0;
    end else begin
      for (int band = 0; band < 2; band++) begin
        underrun_q[band] <= slot_begin[band] && !ready_q[band][pointer_slot_q[band]];
        if (slot_begin[band]) begin
          slot_q[band] <= pointer_slot_q[band];
        end
        ready_q[band] <= (ready_q[band] & ~(slot_begin[band] ? 32'd1 << pointer_slot_q[band] : 32'd0))
                       | (ready_set[band] ? ready_set_bits : 32'd0);
      end
    end
  end

  assign slot_l1 = slot_q[0];
  assign slot_l5 = slot_q[1];
  assign slot_ready_l1 = ready_q[0];
  assign slot_ready_l5 = ready_q[1];
  assign underrun = underrun_q;

  // Protocol checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(bus_request && bus_pending_q));
    end
    for (int band = 0; band < 2; band++) begin
      if (rst_n && bit_take[band] && byte_end[band] && read_kind_q[band][2] != READ_START) begin
        assert (prefetch_ready_q[band]);
      end
    end
  end

endmodule
