#!/usr/bin/env python3
"""Tables of the integration notes, from the final layouts, the constraints and sign-off's reports"""

import argparse
import collections
import fnmatch
import hashlib
import json
import re
import sys
import tkinter
import tomllib
from pathlib import Path

GENERATOR = "scripts/doc/integration_tables.py"
SLICES = [f"u_slice{k}" for k in range(8)]
SKEW_LIMIT = 100.0
INSERTION_LIMIT = {"core_clk": 595.0, "axil_clk": 714.0}
HOLD_SHARE_LIMIT = 10.0
SLVT_SHARE_LIMIT = 25.0
IR_SHARE_LIMIT = 3.0


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def need_file(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing")
    return path


def section(data, keys, where):
    for key in keys:
        if not isinstance(data, dict) or key not in data:
            fail(f"{where} has no {'.'.join(str(k) for k in keys)}")
        data = data[key]
    return data


def number(value):
    text = f"{value:,.1f}"
    return text[:-2] if text.endswith(".0") else text


def verdict(passed):
    return "met" if passed else "missed"


def list_table(caption, header, rows, widths=None):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(w) for w in widths))
    lines.append("")
    for row in [header] + rows:
        if len(row) != len(header):
            fail(f"table {caption!r} has a row of {len(row)} cells against {len(header)} columns")
        for index, cell in enumerate(row):
            text = str(cell) if str(cell) != "" else "\\-"
            lines.append(("   * - " if index == 0 else "     - ") + text)
    lines.append("")
    return lines


def bits(indices):
    indices = sorted(indices)
    runs = []
    start = previous = indices[0]
    for index in indices[1:]:
        if index != previous + 1:
            runs.append((start, previous))
            start = index
        previous = index
    runs.append((start, previous))
    return ", ".join(f"[{high}:{low}]" if high != low else f"[{low}]" for low, high in runs)


def port_name(base, indices):
    if indices == [None]:
        return base
    return base + bits(indices)


# Layouts

def read_def(path):
    text = need_file(path).read_text()
    layout = {"path": str(path), "sha256": hashlib.sha256(text.encode()).hexdigest()}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*?);", text, re.M)
    if not units or not die:
        fail(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    layout["die"] = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]

    def block(name):
        start = text.find(f"\n{name} ")
        end = text.find(f"\nEND {name}", start)
        if start < 0 or end < 0:
            fail(f"{path} has no {name} section")
        return text[start:end]

    components = {}
    for line in block("COMPONENTS").split("\n    - ")[1:]:
        words = line.split()
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
        if not place:
            fail(f"{path}: component {words[0]} is not placed")
        components[words[0].replace("\\", "")] = (words[1], int(place.group(1)) / scale,
                                                  int(place.group(2)) / scale, place.group(3))
    layout["components"] = components

    pins = {}
    for entry in block("PINS").split("\n    - ")[1:]:
        name = entry.split()[0].replace("\\", "")
        if "+ SPECIAL" in entry:
            continue
        direction = re.search(r"DIRECTION (\w+)", entry)
        shapes = re.findall(r"LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not direction or len(shapes) != 1 or not place:
            fail(f"{path}: pin {name} has {len(shapes)} shapes or no direction or placement")
        if place.group(3) != "N":
            fail(f"{path}: pin {name} stands {place.group(3)}, and only N is read here")
        layer, *box = shapes[0]
        x, y = int(place.group(1)), int(place.group(2))
        box = [int(v) for v in box]
        pins[name] = {"direction": direction.group(1).lower(), "layer": layer,
                      "box": ((x + box[0]) / scale, (y + box[1]) / scale, (x + box[2]) / scale, (y + box[3]) / scale)}
    layout["pins"] = pins

    stripes = []
    for entry in block("SPECIALNETS").split("\n    - ")[1:]:
        net = entry.split()[0]
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", entry):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            stripes.append((net, layer, int(width) / scale, int(x1) / scale, int(y1) / scale, int(x2) / scale, int(y2) / scale))
    layout["stripes"] = stripes

    connections = {}
    pin_nets = {}
    for entry in block("NETS").split("\n    - ")[1:]:
        head = entry.split("\n      +")[0]
        name = head.split()[0]
        pairs = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        connections[name] = pairs
        for pair in pairs:
            pin_nets[pair] = name
    layout["connections"] = connections
    layout["pin_nets"] = pin_nets
    return layout


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = need_file(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)), re.search(r"CLASS (\w+)", body).group(1))
    return sizes


def lef_pins(path):
    text = need_file(path).read_text()
    return {name: direction.lower() for name, direction in
            re.findall(r"^\s*PIN (\S+)\s.*?DIRECTION (\w+)", text, re.M | re.S)}


def edges_of(die):
    edges = []
    for (x1, y1), (x2, y2) in zip(die, die[1:] + die[:1]):
        edges.append((x1, y1, x2, y2))
    return edges


def edge_name(edge, die):
    x1, y1, x2, y2 = edge
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    if x1 == x2:
        if x1 == min(xs):
            return "left"
        if x1 == max(xs):
            return "right"
        return "notch, vertical inner edge"
    if y1 == min(ys):
        return "bottom"
    if y1 == max(ys):
        return "top"
    return "notch, horizontal inner edge"


def nearest_edge(box, die):
    centre_x = (box[0] + box[2]) / 2
    centre_y = (box[1] + box[3]) / 2
    best = None
    for edge in edges_of(die):
        x1, y1, x2, y2 = edge
        if x1 == x2:
            if not min(y1, y2) <= centre_y <= max(y1, y2):
                continue
            distance = abs(centre_x - x1)
            along = "y"
        else:
            if not min(x1, x2) <= centre_x <= max(x1, x2):
                continue
            distance = abs(centre_y - y1)
            along = "x"
        if best is None or distance < best[0]:
            best = (distance, edge_name(edge, die), along)
    if best is None or best[0] > 1.0:
        fail(f"pin at {box} lies more than 1 um from every edge of the die")
    return best


def notch_of(die):
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    if len(die) != 6 or len(xs) != 3 or len(ys) != 3:
        fail(f"the die {die} is not an L of six vertices")
    corners = [(x, y) for x in (xs[0], xs[2]) for y in (ys[0], ys[2])]
    missing = [corner for corner in corners if corner not in die]
    if len(missing) != 1:
        fail(f"the die {die} misses {len(missing)} corners of its bounding box")
    mx, my = missing[0]
    nx = (xs[1], mx) if mx == xs[2] else (mx, xs[1])
    ny = (ys[1], my) if my == ys[2] else (my, ys[1])
    return (min(nx), min(ny), max(nx), max(ny))


def driver_chain(layout, inst, pin):
    stages = []
    for _ in range(80):
        net = layout["pin_nets"].get((inst, pin))
        if net is None:
            fail(f"{layout['path']}: {inst}/{pin} is on no net")
        drivers = [(i, p) for i, p in layout["connections"][net] if i == "PIN" or p in ("Y", "GCLK")]
        drivers = [d for d in drivers if d != (inst, pin)]
        if len(drivers) != 1:
            fail(f"{layout['path']}: net {net} has {len(drivers)} drivers")
        inst, pin = drivers[0]
        if inst == "PIN":
            stages.append(pin)
            return list(reversed(stages))
        stages.append(inst)
        pin = "A"
    fail(f"{layout['path']}: no port within 80 stages ahead of {inst}")


def compress_stages(stages):
    words = []
    pads = 0
    for stage in stages:
        if stage.startswith("clock_pad_"):
            pads += 1
            continue
        if pads:
            words.append(f"{pads} pad{'s' if pads > 1 else ''}")
            pads = 0
        words.append(f"``{stage}``")
    if pads:
        words.append(f"{pads} pad{'s' if pads > 1 else ''}")
    return words


# Constraints

SDC_STUBS = r"""
proc literal {pattern} { string map {[ \\[ ] \\]} $pattern }
proc options {arguments flags} {
  set found {}
  set rest {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {[dict exists $flags $word]} {
      if {[dict get $flags $word]} { incr i; dict set found $word [lindex $arguments $i] } else { dict set found $word 1 }
    } elseif {[string match -* $word] && ![string is double $word]} {
      error "option $word is not read here"
    } else {
      lappend rest $word
    }
  }
  list $found $rest
}
proc get_ports {args} {
  lassign [options $args {-filter 1 -quiet 0}] found rest
  set wanted ""
  if {[dict exists $found -filter]} {
    if {![regexp {^direction == (input|output)$} [dict get $found -filter] -> wanted]} {
      error "get_ports: filter [dict get $found -filter] is not read here"
    }
  }
  set ports {}
  foreach pattern [concat {*}$rest] {
    set matched 0
    dict for {port direction} $::port_directions {
      if {[string match [literal $pattern] $port]} {
        set matched 1
        if {$wanted eq "" || $wanted eq $direction} { lappend ports $port }
      }
    }
    if {!$matched} { error "get_ports: $pattern matches no port" }
  }
  return [lsort -unique $ports]
}
proc all_inputs {} { dict keys [dict filter $::port_directions value input] }
proc all_outputs {} { dict keys [dict filter $::port_directions value output] }
proc all_clocks {} { dict keys $::clocks }
proc get_clocks {patterns} {
  set found {}
  foreach pattern $patterns { lappend found {*}[lsearch -all -inline -glob [dict keys $::clocks] $pattern] }
  return $found
}
proc get_cells {args} { list CELLS $args }
proc get_pins {args} { list PINS $args }
proc get_lib_cells {args} { list LIBCELLS $args }
proc create_clock {args} {
  lassign [options $args {-name 1 -period 1 -waveform 1}] found rest
  dict set ::clocks [dict get $found -name] [list period [dict get $found -period] source $rest]
}
proc create_generated_clock {args} {
  lassign [options $args {-name 1 -source 1 -master_clock 1 -divide_by 1 -multiply_by 1 -invert 0 -add 0}] found rest
  dict set ::clocks [dict get $found -name] [list generated $found source $rest]
}
proc set_clock_uncertainty {args} {}
proc set_timing_derate {args} {}
proc set_case_analysis {value ports} {
  foreach port $ports { lappend ::records [list case $port $value] }
}
proc set_driving_cell {args} {
  lassign [options $args {-lib_cell 1 -pin 1}] found rest
  foreach port [concat {*}$rest] { lappend ::records [list driver $port [dict get $found -lib_cell]] }
}
proc set_load {value ports} {
  foreach port $ports { lappend ::records [list load $port $value] }
}
proc source {path} {
  if {$path ne "/opt/signoff/sdc.tcl"} { error "source: $path is not read here" }
  proc ::at_mean_arrival {clock} { list -clock $clock -reference_pin MEAN }
}
proc port_delay {kind arguments} {
  lassign [options $arguments {-clock 1 -max 0 -min 0 -reference_pin 1 -add_delay 0 -clock_fall 0}] found rest
  lassign $rest value ports
  set sides [expr {[dict exists $found -max] ? "max" : ([dict exists $found -min] ? "min" : "max min")}]
  set reference [expr {[dict exists $found -reference_pin] ? "mean" : "edge"}]
  foreach port $ports {
    foreach side $sides { lappend ::records [list $kind $port $side $value [dict get $found -clock] $reference] }
  }
}
proc set_input_delay {args} { port_delay input $args }
proc set_output_delay {args} { port_delay output $args }
proc exception {kind arguments} {
  lassign [options $arguments {-from 1 -to 1 -through 1 -setup 0 -hold 0 -start 0 -end 0 -ignore_clock_latency 0}] found rest
  set ports {-from {} -to {}}
  foreach side {-from -to} {
    if {![dict exists $found $side]} continue
    set objects [dict get $found $side]
    if {[lindex $objects 0] in {CELLS PINS} || [dict exists $::clocks [lindex $objects 0]]} continue
    dict set ports $side $objects
  }
  foreach side {-from -to} other {-to -from} {
    foreach port [dict get $ports $side] {
      lappend ::records [list exception $port $kind $side [lindex $rest 0] [dict exists $found -hold] \
        [dict exists $found -setup] [dict get $ports $other]]
    }
  }
}
proc set_false_path {args} { exception false_path $args }
proc set_max_delay {args} { exception max_delay $args }
proc set_min_delay {args} { exception min_delay $args }
proc set_multicycle_path {args} { exception multicycle $args }
"""


def evaluate_sdc(path, mode, directions):
    tcl = tkinter.Tcl()
    tcl.eval("set ::records {}; set ::clocks {}")
    tcl.eval(SDC_STUBS)
    tcl.call("set", "::port_directions", " ".join(f"{{{port}}} {direction}" for port, direction in directions.items()))
    tcl.call("set", "::SIGNOFF_MODE", mode)
    script = need_file(path).read_text()
    try:
        tcl.eval(script)
    except tkinter.TclError as error:
        fail(f"{path} in {mode}: {error}")
    records = [tcl.splitlist(record) for record in tcl.splitlist(tcl.eval("set ::records"))]
    clocks = {name: tcl.splitlist(value) for name, value in
              zip(*[iter(tcl.splitlist(tcl.eval("set ::clocks")))] * 2)}
    return records, clocks


def port_budgets(sdc, directions):
    ports = {}
    clock_ports = set()
    for mode in ("func", "shift"):
        records, clocks = evaluate_sdc(sdc, mode, directions)
        for name, value in clocks.items():
            fields = dict(zip(value[::2], value[1::2]))
            for source in tkinter.Tcl().splitlist(fields.get("source", "")):
                if source in directions:
                    clock_ports.add(source)
        for record in records:
            port = record[1]
            entry = ports.setdefault(port, {"exceptions": set()})
            if record[0] in ("input", "output"):
                _, _, side, value, clock, reference = record
                entry[(mode, side)] = float(value)
                entry[(mode, "clock")] = (clock, reference)
            elif record[0] == "driver":
                entry["driver"] = record[2]
            elif record[0] == "load":
                entry["load"] = f"{float(record[2]):g} fF"
            elif record[0] == "case":
                entry["exceptions"].add(f"held at {record[2]} in {mode}")
            elif record[0] == "exception":
                _, _, kind, side, value, hold, setup, others = record
                text = {"false_path": "false path", "max_delay": "max delay", "min_delay": "min delay",
                        "multicycle": "multicycle"}[kind]
                if kind in ("max_delay", "min_delay"):
                    text += f" {number(float(value))} ps"
                others = tkinter.Tcl().splitlist(others)
                if others:
                    listed = ", ".join(others) if len(others) <= 2 else f"{len(others)} ports"
                    text += f" {'to' if side == '-from' else 'from'} {listed}"
                if int(hold):
                    text += " (hold)"
                if int(setup):
                    text += " (setup)"
                entry["exceptions"].add(f"{text} in {mode}")
    return ports, clock_ports


# Sign-off and flat reports

def read_report(path, layout_def, name):
    report = json.loads(need_file(path).read_text())
    inputs = section(report, ["inputs"], path)
    if layout_def["path"] not in inputs:
        fail(f"{path} names no input {layout_def['path']}")
    if inputs[layout_def["path"]] != layout_def["sha256"]:
        fail(f"{path} was made on another {layout_def['path']} than the one in the build folder")
    if section(report, ["name"], path) != name:
        fail(f"{path} is the report of {report['name']}, not {name}")
    return report


def check_item(report, check, item, path):
    for entry in section(report, ["checks", check, "items"], path):
        if entry["name"] == item:
            return entry
    fail(f"{path} has no item {item} in its check {check}")


def read_tsv(path):
    lines = need_file(path).read_text().splitlines()
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:] if line.strip()]


def figure_lines(path):
    lines = {}
    for line in need_file(path).read_text().splitlines():
        match = re.match(r"^(PASS|FAIL) (\S+) (?:(func|shift) )?(SS|FF): (.*)$", line)
        if match:
            lines[(match.group(2), match.group(3) or "", match.group(4))] = (match.group(1) == "PASS", match.group(5))
    return lines


def need_line(lines, key, path):
    if key not in lines:
        fail(f"{path} has no line for {' '.join(k for k in key if k)}")
    return lines[key]


# Tables

class Tables:
    def __init__(self, arguments):
        self.arguments = arguments
        self.files = {}
        self.run = arguments.run
        self.slice_run = arguments.slice_run

    def write(self, name, lines):
        head = (f".. Generated by {GENERATOR} (make integration-tables) from {self.run} and "
                f"{self.slice_run}; change the generator, not this file.")
        self.files[name] = "\n".join([head, ""] + lines).rstrip() + "\n"


def build(arguments):
    tables = Tables(arguments)
    run = arguments.run
    top = read_def(arguments.top_def)
    slice_layout = read_def(arguments.slice_def)
    sizes = read_lef_sizes(sorted(Path(arguments.lef_dir).glob("asap7sc7p5t_28_*_1x_*.lef"))
                           + sorted(Path(arguments.lef_dir).glob("fakeram*.lef")) + [Path(arguments.slice_lef)])
    top_report = read_report(arguments.top_report, top, "egress_merger")
    slice_report = read_report(arguments.slice_report, slice_layout, "link_slice")
    reports = Path(arguments.reports)
    report_files = ["clocks_SS.tsv", "clocks_FF.tsv", "clocks_SS.txt", "clocks_FF.txt"] + \
        [f"timing_{mode}_{corner}.txt" for mode in ("func", "shift") for corner in ("SS", "FF")]
    for name in report_files:
        path = need_file(reports / name)
        for layout in (top, slice_layout):
            if path.stat().st_mtime < Path(layout["path"]).stat().st_mtime:
                fail(f"{path} is older than {layout['path']}, so it was made on another layout")

    # Pin plan
    die = top["die"]
    notch = notch_of(die)
    groups = collections.OrderedDict()
    for name, pin in sorted(top["pins"].items(), key=lambda item: item[0]):
        match = re.match(r"^(\w+?)(?:\[(\d+)\])?$", name)
        base, index = match.group(1), (int(match.group(2)) if match.group(2) else None)
        distance, edge, along = nearest_edge(pin["box"], die)
        if base.startswith("link_"):
            link = index // 64 if base == "link_data" else index
            key = (f"link {link}", edge)
        else:
            key = (base, edge)
        group = groups.setdefault(key, {"ports": collections.defaultdict(list), "layers": set(), "positions": [],
                                        "along": along, "direction": set()})
        group["ports"][base].append(index)
        group["layers"].add(pin["layer"])
        box = pin["box"]
        group["positions"].append((box[1] + box[3]) / 2 if along == "y" else (box[0] + box[2]) / 2)
        group["direction"].add(pin["direction"])
    edge_order = ["left", "bottom", "notch, horizontal inner edge", "notch, vertical inner edge", "right", "top"]
    rows = []
    for (label, edge), group in sorted(groups.items(), key=lambda item: (edge_order.index(item[0][1]), min(item[1]["positions"]))):
        names = ", ".join(port_name(base, indices) for base, indices in group["ports"].items())
        directions = "/".join(sorted(group["direction"]))
        rows.append([names, directions.replace("input", "in").replace("output", "out"), edge,
                     ", ".join(sorted(group["layers"])), f"{group['along']} = {min(group['positions']):.3f} to {max(group['positions']):.3f}",
                     sum(len(indices) for indices in group["ports"].values())])
    lines = list_table(f"Pin plan of {run}, from its final DEF (um, pin centres)",
                       ["Ports", "Dir", "Edge", "Layer", "Position", "Pins"], rows, [40, 8, 16, 8, 20, 8])
    pins_by_edge = collections.Counter()
    for (_, edge), group in groups.items():
        pins_by_edge[edge] += sum(len(indices) for indices in group["ports"].values())
    lines.append(f"The {len(top['pins'])} signal pins of {run} lie on these edges: "
                 + ", ".join(f"{edge} {pins_by_edge[edge]}" for edge in edge_order if pins_by_edge[edge]) + ".")
    mapper = [pin["box"] for name, pin in top["pins"].items() if name.startswith("mapper_")]
    if mapper:
        gap = min(notch[1] - box[3] for box in mapper)
        lines.append(f"The mapper pins stop {gap:.3f} um short of the notch's horizontal inner edge.")
    tables.write("pin_plan.rst", lines)

    # Outline and placements
    intrusions = []
    for name, (master, x, y, orient) in top["components"].items():
        if master not in sizes:
            fail(f"{top['path']}: {name} is a {master}, which no LEF read here describes")
        width, height, _ = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if x < notch[2] and x + width > notch[0] and y < notch[3] and y + height > notch[1]:
            intrusions.append(name)
    stripes_in_notch = [s for s in top["stripes"] if min(s[3], s[5]) < notch[2] and max(s[3], s[5]) > notch[0]
                        and min(s[4], s[6]) < notch[3] and max(s[4], s[6]) > notch[1]]
    if intrusions or stripes_in_notch:
        fail(f"{len(intrusions)} cells and {len(stripes_in_notch)} supply straps of {top['path']} reach into the notch, "
             f"for example {intrusions[:3]}")
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    rows = [["Die (L)", "vertices " + ", ".join(f"({x:.3f}, {y:.3f})" for x, y in die)],
            ["Bounding box", f"{max(xs) - min(xs):.3f} x {max(ys) - min(ys):.3f} um"],
            ["Notch, outside the die", f"x = {notch[0]:.3f} to {notch[2]:.3f}, y = {notch[1]:.3f} to {notch[3]:.3f} um "
             f"({notch[2] - notch[0]:.3f} x {notch[3] - notch[1]:.3f} um)"],
            ["Cells and supply straps inside the notch", "none"]]
    for name in SLICES:
        master, x, y, orient = top["components"].get(name, (None, 0, 0, ""))
        if master != "link_slice":
            fail(f"{top['path']} has no link_slice {name}")
        rows.append([f"``{name}``", f"lower-left ({x:.3f}, {y:.3f}) um, {'R0' if orient == 'N' else orient}"])
    srams = collections.Counter((master, orient) for master, _, _, orient in slice_layout["components"].values()
                                if master.startswith("fakeram"))
    for (master, orient), count in sorted(srams.items()):
        rows.append([f"``{master}`` in the slice", f"{count}, {'R0' if orient == 'N' else orient}"])
    tables.write("outline.rst", list_table(f"Outline and placements of {run}", ["Item", "Value"], rows, [30, 70]))

    # Port budgets
    directions = {name: pin["direction"] for name, pin in top["pins"].items()}
    budgets, clock_ports = port_budgets(arguments.sdc, directions)
    signatures = collections.OrderedDict()
    for name in sorted(directions, key=lambda n: (re.sub(r"\[\d+\]$", "", n), int(re.search(r"(\d+)\]$", n).group(1)) if n.endswith("]") else -1)):
        entry = budgets.get(name, {"exceptions": set()})
        direction = directions[name]
        if name in clock_ports:
            signature = (direction, "clock", "", "", "", "", "")
        else:
            for mode in ("func", "shift"):
                if (mode, "max") not in entry or (mode, "min") not in entry:
                    fail(f"{arguments.sdc} gives {name} no {mode} delay")
            clock, reference = entry[("func", "clock")]
            against = f"{clock}, mean arrival at the registers" if reference == "mean" else clock
            signature = (direction, against, number(entry[("func", "max")]), number(entry[("shift", "max")]),
                         number(min(entry[("func", "min")], entry[("shift", "min")])),
                         entry.get("driver", "") if direction == "input" else entry.get("load", ""),
                         "; ".join(sorted(entry["exceptions"])))
        base = re.sub(r"\[\d+\]$", "", name)
        signatures.setdefault(signature, collections.OrderedDict()).setdefault(base, []).append(
            int(re.search(r"(\d+)\]$", name).group(1)) if name.endswith("]") else None)
    rows = []
    for signature, bases in signatures.items():
        direction, against, func_max, shift_max, minimum, load, exceptions = signature
        names = ", ".join(port_name(base, indices) for base, indices in bases.items())
        if against == "clock":
            rows.append([names, direction.replace("input", "in").replace("output", "out"),
                         "clock input" if direction == "input" else "forwarded clock", "", "", "", "", ""])
        else:
            rows.append([names, direction.replace("input", "in").replace("output", "out"), against, func_max,
                         shift_max, minimum, load, exceptions])
    lines = list_table(f"Port budgets of {arguments.sdc} (ps): the delay outside the block, per port",
                       ["Ports", "Dir", "Against", "func, max", "shift, max", "min", "Driver or load", "Exceptions"],
                       rows, [30, 6, 16, 8, 8, 6, 12, 14])
    signed_sdc = section(top_report, ["inputs"], arguments.top_report).get(arguments.sdc)
    current = hashlib.sha256(need_file(arguments.sdc).read_bytes()).hexdigest()
    if signed_sdc != current:
        lines.append(f"The sign-off report of {run} read another version of {arguments.sdc} than the one "
                     "tabled here, so its slack does not yet cover the current file.")
        lines.append("")
    tables.write("port_budgets.rst", lines)

    # Clocks in both modes
    rows_by_key = {}
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            for row in read_tsv(Path(arguments.clock_rows) / f"clocks_{mode}_{corner}.tsv"):
                if row["mode"] != mode or row["corner"] != corner:
                    fail(f"clocks_{mode}_{corner}.tsv holds a row of {row['mode']} at {row['corner']}")
                rows_by_key[(mode, corner, row["group"], row["level"], row["clock"])] = row
    clock_lines = {}
    for corner in ("SS", "FF"):
        path = reports / f"clocks_{corner}.txt"
        clock_lines[corner] = figure_lines(path)
    table = []
    insertion_results = []
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            def pick(group, level=None, clock=None):
                found = [row for (m, c, g, l, k), row in rows_by_key.items()
                         if m == mode and c == corner and g == group and (level is None or l == level)
                         and (clock is None or k == clock)]
                if not found:
                    fail(f"clocks_{mode}_{corner}.tsv has no {group} rows"
                         + (f" of {level}" if level else "") + (f" on {clock}" if clock else ""))
                return found

            core = pick("core", clock="core_clk")
            domain = pick("domain")
            source = pick("source")
            port = pick("port")
            balanced = core + domain
            first = min(float(r["first"]) for r in balanced)
            last = max(float(r["last"]) for r in balanced)
            core_first = min(float(r["first"]) for r in core)
            core_last = max(float(r["last"]) for r in core)
            domain_first = min(float(r["first"]) for r in domain)
            domain_last = max(float(r["last"]) for r in domain)
            domain_clock = domain[0]["clock"]
            if mode == "func":
                # The flat clock report reads the same sinks in func; both must agree.
                passed, text = need_line(clock_lines[corner], ("skew_core_clk", "", corner), reports / f"clocks_{corner}.txt")
                match = re.search(r"\(([\d.]+)\) to .*\(([\d.]+)\)", text)
                if not match or abs(float(match.group(1)) - core_first) > 0.15 or abs(float(match.group(2)) - core_last) > 0.15:
                    fail(f"clocks_{mode}_{corner}.tsv gives core_clk {core_first} to {core_last} ps, "
                         f"the clock report {text}")
            pins = sum(int(r["pins"]) for r in balanced)
            window = last - first
            insertion_results.append((mode, corner, "insertion core_clk", core_last <= INSERTION_LIMIT["core_clk"],
                                      f"{core_last:.1f} ps at the latest core sink"))
            limit_domain = INSERTION_LIMIT["axil_clk"] if mode == "func" else INSERTION_LIMIT["core_clk"]
            insertion_results.append((mode, corner, f"insertion {domain_clock} (register domain)",
                                      domain_last <= limit_domain, f"{domain_last:.1f} ps"))
            insertion_results.append((mode, corner, "skew, every balanced sink", window <= SKEW_LIMIT,
                                      f"{window:.1f} ps, {first:.1f} to {last:.1f} ps"))
            table.append([mode, corner, "core_clk, top", f"{min(float(r['first']) for r in pick('core', 'top', 'core_clk')):.1f}",
                          f"{max(float(r['last']) for r in pick('core', 'top', 'core_clk')):.1f}", "", number(INSERTION_LIMIT['core_clk'])])
            table.append([mode, corner, "core_clk, slices", f"{min(float(r['first']) for r in pick('core', 'slices', 'core_clk')):.1f}",
                          f"{max(float(r['last']) for r in pick('core', 'slices', 'core_clk')):.1f}", "", number(INSERTION_LIMIT['core_clk'])])
            table.append([mode, corner, f"register domain ({domain_clock})", f"{domain_first:.1f}", f"{domain_last:.1f}", "",
                          number(limit_domain)])
            table.append([mode, corner, f"every balanced sink ({pins:,} pins)", f"{first:.1f}", f"{last:.1f}",
                          f"{window:.1f}", f"skew {number(SKEW_LIMIT)}"])
            table.append([mode, corner, "divider's toggle flop", f"{float(source[0]['first']):.1f}", "", "", ""])
            table.append([mode, corner, f"``axil_clk_out`` port ({port[0]['clock']})", f"{float(port[0]['first']):.1f}", "", "", ""])
    lines = list_table(f"Clock arrival from the core_clk port on sign-off's extraction, {run} (ps, midway between "
                       "early and late)", ["Mode", "Corner", "Sinks", "Earliest", "Latest", "Spread", "Limit"],
                       table, [8, 8, 32, 12, 12, 12, 16])
    means = []
    for clock, mode in (("core_clk", "func"), ("axil_clk", "func"), ("core_clk", "shift")):
        for corner in ("SS", "FF"):
            key = f"clock_arrival_{clock}_{mode}_{corner}_ns"
            means.append([mode, corner, clock, f"{1000 * section(top_report, ['figures', key], arguments.top_report):.1f}"])
    lines += list_table(f"Mean clock arrival at the top's own registers in sign-off of {run} (ps), from which the "
                        "port budgets count", ["Mode", "Corner", "Clock", "Mean arrival"], means, [15, 15, 35, 35])
    tables.write("clock_insertion.rst", lines)

    # Arrival at each placement
    arrival = {}
    for corner in ("SS", "FF"):
        for row in read_tsv(reports / f"clocks_{corner}.tsv"):
            arrival[(row["level"], row["corner"])] = row
    rows = []
    for level in SLICES + ["top"]:
        for corner in ("SS", "FF"):
            row = arrival.get((level, corner))
            if row is None:
                fail(f"{reports}/clocks_{corner}.tsv has no row for {level}")
            if level != "top" and "-" in (row["clk_pin"], row["sram_first"], row["register_first"]):
                fail(f"{reports}/clocks_{corner}.tsv gives {level} no clk pin or SRAM arrival")
            span = lambda first, last: "" if row[first] == "-" else f"{row[first]} to {row[last]}"
            rows.append([f"``{level}``", corner, row["clk_pin"] if row["clk_pin"] != "-" else "",
                         span("sram_first", "sram_last"), span("register_first", "register_last"),
                         span("inside_first", "inside_last"), row["hold_slack"]])
    lines = list_table(f"Clock arrival at each placement, {run} on sign-off's extraction (ps from the core_clk port, "
                       "midway between early and late)",
                       ["Level", "Corner", "clk pin", "SRAM clock pins", "Registers", "Inside the slice", "Worst hold"],
                       rows, [12, 8, 10, 18, 18, 18, 12])
    tables.write("clock_arrival.rst", lines)

    # Tree as built
    components = top["components"]
    rows = []
    for name in SLICES:
        stages = driver_chain(top, name, "clk")
        feed = next((s for s in reversed(stages) if s.startswith("clock_feed_") or s.startswith("clock_stub_")), None)
        rows.append([f"``{name}`` clk", " to ".join(compress_stages(stages)),
                     sum(s.startswith("clock_pad_") for s in stages),
                     components[feed][0] if feed else ""])
    divider = [n for n in components if n.startswith("u_clock_reset.u_divider.divided")]
    if len(divider) != 1:
        fail(f"{top['path']} has {len(divider)} divider flops")
    stages = driver_chain(top, divider[0], "CLK")
    rows.append(["divider's toggle flop", " to ".join(compress_stages(stages)),
                 sum(s.startswith("clock_pad_") for s in stages), components[stages[-1]][0]])
    for name in sorted(n for n in components if n.startswith("clock_region_")):
        stages = driver_chain(top, name, "A") + [name]
        rows.append([f"region ``{name[13:]}``", " to ".join(compress_stages(stages)),
                     sum(s.startswith("clock_pad_") for s in stages), components[name][0]])
    counts = collections.Counter(re.sub(r"_\w*$", "", name[6:]) for name in components if name.startswith("clock_"))
    lines = list_table(f"Clock paths of {run} from the core_clk port, as built (final DEF)",
                       ["Sink", "Stages", "Pads", "Last stage"], rows, [18, 58, 8, 16])
    lines.append("Named clock cells of the top: " + ", ".join(f"{counts[kind]} {kind}" for kind in sorted(counts)) + ".")
    tables.write("clock_tree.rst", lines)

    # Hold slack by corner and mode
    rows = []
    hold_results = []
    timing = {}
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            path = reports / f"timing_{mode}_{corner}.txt"
            lines_found = figure_lines(path)
            for check in ("setup", "hold"):
                passed, text = need_line(lines_found, (check, mode, corner), path)
                match = re.match(r"WNS (-?[\d.]+) ps, TNS (-?[\d.]+) ps, (\d+) failing endpoints, worst at (\S+)", text)
                if not match:
                    fail(f"{path}: can't read '{text}'")
                timing[(check, mode, corner)] = (float(match.group(1)), int(match.group(3)), match.group(4), passed)
            across = [(float(re.match(r"(-?[\d.]+) ps", text).group(1)), key[0]) for key, (passed, text) in lines_found.items()
                      if key[0].startswith("hold_across_")]
            if len(across) != 8:
                fail(f"{path} has {len(across)} hold_across lines, expected 8")
            top_item = check_item(top_report, "slack", f"hold/{mode}/{corner}", arguments.top_report)
            slice_item = check_item(slice_report, "slack", f"hold/{mode}/{corner}", arguments.slice_report)
            top_slack = 1000 * float(re.match(r"(-?[\d.]+) ns", top_item["text"]).group(1))
            slice_slack = 1000 * float(re.match(r"(-?[\d.]+) ns", slice_item["text"]).group(1))
            wns, failing, worst, passed = timing[("hold", mode, corner)]
            hold_results.append((mode, corner, wns, failing, worst))
            rows.append([mode, corner, f"{wns:+.1f}", f"``{worst}``", failing, f"{min(across)[0]:+.1f}",
                         f"{top_slack:+.1f}", f"{slice_slack:+.1f}"])
    lines = list_table(f"Hold slack by mode and corner (ps), {run} and {arguments.slice_run}",
                       ["Mode", "Corner", "Flat, sign-off's extraction", "Worst end", "Failing ends",
                        "Worst across a slice's ports", "Top in sign-off (slice by its Liberty)", "Slice in its own sign-off"],
                       rows, [8, 8, 12, 28, 8, 12, 12, 12])
    tables.write("hold_slack.rst", lines)

    # Hold buffers and Vt mix
    def mix(layout):
        totals = {"cells": 0, "area": 0.0, "hold": 0, "hold_area": 0.0, "flavors": collections.Counter(),
                  "hold_masters": collections.Counter()}
        for name, (master, _, _, _) in layout["components"].items():
            if master not in sizes:
                fail(f"{layout['path']}: {master} has no LEF here")
            width, height, kind = sizes[master]
            if kind in ("BLOCK", "RING", "PAD") or re.match(r"^(TAPCELL|FILLER|DECAP)", master):
                continue
            area = width * height
            totals["cells"] += 1
            totals["area"] += area
            flavor = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
            if not flavor:
                fail(f"{layout['path']}: {master} has no Vt suffix")
            totals["flavors"][{"SL": "SLVT", "L": "LVT", "R": "RVT"}[flavor.group(1)]] += 1
            if re.match(r"^hold\d+$", name) and re.match(r"^(BUF|HB)", master):
                totals["hold"] += 1
                totals["hold_area"] += area
                totals["hold_masters"][re.match(r"^(HB|BUF)", master).group(1)] += 1
        if not totals["cells"]:
            fail(f"{layout['path']} has no standard cells")
        return totals

    top_mix = mix(top)
    slice_mix = mix(slice_layout)
    block_mix = {"cells": top_mix["cells"] + 8 * slice_mix["cells"], "area": top_mix["area"] + 8 * slice_mix["area"],
                 "hold": top_mix["hold"] + 8 * slice_mix["hold"],
                 "hold_area": top_mix["hold_area"] + 8 * slice_mix["hold_area"],
                 "flavors": top_mix["flavors"] + collections.Counter({k: 8 * v for k, v in slice_mix["flavors"].items()}),
                 "hold_masters": top_mix["hold_masters"] + collections.Counter({k: 8 * v for k, v in slice_mix["hold_masters"].items()})}
    rows = []
    mix_results = []
    for label, totals in ((f"Top ({run})", top_mix), (f"Slice ({arguments.slice_run})", slice_mix),
                          ("Block, top and eight slices", block_mix)):
        hold_share = 100 * totals["hold_area"] / totals["area"]
        slvt = 100 * totals["flavors"]["SLVT"] / totals["cells"]
        mix_results.append((label, hold_share, slvt))
        masters = ", ".join(f"{count:,} {kind}" for kind, count in sorted(totals["hold_masters"].items()))
        rows.append([label, f"{totals['cells']:,}", f"{totals['area']:,.1f}", f"{totals['hold']:,} ({masters})",
                     f"{totals['hold_area']:,.1f}", f"{hold_share:.2f}%", f"{slvt:.1f}%",
                     f"{100 * totals['flavors']['LVT'] / totals['cells']:.1f}%",
                     f"{100 * totals['flavors']['RVT'] / totals['cells']:.1f}%"])
    lines = list_table("Hold buffers and Vt mix from the final DEFs (cells without taps, fillers, decaps and macros)",
                       ["Level", "Cells", "Cell area (um2)", "Hold buffers", "Their area (um2)", "Share of cell area",
                        "SLVT", "LVT", "RVT"], rows, [20, 10, 10, 16, 10, 10, 8, 8, 8])
    lines.append(f"The limits are under {number(HOLD_SHARE_LIMIT)}% of cell area in hold buffers and at most "
                 f"{number(SLVT_SHARE_LIMIT)}% SLVT cells. A hold buffer is a BUF or HB cell that the repair named "
                 "``hold<N>``.")
    tables.write("hold_buffers.rst", lines)

    # Hold margins of the flows
    rows = []
    for path in arguments.margin_scripts:
        text = need_file(path).read_text().splitlines()
        settings = {}
        for settings_path in [path] + arguments.margin_settings:
            for line in need_file(settings_path).read_text().splitlines():
                match = re.match(r"^set (\w+) (\S+)$", line)
                if match:
                    settings.setdefault(match.group(1), match.group(2))
        label = ""
        for number_line, line in enumerate(text):
            if line.startswith("# ") and (number_line == 0 or not text[number_line - 1].strip()):
                label = line[2:]
            match = re.search(r"repair_(?:hold|timing -hold)\b.*-hold_margin (\S+)", line)
            if not match:
                continue
            margin = match.group(1)
            if margin.startswith("$"):
                if margin[1:] not in settings:
                    fail(f"{path}: {margin} is set in none of the files read")
                margin = settings[margin[1:]]
            rows.append([f"``{path}``", label, margin, "failing ends only" if "-hold_missed_only" in line else "every end"])
    if not rows:
        fail("no hold repair found in the flow scripts")
    tables.write("hold_margins.rst", list_table("Hold repair margins of the flow (ps)",
                                                ["Script", "Step", "Margin", "Ends"], rows, [30, 40, 10, 20]))

    # Power
    feeds = tomllib.loads(need_file(arguments.feeds).read_text())
    slice_feeds = tomllib.loads(need_file(arguments.slice_config).read_text())
    rows = []
    for label, layout, config, path, report, report_path in (
            ("Top", top, feeds, arguments.feeds, top_report, arguments.top_report),
            ("Slice", slice_layout, slice_feeds, arguments.slice_config, slice_report, arguments.slice_report)):
        sources = section(config, ["power", "sources"], path)
        notes = " ".join(section(report, ["checks", "ir", "notes"], report_path))
        for net in ("VDD", "VSS"):
            points = sources.get(net)
            if not points:
                fail(f"{path} gives no feed points for {net}")
            counted = re.search(rf"{net} at the (\d+) points", notes)
            if not counted or int(counted.group(1)) != len(points):
                fail(f"{path} gives {len(points)} {net} points, the sign-off run of {report_path} read "
                     f"{counted.group(1) if counted else 'none'}")
            layers = {layer for layer, _, _ in points}
            off = []
            for layer, x, y in points:
                on = any(s[0] == net and s[1] == layer and min(s[3], s[5]) - s[2] / 2 <= x <= max(s[3], s[5]) + s[2] / 2
                         and min(s[4], s[6]) - s[2] / 2 <= y <= max(s[4], s[6]) + s[2] / 2 for s in layout["stripes"])
                if not on:
                    off.append((layer, x, y))
            if off:
                fail(f"{len(off)} {net} feed points of {path} lie on no {net} strap of {layout['path']}, for example {off[0]}")
            xs = sorted({x for _, x, _ in points})
            ys = sorted({y for _, _, y in points})
            listed = arguments.feeds_label if path == arguments.feeds else f"``{path}``"
            rows.append([label, net, len(points), ", ".join(sorted(layers)), f"{xs[0]:.3f} to {xs[-1]:.3f}",
                         f"{ys[0]:.3f} to {ys[-1]:.3f}", listed])
    lines = list_table("Supply feed points, each on a strap of its net in the final DEF (um)",
                       ["Level", "Net", "Points", "Layer", "x", "y", "Listed in"], rows, [8, 8, 8, 8, 18, 18, 32])

    rows = []
    for label, layout in (("Top", top), ("Slice", slice_layout)):
        by_layer = collections.defaultdict(list)
        for net, layer, width, x1, y1, x2, y2 in layout["stripes"]:
            vertical = x1 == x2
            by_layer[(layer, net)].append((width, x1 if vertical else y1, "vertical" if vertical else "horizontal"))
        for (layer, net), stripes in sorted(by_layer.items(), key=lambda item: (int(item[0][0][1:]), item[0][1])):
            if net != "VDD":
                continue
            widths = {w for w, _, _ in stripes}
            directions = {d for _, _, d in stripes}
            centres = sorted({round(c, 3) for _, c, _ in stripes})
            steps = collections.Counter(round(b - a, 3) for a, b in zip(centres, centres[1:]))
            pitch = steps.most_common(1)[0][0] if steps else 0.0
            other = [s for s in by_layer.get((layer, "VSS"), [])]
            rows.append([label, layer, "/".join(sorted(directions)), ", ".join(f"{w:.3f}" for w in sorted(widths)),
                         f"{pitch:.3f}", f"{len(stripes)} and {len(other)}"])
    lines += list_table("Supply straps of each level from its final DEF (um; pitch between straps of one net)",
                        ["Level", "Layer", "Direction", "Width", "Pitch", "Straps, VDD and VSS"], rows,
                        [10, 10, 16, 12, 12, 20])

    rows = []
    drops = {}
    for label, report, path in (("Slice, from its M6 pins", slice_report, arguments.slice_report),
                                ("Top, from the M9 feed points to the slices' pins", top_report, arguments.top_report)):
        cells = [label, ""]
        worst = 0.0
        for net in ("VDD", "VSS"):
            text = check_item(report, "ir", f"drop/{net}", path)["text"]
            match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.*)$", text)
            if not match:
                fail(f"{path}: can't read '{text}'")
            worst = max(worst, float(match.group(1)))
            cells[1] = f"{number(float(match.group(2)))}%"
            cells.append(f"{float(match.group(1)):.2f}% ({match.group(3)} mV at {match.group(4)})")
        drops[label] = worst
        rows.append(cells)
    total = sum(drops.values())
    rows.append(["Both levels, worst of each", f"{number(IR_SHARE_LIMIT)}%", f"{total:.2f}%", ""])
    lines += list_table("Static IR drop in sign-off", ["Level", "Share of the limit", "VDD", "VSS"], rows, [34, 14, 26, 26])

    rows = []
    for label, report, path in ((f"Top ({run})", top_report, arguments.top_report),
                                (f"Slice ({arguments.slice_run})", slice_report, arguments.slice_report)):
        power = section(report, ["checks", "power", "figures"], path)
        value = lambda key: section(power, [key, "value"], path)
        text = check_item(report, "power", "total", path)["text"]
        rows.append([label, f"{value('power_mw'):.1f}", f"{value('internal_power_mw'):.1f}",
                     f"{value('switching_power_mw'):.1f}", f"{value('leakage_power_mw'):.2f}",
                     f"{value('macro_power_mw'):.1f}", text.split(" on the run ")[-1]])
    lines += list_table("Power of the workload run in sign-off (mW)",
                        ["Level", "Total", "Internal", "Switching", "Leakage", "Macros", "Run"], rows,
                        [18, 10, 10, 10, 10, 10, 32])
    notes = section(top_report, ["checks", "power", "notes"], arguments.top_report) + \
        section(slice_report, ["checks", "power", "notes"], arguments.slice_report)
    lines.append("Sign-off notes on these figures: " + "; ".join(dict.fromkeys(notes)) + ".")
    tables.write("power.rst", lines)

    # Scan chains
    lengths = {}
    inverters = {}
    for line in need_file(Path(arguments.chains) / "top_chains.f").read_text().split():
        match = re.match(r"^\+chain_(length|inverters)_(\d+)=(\d+)$", line)
        if not match:
            fail(f"top_chains.f: can't read {line}")
        (lengths if match.group(1) == "length" else inverters)[int(match.group(2))] = int(match.group(3))
    if sorted(lengths) != list(range(36)) or sorted(inverters) != list(range(36)):
        fail(f"top_chains.f gives {len(lengths)} chain lengths, expected 36")
    rows = []
    for lane in range(4):
        slice_lengths = {lengths[4 * k + lane] for k in range(8)}
        slice_parity = {(lengths[4 * k + lane] + inverters[4 * k + lane]) % 2 for k in range(8)}
        if len(slice_lengths) == 1 and len(slice_parity) == 1:
            rows.append([f"4k+{lane}, k = 0 to 7", f"``u_slice k``, its chain {lane}", f"{slice_lengths.pop():,}",
                         "inverted" if slice_parity.pop() else "true"])
        else:
            for k in range(8):
                chain = 4 * k + lane
                rows.append([str(chain), f"``u_slice{k}``, its chain {lane}", f"{lengths[chain]:,}",
                             "inverted" if (lengths[chain] + inverters[chain]) % 2 else "true"])
    for chain in range(32, 36):
        rows.append([str(chain), "top", f"{lengths[chain]:,}", "inverted" if (lengths[chain] + inverters[chain]) % 2 else "true"])
    rows.sort(key=lambda row: (row[1] == "top", row[0]))
    longest = max(lengths.values())
    lines = list_table(f"Scan chains of {run} with {arguments.slice_run}'s slice, traced on the final databases",
                       ["scan_in and scan_out bit", "Level", "Flops", "scan_out against scan_in"], rows, [24, 36, 16, 24])
    lines.append(f"The 36 chains hold {sum(lengths.values()):,} flops. The longest has {longest:,}, so one load "
                 f"at the 100 MHz shift clock takes {longest:,} cycles, {longest * 10 / 1000:.2f} us.")
    tables.write("scan_chains.rst", lines)

    # Slice budgets against the specification
    spec_rows = spec_budgets(need_file(arguments.spec).read_text())
    slice_config = tomllib.loads(need_file(arguments.slice_config).read_text())
    slice_limits = tomllib.loads(need_file(arguments.slice_limits).read_text())
    slice_ports = lef_pins(arguments.slice_lef)
    shift_period = None
    for clock in section(slice_limits, ["timing", "clock"], arguments.slice_limits):
        if clock.get("name") == "core_clk" and "shift" in clock.get("modes", []):
            shift_period = 1000 * clock["period_ns"]
    if shift_period is None:
        fail(f"{arguments.slice_limits} gives no core_clk period in shift")
    entries = section(slice_config, ["timing", "port"], arguments.slice_config)
    rows = []
    budget_results = []
    for names, direction, func_budget, shift_budget in spec_rows:
        key = "input" if direction == "in" else "output"
        matched = [port for port in slice_ports for name in names if fnmatch.fnmatchcase(re.sub(r"\[\d+\]$", "", port), name)]
        if not matched:
            fail(f"the specification's budget row {names} matches no pin of {arguments.slice_lef}")
        found = {}
        for mode in ("func", "shift"):
            values = set()
            for port in matched:
                value = None
                for entry in entries:
                    if mode in entry.get("modes", ["func", "shift"]) and fnmatch.fnmatchcase(re.sub(r"\[\d+\]$", "", port), entry["name"]):
                        if f"{key}_ns" in entry:
                            value = 1000 * entry[f"{key}_ns"][1]
                        elif f"{key}_pct" in entry:
                            value = entry[f"{key}_pct"][1] / 100 * (shift_period if mode == "shift" else 1176.0)
                if value is None:
                    fail(f"{arguments.slice_config} gives {port} no {mode} {key} budget")
                values.add(round(value, 1))
            if len(values) != 1:
                fail(f"{arguments.slice_config} gives the ports {names} {sorted(values)} in {mode}")
            found[mode] = values.pop()
        relaxed = found["func"] < func_budget or found["shift"] < shift_budget
        state = "relaxed" if relaxed else ("as specified" if found["func"] == func_budget and found["shift"] == shift_budget else "tighter")
        budget_results.append((", ".join(names), state))
        rows.append([", ".join(names), direction, number(func_budget), number(found["func"]), number(shift_budget),
                     number(found["shift"]), state])
    lines = list_table("Slice port budgets in the slice's sign-off configuration against the specification (ps)",
                       ["Ports", "Dir", "Specification, func", "Configuration, func", "Specification, shift",
                        "Configuration, shift", "Budget"], rows, [32, 6, 12, 12, 12, 12, 14])
    tables.write("slice_budgets.rst", lines)

    # Exit criteria
    rows = []

    def result(criterion, condition, passed, figure, source):
        rows.append([criterion, condition, figure, verdict(passed), source])
        return passed

    first_met = True
    flat = f"``make reports-signoff`` on {run}"
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            for check in ("setup", "hold"):
                wns, failing, worst, passed = timing[(check, mode, corner)]
                first_met &= result("1", f"flat {check}, {mode}, {corner}", wns >= 0,
                                    f"WNS {wns:+.1f} ps" + (f", {failing} failing, worst at ``{worst}``" if failing else ""), flat)
    for mode, corner, what, passed, figure in insertion_results:
        first_met &= result("1", f"{what}, {mode}, {corner}", passed, figure,
                            f"``make integration-tables`` (flat session) on {run}")
    slack_status = section(top_report, ["checks", "slack", "status"], arguments.top_report)
    first_met &= result("1", "sign-off slack of the top, both modes, three corners", slack_status == "pass", slack_status,
                        f"sign-off of {run}")
    slice_verdict = section(slice_report, ["verdict"], arguments.slice_report)
    first_met &= result("1", "slice signed off with its budgets", slice_verdict == "PASS", slice_verdict, arguments.slice_run)
    relaxed = [names for names, state in budget_results if state == "relaxed"]
    first_met &= result("1", "no slice budget relaxed against the specification", not relaxed,
                        f"{len(budget_results) - len(relaxed)} of {len(budget_results)} rows not relaxed", arguments.slice_run)

    second_met = True
    complete = all((level, corner) in arrival for level in SLICES for corner in ("SS", "FF"))
    second_met &= result("2", "arrival at each placement's clk pin and SRAM pins, SS and FF", complete,
                         f"{sum((l, c) in arrival for l in SLICES for c in ('SS', 'FF'))} of 16 rows", flat)
    for corner in ("SS", "FF"):
        passed, text = need_line(clock_lines[corner], ("skew_both_clocks", "", corner), reports / f"clocks_{corner}.txt")
        value = float(re.match(r"([\d.]+) ps", text).group(1))
        second_met &= result("2", f"skew of both clocks across both levels, func, {corner}", value <= SKEW_LIMIT,
                             f"{value:.1f} ps", flat)
    for mode, corner, wns, failing, worst in hold_results:
        second_met &= result("2", f"hold closed, {mode}, {corner}", wns >= 0,
                             f"WNS {wns:+.1f} ps" + (f" at ``{worst}``" if failing else ""), flat)
    for corner in ("SS", "FF"):
        placement_holds = [float(arrival[(level, corner)]["hold_slack"]) for level in SLICES]
        second_met &= result("2", f"hold at every placement's registers and SRAMs, {corner}", min(placement_holds) >= 0,
                             f"worst {min(placement_holds):+.1f} ps", flat)
    model = [(key, text) for corner in ("SS", "FF") for key, (passed, text) in clock_lines[corner].items()
             if not passed and re.match(r"^(slice_model|latency_|clk_transition_)", key[0])]
    # A model file without its keys leaves the placements unjudged rather than outside the model.
    unjudged = model and all(key[0] == "slice_model" and " gives no " in text for key, text in model)
    rows.append(["requirement 6", "slice latency model holds in every placement", "; ".join(
        f"{key[0]} {key[2]}: {text}" for key, text in model) or "inside the model",
                 "not judged" if unjudged else verdict(not model), flat])
    lines = list_table(f"Exit criteria 1 and 2 on {run}", ["Criterion", "Condition", "Figure", "Verdict", "Run"],
                       rows, [10, 30, 30, 8, 22])
    for criterion, met in (("1", first_met), ("2", second_met)):
        misses = [row for row in rows if row[0] == criterion and row[3] == "missed"]
        if met:
            lines.append(f"Exit criterion {criterion} is met on {run}.")
        else:
            lines.append(f"Exit criterion {criterion} is not met on {run}: "
                         + "; ".join(f"{row[1]} ({row[2]})" for row in misses) + ".")
        lines.append("")
    tables.write("exit_criteria.rst", lines)
    return tables


def spec_budgets(text):
    start = text.find(".. list-table:: Slice port budgets")
    if start < 0:
        fail("the specification has no table of slice port budgets")
    rows = []
    parts = text[start:].split("\n\n")
    if len(parts) < 2:
        fail("the specification's table of slice port budgets has no rows")
    items = re.split(r"\n?   \* - ", parts[1])[1:]
    for item in items[1:]:
        cells = [cell.strip() for cell in re.split(r"\n     - ", item)]
        if len(cells) != 5:
            fail(f"the specification's budget row {cells[0]!r} has {len(cells)} cells")
        names = [re.sub(r"\s*\(.*\)$", "", name).strip() for name in cells[0].replace("\n", " ").split(",")]
        names = [name for name in (re.sub(r"\s*\(.*", "", n) for n in names) if name]
        rows.append((names, cells[1], float(cells[2].replace(",", "")), float(cells[4].replace(",", ""))))
    if not rows:
        fail("the specification's table of slice port budgets has no rows")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True)
    parser.add_argument("--slice-run", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--slice-report", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--clock-rows", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--feeds", required=True)
    parser.add_argument("--feeds-label", help="how the tables name the feed points' file")
    parser.add_argument("--sdc", default="constraints/egress_merger.sdc")
    parser.add_argument("--spec", default="doc/specification.rst")
    parser.add_argument("--slice-config", default="signoff/link_slice.toml")
    parser.add_argument("--slice-limits", default="signoff/link_slice.limits.toml")
    parser.add_argument("--margin-scripts", nargs="+",
                        default=["flow/top/cts.tcl", "flow/top/route.tcl", "flow/top/eco.tcl",
                                 "flow/slice/cts.tcl", "flow/slice/route.tcl"])
    parser.add_argument("--margin-settings", nargs="+", default=["flow/slice/settings.tcl"])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if not arguments.feeds_label:
        arguments.feeds_label = f"``{arguments.feeds}``"

    try:
        tables = build(arguments)
    except Failure as failure:
        print(f"integration_tables: {failure}", file=sys.stderr)
        return 1

    # Written only once every table is built
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for name, text in tables.files.items():
        (out / name).write_text(text)
        print(f"integration_tables: wrote {out / name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
