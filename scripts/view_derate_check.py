"""The partition's views fold the SDC's derates into their check arcs.

Writes the view of tests/cases/view_derate_block.v with the flow's
view_derate.tcl and times tests/cases/view_derate_top.v on it and flat, with
the derates and without. The gap between view and flat (the view's setup arc
is a scalar taken at an ideal input slew) must be the same both ways, within
TOLERANCE: a view whose arcs lack the derates opens it by 5% of the block's
path and clock insertion. --no-fold writes the view as write_timing_model
leaves it, which must fail. A second view is written with the block's input
delay counted from the clock pin of a register on a second clock, as the
top's budgets count from a register of their clock: the check then times
paths to clk with that delay kept and takes out what the derates do to it.

usage: view_derate_check.py LIBERTY OUTDIR [--no-fold]
"""
import os
import subprocess
import sys

TOLERANCE = 0.002  # ns
STA = ["sta", "-no_init", "-no_splash", "-exit", "scripts/view_derate_check.tcl"]


def run(env, log):
    full = dict(os.environ, **env)
    with open(log, "w") as handle:
        done = subprocess.run(STA, env=full, stdout=handle, stderr=subprocess.STDOUT, timeout=300)
    text = open(log).read()
    if done.returncode != 0 or "Error" in text:
        print(f"FAIL view_derate: sta stopped, see {log}")
        sys.exit(1)
    return text


def slacks(text, log):
    found = {}
    for line in text.splitlines():
        if line.startswith("SLACK "):
            _, kind, delay, value = line.split()
            found[(kind, delay)] = float(value)
    if len(found) != 4:
        print(f"FAIL view_derate: {len(found)} of 4 slacks in {log}")
        sys.exit(1)
    return found


def main():
    if len(sys.argv) not in (3, 4) or (len(sys.argv) == 4 and sys.argv[3] != "--no-fold"):
        print(__doc__)
        sys.exit(2)
    liberty, out = sys.argv[1], sys.argv[2]
    fold = len(sys.argv) == 3
    os.makedirs(out, exist_ok=True)
    base = {"LIBERTY": liberty, "BLOCK": "tests/cases/view_derate_block.v",
            "TOP": "tests/cases/view_derate_top.v"}
    view = os.path.join(out, "view.lib")
    plain = os.path.join(out, "plain.lib")
    run(dict(base, STEP="view", OUT=view, FOLD="1" if fold else "0"), os.path.join(out, "view.log"))
    run(dict(base, STEP="view", OUT=plain, FOLD="0"), os.path.join(out, "plain.log"))
    referenced = os.path.join(out, "referenced.lib")
    run(dict(base, STEP="view", OUT=referenced, FOLD="1" if fold else "0", REFERENCE="1"),
        os.path.join(out, "referenced.log"))
    timed = {}
    for name, env in (("view", {"VIEW": view}), ("referenced", {"VIEW": referenced}),
                      ("plain", {"VIEW": plain}), ("flat", {})):
        log = os.path.join(out, f"time_{name}.log")
        timed[name] = slacks(run(dict(base, STEP="time", **env), log), log)
    failed = False
    for view_name, label in (("view", ""), ("referenced", "input delay from a register: ")):
        for delay, check in (("max", "setup"), ("min", "hold")):
            derated = timed[view_name][("derated", delay)] - timed["flat"][("derated", delay)]
            nominal = timed["plain"][("nominal", delay)] - timed["flat"][("nominal", delay)]
            print(f"FIGURE view_derate_{view_name}_{check}_gap_ns derated {derated:+.4f} nominal {nominal:+.4f}")
            if abs(derated - nominal) > TOLERANCE:
                print(f"FAIL view_derate: {check}: {label}view against flat {derated:+.4f} ns with the "
                      f"derates, {nominal:+.4f} ns without")
                failed = True
    if failed:
        sys.exit(1)
    print("PASS view_derate: the view's setup and hold arcs carry the derates")


if __name__ == "__main__":
    main()
