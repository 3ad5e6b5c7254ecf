#!/usr/bin/env python3
# Net activity of a window from two runs

import re
import sys

TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')


# Read every net of one SAIF file
def read_saif(path):
    with open(path) as handle:
        tokens = TOKEN.findall(handle.read())
    duration = None
    nets = {}
    scope = []
    opened = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            keyword = tokens[position + 1]
            if keyword == "DURATION":
                duration = int(tokens[position + 2])
            if keyword == "INSTANCE":
                scope.append(tokens[position + 2])
                opened.append("INSTANCE")
                position += 3
                continue
            if keyword == "NET":
                opened.append("NET")
                position += 2
                continue
            if opened and opened[-1] == "NET":
                # One net: (name (T0 n) (T1 n) ... )
                name = keyword
                counts = {}
                position += 2
                while tokens[position] == "(":
                    counts[tokens[position + 1]] = int(tokens[position + 2])
                    position += 4
                position += 1
                nets[("/".join(scope), name)] = counts
                continue
            opened.append(keyword)
            position += 1
            continue
        if token == ")":
            if opened and opened.pop() == "INSTANCE":
                scope.pop()
        position += 1
    if duration is None:
        sys.exit(f"activity_window: {path} has no DURATION")
    return duration, nets


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: activity_window.py EARLIER.saif LATER.saif SCOPE OUTPUT")
    earlier_path, later_path, scope, output_path = sys.argv[1:]
    earlier_duration, earlier = read_saif(earlier_path)
    later_duration, later = read_saif(later_path)
    duration = later_duration - earlier_duration
    if duration <= 0:
        sys.exit(f"activity_window: {later_path} does not end after {earlier_path}")

    # Subtract the counts of each net in the scope
    # Names lose the escapes of the SAIF writer, so that they read as the
    # database names them (scan_out[8], u_msaa/_123_).
    lines = [f"duration_ps {duration}"]
    for (net_scope, name), counts in later.items():
        if net_scope != scope:
            continue
        before = earlier.get((net_scope, name), {})
        toggles = counts.get("TC", 0) - before.get("TC", 0)
        high = counts.get("T1", 0) - before.get("T1", 0)
        if toggles < 0 or high < 0 or high > duration:
            sys.exit(f"activity_window: net {name} counts backwards between the two files")
        plain = re.sub(r"\\(.)", r"\1", name)
        lines.append(f"{plain} {toggles} {high}")
    if len(lines) == 1:
        sys.exit(f"activity_window: no net under {scope} in {later_path}")

    with open(output_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"activity_window: {len(lines) - 1} nets of {scope} over {duration / 1000.0:.1f} ns written to {output_path}")


if __name__ == "__main__":
    main()
