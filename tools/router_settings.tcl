# Sign-off judges no crosstalk. The router's cures for it buffered some 23,000
# nets over the partitions at the top and left its global route overflowing.
set_signoff_parts -noise_cures 0
