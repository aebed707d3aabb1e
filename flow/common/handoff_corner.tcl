# Timing view of one corner, as the final stage writes it, then the parasitics of the same session.
source $::env(FLOW_COMMON)/views.tcl

# PARASITICS
# The kit has one set of extraction rules, so every corner's SPEF is the same extraction.
write_spef $::env(HANDOFF_SPEF)
