# ------------------------------------------------------------------------------
# floorplan.tcl: core size, macro row, pins, channels and taps
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
read_views
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# ------------------------------------------------------------------------------
# Core size
# ------------------------------------------------------------------------------

# Standard cells and macros together fill CORE_UTILIZATION of the core.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect      $::env(CORE_ASPECT)
set core_area   [expr {($cell_area + $macro_area) / $utilization}]

# The core edges sit on the site grid and on the M4 and row grids together
# (2.16 um in y), so the macros' M4 pins and the rows line up from the corner.
set grid_x  0.432
set grid_y  2.16
set margin  2.16
set core_width  [expr {$grid_x * round(sqrt($core_area * $aspect) / $grid_x)}]
set core_height [expr {$grid_y * round($core_width / $aspect / $grid_y)}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Macro row
# ------------------------------------------------------------------------------

# Along the south edge, west to east in data-flow order. MY turns the pin edge
# east and R0 keeps it west, so each bank pair faces across its channel. The
# LLR table faces the loader in the strip west of it, check-state bank 2 faces
# the check-state interface at the east end.
set row {
    u_llr_table.u_sram.u_macro R0
    u_post_bank_0.u_macro      MY
    u_post_bank_1.u_macro      R0
    u_post_bank_2.u_macro      MY
    u_post_bank_3.u_macro      R0
    u_state_bank_0.u_macro     MY
    u_state_bank_1.u_macro     R0
    u_state_bank_2.u_macro     MY
}
set west_strip 16.2
set channel    20.0
set halo       2.0
set sliver     14.0

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set macros [$inst getName] $inst }
}
foreach {name orient} $row {
    if {![dict exists $macros $name]} { error "floorplan: no macro instance $name (found [dict keys $macros])" }
}
if {[dict size $macros] != [llength $row] / 2} { error "floorplan: [dict size $macros] macros, the row holds [expr {[llength $row] / 2}]" }

set core_x0 $margin
set core_y0 $margin
set x [expr {$core_x0 + $west_strip}]
set index 0
foreach {name orient} $row {
    set inst [dict get $macros $name]
    set width [um [[$inst getMaster] getWidth]]
    set x [expr {$core_x0 + 0.054 * ceil(($x - $core_x0) / 0.054 - 1e-6)}]
    place_macro -macro_name $name -location [list $x $core_y0] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    dict set extent $name [list $x [expr {$x + $width}]]
    set x [expr {$x + $width}]
    # Pairs open a channel after their west bank; other neighbours abut back to back.
    if {$index in {1 3 5}} { set x [expr {$x + $channel}] }
    incr index
}
set row_end $x
set east_room [expr {$core_x0 + $core_width - $row_end - $halo}]
puts [format "floorplan: macro row %.2f um long, %.2f um free at the east end" [expr {$row_end - $core_x0}] $east_room]
if {$east_room < $sliver} {
    error "floorplan: the core is too narrow for the macro row ($east_room um left east of it)"
}

# Placed as meant
foreach {name orient} $row {
    set inst [dict get $macros $name]
    lassign [dict get $extent $name] left right
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orient || abs([um [$box xMin]] - $left) > 0.001 || abs([um [$box yMin]] - $core_y0) > 0.001} {
        error "floorplan: $name landed at [um [$box xMin]] [um [$box yMin]] [$inst getOrient]"
    }
}

# ------------------------------------------------------------------------------
# Channels
# ------------------------------------------------------------------------------

# Each pair's wrapper cells (registers, clock gate, their buffers) are fenced
# into the channel between its banks, and nothing else may enter it.
set macro_top [expr {$core_y0 + [um [[[dict get $macros u_post_bank_0.u_macro] getMaster] getHeight]]}]
foreach {region west east} {
    post_channel_01  u_post_bank_0  u_post_bank_1
    post_channel_23  u_post_bank_2  u_post_bank_3
    state_channel_01 u_state_bank_0 u_state_bank_1
} {
    set left  [expr {[lindex [dict get $extent $west.u_macro] 1] + $halo}]
    set right [expr {[lindex [dict get $extent $east.u_macro] 0] - $halo}]
    set fence [odb::dbRegion_create $block $region]
    $fence setRegionType EXCLUSIVE
    odb::dbBox_create $fence [dbu $left] [dbu $core_y0] [dbu $right] [dbu $macro_top]
    set group [odb::dbGroup_create $fence $region]
    set members 0
    set member_area 0.0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst isBlock]} continue
        if {[string match "$west.*" $name] || [string match "$east.*" $name]} {
            $group addInst $inst
            incr members
            set member_area [expr {$member_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
        }
    }
    set fill [expr {$member_area / (($right - $left) * ($macro_top - $core_y0))}]
    puts [format "floorplan: %s holds %d cells, %.1f um2, %.0f%% of its area" $region $members $member_area [expr {100 * $fill}]]
    if {$members == 0} { error "floorplan: no wrapper cells found for $region" }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set_io_pin_constraint -region left:*   -pin_names [get_ports soft_*]
set_io_pin_constraint -region right:*  -pin_names [get_ports corr_*]
set_io_pin_constraint -region top:*    -pin_names [get_ports reg_*]
set_io_pin_constraint -region bottom:* -pin_names [get_ports {core_clk core_rst_n cfg_clk cfg_rst_n scan_* test_mode}]

# South pins enter through the row's gaps (the strip, the channels, the east end).
set exclude {}
set span_start ""
foreach {name orient} $row {
    lassign [dict get $extent $name] left right
    if {$span_start eq ""} { set span_start $left }
    if {$name in {u_post_bank_0.u_macro u_post_bank_2.u_macro u_state_bank_0.u_macro}} {
        lappend exclude -exclude [format "bottom:%.3f-%.3f" [expr {$span_start - $halo}] [expr {$right + $halo}]]
        set span_start ""
    } elseif {$name eq "u_state_bank_2.u_macro"} {
        lappend exclude -exclude [format "bottom:%.3f-%.3f" [expr {$span_start - $halo}] [expr {$right + $halo}]]
    }
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks {*}$exclude

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------

# Rows are cut back by the halo around each macro, and pieces narrower than
# the sliver limit are dropped because they could never hold a tap.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_[lindex $vt_tags 0] \
    -endcap_master  TAPCELL_ASAP7_75t_[lindex $vt_tags 0] \
    -halo_width_x $halo -halo_width_y $halo -row_min_width $sliver

write_db $::env(OUTPUT_ODB)
