#!/usr/bin/env python3
# Scan chain flush

import argparse
import math
import os
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import netlist  # noqa: E402

BUILD = os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))), "build", "netlist_checks", "scan_flush")
CHAINS = 8
SPOILS = ("swap", "tie", "bypass")
SCAN_FLOP = r"sg13g2_sdf\w+$"
LOCKUP = r"sg13g2_dllrq_\d+$"


def say(text):
    print(f"scan_flush: {text}", flush=True)


def pin_bit(design, instance, pin):
    bits = design.instances[instance].get(pin, [])
    return bits[0] if len(bits) == 1 else "1'bz"


def clock_port(design, bit, memo):
    """Follow a clock net back through buffers and gates to its port.

    Returns the port, or what drives the clock instead, and the number of
    inverters passed.
    """
    start = design.net(bit)
    if start in memo:
        return memo[start]
    net = start
    inversions = 0
    for _ in range(200):
        source, passed, _ = design.source(net)
        inversions += passed
        if source[0] in ("port", "constant", "undriven"):
            memo[start] = (source[1] if source[0] == "port" else source[0], inversions)
            return memo[start]
        cell = design.cells[source[0]]
        if not cell.startswith("sg13g2_slgcp") and not cell.startswith("sg13g2_lgcp"):
            memo[start] = (f"{cell} {source[0]}", inversions)
            return memo[start]
        net = pin_bit(design, source[0], "CLK")
    raise netlist.NetlistError(f"clock loop at {bit}")


def trace(design, report=say):
    """Trace every chain from its scan output back to a scan input."""
    flops = set(design.instances_of(SCAN_FLOP))
    latches = set(design.instances_of(LOCKUP))
    errors = []
    chains = []
    owner = {}
    memo = {}
    report(f"{len(design.instances)} instances, {len(flops)} scan flops, {len(latches)} lockup latches")

    for chain in range(CHAINS):
        members = []
        found = []
        inversions = 0
        bit = f"scan_out[{chain}]"
        end = None
        while True:
            source, passed, _ = design.source(bit)
            inversions += passed
            if source[0] == "port":
                end = source[1]
                break
            if source[0] in flops and source[1] == "Q":
                data = "SCD"
            elif source[0] in latches and source[1] == "Q":
                data = "D"
            else:
                end = f"{source[0]} {source[1]}"
                break
            if source[0] in owner:
                end = f"{source[0]}, already on chain {owner[source[0]]}"
                break
            owner[source[0]] = chain

            # Note each latch with the number of flops after it
            if data == "D":
                found.append((len(members), source[0]))
            else:
                members.append(source[0])
            bits = design.instances[source[0]].get(data, [])
            if len(bits) != 1:
                end = f"the unconnected {data} of {source[0]}"
                break
            bit = bits[0]
        members.reverse()
        if end != f"scan_in[{chain}]":
            errors.append(f"chain {chain} starts at {end}, not at scan_in[{chain}]")

        # Count the steps between clock domains
        clocks = [clock_port(design, pin_bit(design, name, "CLK"), memo) for name in members]
        domains = [clock[0] for clock in clocks]
        steps = {index + 1: (domains[index], domains[index + 1]) for index in range(len(domains) - 1)
                 if domains[index] != domains[index + 1]}
        for name, (domain, inverted) in zip(members, clocks):
            if domain not in ("clk", "pclk") or inverted % 2:
                errors.append(f"chain {chain}: clock of {name} comes from {domain} through {inverted} inverters")
                break
        if len(steps) > 1 or any(step != ("clk", "pclk") for step in steps.values()):
            errors.append(f"chain {chain} steps between clocks {list(steps.values())}")

        # Check that a lockup latch sits at each step and nowhere else
        # The latch must be open in the low phase of the clock of the flop
        # ahead, so its GATE_N must see that clock in phase.
        lockups = []
        placed = {}
        for downstream, name in found:
            position = len(members) - downstream
            lockups.append(name)
            if position in placed:
                errors.append(f"chain {chain}: lockup latches {placed[position]} and {name} in a row")
            placed[position] = name
            if position not in steps:
                ahead = members[position - 1] if position > 0 else f"scan_in[{chain}]"
                errors.append(f"chain {chain}: lockup latch {name} after {ahead} is not at a step between clocks")
                continue
            ahead = members[position - 1]
            gate = clock_port(design, pin_bit(design, name, "GATE_N"), memo)
            clock = clocks[position - 1]
            if gate[0] != clock[0] or gate[1] % 2 != clock[1] % 2:
                errors.append(f"chain {chain}: GATE_N of {name} follows {gate[0]} through {gate[1]} inverters, "
                              f"not the clock of {ahead}")
            if design.level(pin_bit(design, name, "RESET_B")) != 1:
                errors.append(f"chain {chain}: RESET_B of {name} is not tied high")
        for position in sorted(set(steps) - set(placed)):
            errors.append(f"chain {chain}: no lockup latch at the step from {steps[position][0]} to "
                          f"{steps[position][1]} after {members[position - 1]}")

        path = " -> ".join(sorted(set(domains), key=domains.index)) if domains else "none"
        through = f", lockup {' '.join(lockups)}" if lockups else ""
        report(f"chain {chain}: {len(members)} flops, clocks {path}{through}, {inversions} inverters, from {end}")
        chains.append({"length": len(members), "inverted": inversions % 2, "members": members,
                       "lockups": [(placed[position], members[position]) for position in sorted(placed)
                                   if position < len(members)]})

    # Every scan flop and lockup latch must sit on exactly one chain
    missing = sorted(flops - set(owner))
    if missing:
        errors.append(f"{len(missing)} scan flops are on no chain, e.g. {missing[0]}")
    stray = sorted(latches - set(owner))
    if stray:
        errors.append(f"{len(stray)} lockup latches are on no chain, e.g. {stray[0]}")

    # Every scan enable must come from scan_en
    wrong = []
    for name in sorted(flops):
        source, inversions, _ = design.source(pin_bit(design, name, "SCE"))
        if source != ("port", "scan_en") or inversions % 2:
            wrong.append(name)
    if wrong:
        errors.append(f"{len(wrong)} scan flops have SCE off scan_en, e.g. {wrong[0]}")

    # Compare the spread of the lengths with 2% of the ideal length
    lengths = [chain["length"] for chain in chains]
    ideal = math.ceil(len(flops) / CHAINS)
    spread = max(lengths) - min(lengths)
    limit = math.floor(0.02 * ideal)
    report(f"lengths {min(lengths)} to {max(lengths)}, spread {spread} (limit {limit}, ideal length {ideal})")
    if spread > limit:
        errors.append(f"chain lengths spread by {spread}, more than {limit}")
    return chains, errors


def simulate(path, chains, build, run, timeout):
    arguments = [f"+length{index}={chain['length']}" for index, chain in enumerate(chains)]
    mask = sum(chain["inverted"] << index for index, chain in enumerate(chains))
    arguments += [f"+invert={mask:02x}", f"+run={run}"]
    passed, reason, _ = netlist.simulate("tb_scan_flush", os.path.join(HERE, "tb_scan_flush.sv"), path,
                                         build, arguments, timeout, say)
    return passed, "every chain returned its pattern" if passed else reason


def spoil(path, kind, build):
    """Write a copy of the netlist with one chain broken."""
    design = netlist.Netlist(path, [netlist.kit_models()[name] for name in ("cells", "sram_512", "sram_256")])
    chains, _ = trace(design, report=lambda text: None)
    if not chains[2]["members"] or not chains[5]["members"]:
        raise netlist.NetlistError("chain 2 or 5 is empty, so there is nothing to spoil")
    with open(path) as handle:
        text = handle.read()
    first = chains[2]["members"][len(chains[2]["members"]) // 2]
    if kind == "swap":
        second = chains[5]["members"][len(chains[5]["members"]) // 2]
        first_net = netlist.connection(text, first, "SCD")
        second_net = netlist.connection(text, second, "SCD")
        text = netlist.rewire(text, first, "SCD", second_net)
        text = netlist.rewire(text, second, "SCD", first_net)
        note = f"SCD of {first} and {second} swapped"
    elif kind == "tie":
        text = netlist.rewire(text, first, "SCD", "1'b0")
        note = f"SCD of {first} tied low"
    else:
        lockups = [pair for chain in chains for pair in chain["lockups"]]
        if not lockups:
            raise netlist.NetlistError("no chain has a lockup latch, so there is nothing to bypass")
        latch, behind = lockups[0]
        text = netlist.rewire(text, behind, "SCD", netlist.connection(text, latch, "D"))
        note = f"lockup latch {latch} bypassed, SCD of {behind} taken from its D"
    spoiled = os.path.join(build, f"spoiled_{kind}.v")
    with open(spoiled, "w") as handle:
        handle.write(text)
    say(f"spoiled copy {spoiled}: {note}")
    return spoiled


def check(path, build, run, timeout):
    say(f"reading {path}")
    models = netlist.kit_models()
    design = netlist.Netlist(path, [models["cells"], models["sram_512"], models["sram_256"]])
    chains, errors = trace(design)
    for line in errors:
        say(f"error: {line}")
    structure = not errors
    say(f"structure: {'PASS' if structure else 'FAIL'}")
    shifted, reason = simulate(path, chains, build, run, timeout)
    say(f"simulation: {'PASS' if shifted else 'FAIL'} ({reason})")
    lengths = " ".join(str(chain["length"]) for chain in chains)
    if structure and shifted:
        print(f"PASS scan_flush: chains {lengths} ({path})")
    else:
        failed = [name for name, good in (("structure", structure), ("simulation", shifted)) if not good]
        print(f"FAIL scan_flush: {' and '.join(failed)} ({path})")
    return structure, shifted


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains and shift a pattern through them.")
    parser.add_argument("netlist")
    parser.add_argument("--build", default=BUILD)
    parser.add_argument("--spoil", choices=SPOILS, help="check a copy with one chain broken")
    parser.add_argument("--self-test", action="store_true",
                        help="pass only if the trace and the simulation both reject every spoiled copy")
    parser.add_argument("--run", type=int, default=32, help="longest run of equal bits in the pattern")
    parser.add_argument("--timeout", type=int, default=1200, help="simulation limit in seconds")
    args = parser.parse_args()
    start = time.time()
    os.makedirs(args.build, exist_ok=True)

    try:
        if args.self_test:
            caught = 0
            for kind in SPOILS:
                say(f"self-test with spoil {kind}")
                folder = os.path.join(args.build, f"spoil_{kind}")
                os.makedirs(folder, exist_ok=True)
                structure, shifted = check(spoil(args.netlist, kind, folder), folder, args.run, args.timeout)
                caught += not structure and not shifted
            passed = caught == len(SPOILS)
            print(f"{'PASS' if passed else 'FAIL'} scan_flush self-test: "
                  f"{caught} of {len(SPOILS)} spoiled copies rejected by both the trace and the simulation")
        else:
            path = spoil(args.netlist, args.spoil, args.build) if args.spoil else args.netlist
            passed = all(check(path, args.build, args.run, args.timeout))
    except (OSError, KeyError, netlist.NetlistError) as error:
        print(f"FAIL scan_flush: {error}")
        passed = False
    say(f"{time.time() - start:.0f} s in all")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
