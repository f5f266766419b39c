# ----------------------------------------------------------------------------
# settings.tcl
# Top settings for placement, clock tree and routing
# ----------------------------------------------------------------------------

# Layers and macros

# Signals up to M7, which runs vertically over the partitions; M8 and M9
# carry power only.
set signal_layers M2-M7
set clock_layers  M4-M7
set orients       {R0 MY}

# Placement

# The top's own cells fill a small part of the free area, so the same 0.60
# only bounds their local crowding near the partitions' pins.
set density 0.60

# Every port gets a buffer, as sign-off asks of each digital port; the
# outputs drive the cipher engines and the bus over up to 100 um.
set output_buffer BUFx4_ASAP7_75t_R

# Scan

# Eight own chains on scan_in[47:40] and scan_out[47:40]; the partitions'
# chains are wired in the RTL.
set scan_bits        {40 41 42 43 44 45 46 47}
set sync_first_stage {*_sync.stage1*}

# Clock tree

# Chains are ordered again by clock leaf once the tree is built.
set scan_leaf_order 1

# Margins are in ps, the libraries' time unit. Both modes are repaired at
# the tree stage and again at global route, each to the same hold margin.
# The margin covers the gap between the flow's estimate at global route and
# sign-off's extracted FF hold, measured per path group on run R14 and on the
# trials of run R16: on the endpoints that repair left at the margin, sign-off
# read at most 3.6 ps less than the flow. In shift mode, where one clock
# drives both trees, the paths between the clk and hclk trees read up to
# 16.6 ps better in the flow, so they alone keep a 20 ps margin.
set setup_margin 10.0
set hold_margin  10.0
set hold_group_margins {
    func  {}
    shift {crossing 20.0}
}

# The constraints' hold uncertainty, to which a group's extra margin is added
set sdc_hold_uncertainty 10.0

# Hold repair pads no end that meets its margin, at the tree stage either.
# Padding there added 244 hold cells to the top of release 1.8 at 1.0 GHz,
# and the routed top kept the same 10 ps of hold without them.
set tree_hold_padding 0

# The counter memories and the partitions are held within 15 ps of the
# registers' mean arrival, the partitions with their view's own latency.
set balance_macros    1
set balance_tolerance 15.0

# The partitions take their clock about 200 ps ahead of the registers (their
# views' latency), on a branch that the tree builder runs along the die's
# lower edge. Left to choose its own spans, it drove the leaves of three
# partitions from one buffer over up to 320 um of wire, and the farthest pin
# came 109 to 151 ps after its aim, which the balance below can only
# report. With cells at most 100 um apart every pin came within 15 ps at
# both grades.
set tree_buffer_distance 100

# The counter memories hold their inputs for 50 ps after the clock, which
# at the registers' mean arrival took about 2,150 hold buffers on their data
# inputs. Their clock is aimed 100 ps ahead of the registers at SS instead:
# each memory's leaf buffer is driven one level higher in the tree. Their
# inputs keep over 150 ps of setup slack, and their reads gain the time.
set macro_clock_advance {fakeram7_128x64 100.0}

# The tester drives clk and hclk from one shift clock. The hclk tree is
# about 350 ps shorter than the clk tree, which missed hold in shift mode on
# every path between the two, so hclk is lengthened to clk's arrival.
set shift_clock_pair {hclk clk}

# Global route

# Capacity kept back on each layer for the detailed router. The top fills
# 6% of its tracks and routes clean in detail, so it keeps back 10%, and
# 5% on M6 beside its straps. At 20% the channel under the notch, which
# carries the links of ports 2 and 3 to the left, overflowed by one or two
# tracks in some runs.
set route_adjustments {M2-M5 0.1 M6 0.05 M7 0.1}
