import os
import re
import sys

import odb

PIN_GROUPS = [
    ["full_flag", "hit_valid", "hit_view"],
    ["bcast_"],
    ["fwr_"],
    ["clk_core", "rst_core_n", "clk_ring", "rst_ring_n"],
    ["res_"],
    ["ring_in_", "ring_out_", "slice_id"],
    ["scan_en", "test_mode", "scan_in", "scan_out"],
]
CLOCK_GROUP = 3
CHANNEL_RANGE = (8.0, 10.0)
UTILIZATION_TOLERANCE = 1.0      # points, at the floorplan
PLACED_UTILIZATION_MAX = 70.0    # points, after placement repair
ASPECT_TOLERANCE = 0.01
EDGE_TOLERANCE = 0.1             # um, for flush edges

failures = []


def fail(message):
    failures.append(message)


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
        included = re.match(r"\s*include\s+\$\(dir \$\(DESIGN_CONFIG\)\)(\S+)\s*$", line)
        if included:
            settings.update(read_settings(os.path.join(os.path.dirname(path), included.group(1))))
    return settings


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return [microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def is_macro(inst):
    return inst.getMaster().isBlock()


def is_filler(master):
    return master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or master.getName().startswith("DECAP")


def utilization(block, settings):
    """Cell area with taps over the row area, which is the core less macros and halos."""
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if is_macro(inst) or is_filler(master):
            continue
        cell_area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    row_area = 0.0
    for row in block.getRows():
        box = box_um(block, row.getBBox())
        row_area += (box[2] - box[0]) * (box[3] - box[1])
    return 100.0 * cell_area / row_area


def check_outline(block, settings):
    die = box_um(block, block.getDieArea())
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    target = float(settings["SLICE_ASPECT"])
    if abs(aspect - target) > ASPECT_TOLERANCE:
        fail(f"outline: aspect {aspect:.3f}, not {target}")
    return die


def check_macros(block, settings):
    core = box_um(block, block.getCoreArea())
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    banks = {}
    hit_list = None
    for inst in block.getInsts():
        if not is_macro(inst):
            continue
        name = inst.getName()
        box = box_um(block, inst.getBBox())
        orientation = inst.getOrient()
        if inst.getMaster().getName() == "fakeram7_64x256":
            hit_list = (name, box, orientation)
            continue
        match = re.search(r"u_feature_bank(\d)_(\d)", name)
        if not match:
            fail(f"macro: {name} is no feature bank")
            continue
        banks[(int(match.group(1)), int(match.group(2)))] = (name, box, orientation)

    if len(banks) != 8 or hit_list is None:
        fail(f"macro: {len(banks)} feature banks and {0 if hit_list is None else 1} hit-list")
        return

    # Row along the far edge, in four facing pairs that meet back to back
    for (bank, side), (name, box, orientation) in sorted(banks.items()):
        if abs(box[3] - core[3]) > EDGE_TOLERANCE:
            fail(f"macro: {name} top at {box[3]:.3f}, core top at {core[3]:.3f}")
        wanted = "MY" if side == 0 else "R0"
        if orientation != wanted:
            fail(f"macro: {name} is {orientation}, not {wanted}")
    if abs(banks[(0, 0)][1][0] - core[0]) > EDGE_TOLERANCE:
        fail("macro: the row does not start at the west core edge")
    for bank in range(4):
        channel = banks[(bank, 1)][1][0] - banks[(bank, 0)][1][2]
        if not CHANNEL_RANGE[0] - 0.001 <= channel <= CHANNEL_RANGE[1] + 0.001:
            fail(f"macro: bank {bank} channel {channel:.3f} um")
        if bank < 3:
            gap = banks[(bank + 1, 0)][1][0] - banks[(bank, 1)][1][2]
            if abs(gap) > 0.001:
                fail(f"macro: banks {bank} and {bank + 1} are {gap:.3f} um apart")

    # Hit-list at the west end of the logic band, pins facing east
    name, box, orientation = hit_list
    if orientation != "MY":
        fail(f"macro: {name} is {orientation}, not MY")
    if abs(box[0] - core[0]) > EDGE_TOLERANCE:
        fail(f"macro: {name} is not at the west core edge")
    if box[3] > banks[(0, 0)][1][1]:
        fail(f"macro: {name} reaches into the macro row")

    # Keep-outs: no standard cell inside a macro or its halo
    keepouts = []
    for name, box, orientation in list(banks.values()) + [hit_list]:
        keepouts.append((name, box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y))
    for inst in block.getInsts():
        if is_macro(inst) or not inst.isPlaced():
            continue
        box = box_um(block, inst.getBBox())
        for name, x0, y0, x1, y1 in keepouts:
            if box[0] < x1 - 0.001 and box[2] > x0 + 0.001 and box[1] < y1 - 0.001 and box[3] > y0 + 0.001:
                fail(f"keep-out: {inst.getName()} lies in the halo of {name}")
                break


def pin_group(name):
    for index, group in enumerate(PIN_GROUPS):
        for prefix in group:
            if name == prefix or name.startswith(prefix):
                return index
    return None


def check_pins(block, die):
    spans = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = list(bterm.getBPins())
        if not pins:
            fail(f"pin: {name} has no shape")
            continue
        for box in pins[0].getBoxes():
            layer = box.getTechLayer().getName()
            if layer != "M5":
                fail(f"pin: {name} on {layer}, not M5")
            if abs(microns(block, box.yMin()) - die[1]) > 0.001:
                fail(f"pin: {name} is not on the spine (bottom) edge")
            x = microns(block, (box.xMin() + box.xMax()) // 2)
        group = pin_group(name)
        if group is None:
            fail(f"pin: {name} belongs to no group")
            continue
        low, high = spans.get(group, (x, x))
        spans[group] = (min(low, x), max(high, x))
    for group in range(len(PIN_GROUPS) - 1):
        if group in spans and group + 1 in spans and spans[group][1] >= spans[group + 1][0]:
            fail(f"pin: group {PIN_GROUPS[group][0]} is not west of group {PIN_GROUPS[group + 1][0]}")
    centre = (die[0] + die[2]) / 2
    low, high = spans.get(CLOCK_GROUP, (0, 0))
    if not low - 5.0 <= centre <= high + 5.0:
        fail(f"pin: clocks and resets at {low:.1f} to {high:.1f} um, edge centre {centre:.1f} um")


def check_supply_pins(block, settings):
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        if net is None:
            fail(f"supply: no net {net_name}")
            continue
        layers = set()
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    layers.add(box.getTechLayer().getName())
        if layers != {settings["SLICE_SUPPLY_PIN_LAYER"]}:
            fail(f"supply: {net_name} pins on {sorted(layers)}")


def check_layers(settings):
    if settings.get("MIN_ROUTING_LAYER") != "M2" or settings.get("MAX_ROUTING_LAYER") != "M6":
        fail(f"layers: routing {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, not M2 to M6")


def is_repeater(inst):
    name = inst.getMaster().getName()
    return name.startswith(("BUF", "HB", "INV"))


def inverts(inst):
    return inst.getMaster().getName().startswith("INV")


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def downstream(net, inverted=False):
    """Sink pins and ports reached from a net through buffers and inverters."""
    reached = []
    if net is None:
        return reached
    for bterm in net.getBTerms():
        reached.append((bterm, inverted))
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if is_repeater(inst):
            reached += downstream(output_net(inst), inverted != inverts(inst))
        else:
            reached.append((iterm, inverted))
    return reached


def clock_port(net):
    """The port that a clock net comes from, through buffers, inverters and clock gates."""
    while net is not None:
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        if inst.getMaster().getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif is_repeater(inst):
            net = next((iterm.getNet() for iterm in inst.getITerms()
                        if iterm.isInputSignal()), None)
        else:
            return None
    return None


def check_scan(block):
    flops = {}
    plain = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("SDFH"):
            flops[inst.getName()] = inst
        elif master.startswith("DFF"):
            plain.append(inst.getName())
    for name in plain:
        if not re.search(r"reset_sync\.stage_1\b", name):
            fail(f"scan: {name} is not a scan flop")
    if len(plain) > 2:
        fail(f"scan: {len(plain)} plain flops, only the two reset synchronizer first stages may stay")

    # Every scan enable comes from scan_en, through buffers only
    enabled = set()
    for pin, inverted in downstream(block.findBTerm("scan_en").getNet()):
        if isinstance(pin, odb.dbITerm) and pin.getMTerm().getName() == "SE" and not inverted:
            enabled.add(pin.getInst().getName())
    for name in flops:
        if name not in enabled:
            fail(f"scan: {name} SE is not driven by scan_en")

    # Follow each chain from scan_in[k] to scan_out[k]
    on_chain = set()
    for chain in range(8):
        net = block.findBTerm(f"scan_in[{chain}]").getNet()
        length = 0
        ended = False
        while True:
            reached = downstream(net)
            followers = [pin.getInst() for pin, inverted in reached if isinstance(pin, odb.dbITerm)
                         and pin.getMTerm().getName() == "SI" and pin.getInst().getName() in flops]
            if len(followers) > 1:
                fail(f"scan: chain {chain} forks at net {net.getName()}")
                break
            if not followers:
                ended = any(isinstance(pin, odb.dbBTerm) and pin.getName() == f"scan_out[{chain}]"
                            for pin, inverted in reached)
                break
            inst = followers[0]
            if inst.getName() in on_chain:
                fail(f"scan: chain {chain} loops at {inst.getName()}")
                break
            on_chain.add(inst.getName())
            length += 1
            clock = clock_port(inst.findITerm("CLK").getNet())
            if clock != ("clk_ring" if chain == 7 else "clk_core"):
                fail(f"scan: {inst.getName()} on chain {chain} is clocked by {clock}")
            net = inst.findITerm("QN").getNet()
        if not ended:
            fail(f"scan: chain {chain} does not end on scan_out[{chain}]")
        print(f"scan chain {chain}: {length} flops")
    missing = len(flops) - len(on_chain)
    if missing:
        fail(f"scan: {missing} scan flops are on no chain")


def main():
    floorplan_path, placed_path, config_path = sys.argv[1:4]
    settings = read_settings(config_path)

    floorplan = load(floorplan_path)
    floorplan_utilization = utilization(floorplan, settings)
    target = 100.0 * float(settings["SLICE_UTILIZATION"])
    print(f"utilization at floorplan {floorplan_utilization:.1f}%, target {target:.1f}%")
    if abs(floorplan_utilization - target) > UTILIZATION_TOLERANCE:
        fail(f"utilization: {floorplan_utilization:.1f}% at the floorplan, target {target:.1f}%")

    placed = load(placed_path)
    placed_utilization = utilization(placed, settings)
    print(f"utilization after placement {placed_utilization:.1f}%")
    if placed_utilization > PLACED_UTILIZATION_MAX:
        fail(f"utilization: {placed_utilization:.1f}% after placement")

    die = check_outline(placed, settings)
    check_macros(placed, settings)
    check_pins(placed, die)
    check_supply_pins(placed, settings)
    check_layers(settings)
    check_scan(placed)

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"FLOORPLAN CHECK {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
