# ----------------------------------------------------------------------------
# settings.tcl
# Partition settings for placement, clock tree and routing
# ----------------------------------------------------------------------------

# Layers and macros

# Signals stay at M6 and below, under the top's M7 straps.
set signal_layers M2-M6
set clock_layers  M4-M6
set orients       {R0 MY}

# Placement

# The 1.08 um halo (four rows) keeps cell shapes off the 210 pins on each
# macro's M4 edge.
set macro_halo 1.08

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

# Chains are stitched again by clock leaf once the tree is built, so that
# a scan input takes its data from a flop on its own leaf.
set scan_leaf_order 1

# Clock tree

# Margins are in ps, the libraries' time unit. Hold inside a partition
# reads 4 to 6 ps worse in flat timing than alone, so the partition keeps
# 10 ps.
set setup_margin 10.0
set hold_margin  10.0

# Hold repair at the tree stage also pads ends that meet the margin
# narrowly. Without it the 1.1 GHz partition kept an end behind the
# guarded desc_ready paths at 5.3 ps, which no later stage could repair.
set tree_hold_padding 1

# The register files' clock gates hang on a branch of their own from the
# clock port, balanced so that each macro is clocked 30 ps ahead of the
# registers' mean. Release 1.3's macro tree put the ungated register files
# 27 to 38 ps ahead at SS, which their read paths (218 ps from the clock to
# the data) were closed with.
set balance_macros      1
set macro_clock_advance {fakeregfile_64x64 30.0}
set balance_tolerance   15.0

# The partition has one clock.
set shift_clock_pair {}

# Global route

# Capacity kept back on each layer for the detailed router, less on M6,
# whose straps already take 7% of its tracks. At 0.25 the M6 crossings over
# the window stacks overflowed by a track here and there, since the macros
# block M1 to M4 and M6 is the only horizontal layer over them.
set route_adjustments {M2-M5 0.2 M6 0.1}

# Clock entry

# One BUFx12 (LVT, 1.16 fF at its input) stands beside the clk pin as the
# port net's only load, in place of the tree's root, so that the pin loads
# the top's tree with one buffer input and a short wire (2.5 fF at most).
# A BUFx12f or larger has 2.26 fF at its input, which with the wire would
# leave no margin. The register tree's first level and the gates' branch
# hang on its net. The branch's root is a BUFx16f beside that first level,
# so that the entry drives one trunk, and its branch buffers are BUFx6f,
# whose sharper edges take back part of the entry's delay ahead of the
# gates. The first level becomes a BUFx12f, which takes back the delay that
# the root's load adds to the entry: with a BUFx12 there, the views'
# latency from the pin was 5.3 ps (1.0 GHz) and 8.2 ps (1.1 GHz) over
# release 1.4's at SS. Trials are in the runs document, run R24.
set clock_entry_cell        BUFx12_ASAP7_75t_L
set entry_first_level_cell  BUFx12f_ASAP7_75t_L
set entry_gate_root         BUFx16f_ASAP7_75t_L
set entry_gate_branch       BUFx6f_ASAP7_75t_L

# Setup repair

# The top's routes from a partition's scan outputs to its own scan ports
# take up to 230 ps of the top's half of the period, and a scan output of
# release 1.7, met inside the partition by over 200 ps, left the top's
# path 104 ps short. The scan outputs are therefore repaired against a
# budget 250 ps tighter than the constraints give.
set port_repair_margin {scan_out[*] scan_budget 250.0}
