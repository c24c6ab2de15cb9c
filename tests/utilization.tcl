# -----------------------------------------------------------------------------
# utilization.tcl : square core and utilization of a database
# -----------------------------------------------------------------------------

# The target is 52%.
set utilization_low  51.0
set utilization_high 53.0

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

set failures {}

proc grouped {value decimals} {
    regexp {^(-?\d+)(\.\d+)?$} [format "%.${decimals}f" $value] -> whole fraction
    while {[regsub {^(-?\d+)(\d{3})} $whole {\1,\2} whole]} {}
    return $whole$fraction
}

# -----------------------------------------------------------------------------
# Core and die
# -----------------------------------------------------------------------------

set core        [$block getCoreArea]
set core_width  [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set die         [$block getDieArea]
set die_width   [ord::dbu_to_microns [$die dx]]
set die_height  [ord::dbu_to_microns [$die dy]]

set rows [$block getRows]
if {![llength $rows]} {
    puts "UTILIZATION FAIL no rows in $::env(CHECK_ODB)"
    exit 1
}
set row_height [ord::dbu_to_microns [[[lindex $rows 0] getSite] getHeight]]

if {abs($core_width - $core_height) > $row_height} {
    lappend failures [format "core %s x %s um is not square within one row (%.2f um)" \
        [grouped $core_width 2] [grouped $core_height 2] $row_height]
}

# -----------------------------------------------------------------------------
# Cells and macros
# -----------------------------------------------------------------------------

proc area_of {inst} {
    set master [$inst getMaster]
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set cell_count   0
set cell_area    0.0
set spare_count  0
set spare_area   0.0
set macro_count  0
set macro_area   0.0
set unplaced     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isBlock]} {
        incr macro_count
        set macro_area [expr {$macro_area + [area_of $inst]}]
        continue
    }
    if {![string match CORE* [$master getType]] || [$master getType] eq "CORE_SPACER"
        || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
        continue
    }
    if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + [area_of $inst]}]
    if {[string match spare_* [$inst getName]]} {
        incr spare_count
        set spare_area [expr {$spare_area + [area_of $inst]}]
    }
}
if {[llength $unplaced]} {
    lappend failures "[grouped [llength $unplaced] 0] standard cells not placed, first [lindex $unplaced 0]"
}
if {!$cell_count} {
    lappend failures "no placed standard cells"
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

puts "utilization: [grouped $cell_count 0] standard cells of [grouped $cell_area 0] um2, fill and decap excluded"
puts "utilization: [grouped [expr {$cell_count - $spare_count}] 0] cells of [grouped [expr {$cell_area - $spare_area}] 0] um2\
    without [grouped $spare_count 0] spare cells of [grouped $spare_area 0] um2"
puts "utilization: [grouped $macro_count 0] macros of [grouped $macro_area 0] um2 in a core of\
    [grouped [expr {$core_width * $core_height}] 0] um2"
if {$utilization < $utilization_low || $utilization > $utilization_high} {
    lappend failures [format "utilization %.1f%% outside %.0f to %.0f%%" $utilization $utilization_low $utilization_high]
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

set figures [format "%.1f%% core %s x %s um die %s x %s um" $utilization \
    [grouped $core_width 2] [grouped $core_height 2] [grouped $die_width 0] [grouped $die_height 0]]
if {[llength $failures]} {
    puts "UTILIZATION FAIL $figures: [join $failures {; }]"
    exit 1
}
puts "UTILIZATION PASS $figures"
