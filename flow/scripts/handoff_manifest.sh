#!/usr/bin/env bash
# PIGNUT-TDE hand-off manifest

# usage: flow/scripts/handoff_manifest.sh MANIFEST CHECK..., with HANDOFF (the hand-off folder), RESULTS,
# SIGNOFF_OUT (sign-off's output folder) and HANDOFF_RUN (the run that built the database).
# The manifest names the commit, the run and sign-off's verdict from its report.json, holds the GDS and
# database to the files that sign-off read, copies the check results and lists every file with its size
# and sha256. It fails when the report or its verdict is missing or the files differ from sign-off's.

set -uo pipefail
manifest=${1:?usage: flow/scripts/handoff_manifest.sh MANIFEST CHECK...}
shift
handoff=${HANDOFF:?HANDOFF is not set}
results=${RESULTS:?RESULTS is not set}
signoff_out=${SIGNOFF_OUT:?SIGNOFF_OUT is not set}
run=${HANDOFF_RUN:-}
report=$signoff_out/report.json
project=$(cd "$(dirname "$0")/../.." && pwd)

partial=""
stop() {
    echo "handoff_manifest: $1"
    [ -n "$partial" ] && rm -f "$partial"
    exit 1
}

if [ -z "$run" ]; then
    stop "HANDOFF_RUN is not set; give the number of the run that built the database, such as HANDOFF_RUN=019"
fi
for file in "$report" "$results/6_final.odb" "$handoff/pignut_tde.gds" "$@"; do
    if [ ! -s "$file" ]; then
        stop "missing $file"
    fi
done

# read the commit
# GIT_OPTIONAL_LOCKS=0 keeps git status from writing the index.
commit=$(git -C "$project" rev-parse HEAD) || stop "cannot read the commit of $project"
changes=$(GIT_OPTIONAL_LOCKS=0 git -C "$project" status --porcelain | wc -l) || stop "cannot read the state of $project"
if [ "$changes" -eq 0 ]; then
    tree="clean"
else
    tree="not clean, $changes changed or untracked paths"
fi

# read the verdict
# report.json holds sign-off's verdict and the sha256 of each file that it read.
verdict=$(python3 - "$report" "$results/6_final.odb" "$handoff/pignut_tde.gds" <<'EOF'
import hashlib
import json
import sys

report_path, database, gds = sys.argv[1:]
try:
    report = json.load(open(report_path))
    verdict = report["verdict"]
    checks = report["checks"]
    inputs = report["inputs"]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"handoff_manifest: cannot read the verdict of {report_path}: {error}")
if verdict not in ("PASS", "OPEN", "PARTIAL", "FAIL", "ERROR"):
    sys.exit(f"handoff_manifest: unknown verdict {verdict!r} in {report_path}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as channel:
        for block in iter(lambda: channel.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


for label, path, suffix in (("database", database, "/6_final.odb"), ("GDS", gds, "/6_final.gds")):
    named = [key for key in inputs if key.endswith(suffix)]
    if len(named) != 1:
        sys.exit(f"handoff_manifest: {report_path} names {len(named)} inputs ending in {suffix}")
    if inputs[named[0]] != sha256(path):
        sys.exit(f"handoff_manifest: the {label} {path} is not the {named[0]} that sign-off read")

groups = {}
for name, check in checks.items():
    groups.setdefault(check.get("status", "unknown"), []).append(name)
words = {"pass": "passed", "fail": "failed", "open": "open", "n/a": "not applicable"}
parts = [f"{len(groups.pop('pass', []))} passed"]
for status in ("fail", "open", "n/a"):
    if status in groups:
        parts.append(f"{words[status]}: {', '.join(groups.pop(status))}")
for status, names in sorted(groups.items()):
    parts.append(f"{status}: {', '.join(names)}")
state = "signed off" if verdict == "PASS" else "not signed off"
print(f"SIGNOFF {verdict} {report.get('name', '?')} ({state}): {'; '.join(parts)}")
EOF
) || stop "sign-off's report cannot serve this hand-off"

# write the manifest
# It is written beside the views under a hidden name, which the file list skips, and then moved.
partial=$(mktemp -p "$(dirname "$manifest")" .manifest.XXXXXX) || stop "cannot write beside $manifest"
{
    echo "PIGNUT-TDE hand-off views"
    echo
    echo "run:      $run"
    echo "commit:   $commit ($tree)"
    echo "database: $results/6_final.odb"
    echo "sign-off: $verdict"
    echo "          from $report, written $(date -r "$report" '+%Y-%m-%d %H:%M')"
    echo "          The GDS and the database are the files that this sign-off read (sha256 in report.json)."
    echo "written:  $(date '+%Y-%m-%d %H:%M')"
    echo
    echo "checks:"
    for check in "$@"; do
        sed 's/^/  /' "$check"
    done
    echo
    echo "files (bytes, sha256, name):"
    for file in $(cd "$handoff" && ls | grep -v '^manifest\.txt$'); do
        printf '  %12d  %s  %s\n' "$(stat -c %s "$handoff/$file")" "$(sha256sum "$handoff/$file" | cut -d' ' -f1)" "$file"
    done
} > "$partial" || stop "cannot write $manifest"
chmod 644 "$partial"
mv "$partial" "$manifest"
echo "handoff_manifest: $verdict"
echo "handoff_manifest: wrote $manifest"
