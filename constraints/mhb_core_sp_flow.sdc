# ============================================================================
# mhb_core_sp_flow.sdc : flow constraints of the single-port derivative
# ============================================================================

set constraints [file dirname [info script]]

source [file join $constraints mhb_core_flow.sdc]

source [file join $constraints mhb_core_sp.sdc]
