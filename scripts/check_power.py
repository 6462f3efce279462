#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_power.py: idle against full-load standard-cell power
# ------------------------------------------------------------------------------

import argparse
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR", FLOW_HOME / "platforms" / "asap7"))
LIBERTY_GROUPS = ["AO_{vt}_TT_nldm_211120.lib.gz", "INVBUF_{vt}_TT_nldm_220122.lib.gz",
                  "OA_{vt}_TT_nldm_211120.lib.gz", "SEQ_{vt}_TT_nldm_220123.lib",
                  "SIMPLE_{vt}_TT_nldm_211120.lib.gz"]
VT_OF_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
RECORD_HARNESS = ROOT / "tests" / "power" / "record_harness.sv"
REPLAY_HARNESS = ROOT / "tests" / "power" / "replay_harness.sv"
TRACING = ROOT / "tests" / "power" / "tracing.vlt"
SCOPE = "replay_harness/netlist"
FIGURES = ("load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns")


class CheckError(Exception):
    pass


def say(text):
    print(f"power: {text}", flush=True)


# ------------------------------------------------------------------------------
# Cell models from Liberty
# ------------------------------------------------------------------------------

def liberty_cells(path, wanted):
    """Text of each wanted cell group in one Liberty file"""
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        if name not in wanted:
            continue
        depth = 0
        for brace in re.finditer(r"[{}]", text[match.end() - 1:]):
            depth += 1 if brace.group() == "{" else -1
            if depth == 0:
                cells[name] = text[match.end():match.end() - 1 + brace.start()]
                break
    return cells


def parse_group(text):
    """Nested Liberty groups as (kind, args, attributes, children)"""
    text = re.sub(r"\\\n", " ", text)
    tokens = re.findall(r'"(?:[^"\\]|\\.)*"|[A-Za-z_][A-Za-z0-9_.!\[\]]*|[-+0-9.eE]+|[{}():;,]', text)
    position = 0

    def group():
        nonlocal position
        attributes, children = {}, []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if position < len(tokens) and tokens[position] == ":":
                value = tokens[position + 1]
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                attributes[name] = value.strip('"')
            elif position < len(tokens) and tokens[position] == "(":
                args = []
                position += 1
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        args.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    sub_attributes, sub_children = group()
                    position += 1
                    children.append((name, args, sub_attributes, sub_children))
                elif position < len(tokens) and tokens[position] == ";":
                    position += 1
        return attributes, children

    return group()


def verilog_expression(function):
    """Liberty boolean function as a Verilog expression"""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"~{primary()}"
        if token == "(":
            inner = either()
            if take() != ")":
                raise CheckError(f"unbalanced function {function!r}")
            value = f"({inner})"
        elif token in ("0", "1"):
            value = f"1'b{token}"
        elif re.match(r"[A-Za-z_]", token or ""):
            value = token
        else:
            raise CheckError(f"cannot read function {function!r}")
        while peek() == "'":
            take()
            value = f"~{value}"
        return value

    def both():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", peek()))):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def exclusive():
        terms = [both()]
        while peek() == "^":
            take()
            terms.append(both())
        return " ^ ".join(f"({term})" for term in terms) if len(terms) > 1 else terms[0]

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return " | ".join(f"({term})" for term in terms) if len(terms) > 1 else terms[0]

    result = either()
    if position != len(tokens):
        raise CheckError(f"cannot read function {function!r}")
    return result


def edge_of(expression, name):
    """Sensitivity for a clocked_on expression"""
    plain = re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", expression.strip())
    inverted = re.fullmatch(r"~([A-Za-z_][A-Za-z0-9_]*)", expression.strip())
    if plain:
        return f"posedge {plain.group()}", None
    if inverted:
        return f"negedge {inverted.group(1)}", None
    return f"posedge {name}", f"  wire {name} = {expression};"


def cell_model(name, text):
    attributes, children = parse_group(text)
    pins = []
    for kind, args, pin_attributes, _ in children:
        if kind == "pin" and pin_attributes.get("direction") in ("input", "output"):
            pins.append((args[0], pin_attributes))
    if not pins:
        raise CheckError(f"{name} has no pins in Liberty")
    lines = [f"module {name} ({', '.join(pin for pin, _ in pins)});"]
    for pin, pin_attributes in pins:
        lines.append(f"  {pin_attributes['direction']} {pin};")

    if "clock_gating_integrated_cell" in attributes:
        style = attributes["clock_gating_integrated_cell"]
        roles = {}
        for pin, pin_attributes in pins:
            for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if pin_attributes.get(role) == "true":
                    roles.setdefault(role, []).append(pin)
        if style != "latch_posedge_precontrol" or len(roles.get("clock_gate_out_pin", [])) != 1:
            raise CheckError(f"{name}: clock gate style {style} is not modelled")
        clock = roles["clock_gate_clock_pin"][0]
        enables = " | ".join(roles.get("clock_gate_enable_pin", []) + roles.get("clock_gate_test_pin", []))
        lines += ["  reg enabled;",
                  f"  always_latch if (!{clock}) enabled = {enables};",
                  f"  assign {roles['clock_gate_out_pin'][0]} = {clock} & enabled;",
                  "endmodule"]
        return "\n".join(lines)

    for kind, args, group_attributes, _ in children:
        if kind == "statetable":
            raise CheckError(f"{name}: statetable cells are not modelled")
        if kind == "ff":
            state, inverse = args
            lines.append(f"  reg {state};")
            clock_edge, clock_wire = edge_of(verilog_expression(group_attributes["clocked_on"]), "clocked_on")
            if clock_wire:
                lines.append(clock_wire)
            sensitivity = [clock_edge]
            body = []
            for control, value in (("clear", "1'b0"), ("preset", "1'b1")):
                if control in group_attributes:
                    lines.append(f"  wire {control}_on = {verilog_expression(group_attributes[control])};")
                    sensitivity.append(f"posedge {control}_on")
                    body.append(f"if ({control}_on) {state} <= {value};")
            if "clear" in group_attributes and "preset" in group_attributes:
                if group_attributes.get("clear_preset_var1") != "L":
                    raise CheckError(f"{name}: clear and preset together are modelled only as clear first")
            body.append(f"{state} <= {verilog_expression(group_attributes['next_state'])};")
            lines.append(f"  always @({' or '.join(sensitivity)}) {' else '.join(body)}")
            lines.append(f"  wire {inverse} = ~{state};")
        elif kind == "latch":
            state, inverse = args
            lines.append(f"  reg {state};")
            lines.append(f"  always_latch if ({verilog_expression(group_attributes['enable'])}) "
                         f"{state} = {verilog_expression(group_attributes['data_in'])};")
            lines.append(f"  wire {inverse} = ~{state};")

    for pin, pin_attributes in pins:
        if pin_attributes["direction"] == "output":
            if "function" not in pin_attributes:
                raise CheckError(f"{name}/{pin} has no function")
            lines.append(f"  assign {pin} = {verilog_expression(pin_attributes['function'])};")
    lines.append("endmodule")
    return "\n".join(lines)


def write_cell_models(netlist, models):
    used = set(re.findall(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(?:L|R|SL))\s", netlist.read_text(), re.M))
    # The RTL instantiates this one itself.
    used.add("ICGx2_ASAP7_75t_R")
    by_vt = {}
    for cell in used:
        by_vt.setdefault(VT_OF_SUFFIX[cell.rsplit("_", 1)[1]], set()).add(cell)
    found = {}
    for vt, cells in sorted(by_vt.items()):
        for group in LIBERTY_GROUPS:
            found.update(liberty_cells(PLATFORM_DIR / "lib" / "NLDM" / f"asap7sc7p5t_{group.format(vt=vt)}", cells))
    missing = sorted(used - found.keys())
    if missing:
        raise CheckError(f"no Liberty cell for {', '.join(missing[:5])}")
    text = "// Generated by scripts/check_power.py from the kit's TT Liberty functions; do not edit.\n`timescale 1ns/1ps\n"
    text += "".join(cell_model(cell, found[cell]) + "\n\n" for cell in sorted(found))
    write_if_changed(models, text)
    return len(found)


# ------------------------------------------------------------------------------
# Gate-level workload runs
# ------------------------------------------------------------------------------

def run(command, log, timeout):
    say(f"{' '.join(str(part) for part in command)}  (log {log})")
    start = time.time()
    with open(log, "w") as out:
        try:
            result = subprocess.run([str(part) for part in command], cwd=ROOT, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"timed out after {timeout} s: {command[0]} (log {log})")
    say(f"  {time.time() - start:.0f} s, exit {result.returncode}")
    return result.returncode


def write_if_changed(path, text):
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def verilate(work, name, top, sources, jobs, trace):
    simulator = work / f"obj_{name}" / "sim"
    stamp = work / f"build_{name}.command"
    # Yosys names most cells _N_, which a dump leaves out without --trace-underscore.
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD",
               "--top-module", top, "--Mdir", work / f"obj_{name}", "-o", "sim",
               "--threads", "1", "--build-jobs", str(jobs), "--output-split", "20000",
               *(["--trace", "--trace-underscore", TRACING] if trace else []), *sources]
    text = " ".join(str(part) for part in command)
    inputs = [Path(source) for source in sources] + ([TRACING] if trace else [])
    if (simulator.exists() and stamp.exists() and stamp.read_text() == text
            and all(path.stat().st_mtime < simulator.stat().st_mtime for path in inputs)):
        say(f"{name} build is newer than its sources and has the same command, kept")
        return simulator
    stamp.unlink(missing_ok=True)
    if run(command, work / f"build_{name}.log", 3 * 3600) != 0:
        raise CheckError(f"the {name} build failed (log {work / f'build_{name}.log'})")
    stamp.write_text(text)
    return simulator


def build_simulations(work, netlist, jobs):
    design = json.loads((ROOT / "design.json").read_text())
    models = work / "cells.v"
    count = write_cell_models(netlist, models)
    say(f"{count} cell models written to {models}")
    macros = sorted(str(path) for path in (ROOT / "tb" / "models").glob("*.v"))

    # The netlist gets a module name of its own, so that it never meets the RTL.
    text = netlist.read_text()
    modules = re.findall(r"^module\s+([A-Za-z0-9_]+)", text, re.M)
    if modules != [design["top"]]:
        raise CheckError(f"{netlist} is not one flat module {design['top']}: {modules[:3]}")
    renamed = work / "netlist.v"
    write_if_changed(renamed, re.sub(rf"^module\s+{design['top']}\b", "module gldpc_decoder_netlist", text, count=1,
                                     flags=re.M))

    record = verilate(work, "record", "record_harness",
                      [models, *macros, *[ROOT / path for path in design["files"]],
                       *[ROOT / path for path in design["bench"]["files"]], RECORD_HARNESS], jobs, trace=False)
    replay = verilate(work, "replay", "replay_harness", [models, *macros, renamed, REPLAY_HARNESS], jobs, trace=True)
    return record, replay


def write_simulated_pins(netlist, listing):
    """Every instance/pin of the simulated netlist, with escapes removed"""
    if not netlist.exists():
        raise CheckError(f"no simulated netlist {netlist}")
    pins = []
    pattern = re.compile(r"^\s*[A-Za-z0-9_]+\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(netlist.read_text()):
        instance = match.group(1).lstrip("\\").replace("\\", "")
        pins += [f"{instance}/{pin}" for pin in re.findall(r"\.([A-Za-z0-9_]+)\s*\(", match.group(2))]
    if not pins:
        raise CheckError(f"no cell instance read from {netlist}")
    listing.write_text("\n".join(pins) + "\n")
    return len(pins)


def workload_activity(work, record_sim, replay_sim, load_slice_ns, timeout):
    record = work / "workload.ports"
    log = work / "record.log"
    code = run([record_sim, "+test=workload", f"+record_file={record}"], log, timeout)
    text = log.read_text(errors="replace")
    if code != 0 or not re.search(r"^BENCH PASS\s*$", text, re.M) or "BENCH FAIL" in text:
        raise CheckError(f"the workload run on the RTL did not pass (log {log})")
    figures = {}
    for name in FIGURES:
        match = re.search(rf"^FIGURE {name} (\d+)\s*$", text, re.M)
        if match:
            figures[name] = int(match.group(1))
    if len(figures) != len(FIGURES):
        raise CheckError(f"the workload run printed only {sorted(figures)} of the window figures")
    say("windows of the workload run: " + ", ".join(f"{key} {value}" for key, value in figures.items()))

    load = (figures["load_start_ns"], figures["load_end_ns"])
    idle = (figures["idle_start_ns"], figures["idle_end_ns"])
    if not (load[0] < load[1] <= idle[0] < idle[1]):
        raise CheckError(f"windows out of order: load {load}, idle {idle}")
    if load_slice_ns and load_slice_ns < load[1] - load[0]:
        middle = (load[0] + load[1]) / 2
        load = (round(middle - load_slice_ns / 2), round(middle + load_slice_ns / 2))
        say(f"load window cut to its middle {load_slice_ns:.0f} ns: {load[0]} to {load[1]} ns")

    windows = {"load": load, "idle": idle}
    for name, (start, end) in windows.items():
        vcd = work / f"{name}.vcd"
        vcd.unlink(missing_ok=True)
        log = work / f"replay_{name}.log"
        code = run([replay_sim, f"+record_file={record}", f"+dump_file={vcd}", f"+dump_from_ns={start}",
                    f"+dump_to_ns={end}"], log, timeout)
        text = log.read_text(errors="replace")
        match = re.search(r"^REPLAY HARNESS outputs compared (\d+) times, (\d+) differed", text, re.M)
        if code != 0 or "ERROR" in text or not match or not vcd.exists():
            raise CheckError(f"the {name} replay failed (log {log})")
        if int(match.group(1)) == 0 or int(match.group(2)) != 0:
            raise CheckError(f"the netlist's outputs differ from the RTL's in the {name} replay (log {log})")
        agree = re.search(r"^REPLAY HARNESS outputs agree from ([0-9.]+) ns", text, re.M)
        say(f"  netlist outputs equal to the RTL's at {match.group(1)} falling clock edges from {agree.group(1)} ns")
        add_dumpvars(vcd)
        say(f"{name} activity: {vcd} ({vcd.stat().st_size / 1e6:.0f} MB), {start} to {end} ns")
    (work / "windows.json").write_text(json.dumps(windows, indent=2) + "\n")
    return windows


def add_dumpvars(vcd):
    """Marks the values at the first timestamp as the VCD's initial values"""
    marked = vcd.with_suffix(".tmp")
    with open(vcd, "rb") as source, open(marked, "wb") as target:
        for line in source:
            target.write(line)
            if line.startswith(b"#"):
                target.write(b"$dumpvars\n")
                break
        else:
            raise CheckError(f"{vcd} holds no value change")
        shutil.copyfileobj(source, target, 1 << 24)
    marked.replace(vcd)


# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Idle against full-load standard-cell power of gldpc_decoder")
    parser.add_argument("--odb", default="build/gldpc_decoder/6_final.odb", help="placed or final database")
    parser.add_argument("--netlist", default="build/gldpc_decoder/1_synth.v", help="synthesized netlist to simulate")
    parser.add_argument("--work", default="build/checks/power", help="folder for models, runs and dumps")
    # The sign-off power check runs at the typical corner unless [power] names another.
    parser.add_argument("--corner", default="TT", choices=["SS", "TT", "FF"])
    parser.add_argument("--load-slice-ns", type=float, default=0.0,
                        help="dump only this middle part of the load window (default: all of it, about 7 GB)")
    parser.add_argument("--step", default="all", choices=["all", "sim", "power"])
    parser.add_argument("--load-vcd", help="load activity to use in place of the dump (power step)")
    parser.add_argument("--idle-vcd", help="idle activity to use in place of the dump (power step)")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for one simulation run")
    args = parser.parse_args()

    work = (ROOT / args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        if args.step in ("all", "sim"):
            netlist = (ROOT / args.netlist).resolve()
            if not netlist.exists():
                raise CheckError(f"no netlist {netlist}")
            record_sim, replay_sim = build_simulations(work, netlist, args.jobs)
            workload_activity(work, record_sim, replay_sim, args.load_slice_ns, args.timeout)
        if args.step in ("all", "power"):
            odb = (ROOT / args.odb).resolve()
            load_vcd = Path(args.load_vcd).resolve() if args.load_vcd else work / "load.vcd"
            idle_vcd = Path(args.idle_vcd).resolve() if args.idle_vcd else work / "idle.vcd"
            for path in (odb, load_vcd, idle_vcd):
                if not path.exists():
                    raise CheckError(f"missing {path}")
            windows = work / "windows.json"
            if windows.exists() and not (args.load_vcd or args.idle_vcd):
                spans = json.loads(windows.read_text())
                say("dumped windows: " + ", ".join(f"{name} {start} to {end} ns" for name, (start, end) in spans.items()))
            simulated = work / "simulated_pins.txt"
            count = write_simulated_pins(work / "netlist.v", simulated)
            say(f"{count} cell pins of the simulated netlist listed in {simulated}")
            environment = dict(os.environ, INPUT_ODB=str(odb), LOAD_VCD=str(load_vcd), IDLE_VCD=str(idle_vcd),
                               VCD_SCOPE=SCOPE, CORNER=args.corner, PLATFORM_DIR=str(PLATFORM_DIR),
                               SIMULATED_PINS=str(simulated))
            environment.setdefault("ASAP7_USE_VT", "LVT RVT SLVT")
            environment.setdefault("MIN_ROUTING_LAYER", "M2")
            environment.setdefault("MAX_ROUTING_LAYER", "M7")
            log = work / f"power_{args.corner}.log"
            say(f"report_power on {odb} at {args.corner} (log {log})")
            try:
                result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(args.jobs), "-exit",
                                         str(ROOT / "scripts" / "check_power.tcl")],
                                        cwd=ROOT, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                        text=True, timeout=args.timeout)
            except subprocess.TimeoutExpired:
                raise CheckError(f"report_power timed out after {args.timeout} s")
            log.write_text(result.stdout)
            for line in result.stdout.splitlines():
                if line.startswith(("power:", "PASS", "FAIL")):
                    print(line, flush=True)
            if result.returncode != 0 or not re.search(r"^PASS power", result.stdout, re.M):
                if not re.search(r"^FAIL ", result.stdout, re.M):
                    print(f"FAIL power: openroad stopped with exit {result.returncode} and no verdict (log {log})")
                return 1
    except CheckError as error:
        print(f"FAIL power: {error}", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
