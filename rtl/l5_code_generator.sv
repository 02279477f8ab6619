// L5 code generator (XA and XB)

module l5_code_generator (
  input  logic        clk,
  input  logic        start,
  input  logic        advance,
  input  logic [13:0] chip_index,
  input  logic [12:0] xb_init,
  output logic        code_bit
);

  logic [12:0] xa_q;
  logic [12:0] xb_q;
  logic        xa_feedback;
  logic        xb_feedback;
  logic        period_start;
  logic        xa_short_cycle;

  // Feedback taps, stage k is bit k-1
  assign xa_feedback = xa_q[8] ^ xa_q[9] ^ xa_q[11] ^ xa_q[12];
  assign xb_feedback = xb_q[0] ^ xb_q[2] ^ xb_q[3] ^ xb_q[5] ^ xb_q[6] ^ xb_q[7]
                     ^ xb_q[11] ^ xb_q[12];

  assign period_start = (chip_index == 14'd0);
  assign xa_short_cycle = (chip_index == 14'd8190) || (chip_index == 14'd16380);

  // Shift registers
  // As in the C/A generator, the state follows the NCO's registered carry and
  // count one cycle late and has no reset. XA is cut short to 8,190 chips, so
  // it also returns to all ones at chips 8,190 and 16,380.
  always_ff @(posedge clk) begin
    if (start || (advance && period_start)) begin
      xa_q <= '1;
      xb_q <= xb_init;
    end else if (advance) begin
      xa_q <= xa_short_cycle ? '1 : {xa_q[11:0], xa_feedback};
      xb_q <= {xb_q[11:0], xb_feedback};
    end
  end

  assign code_bit = xa_q[12] ^ xb_q[12];

endmodule
