# ----------------------------------------------------------------------------
# flat_timing.tcl
# Setup and hold of one mode across both levels
# ----------------------------------------------------------------------------

source [file dirname [info script]]/load_design.tcl

# Slack by corner

foreach corner $corners {
    set setup_wns [worst_slack -max -corner $corner]
    set setup_tns [total_negative_slack -max -corner $corner]
    set hold_wns  [worst_slack -min -corner $corner]
    set hold_tns  [total_negative_slack -min -corner $corner]
    puts [format "figure %s %s setup %.1f %.1f hold %.1f %.1f" \
        $::env(MODE) $corner $setup_wns $setup_tns $hold_wns $hold_tns]
}

# Worst paths

foreach corner $corners {
    report_checks -path_delay max -corner $corner -format full_clock -digits 1
    report_checks -path_delay min -corner $corner -format full_clock -digits 1
}
