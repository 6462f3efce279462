# ------------------------------------------------------------------------------
# check_vt_share.tcl: SLVT share of the standard cells
# ------------------------------------------------------------------------------
#
# openroad -no_init -exit scripts/check_vt_share.tcl, with INPUT_ODB in the
# environment. The limit is in the Design Specification, section 9 (Budgets).

set limit_pct 35.0

if {![info exists ::env(INPUT_ODB)] || ![file exists $::env(INPUT_ODB)]} {
    puts "FAIL vt share: no database given in INPUT_ODB"
    exit 1
}
read_db $::env(INPUT_ODB)

# Cell census
# Fill, decap and tap cells (LEF classes CORE SPACER and CORE WELLTAP) hold no
# logic and are all LVT or RVT, so they are counted apart. Tie cells count as
# logic. Macros are left out.
set counts [dict create logic 0 logic_slvt 0 physical 0 physical_slvt 0]
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[string match BLOCK* $type]} continue
    if {![string match CORE* $type] || ![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        lappend unknown "[$inst getName] ([$master getName], $type)"
        continue
    }
    set group [expr {$type in {CORE_SPACER CORE_WELLTAP} ? "physical" : "logic"}]
    dict incr counts $group
    if {$flavour eq "SL"} { dict incr counts ${group}_slvt }
}

# Figures
set logic [dict get $counts logic]
set logic_slvt [dict get $counts logic_slvt]
set all [expr {$logic + [dict get $counts physical]}]
set all_slvt [expr {$logic_slvt + [dict get $counts physical_slvt]}]
puts "vt share: $::env(INPUT_ODB), written [clock format [file mtime $::env(INPUT_ODB)] -format {%Y-%m-%d %H:%M} -gmt 1] UTC"
if {$logic} {
    set share [expr {100.0 * $logic_slvt / $logic}]
    puts [format "vt share: logic cells (fill, decap and tap apart)  %6d SLVT of %6d  %5.1f%%" $logic_slvt $logic $share]
    puts [format "vt share: every standard cell                     %6d SLVT of %6d  %5.1f%%" $all_slvt $all \
        [expr {100.0 * $all_slvt / $all}]]
}

# Verdict
if {[llength $unknown]} {
    puts "FAIL vt share: [llength $unknown] cells of no known flavour, first [lindex $unknown 0]"
    exit 1
}
if {!$logic} {
    puts "FAIL vt share: no standard cells in the database"
    exit 1
}
if {$share > $limit_pct} {
    puts [format "FAIL vt share: %.1f%% of the logic cells are SLVT, limit %.0f%%" $share $limit_pct]
    exit 1
}
puts [format "PASS vt share: %.1f%% of the logic cells are SLVT, limit %.0f%%" $share $limit_pct]
