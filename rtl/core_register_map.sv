// Core register reads, sticky flags and register writes

module core_register_map #(
  parameter int CORRELATORS = sbas_pkg::CORRELATORS
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [9:2]                        address,
  input  logic                              write,
  input  logic [31:0]                       write_data,
  output logic [31:0]                       read_data,
  input  logic                              pending,
  input  logic                              round_trip_range,
  input  logic                              history_ready,
  input  logic                              compare_valid,
  input  logic                              early_strobe,
  input  logic                              missing_strobe,
  input  logic [1:0]                        underrun,
  input  logic [1:0]                        running,
  input  logic [1:0]                        tracking,
  input  logic [31:0]                       epoch_count,
  input  logic [16:0]                       epoch_length,
  input  logic [15:0]                       second_count,
  input  logic [4:0]                        slot_l1,
  input  logic [4:0]                        slot_l5,
  input  logic [15:0]                       loop_cycles_last,
  input  logic [15:0]                       loop_cycles_worst,
  input  logic [31:0]                       slot_ready_l1,
  input  logic [31:0]                       slot_ready_l5,
  input  logic [31:0]                       smoothed,
  input  logic [1:0][15:0][31:0]            frequency_status,
  input  logic [1:0][CORRELATORS-1:0][27:0] dump_i,
  input  logic [1:0][CORRELATORS-1:0][27:0] dump_q,
  output logic [1:0]                        ready_set,
  output logic [31:0]                       ready_set_bits
);

  logic        valid_q;
  logic [3:0]  sticky_q;
  logic [3:0]  sticky_clear;
  logic [31:0] core_status;
  logic [1:0][15:0][1:0][27:0] dump_table;
  logic [27:0]                 dump_value;

  // sticky flags
  // A flag raised in the same cycle as its clear stays set.
  assign sticky_clear = write && address == 8'h81 ? write_data[6:3] : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky_q <= '0;
    end else begin
      sticky_q <= {underrun, missing_strobe, early_strobe} | (sticky_q & ~sticky_clear);
    end
  end

  // comparison of the last event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else if (history_ready) begin
      valid_q <= compare_valid;
    end
  end

  assign core_status = {21'd0, tracking, running, sticky_q, round_trip_range, valid_q, pending};

  // message slots
  assign ready_set[0] = write && address == 8'h86;
  assign ready_set[1] = write && address == 8'h87;
  assign ready_set_bits = write_data;

  // dumps
  // The table is padded to 16 correlators so that every address within the dump range indexes a real entry.
  for (genvar band = 0; band < 2; band++) begin : g_dump_band
    for (genvar index = 0; index < 16; index++) begin : g_dump_index
      if (index < CORRELATORS) begin : g_used
        assign dump_table[band][index] = {dump_q[band][index], dump_i[band][index]};
      end else begin : g_unused
        assign dump_table[band][index] = '0;
      end
    end
  end

  assign dump_value = dump_table[address[7]][address[6:3]][address[2]];

  // reads

  always_comb begin
    read_data = '0;
    case (address[9:6])
      4'b1000: begin
        case (address[5:2])
          4'd0: read_data = core_status;
          4'd2: read_data = epoch_count;
          4'd3: read_data = {15'd0, epoch_length};
          4'd4: read_data = {3'd0, slot_l5, 3'd0, slot_l1, second_count};
          4'd5: read_data = {loop_cycles_worst, loop_cycles_last};
          4'd6: read_data = slot_ready_l1;
          4'd7: read_data = slot_ready_l5;
          4'd8: read_data = smoothed;
          default: read_data = '0;
        endcase
      end
      4'b1001: read_data = frequency_status[0][address[5:2]];
      4'b1010: read_data = frequency_status[1][address[5:2]];
      4'b1100, 4'b1101, 4'b1110, 4'b1111: read_data = {{4{dump_value[27]}}, dump_value};
      default: read_data = '0;
    endcase
  end

endmodule
