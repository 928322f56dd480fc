#!/usr/bin/env python3
"""Insertion delay and skew of the clocks at every register and macro of the flat design."""

from statistics import mean

from sta_common import (Failure, Verdict, add_design_arguments, design_environment, main_wrapper, parser,
                        run_sessions, table)


def spread(values):
    return max(values) - min(values)


def summary(values):
    return [len(values), f"{min(values):.3f}", f"{mean(values):.3f}", f"{max(values):.3f}", f"{spread(values):.3f}"]


def main():
    arguments = parser(__doc__)
    add_design_arguments(arguments)
    arguments.add_argument("--sdc", required=True, help="functional constraints")
    arguments.add_argument("--corner", action="append", required=True)
    arguments.add_argument("--clock", action="append", required=True, help="a clock whose skew is judged")
    arguments.add_argument("--insertion-clock", action="append", default=[],
                           help="a clock whose insertion delay is judged")
    arguments.add_argument("--pair", action="append", default=[], metavar="CLOCK:CLOCK",
                           help="two clocks that must meet within the skew limit")
    arguments.add_argument("--skew-limit", type=float, required=True)
    arguments.add_argument("--insertion-limit", type=float, required=True)
    args = arguments.parse_args()

    pairs = []
    for item in args.pair:
        parts = item.split(":")
        if len(parts) != 2 or not all(parts):
            raise Failure(f"--pair {item}: expected CLOCK:CLOCK")
        pairs.append(parts)

    jobs = []
    for corner in args.corner:
        env = design_environment(args, corner)
        env.update(STA_MODE="func", STA_SDC=args.sdc)
        jobs.append(("clock_skew.tcl", f"skew_{corner}", env))
    results = run_sessions(args, jobs)

    verdict = Verdict()
    for corner, (_, name, _) in zip(args.corner, jobs):
        result = results[name]
        if isinstance(result, Failure):
            verdict.fail(name, str(result))
            continue
        if not result["tree_built"]:
            verdict.fail(f"{corner} clock tree", f"no clock tree: {result['tree_net']} drives "
                         f"{result['tree_fanout']} clock pins, so the clocks are ideal and have no skew to measure")
            continue
        print(f"{corner} corner, {result['seconds']:.0f} s, latency midway between early and late arrival")

        faults = result["annotation_faults"]
        verdict.check(f"{corner} parasitics", not faults,
                      "every driver annotated" if not faults else f"{len(faults)} drivers, first {faults[0]}")
        verdict.check(f"{corner} clocked sinks", not result["unclocked"],
                      "every register and macro clock pin has a rising clock" if not result["unclocked"]
                      else f"{len(result['unclocked'])} without, first {result['unclocked'][0]}")

        # latency of each sink
        sinks = {}
        for sink in result["sinks"]:
            sink["latency"] = (sink["early"] + sink["late"]) / 2
            sinks.setdefault(sink["clock"], []).append(sink)
        regions = ["top"] + result["partitions"]

        rows = []
        for clock in sorted(sinks):
            values = [sink["latency"] for sink in sinks[clock]]
            rows.append([clock, "all"] + summary(values))
            for region in regions:
                local = [sink["latency"] for sink in sinks[clock] if sink["region"] == region]
                if local:
                    rows.append(["", region] + summary(local))
        print(table(["clock", "where", "sinks", "min", "mean", "max", "skew"], rows))

        for clock in args.clock:
            if clock not in sinks:
                verdict.fail(f"{corner} {clock}", "reaches no register or macro")
                continue
            value = spread([sink["latency"] for sink in sinks[clock]])
            verdict.check(f"{corner} {clock} skew", value <= args.skew_limit,
                          f"{value:.3f} ns against {args.skew_limit} ns")
        for clock in args.insertion_clock:
            if clock not in sinks:
                verdict.fail(f"{corner} {clock}", "reaches no register or macro")
                continue
            value = max(sink["latency"] for sink in sinks[clock])
            verdict.check(f"{corner} {clock} insertion", value <= args.insertion_limit,
                          f"{value:.3f} ns against {args.insertion_limit} ns")

        # clocks that meet, over all their sinks and within each level
        rows = []
        for first, second in pairs:
            if first not in sinks or second not in sinks:
                verdict.fail(f"{corner} {first} and {second}", "a clock of the pair reaches no register or macro")
                continue
            union = sinks[first] + sinks[second]
            overall = spread([sink["latency"] for sink in union])
            for region in regions:
                local = [sink["latency"] for sink in union if sink["region"] == region]
                if local:
                    rows.append([f"{first} and {second}", region, len(local), f"{spread(local):.3f}"])
            rows.append([f"{first} and {second}", "all", len(union), f"{overall:.3f}"])
            verdict.check(f"{corner} {first} to {second} skew", overall <= args.skew_limit,
                          f"{overall:.3f} ns over {len(union)} sinks against {args.skew_limit} ns")
        if rows:
            print(table(["clocks", "where", "sinks", "skew"], rows))

        print()
    return verdict.finish("clock skew")


if __name__ == "__main__":
    main_wrapper(main)
