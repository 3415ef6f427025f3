#!/bin/sh
# usage: tb/top/coverage.sh [run | report]
# run simulates the CI scenarios of tb/top/run.sh on a model built with line coverage and then
# reports, report only reads the coverage files already in the build folder.
# TOPTB_BUILD selects another build folder and COVERAGE_BAR another pass mark in percent.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${TOPTB_BUILD:-$root/build/toptb_coverage}
cd "$root"

for tool in verilator_coverage python3; do
  command -v "$tool" >/dev/null || { echo "coverage.sh: missing tool $tool" >&2; exit 1; }
done

# SCENARIOS
# Old results and coverage files are removed first, so that a scenario left over from another
# run cannot add its lines.
failed=0
case ${1:-run} in
  run)
    mkdir -p "$build"
    rm -f "$build"/*.result
    find "$build" -name coverage.dat -type f -delete
    TOPTB_COVERAGE=1 TOPTB_BUILD="$build" bash tb/top/run.sh ci || failed=1
    ;;
  report)
    ;;
  *)
    echo "usage: tb/top/coverage.sh [run | report]" >&2
    exit 1
    ;;
esac

# RESULTS
# A listed miss of tests/cases/top/known_misses.txt, which run.sh has already judged, adds no lines.
misses=$(cut -d' ' -f1 tests/cases/top/known_misses.txt | tr : _)
files=
for result in "$build"/*.result; do
  [ -f "$result" ] || continue
  item=$(basename "$result" .result)
  if ! grep -q ': PASS' "$result"; then
    cat "$result"
    if echo "$misses" | grep -qx "$item"; then
      echo "$item: KNOWN MISS, no coverage taken"
      continue
    fi
    failed=1
  fi
  [ "$item" = host_loopback ] && continue
  if [ -s "$build/$item/coverage.dat" ]; then
    files="$files $build/$item/coverage.dat"
  else
    echo "coverage.sh: no coverage file for $item" >&2
    failed=1
  fi
done
if [ -z "$files" ]; then
  echo "coverage.sh: no coverage file in $build" >&2
  exit 1
fi

# FILE CHECK
# verilator_coverage skips lines it cannot read without a word, so every file is checked here.
python3 - $files <<'EOF' || exit 1
import re
import sys

record = re.compile(r"C '.*\x01f\x02.*' \d+$")
for name in sys.argv[1:]:
    with open(name, errors="replace") as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != "# SystemC::Coverage-3":
        sys.exit(f"coverage.sh: {name} is not a Verilator coverage file")
    if len(lines) < 2:
        sys.exit(f"coverage.sh: {name} holds no coverage point")
    for number, line in enumerate(lines[1:], 2):
        if not record.match(line):
            sys.exit(f"coverage.sh: cannot parse {name} line {number}")
EOF

# MERGE
data=$build/coverage
rm -rf "$data"
mkdir -p "$data"
verilator_coverage --write "$data/merged.dat" $files > "$data/merge.log" 2>&1 || {
  cat "$data/merge.log" >&2
  echo "coverage.sh: verilator_coverage could not merge the files" >&2
  exit 1
}

# RTL POINTS
# The names of the RTL files with a point go to rtl_files.txt for the line count.
python3 - "$data/merged.dat" "$data/rtl.dat" "$data/rtl_files.txt" <<'EOF' || exit 1
import sys

names = set()
with open(sys.argv[1], errors="replace") as merged, open(sys.argv[2], "w") as rtl:
    rtl.write(merged.readline())
    for line in merged:
        name = line[3:line.rindex("' ")]
        fields = dict(field.split("\x02", 1) for field in name.split("\x01") if field)
        if fields.get("f", "").startswith("rtl/"):
            rtl.write(line)
            names.add(fields["f"])
if not names:
    sys.exit("coverage.sh: the merged file holds no point of rtl/")
with open(sys.argv[3], "w") as listing:
    listing.write("\n".join(sorted(names)) + "\n")
EOF

# ANNOTATE
verilator_coverage --annotate-min 1 --annotate-all --annotate "$data/annotated" "$data/rtl.dat" \
  > "$data/annotate.log" 2>&1 || {
  cat "$data/annotate.log" >&2
  echo "coverage.sh: verilator_coverage could not annotate" >&2
  exit 1
}

# LINE COUNT
# A line is counted as verilator_coverage counts it. Every source line that a point names, or
# that lies in the line range of a point, counts once, line and branch points alike. The line
# is covered when every point attached to it was reached at least once, which the annotation
# marks with a blank in its first column ('~' and '%' mark lines with a point never reached).
# The sums are checked against the tool's own total. The pass mark is the specification's 90%
# of the RTL's lines.
python3 - "$data" "${COVERAGE_BAR:-90}" "$(ls rtl/*/*.sv)" <<'EOF'
import collections
import os
import re
import sys

data, bar, sources = sys.argv[1], float(sys.argv[2]), sys.argv[3].split()

with open(f"{data}/rtl_files.txt") as listing:
    names = listing.read().split()
basenames = collections.Counter(os.path.basename(name) for name in names)
if max(basenames.values()) > 1:
    sys.exit("coverage.sh: two RTL files share a name, so their annotations would clash")

with open(f"{data}/annotate.log") as log:
    found = re.search(r"Total coverage \((\d+)/(\d+)\)", log.read())
if not found:
    sys.exit("coverage.sh: no total in the output of verilator_coverage")
tool_covered, tool_total = int(found.group(1)), int(found.group(2))

counted = re.compile(r"([ ~%])(\d{6,}) ")
files = {}
for name in names:
    covered = total = 0
    with open(f"{data}/annotated/{os.path.basename(name)}", errors="replace") as annotated:
        next(annotated)
        for line in annotated:
            match = counted.match(line)
            if match:
                total += 1
                covered += match.group(1) == " "
    files[name] = (covered, total)

folders = collections.defaultdict(lambda: [0, 0])
for name, (covered, total) in files.items():
    folder = os.path.dirname(name)
    folders[folder][0] += covered
    folders[folder][1] += total
covered = sum(value[0] for value in files.values())
total = sum(value[1] for value in files.values())
if (covered, total) != (tool_covered, tool_total):
    sys.exit(f"coverage.sh: annotated lines ({covered}/{total}) differ from the tool's total "
             f"({tool_covered}/{tool_total})")

def percent(covered, total):
    return 100.0 * covered / total if total else 0.0

def row(name, covered, total):
    return f"{name:<40} {covered:>7} {total:>7} {percent(covered, total):>7.1f}%"

heading = f"{'':<40} {'covered':>7} {'lines':>7} {'share':>8}"
folder_table = [heading]
folder_table += [row(folder, *folders[folder]) for folder in sorted(folders)]
folder_table.append(row("rtl (total)", covered, total))
file_table = [heading]
file_table += [row(name, *files[name])
               for name in sorted(files, key=lambda name: (percent(*files[name]), name))]
unmodelled = [name for name in sources if name not in files]

passed = percent(covered, total) >= bar
verdict = (f"RTL line coverage {percent(covered, total):.1f}% ({covered}/{total}), "
           f"pass mark {bar:g}%: {'PASS' if passed else 'FAIL'}")
with open(f"{data}/summary.txt", "w") as summary:
    summary.write("\n".join(folder_table) + "\n\n" + "\n".join(file_table) + "\n\n")
    summary.write("Files without a coverage point: " + (" ".join(unmodelled) or "none") + "\n\n")
    summary.write(verdict + "\n")
print("\n".join(folder_table))
print(verdict)
print(f"Annotated sources in {data}/annotated, summary in {data}/summary.txt")
sys.exit(0 if passed else 1)
EOF
[ $? -eq 0 ] || failed=1

[ $failed -eq 0 ] || echo "coverage.sh: FAIL" >&2
exit $failed
