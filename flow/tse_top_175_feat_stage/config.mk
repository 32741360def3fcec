# Release 1.5 at 175 MHz: the routed 1.4 top after its spare stage with
# the feature output that loads while empty and REVISION 0x0003, made in
# metal on its spare cells. Timing reads the views of the 1.4 partition
# after its spare stage, as the top's sign-off does: the views without
# spares served only to balance the 1.4 top's clock tree, which stays.
include flow/tse_top_175_spares/config.mk
STRIPE_VIEWS = build/tse_stripe_175_spares/views

export CONNECTIONS = flow/tse_top_175_feat_stage/connections.csv
export CHANGE_REPORT = build/tse_top_175_feat_stage/change.txt
export CHANGE_NETS = build/tse_top_175_feat_stage/rerouted_nets.txt
export CUT_PORT = feat_ready
