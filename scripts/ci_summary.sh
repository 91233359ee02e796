#!/usr/bin/env bash
# Count the continuous integration jobs
# usage: ci_summary.sh CI_DIR JOB...
# Each job writes CI_DIR/JOB.status as "pass N s" or "fail N s". A job without a status file, or with a
# line of any other form, counts as failed. Prints one line a job and the closing count, and exits 1
# unless every job passed.

set -uo pipefail
ci_dir=$1
shift
if [ $# -eq 0 ]; then
    echo "ci_summary: no jobs named"
    exit 2
fi
passed=0
failed=0
for job in "$@"; do
    status_file=$ci_dir/$job.status
    line=$(cat "$status_file" 2>/dev/null || true)
    if [[ $line =~ ^pass\ ([0-9]+)\ s$ ]]; then
        passed=$((passed + 1))
        echo "ci: $job passed in ${BASH_REMATCH[1]} s"
    elif [[ $line =~ ^fail\ ([0-9]+)\ s$ ]]; then
        failed=$((failed + 1))
        echo "ci: $job FAILED after ${BASH_REMATCH[1]} s (log: $ci_dir/$job.log)"
    else
        failed=$((failed + 1))
        echo "ci: $job FAILED: no verdict in $status_file"
    fi
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
