#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
PERIOD_NS = 40
MARKER_BITS = 32
THREADS = 2


def fail(message):
    print(f"scan: FAIL, {message}")
    sys.exit(1)


def run(step, command, log, cwd=None):
    print(f"scan: {step}")
    start = time.time()
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd)
    lines = Path(log).read_text(errors="replace").splitlines()
    if result.returncode != 0:
        print("\n".join(lines[-30:]))
        fail(f"{step} exited with {result.returncode}, see {log}")
    print(f"scan: {step} took {time.time() - start:.0f} s")
    return lines


def parse_trace(path):
    trace = {"chains": {}, "faults": {}, "enters": {}, "leaves": {}, "sources": [], "injected": None}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind == "design" and len(words) == 2:
            trace["design"] = words[1]
        elif kind == "flops" and len(words) == 3:
            trace["flops"] = int(words[1])
        elif kind == "source" and len(words) == 4:
            trace["sources"].append((words[1], words[2], int(words[3])))
        elif kind == "chain" and len(words) == 5:
            trace["chains"][int(words[1])] = {"length": int(words[2]), "inverted": words[3] == "1", "clocks": words[4].split(",")}
        elif kind == "fault" and len(words) >= 3:
            trace["faults"][int(words[1])] = " ".join(words[2:])
        elif kind == "enters" and len(words) == 3:
            trace["enters"][int(words[1])] = words[2]
        elif kind == "leaves" and len(words) == 3:
            trace["leaves"][int(words[1])] = words[2]
        elif kind == "loose" and len(words) == 2:
            trace["loose"] = int(words[1])
        elif kind == "injected" and len(words) == 3:
            trace["injected"] = (words[1], int(words[2]))
        else:
            fail(f"unparsed line {number} of {path}: {line}")
    for key in ("design", "flops", "loose"):
        if key not in trace:
            fail(f"{path} has no {key} line")
    return trace


def netlist_ports(path, design):
    ports = []
    inside = False
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+);$")
    with open(path) as netlist:
        for line in netlist:
            if line.startswith(f"module {design} "):
                inside = True
            elif inside and re.match(r"^\s*(wire|endmodule)\b", line):
                break
            elif inside:
                match = declaration.match(line)
                if match:
                    direction, high, low, name = match.groups()
                    width = int(high) - int(low) + 1 if high is not None else 1
                    if high is not None and int(low) != 0:
                        fail(f"port {name} of {path} does not start at bit 0")
                    ports.append((direction, name, width))
    if not ports:
        fail(f"no ports of {design} found in {path}")
    return ports


def module_names(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^module\s+(\w+)", Path(path).read_text(), re.M))
    return names


def netlist_masters(path):
    masters = set()
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s+\(")
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                masters.add(match.group(1))
    return masters


# A stream per chain: a marker, 0011 repeated over the chain's length, and a closing marker
def chain_stream(index, length):
    generator = random.Random(index * 7919 + 17)
    opening = "".join(generator.choice("01") for _ in range(MARKER_BITS))
    closing = "".join(generator.choice("01") for _ in range(MARKER_BITS))
    body = "0011" * (length // 4 + 1)
    return opening + body + closing, opening


def write_testbench(path, design, ports, clocks, cycles, width):
    lines = ["// Scan shift testbench", "", "module scan_shift_tb;", ""]
    for direction, name, bits in ports:
        declared = f"[{bits - 1}:0] " if bits > 1 else ""
        lines.append(f"  logic {declared}{name};")
    lines += ["", f"  logic [{width - 1}:0] stimulus [{cycles}];", "  int response;", "",
              f"  {design} dut (.*);", ""]

    # hold the shift mode
    lines += ["  initial begin"]
    for direction, name, bits in ports:
        if direction != "input" or name in clocks or name == "scan_in":
            continue
        value = "'1" if name in ("scan_en", "test_mode") or name.endswith("rst_n") else "'0"
        lines.append(f"    {name} = {value};")
    for clock in clocks:
        lines.append(f"    {clock} = 1'b0;")
    half = PERIOD_NS // 2
    lines += [
        '    $readmemh("stimulus.hex", stimulus);',
        '    response = $fopen("response.hex", "w");',
        "",
        "    // shift one bit a period and record the outputs after each rising edge",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      scan_in = stimulus[cycle];",
        f"      #{half};",
    ]
    lines += [f"      {clock} = 1'b1;" for clock in clocks]
    lines.append(f"      #{half};")
    lines += [f"      {clock} = 1'b0;" for clock in clocks]
    lines += [
        '      $fwrite(response, "%h\\n", scan_out);',
        "      if ((cycle + 1) % 500 == 0)",
        f'        $display("scan: cycle %0d of {cycles}", cycle + 1);',
        "    end",
        "",
        "    $fclose(response);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a placed or routed database.")
    parser.add_argument("database", type=Path, help="OpenROAD database of psr_lane or psr_top")
    parser.add_argument("--out", type=Path, help="work folder (default build/scan/<level>_<stage>)")
    parser.add_argument("--inject-break", choices=("tie", "swap"),
                        help="break the first chain in the netlist copy: tie a scan input low, or swap two")
    parser.add_argument("--liberty", type=Path, help="Liberty file for the cell models (default the kit's typical corner)")
    args = parser.parse_args()
    started = time.time()

    # tools and inputs
    for tool in ("openroad", "yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    liberty = args.liberty or Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    for path in (args.database, liberty):
        if not path.is_file():
            fail(f"{path} does not exist")
    if args.database.suffix != ".odb":
        fail(f"{args.database} is not an OpenROAD database")
    database = args.database.resolve()
    name = f"{database.parent.name}_{database.stem}"
    if args.inject_break:
        name += f"_break_{args.inject_break}"
    out = (args.out or ROOT / "build/scan" / name).resolve()
    if out.exists():
        if (ROOT / "build/scan").resolve() not in out.parents:
            fail(f"{out} exists and lies outside build/scan, so it is left alone")
        shutil.rmtree(out)
    out.mkdir(parents=True)
    print(f"scan: {database} in {out}")

    # trace the chains and write the netlist
    environment = dict(os.environ, SCAN_DATABASE=str(database), SCAN_OUT=str(out), SCAN_INJECT=args.inject_break or "none")
    command = ["openroad", "-no_init", "-exit", "-threads", str(THREADS), str(HERE / "trace_chains.tcl")]
    print("scan: tracing chains in the database")
    start = time.time()
    with open(out / "trace.log", "w") as log:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, env=environment)
        log.write(result.stdout)
    for line in result.stdout.splitlines():
        if line.startswith("trace:") or "ERROR" in line or "Error" in line:
            print(f"  {line}")
    if result.returncode != 0 or not (out / "netlist.v").is_file():
        fail(f"the trace exited with {result.returncode}, see {out}/trace.log")
    print(f"scan: trace took {time.time() - start:.0f} s")
    trace = parse_trace(out / "chains.txt")
    design = trace["design"]

    # cell models from Liberty
    run("writing cell models from Liberty", ["yosys", "-q", "-l", str(out / "cells.log"), "-p",
        f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {out / 'cells.v'}"], out / "yosys.log")
    sources = [out / "cells.v", HERE / "clock_gate.v", out / "black_boxes.v"]
    missing = netlist_masters(out / "netlist.v") - module_names(sources)
    if missing:
        fail(f"no model for {' '.join(sorted(missing))}")

    # stimulus for every chain of this level
    ports = netlist_ports(out / "netlist.v", design)
    widths = {port[1]: port[2] for port in ports}
    for port in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if port not in widths:
            fail(f"{design} has no port {port}")
    width = widths["scan_in"]
    if widths["scan_out"] != width:
        fail("scan_in and scan_out differ in width")
    clocks = sorted({clock.lstrip("!") for key, clock, count in trace["sources"] if key == "CLK"})
    for clock in clocks:
        if clock not in widths:
            fail(f"scan flops are clocked from {clock}, which is no port")
    streams = {index: chain_stream(index, chain["length"]) for index, chain in trace["chains"].items()}
    cycles = max([chain["length"] + len(streams[index][0]) for index, chain in trace["chains"].items()] or [0]) + 8
    with open(out / "stimulus.hex", "w") as stimulus:
        for cycle in range(cycles):
            value = 0
            for index, (stream, marker) in streams.items():
                if cycle < len(stream) and stream[cycle] == "1":
                    value |= 1 << index
            stimulus.write(f"{value:0{(width + 3) // 4}x}\n")
    write_testbench(out / "scan_shift_tb.sv", design, ports, clocks, cycles, width)
    print(f"scan: {len(streams)} chains to shift over {cycles} cycles on {', '.join(clocks)}")

    # build and run the simulation
    if streams:
        run(f"building the simulation with Verilator ({THREADS} jobs)",
            ["verilator", "--binary", "--timing", "-j", str(THREADS), "--threads", "1", "--timescale", "1ns/1ps",
             "--x-assign", "unique", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-MULTIDRIVEN", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", "--top-module", "scan_shift_tb", "--Mdir", str(out / "obj"), "-o", "scan_shift",
             "scan_shift_tb.sv", *map(str, sources), "netlist.v"], out / "verilator.log", cwd=out)
        print("scan: shifting")
        start = time.time()
        command = [str(out / "obj/scan_shift"), "+verilator+rand+reset+2", "+verilator+seed+7"]
        with open(out / "simulation.log", "w") as log:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=out)
            for line in process.stdout:
                log.write(line)
                if line.startswith("scan:"):
                    print(f"  {line.rstrip()}")
            process.wait()
        if process.returncode != 0:
            fail(f"the simulation exited with {process.returncode}, see {out}/simulation.log")
        print(f"scan: shifting took {time.time() - start:.0f} s")

    # read the responses
    responses = []
    if streams:
        for number, line in enumerate((out / "response.hex").read_text().splitlines(), 1):
            if not re.fullmatch(r"[0-9a-f]+", line):
                fail(f"unparsed response line {number}: {line}")
            responses.append(int(line, 16))
        if len(responses) != cycles:
            fail(f"{len(responses)} responses for {cycles} cycles")

    # judge each chain
    results = []
    print(f"scan: results for {design}")
    for index in sorted(set(trace["chains"]) | set(trace["faults"])):
        if index in trace["faults"]:
            results.append((f"chain {index}", False, f"trace: {trace['faults'][index]}"))
            continue
        chain = trace["chains"][index]
        length = chain["length"]
        stream, marker = streams[index]
        expected = stream
        if chain["inverted"]:
            expected = stream.translate(str.maketrans("01", "10"))
        # the response after t rising edges is responses[t - 1]
        observed = "".join("1" if response >> index & 1 else "0" for response in responses)
        window = observed[length - 1 : length - 1 + len(expected)]
        errors = sum(a != b for a, b in zip(window, expected)) + len(expected) - len(window)
        found = observed.find(expected)
        seen = f"pattern after {found + 1} cycles" if found >= 0 else "pattern never seen whole"
        if found < 0 and observed.find(marker) >= 0:
            seen += f", its marker after {observed.find(marker) + 1} cycles"
        clocks_text = ",".join(chain["clocks"])
        passed = errors == 0 and found + 1 == length and len(chain["clocks"]) == 1 and not chain["clocks"][0].startswith(("!", "undriven"))
        detail = f"{length} flops on {clocks_text}, {seen}, {errors} of {len(expected)} bits wrong"
        results.append((f"chain {index}", passed, detail))

    # scan inputs that only pass through a block
    for bit, entry in sorted(trace["enters"].items()):
        exit_ = trace["leaves"].get(bit, "nothing")
        block, pin = entry.split("/", 1)
        match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
        expected_exit = f"{block}/scan_out[{match.group(1)}]" if match else None
        passed = exit_ == expected_exit
        results.append((f"through {bit}", passed, f"scan_in[{bit}] enters {entry}, scan_out[{bit}] leaves {exit_}, not simulated here"))

    # design-wide checks
    for key, source, count in trace["sources"]:
        if key == "SCE" and source != "scan_en":
            results.append(("scan enable", False, f"{count} flops take SCE from {source}"))
    covered = set(trace["chains"]) | set(trace["faults"]) | set(trace["enters"])
    for bit in range(width):
        if bit not in covered:
            results.append((f"scan_in {bit}", False, "reaches no flop and no block"))
    if trace["loose"]:
        results.append(("coverage", False, f"{trace['loose']} scan flops are in no chain"))
    if trace["injected"]:
        mode, bit = trace["injected"]
        print(f"scan: chain {bit} was broken on purpose ({mode}), so it must fail")

    for label, passed, detail in results:
        print(f"scan: {'PASS' if passed else 'FAIL'} {label}: {detail}")
    failures = sum(not passed for label, passed, detail in results)
    summary = f"{len(trace['chains']) + len(trace['faults'])} chains, {len(trace['enters'])} scan bits through blocks"
    if failures or not results:
        print(f"scan: FAIL {design}, {failures} of {len(results)} checks failed ({summary}), {time.time() - started:.0f} s")
        sys.exit(1)
    print(f"scan: PASS {design}, {summary}, {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
