#!/usr/bin/env python3
"""Setup and hold of the whole design, the partitions flat inside the top, in every mode and corner."""

from sta_common import (Failure, Verdict, add_design_arguments, design_environment, main_wrapper, parser,
                        run_sessions, table, tree_note)


def main():
    arguments = parser(__doc__)
    add_design_arguments(arguments)
    arguments.add_argument("--mode", action="append", required=True, metavar="NAME:SDC")
    arguments.add_argument("--corner", action="append", required=True)
    arguments.add_argument("--paths", type=int, default=5, help="worst paths to list in each session")
    arguments.add_argument("--margin", type=float, nargs=2, default=[0.0, 0.0], metavar=("SETUP", "HOLD"),
                           help="least setup and hold slack in ns")
    args = arguments.parse_args()

    modes = []
    for item in args.mode:
        name, sep, sdc = item.partition(":")
        if not sep or not sdc:
            raise Failure(f"--mode {item}: expected NAME:SDC")
        modes.append((name, sdc))

    jobs = []
    for mode, sdc in modes:
        for corner in args.corner:
            name = f"{mode}_{corner}"
            env = design_environment(args, corner)
            env.update(STA_MODE=mode, STA_SDC=sdc, STA_PATHS=str(args.paths),
                       STA_REPORT=f"{args.out}/{name}_paths.rpt")
            jobs.append(("flat_timing.tcl", name, env))
    results = run_sessions(args, jobs)

    verdict = Verdict()
    rows = []
    for _, name, _ in jobs:
        result = results[name]
        if isinstance(result, Failure):
            verdict.fail(name, str(result))
            continue
        setup, hold = result["setup"], result["hold"]
        rows.append([result["mode"], result["corner"], f"{setup['wns']:+.3f}", f"{setup['tns']:+.3f}",
                     setup["violations"], f"{hold['wns']:+.3f}", f"{hold['tns']:+.3f}", hold["violations"],
                     f"{result['seconds']:.0f}"])

    print(table(["mode", "corner", "setup WNS", "setup TNS", "setup viol.", "hold WNS", "hold TNS", "hold viol.", "s"],
                rows))
    print()

    margin_of = dict(zip(("setup", "hold"), args.margin))
    for _, name, _ in jobs:
        result = results[name]
        if isinstance(result, Failure):
            continue
        print(f"{name}: {tree_note(result)}, partitions {' '.join(result['partitions'])}")
        for check in ("setup", "hold"):
            for path in result[check]["paths"]:
                if float(path["slack"]) < margin_of[check]:
                    print(f"  {check} {path['slack']:+.3f}  {path['startpoint']} ({path['launch'] or '-'}) -> "
                          f"{path['endpoint']} ({path['capture'] or '-'})")
        faults = result["annotation_faults"]
        verdict.check(f"{name} parasitics", not faults,
                      "every driver annotated" if not faults else f"{len(faults)} drivers, first {faults[0]}")
        for check, margin in zip(("setup", "hold"), args.margin):
            summary = result[check]
            verdict.check(f"{name} {check}", float(summary["wns"]) >= margin and summary["violations"] == 0,
                          f"WNS {summary['wns']:+.3f} ns against {margin:+.3f} ns, TNS {summary['tns']:+.3f} ns, "
                          f"{summary['violations']} endpoints with negative slack")
    return verdict.finish("flat timing")


if __name__ == "__main__":
    main_wrapper(main)
