# Cluster top repair settings

# Close the ends within reach while ends held by their constraints stay missed
set_opt_config -close_reachable 1
