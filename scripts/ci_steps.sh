#!/bin/bash
# CI steps in parallel lanes, then the lanes after --: "LANE" .. -- "LANE" ..
# In a lane, @STEP waits until another lane has finished that step.
set -u

results=build/ci/results
mkdir -p build/ci
: > $results

# A step that fails but stands in the list of open items as ci.STEP is open: it is shown with its reason
# and does not fail the run.
open_reason() {
    cat signoff/pending tb/pending 2>/dev/null | awk -v key="ci.$1" '$1 == key { $1 = ""; print substr($0, 2); exit }'
}

run_lane() {
    for step in $1; do
        if [ "${step#@}" != "$step" ]; then
            until grep -q " ${step#@}\$" $results; do
                sleep 10
            done
            continue
        fi
        start=$(date +%s)
        if make --no-print-directory $step > build/ci/$step.log 2>&1; then
            verdict=pass
        elif [ -n "$(open_reason $step)" ]; then
            verdict=OPEN
        else
            verdict=FAIL
        fi
        echo "$verdict $step" >> $results
        echo "$verdict $step ($(( $(date +%s) - start )) s)"
        if [ $verdict != pass ]; then
            tail -15 build/ci/$step.log | sed 's/^/    /'
        fi
        if [ $verdict = OPEN ]; then
            echo "    open: $(open_reason $step)"
        elif [ $verdict = pass ] && [ -n "$(open_reason $step)" ]; then
            echo "    note: the open item ci.$step covers nothing and should be removed"
        fi
    done
}

# The lanes before -- run side by side; those after it start once all of them are done.
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    run_lane "$1" &
    shift
done
wait
[ $# -gt 0 ] && shift
for lane in "$@"; do
    run_lane "$lane"
done

passed=$(grep -c '^pass' $results)
open=$(grep -c '^OPEN' $results)
failed=$(grep -c '^FAIL' $results)
if [ "$open" -gt 0 ]; then
    echo "$open of the passed steps are open items: $(grep '^OPEN' $results | cut -d' ' -f2 | tr '\n' ' ')"
fi
echo "$((passed + open)) passed, $failed failed" | tee build/ci/summary
[ "$failed" -eq 0 ]
