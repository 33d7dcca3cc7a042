# Hold is left to the ECO stage on the extracted wires. The global-route
# estimates put the clock 13 ps (partition) and 32 ps (top) later than
# sign-off's extraction on average, and hold repair here buffered paths that
# the routed layout did not need, some of them the top's worst setup paths
# (runs/11). A margin far below any slack leaves hold as it stands.
set ::env(HOLD_SLACK_MARGIN) -1000
