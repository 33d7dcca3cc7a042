# hold is left to the ECO stage on the extracted wires, because the global
# route estimates put the clock 13 ps (partition) and up to 32 ps (top) later
# than sign-off's extraction, and hold repair here buffered paths that the
# routed layout did not need. a margin far below any slack leaves hold as it
# stands
set ::env(HOLD_SLACK_MARGIN) -1000
