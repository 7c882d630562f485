#!/usr/bin/env python3
"""Workload power of foe by kind and by SRAM group, the SRAMs' clocked and accessed shares, and the
decimated-rate registers' share, from a sign-off run's power and activity files.

The sign-off count takes each SRAM's power from its Liberty view. The specification's count
replaces it with the fixed SRAM powers. Both are given.
"""
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--power", required=True, help="sign-off power/instances.tsv")
parser.add_argument("--activity", required=True, help="sign-off activity/activity.tcl")
parser.add_argument("--frequency", type=float, default=1.0625e9, help="clk_dsp in Hz")
parser.add_argument("--positions", help="instance, master, x, y in um (scripts/positions.tcl), for the supply "
                    "current through each edge")
parser.add_argument("--height", type=float, default=214.92, help="die height in um")
parser.add_argument("--gated-estimate", help="write a copy of the power table in which each acquisition "
                    "SRAM's internal power is scaled from its clocked to its accessed cycles")
args = parser.parse_args()

# Liberty energy of one clock-pin transition of each SRAM view (rise_power and fall_power of
# pin clk, wclk and rclk, flat in slew), in joules
CLOCK_PIN_J = {"fakeram_256x64": 1.345e-12, "fakeram7_256x32": 1.345e-12, "fakeregfile_64x64": 1.345e-12}
CLOCK_PINS = {"fakeram_256x64": ["clk"], "fakeram7_256x32": ["clk"], "fakeregfile_64x64": ["wclk", "rclk"]}
ACCESS_PINS = {"fakeram_256x64": ["ce_in"], "fakeram7_256x32": ["ce_in"], "fakeregfile_64x64": ["wen_in", "ren_in"]}
SPEC_W = {"fakeram_256x64": 1.5e-3, "fakeram7_256x32": 0.9e-3, "fakeregfile_64x64": 0.6e-3}
GROUPS = [("capture", "u_acq.cap_bank_"), ("twiddle", "u_acq.tw_bank_"), ("average", "u_acq.avg_bank_"),
          ("delay line", "u_dp.dly_bank_")]

# Registers that take a new value at most once in 16 cycles: the CIC's comb section and output, the
# CORDIC's steps, and the loop filter's estimate registers. Free-running registers of the filter
# whose inputs change at that rate are counted too, since a gate could serve them as well.
DECIMATED = re.compile(r"^u_pil\.(u_cic\.(last[123]|comb[12]|y_re|y_im)|u_cordic\.(turned_|g_step)|"
                       r"u_filter\.(mixer_history|error|tone_phase|residual_freq|nco_bin|total_freq|"
                       r"within_tol|nco_phase|nco_freq|run|lock|predicted_phase|base_freq|bin_step|"
                       r"reseed_freq|reseed_total))")


def fail(message):
    sys.exit(f"power_split: {message}")


activity = {}
with open(args.activity) as table:
    for line in table:
        match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        elif line.startswith("set \"::so::activity"):
            fail(f"line not understood in {args.activity}: {line.strip()}")
if not activity:
    fail(f"no activity read from {args.activity}")

rows = []
with open(args.power) as table:
    header = table.readline().rstrip("\n").split("\t")
    if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"unexpected header in {args.power}: {header}")
    for line in table:
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            fail(f"line not understood in {args.power}: {line.strip()}")
        rows.append((fields[0], fields[1], *map(float, fields[2:])))
if not rows:
    fail(f"no instances in {args.power}")


def sequential(cell):
    return cell.startswith(("SDFH", "DFF", "DHL", "DLL"))


kinds = collections.defaultdict(float)
groups = collections.defaultdict(lambda: collections.defaultdict(float))
registers = collections.defaultdict(float)
sram_count = 0
for name, cell, internal, switching, leakage, total in rows:
    if cell in CLOCK_PIN_J:
        sram_count += 1
        clock = 0.0
        for pin in CLOCK_PINS[cell]:
            key = f"{name}.{pin}"
            if key not in activity:
                fail(f"no activity for {key}")
            clock += activity[key][0] * CLOCK_PIN_J[cell]
        kinds["SRAM clock pins"] += clock
        kinds["other SRAM pins"] += internal + switching - clock
        kinds["leakage"] += leakage
        group = next((label for label, prefix in GROUPS if name.startswith(prefix)), None)
        if group is None:
            fail(f"SRAM {name} is in no group")
        entry = groups[group]
        entry["count"] += 1
        entry["total"] += total
        entry["clock"] += clock
        entry["spec"] += SPEC_W[cell]
        # Clocked share: rising edges over clk_dsp cycles; accessed share: the enable's high time.
        entry["clocked"] += max(activity[f"{name}.{pin}"][0] for pin in CLOCK_PINS[cell]) / (2 * args.frequency)
        entry["accessed"] += max(activity[f"{name}.{pin}"][1] for pin in ACCESS_PINS[cell]
                                 if f"{name}.{pin}" in activity) if any(
            f"{name}.{pin}" in activity for pin in ACCESS_PINS[cell]) else float("nan")
    elif name.startswith(("clkbuf", "clkload")) or cell.startswith("ICG"):
        kinds["clock tree and gates"] += internal + switching
        kinds["leakage"] += leakage
    elif sequential(cell):
        kinds["register clock pins"] += internal
        kinds["register data"] += switching
        kinds["leakage"] += leakage
        registers["decimated" if DECIMATED.match(name) else "other"] += internal
        registers["decimated count" if DECIMATED.match(name) else "other count"] += 1
    else:
        kinds["logic"] += internal + switching
        kinds["leakage"] += leakage
if sram_count != 20:
    fail(f"{sram_count} SRAMs in {args.power}, not 20")
if registers["decimated count"] == 0:
    fail("no decimated-rate register found")

total = sum(kinds.values())
sram_liberty = sum(entry["total"] for entry in groups.values())
sram_spec = sum(entry["spec"] for entry in groups.values())
print(f"Workload power, sign-off count (Liberty SRAM power): {1e3 * total:.2f} mW")
print(f"Workload power, specification's SRAM powers:         {1e3 * (total - sram_liberty + sram_spec):.2f} mW")
print("\nBy kind, sign-off count (mW)")
for kind, watts in sorted(kinds.items(), key=lambda item: -item[1]):
    print(f"  {kind:22s} {1e3 * watts:7.2f}")
print("\nBy SRAM group (power in mW; shares of clk_dsp cycles, mean over the group)")
print(f"  {'group':12s} {'macros':>6s} {'Liberty':>8s} {'clock pins':>10s} {'spec':>6s} {'clocked':>8s} {'accessed':>9s}")
for label, _ in GROUPS:
    entry = groups[label]
    count = entry["count"]
    print(f"  {label:12s} {count:6.0f} {1e3 * entry['total']:8.2f} {1e3 * entry['clock']:10.2f} "
          f"{1e3 * entry['spec']:6.2f} {100 * entry['clocked'] / count:7.1f}% {100 * entry['accessed'] / count:8.1f}%")
register_total = registers["decimated"] + registers["other"]
print(f"\nRegister clock pins: {1e3 * register_total:.2f} mW over "
      f"{registers['decimated count'] + registers['other count']:.0f} registers")
print(f"  decimated-rate registers: {registers['decimated count']:.0f}, {1e3 * registers['decimated']:.2f} mW "
      f"({100 * registers['decimated'] / register_total:.1f}% of register clock pins, "
      f"{100 * registers['decimated'] / total:.1f}% of the workload power)")

# Estimate of per-SRAM clock gates: each acquisition SRAM's internal power, which is nearly all at its
# clock pin, scales from the cycles in which it is clocked to those in which its enable is high. The
# gates' own power is not counted.
if args.gated_estimate:
    before = after = 0.0
    with open(args.gated_estimate, "w") as out:
        out.write("\t".join(header[:6]) + "\n")
        for name, cell, internal, switching, leakage, watts in rows:
            if cell in CLOCK_PIN_J and name.startswith("u_acq."):
                clocked = activity[f"{name}.clk"][0] / (2 * args.frequency)
                accessed = activity[f"{name}.ce_in"][1]
                if clocked <= 0:
                    fail(f"{name} is never clocked")
                internal = internal * min(1.0, accessed / clocked)
                before += watts
                watts = internal + switching + leakage
                after += watts
            out.write(f"{name}\t{cell}\t{internal!r}\t{switching!r}\t{leakage!r}\t{watts!r}\n")
    print(f"\nGated estimate: acquisition SRAMs {1e3 * before:.2f} mW become {1e3 * after:.2f} mW, "
          f"total {1e3 * (total - before + after):.2f} mW; table in {args.gated_estimate}")

# Supply current by edge: each instance's current is shared between the north and south edges in
# proportion to its distance from the other edge, as for a uniform strap fed at both ends.
if args.positions:
    position = {}
    with open(args.positions) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                fail(f"line not understood in {args.positions}: {line.strip()}")
            position[fields[0]] = float(fields[3])
    supply = 0.63
    for label, spec in (("sign-off count", False), ("specification's SRAM powers", True)):
        north = south = 0.0
        for name, cell, internal, switching, leakage, watts in rows:
            if name not in position:
                fail(f"{name} has no position in {args.positions}")
            if spec and cell in SPEC_W:
                watts = SPEC_W[cell]
            share = position[name] / args.height
            north += watts * share
            south += watts * (1 - share)
        print(f"\nSupply current per rail, {label}: {1e3 * (north + south) / supply:.1f} mA, "
              f"{1e3 * north / supply:.1f} mA through the north edge and {1e3 * south / supply:.1f} mA "
              f"through the south edge")
