# -----------------------------------------------------------------------------
# trial_out.edits : one spare input moved to another tie
# -----------------------------------------------------------------------------

connect spare_g01_inv_1_1 A spare_g01_low_3
