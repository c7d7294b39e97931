# Hand-off constraints
import argparse
import re
import sys

PORT_COMMANDS = ("set_input_delay", "set_output_delay", "set_load", "set_driving_cell")
REFERENCE = re.compile(r"^(set_input_delay|set_output_delay) (\S+) (.*?) ?-reference_pin \[get_pins \{([^}]+)\}\] "
                       r"(\[get_ports \{[^}]+\}\])$")
PORT_LINE = re.compile(r"^(\S+) (.*) \[get_ports \{([^}]+)\}\]$")
NUMBER = re.compile(r"^-?\d+\.\d+$")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


class Failure(Exception):
    pass


def number(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


# Read the reference registers and the ports
def read_table(path):
    references = {}
    ports = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "reference" and len(fields) == 4:
                references[fields[1]] = (float(fields[2]), float(fields[3]))
            elif fields[0] == "port" and len(fields) == 3:
                ports[fields[1]] = fields[2]
            else:
                raise Failure(f"{path}: unread line {line.strip()!r}")
    if not ports:
        raise Failure(f"{path} lists no port")
    return references, ports


# Fold the reference register's arrival into a port delay
# A -max delay takes the late arrival and a -min delay the early one. A line with neither becomes one of each.
def resolve(line, references, clocks):
    match = REFERENCE.match(line)
    if not match:
        raise Failure(f"unread reference line: {line}")
    command, value, options, pin, ports = match.groups()
    if pin not in references:
        raise Failure(f"no arrival measured at {pin}")
    early, late = references[pin]
    clock = re.search(r"-clock \[get_clocks \{([^}]+)\}\]", options)
    if not clock:
        raise Failure(f"a reference pin without a clock: {line}")
    clocks.setdefault(clock.group(1), pin)
    words = options.split()
    sides = [side for side in ("-min", "-max") if side in words]
    if not sides:
        sides = ["-min", "-max"]
        words.append(None)
    lines = []
    for side in sides:
        arrival = late if side == "-max" else early
        delay = float(value) + arrival if command == "set_input_delay" else float(value) - arrival
        rest = " ".join(side if word is None else word for word in words)
        lines.append(f"{command} {number(delay)} {rest} {ports}")
    return lines


# Round the timer's numbers and name library cells under any library
# The chip's timer may read the label banks' view under a library name of its own.
def tidy(line):
    words = []
    for word in line.split(" "):
        core = word.strip("{}")
        if NUMBER.match(core):
            word = word.replace(core, number(float(core)))
        words.append(word)
    line = " ".join(words)
    return re.sub(r"get_lib_cells \{[^}/]+/([^}]+)\}", r"get_lib_cells {*/\1}", line)


# Name a group of ports, a whole bus by its wildcard
def port_list(names, ports, indent):
    buses = {}
    for name in ports:
        bit = BIT.match(name)
        if bit:
            buses.setdefault(bit.group(1), set()).add(name)
    chosen = set(names)
    words = []
    done = set()
    for name in sorted(chosen, key=order):
        bit = BIT.match(name)
        if bit and bit.group(1) in buses and buses[bit.group(1)] <= chosen:
            if bit.group(1) not in done:
                words.append(f"{bit.group(1)}[*]")
                done.add(bit.group(1))
        else:
            words.append(name)
    lines = []
    current = ""
    for word in words:
        if current and len(current) + len(word) > 110 - (indent if not lines else 4):
            lines.append(current)
            current = word
        else:
            current = f"{current} {word}".strip()
    lines.append(current)
    return " \\\n    ".join(lines)


def order(name):
    bit = BIT.match(name)
    return (bit.group(1), int(bit.group(2))) if bit else (name, -1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    try:
        references, ports = read_table(options.table)
        with open(options.raw) as stream:
            raw = stream.read().splitlines()

        # Drop the timer's banner
        while raw and raw[0].startswith("#"):
            raw.pop(0)

        # Resolve the reference pins and gather port lines that differ only in the port
        clocks = {}
        body = []
        groups = {}
        for line in raw:
            if "-reference_pin" in line:
                resolved = resolve(line, references, clocks)
            else:
                resolved = [line]
            for item in resolved:
                item = tidy(item)
                match = PORT_LINE.match(item)
                if match and match.group(1) in PORT_COMMANDS:
                    key = f"{match.group(1)} {match.group(2)}"
                    if key not in groups:
                        groups[key] = []
                        body.append(key)
                    groups[key].append(match.group(3))
                else:
                    body.append(item)

        # Check that no sign-off procedure is left
        for item in body:
            if re.search(r"-reference_pin|^source |at_mean_arrival|mean_clock_arrival|^proc ", item):
                raise Failure(f"unresolved line: {item}")
        for key, names in groups.items():
            unknown = [name for name in names if name not in ports]
            if unknown:
                raise Failure(f"{key} names ports that the design lacks: {unknown[:3]}")

        # Write the file
        header = [
            f"# Generated by flow/handoff/sdc.py from {options.source} on the routed {options.top} "
            f"at {options.corner}; do not edit",
            "#",
            "# Times are in ps and loads in fF. Clocks are propagated, and every port delay counts from the clock edge",
            "# at the clock port. The flow's constraints count each port budget from the mean clock arrival at the",
            "# registers, so the arrival at the register nearest that mean, at this corner, is folded into each delay.",
            "# A -max delay takes its late arrival and a -min delay its early one, added at inputs and taken off at",
            "# outputs.",
        ]
        for clock, pin in sorted(clocks.items()):
            early, late = references[pin]
            header.append(f"#   {clock}: register clock pin {pin}, early {number(early)} ps, late {number(late)} ps")
        if not clocks:
            header.append("#   no port delay had a reference register, so the delays are as written")
        lines = list(header)
        for item in body:
            if item in groups:
                lines.append(f"{item} [get_ports {{{port_list(groups[item], ports, len(item))}}}]")
            else:
                lines.append(item)
        with open(options.output, "w") as stream:
            stream.write("\n".join(lines) + "\n")
        print(f"handoff: wrote {options.output}, {len(groups)} port lines, clocks "
              + ", ".join(f"{clock} from {pin}" for clock, pin in sorted(clocks.items())))
    except (Failure, OSError, ValueError) as error:
        print(f"handoff: {options.output} not written: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
