# ------------------------------------------------------------------------------
# check_floorplan.tcl: floorplan and scan targets of gldpc_decoder
# ------------------------------------------------------------------------------
#
# openroad -no_init -exit scripts/check_floorplan.tcl, with FLOORPLAN_ODB,
# PLACED_ODB, MIN_ROUTING_LAYER and MAX_ROUTING_LAYER in the environment.

# Targets
set utilization_target  53.0
set utilization_margin  2.0
set halo                2.0
set sliver              14.0
set channel             20.0
set layer_range         {M1 M7}
set supply_pin_layer    M9
set pin_edges {
    soft_       west
    corr_       east
    reg_        north
    core_clk    south
    core_rst_n  south
    cfg_clk     south
    cfg_rst_n   south
    scan_       south
    test_mode   south
}
set row_order {
    u_llr_table.u_sram.u_macro R0
    u_post_bank_0.u_macro      MY
    u_post_bank_1.u_macro      R0
    u_post_bank_2.u_macro      MY
    u_post_bank_3.u_macro      R0
    u_state_bank_0.u_macro     MY
    u_state_bank_1.u_macro     R0
    u_state_bank_2.u_macro     MY
}
set fences {
    post_channel_01  {u_post_bank_0 u_post_bank_1}
    post_channel_23  {u_post_bank_2 u_post_bank_3}
    state_channel_01 {u_state_bank_0 u_state_bank_1}
}

set failures 0
set passes 0
proc result {item problems} {
    if {[llength $problems]} {
        incr ::failures
        puts "FAIL $item: [lindex $problems 0][expr {[llength $problems] > 1 ? " (and [expr {[llength $problems] - 1}] more)" : ""}]"
    } else {
        incr ::passes
        puts "PASS $item"
    }
}

proc open_db {path} {
    if {![file exists $path]} { error "check_floorplan: no database $path" }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return $db
}

proc um {block value} { return [expr {double($value) / [$block getDbUnitsPerMicron]}] }

proc area_um2 {block box} {
    return [expr {[um $block [expr {[$box xMax] - [$box xMin]}]] * [um $block [expr {[$box yMax] - [$box yMin]}]]}]
}

# ------------------------------------------------------------------------------
# Items judged on either database
# ------------------------------------------------------------------------------

proc check_pins {label block} {
    global pin_edges supply_pin_layer layer_range
    set die [$block getDieArea]
    set macro_spans {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macro_spans [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]] }
    }
    set top_index [[[$block getTech] findLayer [lindex $layer_range 1]] getRoutingLevel]
    set problems {}
    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set signal [expr {[$bterm getSigType] ni {POWER GROUND}}]
        set edge ""
        foreach {prefix side} $pin_edges {
            if {[string match $prefix* $name]} { set edge $side; break }
        }
        if {$signal && $edge eq ""} { lappend problems "$name has no planned edge"; continue }
        set pins [$bterm getBPins]
        if {![llength $pins]} { lappend problems "$name has no pin shape"; continue }
        foreach bpin $pins {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {!$signal} {
                    if {[$layer getName] ne $supply_pin_layer} { lappend problems "$name has a pin on [$layer getName]" }
                    continue
                }
                incr count
                if {[$layer getRoutingLevel] > $top_index} { lappend problems "$name is on [$layer getName]" }
                set at [dict create \
                    west  [expr {[$box xMin] == [$die xMin]}] \
                    east  [expr {[$box xMax] == [$die xMax]}] \
                    south [expr {[$box yMin] == [$die yMin]}] \
                    north [expr {[$box yMax] == [$die yMax]}]]
                if {![dict get $at $edge]} {
                    set actual [lmap side {west east south north} { expr {[dict get $at $side] ? $side : [continue]} }]
                    lappend problems "$name is on the [expr {[llength $actual] ? [join $actual /] : "inner"}] edge, planned $edge"
                }
                # South pins come in through the gaps of the macro row.
                if {$edge eq "south"} {
                    foreach span $macro_spans {
                        lassign $span left right
                        if {[$box xMax] > $left && [$box xMin] < $right} { lappend problems "$name lies under a macro" }
                    }
                }
            }
        }
    }
    if {!$count} { lappend problems "no signal pins" }
    result "$label pins" $problems
}

proc check_macros {label block} {
    global row_order halo
    set core [$block getCoreArea]
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend found [list [[$inst getBBox] xMin] $inst] }
    }
    set problems {}
    if {[llength $found] != [llength $row_order] / 2} { lappend problems "[llength $found] macros, the plan has [expr {[llength $row_order] / 2}]" }
    set index 0
    set previous_right ""
    foreach entry [lsort -integer -index 0 $found] {
        set inst [lindex $entry 1]
        set name [$inst getName]
        lassign [lrange $row_order [expr {2 * $index}] [expr {2 * $index + 1}]] planned_name planned_orient
        incr index
        if {$name ne $planned_name} { lappend problems "position $index holds $name, planned $planned_name" }
        if {[$inst getOrient] ne $planned_orient} { lappend problems "$name is [$inst getOrient], planned $planned_orient" }
        set box [$inst getBBox]
        if {[$box yMin] != [$core yMin]} { lappend problems "$name stands [um $block [expr {[$box yMin] - [$core yMin]}]] um above the core's south edge" }
        if {$previous_right ne "" && [$box xMin] < $previous_right} { lappend problems "$name overlaps its west neighbour" }
        set previous_right [$box xMax]
    }
    result "$label macro row" $problems
}

proc check_keepouts {label block} {
    global halo sliver
    set margin [expr {round($halo * [$block getDbUnitsPerMicron]) - 1}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend boxes [$inst getName] [$inst getBBox] }
    }
    set problems {}
    set rows 0
    foreach row [$block getRows] {
        incr rows
        set box [$row getBBox]
        set width [um $block [expr {[$box xMax] - [$box xMin]}]]
        if {$width < $sliver} { lappend problems "row [$row getName] is [format %.2f $width] um wide" }
        foreach {name macro} $boxes {
            if {[$box xMin] < [$macro xMax] + $margin && [$macro xMin] - $margin < [$box xMax] &&
                [$box yMin] < [$macro yMax] + $margin && [$macro yMin] - $margin < [$box yMax]} {
                lappend problems "row [$row getName] is within $halo um of $name"
            }
        }
    }
    if {!$rows} { lappend problems "no rows" }
    result "$label keep-outs and slivers" $problems
}

proc check_fences {label block} {
    global fences channel
    set problems {}
    set bank_region {}
    set boxes {}
    set members {}
    foreach {region_name banks} $fences {
        set region [$block findRegion $region_name]
        if {$region eq "NULL"} { lappend problems "no region $region_name"; continue }
        if {[$region getRegionType] ne "EXCLUSIVE"} { lappend problems "$region_name is [$region getRegionType]" }
        set box [lindex [$region getBoundaries] 0]
        set west [[$block findInst [lindex $banks 0].u_macro] getBBox]
        set east [[$block findInst [lindex $banks 1].u_macro] getBBox]
        set gap [um $block [expr {[$east xMin] - [$west xMax]}]]
        if {abs($gap - $channel) > 0.06} { lappend problems "[lindex $banks 0] and [lindex $banks 1] stand [format %.2f $gap] um apart" }
        if {[$box xMin] < [$west xMax] || [$box xMax] > [$east xMin]} { lappend problems "$region_name reaches over a bank" }
        foreach bank $banks { dict set bank_region $bank $region_name }
        dict set boxes $region_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set count 0
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] { dict set members [$inst getName] $region_name; incr count }
        }
        if {!$count} { lappend problems "$region_name is empty" }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set name [$inst getName]
        set wrapper_region ""
        if {[regexp {^(u_(post|state)_bank_[0-9])\.} $name -> bank] && [dict exists $bank_region $bank]} {
            set wrapper_region [dict get $bank_region $bank]
        }
        set region [expr {[dict exists $members $name] ? [dict get $members $name] : ""}]
        if {$wrapper_region ne "" && $region ne $wrapper_region} { lappend problems "$name is not in $wrapper_region" }
        # Repair buffers and scan ties may join a fence; no other cell may.
        if {$region ne "" && $wrapper_region eq "" && ![regexp {^(BUF|INV|HB|TIE)} [$master getName]]} {
            lappend problems "$name ([$master getName]) does not belong to $region"
        }
        if {![$inst isPlaced] || [$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} continue
        set cell [$inst getBBox]
        dict for {fence bounds} $boxes {
            lassign $bounds x0 y0 x1 y1
            set inside [expr {[$cell xMin] >= $x0 && [$cell xMax] <= $x1 && [$cell yMin] >= $y0 && [$cell yMax] <= $y1}]
            set overlapping [expr {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1}]
            if {$region eq $fence && !$inside} { lappend problems "$name lies outside $fence" }
            if {$region ne $fence && $overlapping} { lappend problems "$name lies inside $fence" }
        }
    }
    result "$label channels" $problems
}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set floorplan [[[open_db $::env(FLOORPLAN_ODB)] getChip] getBlock]
set core_area [area_um2 $floorplan [$floorplan getCoreArea]]
set used 0.0
foreach inst [$floorplan getInsts] { set used [expr {$used + [area_um2 $floorplan [$inst getBBox]]}] }
set utilization [expr {100.0 * $used / $core_area}]
result [format "floorplan utilization %.1f%%" $utilization] \
    [expr {abs($utilization - $utilization_target) > $utilization_margin ? [list "planned $utilization_target +- $utilization_margin %"] : {}}]

set die [$floorplan getDieArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
check_pins floorplan $floorplan
check_macros floorplan $floorplan
check_keepouts floorplan $floorplan
check_fences floorplan $floorplan

# ------------------------------------------------------------------------------
# Placed design
# ------------------------------------------------------------------------------

set placed [[[open_db $::env(PLACED_ODB)] getChip] getBlock]
check_pins placed $placed
check_macros placed $placed
check_fences placed $placed

# Every flop a scan flop, SE from scan_enable through buffers only, SI driven
set scan_enable_net [[$placed findBTerm scan_enable] getNet]
set problems {}
set flops 0
set enable_nets {}
foreach inst [$placed getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} continue
    incr flops
    if {![regexp {^SDF} $master]} { lappend problems "[$inst getName] is a $master"; continue }
    set net [[$inst findITerm SE] getNet]
    set start $net
    if {![dict exists $enable_nets $start]} {
        # Repair strings long-wire buffers one after another, so the walk
        # allows many; a walk that runs out says so rather than passing.
        set hops 0
        while {$net ne "NULL" && $net ne $scan_enable_net && [incr hops] <= 1000} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} { set net NULL; break }
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {$net eq $scan_enable_net} {
            dict set enable_nets $start ok
        } elseif {$hops > 1000} {
            dict set enable_nets $start "is more than 1000 buffers from scan_enable"
        } else {
            dict set enable_nets $start "does not come from scan_enable"
        }
    }
    set verdict [dict get $enable_nets $start]
    if {$verdict ne "ok"} { lappend problems "[$inst getName]/SE $verdict" }
    set si [[$inst findITerm SI] getNet]
    if {$si eq "NULL" || [llength [$si getITerms]] < 2} { lappend problems "[$inst getName]/SI is not driven" }
}
if {!$flops} { lappend problems "no flops found" }
result "placed scan flops ($flops)" $problems

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------

set tech [[open_db $::env(FLOORPLAN_ODB)] getTech]
set problems {}
set lowest [[$tech findLayer [lindex $layer_range 0]] getRoutingLevel]
set highest [[$tech findLayer [lindex $layer_range 1]] getRoutingLevel]
foreach variable {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![info exists ::env($variable)]} { lappend problems "$variable is not set"; continue }
    set layer [$tech findLayer $::env($variable)]
    if {$layer eq "NULL"} { lappend problems "$variable names no layer"; continue }
    set level [$layer getRoutingLevel]
    if {$level < $lowest || $level > $highest} { lappend problems "$variable is $::env($variable), outside [join $layer_range -]" }
}
result "routing layers" $problems

puts "check_floorplan: $passes passed, $failures failed"
if {$failures} { exit 1 }
