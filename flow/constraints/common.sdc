# ----------------------------------------------------------------------------
# common.sdc
# Test mode, drive, load and derates of both levels
# ----------------------------------------------------------------------------

# Times in ps, loads in fF. The mode file creates the clocks and sets
# scan_mode_case, scan_en_case and scan_budget.

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------

# scan_mode and scan_en are static within a mode, so the mode fixes them
set_case_analysis $scan_mode_case [get_ports scan_mode]
set_case_analysis $scan_en_case   [get_ports scan_en]

# The reset is held off while the chains shift, so shift timing sees no reset
if {$scan_en_case} {
    set_case_analysis 1 [get_ports rst_n]
}

# ----------------------------------------------------------------------------
# Drive, load and derates
# ----------------------------------------------------------------------------

set_load 5.0 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
