# RST simple tables

import re


def read_tables(text):
    """Simple tables of an RST page as (section, header, rows), continuation lines joined."""
    lines = text.split("\n")
    rule = re.compile(r"^=+( +=+)+$")
    tables = []
    section = ""
    index = 0
    while index < len(lines):
        line = lines[index]
        if index + 1 < len(lines) and re.fullmatch(r"-+", lines[index + 1]) and line.strip():
            section = line.strip()
        if not rule.match(line):
            index += 1
            continue

        # column spans from the rule
        spans = [(m.start(), m.end()) for m in re.finditer(r"=+", line)]
        rows = []
        rules = 0
        header = None
        while rules < 3:
            current = lines[index]
            if rule.match(current):
                rules += 1
                if rules == 2:
                    header, rows = rows[0], []
                index += 1
                continue
            cells = []
            for column, (start, end) in enumerate(spans):
                stop = spans[column + 1][0] if column + 1 < len(spans) else len(current)
                cells.append(current[start:stop].strip())
            if rows and not cells[0]:
                rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], cells)]
            else:
                rows.append(cells)
            index += 1
        tables.append((section, header, rows))
    return tables
