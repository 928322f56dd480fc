#!/usr/bin/env python3
"""Clock skew at every delay RAM, flat in the top: clk_qtr at the registers that reach B_ADDR
against clk_bf at B_CLK, and B_CLK against the registers that take B_DOUT.

The clk_qtr-to-B_CLK skew is the latest clk_qtr register's latency less B_CLK's: positive when
B_CLK is ahead. Any lead of B_CLK over its B_DOUT registers is capped at --cap less that skew,
so the script prints what each RAM leaves, and fails when a RAM's present lead already exceeds
its cap, or a RAM has no clk_qtr register or no B_DOUT register.
"""

from sta_common import (Failure, Verdict, add_design_arguments, design_environment, main_wrapper, parser,
                        run_sessions, table)


def main():
    arguments = parser(__doc__)
    add_design_arguments(arguments)
    arguments.add_argument("--sdc", required=True)
    arguments.add_argument("--corner", action="append", required=True)
    arguments.add_argument("--ram", default="RM_IHPSG13_2P_256x32_c2_bm_bist")
    arguments.add_argument("--cap", type=float, default=0.6, help="clk_qtr-to-B_CLK skew plus lead, in ns")
    args = arguments.parse_args()

    jobs = []
    for corner in args.corner:
        env = design_environment(args, corner)
        env.update(STA_SDC=args.sdc, STA_RAM_MASTER=args.ram)
        jobs.append(("ram_skew.tcl", corner, env))
    results = run_sessions(args, jobs)

    verdict = Verdict()
    for _, corner, _ in jobs:
        result = results[corner]
        if isinstance(result, Failure):
            verdict.fail(corner, str(result))
            continue
        if result["annotation_faults"]:
            verdict.fail(f"{corner} parasitics", f"{len(result['annotation_faults'])} drivers without parasitics")
        rows = []
        worst = None
        for ram in result["rams"]:
            name = ram["ram"]
            if not ram["qtr_registers"]:
                verdict.fail(f"{corner} {name}", "no clk_qtr register reaches B_ADDR")
                continue
            if not ram["dout_latencies"]:
                verdict.fail(f"{corner} {name}", "no register takes B_DOUT")
                continue
            b_clk = ram["b_clk"]
            qtr = max(item["latency"] for item in ram["qtr_registers"])
            skew = qtr - b_clk
            dout = sum(ram["dout_latencies"]) / len(ram["dout_latencies"])
            lead = dout - b_clk
            left = args.cap - skew
            worst = skew if worst is None else max(worst, skew)
            rows.append([name, f"{b_clk:.3f}", f"{qtr:.3f}", f"{skew:+.3f}", f"{dout:.3f}", f"{lead:+.3f}",
                         f"{left:+.3f}"])
            verdict.check(f"{corner} {name}", lead <= max(left, 0.0) + 1e-9,
                          f"lead {lead:+.3f} ns within the cap of {max(left, 0.0):.3f} ns", quiet=True)
        print(f"{corner}: latencies in ns, midway between early and late arrival")
        print(table(["RAM", "B_CLK", "clk_qtr at B_ADDR regs (latest)", "qtr-to-B_CLK skew", "B_DOUT regs (mean)",
                     "B_CLK lead", "lead left"], rows))
        if worst is not None:
            print(f"{corner}: worst clk_qtr-to-B_CLK skew {worst:+.3f} ns, which leaves {args.cap - worst:+.3f} ns "
                  f"of lead under the cap of {args.cap} ns")
        print()
    return verdict.finish("RAM clock skew")


if __name__ == "__main__":
    main_wrapper(main)
