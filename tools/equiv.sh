#!/usr/bin/env bash
# eqcheck of a netlist against the RTL
set -euo pipefail

top=$EQUIV_TOP
netlist=$EQUIV_NETLIST
clocks=$EQUIV_CLOCKS
wall_s=${EQUIV_WALL_S:-600}
threads=${THREADS:-4}

# Run in the real folder with the inputs one folder below, because eqcheck refuses a path
# through a symbolic link and inputs in its working folder.
mkdir -p "$EQUIV_DIR"
folder=$(realpath "$EQUIV_DIR")
rm -rf "$folder/in"
mkdir -p "$folder/in"
echo "equiv: $netlist against the RTL of $top in $folder"
test -s "$netlist" || { echo "equiv: no netlist $netlist"; exit 2; }

# Write the reference from the RTL, macros as black boxes and removed ports left out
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

# Copy the netlist with the removed ports made inner wires
port_pattern=$(echo $EQUIV_REMOVE | tr ' ' '|')
perl -0pe "
    s{\\b(module\\s+$top\\s*\\()(.*?)(\\);)}{\$1 . join(',', grep { !/^\\s*(?:$port_pattern)\\s*\$/ } split(/,/, \$2)) . \$3}se;
    s{\\n([ \\t]*)output([ \\t]+(?:\\[[^\\]\\n]*\\][ \\t]*)?(?:$port_pattern)[ \\t]*;)}{\\n\$1wire\$2}g;
" "$netlist" > "$folder/in/net.v"
for port in $EQUIV_REMOVE; do
    if grep -qE "^\s*output\s.*\b$port\b" "$folder/in/net.v"; then
        echo "equiv: $port is still an output of the netlist copy"
        exit 2
    fi
done

# Write the job
# Several clocks turn the control rule off, so glitches and crossings are left to sign-off.
rules=""
if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
    rules="control_rule: off"
fi
quote() { printf "'%s', " "$@" | sed 's/, $//'; }
constants=$(for hold in $EQUIV_HOLD; do printf '%s: %s, ' "${hold%%=*}" "${hold#*=}"; done | sed 's/, $//')
cat > "$folder/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(quote $EQUIV_LIBS)]
mode: replace
golden_x: free
coarse_cells: true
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
grep -E 'Verdict' "$folder/eqcheck.out" || tail -5 "$folder/eqcheck.out"
case $status in
    0) echo "equiv: $top netlist equals the RTL" ;;
    1) echo "equiv: $top netlist differs from the RTL" ;;
    *) echo "equiv: no proof for $top (eqcheck exit $status)"; status=2 ;;
esac
exit $status
