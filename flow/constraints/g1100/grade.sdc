# ----------------------------------------------------------------------------
# grade.sdc
# Parameters of the 1.1 GHz speed grade, read ahead of each level's mode file
# ----------------------------------------------------------------------------

# clk runs at 1.1 GHz; hclk, the shift clock, uncertainty and derates are the
# main grade's. The constraints themselves are the main grade's files.
set clk_period 909

# Partition budgets in ps: the top's budgets, which the grade keeps, plus the
# top's wiring between chip port and partition pin (constraints document,
# section 4).
set head_budget   500
set cipher_budget 450
set link_budget   600

# desc_ready can reach partition 3 this many ps ahead of the partition's mean
# clock at FF (constraints document, section 7.1).
set ready_lead 20
