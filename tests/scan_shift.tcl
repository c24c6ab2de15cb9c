# -----------------------------------------------------------------------------
# scan_shift.tcl : placed netlist and capture table for scan shift
# -----------------------------------------------------------------------------

set results $::env(SCAN_RESULTS)
set work    $::env(SCAN_WORK)

set ::env(NETLIST_DATABASE) $::env(SCAN_DATABASE)
set ::env(NETLIST_FILE)     $work/tohp_place.v
source [file join [file dirname [info script]] gate_netlist.tcl]
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Chains from the listing
# -----------------------------------------------------------------------------

set lengths [lrepeat 8 0]
set position_of [dict create]
set listing [open $results/scan_chains.txt]
foreach line [split [read $listing] \n] {
    if {[regexp {^(\d+) (\d+) \S+ (\S+)$} $line -> chain position name]} {
        dict set position_of $name [list $chain $position]
        lset lengths $chain [expr {$position + 1}]
    }
}
close $listing

set file [open $work/chain_lengths.hex w]
foreach length $lengths {
    puts $file [format %04x $length]
}
close $file

# -----------------------------------------------------------------------------
# Capture table
# -----------------------------------------------------------------------------

# What each flop captures from the loaded pattern, where that is known without
# logic: a tie cell, or another scan flop's output through buffers only.
#   0 unknown   1 zero   2 one   3 copy of chain and position in the low bits
proc capture_source {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_tielo* $master]} {
            return 0x1000000
        } elseif {[string match sg13g2_tiehi* $master]} {
            return 0x2000000
        } elseif {[dict exists $::position_of [$inst getName]]} {
            lassign [dict get $::position_of [$inst getName]] chain position
            return [expr {0x3000000 | ($chain << 16) | $position}]
        } elseif {[string match sg13g2_buf* $master]} {
            return [capture_source [[$inst findITerm A] getNet]]
        }
    }
    return 0
}

set table [lrepeat [expr {8 * 2048}] 0]
set known 0
dict for {name place} $position_of {
    lassign $place chain position
    set data [[[$block findInst $name] findITerm D] getNet]
    set source [expr {$data eq "NULL" ? 0 : [capture_source $data]}]
    lset table [expr {$chain * 2048 + $position}] $source
    if {$source} {
        incr known
    }
}
set file [open $work/capture_table.hex w]
foreach entry $table {
    puts $file [format %07x $entry]
}
close $file
puts "scan_shift: chain lengths $lengths, $known flops with a known capture"
