# ------------------------------------------------------------------------
# parasitics.tcl
# Estimates of the patched top, as in the release
# ------------------------------------------------------------------------

source [file join $::env(FLOOR_RELEASE_HOOKS) parasitics.tcl]
