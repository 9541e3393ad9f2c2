#!/bin/sh
# Netlist against the RTL: equiv.sh FOLDER NETLIST STAGES
# Takes SYNTH, EQUIV, TOP, RTL_FILES, CLOCKS, EQUIV_LIBERTY, EQUIV_THREADS and EQUIV_WALL from make.

set -e
netlist=$2
stages=$3
template=$(dirname "$0")/equiv_job.yaml.in

# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with its inputs in in/.
work=$(realpath -m "$1")
rm -rf "$work"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

# Scan outputs
# A netlist with scan flops comes from the layout, which drives scan_out from
# the chains where the RTL ties it low. The port comes off both sides and
# scan_en is held at 0.
if grep -q "sky130_fd_sc_hd__sdf" "$netlist"; then
    remove="--remove-port scan_out"
    constants="constants: {scan_en: 0}"
    python3 scripts/drop_outputs.py "$netlist" "$work/in/net.v" scan_out
else
    remove=
    constants=
    cp "$netlist" "$work/in/net.v"
fi

# Reference
libs=
for lib in $EQUIV_LIBERTY; do
    libs="$libs --lib $lib"
done
"$SYNTH" ref --top "$TOP" $libs --blackbox sky130_sram_2kbyte_1rw1r_32x512_8 $remove \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }

# Job
liberty=$(for lib in $EQUIV_LIBERTY; do printf "'%s', " "$lib"; done | sed 's/, $//')
clocks=$(echo $CLOCKS | sed 's/ /, /g')
sed -e "s|@TOP@|$TOP|" -e "s|@LIBERTY@|$liberty|" -e "s|@CLOCKS@|$clocks|" \
    -e "s|@THREADS@|$EQUIV_THREADS|" -e "s|@WALL@|$EQUIV_WALL|" -e "s|@CONSTANTS@|$constants|" \
    "$template" > "$work/job.yaml"

# Check
# Exit 0 is the only pass: 2 (no answer) can hide a real difference.
start=$(date +%s)
status=0
(cd "$work" && "$EQUIV" --config job.yaml > run.log 2>&1) || status=$?
seconds=$(( $(date +%s) - start ))
grep -E '^(PASS|FAIL|Error|error|eqcheck:)' "$work/run.log" | head -20 || true
if [ $status -eq 0 ]; then
    echo "equivalence: pass, $netlist, $seconds s"
else
    echo "equivalence: FAIL (exit $status), $netlist, $seconds s, see $work/run.log"
fi
exit $status
