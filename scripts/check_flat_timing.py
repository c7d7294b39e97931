# Flat timing across the hierarchy
import argparse
import concurrent.futures
import hashlib
import json
import os
import shlex
import subprocess
import tomllib

from layout_files import CheckFailure, need, run, step

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")
GROUPS = ("AO_{vt}_{corner}_nldm_211120.lib.gz", "INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
          "OA_{vt}_{corner}_nldm_211120.lib.gz", "SEQ_{vt}_{corner}_nldm_220123.lib",
          "SIMPLE_{vt}_{corner}_nldm_211120.lib.gz")


def libraries(lib_dir, corner):
    paths = [os.path.join(lib_dir, "asap7sc7p5t_" + group.format(vt=vt, corner=corner))
             for vt in ("LVT", "SLVT", "RVT") for group in GROUPS]
    paths.append(os.path.join(lib_dir, "fakeram_256x128.lib"))
    return [need(path, "Liberty") for path in paths]


def modes(config):
    with open(need(config, "sign-off configuration"), "rb") as stream:
        entries = tomllib.load(stream).get("mode", [])
    if not entries:
        raise CheckFailure(f"{config} names no mode")
    return {entry["name"]: entry["sdc"] for entry in entries}


def inputs_of(options):
    sdcs = [path for sdc in modes(options.config).values() for path in sdc]
    return [options.top_netlist, options.top_spef, options.block_netlist, options.block_spef, SCRIPT, *sdcs]


# Fingerprint the inputs by content, so that a rebuild with equal results reuses the sessions
def stamp(paths, timer):
    digests = {}
    for path in paths:
        digest = hashlib.sha256()
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        digests[path] = digest.hexdigest()
    digests["timer"] = timer
    return digests


# Fingerprint the modes, the only part of the configuration that the sessions read
def mode_stamp(options):
    return json.dumps(modes(options.config), sort_keys=True)


# Run one session a mode and corner
def session(options, mode, sdc, corner):
    folder = os.path.join(options.results, mode, corner)
    os.makedirs(folder, exist_ok=True)
    result = os.path.join(folder, "result.txt")
    if os.path.exists(result):
        os.remove(result)
    environment = dict(os.environ,
                       FLAT_LIBS=" ".join(libraries(options.lib_dir, corner)),
                       FLAT_NETLISTS=f"{options.top_netlist} {options.block_netlist}",
                       FLAT_TOP=options.top, FLAT_BLOCK=options.block, FLAT_COPIES=str(options.copies),
                       FLAT_TOP_SPEF=options.top_spef, FLAT_BLOCK_SPEF=options.block_spef,
                       FLAT_SDC=" ".join(sdc), FLAT_OUT=folder, FLAT_HUB=options.hub)
    step(f"timing {mode} at {corner} flat, log in {folder}/timer.log")
    with open(os.path.join(folder, "timer.log"), "w") as log:
        try:
            code = subprocess.run([*shlex.split(options.timer), SCRIPT], env=environment,
                                  stdout=log, stderr=subprocess.STDOUT, timeout=options.timeout).returncode
        except subprocess.TimeoutExpired:
            return f"{mode} {corner}: the timer ran out of time"
    if code != 0 or not os.path.exists(result):
        return f"{mode} {corner}: the timer stopped (exit {code}); see {folder}/timer.log"
    step(f"timed {mode} at {corner}")
    return None


def ensure_results(options):
    for path in inputs_of(options):
        need(path, "timing input")
    manifest = os.path.join(options.results, "inputs.json")
    wanted = stamp(inputs_of(options), options.timer)
    wanted["modes"] = mode_stamp(options)
    if os.path.exists(manifest) and json.load(open(manifest)) == wanted:
        step(f"flat results in {options.results} are up to date")
        return []
    if os.path.exists(manifest):
        os.remove(manifest)
    jobs = [(mode, sdc, corner) for mode, sdc in modes(options.config).items() for corner in options.corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        errors = [error for error in pool.map(lambda job: session(options, *job), jobs) if error]
    if not errors:
        json.dump(wanted, open(manifest, "w"))
    return errors


def read_result(path):
    result = {"arrival": {}}
    for line in open(need(path, "flat timing result")):
        words = line.split()
        if words[0] == "arrival":
            result["arrival"][words[1]] = words[2:]
        elif words[0] == "leg":
            result.setdefault("legs", {})[words[1]] = words[2:]
        else:
            result[words[0]] = float(words[1])
    return result


def judge_slack(options):
    failures = []
    for mode in modes(options.config):
        for corner in options.corners:
            result = read_result(os.path.join(options.results, mode, corner, "result.txt"))
            for side in ("setup", "hold"):
                key = f"{side}_slack_ns"
                if key not in result:
                    failures.append(f"{mode} {corner} has no {side} slack")
                    continue
                slack = result[key]
                if abs(slack) > 1e3:
                    failures.append(f"{mode} {corner} times no {side} path")
                    continue
                step(f"{mode} {corner} {side} slack {slack * 1e3:.1f} ps")
                if slack < 0:
                    failures.append(f"{mode} {corner} {side} slack is {slack * 1e3:.1f} ps")
            if result.get("violating_endpoints", 0) > 0:
                step(f"{mode} {corner}: {int(result['violating_endpoints'])} endpoints with negative slack")
    return failures


def judge_skew(options):
    failures = []
    for mode in modes(options.config):
        for corner in options.corners:
            result = read_result(os.path.join(options.results, mode, corner, "result.txt"))
            if not result["arrival"]:
                failures.append(f"{mode} {corner} has no clock arrivals")
            for clock, words in sorted(result["arrival"].items()):
                if int(words[0]) == 0:
                    failures.append(f"{mode} {corner}: {clock} reaches no register")
                    continue
                count, early, early_pin, late, late_pin = int(words[0]), float(words[1]), words[2], float(words[3]), words[4]
                spread = (late - early) * 1e3
                step(f"{mode} {corner} {clock}: {count} registers, arrival {early * 1e3:.1f} ps at {early_pin} to "
                     f"{late * 1e3:.1f} ps at {late_pin}, skew {spread:.1f} ps (limit {options.max_skew_ps:g})")
                if spread > options.max_skew_ps:
                    failures.append(f"{mode} {corner} {clock} skew {spread:.1f} ps is over {options.max_skew_ps:g} ps")
    return failures


# Exchange pipeline from the writer's output register to the first read
PIPELINE = ("output register", "xout register", "hub input register", "hub output register", "xin register",
            "bank write", "first read")


def judge_exchange(options):
    failures = []
    mode, corner = options.exchange_mode, options.exchange_corner
    result = read_result(os.path.join(options.results, mode, corner, "result.txt"))
    legs = result.get("legs", {})
    extra = 0
    names = {"out": "slice xout register to hub input register", "in": "hub output register to slice xin register",
             "ready": "hub ready back to the slice xout register"}
    for leg in ("out", "in", "ready"):
        words = legs.get(leg)
        if not words or words[0] == "none" or len(words) < 4:
            failures.append(f"{mode} {corner} has no timing of the {leg} leg")
            continue
        pins, slack, hub, others = int(words[0]), float(words[1]), int(words[2]), int(words[3])
        step(f"leg {leg} ({names[leg]}), {pins} pins at {corner}: worst slack {slack * 1e3:.1f} ps"
             + ("" if leg == "ready" else f", {hub} hub registers and {others} others at the far end"))
        if slack < 0:
            failures.append(f"the {leg} leg misses by {-slack * 1e3:.1f} ps at {corner}")
        if leg != "ready":
            if hub == 0:
                failures.append(f"the {leg} leg reaches no register of the hub")
            if others:
                step(f"  registers outside the hub on the {leg} leg: {' '.join(words[4:])}")
                extra += 1
    cycles = len(PIPELINE) - 1 + extra
    step(f"pipeline: {', '.join(f'{index} {name}' for index, name in enumerate(PIPELINE))}")
    step(f"exchange latency: {cycles} cycles from the writer's output register to the first read"
         f"{f', with {extra} extra register stages on the legs' if extra else ''} (requirement {options.max_cycles})")
    if cycles > options.max_cycles:
        failures.append(f"the exchange takes {cycles} cycles, over {options.max_cycles}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("judge", choices=("slack", "skew", "exchange"))
    parser.add_argument("--top", default="gce_cluster")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--block", default="gce_slice")
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--block-spef", required=True)
    parser.add_argument("--copies", type=int, default=8)
    parser.add_argument("--config", required=True)
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in the static timer")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--results", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--max-skew-ps", type=float, default=100.0)
    parser.add_argument("--hub", default="u_label_xbar")
    parser.add_argument("--exchange-mode", default="func")
    parser.add_argument("--exchange-corner", default="SS")
    parser.add_argument("--max-cycles", type=int, default=7)
    options = parser.parse_args()

    def body():
        errors = ensure_results(options)
        if errors:
            return errors
        return {"slack": judge_slack, "skew": judge_skew, "exchange": judge_exchange}[options.judge](options)

    run({"slack": "flat-timing", "skew": "skew", "exchange": "exchange-latency"}[options.judge], body)


if __name__ == "__main__":
    main()
