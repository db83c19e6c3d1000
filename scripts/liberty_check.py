#!/usr/bin/env python3
"""Each arc of the bme Liberty models against the layout's own timing at the same corner."""

import argparse
import collections
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TIMING_SCRIPT = os.path.join(ROOT, "scripts", "liberty_timing.tcl")

# The specification's limit on every arc, and its port conditions
LIMIT_PS = 10.0
DRIVER = "BUFx4_ASAP7_75t_L"
LOAD_FF = 5.0

KIND_NAMES = {
    "setup": "input setup",
    "hold": "input hold",
    "output_late": "clock to output, late",
    "output_early": "clock to output, early",
    "through": "input to output",
}


def arc_kind(kind):
    for prefix in ("output_late", "output_early", "setup", "hold", "through"):
        if kind.startswith(prefix):
            return prefix
    raise ValueError(f"unknown arc kind {kind}")


def measure(side, corner, libs, args, out):
    environment = dict(os.environ)
    environment.update({
        "LIBERTY_CHECK_SIDE": side,
        "LIBERTY_CHECK_LIBS": libs,
        "LIBERTY_CHECK_SDC": args.sdc,
        "LIBERTY_CHECK_CLOCKS": args.clocks,
        "LIBERTY_CHECK_DRIVER": DRIVER,
        "LIBERTY_CHECK_LOAD_FF": str(LOAD_FF),
        "LIBERTY_CHECK_OUT": out,
    })
    if side == "flat":
        environment["LIBERTY_CHECK_ODB"] = args.odb
        environment["LIBERTY_CHECK_SPEF"] = os.path.join(args.views, f"bme_{corner}.spef")
        command = ["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", TIMING_SCRIPT]
    else:
        environment["LIBERTY_CHECK_MODEL"] = args.model.get(corner, os.path.join(args.views, f"bme_{corner}.lib"))
        environment["LIBERTY_CHECK_MODEL_EARLY"] = args.early_model.get(
            corner, os.path.join(args.views, f"bme_{corner}_early.lib"))
        command = ["sta", "-no_init", "-no_splash", "-exit", TIMING_SCRIPT]

    log = out.replace(".tsv", ".log")
    if os.path.exists(out):
        os.remove(out)
    start = time.time()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, cwd=ROOT, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return None, f"{side} session timed out after {args.timeout} s, see {log}"
        except FileNotFoundError:
            return None, f"{side} session cannot start: {command[0]} is not on PATH"
    seconds = time.time() - start
    if result.returncode != 0 or not os.path.exists(out):
        return None, f"{side} session failed (exit {result.returncode}), see {log}"
    return read_rows(out), f"{side} session {seconds:.0f} s"


def read_rows(path):
    ports = {}
    arcs = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise SystemExit(f"liberty_check: {path}:{number}: cannot parse '{line.rstrip()}'")
            kind, port, other, direction, value = fields
            if kind == "port":
                ports[port] = other
                continue
            try:
                arc_kind(kind)
                arcs[(kind, port, other)] = float(value)
            except ValueError:
                raise SystemExit(f"liberty_check: {path}:{number}: cannot parse '{line.rstrip()}'")
    return {"ports": ports, "arcs": arcs, "path": path}


def describe(key):
    kind, port, other = key
    if kind == "through":
        return f"{other} -> {port}"
    parts = kind.split("_")
    if kind.startswith("output"):
        launch, edge = parts[-2], parts[-1]
        return f"{other} {launch} -> {port} {edge}, {parts[1]}"
    check, clock_edge, edge = parts
    return f"{port} {edge}, {check} to {other} {clock_edge}"


def compare(corner, flat, model, shown):
    problems = []
    for port in sorted(set(flat["ports"]) ^ set(model["ports"])):
        where = "the model" if port in flat["ports"] else "the layout"
        problems.append(f"port {port} is missing from {where}")

    worst = {}
    counts = collections.Counter()
    over = collections.defaultdict(list)
    for key in sorted(set(flat["arcs"]) | set(model["arcs"])):
        kind = arc_kind(key[0])
        if key not in model["arcs"]:
            problems.append(f"no arc in the model for {describe(key)} ({flat['arcs'][key]:.1f} ps in the layout)")
            continue
        if key not in flat["arcs"]:
            problems.append(f"arc {describe(key)} in the model ({model['arcs'][key]:.1f} ps) has no path in the layout")
            continue
        difference = model["arcs"][key] - flat["arcs"][key]
        counts[kind] += 1
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, key)
        if abs(difference) > LIMIT_PS:
            over[kind].append((abs(difference), key, flat["arcs"][key], model["arcs"][key]))

    timed = {key[1] for key in flat["arcs"]} | {key[1] for key in model["arcs"]}
    timed |= {key[2] for key in flat["arcs"] if key[0] == "through"}
    untimed = sorted(port for port, direction in flat["ports"].items()
                     if port not in timed and direction != "clock")

    print(f"liberty_check: {corner}: {sum(counts.values())} arcs compared, limit {LIMIT_PS:g} ps")
    for kind, name in KIND_NAMES.items():
        if kind in worst:
            difference, key = worst[kind]
            print(f"liberty_check: {corner}: {name:24s} {counts[kind]:4d} arcs, {len(over[kind]):4d} over, "
                  f"worst {difference:+7.2f} ps ({describe(key)})")
        else:
            print(f"liberty_check: {corner}: {name:24s}    0 arcs")
    if untimed:
        print(f"liberty_check: {corner}: no timing in either view at {len(untimed)} ports: {' '.join(untimed)}")

    # Every arc goes to the report, the worst over the limit to the log too
    report = os.path.join(os.path.dirname(flat["path"]), f"arcs_{corner}.txt")
    with open(report, "w") as stream:
        for key in sorted(set(flat["arcs"]) & set(model["arcs"])):
            difference = model["arcs"][key] - flat["arcs"][key]
            status = "FAIL" if abs(difference) > LIMIT_PS else "pass"
            stream.write(f"{status}  {describe(key)}: model {model['arcs'][key]:.1f} ps, "
                         f"layout {flat['arcs'][key]:.1f} ps, {difference:+.1f} ps\n")
    ranked = sorted((item for items in over.values() for item in items), reverse=True)
    for difference, key, flat_value, model_value in ranked[:shown]:
        problems.append(f"{describe(key)}: model {model_value:.1f} ps, layout {flat_value:.1f} ps, "
                        f"{model_value - flat_value:+.1f} ps")
    if len(ranked) > shown:
        problems.append(f"{len(ranked) - shown} more arcs over {LIMIT_PS:g} ps, listed in {report}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=2, action="append", required=True, metavar=("NAME", "LIBS"),
                        help="corner name and its libraries, space separated")
    parser.add_argument("--odb", required=True, help="the layout the views were written from")
    parser.add_argument("--views", required=True,
                        help="folder with bme_CORNER.lib, bme_CORNER_early.lib, bme_CORNER.spef and bme_views.sdc")
    parser.add_argument("--model", nargs=2, action="append", default=[], metavar=("NAME", "LIB"),
                        help="another late model for a corner, in place of the one in --views")
    parser.add_argument("--early-model", nargs=2, action="append", default=[], metavar=("NAME", "LIB"),
                        help="another early model for a corner, in place of the one in --views")
    parser.add_argument("--clocks", choices=["propagated", "ideal"], default="propagated")
    parser.add_argument("--work", required=True, help="folder for the sessions' tables and logs")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--shown", type=int, default=30, help="arcs over the limit printed for each corner")
    args = parser.parse_args()
    args.model = dict(args.model)
    args.early_model = dict(args.early_model)
    args.sdc = os.path.join(args.views, "bme_views.sdc")
    os.makedirs(args.work, exist_ok=True)

    for path in [args.odb, args.sdc]:
        if not os.path.exists(path):
            print(f"liberty_check: cannot read {path}")
            print("liberty_check: FAIL")
            return 1

    failed = False
    for corner, libs in args.corner:
        print(f"liberty_check: {corner}: layout {args.odb}, clocks {args.clocks}, "
              f"{DRIVER} on every input, {LOAD_FF:g} fF on every output")
        flat, note = measure("flat", corner, libs, args, os.path.join(args.work, f"flat_{corner}.tsv"))
        print(f"liberty_check: {corner}: {note}")
        model, model_note = measure("model", corner, libs, args, os.path.join(args.work, f"model_{corner}.tsv"))
        print(f"liberty_check: {corner}: {model_note}")
        if flat is None or model is None:
            print(f"liberty_check: {corner}: FAIL")
            failed = True
            continue
        problems = compare(corner, flat, model, args.shown)
        for problem in problems:
            print(f"liberty_check: {corner}: FAIL  {problem}")
        if problems:
            failed = True
        print(f"liberty_check: {corner}: {'FAIL' if problems else 'PASS'}")

    print(f"liberty_check: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
