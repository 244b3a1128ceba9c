# ============================================================================
# tdmr.tcl : clocks, ports and crossings of both modes
# ============================================================================

# Times in ps, capacitances in fF. The mode file sets channel_period,
# fabric_period, scan_enable and channel_cycle, the functional channel
# period of its speed grade, before sourcing this file. Crossings are
# bounded by channel_cycle in both modes.

foreach name {channel_period fabric_period scan_enable channel_cycle} {
    if {![info exists $name]} {
        error "the mode file sets $name before sourcing tdmr.tcl"
    }
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_ch  -period $channel_period [get_ports clk_ch]
create_clock -name clk_fab -period $fabric_period  [get_ports clk_fab]

set_clock_uncertainty -setup 35 [get_clocks clk_ch]
set_clock_uncertainty -setup 75 [get_clocks clk_fab]
set_clock_uncertainty -hold  8  [get_clocks {clk_ch clk_fab}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_en selects the mode: it is the test enable of every clock gate and
# scan flip-flop, and it forces every memory enable off.
set_case_analysis $scan_enable [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The memories have a typical view only. Their delays scale by 1.45 late at
# the slow corner and by 0.75 early at the fast one, each with the 5% above,
# and keep at least 10% on the other side. Their checks scale by 1.45 at the
# slow corner only: at the fast corner the typical checks are the harder
# ones, and a factor below 1 would ease them.
set corner_role slow
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set corner_role $::env(SIGNOFF_ROLE)
}
set memory_cells [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram_256x64}]
switch -- $corner_role {
    slow {
        set_timing_derate -late  -cell_delay 1.5225 $memory_cells
        set_timing_derate -early -cell_delay 0.90   $memory_cells
        set_timing_derate -late  -cell_check 1.45   $memory_cells
        set_timing_derate -early -cell_check 1.45   $memory_cells
    }
    fast {
        set_timing_derate -late  -cell_delay 1.10   $memory_cells
        set_timing_derate -early -cell_delay 0.7125 $memory_cells
    }
    typical {
        set_timing_derate -late  -cell_delay 1.10   $memory_cells
        set_timing_derate -early -cell_delay 0.90   $memory_cells
    }
    default {
        error "SIGNOFF_ROLE is slow, typical or fast, not $corner_role"
    }
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set channel [at_mean_arrival clk_ch]
set fabric  [at_mean_arrival clk_fab]

# AFE, west edge
set afe_inputs  [get_ports {afe_sample0[*] afe_sample1[*]}]
set afe_outputs [get_ports {afe_phase0[*] afe_phase1[*]}]
set_input_delay  {*}$channel -max 765 $afe_inputs
set_input_delay  {*}$channel -min 0   $afe_inputs
set_output_delay {*}$channel -max 765 $afe_outputs
set_output_delay {*}$channel -min 0   $afe_outputs

# Formatter, north edge
set_input_delay  {*}$channel -max 530 [get_ports fmt_hold]
set_input_delay  {*}$channel -min 0   [get_ports fmt_hold]

# Soft detector, east edge
set sd_outputs [get_ports {sd_valid sd_bit0 sd_bit1 sd_sample0[*] sd_sample1[*]}]
set_output_delay {*}$channel -max 470 $sd_outputs
set_output_delay {*}$channel -min 0   $sd_outputs

# AHB-Lite, north edge
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hready ahb_hwdata[*]}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay  {*}$fabric -max 1100 $ahb_inputs
set_input_delay  {*}$fabric -min 0    $ahb_inputs
set_output_delay {*}$fabric -max 1100 $ahb_outputs
set_output_delay {*}$fabric -min 0    $ahb_outputs

# Scan, south edge. Chains 0 to 13 hold channel flip-flops and chains 14
# and 15 fabric ones. The tester gets half of the chain's clock period.
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain < 14} {
        set chain_clock $channel
        set budget [expr {$channel_period / 2}]
    } else {
        set chain_clock $fabric
        set budget [expr {$fabric_period / 2}]
    }
    set_input_delay  {*}$chain_clock -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$chain_clock -min 0       [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_clock -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_clock -min 0       [get_ports "scan_out\[$chain\]"]
}

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The resets are asynchronous at the port and reach only their own two-flop
# synchroniser. Each is bounded to one channel cycle, with no hold check;
# the input delay of zero only gives the timer a start.
set_input_delay {*}$channel 0 [get_ports rst_ch_n]
set_input_delay {*}$fabric  0 [get_ports rst_fab_n]
set_max_delay -ignore_clock_latency $channel_cycle -from [get_ports {rst_ch_n rst_fab_n}]
set_false_path -hold -from [get_ports {rst_ch_n rst_fab_n}]

# Single-bit synchronisers: the zone request into the channel, and the
# acknowledge and the channel's synchronised reset into the fabric side.
# A first stage samples a level of the other clock, so its path is bounded
# to one channel cycle, which keeps the handshake latency as counted, and
# has no hold check.
set synchronisers [get_pins {
    u_zone_apply.u_request_sync.first_stage*/D
    u_zone.u_acknowledge_sync.first_stage*/D
    u_zone.u_channel_reset_sync.first_stage*/D
}]
set_max_delay -ignore_clock_latency $channel_cycle -to $synchronisers
set_false_path -hold -to $synchronisers

# Zone apply (Meadowlark-TDMR specification, section 7.5). The staging
# register is held from its last load until the acknowledge returns, and
# the channel reads it only in the apply edge, which follows the last load
# by at least one fabric cycle and two channel cycles. The logic from the
# staging register to the coefficient and expected-value registers is
# therefore bounded to two channel periods instead of being timed as a
# channel path, and the held data need no hold check.
set staging_registers [get_cells u_zone.g_staging*.staged*]
set zone_registers    [get_pins {u_datapath.u_coefficients*/D u_datapath.u_expected*/D}]
set_max_delay -ignore_clock_latency [expr {2 * $channel_cycle}] -from $staging_registers -to $zone_registers
set_false_path -hold -from $staging_registers -to $zone_registers
