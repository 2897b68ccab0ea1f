# ------------------------------------------------------------------------
# settings.tcl
# Settings of the patched top's repair
# ------------------------------------------------------------------------

source flow/pac_top.tcl

# ------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------

# The patch is repaired to margins of its own, so that its new paths keep
# a few picoseconds of the slack that sign-off's run-to-run spread takes
set eco(setup_margin)        10
set eco(hold_margin)         2
