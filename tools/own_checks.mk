# Simulator command of the own checks

OWN_CHECK_SIMULATION = tools/own_check_sim.sh
