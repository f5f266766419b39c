# ----------------------------------------------------------------------------
# settings.tcl
# Bad-input case: signal routing above the partition's top layer
# ----------------------------------------------------------------------------

set signal_layers M2-M7
