#!/usr/bin/env bash
# Released levels on the pending list
set -uo pipefail

pending=${1:?pending list}
released=${RELEASED_LEVELS:?released levels}
grade=${OPEN_GRADE:?grade whose items may be open}

if [ ! -f "$pending" ]; then
    echo "FAIL pending: no $pending"
    exit 1
fi

# Check each row's key: a level's item is LEVEL:..., a project check's has no colon
echo "pending: $pending against the released levels $released"
rows=0
faults=0
while read -r key rest; do
    case "$key" in
        ''|'#'*) continue ;;
    esac
    rows=$((rows + 1))
    level=${key%%:*}
    for name in $released; do
        # shellcheck disable=SC2053
        if [[ $name == $level ]]; then
            echo "FAIL pending: $key names released level $name"
            faults=$((faults + 1))
        fi
    done
    if [[ $key != *:* && $key != *_$grade ]]; then
        echo "FAIL pending: $key is a project check of no level of the $grade grade"
        faults=$((faults + 1))
    fi
done < "$pending"

echo "pending: $rows rows, $faults faults"
if [ "$faults" -eq 0 ]; then
    echo "PASS pending"
else
    exit 1
fi
