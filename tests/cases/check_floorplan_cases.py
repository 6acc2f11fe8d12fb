#!/usr/bin/env python3
# Floorplan check on small column layouts
import os
import subprocess
import sys
import tempfile

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
SCRIPT = os.path.join(ROOT, "scripts", "check_floorplan.py")

# Column derivative outlines, as flow/levels gives them, in um
SLICE_WIDTH = 111.240
SLICE_HEIGHT = 183.600
MARGIN = 2.160
SPINE = 64.800
CHANNEL = 6.480
PORTS = {
    "south": [("in_valid", 1), ("in_desc", 256), ("in_ready", 1), ("clk", 1), ("rst_n", 1)],
    "north": [("eg0_valid", 1), ("eg0_desc", 256), ("eg0_ready", 1), ("eg1_valid", 1), ("eg1_desc", 256), ("eg1_ready", 1)],
    "west": [("scan_en", 1), ("test_mode", 1), ("scan_in", 37), ("scan_out", 37), ("reg_clk", 1), ("reg_rst_n", 1),
             ("reg_req", 1), ("reg_write", 1), ("reg_addr", 16), ("reg_wdata", 32), ("reg_ack", 1), ("reg_rdata", 32)],
}


def bits(name, width):
    return [name] if width == 1 else ["%s[%d]" % (name, index) for index in range(width)]


# Write a top DEF of four slices and the sensor, with each edge's pins spread along its stretch
def write_top(path, die=None, upper_y=0.0, right_x=0.0, orients=None, moved_pins=None, extra_pins=()):
    width = 2 * MARGIN + 2 * SLICE_WIDTH + SPINE
    height = 2 * MARGIN + 2 * SLICE_HEIGHT + CHANNEL
    die = die or (width, height)
    lower = MARGIN
    upper = MARGIN + SLICE_HEIGHT + CHANNEL + upper_y
    left = MARGIN
    right = MARGIN + SLICE_WIDTH + SPINE + right_x
    orients = orients or {"u_slice0": "N", "u_slice1": "N", "u_slice2": "FN", "u_slice3": "FN"}
    places = {"u_slice0": (left, lower), "u_slice1": (left, upper), "u_slice2": (right, lower), "u_slice3": (right, upper)}
    moved_pins = moved_pins or {}

    def dbu(value):
        return int(round(value * 1000))

    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN mre_top ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( %d %d ) ;" % (dbu(die[0]), dbu(die[1]))]
    lines.append("COMPONENTS 5 ;")
    for name, (x, y) in places.items():
        lines.append("    - %s mre_slice + FIXED ( %d %d ) %s ;" % (name, dbu(x), dbu(y), orients[name]))
    spine_middle = MARGIN + SLICE_WIDTH + SPINE / 2
    lines.append("    - u_sensor tsensor + FIXED ( %d %d ) N ;" % (dbu(spine_middle - 12), dbu(die[1] / 2 - 12)))
    lines.append("END COMPONENTS")

    pins = []
    for edge, ports in PORTS.items():
        names = [bit for name, width in ports for bit in bits(name, width)]
        if edge == "west":
            low, high = MARGIN + SLICE_HEIGHT + 0.2, MARGIN + SLICE_HEIGHT + CHANNEL - 0.2
        else:
            low, high = MARGIN + SLICE_WIDTH + 1.0, MARGIN + SLICE_WIDTH + SPINE - 1.0
        step = (high - low) / len(names)
        for index, name in enumerate(names):
            at = low + step * (index + 0.5)
            place = {"south": (at, 0.12), "north": (at, die[1] - 0.12), "west": (0.12, at)}[edge]
            pins.append((name, moved_pins.get(name, place)))
    for name in extra_pins:
        pins.append((name, (spine_middle, 0.12)))
    lines.append("PINS %d ;" % len(pins))
    for name, (x, y) in pins:
        lines.append("    - %s + NET %s + DIRECTION INPUT + USE SIGNAL" % (name, name))
        lines.append("      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( %d %d ) N ;" % (dbu(x), dbu(y)))
    lines.append("END PINS")
    lines.append("NETS 0 ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Write the slice's abstract with a few signal pins on its east edge and an M6 supply pin
def write_slice_lef(path, pin_layer="M4", pin_x=None):
    pin_x = SLICE_WIDTH - 0.24 if pin_x is None else pin_x
    lines = ["VERSION 5.8 ;", "MACRO mre_slice", "  CLASS BLOCK ;", "  FOREIGN mre_slice 0 0 ;",
             "  SIZE %.3f BY %.3f ;" % (SLICE_WIDTH, SLICE_HEIGHT)]
    for index, name in enumerate(("clk", "rst_n", "wake", "busy")):
        layer = pin_layer if name == "wake" else "M4"
        left = pin_x if name == "busy" else SLICE_WIDTH - 0.24
        y = 60.0 + 2.0 * index
        lines += ["  PIN %s" % name, "    DIRECTION INPUT ;", "    USE SIGNAL ;", "    PORT", "      LAYER %s ;" % layer,
                  "        RECT  %.3f %.3f %.3f %.3f ;" % (left, y, left + 0.24, y + 0.024), "    END", "  END %s" % name]
    lines += ["  PIN VDD", "    DIRECTION INOUT ;", "    USE POWER ;", "    PORT", "      LAYER M6 ;",
              "        RECT  1.08 10.0 110.16 10.288 ;", "    END", "  END VDD", "END mre_slice", "END LIBRARY"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Write a slice DEF with its signal pins on the east edge at the middle of its height
def write_slice(path, die=(SLICE_WIDTH, SLICE_HEIGHT)):
    lines = ["VERSION 5.8 ;", "DESIGN mre_slice ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( %d %d ) ;" % (round(die[0] * 1000), round(die[1] * 1000)), "COMPONENTS 0 ;", "END COMPONENTS"]
    names = ["clk", "rst_n", "wake"] + ["scan_in[%d]" % index for index in range(8)] + ["scan_out[%d]" % index for index in range(8)]
    lines.append("PINS %d ;" % len(names))
    for index, name in enumerate(names):
        y = die[1] / 2 + 0.48 * (index - len(names) // 2)
        lines.append("    - %s + NET %s + DIRECTION INPUT + USE SIGNAL" % (name, name))
        lines.append("      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( %d %d ) N ;" % (round((die[0] - 0.12) * 1000), round(y * 1000)))
    lines += ["END PINS", "NETS 0 ;", "END NETS", "END DESIGN"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Move egress port 0's group from the north edge to the end of the south edge in a level file
def moved_group(text):
    group = "{eg0_valid eg0_desc eg0_ready}"
    moved = text.replace(group + " ", "", 1).replace("in_ready}}", "in_ready} %s}" % group, 1)
    if moved.count(group) != 1 or moved == text:
        raise SystemExit("check floorplan cases: the column top's pin groups are not as this case expects")
    return moved


def run(arguments):
    result = subprocess.run([sys.executable, SCRIPT] + arguments, cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout.splitlines()


def main():
    failures = []
    with tempfile.TemporaryDirectory() as folder:
        top_def = os.path.join(folder, "top.def")
        slice_lef = os.path.join(folder, "slice.lef")
        levels = os.path.join(folder, "levels")
        os.makedirs(levels)
        with open(os.path.join(ROOT, "flow", "levels", "mre_col_top.tcl")) as handle:
            column_top = handle.read()
        with open(os.path.join(ROOT, "flow", "levels", "mre_col_slice.tcl")) as handle:
            column_slice = handle.read()

        def top_case(name, expected, lef=None, level_text=None, limits="signoff/mre_col_top.limits.toml", **layout):
            level_file = os.path.join(ROOT, "flow", "levels", "mre_col_top.tcl")
            if level_text is not None:
                level_file = os.path.join(levels, "mre_col_top.tcl")
                with open(level_file, "w") as handle:
                    handle.write(level_text)
            write_top(top_def, **layout)
            write_slice_lef(slice_lef, **(lef or {}))
            return name, expected, ["--def", top_def, "--level", "top", "--stage", "placed", "--chains", "1",
                                    "--lef", slice_lef, "--lef", "views/tsensor.lef", "--settings", "flow/top/settings.tcl",
                                    "--settings", level_file, "--limits", limits]

        def slice_case(name, expected, die=(SLICE_WIDTH, SLICE_HEIGHT), settings=None, limits="signoff/mre_col_slice.limits.toml"):
            slice_def = os.path.join(folder, "slice.def")
            write_slice(slice_def, die)
            settings = settings or ["flow/slice/settings.tcl", "flow/levels/mre_col_slice.tcl"]
            arguments = ["--def", slice_def, "--level", "slice", "--stage", "placed", "--chains", "8", "--limits", limits]
            for path in settings:
                arguments += ["--settings", path]
            return name, expected, arguments

        # Each case names the lines that must pass and the lines that must fail, by a piece of their text
        aspect = "die width over height"
        cases = [
            lambda: top_case("the column top as planned", {
                "pass": [aspect, "die area", "channel between u_slice0 and u_slice1", "spine is 64.800 um wide",
                         "u_slice1 origin", "u_slice2 origin", "eg0_desc: 256 pins on the north edge",
                         "in_desc:128:255: 128 pins on the south edge", "west pins lie at the channel",
                         "every slice signal pin is on M4 alone", "every slice signal pin reaches the slice's east edge",
                         "u_slice2 (FN) has its pin edge on the spine", "every signal pin belongs to an edge"],
                "fail": []}),
            lambda: top_case("a die 1.2 times as tall as wide", {"fail": [aspect]}, die=(291.6, 350.0)),
            lambda: top_case("a die over the area goal", {"pass": [aspect], "fail": ["die area"]}, die=(300.024, 390.0)),
            lambda: top_case("a limits file that is missing", {"fail": ["the die area goal is read"]},
                             limits="signoff/no_such_level.limits.toml"),
            lambda: top_case("upper slices 5.4 um higher", {"fail": ["channel between u_slice0 and u_slice1"]}, upper_y=5.4),
            lambda: top_case("a spine one site wider", {"fail": ["spine is 64.854 um wide"]}, right_x=0.054),
            lambda: top_case("a level file that narrows the spine in its settings", {"fail": ["the settings' 48.0 um"]},
                             level_text=column_top + "\nset spine_width 48.000\n"),
            lambda: top_case("upper slices one row off the 2.160 um grid", {"fail": ["u_slice1 origin 2.160 192.510"]}, upper_y=0.27),
            lambda: top_case("right slices off the site grid", {"fail": ["u_slice2 origin 178.227 2.160"]}, right_x=0.027),
            lambda: top_case("eg0_valid on the south edge", {"fail": ["eg0_valid: 1 pins on the north edge"]},
                             moved_pins={"eg0_valid": (150.0, 0.12)}),
            lambda: top_case("pin groups that put egress port 0 on the south edge",
                             {"fail": ["eg0_desc: 256 pins on the south edge, the specification's north"]},
                             level_text=moved_group(column_top),
                             moved_pins={"eg0_valid": (114.0, 0.12), "eg0_ready": (114.5, 0.12),
                                         **{"eg0_desc[%d]" % bit: (115.0 + 0.1 * bit, 0.12) for bit in range(256)}}),
            lambda: top_case("a level file that does not evaluate", {"fail": ["the level file"]},
                             level_text=column_top + "\nset pin_groups {unbalanced\n"),
            lambda: top_case("reg_req on the west edge below the channel", {"fail": ["west pins lie at the channel"]},
                             moved_pins={"reg_req": (0.12, 100.0)}),
            lambda: top_case("a port on no edge of the pin plan", {"fail": ["every signal pin belongs to an edge"]},
                             extra_pins=("spare_in",)),
            lambda: top_case("a slice pin on M5", {"fail": ["every slice signal pin is on M4 alone"]}, lef={"pin_layer": "M5"}),
            lambda: top_case("a slice pin inside the slice", {"fail": ["every slice signal pin reaches the slice's east edge"]},
                             lef={"pin_x": 50.0}),
            lambda: top_case("a right slice unmirrored", {"fail": ["u_slice2 (N) has its pin edge on the spine"]},
                             orients={"u_slice0": "N", "u_slice1": "N", "u_slice2": "N", "u_slice3": "FN"}),
            lambda: slice_case("the column slice as planned, settings then level file", {
                "pass": ["die area", "slice outline is the level's 111.240 x 183.600 um", "mirror step",
                         "flow settings route signals up to M6", "every signal pin is in the middle 80%"]}),
            lambda: slice_case("the column slice with the level file first", {
                "pass": ["slice outline is the level's", "flow settings route signals up to M6"]},
                settings=["flow/levels/mre_col_slice.tcl", "flow/slice/settings.tcl"]),
            lambda: slice_case("a slice over the area goal", {"fail": ["die area"]}, die=(112.320, 183.600)),
            lambda: slice_case("a slice shorter than its level file", {"pass": ["die area"], "fail": ["slice outline is the level's"]},
                               die=(111.240, 181.440)),
            lambda: slice_case("a slice width off the mirror step", {"pass": ["die area"], "fail": ["mirror step"]},
                               die=(111.294, 183.600)),
        ]
        for make_case in cases:
            name, expected, arguments = make_case()
            print("check floorplan cases: %s" % name)
            status, lines = run(arguments)
            if status not in (0, 1) or not lines or not lines[-1].endswith(("checks failed", "all checks passed")):
                failures.append("%s: the check ended with exit %d and no verdict" % (name, status))
                continue
            for verdict in ("pass", "fail"):
                for text in expected.get(verdict, []):
                    found = [line for line in lines if text in line and line.startswith(("pass ", "FAIL "))]
                    if not found:
                        failures.append("%s: no line says %s" % (name, text))
                    elif any(not line.lower().startswith(verdict) for line in found):
                        failures.append("%s: %s" % (name, " / ".join(found)))
                    else:
                        print("  %s" % found[0])
    for failure in failures:
        print("check floorplan cases: %s" % failure)
    if failures:
        print("CHECK FLOORPLAN CASES FAIL")
        return 1
    print("CHECK FLOORPLAN CASES PASS: %d layouts, each new check seen to pass on the plan and fail on a fault" % len(cases))
    return 0


if __name__ == "__main__":
    sys.exit(main())
