# ----------------------------------------------------------------------------
# settings.tcl
# Top settings for placement and clock tree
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

# The top's ports are buffered by repair where sign-off's driver and load
# need it; a buffer on every port would only lengthen the head paths.
set output_buffer ""

# Scan

# Eight own chains on scan_in[47:40] and scan_out[47:40]; the partitions'
# chains are wired in the RTL.
set scan_bits        {40 41 42 43 44 45 46 47}
set sync_first_stage {*_sync.stage1*}

# Clock tree

# The top's own paths need no margin for a level above them.
set hold_margin 0.0
