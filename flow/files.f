rtl/pim_pkg.sv
rtl/gen/pim_coeffs_pkg.sv
rtl/gen/csd_pkg.sv
rtl/host/host_pkg.sv
rtl/peak/peak_coeffs_pkg.sv
rtl/peak/peak_pkg.sv
rtl/capture/capture_control.sv
rtl/capture/capture_handshake.sv
rtl/capture/capture_marker.sv
rtl/capture/capture_ram.sv
rtl/capture/capture_rx.sv
rtl/capture/capture_tx.sv
rtl/capture/snapshot_capture.sv
rtl/corr/correlator.sv
rtl/corr/correlator_chain.sv
rtl/corr/correlator_lane.sv
rtl/corr/map_bank.sv
rtl/corr/map_store.sv
rtl/gen/basis_generator.sv
rtl/gen/basis_generators.sv
rtl/gen/csd_sum.sv
rtl/gen/dsp_multiply.sv
rtl/gen/first_decimator.sv
rtl/gen/halfband_interpolator.sv
rtl/gen/im_products.sv
rtl/gen/mixer.sv
rtl/gen/nco.sv
rtl/gen/second_decimator.sv
rtl/host/cbus_bridge.sv
rtl/host/eth_rx.sv
rtl/host/eth_tx.sv
rtl/host/host_engine.sv
rtl/host/host_port.sv
rtl/host/host_regs.sv
rtl/host/mdio_master.sv
rtl/host/report_sender.sv
rtl/host/rgmii_rx.sv
rtl/host/rxc_monitor.sv
rtl/lib/async_fifo.sv
rtl/lib/gray_count_sync.sv
rtl/lib/reset_sync.sv
rtl/lib/settings_sync.sv
rtl/lib/sync_bits.sv
rtl/link/link_deframer.sv
rtl/link/link_monitor.sv
rtl/link/link_receiver.sv
rtl/link/rx_link.sv
rtl/link/tx_link.sv
rtl/peak/peak_map.sv
rtl/peak/peak_serial_multiply.sv
rtl/peak/peak_square.sv
rtl/peak/peak_unit.sv
rtl/top/pim_top.sv
