// ============================================================================
// lint.vlt : lint waivers for the engine
// ============================================================================

`verilator_config

lint_off -rule UNUSEDSIGNAL -file "*/rtl/engine/psa_engine.sv" -match "*'scan_en'*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/engine/psa_engine.sv" -match "*'scan_in'*"
lint_off -rule PINCONNECTEMPTY -file "*/rtl/engine/psa_engine.sv" -match "*'release_n'*"
