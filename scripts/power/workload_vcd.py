#!/usr/bin/env python3
# The sign-off workload once more on its own final netlist, dumping every register group to a VCD
# From the project root: scripts/power/workload_vcd.py SIGNOFF_FOLDER REGISTERS_TSV OUT_FOLDER
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

CLOCKS = ["clk_core", "ts0_clk", "ts1_clk", "ts2_clk", "ts3_clk", "spi_sck"]


def fail(text):
    sys.exit(f"workload_vcd: {text}")


def command_of(cmd_file):
    if not cmd_file.is_file():
        fail(f"{cmd_file} not found")
    cd, _, rest = cmd_file.read_text().strip().partition(" && ")
    return shlex.split(cd)[1], shlex.split(rest)


def bit_order(name):
    return [int(index) for index in re.findall(r"\[(\d+)\]", name)]


signoff, registers_tsv, out = (Path(argument).resolve() for argument in sys.argv[1:4])
out.mkdir(parents=True, exist_ok=True)
flat = signoff / "gatesim" / "final" / "flat.sv"
if not flat.is_file():
    fail(f"{flat} not found")

# Register groups
groups = defaultdict(list)
clock_of = {}
with open(registers_tsv) as table:
    header = table.readline().rstrip("\n").split("\t")
    for line in table:
        row = dict(zip(header, line.rstrip("\n").split("\t")))
        groups[row["group"]].append(row["register"])
        clock_of[row["group"]] = row["clock"]
if not groups:
    fail(f"{registers_tsv} lists no register")

# State of each register in the flat netlist. sign-off writes a cell as one
# line that ends with its instance name, and a flip-flop or latch keeps its
# value in _sN_0.
text = flat.read_text()
state_of = {}
for line in text.splitlines():
    found = re.search(r"^logic (_s\d+_0);.*// (\S+)$", line)
    if found:
        state_of[found[2]] = found[1]
missing = [name for members in groups.values() for name in members if name not in state_of]
if missing:
    fail(f"{len(missing)} registers have no state in {flat}, e.g. {missing[:3]}")

# Probe in the netlist's top, traced alone
names = sorted(groups)
ports = [f".{clock}(\\{clock} )" for clock in CLOCKS]
with open(out / "groups.tsv", "w") as table:
    table.write("signal\tgroup\tclock\tbits\tregisters\n")
    for index, group in enumerate(names):
        members = sorted(groups[group], key=bit_order, reverse=True)
        ports.append(f".g{index}({{{', '.join(state_of[name] for name in members)}}})")
        table.write(f"g{index}\t{group}\t{clock_of[group]}\t{len(members)}\t{','.join(members)}\n")
end = text.rindex("\nendmodule")
(out / "flat.sv").write_text(text[:end] + f"\nregister_probe u_register_probe({', '.join(ports)});" + text[end:])
declarations = [f"input logic {clock}" for clock in CLOCKS]
declarations += [f"input logic [{len(groups[group]) - 1}:0] g{index}" for index, group in enumerate(names)]
(out / "register_probe.sv").write_text(
    "module register_probe(" + ", ".join(declarations) + ");\n"
    "  string file;\n"
    "  initial begin\n"
    '    if (!$value$plusargs("vcd=%s", file)) $fatal(1, "no +vcd= file given");\n'
    "    $dumpfile(file);\n"
    "    $dumpvars;\n"
    "  end\n"
    "endmodule\n")
(out / "trace.vlt").write_text('`verilator_config\ntracing_off -scope "*"\ntracing_on -scope "*.u_register_probe.*"\n')

# Bench build as sign-off's activity run made it, with tracing and without its counter
root, argv = command_of(signoff / "activity" / "build.log.cmd")
build = []
skip = False
for word in argv:
    if skip:
        build.append(str(out / "obj"))
        skip = False
    elif word == "--Mdir":
        build.append(word)
        skip = True
    elif word.endswith("activity/flat.sv"):
        build.append(str(out / "flat.sv"))
    elif word.endswith("count.cpp"):
        continue
    else:
        build.append(word)
if str(out / "flat.sv") not in build:
    fail(f"the build in {signoff / 'activity' / 'build.log.cmd'} names no activity/flat.sv")
build[1:1] = ["--trace", str(out / "trace.vlt")]
build.append(str(out / "register_probe.sv"))
with open(out / "build.log", "w") as log:
    subprocess.run(build, cwd=root, stdout=log, stderr=subprocess.STDOUT, check=True)
_, argv = command_of(signoff / "activity" / "compile.log.cmd")
with open(out / "compile.log", "w") as log:
    subprocess.run(argv, cwd=out, stdout=log, stderr=subprocess.STDOUT, check=True, env=os.environ | {"MAKEFLAGS": ""})

# Workload run with sign-off's plusargs. prlimit is left out, because its
# file size limit would cut the VCD.
root, argv = command_of(signoff / "activity" / "run.log.cmd")
start = next(index for index, word in enumerate(argv) if word.endswith("/bench"))
run = [str(out / "obj" / "bench")] + [word for word in argv[start + 1:] if not word.startswith("+so_")]
run.append(f"+vcd={out / 'workload.vcd'}")
with open(out / "run.log", "w") as log:
    subprocess.run(run, cwd=root, stdout=log, stderr=subprocess.STDOUT, check=True)
verdicts = re.findall(r"^BENCH (PASS|FAIL).*$", (out / "run.log").read_text(), re.M)
if verdicts != ["PASS"]:
    fail(f"the workload did not pass; see {out / 'run.log'}")
print(f"{out / 'workload.vcd'}: {len(names)} register groups, run {' '.join(run[1:])}")
