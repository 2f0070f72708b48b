#!/usr/bin/env python3
# Load-state power and clock gating

import argparse
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tests", "netlist"))
sys.path.insert(0, os.path.join(ROOT, "tests", "power"))
import activity  # noqa: E402
import netlist  # noqa: E402

RESULTS = os.path.join(ROOT, "build", "iddingsite_ssb", "results", "ihp-sg13g2", "iddingsite_ssb", "base")
BUILD = os.path.join(ROOT, "build", "power_states")
SDC = os.path.join(ROOT, "constraints", "iddingsite_ssb_func.sdc")
SCOPE = ["TOP", "iddingsite_ssb_tb", "dut"]
GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
UNIT_GATE = re.compile(r"u_gate_\w+\.u_icg$")
SRAM = re.compile(r"RM_IHPSG13_\w+$")

CLK_NS = 8.51

# Limits of the specification, as shares of the sweep's standard-cell power
FULL = "sweep"
RATIOS = {"idle": 0.15, "acquire": 0.40}
GATED_MIN = 0.90
STATES = {"acquire": "PSS-only acquisition", "sweep": "full candidate sweep", "idle": "idle"}
# Each spoiled copy must miss its own target
SPOILS = {"open": "idle", "bypass": "gated"}


def say(text):
    print(f"power_states: {text}", flush=True)


def clock_root(design, bit):
    """Follow a clock net back through buffers and clock gates to its port.

    Returns the port or other driver, and the gates passed on the way.
    """
    gates = []
    while True:
        source, _, _ = design.source(bit)
        name = source[0]
        if name not in design.cells or not GATE.match(design.cells[name]):
            return source, gates
        gates.append(name)
        bit = design.instances[name]["CLK"][0]


def gated_share(design, flop_cells):
    """Count the flops and SRAM clocks whose clock passes a clock gate."""
    counts = {}
    ungated = []
    srams = {"gated": 0, "total": 0}
    for name, cell in design.cells.items():
        is_flop = cell in flop_cells
        is_sram = bool(SRAM.match(cell))
        if not (is_flop or is_sram):
            continue
        pin = "CLK" if is_flop else "A_CLK"
        bits = design.instances[name].get(pin, [])
        if len(bits) != 1:
            raise netlist.NetlistError(f"{name} has no {pin} connection")
        root, gates = clock_root(design, bits[0])
        if is_sram:
            srams["total"] += 1
            srams["gated"] += bool(gates)
            continue
        label = root[1] if root[0] == "port" else f"{root[0]} {root[1]}"
        entry = counts.setdefault(label, {"gated": 0, "total": 0})
        entry["total"] += 1
        if gates:
            entry["gated"] += 1
        else:
            ungated.append(name)
    return counts, srams, ungated


def spoil(path, kind, build):
    """Write a copy of the netlist with the unit gates held open or every gate replaced by a buffer.

    Only the unit gates can be held open. The gates that synthesis adds below
    them stand for flop enables, and the workload fails when they are open.
    """
    with open(path) as handle:
        text = handle.read()
    pattern = re.compile(r"(?ms)^(\s*)(sg13g2_s?lgcp_\d+)\s+(\\\S+\s|\S+)\s*\((.*?)\);")
    count = 0

    def replace(match):
        nonlocal count
        indent, cell, name, body = match.groups()
        pins = dict(re.findall(r"\.(\w+)\s*\(([^()]*)\)", body))
        if kind == "open":
            if not UNIT_GATE.search(name.strip().lstrip("\\")):
                return match.group(0)
            count += 1
            body = re.sub(r"\.GATE\s*\([^()]*\)", ".GATE(1'b1)", body)
            return f"{indent}{cell} {name}({body});"
        count += 1
        return f"{indent}sg13g2_buf_1 {name}(.A({pins['CLK']}), .X({pins['GCLK']}));"

    text = pattern.sub(replace, text)
    if not count:
        raise netlist.NetlistError("no clock gate to spoil")
    spoiled = os.path.join(build, f"spoiled_{kind}.v")
    with open(spoiled, "w") as handle:
        handle.write(text)
    what = "held open" if kind == "open" else "replaced by buffers"
    say(f"spoiled copy {spoiled}: {count} clock gates {what}")
    return spoiled


def window_power(report):
    """Standard-cell, clock network and macro power of one window, in mW.

    The clock network (the Clock group of report_power) is part of the
    standard cells.
    """
    with open(report) as handle:
        groups = json.load(handle)
    total = groups["Total"]
    macro = groups["Macro"]
    clock = groups["Clock"]
    pad = groups.get("Pad", {"internal": 0, "switching": 0, "leakage": 0, "total": 0})
    cells = {key: (total[key] - macro[key] - pad[key]) * 1e3 for key in ("internal", "switching", "leakage", "total")}
    return cells, clock["total"] * 1e3, macro["total"] * 1e3


def check(args, path, build):
    """Measure one netlist and return what it misses, as (target, text) pairs."""
    os.makedirs(build, exist_ok=True)
    liberty = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lib",
                           "sg13g2_stdcell_typ_1p20V_25C.lib")
    failures = []

    try:
        for needed in [path, args.odb, args.sdc, liberty] + ([args.spef] if args.spef else []):
            if not os.path.isfile(needed):
                raise activity.ActivityError(f"missing input {needed}")

        # Count the gated flops
        models = os.path.join(build, "models.v")
        flop_cells = activity.cell_models(liberty, models, os.path.join(build, "models.log"), say)
        say(f"reading {path}")
        kit = netlist.kit_models()
        design = netlist.Netlist(path, [kit["cells"], kit["sram_512"], kit["sram_256"]])
        counts, srams, ungated = gated_share(design, flop_cells)
        flops = sum(entry["total"] for entry in counts.values())
        gated = sum(entry["gated"] for entry in counts.values())
        if not flops:
            raise activity.ActivityError("no flop found in the netlist")
        share = gated / flops
        for root, entry in sorted(counts.items()):
            say(f"clock {root}: {entry['gated']} of {entry['total']} flops behind a clock gate")
        say(f"SRAM clocks: {srams['gated']} of {srams['total']} behind a clock gate")
        for name in ungated[:10]:
            say(f"  ungated: {name}")
        if len(ungated) > 10:
            say(f"  and {len(ungated) - 10} more ungated flops")
        verdict = "met" if share >= GATED_MIN else "MISSED"
        print(f"flops behind clock gates: {gated} of {flops}, {100 * share:.1f}% (at least {100 * GATED_MIN:.0f}%) {verdict}")
        if share < GATED_MIN:
            failures.append(("gated", f"gated share {100 * share:.1f}%"))

        # Find the windows in a first run, then trace them in a second
        binary = activity.build("netlist", [path, models], build, args.threads, say)
        windows, _ = activity.simulate("windows", binary, build, {}, say)
        missing = [name for name in STATES if name not in windows]
        if missing:
            raise activity.ActivityError("the workload prints no window for " + ", ".join(missing))
        for name in STATES:
            first, last = windows[name]
            say(f"window {name}: {first:.1f} to {last:.1f} ns ({(last - first) / CLK_NS:.0f} clk cycles)")
        again, saif_dir = activity.simulate("activity", binary, build, windows, say)
        if any(again.get(name) != windows[name] for name in STATES):
            raise activity.ActivityError("the second run printed other windows")

        # Carry the net activity to every cell pin
        entries = []
        for name in STATES:
            duration, nets = activity.window_activity(saif_dir, name, SCOPE)
            target = os.path.join(build, f"{name}_pins.saif")
            written, lost = activity.write_pin_saif(target, design, duration, nets, SCOPE[1:])
            say(f"window {name}: {len(nets)} nets traced, {written} pin activities written")
            if lost:
                say(f"  {len(lost)} pins on untraced nets, first {lost[0]}")
            entries.append(f"{name}={target}")

        # Report power per window
        environment = dict(os.environ, POWER_ODB=args.odb, POWER_SDC=args.sdc, POWER_SAIF=" ".join(entries),
                           POWER_OUT=build, POWER_SPEF=args.spef or "")
        log = os.path.join(build, "power.log")
        say(f"reporting power with OpenROAD, log in {log}")
        with open(log, "w") as handle:
            result = subprocess.run(["openroad", "-exit", "-no_splash", os.path.join(ROOT, "scripts", "power_states.tcl")],
                                    stdout=handle, stderr=subprocess.STDOUT, env=environment)
        if result.returncode:
            raise activity.ActivityError(f"openroad exited with {result.returncode}, see {log}")
        if not args.spef:
            say("parasitics estimated from placement, not extracted")

        # Show the clock network within the cells, and the SRAMs apart
        powers = {}
        print(f"{'state':<22}{'internal':>10}{'switching':>11}{'leakage':>10}{'cells':>10}{'clock':>10}"
              f"{'macros':>10}  mW")
        for name, label in STATES.items():
            cells, clock, macros = window_power(os.path.join(build, f"{name}_power.json"))
            powers[name] = cells["total"]
            print(f"{label:<22}{cells['internal']:>10.3f}{cells['switching']:>11.3f}{cells['leakage']:>10.4f}"
                  f"{cells['total']:>10.3f}{clock:>10.3f}{macros:>10.3f}")
        say("cells include the clock network (clock); macros are the eight SRAMs, left out of the ratios")

        # Judge the ratios
        for name, limit in RATIOS.items():
            ratio = powers[name] / powers[FULL]
            verdict = "met" if ratio <= limit else "MISSED"
            print(f"{STATES[name]} / {STATES[FULL]}: {100 * ratio:.1f}% (limit {100 * limit:.0f}%) {verdict}")
            if ratio > limit:
                failures.append((name, f"{STATES[name]} at {100 * ratio:.1f}%"))
    except (OSError, ValueError, KeyError, netlist.NetlistError, activity.ActivityError) as error:
        failures.append(("error", str(error)))
    return failures


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of the load states and the gated flop share.")
    parser.add_argument("--netlist", default=os.environ.get("POWER_NETLIST", os.path.join(RESULTS, "6_final.v")))
    parser.add_argument("--odb", default=os.environ.get("POWER_ODB", os.path.join(RESULTS, "6_final.odb")))
    parser.add_argument("--spef", default=os.environ.get("POWER_SPEF"),
                        help="extracted parasitics; without it they are estimated from placement")
    parser.add_argument("--sdc", default=os.environ.get("POWER_SDC", SDC))
    parser.add_argument("--build", default=BUILD)
    parser.add_argument("--threads", type=int, default=4, help="compile jobs")
    parser.add_argument("--spoil", choices=SPOILS, help="run on a copy whose unit gates are held open (open) "
                        "or whose clock gates are replaced by buffers (bypass)")
    parser.add_argument("--self-test", action="store_true", help="pass only if every spoiled copy fails")
    args = parser.parse_args()
    start = time.time()
    os.makedirs(args.build, exist_ok=True)

    # Run every spoiled copy and expect it to miss its own target
    if args.self_test:
        caught = 0
        for kind, target in SPOILS.items():
            say(f"self-test with spoil {kind}")
            build = os.path.join(args.build, f"spoil_{kind}")
            os.makedirs(build, exist_ok=True)
            try:
                failures = check(args, spoil(args.netlist, kind, build), build)
            except (OSError, netlist.NetlistError) as error:
                say(f"spoil {kind}: no spoiled copy, {error}")
                continue
            say(f"spoil {kind}: {'; '.join(text for _, text in failures) or 'nothing missed'}")
            caught += target in [name for name, _ in failures]
        passed = caught == len(SPOILS)
        say(f"{time.time() - start:.0f} s in all")
        print(f"{'PASS' if passed else 'FAIL'} power_states self-test: {caught} of {len(SPOILS)} spoiled copies "
              "miss their target")
        return 0 if passed else 1

    try:
        path = spoil(args.netlist, args.spoil, args.build) if args.spoil else args.netlist
        failures = check(args, path, args.build)
    except (OSError, netlist.NetlistError) as error:
        failures = [("error", str(error))]
    say(f"{time.time() - start:.0f} s in all")
    if failures:
        print(f"FAIL power_states: {'; '.join(text for _, text in failures)}")
        return 1
    print("PASS power_states: both ratios and the gated share met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
