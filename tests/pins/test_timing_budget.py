# Interface timing budget checks

import math
import pathlib
import re

import pytest

from rst_tables import read_tables

ROOT = pathlib.Path(__file__).resolve().parents[2]
BUDGET = ROOT / "doc" / "timing_budget.rst"
TAP_PS = 25

SOURCES = ("requirements", "specification", "RTL", "derived", "routed", "assumed")
BUDGET_ROWS = {"Unit interval", "Period", "Bin", "PLL input jitter tolerance"}
MARGIN_ROW = re.compile(r"^(Margin|Setup margin|Hold margin|Valid window)")

# Training of link_delay_control per link kind: receiver, unit interval and sweep step in taps, budget section
LINKS = {
    "backplane": {"rtl": "bp_receiver.sv", "ui": 160, "step": 4, "section": "Backplane bus"},
    "cable": {"rtl": "cable_receiver.sv", "ui": 80, "step": 2, "section": "Cable LVDS"},
}

# Summary row -> section and index of its table among the section's tables with margins
SUMMARY = {
    "Backplane bus": ("Backplane bus", 0),
    "Cable LVDS": ("Cable LVDS", 0),
    "Master clock": ("Master clock", 0),
    "Master accept pair": ("Master accept pair", 0),
    "Trigger output": ("Trigger and BUSY outputs", 0),
    "BUSY output": ("Trigger and BUSY outputs", 1),
    "Accept lines": ("Accept lines", 0),
    "RGMII transmit": ("RGMII transmit", 0),
    "RGMII receive": ("RGMII receive", 0),
    "HyperRAM write": ("HyperRAM write", 0),
    "HyperRAM read": ("HyperRAM read", 0),
}


def number(cell):
    """Value of a ps cell, None when it holds no figure."""
    text = cell.replace(",", "").replace("+/-", "").strip()
    if re.fullmatch(r"-?\d+", text):
        return int(text)
    return None


def expression(label):
    """Arithmetic in parentheses within a row label, evaluated, or None."""
    match = re.search(r"\(([\d,\s+\-*/]+)\)", label)
    if not match or not re.search(r"\d\s*[-+*/]\s*\d", match.group(1)):
        return None
    return eval(match.group(1).replace(",", ""), {"__builtins__": {}})


def check_sources(tables, faults):
    for section, header, rows in tables:
        if "Source" not in header[1:]:
            continue
        column = header.index("Source")
        for row in rows:
            source = row[column]
            word = source.split(",")[0].split(" ")[0]
            if word not in SOURCES:
                faults.append(f"{section}: '{row[0]}' has source '{source}'")
            elif word == "assumed" and not re.match(r"assumed, \S", source):
                faults.append(f"{section}: '{row[0]}' is assumed without the source that must replace it")


def check_sums(tables, faults):
    """Losses, margins and written arithmetic of the item tables."""
    for section, header, rows in tables:
        if header[:2] not in (["Item", "ps"], ["Loss, peak to peak", "ps"]):
            continue
        values = [number(row[1]) for row in rows]
        budget = values[0] if rows[0][0] in BUDGET_ROWS else None
        first = 1 if budget is not None else 0
        losses = None
        for position, row in enumerate(rows):
            label, value = row[0], values[position]
            written = expression(label)
            if written is not None and written != value:
                faults.append(f"{section}: '{label}' gives {value}, its arithmetic gives {written}")
            inputs = [values[k] for k in range(first, position)
                      if values[k] is not None and rows[k][-1] != "derived"]
            if label == "Losses":
                losses = sum(inputs)
                if value != losses:
                    faults.append(f"{section}: Losses {value}, the rows above sum to {losses}")
            elif MARGIN_ROW.match(label) and written is None and budget is not None:
                expected = budget - (losses if losses is not None else sum(inputs))
                if value != expected:
                    faults.append(f"{section}: '{label}' {value}, expected {expected}")
            half = re.search(r"\(\+/-([\d,]+) about", label)
            if half and value is not None and number(half.group(1)) * 2 != value:
                faults.append(f"{section}: '{label}' is not half of {value}")


def train(edge, half_width, ui, step):
    """Edge estimate and base tap of link_delay_control for a clock transition centred at edge."""
    def unclean(tap):
        return any(abs(tap - (edge + k * ui)) <= half_width for k in range(-2, 3))

    def eye(tap):
        return math.floor((tap - edge) / ui)

    # sweep every step taps, first unclean or changed tap is the edge
    tap, found, estimate = 0, False, 0
    while True:
        if unclean(tap) or (tap != 0 and eye(tap) != eye(0)):
            found, estimate = True, tap - step // 2 if tap >= step // 2 else 0
            break
        if tap > 127 - step:
            break
        tap += step

    # place_base
    half = ui // 2
    if not found:
        base = 64
    elif estimate + half <= 127:
        base = estimate + half
    elif estimate >= half:
        base = estimate - half
    elif estimate < 64:
        base = 127
    else:
        base = 0
    return found, estimate, base


def sweep_model(ui, step, half_width, resolution=0.02):
    """Every clock edge position of one UI: (found, estimate, base, nearer distance, offset from centre)."""
    results = []
    for index in range(int(ui / resolution)):
        edge = index * resolution + resolution / 2
        found, estimate, base = train(edge, half_width, ui, step)
        distance = min(abs(base - (edge + k * ui)) for k in range(-2, 3))
        centre = edge + (math.floor((base - edge) / ui) + 0.5) * ui
        results.append((found, estimate, base, distance, base - centre))
    return results


def shorter_side(tables, section):
    owned = [(header, rows) for name, header, rows in tables if name == section]
    losses = next(rows for header, rows in owned if header[0] == "Loss, peak to peak")
    side = next((header, rows) for header, rows in owned if header[0] == "Shorter side of the eye (ps)")
    return number(dict((row[0], row[1]) for row in losses)["Losses"]), side


def check_training(tables, faults):
    for kind, link in LINKS.items():
        ui, step = link["ui"], link["step"]
        losses, (header, rows) = shorter_side(tables, link["section"])
        print(f"budget: {kind} training model, UI {ui} taps, step {step}, losses {losses} ps", flush=True)
        table = {row[0]: [number(cell) for cell in row[1:4]] for row in rows}
        wide = re.fullmatch(r"w = (\d+)", header[2])
        if not wide or int(wide.group(1)) * TAP_PS != losses:
            faults.append(f"{kind}: wide column '{header[2]}' is not the {losses} ps of losses in taps")
            continue
        width = int(wide.group(1))

        # point off centre for a sharp and a wide transition, and its spread between trainings
        sharp = sweep_model(ui, step, 0)
        broad = sweep_model(ui, step, width / 2)
        model = [
            (ui / 2 - min(result[3] for result in sharp)) * TAP_PS,
            (ui / 2 - min(result[3] for result in broad)) * TAP_PS,
            (max(result[4] for result in sharp) - min(result[4] for result in sharp)) * TAP_PS,
        ]
        for column, (written, figure) in enumerate(zip(table["Sampling point off centre"], model)):
            print(f"  {header[column + 1]}: off centre {written} ps, model {figure:.1f} ps", flush=True)
            if written is None or not figure <= written < figure + 5:
                faults.append(f"{kind}: '{header[column + 1]}' off centre {written} ps, the training model gives "
                              f"{figure:.1f} ps")

        # shorter side, column by column
        half_losses = losses / 2
        for column in range(3):
            def value(label):
                return table[label][column] or 0
            if table["Half unit interval"][column] != ui * TAP_PS // 2:
                faults.append(f"{kind}: half unit interval is not {ui * TAP_PS // 2} ps")
            if table["Half of the losses"][column] != half_losses:
                faults.append(f"{kind}: half of the losses is not {half_losses:.0f} ps")
            step_label = next(label for label in table if label.endswith("offset step"))
            held = (value("Half unit interval") - value("Half of the losses") - value("Sampling point off centre")
                    - value(step_label) - value("Tap delay error"))
            if table["Drift held without retraining"][column] not in (None, held):
                faults.append(f"{kind}: drift held {table['Drift held without retraining'][column]}, expected {held}")
            margin = held - value("Phase drift after training, one direction")
            if table["Margin"][column] != margin:
                faults.append(f"{kind}: margin of '{header[column + 1]}' {table['Margin'][column]}, expected {margin}")


def check_placement(tables, faults):
    """Rows of the backplane placement table against the training model."""
    ui, step = LINKS["backplane"]["ui"], LINKS["backplane"]["step"]
    rows = next(rows for section, header, rows in tables if header[0] == "Edge estimate a (taps)")
    for half_width in (0, 3, 10, 17, 28):
        cases = {index: [] for index in range(len(rows))}
        for found, estimate, base, distance, _ in sweep_model(ui, step, half_width, 0.05):
            for index, row in enumerate(rows):
                span = re.fullmatch(r"(\d+) to (\d+)", row[0])
                if (span and found and int(span.group(1)) <= estimate <= int(span.group(2))) or \
                        (not span and not found):
                    cases[index].append((estimate, base, distance))
        for index, row in enumerate(rows):
            if not cases[index]:
                if half_width == 0:
                    faults.append(f"placement row '{row[0]}' never occurs in the training model")
                continue
            for estimate, base, _ in cases[index]:
                if base != eval(row[1].replace("a", str(estimate)), {"__builtins__": {}}):
                    faults.append(f"placement row '{row[0]}': base {base} at a = {estimate}, table says {row[1]}")
                    break
            bound_text = row[2].replace("the smaller of ", "min(").replace(" and ", ", ")
            bound_text = bound_text + ")" if bound_text.startswith("min(") else bound_text
            bound = eval(bound_text.replace("w/2", str(half_width)), {"__builtins__": {}, "min": min})
            nearest = min(distance for _, _, distance in cases[index])
            if not bound <= nearest < bound + 0.2:
                faults.append(f"placement row '{row[0]}' at w/2 = {half_width}: nearest edge {nearest:.2f} taps, "
                              f"table bound {bound}")


def check_summary(tables, faults):
    summary = next(rows for section, header, rows in tables if section == "Summary" and header[0] == "Interface")
    for row in summary:
        if row[0] not in SUMMARY:
            faults.append(f"summary row '{row[0]}' belongs to no section")
            continue
        section, position = SUMMARY[row[0]]
        margins = []
        for name, header, rows in tables:
            if name != section:
                continue
            found = [number(cell) for table_row in rows if MARGIN_ROW.match(table_row[0])
                     for cell in table_row[1:] if number(cell) is not None]
            if found:
                margins.append(min(found))
        if len(margins) <= position:
            faults.append(f"summary row '{row[0]}': section '{section}' has no margin table {position}")
        elif number(row[4]) != margins[position]:
            faults.append(f"summary row '{row[0]}' gives {row[4]}, its section gives {margins[position]}")


def budget_faults(text):
    tables = read_tables(text)
    faults = []
    if len(tables) < 15:
        faults.append(f"only {len(tables)} tables read")
        return faults
    check_sources(tables, faults)
    check_sums(tables, faults)
    check_training(tables, faults)
    check_placement(tables, faults)
    check_summary(tables, faults)
    return faults


def test_training_parameters_match_rtl():
    for kind, link in LINKS.items():
        text = (ROOT / "rtl" / link["rtl"]).read_text()
        match = re.search(r"link_delay_control #\(.*\.UI_TAPS\((\d+)\), \.STEP_TAPS\((\d+)\)\)", text)
        assert match, f"no link_delay_control instance with UI_TAPS and STEP_TAPS in {link['rtl']}"
        print(f"{kind}: UI_TAPS {match.group(1)}, STEP_TAPS {match.group(2)} in {link['rtl']}")
        assert (int(match.group(1)), int(match.group(2))) == (link["ui"], link["step"])

    # the constants of place_base and of the sweep's end that the model copies
    control = (ROOT / "rtl" / "link_delay_control.sv").read_text()
    for line in ("if (!found)                        place_base = 7'd64;",
                 "else if (at < 7'd64)               place_base = LAST_TAP;",
                 "end else if (int'(tap) > 127 - STEP_TAPS) begin",
                 "edge_tap <= tap >= 7'(STEP_TAPS / 2) ? tap - 7'(STEP_TAPS / 2) : '0;"):
        assert line in control, f"link_delay_control no longer has: {line}"


def test_budget_holds():
    faults = budget_faults(BUDGET.read_text())
    for fault in faults:
        print("  FAULT", fault)
    assert not faults


# Planted errors (pattern, replacement, expected fault), each of which the check must refuse
PLANTED = {
    "old centring loss": (r"(Sampling point off centre +)500", r"\g<1>400", r"backplane: 'w = 0' off centre 400"),
    "loss sum": (r"(Losses +)1,400", r"\g<1>1,300", r"Losses 1300, the rows above sum to 1400"),
    "summary margin": (r"(Backplane bus +250 Mb/s 4,000 +shorter side of eye +)-325", r"\g<1>300 ",
                       r"summary row 'Backplane bus' gives 300"),
    "assumed without source": (r"assumed, board layout", "assumed", r"assumed without the source"),
    "placement bound": (r"127    63 - w/2", "127    60 - w/2", r"placement row '50 to 62'"),
    "written arithmetic": (r"(Setup margin \(2,000 - 250 - 1,000\) +)750", r"\g<1>700",
                           r"gives 700, its arithmetic gives 750"),
    "cable margin": (r"(Margin +125 +-425 +)75", r"\g<1>95", r"cable: margin of 'data lane, retrained' 95"),
}


@pytest.mark.parametrize("name", sorted(PLANTED))
def test_planted_error_fails(name):
    pattern, replacement, expected = PLANTED[name]
    text, count = re.subn(pattern, replacement, BUDGET.read_text(), count=1)
    assert count == 1, f"planted edit '{pattern}' does not match the budget"
    faults = budget_faults(text)
    print("\n".join(faults))
    assert any(re.search(expected, fault) for fault in faults), f"expected fault '{expected}'"
