// AHB-Lite slave of the register map. Shadow registers, BUS_STATUS and APPLY reads answer with no wait
// state from the register bank. APPLY writes and every core register, message or history access hold
// hreadyout low until the domain bridge reports the core's acknowledge. We check each transfer when it is
// accepted, so an illegal one goes straight to the two-cycle ERROR response.

module ahb_slave #(
  parameter int CORRELATORS = sbas_pkg::CORRELATORS
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic [15:2] address,
  output logic        write,
  output logic        shadow_write,
  output logic        read_start,
  input  logic [31:0] local_read_data,
  input  logic        apply_busy,
  input  logic        core_in_reset,
  output logic        apply_wanted,
  input  logic        apply_done,
  output logic        access_wanted,
  input  logic        access_done,
  input  logic [31:0] access_read_data
);

  typedef enum logic [2:0] {
    IDLE,
    LOCAL_READ,
    SHADOW_WRITE,
    APPLY_WRITE,
    CORE_ACCESS,
    COMPLETE,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t      state_q;
  state_t      state_next;
  state_t      transfer_kind;
  logic [15:2] address_q;
  logic        write_q;
  logic        accept;
  logic        aligned;
  logic        band_shadow;
  logic        common_shadow;
  logic        apply;
  logic        bus_status;
  logic        core_register;
  logic        core_writable;
  logic        frequency_status;
  logic        dump;
  logic        message;
  logic        history;
  logic        local_access;
  logic        core_access;

  // address map
  always_comb begin
    aligned = hsize == 3'd2 && haddr[1:0] == 2'b00;
    band_shadow = haddr[15:8] == 8'h00 && haddr[6:2] <= 5'd22;
    common_shadow = haddr[15:4] == 12'h010 && haddr[3:2] != 2'b11;
    apply = haddr[15:2] == 14'h0060;
    bus_status = haddr[15:2] == 14'h0061;
    core_register = haddr[15:6] == 10'h008 && haddr[5:2] <= 4'd8;
    core_writable = haddr[15:6] == 10'h008 && (haddr[5:2] == 4'd1 || haddr[5:2] == 4'd6 || haddr[5:2] == 4'd7);
    frequency_status = haddr[15:6] == 10'h009 || haddr[15:6] == 10'h00A;
    dump = haddr[15:8] == 8'h03 && int'(haddr[6:3]) < CORRELATORS;
    message = haddr[15:12] == 4'h1 || haddr[15:12] == 4'h2;
    history = haddr[15:13] == 3'b010;
  end

  // transfer checks
  always_comb begin
    local_access = band_shadow || common_shadow || ((apply || bus_status) && !hwrite);
    if (hwrite) begin
      core_access = apply || core_writable || message;
    end else begin
      core_access = core_register || frequency_status || dump || message || history;
    end

    if (!aligned) begin
      transfer_kind = ERROR_FIRST;
    end else if (local_access) begin
      transfer_kind = hwrite ? SHADOW_WRITE : LOCAL_READ;
    end else if (!core_access || core_in_reset) begin
      transfer_kind = ERROR_FIRST;
    end else if (apply) begin
      transfer_kind = APPLY_WRITE;
    end else begin
      transfer_kind = CORE_ACCESS;
    end
  end

  assign accept = hsel && hready && htrans[1];

  // responses
  always_comb begin
    case (state_q)
      SHADOW_WRITE: hreadyout = !apply_busy;
      APPLY_WRITE, CORE_ACCESS, ERROR_FIRST: hreadyout = 1'b0;
      default: hreadyout = 1'b1;
    endcase
  end

  assign hresp = state_q == ERROR_FIRST || state_q == ERROR_SECOND;

  // The register bank returns 0 unless it is serving a local read.
  always_comb begin
    hrdata = local_read_data;
    if (state_q == COMPLETE && !write_q) begin
      hrdata = hrdata | access_read_data;
    end
  end

  // data phase
  always_comb begin
    state_next = state_q;
    case (state_q)
      APPLY_WRITE: begin
        if (core_in_reset) begin
          state_next = ERROR_FIRST;
        end else if (apply_done) begin
          state_next = COMPLETE;
        end
      end
      CORE_ACCESS: begin
        if (core_in_reset) begin
          state_next = ERROR_FIRST;
        end else if (access_done) begin
          state_next = COMPLETE;
        end
      end
      ERROR_FIRST: state_next = ERROR_SECOND;
      default: begin
        if (hreadyout) begin
          state_next = accept ? transfer_kind : IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state_q <= IDLE;
      address_q <= '0;
      write_q <= 1'b0;
    end else begin
      state_q <= state_next;
      if (hreadyout && accept) begin
        address_q <= haddr[15:2];
        write_q <= hwrite;
      end
    end
  end

  // register bank and bridge
  assign address = address_q;
  assign write = write_q;
  assign shadow_write = state_q == SHADOW_WRITE && !apply_busy;
  assign read_start = hreadyout && accept && transfer_kind == LOCAL_READ;
  assign apply_wanted = state_q == APPLY_WRITE;
  assign access_wanted = state_q == CORE_ACCESS;

endmodule
