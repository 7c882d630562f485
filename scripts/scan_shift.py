"""Scan shift simulation of a placed or final foe netlist, one line per chain."""

import argparse
import gzip
import os
import re
import subprocess
import sys

KIT_VERILOG = "platforms/asap7/verilog/stdcell"
KIT_LIBERTY = "platforms/asap7/lib/NLDM"
PROJECT_MODELS = "models"
CHAIN_CLOCKS = ["clk_dsp"] * 9 + ["clk_cfg"]
OUTPUT_DELAY_NS = 0.05
SNAPSHOTS = 16
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


def read_netlist(path):
    text = open(path).read()
    top = re.search(r"^module\s+foe\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if top is None:
        fail(f"{path} holds no module foe")
    body = top.group(2)

    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports.append((direction, width or "", name.strip()))

    instances = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(", body, re.M)
    instances = [(cell, name.strip()) for cell, name in instances if cell not in KEYWORDS]
    return ports, instances


def read_chains(path):
    chains = []
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "chain":
            chains.append({"index": int(fields[1]), "clock": fields[2], "length": int(fields[3]),
                           "inverting": fields[4] == "inverting", "flops": []})
        elif chains:
            chains[-1]["flops"].append(fields[0].replace("\\", ""))
    return chains


# Kit models, parsed by module
def kit_modules(flow_home):
    modules = {}
    folder = os.path.join(flow_home, KIT_VERILOG)
    for file_name in sorted(os.listdir(folder)):
        if not file_name.endswith(".v") or file_name == "dff.v":
            continue
        path = os.path.join(folder, file_name)
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)^endmodule", text, re.S | re.M):
            name, header, body = match.groups()
            directions = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in names.split(","):
                    directions[port.strip()] = direction
            ports = [port.strip() for port in (header or "").split(",") if port.strip()]
            modules[name] = {"file": path, "ports": [(port, directions[port]) for port in ports],
                             "sequential": "altos_dff" in body or "altos_latch" in body}
    return modules


def project_models():
    models = {}
    for file_name in sorted(os.listdir(PROJECT_MODELS)):
        path = os.path.join(PROJECT_MODELS, file_name)
        for name in re.findall(r"^module\s+(\w+)", open(path).read(), re.M):
            models[name] = path
    return models


# Liberty functions for cells that the kit's Verilog leaves out
def liberty_cell(flow_home, cell):
    folder = os.path.join(flow_home, KIT_LIBERTY)
    for file_name in sorted(os.listdir(folder)):
        if "_TT_" not in file_name or not re.search(r"_RVT_", file_name):
            continue
        path = os.path.join(folder, file_name)
        opener = gzip.open if file_name.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        start = text.find(f"cell ({cell})")
        if start < 0:
            continue
        end = text.find("\n  cell (", start + 1)
        return text[start:end if end > 0 else len(text)]
    return None


def liberty_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if not re.fullmatch(r"[\w\s~&|^()]+", expression):
        raise ValueError(function)
    return expression


def liberty_module(flow_home, name, base):
    text = liberty_cell(flow_home, base)
    if text is None:
        return None
    if re.search(r"\b(ff|latch|statetable)\s*\(", text):
        return None
    ports = []
    declarations = []
    assignments = []
    for pin, pin_text in re.findall(r"\n\s*pin\s*\((\w+)\)\s*\{(.*?)\n    \}", text, re.S):
        direction = re.search(r"direction\s*:\s*(\w+)", pin_text).group(1)
        ports.append(pin)
        declarations.append(f"  {direction} {pin};")
        function = re.search(r'function\s*:\s*"([^"]+)"', pin_text)
        if direction == "output":
            if function is None:
                return None
            assignments.append(f"  assign {pin} = {liberty_expression(function.group(1))};")
    return f"module {name} ({', '.join(ports)});\n" + "\n".join(declarations + assignments) + "\nendmodule\n"


def cell_models(flow_home, cells, work):
    kit = kit_modules(flow_home)
    project = project_models()
    files = set()
    wrappers = ["`timescale 1ns/1ps"]

    for cell in sorted(cells):
        if cell in project:
            files.add(project[cell])
            continue
        match = re.fullmatch(r"(\w+)_ASAP7_75t_(R|L|SL)", cell)
        if match is None:
            fail(f"no model for {cell}")
        base = f"{match.group(1)}_ASAP7_75t_R"

        if base in kit:
            model = kit[base]
            files.add(model["file"])
            if cell == base:
                if model["sequential"]:
                    fail(f"{cell} is a kit flop used without a wrapper, so its output has no delay")
                continue
            ports = model["ports"]
            lines = [f"module {cell} ({', '.join(port for port, _ in ports)});"]
            lines += [f"  {direction} {port};" for port, direction in ports]
            # Flop outputs get a small delay, so that a later clock edge behind a deeper branch of
            # the clock tree still samples the old value in this zero-delay simulation.
            if model["sequential"]:
                outputs = [port for port, direction in ports if direction == "output"]
                lines += [f"  wire {port}_cell;" for port in outputs]
                connections = [f".{port}({port}_cell)" if port in outputs else f".{port}({port})" for port, _ in ports]
                lines.append(f"  {base} kit_cell ({', '.join(connections)});")
                lines += [f"  assign #{OUTPUT_DELAY_NS} {port} = {port}_cell;" for port in outputs]
            else:
                connections = [f".{port}({port})" for port, _ in ports]
                lines.append(f"  {base} kit_cell ({', '.join(connections)});")
            lines.append("endmodule")
            wrappers.append("\n".join(lines))
            continue

        module = liberty_module(flow_home, cell, base)
        if module is None:
            fail(f"no model for {cell} in the kit's Verilog, the project's models or the Liberty functions")
        wrappers.append(module)

    path = os.path.join(work, "cells.v")
    with open(path, "w") as handle:
        handle.write("\n\n".join(wrappers) + "\n")
    return sorted(files) + [path]


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return f"\\{name} "


def write_bench(work, ports, chains, cycles, seed):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "reg clock = 1'b0;", "always #5 clock = ~clock;"]
    connections = []
    for direction, width, name in ports:
        if name in ("clk_dsp", "clk_cfg"):
            connections.append(f".{name}(clock)")
        elif direction == "input":
            lines.append(f"reg {width} {name} = 0;")
            connections.append(f".{name}({name})")
        else:
            lines.append(f"wire {width} {name};")
            connections.append(f".{name}({name})")
    lines.append("foe dut (" + ", ".join(connections) + ");")

    # Shift with both clocks in phase at 10 ns
    # Inputs change and outputs are sampled at the falling edge.
    count = len(chains)
    lines += [
        "integer cycle;",
        "integer log_file;",
        "integer state_file;",
        f"integer seed = {seed};",
        "initial begin",
        "  scan_en = 1'b1;",
        "  rst_dsp_n = 1'b1;",
        "  rst_cfg_n = 1'b1;",
        f'  log_file = $fopen("{work}/shift.log", "w");',
        f'  state_file = $fopen("{work}/state.log", "w");',
        f"  for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "    @(negedge clock);",
        f"    if (cycle >= {cycles - SNAPSHOTS}) write_state;",
        f"    scan_in = $random(seed);",
        f'    $fwrite(log_file, "%b %b\\n", scan_in[{count - 1}:0], scan_out[{count - 1}:0]);',
        "  end",
        "  $fclose(log_file);",
        "  $fclose(state_file);",
        "  $finish;",
        "end",
    ]

    # Every chain flop, in chain order, in one line a snapshot
    lines.append("task write_state;")
    lines.append("begin")
    for chain in chains:
        for flop in chain["flops"]:
            lines.append(f'  $fwrite(state_file, "%b", dut.{verilog_name(flop)}.QN);')
    lines += ['  $fwrite(state_file, "\\n");', "end", "endtask", "endmodule"]

    path = os.path.join(work, "bench.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def measured_delay(inputs, outputs, longest):
    # Smallest delay at which scan_out repeats scan_in, plain or inverted, over the whole record
    total = len(inputs)
    for delay in range(1, longest + 1):
        pairs = [(inputs[c - delay], outputs[c]) for c in range(delay, total)]
        if any(out not in "01" for _, out in pairs):
            continue
        if all(bit == out for bit, out in pairs):
            return delay, False
        if all(bit != out for bit, out in pairs):
            return delay, True
    return None, None


def judge(work, chains, flops_in_netlist, cycles):
    records = [line.split() for line in open(os.path.join(work, "shift.log"))]
    if len(records) != cycles:
        fail(f"shift.log holds {len(records)} cycles, not {cycles}")
    states = [line.strip() for line in open(os.path.join(work, "state.log"))]
    if len(states) != SNAPSHOTS:
        fail(f"state.log holds {len(states)} snapshots, not {SNAPSHOTS}")

    failures = 0
    reported = [flop for chain in chains for flop in chain["flops"]]
    if sorted(reported) != sorted(flops_in_netlist):
        missing = len(set(flops_in_netlist) - set(reported))
        extra = len(set(reported) - set(flops_in_netlist))
        print(f"scan_shift: chain report and netlist differ: {missing} scan flops on no chain, "
              f"{extra} listed flops not in the netlist, {len(reported) - len(set(reported))} listed twice")
        failures += 1

    position = 0
    count = len(chains)
    for chain in chains:
        index = chain["index"]
        bit = count - 1 - index
        inputs = [record[0][bit] for record in records]
        outputs = [record[1][bit] for record in records]
        length, inverting = measured_delay(inputs, outputs, cycles - 100)

        expected_length = len(chain["flops"])
        expected_inverting = expected_length % 2 == 1
        # A flop k places from scan_in holds the bit shifted in k + 1 cycles before the snapshot,
        # inverted when k is even. Several snapshots make a swap of two flops show.
        misplaced = set()
        for snapshot, state in enumerate(states):
            cycle = cycles - SNAPSHOTS + snapshot
            for k in range(expected_length):
                expected = inputs[cycle - 1 - k]
                if k % 2 == 0:
                    expected = "1" if expected == "0" else "0"
                if state[position + k] != expected:
                    misplaced.add(k)
        position += expected_length

        problems = []
        if chain["clock"] != CHAIN_CLOCKS[index]:
            problems.append(f"on {chain['clock']}, expected {CHAIN_CLOCKS[index]}")
        if chain["length"] != expected_length or chain["inverting"] != expected_inverting:
            problems.append(f"report header says {chain['length']} flops, "
                            f"{'inverting' if chain['inverting'] else 'non-inverting'}")
        if length is None:
            problems.append("scan_out never repeats scan_in")
        else:
            if length != expected_length:
                problems.append(f"measured length {length}")
            if inverting != expected_inverting:
                problems.append("wrong inversion")
        if misplaced:
            first = ", ".join(str(k) for k in sorted(misplaced)[:4])
            problems.append(f"{len(misplaced)} flops hold another position's bit, first at {first}")

        shown = "none" if length is None else str(length)
        sense = "-" if inverting is None else ("inverting" if inverting else "non-inverting")
        verdict = "FAIL" if problems else "PASS"
        detail = f" ({'; '.join(problems)})" if problems else ""
        print(f"chain {index} {chain['clock']} length {shown} of {expected_length} {sense} {verdict}{detail}")
        if problems:
            failures += 1

    if len(chains) != len(CHAIN_CLOCKS):
        print(f"scan_shift: {len(chains)} chains reported, {len(CHAIN_CLOCKS)} expected")
        failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("work")
    parser.add_argument("--seed", type=int, default=20251)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    for path in (arguments.netlist, arguments.chains):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    os.makedirs(arguments.work, exist_ok=True)
    for stale in ("shift.log", "state.log"):
        if os.path.exists(os.path.join(arguments.work, stale)):
            os.remove(os.path.join(arguments.work, stale))

    ports, instances = read_netlist(arguments.netlist)
    chains = read_chains(arguments.chains)
    if not chains:
        fail(f"{arguments.chains} lists no chain")
    scan_flops = [name.lstrip("\\") for cell, name in instances if cell.startswith("SDFH")]
    cells = {cell for cell, _ in instances}

    models = cell_models(flow_home, cells, arguments.work)
    longest = max(len(chain["flops"]) for chain in chains)
    cycles = longest + 300
    bench = write_bench(arguments.work, ports, chains, cycles, arguments.seed)

    simulation = os.path.join(arguments.work, "scan_shift.vvp")
    compile_command = ["iverilog", "-g2012", "-o", simulation, bench, arguments.netlist] + models
    result = subprocess.run(compile_command, capture_output=True, text=True)
    errors = [line for line in result.stderr.splitlines() if "sorry: ifnone" not in line]
    if result.returncode != 0:
        print("\n".join(errors[:20]))
        fail("iverilog could not compile the netlist")

    try:
        result = subprocess.run(["vvp", "-n", simulation], capture_output=True, text=True,
                                timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {arguments.timeout} s")
    with open(os.path.join(arguments.work, "vvp.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.exists(os.path.join(arguments.work, "state.log")):
        fail(f"simulation stopped, see {arguments.work}/vvp.log")

    failures = judge(arguments.work, chains, scan_flops, cycles)
    total = sum(len(chain["flops"]) for chain in chains)
    print(f"scan_shift: {len(chains)} chains, {total} flops, {cycles} shift cycles: "
          f"{'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
