// ============================================================================
// lint.vlt : lint waivers for the top level
// ============================================================================

`verilator_config

// Partitions are linted by their own tests
lint_off -file "*rtl/engine/*"
lint_off -file "*rtl/frontend/*"
lint_off -file "*models/*"
lint_off -rule UNUSEDPARAM -file "*rtl/psa_pkg.sv"

// Top chains, stitched after synthesis
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/psa_locator.sv" -match "*'scan_in'*"

// Ends of the spine leave pass ports open
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/psa_locator.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/psa_spine_stage.sv" -match "*'search_in_pass_valid'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/psa_spine_stage.sv" -match "*'credit_pass_in'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/psa_spine_stage.sv" -match "*'through_valid'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/psa_spine_stage.sv" -match "*'through_data'*"

// Open release outputs of the reset synchronizers
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/psa_spine_stage.sv" -match "*'release_n'*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/psa_register_port.sv" -match "*'release_n'*"
