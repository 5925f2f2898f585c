#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
RAILS = ["VDD", "VSS"]
TILES = 8
PEAKS = {
    "functional": {"mode": "func", "bench": "power_workload_tb"},
    "shift": {"mode": "shift", "bench": "power_shift_tb"},
}


def fail(message):
    print(f"ir: FAIL {message}")
    sys.exit(1)


def require(paths):
    for path in paths:
        if not os.path.isfile(path):
            fail(f"missing input {path}")


# SOURCES
# The bump list that sign-off reads, written as the analysis's source files. Each point is a square far
# smaller than the node spacing, so the analysis feeds the one node nearest to it.
def write_sources(path, folder, supply):
    try:
        with open(path, "rb") as text:
            sources = tomllib.load(text).get("power", {}).get("sources", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"unreadable source list {path}: {error}")
    counts = {}
    for rail in RAILS:
        points = sources.get(rail, [])
        if not points:
            fail(f"no {rail} sources in {path}")
        with open(os.path.join(folder, f"{rail}.vsrc"), "w") as out:
            for point in points:
                if len(point) != 3 or point[0] != "M9" or not all(isinstance(value, (int, float))
                                                                  for value in point[1:]):
                    fail(f"{rail} source {point} in {path} is not a point on M9")
                out.write(f"{point[1]:.3f},{point[2]:.3f},0.1,{supply if rail == 'VDD' else 0}\n")
        counts[rail] = len(points)
    return counts


# OPENROAD SESSIONS
def start_session(environment, log_path):
    command = ["openroad", "-no_splash", "-threads", "1", "-exit", os.path.join(ROOT, "scripts", "ir_maps.tcl")]
    log = open(log_path, "w")
    process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT,
                               env={**os.environ, "FLOW_HOME": FLOW_HOME, **environment})
    return process, log, log_path


def finish_sessions(sessions, timeout):
    texts = []
    for process, log, log_path in sessions:
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            fail(f"openroad ran past {timeout} s (log: {log_path})")
        log.close()
        with open(log_path) as text:
            texts.append(text.read())
        if code != 0:
            print("\n".join(line for line in texts[-1].splitlines() if "ERROR" in line or "Error" in line))
            fail(f"openroad exited with {code} (log: {log_path})")
    return texts


# Power lines, annotation shares, worst drops and the top's layout, from a session's log.
def parse_session(text, log_path):
    powers = {}
    shares = []
    drops = {}
    layout = {"origins": {}}
    counts = {}
    analysis = None
    for line in text.splitlines():
        match = re.match(r"^(saif|unannotated)\s+(\d+)$", line.strip())
        if match:
            counts[match.group(1)] = int(match.group(2))
            continue
        match = re.match(r"^ir: power (\S+) internal \S+ switching \S+ leakage \S+ total (\S+)$", line)
        if match:
            if "saif" not in counts or "unannotated" not in counts:
                fail(f"no activity annotation ahead of '{line}' (log: {log_path})")
            shares.append(100.0 * counts["saif"] / (counts["saif"] + counts["unannotated"]))
            counts = {}
            powers[match.group(1)] = float(match.group(2))
            continue
        match = re.match(r"^ir: analysis (tile \d+|top) (VDD|VSS)$", line)
        if match:
            analysis = (match.group(1), match.group(2))
            continue
        match = re.match(r"^Total power\s+: (\S+) W$", line.strip())
        if match and analysis:
            layout.setdefault("grid_power", {})[analysis] = float(match.group(1))
            continue
        match = re.match(r"^Worstcase IR drop: (\S+) V$", line.strip())
        if match and analysis:
            drops[analysis] = float(match.group(1))
            analysis = None
            continue
        match = re.match(r"^ir: origin (\S+) (\S+) (\S+)$", line)
        if match:
            layout["origins"][match.group(1)] = (float(match.group(2)), float(match.group(3)))
            continue
        match = re.match(r"^ir: die (\S+) (\S+)$", line)
        if match:
            layout["die"] = (float(match.group(1)), float(match.group(2)))
    return powers, shares, drops, layout


# VOLTAGE FILES
def read_drops(path, rail, supply):
    points = []
    try:
        with open(path) as text:
            for row in csv.DictReader(text):
                voltage = float(row["Voltage"])
                drop = supply - voltage if rail == "VDD" else voltage
                points.append((row["Instance"], float(row["X location"]), float(row["Y location"]), drop))
    except (OSError, KeyError, ValueError) as error:
        fail(f"unreadable voltage file {path}: {error}")
    if not points:
        fail(f"empty voltage file {path}")
    return points


# The top's part of the drop at a tile cell is the drop at the via that draws that cell's current.
class NearestNode:
    def __init__(self, points, size=2.0):
        self.size = size
        self.buckets = {}
        for x, y, drop in points:
            self.buckets.setdefault((int(x // size), int(y // size)), []).append((x, y, drop))

    def drop(self, x, y):
        column = int(x // self.size)
        row = int(y // self.size)
        best = None
        reach = 0
        while best is None or reach * self.size < math.sqrt(best[0]) + self.size:
            for bucket_column in range(column - reach, column + reach + 1):
                for bucket_row in range(row - reach, row + reach + 1):
                    if max(abs(bucket_column - column), abs(bucket_row - row)) != reach:
                        continue
                    for node_x, node_y, node_drop in self.buckets.get((bucket_column, bucket_row), []):
                        distance = (node_x - x) ** 2 + (node_y - y) ** 2
                        if best is None or distance < best[0]:
                            best = (distance, node_drop)
            reach += 1
        return best[1]


# MAPS
# Each bin keeps its worst point, the summed drop with the two levels' parts, at the scaled power.
def write_map(points, die, bin_um, limit_mv, csv_path, png_path):
    import klayout.lay as lay

    columns = int(math.ceil(die[0] / bin_um))
    rows = int(math.ceil(die[1] / bin_um))
    bins = {}
    for x, y, top_drop, tile_drop in points:
        key = (min(columns - 1, max(0, int(x // bin_um))), min(rows - 1, max(0, int(y // bin_um))))
        if key not in bins or top_drop + tile_drop > sum(bins[key]):
            bins[key] = (top_drop, tile_drop)
    with open(csv_path, "w") as out:
        out.write("x_um,y_um,top_mv,tile_mv,total_mv\n")
        for (column, row), (top_drop, tile_drop) in sorted(bins.items(), key=lambda item: (item[0][1], item[0][0])):
            out.write(f"{(column + 0.5) * bin_um:.2f},{(row + 0.5) * bin_um:.2f},{1e3 * top_drop:.3f},"
                      f"{1e3 * tile_drop:.3f},{1e3 * (top_drop + tile_drop):.3f}\n")

    # Blue is no drop, then green, yellow and red at the limit; white is over the limit, grey holds no cell.
    pixels = max(1, round(900 / rows))
    image = lay.PixelBuffer(columns * pixels, rows * pixels)
    image.fill(0xFF303030)
    for (column, row), (top_drop, tile_drop) in bins.items():
        share = 1e3 * (top_drop + tile_drop) / limit_mv
        if share > 1.0:
            colour = 0xFFFFFFFF
        else:
            red = int(255 * min(1.0, 2.0 * share))
            green = int(255 * min(1.0, 2.0 - 2.0 * share))
            blue = int(255 * max(0.0, 1.0 - 2.0 * share))
            colour = 0xFF000000 | (red << 16) | (green << 8) | blue
        for dx in range(pixels):
            for dy in range(pixels):
                image.set_pixel(column * pixels + dx, (rows - 1 - row) * pixels + dy, colour)
    image.write_png(png_path)


def analyze(arguments):
    top = arguments.top_results
    tile = arguments.tile_results
    activity_folder = os.path.abspath(arguments.activity)
    require([os.path.join(top, "6_final.odb"), os.path.join(top, "6_final.spef"),
             os.path.join(tile, "6_final.odb"), os.path.join(tile, "6_final.spef"),
             os.path.join(tile, "dwe_tile_slow.lib"), arguments.sources]
            + [os.path.join(activity_folder, f"{peak}.saif") for peak in arguments.peaks])
    if shutil.which("openroad") is None:
        fail("openroad is not installed")
    folder = os.path.abspath(arguments.out)
    os.makedirs(folder, exist_ok=True)
    supply = arguments.supply
    scale = arguments.scale
    limit_mv = 10.0 * arguments.limit_pct * supply
    started = time.time()
    bumps = {}
    for peak in arguments.peaks:
        os.makedirs(os.path.join(folder, peak), exist_ok=True)
        bumps = write_sources(arguments.sources, os.path.join(folder, peak), supply)

    # TILES
    # one session a peak, each analysing the eight tiles with their own activity
    sessions = []
    for peak in arguments.peaks:
        scope = f"{PEAKS[peak]['bench']}/bench/dut"
        sessions.append(start_session({
            "IR_LEVEL": "tile", "IR_MODE": PEAKS[peak]["mode"], "IR_SUPPLY": str(supply),
            "IR_OUT": os.path.join(folder, peak), "IR_ODB": os.path.join(tile, "6_final.odb"),
            "IR_SPEF": os.path.join(tile, "6_final.spef"),
            "IR_SDC": os.path.join(ROOT, "constraints", "dwe_tile.sdc"),
            "IR_ACTIVITY": os.path.join(activity_folder, f"{peak}.saif"),
            "IR_SCOPES": " ".join(f"{scope}/tile_slot[{index}].tile_core" for index in range(TILES)),
        }, os.path.join(folder, f"tile_{peak}.log")))
    results = {}
    for peak, text in zip(arguments.peaks, finish_sessions(sessions, 3600)):
        powers, shares, drops, _ = parse_session(text, os.path.join(folder, f"tile_{peak}.log"))
        scopes = [f"{PEAKS[peak]['bench']}/bench/dut/tile_slot[{index}].tile_core" for index in range(TILES)]
        if sorted(powers) != sorted(scopes) or len(drops) != 2 * TILES:
            fail(f"the tile analysis of the {peak} peak is incomplete (log: tile_{peak}.log)")
        results[peak] = {"tile_powers": [powers[scope] for scope in scopes], "tile_drops": drops, "shares": shares}
        with open(os.path.join(folder, peak, "tile_power.txt"), "w") as out:
            for index, watts in enumerate(results[peak]["tile_powers"]):
                out.write(f"tile_slot[{index}].tile_core {watts:.6e}\n")
    tiles_done = time.time()

    # TOP
    sessions = []
    for peak in arguments.peaks:
        sessions.append(start_session({
            "IR_LEVEL": "top", "IR_MODE": PEAKS[peak]["mode"], "IR_SUPPLY": str(supply),
            "IR_OUT": os.path.join(folder, peak), "IR_ODB": os.path.join(top, "6_final.odb"),
            "IR_SPEF": os.path.join(top, "6_final.spef"),
            "IR_SDC": os.path.join(ROOT, "constraints", "dwe_top.sdc"),
            "IR_TILE_LIBERTY": os.path.join(tile, "dwe_tile_slow.lib"),
            "IR_TILE_POWER": os.path.join(folder, peak, "tile_power.txt"),
            "IR_TILE_CELLS": os.path.join(folder, peak),
            "IR_ACTIVITY": os.path.join(activity_folder, f"{peak}.saif"),
            "IR_SCOPES": f"{PEAKS[peak]['bench']}/bench/dut",
        }, os.path.join(folder, f"top_{peak}.log")))
    tile_names = sorted(f"tile_slot[{index}].tile_core" for index in range(TILES))
    for peak, text in zip(arguments.peaks, finish_sessions(sessions, 3600)):
        powers, shares, drops, layout = parse_session(text, os.path.join(folder, f"top_{peak}.log"))
        if len(powers) != 1 or len(drops) != 2 or "die" not in layout or sorted(layout["origins"]) != tile_names:
            fail(f"the top analysis of the {peak} peak is incomplete (log: top_{peak}.log)")
        total = list(powers.values())[0] + sum(results[peak]["tile_powers"])
        for rail in RAILS:
            drawn = layout.get("grid_power", {}).get(("top", rail), 0.0)
            if abs(drawn - total) > 0.02 * total:
                fail(f"the top's {rail} grid draws {1e3 * drawn:.2f} mW of the {1e3 * total:.2f} mW of the "
                     f"{peak} peak (log: top_{peak}.log)")
        results[peak].update({"top_power": list(powers.values())[0], "top_drops": drops, "layout": layout})
        results[peak]["shares"] += shares
    analysed = time.time()

    # FIGURES AND MAPS
    # The check adds the worst tile's worst drop to the top's worst drop. The maps add the two where they meet.
    failed = []
    summary = [["peak", "rail", "power_mw", "scaled_power_mw", "tile_mv", "top_mv", "sum_mv", "sum_pct",
                "same_place_mv", "limit_pct", "verdict"]]
    print(f"ir: sources {bumps['VDD']} VDD and {bumps['VSS']} VSS bumps from {arguments.sources}")
    for peak in arguments.peaks:
        result = results[peak]
        coverage = min(result["shares"])
        if coverage < 95.0:
            failed.append(f"{peak}: activity on only {coverage:.1f}% of the pins in one analysis")
        power = result["top_power"] + sum(result["tile_powers"])
        print(f"ir: {peak} power {1e3 * power:.2f} mW at the slow corner, top cells "
              f"{1e3 * result['top_power']:.2f} mW, "
              f"tiles {1e3 * min(result['tile_powers']):.2f} to {1e3 * max(result['tile_powers']):.2f} mW; "
              f"activity on {coverage:.1f}% of the pins or more; analysed at {scale:g} times that power")
        for rail in RAILS:
            tile_drops = [result["tile_drops"][(f"tile {index}", rail)] for index in range(TILES)]
            worst_tile = max(range(TILES), key=lambda index: tile_drops[index])
            tile_drop = scale * tile_drops[worst_tile]
            top_drop = scale * result["top_drops"][("top", rail)]
            total = tile_drop + top_drop
            percent = 100.0 * total / supply

            # summed map at the scaled power
            sinks = {index: [] for index in range(TILES)}
            points = []
            for instance, x, y, drop in read_drops(os.path.join(folder, peak, f"top.{rail}.csv"), rail, supply):
                sink = re.fullmatch(rf"ir_sink_{rail}_(\d+)_\d+", instance)
                if sink:
                    sinks[int(sink.group(1))].append((x, y, scale * drop))
                else:
                    points.append((x, y, scale * drop, 0.0))
            for index in range(TILES):
                if not sinks[index]:
                    fail(f"tile {index} draws no {rail} current in the top's analysis of the {peak} peak")
                nearest = NearestNode(sinks[index])
                origin_x, origin_y = result["layout"]["origins"][f"tile_slot[{index}].tile_core"]
                tile_path = os.path.join(folder, peak, f"tile{index}.{rail}.csv")
                for _, x, y, drop in read_drops(tile_path, rail, supply):
                    x += origin_x
                    y += origin_y
                    points.append((x, y, nearest.drop(x, y), scale * drop))
            same_place = max(top_part + tile_part for _, _, top_part, tile_part in points)
            write_map(points, result["layout"]["die"], arguments.bin_um, limit_mv,
                      os.path.join(folder, f"ir_{peak}_{rail}.csv"), os.path.join(folder, f"ir_{peak}_{rail}.png"))

            verdict = "PASS" if percent <= arguments.limit_pct else "FAIL"
            if verdict == "FAIL":
                failed.append(f"{peak} {rail} {percent:.2f}% against {arguments.limit_pct:g}%")
            summary.append([peak, rail, f"{1e3 * power:.3f}", f"{1e3 * scale * power:.3f}",
                            f"{1e3 * tile_drop:.3f}", f"{1e3 * top_drop:.3f}", f"{1e3 * total:.3f}",
                            f"{percent:.3f}", f"{1e3 * same_place:.3f}", f"{arguments.limit_pct:g}", verdict])
            print(f"ir: {peak} {rail} {verdict}: tile {1e3 * tile_drop:.2f} mV (tile {worst_tile}) + top "
                  f"{1e3 * top_drop:.2f} mV = {1e3 * total:.2f} mV, {percent:.2f}% of {supply:g} V against "
                  f"{arguments.limit_pct:g}%; {1e3 * same_place:.2f} mV where the two meet")
    with open(os.path.join(folder, "ir_summary.csv"), "w") as out:
        for row in summary:
            out.write(",".join(row) + "\n")
    print(f"ir: tiles {tiles_done - started:.0f} s, top {analysed - tiles_done:.0f} s, "
          f"maps {time.time() - analysed:.0f} s")
    if failed:
        fail("; ".join(failed))
    print(f"ir: PASS, both rails of the {' and '.join(arguments.peaks)} peaks within {arguments.limit_pct:g}% "
          f"at {scale:g} times their power")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-results", required=True)
    parser.add_argument("--tile-results", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--peaks", default="functional,shift")
    parser.add_argument("--sources", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--supply", type=float, default=0.63)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--bin-um", type=float, default=2.0)
    arguments = parser.parse_args()
    arguments.peaks = arguments.peaks.split(",")
    for peak in arguments.peaks:
        if peak not in PEAKS:
            fail(f"unknown peak {peak}")
    analyze(arguments)


if __name__ == "__main__":
    main()
