#!/bin/bash
# Sequential equivalence of a mutant with the design: MODULE PATCH WORK_DIR SOURCES..
# The patch is a diff from the project's root, applied to copies of the sources. Environment: THREADS (3)
set -euo pipefail

module=$1
patch_file=$(realpath "$2")
work=$(realpath -m "$3")
shift 3
rtl=("$@")
root=$(pwd)
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
threads=${THREADS:-3}

# libraries: cells at SS, then the macros, which stay boxes
libs=()
for vt in RVT LVT SLVT; do
    for group in SEQ INVBUF SIMPLE AO OA; do
        libs+=("$(ls $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)")
    done
done
for macro in fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64; do
    libs+=("$kit/$macro.lib")
done
lib_flags=()
for lib in "${libs[@]}"; do
    lib_flags+=(--lib "$lib")
done

# eqcheck refuses inputs in its own folder and paths through links, so the inputs go one folder down
rm -rf "$work"
mkdir -p "$work/in" "$work/mutant"

# the mutant's sources
for file in "${rtl[@]}"; do
    mkdir -p "$work/mutant/$(dirname "$file")"
    cp "$file" "$work/mutant/$file"
done
patch -p1 -d "$work/mutant" < "$patch_file" > "$work/patch.log"
mutant_rtl=()
for file in "${rtl[@]}"; do
    mutant_rtl+=("$work/mutant/$file")
done

# references of the design and of the mutant
gatesyn ref --top "$module" "${lib_flags[@]}" --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${rtl[@]}" \
    > "$work/ref.log" 2>&1
gatesyn ref --top "$module" "${lib_flags[@]}" --findings "$work/in/mutant_findings.txt" -o "$work/in/mutant_ref.v" \
    "${mutant_rtl[@]}" > "$work/mutant_ref.log" 2>&1

# The mutant's netlist. A slice goes through the project's synthesis script, whose stages guide the check.
hints=()
if [ "$module" = rrp_slice ]; then
    THREADS=$threads gatesyn tools/synth.tcl rrp_slice "$work/synth" constraints/rrp_slice.func.sdc \
        "${mutant_rtl[@]}" > "$work/synth.log" 2>&1
    cp "$work/synth/rrp_slice.v" "$work/in/netlist.v"
    cp -r "$work/synth/stages" "$work/in/stages"
    hints=(in/stages)
else
    gatesyn --top "$module" "${lib_flags[@]}" --same-polarity --threads "$threads" -o "$work/in/netlist.v" \
        "${mutant_rtl[@]}" > "$work/synth.log" 2>&1
fi
grep -h 'PROOF-001' "$work/synth.log" || true

quoted=$(printf "'%s', " "${libs[@]}")
hint_list=$(printf "'%s', " "${hints[@]+"${hints[@]}"}")
job() {
    sed -e "s|@GOLDEN@|$1|g" -e "s|@LIBERTY@|${quoted%, }|" -e "s|@THREADS@|$threads|" \
        -e "s|@HINTS@|${hint_list%, }|" "$root/tools/eqcheck/mutant_$module.yaml" > "$work/$2.yaml"
}

# First the netlist against the mutant's own reference, so that it stands for the mutant, then against the
# design. Only exit 0 passes.
cd "$work"
job in/mutant_ref.v self
eqcheck --config self.yaml > self.log 2>&1 && status=0 || status=$?
echo "mutant netlist against the mutant: $(grep -h 'Verdict' self.log || tail -1 self.log)"
if [ $status -ne 0 ]; then
    exit $status
fi
job in/ref.v design
eqcheck --config design.yaml > design.log 2>&1 && status=0 || status=$?
echo "mutant netlist against the design: $(grep -h 'Verdict' design.log || tail -1 design.log)"
exit $status
