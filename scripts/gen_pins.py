#!/usr/bin/env python3
# Pin plan generator

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

from check_pins import BANK_VCCIO, complement_ball, load_package, read_interface  # noqa: E402

LPF_PATH = ROOT / "constraints" / "sector_trigger.lpf"
DOC_PATH = ROOT / "doc" / "pinout.rst"
INTERFACE_PATH = ROOT / "doc" / "interface.rst"
COMMAND = "python3 scripts/gen_pins.py"

LVDS_IN = "IO_TYPE=LVDS DIFFRESISTOR=100"
LVDS_OUT = "IO_TYPE=LVDS"
BACKPLANE = "IO_TYPE=LVCMOS25 PULLMODE=DOWN"
FAST25 = "IO_TYPE=LVCMOS25 SLEWRATE=FAST"
SLOW25 = "IO_TYPE=LVCMOS25"
FAST18 = "IO_TYPE=LVCMOS18 SLEWRATE=FAST"

BANK_USE = {
    0: "backplane boards 0, 1 and 2",
    1: "backplane boards 2 and 3",
    2: "backplane board 5, RGMII, PHY management, LEDs",
    3: "backplane boards 6 and 7, accept lines, oscillator",
    4: "HyperRAM",
    6: "cables 0 and 1, backplane board 4",
    7: "cables 2 and 3, master clock and accept, trigger and BUSY",
    8: "configuration (SPI flash)",
}


class Plan:
    def __init__(self, sites):
        self.sites = sites
        self.groups = []
        self.assigned = {}

    def bank_sites(self, bank):
        """Balls of a bank in order along its edge."""
        chosen = [s for s in self.sites.values() if s["bank"] == bank]
        chosen.sort(key=lambda s: (s["row"] + s["col"], s["pio"]))
        return [s["ball"] for s in chosen]

    def true_sites(self, bank, rows):
        """True balls (A and C pios) of the given rows, in row order."""
        return [ball for ball in self.bank_sites(bank)
                if self.sites[ball]["row"] in rows and self.sites[ball]["pio"] in "AC"]

    def function(self, name):
        matches = [ball for ball, site in self.sites.items() if site["function"] == name]
        assert len(matches) == 1, name
        return matches[0]

    def add(self, label, clock, names, balls, settings):
        """Place the port bits of one group on the given balls, in order."""
        assert len(balls) >= len(names), label
        entries = []
        for name, ball in zip(names, balls):
            assert ball not in self.assigned, (name, ball)
            self.assigned[ball] = name
            if settings.startswith("IO_TYPE=LVDS"):
                self.assigned[complement_ball(self.sites, ball)] = f"({name} complement)"
            entries.append((name, ball, settings))
        self.groups.append((clock, label, entries))

    def free(self, balls):
        return [ball for ball in balls if ball not in self.assigned]


def bits(name, first, count):
    return [f"{name}[{index}]" for index in range(first, first + count)]


def port_of(name):
    return name.split("[")[0]


def termination(settings):
    """Termination that the settings give a pin, as nextpnr writes it into the bitstream."""
    words = dict(word.split("=") for word in settings.split())
    if words["IO_TYPE"] == "LVDS":
        return "100 ohm differential" if words.get("DIFFRESISTOR") == "100" else "none"
    pull = {"DOWN": "pull-down", "UP": "pull-up", "NONE": "none", "KEEPER": "bus keeper"}
    # The Trellis default of PULLMODE is DOWN, so a pin without the setting keeps a weak pull-down.
    return pull[words["PULLMODE"]] if "PULLMODE" in words else "pull-down (default)"


def board_bits(board):
    data = bits("bp_data", 24 * board, 24)
    return data[:12] + [f"bp_clk[{board}]", f"bp_frame[{board}]"] + data[12:]


def cable_bits(cable):
    return [f"cbl_clk[{cable}]"] + bits("cbl_data", 8 * cable, 8)


def build(plan):
    # clock inputs on their dedicated balls
    plan.add("Master clock, PLL A input", "clock inputs", ["mclk"], [plan.function("ULC_GPLL0T_IN")], LVDS_IN)
    plan.add("Oscillator, PLL B input", "clock inputs", ["osc25"], [plan.function("LRC_GPLL0T_IN")], SLOW25)
    plan.add("RGMII receive clock", "clock inputs", ["rgmii_rxc"], [plan.function("PCLKT2_1")], SLOW25)

    # accept pair on the C pio beside the master clock
    core = "core clock"
    plan.add("Master accept pair", core, ["macc"], plan.free(plan.true_sites(7, {11})), LVDS_IN)

    # trigger and BUSY pairs on A pios
    outputs = [ball for ball in plan.true_sites(7, {14, 17}) if plan.sites[ball]["pio"] == "A"]
    plan.add("Trigger and BUSY pairs", core, ["trig_out", "busy_out"], outputs, LVDS_OUT)

    # backplane boards 0 to 3 fill banks 0 and 1
    top = plan.bank_sites(0) + plan.bank_sites(1)
    for board in range(4):
        plan.add(f"Backplane board {board}", core, board_bits(board), top[26 * board:26 * board + 26], BACKPLANE)

    # board 4 below the cables in bank 6
    rows = range(74, 93)
    left = [ball for ball in plan.bank_sites(6) if plan.sites[ball]["row"] in rows]
    plan.add("Backplane board 4", core, board_bits(4), left, BACKPLANE)

    # board 5 at the top of bank 2, boards 6 and 7 in bank 3
    plan.add("Backplane board 5", core, board_bits(5), plan.bank_sites(2), BACKPLANE)
    right = [ball for ball in plan.bank_sites(3) if 53 <= plan.sites[ball]["row"] <= 89]
    plan.add("Backplane board 6", core, board_bits(6), right[:26], BACKPLANE)
    plan.add("Backplane board 7", core, board_bits(7), right[26:], BACKPLANE)

    # accept fan-out at the top of bank 3
    fanout = [ball for ball in plan.bank_sites(3) if plan.sites[ball]["row"] in {47, 50}]
    plan.add("Accept lines", core, bits("acc_line", 0, 8), fanout, FAST25)

    # cables, two per bank so that each bank's edge clock serves two cables
    pairs = plan.true_sites(6, range(47, 72))
    plan.add("Cable 0", "cable clock of bank 6", cable_bits(0), pairs[:9], LVDS_IN)
    plan.add("Cable 1", "cable clock of bank 6", cable_bits(1), pairs[9:18], LVDS_IN)
    pairs = plan.true_sites(7, range(20, 45))
    plan.add("Cable 2", "cable clock of bank 7", cable_bits(2), pairs[:9], LVDS_IN)
    plan.add("Cable 3", "cable clock of bank 7", cable_bits(3), pairs[9:18], LVDS_IN)

    # RGMII receive next to its clock, then transmit, PHY management and LEDs
    rest = plan.free(plan.bank_sites(2))
    rest.sort(key=lambda ball: (-plan.sites[ball]["row"], plan.sites[ball]["pio"]))
    receive = ["rgmii_rx_ctl"] + bits("rgmii_rxd", 0, 4)
    plan.add("RGMII receive", "receive clock (rx)", receive, rest[:5], SLOW25)
    transmit = ["rgmii_txc", "rgmii_tx_ctl"] + bits("rgmii_txd", 0, 4)
    plan.add("RGMII transmit", "sys clock", transmit, rest[5:11], FAST25)
    plan.add("PHY management", "sys clock", ["phy_rst_n", "phy_mdc", "phy_mdio"], rest[11:14], SLOW25)
    plan.add("LEDs", "sys clock", bits("led", 0, 4), rest[14:18], SLOW25)

    # HyperRAM in bank 4, clock pair on one A/B pair
    bottom = [ball for ball in plan.bank_sites(4) if plan.sites[ball]["col"] >= 105]
    plan.add("HyperRAM data", "hram clock", bits("hr_dq", 0, 8) + ["hr_rwds"], bottom[:9], FAST18)
    plan.add("HyperRAM control", "hram clock", ["hr_cs_n"], bottom[9:10], FAST18)
    plan.add("HyperRAM clock", "hram clock", ["hr_ck", "hr_ck_n"], bottom[10:12], FAST18)
    plan.add("HyperRAM reset", "hram clock", ["hr_rst_n"], bottom[12:13], FAST18)


FREQUENCIES = [("mclk", 125), ("osc25", 25), ("rgmii_rxc", 125)]
CLOCK_ORDER = ["clock inputs", "core clock", "cable clock of bank 6", "cable clock of bank 7", "sys clock",
               "receive clock (rx)", "hram clock"]


def lpf_text(plan):
    lines = [
        "# Sector trigger pins and I/O standards",
        f"# Generated by {COMMAND} from the Trellis CABGA756 package data. Edit the generator, not this file.",
        "",
        "# Clock frequencies, PLL outputs derived by nextpnr",
    ]
    for port, megahertz in FREQUENCIES:
        lines.append(f'FREQUENCY PORT "{port}" {megahertz} MHZ;')
    for clock in CLOCK_ORDER:
        lines += ["", f"# {clock[0].upper()}{clock[1:]}"]
        for group_clock, label, entries in plan.groups:
            if group_clock != clock:
                continue
            banks = sorted({plan.sites[ball]["bank"] for _, ball, _ in entries})
            where = f"bank {banks[0]}" if len(banks) == 1 else f"banks {banks[0]} and {banks[1]}"
            lines += ["", f"# {label}, {where}"]
            for name, ball, settings in entries:
                lines.append(f'LOCATE COMP "{name}" SITE "{ball}";')
                lines.append(f'IOBUF PORT "{name}" {settings};')
    return "\n".join(lines) + "\n"


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    out = [rule, " ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        out.append(" ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    out.append(rule)
    return out


def bank_table(plan, directions):
    rows = []
    for bank in sorted({site["bank"] for site in plan.sites.values()}):
        balls = [ball for ball, site in plan.sites.items() if site["bank"] == bank]
        used = sum(1 for ball in balls if ball in plan.assigned and not plan.assigned[ball].startswith("("))
        kept = sum(1 for ball in balls if ball in plan.assigned and plan.assigned[ball].startswith("("))
        if bank == 8:
            used = len(balls)
        side = plan.sites[balls[0]]["side"]
        vccio = f"{BANK_VCCIO[bank]:.1f} V" if bank in BANK_VCCIO else "-"

        # nextpnr sets the bank's VCCIO bits only where a port drives a ball
        drives = any(directions.get(port_of(plan.assigned.get(ball, "")), "input") != "input" for ball in balls)
        bits = "-" if bank not in BANK_VCCIO else vccio if drives else "not set"
        rows.append((bank, side, len(balls), vccio, bits, used, kept, len(balls) - used - kept, BANK_USE[bank]))
    header = ("Bank", "Side", "Balls", "VCCIO", "VCCIO bits", "Used", "Complement", "Free", "Use")
    return rst_table(header, rows)


def port_table(plan, directions):
    ports = {}
    for _, _, entries in plan.groups:
        for name, ball, settings in entries:
            ports.setdefault(port_of(name), []).append((ball, settings))
    rows = []
    for port in sorted(ports, key=list(directions).index):
        placed = ports[port]
        banks = sorted({plan.sites[ball]["bank"] for ball, _ in placed})
        standards = sorted({settings.split()[0].split("=")[1] for _, settings in placed})
        terminations = sorted({termination(settings) for _, settings in placed})
        slews = sorted({"fast" if "SLEWRATE=FAST" in settings else "slow" for _, settings in placed})
        direction = {"input": "in", "output": "out", "inout": "inout"}[directions[port]]
        balls = placed[0][0] if len(placed) == 1 else f"{len(placed)} balls"
        vccio = ", ".join(sorted({f"{BANK_VCCIO[bank]:.1f} V" for bank in banks}))
        slew = ", ".join(slews) if direction != "in" and standards != ["LVDS"] else "-"
        rows.append((f"``{port}``", direction, balls, ", ".join(str(bank) for bank in banks), ", ".join(standards),
                     vccio, ", ".join(terminations), slew))
    header = ("Port", "Dir", "Ball", "Banks", "Standard", "VCCIO", "Termination", "Slew")
    return rst_table(header, rows)


def pin_table(plan):
    settings_of = {name: settings for _, _, entries in plan.groups for name, _, settings in entries}
    rows = []
    for site in sorted(plan.sites.values(), key=lambda s: (s["bank"], s["row"] + s["col"], s["pio"])):
        if site["bank"] == 8:
            continue
        user = plan.assigned.get(site["ball"], "free")
        settings = settings_of.get(user)
        standard = settings.split()[0].split("=")[1] if settings else ""
        vccio = f"{BANK_VCCIO[site['bank']]:.1f} V"
        rows.append((site["ball"], site["bank"], vccio, site["pad"], site["function"] or "",
                     f"``{user}``" if settings else user, standard, termination(settings) if settings else ""))
    return rst_table(("Ball", "Bank", "VCCIO", "Pad", "Function", "Use", "Standard", "Termination"), rows)


def replace_block(text, marker, lines):
    begin = f".. begin {marker}, generated by {COMMAND}"
    end = f".. end {marker}"
    head, found, tail = text.partition(begin)
    if not found:
        raise SystemExit(f"gen_pins: marker '{begin}' missing in {DOC_PATH}")
    _, found, tail = tail.partition(end)
    if not found:
        raise SystemExit(f"gen_pins: marker '{end}' missing in {DOC_PATH}")
    return head + begin + "\n\n" + "\n".join(lines) + "\n\n" + end + tail


def main():
    parser = argparse.ArgumentParser(description="Write the LPF and the pin tables of the pinout page.")
    parser.add_argument("--check", action="store_true", help="only check that both files are current")
    args = parser.parse_args()

    plan = Plan(load_package())
    build(plan)
    placed = sum(len(entries) for _, _, entries in plan.groups)
    print(f"gen_pins: {placed} port bits placed in {len(plan.groups)} groups")

    directions = {port: direction for port, (direction, _, _) in read_interface(INTERFACE_PATH).items()}
    unknown = sorted({port_of(name) for _, _, entries in plan.groups for name, _, _ in entries} - set(directions))
    if unknown:
        raise SystemExit(f"gen_pins: {', '.join(unknown)} not in the port table of {INTERFACE_PATH.name}")

    lpf = lpf_text(plan)
    doc = DOC_PATH.read_text()
    doc = replace_block(doc, "bank table", bank_table(plan, directions))
    doc = replace_block(doc, "port table", port_table(plan, directions))
    doc = replace_block(doc, "pin list", pin_table(plan))

    stale = []
    for path, text in ((LPF_PATH, lpf), (DOC_PATH, doc)):
        current = path.read_text() if path.exists() else ""
        if current != text:
            stale.append(path)
            if not args.check:
                path.write_text(text)
                print(f"gen_pins: wrote {path.relative_to(ROOT)}")
    if args.check:
        for path in stale:
            print(f"gen_pins: {path.relative_to(ROOT)} is not current, run {COMMAND}")
        sys.exit(1 if stale else 0)
    print("gen_pins: done")


if __name__ == "__main__":
    main()
