import itertools
import os
import re
import sys

import odb

ASPECT = 1.3
ASPECT_TOLERANCE = 0.01
KEEPOUT_UM = 180.0
KEEPOUT_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
FORBIDDEN_LAYERS = ["TopVia2", "TopMetal2"]
SIGNAL_LAYERS = ("Metal2", "Metal5")
ROUTE_TOP_LAYER = "TopMetal1"
HALO_UM = 20.0
CHANNEL_UM = 80.0
UTILIZATION_PCT = 53
UTILIZATION_TOLERANCE_PCT = 2.0
GRID_UM = 0.005
INPUT_MASTER = "RM_IHPSG13_1P_256x48_c2_bm_bist"
SURVIVOR_MASTER = "RM_IHPSG13_1P_256x64_c2_bm_bist"
SURVIVOR_FIELDS = ["point", "pred", "margin"]

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def listed(items):
    return f": {', '.join(items[:5])}" if items else ""


def overlaps(box, x0, y0, x1, y1):
    return box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0


def find_macro(block, master, pattern):
    regex = re.compile(pattern)
    found = [inst for inst in block.getInsts()
             if inst.getMaster().getName() == master and regex.search(inst.getName())]
    if len(found) != 1:
        raise RuntimeError(f"expected one {master} matching {pattern}, found {len(found)}")
    return found[0]


def pin_side(inst):
    # the edge that holds a placed macro's signal pins
    box = inst.getBBox()
    middle = (box.yMin() + box.yMax()) / 2
    ys = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        for _, rect in iterm.getGeometries():
            ys.append((rect.yMin() + rect.yMax()) / 2)
    if not ys:
        return "none"
    if all(y < middle for y in ys):
        return "bottom"
    if all(y > middle for y in ys):
        return "top"
    return "mixed"


def via_layers(via):
    names = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
    for box in via.getBoxes():
        if box.getTechLayer() is not None:
            names.add(box.getTechLayer().getName())
    return names


def box_layers(box):
    # layers of a wire, strap or via box, cuts included
    if not box.isVia():
        return {box.getTechLayer().getName()}
    via = box.getTechVia()
    if via is None:
        via = box.getBlockVia()
    return via_layers(via)


def wire_boxes(wire):
    # every segment and via of a routed net, as (layer names, box)
    path_iterator = odb.dbWirePathItr()
    path_iterator.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while path_iterator.getNextPath(path):
        while path_iterator.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia()
                if via is None:
                    via = box.getVia()
                yield via_layers(via), box
            else:
                yield {box.getTechLayer().getName()}, box


def guide_boxes(net):
    for guide in net.getGuides():
        layers = {guide.getLayer().getName()}
        if guide.getViaLayer() is not None:
            layers.add(guide.getViaLayer().getName())
        yield layers, guide.getBox()


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip('"')
    return settings


def main():
    if len(sys.argv) < 2:
        raise RuntimeError("usage: openroad -python -exit check_floorplan.py DB [SETTINGS]")
    database_path = sys.argv[1]
    settings_path = sys.argv[2] if len(sys.argv) > 2 else "flow/settings.tcl"

    if not os.path.isfile(database_path):
        raise RuntimeError(f"no database at {database_path}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, database_path) is None:
        raise RuntimeError(f"cannot read {database_path}")
    block = database.getChip().getBlock()
    dbu = database.getTech().getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()

    # outline
    aspect = die.dx() / die.dy()
    check(abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE,
          f"outline {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um, aspect {aspect:.4f} (target {ASPECT})")

    # utilization
    cell_area = 0
    macro_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macro_area += area
        elif not master.isFiller():
            cell_area += area
    core_area = core.dx() * core.dy()
    utilization = 100.0 * (cell_area + macro_area) / core_area
    print(f"note  utilization {utilization:.1f}% (cells {cell_area / dbu**2:.0f} um2,"
          f" macros {macro_area / dbu**2:.0f} um2, core {core_area / dbu**2:.0f} um2)")

    # routed databases get the outline's utilization and their routing checked too
    wired = sum(1 for net in block.getNets() if net.getWire() is not None)
    guided = sum(1 for net in block.getNets() if net.getGuides())
    routed = wired > 0 or guided > 0
    if routed:
        print(f"note  routed: {wired} nets with wires, {guided} with guides")
        check(abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
              f"utilization {utilization:.1f}% within {UTILIZATION_TOLERANCE_PCT} points of {UTILIZATION_PCT}%")

    # keep-out
    keepout = (die.xMax() - KEEPOUT_UM * dbu, die.yMax() - KEEPOUT_UM * dbu, die.xMax(), die.yMax())
    inside_core = (max(keepout[0], core.xMin()), max(keepout[1], core.yMin()),
                   min(keepout[2], core.xMax()), min(keepout[3], core.yMax()))
    covered = any(not blockage.isSoft()
                  and blockage.getBBox().xMin() <= inside_core[0] and blockage.getBBox().yMin() <= inside_core[1]
                  and blockage.getBBox().xMax() >= inside_core[2] and blockage.getBBox().yMax() >= inside_core[3]
                  for blockage in block.getBlockages())
    check(covered, "keep-out has a hard placement blockage")
    for layer in KEEPOUT_LAYERS:
        covered = any(obstruction.getBBox().getTechLayer().getName() == layer
                      and obstruction.getBBox().xMin() <= keepout[0] and obstruction.getBBox().yMin() <= keepout[1]
                      and obstruction.getBBox().xMax() >= keepout[2] and obstruction.getBBox().yMax() >= keepout[3]
                      for obstruction in block.getObstructions())
        check(covered, f"keep-out has a routing obstruction on {layer}")
    intruders = [inst.getName() for inst in block.getInsts() if overlaps(inst.getBBox(), *keepout)]
    check(not intruders, f"no cell in the keep-out{listed(intruders)}")
    rows = [row.getName() for row in block.getRows() if overlaps(row.getBBox(), *keepout)]
    check(not rows, f"no row in the keep-out{listed(rows)}")
    pins = [bterm.getName() for bterm in block.getBTerms() for bpin in bterm.getBPins()
            for box in bpin.getBoxes() if overlaps(box, *keepout)]
    check(not pins, f"no pin in the keep-out{listed(pins)}")
    shapes = []
    forbidden = []
    tech = database.getTech()
    top_signal_level = tech.findLayer(ROUTE_TOP_LAYER).getRoutingLevel()
    too_high = []
    for net in block.getNets():
        signal = net.getSigType() not in ("POWER", "GROUND")
        for swire in net.getSWires():
            for box in swire.getWires():
                layers = box_layers(box)
                if overlaps(box, *keepout):
                    shapes.append(f"{net.getName()} {sorted(layers)}")
                if layers & set(FORBIDDEN_LAYERS):
                    forbidden.append(f"{net.getName()} {sorted(layers)}")
        # the wire iterator hands back one shape object for every segment, so each is judged as it comes
        wire = net.getWire()
        routing = wire_boxes(wire) if wire is not None else iter(())
        if routed:
            routing = itertools.chain(routing, guide_boxes(net))
        for layers, box in routing:
            if overlaps(box, *keepout):
                shapes.append(f"{net.getName()} {sorted(layers)}")
            if layers & set(FORBIDDEN_LAYERS):
                forbidden.append(f"{net.getName()} {sorted(layers)}")
            if signal and any(tech.findLayer(layer).getRoutingLevel() > top_signal_level for layer in layers):
                too_high.append(f"{net.getName()} {sorted(layers)}")
    check(not shapes, f"no strap, wire or guide in the keep-out{listed(shapes)}" if routed
          else f"no strap or wire in the keep-out{listed(shapes)}")
    if routed:
        check(not too_high, f"no signal routing above {ROUTE_TOP_LAYER}{listed(too_high)}")

    # nothing on TopMetal2
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() in FORBIDDEN_LAYERS:
                    forbidden.append(f"pin {bterm.getName()}")
    for obstruction in block.getObstructions():
        if obstruction.getBBox().getTechLayer().getName() in FORBIDDEN_LAYERS:
            forbidden.append("obstruction")
    if routed:
        # pins and obstructions of every placed master
        for master in {inst.getMaster().getName(): inst.getMaster() for inst in block.getInsts()}.values():
            boxes = [box for mterm in master.getMTerms() for mpin in mterm.getMPins() for box in mpin.getGeometry()]
            boxes.extend(master.getObstructions())
            if any(box.getTechLayer() is not None and box.getTechLayer().getName() in FORBIDDEN_LAYERS
                   for box in boxes):
                forbidden.append(f"master {master.getName()}")
    check(not forbidden, f"no shape on TopMetal2{listed(forbidden)}")

    # macros: legal, on the grid, and clear of cells by the halo
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check(len(macros) == 8, f"eight SRAMs ({len(macros)} found)")
    grid = round(GRID_UM * dbu)
    illegal = []
    for macro in macros:
        box = macro.getBBox()
        if not (macro.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
                and box.xMin() >= core.xMin() and box.yMin() >= core.yMin()
                and box.xMax() <= core.xMax() and box.yMax() <= core.yMax()
                and box.xMin() % grid == 0 and box.yMin() % grid == 0):
            illegal.append(macro.getName())
    check(not illegal, f"SRAMs fixed, in the core and on the {GRID_UM} um grid{listed(illegal)}")
    overlapping = [f"{first.getName()} {second.getName()}"
                   for index, first in enumerate(macros) for second in macros[index + 1:]
                   if overlaps(first.getBBox(), second.getBBox().xMin(), second.getBBox().yMin(),
                               second.getBBox().xMax(), second.getBBox().yMax())]
    check(not overlapping, f"SRAMs clear of each other{listed(overlapping)}")
    halo = HALO_UM * dbu
    crowding = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        for macro in macros:
            around = macro.getBBox()
            if overlaps(box, around.xMin() - halo, around.yMin() - halo, around.xMax() + halo, around.yMax() + halo):
                crowding.append(inst.getName())
    check(not crowding, f"no cell within {HALO_UM} um of an SRAM{listed(crowding)}")

    # facing pairs
    def pair(master, upper_pattern, lower_pattern, label):
        upper = find_macro(block, master, upper_pattern)
        lower = find_macro(block, master, lower_pattern)
        channel = upper.getBBox().yMin() - lower.getBBox().yMax()
        check(upper.getOrient() == "R0" and lower.getOrient() == "MX",
              f"{label}: upper {upper.getOrient()}, lower {lower.getOrient()} (R0 over MX)")
        check(pin_side(upper) == "bottom" and pin_side(lower) == "top",
              f"{label}: pins face the channel (upper {pin_side(upper)}, lower {pin_side(lower)})")
        check(upper.getBBox().xMin() == lower.getBBox().xMin(), f"{label}: aligned in x")
        check(channel >= CHANNEL_UM * dbu, f"{label}: channel {channel / dbu:.2f} um (at least {CHANNEL_UM})")
        return upper, lower

    input_upper, input_lower = pair(INPUT_MASTER, r"u_input_buffer\W.*u_buffer_a\W",
                                    r"u_input_buffer\W.*u_buffer_b\W", "input buffer A over B")
    check(input_upper.getBBox().xMin() == core.xMin(), "input pair flush to the west core edge")
    survivor_pairs = {}
    for field in SURVIVOR_FIELDS:
        survivor_pairs[field] = pair(SURVIVOR_MASTER, rf"u_survivor_store\W.*u_{field}_bank0\W",
                                     rf"u_survivor_store\W.*u_{field}_bank1\W", f"{field} bank 0 over bank 1")
        check(survivor_pairs[field][0].getBBox().xMax() == core.xMax(), f"{field} pair flush to the east core edge")
    for above, below in zip(SURVIVOR_FIELDS, SURVIVOR_FIELDS[1:]):
        check(survivor_pairs[above][1].getBBox().yMin() > survivor_pairs[below][0].getBBox().yMax(),
              f"{above} pair above {below} pair")
    check(survivor_pairs["point"][0].getBBox().yMax() <= keepout[1], "survivor column below the keep-out")

    # pin sides
    input_channel = (input_lower.getBBox().yMax(), input_upper.getBBox().yMin())
    pred_channel = (survivor_pairs["pred"][1].getBBox().yMax(), survivor_pairs["pred"][0].getBBox().yMin())
    south_centre = ["core_clk", "core_rst_n", "fabric_clk", "fabric_rst_n"]
    misplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes or bterm.getFirstPinPlacementStatus() == "NONE":
            misplaced.append(f"{name} unplaced")
            continue
        for box in boxes:
            y_middle = (box.yMin() + box.yMax()) / 2
            x_middle = (box.xMin() + box.xMax()) / 2
            west = box.xMin() == die.xMin()
            east = box.xMax() == die.xMax()
            south = box.yMin() == die.yMin()
            if name.startswith("s_axis_"):
                good = west and input_channel[0] <= y_middle <= input_channel[1]
            elif name.startswith("m_axis_"):
                good = east and pred_channel[0] <= y_middle <= pred_channel[1]
            elif name.startswith("ahb_"):
                good = south and x_middle < die.xMax() / 2
            elif name in south_centre:
                good = south and abs(x_middle - die.xMax() / 2) <= 0.1 * die.dx()
            elif name.startswith("scan_"):
                good = south
            else:
                good = False
            if not good:
                misplaced.append(f"{name} ({x_middle / dbu:.1f}, {y_middle / dbu:.1f})")
    check(not misplaced, f"pins on their edges{listed(misplaced)}")

    # settings
    settings = read_settings(settings_path)
    check((settings.get("min_routing_layer"), settings.get("max_routing_layer")) == SIGNAL_LAYERS,
          f"signal routing layers {settings.get('min_routing_layer')}..{settings.get('max_routing_layer')}"
          f" in the settings (target {SIGNAL_LAYERS[0]}..{SIGNAL_LAYERS[1]})")
    target = settings.get("target_utilization_pct")
    check(target is not None and target in ("", str(UTILIZATION_PCT)),
          f"outline sized for {target or 'the fixed core'} (target {UTILIZATION_PCT}% once sized)")
    keepout_setting = settings.get("keepout_size")
    check(keepout_setting is not None and float(keepout_setting) >= KEEPOUT_UM,
          f"keep-out of {keepout_setting} um in the settings")

    if failures:
        print(f"floorplan check: {len(failures)} failed")
        return 1
    print("floorplan check: passed")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL  check could not run: {error}")
        status = 2
    sys.exit(status)
