#!/usr/bin/env bash
# ==============================================================================
# partition_ports_bad.sh : partition_port_buffers.py on good and planted cases
# ==============================================================================
# The check must pass the good pair and fail a partition output that a flop
# drives and a top port whose net feeds a top cell too.
set -u
root="$(cd "$(dirname "$0")/../.." && pwd)"
cases="$root/tests/cases/partition_ports"
check="$root/scripts/partition_port_buffers.py"
status=0
python3 "$check" "$cases/top.v" "part=$cases/part_good.v" || { echo "partition_ports_bad: the good case failed"; status=1; }
for planted in "top.v part_flop.v" "top_extra_load.v part_good.v"; do
    set -- $planted
    if python3 "$check" "$cases/$1" "part=$cases/$2"; then
        echo "partition_ports_bad: the check passed $1 with $2"
        status=1
    fi
done
[ $status -eq 0 ] && echo "partition_ports_bad: PASS, both planted faults found"
exit $status
