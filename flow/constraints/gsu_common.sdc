# ============================================================================
# gsu_common.sdc: clocks, port budgets and derates of gsu
# ============================================================================
# Units are ps and fF. The mode file sets gsu_mode (func or shift) and
# gsu_grade (800 or 900) before sourcing this file, the layout flow sets
# flow_scan_free and the timing views set gsu_views.

source /opt/signoff/sdc.tcl

if {![info exists flow_scan_free]} {
    set flow_scan_free 0
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

if {![info exists gsu_grade]} {
    set gsu_grade 800
}

# Speed grades
set grade_core_period [dict create 800 1250 900 1111]

if {$gsu_mode eq "func"} {
    set core_period  [dict get $grade_core_period $gsu_grade]
    set axil_divide  2
} else {
    set core_period  10000
    set axil_divide  1
}
set axil_period [expr {$core_period * $axil_divide}]

create_clock -name core_clk -period $core_period [get_ports clk]

# The core's clock controller divides clk for the AXI4-Lite port and bypasses
# the divider in scan shift, so both clocks shift at 100 MHz.
create_generated_clock -name axil_clk -source [get_ports clk] \
    -divide_by $axil_divide [get_ports clk_axil]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# The integration notes allow 20 ps of skew between the clk and clk_axil pins,
# which is added to the uncertainty of every path between the two clocks.
set_clock_uncertainty -setup 55 -from core_clk -to axil_clk
set_clock_uncertainty -setup 55 -from axil_clk -to core_clk
set_clock_uncertainty -hold  28 -from core_clk -to axil_clk
set_clock_uncertainty -hold  28 -from axil_clk -to core_clk

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_en selects the scan path of every scan flop: low in functional mode,
# high in shift. The layout flow leaves it free so that shift paths get hold
# repair as well.
if {!$flow_scan_free} {
    if {$gsu_mode eq "func"} {
        set_case_analysis 0 [get_ports scan_en]
    } else {
        set_case_analysis 1 [get_ports scan_en]
    }
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

if {![info exists gsu_views] || !$gsu_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set l1_rsp_in   [get_ports {l1_rsp_valid l1_rsp_rid[*] l1_rsp_fault l1_rsp_data[*] l1_req_credit}]
set l1_req_out  [get_ports {l1_req_valid l1_req_rid[*] l1_req_write l1_req_addr[*] l1_req_byte_en[*] l1_req_data[*]}]
set sch_in      [get_ports {sch_valid sch_scatter sch_elem64 sch_base[*] sch_index[*] sch_mask[*] sch_scale[*] sch_tag[*] sch_data[*]}]
set sch_out     [get_ports sch_ready]
set wb_out      [get_ports wb_*]
set rob_out     [get_ports rob_*]
set axil_in     [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*] axil_bready axil_arvalid axil_araddr[*] axil_rready}]
set axil_out    [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready axil_rvalid axil_rdata[*] axil_rresp[*]}]
set scan_core_in  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set scan_axil_in  [get_ports {scan_in[16]}]
set scan_axil_out [get_ports {scan_out[16]}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the registers. Ports without
# a budget of their own, and every port in shift, get 40% of their period.

set core_outside [at_mean_arrival core_clk]
set axil_outside [at_mean_arrival axil_clk]
set core_share   [expr {0.4 * $core_period}]
set axil_share   [expr {0.4 * $axil_period}]

# Each neighbour keeps the same share of the cycle at every speed grade.
# A budget is that share of the period, rounded up to the picosecond, which
# is the tighter side for the block.
proc budget_share {percent period} {
    return [expr {($percent * $period + 99) / 100}]
}

if {$gsu_mode eq "func"} {
    set l1_rsp_budget  [budget_share 48 $core_period]
    set sch_budget     [budget_share 40 $core_period]
    set l1_req_budget  [budget_share 44 $core_period]
    set wb_budget      [budget_share 50 $core_period]
    set rob_budget     [budget_share 36 $core_period]
    set axil_budget    [budget_share 40 $axil_period]
} else {
    set l1_rsp_budget  $core_share
    set sch_budget     $core_share
    set l1_req_budget  $core_share
    set wb_budget      $core_share
    set rob_budget     $core_share
    set axil_budget    $axil_share
}

# core_clk, L1 data cache
set_input_delay  {*}$core_outside -max $l1_rsp_budget $l1_rsp_in
set_input_delay  {*}$core_outside -min 0              $l1_rsp_in
set_output_delay {*}$core_outside -max $l1_req_budget $l1_req_out
set_output_delay {*}$core_outside -min 0              $l1_req_out

# core_clk, scheduler and writeback
set_input_delay  {*}$core_outside -max $sch_budget    $sch_in
set_input_delay  {*}$core_outside -min 0              $sch_in
set_output_delay {*}$core_outside -max $core_share    $sch_out
set_output_delay {*}$core_outside -min 0              $sch_out
set_output_delay {*}$core_outside -max $wb_budget     $wb_out
set_output_delay {*}$core_outside -min 0              $wb_out

# core_clk, reorder buffer
set_output_delay {*}$core_outside -max $rob_budget    $rob_out
set_output_delay {*}$core_outside -min 0              $rob_out

# core_clk, scan
set_input_delay  {*}$core_outside -max $core_share    $scan_core_in
set_input_delay  {*}$core_outside -min 0              $scan_core_in
set_output_delay {*}$core_outside -max $core_share    $scan_core_out
set_output_delay {*}$core_outside -min 0              $scan_core_out

# axil_clk, AXI4-Lite and scan
set_input_delay  {*}$axil_outside -max $axil_budget   $axil_in
set_input_delay  {*}$axil_outside -min 0              $axil_in
set_output_delay {*}$axil_outside -max $axil_budget   $axil_out
set_output_delay {*}$axil_outside -min 0              $axil_out
set_input_delay  {*}$axil_outside -max $axil_share    $scan_axil_in
set_input_delay  {*}$axil_outside -min 0              $scan_axil_in
set_output_delay {*}$axil_outside -max $axil_share    $scan_axil_out
set_output_delay {*}$axil_outside -min 0              $scan_axil_out

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n and rst_axil_n are asynchronous at the pins and enter two-flop
# synchronizers, so they have no clocked budget. The input delay of 0 only
# names the clock that the synchronizer samples on.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$axil_outside 0 [get_ports rst_axil_n]

# The wire from rst_n to its first synchronizer stage is bounded to 40% of
# the core period, since the pin is asynchronous and has no budget.
set_max_delay [expr {0.4 * $core_period}] -ignore_clock_latency -from [get_ports rst_n]
# rst_n is asynchronous at the pin, so it has no hold requirement.
set_false_path -hold -from [get_ports rst_n]

# The wire from rst_axil_n to its first synchronizer stage is bounded to 40%
# of the AXI4-Lite period, since the pin is asynchronous and has no budget.
set_max_delay [expr {0.4 * $axil_period}] -ignore_clock_latency -from [get_ports rst_axil_n]
# rst_axil_n is asynchronous at the pin, so it has no hold requirement.
set_false_path -hold -from [get_ports rst_axil_n]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical-only, so their own delays get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_32x46}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_32x46}]
