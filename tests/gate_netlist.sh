# -----------------------------------------------------------------------------
# gate_netlist.sh : netlist and kit models for gate-level simulation
# -----------------------------------------------------------------------------

# gate_models WORK NETLIST
# Prints the model files for the netlist and writes the flop models into WORK.
gate_models() {
    local kit=$PDK_ROOT/ihp-sg13g2/libs.ref
    local sram=$kit/sg13g2_sram/verilog
    local macro

    # Flops and latches get 100 ps from clock to Q in a run-time copy of the
    # kit's models. With none, a flop behind a clock gate samples its
    # neighbour's new value, because the gate delays its clock by a delta cycle.
    sed 's/buf (Q, int_fwire_IQ);/buf #0.1 (Q, int_fwire_IQ);/' \
        "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$1/sg13g2_stdcell.v" || return 1

    echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $1/sg13g2_stdcell.v $kit/sg13g2_io/verilog/sg13g2_io.v"
    echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    for macro in $(grep -o 'RM_IHPSG13_[0-9A-Za-z_]*' "$2" | sort -u); do
        echo "$sram/$macro.v"
    done
}

# gate_netlist DATABASE WORK
# Writes WORK/tohp.v and prints the model files as gate_models does. A Verilog
# netlist is copied, a database is written out by OpenROAD.
gate_netlist() {
    case "$1" in
        *.v)
            cp "$1" "$2/tohp.v" || return 1 ;;
        *)
            NETLIST_DATABASE=$1 NETLIST_FILE=$2/tohp.v openroad -exit -no_init -threads 2 \
                "$(dirname "${BASH_SOURCE[0]}")/gate_netlist.tcl" > "$2/netlist.log" 2>&1 || return 1 ;;
    esac
    gate_models "$2" "$2/tohp.v"
}
