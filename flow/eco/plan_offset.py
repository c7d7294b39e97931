# Plan of ECO 1 on the routed cluster: the offset words read as zero
#
# The read data register loads the read value when the hold net is low, that is in reset or on a read. The read
# value's multiplexer deselects every word while the fabric reset is asserted, which gives zero. The ECO hands that
# multiplexer a reset that is also asserted on a read of an offset word (address bit 4 low), so such a read loads
# zero, and leaves the hold logic and every other register on the true reset. A bit whose read value does not follow
# that reset alone has one more input gated. The plan is simulated against the change order on random patterns
# before it is written.
import argparse
import gzip
import re
import random
import sys

OUTPUTS = ("Y", "QN", "Q", "H", "L", "GCLK")
WIDTH = 512
MASK = (1 << WIDTH) - 1
# Seeds of the random patterns that the search judges by, and of those that check its plan afterwards
SEARCH_SEEDS = (1, 2, 3, 4)
CHECK_SEEDS = (5, 6, 7, 8)


def progress(message):
    print(f"plan-offset: {message}", flush=True)


def fail(message):
    print(f"plan-offset: FAIL: {message}", flush=True)
    sys.exit(1)


# Read each cell's output functions from the Liberty files
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)(.*?)(?=\n\s*cell\s*\(|\Z)", text, re.S):
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]+)\"", cell.group(2), re.S):
                functions.setdefault(cell.group(1), {})[pin.group(1)] = pin.group(2)
    return functions


# Read a flat netlist: instance name to (cell, {pin: net})
def read_netlist(path):
    text = open(path).read()
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*?)\)", body)}
        instances[name.lstrip("\\")] = [cell, pins]
    return instances


class Design:
    def __init__(self, instances, functions):
        self.instances = instances
        self.functions = functions
        self.index()

    def index(self):
        self.drivers = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.drivers[net] = (name, pin)
                elif net:
                    self.loads.setdefault(net, []).append((name, pin))

    def cell(self, name):
        return self.instances[name][0]

    def is_register(self, name):
        return re.match(r"(SDF|DFF|ICG|fakeram|gce_slice)", self.cell(name)) is not None

    def is_buffer(self, name):
        return re.match(r"(BUF|HB)", self.cell(name)) is not None

    def is_inverter(self, name):
        return self.cell(name).startswith("INV")

    def output(self, name):
        return next((net for pin, net in self.instances[name][1].items() if pin in OUTPUTS), None)

    # Follow buffers back to the net that they repeat
    def root(self, net):
        while net in self.drivers and self.is_buffer(self.drivers[net][0]):
            net = self.instances[self.drivers[net][0]][1]["A"]
        return net

    # Nets that repeat a net through buffers
    def copies(self, net):
        found = [net]
        for current in found:
            for name, pin in self.loads.get(current, []):
                if self.is_buffer(name):
                    found.append(self.output(name))
        return found

    # Registers and pins that a net reaches through logic
    def reach(self, net, seen=None):
        seen = set() if seen is None else seen
        result = set()
        for name, pin in self.loads.get(net, []):
            if self.is_register(name):
                result.add((name, pin))
            elif name not in seen:
                seen.add(name)
                out = self.output(name)
                if out:
                    result |= self.reach(out, seen)
        return result

    # Gates in the fan-out of a gate up to registers
    def fanout(self, name):
        found = {name}
        pending = [name]
        while pending:
            out = self.output(pending.pop())
            for load, pin in self.loads.get(out, []) if out else []:
                if load not in found and not self.is_register(load):
                    found.add(load)
                    pending.append(load)
        return found

    # Gates in the fan-in of a net up to registers and ports
    def fanin(self, net, seen):
        driver = self.drivers.get(net)
        if driver is None or driver[0] in seen or self.is_register(driver[0]):
            return
        seen.add(driver[0])
        for pin, source in self.instances[driver[0]][1].items():
            if pin not in OUTPUTS:
                self.fanin(source, seen)

    # Value of a net on every pattern; ports and register outputs are free
    def value(self, net, values, free):
        if net in values:
            return values[net]
        driver = self.drivers.get(net)
        if driver is None or self.is_register(driver[0]):
            values[net] = free(net if driver is None else f"{driver[0]}/{driver[1]}")
            return values[net]
        name, pin = driver
        function = self.functions[self.cell(name)][pin]
        if function in ("0", "1"):
            values[net] = MASK if function == "1" else 0
            return values[net]
        inputs = {}
        for input_pin, source in self.instances[name][1].items():
            if input_pin != pin and re.search(rf"\b{input_pin}\b", function):
                inputs[input_pin] = self.value(source, values, free)
        expression = re.sub(r"\b([A-Z]\w*)\b", lambda m: f"inputs['{m.group(1)}']",
                            function.replace("!", "~").replace("*", "&").replace("+", "|"))
        values[net] = eval(expression) & MASK
        return values[net]


# Patterns: a legal word transfer in the address phase, the other inputs and every register random
FIXED = {"ahb_hsel": MASK, "ahb_hready": MASK, "ahb_htrans[1]": MASK, "ahb_hsize[1]": MASK, "ahb_hsize[0]": 0,
         "ahb_hsize[2]": 0, "ahb_haddr[0]": 0, "ahb_haddr[1]": 0, "ahb_haddr[5]": 0, "ahb_haddr[6]": 0,
         "ahb_haddr[7]": 0}


def simulate(design, flops, reset_out, hold, address, seed):
    generator = random.Random(seed)
    drawn = {}

    def free(key):
        if key not in drawn:
            drawn[key] = FIXED.get(key, generator.getrandbits(WIDTH))
        return drawn[key]

    values = {}
    running = ~design.value(reset_out, values, free) & MASK
    loading = running & ~design.value(hold, values, free) & MASK
    offset_read = loading & ~design.value(address, values, free) & MASK
    data = [design.value(design.instances[flop][1]["D"], values, free) for flop in flops]
    return data, offset_read


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description="Plan ECO 1 on the routed cluster's netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF, for the spares' places")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="the cell views, for the spares' neighbours")
    parser.add_argument("--top-layer", default="M4", help="the highest metal that the ECO's routes may change")
    parser.add_argument("--plan", required=True)
    options = parser.parse_args()

    functions = read_functions(options.liberty)
    design = Design(read_netlist(options.netlist), functions)
    progress(f"read {len(design.instances)} instances")

    # Find the read data registers, the fabric reset register and address bit 4
    flops = sorted((name for name in design.instances if re.match(r"u_ahb_regs\.ahb_hrdata\[\d+\]", name)),
                   key=lambda name: int(re.search(r"\[(\d+)\]", name).group(1)))
    if len(flops) != 32:
        fail(f"found {len(flops)} read data registers, not 32")
    reset_flops = [name for name in design.instances if name.startswith("u_fab_reset.reset_n")]
    if len(reset_flops) != 1 or "QN" not in design.instances[reset_flops[0]][1]:
        fail("no single fabric reset register with a QN output")
    reset_out = design.instances[reset_flops[0]][1]["QN"]
    address = next((design.output(name) for name, pin in design.loads.get("ahb_haddr[4]", [])
                    if design.is_buffer(name)), None)
    if address is None:
        fail("ahb_haddr[4] has no input buffer")
    address_copies = [net for net in design.copies("ahb_haddr[4]") if net != "ahb_haddr[4]"]

    # Find the hold net and its inverse, shared by the read data registers' input gates
    counts = {}
    for flop in flops:
        gate = design.drivers[design.instances[flop][1]["D"]][0]
        for pin, net in design.instances[gate][1].items():
            if pin not in OUTPUTS:
                counts[design.root(net)] = counts.get(design.root(net), 0) + 1
    shared = [net for net, count in sorted(counts.items(), key=lambda item: -item[1]) if count >= 10]
    holds = [net for net in shared if not design.is_inverter(design.drivers[net][0])]
    if len(shared) != 2 or len(holds) != 1:
        fail(f"the read data registers share {shared}, not a hold net and its inverse")
    hold = holds[0]
    hold_logic = set()
    for net in shared:
        design.fanin(net, hold_logic)
    progress(f"hold net {hold}, {len(hold_logic)} gates of hold logic")

    # Plan the rewires: inputs of the read value that take the reset or its inverse and reach only the read data
    targets = {(flop, "D") for flop in flops}
    reset_nets = design.copies(reset_out)
    running_nets = [copy for net in reset_nets for name, pin in design.loads.get(net, []) if design.is_inverter(name)
                    for copy in design.copies(design.output(name))]
    rewires = []
    for kind, nets in (("reset", reset_nets), ("running", running_nets)):
        for net in nets:
            for name, pin in design.loads.get(net, []):
                if design.is_buffer(name) or (kind == "reset" and design.is_inverter(name)) or name in hold_logic:
                    continue
                if design.is_register(name):
                    continue
                reached = design.reach(design.output(name))
                if reached and reached <= targets:
                    rewires.append((name, pin, net, kind))
    if not rewires:
        fail("no input of the read value takes the reset")
    progress(f"{len(rewires)} inputs of the read value take the reset")
    running_source = running_nets[0]

    # Apply them to a copy: offset reset = NAND(running, address bit 4), and its inverse
    # The search judges each step on the patterns of SEARCH_SEEDS; the plan is then checked on CHECK_SEEDS, which the
    # search never saw. On the second spare base, a gate judged on one seed's patterns alone passed it and failed the
    # next seed's.
    befores = {}
    for seed in SEARCH_SEEDS:
        befores[seed] = simulate(design, flops, reset_out, hold, address, seed)
        if not befores[seed][1]:
            fail(f"the patterns of seed {seed} hold no read of an offset word")
    for name, pin, net, kind in rewires:
        design.instances[name][1][pin] = "eco1_reset" if kind == "reset" else "eco1_running"
    design.instances["eco1_nand"] = ["NAND2x1_ASAP7_75t_L", {"A": running_source, "B": address, "Y": "eco1_reset"}]
    design.instances["eco1_inverter"] = ["INVx2_ASAP7_75t_L", {"A": "eco1_reset", "Y": "eco1_running"}]
    design.index()
    gates = [("nand2", "eco1_reset", {"A": running_source, "B": address}),
             ("inv", "eco1_running", {"A": "eco1_reset"})]

    def misses():
        wrong = set()
        for seed, (before, offset_read) in befores.items():
            after, _ = simulate(design, flops, reset_out, hold, address, seed)
            wrong |= {index for index, (old, new) in enumerate(zip(before, after)) if new != old & ~offset_read & MASK}
        return sorted(wrong)

    # Gate one more input for each bit that still misses: an input whose inverse exists, through NOR(inverse, reset)
    missing = misses()
    progress(f"bits that the reset alone leaves wrong: {missing or 'none'}")
    for bit in list(missing):
        if bit not in misses():
            continue
        cone = set()
        design.fanin(design.instances[flops[bit]][1]["D"], cone)
        inverses = {design.instances[name][1]["A"]: (design.output(name), name) for name in design.instances
                    if design.is_inverter(name) and design.instances[name][1].get("A")}
        fixed = False
        for name in sorted(cone - hold_logic):
            # An inverse that the gate itself feeds would close a loop
            downstream = design.fanout(name)
            for pin, net in list(design.instances[name][1].items()):
                if pin in OUTPUTS or net not in inverses or inverses[net][1] in downstream:
                    continue
                inverse = inverses[net][0]
                output = f"eco1_gated{len(gates)}"
                design.instances[name][1][pin] = output
                design.instances["eco1_probe"] = ["NOR2x1_ASAP7_75t_L", {"A": inverse, "B": "eco1_reset", "Y": output}]
                design.index()
                left = misses()
                if bit not in left and set(left) <= set(missing):
                    gates.append(("nor2", output, {"A": inverse, "B": "eco1_reset"}))
                    rewires.append((name, pin, net, output))
                    del design.instances["eco1_probe"]
                    design.instances[f"eco1_gate{len(gates)}"] = ["NOR2x1_ASAP7_75t_L",
                                                                {"A": inverse, "B": "eco1_reset", "Y": output}]
                    design.index()
                    progress(f"bit {bit}: {name}/{pin} gated by NOR({inverse}, eco1_reset)")
                    fixed = True
                    break
                design.instances[name][1][pin] = net
                del design.instances["eco1_probe"]
                design.index()
            if fixed:
                break
        if not fixed:
            fail(f"no single gated input mends bit {bit}")
    left = misses()
    if left:
        fail(f"bits {left} still differ from the change order")
    for seed in CHECK_SEEDS:
        before, offset_read = simulate(Design(read_netlist(options.netlist), functions), flops, reset_out, hold,
                                       address, seed)
        after, _ = simulate(design, flops, reset_out, hold, address, seed)
        if any(new != old & ~offset_read & MASK for old, new in zip(before, after)):
            fail(f"the plan differs from the change order on the patterns of seed {seed}")
    progress(f"the plan meets the change order on {len(SEARCH_SEEDS) * WIDTH} patterns of the search and "
             f"{len(CHECK_SEEDS) * WIDTH} patterns that the search did not see")

    # Split the rewired inputs into clusters of nearby gates, each served by its own copy of the spares
    # One copy for all drove a wire of some 130 um from the multiplexer's west end to a gate beside the address
    # buffer, whose slope cost 100 ps of the fabric clock's setup; the copies stay short.
    text = open(options.def_file).read()
    places = {name.replace("\\", ""): (int(x), int(y)) for name, x, y in
              re.findall(r"^\s*-\s+(\S+)\s+\S+\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                         text, re.M)}
    widths = {}
    for path in options.lef:
        for macro, width in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY", open(path).read(), re.M | re.S):
            widths[macro] = round(float(width) * 1000)
    masters = {name.replace("\\", ""): master for name, master in
               re.findall(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED)", text, re.M)}
    rows = {}
    for name, (x, y) in places.items():
        if not masters.get(name, "").startswith("FILLER") and masters.get(name) in widths:
            rows.setdefault(y, []).append((x, x + widths[masters[name]]))

    # Room beside a cell in its row, to the nearest other cell on either side; fillers count as room
    # The router found no access to a NAND2's output and input at once where it abutted its neighbour.
    def room(name):
        x, y = places[name]
        right = x + widths[masters[name]]
        left = min((x - end for start, end in rows.get(y, []) if end <= x), default=10 ** 6)
        after = min((start - right for start, end in rows.get(y, []) if start >= right), default=10 ** 6)
        return min(left, after)

    # Highest metal of a net's present wiring
    # Every net whose pins change is routed again on the ECO's layers, so a net that already reaches above them would
    # lose those wires and vias, and the masks above would change too.
    nets_section = text[text.index("\nNETS "):]
    top_level = int(options.top_layer.lstrip("M"))

    def highest_metal(net):
        escaped = re.escape(net.replace("[", "\\[").replace("]", "\\]"))
        match = re.search(rf"\n\s*- {escaped} (.*?);\n", nets_section, re.S)
        if not match:
            return 0
        metals = [int(level) for level in re.findall(r"(?:ROUTED|NEW)\s+M(\d)", match.group(1))]
        metals += [max(int(a), int(b)) for a, b in re.findall(r"\bVIA(\d)(\d)", match.group(1))]
        return max(metals, default=0)

    lost = sorted({net for name, pin, net, kind in rewires})
    high = [net for net in lost if highest_metal(net) > top_level]
    if high:
        fail(f"nets that lose a pin reach above {options.top_layer}: {', '.join(high)}")

    missing = [name for name, pin, net, kind in rewires if name not in places]
    if missing:
        fail(f"the DEF places no {missing[0]}")
    reach = 30000
    clusters = []
    for rewire in rewires:
        x, y = places[rewire[0]]
        near = [cluster for cluster in clusters
                if any(abs(x - places[other[0]][0]) + abs(y - places[other[0]][1]) <= reach for other in cluster)]
        merged = [rewire] + [item for cluster in near for item in cluster]
        clusters = [cluster for cluster in clusters if cluster not in near] + [merged]
    groups = {}
    for name, place in places.items():
        match = re.match(r"(spare_g\d+)_(nand2|nor2|inv|aoi21|oai21|xor2|buf|high|low|flop|gate)(\d?)$", name)
        if match:
            groups.setdefault(match.group(1), {}).setdefault(match.group(2), []).append((name, place))
    gated = {output: inputs for kind, output, inputs in gates if kind == "nor2"}

    # Write the plan: for each cluster its spares' pins, then its rewired inputs
    spares = 0
    with open(options.plan, "w") as stream:
        stream.write("# ECO 1 plan, written by flow/eco/plan_offset.py\n")
        for number, cluster in enumerate(sorted(clusters, key=lambda cluster: places[cluster[0][0]])):
            kinds = {kind for name, pin, net, kind in cluster}
            needed = {"nand2": 1}
            if "running" in kinds:
                needed["inv"] = 1
            outputs = [kind for kind in kinds if kind in gated]
            if outputs:
                needed["nor2"] = len(outputs)
            xs = [places[name][0] for name, pin, net, kind in cluster]
            ys = [places[name][1] for name, pin, net, kind in cluster]
            centre = (sum(xs) / len(xs), sum(ys) / len(ys))
            usable = [group for group, members in groups.items()
                      if all(len(members.get(kind, [])) >= count for kind, count in needed.items())]
            if not usable:
                fail("no spare group holds the cells that the plan needs")
            nearest = min(usable, key=lambda group: abs(groups[group]["nand2"][0][1][0] - centre[0]) +
                          abs(groups[group]["nand2"][0][1][1] - centre[1]))
            groups_place = {nearest: groups[nearest]["nand2"][0][1]}
            taken = {kind: sorted(members, key=lambda member: (-room(member[0]), member[0]))
                     for kind, members in groups.pop(nearest).items() if kind in needed}
            names = {"reset": f"eco1_reset{number}", "running": f"eco1_running{number}"}
            spare_place = groups_place[nearest]

            # Take the copies of the reset's inverse and of address bit 4 whose drivers stand nearest to the spares,
            # among those whose wiring stays on the ECO's layers
            def nearest_copy(copies):
                placed = [net for net in copies if design.drivers.get(net) and design.drivers[net][0] in places
                          and highest_metal(net) <= top_level]
                if not placed:
                    fail(f"every copy of {copies[0]} reaches above {options.top_layer}")
                return min(placed, key=lambda net: abs(places[design.drivers[net][0]][0] - spare_place[0]) +
                           abs(places[design.drivers[net][0]][1] - spare_place[1]))
            wiring = [("nand2", names["reset"], {"A": nearest_copy(running_nets), "B": nearest_copy(address_copies)})]
            if "inv" in needed:
                wiring.append(("inv", names["running"], {"A": names["reset"]}))
            for output in outputs:
                names[output] = f"{output}_{number}"
                wiring.append(("nor2", names[output], {"A": gated[output]["A"], "B": names["reset"]}))
            for kind, output, inputs in wiring:
                spare, place = taken[kind].pop(0)
                stream.write(f"spare {spare} Y {output} {' '.join(f'{pin} {net}' for pin, net in inputs.items())}\n")
                progress(f"spare {spare} at ({place[0] / 1000:.3f}, {place[1] / 1000:.3f}) um drives {output}")
                spares += 1
            for name, pin, net, kind in cluster:
                stream.write(f"rewire {name} {pin} {net} {names[kind]}\n")
            progress(f"cluster {number}: {len(cluster)} inputs about ({centre[0] / 1000:.1f}, {centre[1] / 1000:.1f}) um "
                     f"served by {nearest}")
    progress(f"wrote {options.plan}: {spares} spares, {len(rewires)} rewired inputs in {len(clusters)} clusters")


if __name__ == "__main__":
    main()
