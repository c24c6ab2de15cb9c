# -----------------------------------------------------------------------------
# pads.tcl : pad ring from the pinout
# -----------------------------------------------------------------------------

# pad lookup by port
proc pad_of_port {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
        error "pads.tcl: no port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] getName]
        }
    }
    error "pads.tcl: port $port has no pad"
}

# supply pads by master and edge suffix (u_pad_vdd_w, u_pad_iovss_n1)
proc supply_pads {edge} {
    set found {}
    foreach kind {Vdd Vss IOVdd IOVss} {
        foreach inst [[ord::get_db_block] getInsts] {
            set name [$inst getName]
            if {[[$inst getMaster] getName] eq "sg13g2_IOPad$kind"
                && [regexp "_${edge}(\[./\]|\$)" $name]} {
                lappend found $name
            }
        }
    }
    return $found
}

# supplies spread evenly, signals between them in pinout order
proc place_edge {row ports supplies} {
    set signals [lmap port $ports { pad_of_port $port }]
    set slots [expr {[llength $signals] + [llength $supplies]}]
    set supply_slots {}
    for {set k 0} {$k < [llength $supplies]} {incr k} {
        lappend supply_slots [expr {int(($k + 0.5) * $slots / [llength $supplies])}]
    }
    set order {}
    for {set slot 0} {$slot < $slots} {incr slot} {
        if {$slot in $supply_slots} {
            set supplies [lassign $supplies pad]
        } else {
            set signals [lassign $signals pad]
        }
        lappend order $pad
    }
    place_pads -row $row {*}$order
}

# -----------------------------------------------------------------------------
# Pad rows
# -----------------------------------------------------------------------------

# 140 um for seal ring and bond pads
make_fake_io_site -name IOLibSite  -width 1   -height 180
make_fake_io_site -name IOLibCSite -width 180 -height 180
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset 140

# -----------------------------------------------------------------------------
# Signal and supply pads
# -----------------------------------------------------------------------------

# west, bottom to top: transmit line, receive line
place_edge IO_WEST {
    tx_data[0] tx_data[1] tx_data[2] tx_data[3] tx_clk
    tx_data[4] tx_data[5] tx_data[6] tx_data[7]
    rx_data[0] rx_data[1] rx_data[2] rx_data[3] rx_clk
    rx_data[4] rx_data[5] rx_data[6] rx_data[7] rx_los
} [supply_pads w]

# east, bottom to top: drop bus, add bus
place_edge IO_EAST {
    drop_data[0] drop_data[1] drop_data[2] drop_data[3] drop_clk
    drop_data[4] drop_data[5] drop_data[6] drop_data[7] drop_spe drop_j1
    add_spe add_j1 add_data[0] add_data[1] add_data[2] add_data[3] add_clk
    add_data[4] add_data[5] add_data[6] add_data[7]
} [supply_pads e]

# south, left to right: alarms, host port, clock and reset, test
place_edge IO_SOUTH {
    alarm_rx alarm_core irq_n spi_miso spi_mosi spi_cs_n spi_sclk
    core_clk rst_n test_mode scan_en bist_mode bist_done bist_fail
} [supply_pads s]

# north: supplies only
place_edge IO_NORTH {} [concat [supply_pads n0] [supply_pads n1]]

place_corners sg13g2_Corner

# -----------------------------------------------------------------------------
# Fillers, pad ring supplies and bond pads
# -----------------------------------------------------------------------------

# Some supply pads break the kit's rules where they abut another pad. Every
# pad has a gap of at least 1 um on each side, which gets an I/O filler.
set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
place_io_fill -row IO_NORTH {*}$fillers
place_io_fill -row IO_EAST  {*}$fillers
place_io_fill -row IO_SOUTH {*}$fillers
place_io_fill -row IO_WEST  {*}$fillers

add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
connect_by_abutment

place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} [get_cells -filter {ref_name =~ sg13g2_IOPad*} *]

remove_io_rows
