# =============================================================================
# chained_saturates.sed  Stops the CHAINED counter at its top instead of
# wrapping
# =============================================================================

s/chained_count    <= chained_count + 32'(chained_transfer);/chained_count    <= (chained_count == '1) ? chained_count : chained_count + 32'(chained_transfer);/
