// Configuration shadows and bus-domain status

module register_bank
  import sbas_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,
  input  logic [8:2]  address,
  input  logic        write,
  input  logic [31:0] write_data,
  input  logic [8:2]  read_address,
  input  logic        read_start,
  input  logic        apply_busy,
  input  logic        core_in_reset,
  output logic [31:0] read_data,
  output config_t     shadow
);

  localparam config_t RESET_CONFIG = config_reset();
  localparam int WORDS = 50;

  logic [6:0]             control;
  logic [WORDS-1:0][31:0] word;
  logic [WORDS-1:0][6:0]  word_address;
  logic [WORDS-1:0]       read_select_q;

  // frequencies
  band_shadows #(.BAND(0)) u_l1_shadows (
    .clk        (hclk),
    .rst_n      (hresetn),
    .scan_en    (scan_en),
    .write      (write && address[8:7] == 2'b00),
    .index      (address[6:2]),
    .write_data (write_data),
    .value      (shadow.l1),
    .read_words (word[22:0])
  );

  band_shadows #(.BAND(1)) u_l5_shadows (
    .clk        (hclk),
    .rst_n      (hresetn),
    .scan_en    (scan_en),
    .write      (write && address[8:7] == 2'b01),
    .index      (address[6:2]),
    .write_data (write_data),
    .value      (shadow.l5),
    .read_words (word[45:23])
  );

  // common settings
  shadow_register #(.WIDTH(7), .RESET_VALUE('0)) u_control (
    .clk     (hclk),
    .rst_n   (hresetn),
    .scan_en (scan_en),
    .write   (write && address == 7'h40),
    .data_in ({write_data[8], write_data[5:0]}),
    .value   (control)
  );

  assign shadow.common.restart = control[6];
  assign shadow.common.iono_en = control[5];
  assign shadow.common.loop_en = control[4];
  assign shadow.common.trk_l5_en = control[3];
  assign shadow.common.trk_l1_en = control[2];
  assign shadow.common.mod_l5_en = control[1];
  assign shadow.common.mod_l1_en = control[0];

  shadow_register #(.WIDTH(9), .RESET_VALUE(RESET_CONFIG.common.round_trip)) u_round_trip (
    .clk     (hclk),
    .rst_n   (hresetn),
    .scan_en (scan_en),
    .write   (write && address == 7'h41),
    .data_in (write_data[8:0]),
    .value   (shadow.common.round_trip)
  );

  shadow_register #(.WIDTH(4), .RESET_VALUE(RESET_CONFIG.common.smooth_shift)) u_iono_config (
    .clk     (hclk),
    .rst_n   (hresetn),
    .scan_en (scan_en),
    .write   (write && address == 7'h42),
    .data_in (write_data[3:0]),
    .value   (shadow.common.smooth_shift)
  );

  assign word[46] = {23'd0, control[6], 2'd0, control[5:0]};
  assign word[47] = {23'd0, shadow.common.round_trip};
  assign word[48] = {28'd0, shadow.common.smooth_shift};
  assign word[49] = {30'd0, core_in_reset, apply_busy};

  // word addresses
  for (genvar index = 0; index < 23; index++) begin : g_band_address
    assign word_address[index] = {2'b00, 5'(index)};
    assign word_address[23+index] = {2'b01, 5'(index)};
  end

  assign word_address[46] = 7'h40;
  assign word_address[47] = 7'h41;
  assign word_address[48] = 7'h42;
  assign word_address[49] = 7'h61;

  // read select
  // We decode the read address while the transfer is accepted and keep it one-hot, so the data phase
  // has only the AND-OR tree between these flops and hrdata. APPLY has no select and reads as 0.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      read_select_q <= '0;
    end else begin
      for (int index = 0; index < WORDS; index++) begin
        read_select_q[index] <= read_start && read_address == word_address[index];
      end
    end
  end

  always_comb begin
    read_data = '0;
    for (int index = 0; index < WORDS; index++) begin
      read_data = read_data | (word[index] & {32{read_select_q[index]}});
    end
  end

endmodule
