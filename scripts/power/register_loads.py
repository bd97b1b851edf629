#!/usr/bin/env python3
# How often each register group loads a new value in the workload, beside the power its clock pins draw
# From the project root: scripts/power/register_loads.py REGISTERS_TSV VCD_FOLDER SIGNOFF_FOLDER [ROWS]
import json
import re
import sys
from collections import defaultdict
from pathlib import Path


def fail(text):
    sys.exit(f"register_loads: {text}")


def read_tsv(path):
    if not Path(path).is_file():
        fail(f"{path} not found")
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in table]


registers_tsv, vcd_folder, signoff = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
shown = int(sys.argv[4]) if len(sys.argv) > 4 else 25
registers = read_tsv(registers_tsv)
signals = {row["signal"]: row for row in read_tsv(vcd_folder / "groups.tsv")}
if not registers or not signals:
    fail("no register or no group to judge")
unit_of = {row["register"]: row["unit"] for row in registers}
clock_pin_w = defaultdict(float)
for row in registers:
    clock_pin_w[row["group"]] += float(row["clock_pin_w"])

in_groups = {name for row in signals.values() for name in row["registers"].split(",")}
if in_groups != set(unit_of):
    fail(f"{vcd_folder / 'groups.tsv'} and {registers_tsv} list different registers")

report = signoff / "report.json"
if not report.is_file():
    fail(f"{report} not found")
workload_ns = json.loads(report.read_text()).get("figures", {}).get("workload_ns")
if not workload_ns:
    fail(f"{report} has no workload_ns")

# VCD header
vcd = vcd_folder / "workload.vcd"
if not vcd.is_file():
    fail(f"{vcd} not found")
stream = open(vcd)
ids = {}
header = ""
for line in stream:
    header += line
    if "$enddefinitions" in line:
        break
else:
    fail(f"{vcd} ends inside its header")
scale = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", header)
if not scale:
    fail(f"{vcd} gives no timescale")
timescale_ns = int(scale[1]) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1, "ps": 1e-3, "fs": 1e-6}[scale[2]]
for code, name in re.findall(r"\$var\s+\w+\s+\d+\s+(\S+)\s+(\w+)", header):
    ids.setdefault(code, []).append(name)
names = {name for aliases in ids.values() for name in aliases}
clocks = {name for name in names if not re.fullmatch(r"g\d+", name)}
if missing := set(signals) - names:
    fail(f"{vcd} lacks {len(missing)} group signals, e.g. {sorted(missing)[:3]}")
if missing := {row["clock"] for row in signals.values()} - clocks:
    fail(f"{vcd} lacks the clocks {sorted(missing)}")

# Value changes, one time step at a time. A register that loads on a clock
# edge changes in the same step, so the step's clock edges count first.
edges = dict.fromkeys(clocks, 0)
value = {}
toggles = defaultdict(int)
loads = defaultdict(int)
last_cycle = {}
unit_loads = defaultdict(int)
unit_last = {}
main_clock = {}
by_unit = defaultdict(lambda: defaultdict(int))
for row in signals.values():
    for name in row["registers"].split(","):
        by_unit[unit_of[name]][row["clock"]] += 1
for unit, counts in by_unit.items():
    main_clock[unit] = max(counts, key=counts.get)
group_unit = {}
for signal, row in signals.items():
    units = {unit_of[name] for name in row["registers"].split(",")}
    if len(units) != 1:
        fail(f"group {row['group']} spans the units {sorted(units)}")
    group_unit[signal] = units.pop()

time = None
pending = []


def settle():
    for name, new in pending:
        if name in clocks:
            if value.get(name) == "0" and new == "1":
                edges[name] += 1
            value[name] = new
    for name, new in pending:
        if name in clocks:
            continue
        old = value.get(name)
        value[name] = new
        if old is None:
            continue
        flipped = bin(int(old, 2) ^ int(new, 2)).count("1")
        if not flipped:
            continue
        toggles[name] += flipped
        cycle = edges[signals[name]["clock"]]
        if last_cycle.get(name) != cycle:
            last_cycle[name] = cycle
            loads[name] += 1
        unit = group_unit[name]
        cycle = edges[main_clock[unit]]
        if unit_last.get(unit) != cycle:
            unit_last[unit] = cycle
            unit_loads[unit] += 1
    pending.clear()


for number, line in enumerate(stream, header.count("\n") + 1):
    line = line.strip()
    if not line or line in ("$dumpvars", "$end"):
        continue
    if line[0] == "#" and line[1:].isdigit():
        settle()
        time = int(line[1:])
    elif line[0] == "b" and " " in line:
        bits, code = line[1:].split(" ", 1)
        if code not in ids or set(bits) - set("01"):
            fail(f"{vcd} line {number} is not a known two-state vector: {line[:80]}")
        pending.extend((name, bits) for name in ids[code])
    elif line[0] in "01" and line[1:] in ids:
        pending.extend((name, line[0]) for name in ids[line[1:]])
    else:
        fail(f"{vcd} line {number} cannot be read: {line[:80]}")
settle()
if time is None:
    fail(f"{vcd} holds no value change")
end_ns = time * timescale_ns
if end_ns < workload_ns * 0.999:
    fail(f"{vcd} ends at {end_ns:.0f} ns, but sign-off's workload ran {workload_ns:.0f} ns")

# Same toggles as sign-off's activity
activity = signoff / "activity" / "activity.tcl"
if not activity.is_file():
    fail(f"{activity} not found")
density = {}
for line in open(activity):
    found = re.match(r'set "?\{?::so::activity\((.+)\)\}?"? \{(\S+) (\S+)\}$', line.strip())
    if found:
        density[found[1].replace("\\", "")] = float(found[2])
expected = 0.0
for row in signals.values():
    for name in row["registers"].split(","):
        if f"{name}.Q" not in density:
            fail(f"{activity} has no activity at {name}.Q")
        expected += density[f"{name}.Q"] * workload_ns * 1e-9
counted = sum(toggles.values())
if abs(counted - expected) > 0.005 * max(expected, 1):
    fail(f"the VCD has {counted} register toggles, sign-off's activity {expected:.0f}")
print(f"workload {workload_ns:.0f} ns; {vcd} ends at {end_ns:.0f} ns; "
      f"register toggles {counted} in the VCD, {expected:.0f} in sign-off's activity")
print("cycles: " + ", ".join(f"{clock} {edges[clock]}" for clock in sorted(clocks)))

# Groups by the power of their clock pins. A gated group's clock pins see
# fewer edges than its clock has cycles, and only the edges without a load
# count as idle.
edges_at = {}
for row in registers:
    pin = f"{row['register']}.{row['clock_pin']}"
    if pin not in density:
        fail(f"{activity} has no activity at {pin}")
    edges_at[row["group"]] = max(edges_at.get(row["group"], 0.0), density[pin] * workload_ns * 1e-9 / 2)
rows = []
for signal, row in signals.items():
    cycles = edges[row["clock"]]
    share = loads[signal] / cycles if cycles else 0.0
    clocked = min(1.0, edges_at[row["group"]] / cycles) if cycles else 0.0
    power = clock_pin_w[row["group"]]
    idle = power * max(0.0, 1 - loads[signal] / edges_at[row["group"]]) if edges_at[row["group"]] else 0.0
    rows.append((power, row["group"], int(row["bits"]), row["clock"], share, idle, signal, clocked))
rows.sort(reverse=True)
with open(vcd_folder / "register_loads.tsv", "w") as table:
    table.write("group\tflops\tclock\tclocked_share\tload_share\tclock_pin_uw\tidle_uw\n")
    for power, group, bits, clock, share, idle, _, clocked in rows:
        table.write(f"{group}\t{bits}\t{clock}\t{clocked:.5f}\t{share:.5f}\t{power * 1e6:.2f}\t{idle * 1e6:.2f}\n")

print(f"\n== register groups by clock-pin power, first {shown} of {len(rows)} (all in {vcd_folder / 'register_loads.tsv'})")
print("clocked: cycles of the clock with an edge at the group's clock pins; loads: cycles in which a bit changes; "
      "idle: clock-pin power of the edges without a load")
print(f"{'group':<46} {'flops':>5} {'clock':<8} {'clocked':>7} {'loads':>7} {'clk_uw':>8} {'idle_uw':>8}")
for power, group, bits, clock, share, idle, _, clocked in rows[:shown]:
    print(f"{group:<46} {bits:>5} {clock:<8} {100 * clocked:6.2f}% {100 * share:6.2f}% {power * 1e6:8.1f} {idle * 1e6:8.1f}")

print("\n== units by clock-pin power (loads: flop-weighted mean of the groups; any: cycles of the main clock in which any group loads)")
print(f"{'unit':<20} {'flops':>5} {'groups':>6} {'clock':<8} {'clk_mw':>7} {'loads':>7} {'any':>7} {'idle_mw':>7}")
units = defaultdict(lambda: [0.0, 0, 0, 0.0, 0.0])
for power, group, bits, clock, share, idle, signal, _ in rows:
    entry = units[group_unit[signal]]
    entry[0] += power
    entry[1] += bits
    entry[2] += 1
    entry[3] += share * bits
    entry[4] += idle
for unit, (power, flops, count, weighted, idle) in sorted(units.items(), key=lambda item: -item[1][0]):
    cycles = edges[main_clock[unit]]
    print(f"{unit:<20} {flops:>5} {count:>6} {main_clock[unit]:<8} {power * 1e3:7.3f} {100 * weighted / flops:6.2f}% "
          f"{100 * unit_loads[unit] / cycles:6.2f}% {idle * 1e3:7.3f}")
total = [sum(entry[index] for entry in units.values()) for index in range(5)]
print(f"{'all':<20} {total[1]:>5} {total[2]:>6} {'':<8} {total[0] * 1e3:7.3f} {100 * total[3] / total[1]:6.2f}% {'':>7} {total[4] * 1e3:7.3f}")
