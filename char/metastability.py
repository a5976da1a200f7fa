#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import math
import os
import re
import subprocess
import sys
from pathlib import Path

CELL = "SDFHx1_ASAP7_75t_L"
DECK = Path(__file__).with_name("sdfh_capture.sp")
PS = 1e-12
SUPPLY = 0.63

# SEARCH AND SWEEP
SEARCH_LOW = -60 * PS                  # D well before the edge, always taken
SEARCH_HIGH = 20 * PS                  # D after the edge, never taken
SEARCH_WIDTH = 1e-20                   # bracket at which the search of the balance point stops
SWEEP_EXPONENTS = [x / 2 for x in range(-2, 13)]   # |d - d0| = 10^-x ps, 10 ps down to 1e-6 ps
NOMINAL_LEAD = 40 * PS                 # D this far ahead of the balance point gives the normal delay

# SOLVER CHECK
# Three points of each transition again with a fifth of the largest step, a seventh of the
# truncation error and a charge tolerance far below a node's charge, so that a tau set by the solver
# would show as another slope. A tighter reltol or vntol fails the operating point. The balance point
# itself moves by some 1e-16 s with the settings, so these points stay 1e-15 s and more away from it.
TIGHT_OPTIONS = ".options reltol = 1e-6 vntol = 1e-9 chgtol = 1e-19 trtol = 1"
TIGHT_TRAN = ".tran 0.01p 650p 0 0.05p"
TIGHT_DISTANCES = [1e-13, 1e-14, 1e-15]

# FIT
# Bounds in |d - d0|. Above 1e-15 s the slope still flattens towards the normal delay (11.5 ps
# from 1e-15 to 1e-13 s against 12.3 ps below), and the longer tau is the one that sets the MTBF.
# Below 1e-18 s the bracket of the balance point (under 1e-20 s) would be over 1% of the distance.
FIT_HIGH = 1e-15
FIT_LOW = 1e-18
SCALE = PS                             # T_0 of the model

# COMPARISON WITH THE COMMITTED FIGURES
TOLERANCE = {"tau_ps": 0.02, "window_ps": 0.10}      # relative
TOLERANCE_ABSOLUTE = {"balance_ps": 0.05, "nominal_ps": 0.1}


def fail(message):
    print(f"metastability: {message}", file=sys.stderr)
    sys.exit(1)


# RUN-TIME COPY OF THE CELL
# The instances become N devices without W, because the slow models are the kit's BSIM-CMG through
# OSDI, which ngspice instantiates by N and which has no W. Four resistors of the extraction are
# 10 uohm, and at 1e5 S every time point needs some 25 Newton iterations, so they are raised to
# 10 mohm (at most 0.1 uV at 10 uA).
def copy_cell(pdk_root, folder):
    source = Path(pdk_root) / "asap7/netlist/asap7sc7p5t_28_L.sp"
    if not source.is_file():
        fail(f"no cell netlist {source}")
    lines = []
    inside = False
    for line in source.read_text().splitlines():
        if line.startswith(f"* Design:\t{CELL}"):
            inside = True
        if not inside:
            continue
        if re.match(r"M\d+ ", line):
            line = "N" + re.sub(r" W=\S+", "", line)
        match = re.match(r"(r\S+ \S+ \S+) (\S+)(.*)", line)
        if match and float(match.group(2)) < 0.01:
            line = f"{match.group(1)} 0.01{match.group(3)}"
        lines.append(line)
        if line.startswith(f"* End of included file {CELL}.pex.sp.pxi"):
            inside = False
    if not any(line.lower().startswith(f".subckt {CELL.lower()} ") for line in lines):
        fail(f"{CELL} not found in {source}")
    lines.append(".ends")
    (folder / "cell.sp").write_text("\n".join(lines) + "\n")

    models = Path(pdk_root) / "asap7/models/ngspice/7nm_SS.pm"
    osdi = Path(pdk_root) / "asap7/models/osdi/bsimcmg.osdi"
    for path in (models, osdi):
        if not path.is_file():
            fail(f"no kit file {path}")
    (folder / "kit.inc").write_text(f".include {models}\n.include {folder / 'cell.sp'}\n")
    (folder / ".spiceinit").write_text(f"osdi {osdi}\nset num_threads=1\n")


# ONE SIMULATION
def simulate(folder, offset, rising, tight=False, supply=SUPPLY):
    name = f"{'rise' if rising else 'fall'}_{offset:+.12e}".replace("+", "p").replace("-", "m")
    deck = DECK.read_text()
    if tight:
        name += "_tight"
        deck = re.sub(r"^\.options .*$", TIGHT_OPTIONS, deck, flags=re.M)
        deck = re.sub(r"^\.tran .*$", TIGHT_TRAN, deck, flags=re.M)
    deck = re.sub(r"^\.param offset = .*$", f".param offset = {offset:.15e}", deck, flags=re.M)
    deck = re.sub(r"^\.param data_rising = .*$", f".param data_rising = {int(rising)}", deck, flags=re.M)
    deck = re.sub(r"^\.param supply = .*$", f".param supply = {supply}", deck, flags=re.M)
    (folder / f"{name}.sp").write_text(deck)
    environment = dict(os.environ, OMP_NUM_THREADS="1")
    try:
        result = subprocess.run(["ngspice", "-b", f"{name}.sp"], cwd=folder, env=environment,
                                capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        fail(f"ngspice timed out on {name}.sp")
    (folder / f"{name}.log").write_text(result.stdout + result.stderr)
    values = dict(re.findall(r"^(clock_edge|output_edge|output_end)\s+=\s+(\S+)", result.stdout, flags=re.M))
    if "clock_edge" not in values or "output_end" not in values:
        fail(f"ngspice gave no measurement in {folder / name}.log")
    end = float(values["output_end"])
    taken_level = 0.0 if rising else supply
    resolved = min(end, supply - end) < 0.1 * supply
    point = {"offset": offset, "rising": rising, "resolved": resolved,
             "taken": resolved and abs(end - taken_level) < 0.1 * supply, "delay": None}
    # The last crossing may be the load of the old value by the first pulse.
    if "output_edge" in values and resolved and float(values["output_edge"]) > float(values["clock_edge"]):
        point["delay"] = float(values["output_edge"]) - float(values["clock_edge"])
    return point


def run_all(pool, folder, jobs, tight=False):
    futures = [pool.submit(simulate, folder, offset, rising, tight, SUPPLY) for offset, rising in jobs]
    return [future.result() for future in futures]


# BALANCE POINT
# Both transitions are searched side by side, each bracket cut into three per round.
def search(pool, folder, points):
    brackets = {True: [SEARCH_LOW, SEARCH_HIGH], False: [SEARCH_LOW, SEARCH_HIGH]}
    ends = run_all(pool, folder, [(offset, rising) for rising in brackets for offset in brackets[rising]])
    points.extend(ends)
    for point in ends:
        expected = point["offset"] == SEARCH_LOW
        if point["taken"] != expected:
            fail(f"offset {point['offset'] / PS:+.1f} ps does not bracket the balance point")
    open_searches = [True, False]
    while open_searches:
        jobs = []
        for rising in open_searches:
            low, high = brackets[rising]
            jobs += [(low + (high - low) / 3, rising), (low + 2 * (high - low) / 3, rising)]
        results = run_all(pool, folder, jobs)
        points.extend(results)
        for rising in list(open_searches):
            low, high = brackets[rising]
            pair = [point for point in results if point["rising"] == rising]
            if not all(point["resolved"] for point in pair):
                # A point that has not resolved 450 ps after the edge lies on the balance point
                # as closely as this window can show, so the search ends there.
                unresolved = [point["offset"] for point in pair if not point["resolved"]]
                brackets[rising] = [unresolved[0], unresolved[0]]
                open_searches.remove(rising)
                continue
            for point in pair:
                if point["taken"]:
                    low = max(low, point["offset"])
                else:
                    high = min(high, point["offset"])
            brackets[rising] = [low, high]
            if high - low < SEARCH_WIDTH:
                open_searches.remove(rising)
        print("search " + "  ".join(f"{'rise' if rising else 'fall'} [{low / PS:+.9f}, {high / PS:+.9f}] ps"
                                    for rising, (low, high) in brackets.items()), flush=True)
    return {rising: (low + high) / 2 for rising, (low, high) in brackets.items()}


# FIT
# t_co = t_0 - tau ln(|d - d0| / T_0) with one tau for both sides of a transition and a t_0 for each.
def fit(points, balance, low=FIT_LOW, high=FIT_HIGH):
    groups = {}
    for point in points:
        distance = abs(point["offset"] - balance)
        if point["delay"] is None or not low * 0.999 <= distance <= high * 1.001:
            continue
        side = "setup" if point["offset"] < balance else "hold"
        groups.setdefault(side, []).append((math.log(distance / SCALE), point["delay"] / PS))
    groups = {side: pairs for side, pairs in groups.items() if len(pairs) >= 3}
    if not groups:
        fail("fewer than three points in the fit range on either side")
    numerator = 0.0
    denominator = 0.0
    means = {}
    for side, pairs in groups.items():
        mean_x = sum(x for x, _ in pairs) / len(pairs)
        mean_t = sum(t for _, t in pairs) / len(pairs)
        means[side] = (mean_x, mean_t)
        numerator += sum((x - mean_x) * (t - mean_t) for x, t in pairs)
        denominator += sum((x - mean_x) ** 2 for x, _ in pairs)
    tau = -numerator / denominator
    intercepts = {side: mean_t + tau * mean_x for side, (mean_x, mean_t) in means.items()}
    residuals = [t - (intercepts[side] - tau * x) for side, pairs in groups.items() for x, t in pairs]
    rms = math.sqrt(sum(r * r for r in residuals) / len(residuals))
    return tau, intercepts, rms, {side: len(pairs) for side, pairs in groups.items()}


# PLOT
def plot(figures, png):
    width, height = 900, 560
    left, right, top, bottom = 80, 860, 40, 500
    x_low, x_high = -19.0, -11.0
    delays = [point["delay"] / PS for transition in figures["transitions"].values()
              for point in transition["points"] if point["delay"] is not None]
    y_low = 10 * math.floor(min(delays) / 10)
    y_high = 10 * math.ceil(max(delays) / 10)

    def position(x, y):
        return (left + (x - x_low) / (x_high - x_low) * (right - left),
                bottom - (y - y_low) / (y_high - y_low) * (bottom - top))

    draw = ["stroke black", "fill none", f"rectangle {left},{top} {right},{bottom}"]
    for exponent in range(int(x_low), int(x_high) + 1):
        x, _ = position(exponent, y_low)
        draw += [f"line {x:.1f},{bottom} {x:.1f},{bottom + 5}",
                 f"text {x - 14:.1f},{bottom + 22} '1e{exponent}'"]
    for value in range(int(y_low), int(y_high) + 1, 20):
        _, y = position(x_low, value)
        draw += [f"line {left - 5},{y:.1f} {left},{y:.1f}", f"text {left - 40},{y + 5:.1f} '{value}'"]
    draw += [f"text {(left + right) / 2 - 110},{bottom + 48} '|d - d0| (s), log scale'",
             f"text 10,{top - 14} 'clock-to-QN (ps) at SS, {figures['corner']['supply_v']} V, 100 C, {CELL}'"]

    colours = {(True, "setup"): "blue", (True, "hold"): "deepskyblue",
               (False, "setup"): "red", (False, "hold"): "orange"}
    draw += [f"text {left + 10},{bottom - 12} 'points: simulated delay; lines: fit from {FIT_LOW:.0e} to {FIT_HIGH:.0e} s'"]
    legend_y = top + 20
    for name, transition in figures["transitions"].items():
        rising = name == "rise"
        balance = transition["balance_ps"] * PS
        for point in transition["points"]:
            distance = abs(point["offset"] - balance)
            if point["delay"] is None or distance <= 0:
                continue
            side = "setup" if point["offset"] < balance else "hold"
            x, y = position(math.log10(distance), point["delay"] / PS)
            if left <= x <= right:
                draw += [f"stroke {colours[(rising, side)]}", f"fill {colours[(rising, side)]}",
                         f"circle {x:.1f},{y:.1f} {x + 3:.1f},{y:.1f}"]
        for side, intercept in transition["t0_ps"].items():
            ends = []
            for exponent in (math.log10(FIT_LOW), math.log10(FIT_HIGH)):
                delay = intercept - transition["tau_ps"] * math.log(10 ** exponent / SCALE)
                ends.append(position(exponent, delay))
            draw += [f"stroke {colours[(rising, side)]}", "fill none",
                     f"line {ends[0][0]:.1f},{ends[0][1]:.1f} {ends[1][0]:.1f},{ends[1][1]:.1f}"]
        for side in transition["t0_ps"]:
            colour = colours[(rising, side)]
            draw += [f"stroke {colour}", f"fill {colour}", f"circle {right - 190},{legend_y - 4} {right - 187},{legend_y - 4}",
                     "stroke none", "fill black",
                     f"text {right - 178},{legend_y} 'D {'rising' if rising else 'falling'}, {side} side'"]
            legend_y += 18
    subprocess.run(["convert", "-size", f"{width}x{height}", "xc:white", "-font", "DejaVu-Sans",
                    "-pointsize", "13", "-draw", "\n".join(draw), str(png)], check=True)


def compare(figures, reference_path):
    try:
        reference = json.loads(Path(reference_path).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {reference_path}: {error}")
    failures = []
    for key, tolerance in TOLERANCE.items():
        if not isinstance(figures.get(key), (int, float)) or not isinstance(reference.get(key), (int, float)):
            fail(f"no {key} to compare")
        new, old = figures[key], reference[key]
        if abs(new - old) > tolerance * abs(old):
            failures.append(f"{key} {new:.4g} against {old:.4g} (within {tolerance:.0%})")
    for name in ("rise", "fall"):
        for key, tolerance in TOLERANCE_ABSOLUTE.items():
            try:
                new = figures["transitions"][name][key]
                old = reference["transitions"][name][key]
            except (KeyError, TypeError):
                fail(f"no {key} of D {name} to compare")
            if abs(new - old) > tolerance:
                failures.append(f"{name} {key} {new:.4f} against {old:.4f} ps (within {tolerance} ps)")
    for line in failures:
        print(f"metastability: {line}", file=sys.stderr)
    if failures:
        fail(f"figures differ from {reference_path}")
    print(f"figures agree with {reference_path}")


def main():
    global SUPPLY
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", default="build/metastability")
    parser.add_argument("--json")
    parser.add_argument("--png")
    parser.add_argument("--reference")
    parser.add_argument("--compare", help="figures to compare with --reference, without simulating")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--supply", type=float, default=SUPPLY)
    arguments = parser.parse_args()
    SUPPLY = arguments.supply

    if arguments.compare:
        if not arguments.reference:
            fail("--compare needs --reference")
        try:
            figures = json.loads(Path(arguments.compare).read_text())
        except (OSError, ValueError) as error:
            fail(f"cannot read {arguments.compare}: {error}")
        compare(figures, arguments.reference)
        return
    if not arguments.json or not arguments.png:
        fail("--json and --png are needed to simulate")

    folder = Path(arguments.folder).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    copy_cell(os.environ.get("PDK_ROOT", "/opt/pdk"), folder)

    points = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        balances = search(pool, folder, points)
        jobs = []
        for rising, balance in balances.items():
            jobs.append((balance - NOMINAL_LEAD, rising))
            for exponent in SWEEP_EXPONENTS:
                distance = 10 ** -exponent * PS
                jobs += [(balance - distance, rising), (balance + distance, rising)]
        points.extend(run_all(pool, folder, jobs))
        tight_points = run_all(pool, folder, [(balance - distance, rising) for rising, balance in balances.items()
                                              for distance in TIGHT_DISTANCES], tight=True)

    figures = {
        "generated": "by char/metastability.py from char/sdfh_capture.sp; do not edit",
        "cell": CELL,
        "corner": {"models": "asap7/models/ngspice/7nm_SS.pm", "netlist": "asap7/netlist/asap7sc7p5t_28_L.sp",
                   "supply_v": SUPPLY, "temperature_c": 100},
        "load_ff": 1.052, "clock_slew_ps": 30, "data_slew_ps": 20,
        "fit_range_s": [FIT_LOW, FIT_HIGH], "t0_scale_ps": SCALE / PS,
        "window_definition": "P(edge unresolved t_s beyond the normal clock-to-QN) = T_w f_data exp(-t_s / tau) "
                             "per capture clock; T_w = T_0 sum over sides exp((t_0 - t_nominal) / tau)",
        "transitions": {},
    }
    for rising, balance in balances.items():
        name = "rise" if rising else "fall"
        own = sorted((point for point in points if point["rising"] == rising), key=lambda point: point["offset"])
        nominal = [point for point in own if abs(point["offset"] - (balance - NOMINAL_LEAD)) < 1e-15]
        if not nominal or nominal[0]["delay"] is None:
            fail(f"no normal clock-to-QN delay for D {name}")
        nominal_ps = nominal[0]["delay"] / PS
        tau, intercepts, rms, counts = fit(own, balance)
        # On the side where the old value stays, QN returns without crossing 50%, so that side has no
        # delay. It is given the width of the other side, which counts every unresolved edge twice.
        sides = {side: SCALE / PS * math.exp((intercepts[side] - nominal_ps) / tau) for side in intercepts}
        window = sum(sides.values()) if len(sides) == 2 else 2 * next(iter(sides.values()))
        tight = [point for point in tight_points if point["rising"] == rising]
        if any(point["delay"] is None for point in tight):
            fail(f"a point of the solver check for D {name} has no delay")
        same = [point for point in own if any(abs(point["offset"] - other["offset"]) < 1e-24 for other in tight)]
        if len(same) != len(tight):
            fail(f"the solver check for D {name} has no matching points in the sweep")
        difference = max(abs(a["delay"] - b["delay"]) for a, b in zip(sorted(same, key=lambda point: point["offset"]),
                                                                    sorted(tight, key=lambda point: point["offset"]))) / PS
        check_low, check_high = min(TIGHT_DISTANCES), max(TIGHT_DISTANCES)
        tight_tau = fit(tight, balance, check_low, check_high)[0]
        same_tau = fit(same, balance, check_low, check_high)[0]
        figures["transitions"][name] = {
            "balance_ps": balance / PS, "nominal_ps": nominal_ps, "tau_ps": tau,
            "t0_ps": intercepts, "fit_points": counts, "fit_rms_ps": rms, "window_ps": window,
            "solver_check": {"distances_s": TIGHT_DISTANCES, "options": TIGHT_OPTIONS, "tran": TIGHT_TRAN,
                             "largest_difference_ps": difference, "slope_ps": same_tau, "slope_tight_ps": tight_tau,
                             "points": [{"offset": point["offset"], "delay": point["delay"]} for point in tight]},
            "points": [{"offset": point["offset"], "delay": point["delay"], "taken": point["taken"],
                        "resolved": point["resolved"]} for point in own],
        }
        print(f"D {name}: d0 {balance / PS:+.6f} ps, normal {nominal_ps:.2f} ps, tau {tau:.3f} ps, "
              f"T_w {window:.4g} ps, fit rms {rms:.3f} ps on {counts}; solver check: delays within {difference:.3f} ps, "
              f"slope {same_tau:.3f} ps against {tight_tau:.3f} ps with tight steps")
    figures["tau_ps"] = max(transition["tau_ps"] for transition in figures["transitions"].values())
    figures["window_ps"] = max(transition["window_ps"] for transition in figures["transitions"].values())
    print(f"tau {figures['tau_ps']:.3f} ps, T_w {figures['window_ps']:.4g} ps (the larger of the two transitions)")

    Path(arguments.json).write_text(json.dumps(figures, indent=1) + "\n")
    plot(figures, arguments.png)
    if arguments.reference:
        compare(figures, arguments.reference)


if __name__ == "__main__":
    main()
