# -----------------------------------------------------------------------------
# macros.tcl : SRAM placement along the data flow
# -----------------------------------------------------------------------------

# macro lookup by master and wrapper name
proc find_macro {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]
            && [regexp "(^|\[._/\])${name}(\[./\]|\$)" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macros.tcl: [llength $found] macros match $name"
    }
    return [lindex $found 0]
}

foreach name {imem0 imem1 rf0 rf1 dmem0 dmem1 ohb_rx ohb_tx} {
    set macro($name) [find_macro $name]
}

set core        [[ord::get_db_block] getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_top    [ord::dbu_to_microns [$core yMax]]

set imem_width  [ord::dbu_to_microns [[$macro(imem0) getMaster] getWidth]]
set imem_height [ord::dbu_to_microns [[$macro(imem0) getMaster] getHeight]]
set rf_width    [ord::dbu_to_microns [[$macro(rf0) getMaster] getWidth]]
set rf_height   [ord::dbu_to_microns [[$macro(rf0) getMaster] getHeight]]

# -----------------------------------------------------------------------------
# Processor block, north-west
# -----------------------------------------------------------------------------

# rows around the pipeline channel
set site_width      0.48
set pinless_gap     30.0
set pipeline_height 220.0

set rf_left   [expr {$core_left + ceil(($imem_width + $pinless_gap) / $site_width) * $site_width}]
set row_split [expr {$core_top - $imem_height - $pipeline_height}]

# top row, pins down
place_macro -macro_name [$macro(imem0) getName] -orientation R0 -exact \
    -location [list $core_left [expr {$core_top - $imem_height}]]
place_macro -macro_name [$macro(rf0) getName]   -orientation R0 -exact \
    -location [list $rf_left [expr {$core_top - $rf_height}]]

# bottom row mirrored, pins up, RF bit columns aligned
place_macro -macro_name [$macro(imem1) getName] -orientation MX -exact \
    -location [list $core_left [expr {$row_split - $imem_height}]]
place_macro -macro_name [$macro(rf1) getName]   -orientation MX -exact \
    -location [list $rf_left [expr {$row_split - $rf_height}]]

# -----------------------------------------------------------------------------
# Data memories, east
# -----------------------------------------------------------------------------

# facing banks below the scheduler corridor
set dmem_channel 100.0
set dmem_left [expr {$core_right - $imem_width}]
set dmem_top  [expr {$row_split - $imem_height}]

place_macro -macro_name [$macro(dmem0) getName] -orientation R0 -exact \
    -location [list $dmem_left [expr {$dmem_top - $imem_height}]]
place_macro -macro_name [$macro(dmem1) getName] -orientation MX -exact \
    -location [list $dmem_left [expr {$dmem_top - 2 * $imem_height - $dmem_channel}]]

# -----------------------------------------------------------------------------
# Overhead buffers, south corners
# -----------------------------------------------------------------------------

# The transmit buffer is read at the west end of the transmit path, beside
# tx_data, and the receive buffer is written at the east end of the receive path.
place_macro -macro_name [$macro(ohb_tx) getName] -orientation MX -exact \
    -location [list $core_left $core_bottom]
place_macro -macro_name [$macro(ohb_rx) getName] -orientation MX -exact \
    -location [list [expr {$core_right - $rf_width}] $core_bottom]

# -----------------------------------------------------------------------------
# Keep-outs and channel mouths
# -----------------------------------------------------------------------------

# row keep-outs, which also empty the IMEM to RF slots
set side_keep_out 15.0
set edge_keep_out 10.0
cut_rows -halo_width_x $side_keep_out -halo_width_y $edge_keep_out

# soft blockages at the channel mouths
set mouth_depth 40.0
set rf_right    [expr {$rf_left + $rf_width}]
set dmem_bottom [expr {$dmem_top - $imem_height}]

# pipeline channel, east end
create_blockage -soft -region [list [expr {$rf_right - $mouth_depth}] $row_split \
                                    $rf_right [expr {$core_top - $rf_height}]]

# data memory channel, west end
create_blockage -soft -region [list $dmem_left [expr {$dmem_bottom - $dmem_channel}] \
                                    [expr {$dmem_left + $mouth_depth}] $dmem_bottom]

# south corridor, north end
create_blockage -soft -region [list [expr {$core_left + $rf_width}] [expr {$core_bottom + $rf_height - $mouth_depth}] \
                                    [expr {$core_right - $rf_width}] [expr {$core_bottom + $rf_height}]]
