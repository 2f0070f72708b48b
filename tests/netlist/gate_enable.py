#!/usr/bin/env python3
# Clock gate test enable check

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

BUILD = os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))), "build", "netlist_checks", "gate_enable")
SPOILS = ("low", "mode")


def check(path, models):
    print(f"gate_enable: reading {path}", flush=True)
    design = netlist.Netlist(path, models)
    gates = design.instances_of(r"sg13g2_slgcp_\d+$")
    plain = design.instances_of(r"sg13g2_lgcp_\d+$")
    print(f"gate_enable: {len(design.instances)} instances, {len(gates)} sg13g2_slgcp gates")
    errors = []

    # Reject gates without a test enable
    for name in plain:
        errors.append(f"{name} is a {design.cells[name]} without a test enable")
    if not gates:
        errors.append("no sg13g2_slgcp gate found")

    # Follow every SCE pin back to its source
    depths = []
    for name in gates:
        bits = design.instances[name].get("SCE", [])
        if len(bits) != 1:
            errors.append(f"{name}: SCE is not connected")
            continue
        source, inversions, depth = design.source(bits[0])
        if source != ("port", "scan_en"):
            errors.append(f"{name}: SCE comes from {source[0]} {source[1]}, not scan_en")
        elif inversions % 2:
            errors.append(f"{name}: SCE reaches scan_en through {inversions} inverters")
        else:
            depths.append(depth)
    if depths:
        print(f"gate_enable: {len(depths)} gates on scan_en, through at most {max(depths)} buffers")

    for line in errors[:20]:
        print(f"gate_enable: {line}")
    if len(errors) > 20:
        print(f"gate_enable: {len(errors) - 20} more errors")
    if errors:
        print(f"FAIL gate_enable: {len(errors)} of {len(gates)} gates wrong ({path})")
        return False
    print(f"PASS gate_enable: all {len(gates)} clock gates have SCE on scan_en ({path})")
    return True


def spoil(path, kind, build):
    with open(path) as handle:
        text = handle.read()
    gates = re.findall(r"(?m)^\s*sg13g2_slgcp_\d+\s+\\?(\S+)\s*\(", text)
    if not gates:
        raise netlist.NetlistError("no gate to spoil")
    target = gates[len(gates) // 2]
    connection = "1'b0" if kind == "low" else "scan_mode"
    text = netlist.rewire(text, target, "SCE", connection)
    os.makedirs(build, exist_ok=True)
    spoiled = os.path.join(build, f"spoiled_{kind}.v")
    with open(spoiled, "w") as handle:
        handle.write(text)
    print(f"gate_enable: spoiled copy {spoiled} has SCE of {target} on {connection}")
    return spoiled


def main():
    parser = argparse.ArgumentParser(description="Check that every clock gate has SCE on scan_en.")
    parser.add_argument("netlist")
    parser.add_argument("--build", default=BUILD)
    parser.add_argument("--spoil", choices=SPOILS, help="check a copy with one SCE moved")
    parser.add_argument("--self-test", action="store_true", help="pass only if every spoiled copy fails")
    args = parser.parse_args()
    start = time.time()

    try:
        paths = netlist.kit_models()
        models = [paths["cells"], paths["sram_512"], paths["sram_256"]]
        if args.self_test:
            caught = []
            for kind in SPOILS:
                print(f"gate_enable: self-test with spoil {kind}")
                caught.append(not check(spoil(args.netlist, kind, args.build), models))
            passed = all(caught)
            verdict = "PASS" if passed else "FAIL"
            print(f"{verdict} gate_enable self-test: {sum(caught)} of {len(SPOILS)} spoiled copies rejected")
        else:
            path = spoil(args.netlist, args.spoil, args.build) if args.spoil else args.netlist
            passed = check(path, models)
    except (OSError, netlist.NetlistError) as error:
        print(f"FAIL gate_enable: {error}")
        passed = False
    print(f"gate_enable: {time.time() - start:.0f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
