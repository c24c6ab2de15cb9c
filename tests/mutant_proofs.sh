#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# mutant_proofs.sh : equivalence proofs of the surviving mutants
# -----------------------------------------------------------------------------

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
here=$root/tests/mutant_proofs
work=build/mutant_proofs
selected=()

# work folder and mutants (-m 96, or MUTANTS="96 15"); the survivors by default
while [ $# -gt 0 ]; do
    case $1 in
        -m) selected+=("$2"); shift 2 ;;
        *)  work=$1; shift ;;
    esac
done
if [ ${#selected[@]} -eq 0 ]; then
    read -r -a selected <<< "${MUTANTS:-90}"
fi

mkdir -p "$work"
work=$(cd "$work" && pwd)
status=0

fail() {
    echo "mutant $number: FAIL ($1)"
    status=1
}

for tool in yosys sby yosys-abc timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "$tool not found"
        echo "MUTANT-PROOFS FAIL"
        exit 1
    fi
done

# -----------------------------------------------------------------------------
# Boundaries
# -----------------------------------------------------------------------------
# The BIST engine with its clock gate alone, and the pointer generator with
# the framer, which is the only reader of its stream
test_ctrl_files="rtl/tohp_sync.sv rtl/tohp_clock_gate.sv rtl/test_ctrl.sv"
tx_stream_files="rtl/tohp_clock_gate.sv rtl/regs_bank.sv rtl/tx_pointer.sv rtl/tx_framer.sv tests/mutant_proofs/tx_stream.sv"

# Each mutant is one cell port bit of the module as sign-off reads it. The
# cell is found by a selection, or by the driven wire bit where no
# selection can tell the cells apart. Mutants 96, 101 and 15 are killed by
# the bench and serve to show that each harness fails.
mutant_table() {
    case $1 in
        5)   echo "test_ctrl_clock|c:u_clock_gate.u_cell|-mode const1 -port SCE -portbit 0" ;;
        90)  echo "test_ctrl|c:\$driver\$wait_count %ci1:+[D] %ci*:-\$aldff t:\$mux %i r:WIDTH=4 %i a:src=rtl/test_ctrl.sv:242.* %i|-mode inv -port A -portbit 2" ;;
        17)  echo "tx_stream|c:\$driver\$u_pointer.stream_index|-mode const1 -port ALOAD -portbit 0" ;;
        96)  echo "test_ctrl|c:\$driver\$write_phase|-mode const0 -port Q -portbit 0" ;;
        101) echo "test_ctrl_clock|c:\$driver\$single_ren|-mode inv -port Q -portbit 0" ;;
        15)  echo "tx_stream|wire:u_framer.scramble_bits:9|-mode inv -port Y -portbit 0" ;;
    esac
}

# -----------------------------------------------------------------------------
# Proofs
# -----------------------------------------------------------------------------
cd "$root"

for number in "${selected[@]}"; do
    row=$(mutant_table "$number")
    if [ -z "$row" ]; then
        fail "not in the table"
        continue
    fi
    IFS='|' read -r task locate change <<< "$row"
    case $task in
        tx_stream) top=tx_stream; files=$tx_stream_files; params="" ;;
        *)         top=test_ctrl; files=$test_ctrl_files; params="-G PORTS=5" ;;
    esac
    dir=$work/mutant_$number
    rm -rf "$dir"
    mkdir -p "$dir"
    start=$(date +%s)

    # read as sign-off does
    yosys -q -l "$dir/read.log" -p "
        read_verilog -sv -lib tests/mutant_proofs/sg13g2_slgcp_1.v
        read_slang --top $top $params -j 1 --ignore-timing --ignore-assertions -Irtl $files
        proc
        chformal -remove
        delete t:\$print t:\$scopeinfo
        tribuf
        opt_expr -mux_undef -mux_bool
        opt_clean
        opt_reduce -fine
        wreduce
        opt_expr -mux_undef -mux_bool
        opt_clean
        wreduce
        opt_clean
        select $top
        write_rtlil -selected $dir/base.il" > /dev/null 2>&1 || { fail "read, see $dir/read.log"; continue; }

    # find the cell
    case $locate in
        wire:*)
            IFS=':' read -r _ wire bit <<< "$locate"
            yosys -q -l "$dir/locate.log" -p "
                read_verilog -sv -lib tests/mutant_proofs/sg13g2_slgcp_1.v
                read_rtlil $dir/base.il
                mutate -list 1000000 -o $dir/candidates.txt -module $top $change -wire $wire -wirebit $bit" > /dev/null 2>&1
            awk '{for (i = 1; i < NF; i++) if ($i == "-cell") print $(i + 1)}' "$dir/candidates.txt" 2> /dev/null | sort -u > "$dir/cells.txt"
            ;;
        *)
            yosys -q -l "$dir/locate.log" -p "
                read_verilog -sv -lib tests/mutant_proofs/sg13g2_slgcp_1.v
                read_rtlil $dir/base.il
                tee -q -o $dir/select.txt select -list $locate" > /dev/null 2>&1
            sed -n "s|^$top/||p" "$dir/select.txt" 2> /dev/null | sort -u > "$dir/cells.txt"
            ;;
    esac
    if [ "$(wc -l < "$dir/cells.txt")" -ne 1 ]; then
        fail "$(wc -l < "$dir/cells.txt") cells match '$locate'"
        continue
    fi
    cell=$(cat "$dir/cells.txt")
    command="mutate $change -module $top -cell $cell"
    echo "mutant $number: $task, $command"

    # original and mutant
    yosys -q -l "$dir/mutate.log" -p "
        read_verilog -sv -lib tests/mutant_proofs/sg13g2_slgcp_1.v
        read_rtlil $dir/base.il
        rename $top ${top}_original
        select ${top}_original
        write_rtlil -selected $dir/original.il
        design -reset
        read_verilog -sv -lib tests/mutant_proofs/sg13g2_slgcp_1.v
        read_rtlil $dir/base.il
        $command
        opt_clean
        rename $top ${top}_mutant
        select ${top}_mutant
        write_rtlil -selected $dir/mutant.il" > /dev/null 2>&1 || { fail "mutate, see $dir/mutate.log"; continue; }

    # A mutation that leaves the netlist as it was would prove nothing.
    if cmp -s <(sed '/^autoidx/d; s/_original$//' "$dir/original.il") <(sed '/^autoidx/d; s/_mutant$//' "$dir/mutant.il"); then
        fail "the mutation changed nothing"
        continue
    fi

    # unbounded proof
    cp "$here/mutant_proofs.sby" "$here/sg13g2_slgcp_1.v" "$here/test_ctrl_miter.sv" "$here/tx_stream_miter.sv" "$dir/"
    (cd "$dir" && timeout 1500 sby -f -d proof mutant_proofs.sby "$task" > sby.log 2>&1)
    seconds=$(( $(date +%s) - start ))
    result=$(awk 'NR == 1 {print $1}' "$dir/proof/status" 2> /dev/null)
    if [ "$result" = "PASS" ]; then
        echo "mutant $number: PASS, equivalent ($seconds s)"
    else
        grep -h "summary: .*failed assertion\|summary: counterexample" "$dir/sby.log" | sed 's/^/    /'
        fail "proof ${result:-did not finish} after $seconds s, see $dir/sby.log"
    fi
done

if [ $status -eq 0 ]; then
    echo "MUTANT-PROOFS PASS"
else
    echo "MUTANT-PROOFS FAIL"
fi
exit $status
