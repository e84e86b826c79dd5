#!/usr/bin/env bash
# eqcheck of a netlist against the RTL or another netlist
set -euo pipefail

top=$EQUIV_TOP
netlist=$EQUIV_NETLIST
golden=${EQUIV_GOLDEN:-}
clocks=$EQUIV_CLOCKS
points=${EQUIV_POINTS:-}
wall_s=${EQUIV_WALL_S:-600}
threads=${THREADS:-4}

# Run in the real folder with the inputs one folder below, because eqcheck refuses a path
# through a symbolic link and inputs in its working folder.
mkdir -p "$EQUIV_DIR"
folder=$(realpath "$EQUIV_DIR")
rm -rf "$folder/in" "$folder/report.json" "$folder/eqcheck.out"
mkdir -p "$folder/in"
if [ -n "$points" ]; then
    rm -f "$points"
fi
test -s "$netlist" || { echo "equiv: no netlist $netlist"; exit 2; }

# Copy a netlist with the removed ports made inner wires
port_pattern=$(echo $EQUIV_REMOVE | tr ' ' '|')
copy_netlist() {
    if [ -z "$port_pattern" ]; then
        cp "$1" "$2"
        return
    fi
    perl -0pe "
        s{\\b(module\\s+$top\\s*\\()(.*?)(\\);)}{\$1 . join(',', grep { !/^\\s*(?:$port_pattern)\\s*\$/ } split(/,/, \$2)) . \$3}se;
        s{\\n([ \\t]*)output([ \\t]+(?:\\[[^\\]\\n]*\\][ \\t]*)?(?:$port_pattern)[ \\t]*;)}{\\n\$1wire\$2}g;
    " "$1" > "$2"
    for port in $EQUIV_REMOVE; do
        if grep -qE "^\s*output\s.*\b$port\b" "$2"; then
            echo "equiv: $port is still an output of the copy of $1"
            exit 2
        fi
    done
}

# Write the reference: a copy of the golden netlist, or the RTL with macros as black boxes
libraries="$EQUIV_LIBS"
if [ -n "$golden" ]; then
    echo "equiv: $netlist against the netlist $golden of $top in $folder"
    test -s "$golden" || { echo "equiv: no netlist $golden"; exit 2; }
    copy_netlist "$golden" "$folder/in/ref.v"
    for lib in ${EQUIV_BOX_LIBS:-}; do
        test -s "$lib" || { echo "equiv: no library $lib"; exit 2; }
        libraries="$libraries $(realpath "$lib")"
    done
else
    echo "equiv: $netlist against the RTL of $top in $folder"
    ref_options=(--top "$top" -G "LANES=$LANES" -f "$RTL_LIST")
    for lib in $EQUIV_LIBS; do
        ref_options+=(--lib "$lib")
    done
    for box in $EQUIV_BOXES; do
        ref_options+=(--blackbox "$box")
    done
    for port in $EQUIV_REMOVE; do
        ref_options+=(--remove-port "$port")
    done
    echo "equiv: writing the reference"
    gatesyn ref "${ref_options[@]}" --findings "$folder/in/ref.findings" -o "$folder/in/ref.v" \
        $EQUIV_BOX_FILES > "$folder/ref.log" 2>&1 || { tail -20 "$folder/ref.log"; exit 2; }
fi
copy_netlist "$netlist" "$folder/in/net.v"

# Write the job
# Against the RTL the registers are free (mode replace); two netlists of one level keep their
# register names, so they are compared register by register (mode strict). Several clocks turn
# the control rule off, so glitches and crossings are left to sign-off.
quote() { printf "'%s', " "$@" | sed 's/, $//'; }
if [ -n "$golden" ]; then
    inputs="  - ['in/ref.v']
  - ['in/net.v']"
    reading="mode: strict
max_reported_differences: 100000"
else
    inputs="  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']"
    reading="mode: replace
golden_x: free
coarse_cells: true"
fi
rules=""
if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
    rules="control_rule: off"
fi
constants=$(for hold in $EQUIV_HOLD; do printf '%s: %s, ' "${hold%%=*}" "${hold#*=}"; done | sed 's/, $//')
cat > "$folder/job.yaml" <<EOF
input_paths:
$inputs
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(quote $libraries)]
$reading
clock: [$(quote $clocks)]
constants: {$constants}
$rules
threads: $threads
budget_wall_s: $wall_s
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Prove; only exit 0 is a proof
echo "equiv: proving, at most $wall_s s"
status=0
(cd "$folder" && eqcheck --config job.yaml) > "$folder/eqcheck.out" 2>&1 || status=$?
grep -E 'Verdict|diagnosis: (points|registers)' "$folder/eqcheck.out" || tail -5 "$folder/eqcheck.out"
against=${golden:-the RTL}
case $status in
    0) echo "equiv: $top netlist equals $against" ;;
    1) echo "equiv: $top netlist differs from $against" ;;
    *) echo "equiv: no proof for $top (eqcheck exit $status)"; status=2 ;;
esac

# List the points that differ, and give no answer where the list can't be read whole
if [ -n "$points" ] && [ $status -eq 1 ]; then
    python3 "$(dirname "$0")/equiv_points.py" "$folder/report.json" "$folder/in/ref.v" "$top" > "$points.tmp" \
        || { echo "equiv: the points that differ can't be read from $folder/report.json"; rm -f "$points.tmp"; exit 2; }
    mv "$points.tmp" "$points"
    echo "equiv: $(grep -c '^differs' "$points") points differ, $(grep -c '^unpaired' "$points") registers have no partner, in $points"
fi
exit $status
