#!/usr/bin/env python3
# ============================================================================
# sim_top_netlist.py : scan shift and BIST simulations of brivel_gpe
# ============================================================================

import argparse
import concurrent.futures
import re
import shutil
import sys
import time
from pathlib import Path

import sim_netlist as netsim
from sim_netlist import CheckError

ROOT = netsim.ROOT
TB = netsim.TB
CASES = netsim.CASES
TAP_DRIVER = ROOT / "tb" / "brivel_gpe_tb_tap.sv"
PIPE_BIST_TB = TB / "gpe_pipe_bist_tb.sv"

PIPES = 6
PIPE_CHAINS = 32
TOP_PORTS = range(PIPES * PIPE_CHAINS, PIPES * PIPE_CHAINS + 16)
PHASES = ("shift_a", "shift_b", "shift_c")
PIPE_PHASES = ("shift_a", "shift_a", "shift_b", "shift_b", "shift_c", "shift_c")

# Icarus is used, not Verilator, because Verilator turned the partition
# netlist alone into 57 C++ files of over two minutes' compile each.

# Watchdogs in seconds of wall time
COMPILE_TIMEOUT = 900
SHIFT_TIMEOUT = 1800
BIST_TIMEOUT = 2400


# ============================================================================
# Netlists and chain lists
# ============================================================================

def read_netlists(top_netlist, pipe_netlist):
    top_ports, top_cells = netsim.read_netlist(top_netlist, "brivel_gpe")
    pipe_ports, pipe_cells = netsim.read_netlist(pipe_netlist, "gpe_pipe")
    for pipe in range(PIPES):
        if top_cells.get(f"u_pipe{pipe}") != "gpe_pipe":
            raise CheckError(f"{top_netlist}: no gpe_pipe instance u_pipe{pipe}")
    scan_bits = sum(1 for name, kind in top_ports if kind and name.startswith("scan_in["))
    if scan_bits != TOP_PORTS.stop:
        raise CheckError(f"{top_netlist}: {scan_bits} scan_in bits, expected {TOP_PORTS.stop}")
    return top_cells, pipe_ports, pipe_cells


def read_all_chains(top_list, pipe_list, top_cells, pipe_ports, pipe_cells):
    """Returns the 208 chains, each partition's on its pipe's phase, and their problems."""
    pipe_clocks = {name for name, kind in pipe_ports if kind == "scalar"}
    pipe_chains, pipe_problems = netsim.read_chains(pipe_list, range(PIPE_CHAINS), pipe_clocks,
                                                    pipe_cells)
    top_chains, top_problems = netsim.read_chains(top_list, TOP_PORTS, set(PHASES), top_cells)

    chains = []
    problems = {}
    for pipe in range(PIPES):
        for index, chain in enumerate(pipe_chains):
            if index in pipe_problems:
                problems[len(chains)] = pipe_problems[index]
            chains.append(dict(chain, port=pipe * PIPE_CHAINS + chain["port"],
                               clock=PIPE_PHASES[pipe], scope=f"u_pipe{pipe}.", cells=pipe_cells))
    for index, chain in enumerate(top_chains):
        if index in top_problems:
            problems[len(chains)] = top_problems[index]
        chains.append(chain)
    return chains, problems


def write_chain_phases(chains, path):
    out = ["// Generated from the chain lists", "",
           "function automatic int chain_phase(input int chain);", "  case (chain)"]
    out += [f"    {index}: return {PHASES.index(chain['clock'])};"
            for index, chain in enumerate(chains)]
    out += ["    default: return 0;", "  endcase", "endfunction", ""]
    path.write_text("\n".join(out))


# ============================================================================
# Defects
# ============================================================================

def write_defects(path):
    """Repeats the partition bench's defect of each macro in every pipe."""
    if not PIPE_BIST_TB.is_file():
        raise CheckError(f"missing {PIPE_BIST_TB}")
    text = PIPE_BIST_TB.read_text()
    texts = dict(re.findall(r"^\s*(\d+):\s+return (\"[^\"]*\");", text, re.M))
    forces = dict(re.findall(r"^\s*(\d+):\s+force dut\.(.*;)$", text, re.M))
    if sorted(map(int, texts)) != list(range(netsim.MACROS)) or texts.keys() != forces.keys():
        raise CheckError(f"{PIPE_BIST_TB}: defects of macros 0 to {netsim.MACROS - 1} not found")

    out = ["// Generated from the partition BIST testbench", "",
           "function automatic string defect_text(input int macro);", "  case (macro)"]
    out += [f"    {macro}: return {texts[macro]};" for macro in sorted(texts, key=int)]
    out += ["    default: return \"\";", "  endcase", "endfunction", "",
            "task automatic inject(input int pipe, input int macro);",
            f"  case (pipe * {netsim.MACROS} + macro)"]
    for pipe in range(PIPES):
        for macro in sorted(forces, key=int):
            out.append(f"    {pipe * netsim.MACROS + int(macro)}: "
                       f"force dut.u_pipe{pipe}.{forces[macro]}")
    out += ["    default: ;", "  endcase", "endtask", ""]
    path.write_text("\n".join(out))


def read_plan(path):
    """Reads BIST passes, one line each: defect and expected failure, pipe:macro or none,
    then the word stopped for a pass read once after it ends with TCK stopped."""
    if not path.is_file():
        raise CheckError(f"missing BIST plan {path}")
    plan = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        stopped = words[-1] == "stopped"
        if stopped:
            words = words[:-1]
        values = []
        for word in words:
            match = re.fullmatch(r"(\d+):(\d+)", word)
            if word == "none":
                values.append(None)
            elif match and int(match.group(1)) < PIPES and int(match.group(2)) < netsim.MACROS:
                values.append((int(match.group(1)), int(match.group(2))))
            else:
                raise CheckError(f"{path}:{number}: {word} is not a pipe:macro or none")
        if len(values) != 2:
            raise CheckError(f"{path}:{number}: expected a defect and an expected result")
        plan.append((values[0], values[1], stopped))
    if not plan:
        raise CheckError(f"{path}: no BIST pass")
    return plan


# ============================================================================
# Simulations
# ============================================================================

# Lines a bench may print. Anything else, such as a simulator message, fails the run.
KNOWN_LINES = {
    "shift": [r"CHAIN \d+ length \d+ (pass|FAIL)( .*)?", r"SHIFT .*"],
    "bist": [r"BIST (pass|FAIL) .*"],
}
FINISH_LINE = r"\S+:\d+: \$finish called at \d+ \(\w+\)"


def unparsed(log, name):
    """Returns the first line of a run log that no pattern of its bench accounts for."""
    patterns = KNOWN_LINES[name] + [FINISH_LINE, ""]
    for line in Path(log).read_text(errors="replace").splitlines():
        if not any(re.fullmatch(pattern, line.strip()) for pattern in patterns):
            return line.strip()
    return None


def compile_bench(name, folder, netlists, cells):
    bench = TB / f"brivel_gpe_{name}_tb.sv"
    sources = [bench, TAP_DRIVER] + netlists + netsim.MODELS + cells
    for source in sources:
        if not source.is_file():
            raise CheckError(f"missing {source}")
    image = folder / f"{name}.vvp"
    command = [netsim.tool("iverilog"), "-g2012", "-o", str(image), "-s",
               f"brivel_gpe_{name}_tb", "-I", str(folder), "-I", str(TB)]
    code, text, seconds = netsim.run(command + [str(source) for source in sources],
                                     folder / f"{name}_compile.log", COMPILE_TIMEOUT)
    if code != 0:
        reason = "time-out" if code is None else f"exit {code}"
        raise CheckError(f"{name} compile failed ({reason}):\n" + netsim.tail(text))
    print(f"{name} compiled in {seconds:.0f} s", flush=True)
    return image


def label(value):
    return "none" if value is None else f"{value[0]}:{value[1]}"


def run_bist(image, folder, defect, expect, stopped, timeout, extra):
    name = f"bist_defect_{label(defect)}_expect_{label(expect)}".replace(":", "_")
    command = [netsim.tool("vvp"), "-n", str(image)]
    if defect is not None:
        command += [f"+defect_pipe={defect[0]}", f"+defect_macro={defect[1]}"]
    if stopped:
        name += "_stopped"
        command += ["+stopped"]
    command += [f"+expect={label(expect)}"] + extra
    code, text, seconds = netsim.run(command, folder / f"{name}.log", timeout)
    result = re.search(r"^BIST (pass|FAIL) (.*)$", text, re.M)
    stray = unparsed(folder / f"{name}.log", "bist")
    ok = code == 0 and result is not None and result.group(1) == "pass" and stray is None
    if result is not None and result.group(1) == "pass" and stray is not None:
        detail = f"unparsed line in {name}.log: {stray}"
    elif result is not None:
        detail = result.group(2)
    elif code is None:
        detail = "time-out"
    else:
        detail = f"simulation ended without a result (exit {code})"
    line = (f"bist   {'PASS' if ok else 'FAIL'}  defect {label(defect):>5}, expect "
            f"{label(expect):>5}{'  stopped' if stopped else ''}  {detail}  ({seconds:.0f} s)")
    if result is None:
        line += "\n" + netsim.tail(text, 8)
    return ok, line


def simulate(args):
    folder = Path(args.out).absolute() / "work"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)

    top_netlist = netsim.snapshot(Path(args.top_netlist).absolute(), folder, "brivel_gpe")
    pipe_netlist = netsim.snapshot(Path(args.pipe_netlist).absolute(), folder, "gpe_pipe")
    top_cells, pipe_ports, pipe_cells = read_netlists(top_netlist, pipe_netlist)
    cell_files = netsim.write_cells(folder / "cells")
    wanted = [name for name in ("shift", "bist") if args.only in (None, name)]

    if "shift" in wanted:
        chains, problems = read_all_chains(Path(args.top_chains).absolute(),
                                           Path(args.pipe_chains).absolute(),
                                           top_cells, pipe_ports, pipe_cells)
        netsim.write_chain_checks(chains, top_cells, folder / "chain_checks.svh")
        write_chain_phases(chains, folder / "chain_phases.svh")
    # A clean pass and a defect, both polled, and a defect read after a pass
    # with TCK stopped
    plan = [(None, None, False), ((3, 9), (3, 9), False), ((1, 4), (1, 4), True)]
    if args.bist_plan:
        plan = read_plan(Path(args.bist_plan).absolute())
    if "bist" in wanted:
        write_defects(folder / "defects.svh")

    netlists = [top_netlist, pipe_netlist]
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(args.jobs, len(wanted))) as pool:
        futures = {name: pool.submit(compile_bench, name, folder, netlists, cell_files)
                   for name in wanted}
        images = {name: future.result() for name, future in futures.items()}

    ok = True
    summaries = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        shift = None
        if "shift" in wanted:
            command = [netsim.tool("vvp"), "-n", str(images["shift"])] + args.plusarg
            shift = pool.submit(netsim.run_shift, command, folder, chains, problems,
                                args.shift_timeout)
        passes = []
        if "bist" in wanted:
            passes = [pool.submit(run_bist, images["bist"], folder, defect, expect, stopped,
                                  args.bist_timeout, args.plusarg)
                      for defect, expect, stopped in plan]
        if shift:
            shift_ok, line, details = shift.result()
            stray = unparsed(folder / "shift.log", "shift")
            if shift_ok and stray is not None:
                shift_ok = False
                line = f"shift  FAIL  unparsed line in shift.log: {stray}"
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

def bad_inputs(args):
    case_folder = Path(args.out).absolute() / "bad"
    case_folder.mkdir(parents=True, exist_ok=True)
    top_chains = Path(args.top_chains).absolute()
    pipe_chains = Path(args.pipe_chains).absolute()
    for path in (top_chains, pipe_chains):
        if not path.is_file():
            raise CheckError(f"missing chain list {path}")
    top_netlist = netsim.snapshot(Path(args.top_netlist).absolute(), case_folder, "brivel_gpe")
    pipe_netlist = Path(args.pipe_netlist).absolute()
    script = [sys.executable, str(Path(__file__).resolve())]

    def command(name, top_list, pipe_list, *options, pipe=pipe_netlist):
        return script + [str(top_netlist), str(pipe), str(top_list), str(pipe_list),
                         "--out", str(case_folder / name), "--jobs", "1"] + list(options)

    def edited(name, source):
        target = case_folder / f"{name}_chains.txt"
        netsim.edit_file(source, CASES / f"{name}.edit", target)
        return target

    one_pass = CASES / "topsim_bist_one.plan"
    cases = [
        ("topsim_length", command("topsim_length", edited("topsim_length", top_chains),
                                  pipe_chains, "--only", "shift"),
         [r"^ +201 +201 +\d+ +FAIL +scan_out\[201\] after clock", r"4 loads, 1 failed"]),
        ("topsim_phase", command("topsim_phase", edited("topsim_phase", top_chains),
                                 pipe_chains, "--only", "shift"),
         [r"^ +201 +201 .* FAIL +scan_out\[201\] [\d.]+ ns after phase A edge \d+ is ., "
          r"expected . on shift_c", r"4 loads, 1 failed"]),
        ("topsim_pipe_length", command("topsim_pipe_length", top_chains,
                                       edited("topsim_pipe_length", pipe_chains),
                                       "--only", "shift"),
         [r"^ +135 +135 .* FAIL +list has \d+ flops for length \d+; scan_out\[135\]",
          r"4 loads, 6 failed"]),
        ("topsim_bist", command("topsim_bist", top_chains, pipe_chains, "--only", "bist",
                                "--bist-plan", str(CASES / "topsim_bist.plan")),
         [r"defect +4:7, expect +4:8 .*expected macro 8 on pipe 4, reported macro 7"]),
        ("topsim_bist_stopped", command("topsim_bist_stopped", top_chains, pipe_chains,
                                        "--only", "bist", "--bist-plan",
                                        str(CASES / "topsim_bist_stopped.plan")),
         [r"defect +4:7, expect +4:8  stopped .*second scan, expected macro 8 on pipe 4, "
          r"reported macro 7"]),
        ("topsim_bist_watchdog", command("topsim_bist_watchdog", top_chains, pipe_chains,
                                         "--only", "bist", "--bist-plan", str(one_pass),
                                         "--plusarg=+max_cycles=3000"),
         [r"bist +FAIL .*watchdog, BIST_STATUS \w+ not done after \d+ cycles"]),
        ("topsim_shift_watchdog", command("topsim_shift_watchdog", top_chains, pipe_chains,
                                          "--only", "shift", "--plusarg=+max_clocks=100"),
         [r"shift +FAIL +watchdog, shift still running after 100 clocks"]),
        ("topsim_plan", command("topsim_plan", top_chains, pipe_chains, "--only", "bist",
                                "--bist-plan", str(CASES / "topsim_plan.plan")),
         [r"topsim_plan\.plan:\d+: 6:2 is not a pipe:macro or none"]),
        ("topsim_missing_pipe", command("topsim_missing_pipe", top_chains, pipe_chains,
                                        pipe=case_folder / "absent_gpe_pipe.v"),
         [r"missing netlist .*absent_gpe_pipe\.v"]),
        ("topsim_no_simulator", ["env", "PATH=/nonexistent"] +
         command("topsim_no_simulator", top_chains, pipe_chains), [r"missing tool: iverilog"]),
    ]

    # The full BIST passes are the longest cases, so they start first
    cases.sort(key=lambda case: case[0] not in ("topsim_bist", "topsim_bist_stopped"))
    cases = [case + (case_folder / f"{case[0]}.log",) for case in cases]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(netsim.expect_failure, cases))

    # A simulator message in a run log, read here without a simulation
    stray = unparsed(CASES / "topsim_stray_shift.txt", "shift")
    if stray is not None and stray.startswith("XXXX get_word"):
        verdict = "failed as expected"
    else:
        verdict = f"WRONG, unparsed line {stray}"
    results.append((verdict == "failed as expected",
                    f"topsim_stray_line  {verdict}\n    unparsed line in shift.log: {stray}"))

    for _, report in results:
        print(report)
    expected = sum(ok for ok, _ in results)
    print(f"bad inputs: {expected} of {len(results)} failed as expected")
    return expected == len(results)


def main():
    parser = argparse.ArgumentParser(description="Scan shift and BIST simulations of the "
                                     "brivel_gpe netlist, driven through the TAP")
    parser.add_argument("top_netlist", help="brivel_gpe netlist or database")
    parser.add_argument("pipe_netlist", help="gpe_pipe netlist or database")
    parser.add_argument("top_chains")
    parser.add_argument("pipe_chains")
    parser.add_argument("--out", default=str(ROOT / "build" / "netsim" / "top"))
    parser.add_argument("--only", choices=("shift", "bist"))
    parser.add_argument("--jobs", type=int, default=2)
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
        print(f"sim_top_netlist: error: {error}")
        ok = False
    print(f"sim_top_netlist: {'PASS' if ok else 'FAIL'} in {time.time() - start:.0f} s")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
