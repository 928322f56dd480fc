#!/usr/bin/env python3
"""Valid windows of the source-synchronous interfaces at their ports, against the forwarded clock's
rising edge at its own port, one session for each corner."""

from sta_common import (Failure, Verdict, add_design_arguments, design_environment, main_wrapper, parser,
                        run_sessions, table)


def interfaces(values, option):
    found = []
    for value in values or []:
        port, sep, patterns = value.partition(":")
        if not sep or not port or not patterns:
            raise Failure(f"{option} {value}: expected CLOCK_PORT:PATTERN[,PATTERN...]")
        found.append((port, patterns))
    return found


def main():
    arguments = parser(__doc__)
    add_design_arguments(arguments)
    arguments.add_argument("--sdc", required=True, help="functional constraints")
    arguments.add_argument("--corner", action="append", required=True)
    arguments.add_argument("--output", action="append", default=[], metavar="CLOCK_PORT:PATTERNS",
                           help="a forwarded clock and the outputs that the far side samples on its rising edge")
    arguments.add_argument("--output-window", type=float, nargs=2, metavar=("SETUP", "HOLD"),
                           help="the far side's setup and hold time at its pins, in ns")
    arguments.add_argument("--input", action="append", default=[], metavar="CLOCK_PORT:PATTERNS",
                           help="a forwarded clock and the inputs that the far side launches on its rising edge")
    arguments.add_argument("--input-window", type=float, nargs=2, metavar=("MIN", "MAX"),
                           help="the far side's least and greatest output delay after that edge, in ns")
    arguments.add_argument("--max-paths", type=int, default=100000, help="paths from the inputs at most")
    args = arguments.parse_args()

    outputs = interfaces(args.output, "--output")
    inputs = interfaces(args.input, "--input")
    if not outputs and not inputs:
        raise Failure("no interface given")
    if outputs and args.output_window is None:
        raise Failure("--output needs --output-window")
    if inputs and args.input_window is None:
        raise Failure("--input needs --input-window")

    jobs = []
    for corner in args.corner:
        env = design_environment(args, corner)
        env.update(STA_MODE="func", STA_SDC=args.sdc, STA_MAX_PATHS=str(args.max_paths),
                   STA_OUTPUT_WINDOWS=" ".join(f"{port} {patterns}" for port, patterns in outputs),
                   STA_INPUT_WINDOWS=" ".join(f"{port} {patterns}" for port, patterns in inputs))
        jobs.append(("port_windows.tcl", f"windows_{corner}", env))
    results = run_sessions(args, jobs)

    verdict = Verdict()
    output_rows = []
    input_rows = []
    for corner, (_, name, _) in zip(args.corner, jobs):
        result = results[name]
        if isinstance(result, Failure):
            verdict.fail(name, str(result))
            continue
        faults = result["annotation_faults"]
        verdict.check(f"{corner} parasitics", not faults,
                      "every driver annotated" if not faults else f"{len(faults)} drivers, first {faults[0]}")
        if len(result["outputs"]) != len(outputs) or len(result["inputs"]) != len(inputs):
            verdict.fail(name, "an interface is missing from the result")
            continue

        setup, hold = args.output_window or (None, None)
        for (_, patterns), window in zip(outputs, result["outputs"]):
            if not window["ports"]:
                verdict.fail(f"{corner} {window['port']}", f"no output of {patterns}")
                continue
            latest = max(window["ports"], key=lambda item: item["settle"])
            earliest = min(window["ports"], key=lambda item: item["change"])
            before, after = -latest["settle"], earliest["change"]
            output_rows.append([corner, window["port"], window["clock"], f"{window['early']:.3f}",
                                f"{window['late']:.3f}", len(window["ports"]), f"{before:+.3f}", f"{after:+.3f}",
                                f"{setup:.1f}", f"{hold:.1f}"])
            verdict.check(f"{corner} {window['port']} setup", before >= setup,
                          f"{latest['port']} settles {before:+.3f} ns ahead of the rising edge of {window['port']} "
                          f"at its port, against {setup:.1f} ns")
            verdict.check(f"{corner} {window['port']} hold", after >= hold,
                          f"{earliest['port']} changes {after:+.3f} ns after the rising edge of {window['port']} "
                          f"at its port, against {hold:.1f} ns")

        least, greatest = args.input_window or (None, None)
        for (_, patterns), window in zip(inputs, result["inputs"]):
            latest = [end for end in window["ends"] if end["check"] == "latest"]
            earliest = [end for end in window["ends"] if end["check"] == "earliest"]
            if not latest or not earliest:
                verdict.fail(f"{corner} {window['port']}", f"no setup or no hold check behind {patterns}")
                continue
            late = min(latest, key=lambda end: end["accepted"])
            early = max(earliest, key=lambda end: end["accepted"])
            input_rows.append([corner, window["port"], window["clock"], f"{window['early']:.3f}",
                               f"{window['late']:.3f}", len(latest), f"{early['accepted']:+.3f}",
                               f"{late['accepted']:+.3f}", f"{least:.1f}", f"{greatest:.1f}"])
            verdict.check(f"{corner} {window['port']} earliest", early["accepted"] <= least,
                          f"{early['port']} is accepted from {early['accepted']:+.3f} ns after the rising edge of "
                          f"{window['port']} at its port (hold at {early['endpoint']}), against {least:.1f} ns")
            verdict.check(f"{corner} {window['port']} latest", late["accepted"] >= greatest,
                          f"{late['port']} is accepted up to {late['accepted']:+.3f} ns after the rising edge of "
                          f"{window['port']} at its port (setup at {late['endpoint']}), against {greatest:.1f} ns")

    # times in ns from the forwarded clock's rising edge at its port
    if output_rows:
        print(table(["corner", "clock port", "clock", "edge early", "edge late", "outputs", "settled before",
                     "changed after", "setup", "hold"], output_rows))
        print()
    if input_rows:
        print(table(["corner", "clock port", "clock", "edge early", "edge late", "endpoints", "accepted from",
                     "accepted to", "min delay", "max delay"], input_rows))
        print()
    return verdict.finish("port windows")


if __name__ == "__main__":
    main_wrapper(main)
