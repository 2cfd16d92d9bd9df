// ============================================================================
// lint.vlt : lint waivers for the front end
// ============================================================================

`verilator_config

// The release output serves only local copies at the top
lint_off -rule PINCONNECTEMPTY -file "*rtl/frontend/psa_frontend.sv" -match "*'release_n'*"
