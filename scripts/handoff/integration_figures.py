#!/usr/bin/env python3
# Integration notes figures

import argparse
import json
import math
import re
import sys
from pathlib import Path

BUILD = Path("build")
INTERFACE_LOGS = "handoff/logs/interfaces/{model,flat}_{ss,ff}.log"


class BuildError(Exception):
    pass


# Read build files

def read(relative):
    path = BUILD / relative
    if not path.is_file():
        raise BuildError(f"{relative} is missing")
    return path.read_text(errors="replace")


def need(relative, pattern, text=None, flags=re.M):
    match = re.search(pattern, read(relative) if text is None else text, flags)
    if not match:
        raise BuildError(f"{relative}: no line matches '{pattern}'")
    return match


def need_all(relative, pattern, text=None):
    found = re.findall(pattern, read(relative) if text is None else text, re.M)
    if not found:
        raise BuildError(f"{relative}: no line matches '{pattern}'")
    return found


def report(relative):
    try:
        return json.loads(read(relative))
    except json.JSONDecodeError as error:
        raise BuildError(f"{relative}: not JSON ({error})")


def item(relative, data, check, name):
    for entry in data["checks"].get(check, {}).get("items", []):
        if entry["name"] == name:
            return entry["text"]
    raise BuildError(f"{relative}: no item {check}/{name}")


def note(relative, data, check, pattern):
    for text in data["checks"].get(check, {}).get("notes", []):
        match = re.search(pattern, text)
        if match:
            return match
    raise BuildError(f"{relative}: no note of {check} matches '{pattern}'")


def number(relative, data, name):
    value = data.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise BuildError(f"{relative}: no figure {name}")
    return value


# Print figures

def section(title):
    print(f"\n{title}\n{'-' * len(title)}")


def show(label, value, *sources):
    print(f"  {label}: {value}  ({', '.join(sources)})")


def not_derived(label, guide, reason):
    print(f"  {label}: not derived, {reason}; the guide keeps {guide}")


def ps(value):
    return f"{value:.1f} ps"


def um(value):
    return f"{value:.3f} um"


def span(values):
    return f"{min(values):.3f} to {max(values):.3f} um"


def pitch(values):
    ordered = sorted(values)
    return min(b - a for a, b in zip(ordered, ordered[1:]))


def layer_order(layers):
    return sorted(layers, key=lambda name: int(name[1:]))


def port_name(pin):
    return pin.split("[")[0]


# Read a DEF up to its nets

def read_def(relative):
    path = BUILD / relative
    if not path.is_file():
        raise BuildError(f"{relative} is missing")
    print(f"Reading {relative}")
    layout = {"units": None, "die": None, "tracks": [], "sites": set(), "components": {},
              "pins": [], "supplies": {}}
    part = None
    pin = None
    with open(path, errors="replace") as handle:
        for count, line in enumerate(handle, 1):
            where = f"{relative}:{count}"
            if part is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    layout["units"] = int(need(where, r"MICRONS (\d+)", line).group(1))
                elif line.startswith("DIEAREA"):
                    die = need(where, r"\( 0 0 \) \( (\d+) (\d+) \)", line)
                    layout["die"] = [int(value) for value in die.groups()]
                elif line.startswith("TRACKS"):
                    axis, start, steps, step, layer = need(
                        where, r"^TRACKS ([XY]) (\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", line).groups()
                    layout["tracks"].append((layer, axis, int(start), int(steps), int(step)))
                elif line.startswith("ROW "):
                    layout["sites"].add(int(need(where, r" STEP (\d+) 0 ;", line).group(1)))
                elif line.startswith(("COMPONENTS", "PINS", "SPECIALNETS")):
                    part = line.split()[0]
                elif line.startswith("NETS"):
                    break
                continue
            if line.startswith("END "):
                part = None
                continue

            # Partitions and clock trunk buffers
            if part == "COMPONENTS":
                if " lir_pipe " in line or "_trunk_" in line:
                    name, master, x, y, orientation = need(
                        where, r"^\s+- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", line).groups()
                    layout["components"][name] = (master, int(x), int(y), orientation)

            # Pins with their shapes and places
            elif part == "PINS":
                stripped = line.strip()
                if stripped.startswith("- "):
                    name, use = need(where, r"^- (\S+) \+ NET \S+ .*\+ USE (\w+)", stripped).groups()
                    pin = {"name": name, "use": use, "shapes": [], "at": None, "line": where}
                    layout["pins"].append(pin)
                elif stripped.startswith("+ LAYER"):
                    layer, *box = need(
                        where, r"^\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", stripped).groups()
                    pin["shapes"].append((layer, *[int(value) for value in box]))
                elif stripped.startswith(("+ PLACED", "+ FIXED")):
                    place = need(where, r"\( (-?\d+) (-?\d+) \)", stripped)
                    pin["at"] = tuple(int(value) for value in place.groups())
                elif stripped != "+ PORT":
                    raise BuildError(f"{where}: unparsed pin line '{stripped}'")

            # Supply wiring layers, via stacks aside
            elif part == "SPECIALNETS":
                for layer, width, kind in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\w+)", line):
                    if int(width) > 0 and kind in ("STRIPE", "FOLLOWPIN"):
                        layout["supplies"].setdefault(kind, set()).add(layer)
    for key in ("units", "die"):
        if layout[key] is None:
            raise BuildError(f"{relative}: no {key.upper()} line")
    if not layout["pins"] or not layout["supplies"]:
        raise BuildError(f"{relative}: no PINS or SPECIALNETS section")
    for pin in layout["pins"]:
        if pin["at"] is None or not pin["shapes"]:
            raise BuildError(f"{pin['line']}: pin {pin['name']} has no place or shape")
    return layout


# Read the port delays of an SDC that sign-off wrote

def read_delays(relative):
    text = read(relative)
    delays = {}
    for line in text.splitlines():
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = re.match(r"^set_(input|output)_delay ([\d.]+) -clock \[get_clocks \{(\w+)\}\](?: -(min|max))?"
                         r" -add_delay(?: -reference_pin \[get_pins \{(\S+)\}\])? \[get_ports \{(\S+)\}\]$", line)
        if not match:
            raise BuildError(f"{relative}: unparsed line '{line[:100]}'")
        direction, value, clock, side, reference, port = match.groups()
        for each in [side] if side else ["min", "max"]:
            delays.setdefault(port, {})[each] = (float(value), clock, reference, direction)
    if not delays:
        raise BuildError(f"{relative}: no port delay")
    return text, delays


# Sections of the guide

def introduction(top):
    section("Introduction")
    scale = top["units"]
    width, height = (value / scale for value in top["die"])
    copies = {name: place for name, place in top["components"].items() if place[0] == "lir_pipe"}
    rows = {place[2] for place in copies.values()}
    show("block", f"{width:.3f} x {height:.3f} um, {len(copies)} copies of lir_pipe in {len(rows)} rows",
         "lir_top/final/lir_top.def")
    not_derived("slice rate and blocks per chip", "3.2 Tb/s and two blocks",
                "they come from the specification and no build file gives them")
    for level in ("lir_pipe", "lir_top"):
        relative = f"signoff/{level}/report.json"
        data = report(relative)
        passed = sum(check["status"] == "pass" for check in data["checks"].values())
        show(f"sign-off of {level}", f"{data['verdict']}, {passed} checks passed", relative)
    header = need("handoff/MANIFEST.txt", r"^# Kingussie-LIR hand-off, runs (.+), commit (\w+)$")
    show("hand-off", f"commit {header.group(2)}, runs named in its manifest: {header.group(1)}",
         "handoff/MANIFEST.txt")
    return copies


def received():
    section("What you receive")
    files = need_all("handoff/MANIFEST.txt", r"^(\S+)\s+\d+\s+[0-9a-f]{64}\s+\S+\s+\S+$")
    folders = {}
    for name in files:
        folders.setdefault(name.split("/")[0], []).append(name)
    show("hand-off files", ", ".join(f"{folder} {len(names)}" for folder, names in sorted(folders.items())),
         "handoff/MANIFEST.txt")
    relative = "signoff/lir_top/report.json"
    data = report(relative)
    capacitance = [number(relative, data, f"wire_capacitance_{corner}_pf") for corner in ("SS", "TT", "FF")]
    show("top wire capacitance at SS, TT, FF", ", ".join(f"{value:.2f} pF" for value in capacitance), relative)


def outline(top, copies):
    section("Outline and pins")
    source = "lir_top/final/lir_top.def"
    scale = top["units"]
    width, height = (value / scale for value in top["die"])
    show("outline", f"{width:.3f} x {height:.3f} um", source)

    # Signal pins by edge
    edges = {}
    for pin in top["pins"]:
        if pin["use"] != "SIGNAL":
            continue
        x, y = pin["at"]
        edge = ("west" if x < scale else "east" if x > top["die"][0] - scale
                else "north" if y > top["die"][1] - scale else "south")
        edges.setdefault(edge, []).append((pin["name"], pin["shapes"][0][0], x / scale, y / scale))
    if "south" in edges:
        raise BuildError(f"{source}: {len(edges['south'])} signal pins on the south edge")
    for edge in ("west", "east", "north"):
        pins = edges.get(edge)
        if not pins:
            raise BuildError(f"{source}: no signal pin on the {edge} edge")
        along = 2 if edge == "north" else 3
        ports = {port_name(pin[0]) for pin in pins}
        layers = layer_order({pin[1] for pin in pins})
        closest = ", ".join(f"{layer} {pitch([pin[along] for pin in pins if pin[1] == layer]):.3f} um"
                            for layer in layers)
        show(f"{edge} edge", f"{len(pins)} pins of {len(ports)} ports on {' and '.join(layers)}, "
             f"{'x' if edge == 'north' else 'y'} {span([pin[along] for pin in pins])}, closest {closest}", source)
        if edge == "west":
            low, high = min(pin[3] for pin in pins), max(pin[3] for pin in pins)
            show("west edge share", f"{100 * (high - low) / height:.1f}% of the edge, centre "
                 f"{(low + high) / 2:.3f} um against the edge's {height / 2:.3f} um", source)
        if edge == "north":
            order = []
            for name, *_ in sorted(pins, key=lambda pin: pin[2]):
                port = re.sub(r"^(ring_(?:in|out))_.*", r"\1_*", port_name(name))
                if port not in order:
                    order.append(port)
            show("north pins, west to east", ", ".join(order), source)

    # Middle channel between the north row's second and third copies
    relative = "lir_pipe/views/lir_pipe.lef"
    lef = read(relative)
    size = [float(value) for value in need(relative, r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", lef).groups()]
    columns = sorted({place[1] / scale for place in copies.values()})
    middle = len(columns) // 2
    show("middle channel", f"x {columns[middle - 1] + size[0]:.3f} to {columns[middle]:.3f} um", source, relative)

    # Descriptor bits that no logic reads
    signoff = "signoff/lir_top/report.json"
    unread = int(note(signoff, report(signoff), "structure", r"unread inputs that are listed: (\d+)").group(1))
    show("unread inputs listed", f"{unread}, {unread / len(copies):g} in each of {len(copies)} copies", signoff)
    not_derived("reserved descriptor bits", "bits 49 to 21 of each pipe",
                "sign-off lists how many inputs are unread, not which")

    # Partition abstract
    blocks = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", lef, re.M | re.S)
    if len(blocks) != len(re.findall(r"^  PIN ", lef, re.M)):
        raise BuildError(f"{relative}: a PIN block does not parse")
    signals = []
    supplies = {}
    for name, body in blocks:
        use = need(relative, r"USE (\w+) ;", body).group(1)
        layers = re.findall(r"LAYER (\S+) ;", body)
        rects = re.findall(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", body)
        if not layers or not rects:
            raise BuildError(f"{relative}: pin {name} has no layer or rectangle")
        if use == "SIGNAL":
            x0, y0, x1, _ = (float(value) for value in rects[0])
            signals.append((name, layers[0], (x0 + x1) / 2, y0))
        else:
            supplies[name] = (len(rects), layer_order(set(layers)))
    show("partition abstract", f"{size[0]:.3f} x {size[1]:.3f} um", relative)
    edge = "south edge" if {pin[3] for pin in signals} == {0.0} else "not all on the south edge"
    show("partition signal pins", f"{len(signals)} on {' and '.join(layer_order({pin[1] for pin in signals}))}, "
         f"{edge}, closest {pitch([pin[2] for pin in signals]):.3f} um", relative)
    for label, pattern in (("descriptors", r"desc_"), ("results", r"res_")):
        show(f"partition {label}", span([pin[2] for pin in signals if re.match(pattern, pin[0])]), relative)
    rest = [pin[2] for pin in signals if not re.match(r"(desc|res)_", pin[0])]
    show("partition clock, reset, ring, test and scan pins", f"{len(rest)}, {span(rest)}", relative)
    for name in ("VDD", "VSS"):
        if name not in supplies:
            raise BuildError(f"{relative}: no {name} pin")
        show(f"partition {name}", f"{supplies[name][0]} straps on {' and '.join(supplies[name][1])}", relative)
    obstruction = need(relative, r"^  OBS\n(.*?)^  END\n", lef, re.M | re.S).group(1)
    blocked = [layer for layer, *rect in
               re.findall(r"LAYER (M\d+) ;\n\s*RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", obstruction)
               if [float(value) for value in rect] == [0.0, 0.0, *size]]
    show("abstract blocks the whole outline on", ", ".join(layer_order(blocked)), relative)

    # Copies by row
    orientations = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}
    rows = {}
    for name, (_, x, y, orientation) in sorted(copies.items()):
        rows.setdefault((y, orientation), []).append((name, x))
    for (y, orientation), members in sorted(rows.items(), reverse=True):
        origins = ", ".join(f"{x / scale:.3f}" for _, x in members)
        show(f"copies {members[0][0]} to {members[-1][0]}", f"origin y {y / scale:.3f} um, "
             f"{orientations.get(orientation, orientation)}, x {origins} um", source)
    return size


def clocks(top, copies):
    section("Clocks")
    scale = top["units"]
    for mode in ("func", "shift"):
        relative = f"handoff/sdc/lir_top_{mode}_SS.sdc"
        periods = need_all(relative, r"^create_clock -name (\w+) -period ([\d.]+)")
        show(f"periods in {mode}", ", ".join(f"{name} {float(period):g} ns" for name, period in periods), relative)

    # H-tree buffers along the spine
    for clock in ("clk", "ring_clk"):
        trunk = {name: place for name, place in top["components"].items()
                 if name.startswith(f"{clock}_trunk_") and name.endswith("_buffer")}
        if f"{clock}_trunk_entry_buffer" not in trunk:
            raise BuildError(f"lir_top/final/lir_top.def: no {clock}_trunk_entry_buffer")
        masters = sorted({place[0] for place in trunk.values()})
        entry = trunk.pop(f"{clock}_trunk_entry_buffer")
        xs = sorted({place[1] for place in trunk.values()})
        steps = ", ".join(f"{step / scale:.3f}" for step in sorted({b - a for a, b in zip(xs, xs[1:])}))
        show(f"{clock} trunk", f"{len(trunk) + 1} buffers of {', '.join(masters)}, entry at x "
             f"{entry[1] / scale:.3f} um, spine buffers {steps} um apart", "lir_top/final/lir_top.def")
    relative = "lir_top/logs/5_cts.log"
    cts = read(relative)
    for clock, columns, registers, taps in need_all(
            relative, r"^(clk|ring_clk) trunk: columns ([\d. ]+) um, spine at [\d.]+ um, (\d+) registers on (\d+) taps",
            cts):
        show(f"{clock} columns", f"{columns} um, {registers} top registers on {taps} taps", relative)
    trunk_layers = need("lir_top/checks/layout_rules.log", r"trunk layers (M\d-M\d)").group(1)
    show("top trunk layers", trunk_layers, "lir_top/checks/layout_rules.log")

    # Partition insertion in its timing models, on the rising edge
    models = {}
    for corner in ("SS", "TT", "FF"):
        library_file = f"lir_pipe/views/lir_pipe_{corner}.lib"
        library = read(library_file)
        for clock in ("clk", "ring_clk"):
            start = library.find(f'pin("{clock}")')
            if start < 0:
                raise BuildError(f"{library_file}: no pin {clock}")
            block = library[start:library.find("pin(", start + 4)]
            for kind in ("min", "max"):
                value = need(library_file, rf"timing_type : {kind}_clock_tree_path;\s*cell_rise\(scalar\) "
                                           r'\{\s*values\("([\d.]+)"\)', block)
                models[clock, corner, kind] = float(value.group(1))

    # Tap balance against the partition's own insertion at SS
    for clock in ("clk", "ring_clk"):
        insertion = {float(value) for value in
                     need_all(relative, rf"^  u_pipe\d_{clock}_buffer: block insertion ([\d.]+) ps at ss$", cts)}
        middle = (models[clock, "SS", "min"] + models[clock, "SS", "max"]) / 2
        show(f"{clock} block insertion for the taps", f"{', '.join(ps(value) for value in sorted(insertion))} "
             f"at SS, model middle {ps(middle)}", relative, "lir_pipe/views/lir_pipe_SS.lib")

    # Partition clock pins and branches at the clock tree stage
    pin_report = "lir_top/reports/5_cts_clock.rpt"
    arrivals = need_all(pin_report, r"^u_pipe\d/(clk|ring_clk): slew [\d.]+ ps, at ss ([\d.]+) ps .*, at ff ([\d.]+) ps")
    for clock in ("clk", "ring_clk"):
        pins = [(float(ss), float(ff)) for name, ss, ff in arrivals if name == clock]
        if len(pins) != len(copies):
            raise BuildError(f"{pin_report}: {len(pins)} {clock} pins for {len(copies)} copies")
        show(f"{clock} partition pins at the clock tree stage",
             f"{min(p[0] for p in pins):.1f} to {max(p[0] for p in pins):.1f} ps at SS, "
             f"{min(p[1] for p in pins):.1f} to {max(p[1] for p in pins):.1f} ps at FF", pin_report)
    for clock in ("clk", "ring_clk"):
        spreads = []
        for corner in ("ss", "ff"):
            found = need_all(relative, rf"^Branches of {clock} at {corner}: (\d+), [\d.]+ to [\d.]+ ps, "
                                       r"spread ([\d.]+) ps$", cts)
            spreads.append(f"{found[-1][1]} ps at {corner.upper()} over {found[-1][0]} branches")
        show(f"{clock} branch spread", ", ".join(spreads), relative)

    # Insertion tables
    signoff = "signoff/lir_top/report.json"
    data = report(signoff)
    skew = "lir_top/checks/skew.log"
    skew_log = read(skew)
    sessions = need_all(skew, r"^-- skew (\w+) (\w+): sta on", skew_log)
    flat = {}
    for corner, clock, value, limit, earliest, latest in need_all(
            skew, r"^skew (ss|ff) (\S+): ([\d.]+) ps over \d+ pins, limit ([\d.]+) ps; earliest ([\d.]+) ps at \S+, "
                  r"latest ([\d.]+) ps at \S+; PASS$", skew_log):
        flat[clock, corner.upper()] = (float(earliest), float(latest), float(value), float(limit))
    for clock in ("clk", "ring_clk"):
        if (clock, "SS") not in flat or (clock, "FF") not in flat:
            raise BuildError(f"{skew}: no passing {clock} result at SS and FF")
        text = item(signoff, data, "clocks", f"port_skew/func/SS/{clock}")
        count = need(signoff, r"of (\d+) port registers", text).group(1)
        print(f"  insertion of {clock}:")
        for corner in ("SS", "TT", "FF"):
            mean = 1000 * number(signoff, data, f"clock_arrival_{clock}_func_{corner}_ns")
            row = (f"model {models[clock, corner, 'min']:.1f} / {models[clock, corner, 'max']:.1f} ps, "
                   f"top mean {ps(mean)} over {count} port registers")
            files = [f"lir_pipe/views/lir_pipe_{corner}.lib", signoff]
            if (clock, corner) in flat:
                row += f", flat {flat[clock, corner][0]:.1f} to {flat[clock, corner][1]:.1f} ps"
                files.append(skew)
            else:
                row += f", flat not run (sessions {', '.join(' '.join(session) for session in sessions)})"
            show(f"  {corner}", row, *files)
    for clock in ("clk", "ring_clk"):
        show(f"{clock} spread, flat", f"{ps(flat[clock, 'SS'][2])} at SS, {ps(flat[clock, 'FF'][2])} at FF, "
             f"limit {flat[clock, 'SS'][3]:g} ps", skew)
    derate = need("handoff/sdc/lir_top_func_SS.sdc", r"^set_timing_derate -late ([\d.]+)").group(1)
    show("late derate", f"{100 * (float(derate) - 1):.0f}%", "handoff/sdc/lir_top_func_SS.sdc")


def budgets():
    section("Port budgets")
    sources = ("handoff/sdc/lir_top_func_SS.sdc", "handoff/sdc/lir_top_shift_SS.sdc")
    modes = {mode: read_delays(f"handoff/sdc/lir_top_{mode}_SS.sdc") for mode in ("func", "shift")}
    text, func = modes["func"]
    minimum = {entry["min"][0] for entry in func.values() if "min" in entry}
    show("minimum delays", ", ".join(f"{value:g} ns" for value in sorted(minimum)), sources[0])
    drivers = need_all(sources[0], r"^set_driving_cell -lib_cell (\S+) -pin \{(\w+)\}", text)
    loads = need_all(sources[0], r"^set_load -pin_load ([\d.]+) \[get_ports", text)
    show("drivers and loads", f"{', '.join(sorted({cell for cell, _ in drivers}))} on {len(drivers)} inputs, "
         f"{', '.join(f'{float(value):g} fF' for value in sorted(set(loads)))} on {len(loads)} outputs", sources[0])
    references = sorted({entry["max"][1:3] for entry in func.values() if "max" in entry})
    show("port delay references", "; ".join(f"{clock} {pin}" for clock, pin in references), sources[0])

    # Maximum delays by port group
    groups = (("desc_valid, desc_data", r"desc_", None), ("res_valid, res_data", r"res_", None),
              ("ring_in_*", r"ring_in_", None), ("ring_out_*", r"ring_out_", None),
              ("core scan chains", r"scan_(in|out)\[", "clk"), ("ring scan chains", r"scan_(in|out)\[", "ring_clk"),
              ("rst_n, ring_rst_n", r"(ring_)?rst_n$", None))
    for label, pattern, clock in groups:
        line = []
        for mode in ("func", "shift"):
            delays = modes[mode][1]
            values = {(entry["max"][1], entry["max"][0], entry["max"][3]) for port, entry in delays.items()
                      if re.match(pattern, port) and "max" in entry and clock in (None, entry["max"][1])}
            if not values:
                raise BuildError(f"handoff/sdc/lir_top_{mode}_SS.sdc: no delay on {label}")
            line.append(f"{mode} " + ", ".join(f"{value:g} ns {direction} on {name}"
                                               for name, value, direction in sorted(values)))
        show(label, "; ".join(line), *sources)

    # Reset bounds and test controls
    for mode, relative in zip(("func", "shift"), sources):
        text = modes[mode][0]
        bounds = need_all(relative, r"set_max_delay -ignore_clock_latency\\\n\s+-from \[get_ports \{(\w+)\}\]\\\n"
                                    r"\s+-to \[get_pins \{(\S+)\}\] ([\d.]+)", text)
        cases = need_all(relative, r"^set_case_analysis (\d) \[get_ports \{(\w+)\}\]", text)
        show(f"resets and test controls in {mode}",
             ", ".join(f"{port} to {pin.split('.')[0]} {float(value):g} ns" for port, pin, value in bounds)
             + "; " + ", ".join(f"{port} held at {value}" for value, port in cases), relative)
    ring = sorted(int(port[8:-1]) for port, entry in func.items()
                  if port.startswith("scan_in[") and entry["max"][1] == "ring_clk")
    show("scan chains on ring_clk", ", ".join(str(chain) for chain in ring), sources[0])

    # The partition's own budgets
    kinds = (("core clock ports", lambda port, clock: clock == "clk" and not port.startswith("scan_")),
             ("ring ports", lambda port, clock: clock == "ring_clk" and not port.startswith("scan_")),
             ("scan ports", lambda port, clock: port.startswith("scan_")))
    line = []
    for mode in ("func", "shift"):
        relative = f"handoff/sdc/lir_pipe_{mode}_SS.sdc"
        delays = read_delays(relative)[1]
        for label, wanted in kinds:
            values = {entry["max"][0] for port, entry in delays.items()
                      if "max" in entry and wanted(port, entry["max"][1])}
            if not values:
                raise BuildError(f"{relative}: no delay on the {label}")
            line.append(f"{mode} {label} {', '.join(f'{value:g}' for value in sorted(values))} ns")
    show("partition budgets", "; ".join(line), "handoff/sdc/lir_pipe_func_SS.sdc", "handoff/sdc/lir_pipe_shift_SS.sdc")
    not_derived("top's share of a path through a partition pin", "600 ps, leaving 100 ps for skew and derate",
                "it is the flow setting partition_budget, and the placement report that prints it "
                "(reports/partition_budgets.rpt) is not made by make signoff")


def resets():
    section("Resets")
    relative = "signoff/lir_top/bench/run.test=core_reset.log"
    found = need_all(relative, r"reset: rst_n low in cycles (\d+) to (\d+), first descriptor taken in cycle (\d+)$")
    delays = sorted({int(taken) - int(last) - 1 for _, last, taken in found})
    show("first descriptor after rst_n is first sampled high at edge k",
         f"{', '.join(f'k + {delay}' for delay in delays)} in all {len(found)} core resets of the bench", relative)
    not_derived("other reset figures", "j - 10, status 2 and the tick period of 833",
                "the top bench checks them against its model and its logs give no such figure")


def scan(copies):
    section("Scan")
    lengths = {}
    for level in ("lir_pipe", "lir_top"):
        relative = f"{level}/reports/scan_chains.txt"
        chains = need_all(relative, r"^(\d+) scan_in\[\d+\] (\w+) (\d+)$")
        lengths[level] = {int(chain): (clock, int(length)) for chain, clock, length in chains}
        for clock in ("clk", "ring_clk"):
            members = [f"{chain}: {length}" for chain, (name, length) in sorted(lengths[level].items())
                       if name == clock]
            show(f"{level} chains on {clock}", ", ".join(members), relative)
        swap = need(f"{level}/logs/4_2_scan.log",
                    r"^Scan swap: (\d+) flops now \S+, .*; (\d+) synchronizer stages kept$")
        show(f"{level} scan flops", f"{swap.group(1)}, with {swap.group(2)} synchronizer stages left out",
             f"{level}/logs/4_2_scan.log")

    # Shift simulation of every chain of the top
    relative = "lir_top/scan_shift/shift.log"
    shifted = {int(chain): int(length) for chain, length in
               need_all(relative, r"^chain (\d+): (\d+) stages, \d+ bits compared, pass$")}
    result = need(relative, r"^SCAN SHIFT PASS: (\d+) chains$").group(1)
    inside = len(lengths["lir_pipe"]) * len(copies)
    repeated = all(shifted.get(chain) == lengths["lir_pipe"][chain % len(lengths["lir_pipe"])][1]
                   for chain in range(inside))
    show("scan shift", f"{result} chains passed, longest {max(shifted.values())}; chains 0 to {inside - 1} "
         f"{'repeat' if repeated else 'do not repeat'} the partition's lengths", relative)
    timing = BUILD / "signoff/lir_top/timing"
    modes = sorted(path.name for path in timing.iterdir() if path.is_dir()) if timing.is_dir() else []
    if not modes:
        raise BuildError("signoff/lir_top/timing has no mode folder")
    show("modes signed off", ", ".join(modes), "signoff/lir_top/timing")


def reserved(top, size, copies):
    section("Reserved tracks")
    floorplan = "lir_top/logs/2_floorplan.log"
    source = "lir_top/final/lir_top.def"
    scale = top["units"]
    for layer in ("M6", "M7"):
        match = need(floorplan, rf"^{layer}: every (\d+)\w\w track from ([\d.]+) um reserved \(pitch ([\d.]+) um\)$")
        period = round(float(match.group(3)) * scale)
        first = round(float(match.group(2)) * scale)
        starts = sorted(track[2] for track in top["tracks"] if track[0] == layer and track[4] == period)
        if not starts:
            raise BuildError(f"{source}: no {layer} tracks on a {match.group(3)} um period")
        kept = ", ".join(f"{start / scale:.3f}" for start in starts)
        show(f"{layer} tracks", f"pitch {um(pitch(starts + [first]) / scale)}, every {match.group(1)}th from "
             f"{match.group(2)} um reserved, kept tracks from {kept} um", floorplan, source)
    for level in ("lir_top", "lir_pipe"):
        relative = f"{level}/checks/layout_rules.log"
        tracks = need(relative, r"^(pass|FAIL) tracks: (.*); (\d+) shapes of (\d+) nets on reserved tracks$")
        counts = re.findall(r"(\d+) (M\d) shapes against (\d+) tracks", tracks.group(2))
        show(f"{level} reserved tracks", ", ".join(f"{layer} {count}" for _, layer, count in counts)
             + f"; {tracks.group(3)} shapes on them", relative)
    relative = "lir_top/checks/layout_rules_merged.log"
    merged = need(relative, r"^(pass|FAIL) tracks: (\d+) of (\d+) copies on the top's reserved grid; .*; "
                            r"(\d+) shapes of \d+ nets on reserved tracks$")
    show("merged layout", f"{merged.group(2)} of {merged.group(3)} copies on the top's grid, "
         f"{merged.group(4)} shapes on reserved tracks", relative)
    landed = need(floorplan, r"^Reserved tracks: (\d+) partition M6 tracks land on the top's, (\d+) reserved in each$")
    show("partition M6 tracks on the top's", f"{landed.group(1)}, {landed.group(2)} reserved in each copy", floorplan)

    # Origins, heights and widths against the reserved period
    period = round(float(need(floorplan, r"^M6: .*\(pitch ([\d.]+) um\)$").group(1)) * scale)
    offset = round(float(need(floorplan, r"^M7: every \d+\w\w track from ([\d.]+) um").group(1)) * scale)
    width, height = top["die"]
    origins = ", ".join(f"{y % period / scale:.3f}" for y in sorted({place[2] for place in copies.values()}))
    show("partition and block height over the period", f"{round(size[1] * scale) % period / scale:.3f} and "
         f"{height % period / scale:.3f} um, copy origins y {origins} um over it", "lir_pipe/views/lir_pipe.lef", source)
    m5 = {track[4] for track in top["tracks"] if track[0] == "M5"}
    m7 = {track[4] for track in top["tracks"] if track[0] == "M7" and track[4] < period}
    if len(m5) != 1 or len(m7) != 1 or len(top["sites"]) != 1:
        raise BuildError(f"{source}: no single M5 pitch, M7 pitch and site width")
    step = math.lcm(m5.pop(), m7.pop(), next(iter(top["sites"])))
    on_step = all(place[1] % step == 0 for place in copies.values())
    show("column step", f"{um(step / scale)}, the least common multiple of the M5 and M7 pitches and the site, "
         f"and {'every' if on_step else 'not every'} copy origin's x is on it", source)
    show("block width over the period", f"{width % period / scale:.3f} um, so in MY or R180 the origin's x sits "
         f"{(2 * offset - width) % period / scale:.3f} um above a multiple", source)


def power(top, copies):
    section("Power")
    source = "lir_top/final/lir_top.def"
    scale = top["units"]
    supplies = {pin["name"]: pin for pin in top["pins"] if pin["use"] in ("POWER", "GROUND")}
    for name in ("VDD", "VSS"):
        if name not in supplies:
            raise BuildError(f"{source}: no {name} pin")
        x, y = supplies[name]["at"]
        shapes = supplies[name]["shapes"]
        layers = sorted({shape[0] for shape in shapes})
        widths = ", ".join(um(width / scale) for width in sorted({shape[3] - shape[1] for shape in shapes}))
        centres = [x + (shape[1] + shape[3]) // 2 for shape in shapes]
        show(f"{name} pins", f"{len(shapes)} straps on {', '.join(layers)}, {widths} wide, y "
             f"{(y + shapes[0][2]) / scale:.3f} to {(y + shapes[0][4]) / scale:.3f} um, "
             f"pitch {um(pitch(centres) / scale)}", source)
    show("VDD straps east of VSS", um((supplies["VDD"]["at"][0] - supplies["VSS"]["at"][0]) / scale), source)

    # Sign-off IR drop and power
    drops = {}
    for level in ("lir_pipe", "lir_top"):
        relative = f"signoff/{level}/report.json"
        data = report(relative)
        for rail in ("VDD", "VSS"):
            match = need(relative, r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) ",
                         item(relative, data, "ir", f"drop/{rail}"))
            drops[level, rail] = float(match.group(1))
            show(f"{level} {rail} drop", f"{float(match.group(1)):.3f}% ({match.group(3)} mV) at {match.group(4)}, "
                 f"share {match.group(2)}%", relative)
        fed = note(relative, data, "ir", r"static, with ideal supplies: (.*)").group(1)
        corner = need(relative, r"^[\d.]+ mW on the run \S+, mode \w+, corner (\w+)$",
                      item(relative, data, "power", "total")).group(1)
        total = number(relative, data, "power_mw")
        macros = number(relative, data, "macro_power_mw")
        show(f"{level} supplies and power", f"{fed}; {total:.1f} mW at {corner}, {macros:.1f} mW in "
             f"{'SRAMs' if level == 'lir_pipe' else 'the copies'}, {total - macros:.1f} mW in the rest", relative)
    relative = "signoff/lir_top/report.json"
    copy = note(relative, report(relative), "power", r"each lir_pipe counts with the ([\d.]+) mW of its own run")
    show("each copy in the top's sign-off", f"{copy.group(1)} mW", relative)
    for rail in ("VDD", "VSS"):
        show(f"{rail} used of the chip's budget", f"{drops['lir_pipe', rail] + drops['lir_top', rail]:.3f}%",
             "signoff/lir_pipe/report.json", relative)

    # The project's own IR check of the top
    relative = "lir_top/logs/6_ir.log"
    log = read(relative)
    database = need(relative, r"^IR: (\S+) at corner (\w+), budget ([\d.]+)%$", log)
    bumps = need_all(relative, r"^IR: (VDD|VSS) fed at (\d+) bumps$", log)
    places = need_all("lir_top/reports/ir_bumps_VDD.vsrc", r"^([\d.]+),([\d.]+),[\d.]+,[\d.]+$")
    spacing = min(pitch({float(x) for x, _ in places}), pitch({float(y) for _, y in places}))
    partitions = float(need(relative, r"^IR: macro and partition power ([\d.]+) mW$", log).group(1))
    own = float(need("lir_pipe/reports/ir_power_mw.txt", r"^([\d.]+)$").group(1))
    segments = need(relative, r"^IR: lir_pipe supply pins split into (\d+) segments of ([\d.]+) um$", log)
    show("top's own IR check", f"{database.group(1)} at {database.group(2).upper()}, "
         f"{', '.join(f'{rail} at {count} bumps' for rail, count in bumps)}, bump pitch {spacing:g} um",
         relative, "lir_top/reports/ir_bumps_VDD.vsrc")
    show("copies in the top's own IR check", f"{partitions / len(copies):.1f} mW each ({partitions:.2f} mW for "
         f"{len(copies)}, the partition's own check {own:.1f} mW), supply pins in {segments.group(1)} segments "
         f"of {segments.group(2)} um", relative, "lir_pipe/reports/ir_power_mw.txt")
    for rail, value, millivolts in need_all(relative, r"^IR: (VDD|VSS) worst ([\d.]+)% \(([\d.]+) mV\)", log):
        show(f"top's own IR check, {rail}", f"{value}% ({millivolts} mV), budget {database.group(3)}%", relative)


def layers(top, pipe):
    section("Layers")
    for level, layout in (("lir_pipe", pipe), ("lir_top", top)):
        relative = f"{level}/logs/6_groute.log"
        low = layer_order(set(need_all(relative, r"^\[INFO GRT-0020\] Min routing layer: (\S+)$")))[0]
        high = layer_order(set(need_all(relative, r"^\[INFO GRT-0021\] Max routing layer: (\S+)$")))[-1]
        trunk = need(f"{level}/checks/layout_rules.log", r"trunk layers (M\d-M\d)").group(1)
        show(f"{level} routing", f"{low} to {high}, clock trunk {trunk}", relative, f"{level}/checks/layout_rules.log")
        rails = ", ".join(layer_order(layout["supplies"].get("FOLLOWPIN", [])))
        straps = ", ".join(layer_order(layout["supplies"].get("STRIPE", [])))
        show(f"{level} supplies", f"rails {rails}, straps {straps}", f"{level}/final/{level}.def")
    signals = layer_order({pin["shapes"][0][0] for pin in top["pins"] if pin["use"] == "SIGNAL"})
    supplies = layer_order({shape[0] for pin in top["pins"] if pin["use"] != "SIGNAL" for shape in pin["shapes"]})
    show("lir_top pins", f"signals {', '.join(signals)}, supplies {', '.join(supplies)}", "lir_top/final/lir_top.def")


def rules():
    section("Manufacturability rules")
    for level in ("lir_pipe", "lir_top"):
        relative = f"{level}/checks/layout_rules.log"
        masters = need(relative, r"^Padding: (\d+) masters padded, site ([\d.]+) um")
        padding = need(relative, r"^(pass|FAIL) padding: (\d+) padded cells, (\d+) sides closer")
        show(f"{level} padding", f"{padding.group(1)}, {padding.group(2)} padded cells of {masters.group(1)} "
             f"masters, {padding.group(3)} sides closer than one site of {masters.group(2)} um", relative)
    relative = "lir_top/checks/layout_rules_merged.log"
    merged = need(relative, r"^(pass|FAIL) padding: (\d+) padded cells, (\d+) sides closer than one site")
    show("merged layout padding", f"{merged.group(1)}, {merged.group(2)} padded cells, "
         f"{merged.group(3)} sides closer", relative)
    not_derived("cells that are padded", "clock gates and cells of six or more signal pins",
                "the rule is in the flow and the check scripts, and the logs give only the 120 masters it picks")


def open_items():
    section("Open items")
    for level in ("lir_pipe", "lir_top"):
        relative = f"{level}/checks/layout_rules.log"
        trunk = need(relative, r"^(pass|FAIL) trunk: \d+ pieces off (\S+) on \d+ trunk nets, (\d+) longer than "
                               r"([\d.]+) um(?: \(([^)]*)\))?, longest ([\d.]+) um$")
        show(f"{level} clock trunk", f"{trunk.group(1)}, {trunk.group(3)} pieces over {trunk.group(4)} um off "
             f"{trunk.group(2)} ({trunk.group(5) or 'none'}), longest {trunk.group(6)} um", relative)
    relative = "lir_top/checks/layout_rules_merged.log"
    merged = need(relative, r"^(pass|FAIL) trunk: (\d+) pieces over [\d.]+ um off the trunk layers, (\d+) in \d+ "
                            r"copies \(\d+ each, off \S+\) and (\d+) at the top \(off \S+\), longest ([\d.]+) um$")
    show("merged clock trunk", f"{merged.group(1)}, {merged.group(2)} pieces, {merged.group(3)} in the copies "
         f"and {merged.group(4)} at the top, longest {merged.group(5)} um", relative)
    ring = need("lir_top/checks/skew.log", r"^  ring_clk top\s+(\d+) pins,\s+([\d.]+) to\s+[\d.]+ ps, "
                                           r"skew\s+([\d.]+) ps, earliest (\S+),")
    show("top's own ring_clk registers at SS", f"{ring.group(3)} ps over {ring.group(1)} pins, earliest "
         f"{ring.group(4)} at {ring.group(2)} ps", "lir_top/checks/skew.log")
    cells = need("lir_top/reports/synth_summary.txt", r"^Cells (\d+) with macros, hardened blocks aside")
    show("top's own cells at synthesis", cells.group(1), "lir_top/reports/synth_summary.txt")
    not_derived("top's own logic against its plan", "34% above its planned size (run top-final-1)",
                "the planned size is in the sign-off limits of the repository, not in the build")
    not_derived("repeatability", "the partition's ECO setup of +13.5 ps and +10.8 ps on the same routed "
                "databases (runs release-4, release-5)", "it compares two builds and a build folder holds one")
    not_derived("SRAM layouts and views", "empty cells in the GDS and timing views at TT only (all runs)",
                "the GDS is not a text file and the kit's views are outside the build")
    not_derived("top's own IR check", "each copy taken as one node, under 0.4% by hand (run top-ir-1)",
                "the hand estimate is not in the build")


def interfaces():
    section("Timing model against flat timing")
    names = {"descriptors": "descriptors into the partitions", "results": "results out of the partitions",
             "time base, resets": "time base and resets into them", "ring": "ring between nodes",
             "scan": "scan into and out of them"}
    slacks = {}
    for way in ("model", "flat"):
        for corner in ("ss", "ff"):
            relative = f"handoff/logs/interfaces/{way}_{corner}.log"
            need(relative, r"^Interfaces: 5 reported$")
            for name, setup, hold in need_all(
                    relative, r"^interface (\S.*?)\s+setup\s+([+-][\d.]+) ps\s+hold\s+([+-][\d.]+) ps$"):
                if name not in names:
                    raise BuildError(f"{relative}: unknown interface '{name}'")
                slacks[name, way, corner] = (float(setup), float(hold))
    for index, check in enumerate(("setup", "hold")):
        print(f"  {check}, model SS, flat SS, model FF, flat FF:")
        for name, label in names.items():
            values = []
            for corner in ("ss", "ff"):
                for way in ("model", "flat"):
                    if (name, way, corner) not in slacks:
                        raise BuildError(f"handoff/logs/interfaces/{way}_{corner}.log: no interface '{name}'")
                    values.append(f"{slacks[name, way, corner][index]:+,.1f} ps")
            show(f"  {label}", ", ".join(values), INTERFACE_LOGS)

    # What the models give over flat timing
    worst = {}
    for index, check in enumerate(("setup", "hold")):
        for corner in ("ss", "ff"):
            gains = sorted(((slacks[name, "model", corner][index] - slacks[name, "flat", corner][index], name)
                            for name in names), reverse=True)
            show(f"models over flat, {check} at {corner.upper()}",
                 ", ".join(f"{gain:+.1f} ps on {name}" for gain, name in gains), INTERFACE_LOGS)
            worst[check] = max(worst.get(check, 0.0), gains[0][0])
    show("margin to leave", f"{math.ceil(worst['setup'])} ps of setup, {math.ceil(worst['hold'])} ps of hold",
         INTERFACE_LOGS)
    show("interfaces below zero", sum(min(value) < 0 for value in slacks.values()), INTERFACE_LOGS)
    not_derived("earlier models against flat timing", "up to 69 ps of setup and 9.4 ps of hold "
                "(runs pipe-final-1, top-final-1)", "they come from earlier builds")


def main():
    global BUILD
    parser = argparse.ArgumentParser(description="Print the figures of the Integration notes from a build folder.")
    parser.add_argument("--build", default="build", help="build folder (default: build)")
    BUILD = Path(parser.parse_args().build)
    if not BUILD.is_dir():
        print(f"integration-figures: FAIL, {BUILD} is not a folder", file=sys.stderr)
        return 1
    print(f"Integration notes figures from {BUILD}")
    try:
        top = read_def("lir_top/final/lir_top.def")
        pipe = read_def("lir_pipe/final/lir_pipe.def")
        copies = introduction(top)
        received()
        size = outline(top, copies)
        clocks(top, copies)
        budgets()
        resets()
        scan(copies)
        reserved(top, size, copies)
        power(top, copies)
        layers(top, pipe)
        rules()
        open_items()
        interfaces()
    except BuildError as error:
        sys.stdout.flush()
        print(f"integration-figures: FAIL, {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
