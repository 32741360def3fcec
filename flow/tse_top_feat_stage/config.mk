# Release 1.5 at 156.25 MHz: the routed 1.3 top with the feature output
# that loads while empty and REVISION 0x0003, made in metal on its spare
# cells, on the 1.2 partition's views, with the top's own settings
include flow/tse_top_stall_flag/config.mk

export CONNECTIONS = flow/tse_top_feat_stage/connections.csv
export CHANGE_REPORT = build/tse_top_feat_stage/change.txt
export CHANGE_NETS = build/tse_top_feat_stage/rerouted_nets.txt
# the load sits at the root of feat_ready's buffered net, which keeps no
# other sink
export CUT_PORT = feat_ready
