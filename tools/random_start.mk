# ============================================================================
# random_start.mk  Simulator command line of the random-start runs
# ============================================================================

SIM_RANDOM_START := tools/sim_random_start.sh

export SIM_RANDOM_START
