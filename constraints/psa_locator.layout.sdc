# ============================================================================
# psa_locator.layout.sdc : top level, functional mode, for the layout
# ============================================================================

# The sign-off constraints, and the top's side of every partition budget,
# which the layout holds on the partitions' pins.
source [file join [file dirname [info script]] psa_locator.func.sdc]
source [file join [file dirname [info script]] psa_locator.budgets.sdc]
