# ============================================================================
# pnr_recover.tcl : laypnr settings for threshold-voltage recovery
# ============================================================================

# The slow corner's clock spread for the port budgets
source [file join [file dirname [info script]] pnr_corners.tcl]
