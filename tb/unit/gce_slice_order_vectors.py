# AND gate vectors for the slice order bench

import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import garble  # noqa: E402

# Labels that the bench sends, by the case and wire that take them
LABELS = ["starvation a0", "claim a0", "second read a0", "second read a1", "younger a0", "younger a2"]

# AND gates in the bench's order, each with the labels of its two inputs
GATES = [
    ("starvation", "starvation a0", "starvation a0"),
    ("claim", "claim a0", "claim a0"),
    ("second read", "second read a1", "second read a0"),
    ("second read reference", "second read a1", "second read a1"),
    ("younger, older gate", "younger a2", "younger a0"),
    ("younger, younger gate", "younger a2", "younger a2"),
]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: gce_slice_order_vectors.py OUTPUT")
    generator = random.Random(2718)
    delta = garble.random_offset(generator)
    tweak_base = generator.getrandbits(64)
    labels = {name: generator.getrandbits(128) for name in LABELS}

    # Same line format as the smoke bench: A0, B0, random bit, gate index, C0, G0, G1, G2, control bits
    lines = [f"{delta:032x} {tweak_base:016x}"]
    gates = set()
    for _, a_name, b_name in GATES:
        a0 = labels[a_name]
        b0 = labels[b_name]
        r = generator.getrandbits(1)
        gate = generator.getrandbits(32)
        while gate in gates:
            gate = generator.getrandbits(32)
        gates.add(gate)
        c0, g0, g1, g2, z_word = garble.garble_and(a0, b0, delta, r, gate, tweak_base)
        lines.append(f"{a0:032x} {b0:032x} {r:x} {gate:08x} {c0:032x} {g0:016x} {g1:016x} {g2:016x} {z_word:02x}")
    path = pathlib.Path(sys.argv[1])
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")
    print(f"gce_slice_order_vectors: wrote {path}, {len(GATES)} AND gates")


if __name__ == "__main__":
    main()
