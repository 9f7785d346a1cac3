import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

import odb

SLICE_UTILIZATION_PCT = 51.0       # at the floorplan, base netlist
UTILIZATION_TOLERANCE = 1.0        # points
ROUTED_UTILIZATION_MAX = 70.0      # routability ceiling, as after placement
SLVT_SHARE_MAX = 28.0              # percent of cells, each level and the unit
CHANNEL_MAX = 12.0                 # um, between slices in a row
TOP_LAYER = {"slice": "M6", "top": "M7"}
IR_SUM_MAX = 3.0                   # percent of the supply, per rail
SKEW_SHARE = 0.05                  # of the period, or the floor below
SKEW_FLOOR_PS = 30.0
SLICES = 6

results = []


def report(name, figure, bar, passed):
    results.append(passed)
    print(f"{name:34s} {figure:>16s}   {bar:24s} {'PASS' if passed else 'FAIL'}")


def unread(name, reason):
    results.append(False)
    print(f"{name:34s} {'-':>16s}   {reason:24s} FAIL")


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def is_filler(master):
    return master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or master.getName().startswith(("DECAP", "FILLER"))


def is_tap(master):
    return master.getType() in ("CORE_WELLTAP", "ENDCAP") or master.getName().startswith("TAPCELL")


# UTILIZATION
def utilization(block):
    """Cell area with taps over the row area, which is the core less macros and halos."""
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_filler(master):
            continue
        cell_area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    row_area = 0.0
    for row in block.getRows():
        box = row.getBBox()
        row_area += microns(block, box.dx()) * microns(block, box.dy())
    return 100.0 * cell_area / row_area


def check_utilization(floorplan, routed):
    if floorplan is None:
        unread("slice utilization at floorplan", "no floorplan database")
    else:
        value = utilization(floorplan)
        report("slice utilization at floorplan", f"{value:.1f}%",
               f"{SLICE_UTILIZATION_PCT:.0f} +- {UTILIZATION_TOLERANCE:.0f}%",
               abs(value - SLICE_UTILIZATION_PCT) <= UTILIZATION_TOLERANCE)
    if routed is None:
        unread("slice utilization routed", "no routed database")
    else:
        value = utilization(routed)
        report("slice utilization routed", f"{value:.1f}%", f"<= {ROUTED_UTILIZATION_MAX:.0f}%",
               value <= ROUTED_UTILIZATION_MAX)


# THRESHOLD VOLTAGE MIX
def vt_counts(block):
    slvt = 0
    total = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_filler(master) or is_tap(master):
            continue
        total += 1
        if master.getName().endswith("_SL"):
            slvt += 1
    return slvt, total


def check_vt(slice_block, top_block):
    counts = {}
    for level, block in (("slice", slice_block), ("top", top_block)):
        if block is None:
            unread(f"SLVT share, {level}", "no routed database")
            continue
        slvt, total = vt_counts(block)
        if total == 0:
            unread(f"SLVT share, {level}", "no cells")
            continue
        counts[level] = (slvt, total)
        share = 100.0 * slvt / total
        report(f"SLVT share, {level}", f"{share:.1f}% of {total}", f"<= {SLVT_SHARE_MAX:.0f}%",
               share <= SLVT_SHARE_MAX)
    if len(counts) == 2:
        slvt = SLICES * counts["slice"][0] + counts["top"][0]
        total = SLICES * counts["slice"][1] + counts["top"][1]
        share = 100.0 * slvt / total
        report("SLVT share, unit", f"{share:.1f}% of {total}", f"<= {SLVT_SHARE_MAX:.0f}%",
               share <= SLVT_SHARE_MAX)
    else:
        unread("SLVT share, unit", "a level is missing")


# TOP CHANNELS
def check_channels(top_block):
    if top_block is None:
        unread("top channel width", "no routed database")
        return
    boxes = []
    for inst in top_block.getInsts():
        if inst.getMaster().getName() == "vpp_slice":
            box = inst.getBBox()
            boxes.append([microns(top_block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())])
    rows = {}
    for box in boxes:
        rows.setdefault(round(box[1], 3), []).append(box)
    if len(boxes) != SLICES or sorted(len(row) for row in rows.values()) != [3, 3]:
        unread("top channel width", f"{len(boxes)} slices in {len(rows)} rows")
        return
    widths = []
    for row in rows.values():
        row.sort()
        widths += [right[0] - left[2] for left, right in zip(row, row[1:])]
    text = " ".join(f"{width:.2f}" for width in widths)
    report("top channel width", f"{max(widths):.2f} um", f"<= {CHANNEL_MAX:.0f} um ({text})",
           0.0 < min(widths) and max(widths) <= CHANNEL_MAX)


# ROUTING LAYERS
def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else None


def via_top(via):
    layer = via.getTopLayer() if via is not None else None
    return layer.getName() if layer is not None else None


def wire_layers(net):
    """Layers of the routed wire and its vias."""
    layers = set()
    wire = net.getWire()
    if wire is None:
        return layers
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    segment_codes = (decoder.PATH, decoder.JUNCTION, decoder.SHORT, decoder.VWIRE, decoder.RECT)
    while True:
        code = decoder.next()
        if code == decoder.END_DECODE:
            break
        if code in segment_codes:
            layer = decoder.getLayer()
            if layer is not None:
                layers.add(layer.getName())
        elif code == decoder.TECH_VIA:
            layers.add(via_top(decoder.getTechVia()))
        elif code == decoder.VIA:
            layers.add(via_top(decoder.getVia()))
    return layers


def pin_layers(block, supply):
    layers = set()
    for bterm in block.getBTerms():
        if (bterm.getSigType() in ("POWER", "GROUND")) != supply:
            continue
        for pin in bterm.getBPins():
            layers.update(box.getTechLayer().getName() for box in pin.getBoxes())
    return layers


def special_layers(net):
    layers = set()
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                layers.add(via_top(box.getTechVia() or box.getBlockVia()))
            else:
                layers.add(box.getTechLayer().getName())
    return layers


def check_layers(level, block):
    name = f"routing layers, {level}"
    if block is None:
        unread(name, "no routed database")
        return
    signal = pin_layers(block, False)
    supply = pin_layers(block, True)
    routed = 0
    for net in block.getNets():
        layers = wire_layers(net)
        if layers:
            routed += 1
        signal |= layers
        supply |= special_layers(net)
    if routed == 0:
        unread(name, "no routed signal net")
        return
    numbers = {kind: [layer_number(layer) for layer in layers] for kind, layers in (("signal", signal), ("supply", supply))}
    if any(None in values or not values for values in numbers.values()):
        unread(name, f"layers {sorted(signal | supply, key=str)}")
        return
    text = ", ".join(f"{kind} M{min(values)}..M{max(values)}" for kind, values in numbers.items())
    highest = max(max(values) for values in numbers.values())
    report(name, text, f"M1..{TOP_LAYER[level]}", highest <= layer_number(TOP_LAYER[level]))


# IR DROP
def rail_drops(run):
    """Static drop in percent of the supply for each rail of one level's sign-off run."""
    path = run / "report.json"
    if path.exists():
        data = json.loads(path.read_text())
        ir = data.get("checks", {}).get("ir")
        if ir is None or "ir" in data.get("not_run", []):
            return None, f"no ir check in {path}"
        figures = dict(data.get("figures", {}))
        figures.update(ir.get("figures", {}))
        rails = {match.group(1) or match.group(2): float(value) for key, value in figures.items()
                 if (match := re.fullmatch(r"ir_drop_(\w+)_pct|ir_drop_pct_(\w+)", key))}
        if rails:
            return rails, "per rail figures"
        for item in ir.get("items", []):
            match = re.match(r"\s*([0-9.]+)\s*%", item.get("text", ""))
            if match:
                rails[item["name"].split("/")[-1]] = float(match.group(1))
        if rails:
            return rails, "per rail items"
        if "ir_drop_pct" in figures:
            # The worst rail stands in for every rail.
            return {"*": float(figures["ir_drop_pct"])}, "worst rail figure"
    rails = {}
    for table in sorted((run / "ir").glob("*.voltage.csv")):
        with open(table) as handle:
            rows = list(csv.DictReader(handle))
        column = next((key for key in (rows[0] if rows else {}) if "volt" in key.lower()), None)
        if column is None:
            continue
        volts = [float(row[column]) for row in rows]
        rails[table.name.split(".")[0]] = (min(volts), max(volts))
    supply = max((high for low, high in rails.values()), default=0.0)
    if not rails or supply <= 0.0:
        return None, f"no ir figures under {run}"
    return {net: 100.0 * (high - low) / supply for net, (low, high) in rails.items()}, "ir folder"


def check_ir(slice_run, top_run):
    if slice_run is None or top_run is None:
        unread("IR drop, slice plus top", "no sign-off run given")
        return
    slice_rails, slice_source = rail_drops(slice_run)
    top_rails, top_source = rail_drops(top_run)
    if slice_rails is None or top_rails is None:
        unread("IR drop, slice plus top", slice_source if slice_rails is None else top_source)
        return
    names = sorted((set(slice_rails) | set(top_rails)) - {"*"}) or ["*"]
    for name in names:
        slice_drop = slice_rails.get(name, slice_rails.get("*"))
        top_drop = top_rails.get(name, top_rails.get("*"))
        label = f"IR drop {name if name != '*' else 'worst rail'}, slice plus top"
        if slice_drop is None or top_drop is None:
            unread(label, "rail missing at a level")
            continue
        total = slice_drop + top_drop
        report(label, f"{slice_drop:.2f}+{top_drop:.2f}%", f"<= {IR_SUM_MAX:.0f}%", total <= IR_SUM_MAX)


# CLOCK ARRIVAL AT PORT REGISTERS
def periods(limits_path):
    limits = tomllib.loads(Path(limits_path).read_text())
    found = {}
    for clock in limits.get("timing", {}).get("clock", []):
        names = clock["name"] if isinstance(clock["name"], list) else [clock["name"]]
        if "func" in clock.get("modes", ["func"]) and "period_ns" in clock:
            for name in names:
                found.setdefault(name, clock["period_ns"])
    return found


def check_arrival(flat, limits_path):
    if flat is None:
        unread("port register skew", "no flat timing run given")
        return
    period_ns = periods(limits_path)
    for corner in ("SS", "FF"):
        table = flat / "func" / corner / "port_registers.tsv"
        if not table.exists():
            unread(f"port register skew {corner}", f"no {table}")
            continue
        arrivals = {}
        with open(table) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                level = "top" if row["level"] == "top" else "slice"
                arrivals.setdefault(row["clock"], {}).setdefault(level, []).append(1000.0 * float(row["arrival_ns"]))
        for clock in sorted(period_ns):
            levels = arrivals.get(clock, {})
            if not levels.get("top") or not levels.get("slice"):
                unread(f"{clock} port registers {corner}", "a level has none")
                continue
            allowed = max(SKEW_SHARE * 1000.0 * period_ns[clock], SKEW_FLOOR_PS)
            top_mean = sum(levels["top"]) / len(levels["top"])
            slice_mean = sum(levels["slice"]) / len(levels["slice"])
            every = levels["top"] + levels["slice"]
            mean = sum(every) / len(every)
            spread = max(abs(value - mean) for value in every)
            report(f"{clock} insertion {corner}, top/slice", f"{top_mean:.0f}/{slice_mean:.0f} ps",
                   f"apart <= {allowed:.0f} ps", abs(top_mean - slice_mean) <= allowed)
            report(f"{clock} port skew {corner}, both levels", f"{spread:.1f} ps",
                   f"<= {allowed:.0f} ps of mean", spread <= allowed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-floorplan", type=Path)
    parser.add_argument("--slice", type=Path)
    parser.add_argument("--top", type=Path)
    parser.add_argument("--slice-run", type=Path)
    parser.add_argument("--top-run", type=Path)
    parser.add_argument("--flat", type=Path)
    parser.add_argument("--limits", type=Path, default=Path("signoff/vpp_top.limits.toml"))
    arguments = parser.parse_args()

    def database(path):
        if path is None:
            return None
        if not path.exists():
            print(f"missing {path}")
            return None
        return load(path)

    slice_floorplan = database(arguments.slice_floorplan)
    slice_block = database(arguments.slice)
    top_block = database(arguments.top)

    check_utilization(slice_floorplan, slice_block)
    check_vt(slice_block, top_block)
    check_channels(top_block)
    check_layers("slice", slice_block)
    check_layers("top", top_block)
    check_ir(arguments.slice_run, arguments.top_run)
    check_arrival(arguments.flat, arguments.limits)

    passed = all(results) and bool(results)
    print(f"TARGETS {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


main()
