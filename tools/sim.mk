# Simulator of the verification checks: four-state poppy through one wrapper

SIMULATE ?= tools/poppy_sim.sh
