#!/bin/bash
# -----------------------------------------------------------------------------
# broken_copies.sh : read-back of deliberately broken hand-off views
# -----------------------------------------------------------------------------

set -u

here=$(cd "$(dirname "$0")" && pwd)
[ $# -eq 2 ] || { echo "usage: broken_copies.sh VIEWS WORK"; exit 2; }
views=$(cd "$1" && pwd) || { echo "BROKEN COPIES FAIL: no folder $1"; exit 1; }
work=$2

rm -rf "$work"
mkdir -p "$work" || { echo "BROKEN COPIES FAIL: cannot make $work"; exit 1; }

# first half of a file, as a copy cut short leaves it
truncate_copy() {
    head -c $(($(stat -c %s "$1") / 2)) "$1" > "$2"
}

# a port name that the netlist does not have
misspell_port() {
    sed 's/get_ports {rx_los}/get_ports {rx_loss}/' "$1" > "$2"
    ! cmp -s "$1" "$2"
}

status=0

# kind    file                       damage          read-back
cases=(
    lef     tohp.lef                   truncate_copy   views
    lib     tohp_slow_1p08V_125C.lib   truncate_copy   views
    spef    tohp_fast_1p32V_m40C.spef  truncate_copy   timing
    sdc     tohp_func.sdc              misspell_port   timing
    netlist tohp.v                     truncate_copy   timing
    gds     tohp.gds                   truncate_copy   gds
)
for ((i = 0; i < ${#cases[@]}; i += 4)); do
    kind=${cases[i]}
    file=${cases[i + 1]}
    damage=${cases[i + 2]}
    check=${cases[i + 3]}

    copy=$work/$kind/views
    mkdir -p "$copy"
    for view in "$views"/*; do
        ln -s "$view" "$copy/$(basename "$view")"
    done
    rm "$copy/$file"
    if ! $damage "$views/$file" "$copy/$file"; then
        echo "BROKEN COPIES FAIL: $damage left $file unchanged"
        exit 1
    fi

    "$here/read_back.sh" "$copy" "$work/$kind/logs" "$check" > "$work/$kind/read_back.log" 2>&1
    result=$?
    if [ $result -ne 0 ]; then
        echo "failed as expected: $kind ($damage $file)"
    else
        echo "passed a broken copy: $kind ($damage $file)"
        status=1
    fi
    grep -A 2 '^FAIL' "$work/$kind/read_back.log" | grep -v -E '^(--|PASS)' | sed 's/^/     /'
done

if [ $status -eq 0 ]; then
    echo "BROKEN COPIES PASS: every broken view failed its read-back"
else
    echo "BROKEN COPIES FAIL"
fi
exit $status
