# ------------------------------------------------------------------------------
# global_place.tcl: scan flops and timing-driven global placement
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
read_views 0
read_db $::env(INPUT_ODB)
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]
set_parasitics
set_flow_dont_use

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

# Every DFFHQNx<n> becomes SDFHx<n> (DFFLQNx<n> becomes SDFLx<n>) of the same
# threshold flavour. The pins differ, so each flop is rebuilt under its own
# name and joins its old group. SE and SI are connected after global placement:
# a scan_enable net with one pin per flop pulls the whole design into a heap
# and stalls the placer's spreading.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive flavour]} continue
    set scan_master [$db findMaster SDF${edge}x${drive}_${flavour}]
    if {$scan_master eq "NULL"} { error "place: no scan twin for $master_name" }
    set name  [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach term {CLK D QN} { dict set nets $term [[$inst findITerm $term] getNet] }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {term net} $nets { [$scan_flop findITerm $term] connect $net }
    if {$group ne "NULL"} { $group addInst $scan_flop }
    incr swapped
}
puts "place: $swapped flops replaced by scan flops"

# Remaining plain flops would leave holes in the chains.
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} { error "place: [$inst getName] ([[$inst getMaster] getName]) has no scan twin" }
}

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# The placer diverges once a small fence converges ahead of the rest (GPL-0323
# at about 0.4 overflow). So the fences are lifted and the channels blocked for
# global placement, and the fences come back afterwards. The channel cells are
# placed in place.tcl.
set fences {}
set blockages {}
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set members {}
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] { lappend members $inst; $group removeInst $inst }
        odb::dbGroup_destroy $group
    }
    dict set fences [$region getName] [list [$region getRegionType] $bounds $members]
    odb::dbRegion_destroy $region
    lappend blockages [odb::dbBlockage_create $block {*}$bounds]
}

global_placement -timing_driven -density $::env(PLACE_DENSITY)

foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
dict for {name fence} $fences {
    lassign $fence type bounds members
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    odb::dbBox_create $region {*}$bounds
    set group [odb::dbGroup_create $region $name]
    foreach inst $members { $group addInst $inst }
}

write_db $::env(OUTPUT_ODB)
