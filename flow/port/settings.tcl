# ----------------------------------------------------------------------------
# settings.tcl
# Partition settings for placement and clock tree
# ----------------------------------------------------------------------------

# Layers and macros

# Signals stay at M6 and below, under the top's M7 straps.
set signal_layers M2-M6
set clock_layers  M4-M6
set orients       {R0 MY}

# Placement

# A density of 0.60 leaves each bin 40% for the clock tree, the hold buffers
# at the 936 macro inputs and repair, which together grow the cells by about
# a fifth.
set density 0.60

# Every port gets a buffer, so the top sees one small load on each input
# and a strong driver on each output, whatever the logic behind it. The
# outputs drive 100 to 400 um of top wire, and the partition's own slack on
# them says nothing of the top's share, hence BUFx6f.
set output_buffer BUFx6f_ASAP7_75t_R

# Scan

# Ten chains of at most 600 flops on scan_in[9:0] and scan_out[9:0].
set scan_bits        {0 1 2 3 4 5 6 7 8 9}
set sync_first_stage {*_sync.stage1*}

# Clock tree

# Hold inside a partition reads 4 to 6 ps worse in flat timing than alone,
# so the partition keeps 10 ps.
set hold_margin 0.010
