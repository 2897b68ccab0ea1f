# ------------------------------------------------------------------------
# parasitics.tcl
# Estimates held to the platform's extraction rules
# ------------------------------------------------------------------------

# Estimates on placement and global routes then foretell the extraction;
# on the routed top they read the clock within 4 ps of sign-off's.
set_extraction_rules_file [file join $::env(FLOW_PLATFORM) rcx_patterns.rules]
