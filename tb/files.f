rtl/sbas_pkg.sv
rtl/ahb_slave.sv
rtl/band_shadows.sv
rtl/ca_code_generator.sv
rtl/carrier_wipeoff.sv
rtl/chip_shaper.sv
rtl/clock_gate.sv
rtl/core_register_map.sv
rtl/correlator.sv
rtl/domain_bridge.sv
rtl/downlink_tracker.sv
rtl/epoch_timer.sv
rtl/gated_register.sv
rtl/history_store.sv
rtl/iono_estimator.sv
rtl/l5_code_generator.sv
rtl/loop_processor.sv
rtl/message_store.sv
rtl/phase_nco.sv
rtl/phase_rotator.sv
rtl/register_bank.sv
rtl/reset_synchronizer.sv
rtl/sbas_uplink.sv
rtl/serial_divider.sv
rtl/serial_multiplier.sv
rtl/shadow_register.sv
rtl/signed_multiplier.sv
rtl/sincos_table.sv
rtl/sram_1024x8.sv
rtl/sram_512x32.sv
rtl/synchronizer.sv
rtl/uplink_modulator.sv
model/sbas_model_pkg.sv
tb/sbas_relay_pkg.sv
tb/sbas_uplink_tb.sv
