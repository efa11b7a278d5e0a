#!/bin/bash
# Equivalence of a level's last netlist with its RTL: LEVEL NETLIST STAGES WORK_DIR RTL_FILES..
# Environment: FLOWS (only where the netlist was built at another size than the RTL's), THREADS (4)
set -euo pipefail

level=$1
netlist=$2
stages=$3
work=$(realpath -m "$4")
shift 4
rtl=("$@")
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
threads=${THREADS:-4}

# libraries: cells at SS, then the level's macros
libs=()
for vt in RVT LVT SLVT; do
    for group in SEQ INVBUF SIMPLE AO OA; do
        libs+=("$(ls $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)")
    done
done
if [ "$level" = rrp_slice ]; then
    macros=(fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64)
    boxes=()
else
    macros=(fakeregfile_128x64)
    boxes=(--blackbox rrp_slice)
fi
for macro in "${macros[@]}"; do
    libs+=("$kit/$macro.lib")
done

# eqcheck refuses inputs in its own folder and paths through links, so the inputs go one folder down
rm -rf "$work"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"
python3 tools/remove_output.py scan_out "$netlist" "$work/in/netlist.v"

# reference from the RTL, without the scan outputs that only the netlist drives
parameters=()
if [ -n "${FLOWS:-}" ]; then
    parameters=(-G "FLOWS=$FLOWS")
fi
lib_flags=()
for lib in "${libs[@]}"; do
    lib_flags+=(--lib "$lib")
done
gatesyn ref --top "$level" "${lib_flags[@]}" "${boxes[@]}" "${parameters[@]}" --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${rtl[@]}" > "$work/ref.log" 2>&1

quoted=$(printf "'%s', " "${libs[@]}")
sed -e "s|@LIBERTY@|${quoted%, }|" -e "s|@THREADS@|$threads|" tools/eqcheck/$level.yaml > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml > eqcheck.log 2>&1 && status=0 || status=$?
grep -h 'Verdict' eqcheck.log || tail -5 eqcheck.log
exit $status
