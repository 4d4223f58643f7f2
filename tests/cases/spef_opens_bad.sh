#!/usr/bin/env bash
# ==============================================================================
# spef_opens_bad.sh : flow/lib/spef_opens.py on a planted open
# ==============================================================================
# planted.spef holds a net whose resistors join all its pins and one whose
# last resistor hangs off a node of its own. Only the second must be listed.
set -u
root="$(cd "$(dirname "$0")/../.." && pwd)"
found="$(python3 "$root/flow/lib/spef_opens.py" "$root/tests/cases/spef_opens/planted.spef")" || {
    echo "spef_opens_bad: the check did not run"; exit 1; }
if [ "$found" = "open_net" ]; then
    echo "spef_opens_bad: PASS, the planted open found and the joined net passed"
    exit 0
fi
echo "spef_opens_bad: FAIL, listed: ${found:-nothing}"
exit 1
