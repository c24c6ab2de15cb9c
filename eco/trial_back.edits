# -----------------------------------------------------------------------------
# trial_back.edits : the spare input back on its own tie
# -----------------------------------------------------------------------------

connect spare_g01_inv_1_1 A spare_g01_low_0
