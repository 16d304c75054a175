#!/usr/bin/env python3
"""Hold a level's floorplan report to the level's floorplan and scan targets.

Usage: check_floorplan.py LEVEL REPORT.json [PENDING]

The report is written by the flow's level check from the placed database. Every miss is
printed, and the exit status is 1 on any miss and 2 on an input that cannot be read.
A miss whose key (floorplan_LEVEL_CHECK) stands in the pending list PENDING, when one is
given, is printed as LISTED with that row and does not fail the check.
"""

import fnmatch
import glob
import json
import sys

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
TURNED = {"R90", "R270", "MXR90", "MYR90"}


def chain_ends(chains):
    return [glob.escape(f"scan_{end}[{chain}]") for end in ("in", "out") for chain in chains]


TARGETS = {
    "decode_pod": {
        "utilization": (0.52, 0.03),
        "outline": (1732.32, 2305.80, 0.05),
        "halo": 10.0,
        "narrow_channel": 60.0,
        "supply_layer": "TopMetal1",
        "pin_sides": [
            ("south", ["s_rec_*"]),
            ("north", ["clk_bit", "clk_core", "rst_*", "pkt_*", "cfg_*", "scan_*", "test_mode"]),
        ],
        "centre_pins": (["clk_bit", "clk_core"], 0.05),
        "pins_over_macros": None,
        # The record pins stand just east of the ingest column, whose lower SRAM sits on
        # the core's edge and leaves no tracks beneath it
        "pins_beside_macros": (["s_rec_*"], "RM_IHPSG13_2P_1024x32_c2_bm_bist", 250.0),
        "soft_blockage": True,
        "aspect": None,
    },
    "decode_engine": {
        "utilization": None,
        "outline": None,
        "halo": 10.0,
        "narrow_channel": 60.0,
        "supply_layer": "TopMetal2",
        "pin_sides": [
            ("south", ["s_rec*"]),
            # Chains 0 to 15 run through the pods and 16 to 19 through the top's own logic
            ("north", ["clk_bit", "scan_clk", "m_res_*", "trigger*", "core_phase", "cfg_phase"]
             + chain_ends(range(16))),
            ("east", ["s_axil_*"]),
            ("west", ["rst_*", "test_mode", "scan_en"] + chain_ends(range(16, 20))),
        ],
        "centre_pins": (["clk_bit", "scan_clk"], 0.05),
        "pins_over_macros": (["s_rec*"], "decode_pod"),
        "pins_beside_macros": None,
        "soft_blockage": False,
        "aspect": (2.5, 0.01),
    },
}


class Checker:
    def __init__(self, level, report):
        self.level = level
        self.report = report
        self.target = TARGETS[level]
        self.misses = []

    def miss(self, message, check=None):
        self.misses.append((message, check))

    def run(self):
        self.check_utilization()
        self.check_outline()
        self.check_macros()
        self.check_halos()
        self.check_keepouts()
        self.check_pins()
        self.check_scan()
        self.check_layers()
        self.check_supply_pins()
        return self.misses

    def check_utilization(self):
        if self.target["utilization"] is None:
            return
        goal, tolerance = self.target["utilization"]
        value = self.report["utilization"]["floorplan"]
        if abs(value - goal) > tolerance:
            self.miss(f"utilization as the floorplan starts is {value:.3f}, target {goal:.2f} +- {tolerance:.2f}",
                      "utilization")

    def check_outline(self):
        x1, y1, x2, y2 = self.report["die"]
        if self.target["aspect"] is not None:
            ratio, tolerance = self.target["aspect"]
            if abs((x2 - x1) / (y2 - y1) - ratio) > tolerance * ratio:
                self.miss(f"die aspect is {(x2 - x1) / (y2 - y1):.3f}, target {ratio} +- {tolerance:.0%}")
        if self.target["outline"] is None:
            return
        width_goal, height_goal, tolerance = self.target["outline"]
        x1, y1, x2, y2 = self.report["die"]
        for name, value, goal in (("width", x2 - x1, width_goal), ("height", y2 - y1, height_goal)):
            if abs(value - goal) > tolerance * goal:
                self.miss(f"die {name} is {value:.1f} um, target {goal:.0f} um +- {tolerance:.0%}")

    def check_macros(self):
        macros = self.report["macros"]
        if not macros:
            self.miss("no macros in the report")
        core = self.report["core"]
        for macro in macros:
            if macro["orientation"] in TURNED:
                self.miss(f"{macro['name']} is turned by 90 degrees ({macro['orientation']})")
            if not inside(macro["box"], core):
                self.miss(f"{macro['name']} lies outside the core")
        for index, first in enumerate(macros):
            for second in macros[index + 1:]:
                if overlap(first["box"], second["box"]):
                    self.miss(f"{first['name']} overlaps {second['name']}")

    def hard_blockages(self):
        return [b["box"] for b in self.report["blockages"] if not b["soft"]]

    def check_halos(self):
        halo_x, halo_y = self.report["halo"]
        if min(halo_x, halo_y) < self.target["halo"]:
            self.miss(f"macro halo is {halo_x} x {halo_y} um, at least {self.target['halo']} um needed")
        hard = self.hard_blockages()
        core = self.report["core"]
        macro_boxes = [m["box"] for m in self.report["macros"]]
        for macro in self.report["macros"]:
            x1, y1, x2, y2 = macro["box"]
            ring = [
                (x1 - halo_x, y1 - halo_y, x2 + halo_x, y1),
                (x1 - halo_x, y2, x2 + halo_x, y2 + halo_y),
                (x1 - halo_x, y1, x1, y2),
                (x2, y1, x2 + halo_x, y2),
            ]
            uncovered = 0
            for strip in ring:
                for point in sample(strip):
                    if not inside_point(point, core):
                        continue
                    if any(inside_point(point, box) for box in macro_boxes):
                        continue
                    if not any(inside_point(point, box) for box in hard):
                        uncovered += 1
            if uncovered:
                self.miss(f"{macro['name']} has no full halo ({uncovered} sample points uncovered)")

    def check_keepouts(self):
        blockages = [b["box"] for b in self.report["blockages"]]
        # The top's channels between pods hold no rows, so only the pod needs soft blockages
        if self.target["soft_blockage"] and not any(b["soft"] for b in self.report["blockages"]):
            self.miss("no soft blockage keeps the placer out of a channel")
        limit = self.target["narrow_channel"]
        macros = self.report["macros"]
        for index, first in enumerate(macros):
            for second in macros[index + 1:]:
                found = gap(first["box"], second["box"])
                if found is None:
                    continue
                # The distance across a channel makes it narrow, not the length of the
                # edges that face each other: the top's SRAMs overlap a pod's corner by
                # a few microns 200 um above it
                channel, width = found
                if width >= limit:
                    continue
                points = [p for p in sample(channel) if not any(inside_point(p, b) for b in blockages)]
                if points:
                    self.miss(f"channel between {first['name']} and {second['name']} is open to the placer")

    def check_pins(self):
        pins = self.report["pins"]
        if not pins:
            self.miss("no signal pins in the report")
        for side, patterns in self.target["pin_sides"]:
            for pin in pins:
                if matches(pin["name"], patterns) and pin["side"] != side:
                    self.miss(f"pin {pin['name']} is on the {pin['side']} edge, not the {side}")
        x1, _, x2, _ = self.report["die"]
        if self.target["centre_pins"]:
            names, tolerance = self.target["centre_pins"]
            centre = (x1 + x2) / 2
            for name in names:
                found = [p for p in pins if p["name"] == name]
                if not found:
                    self.miss(f"pin {name} is missing")
                for pin in found:
                    middle = (pin["box"][0] + pin["box"][2]) / 2
                    if abs(middle - centre) > tolerance * (x2 - x1):
                        self.miss(f"pin {name} is {middle - centre:+.1f} um from the centre of its edge")
        if self.target["pins_over_macros"]:
            patterns, master = self.target["pins_over_macros"]
            spans = [m["box"] for m in self.report["macros"] if m["master"] == master]
            if spans:
                left = min(b[0] for b in spans)
                right = max(b[2] for b in spans)
                for pin in pins:
                    middle = (pin["box"][0] + pin["box"][2]) / 2
                    if matches(pin["name"], patterns) and not left <= middle <= right:
                        self.miss(f"pin {pin['name']} is not under the {master} column")
        self.check_pins_beside(pins)

    def check_pins_beside(self, pins):
        if not self.target["pins_beside_macros"]:
            return
        patterns, master, reach = self.target["pins_beside_macros"]
        spans = [m["box"] for m in self.report["macros"] if m["master"] == master]
        if not spans:
            self.miss(f"no {master} found for the pins beside it")
            return
        right = max(b[2] for b in spans)
        for pin in pins:
            middle = (pin["box"][0] + pin["box"][2]) / 2
            if matches(pin["name"], patterns) and not right < middle <= right + reach:
                self.miss(f"pin {pin['name']} is not within {reach:g} um east of the {master} column")

    def check_scan(self):
        plain = self.report["plain_flops"]
        if plain:
            self.miss(f"{len(plain)} plain flops left, for example {plain[0]}")
        if self.report["scan_flops"] == 0:
            self.miss("no scan flops")

    def check_layers(self):
        layers = self.report["routing_layers"]
        for key in ("min", "max"):
            if layers[key] not in SIGNAL_LAYERS:
                self.miss(f"{key} routing layer {layers[key]} is outside Metal1 to Metal5")
        for layer in layers["used"]:
            if layer not in SIGNAL_LAYERS:
                self.miss(f"signal wires on {layer}")
        for pin in self.report["pins"]:
            if pin["layer"] not in SIGNAL_LAYERS:
                self.miss(f"pin {pin['name']} is on {pin['layer']}")

    def check_supply_pins(self):
        layer = self.target["supply_layer"]
        nets = {pin["net"] for pin in self.report["supply_pins"]}
        for net in ("VDD", "VSS"):
            if net not in nets:
                self.miss(f"no supply pin for {net}")
        for pin in self.report["supply_pins"]:
            if pin["layer"] != layer:
                self.miss(f"supply pin {pin['name']} is on {pin['layer']}, not {layer}")
                break


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def inside(box, outer):
    return box[0] >= outer[0] and box[1] >= outer[1] and box[2] <= outer[2] and box[3] <= outer[3]


def inside_point(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def gap(first, second):
    """The channel between two boxes that face each other and its width, or None."""
    if first[0] < second[2] and second[0] < first[2]:
        low, high = sorted((first, second), key=lambda box: box[1])
        if high[1] > low[3]:
            return (max(first[0], second[0]), low[3], min(first[2], second[2]), high[1]), high[1] - low[3]
    if first[1] < second[3] and second[1] < first[3]:
        left, right = sorted((first, second), key=lambda box: box[0])
        if right[0] > left[2]:
            return (left[2], max(first[1], second[1]), right[0], min(first[3], second[3])), right[0] - left[2]
    return None


def sample(box, step=5.0):
    x1, y1, x2, y2 = box
    if x2 <= x1 or y2 <= y1:
        return []
    columns = max(1, int((x2 - x1) / step))
    rows = max(1, int((y2 - y1) / step))
    return [
        (x1 + (x2 - x1) * (i + 0.5) / columns, y1 + (y2 - y1) * (j + 0.5) / rows)
        for i in range(columns)
        for j in range(rows)
    ]


def pending_rows(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split(None, 1)
            if fields and not fields[0].startswith("#"):
                rows[fields[0]] = fields[1].strip() if len(fields) > 1 else ""
    return rows


def main():
    if len(sys.argv) not in (3, 4):
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    level, path = sys.argv[1], sys.argv[2]
    try:
        pending = pending_rows(sys.argv[3]) if len(sys.argv) == 4 else {}
    except OSError as error:
        print(f"check_floorplan: cannot read {sys.argv[3]}: {error!r}", file=sys.stderr)
        return 2
    if level not in TARGETS:
        print(f"check_floorplan: no targets for level {level}", file=sys.stderr)
        return 2
    try:
        with open(path) as handle:
            report = json.load(handle)
        misses = Checker(level, report).run()
    except (OSError, ValueError, KeyError, TypeError, IndexError) as error:
        print(f"check_floorplan: cannot read {path}: {error!r}", file=sys.stderr)
        return 2
    failing = 0
    for message, check in misses:
        key = f"floorplan_{level}_{check}"
        if check is not None and key in pending:
            print(f"LISTED {level}: {message} ({key} in the pending list)")
        else:
            print(f"MISS {level}: {message}")
            failing += 1
    print(f"check_floorplan {level}: {failing} misses, {len(misses) - failing} listed")
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
