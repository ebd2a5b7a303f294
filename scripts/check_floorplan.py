#!/usr/bin/env python3
# Floorplan and scan targets

import argparse
import os
import re
import sys

KIT_LEF = "platforms/asap7/lef"
LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeregfile_128x64.lef",
]
PARTITION_LEF = "build/channel_group/views/channel_group.lef"

# Figures that the floorplan must meet
PARTITION_UTILISATION = {"base": (0.46, 0.51), "final": (0.46, 0.56)}
PARTITION_ASPECT = 1.5
TOP_ASPECT = 2.0
ASPECT_TOLERANCE = 0.1
MAX_CHANNEL_UM = 12.0
LEAST_HALO_UM = 2.0
SCAN_CHAINS = 4
CHAIN_BALANCE = 0.01
SHIFT_PERIOD_US = 0.01
MAX_SCAN_STEP_UM = 10.0
TOP_LAYER = {"channel_group": "M5", "read_planner": "M7"}
PIN_LAYER = {"channel_group": "M5", "read_planner": "M7"}
SIDE_PIN_LAYER = "M6"
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H"}


class Check:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed += 1


def read_lefs(paths):
    sizes = {}
    classes = {}
    layers = []
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and master is None and len(words) > 1 and re.fullmatch(r"M\d", words[1]):
                    if words[1] not in layers:
                        layers.append(words[1])
                elif words[0] == "MACRO":
                    master = words[1]
                elif master and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                elif master and words[0] == "CLASS" and master not in classes:
                    classes[master] = " ".join(words[1:]).rstrip(" ;")
                elif master and words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return sizes, classes, layers


def read_def(path):
    design = {"components": [], "pins": [], "rows": [], "nets": {}}
    section = None
    entry = ""
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*", line)]
                design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] == "ROW":
                design["rows"].append((float(words[3]), float(words[4])))
            elif words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) > 1:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                entry += " " + line.strip()
                if entry.rstrip().endswith(";"):
                    if section == "COMPONENTS":
                        design["components"].append(parse_component(entry))
                    elif section == "PINS":
                        design["pins"].append(parse_pin(entry))
                    else:
                        name, connections = parse_net(entry)
                        design["nets"][name] = connections
                    entry = ""
    return design


def parse_component(text):
    words = text.split()
    placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
    return {
        "name": words[1].replace("\\", ""),
        "master": words[2],
        "status": placed.group(1) if placed else None,
        "x": float(placed.group(2)) if placed else None,
        "y": float(placed.group(3)) if placed else None,
        "orient": placed.group(4) if placed else None,
    }


def parse_net(text):
    words = text.split()
    connections = re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0])
    return words[1].replace("\\", ""), [(component.replace("\\", ""), pin) for component, pin in connections]


def parse_pin(text):
    words = text.split()
    layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
    use = re.search(r"\+ USE (\S+)", text)
    return {
        "name": words[1],
        "use": use.group(1) if use else "SIGNAL",
        "layer": layer.group(1) if layer else None,
        "x": float(placed.group(2)) if placed else None,
        "y": float(placed.group(3)) if placed else None,
    }


def read_settings(path):
    settings = {}
    with open(path) as source:
        for line in source:
            found = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
            if found:
                settings[found.group(1)] = found.group(2).strip("{}")
    return settings


def layer_number(name):
    return int(name[1:])


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to the floorplan and scan targets.")
    parser.add_argument("level", choices=["channel_group", "read_planner"])
    parser.add_argument("def_file")
    parser.add_argument("settings", nargs="?", help="flow settings (default flow/LEVEL/settings.tcl)")
    parser.add_argument("--chains", help="scan chain description (default reports/scan_chains.txt beside the DEF)")
    parser.add_argument("--revision", choices=["base", "final"], default="base")
    parser.add_argument("--partition-lef", default=PARTITION_LEF, help="the partition's LEF, for the top")
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lefs = [os.path.join(flow_home, KIT_LEF, name) for name in LEFS]
    if arguments.level == "read_planner":
        lefs.append(arguments.partition_lef)
    sizes, classes, layers = read_lefs(lefs)
    design = read_def(arguments.def_file)
    settings = read_settings(arguments.settings or f"flow/{arguments.level}/settings.tcl")
    dbu = design["dbu"]
    check = Check()
    print(f"Floorplan of {arguments.level}, {arguments.revision} revision, from {arguments.def_file}")

    # Outline and core, the core from the rows
    die_x0, die_y0, die_x1, die_y1 = (value / dbu for value in design["die"])
    die_width = die_x1 - die_x0
    die_height = die_y1 - die_y0
    core_x0 = min(x for x, _ in design["rows"]) / dbu
    core_y0 = min(y for _, y in design["rows"]) / dbu
    row_height = 0.27
    site_width = 0.054
    core_y1 = max(y for _, y in design["rows"]) / dbu + row_height
    core_x1 = die_x1 - (core_x0 - die_x0)
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)

    # Utilisation: cells without fill, taps included, and macros over the core
    used = 0.0
    for component in design["components"]:
        kind = classes.get(component["master"], "")
        if "SPACER" in kind or component["master"].startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[component["master"]]
        used += width * height
    utilisation = used / core_area
    target = dict(zip(("least", "most"), PARTITION_UTILISATION[arguments.revision]))

    aspect = die_height / die_width
    if arguments.level == "channel_group":
        check.item("utilisation", target["least"] <= utilisation <= target["most"],
                   f"{utilisation:.1%} of {core_area:.0f} um2, placed, against "
                   f"{target['least']:.0%} to {target['most']:.0%} ahead of the clock tree")
        check.item("outline", abs(aspect / PARTITION_ASPECT - 1) <= ASPECT_TOLERANCE and die_height > die_width,
                   f"{die_width:.3f} x {die_height:.3f} um, height {aspect:.2f} times the width")
    else:
        ratio = die_width / die_height
        check.item("outline", abs(ratio / TOP_ASPECT - 1) <= ASPECT_TOLERANCE,
                   f"{die_width:.3f} x {die_height:.3f} um, width {ratio:.2f} times the height")
        print(f"INFO utilisation: {utilisation:.1%} of {core_area:.0f} um2, the partitions counted as macros")

    # Macros and their keep-outs
    macros = [component for component in design["components"] if classes.get(component["master"], "").startswith("BLOCK")]
    cells = [component for component in design["components"] if not classes.get(component["master"], "").startswith("BLOCK")]
    halo = float(settings.get("macro_halo", 0))
    check.item("keep-out setting", halo >= LEAST_HALO_UM, f"macro_halo {halo} um, at least {LEAST_HALO_UM} um")
    for macro in macros:
        if macro["x"] is None:
            check.item(f"macro {macro['name']}", False, "not placed")
            continue
        macro["box"] = box(macro, sizes, dbu)
    intruders = 0
    for macro in macros:
        if "box" not in macro or macro["master"] == "channel_group":
            continue
        x0, y0, x1, y1 = macro["box"]
        keep_out = (x0 - halo + 1e-6, y0 - halo + 1e-6, x1 + halo - 1e-6, y1 + halo - 1e-6)
        for cell in cells:
            if cell["x"] is None:
                continue
            if overlaps(box(cell, sizes, dbu), keep_out):
                intruders += 1
    check.item("keep-outs", intruders == 0, f"{intruders} cells within {halo} um of a memory macro")

    if arguments.level == "channel_group":
        check_partition_macros(check, macros, (core_x0, core_y0, core_x1, core_y1))
    else:
        check_top_macros(check, macros, die_x1, die_y1)

    # Pins: sides and layers
    if arguments.level == "channel_group":
        check_partition_pins(check, design["pins"], dbu, die_width, die_height)
    else:
        partitions = sorted(macro["box"] for macro in macros if macro["master"] == "channel_group" and "box" in macro)
        check_top_pins(check, design["pins"], dbu, die_width, die_height, partitions)

    # Routing layers
    top_layer = layer_number(TOP_LAYER[arguments.level])
    for key in ("signal_layers", "clock_layers"):
        value = settings.get(key, "")
        found = re.fullmatch(r"M(\d)-M(\d)", value)
        check.item(f"routing {key}", bool(found) and int(found.group(2)) <= top_layer,
                   f"{value or 'unset'}, at most {TOP_LAYER[arguments.level]}")
    high_pins = [pin["name"] for pin in design["pins"]
                 if pin["use"] == "SIGNAL" and pin["layer"] and layer_number(pin["layer"]) > top_layer]
    check.item("pin layers", not high_pins, f"{len(high_pins)} pins above {TOP_LAYER[arguments.level]}")

    # Scan: every flop a scan flop, on the planned number of chains
    scan_flops = [cell for cell in cells if cell["master"].startswith("SDFH")]
    plain_flops = [cell for cell in cells if re.match(r"(DFF|ASYNC_DFF|DHL|DLL)", cell["master"])]
    check.item("scan flops", not plain_flops, f"{len(scan_flops)} scan flops, {len(plain_flops)} flops without scan")
    chains = int(settings.get("scan_chains", 0))
    check.item("scan chains", chains == SCAN_CHAINS, f"{chains} chains in the flow's settings, planned {SCAN_CHAINS}")

    chain_file = arguments.chains or os.path.join(os.path.dirname(arguments.def_file), "reports", "scan_chains.txt")
    check_scan_chains(check, design, cells, sizes, chain_file)

    print(f"{check.failed} failed")
    sys.exit(1 if check.failed else 0)


def read_chains(path):
    own = []
    through = []
    with open(path) as description:
        for number, line in enumerate(description, 1):
            words = line.split()
            if not words or words[0].startswith("#") or words[0] == "chain":
                continue
            if words[0].isdigit() and len(words) == 8 and words[3].isdigit() and words[4] in ("odd", "even"):
                own.append({"scan_in": words[1], "scan_out": words[2], "length": int(words[3]),
                            "parity": words[4], "first": words[6], "last": words[7]})
            elif words[0] == "through" and len(words) == 6:
                through.append(words[1:])
            elif not (words[0] == "sync" and len(words) == 9):
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
    return own, through


def check_scan_chains(check, design, cells, sizes, path):
    try:
        own, through = read_chains(path)
    except FileNotFoundError:
        check.item("scan chain description", False, f"no chain description at {path}")
        return
    except (OSError, ValueError) as error:
        check.item("scan chain description", False, str(error))
        return
    check.item("scan chain description", len(own) == SCAN_CHAINS,
               f"{len(own)} chains of the level's own and {len(through)} through partitions in {path}")

    # Connections of the placed netlist
    net_of = {}
    loads = {}
    for name, connections in design["nets"].items():
        for component, pin in connections:
            net_of[(component, pin)] = name
            if pin not in OUTPUT_PINS or component == "PIN":
                loads.setdefault(name, []).append((component, pin))
    masters = {cell["name"]: cell["master"] for cell in cells}
    centres = {}
    for cell in cells:
        if cell["x"] is not None:
            x0, y0, x1, y1 = box(cell, sizes, design["dbu"])
            centres[cell["name"]] = ((x0 + x1) / 2, (y0 + y1) / 2)

    # Scan loads of a net, looking through buffers and inverters and counting the inversions
    def scan_loads(net, inversions=0, depth=0):
        found = []
        for component, pin in loads.get(net, []):
            master = masters.get(component, "")
            if component != "PIN" and master.startswith(("BUF", "HB", "INV")) and (component, "Y") in net_of:
                if depth < 20:
                    found.extend(scan_loads(net_of[(component, "Y")], inversions + master.startswith("INV"), depth + 1))
            else:
                found.append((component, pin, inversions))
        return found

    # Trace each chain from its scan input
    scan_flops = {cell["name"] for cell in cells if cell["master"].startswith("SDFH")}
    traced = {}
    steps = []
    for chain in own:
        net = net_of.get(("PIN", chain["scan_in"]))
        order = []
        seen = set()
        inversions = 0
        problem = None
        position = None
        while net is not None and problem is None:
            ends = [end for end in scan_loads(net) if end[1] == "SI" or end[0] == "PIN" and end[1].startswith("scan_out")]
            if len(ends) != 1:
                problem = f"{len(ends)} scan loads on net {net} after {len(order)} flops"
                break
            component, pin, inverted = ends[0]
            inversions += inverted
            if component == "PIN":
                if pin != chain["scan_out"]:
                    problem = f"reaches {pin}"
                break
            if component in traced or component in seen:
                problem = f"{component} is on a chain twice"
                break
            order.append(component)
            seen.add(component)
            centre = centres.get(component)
            if centre and position:
                steps.append(abs(centre[0] - position[0]) + abs(centre[1] - position[1]))
            position = centre
            net = net_of.get((component, "QN"))
        if net is None and problem is None:
            problem = f"broken after {len(order)} flops"
        for component in order:
            traced[component] = chain["scan_in"]
        parity = "odd" if (len(order) + inversions) % 2 else "even"
        if problem is None:
            expected = (chain["length"], chain["parity"], chain["first"], chain["last"])
            found = (len(order), parity, order[0] if order else "", order[-1] if order else "")
            if found != expected:
                problem = "placed chain is " + ", ".join(str(value) for value in found) + \
                          ", described " + ", ".join(str(value) for value in expected)
        check.item(f"scan chain {chain['scan_in']}", problem is None,
                   problem or f"{len(order)} flops to {chain['scan_out']}, parity {parity}, as described")

    # Every scan flop on exactly one chain, chains balanced and ordered by place
    lengths = [chain["length"] for chain in own]
    check.item("scan flops on chains", set(traced) == scan_flops,
               f"{len(traced)} of {len(scan_flops)} scan flops traced on the chains")
    longest = max(lengths, default=0)
    spread = longest - min(lengths, default=0)
    check.item("scan chain balance", bool(lengths) and spread <= CHAIN_BALANCE * longest,
               f"{min(lengths, default=0)} to {longest} flops, {spread} apart against at most "
               f"{CHAIN_BALANCE * longest:.1f} (1% of the longest), shift {longest * SHIFT_PERIOD_US:.2f} us a load")
    mean_step = sum(steps) / len(steps) if steps else float("inf")
    check.item("scan chain order", mean_step <= MAX_SCAN_STEP_UM,
               f"{mean_step:.1f} um between neighbours on average, at most {MAX_SCAN_STEP_UM}")

    # No chain ends on a synchronizer's first stage, which must feed its second stage alone
    first_stages = sorted(name for name in scan_flops if re.search(r"reset_sync\.stage1\b", name))
    misplaced = []
    for name in first_stages:
        follower = [pin if component == "PIN" else component for component, pin, _ in scan_loads(net_of.get((name, "QN")))
                    if pin == "SI" or component == "PIN"]
        second = name.replace("stage1", "stage2")
        if follower != [second]:
            misplaced.append(f"{name} feeds {', '.join(follower) or 'nothing'}")
    check.item("scan synchronizer", not misplaced,
               ", ".join(misplaced) if misplaced else f"{len(first_stages)} first stages, each followed by its second")

    # Chains that pass through partitions
    wrong = []
    for scan_in, scan_out, instance, partition_in, partition_out in through:
        reached = [(component, pin) for component, pin, _ in scan_loads(net_of.get(("PIN", scan_in)))
                   if component != "PIN"]
        returned = [(component, pin) for component, pin, _ in scan_loads(net_of.get((instance, partition_out)))
                    if component != instance]
        if reached != [(instance, partition_in)] or returned != [("PIN", scan_out)]:
            wrong.append(f"{scan_in} through {instance}")
    if through:
        check.item("scan chains through partitions", not wrong,
                   ", ".join(wrong) if wrong else f"{len(through)} joined from scan_in to scan_out")


def box(component, sizes, dbu):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = component["x"] / dbu
    y = component["y"] / dbu
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_partition_macros(check, macros, core):
    core_x0, core_y0, core_x1, core_y1 = core
    queues = sorted((macro for macro in macros if macro["master"] == "fakeram_256x64"), key=lambda macro: macro["name"])
    check.item("queue SRAMs", len(queues) == 2, f"{len(queues)} found, 2 planned")
    if len(queues) != 2 or any("box" not in queue for queue in queues):
        return
    middle = (core_y0 + core_y1) / 2
    height = core_y1 - core_y0
    # Channel 0 on the west edge mirrored (pins east), channel 1 on the east edge as drawn (pins west)
    for queue, edge, orient, side in ((queues[0], core_x0, "FN", "west"), (queues[1], core_x1, "N", "east")):
        x0, y0, x1, y1 = queue["box"]
        at_edge = abs((x0 if side == "west" else x1) - edge) < 0.01
        check.item(f"macro {queue['name']} place", at_edge, f"{side} edge of the core: {x0:.3f} to {x1:.3f} um")
        check.item(f"macro {queue['name']} orientation", queue["orient"] == orient,
                   f"{queue['orient']}, planned {orient} so that its pins face the core")
        centre = (y0 + y1) / 2
        check.item(f"macro {queue['name']} height", middle - 0.15 * height <= centre < middle,
                   f"centre {centre:.1f} um, just below the middle at {middle:.1f} um")


def check_top_macros(check, macros, die_width, die_height):
    groups = sorted((macro for macro in macros if macro["master"] == "channel_group"), key=lambda macro: macro.get("box", ()))
    check.item("partitions", len(groups) == 4, f"{len(groups)} found, 4 planned")
    edges = [0.0]
    for group in groups:
        if "box" not in group:
            return
        x0, y0, x1, y1 = group["box"]
        check.item(f"partition {group['name']}", abs(y1 - die_height) < 0.01 and group["orient"] == "N",
                   f"top edge at {y1:.3f} um of {die_height:.3f}, orientation {group['orient']}")
        edges.extend([x0, x1])
    edges.append(die_width)
    gaps = [edges[index + 1] - edges[index] for index in range(0, len(edges), 2)]
    check.item("channels", all(0 < gap <= MAX_CHANNEL_UM for gap in gaps),
               "plain channels of " + ", ".join(f"{gap:.3f}" for gap in gaps) + f" um, at most {MAX_CHANNEL_UM}")
    band = min(group["box"][1] for group in groups) if groups else die_height
    layouts = [macro for macro in macros if macro["master"] == "fakeram_256x64" and "box" in macro]
    middle = [macro for macro in layouts if macro["box"][3] <= band and abs((macro["box"][0] + macro["box"][2]) / 2 - die_width / 2) < die_width / 4]
    check.item("layout SRAMs", len(layouts) == 4 and len(middle) == 4, f"{len(middle)} of {len(layouts)} in the middle of the south band")
    tags = [macro for macro in macros if macro["master"] == "fakeregfile_128x64" and "box" in macro]
    west = [macro for macro in tags if macro["box"][3] <= band and macro["box"][2] < die_width / 4]
    check.item("tag table", len(tags) == 2 and len(west) == 2, f"{len(west)} of {len(tags)} in the west of the south band")


def side_of(pin, dbu, width, height):
    x = pin["x"] / dbu
    y = pin["y"] / dbu
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get), x, y


def check_partition_pins(check, pins, dbu, width, height):
    wrong_side = []
    wrong_layer = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] != PIN_LAYER["channel_group"]:
                wrong_layer.append(f"{pin['name']} ({pin['layer']})")
            continue
        if pin["x"] is None:
            wrong_side.append(f"{pin['name']} unplaced")
            continue
        side, x, _ = side_of(pin, dbu, width, height)
        name = pin["name"]
        if name.startswith("ch0_"):
            planned = side == "north" and x < width / 2
        elif name.startswith("ch1_"):
            planned = side == "north" and x > width / 2
        else:
            planned = side == "south"
        if name == "clk":
            planned = planned and abs(x - width / 2) < 2.0
        if not planned:
            wrong_side.append(f"{name} ({side}, x {x:.2f})")
        if pin["layer"] != PIN_LAYER["channel_group"]:
            wrong_layer.append(f"{name} ({pin['layer']})")
    check.item("pin sides", not wrong_side, "all planned" if not wrong_side else ", ".join(wrong_side[:10]))
    check.item("pin layer", not wrong_layer, "all on M5" if not wrong_layer else ", ".join(wrong_layer[:10]))


def check_top_pins(check, pins, dbu, width, height, partitions):
    wrong_side = []
    wrong_layer = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            wrong_side.append(f"{pin['name']} unplaced")
            continue
        side, x, _ = side_of(pin, dbu, width, height)
        name = pin["name"]
        layer = PIN_LAYER["read_planner"]
        channel = re.match(r"ch(\d)_", name)
        if channel:
            index = int(channel.group(1)) // 2
            group = partitions[index] if index < len(partitions) else None
            planned = side == "north" and group is not None and group[0] <= x <= group[2]
        elif name.startswith(("cmd_", "rel_")):
            planned = side == "south" and x < width / 2
        elif name in ("clk", "rst_n"):
            planned = side == "south" and x < 5.0
        else:
            planned = side == "west"
            layer = SIDE_PIN_LAYER
        if not planned:
            wrong_side.append(f"{name} ({side}, x {x:.2f})")
        if pin["layer"] != layer:
            wrong_layer.append(f"{name} ({pin['layer']})")
    check.item("pin sides", not wrong_side, "all planned" if not wrong_side else ", ".join(wrong_side[:10]))
    check.item("pin layer", not wrong_layer, "all planned" if not wrong_layer else ", ".join(wrong_layer[:10]))


main()
