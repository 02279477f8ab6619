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
  // The logic in front is reset asynchronously, so the address latched at the edge after a core reset
  // asserts can mix two accesses. Chip select and write enable are therefore set inactive at once by the
  // reset, and the macro never samples them active with such an address. Address and data have no reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_select_n_q <= 1'b1;
    end else begin
      chip_select_n_q <= !select;
    end
  end

  // The gate stays open during reset, so that the asynchronous reset reaches write_enable_n_q in a
  // simulation whose reset never shows a falling edge.
  clock_gate u_gate_pins (
    .clk         (clk),
    .enable      (select || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable_n_q <= 1'b1;
    end else begin
      write_enable_n_q <= !write;
    end
  end

  always_ff @(posedge pin_clk) begin
    address_q <= address;
    write_data_q <= write_data;
  end

  // reset check
  // The macro must see its chip select inactive at the first edge of every core reset, and the reset
  // holds it so from then on. Checking only first edges also leaves out a simulation that starts in reset
  // with no falling edge, whose pin registers are set by their first edge.
  always @(posedge clk) begin
    if (!rst_n && $past(rst_n)) begin
      assert (chip_select_n_q);
    end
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
