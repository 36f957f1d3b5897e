"""Antenna rules on a GDS, with each diode or driver counted only from the
metal that joins it to the gate.

The kit's antenna deck counts a diode on a net from Metal1 up, even where
only a higher metal joins it to the gate, so a wire that runs across a
block's edge before the diode is joined passes there. The deck is run here
as that stricter copy: the diode flag is cleared, and each layer's ratio is
taken as zero only where a diode lies on the net as joined up to that layer.
The copy is written at run time from the kit's own deck.
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

DECKS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
DONE = "strict antenna deck: every rule written"

# each edit of the kit's deck, which must apply exactly once
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", lambda match: "0"),
    (r"\{ var =>", lambda match: '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", lambda match: "area(d) > 0.16 ? 0 : " + match.group(0)),
    (r"(?m)^( *)script_dir = .*$", lambda match: match.group(1) + f"script_dir = '{DECKS}'"),
]


def strict_deck(path):
    source = os.path.join(DECKS, "antenna.drc")
    with open(source) as handle:
        text = handle.read()
    for pattern, replacement in EDITS:
        text, found = re.subn(pattern, replacement, text)
        if found != 1:
            raise RuntimeError(f"{source}: '{pattern}' matched {found} times, not once")
    text += f"\nlogger.info('{DONE}')\n"
    with open(path, "w") as handle:
        handle.write(text)


# the cumulative ratio that each layer's rule reads
RATIOS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
          "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2", "Via1": "sum_v1",
          "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
          "TopVia2": "sum_v1_tv2"}


def centre(value):
    numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", value)]
    xs, ys = numbers[0::2], numbers[1::2]
    if not xs or len(xs) != len(ys):
        return None
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def read_report(path):
    root = ElementTree.parse(path).getroot()
    items = root.find("items")
    if items is None:
        raise RuntimeError(f"{path}: no items section")
    found = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        found.append((category, values))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("topcell")
    parser.add_argument("out")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds")
    parser.add_argument("--listed", type=int, default=20, help="items printed for each rule")
    args = parser.parse_args()

    # KLayout takes a relative report path from the layout's folder
    os.makedirs(args.out, exist_ok=True)
    out = os.path.abspath(args.out)
    deck = os.path.join(out, "strict_antenna.drc")
    report = os.path.join(out, "antenna.lyrdb")
    log = os.path.join(out, "antenna.log")
    for stale in (report, log):
        if os.path.exists(stale):
            os.remove(stale)
    if not os.path.exists(args.gds):
        print(f"FAIL antenna_gds: {args.gds} does not exist")
        return 1
    try:
        strict_deck(deck)
    except (OSError, RuntimeError) as error:
        print(f"FAIL antenna_gds: the strict deck could not be written: {error}")
        return 1

    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}", "-rd", f"topcell={args.topcell}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}", "-rd", "run_mode=deep"]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"FAIL antenna_gds: klayout ran over {args.timeout} s, see {log}")
        return 1
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0 or DONE not in text:
        print(f"FAIL antenna_gds: klayout exited with {result.returncode} before the last rule, see {log}")
        return 1
    counts = [int(count) for count in re.findall(r"gatpoly_drw has (\d+) polygons", text)]
    if not counts or counts[0] == 0:
        print(f"FAIL antenna_gds: the log gives no gate polygons in {args.topcell}, see {log}")
        return 1
    try:
        items = read_report(report)
    except (OSError, ElementTree.ParseError, RuntimeError) as error:
        print(f"FAIL antenna_gds: the report could not be read: {error}")
        return 1

    # each gate once, at the lowest layer whose rule it breaks
    order = [category for category, _ in items]
    gates = {}
    for category, values in items:
        place = centre(values[0]) if values else None
        ratios = {}
        for value in values[1:]:
            match = re.match(r"\[#(\w+)\] \w+: (\S+)", value)
            if match:
                ratios[match.group(1)] = float(match.group(2))
        key = place or (category, len(gates))
        if key not in gates:
            gates[key] = (category, RATIOS.get(category.split("_", 1)[-1]), ratios)
    counts = {}
    for category, _ratio, _ratios in gates.values():
        counts[category] = counts.get(category, 0) + 1
    for category in sorted(counts, key=order.index):
        print(f"FAIL {category}: {counts[category]} gates")
        listed = [(key, ratio, ratios) for key, (rule, ratio, ratios) in gates.items() if rule == category]
        listed.sort(key=lambda entry: -entry[2].get(entry[1], 0))
        for key, ratio, ratios in listed[:args.listed]:
            where = f"({key[0]:.2f}, {key[1]:.2f}) um" if isinstance(key[0], float) else "an unread place"
            figure = f"ratio {ratios[ratio]:.1f}" if ratio in ratios else "ratio unread"
            print(f"  gate at {where}, {figure}")
    if not gates:
        print(f"PASS antenna_gds: no gate breaks an antenna rule in {args.gds} ({args.topcell}), "
              "a diode or driver counted only from the metal that joins it")
        return 0
    return 1


if __name__ == "__main__":
    sys.exit(main())
