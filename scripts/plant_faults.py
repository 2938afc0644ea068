#!/usr/bin/env python3
# Planted-fault table

import argparse
import csv
import hashlib
import io
import os
import pathlib
import random
import re
import signal
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "cases" / "faults" / "table.csv"
OUT = ROOT / "build" / "faults"
NETLIST = ROOT / "build" / "syn" / "sector_trigger_top.json"
COLUMNS = ["id", "seed", "file", "line", "original", "operator", "replacement", "detector", "state"]
RUN_STATES = {"drawn", "caught", "missed"}

sys.path.insert(0, str(ROOT / "scripts"))

# Files that each detector covers
COVERED = {
    "trigger_path": ["rtl/trigger_path.sv", "rtl/patch_slice.sv", "rtl/channel_delay_clip.sv",
                     "rtl/trigger_path_pkg.sv"],
    "eth_bridge": ["rtl/eth_pkg.sv", "rtl/rgmii_rx.sv", "rtl/rgmii_tx.sv", "rtl/eth_rx.sv",
                   "rtl/eth_request_fifo.sv", "rtl/eth_bridge.sv", "rtl/eth_tx.sv", "rtl/eth_mac.sv",
                   "rtl/eth_register_bridge.sv"],
    "pins": ["constraints/sector_trigger.lpf"],
    "flow": ["syn/synth.tcl", "Makefile", "scripts/run_pnr.sh"],
}

# Time limit of each detector in seconds
TIME_LIMIT = {"trigger_path": 300, "eth_bridge": 300, "pins": 120, "flow": 60}

# Exit status of a run whose fault was not caught, apart from 1 of an exception
MISSED = 3

# Flow commands and the settings each must carry
FLOW_COMMANDS = [
    ("syn/synth.tcl", "read_slang", ["-v $cells", "--empty-blackboxes", "-f rtl/sources.f", "--top $top"]),
    ("syn/synth.tcl", "synth_ecp5", ["-nowidelut", "-top $top", "-json build/syn/$top.json"]),
    ("Makefile", "DEVICE", ["--85k", "--package CABGA756", "--speed 8"]),
    ("Makefile", "nextpnr-ecp5", ["$(DEVICE)", "--json $(NETLIST)", "--lpf $(LPF)",
                                  "--pre-pack syn/carry_chains.py", "--pack-only"]),
    ("scripts/run_pnr.sh", "nextpnr-ecp5",
     ["--85k", "--package CABGA756", "--speed 8", '--json "$netlist"', '--lpf "$lpf"',
      "--pre-pack syn/carry_chains.py", "--placer static",
      "--router router1", '--seed "$seed"', '--report "$out/report.json"', '--textcfg "$out/top.config"',
      '--write "$out/routed.json"', '--sdf "$out/routed.sdf"', '--log "$out/nextpnr.log"']),
]
FLOW_FORBIDDEN = ["--timing-allow-fail", "--lpf-allow-unconstrained", "--ignore-loops", "--ignore-rel-clk",
                  "-widelut", "-abc2", "-noccu2", "-nodffe", "-nobram", "-nolutram"]


# Table

def read_table(path):
    text = pathlib.Path(path).read_text()
    reader = csv.DictReader(io.StringIO(text))
    if reader.fieldnames != COLUMNS:
        raise SystemExit(f"plant_faults: {path} has columns {reader.fieldnames}, expected {COLUMNS}")
    rows = list(reader)
    seen = set()
    for number, row in enumerate(rows, start=2):
        if None in row or any(row[column] is None for column in COLUMNS):
            raise SystemExit(f"plant_faults: {path} line {number} has the wrong number of fields")
        if row["id"] in seen:
            raise SystemExit(f"plant_faults: {path} line {number}: id {row['id']} given twice")
        seen.add(row["id"])
        if row["detector"] not in COVERED:
            raise SystemExit(f"plant_faults: {path} line {number}: unknown detector {row['detector']}")
        if row["file"] not in COVERED[row["detector"]]:
            raise SystemExit(f"plant_faults: {path} line {number}: {row['file']} is not covered by "
                             f"{row['detector']}")
        if row["operator"] not in OPERATORS:
            raise SystemExit(f"plant_faults: {path} line {number}: unknown operator {row['operator']}")
        if not row["line"].isdigit():
            raise SystemExit(f"plant_faults: {path} line {number}: line number '{row['line']}'")
        check_state(row["state"], f"{path} line {number}")
    return rows


def check_state(state, where):
    kind, _, reason = state.partition(":")
    if state in RUN_STATES:
        return
    if kind == "equivalent" and reason.strip():
        return
    if kind == "dropped" and reason.strip() in {"does not build", "line gone"}:
        return
    raise SystemExit(f"plant_faults: {where}: state '{state}' is not one of drawn, caught, missed, "
                     f"'equivalent: REASON', 'dropped: does not build', 'dropped: line gone'")


def write_table(path, rows):
    buffer = io.StringIO()
    writer = csv.DictWriter(buffer, fieldnames=COLUMNS, lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
    path = pathlib.Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(buffer.getvalue())


# SystemVerilog lines

SV_TOKEN = re.compile(r"""
    (?P<string>"(?:\\.|[^"\\])*")
  | (?P<sized>(?:\d+\s*)?'[sS]?[bBoOdDhH]\s*[0-9a-fA-F_xXzZ?]+)
  | (?P<fill>'[01xXzZ](?![0-9a-zA-Z_]))
  | (?P<number>\d+(?:\.\d+)?)
  | (?P<name>[A-Za-z_$][A-Za-z0-9_$]*)
  | (?P<operator><<<=|>>>=|===|!==|<<<|>>>|<->|\|->|\|=>|->|<=|>=|==|!=|&&|\|\||<<|>>|::|\+\+|--|\+=|-=|&=|\|=|\^=|~&|~\||~\^|\^~|\*\*|[^\s])
  | (?P<space>\s+)
""", re.VERBOSE)

KEYWORDS = {
    "always", "always_ff", "always_comb", "always_latch", "assign", "begin", "end", "if", "else", "for",
    "case", "endcase", "default", "posedge", "negedge", "or", "and", "logic", "wire", "reg", "bit", "int",
    "integer", "genvar", "localparam", "parameter", "module", "endmodule", "function", "endfunction",
    "return", "automatic", "input", "output", "inout", "signed", "unsigned", "typedef", "struct", "packed",
    "enum", "import", "package", "endpackage", "generate", "endgenerate", "unique", "priority", "while",
    "initial", "var", "byte", "shortint", "longint", "void", "const", "static", "casez", "casex",
}
SKIP_FIRST = {"module", "endmodule", "package", "endpackage", "import", "input", "output", "inout",
              "typedef", "function", "endfunction", "interface", "endinterface"}
DECLARATION_FIRST = {"logic", "wire", "reg", "bit", "int", "integer", "localparam", "parameter",
                     "byte", "shortint", "longint", "genvar"}
SYSTEM_SKIP = re.compile(r"\$(display|error|fatal|warning|info|finish|stop|write)\b|\bassert\b")
OPERAND_END = {"name", "number", "sized", "fill"}


def code_lines(text):
    """Line number -> code text with comments blanked, keeping column positions."""
    lines = {}
    in_block = False
    for number, raw in enumerate(text.split("\n"), start=1):
        code = list(raw)
        position = 0
        in_string = False
        while position < len(raw):
            if in_block:
                end = raw.find("*/", position)
                stop = len(raw) if end < 0 else end + 2
                for index in range(position, stop):
                    code[index] = " "
                position = stop
                in_block = end < 0
                continue
            char = raw[position]
            if in_string:
                if char == "\\":
                    position += 2
                    continue
                in_string = char != '"'
            elif char == '"':
                in_string = True
            elif raw.startswith("//", position):
                for index in range(position, len(raw)):
                    code[index] = " "
                break
            elif raw.startswith("/*", position):
                in_block = True
                continue
            position += 1
        lines[number] = "".join(code)
    return lines


def tokens(code):
    """Tokens of a line as (kind, text, start, end), spaces left out."""
    found = []
    for match in SV_TOKEN.finditer(code):
        kind = match.lastgroup
        if kind != "space":
            found.append((kind, match.group(), match.start(), match.end()))
    return found


def declared_signals(lines):
    """Names declared as signals (ports and variables) in a file."""
    names = set()
    for code in lines.values():
        found = tokens(code)
        if not found:
            continue
        first = found[0][1]
        typed = first in {"input", "output", "inout", "logic", "wire", "reg", "bit"} or \
            (found[0][0] == "name" and first.endswith("_t"))
        if not typed:
            continue
        depth = 0
        for index, (kind, text, _, _) in enumerate(found):
            if text in "[(":
                depth += 1
            elif text in "])":
                depth -= 1
            elif kind == "name" and depth == 0 and text not in KEYWORDS and not text.endswith("_t"):
                after = found[index + 1][1] if index + 1 < len(found) else ""
                if after in {"", ",", ";", "[", "=", ")"}:
                    names.add(text)
    return names


def splice(line, start, end, text):
    return line[:start] + text + line[end:]


def paren_depths(found):
    depths = []
    depth = 0
    for _, text, _, _ in found:
        if text in ")]}":
            depth -= 1
        depths.append(depth)
        if text in "([{":
            depth += 1
    return depths


def sv_compare(line, code, found, context):
    swap = {"==": "!=", "!=": "==", "<": ">=", ">=": "<", ">": "<=", "<=": ">"}
    depths = paren_depths(found)
    result = []
    for index, (kind, text, start, end) in enumerate(found):
        if kind != "operator" or text not in swap:
            continue
        # a <= outside parentheses is a non-blocking assignment
        if text == "<=" and depths[index] == 0:
            continue
        result.append(splice(line, start, end, swap[text]))
    return result


def literal_step(text, step):
    match = re.fullmatch(r"(\d*)(\s*)'([sS]?)([bBoOdDhH])(\s*)([0-9a-fA-F_]+)", text)
    if not match:
        return None
    width_text, space, signed, base, space2, digits = match.groups()
    width = int(width_text) if width_text else 32
    radix = {"b": 2, "o": 8, "d": 10, "h": 16}[base.lower()]
    value = int(digits.replace("_", ""), radix)
    new = value + step
    if new < 0 or new >= 1 << width:
        return None
    if radix == 10:
        body = str(new)
    else:
        body = format(new, {2: "b", 8: "o", 16: "x"}[radix])
        if digits.isupper():
            body = body.upper()
        body = body.zfill(len(digits.replace("_", "")))
    # keep the digit groups of the original
    groups = [len(part) for part in digits.split("_")]
    if len(groups) > 1 and len(body) == sum(groups):
        parts = []
        for size in groups:
            parts.append(body[:size])
            body = body[size:]
        body = "_".join(parts)
    return f"{width_text}{space}'{signed}{base}{space2}{body}"


def sv_constant(line, code, found, context):
    declaration = found[0][1] in DECLARATION_FIRST or (found[0][0] == "name" and found[0][1].endswith("_t"))
    result = []
    bracket = 0
    for index, (kind, text, start, end) in enumerate(found):
        if text == "[":
            bracket += 1
        elif text == "]":
            bracket -= 1
        # widths and dimensions of a declaration are left alone
        if declaration and bracket > 0:
            continue
        after = found[index + 1][1] if index + 1 < len(found) else ""
        if kind == "number" and "." not in text and after != "'":
            value = int(text)
            for step in (-1, 1):
                if value + step >= 0:
                    result.append(splice(line, start, end, str(value + step)))
        elif kind == "sized" and not re.search(r"[xXzZ?]", text.split("'")[1][1:]):
            for step in (-1, 1):
                new = literal_step(text, step)
                if new is not None:
                    result.append(splice(line, start, end, new))
    return result


def sv_logic(line, code, found, context):
    swap = {"&&": "||", "||": "&&", "&": "|", "|": "&"}
    result = []
    for index, (kind, text, start, end) in enumerate(found):
        if kind != "operator" or text not in swap:
            continue
        if text in {"&", "|"}:
            before_kind, before = (found[index - 1][0], found[index - 1][1]) if index else ("", "")
            binary = (before_kind in OPERAND_END and before not in KEYWORDS) or before in {")", "]", "}"}
            if not binary:
                continue
        result.append(splice(line, start, end, swap[text]))
    return result


def sv_condition(line, code, found, context):
    result = []
    for index, (kind, text, start, end) in enumerate(found):
        if text != "if" or index + 1 >= len(found) or found[index + 1][1] != "(":
            continue
        depth = 0
        for close in range(index + 1, len(found)):
            if found[close][1] == "(":
                depth += 1
            elif found[close][1] == ")":
                depth -= 1
                if depth == 0:
                    break
        else:
            continue
        if close == index + 2:
            continue
        first = found[index + 2][2]
        last = found[close - 1][3]
        result.append(line[:first] + "!(" + line[first:last] + ")" + line[last:])
    return result


def sv_negate(line, code, found, context):
    depths = paren_depths(found)
    assign = [index for index, (kind, text, _, _) in enumerate(found) if text == "<=" and depths[index] == 0]
    if len(assign) != 1:
        return []
    result = []
    for index in range(assign[0] + 1, len(found)):
        kind, text, start, end = found[index]
        if text == ";" and depths[index] == 0:
            break
        if kind != "name" or text not in context["signals"]:
            continue
        before = found[index - 1][1]
        after = found[index + 1][1] if index + 1 < len(found) else ""
        if before in {".", "::", "'", "~", "!"} or after in {"(", "::", "'"}:
            continue
        result.append(splice(line, start, start, "~"))
    else:
        return []
    return result


SV_OPERATORS = {
    "compare": sv_compare,
    "constant": sv_constant,
    "logic": sv_logic,
    "condition": sv_condition,
    "negate": sv_negate,
}


def sv_candidates(path, text):
    lines = code_lines(text)
    raw = text.split("\n")
    context = {"signals": declared_signals(lines)}
    candidates = {}
    for number, code in lines.items():
        found = tokens(code)
        if not found or found[0][1] in SKIP_FIRST or found[0][1].startswith("`") or found[0][1] == "(":
            continue
        if code.lstrip().startswith("`") or SYSTEM_SKIP.search(code):
            continue
        for name, operator in SV_OPERATORS.items():
            replacements = [r for r in operator(raw[number - 1], code, found, context) if r != raw[number - 1]]
            if replacements:
                candidates.setdefault(number, {})[name] = sorted(set(replacements))
    return candidates


# Constraint lines

def lpf_candidates(path, text):
    from check_pins import IO_TYPE_VCCIO, load_package
    sites = load_package()
    lines = text.split("\n")
    located = set(re.findall(r'^\s*LOCATE\s+COMP\s+"[^"]+"\s+SITE\s+"([^"]+)"', text, re.M))
    candidates = {}
    for number, line in enumerate(lines, start=1):
        found = {}
        match = re.match(r'(\s*LOCATE\s+COMP\s+"[^"]+"\s+SITE\s+")([^"]+)(".*)$', line)
        if match and match.group(2) in sites:
            bank = sites[match.group(2)]["bank"]
            free = sorted(ball for ball, site in sites.items() if site["bank"] == bank and ball not in located)
            found["site"] = [match.group(1) + ball + match.group(3) for ball in free]
        match = re.match(r"(\s*IOBUF\s+PORT\s+\"[^\"]+\".*\bIO_TYPE=)(\w+)(.*)$", line)
        if match:
            found["io_type"] = [match.group(1) + other + match.group(3)
                                for other in sorted(IO_TYPE_VCCIO) if other != match.group(2)]
        match = re.match(r'(\s*FREQUENCY\s+PORT\s+"[^"]+"\s+)(\d+)(\s+\w+\s*;.*)$', line)
        if match:
            value = int(match.group(2))
            found["frequency"] = [match.group(1) + str(value + step) + match.group(3) for step in (-1, 1)]
        found = {name: options for name, options in found.items() if options}
        if found:
            candidates[number] = found
    return candidates


# Flow setting lines

def flow_command_lines(text, word):
    """Line numbers of each command that contains the word, with its continuation lines."""
    commands = []
    lines = text.split("\n")
    number = 0
    while number < len(lines):
        words = lines[number].split()
        if words and not words[0].startswith("#") and words[0] != "echo" and word in words:
            group = [number + 1]
            while lines[group[-1] - 1].rstrip().endswith("\\") and group[-1] < len(lines):
                group.append(group[-1] + 1)
            commands.append(group)
            number = group[-1]
        else:
            number += 1
    return commands


def option_spans(line):
    """Spans of each option on a line, its value included."""
    words = [(match.group(), match.start(), match.end()) for match in re.finditer(r"\S+", line)]
    spans = []
    for index, (word, start, end) in enumerate(words):
        if not word.startswith("-") or word == "-":
            continue
        stop = end
        if index + 1 < len(words):
            value = words[index + 1][0]
            if not value.startswith("-") and value != "\\" and not value.startswith(">"):
                stop = words[index + 1][2]
        spans.append((start, stop))
    return spans


def flow_candidates(path, text):
    lines = text.split("\n")
    candidates = {}
    for file, word, _ in FLOW_COMMANDS:
        if file != path:
            continue
        for group in flow_command_lines(text, word):
            for number in group:
                line = lines[number - 1]
                replacements = []
                for start, stop in option_spans(line):
                    while stop < len(line) and line[stop] == " ":
                        stop += 1
                    replacements.append(line[:start] + line[stop:])
                if replacements:
                    candidates.setdefault(number, {})["drop_option"] = replacements
    return candidates


OPERATORS = {**{name: "rtl" for name in SV_OPERATORS}, "site": "lpf", "io_type": "lpf", "frequency": "lpf",
             "drop_option": "flow"}


def candidates_of(path, text):
    if path.endswith(".sv"):
        return sv_candidates(path, text)
    if path.endswith(".lpf"):
        return lpf_candidates(path, text)
    return flow_candidates(path, text)


# Drawing

def draw(args):
    rows = read_table(args.table) if pathlib.Path(args.table).exists() else []
    files = COVERED[args.detector]
    pool = []
    for file in files:
        text = (ROOT / file).read_text()
        for number, operators in sorted(candidates_of(file, text).items()):
            pool.append((file, number, operators))
    if not pool:
        raise SystemExit(f"plant_faults: no line of {files} takes an operator")
    print(f"plant_faults: {len(pool)} lines of {len(files)} files take an operator")

    taken = {(row["file"], row["line"], row["operator"], row["replacement"]) for row in rows}
    numbers = [int(row["id"][1:]) for row in rows if re.fullmatch(r"F\d+", row["id"])]
    next_id = max(numbers, default=0) + 1
    for count in range(args.count):
        seed = args.seed + count if args.seed is not None else random.SystemRandom().randrange(1 << 31)
        generator = random.Random(seed)
        for _ in range(100):
            file, number, operators = generator.choice(pool)
            operator = generator.choice(sorted(operators))
            replacement = generator.choice(operators[operator])
            original = (ROOT / file).read_text().split("\n")[number - 1]
            if (file, str(number), operator, replacement) not in taken:
                break
        else:
            raise SystemExit("plant_faults: every draw repeats a row of the table")
        row = {"id": f"F{next_id:02d}", "seed": str(seed), "file": file, "line": str(number),
               "original": original, "operator": operator, "replacement": replacement,
               "detector": args.detector, "state": "drawn"}
        rows.append(row)
        taken.add((file, str(number), operator, replacement))
        next_id += 1
        print(f"plant_faults: {row['id']} seed {seed} {file}:{number} {operator}")
        print(f"  - {original.strip()}")
        print(f"  + {replacement.strip()}")
    write_table(args.table, rows)


# Planting

def tracked_files():
    listing = subprocess.run(["git", "ls-files", "-z"], cwd=ROOT, capture_output=True, check=True)
    return [name for name in listing.stdout.decode().split("\0") if name]


def make_copy(target):
    if target.exists():
        subprocess.run(["rm", "-rf", str(target)], check=True)
    target.mkdir(parents=True)
    for name in tracked_files():
        source = ROOT / name
        if not source.is_file():
            continue
        destination = target / name
        destination.parent.mkdir(parents=True, exist_ok=True)
        destination.write_bytes(source.read_bytes())
        destination.chmod(source.stat().st_mode)


def find_line(row):
    """Line number that holds the row's original text now, or an error message."""
    path = ROOT / row["file"]
    if not path.is_file():
        return None, f"{row['file']} is gone"
    lines = path.read_text().split("\n")
    number = int(row["line"])
    if number <= len(lines) and lines[number - 1] == row["original"]:
        return number, None
    matches = [index + 1 for index, line in enumerate(lines) if line == row["original"]]
    if len(matches) == 1:
        return matches[0], None
    if not matches:
        return None, f"line gone, {row['file']}:{number} no longer reads as drawn"
    return None, f"line {number} moved and its text is on {len(matches)} lines, cannot tell which"


# Detectors

def run_logged(command, cwd, log, limit, env=None):
    """Run a command in its own process group, returning its exit status or None on a time-out."""
    with open(log, "a") as handle:
        handle.write(f"$ {' '.join(command)}\n")
        handle.flush()
        process = subprocess.Popen(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True, env=env)
        try:
            return process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            return None


def detector_env(copy):
    env = dict(os.environ)
    env["TMPDIR"] = "/tmp"
    env["PYTHONPATH"] = str(copy / "model")
    return env


def synthesis_key(root):
    sources = [line for line in (root / "rtl/sources.f").read_text().split("\n") if line and not line.startswith("#")]
    version = subprocess.run(["yosys", "-V"], capture_output=True, check=True).stdout
    data = version + b"".join((root / name).read_bytes() for name in ["rtl/sources.f", "syn/synth.tcl", *sources])
    return hashlib.sha256(data).hexdigest()[:16]


def detect_unit(name, script, copy, log, limit):
    status = run_logged([script], copy, log, limit, detector_env(copy))
    text = pathlib.Path(log).read_text()
    summary = re.findall(r"^(\d+ passed, \d+ failed)$", text, re.M)
    summary = summary[-1] if summary else "no summary line"
    if status is None:
        return "error", f"{name} timed out after {limit} s"
    if status == 0 and f"{name}: PASS" in text:
        return "pass", f"{name} passes ({summary})"
    if "build failed" in text:
        return "no_build", f"{name} does not build"
    if f"{name}: running" in text and status != 0:
        return "fail", f"{name} fails ({summary})"
    return "error", f"{name} could not run (exit {status}), see {log}"


def detect_pins(copy, log, limit):
    key_file = ROOT / "build" / "syn" / "key"
    if not NETLIST.is_file() or not key_file.is_file():
        return "error", f"no synthesized netlist in {NETLIST.parent}, run make synth first"
    if synthesis_key(copy) != key_file.read_text().strip():
        return "error", "the synthesized netlist is not of this copy's design, run make synth first"
    env = detector_env(copy)
    verdicts = []
    status = run_logged(["python3", "scripts/check_pins.py", str(NETLIST), "constraints/sector_trigger.lpf",
                         "--interface", "doc/interface.rst"], copy, log, limit, env)
    text = pathlib.Path(log).read_text()
    if status == 0 and "check_pins: PASS" in text:
        verdicts.append("pass")
    elif status == 1 and re.search(r"check_pins: FAIL, \d+ fault", text):
        verdicts.append("fail")
    else:
        return "error", f"check_pins could not run (exit {status}), see {log}"
    mark = len(text)
    status = run_logged(["python3", "scripts/gen_pins.py", "--check"], copy, log, limit, env)
    text = pathlib.Path(log).read_text()[mark:]
    if status == 0:
        verdicts.append("pass")
    elif status == 1 and "is not current" in text:
        verdicts.append("fail")
    else:
        return "error", f"gen_pins --check could not run (exit {status}), see {log}"
    faults = re.findall(r"^  FAULT (.*)$", pathlib.Path(log).read_text(), re.M)
    detail = f", first fault: {faults[0]}" if faults else ""
    if verdicts == ["pass", "pass"]:
        return "pass", "check_pins and gen_pins --check pass"
    if verdicts == ["fail", "fail"]:
        return "fail", f"check_pins and gen_pins --check fail{detail}"
    if verdicts[0] == "fail":
        return "fail", f"check_pins fails{detail}, gen_pins --check passes"
    return "fail", "gen_pins --check fails, check_pins passes"


def detect_flow(copy, log, limit):
    status = run_logged(["python3", str(ROOT / "scripts" / "plant_faults.py"), "check-flow", "--root", str(copy)],
                        copy, log, limit)
    text = pathlib.Path(log).read_text()
    if status == 0 and "check-flow: PASS" in text:
        return "pass", "check-flow passes"
    if status == 1 and "check-flow: FAIL" in text:
        faults = re.findall(r"^  FAULT (.*)$", text, re.M)
        return "fail", f"check-flow fails: {faults[0] if faults else ''}"
    return "error", f"check-flow could not run (exit {status}), see {log}"


def detect(detector, copy, log):
    limit = TIME_LIMIT[detector]
    if detector == "trigger_path":
        return detect_unit("run_trigger_path", "tb/unit/run_trigger_path.sh", copy, log, limit)
    if detector == "eth_bridge":
        return detect_unit("run_eth_bridge", "tb/unit/run_eth_bridge.sh", copy, log, limit)
    if detector == "pins":
        return detect_pins(copy, log, limit)
    return detect_flow(copy, log, limit)


def run_row(args):
    rows = {row["id"]: row for row in read_table(args.table)}
    if args.id not in rows:
        raise SystemExit(f"plant_faults: no row {args.id} in {args.table}")
    row = rows[args.id]
    start = time.time()
    number, problem = find_line(row)
    prefix = f"{row['id']} {row['file']}:{row['line']} {row['operator']}"
    if problem:
        print(f"{prefix}: ERROR {problem}, the row must be marked 'dropped: line gone'")
        return 2
    moved = f" (line now {number})" if number != int(row["line"]) else ""

    # Plant the fault in a copy of the tracked files
    copy = OUT / row["id"]
    log = OUT / f"{row['id']}.log"
    log.unlink(missing_ok=True)
    make_copy(copy)
    target = copy / row["file"]
    lines = target.read_text().split("\n")
    lines[number - 1] = row["replacement"]
    target.write_text("\n".join(lines))

    verdict, detail = detect(row["detector"], copy, log)
    took = f"{time.time() - start:.0f} s"
    if verdict == "fail":
        print(f"{prefix}{moved}: caught by {row['detector']}, {detail}, {took}")
        return 0
    if verdict == "pass":
        print(f"{prefix}{moved}: MISSED by {row['detector']}, {detail}, {took}")
        return MISSED
    if verdict == "no_build":
        print(f"{prefix}{moved}: ERROR {detail}, the row must be marked 'dropped: does not build', {took}")
        return 2
    print(f"{prefix}{moved}: ERROR {detail}, {took}")
    return 2


def run_baseline(args):
    start = time.time()
    copy = OUT / f"baseline_{args.detector}"
    log = OUT / f"baseline_{args.detector}.log"
    log.unlink(missing_ok=True)
    make_copy(copy)
    verdict, detail = detect(args.detector, copy, log)
    took = f"{time.time() - start:.0f} s"
    if verdict == "pass":
        print(f"baseline {args.detector}: passes on the unplanted copy, {detail}, {took}")
        return 0
    print(f"baseline {args.detector}: FAILS on the unplanted copy, so it cannot judge a fault: {detail}, {took}")
    return 1


# Flow settings check

def check_flow(args):
    root = pathlib.Path(args.root).resolve()
    faults = []

    def fault(message):
        faults.append(message)
        print(f"  FAULT {message}")

    for file, word, required in FLOW_COMMANDS:
        path = root / file
        if not path.is_file():
            fault(f"{file} is missing")
            continue
        text = path.read_text()
        commands = flow_command_lines(text, word)
        if len(commands) != 1:
            fault(f"{file} has {len(commands)} commands with {word}, expected exactly one")
            continue
        lines = text.split("\n")
        words = " ".join(lines[number - 1].rstrip().rstrip("\\") for number in commands[0]).split()
        print(f"check-flow: {file}:{commands[0][0]} {word}")
        for setting in required:
            option, *value = setting.split(" ", 1)
            places = [index for index, item in enumerate(words) if item == option]
            if not places:
                fault(f"{file}:{commands[0][0]} {word} lacks {setting}")
            elif value and not any(index + 1 < len(words) and words[index + 1] == value[0] for index in places):
                fault(f"{file}:{commands[0][0]} {word} has {option} but not {setting}")
        for option in FLOW_FORBIDDEN:
            if any(item == option or item.startswith(option + "=") for item in words):
                fault(f"{file}:{commands[0][0]} {word} carries {option}")
    if faults:
        print(f"check-flow: FAIL, {len(faults)} fault{'s' if len(faults) > 1 else ''}")
        return 1
    print(f"check-flow: PASS, {len(FLOW_COMMANDS)} commands carry their settings")
    return 0


# Listing and states

def list_rows(args):
    rows = read_table(args.table)
    for row in rows:
        print(f"{row['id']}\t{row['detector']}\t{row['state']}")
    return 0


def set_state(args):
    rows = read_table(args.table)
    check_state(args.state, "new state")
    matches = [row for row in rows if row["id"] == args.id]
    if not matches:
        raise SystemExit(f"plant_faults: no row {args.id} in {args.table}")
    print(f"plant_faults: {args.id} {matches[0]['state']} -> {args.state}")
    matches[0]["state"] = args.state
    write_table(args.table, rows)
    return 0


def show(args):
    rows = read_table(args.table)
    for row in rows:
        print(f"{row['id']} seed {row['seed']} {row['file']}:{row['line']} {row['operator']} "
              f"{row['detector']} [{row['state']}]")
        print(f"  - {row['original'].strip()}")
        print(f"  + {row['replacement'].strip()}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Draw, plant and judge the planted faults of the table.")
    parser.add_argument("--table", default=str(TABLE))
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("draw", help="draw new rows for one detector's files")
    command.add_argument("--detector", required=True, choices=sorted(COVERED))
    command.add_argument("--count", type=int, default=1)
    command.add_argument("--seed", type=int)

    command = commands.add_parser("run", help="plant one row's fault and run its detector")
    command.add_argument("id")

    command = commands.add_parser("baseline", help="run a detector on an unplanted copy")
    command.add_argument("detector", choices=sorted(COVERED))

    command = commands.add_parser("check-flow", help="check the flow settings")
    command.add_argument("--root", default=str(ROOT))

    commands.add_parser("list", help="print id, detector and state of every row")
    commands.add_parser("show", help="print every row with its lines")

    command = commands.add_parser("set-state", help="change the state of one row")
    command.add_argument("id")
    command.add_argument("state")

    args = parser.parse_args()
    handlers = {"draw": draw, "run": run_row, "baseline": run_baseline, "check-flow": check_flow,
                "list": list_rows, "show": show, "set-state": set_state}
    sys.exit(handlers[args.command](args) or 0)


if __name__ == "__main__":
    main()
