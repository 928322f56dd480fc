#!/usr/bin/env python3
"""Write the constraints of both speed grades from one source.

The clock periods, uncertainties and every figure that follows from the period are set here, in
GRADES and figures(). The SDC text is in constraints/src/*.sdc.in, arranged by clock and
interface, with each figure written as @name@. This script writes

  constraints/dbf_part_func.sdc, dbf_top_func.sdc             150 MHz grade, func mode
  constraints/dbf_part_func_160.sdc, dbf_top_func_160.sdc     160 MHz grade, func mode
  constraints/dbf_part_shift.sdc, dbf_top_shift.sdc           shift mode, the same at both grades
  signoff/dbf_part_grade.toml, dbf_part_160_grade.toml        sign-off's modes, power workload
  signoff/dbf_top_grade.toml, dbf_top_160_grade.toml          and port budgets of each grade

Every written file says that it is generated. With --check nothing is written, and the script
fails if any file differs from what it would write; a template that names an unknown figure, or
none, stops the script either way.
"""
import argparse
import re
import sys
from decimal import Decimal, ROUND_FLOOR, ROUND_HALF_UP
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Clock periods of each grade. clk_half and clk_qtr are clk_bf divided by 2 and 4 at the top's
# root gates; pclk and scan_clk do not change with the grade.
GRADES = {
    "150": {"bf_period": "6.666", "suffix": ""},
    "160": {"bf_period": "6.25", "suffix": "_160"},
}

# Figures that are the same at both grades.
FIXED = {
    # setup uncertainty is 3% of each period; hold uncertainty and the derates are fixed
    "setup_share": "0.03",
    "hold": "0.05",
    "early": "0.95",
    "late": "1.05",
    "pclk_period": "20.0",
    "scan_period": "40.0",
    # budgets of the outside blocks, times of those blocks that do not scale with the grade:
    # the converter's output delay after cnv_clk at the pin, the framer's setup before beam_clk
    # at the pin, APB3 in both directions and the tester in shift
    "cnv_min": "1.5",
    "cnv_max": "10.5",
    "framer_max": "6.7",
    "apb_max": "9.0",
    "tester_max": "10.0",
    # the partition's input minimum, just below the launching register's fast clock-to-output
    "reload_min": "0.1",
    "elem_min": "0.1",
    # the top's share of the partial beam outputs and of the element inputs: the time of the
    # top's own route and registers, which does not scale with the period
    "part_out_max": "4.0",
    "elem_max": "4.0",
}


def quantize(value, step, rounding=ROUND_HALF_UP):
    return value.quantize(Decimal(step), rounding=rounding)


def plain(value):
    """A period as the constraints write it: no trailing zeros, at least one decimal."""
    text = format(value.normalize(), "f")
    return text if "." in text else text + ".0"


def figures(grade, period=None):
    """The figures of a grade, or of a trial period that no grade has (for a study of fmax)."""
    bf = Decimal(period if period is not None else GRADES[grade]["bf_period"])
    share = Decimal(FIXED["setup_share"])
    half = bf * 2
    qtr = bf * 4
    pclk = Decimal(FIXED["pclk_period"])
    scan = Decimal(FIXED["scan_period"])
    bf_setup = quantize(bf * share, "0.01")
    out = {
        "bf_period": plain(bf),
        "half_period": plain(half),
        "qtr_period": plain(qtr),
        # the high phase of clk_bf, which is the width of each divided pulse
        "bf_high": plain(bf / 2),
        "bf_setup": str(bf_setup),
        "half_setup": str(quantize(half * share, "0.01")),
        "qtr_setup": str(quantize(qtr * share, "0.01")),
        "pclk_period": plain(pclk),
        "pclk_setup": str(quantize(pclk * share, "0.01")),
        "scan_period": plain(scan),
        "scan_setup": str(quantize(scan * share, "0.01")),
        # scan ports in func: a quarter of the clk_bf period, the tester's share in shift
        "scan_func": str(quantize(bf / 4, "0.01")),
        # the reload bus, commit, phase and rst_n: the top gets half the clk_bf period, rounded
        # down to 0.1 ns, for its clock-to-output and the long route around the notch
        "reload_max": str(quantize(bf / 2, "0.1", ROUND_FLOOR)),
    }
    for name in ("hold", "early", "late", "cnv_min", "cnv_max", "framer_max", "apb_max",
                 "tester_max", "reload_min", "elem_min", "part_out_max", "elem_max"):
        out[name] = FIXED[name]
    # what the partition keeps of the clk_bf period after the top's share and the uncertainty
    for name, share_name in (("reload_keep", "reload_max"), ("part_out_keep", "part_out_max"),
                             ("elem_keep", "elem_max")):
        out[name] = str(quantize(bf - bf_setup - Decimal(out[share_name]), "0.01"))
    return out


def render(template_path, values):
    text = template_path.read_text()
    used = set()

    def substitute(match):
        name = match.group(1)
        if name not in values:
            raise SystemExit(f"{template_path}: unknown figure @{name}@")
        used.add(name)
        return values[name]

    text = re.sub(r"@(\w+)@", substitute, text)
    if "@" in text:
        raise SystemExit(f"{template_path}: a stray @ is left after substitution")
    return text, used


def grade_toml(grade, level, values):
    """Sign-off's modes, power workload and port budgets, with the figures of the grade's SDC."""
    suffix = GRADES[grade]["suffix"]
    head = (f"# Generated by constraints/generate.py for the {grade} MHz grade: the modes, power workload\n"
            f"# and port budgets of {level}, with the figures of its SDC. Edit the generator, not this\n"
            f"# file.\n")
    head += (f'\n[[mode]]\nname = "func"\nsdc = ["constraints/{level}_func{suffix}.sdc"]\n'
             f'\n[[mode]]\nname = "shift"\nsdc = ["constraints/{level}_shift.sdc"]\n')
    # The bench runs at the 150 MHz grade's period unless told otherwise, and power is judged at
    # the period of the SDC, so another grade runs the workload at its own period.
    workload = "test=workload" if grade == "150" else f"test=workload +period_ns={values['bf_period']}"
    head += f'\n# power from the whole workload run of the top\'s bench\n[power]\nworkload = "{workload}"\n'

    port = lambda names, modes, pairs: "\n".join(
        ["[[timing.port]]", f"name = {names}", f'modes = ["{modes}"]'] + pairs +
        ['driver = "sg13g2_buf_4"', "load_ff = 20.0", ""])
    v = values
    if level == "dbf_top":
        return head + "\n# scan ports in func: a quarter of the clk_bf period, the tester's share in shift\n" + port(
            '["scan_in*", "scan_out*"]', "func",
            [f"input_ns = [0.0, {v['scan_func']}]", f"output_ns = [0.0, {v['scan_func']}]"])
    parts = [
        "\n# the reload bus, commit, phase and rst_n, from the top's registers on clk_half or clk_bf\n",
        port('["reload_data*", "reload_addr*", "reload_valid", "commit*", "phase*", "rst_n"]', "func",
             [f"input_ns = [{v['reload_min']}, {v['reload_max']}]"]),
        "\n# element samples from cnv_in's registers\n",
        port('["elem_data*", "elem_valid"]', "func", [f"input_ns = [{v['elem_min']}, {v['elem_max']}]"]),
        "\n# partial beams to beam_sum\n",
        port('["part_i*", "part_q*", "part_beam*", "part_valid"]', "func",
             [f"output_ns = [0.0, {v['part_out_max']}]"]),
        "\n# scan ports in func, a quarter of the clk_bf period\n",
        port('["*"]', "func", [f"input_ns = [0.0, {v['scan_func']}]", f"output_ns = [0.0, {v['scan_func']}]"]),
        "\n# the tester in shift\n",
        port('["*"]', "shift", [f"input_ns = [0.0, {v['tester_max']}]", f"output_ns = [0.0, {v['tester_max']}]"]),
    ]
    return head + "".join(parts)


def outputs():
    """Each written file with its text."""
    files = {}
    used_by_template = {}
    for grade, setting in GRADES.items():
        values = figures(grade)
        for level in ("dbf_part", "dbf_top"):
            for mode in ("func", "shift"):
                template = ROOT / "constraints" / "src" / f"{level}_{mode}.sdc.in"
                # shift mode has the same figures at both grades: one file serves both
                if mode == "shift" and grade != "150":
                    continue
                suffix = setting["suffix"] if mode == "func" else ""
                name = f"constraints/{level}_{mode}{suffix}.sdc"
                text, used = render(template, values)
                used_by_template.setdefault(template, set()).update(used)
                grade_words = f"the {grade} MHz grade" if mode == "func" else "both grades"
                head = (f"# Generated by constraints/generate.py from constraints/src/{template.name} for\n"
                        f"# {grade_words}. Edit the template or the generator, not this file.\n")
                files[name] = head + text
            files[f"signoff/{level}{setting['suffix']}_grade.toml"] = grade_toml(grade, level, values)
    # a template must use each figure that its text needs; unknown ones already stopped render()
    for template, used in used_by_template.items():
        if not used:
            raise SystemExit(f"{template}: names no figure")
    return files


def trial_sdc(period, level, mode="func"):
    """The func SDC of a level at a trial clk_bf period, with every figure derived as for a grade."""
    template = ROOT / "constraints" / "src" / f"{level}_{mode}.sdc.in"
    text, _ = render(template, figures(None, period))
    return (f"# Written by constraints/generate.py at a trial clk_bf period of {period} ns, for a study;\n"
            f"# no grade is signed off with it.\n") + text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="write nothing; fail if a file is stale")
    parser.add_argument("--root", type=Path, default=ROOT, help="where the written files lie")
    parser.add_argument("--print", dest="show", action="store_true", help="print each grade's figures")
    args = parser.parse_args()
    if args.show:
        for grade in GRADES:
            print(grade, " ".join(f"{k}={v}" for k, v in sorted(figures(grade).items())))
    stale = []
    for name, text in outputs().items():
        path = args.root / name
        if args.check:
            if not path.exists() or path.read_text() != text:
                stale.append(name)
        else:
            path.write_text(text)
            print(f"wrote {name}")
    if stale:
        for name in stale:
            print(f"stale: {name} differs from what constraints/generate.py writes", file=sys.stderr)
        sys.exit(1)
    if args.check:
        print("constraints: every generated file is current")


if __name__ == "__main__":
    main()
