# ------------------------------------------------------------------------
# sim.mk
# Simulator command lines of the project's checks
# ------------------------------------------------------------------------

# Each is followed by the bench's top module, the files and plusargs. A
# four-state run starts every register unknown. A netlist runs with the
# kit's cell models, their timing blocks off.
SIM_FOUR_STATE = poppy sim --seed 1 --threads 4 --build-threads 4 --timescale 1ns/1ps --top
SIM_NETLIST    = poppy sim --seed 1 --threads 4 --build-threads 4 --timescale 1ns/1ps -nospecify --top
