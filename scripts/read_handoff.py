"""Kerikeri hand-off view read-back"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb


def expand(name, low, high):
    step = 1 if high >= low else -1
    return [f"{name}[{bit}]" for bit in range(low, high + step, step)]


def lef_view(path, top):
    text = path.read_text()
    macro = re.search(rf"MACRO {re.escape(top)}\b(.*?)END {re.escape(top)}\b", text, re.S)
    if not macro:
        raise ValueError(f"{path}: no MACRO {top}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1))
    pins = {}
    for pin, body in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1\s", macro.group(1), re.S):
        use = re.search(r"USE\s+(\w+)", body)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        pins[pin.replace("\\", "")] = (use.group(1) if use else "SIGNAL", direction.group(1) if direction else "")
    return float(size.group(1)), float(size.group(2)), pins


def verilog_ports(path, top):
    text = path.read_text()
    module = re.search(rf"module\s+{re.escape(top)}\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not module:
        raise ValueError(f"{path}: no module {top}")
    ports = {}
    for direction, low_high, names in re.findall(r"\b(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", module.group(2)):
        for name in [n.strip() for n in names.split(",") if n.strip()]:
            if low_high:
                high, low = [int(v) for v in low_high.strip("[]").split(":")]
                for bit in expand(name, low, high):
                    ports[bit] = direction
            else:
                ports[name] = direction
    return ports


def liberty_pins(path, top):
    text = path.read_text()
    if not re.search(rf"cell\s*\(\s*\"?{re.escape(top)}\"?\s*\)", text):
        raise ValueError(f"{path}: no cell {top}")
    widths = {}
    for name, body in re.findall(r"type\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", text, re.S):
        fr = re.search(r"bit_from\s*:\s*(\d+)", body)
        to = re.search(r"bit_to\s*:\s*(\d+)", body)
        if fr and to:
            widths[name] = (int(fr.group(1)), int(to.group(1)))
    pins = {}
    for bus, bus_type in re.findall(r"bus\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{\s*bus_type\s*:\s*\"?(\w+)\"?", text):
        low, high = widths[bus_type]
        for bit in expand(bus, low, high):
            pins[bit] = "bus"
    for name in re.findall(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", text):
        if "[" in name or not any(key.startswith(name + "[") for key in pins):
            pins[name] = "pin"
    return pins


def spef_view(path):
    design = None
    nets = 0
    ports = set()
    in_ports = False
    names = {}
    with path.open() as spef:
        for line in spef:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*NAME_MAP"):
                in_ports = False
            elif line.startswith("*PORTS"):
                in_ports = True
            elif line.startswith("*D_NET"):
                in_ports = False
                nets += 1
            elif in_ports and line.startswith("*") and line.strip():
                ports.add(line.split()[0])
            elif re.match(r"\*\d+ ", line):
                key, value = line.split(None, 1)
                names[key] = value.strip()
    ports = {names.get(port, port).replace("\\", "") for port in ports}
    return design, nets, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", type=Path, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="the final database's DEF")
    args = parser.parse_args()
    failures = []

    def check(ok, message):
        print(("PASS " if ok else "FAIL ") + message)
        if not ok:
            failures.append(message)

    # Read the abstract
    lef = args.dir / f"{args.top}.lef"
    width, height, lef_pins = lef_view(lef, args.top)
    with args.def_file.open() as def_file:
        head = def_file.read(200000)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", head).group(1))
    corners = [float(v) / units for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)", head).groups()]
    die_width, die_height = corners[2] - corners[0], corners[3] - corners[1]
    check(abs(width - die_width) < 0.01 and abs(height - die_height) < 0.01,
          f"LEF outline {width} x {height} um against the die {die_width} x {die_height} um")
    signal_pins = {pin: direction for pin, (use, direction) in lef_pins.items() if use not in ("POWER", "GROUND")}
    supply_pins = sorted(pin for pin, (use, _) in lef_pins.items() if use in ("POWER", "GROUND"))
    print(f"LEF: {len(signal_pins)} signal pins, supply pins {' '.join(supply_pins) or 'none'}")

    # Read the layout
    layout = kdb.Layout()
    layout.read(str(args.dir / f"{args.top}.gds"))
    cell = layout.cell(args.top)
    check(cell is not None, f"GDS holds the top cell {args.top}")
    if cell is not None:
        box = cell.dbbox()
        check(abs(box.width() - die_width) < 1.0 and abs(box.height() - die_height) < 1.0,
              f"GDS top cell box {box.width():.2f} x {box.height():.2f} um at ({box.left:.2f}, {box.bottom:.2f})")
        labels = set()
        for layer in layout.layer_indexes():
            shapes = cell.begin_shapes_rec(layer)
            while not shapes.at_end():
                shape = shapes.shape()
                if shape.is_text():
                    labels.add(shape.text_string)
                shapes.next()
        missing = sorted(set(signal_pins) - labels)
        check(not missing, f"GDS labels for every LEF signal pin ({len(missing)} missing{': ' + ' '.join(missing[:8]) if missing else ''})")

    # Read the netlist
    ports = verilog_ports(args.dir / f"{args.top}.v", args.top)
    check(set(ports) == set(signal_pins),
          f"netlist ports ({len(ports)}) equal the LEF signal pins ({len(signal_pins)}); "
          f"only in netlist {sorted(set(ports) - set(signal_pins))[:6]}, only in LEF {sorted(set(signal_pins) - set(ports))[:6]}")
    mismatched = [port for port, direction in ports.items()
                  if port in signal_pins and signal_pins[port].lower() not in (direction, "inout")]
    check(not mismatched, f"port directions agree between netlist and LEF ({len(mismatched)} differ)")

    # Read the timing models and parasitics of each corner
    for corner in ("slow", "typ", "fast"):
        pins = liberty_pins(args.dir / f"{args.top}.{corner}.lib", args.top)
        data_pins = {pin for pin in pins if pin in ports}
        check(data_pins == set(ports),
              f"Liberty {corner}: {len(pins)} pins, every netlist port present ({len(set(ports) - data_pins)} missing)")
        design, nets, spef_ports = spef_view(args.dir / f"{args.top}.{corner}.spef")
        check(design == args.top and nets > 0,
              f"SPEF {corner}: design {design}, {nets} nets, {len(spef_ports)} ports")

    if failures:
        print(f"read-back: {len(failures)} failed")
        return 1
    print("read-back: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
