rtl/secded_pkg.sv
rtl/arbiter.sv
rtl/bank_bucket.sv
rtl/bank_marker.sv
rtl/bank_refill.sv
rtl/bank_store.sv
rtl/bank_sweep.sv
rtl/crossbar.sv
rtl/ecc_monitor.sv
rtl/init_ctrl.sv
rtl/lane_queue.sv
rtl/meter_bank.sv
rtl/mgmt_port.sv
rtl/mgmt_regs.sv
rtl/policer.sv
rtl/profile_store.sv
rtl/reset_sync.sv
rtl/result_return.sv
rtl/secded_decode.sv
rtl/secded_encode.sv
rtl/sync_2ff.sv
rtl/time_counter.sv
models/fakeram_256x128.sv
models/fakeregfile_128x64.sv
tb/policer_model_pkg.sv
tb/policer_tb.sv
