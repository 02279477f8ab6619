{
  "top": "sbas_uplink",
  "files": [
    "rtl/sbas_pkg.sv",
    "rtl/ahb_slave.sv",
    "rtl/band_shadows.sv",
    "rtl/ca_code_generator.sv",
    "rtl/carrier_wipeoff.sv",
    "rtl/chip_shaper.sv",
    "rtl/clock_gate.sv",
    "rtl/core_register_map.sv",
    "rtl/correlator.sv",
    "rtl/domain_bridge.sv",
    "rtl/downlink_tracker.sv",
    "rtl/epoch_timer.sv",
    "rtl/gated_register.sv",
    "rtl/history_store.sv",
    "rtl/iono_estimator.sv",
    "rtl/l5_code_generator.sv",
    "rtl/loop_processor.sv",
    "rtl/message_store.sv",
    "rtl/phase_nco.sv",
    "rtl/phase_rotator.sv",
    "rtl/register_bank.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sbas_uplink.sv",
    "rtl/serial_divider.sv",
    "rtl/serial_multiplier.sv",
    "rtl/shadow_register.sv",
    "rtl/signed_multiplier.sv",
    "rtl/sincos_table.sv",
    "rtl/sram_1024x8.sv",
    "rtl/sram_512x32.sv",
    "rtl/synchronizer.sv",
    "rtl/uplink_modulator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.218,
      "target_ns": 12.218
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sbas_uplink_tb",
    "files": [
      "model/sbas_model_pkg.sv",
      "tb/sbas_relay_pkg.sv",
      "tb/sbas_uplink_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=bus_reset",
      "+test=apply_race",
      "+test=round_trip",
      "+test=epoch_limits",
      "+test=message_slots",
      "+test=bus_errors",
      "+test=ionosphere",
      "+test=symbol_edges",
      "+test=apply_reset",
      "+test=short_bus_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sbas_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sbas_uplink.sdc"
    ]
  },
  "goal": {
    "figure": "bench_uplink_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
