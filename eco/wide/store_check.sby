# ------------------------------------------------------------------------
# store_check.sby
# Unbounded proof of the 128x64 profile store
# ------------------------------------------------------------------------

[options]
mode prove
depth 8
timeout 900

[engines]
smtbmc yices

# The clock gates become enables of their flops, so that the proof runs on
# the single clock. Their latches hold the enable of the cycle before each
# edge, which is exactly a flop enable.
[script]
read_slang --top store_check store_check.sv pac_profile_store.sv profile_ram.sv clock_gate.sv ICGx1_ASAP7_75t_L.v fakeram7_128x64.v
setundef -undriven -anyconst w:target
select -assert-count 1 t:$anyconst
prep -top store_check
formalff -declockgate
opt_clean
select -assert-none t:$dlatch
select -assert-count 10 t:$check r:FLAVOR=assert %i
select -assert-count 9 t:$check r:FLAVOR=assume %i

[files]
store_check.sv
pac_profile_store.sv
profile_ram.sv
clock_gate.sv
ICGx1_ASAP7_75t_L.v
fakeram7_128x64.v
