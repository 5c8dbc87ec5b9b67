#!/usr/bin/env python3
# ============================================================================
# logic_diff.py : changed logic between a database and new netlist
# ============================================================================

import argparse
import glob
import json
import os
import random
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl  # noqa: E402
from netlist import evaluate_tree  # noqa: E402


def arguments():
    parser = argparse.ArgumentParser(description="Finds the registers, macro and clock-gate inputs and output "
                                     "ports whose function differs between the database netlist and a new "
                                     "netlist, and writes the new logic behind them, cut at nets that the "
                                     "database already holds.")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty files (globs)")
    parser.add_argument("--database", required=True, help="netlist written from the database")
    parser.add_argument("--new", required=True, help="resynthesised netlist")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--clock", action="append", default=[], help="clock input port")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in the functional mode")
    parser.add_argument("--skip-output", action="append", default=[], help="output ports not compared (globs)")
    parser.add_argument("--skip-register", action="append", default=[],
                        help="database registers that the new netlist lacks by design (globs)")
    parser.add_argument("--avoid-net", action="append", default=[],
                        help="database nets never taken as cut points (globs)")
    parser.add_argument("--width", type=int, default=2048, help="random patterns")
    parser.add_argument("--rounds", type=int, default=40, help="proof rounds before giving up")
    parser.add_argument("--flip-tries", type=int, default=20, help="proof rounds for the flip form of a point")
    parser.add_argument("--seeded", type=int, default=16, help="changed points whose patterns are seeded")
    parser.add_argument("--flips", type=int, default=4096, help="inputs flipped one by one around a seed")
    parser.add_argument("--deep-pins", type=int, default=400,
                        help="gate pins in the fan-in cone of a changed point tried as rectification points")
    parser.add_argument("--deep-fanout", type=int, default=3000,
                        help="largest fan-out cone, in gates, of a rectification point")
    parser.add_argument("--spare-clock", default="core_clk",
                        help="clock port of the spare flops, the only clock that a new register may have")
    parser.add_argument("--registers", help="write the new registers and the database cells near their logic to "
                        "this file and stop")
    parser.add_argument("--flops", help="spare flop chosen for each new register (REGISTER INSTANCE per line)")
    parser.add_argument("--candidates", help="write the rectification candidates to this file and stop")
    parser.add_argument("--ranked", help="candidate order from the timing of the database, best first")
    parser.add_argument("--check-only", action="store_true",
                        help="compare only; exit 1 on any changed point")
    return parser.parse_args()


def log(text):
    print(f"logic_diff: {text}", flush=True)


def main():
    args = arguments()
    started = time.time()
    os.makedirs(args.out, exist_ok=True)
    report = []

    # ------------------------------------------------------------------
    # Views
    # ------------------------------------------------------------------
    paths = []
    for pattern in args.liberty:
        found = sorted(glob.glob(os.path.expandvars(pattern)))
        if not found:
            sys.exit(f"logic_diff: no Liberty file matches {pattern}")
        paths.extend(found)
    cells = nl.read_liberty(paths)
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = int(value)

    # A spare flop that serves a new register takes its name, so that both
    # netlists share the register's state and its next state is a point
    flops = {}
    if args.flops:
        with open(args.flops) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2:
                    flops[words[1]] = words[0]

    database_module = nl.read_verilog(args.database)
    new_module = nl.read_verilog(args.new)
    database = nl.Circuit(database_module, cells, args.clock, held, args.skip_output, rename=flops)
    new = nl.Circuit(new_module, cells, args.clock, held, args.skip_output)
    missing = sorted(set(flops) - {each.name for each in database_module.instances})
    if missing:
        sys.exit(f"logic_diff: FAIL, the chosen spare flops are not in the database: {missing}")
    taken = sorted(register for spare, register in flops.items() if database.registers.get(register) != spare or
                   any(re.sub(r"\$_[A-Z0-9_]+$", "", each.name) == register
                       for each in database_module.instances if each.name != spare))
    if taken:
        sys.exit(f"logic_diff: FAIL, the database already holds the registers given to spare flops: {taken}")
    log(f"database {len(database.nodes)} gates, {len(database.registers)} registers; "
        f"new {len(new.nodes)} gates, {len(new.registers)} registers")
    for circuit, name in ((database, "database"), (new, "new netlist")):
        if circuit.unknown:
            sys.exit(f"logic_diff: the {name} uses cells without a Liberty view: {sorted(circuit.unknown)}")
        for net in sorted(circuit.undriven):
            report.append(f"undriven net in the {name}: {net}")

    # ------------------------------------------------------------------
    # Registers and clocks
    # ------------------------------------------------------------------
    def skipped(name):
        return any(nl._match(pattern, name) for pattern in args.skip_register)

    failures = []
    database_only = sorted(name for name in database.registers if name not in new.registers and not skipped(name))
    new_only = sorted(name for name in new.registers if name not in database.registers)
    for name in database_only:
        report.append(f"register only in the database (stays in place, no longer read): {name}")
    refused = []
    for name in sorted(set(new_only) | set(flops.values())):
        problem = spare_problem(new, name, args.spare_clock)
        if problem:
            refused.append(f"register {name} {problem}, and a spare flop serves only a register on "
                           f"{args.spare_clock} without a clock gate or an asynchronous set or reset")
    failures.extend(refused)
    for name in new_only:
        if not args.registers:
            failures.append(f"register only in the new netlist, which needs a spare flop: {name}")
    for name in sorted(set(database.registers) & set(new.registers)):
        if database.clock_source[name] != new.clock_source[name]:
            failures.append(f"clock of {name} differs: database {database.clock_source[name]}, "
                            f"new {new.clock_source[name]}")

    if args.registers:
        for failure in refused:
            log("FAIL " + failure)
        if refused:
            write_report(args.out, report, [], refused, None, started)
            sys.exit("logic_diff: FAIL, a new register cannot take a spare flop")
        write_registers(args.registers, new, database, new_only)
        log(f"{len(new_only)} new registers written to {args.registers}")
        return

    database_points = {key: point for key, point in database.points.items()
                       if not (key.startswith("R:") and skipped(key[2:]))}
    common = sorted(set(database_points) & set(new.points))
    for key in sorted(set(new.points) - set(database_points)):
        if not key.startswith("R:"):
            failures.append(f"compare point only in the new netlist: {key}")
    for key in sorted(set(database_points) - set(new.points)):
        if not key.startswith("R:"):
            failures.append(f"compare point only in the database: {key}")

    # ------------------------------------------------------------------
    # Changed points: simulation, then a proof of the rest
    # ------------------------------------------------------------------
    patterns = nl.Patterns(args.width)
    database_order = database.order()
    new_order = new.order()

    def simulate():
        mask = patterns.mask
        return (database.simulate(patterns, mask, database_order), new.simulate(patterns, mask, new_order), mask)

    database_values, new_values, mask = simulate()
    changed = set()
    for round_number in range(1, args.rounds + 1):
        for key in common:
            if key in changed:
                continue
            if database.point_value(database_points[key], database_values, mask) != \
                    new.point_value(new.points[key], new_values, mask):
                changed.add(key)
        blif = nl.Blif()
        outputs = []
        keys = []
        for key in common:
            if key in changed:
                continue
            outputs.append((blif.point(database, "a", database_points[key]), blif.point(new, "b", new.points[key]),
                            False))
            keys.append(key)
        verdict, detail = nl.prove(blif, outputs, os.path.join(args.out, "proofs"), f"points_{round_number}")
        log(f"points round {round_number}: {len(changed)} changed by simulation, {len(keys)} to prove: {verdict}")
        if verdict == "proved":
            break
        if verdict == "undecided":
            sys.exit(f"logic_diff: FAIL, the proof of the unchanged points is undecided ({detail})")
        patterns.add(detail)
        database_values, new_values, mask = simulate()
    else:
        sys.exit(f"logic_diff: FAIL, the unchanged points are not proved after {args.rounds} rounds")

    changed = sorted(changed)

    # A change often shows in few random patterns (one register address, a
    # reset). Patterns around one where each point differs sharpen the
    # signatures that the patch forms are chosen by.
    keys = sorted(set(database.variables.values()) | set(new.variables.values()))
    generator = random.Random(args.width)
    for key in changed[:args.seeded]:
        difference = database.point_value(database_points[key], database_values, mask) ^ \
            new.point_value(new.points[key], new_values, mask)
        index = (difference & -difference).bit_length() - 1
        support = set()
        for net in new.points[key].inputs.values():
            support |= new.support(net)
        for net in database_points[key].inputs.values():
            support |= database.support(net)
        support = sorted(support)
        if len(support) > args.flips:
            support = sorted(generator.sample(support, args.flips))
        patterns.add({variable: (patterns(variable) >> index) & 1 for variable in keys}, neighbours=63,
                     flips=support)
    if changed:
        database_values, new_values, mask = simulate()

    with open(os.path.join(args.out, "changed_points.txt"), "w") as handle:
        for key in changed:
            handle.write(key + "\n")
    log(f"{len(common)} points compared, {len(changed)} changed")
    for key in changed:
        log(f"  changed {key}")

    if failures:
        for failure in failures:
            log("FAIL " + failure)
    if args.check_only:
        write_report(args.out, report, changed, failures, None, started)
        sys.exit(1 if changed or failures else 0)
    if failures:
        write_report(args.out, report, changed, failures, None, started)
        sys.exit("logic_diff: FAIL, the change needs more than new wiring and spare gates")
    if not changed:
        write_report(args.out, report, changed, failures, None, started)
        sys.exit("logic_diff: no compare point changed, so the database needs no ECO")

    # ------------------------------------------------------------------
    # Patch forms
    # ------------------------------------------------------------------
    # Each changed point takes the first of these that is proved:
    #   wire   the new function is a database net (or its inverse)
    #   flip   the old data net XOR an AND of up to four database nets, the
    #          usual shape of a changed constant or reset value
    #   cone   the new netlist's cone, cut at nets that the database holds
    # The output of a spare flop that serves a register is usable logic
    usable = {node.output for node in database.nodes.values() if node.instance in flops}

    def avoided(net):
        return net not in usable and any(nl._match(pattern, net) for pattern in args.avoid_net)

    def table():
        signatures = {}
        for net, value in database_values.items():
            if net in database.clock_nets or net in database.undriven or net.startswith("V:") or avoided(net):
                continue
            if net in database.constants or net not in database.nodes and net not in database.variables:
                continue
            signatures.setdefault(value, []).append(net)
        for nets in signatures.values():
            nets.sort(key=lambda net: (len(net), net))
        return signatures

    roots = {}
    old_nets = {}
    targets = {}
    for key in changed:
        point = new.points[key]
        roots[key] = point.net if key.startswith("R:") else point.inputs["A"]
        if roots[key] is None:
            sys.exit(f"logic_diff: FAIL, {key} has no data net in the new netlist")
        target = rewire_target(database, database_points[key])
        if target is None:
            sys.exit(f"logic_diff: FAIL, {key} has no pin in the database that the ECO can rewire")
        targets[key] = target
        old_nets[key] = database_pin_net(database_module, database, target[0], target[1])

    # A spare flop's D sits on a tie, so its new data takes the cone form
    # rather than a flip of a constant
    tied = {key for key in changed if old_nets[key] in database.nodes and
            database.nodes[old_nets[key]].tree[0] == "const"}

    # ------------------------------------------------------------------
    # Rectification points deeper in the cone
    # ------------------------------------------------------------------
    # A gate pin in the fan-in cone of a changed point can take the change
    # instead of the point's own data pin, where its arrival is earlier.
    # The pin is a candidate when flipping it, wherever a point it reaches
    # differs, fixes every such point and breaks none. Its new value is the
    # old net combined with an AND of database nets.
    register_instances = set(database.registers.values())
    instance_nodes = {}
    fanout_nodes = {}
    for node in database.nodes.values():
        instance_nodes.setdefault(node.instance, []).append(node)
        for net in set(node.inputs.values()):
            fanout_nodes.setdefault(net, []).append(node)
    point_readers = {}
    for key, point in database.points.items():
        for net in set(point.inputs.values()):
            point_readers.setdefault(net, []).append(key)
    position = {node.output: index for index, node in enumerate(database_order)}

    def node_inputs(node, values, overrides, flip_pin=None):
        result = []
        for pin, net in node.inputs.items():
            value = overrides[net] if net in overrides else \
                values[net] if net in values else patterns("U:" + net)
            result.append(mask ^ value if pin == flip_pin else value)
        return result

    def flipped_points(instance, pin):
        """Values of the points that a flip of one gate pin reaches."""
        overrides = {}
        for node in instance_nodes.get(instance, []):
            if pin in node.inputs:
                overrides[node.output] = node.function(node_inputs(node, database_values, {}, pin), mask)
        pending = {}
        stack = list(overrides)
        while stack:
            net = stack.pop()
            for node in fanout_nodes.get(net, []):
                if node.output not in pending and node.output not in overrides and node.instance not in register_instances:
                    pending[node.output] = node
                    stack.append(node.output)
                    if len(pending) > args.deep_fanout:
                        return None
        for net in sorted(pending, key=lambda each: position.get(each, 0)):
            node = pending[net]
            overrides[net] = node.function(node_inputs(node, database_values, overrides), mask)
        values = {}
        for net in overrides:
            for key in point_readers.get(net, []):
                point = database.points[key]
                values[key] = evaluate_tree(point.tree, {pin_name: overrides.get(each, database_values.get(each, 0))
                                                         for pin_name, each in point.inputs.items()}, mask)
        return values, set(overrides)

    def point_target(key):
        old = database.point_value(database.points[key], database_values, mask)
        if key in new.points and key in database_points:
            return old, new.point_value(new.points[key], new_values, mask)
        return old, old

    def deep_candidates(key, signatures, rejected):
        found = []
        seen = {old_nets[key]}
        queue = [(old_nets[key], 0)]
        pins = []
        while queue and len(pins) < args.deep_pins:
            net, depth = queue.pop(0)
            node = database.nodes.get(net)
            if node is None or node.instance in register_instances:
                continue
            for pin, source in sorted(node.inputs.items()):
                if source in database.clock_nets or source in database.constants or source not in database_values:
                    continue
                pins.append((node.instance, pin, source, depth + 1))
                if source not in seen:
                    seen.add(source)
                    queue.append((source, depth + 1))
        covers = {}
        for instance, pin, source, depth in pins:
            if (instance, pin) in rejected:
                continue
            result = flipped_points(instance, pin)
            if result is None or not result[0]:
                continue
            flipped, fanout = result
            keep_ok = mask
            flip_ok = mask
            keys = []
            for point_key, value in flipped.items():
                old, target = point_target(point_key)
                keep_ok &= mask ^ (old ^ target)
                flip_ok &= mask ^ (value ^ target)
                if old != target:
                    keys.append(point_key)
            if keep_ok | flip_ok != mask or keep_ok == mask or key not in keys:
                continue
            must_flip = mask ^ keep_ok
            must_keep = mask ^ flip_ok
            if must_flip not in covers:
                covers[must_flip] = [(value, nets[0], False) for value, nets in signatures.items()
                                     if value & must_flip == must_flip] + \
                                    [(mask ^ value, nets[0], True) for value, nets in signatures.items()
                                     if (mask ^ value) & must_flip == must_flip]
            # Nets behind the pin would close a loop
            cover = deep_cover([choice for choice in covers[must_flip] if choice[1] not in fanout], must_keep)
            if cover is None:
                continue
            # Where the old value is known wherever the flip acts, the
            # rectified value is an OR or an AND-NOT, which one NAND2 or
            # NOR2 gives from the old net's inverse, if the database has it.
            # Otherwise an XOR takes the old net itself.
            old = database_values[source]
            inverse = [net for net in inverter_neighbours(source) if net not in fanout and
                       net not in [name for name, _ in cover]][:1]
            kind = "xor"
            if inverse and old & must_flip == 0:
                kind = "nand"
            elif inverse and (mask ^ old) & must_flip == 0:
                kind = "nor"
            found.append({"id": f"{instance}/{pin}", "instance": instance, "pin": pin, "net": source,
                          "inverse": inverse[0] if kind != "xor" else None, "kind": kind, "depth": depth,
                          "cover": cover, "keys": sorted(keys), "points": sorted(flipped)})
        return found

    # Nets that an inverter joins to a net, on either side
    def inverter_neighbours(net):
        result = []
        node = database.nodes.get(net)
        if node is not None and node.instance not in register_instances and len(node.inputs) == 1 and \
                node.tree == ("not", ("var", next(iter(node.inputs)))):
            result.append(next(iter(node.inputs.values())))
        for reader in fanout_nodes.get(net, []):
            if len(reader.inputs) == 1 and reader.tree == ("not", ("var", next(iter(reader.inputs)))):
                result.append(reader.output)
        return result

    def deep_cover(choices, must_keep):
        current = mask
        chosen = []
        for _ in range(4):
            if current & must_keep == 0:
                return chosen
            best = None
            for value, net, inverted in choices:
                rank = (bin(current & value & must_keep).count("1"), bin(current & value).count("1"), len(net), net)
                if best is None or rank < best[0]:
                    best = (rank, value, net, inverted)
            if best is None or best[1] & current & must_keep == current & must_keep:
                return None
            chosen.append((best[2], best[3]))
            current &= best[1]
        return chosen if current & must_keep == 0 else None

    def deep_term(candidate):
        terms = [("not", ("var", f"d{index}")) if inverted else ("var", f"d{index}")
                 for index, (net, inverted) in enumerate(candidate["cover"])]
        cover = ("and", terms) if len(terms) > 1 else terms[0]
        if candidate["kind"] == "nand":
            return ("not", ("and", [("var", "inverse"), ("not", cover)]))
        if candidate["kind"] == "nor":
            return ("not", ("or", [("var", "inverse"), cover]))
        return ("xor", [("var", "old"), cover])

    ranking = None
    if args.ranked:
        ranking = []
        with open(args.ranked) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2:
                    ranking.append(words[1])

    def flip_cover(key, signatures, mask):
        """Database nets whose AND is the change of the point's function."""
        old = database_values.get(old_nets[key])
        if old is None:
            return None
        delta = new_values[roots[key]] ^ old
        if targets[key][2]:
            delta ^= mask
        chosen = []
        current = mask
        for _ in range(4):
            best = None
            for value, nets in signatures.items():
                for candidate, inverted in ((value, False), (mask ^ value, True)):
                    if candidate & delta != delta:
                        continue
                    remaining = bin(current & candidate).count("1")
                    if best is None or remaining < best[0]:
                        best = (remaining, nets[0], inverted, candidate)
            if best is None or best[3] & current == current:
                return None
            chosen.append((best[1], best[2]))
            current &= best[3]
            if current == delta:
                return chosen
        return None

    def cone(keys, signatures, mask):
        cuts = {}
        gates = []
        seen = set()
        queue = [roots[key] for key in keys]
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in new.constants:
                cuts[net] = ("const", new.constants[net])
                continue
            value = new_values.get(net)
            if value is not None:
                if value == 0 or value == mask:
                    cuts[net] = ("const", int(value == mask))
                    continue
                if value in signatures:
                    cuts[net] = ("net", signatures[value][0], False)
                    continue
                if mask ^ value in signatures:
                    cuts[net] = ("net", signatures[mask ^ value][0], True)
                    continue
            if net in new.nodes:
                node = new.nodes[net]
                if node.instance in new.registers.values():
                    sys.exit(f"logic_diff: FAIL, no database net equals the output of register {node.instance}")
                gates.append(net)
                queue.extend(node.inputs.values())
                continue
            sys.exit(f"logic_diff: FAIL, no database net equals {net} ({new.variables.get(net, 'no driver')})")
        return cuts, gates

    flip_failed = set()
    flip_tries = {}
    deep_rejected = set()
    deep_tries = {}
    for round_number in range(1, args.rounds + 1):
        signatures = table()

        # Deep candidates, listed for the timing ranking or taken in its order
        chosen = {}
        if args.candidates or ranking is not None:
            candidates = {}
            for key in changed:
                for candidate in deep_candidates(key, signatures, deep_rejected):
                    candidates.setdefault(candidate["id"], candidate)
            if args.candidates:
                listing = list(candidates.values())
                for key in changed:
                    cover = flip_cover(key, signatures, mask) if key not in tied else None
                    if cover is not None:
                        instance, pin, _ = targets[key]
                        listing.append({"id": "flip:" + key, "instance": instance, "pin": pin, "net": old_nets[key],
                                        "inverse": None, "kind": "xor", "depth": 0, "cover": cover, "keys": [key],
                                        "points": [key]})
                with open(args.candidates, "w") as handle:
                    json.dump(listing, handle, indent=1)
                # One line a candidate for the timing session:
                # ID INSTANCE PIN GATE COVER_NET ...
                with open(os.path.splitext(args.candidates)[0] + ".txt", "w") as handle:
                    for candidate in listing:
                        handle.write(" ".join([candidate["id"], candidate["instance"], candidate["pin"],
                                               candidate["kind"]] + [net for net, _ in candidate["cover"]]) + "\n")
                log(f"{len(listing)} rectification candidates written to {args.candidates}")
                write_report(args.out, report, changed, failures, None, started)
                return
            covered = set()
            reached = set()
            for identifier in ranking:
                if identifier.startswith("flip:"):
                    covered.add(identifier[5:])
                    continue
                candidate = candidates.get(identifier)
                if candidate is None or covered & set(candidate["keys"]) or reached & set(candidate["points"]):
                    continue
                covered |= set(candidate["keys"])
                reached |= set(candidate["points"])
                for key in candidate["keys"]:
                    chosen[key] = candidate

        forms = {}
        for key in changed:
            value = new_values[roots[key]]
            if targets[key][2]:
                value ^= mask
            if value in signatures:
                forms[key] = ("wire", signatures[value][0], False)
            elif mask ^ value in signatures:
                forms[key] = ("wire", signatures[mask ^ value][0], True)
            elif key in chosen:
                forms[key] = ("deep", chosen[key])
            elif key not in flip_failed and key not in tied and (cover := flip_cover(key, signatures, mask)) is not None:
                forms[key] = ("flip", old_nets[key], cover)
            else:
                forms[key] = ("cone",)
        # A deep point that reaches a wired point is dropped
        for key in changed:
            if forms[key][0] == "deep" and any(forms[other][0] != "deep" for other in forms[key][1]["keys"]):
                deep_rejected.add((forms[key][1]["instance"], forms[key][1]["pin"]))
                forms[key] = ("flip", old_nets[key], flip_cover(key, signatures, mask)) \
                    if flip_cover(key, signatures, mask) is not None else ("cone",)
        cuts, gates = cone([key for key in changed if forms[key][0] == "cone"], signatures, mask)

        blif = nl.Blif()
        outputs = []
        checks = []
        owners = []
        for key in changed:
            form = forms[key]
            right = blif.net(new, "b", roots[key])
            inverted = targets[key][2]
            if form[0] == "wire":
                outputs.append((blif.net(database, "a", form[1]), right, inverted ^ form[2]))
                checks.append(("point", key))
                owners.append(key)
            elif form[0] == "flip":
                names = {"old": blif.net(database, "a", form[1])}
                terms = []
                for index, (net, net_inverted) in enumerate(form[2]):
                    names[f"d{index}"] = blif.net(database, "a", net)
                    terms.append(("not", ("var", f"d{index}")) if net_inverted else ("var", f"d{index}"))
                tree = ("xor", [("var", "old"), ("and", terms) if len(terms) > 1 else terms[0]])
                outputs.append((blif.tree(tree, names), right, inverted))
                checks.append(("point", key))
                owners.append(key)
        # Each deep point is proved on a copy of its fan-out cone
        proved_deep = {}
        for key in changed:
            if forms[key][0] != "deep" or forms[key][1]["id"] in proved_deep:
                continue
            candidate = forms[key][1]
            prefix = f"c{len(proved_deep)}"
            proved_deep[candidate["id"]] = prefix
            names = {"old": blif.net(database, "a", candidate["net"])}
            if candidate["inverse"]:
                names["inverse"] = blif.net(database, "a", candidate["inverse"])
            for index, (net, net_inverted) in enumerate(candidate["cover"]):
                names[f"d{index}"] = blif.net(database, "a", net)
            rectified = blif.tree(deep_term(candidate), names)
            for node in instance_nodes[candidate["instance"]]:
                if candidate["pin"] not in node.inputs:
                    continue
                pins = {pin: rectified if pin == candidate["pin"] else blif.net(database, "a", net)
                        for pin, net in node.inputs.items()}
                blif.emitted[(prefix, node.output)] = blif.tree(node.tree, pins)
            for point_key in candidate["points"]:
                left = blif.point(database, prefix, database.points[point_key])
                if point_key in new.points and point_key in database_points:
                    right_point = blif.point(new, "b", new.points[point_key])
                else:
                    right_point = blif.point(database, "a", database.points[point_key])
                outputs.append((left, right_point, False))
                checks.append(("point", point_key))
                owners.append(candidate["id"])
        for net, cut in sorted(cuts.items()):
            if cut[0] == "const":
                left = blif.tree(("const", cut[1]), {})
                inverted = False
            else:
                left = blif.net(database, "a", cut[1])
                inverted = cut[2]
            outputs.append((left, blif.net(new, "b", net), inverted))
            checks.append(("cut", net))
            owners.append(None)
        verdict, detail = nl.prove(blif, outputs, os.path.join(args.out, "proofs"), f"cuts_{round_number}")
        shapes = {shape: sum(form[0] == shape for form in forms.values()) for shape in ("wire", "flip", "deep", "cone")}
        log(f"patch round {round_number}: {shapes['wire']} wired, {shapes['flip']} flipped, {shapes['deep']} "
            f"rectified deeper, {shapes['cone']} by cone of {len(gates)} gates above {len(cuts)} cut nets: {verdict}")
        if verdict == "proved":
            break
        if verdict == "undecided":
            sys.exit(f"logic_diff: FAIL, a patch point is undecided ({detail})")
        # Only the forms whose output failed count a try, where ABC names it
        blamed = None
        falsified = [index for index in getattr(blif, "falsified", []) if index < len(checks)]
        if falsified:
            blamed = {owners[index] for index in falsified}
            for index in falsified:
                kind, name = checks[index]
                log(f"  {kind} {name} differs" + (f" from {cuts[name]}" if kind == "cut" else ""))
        # The counterexample separates the false pair's signatures. A point
        # whose flip cover fails too often takes its cone. A false cut
        # often has siblings of the same signature (bits of one decode), so
        # each input of both sides is also flipped alone around it.
        flips = set()
        for index in falsified:
            kind, name = checks[index]
            if kind == "cut":
                flips |= new.support(name)
                if cuts[name][0] == "net":
                    flips |= database.support(cuts[name][1])
        patterns.add(detail, flips=sorted(flips)[:args.flips])
        database_values, new_values, mask = simulate()
        for identifier in proved_deep:
            if blamed is not None and identifier not in blamed:
                continue
            deep_tries[identifier] = deep_tries.get(identifier, 0) + 1
            if deep_tries[identifier] >= args.flip_tries:
                instance, pin = identifier.rsplit("/", 1)
                deep_rejected.add((instance, pin))
        for key in changed:
            if blamed is not None and key not in blamed:
                continue
            if forms[key][0] == "flip":
                flip_tries[key] = flip_tries.get(key, 0) + 1
                if flip_tries[key] >= args.flip_tries:
                    flip_failed.add(key)
    else:
        sys.exit(f"logic_diff: FAIL, the patch points are not proved after {args.rounds} rounds")

    # ------------------------------------------------------------------
    # Patch module and its connections
    # ------------------------------------------------------------------
    cut_ports = []
    port_of = {}

    def cut_port(database_net, inverted, new_net=None):
        if database_net not in port_of:
            port_of[database_net] = f"cut_{len(port_of)}"
            cut_ports.append({"port": port_of[database_net], "net": database_net})
        return ("~" if inverted else "") + port_of[database_net]

    names = {}
    for net, cut in sorted(cuts.items()):
        names[net] = ("1'b1" if cut[1] else "1'b0") if cut[0] == "const" else cut_port(cut[1], cut[2])
    for index, net in enumerate(sorted(gates)):
        names[net] = f"node_{index}"

    point_ports = []
    expressions = {}
    deep_done = set()
    for key in changed:
        form = forms[key]
        instance, pin, inverted = targets[key]
        if form[0] == "deep":
            candidate = form[1]
            if candidate["id"] in deep_done:
                continue
            deep_done.add(candidate["id"])
            terms = " & ".join(cut_port(net, net_inverted) for net, net_inverted in candidate["cover"])
            if candidate["kind"] == "nand":
                expression = f"~({cut_port(candidate['inverse'], False)} & ~({terms}))"
            elif candidate["kind"] == "nor":
                expression = f"~({cut_port(candidate['inverse'], False)} | ({terms}))"
            else:
                expression = f"({cut_port(candidate['net'], False)} ^ ({terms}))"
            if expression not in expressions:
                expressions[expression] = f"point_{len(expressions)}"
            point_ports.append({"key": ",".join(candidate["keys"]), "form": "deep", "port": expressions[expression],
                                "instance": candidate["instance"], "pin": candidate["pin"],
                                "old_net": candidate["net"]})
            continue
        if form[0] == "wire":
            expression = cut_port(form[1], form[2] ^ inverted)
        elif form[0] == "flip":
            terms = [cut_port(net, net_inverted) for net, net_inverted in form[2]]
            expression = f"{'~' if inverted else ''}({cut_port(form[1], False)} ^ ({' & '.join(terms)}))"
        else:
            expression = f"{'~' if inverted else ''}{names[roots[key]]}"
        if expression not in expressions:
            expressions[expression] = f"point_{len(expressions)}"
        point_ports.append({"key": key, "form": form[0], "port": expressions[expression], "instance": instance,
                            "pin": pin, "old_net": old_nets[key]})

    path = os.path.join(args.out, "patch.v")
    outputs = sorted(set(expressions.values()), key=lambda port: int(port.split("_")[1]))
    with open(path, "w") as handle:
        ports = [entry["port"] for entry in cut_ports] + outputs
        handle.write(f"module eco_patch ({', '.join(ports)});\n")
        for entry in cut_ports:
            handle.write(f"  input {entry['port']};\n")
        for port in outputs:
            handle.write(f"  output {port};\n")
        for net in sorted(gates):
            handle.write(f"  wire {names[net]};\n")
        for net in sorted(gates):
            node = new.nodes[net]
            pins = {pin: names[source] for pin, source in node.inputs.items()}
            handle.write(f"  assign {names[net]} = {nl.tree_verilog(node.tree, pins)};\n")
        for expression, port in sorted(expressions.items(), key=lambda item: item[1]):
            handle.write(f"  assign {port} = {expression};\n")
        handle.write("endmodule\n")

    connections = {"cuts": cut_ports, "points": point_ports,
                   "gates_in_new_netlist": len(gates), "changed": changed}
    with open(os.path.join(args.out, "patch.json"), "w") as handle:
        json.dump(connections, handle, indent=1)
    write_report(args.out, report, changed, failures, connections, started)
    log(f"patch of {len(gates)} new-netlist gates and {sum(form[0] == 'flip' for form in forms.values())} "
        f"flips, {len(cut_ports)} cut nets, {len(point_ports)} pins to rewire ({time.time() - started:.0f} s)")


def spare_problem(circuit, name, clock):
    """Why a register of the new netlist cannot take a spare flop, or None."""
    if name not in circuit.register_cells:
        return "is no register of the new netlist"
    root, gates, parity = circuit.clock_source.get(name) or ("none", (), 0)
    cell = circuit.register_cells[name]
    if root != clock:
        return f"is clocked by {root}"
    if gates:
        return f"is clocked through the clock gate {gates[-1]}"
    if parity or re.search(r"[!']", cell.clocked_on or ""):
        return "takes the falling clock edge"
    if cell.asynchronous:
        return f"has an asynchronous set or reset ({cell.name})"
    return None


def write_registers(path, new, database, names):
    """One line a new register: its name, then d:CELL for each database
    register, macro or port that its next state reads, and q:CELL for each
    that reads it."""
    fanout = {}
    for node in new.nodes.values():
        for net in set(node.inputs.values()):
            fanout.setdefault(net, []).append(node)
    readers = {}
    for key, point in new.points.items():
        for net in set(point.inputs.values()):
            readers.setdefault(net, []).append(key)

    def place(key):
        kind, _, rest = key.partition(":")
        if kind in ("V", "R"):
            return database.registers.get(rest)
        if kind in ("I", "O"):
            return "port:" + rest
        if kind in ("M", "P"):
            return rest.rsplit("/", 1)[0]
        return None

    with open(path, "w") as handle:
        for name in names:
            sources = set()
            for net in new.points["R:" + name].inputs.values():
                sources |= new.support(net)
            seen = {"V:" + name}
            stack = ["V:" + name]
            sinks = set()
            while stack and len(seen) < 20000:
                net = stack.pop()
                sinks.update(readers.get(net, []))
                for node in fanout.get(net, []):
                    if node.output not in seen:
                        seen.add(node.output)
                        stack.append(node.output)
            words = [name]
            words += sorted({"d:" + cell for cell in map(place, sources) if cell})
            words += sorted({"q:" + cell for cell in map(place, sinks) if cell})
            handle.write(" ".join(words) + "\n")


def rewire_target(circuit, point):
    """The database pin that takes the patch output, with its polarity."""
    if point.instance is not None:
        return point.instance, point.pin, False
    # An output port is reached through the buffer or inverter that drives it
    net = point.inputs["A"]
    node = circuit.nodes.get(net)
    if node is None or len(node.inputs) != 1:
        return None
    (pin,) = node.inputs
    if node.tree == ("var", pin):
        return node.instance, pin, False
    if node.tree == ("not", ("var", pin)):
        return node.instance, pin, True
    return None


def database_pin_net(module, circuit, instance, pin):
    for each in module.instances:
        if each.name == instance:
            base = pin.split("[")[0]
            bits = each.pins.get(base, [])
            if "[" in pin:
                index = int(pin.split("[")[1].rstrip("]"))
                return circuit.alias(bits[len(bits) - 1 - index])
            return circuit.alias(bits[0]) if bits else None
    return None


def write_report(folder, notes, changed, failures, connections, started):
    with open(os.path.join(folder, "logic_diff.rpt"), "w") as handle:
        handle.write(f"changed points      {len(changed)}\n")
        for key in changed:
            handle.write(f"  {key}\n")
        handle.write(f"failures            {len(failures)}\n")
        for failure in failures:
            handle.write(f"  {failure}\n")
        if connections is not None:
            handle.write(f"new-netlist gates   {connections['gates_in_new_netlist']}\n")
            handle.write(f"cut nets            {len(connections['cuts'])}\n")
            for entry in connections["cuts"]:
                handle.write(f"  {entry['port']:10s} {entry['net']}\n")
            handle.write(f"pins rewired        {len(connections['points'])}\n")
            for entry in connections["points"]:
                handle.write(f"  {entry['port']:10s} {entry['form']:5s} {entry['instance']}/{entry['pin']} "
                             f"(was {entry['old_net']})\n")
        for note in notes:
            handle.write(f"note: {note}\n")
        handle.write(f"time                {time.time() - started:.0f} s\n")


if __name__ == "__main__":
    main()
