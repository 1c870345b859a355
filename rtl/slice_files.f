rtl/txc_pkg.sv
rtl/lib/txc_clock_gate.sv
rtl/lib/txc_sram.sv
rtl/slice_init.sv
rtl/slice_input_queue.sv
rtl/slice_lookup.sv
rtl/slice_retire.sv
rtl/slice_scan_scheduler.sv
rtl/slice_scanner.sv
rtl/slice_lap_queue.sv
rtl/slice_sweep.sv
rtl/slice_counters.sv
rtl/slice_bist.sv
rtl/txc_slice.sv
