rtl/psa_pkg.sv
rtl/common/psa_test_mux.sv
rtl/common/psa_reset_sync.sv
models/AO22x1_ASAP7_75t_R.sv
rtl/common/psa_clock_gate.sv
models/ICGx1_ASAP7_75t_R.sv
rtl/common/psa_sram_256x128.sv
models/fakeram_256x128.sv
rtl/frontend/psa_frontend_input.sv
rtl/frontend/psa_frontend_queue.sv
rtl/frontend/psa_frontend_divider.sv
rtl/frontend/psa_frontend_control.sv
rtl/frontend/psa_frontend_window.sv
rtl/frontend/psa_frontend_lane.sv
rtl/frontend/psa_frontend_lanes.sv
rtl/frontend/psa_frontend_output.sv
rtl/frontend/psa_frontend_registers.sv
rtl/frontend/psa_frontend.sv
tests/unit/frontend/psa_frontend_tb.sv
