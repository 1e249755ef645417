#!/usr/bin/env python3
# ============================================================================
# sim_netlist.py : scan shift and BIST simulations of gpe_pipe
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TB = ROOT / "tb" / "netlist"
CASES = ROOT / "tests" / "cases"
MODELS = [ROOT / "models" / name for name in
          ("fakeram7_256x32.v", "fakeram7_64x256.v", "fakeregfile_128x64.v")]

FLAVOURS = ("R", "L", "SL")
MACROS = 15

# Clock to output of every flop and latch in the run-time cell copies. The
# kit models have zero delay and the clock reaches the flops through
# different numbers of buffers and gates, so without it a flop could capture
# data launched at the same edge. Clock buffers and gates keep zero delay.
CLOCK_TO_OUTPUT_NS = 0.02

# Watchdogs in seconds of wall time
COMPILE_TIMEOUT = 240
SHIFT_TIMEOUT = 120
BIST_TIMEOUT = 300


class CheckError(Exception):
    pass


# ============================================================================
# Processes
# ============================================================================

def run(command, log, timeout):
    """Runs a command into its log with a watchdog. Returns exit code and text."""
    start = time.time()
    with open(log, "w") as out:
        process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = None
    text = Path(log).read_text(errors="replace")
    if code is None:
        text += f"\ntime-out after {timeout} s\n"
    return code, text, time.time() - start


def tool(name):
    path = shutil.which(name)
    if path is None:
        raise CheckError(f"missing tool: {name}")
    return path


def snapshot(source, folder, module="gpe_pipe"):
    """Copies the netlist, or writes it from a database, into the work folder."""
    if not source.is_file():
        raise CheckError(f"missing netlist {source}")
    netlist = folder / f"{module}.v"
    if source.suffix != ".odb":
        shutil.copyfile(source, netlist)
        return netlist
    script = folder / "write_netlist.tcl"
    script.write_text(f"read_db {{{source}}}\nwrite_verilog {{{netlist}}}\n")
    code, text, _ = run([tool("openroad"), "-no_init", "-exit", str(script)],
                        folder / "write_netlist.log", COMPILE_TIMEOUT)
    if code != 0 or not netlist.is_file():
        raise CheckError(f"netlist not written from {source}:\n" + tail(text))
    return netlist


# ============================================================================
# Cell models
# ============================================================================

KIT_MODELS = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v")


def functional_model(module):
    """Keeps the function of one kit cell and drops its timing part."""
    # Timing checks and the gates that only feed them are dropped, which
    # halves the run time of the shift. The function then reads the pins
    # in place of the delayed copies that the timing checks drove.
    module = re.sub(r"\n\t// Timing\n.*?endspecify\n", "\n", module, flags=re.S)
    module = re.sub(r"\n\twire delayed_[^;]*;", "", module)
    module = module.replace("delayed_", "")

    # The detector of an unknown clock edge is tied off, because it doubles
    # the run time of a BIST pass. It acts only on a clock pin that goes
    # unknown, which these benches allow only before reset.
    module = re.sub(r"\taltos_dff\w*_err \((\w+), [^;]*\);", r"\tassign \1 = 1'b0;", module)
    return re.sub(r"\bbuf \((QN?), ", rf"buf #({CLOCK_TO_OUTPUT_NS}) (\1, ", module)


def write_cells(folder):
    """Writes the kit models once for each threshold flavour."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    kit = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
    text = ""
    for name in KIT_MODELS:
        if not (kit / name).is_file():
            raise CheckError(f"missing kit model {kit / name}")
        text += re.sub(r"^module .*?^endmodule", lambda match: functional_model(match.group(0)),
                       (kit / name).read_text(), flags=re.S | re.M) + "\n"
    if "specify" in text or "delayed_" in text or re.search(r"^\s*altos_\w*_err ", text, re.M):
        raise CheckError("kit cell models have a timing part of unknown form")

    folder.mkdir(parents=True, exist_ok=True)
    files = []
    for flavour in FLAVOURS:
        path = folder / f"asap7_cells_{flavour}.v"
        path.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
        files.append(path)
    return files


# ============================================================================
# Netlist
# ============================================================================

def read_netlist(path, module="gpe_pipe"):
    """Returns the port bits and the cell of every instance of one module."""
    if not path.is_file():
        raise CheckError(f"missing netlist {path}")
    text = path.read_text()
    match = re.search(rf"^module\s+{module}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path}: no module {module}")
    body = match.group(2)

    # Bus ports are either vectors or escaped scalars, one for each bit
    ports = []
    for line in re.finditer(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\\\S+|\w+)\s*;", body, re.M):
        name = line.group(3).lstrip("\\")
        if line.group(2):
            high, low = map(int, re.findall(r"\d+", line.group(2)))
            ports.append((name, None))
            bits = range(min(high, low), max(high, low) + 1)
            ports += [(f"{name}[{bit}]", "vector") for bit in bits]
        else:
            ports.append((name, "scalar"))
    if not ports:
        raise CheckError(f"{path}: no ports of {module}")

    cells = {}
    for line in re.finditer(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\(", body, re.M):
        if line.group(1) not in ("input", "output", "wire", "assign", "module"):
            cells[line.group(2).lstrip("\\")] = line.group(1)
    return ports, cells


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        return name
    return "\\" + name + " "


def write_port_connections(ports, path):
    """Connects every netlist port to the testbench signal of that name."""
    lines = [f"    .{verilog_name(name)}({name})"
             for name, kind in ports if kind in (None, "scalar")]
    path.write_text("// Generated from the netlist ports\n" + ",\n".join(lines) + "\n")


# ============================================================================
# Chain list
# ============================================================================

def tcl_list(text):
    """Splits a Tcl list into its elements."""
    elements = []
    index = 0
    while True:
        while index < len(text) and text[index].isspace():
            index += 1
        if index >= len(text):
            return elements
        if text[index] == "{":
            depth = 1
            start = index + 1
            index += 1
            while index < len(text) and depth:
                if text[index] == "\\":
                    index += 1
                elif text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            if depth:
                raise ValueError("unbalanced braces")
            if index < len(text) and not text[index].isspace():
                raise ValueError("text after a closing brace")
            elements.append(text[start:index - 1])
        else:
            word = []
            while index < len(text) and not text[index].isspace():
                if text[index] == "\\" and index + 1 < len(text):
                    index += 1
                word.append(text[index])
                index += 1
            elements.append("".join(word))


def read_chains(path, scan_ports, clocks, cells):
    """Parses the chain list. Returns the chains and the problems per chain.

    scan_ports is the range of port bits that the list must cover exactly.
    """
    if not path.is_file():
        raise CheckError(f"missing chain list {path}")
    chains = []
    problems = {}
    seen_ports = set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        try:
            words = tcl_list(line)
        except ValueError as error:
            raise CheckError(f"{path}:{number}: {error}")
        if len(words) < 6 or words[0] != "chain" or not words[4].isdigit():
            raise CheckError(f"{path}:{number}: not a chain line")
        if words[1] not in clocks:
            raise CheckError(f"{path}:{number}: clock {words[1]} is not a port")
        scan_in = re.fullmatch(r"scan_in\[(\d+)\]", words[2])
        scan_out = re.fullmatch(r"scan_out\[(\d+)\]", words[3])
        if not scan_in or not scan_out or scan_in.group(1) != scan_out.group(1):
            raise CheckError(f"{path}:{number}: ports {words[2]} {words[3]} are not a pair")
        port = int(scan_in.group(1))
        if port not in scan_ports or port in seen_ports:
            raise CheckError(f"{path}:{number}: scan port {port} out of range or listed twice")
        seen_ports.add(port)

        index = len(chains)
        length = int(words[4])
        # Names in the database escape their brackets
        flops = [re.sub(r"\\(.)", r"\1", word) for word in words[5:]]
        notes = []
        if len(flops) != length:
            notes.append(f"list has {len(flops)} flops for length {length}")
        for flop in flops:
            cell = cells.get(flop)
            if cell is None:
                notes.append(f"no instance {flop}")
            elif not cell.startswith("SDFH"):
                notes.append(f"{flop} is a {cell}")
        if notes:
            problems[index] = notes
        chains.append({"clock": words[1], "port": port, "length": length, "flops": flops})

    missing = sorted(set(scan_ports) - seen_ports)
    if missing:
        raise CheckError(f"{path}: no chain on scan ports {missing}")
    return chains, problems


def write_chain_checks(chains, cells, path):
    """Writes the chain table and the flop reads for the shift testbench.

    A chain may name the instance that holds its flops (scope) and that
    instance's cells, which default to those of the netlist top.
    """
    longest = max(max(chain["length"], len(chain["flops"])) for chain in chains)
    out = ["// Generated from the chain list", "",
           f"localparam int CHAINS     = {len(chains)};",
           f"localparam int MAX_LENGTH = {longest};", "",
           "function automatic int chain_length(input int chain);",
           "  case (chain)"]
    out += [f"    {index}: return {chain['length']};" for index, chain in enumerate(chains)]
    out += ["    default: return 0;", "  endcase", "endfunction", "",
            "function automatic int chain_port(input int chain);", "  case (chain)"]
    out += [f"    {index}: return {chain['port']};" for index, chain in enumerate(chains)]
    out += ["    default: return -1;", "  endcase", "endfunction", "",
            "task automatic check_flops;"]
    for index, chain in enumerate(chains):
        scope = chain.get("scope", "")
        chain_cells = chain.get("cells", cells)
        for position, flop in enumerate(chain["flops"]):
            if chain_cells.get(flop, "").startswith("SDFH"):
                value = f"dut.{scope}{verilog_name(flop)}.QN"
            else:
                value = "1'bz"
            out.append(f'  check_flop({index}, {position}, {value}, "{flop}");')
    out += ["endtask", ""]
    path.write_text("\n".join(out))


# ============================================================================
# Simulations
# ============================================================================

def compile_bench(name, bench, cells, netlist, folder):
    for source in [bench] + MODELS:
        if not source.is_file():
            raise CheckError(f"missing {source}")
    image = folder / f"{name}.vvp"
    command = [tool("iverilog"), "-g2012", "-o", str(image), "-s", f"gpe_pipe_{name}_tb",
               "-I", str(folder), str(bench), str(netlist)]
    command += [str(model) for model in MODELS] + [str(cell) for cell in cells]
    code, text, _ = run(command, folder / f"{name}_compile.log", COMPILE_TIMEOUT)
    if code != 0:
        raise CheckError(f"{name} compile failed:\n" + tail(text))
    return image


def tail(text, lines=15):
    return "\n".join("    " + line for line in text.strip().splitlines()[-lines:])


def run_shift(command, folder, chains, problems, timeout):
    code, text, seconds = run(command, folder / "shift.log", timeout)
    results = {}
    for match in re.finditer(r"^CHAIN (\d+) length (\d+) (pass|FAIL) ?(.*)$", text, re.M):
        results[int(match.group(1))] = (match.group(3), match.group(4).strip())
    summary = re.search(r"^SHIFT (\d+) loads of (\d+) clocks$", text, re.M)

    failed = 0
    lines = [f"  {'chain':>5}  {'port':>4}  {'length':>6}  {'result':<6}  first mismatch"]
    for index, chain in enumerate(chains):
        verdict, detail = results.get(index, ("FAIL", "no result from the simulation"))
        notes = problems.get(index, [])
        if notes:
            verdict = "FAIL"
            detail = "; ".join(notes[:3] + ([detail] if detail else []))
        failed += verdict != "pass"
        lines.append(f"  {index:5d}  {chain['port']:4d}  {chain['length']:6d}  {verdict:<6}  "
                     f"{detail or '-'}")

    ok = code == 0 and summary is not None and len(results) == len(chains) and failed == 0
    lengths = [chain["length"] for chain in chains]
    if code != 0 or summary is None:
        watchdog = re.search(r"^SHIFT FAIL (.*)$", text, re.M)
        if code is None:
            reason = "time-out"
        elif watchdog:
            reason = watchdog.group(1)
        else:
            reason = f"simulation ended without a result (exit {code})"
        line = f"shift  FAIL  {reason}"
        lines.append(tail(text))
    else:
        line = (f"shift  {'PASS' if ok else 'FAIL'}  {len(chains)} chains of {min(lengths)} to "
                f"{max(lengths)} flops, {summary.group(1)} loads, {failed} failed")
    return ok, f"{line}  ({seconds:.0f} s)", lines


def bist_label(value):
    return "none" if value is None else str(value)


def run_bist(image, folder, defect, expect, timeout, extra):
    name = f"bist_defect_{bist_label(defect)}_expect_{bist_label(expect)}"
    command = [tool("vvp"), "-n", str(image)]
    if defect is not None:
        command.append(f"+defect={defect}")
    command.append(f"+expect={bist_label(expect)}")
    command += extra
    code, text, seconds = run(command, folder / f"{name}.log", timeout)
    result = re.search(r"^BIST (pass|FAIL) (.*)$", text, re.M)
    ok = code == 0 and result is not None and result.group(1) == "pass"
    if result is not None:
        detail = result.group(2)
    elif code is None:
        detail = "time-out"
    else:
        detail = f"simulation ended without a result (exit {code})"
    label = f"defect {bist_label(defect):>4}, expect {bist_label(expect):>4}"
    line = f"bist   {'PASS' if ok else 'FAIL'}  {label}  {detail}  ({seconds:.0f} s)"
    if result is None:
        line += "\n" + tail(text, 8)
    return ok, line


def read_plan(path):
    """Reads BIST passes, one line each: defect and expected failing macro."""
    if not path.is_file():
        raise CheckError(f"missing BIST plan {path}")
    plan = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        values = []
        for word in words:
            if word == "none":
                values.append(None)
            elif word.isdigit() and int(word) < MACROS:
                values.append(int(word))
            else:
                raise CheckError(f"{path}:{number}: {word} is not a macro index or none")
        if len(values) != 2:
            raise CheckError(f"{path}:{number}: expected a defect and an expected result")
        plan.append(tuple(values))
    if not plan:
        raise CheckError(f"{path}: no BIST pass")
    return plan


# ============================================================================
# Main run
# ============================================================================

def simulate(args):
    out = Path(args.out).absolute()
    folder = out / "work"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)

    netlist = snapshot(Path(args.netlist).absolute(), folder)
    ports, cells = read_netlist(netlist)
    scan_ports = sum(1 for name, kind in ports if kind and name.startswith("scan_in["))
    if scan_ports == 0:
        raise CheckError(f"{netlist}: no scan_in ports")
    write_port_connections(ports, folder / "dut_ports.svh")
    cell_files = write_cells(folder / "cells")

    benches = {"shift": TB / "gpe_pipe_shift_tb.sv", "bist": TB / "gpe_pipe_bist_tb.sv"}
    wanted = [name for name in benches if args.only in (None, name)]

    chains = problems = None
    if "shift" in wanted:
        scalars = {name for name, kind in ports if kind == "scalar"}
        chains, problems = read_chains(Path(args.chains).absolute(), range(scan_ports), scalars,
                                       cells)
        write_chain_checks(chains, cells, folder / "chain_checks.svh")
    plan = [(None, None)] + [(macro, macro) for macro in range(MACROS)]
    if args.bist_plan:
        plan = read_plan(Path(args.bist_plan).absolute())

    # Both benches compile at once
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(wanted)) as pool:
        futures = {name: pool.submit(compile_bench, name, benches[name], cell_files, netlist,
                                     folder) for name in wanted}
        images = {name: future.result() for name, future in futures.items()}

    ok = True
    summaries = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        shift = None
        if "shift" in wanted:
            command = [tool("vvp"), "-n", str(images["shift"])] + args.plusarg
            shift = pool.submit(run_shift, command, folder, chains, problems,
                                args.shift_timeout)
        passes = []
        if "bist" in wanted:
            passes = [pool.submit(run_bist, images["bist"], folder, defect, expect,
                                  args.bist_timeout, args.plusarg)
                      for defect, expect in plan]
        if shift:
            shift_ok, line, details = shift.result()
            print("\n".join(details))
            summaries.append(line)
            ok &= shift_ok
        for future in passes:
            pass_ok, line = future.result()
            summaries.append(line)
            ok &= pass_ok

    print("\n".join(summaries))
    return ok


# ============================================================================
# Bad inputs
# ============================================================================

def edit_file(source, edit, target):
    """Applies the edits of a case file to a copy of a chain list or netlist.

    Edits: swap CHAIN POSITION POSITION, truncate CHAIN LENGTH, set CHAIN FIELD
    TEXT, replace CHAIN POSITION NAME, drop CHAIN, rename INSTANCE INSTANCE.
    A signed length is relative to the listed one.
    """
    lines = source.read_text().splitlines()
    for number, line in enumerate(edit.read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        operation = words[0]
        if operation == "rename":
            old, new = verilog_name(words[1]), verilog_name(words[2])
            lines = [text.replace(old, new) for text in lines]
            continue
        chain = int(words[1])
        if operation == "drop":
            del lines[chain]
            continue
        fields = tcl_list(lines[chain])
        head, flops = fields[:5], fields[5:]
        if operation == "swap":
            first, second = int(words[2]), int(words[3])
            flops[first], flops[second] = flops[second], flops[first]
        elif operation == "truncate":
            head[4] = str(int(head[4]) + int(words[2])) if words[2][0] in "+-" else words[2]
            flops = flops[:int(head[4])]
        elif operation == "set":
            field, text = int(words[2]), words[3]
            if field == 4 and text[0] in "+-":
                text = str(int(head[4]) + int(text))
            head[field] = text
        elif operation == "replace":
            flops[int(words[2])] = words[3]
        else:
            raise CheckError(f"{edit}:{number}: unknown edit {operation}")
        lines[chain] = " ".join(head + ["{" + flop + "}" for flop in flops])
    target.write_text("\n".join(lines) + "\n")


def expect_failure(case):
    name, command, patterns, log = case
    code, text, seconds = run(command, log, COMPILE_TIMEOUT + 4 * BIST_TIMEOUT)
    missing = [pattern for pattern in patterns if not re.search(pattern, text, re.M)]
    if code == 0:
        verdict = "WRONG, passed a bad input"
    elif missing:
        verdict = f"WRONG, failed without '{missing[0]}'"
    else:
        verdict = "failed as expected"
    shown = [line for line in text.splitlines()
             if any(re.search(pattern, line) for pattern in patterns)]
    report = [f"{name}  {verdict}  ({seconds:.0f} s)"] + ["    " + line for line in shown[:8]]
    return verdict == "failed as expected", "\n".join(report)


def bad_inputs(args):
    case_folder = Path(args.out).absolute() / "bad"
    case_folder.mkdir(parents=True, exist_ok=True)
    chains = Path(args.chains).absolute()
    if not chains.is_file():
        raise CheckError(f"missing chain list {chains}")
    source = snapshot(Path(args.netlist).absolute(), case_folder)
    script = [sys.executable, str(Path(__file__).resolve())]

    def command(name, netlist, chain_list, *options):
        return script + [str(netlist), str(chain_list), "--out", str(case_folder / name)] + \
            list(options)

    cases = []
    for name, patterns in (
            ("netsim_swap", [r"^ +3 .* FAIL +flop (10|11) ", r"16 loads, 1 failed"]),
            ("netsim_short", [r"^ +5 .* FAIL +scan_out\[5\] after clock", r"16 loads, 1 failed"]),
            ("netsim_length", [r"^ +7 .* FAIL +list has \d+ flops for length \d+; scan_out\[7\]",
                               r"16 loads, 1 failed"]),
            ("netsim_names", [r"^ +4 .* FAIL +u_front\.g_bank\[0\]\.u_sram\.u_macro is a "
                              r"fakeram7_256x32; flop 0 ",
                              r"^ +6 .* FAIL +no instance no_such_flop; ",
                              r"16 loads, 2 failed"]),
            ("netsim_unparsed", [r"_chains\.txt:3: not a chain line"]),
            ("netsim_pair", [r"_chains\.txt:3: ports scan_in\[2\] scan_out\[3\] are not a pair"]),
            ("netsim_twice", [r"_chains\.txt:3: scan port 1 out of range or listed twice"]),
            ("netsim_dropped", [r"no chain on scan ports \[31\]"]),
            ("netsim_clock", [r"_chains\.txt:1: clock clk_shift is not a port"])):
        target = case_folder / f"{name}_chains.txt"
        edit_file(chains, CASES / f"{name}.edit", target)
        cases.append((name, command(name, source, target, "--only", "shift"), patterns))

    renamed = case_folder / "netsim_renamed.v"
    edit_file(source, CASES / "netsim_renamed.edit", renamed)
    one_pass = CASES / "netsim_bist_one.plan"
    cases += [
        ("netsim_bist", command("netsim_bist", source, chains, "--only", "bist", "--jobs", "1",
                                "--bist-plan", str(CASES / "netsim_bist.plan")),
         [r"defect +9, expect none .*expected no failure, reported macro 9",
          r"defect +5, expect +4 .*expected macro 4, reported macro 5",
          r"defect none, expect +3 .*expected macro 3, no failure reported"]),
        ("netsim_bist_watchdog", command("netsim_bist_watchdog", source, chains, "--only", "bist",
                                         "--bist-plan", str(one_pass),
                                         "--plusarg=+max_cycles=5000"),
         [r"bist +FAIL .*watchdog, bist_done low after 5000 cycles"]),
        ("netsim_bist_timeout", command("netsim_bist_timeout", source, chains, "--only", "bist",
                                        "--bist-plan", str(one_pass), "--bist-timeout", "5"),
         [r"bist +FAIL .*time-out"]),
        ("netsim_renamed", command("netsim_renamed", renamed, chains, "--only", "bist",
                                   "--bist-plan", str(one_pass)),
         [r"bist compile failed", r"u_front\.g_bank\[0\]\.u_sram\.u_macro"]),
        ("netsim_shift_watchdog", command("netsim_shift_watchdog", source, chains, "--only",
                                          "shift", "--plusarg=+max_clocks=100"),
         [r"shift +FAIL +watchdog, shift still running after 100 clocks"]),
        ("netsim_missing_chains", command("netsim_missing_chains", source,
                                          case_folder / "absent_chains.txt", "--only", "shift"),
         [r"missing chain list"]),
        ("netsim_plan", command("netsim_plan", source, chains, "--only", "bist", "--bist-plan",
                                str(CASES / "netsim_plan.plan")),
         [r"netsim_plan\.plan:\d+: 15 is not a macro index or none"]),
        ("netsim_no_kit", ["env", "-u", "FLOW_HOME"] + command("netsim_no_kit", source, chains),
         [r"FLOW_HOME is not set"]),
        ("netsim_no_simulator", ["env", "PATH=/nonexistent"] +
         command("netsim_no_simulator", source, chains), [r"missing tool: iverilog"]),
    ]

    # The three BIST passes run one after another, so the longest case starts first
    cases.sort(key=lambda case: case[0] != "netsim_bist")
    cases = [case + (case_folder / f"{case[0]}.log",) for case in cases]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(expect_failure, cases))
    for _, report in results:
        print(report)
    expected = sum(ok for ok, _ in results)
    print(f"bad inputs: {expected} of {len(cases)} failed as expected")
    return expected == len(cases)


def main():
    parser = argparse.ArgumentParser(description="Scan shift and BIST simulations of the "
                                     "gpe_pipe netlist")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--out", default=str(ROOT / "build" / "netsim"))
    parser.add_argument("--only", choices=("shift", "bist"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--bist-plan")
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("--shift-timeout", type=float, default=SHIFT_TIMEOUT)
    parser.add_argument("--bist-timeout", type=float, default=BIST_TIMEOUT)
    parser.add_argument("--bad", action="store_true",
                        help="run the bad inputs of tests/cases and expect each to fail")
    args = parser.parse_args()

    start = time.time()
    try:
        ok = bad_inputs(args) if args.bad else simulate(args)
    except CheckError as error:
        print(f"sim_netlist: error: {error}")
        ok = False
    print(f"sim_netlist: {'PASS' if ok else 'FAIL'} in {time.time() - start:.0f} s")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
