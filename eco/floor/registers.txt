# ------------------------------------------------------------------------
# registers.txt
# Released registers whose next state the floor changes
# ------------------------------------------------------------------------

# APB read path: 0x030 is mapped and reads FLOOR
u_apb_regs.apb_prdata*
u_apb_regs.apb_pslverr

# CFAR: the level that SCALE multiplies, and the mean that the result keeps
u_cfar.noise*
u_cfar.quarter_noise*
