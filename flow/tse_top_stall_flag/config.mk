# Release 1.3: the 1.2 top with the input-stall flag made in metal on its
# spare cells, on the 1.2 partition's views, with the top's own settings
include flow/tse_top_spares/config.mk

export CONNECTIONS = flow/tse_top_stall_flag/connections.csv
export CHANGE_REPORT = build/tse_top_stall_flag/change.txt
export CHANGE_NETS = build/tse_top_stall_flag/rerouted_nets.txt
