#!/usr/bin/env bash
# Line and branch coverage of the RTL over every testbench run
set -uo pipefail
cd "$(dirname "$0")/.."

out=${COVERAGE_BUILD:-build/coverage}
minimum=${COVERAGE_MIN:-90}
omit=${COVERAGE_OMIT:-}
exclusions=${COVERAGE_EXCLUSIONS:-scripts/coverage_exclusions.txt}

for tool in verilator verilator_coverage python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "coverage: $tool not found"
    echo "coverage: FAIL"
    exit 1
  fi
done
if [ ! -f "$exclusions" ]; then
  echo "coverage: missing $exclusions"
  echo "coverage: FAIL"
  exit 1
fi

# Every run with coverage
mkdir -p "$out/tb"
rm -f "$out"/tb/*.dat
if ! TB_BUILD=$out/tb TB_COVERAGE=1 bash tb/run.sh; then
  echo "coverage: a testbench run failed, see $out/tb"
  echo "coverage: FAIL"
  exit 1
fi

# Merge, leaving out the runs named in COVERAGE_OMIT (only to show that the check can fail)
inputs=()
for data in "$out"/tb/*.dat; do
  name=$(basename "$data" .dat)
  left_out=0
  for run in $omit; do
    if [ "${name%%,*}" = "test=$run" ]; then
      left_out=1
    fi
  done
  if [ $left_out = 1 ]; then
    echo "coverage: $name left out of the merge"
  else
    inputs+=("$data")
  fi
done
if [ ${#inputs[@]} -eq 0 ]; then
  echo "coverage: no coverage data"
  echo "coverage: FAIL"
  exit 1
fi
if ! verilator_coverage --write "$out/merged.dat" "${inputs[@]}" > "$out/merge.log" 2>&1; then
  cat "$out/merge.log"
  echo "coverage: FAIL"
  exit 1
fi

# Figures per module, with the exclusions taken out
python3 - "$out/merged.dat" "$exclusions" "$out" "$minimum" <<'EOF'
import collections
import os
import re
import sys

merged, exclusions_file, out, minimum = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
root = os.getcwd()
problems = []


def relative(path):
    path = os.path.normpath(path)
    if os.path.isabs(path):
        path = os.path.relpath(path, root)
    return path


# Points of rtl/ outside rtl/macros/, the same point of every instance and parameter set as one
points = {}
lines_of = collections.defaultdict(list)
with open(merged) as handle:
    for number, text in enumerate(handle, 1):
        text = text.rstrip("\n")
        if text.startswith("#") or not text.strip():
            continue
        match = re.fullmatch(r"C '(.*)' (\d+)", text)
        if not match:
            problems.append(f"{merged}:{number}: line not understood")
            continue
        fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if item)
        if not {"f", "l", "t", "page"} <= fields.keys():
            problems.append(f"{merged}:{number}: point without file, line, type or page")
            continue
        path = relative(fields["f"])
        if not path.startswith("rtl/") or path.startswith("rtl/macros/"):
            continue
        if fields["t"] not in ("line", "branch"):
            problems.append(f"{merged}:{number}: unexpected point type {fields['t']}")
            continue
        key = tuple(sorted((name, value) for name, value in fields.items() if name not in ("h", "page")))
        module = re.sub(r"__.*$", "", fields["page"].split("/", 1)[1])
        if key not in points:
            points[key] = {"file": path, "line": int(fields["l"]), "type": fields["t"],
                           "kind": fields.get("o", ""), "module": module, "count": 0}
        points[key]["count"] += int(match.group(2))
        lines_of[key].append(text)

if not points:
    problems.append("no point of rtl/ in the coverage data")

# Exclusions: FILE:LINE TYPE REASON, TYPE being line, branch or any
excluded = set()
with open(exclusions_file) as handle:
    for number, text in enumerate(handle, 1):
        text = text.strip()
        if not text or text.startswith("#"):
            continue
        match = re.fullmatch(r"(\S+):(\d+)\s+(line|branch|any)\s+(.*\S.*)", text)
        if not match or len(match.group(4).split()) < 4:
            problems.append(f"{exclusions_file}:{number}: not FILE:LINE TYPE and a reason of a few words")
            continue
        path, line, kind = match.group(1), int(match.group(2)), match.group(3)
        hits = [key for key, point in points.items()
                if point["file"] == path and point["line"] == line and kind in ("any", point["type"])]
        if not hits:
            problems.append(f"{exclusions_file}:{number}: no {kind} point at {path}:{line}")
        for key in hits:
            if points[key]["count"] > 0:
                problems.append(f"{exclusions_file}:{number}: {path}:{line} is excluded but was reached")
            excluded.add(key)

# Table
table = collections.defaultdict(lambda: {"line": [0, 0], "branch": [0, 0]})
missed = []
for key, point in points.items():
    if key in excluded:
        continue
    figures = table[point["module"]][point["type"]]
    figures[0] += point["count"] > 0
    figures[1] += 1
    if point["count"] == 0:
        missed.append((point["file"], point["line"], point["type"], point["kind"]))


def percent(figures):
    return 100.0 * figures[0] / figures[1] if figures[1] else None


def cell(figures):
    value = percent(figures)
    if value is None:
        return f"{'-':>18}"
    return f"{figures[0]:>5}/{figures[1]:<5} {value:5.1f}%"


total = {"line": [0, 0], "branch": [0, 0]}
print(f"{'module':<16} {'lines':>18}   {'branches':>18}")
for module in sorted(table):
    row = table[module]
    for kind in total:
        total[kind][0] += row[kind][0]
        total[kind][1] += row[kind][1]
    print(f"{module:<16} {cell(row['line'])}   {cell(row['branch'])}")
print(f"{'total':<16} {cell(total['line'])}   {cell(total['branch'])}")
print(f"{len(excluded)} points excluded by {exclusions_file}")

with open(os.path.join(out, "missed.txt"), "w") as handle:
    for path, line, kind, block in sorted(missed):
        handle.write(f"{path}:{line} {kind} {block}\n")

# The RTL's points without the exclusions, for the annotated sources
with open(os.path.join(out, "rtl.dat"), "w") as handle:
    handle.write("# SystemC::Coverage-3\n")
    for key in points:
        if key not in excluded:
            for text in lines_of[key]:
                handle.write(text + "\n")

for problem in problems:
    print(f"coverage: {problem}")
line_percent = percent(total["line"]) or 0.0
branch_percent = percent(total["branch"]) or 0.0
low = [name for name, value in (("lines", line_percent), ("branches", branch_percent)) if value < minimum]
for name in low:
    print(f"coverage: {name} below {minimum:g}%")
verdict = "PASS" if not problems and not low else "FAIL"
print(f"coverage: {verdict} (lines {line_percent:.1f}%, branches {branch_percent:.1f}%, minimum {minimum:g}%)")
sys.exit(0 if verdict == "PASS" else 1)
EOF
status=$?

# Annotated sources, uncovered points marked with %00
rm -rf "$out/annotated"
if ! verilator_coverage --annotate "$out/annotated" --annotate-all --annotate-points "$out/rtl.dat" \
    > "$out/annotate.log" 2>&1; then
  cat "$out/annotate.log"
  echo "coverage: the annotated report was not written"
  exit 1
fi
echo "annotated sources in $out/annotated, missed points in $out/missed.txt"
exit $status
