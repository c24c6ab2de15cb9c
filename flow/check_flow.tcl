# -----------------------------------------------------------------------------
# check_flow.tcl : constraints, macros and supplies of the placed design
# -----------------------------------------------------------------------------

set failures 0
proc fail {message} {
    incr ::failures
    puts "FAIL $message"
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Constraints as written
# -----------------------------------------------------------------------------

# A pattern that matches nothing drops its part of a constraint with only a
# warning, so each pattern of the SDC is tried on its own.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $queries {
    rename $command unchecked_$command
    proc $command {args} [string map [list COMMAND $command] {
        if {"-of_objects" ni $args} {
            foreach pattern [lindex $args end] {
                if {![llength [unchecked_COMMAND -quiet {*}[lrange $args 0 end-1] $pattern]]} {
                    fail "COMMAND $pattern matches nothing"
                }
            }
        }
        return [unchecked_COMMAND {*}$args]
    }]
}
read_sdc $::env(SDC_FILE)
foreach command $queries {
    rename $command {}
    rename unchecked_$command $command
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Unconstrained endpoints
# -----------------------------------------------------------------------------

# check_setup also lists the forwarded clock ports, scan inputs that wait for
# the chains, and endpoints that only a set_max_delay bounds.
set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend sources [get_full_name $source]
    }
}

utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set listing [utl::redirectStringEnd]

set unconstrained {}
foreach line [split $listing "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name] || $name in $sources} {
        continue
    }
    set endpoint [get_ports -quiet $name]
    if {![llength $endpoint]} {
        set endpoint [get_pins -quiet $name]
        if {[[sta::sta_to_db_pin $endpoint] getNet] eq "NULL"} {
            continue
        }
    }
    if {![llength [find_timing_paths -to $endpoint -path_delay max]]} {
        lappend unconstrained $name
    }
}
if {[llength $unconstrained]} {
    fail "[llength $unconstrained] unconstrained endpoints, first [lindex $unconstrained 0]"
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set core {}
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 8} {
    fail "[llength $macros] macros, eight planned"
}

set core [$block getCoreArea]
foreach macro $macros {
    set name [$macro getName]
    set box  [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED}} {
        fail "$name is [$macro getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name reaches outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "$name is off the [ord::dbu_to_microns $grid] um manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "$name overlaps [$other getName]"
        }
    }
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax]
            && [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
            fail "$name lies over row [$row getName]"
            break
        }
    }
}

if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $loose]} {
    fail "[llength $loose] supply pins not on a supply net, first [lindex $loose 0]"
}

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "$net grid: $message"
    }
}

# -----------------------------------------------------------------------------
# Setup at the slow corner
# -----------------------------------------------------------------------------

# WNS and TNS by capture clock and for set_max_delay
set worst [dict create]
set total [dict create]
set count [dict create]
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1] {
    set group [expr {[$path_end is_path_delay] ? "max_delay" : [get_name [$path_end target_clk]]}]
    set slack [expr {[$path_end slack] * 1e9}]
    if {![dict exists $worst $group]} {
        dict set worst $group $slack
        dict set total $group 0.0
        dict set count $group 0
    }
    dict set worst $group [expr {min($slack, [dict get $worst $group])}]
    if {$slack < 0} {
        dict set total $group [expr {[dict get $total $group] + $slack}]
        dict incr count $group
    }
}
puts [format "%-10s %9s %10s %9s" group "WNS (ns)" "TNS (ns)" failing]
dict for {group slack} $worst {
    puts [format "%-10s %9.3f %10.3f %9d" $group $slack [dict get $total $group] [dict get $count $group]]
}

if {$failures} {
    puts "check_flow: $failures failures"
    exit 1
}
puts "check_flow: passed"
