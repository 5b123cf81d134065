#!/usr/bin/env bash
# Release run of both revisions

set -uo pipefail
cd "$(dirname "$0")/.."

out=${RELEASE_OUT:-build/release}
# A first build of new base layers records its figures with --record, since
# the release bars compare them with the figures recorded before.
signoff_flag=${RELEASE_SIGNOFF:---release}
summary=$out/summary.tsv
mkdir -p "$out"
printf 'step\tstarted\tseconds\tstatus\tverdict\n' > "$summary"

# Run one step with its own log and note its time, exit status and verdict
step() {
    local name=$1
    shift
    local start
    start=$(date +%s)
    echo "release: $name started"
    "$@" > "$out/$name.log" 2>&1
    local status=$?
    local verdict
    verdict=$(grep -h -o 'SIGNOFF [A-Z]* [a-z_]*' "$out/$name.log" | tail -1)
    printf '%s\t%s\t%s\t%s\t%s\n' "$name" "$(date -u -d @"$start" +%H:%M:%S)" \
        "$(( $(date +%s) - start ))" "$status" "${verdict:--}" >> "$summary"
    echo "release: $name ended with status $status after $(( $(date +%s) - start )) s ${verdict}"
    return $status
}

# Build the base
# Every later step reads the base's routed database, so nothing goes on
# without it.
if ! step base-flow make final; then
    echo "release: the base did not build, see $out/base-flow.log"
    exit 1
fi

# Sign off both revisions at the release bars, side by side
# The revision's rounds start from the base's routed database and run beside
# the base's sign-off. The project's own checks share build folders, so they
# run one after the other afterwards.
step base-signoff make signoff-run SIGNOFF_RECORD=$signoff_flag &
base_job=$!
( step eco-build make eco-final && \
  step eco-signoff make eco-signoff-run SIGNOFF_RECORD=$signoff_flag ) &
eco_job=$!
wait $base_job
wait $eco_job

# Run the project's own checks of each revision
step base-checks make signoff-checks
step eco-check make eco-check
step eco-checks make eco-signoff-checks

# Write the hand-off views and compare their manifests with the committed ones
step handoff make handoff
step manifests git diff --exit-code --stat runs/handoff_base.manifest runs/handoff_eco.manifest

echo "release: summary in $summary"
column -t -s $'\t' "$summary"
if awk -F'\t' 'NR > 1 && $4 != 0 { bad = 1 } END { exit !bad }' "$summary"; then
    echo "release: FAILED"
    exit 1
fi
echo "release: all steps passed"
