#!/usr/bin/env python3
# Four-state reset check

import argparse
import os
import re
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import netlist  # noqa: E402

BUILD = os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))), "build", "netlist_checks", "xcheck")
# The result valid flop sits behind the ranking clock gate, which stays closed
# while idle, so without its reset it is never cleared
SPOILS = ("m_axis_tvalid",)


def say(text):
    print(f"xcheck: {text}", flush=True)


def spoil(path, port, build):
    """Write a copy of the netlist whose flop behind one output has no reset."""
    models = netlist.kit_models()
    design = netlist.Netlist(path, [models["cells"], models["sram_512"], models["sram_256"]])
    source, _, _ = design.source(port)
    if source[0] not in design.cells or "RESET_B" not in design.instances[source[0]]:
        raise netlist.NetlistError(f"{port} is not driven by a flop with a reset")
    with open(path) as handle:
        text = netlist.rewire(handle.read(), source[0], "RESET_B", "1'b1")
    spoiled = os.path.join(build, f"spoiled_{port}.v")
    with open(spoiled, "w") as handle:
        handle.write(text)
    say(f"spoiled copy {spoiled}: RESET_B of {source[0]} tied high")
    return spoiled


def check(path, build, timeout):
    say(f"reading {path}")
    passed, reason, lines = netlist.simulate("tb_xcheck", os.path.join(HERE, "tb_xcheck.sv"), path,
                                             build, [], timeout, say)

    # Require the summary lines, so that a bench cut short cannot pass
    summary = [line for line in lines if re.match(r"(unknown control samples|samples with unknown data|unknown data bits)", line)]
    if passed and len(summary) != 3:
        passed, reason = False, "summary lines missing from the log"
    if passed:
        print(f"PASS xcheck: no unknown control output after reset ({path})")
    else:
        print(f"FAIL xcheck: {reason} ({path})")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Reset the netlist from unknown and look for unknown control outputs.")
    parser.add_argument("netlist")
    parser.add_argument("--build", default=BUILD)
    parser.add_argument("--spoil", choices=SPOILS, help="check a copy whose flop behind this output has no reset")
    parser.add_argument("--self-test", action="store_true", help="pass only if every spoiled copy fails")
    parser.add_argument("--timeout", type=int, default=600, help="simulation limit in seconds")
    args = parser.parse_args()
    start = time.time()
    os.makedirs(args.build, exist_ok=True)

    try:
        if args.self_test:
            caught = 0
            for port in SPOILS:
                say(f"self-test with spoil {port}")
                caught += not check(spoil(args.netlist, port, args.build), args.build, args.timeout)
            passed = caught == len(SPOILS)
            print(f"{'PASS' if passed else 'FAIL'} xcheck self-test: {caught} of {len(SPOILS)} spoiled copies rejected")
        else:
            path = spoil(args.netlist, args.spoil, args.build) if args.spoil else args.netlist
            passed = check(path, args.build, args.timeout)
    except (OSError, netlist.NetlistError) as error:
        print(f"FAIL xcheck: {error}")
        passed = False
    say(f"{time.time() - start:.0f} s in all")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
