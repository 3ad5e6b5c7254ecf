#!/usr/bin/env bash
# Early constraint check

set -euo pipefail

cd "$(dirname "$0")/.."

if [ $# -ne 1 ]; then
    echo "usage: scripts/early.sh PLACED_ODB_OR_NETLIST" >&2
    exit 2
fi
design=$1
out=build/signoff/early
log=build/signoff/early.log

# Refuse a missing database
if [ ! -s "$design" ]; then
    echo "early: $design is missing or empty" >&2
    exit 1
fi

# Run the early checks
mkdir -p build/signoff
echo "early: signoff run signoff/tbu.toml --early $design"
status=0
signoff run signoff/tbu.toml -j 4 --early "$design" --out "$out" 2>&1 | tee "$log" || status=$?

# Accept only a partial verdict with no failed item
python3 - "$out/report.json" "$status" <<'EOF'
import json
import sys

path, status = sys.argv[1], int(sys.argv[2])
try:
    with open(path) as handle:
        report = json.load(handle)
except (OSError, ValueError) as error:
    sys.exit(f"early: FAIL, no readable report ({error})")

failed = []
for check, result in report.get("checks", {}).items():
    if result.get("status") in ("fail", "error"):
        failed.append(check)
    for item in result.get("items", []):
        if item.get("status") in ("fail", "error"):
            failed.append(f"{check}:{item.get('name')}")

verdict = report.get("verdict")
print(f"early: verdict {verdict}, signoff exit {status}, {len(failed)} failed")
for name in failed:
    print(f"early: failed {name}")
if verdict != "PARTIAL" or failed or status != 0:
    sys.exit("early: FAIL")
print("early: PASS")
EOF
