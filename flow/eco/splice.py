# Splice of rerouted nets into a patched DEF
# Only the changed nets and the held nets released beside them take wiring from the held-route result, and every
# other entry must stay byte for byte.
import argparse
import os
import re
import sys

# Sections that must match the patched DEF, NETS apart from the changed nets
CHECKED_SECTIONS = [b"VIAS", b"NONDEFAULTRULES", b"COMPONENTS", b"PINS", b"SPECIALNETS", b"NETS"]
ROUTING = (b"+ ROUTED", b"+ FIXED", b"+ COVER", b"+ NOSHIELD")


class SpliceError(Exception):
    pass


def read_lines(path):
    with open(path, "rb") as file:
        return file.read().splitlines(keepends=True)


# Find each section as a range of lines, from its header to its END line
def find_sections(lines, path):
    sections = {}
    name = None
    for index, line in enumerate(lines):
        if name is None:
            word = line.split(b" ", 1)[0].rstrip()
            if word in CHECKED_SECTIONS and line.rstrip().endswith(b";"):
                name, start = word, index
        elif line.rstrip() == b"END " + name:
            if name in sections:
                raise SpliceError(f"{path} has two {name.decode()} sections")
            sections[name] = (start, index + 1)
            name = None
    if name is not None:
        raise SpliceError(f"{path}: section {name.decode()} has no END")
    for required in (b"COMPONENTS", b"NETS"):
        if required not in sections:
            raise SpliceError(f"{path} has no {required.decode()} section")
    return sections


# Split the NETS section into entries, each a net name and its lines
def net_entries(lines, span, path):
    start, end = span
    entries = []
    current = None
    for index in range(start + 1, end - 1):
        line = lines[index]
        if current is None:
            if not line.lstrip().startswith(b"- "):
                raise SpliceError(f"{path} line {index + 1}: expected a net entry")
            current = (line.split()[1].decode(), index)
        if line.rstrip().endswith(b";"):
            entries.append((current[0], current[1], index + 1))
            current = None
    if current is not None:
        raise SpliceError(f"{path}: net {current[0]} has no closing semicolon")
    return entries


def routing_start(lines, begin, finish):
    for index in range(begin, finish):
        if lines[index].lstrip().startswith(ROUTING):
            return index
    return None


# Compare one section of two files line by line, leaving out the entries in skip
def compare_section(name, old_lines, old_span, new_lines, new_span, skip_old=(), skip_new=()):
    old = [line for index, line in enumerate(old_lines[old_span[0]:old_span[1]], old_span[0]) if index not in skip_old]
    new = [line for index, line in enumerate(new_lines[new_span[0]:new_span[1]], new_span[0]) if index not in skip_new]
    if old == new:
        return [], len(old)
    faults = []
    if len(old) != len(new):
        faults.append(f"{name.decode()} has {len(new)} lines against {len(old)}")
    for before, after in zip(old, new):
        if before != after:
            faults.append(f"{name.decode()} differs: {before.strip()[:100].decode(errors='replace')!r} became "
                          f"{after.strip()[:100].decode(errors='replace')!r}")
            if len(faults) >= 10:
                break
    return faults, len(old)


def lines_of(entries, names):
    selected = set()
    for name, begin, finish in entries:
        if name in names:
            selected.update(range(begin, finish))
    return selected


# Layers of the vias, from the technology LEF and from the DEF's own VIAS section
def via_layers(lef_paths, def_lines, def_sections):
    layers = {}
    for path in lef_paths:
        via = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0] == "VIA":
                    via = words[1]
                    layers[via] = []
                elif via and words[:1] == ["LAYER"]:
                    layers[via].append(words[1].rstrip(";"))
                elif via and words[:1] == ["END"] and words[1:2] == [via]:
                    via = None
    if b"VIAS" in def_sections:
        start, end = def_sections[b"VIAS"]
        text = b"".join(def_lines[start + 1:end - 1]).decode()
        for body in re.split(r"\n\s*-\s+", "\n" + text)[1:]:
            name = body.split()[0]
            found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
            names = list(found.groups()) if found else re.findall(r"\+ RECT (\S+)", body)
            layers[name] = list(dict.fromkeys(names))
    return layers


def wiring_layers(lines):
    text = b"".join(lines).decode()
    wires = set()
    vias = set()
    for statement in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", text)[1:]:
        words = statement.replace(";", " ").split()
        if not words:
            continue
        layer = words[0]
        rest = " ".join(words[1:])
        via = re.search(r"\)\s+([A-Za-z_][\w\[\]]*)\s*(?:N|S|E|W|FN|FS|FE|FW)?\s*$", rest)
        if rest.count("(") >= 2 or "RECT" in rest:
            wires.add(layer)
        if via:
            vias.add(via.group(1))
    return wires, vias


def layer_order(name):
    found = re.match(r"([A-Za-z]+)(\d+)", name)
    if not found:
        return (1, 0, name)
    return (0, int(found.group(2)) * 2 + (found.group(1).upper() != "M"), name)


def splice(options):
    names = []
    with open(options.nets) as file:
        for line in file:
            name = line.strip()
            if name and not name.startswith("#"):
                names.append(name)
    if not names:
        raise SpliceError(f"{options.nets} names no net")
    released = []
    if options.released:
        with open(options.released) as file:
            released = [line.strip() for line in file if line.strip() and not line.startswith("#")]
    if set(released) & set(names):
        raise SpliceError(f"{options.released} names changed nets")
    changed = set(names) | set(released)
    print(f"splice: {len(names)} changed nets, {len(released)} released nets routed again beside them")

    # Read both DEFs
    print(f"splice: reading {options.patched}")
    patched = read_lines(options.patched)
    patched_sections = find_sections(patched, options.patched)
    patched_nets = net_entries(patched, patched_sections[b"NETS"], options.patched)
    print(f"splice: reading {options.scratch}")
    scratch = read_lines(options.scratch)
    scratch_sections = find_sections(scratch, options.scratch)
    scratch_nets = net_entries(scratch, scratch_sections[b"NETS"], options.scratch)

    # Check the changed nets in both
    patched_by_name = {name: (begin, finish) for name, begin, finish in patched_nets}
    scratch_by_name = {name: (begin, finish) for name, begin, finish in scratch_nets}
    faults = []
    idle = set()
    for name in names:
        if name not in patched_by_name:
            faults.append(f"changed net {name} is not in {options.patched}")
            continue
        if name not in scratch_by_name:
            faults.append(f"changed net {name} is not in {options.scratch}")
            continue
        begin, finish = patched_by_name[name]
        if routing_start(patched, begin, finish) is not None:
            faults.append(f"changed net {name} already has wiring in {options.patched}")
            continue
        scratch_begin, scratch_finish = scratch_by_name[name]
        pins = len(re.findall(rb"\(\s*\S+\s+\S+\s*\)", b"".join(patched[begin:finish])))
        if pins < 2:
            print(f"splice: changed net {name} has fewer than two pins ({pins}) and stays without wiring")
            idle.add(name)
            continue
        wiring = routing_start(scratch, scratch_begin, scratch_finish)
        if wiring is None:
            faults.append(f"changed net {name} has no wiring in {options.scratch}")
            continue
        head = patched[begin:finish]
        head[-1] = re.sub(rb" ;(\r?\n)$", rb"\1", head[-1])
        if head != scratch[scratch_begin:wiring]:
            faults.append(f"changed net {name} has other pins or properties in {options.scratch}")
    # Check that each released net keeps its pins and properties and has wiring in both
    for name in released:
        if name not in patched_by_name or name not in scratch_by_name:
            faults.append(f"released net {name} is not in both DEFs")
            continue
        begin, finish = patched_by_name[name]
        scratch_begin, scratch_finish = scratch_by_name[name]
        old_wiring = routing_start(patched, begin, finish)
        wiring = routing_start(scratch, scratch_begin, scratch_finish)
        if old_wiring is None or wiring is None:
            faults.append(f"released net {name} lacks wiring in one of the two DEFs")
        elif patched[begin:old_wiring] != scratch[scratch_begin:wiring]:
            faults.append(f"released net {name} has other pins or properties in {options.scratch}")
    if faults:
        raise SpliceError("\n".join(faults))
    names = [name for name in names if name not in idle] + released
    changed -= idle

    # Compare the held-route result with the patched DEF outside the changed nets
    print(f"splice: comparing {options.scratch} with {options.patched} outside the changed nets")
    checked = 0
    for section in CHECKED_SECTIONS:
        if (section in patched_sections) != (section in scratch_sections):
            faults.append(f"{section.decode()} is in only one of the two DEFs")
            continue
        if section not in patched_sections:
            continue
        skip_old = lines_of(patched_nets, changed) if section == b"NETS" else ()
        skip_new = lines_of(scratch_nets, changed) if section == b"NETS" else ()
        section_faults, count = compare_section(section, patched, patched_sections[section], scratch,
                                                scratch_sections[section], skip_old, skip_new)
        faults += section_faults
        checked += count
    if faults:
        raise SpliceError(f"{options.scratch} differs from {options.patched} outside the changed nets:\n"
                          + "\n".join(faults))
    print(f"splice: {checked} lines of {options.scratch} match the patched DEF outside the changed nets")

    # Find the layers of the new wiring, failing on a via that neither the LEF nor the DEF defines
    vias_by_name = via_layers(options.lef, patched, patched_sections)
    used = set()
    report = []
    for name in names:
        begin, finish = scratch_by_name[name]
        wires, vias = wiring_layers(scratch[routing_start(scratch, begin, finish):finish])
        layers = set(wires)
        for via in vias:
            layers.update(vias_by_name.get(via, []))
        unknown = sorted(via for via in vias if via not in vias_by_name)
        if unknown:
            faults.append(f"changed net {name} uses vias that no LEF or VIAS entry defines: {' '.join(unknown)}")
        used |= layers
        report.append(f"splice: {name}: wires on {' '.join(sorted(wires, key=layer_order))}; vias "
                      f"{' '.join(sorted(vias, key=layer_order))}; layers {' '.join(sorted(layers, key=layer_order))}")
    if faults:
        raise SpliceError("\n".join(faults))

    # Write the patched DEF with the changed entries from the result
    spliced = []
    cursor = 0
    for name, begin, finish in patched_nets:
        if name in changed:
            scratch_begin, scratch_finish = scratch_by_name[name]
            spliced += patched[cursor:begin]
            spliced += scratch[scratch_begin:scratch_finish]
            cursor = finish
    spliced += patched[cursor:]
    with open(options.output, "wb") as file:
        file.writelines(spliced)
    print(f"splice: wrote {options.output}")

    # Read the written DEF back and compare it with the patched one
    written = read_lines(options.output)
    written_sections = find_sections(written, options.output)
    written_nets = net_entries(written, written_sections[b"NETS"], options.output)
    if [name for name, _, _ in written_nets] != [name for name, _, _ in patched_nets]:
        os.remove(options.output)
        raise SpliceError(f"{options.output} lists other nets or another order than {options.patched}")
    skip_old = lines_of(patched_nets, changed)
    skip_new = lines_of(written_nets, changed)
    kept = [line for index, line in enumerate(patched) if index not in skip_old]
    written_kept = [line for index, line in enumerate(written) if index not in skip_new]
    if kept != written_kept:
        position = next((index for index, (before, after) in enumerate(zip(kept, written_kept)) if before != after),
                        min(len(kept), len(written_kept)))
        before = kept[position].strip()[:100].decode(errors="replace") if position < len(kept) else "the end"
        os.remove(options.output)
        raise SpliceError(f"{options.output} differs from {options.patched} outside the changed nets, first at "
                          f"{before!r}, and is removed")
    print(f"splice: {len(kept)} lines outside the changed nets, NETS, SPECIALNETS and COMPONENTS included, are "
          f"byte-identical to {options.patched}")

    # Report the layers that the new wiring uses
    for line in report:
        print(line)
    print(f"splice: the changed nets use {' '.join(sorted(used, key=layer_order))}")


def main():
    parser = argparse.ArgumentParser(description="Splice rerouted nets into a patched DEF")
    parser.add_argument("--patched", required=True, help="patched DEF, the changed nets without wiring")
    parser.add_argument("--routed", "--scratch", dest="scratch", required=True, help="DEF of the held route")
    parser.add_argument("--nets", required=True, help="file of the changed nets, one a line")
    parser.add_argument("--released", help="file of held nets that the route released and routed again")
    parser.add_argument("--out", "--output", dest="output", required=True, help="spliced DEF")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF with via definitions, repeatable; TECH_LEF from the environment by default")
    options = parser.parse_args()
    if not options.lef and os.environ.get("TECH_LEF"):
        options.lef = [os.environ["TECH_LEF"]]
    if not options.lef:
        print("splice: FAIL\nno LEF names the vias: give --lef or set TECH_LEF", file=sys.stderr)
        return 1
    try:
        splice(options)
    except SpliceError as error:
        print(f"splice: FAIL\n{error}", file=sys.stderr)
        return 1
    print("splice: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
