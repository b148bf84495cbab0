SIM_THREADS ?= 2

# the simulator's command lines for the project's own checks, in four states
simulate = $(SIM) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --top $(1) $(2)
simulate_gates = $(SIM) sim -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --top $(1) $(2)
