# Release 1.4: the partition at 175 MHz, with the 1.0 partition's outline,
# pins, macros and grid
include flow/tse_stripe/config.mk
export SDC_FILE = constraints/tse_stripe_175.sdc
export FLOW_SDC = constraints/tse_stripe_175.sdc

# repair keeps 0.2 ns of setup margin at every stage
export SETUP_SLACK_MARGIN = 0.2
export ROUTED_SETUP_MARGIN = 0.2
