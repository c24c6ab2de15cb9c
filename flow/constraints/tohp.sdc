# -----------------------------------------------------------------------------
# tohp.sdc : timing constraints for the func, shift and bist modes
# -----------------------------------------------------------------------------

set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift bist flow}} {
    error "tohp.sdc: unknown mode $mode"
}

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# shift mode at 25 MHz
set core_period 8.333
set line_period 12.86
if {$mode eq "shift"} {
    set core_period 40.0
    set line_period 40.0
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rx_clk   -period $line_period [get_ports rx_clk]
create_clock -name add_clk  -period $line_period [get_ports add_clk]

# forwarded line clocks
create_generated_clock -name drop_clk -source [get_ports rx_clk]  -divide_by 1 [get_ports drop_clk]
create_generated_clock -name tx_clk   -source [get_ports add_clk] -divide_by 1 [get_ports tx_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.39 [get_clocks {rx_clk add_clk drop_clk tx_clk}]
set_clock_uncertainty -hold  0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Mode pins
# -----------------------------------------------------------------------------

if {$mode eq "func"} {
    # Functional operation holds every test pin at its inactive level.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports bist_mode]
} elseif {$mode eq "shift"} {
    # Shift mode selects the scan path into every flop and bypasses the reset synchronizers.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 0 [get_ports bist_mode]
} elseif {$mode eq "bist"} {
    # Memory BIST runs with scan off and the BIST engine's clock gate open.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_ports bist_mode]
}

# The flow mode leaves every test pin free, so that repair sees the scan
# paths and the BIST clock next to the functional ones, at the functional
# clocks. Sign-off times each mode on its own.

# -----------------------------------------------------------------------------
# Board drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set_load 8.0 [get_ports {drop_clk drop_data[*] drop_spe drop_j1}]
set_load 5.0 [get_ports {tx_clk tx_data[*]}]
set_load 5.0 [get_ports {spi_miso irq_n alarm_rx alarm_core bist_done bist_fail}]

# -----------------------------------------------------------------------------
# Receive line and drop bus (rx_clk)
# -----------------------------------------------------------------------------

# scan chain clocks, one chain a bit
set chain_clocks {core_clk core_clk core_clk core_clk core_clk rx_clk rx_clk add_clk}

if {$mode eq "shift"} {
    foreach bit {0 1 2 3 4 5 6 7} clock $chain_clocks {
        set_input_delay  -clock $clock -max 10.0 [get_ports "rx_data\[$bit\]"]
        set_input_delay  -clock $clock -min  0.0 [get_ports "rx_data\[$bit\]"]
        set_output_delay -clock $clock -max 10.0 [get_ports "drop_data\[$bit\]"]
        set_output_delay -clock $clock -min  0.0 [get_ports "drop_data\[$bit\]"]
    }
    set_output_delay -clock drop_clk -max 10.0 [get_ports {drop_spe drop_j1}]
    set_output_delay -clock drop_clk -min  0.0 [get_ports {drop_spe drop_j1}]
} else {
    set_input_delay  -clock rx_clk   -max  5.1 [get_ports {rx_data[*]}]
    set_input_delay  -clock rx_clk   -min  1.0 [get_ports {rx_data[*]}]
    set_output_delay -clock drop_clk -max  5.8 [get_ports {drop_data[*] drop_spe drop_j1}]
    set_output_delay -clock drop_clk -min -1.0 [get_ports {drop_data[*] drop_spe drop_j1}]
}

# The flow also sees each scan input against its chain clock with no hold
# margin, so that repair buffers the short path to the chain's first flop.
# Setup of that path is timed in shift mode at 40 ns; at the functional
# period the four delay cells in front of a core or transmit chain
# (flow/cts/scan_inputs.tcl) would read as a setup miss, so the flow takes no
# time before the edge.
if {$mode eq "flow"} {
    foreach bit {0 1 2 3 4 5 6 7} clock $chain_clocks {
        set_input_delay -clock $clock -min 0.0 -add_delay [get_ports "rx_data\[$bit\]"]
        set_input_delay -clock $clock -max 0.0 -add_delay [get_ports "rx_data\[$bit\]"]
    }
}

# A scan input of a core or transmit chain reaches the receive registers only
# through a gate that scan_en closes (flow/cts/scan_inputs.tcl), so in shift
# mode the bit reaches its chain alone. The flow leaves scan_en free, and that
# path is the line's data, timed against rx_clk above, not a crossing from the
# chain clock.
# The same holds the other way: the line data reaches a core or transmit
# chain head only through the AND gate that scan_en opens, so the flow does
# not bound it as a crossing from rx_clk. That bound made the tree stage's
# repair take out the chain head's delay cells.
if {$mode eq "flow"} {
    foreach bit {0 1 2 3 4 5 6 7} clock $chain_clocks {
        if {$clock ne "rx_clk"} {
            set_false_path -from [get_clocks $clock] -through [get_ports "rx_data\[$bit\]"] -to [get_clocks rx_clk]
            set_false_path -from [get_clocks rx_clk] -through [get_ports "rx_data\[$bit\]"] -to [get_clocks $clock]
        }
    }
}

# -----------------------------------------------------------------------------
# Add bus and transmit line (add_clk)
# -----------------------------------------------------------------------------

if {$mode eq "shift"} {
    set_input_delay  -clock add_clk -max 10.0 [get_ports {add_data[*] add_spe add_j1}]
    set_input_delay  -clock add_clk -min  0.0 [get_ports {add_data[*] add_spe add_j1}]
    set_output_delay -clock tx_clk  -max 10.0 [get_ports {tx_data[*]}]
    set_output_delay -clock tx_clk  -min  0.0 [get_ports {tx_data[*]}]
} else {
    set_input_delay  -clock add_clk -max  5.8 [get_ports {add_data[*] add_spe add_j1}]
    set_input_delay  -clock add_clk -min  1.0 [get_ports {add_data[*] add_spe add_j1}]
    set_output_delay -clock tx_clk  -max  5.1 [get_ports {tx_data[*]}]
    set_output_delay -clock tx_clk  -min -1.0 [get_ports {tx_data[*]}]
}

# In shift mode the add bus keeps no hold time at its pins, and its bits still
# reach the transmit registers' data pins. The flow holds them to that too.
if {$mode eq "flow"} {
    set_input_delay -clock add_clk -min 0.0 [get_ports {add_data[*] add_spe add_j1}]
}

# -----------------------------------------------------------------------------
# Asynchronous pins
# -----------------------------------------------------------------------------

# The reset, loss of signal and SPI inputs enter through two-flop synchronizers,
# so only their wire to the first stage is bounded and hold is left unchecked.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n rx_los spi_sclk spi_cs_n spi_mosi}]
set_false_path -hold -from [get_ports {rst_n rx_los spi_sclk spi_cs_n spi_mosi}]

# The SPI data out, interrupt, alarms and BIST status are static levels to the
# board, which samples them with its own clock.
set_max_delay 8.0 -ignore_clock_latency -to [get_ports {spi_miso irq_n alarm_rx alarm_core bist_done bist_fail}]
set_false_path -hold -to [get_ports {spi_miso irq_n alarm_rx alarm_core bist_done bist_fail}]

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------

# The core and line clocks are asynchronous. Every crossing between them goes
# through a synchronized toggle or level, so each path is held to one core
# period of wire and logic, and hold is not checked.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks {rx_clk add_clk}] -to [get_clocks core_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {rx_clk add_clk}]
set_false_path -hold -from [get_clocks {rx_clk add_clk}] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {rx_clk add_clk}]

# -----------------------------------------------------------------------------
# Flow mode
# -----------------------------------------------------------------------------

if {$mode eq "flow"} {
    # Scan data from the core and transmit chains leaves on the drop bus, a
    # shift-mode path only, timed by sign-off in the shift mode.
    set_false_path -from [get_clocks {core_clk add_clk}] -to [get_ports {drop_data[*]}]

    # With both corners loaded, a forwarded clock's latency mixes the corners
    # (slow data against a fast strobe), so repair would chase nanoseconds of
    # false setup and hold misses on the forwarded buses. Their timing is set
    # by fixed delay cells after the clock tree instead, and sign-off checks
    # it one corner at a time.
    set_false_path -to [get_ports {drop_data[*] drop_spe drop_j1 tx_data[*]}]
}
