#!/usr/bin/env bash
# Release 1.1 source copy

set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
patch_file=${1:?usage: source.sh PATCH TARGET}
target=${2:?usage: source.sh PATCH TARGET}
cd "$root"

fail() {
    echo "eco1 source: $1" >&2
    exit 1
}

[ -s "$patch_file" ] || fail "patch $patch_file is missing or empty"

# Copy the sources of release 1.0
rm -rf "$target"
mkdir -p "$target"
for item in rtl memory constraints upf tb tests doc model design.json; do
    [ -e "$item" ] || fail "$item not found in the checkout"
    cp -a "$item" "$target/"
done
echo "eco1 source: release 1.0 sources copied to $target"

# Apply the release 1.1 patch
# A hunk whose context does not match exactly is rejected (no fuzz). A hunk
# found a few lines away is taken and listed.
if ! patch -p1 -d "$target" --batch --forward --fuzz=0 --no-backup-if-mismatch \
        -i "$(realpath "$patch_file")" > "$target.patch.log" 2>&1; then
    cat "$target.patch.log" >&2
    fail "patch $patch_file does not apply"
fi
grep -E "^Hunk .* succeeded at" "$target.patch.log" | sed 's/^/eco1 source: /' || true
rejects=$(find "$target" -name '*.rej' -o -name '*.orig' | head -n 1)
[ -z "$rejects" ] || fail "patch left $rejects"
echo "eco1 source: $(grep -c '^patching file' "$target.patch.log") files patched from $patch_file"

# Write the design description of the copy
# Sign-off reads paths from the project's root, so every source path of the
# copy gets the copy's folder in front.
python3 - "$target" <<'PYTHON'
import json
import sys

target = sys.argv[1]
with open(f"{target}/design.json") as handle:
    design = json.load(handle)

def inside(path):
    return f"{target}/{path}"

design["files"] = [inside(path) for path in design["files"]]
design["inc"] = [inside(path) for path in design["inc"]]
design["bench"]["files"] = [inside(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [inside(path) for path in design["bench"]["inc"]]
design["bench"]["data"] = [inside(path) for path in design["bench"]["data"]]
design["spec"] = inside(design["spec"])
design["model"] = inside(design["model"])
design["flow"]["sdc"] = [inside(path) for path in design["flow"]["sdc"]]
with open(f"{target}/../design.json", "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
PYTHON
echo "eco1 source: design description written to $(dirname "$target")/design.json"

# Record the logic of the copy
# Synthesis follows this digest, which changes only when the RTL or the
# constraints change, so that a document or testbench change costs no new
# ECO run.
digest=$(cd "$target" && sha256sum rtl/*.sv constraints/*.sdc)
if [ ! -f "$(dirname "$target")/logic.sha256" ] || [ "$digest" != "$(cat "$(dirname "$target")/logic.sha256")" ]; then
    echo "$digest" > "$(dirname "$target")/logic.sha256"
    echo "eco1 source: RTL or constraints changed"
fi
