import argparse
import json
import os
import re
import sys

from ir_table import group_power, scan_groups

MODES = ["func", "shift", "capture", "mbist"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
TYPICAL = "typ_1p20V_25C"
ELECTRICAL = ["slew", "capacitance", "fanout"]
SETUP_ROLES = {"setup", "latch setup", "output setup", "recovery"}
PORT_SETUP_ROLES = {"setup", "latch setup", "output setup"}
PORT_HOLD_ROLES = {"hold", "output hold"}


class Missing(Exception):
    pass


# TEXT
def escaped(text):
    text = text.replace("\\", "\\\\")
    text = re.sub(r"([*`|])", r"\\\1", text)
    return re.sub(r"_(?=\W|$)", r"\\_", text)


def literal(name):
    return f"``{name}``"


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + cell)
    return lines + [""]


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def bullets(notes):
    return [f"- {escaped(note)}" for note in notes] + ([""] if notes else [])


# SIGN-OFF REPORTS
class Report:
    def __init__(self, folder):
        self.folder = folder
        self.path = os.path.join(folder, "report.json")
        try:
            with open(self.path) as file:
                self.data = json.load(file)
        except OSError as error:
            raise Missing(f"{self.path}: cannot be read ({error.strerror})")
        except ValueError as error:
            raise Missing(f"{self.path}: not JSON ({error})")
        for key in ("name", "verdict", "figures", "checks"):
            if key not in self.data:
                raise Missing(f"{self.path}: no field {key}")

    def figure(self, name):
        if name not in self.data["figures"]:
            raise Missing(f"{self.path}: no figure {name}")
        return self.data["figures"][name]

    def check(self, name):
        if name not in self.data["checks"]:
            raise Missing(f"{self.path}: no check {name}")
        return self.data["checks"][name]

    def item(self, check, name):
        for item in self.check(check).get("items", []):
            if item.get("name") == name:
                return item
        raise Missing(f"{self.path}: no item {name} in check {check}")

    def estimates(self, check):
        return [note for note in self.check(check).get("notes", []) if re.search(r"\bestimate", note)]


def number_at_start(item, where):
    match = re.match(r"(-?[0-9.]+(?:e[-+]?\d+)?) ", item.get("text", ""))
    if not match:
        raise Missing(f"{where}: item {item.get('name')} gives no figure")
    return float(match.group(1))


def limit_of(item, where):
    match = re.search(r"\(at (?:most|least) ([0-9.e+-]+)\)", item.get("text", ""))
    if not match:
        raise Missing(f"{where}: item {item.get('name')} gives no limit")
    return float(match.group(1))


# TIMER TABLES
# The sign-off command keeps each session's timer output in timing/MODE/CORNER/sta.tsv: one slack row for the worst
# path into each endpoint, and the rise and fall slew at each register clock pin.
def read_sessions(path):
    slacks = []
    registers = []
    ports = set()
    try:
        with open(path) as file:
            for line in file:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "slack" and len(fields) >= 7:
                    slacks.append((fields[1], fields[2], float(fields[4]), fields[5], fields[6]))
                elif fields[0] == "register" and len(fields) >= 8:
                    registers.append((fields[1], fields[2] == "1", fields[4] == "1",
                                      float(fields[6]), float(fields[7])))
                elif fields[0] == "port" and len(fields) >= 3:
                    ports.add(fields[1])
    except OSError as error:
        raise Missing(f"{path}: cannot be read ({error.strerror})")
    for kind, rows in (("slack", slacks), ("register", registers), ("port", ports)):
        if not rows:
            raise Missing(f"{path}: no {kind} rows")
    return slacks, registers, ports


def timing_row(report, mode, corner):
    where = f"{report.folder}/timing/{mode}/{corner}/sta.tsv"
    slacks, registers, ports = read_sessions(where)
    setup = report.figure(f"setup_slack_{mode}_{corner}_ns")
    hold = report.figure(f"hold_slack_{mode}_{corner}_ns")

    # TNS over every setup-side endpoint
    worst_at = {}
    for side, role, slack, end, start in slacks:
        if side == "max" and role in SETUP_ROLES:
            worst_at[end] = min(slack, worst_at.get(end, slack))
    if not worst_at:
        raise Missing(f"{where}: no setup slack rows")
    if abs(min(worst_at.values()) - setup) > 1e-4:
        raise Missing(f"{where}: worst setup slack {min(worst_at.values()):.6f} ns is not the report's {setup:.6f} ns")
    misses = [slack for slack in worst_at.values() if slack < 0]

    # PORT BUDGETS
    def worst_port(roles):
        found = None
        for side, role, slack, end, start in slacks:
            if role not in roles:
                continue
            if end in ports:
                candidate = (slack, end, "output")
            elif start in ports:
                candidate = (slack, start, "input")
            else:
                continue
            found = min(found, candidate) if found else candidate
        return found

    port_setup = worst_port(PORT_SETUP_ROLES)
    port_hold = worst_port(PORT_HOLD_ROLES)
    if port_setup is None or port_hold is None:
        raise Missing(f"{where}: no path that starts or ends at a port")

    # CLOCK-PIN SLEW
    # The SRAM clock pins are left out, as in the sign-off clock check.
    slews = [(1000 * max(rise, fall), pin)
             for pin, on_macro, clocked, rise, fall in registers if clocked and not on_macro]
    if not slews:
        raise Missing(f"{where}: no clocked register pins")
    slew, slew_pin = max(slews)
    slew_limit = None
    if corner == TYPICAL:
        item = report.item("clocks", f"slew/{mode}/{corner}")
        judged = number_at_start(item, report.path)
        if abs(judged - slew) > max(0.05, 1e-4 * judged):
            raise Missing(f"{where}: clock-pin slew {slew:.2f} ps is not the report's {judged} ps")
        slew_limit = limit_of(item, report.path)

    # ELECTRICAL
    electrical = {}
    for kind in ELECTRICAL:
        item = report.item("electrical", f"{kind}/{mode}/{corner}")
        match = re.match(r"(\d+) pins over; worst ?(.*)$", item.get("text", ""))
        if not match or item.get("status") not in ("pass", "fail"):
            raise Missing(f"{report.path}: item electrical {kind}/{mode}/{corner} has no count of pins over")
        electrical[kind] = (item["status"], int(match.group(1)), match.group(2).split(", ")[0])

    return {
        "setup": setup, "tns": sum(misses), "misses": len(misses), "endpoints": len(worst_at), "hold": hold,
        "port_setup": port_setup, "port_hold": port_hold, "slew": slew, "slew_pin": slew_pin,
        "slew_limit": slew_limit, "electrical": electrical,
    }


def port_cell(found):
    slack, port, direction = found
    return f"{literal(port)} ({direction}) {slack:.3f}"


def electrical_cell(entry):
    status, over, worst = entry
    if not worst:
        return f"{status}, {over} over, no pin named"
    match = re.match(r"(\S+) (.*)$", worst)
    pin, value = match.groups() if match else (worst, "")
    return f"{status}, {over} over, worst {literal(pin)} {escaped(value)}"


def timing_section(report):
    rows = {(mode, corner): timing_row(report, mode, corner) for mode in MODES for corner in CORNERS}
    marks = {check: report.estimates(check) for check in ("slack", "clocks", "electrical")}

    # A typical-only timing view makes a figure an estimate only at the slow and fast corners, which borrow it.
    def marked(text, check, corner):
        borrowed = [note for note in marks[check] if corner != TYPICAL or "typical only" not in note]
        return f"{text} (estimate)" if borrowed else text

    lines = ["Timing", "------", ""]
    lines += [
        "Every mode is timed by the sign-off command on the final layout, with extracted parasitics, at each corner. "
        "Slack is in ns. Setup TNS sums the worst negative slack of each setup, output and recovery endpoint. "
        "The port columns give the port with the least slack in the mode, where a port is the end of an output path "
        "or the start of the worst path into a register, so an input path that is not the worst at its register is "
        "not seen. Clock-pin slew is the worst at a register clock pin, the SRAM clock pins aside, and is judged at "
        "the typical corner only.",
        "",
    ]

    slack_rows = []
    port_rows = []
    electrical_rows = []
    for (mode, corner), row in rows.items():
        misses = f"{row['misses']} of {row['endpoints']}"
        slack_rows.append([mode, corner, marked(f"{row['setup']:.3f}", "slack", corner),
                           marked(f"{row['tns']:.3f}", "slack", corner), misses,
                           marked(f"{row['hold']:.3f}", "slack", corner)])
        slew = f"{row['slew']:.1f}"
        if row["slew_limit"] is not None:
            verdict = "over" if row["slew"] > row["slew_limit"] else "within"
            slew += f", {verdict} {row['slew_limit']:g}"
        port_rows.append([mode, corner, marked(port_cell(row["port_setup"]), "slack", corner),
                          marked(port_cell(row["port_hold"]), "slack", corner), marked(slew, "clocks", corner),
                          literal(row["slew_pin"])])
        electrical_rows.append([mode, corner] + [marked(electrical_cell(row["electrical"][kind]), "electrical", corner)
                                                 for kind in ELECTRICAL])

    lines += table("Setup and hold slack",
                   ["Mode", "Corner", "Setup WNS (ns)", "Setup TNS (ns)", "Setup endpoints missing", "Hold WNS (ns)"],
                   slack_rows)
    lines += table("Port budgets and clock pins",
                   ["Mode", "Corner", "Port with least setup slack (ns)", "Port with least hold slack (ns)",
                    "Clock-pin slew (ps)", "At pin"],
                   port_rows)
    lines += ["The electrical checks judge slew, capacitance and fanout against Liberty's and the SDC's limits. "
              "Each cell gives the verdict, the number of pins over and the worst pin that the report names.", ""]
    lines += table("Electrical checks", ["Mode", "Corner", "Slew", "Capacitance", "Fanout"], electrical_rows)

    estimates = [note for notes in marks.values() for note in notes]
    if estimates:
        lines += ["Figures marked as estimates rest on what the sign-off report notes:", ""] + bullets(estimates)
    notes = [note for check in ("corners", "clocks", "electrical") for note in report.check(check).get("notes", [])
             if note not in estimates]
    if notes:
        lines += ["The report also notes:", ""] + bullets(notes)
    return lines


# IR DROP
# A load is told by its output folder (ir_shift, ir_groupN, or the full run's), since both revisions' runs carry
# their configuration's name.
def load_name(report):
    return os.path.basename(os.path.normpath(report.folder))


def load_label(report):
    name = load_name(report)
    match = re.search(r"_group(\d+)$", name)
    if match:
        return f"Shift, group {match.group(1)} edge"
    if name.endswith("_shift"):
        return "Shift, all groups"
    return "Functional workload"


def group_share(report, groups):
    match = re.search(r"_group(\d+)$", load_name(report))
    if not match:
        return "n/a"
    path = os.path.join(report.folder, "power", "instances.tsv")
    try:
        power = group_power(path, groups)
    except (OSError, KeyError, ValueError) as error:
        raise Missing(f"{path}: no power per instance ({error})")
    group = int(match.group(1))
    if group >= len(power) or sum(power) <= 0:
        raise Missing(f"{path}: no scan flop power of group {group}")
    return f"{100 * power[group] / sum(power):.1f}"


def ir_row(report, groups):
    total = report.item("power", "total")
    match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)$", total.get("text", ""))
    if not match:
        raise Missing(f"{report.path}: item power total names no run, mode and corner")
    workload, mode, corner = match.groups()
    power = report.figure("power_mw")
    pads = report.figure("pad_power_mw")
    window = report.figure("workload_ns")
    estimate = bool(report.estimates("power") or report.estimates("ir"))

    drops = []
    limits = set()
    for rail in ("VDD", "VSS"):
        item = report.item("ir", f"drop/{rail}")
        percent = number_at_start(item, report.path)
        volts = re.search(r", ([0-9.]+) mV at ", item.get("text", ""))
        if not volts:
            raise Missing(f"{report.path}: item ir drop/{rail} gives no drop in mV")
        limits.add(limit_of(item, report.path))
        drop = f"{percent:.3f} % ({float(volts.group(1)):.1f} mV)"
        drops.append(f"{drop} (estimate)" if estimate else drop)
    if len(limits) != 1:
        raise Missing(f"{report.path}: the rails of check ir have different limits")
    status = report.check("ir").get("status")
    if status is None:
        raise Missing(f"{report.path}: check ir has no status")

    power_text = f"{power:.2f}"
    core_text = f"{power - pads:.2f}"
    if estimate:
        power_text += " (estimate)"
        core_text += " (estimate)"
    row = [load_label(report), f"{literal(workload)}, {mode}, {corner}", f"{window:g}", group_share(report, groups),
           power_text, core_text]
    return row + drops + [f"{limits.pop():g}", status]


def ir_section(full, shift_reports, chains):
    try:
        groups = scan_groups(chains)
    except (OSError, ValueError, IndexError) as error:
        raise Missing(f"{chains}: no scan groups ({error})")
    if not groups:
        raise Missing(f"{chains}: no scan groups")
    reports = [full] + shift_reports
    rows = [ir_row(report, groups) for report in reports]
    lines = ["IR drop", "-------", ""]
    lines += [
        "The static drop on each core rail is computed by the sign-off command at the power of each load, with the "
        "rails fed at the pads. The whole shift load is judged over many shift rounds, and each scan group's load over "
        "one test clock period that holds that group's edge. The group share is that group's part of the scan flops' "
        "power in the window, which shows that the window holds the right edge. Core power leaves out the pads, whose "
        "own current is not part of the drop.",
        "",
    ]
    lines += table("Static IR drop per load",
                   ["Load", "Workload, mode, corner", "Window (ns)", "Group share (%)", "Power (mW)", "Core power (mW)",
                    "VDD drop", "VSS drop", "Limit (%)", "Result"],
                   rows)
    estimates = []
    notes = []
    for report in reports:
        for check in ("power", "ir"):
            for note in report.check(check).get("notes", []):
                if note in report.estimates(check):
                    estimates.append(f"{load_label(report)}: {note}")
                elif note not in notes and not note.startswith("activity is counted"):
                    notes.append(note)
    if estimates:
        lines += ["Figures marked as estimates rest on what the sign-off reports note:", ""] + bullets(estimates)
    if notes:
        lines += ["The reports also note:", ""] + bullets(notes)
    return lines


# LAYOUT
def read_layout_check(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise Missing(f"{path}: cannot be read ({error.strerror})")
    patterns = {
        "hold": r"^(pass|FAIL)\s+hold buffers take ([0-9.]+)% of cell area, under ([0-9.]+)% "
                r"\((\d+) cells, (\d+) of (\d+) um2\)",
        "utilization": r"^(pass|FAIL)\s+utilization over the notched core is ([0-9.]+)%, target (\S+) \+- (\S+) "
                       r"\(cells (\d+) um2, macros (\d+) um2, core (\d+) um2\)",
        "chains": r"^(pass|FAIL)\s+chain lengths (\d+) to (\d+) flops, spread ([0-9.]+)% of the shortest, "
                  r"([0-9.]+)% allowed",
        "flops": r"^\s+(\d+) of (\d+) scan flops on the chains, lengths ([0-9 ]+)$",
        "verdict": r"^LAYOUT CHECK (PASS|FAIL)(.*)$",
    }
    found = {}
    for key, pattern in patterns.items():
        match = re.search(pattern, text, re.MULTILINE)
        if not match:
            raise Missing(f"{path}: no line for {key}")
        found[key] = match.groups()
    found["failures"] = re.findall(r"^FAIL\s+(.*?)\s*$", text, re.MULTILINE)
    return found


def read_die(flow, top):
    path = os.path.join(flow, "final", f"{top}.def")
    units = None
    try:
        with open(path) as file:
            for line in file:
                fields = line.split()
                if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(fields[3])
                elif fields[:1] == ["DIEAREA"]:
                    points = [float(value) for value in re.findall(r"-?\d+", line)]
                    if units is None or len(points) < 4:
                        break
                    xs, ys = points[0::2], points[1::2]
                    return (max(xs) - min(xs)) / units, (max(ys) - min(ys)) / units
                elif fields[:1] == ["COMPONENTS"]:
                    break
    except OSError as error:
        raise Missing(f"{path}: cannot be read ({error.strerror})")
    raise Missing(f"{path}: no UNITS or DIEAREA before the components")


def read_density(folder):
    path = os.path.join(folder, "drc", "density.log")
    layers = []
    try:
        with open(path) as file:
            for line in file:
                match = re.search(r": (\w+)\s+Density % =\s*([0-9.]+)%\s+\[(.*)\]", line)
                if match:
                    bounds = dict(re.findall(r"(Min|Max) = ([0-9.]+)%", match.group(3)))
                    layers.append((match.group(1), float(match.group(2)), bounds.get("Min"), bounds.get("Max")))
    except OSError as error:
        raise Missing(f"{path}: cannot be read ({error.strerror})")
    if not layers:
        raise Missing(f"{path}: no density table")
    markers_path = os.path.join(folder, "drc", "density.lyrdb")
    try:
        with open(markers_path) as file:
            markers = file.read().count("<item>")
    except OSError as error:
        raise Missing(f"{markers_path}: cannot be read ({error.strerror})")
    return layers, markers


def check_cell(report, name):
    check = report.check(name)
    if "status" not in check:
        raise Missing(f"{report.path}: check {name} has no status")
    failing = [item for item in check.get("items", []) if item.get("status") not in ("pass", "n/a")]
    text = check["status"]
    if failing:
        text += f" ({plural(len(failing), 'item')} not passed, listed with the verdict)"
    return text


def first_item_text(report, check, name):
    return escaped(report.item(check, name).get("text", ""))


def layout_section(full, layout, die, density, top):
    hold_status, hold_share, hold_limit, hold_cells, hold_area, _ = layout["hold"]
    use_status, utilization, target, tolerance, cells, macros, core = layout["utilization"]
    chain_status, shortest, longest, spread, allowed = layout["chains"]
    on_chains, scan_flops, lengths = layout["flops"]
    width, height = die
    chains = len(lengths.split())

    lines = ["Layout", "------", ""]
    lines += [
        "Areas, utilization, the hold-buffer share and the scan chains come from the layout check, which reads the "
        "final database and the chain description. The die size is the final DEF's.",
        "",
    ]
    rows = [
        ["Die", f"{width / 1000:.3f} x {height / 1000:.3f} mm ({width * height / 1e6:.3f} mm2)"],
        ["Core rectangle", f"{full.figure('core_width_um'):.1f} x {full.figure('core_height_um'):.1f} um"],
        ["Core without the notch", f"{int(core):,} um2"],
        ["Standard cells", f"{int(cells):,} um2"],
        ["Macros", f"{int(macros):,} um2"],
        ["Scan flops on the chains", f"{on_chains} of {scan_flops}"],
    ]
    lines += table("Areas", ["Quantity", "Value"], rows)
    rows = [
        ["Utilization over the notched core", f"{utilization} %", f"{target} +- {tolerance} %", use_status.lower()],
        ["Hold buffers", f"{hold_share} % of cell area ({hold_cells} cells, {int(hold_area):,} um2)",
         f"under {hold_limit} %", hold_status.lower()],
        ["Scan chain lengths", f"{chains} chains of {shortest} to {longest} flops, spread {spread} %",
         f"spread at most {allowed} %", chain_status.lower()],
    ]
    lines += table("Layout targets", ["Target", "Measured", "Limit", "Result"], rows)

    layers, markers = density
    in_range = all((low is None or value >= float(low)) and (high is None or value <= float(high))
                   for _, value, low, high in layers)
    deck = re.search(r"ran (\d+) KLayout rules", full.item("drc", "deck").get("text", ""))
    if not deck:
        raise Missing(f"{full.path}: item drc deck gives no rule count")
    checks = [
        ["DRC", check_cell(full, "drc"), f"{full.figure('drc_violations')} violations over {deck.group(1)} rules"],
        ["Density", "pass" if in_range and markers == 0 else "fail",
         f"{len(layers)} layers, {'all' if in_range else 'not all'} within their bounds, {markers} markers"],
        ["LVS", check_cell(full, "lvs"), first_item_text(full, "lvs", f"top/{top}")],
        ["Antennas", check_cell(full, "antenna"), first_item_text(full, "antenna", "nets")],
        ["Routing", check_cell(full, "routing"), first_item_text(full, "routing", "opens")],
    ]
    lines += table("Physical checks", ["Check", "Result", "Detail"], checks)

    rows = [[layer, f"{value:.2f}", low or "", high or ""] for layer, value, low, high in layers]
    rows = [[cell if cell else "none" for cell in row] for row in rows]
    lines += table("Metal and device density", ["Layer", "Density (%)", "Min (%)", "Max (%)"], rows)

    notes = [note for check in ("drc", "lvs", "antenna", "routing") for note in full.check(check).get("notes", [])]
    notes = list(dict.fromkeys(notes))
    if notes:
        lines += ["The sign-off report notes:", ""] + bullets(notes)
    return lines


# OWN CHECKS
def read_verdict(path, pattern, detail):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise Missing(f"{path}: cannot be read ({error.strerror})")
    verdicts = re.findall(pattern, text, re.MULTILINE)
    details = re.findall(detail, text, re.MULTILINE)
    if not verdicts:
        raise Missing(f"{path}: no verdict line")
    if not details:
        raise Missing(f"{path}: no summary line")
    return verdicts[-1], details[-1]


def read_simulations(checks, kit_drc_path=None):
    scan = read_verdict(os.path.join(checks, "scan", "sim.log"), r"^SCAN SIM (PASS|FAIL)",
                        r"^(flops \d+, shift cycles \d+, errors \d+)")
    xcheck = read_verdict(os.path.join(checks, "xcheck", "sim.log"), r"^XCHECK (PASS|FAIL)",
                          r"^(samples \d+, unknown \d+.*)$")
    kit_drc_path = kit_drc_path or os.path.join(checks, "kit_drc", "kit_drc.txt")
    kit_drc = read_verdict(kit_drc_path, r"^kit_drc: (PASS|FAIL)", r"^(Counted markers: \d+)$")
    cells = read_verdict(kit_drc_path, r"^kit_drc: (PASS|FAIL)", r"^Kit cells cut out: (.*)$")[1]
    kit_drc = (kit_drc[0], f"{kit_drc[1]}; cells cut out: {cells}")
    return scan, xcheck, kit_drc


def own_section(simulations, layout):
    scan, xcheck, kit_drc = simulations
    verdict = layout["verdict"][0]
    failures = layout["failures"]
    detail = "; ".join(failures) if failures else "every item passed"
    rows = [
        ["Scan shift and capture simulation", scan[0], escaped(scan[1])],
        ["Reset X check", xcheck[0], escaped(xcheck[1])],
        ["Layout check", verdict, escaped(detail)],
        ["The kit's decks around the kit's cells", kit_drc[0], escaped(kit_drc[1])],
    ]
    lines = ["Own checks", "----------", ""]
    lines += ["These scripts of the project cover what the sign-off command does not measure. Each reads the final "
              "netlist, database or GDS.", ""]
    lines += table("Own checks", ["Check", "Verdict", "Detail"], rows)
    return lines


# VERDICT
def verdict_section(full):
    open_rows = []
    failing_rows = []
    for name, check in full.data["checks"].items():
        failing = [item for item in check.get("items", []) if item.get("status") not in ("pass", "n/a")]
        for item in failing:
            row = [name, literal(item.get("name", "")), escaped(item.get("text", ""))]
            if "pending" in item:
                open_rows.append(row + [escaped(item["pending"])])
            else:
                failing_rows.append(row)
        if check.get("status") == "fail" and not failing:
            failing_rows.append([name, "whole check", escaped("; ".join(check.get("notes", [])) or "no item given")])

    verdict = full.data["verdict"]
    lines = ["Verdict", "-------", ""]
    text = (f"The sign-off command gave SIGNOFF {verdict}, with {plural(len(open_rows), 'item')} open on the pending "
            f"list and {plural(len(failing_rows), 'other item')} that did not pass.")
    if full.data.get("not_run"):
        text += f" These checks were not run: {', '.join(full.data['not_run'])}."
    stale = sum(row[1].startswith("``pending/") for row in failing_rows)
    record = sum(row[0] == "record" for row in failing_rows)
    kinds = []
    if stale:
        kinds.append(f"{plural(stale, 'pending row')} under which nothing fails any more")
    if record:
        kinds.append(f"{plural(record, 'item')} of the record check, which compares the figures with the recorded ones")
    if kinds:
        text += f" Among the others are {' and '.join(kinds)}."
    lines += [text, ""]
    if open_rows:
        lines += table("Open items", ["Check", "Item", "Measured", "Pending reason"], open_rows)
    if failing_rows:
        lines += table("Other items not passed", ["Check", "Item", "Measured"], failing_rows)
    return lines


# DOCUMENT
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--signoff", required=True, help="the sign-off command's output folder")
    parser.add_argument("--ir", required=True, nargs="+", help="the shift IR runs' output folders")
    parser.add_argument("--checks", required=True, help="the own checks' output folder")
    parser.add_argument("--kit-drc", help="the kit DRC check's summary, if not the one in the checks folder")
    parser.add_argument("--layout-log", required=True, help="the layout check's output")
    parser.add_argument("--flow", required=True, help="the flow's build folder")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--revision", default="", help="the revision named in the title")
    arguments = parser.parse_args()
    for key in ("run", "commit"):
        if not getattr(arguments, key).strip():
            print(f"results: no {key} given")
            return 1

    problems = []

    def section(build, *inputs):
        try:
            return build(*inputs)
        except Missing as missing:
            problems.append(str(missing))
            return []

    try:
        full = Report(arguments.signoff)
    except Missing as missing:
        print(f"results: {missing}")
        return 1
    shift_reports = []
    for folder in arguments.ir:
        try:
            shift_reports.append(Report(folder))
        except Missing as missing:
            problems.append(str(missing))
    try:
        layout = read_layout_check(arguments.layout_log)
    except Missing as missing:
        problems.append(str(missing))
        layout = None

    die = section(read_die, arguments.flow, arguments.top)
    density = section(read_density, arguments.signoff)
    simulations = section(read_simulations, arguments.checks, arguments.kit_drc)
    body = []
    body += section(timing_section, full)
    body += section(ir_section, full, shift_reports, os.path.join(arguments.flow, "scan_chains.txt"))
    if layout and die and density and simulations:
        body += section(layout_section, full, layout, die, density, arguments.top)
        body += section(own_section, simulations, layout)
    body += section(verdict_section, full)
    if problems:
        for problem in problems:
            print(f"results: {problem}")
        print(f"results: {arguments.out} not written")
        return 1

    width, height = die
    target = {"B": "mirror-results", "C": "spare-results", "C1": "metal-results"}.get(arguments.revision, "results")
    revision = f" revision {arguments.revision}" if arguments.revision else ""
    title = f"Overfall-RIE{revision} sign-off results"
    head = [
        f".. Generated by flow/results.py from run {arguments.run} at commit {arguments.commit}. "
        f"Run make {target} again rather than editing it.",
        "",
        title,
        "=" * len(title),
        "",
        f"Overfall-RIE{revision} is handed over as one flat die of {width / 1000:.3f} x {height / 1000:.3f} mm on IHP SG13G2. "
        f"This note gives the timing, IR-drop and layout results of run {arguments.run}, built from commit "
        f"{arguments.commit}, as the sign-off command and the project's own checks reported them. The sign-off "
        f"verdict is {full.data['verdict']}, and its open items are listed at the end.",
        "",
    ]
    with open(arguments.out, "w") as file:
        file.write("\n".join(head + body).rstrip() + "\n")
    print(f"results: wrote {arguments.out} from run {arguments.run} at {arguments.commit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
