// Relay model that returns the uplink samples to the downlink ports

package sbas_relay_pkg;

  localparam int DEPTH = 1 << 16;

  class sbas_relay;

    // Delay in samples from the uplink port to the downlink port, per frequency
    int unsigned delay[2];

    // Carrier rotation: start phase and Doppler step, cycles times 2^32
    bit [31:0] phase[2];
    bit [31:0] doppler[2];

    // Right shift from the 12-bit uplink to the 8-bit downlink
    int unsigned shift;

    int cos_table[256];
    int sin_table[256];
    int ring_i[2][DEPTH];
    int ring_q[2][DEPTH];
    int unsigned count;

    function new();
      real angle;
      for (int index = 0; index < 256; index++) begin
        angle = 2.0 * 3.14159265358979 * index / 256.0;
        cos_table[index] = $rtoi(128.0 * $cos(angle) + 1000.5) - 1000;
        sin_table[index] = $rtoi(128.0 * $sin(angle) + 1000.5) - 1000;
      end
      shift = 2;
      clear();
    endfunction

    function void clear();
      for (int band = 0; band < 2; band++) begin
        delay[band] = 0;
        phase[band] = 0;
        doppler[band] = 0;
        for (int index = 0; index < DEPTH; index++) begin
          ring_i[band][index] = 0;
          ring_q[band][index] = 0;
        end
      end
      count = 0;
    endfunction

    // Unknown samples (before the first reset) go out as zero
    function void push(input int band, input logic [11:0] sample_i, input logic [11:0] sample_q);
      int index;
      index = int'(count % DEPTH);
      if ($isunknown({sample_i, sample_q})) begin
        ring_i[band][index] = 0;
        ring_q[band][index] = 0;
      end else begin
        ring_i[band][index] = int'($signed(sample_i));
        ring_q[band][index] = int'($signed(sample_q));
      end
    endfunction

    // Call once a cycle after both push() calls
    function void advance();
      count++;
      for (int band = 0; band < 2; band++)
        phase[band] += doppler[band];
    endfunction

    function logic [7:0] saturate8(input int value);
      if (value > 127)
        return 8'sd127;
      if (value < -128)
        return -8'sd128;
      return value[7:0];
    endfunction

    // Downlink sample for the next core edge: the pushed sample of delay[band] cycles ago
    function void pull(input int band, output logic [7:0] sample_i, output logic [7:0] sample_q);
      int index;
      int source_i;
      int source_q;
      int rotated_i;
      int rotated_q;
      int angle;
      if (delay[band] >= DEPTH - 1 || delay[band] >= count) begin
        sample_i = 0;
        sample_q = 0;
        return;
      end
      index = int'((count - 1 - delay[band]) % DEPTH);
      source_i = ring_i[band][index];
      source_q = ring_q[band][index];
      angle = int'(phase[band][31:24]);
      rotated_i = (source_i * cos_table[angle] - source_q * sin_table[angle] + 64) >>> 7;
      rotated_q = (source_i * sin_table[angle] + source_q * cos_table[angle] + 64) >>> 7;
      sample_i = saturate8(rotated_i >>> shift);
      sample_q = saturate8(rotated_q >>> shift);
    endfunction

  endclass

endpackage
