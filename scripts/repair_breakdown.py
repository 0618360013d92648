#!/usr/bin/env python3
"""usage: python3 scripts/repair_breakdown.py NETLIST DEF [DEF ...]

NETLIST is the synthesized Verilog and the DEFs are stages in flow order, the last one counted. A
cell belongs to the first stage that holds it and to the step that its name marks. The logs beside
each DEF give the repair counts that the steps print.
"""

import collections
import glob
import os
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")


def read_lef_outputs(files):
    outputs = collections.defaultdict(set)
    for name in files:
        macro = pin = None
        with open(name) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs


def kit_lefs():
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    files = glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    files += glob.glob(os.path.join(platform, "lef", "fake*.lef"))
    if not files:
        sys.exit(f"repair_breakdown: no cell LEF under {platform}/lef")
    return files


def unescape(name):
    return name.replace("\\", "")


def read_netlist_cells(path):
    cells = {}
    pattern = re.compile(r"^\s+([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                cells[unescape(match.group(2)).rstrip()] = match.group(1)
    if not cells:
        sys.exit(f"repair_breakdown: no cells read from {path}")
    return cells


def read_def(path, with_nets):
    components = {}
    nets = {}
    pins = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            if section is None:
                for word in ("COMPONENTS", "PINS", "NETS"):
                    if line.startswith(word + " "):
                        section = word
                if section == "NETS" and not with_nets:
                    break
                continue
            if line.startswith("END "):
                section = None
                continue
            statement.append(line)
            if ";" not in line:
                continue
            text = " ".join(statement).strip()
            statement = []
            if not text.startswith("- "):
                continue
            words = text.split()
            if section == "COMPONENTS":
                components[unescape(words[1])] = words[2]
            elif section == "PINS":
                match = re.search(r"\+ DIRECTION (\w+)", text)
                pins[unescape(words[1])] = match.group(1) if match else ""
            else:
                head = text.split(" + ")[0]
                nets[unescape(words[1])] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
    if not components:
        sys.exit(f"repair_breakdown: no components read from {path}")
    if with_nets and not nets:
        sys.exit(f"repair_breakdown: no nets read from {path}")
    return components, pins, nets


# steps by the names that they give cells
def step_of(name, master, stage):
    if PHYSICAL.match(master):
        return "physical cells"
    if name.startswith("macro_clock_delay"):
        return "macro clock delay"
    if name.startswith(("clkbuf", "clkload", "clkinv", "clone_clk")):
        return "clock tree"
    if re.match(r"hold\d+$", name):
        return "hold repair"
    if re.match(r"(input|output)\d+$", name):
        return "port buffers"
    if name.startswith(("scan_out_gate_", "scan_out_buffer_")):
        return "scan outputs"
    if name.startswith("scan_enable_leaf_"):
        return "scan_en leaves"
    if master.startswith(("TIEHI", "TIELO")):
        return "tie cells"
    if re.match(r"(load_slew|wire|split|fanout|max_cap)\d+$", name):
        return "design repair"
    if stage == "placed" and name.startswith("rebuffer"):
        return "placement repair"
    if re.match(r"(rebuffer|remap|clone|split|gate_clone|sizeup)\d*", name):
        return "setup repair"
    return "other"


STEPS = ["placement repair", "design repair", "scan_en leaves", "tie cells", "port buffers", "scan outputs",
         "setup repair",
         "hold repair", "clock tree", "macro clock delay", "other"]


def stage_name(path):
    base = os.path.basename(path)
    return os.path.splitext(base)[0]


def log_lines(path):
    folder = os.path.dirname(os.path.abspath(path))
    found = []
    for log in sorted(glob.glob(os.path.join(folder, "*.log"))):
        with open(log) as handle:
            for line in handle:
                if re.search(r"RSZ-00(27|28|32|34|35|36|37|38|40|59)|RSZ-9912|GPL-0107|GPL-1013|CTS-0018|"
                             r"^macro clocks|^scan: ", line):
                    found.append(f"  {os.path.basename(log)}: {line.strip()}")
    return found


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    netlist = sys.argv[1]
    stages = sys.argv[2:]
    outputs = read_lef_outputs(kit_lefs())
    synthesized = read_netlist_cells(netlist)

    first_stage = {}
    for path in stages[:-1]:
        components, _, _ = read_def(path, False)
        for name in components:
            first_stage.setdefault(name, stage_name(path))
    components, pins, nets = read_def(stages[-1], True)
    for name in components:
        first_stage.setdefault(name, stage_name(stages[-1]))

    # cells by step
    added = {}
    for name, master in components.items():
        if name in synthesized:
            continue
        added[name] = step_of(name, master, first_stage[name])
    removed = [name for name in synthesized if name not in components]
    removed_macros = [name for name in removed if synthesized[name].startswith("fake")]
    if removed_macros:
        sys.exit(f"repair_breakdown: macros of the netlist missing from {stages[-1]}: {removed_macros[:3]}")
    counts = collections.Counter(added.values())
    logic = sum(1 for name, master in components.items() if not PHYSICAL.match(master)
                and not master.startswith("fake"))
    taps = sum(1 for master in components.values() if master.startswith("TAPCELL"))
    macros = sum(1 for master in components.values() if master.startswith("fake"))
    print(f"stage {stages[-1]}")
    synthesized_macros = sum(1 for master in synthesized.values() if master.startswith("fake"))
    print(f"synthesized {len(synthesized) - synthesized_macros} standard cells and {synthesized_macros} macros;"
          f" this stage {logic} standard cells, {taps} taps, {macros} macros, {len(components)} components")
    print()
    print(f"{'step':<22} {'cells':>8}")
    for step in STEPS:
        if counts[step]:
            print(f"{step:<22} {counts[step]:>8}")
    print(f"{'synthesized removed':<22} {-len(removed):>8}")
    added_logic = sum(count for step, count in counts.items() if step != "physical cells")
    print(f"{'net added':<22} {added_logic - len(removed):>8}")
    if counts["other"]:
        others = collections.Counter(re.sub(r"\d+", "N", name) for name, step in added.items() if step == "other")
        print("  other names:", ", ".join(f"{key} {value}" for key, value in others.most_common(6)))

    print()
    print("repair lines of the stage logs")
    for path in stages:
        for line in log_lines(path):
            print(line)

    # connectivity of the counted stage
    driver = {}
    loads = collections.defaultdict(list)
    net_of = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                if pins.get(pin) == "INPUT":
                    driver[net] = ("PIN", pin)
                continue
            if pin in outputs.get(components.get(inst, ""), ()):
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def single_input(inst):
        master = components.get(inst, "")
        return BUFFER.match(master) is not None

    def input_net(inst):
        return net_of.get((inst, "A"))

    def output_net(inst):
        return net_of.get((inst, "Y"))

    # The net of a buffer is traced up through added buffers and the synthesized buffers and
    # inverters before them, to the first logic cell, register, macro or port.
    def origin(inst):
        seen = set()
        net = input_net(inst)
        while net is not None and net not in seen:
            seen.add(net)
            source = driver.get(net)
            if source is None:
                return net, ("", "")
            cell = source[0]
            if cell != "PIN" and single_input(cell) and (cell in added or cell in synthesized):
                net = input_net(cell)
                continue
            return net, source
        return net, ("", "")

    sink_cache = {}

    def sinks(net):
        if net in sink_cache:
            return sink_cache[net]
        found = []
        stack = [net]
        visited = set()
        while stack:
            current = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in loads.get(current, ()):
                if single_input(inst):
                    following = output_net(inst)
                    if following is not None:
                        stack.append(following)
                        continue
                found.append((inst, pin))
        sink_cache[net] = found
        return found

    def kind_of(net, source):
        cell, pin = source
        if cell.startswith(("u_core_reset.", "u_fab_reset.")):
            return "reset tree"
        if cell == "PIN" and pin == "scan_en":
            return "scan_en"
        ends = sinks(net)
        if any(CLOCK_GATE.match(components.get(inst, "")) and pin_name == "ENA" for inst, pin_name in ends):
            return "clock-gate enables"
        if ".u_compare.mean[" in cell:
            return "field means"
        if cell.startswith("u_line_buffer.") and (components.get(cell, "").startswith("fake") or ".captured[" in cell):
            return "line-buffer read data"
        if cell.startswith("u_link_pipe.") or (cell == "PIN" and pin.startswith("link_")):
            return "link"
        if cell == "PIN":
            return "other ports"
        return "others"

    kinds = ["reset tree", "scan_en", "clock-gate enables", "field means", "line-buffer read data", "link",
             "other ports", "others"]
    by_kind = collections.Counter()
    nets_by_kind = collections.defaultdict(set)
    by_sinks = collections.Counter()
    by_unit = collections.Counter()
    buckets = [(1, "1"), (4, "2 to 4"), (16, "5 to 16"), (64, "17 to 64"), (10 ** 9, "65 and more")]
    repairs = [name for name, step in added.items() if step in ("placement repair", "design repair", "scan_en leaves")]
    for name in repairs:
        net, source = origin(name)
        kind = kind_of(net, source)
        by_kind[kind] += 1
        nets_by_kind[kind].add(net)
        count = len(sinks(net))
        for top, label in buckets:
            if count <= top:
                by_sinks[label] += 1
                break
        if kind == "others":
            match = re.match(r"^([^.]+)\.", source[0])
            by_unit[match.group(1) if match else "top"] += 1

    print()
    print(f"design-repair buffers (placement repair, design repair and scan_en leaves), {len(repairs)} cells")
    print(f"{'net kind':<24} {'cells':>8} {'nets':>8}")
    for kind in kinds:
        if by_kind[kind]:
            print(f"{kind:<24} {by_kind[kind]:>8} {len(nets_by_kind[kind]):>8}")
    print()
    print(f"{'sinks of the net':<24} {'cells':>8}")
    for _, label in buckets:
        print(f"{label:<24} {by_sinks[label]:>8}")
    if by_unit:
        print()
        print(f"{'others by unit':<24} {'cells':>8}")
        for unit, count in by_unit.most_common():
            print(f"{unit:<24} {count:>8}")


if __name__ == "__main__":
    main()
