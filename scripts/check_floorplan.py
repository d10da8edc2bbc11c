# usage: openroad -python scripts/check_floorplan.py PLACED.odb VARIANT [BASE.odb]
# with the base revision's database, the west, north and south pins must match it exactly

import re
import sys

import odb

TARGET_PCT = {"base": 49.0, "strip": 54.0}
TOLERANCE_PCT = 0.5
ASPECT = 1.5
EAST_BAND = 0.12
STRIP_BAND = (0.085, 0.10)
CHAINS = 32
MACROS = {
    "fakeregfile_32x46": ("u_desc_queue", 2),
    "fakeregfile_64x64": ("u_index_fetch", 1),
    "fakeregfile_128x64": (("u_tracker", 2), ("u_stage_buf", 8)),
}
SIDES = [
    (r"cmd_", "north"),
    (r"scan_", "north"),
    (r"smem_", "west"),
    (r"l1_", "south"),
    (r"bar_", "east"),
    (r"clk$|rst_n$", "east"),
]
SIGNAL_LAYERS = ("M2", "M7")
SUPPLY_PIN_LAYER = "M9"

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def prop(block, name):
    found = odb.dbStringProperty.find(block, "gcu_" + name)
    if found is None:
        fail("the database lacks the flow's record of %s" % name)
        return None
    return found.getValue()


def bus_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def pin_boxes(block):
    boxes = {}
    for bterm in block.getBTerms():
        pins = bterm.getBPins()
        if not pins:
            continue
        box = pins[0].getBoxes()[0]
        boxes[bterm.getName()] = (box.xMin(), box.yMin(), box.xMax(), box.yMax(), box.getTechLayer().getName())
    return boxes


def edge_of(box, die):
    x1, y1, x2, y2, _ = box
    if x1 <= die.xMin():
        return "west"
    if x2 >= die.xMax():
        return "east"
    if y1 <= die.yMin():
        return "south"
    if y2 >= die.yMax():
        return "north"
    return "inside"


def reach(net):
    """Scan inputs and ports that a net reaches, through buffers the resizer added."""
    loads, ports = [], set()
    nets = [net]
    while nets:
        current = nets.pop()
        ports |= {b.getName() for b in current.getBTerms()}
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                loads.append(iterm)
            elif re.match(r"(BUF|HB)", inst.getMaster().getName()):
                nets += [i.getNet() for i in inst.getITerms() if i.isOutputSignal() and i.getNet()]
    return loads, ports


def layer_number(name):
    return int(name[1:]) if re.match(r"M\d$", name) else 0


def main():
    if len(sys.argv) < 3:
        print(__doc__)
        sys.exit(2)
    path, variant = sys.argv[1], sys.argv[2]
    if variant not in TARGET_PCT:
        print("unknown variant %s" % variant)
        sys.exit(2)
    db, block = read(path)
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    core_width = core.dx() / dbu
    core_height = core.dy() / dbu

    # outline and utilization
    macro_area = 0.0
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macro_area += area
        elif not master.isFiller():
            cell_area += area
    placed_pct = 100.0 * (cell_area + macro_area) / (core_width * core_height)
    record = prop(block, "utilization_pct")
    target = prop(block, "target_pct")
    if target is not None and abs(float(target) - TARGET_PCT[variant]) > 1e-6:
        fail("the flow aims at %s%% utilization, not %.0f%%" % (target, TARGET_PCT[variant]))
    if record is not None and abs(float(record) - TARGET_PCT[variant]) > TOLERANCE_PCT:
        fail("outline utilization %.2f%%, target %.0f%%" % (float(record), TARGET_PCT[variant]))
    # the outline leaves room for the clock tree and the repair buffers still to come
    if placed_pct > TARGET_PCT[variant] + TOLERANCE_PCT:
        fail("placed utilization %.2f%% is over the target already" % placed_pct)
    if placed_pct < TARGET_PCT[variant] - 5.0:
        fail("placed utilization %.2f%% leaves more than the growth to routing" % placed_pct)
    base_width = float(prop(block, "base_core_width_um") or 0)
    if variant == "base":
        aspect = core_height / core_width
        if abs(aspect - ASPECT) > 0.02:
            fail("aspect %.3f, target %.1f" % (aspect, ASPECT))
    else:
        band = 1.0 - core_width / base_width if base_width else 0
        if not STRIP_BAND[0] <= band <= STRIP_BAND[1]:
            fail("strip gives up %.1f%% of the width" % (100 * band))
    print("outline %s: core %.3f x %.3f um, utilization %.2f%% at the floorplan, %.2f%% placed"
          % (variant, core_width, core_height, float(record or 0), placed_pct))

    # macros: count, orientation, inside, apart, clear of the east band
    east_limit = core.xMin() + (1.0 - EAST_BAND) * base_width * dbu
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    for master, groups in MACROS.items():
        if isinstance(groups[0], str):
            groups = (groups,)
        for unit, count in groups:
            found = [m for m in macros if m.getMaster().getName() == master
                     and re.match(unit + r"\b", m.getName())]
            if len(found) != count:
                fail("%d %s under %s, expected %d" % (len(found), master, unit, count))
    boxes = []
    for inst in macros:
        box = inst.getBBox()
        name = inst.getName()
        if inst.getOrient() not in ("R0", "MY"):
            fail("%s is %s, not R0 or MY" % (name, inst.getOrient()))
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or \
                box.xMax() > core.xMax() or box.yMax() > core.yMax():
            fail("%s lies outside the core" % name)
        if box.xMax() > east_limit:
            fail("%s reaches into the east band" % name)
        for other, other_box in boxes:
            if box.xMin() < other_box.xMax() and other_box.xMin() < box.xMax() and \
                    box.yMin() < other_box.yMax() and other_box.yMin() < box.yMax():
                fail("%s overlaps %s" % (name, other))
        boxes.append((name, box))
    print("macros: %d placed, orientations %s" % (len(macros), sorted({m.getOrient() for m in macros})))

    # keep-outs: nothing fixed and no blockage in the east band, soft pin channels, capped staging channel
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "ENDCAP") or master.isBlock():
            continue
        if inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER") and inst.getBBox().xMax() > east_limit:
            fail("fixed cell %s in the east band" % inst.getName())
    soft = 0
    partial = []
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        if box.xMax() > east_limit:
            fail("placement blockage in the east band")
        if blockage.isSoft():
            soft += 1
        elif blockage.getMaxDensity() > 0:
            partial.append(blockage.getMaxDensity())
        else:
            fail("hard placement blockage at %.1f %.1f" % (box.xMin() / dbu, box.yMin() / dbu))
    if soft < 5:
        fail("%d soft pin-channel blockages, one for each of the 5 macros outside the staging buffer" % soft)
    cap = prop(block, "channel_cap_pct")
    if cap is not None and not 50 <= float(cap) <= 70:
        fail("the staging channel is capped at %s%%, not near 60%%" % cap)
    density = odb.dbStringProperty.find(block, "gcu_channel_density_pct")
    if density is None and len(partial) != 1:
        fail("the staging channel needs one partial blockage, found %d" % len(partial))
    if density is not None and cap is not None and float(density.getValue()) > float(cap) + 5:
        fail("the staging channel reached %s%% density after global placement" % density.getValue())
    print("keep-outs: %d soft blockages, staging channel capped at %s%%, %s%% placed"
          % (soft, cap, density.getValue() if density else "not yet"))

    # pins: sides, the eastern tenth, layers
    pins = pin_boxes(block)
    tenth = core.xMin() + 0.9 * base_width * dbu
    for bterm in block.getBTerms():
        name = bterm.getName()
        if name not in pins:
            fail("port %s has no pin" % name)
            continue
        box = pins[name]
        edge = edge_of(box, die)
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {b.getTechLayer().getName() for p in bterm.getBPins() for b in p.getBoxes()}
            if layers != {SUPPLY_PIN_LAYER}:
                fail("supply pins of %s on %s" % (name, " ".join(sorted(layers))))
            continue
        if layer_number(box[4]) > layer_number(SIGNAL_LAYERS[1]):
            fail("pin %s on %s, above %s" % (name, box[4], SIGNAL_LAYERS[1]))
        for pattern, side in SIDES:
            if re.match(pattern, name) and edge != side:
                fail("pin %s on the %s edge, not %s" % (name, edge, side))
        if edge in ("north", "south") and box[2] > tenth:
            fail("pin %s in the eastern tenth of the %s edge" % (name, edge))
    request = [pins[n][0] for n in pins if n.startswith("l1_req_")]
    response = [pins[n][2] for n in pins if n.startswith("l1_rsp_")]
    if request and response and min(request) < max(response):
        fail("L1 request pins must lie east of the L1 response pins")
    read_pins = [pins[n][1] for n in pins if n.startswith("smem_rd_")]
    write_pins = [pins[n][3] for n in pins if n.startswith("smem_wr_")]
    if read_pins and write_pins and min(read_pins) < max(write_pins):
        fail("index read pins must lie north of the shared-memory write pins")
    clock = pins.get("clk")
    if clock and clock[1] < die.yMax() - 0.1 * die.dy():
        fail("the clock enters outside the north end of the east edge")
    print("pins: %d placed" % len(pins))
    if len(sys.argv) > 3:
        _, base_block = read(sys.argv[3])
        base_pins = pin_boxes(base_block)
        base_die = base_block.getDieArea()
        supply = {t.getName() for t in base_block.getBTerms() if t.getSigType() in ("POWER", "GROUND")}
        moved = [n for n in base_pins if n not in supply and edge_of(base_pins[n], base_die) != "east"
                 and pins.get(n) != base_pins[n]]
        for name in moved[:10]:
            fail("pin %s moved from the base revision" % name)
        east = lambda table, d: [n for n in sorted(table, key=lambda n: (table[n][1], n))
                                 if edge_of(table[n], d) == "east"]
        if east(pins, die) != east(base_pins, base_die):
            fail("east pins are not in the base revision's order")
        print("pins against the base: %d moved on the kept edges" % len(moved))

    # scan chains: 32, balanced within one flop, every scan flop in one, none ending on a synchronizer's first stage
    first_stages = set()
    reset = block.findBTerm("rst_n")
    nets = [reset.getNet()] if reset and reset.getNet() else []
    seen = set()
    while nets:
        net = nets.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if not iterm.isInputSignal():
                continue
            if master.startswith("SDF") and iterm.getMTerm().getName() == "D":
                first_stages.add(inst.getName())
            elif re.match(r"(BUF|HB)", master):
                nets += [i.getNet() for i in inst.getITerms() if i.isOutputSignal() and i.getNet()]
    if not first_stages:
        fail("rst_n reaches no flop")
    lengths = []
    stitched = set()
    for chain in range(CHAINS):
        start = block.findBTerm("scan_in[%d]" % chain)
        end = "scan_out[%d]" % chain
        net = start.getNet() if start else None
        length = 0
        last = None
        while net is not None:
            loads, ports = reach(net)
            if end in ports:
                break
            if len(loads) != 1:
                fail("chain %d breaks after %d flops" % (chain, length))
                net = None
                break
            last = loads[0].getInst()
            if last.getName() in stitched:
                fail("chain %d loops at %s" % (chain, last.getName()))
                net = None
                break
            stitched.add(last.getName())
            length += 1
            net = last.findITerm("QN").getNet()
        if net is None:
            lengths.append(0)
            continue
        if last is not None and last.getName() in first_stages:
            fail("chain %d ends on the synchronizer's first stage %s" % (chain, last.getName()))
        lengths.append(length)
    flops = [i.getName() for i in block.getInsts() if i.getMaster().getName().startswith("SDF")]
    plain = [i.getName() for i in block.getInsts() if re.match(r"DFF", i.getMaster().getName())]
    if plain:
        fail("%d flops without scan, such as %s" % (len(plain), plain[0]))
    if len(stitched) != len(flops):
        fail("%d of %d scan flops are in a chain" % (len(stitched), len(flops)))
    if lengths and max(lengths) - min(lengths) > 1:
        fail("chain lengths range from %d to %d" % (min(lengths), max(lengths)))
    print("scan: %d chains of %d to %d flops, %d flops" % (len(lengths), min(lengths), max(lengths), len(flops)))

    # routing layers: signals up to M7, supply only above
    for key, expected in (("signal_layers", "%s-%s" % SIGNAL_LAYERS), ("supply_pin_layer", SUPPLY_PIN_LAYER)):
        value = prop(block, key)
        if value is not None and value != expected:
            fail("the flow sets %s to %s, not %s" % (key, value, expected))
    top_special = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                layer = sbox.getTechLayer()
                if layer is not None:
                    top_special.add(layer.getName())
    if SUPPLY_PIN_LAYER not in top_special or "M8" not in top_special:
        fail("the power grid has no M8/M9 mesh (layers %s)" % sorted(top_special))
    print("grid layers: %s" % " ".join(sorted(top_special, key=layer_number)))

    if failures:
        print("check_floorplan: %d failed" % len(failures))
        sys.exit(1)
    print("check_floorplan: passed")


main()
