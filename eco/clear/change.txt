# ------------------------------------------------------------------------
# change.txt
# Erratum 2: clears counted since the last capture, ID 0x03
# ------------------------------------------------------------------------

# Each register's QN carries its complement, so most sources below are
# named for what they are low on. A port is taken after its buffer.

# pclk side of the status transfer
source request_seen_n   qn   u_status_transfer.u_request_sync.stage2
source acknowledge_n    qn   u_status_transfer.acknowledge
source held_clear_n     qn   u_status_transfer.held[16]
source clear_request_n  qn   u_status_transfer.clear_request
source apb_reset        qn   u_reset_ctrl.u_apb_sync.stage2
source core_absent      qn   u_reset_ctrl.u_core_seen_sync.stage2

# APB side
source pready_n         qn   u_apb_regs.apb_pready
source pslverr_n        qn   u_apb_regs.apb_pslverr
source psel             port apb_psel
source penable          port apb_penable
source pwrite           port apb_pwrite
source pstrb0           port apb_pstrb[0]
source pwdata0          port apb_pwdata[0]
source paddr2           port apb_paddr[2]
source paddr3           port apb_paddr[3]
source paddr4           port apb_paddr[4]
source paddr5           port apb_paddr[5]
source paddr6           port apb_paddr[6]
source paddr7           port apb_paddr[7]
source paddr8           port apb_paddr[8]
source paddr9           port apb_paddr[9]
source paddr10          port apb_paddr[10]
source paddr11          port apb_paddr[11]

# The release has the clear command, the capture and the flags' load
# condition as nets of their own
match clear psel & penable & ~pready_n & pwrite & pslverr_n & paddr5 & ~paddr4 & paddr3 & ~paddr2 & ~(paddr6 | paddr7 | paddr8 | paddr9 | paddr10 | paddr11) & pstrb0 & pwdata0
match take  (request_seen_n ^ acknowledge_n) & ~(held_clear_n ^ clear_request_n)

gate inv   clear_n       clear
gate xor2  capture       request_seen_n acknowledge_n
gate nor2  link_up       apb_reset core_absent
gate inv   link_down     link_up

# ------------------------------------------------------------------------
# Clears since the last capture
# ------------------------------------------------------------------------

# cleared: one clear or more; a clear in the cycle of a capture counts
# for the next status
gate nor2  kept          cleared_n capture
gate nor2  not_cleared   kept clear
gate nor2  cleared_next  not_cleared link_down
flop flop_pclk cleared_n cleared_next

# cleared_twice: two or more
gate oai21 twice         cleared_n clear_n cleared_twice_n
gate nor2  open          capture link_down
gate nand2 twice_next_n  twice open
gate inv   twice_next    twice_next_n
flop flop_pclk cleared_twice_n twice_next

# ------------------------------------------------------------------------
# Flags' load condition
# ------------------------------------------------------------------------

gate nand2 take_new_n    take cleared_twice_n
gate inv   take_new      take_new_n
redrive take take_new

# ------------------------------------------------------------------------
# Read data: ID bit 0
# ------------------------------------------------------------------------

gate nor2  top_a         paddr11 paddr10
gate nor2  top_b         paddr9 paddr8
gate nor2  top_c         paddr7 paddr6
gate nor2  word_low      paddr4 paddr3
gate nor2  read_phase    penable pwrite
gate nand2 top_n         top_a top_b
gate nand2 middle_n      top_c word_low
gate nand2 access_n      read_phase psel
gate nor2  offset_ok     top_n middle_n
gate nor2  access_ok     access_n apb_reset
gate nand2 register_n    offset_ok access_ok
gate nor2  id_word       paddr5 paddr2
gate inv   id_word_n     id_word
gate nor2  read_id       register_n id_word_n
gate inv   read_id_n     read_id

tap   data0   u_apb_regs.apb_prdata[0]  D
gate inv   data0_n       data0
gate nand2 data0_next    read_id_n data0_n
drive u_apb_regs.apb_prdata[0]  D data0_next
