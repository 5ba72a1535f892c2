# Cluster top settings, with the reset synchronizers' region shrunk onto the reset pins

source flow/decode_cluster/settings.tcl
set reset_sync_reach 0.0
