# ----------------------------------------------------------------------------
# cts.tcl
# Clock tree, then setup and hold repair at SS and FF
# ----------------------------------------------------------------------------

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/floorplan.tcl
source $flow_dir/common/balance.tcl
source $flow_dir/common/hold_report.tcl

set in_dir  $::env(OUT_DIR)/2_place
set out_dir $::env(OUT_DIR)/3_cts
file mkdir $out_dir

# Design at two corners

define_corners slow fast
read_libraries {{SS slow} {FF fast}}
read_db $in_dir/2_place.odb
read_constraints $::env(SDC)
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock tree

# The register file clock gates stay off the clock while the tree is built:
# taken for registers, they would deepen the register tree to balance the
# macros behind them. They are hung on a branch of their own once the tree
# is built, and set by the macro clock balance below.
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 0
        [$inst findITerm CLK] disconnect
        $inst setDoNotTouch 1
        lappend gates $inst
    }
}

# LVT buffers keep the insertion delay short; the tree is routed on the
# level's clock layers. A level may bound the way between two cells of the
# tree (tree_buffer_distance).
set tree_options {}
if {[info exists tree_buffer_distance]} {
    set tree_options [list -distance_between_buffers $tree_buffer_distance]
}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
    -sink_clustering_enable {*}$tree_options

# A level with a clock entry (clock_entry_cell in its settings) puts that
# buffer beside its clock pin in place of the tree's root, and hangs the
# gates' branch from it too. CLOCK_ENTRY=0 leaves it out, as release 1.4 was
# built.
if {![info exists clock_entry_cell] || !$::clock_entry} {
    set clock_entry_cell ""
}
set gate_source ""
set gate_root   BUFx12_ASAP7_75t_L
set gate_branch BUFx4_ASAP7_75t_L
if {$clock_entry_cell ne ""} {
    set gate_source [insert_clock_entry $clock_entry_cell]
    if {[info exists entry_first_level_cell]} {
        resize_entry_loads $gate_source $entry_first_level_cell
    }
    set gate_root   $entry_gate_root
    set gate_branch $entry_gate_branch
}
if {[llength $gates]} {
    set gate_root_name [hang_clock_gates $gates $gate_root $gate_branch $gate_source]
    # Behind an entry, the branch's root stands beside the register tree's
    # first level, the entry net's other load, so that the entry drives one
    # trunk (settings).
    if {$gate_source ne "" && $gate_root_name ne ""} {
        set first ""
        foreach iterm [$gate_source getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [$inst getName] ne $gate_root_name} {
                lappend first [$inst getName]
            }
        }
        if {[llength $first] != 1} {
            error "clock entry: [llength $first] loads besides the gates' root on the entry net, one expected: $first"
        }
        place_beside $gate_root_name $first
    }
}
set_propagated_clock [all_clocks]

# Port budgets count from the clock's mean arrival at the registers, which
# exists only now, so the constraints are read again over the tree.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Macro and block clock pins

set faults 0
if {$balance_macros} {
    set views [dict create]
    if {[info exists ::env(BLOCK_LIBS)]} {
        foreach lib $::env(BLOCK_LIBS) {
            dict set views [string map {_SS.lib ""} [file tail $lib]] $lib
        }
    }
    incr faults [balance_macro_clocks $views $macro_clock_advance BUFx4_ASAP7_75t_L $balance_tolerance 4]
    if {[llength $gates]} {
        incr faults [balance_gated_clocks $macro_clock_advance BUFx4_ASAP7_75t_L $balance_tolerance 4]
    }
}
foreach {early_clock late_clock} $shift_clock_pair {
    incr faults [balance_clock_roots $early_clock $late_clock {BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_SL} \
                     $balance_tolerance 24]
}

# Scan chains by clock leaf

set chain_file $::env(OUT_DIR)/2_place/scan_chains.txt
if {$scan_leaf_order} {
    scan_restitch $chain_file $sync_first_stage $out_dir/scan_chains.txt
    set chain_file $out_dir/scan_chains.txt
    estimate_parasitics -placement
}

# Hold before repair

write_hold_report $out_dir before_repair $chain_file

# Repair

repair_setup_with_port_margins $setup_margin
repair_hold func

repair_shift_hold

detailed_placement
check_placement
if {$clock_entry_cell ne ""} {
    report_clock_entry
}

# Reports

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_design_area

# Block register arrivals as placed, for a later stage over new block views
if {$balance_macros && [dict size $views]} {
    write_block_arrivals $views $out_dir/block_arrivals.tsv
}

incr faults [count_unconstrained_endpoints]
incr faults [count_macro_faults $orients]
incr faults [count_unconnected_supplies]
save_stage $out_dir 3_cts
if {$faults} {
    error "clock tree: $faults faults"
}
