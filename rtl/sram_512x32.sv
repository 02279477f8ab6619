// Port-0 registers and read capture around one history SRAM macro

module sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        select,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic        pin_clk;
  logic        capture_clk;
  logic        chip_select_n_q;
  logic        write_enable_n_q;
  logic [8:0]  address_q;
  logic [31:0] write_data_q;
  logic        capture_q;
  logic [31:0] read_data_q;
  logic [31:0] macro_read_data;

  // pin registers
  // These have no asynchronous reset and the chip select is cleared synchronously, so a core reset in the
  // middle of an access still hands the macro a whole address and word.
  always_ff @(posedge clk) begin
    chip_select_n_q <= !(select && rst_n);
  end

  clock_gate u_gate_pins (
    .clk         (clk),
    .enable      (select),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    write_enable_n_q <= !write;
    address_q <= address;
    write_data_q <= write_data;
  end

  // macro
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (chip_select_n_q),
    .web0   (write_enable_n_q),
    .wmask0 ({4{1'b1}}),
    .addr0  (address_q),
    .din0   (write_data_q),
    .dout0  (macro_read_data),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  ('0),
    .dout1  ()
  );

  // read capture
  // dout0 drives the capture flops with no logic between, so the load is switched by a clock gate and
  // not by an enable mux.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_q <= 1'b0;
    end else begin
      capture_q <= !chip_select_n_q && write_enable_n_q;
    end
  end

  // The gate stays open during reset, so that the asynchronous reset reaches these registers in a
  // simulation whose reset never shows a falling edge.
  clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (capture_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_q <= '0;
    end else begin
      read_data_q <= macro_read_data;
    end
  end

  assign read_data = read_data_q;

endmodule
