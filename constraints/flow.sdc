# ============================================================================
# flow.sdc
# Functional constraints with the scan enable left free
# ============================================================================

# Placement, the clock tree and routing read this file. Sign-off reads the
# functional and shift modes on their own.
source $::env(FUNC_SDC)

# Each flop's output reaches the next flop's scan input, and those paths get
# hold repair only while the enable is free. Their setup at the core period
# is harder than in shift mode, so freeing it relaxes nothing.
unset_case_analysis [get_ports scan_enable]
