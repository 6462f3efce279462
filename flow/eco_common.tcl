# ------------------------------------------------------------------------------
# eco_common.tcl: what changed in an ECO, and legalization around it
# ------------------------------------------------------------------------------

# A master's name without its Vt: the kit's LVT, RVT and SLVT cells share
# their layout, so a swap between them changes no wire.
proc footprint {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {} name
    return $name
}

# Each net's pins, with their cells' places and footprints, to find what changed
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set items {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend items "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [footprint [$inst getMaster]] [$inst getOrient]"
        }
        dict set pins [$net getName] [lsort $items]
    }
    return $pins
}

# Every net whose pins changed or moved since net_pins gave before loses its
# wires, which marks it for routing. Returns the number of such nets.
proc destroy_changed_wires {before} {
    set block [ord::get_db_block]
    set count 0
    dict for {name items} [net_pins] {
        if {[dict exists $before $name] && [dict get $before $name] eq $items} continue
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr count
    }
    return $count
}

# Signal nets with two or more pins and no wire: the ones an ECO changed
proc count_open_nets {} {
    set open 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { incr open }
    }
    return $open
}

proc on_clock_net {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

# Placed cells whose master and place are those of the snapshot (a dict of
# name to "master x y") become LOCKED, so that legalization moves only new
# and resized cells. Returns the cells held.
proc hold_unchanged_cells {snapshot} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {![dict exists $snapshot $name]} continue
        if {[dict get $snapshot $name] ne "[[$inst getMaster] getName] [$inst getLocation]"} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    return $held
}

# Held cells within reach (um, in x and in y) of a new or resized cell may
# move again, unless they are on a clock net. Returns their number.
proc free_cells_beside_new {reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set bin [expr {10 * $dbu}]
    set reach [expr {$reach * $dbu}]
    set buckets {}
    set new_cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set status [$inst getPlacementStatus]
        if {$status eq "PLACED"} { lappend new_cells $inst; continue }
        if {$status ne "LOCKED"} continue
        lassign [$inst getLocation] x y
        dict lappend buckets "[expr {$x / $bin}] [expr {$y / $bin}]" $inst
    }
    set freed 0
    foreach inst $new_cells {
        lassign [$inst getLocation] x y
        set bx [expr {$x / $bin}]
        set by [expr {$y / $bin}]
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key "[expr {$bx + $dx}] [expr {$by + $dy}]"
                if {![dict exists $buckets $key]} continue
                foreach other [dict get $buckets $key] {
                    if {[$other getPlacementStatus] ne "LOCKED"} continue
                    lassign [$other getLocation] ox oy
                    if {abs($ox - $x) > $reach || abs($oy - $y) > $reach} continue
                    if {[[$other getMaster] getType] ne "CORE" || [on_clock_net $other]} continue
                    $other setPlacementStatus PLACED
                    incr freed
                }
            }
        }
    }
    return $freed
}

# Cells of the old layout that stand beside a new, moved or resized cell (on
# the same row within reach um of its sides, or on the rows above and below
# it) lose the wires of their signal nets other than clock nets, so that the
# router finds their pins' access again. It was meant to spare the router's
# stops on DRT-1231 (a pin without access point), three of them in the
# first try of run eco-fix-2. It does not: none of the four pins named there
# had a changed cell within 3 um, and the second try stopped on one of them
# (u_cdc.cfg_response[16]/SE) all the same. Returns the number of nets.
proc destroy_neighbour_wires {snapshot reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($reach * $dbu)}]
    set bin [expr {10 * $dbu}]
    set buckets {}
    set changed {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set name [$inst getName]
        set box [$inst getBBox]
        set item [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne "[$master getName] [$inst getLocation]"} {
            lappend changed $item
        } else {
            dict lappend buckets "[expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]" $item
        }
    }
    set nets {}
    foreach item $changed {
        lassign $item inst x0 y0 x1 y1
        set bx [expr {$x0 / $bin}]
        set by [expr {$y0 / $bin}]
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key "[expr {$bx + $dx}] [expr {$by + $dy}]"
                if {![dict exists $buckets $key]} continue
                foreach other [dict get $buckets $key] {
                    lassign $other cell ox0 oy0 ox1 oy1
                    if {$ox0 > $x1 + $reach || $ox1 < $x0 - $reach || $oy0 > $y1 || $oy1 < $y0} continue
                    foreach iterm [$cell getITerms] {
                        set net [$iterm getNet]
                        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                        dict set nets [$net getName] $net
                    }
                }
            }
        }
    }
    set count 0
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        odb::dbWire_destroy $wire
        incr count
    }
    return $count
}

# The buffer driving each clock net with a register, gate or SRAM clock pin
# whose slew (the worst corner) is over the limit (ps) goes one size up. The
# swap is made in the database (replace_cell stopped on EST-0104 after the
# port register pull), so the caller estimates again.
proc upsize_slow_clock_drivers {limit prefix} {
    set sizes {BUFx4f BUFx8 BUFx12f}
    set drivers {}
    foreach pin [get_pins -hierarchical */CLK] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $limit} continue
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {[llength $driver] != 1} continue
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        if {[dict exists $drivers $name]} continue
        dict set drivers $name [list $cell [get_full_name $pin] $slew]
    }
    set count 0
    dict for {name item} $drivers {
        lassign $item cell pin slew
        set ref [get_property $cell ref_name]
        if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(L|R|SL)$} $ref -> size vt]} {
            puts "$prefix: $pin at $slew ps, driven by $name ($ref), left as it is"
            continue
        }
        set index [lsearch -exact $sizes $size]
        if {$index < 0 || $index == [llength $sizes] - 1} {
            puts "$prefix: $pin at $slew ps, driven by $name ($ref), left as it is"
            continue
        }
        set new [lindex $sizes [expr {$index + 1}]]_ASAP7_75t_$vt
        set master [[ord::get_db] findMaster $new]
        if {$master eq "NULL"} { error "$prefix: no master $new" }
        [sta::sta_to_db_inst $cell] swapMaster $master
        puts "$prefix: $pin at $slew ps: $name from $ref to $new"
        incr count
    }
    return $count
}
