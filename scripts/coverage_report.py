#!/usr/bin/env python3
# Line coverage report of the RTL

import argparse
import os
import re
import sys
from collections import defaultdict

# Pages whose points mark executed lines, and pages that are read but not judged
LINE_PAGES = ("v_line", "v_branch")
OTHER_PAGES = ("v_toggle", "v_user", "v_expr", "v_fsm_state", "v_fsm_arc")

POINT = re.compile(r"^C '(.*)' (\d+)$")
SPAN = re.compile(r"^(\d+)(?:-(\d+))?$")


class CoverageError(Exception):
    pass


def read_sources(path):
    """Return the RTL files of a source list, relative to the working directory."""
    if not os.path.isfile(path):
        raise CoverageError(f"{path} missing")
    files = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            entry = line.strip()
            if not entry or entry.startswith(("#", "//")):
                continue
            if entry.startswith(("+", "-")):
                raise CoverageError(f"{path}:{number}: option '{entry}' is not handled")
            if not os.path.isfile(entry):
                raise CoverageError(f"{path}:{number}: {entry} missing")
            files.append(os.path.normpath(entry))
    if not files:
        raise CoverageError(f"{path} lists no file")
    return files


def parse_span(text, where):
    lines = set()
    for part in text.split(","):
        match = SPAN.match(part)
        if not match:
            raise CoverageError(f"{where}: bad line span '{text}'")
        first = int(match.group(1))
        last = int(match.group(2) or first)
        if first < 1 or last < first:
            raise CoverageError(f"{where}: bad line span '{text}'")
        lines.update(range(first, last + 1))
    return lines


def read_points(path):
    """Sum the counts of every point by file, line, column and kind over instances and runs."""
    if not os.path.isfile(path):
        raise CoverageError(f"{path} missing")
    points = defaultdict(int)
    spans = defaultdict(set)
    other = 0
    with open(path, encoding="utf-8", errors="strict") as handle:
        header = handle.readline().rstrip("\n")
        if header != "# SystemC::Coverage-3":
            raise CoverageError(f"{path}:1: not Verilator coverage data ('{header[:40]}')")
        for number, line in enumerate(handle, 2):
            line = line.rstrip("\n")
            if not line:
                continue
            where = f"{path}:{number}"
            match = POINT.match(line)
            if not match:
                raise CoverageError(f"{where}: unparsed line '{line[:60]}'")
            keys = {}
            for field in match.group(1).split("\x01")[1:]:
                key, separator, value = field.partition("\x02")
                if not separator:
                    raise CoverageError(f"{where}: bad key '{field[:40]}'")
                keys[key] = value
            for key in ("page", "f", "l"):
                if key not in keys:
                    raise CoverageError(f"{where}: point without '{key}'")
            page = keys["page"].split("/", 1)[0]
            if page in OTHER_PAGES:
                other += 1
                continue
            if page not in LINE_PAGES:
                raise CoverageError(f"{where}: unknown coverage page '{keys['page']}'")
            if not keys["l"].isdigit() or int(keys["l"]) < 1:
                raise CoverageError(f"{where}: bad line number '{keys['l']}'")
            source = keys["f"]
            if os.path.isabs(source):
                source = os.path.relpath(source)
            point = (os.path.normpath(source), int(keys["l"]), keys.get("n", "0"), keys.get("o", ""))
            points[point] += int(match.group(2))
            if keys.get("S"):
                spans[point] |= parse_span(keys["S"], where)
    return points, spans, other


def ranges(numbers):
    """Write sorted line numbers as a compact list of ranges."""
    parts = []
    numbers = sorted(numbers)
    start = previous = None
    for number in numbers + [None]:
        if start is not None and number == previous + 1:
            previous = number
            continue
        if start is not None:
            parts.append(str(start) if start == previous else f"{start}-{previous}")
        start = previous = number
    return ",".join(parts)


def has_processes(path):
    """Whether a source file holds an always or initial block, whose lines must show up in the data."""
    with open(path) as handle:
        return any(re.match(r"\s*(always\w*|initial)\b", line) for line in handle)


def main():
    parser = argparse.ArgumentParser(description="Line coverage of the RTL from merged Verilator data")
    parser.add_argument("data", help="merged coverage data (verilator_coverage --write)")
    parser.add_argument("--sources", default="rtl/sources.f", help="list of the RTL files")
    parser.add_argument("--threshold", type=float, default=90.0, help="least total line coverage in percent")
    parser.add_argument("--uncovered", action="store_true", help="list the uncovered lines of every file")
    args = parser.parse_args()
    if not 0.0 < args.threshold <= 100.0:
        print(f"coverage_report: FAIL: threshold {args.threshold} % lies outside 0 to 100 %")
        return 1

    try:
        rtl_files = read_sources(args.sources)
        points, spans, other = read_points(args.data)
    except (CoverageError, OSError, UnicodeDecodeError, ValueError) as error:
        print(f"coverage_report: FAIL: {error}")
        return 1

    # Fold the points into lines
    # A line is covered only when every point whose span holds it has counted, so a line with
    # both arms of a branch needs both. Points without a span (the missing else of an if) hold
    # no statement and mark no line.
    lines = defaultdict(dict)
    for point, count in points.items():
        for number in spans.get(point, ()):
            file_lines = lines[point[0]]
            file_lines[number] = file_lines.get(number, True) and count > 0
    hit = sum(1 for count in points.values() if count > 0)
    print(f"coverage_report: {len(points)} line and branch points in {len(lines)} files, {hit} counted, "
          f"{other} other points not judged")

    # Report every RTL file
    problems = []
    rows = []
    total_covered = total_lines = 0
    for path in rtl_files:
        file_lines = lines.get(path, {})
        covered = sum(1 for good in file_lines.values() if good)
        coverable = len(file_lines)
        if coverable == 0:
            if has_processes(path):
                problems.append(f"{path} holds always or initial blocks but has no coverage points")
            rows.append((path, 0, 0, "no lines", ""))
            continue
        with open(path) as handle:
            length = sum(1 for _ in handle)
        beyond = [number for number in file_lines if number > length]
        if beyond:
            problems.append(f"{path} has points on line {min(beyond)} beyond its {length} lines, "
                            "the data are from another version")
        missed = [number for number, good in file_lines.items() if not good]
        rows.append((path, covered, coverable, f"{100.0 * covered / coverable:.1f}", ranges(missed)))
        total_covered += covered
        total_lines += coverable

    width = max(len(row[0]) for row in rows)
    print(f"{'File':<{width}}  {'Covered':>7}  {'Lines':>5}  {'%':>6}")
    for path, covered, coverable, percent, missed in rows:
        print(f"{path:<{width}}  {covered:>7}  {coverable:>5}  {percent:>6}")
    if total_lines == 0:
        problems.append("no RTL line has coverage data")
        total = 0.0
    else:
        total = 100.0 * total_covered / total_lines
    print(f"{'Total':<{width}}  {total_covered:>7}  {total_lines:>5}  {total:>6.2f}")

    if args.uncovered:
        print("\nUncovered lines")
        for path, _, _, _, missed in rows:
            if missed:
                print(f"{path}: {missed}")

    # Name files with data outside the RTL list
    extra = sorted(path for path in lines if path.startswith("rtl/") and path not in rtl_files)
    for path in extra:
        file_lines = lines[path]
        covered = sum(1 for good in file_lines.values() if good)
        print(f"coverage_report: note: {path} is not in {args.sources} and is not counted "
              f"({covered} of {len(file_lines)} lines covered)")

    for problem in problems:
        print(f"coverage_report: FAIL: {problem}")
    if problems:
        return 1
    if total < args.threshold:
        print(f"coverage_report: FAIL: {total:.2f} % of {total_lines} RTL lines covered, "
              f"below {args.threshold:g} %")
        return 1
    print(f"coverage_report: PASS: {total:.2f} % of {total_lines} RTL lines covered, "
          f"at least {args.threshold:g} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
