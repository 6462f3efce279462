# ------------------------------------------------------------------------------
# place.tcl: scan pins, port buffers, repair and legalization
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
read_views 0
read_db $::env(INPUT_ODB)
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]
set_parasitics
set_flow_dont_use
# Synthesis keeps scan flops out (DONT_USE_CELLS); from here on every flop is
# one, and repair may size it. A read register that drives a long wire from
# its macro channel gains about 60 ps from x1 to x4.
unset_dont_use [get_lib_cells {SDFHx2_* SDFHx3_* SDFHx4_*}]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Channel cells
# ------------------------------------------------------------------------------

# Each fenced cell starts at the mean of the pins it connects to (SRAM pins and
# placed cells outside, nets of up to 64 pins), kept inside its channel.
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            set sum_x 0.0
            set sum_y 0.0
            set pins 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getITermCount] > 64} continue
                foreach other [$net getITerms] {
                    set owner [$other getInst]
                    if {$owner eq $inst || [$owner getGroup] eq $group} continue
                    set pin [$other getBBox]
                    set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
                    set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
                    incr pins
                }
            }
            if {!$pins} continue
            set width  [[$inst getMaster] getWidth]
            set height [[$inst getMaster] getHeight]
            set x [expr {round($sum_x / $pins)}]
            set y [expr {round($sum_y / $pins)}]
            $inst setLocation [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}] [expr {min(max($y, [$box yMin]), [$box yMax] - $height)}]
        }
    }
}

# ------------------------------------------------------------------------------
# Scan enable and scan inputs
# ------------------------------------------------------------------------------

set scan_enable [[$block findBTerm scan_enable] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_enable]
    [$block findBTerm scan_enable] connect $scan_enable
}
foreach inst [$block getInsts] {
    set se [$inst findITerm SE]
    if {$se ne "NULL" && [$se getNet] eq "NULL" && [regexp {^SDF} [[$inst getMaster] getName]]} { $se connect $scan_enable }
}

# One tie cell serves the scan flops of a 6 um bin within one region. The scan
# stitching stage later removes the ties.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_[lindex $vt_tags 0]]
set bin [expr {round(6.0 * $dbu)}]
set ties {}
foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [$si getNet] ne "NULL"} continue
    lassign [$inst getLocation] x y
    set group [$inst getGroup]
    set key [list [expr {$x / $bin}] [expr {$y / $bin}] [expr {$group eq "NULL" ? "" : [$group getName]}]]
    if {![dict exists $ties $key]} {
        set index [dict size $ties]
        set tie [odb::dbInst_create $block $tie_master scan_tie_$index]
        set net [odb::dbNet_create $block scan_tie_net_$index]
        [$tie findITerm L] connect $net
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        if {$group ne "NULL"} { $group addInst $tie }
        dict set ties $key $net
    }
    $si connect [dict get $ties $key]
}
puts "place: [dict size $ties] scan ties"

# ------------------------------------------------------------------------------
# Port buffers, repair and legalization
# ------------------------------------------------------------------------------

# buffer_ports passes over inputs under case analysis, so scan_enable and
# test_mode get theirs by hand.
buffer_ports -inputs -outputs
set port_buffer BUFx4_ASAP7_75t_[lindex $vt_tags 0]
foreach port {scan_enable test_mode} {
    set net [[$block findBTerm $port] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]]} {
        insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -buffer_name ${port}_input
    }
}

# Buffers that serve only one channel's cells join its fence; the rest stay out.
proc fence_buffers {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        set groups {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getITermCount] > 64} continue
            foreach other [$net getITerms] {
                set owner [$other getInst]
                if {$owner eq $inst} continue
                set group [$owner getGroup]
                dict set groups [expr {$group eq "NULL" ? "" : [$group getName]}] $group
            }
        }
        if {[dict size $groups] == 1 && [lindex [dict keys $groups] 0] ne ""} {
            [lindex [dict values $groups] 0] addInst $inst
        }
    }
}

# repair_design passes over nets held constant by case analysis, and the scan
# enable and test mode nets reach every flop and clock gate: free both while it
# runs.
unset_case_analysis [get_ports {scan_enable test_mode}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_enable test_mode}]
fence_buffers
# Long-wire buffers can land over the macro row, up to 60 um from a legal row.
detailed_placement -max_displacement {100 100}

# Timing repair on legal positions, then legalization of its changes
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -skip_pin_swap -repair_tns 20
fence_buffers
detailed_placement -max_displacement {100 100}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $::env(OUTPUT_ODB)
