#!/usr/bin/env python3
"""Hand-off SDCs of each mode and corner with the sign-off's reference registers written in, and their check.

    handoff_sdc.py resolve --out VIEWS ...   writes VIEWS/doa_MODE_CORNER.sdc
    handoff_sdc.py check --views VIEWS ...   reads them alone and compares with the sign-off's way
"""

import argparse
import importlib.util
import os
import re
import subprocess
import sys
import time
from collections import Counter, defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent
HELPER = "/opt/signoff/sdc.tcl"
SIGNOFF_CORNERS = {"slow": ("SS", "slow"), "typical": ("TT", "typical"), "fast": ("FF", "fast")}
AT_MEAN = re.compile(r"^\s*set\s+\w+\s+\[at_mean_arrival\s+(\w+)\]", re.MULTILINE)
SESSION_TIMEOUT = 3600


class Failure(Exception):
    pass


def load_grade_sdc():
    spec = importlib.util.spec_from_file_location("grade_sdc", HERE / "grade_sdc.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def tcl_list(items):
    return " ".join("{" + str(item) + "}" for item in items)


# --- sessions -----------------------------------------------------------------

def signoff_way_script(libs, lefs, def_file, spef, sdc, mode, corner, effective, slacks):
    """One mode and corner read as the sign-off's timing does (its timing/MODE/CORNER/sta.tcl)."""
    signoff_corner, role = SIGNOFF_CORNERS.get(corner, (corner, corner))
    return f"""# The sign-off's way of reading {sdc}: mode {mode}, corner {corner}
suppress_message STA 1212
foreach lib [list {tcl_list(libs)}] {{ read_liberty $lib }}
foreach lef [list {tcl_list(lefs)}] {{ read_lef $lef }}
read_def {{{def_file}}}
proc read_parasitics {{}} {{
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER {{{spef}}}] 1]
    read_spef {{{spef}}}
    sta::set_path_divider /
}}
read_parasitics
source {HELPER}
set ::clock_tree_built 1
foreach {{name value}} [list SIGNOFF_CORNER {signoff_corner} SIGNOFF_ROLE {role} SIGNOFF_MODE {mode}] {{
    set ::$name $value
    set ::env($name) $value
}}
set here [pwd]
cd {{{ROOT}}}
if {{[catch {{ uplevel #0 [list source {{{sdc}}}] }} message]}} {{
    puts "SDC FAILED: $message"
    exit 1
}}
cd $here
foreach clock [all_clocks] {{ if {{![$clock is_virtual]}} {{ set_propagated_clock $clock }} }}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics
{_writeback(effective, slacks)}
"""


def plain_script(libs, netlist, spef, sdc, effective, slacks):
    """An integrator's session, with nothing of the sign-off's."""
    return f"""# A plain read of {sdc}
foreach lib [list {tcl_list(libs)}] {{ read_liberty $lib }}
read_verilog {{{netlist}}}
link_design doa
puts "SDC BEGIN"
sta::redirect_string_begin
set failed [catch {{ read_sdc {{{sdc}}} }} message]
set said [sta::redirect_string_end]
foreach line [split $said "\\n"] {{ if {{[string trim $line] ne ""}} {{ puts "SDC SAID: $line" }} }}
if {{$failed}} {{
    puts "SDC FAILED: $message"
    exit 1
}}
puts "SDC END"
read_spef {{{spef}}}
# the sign-off's analysis settings, which are the timer's and no part of an SDC
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
{_writeback(effective, slacks)}
"""


def _writeback(effective, slacks):
    return f"""set_cmd_units -time ns -capacitance fF -resistance kohm
write_sdc -no_timestamp -digits 6 {{{effective}}}
set out [open {{{slacks}}} w]
foreach port [concat [all_inputs] [all_outputs]] {{
    if {{[catch {{ list [get_property $port slack_max] [get_property $port slack_min] }} values]}} continue
    puts $out "[get_full_name $port]\\t[lindex $values 0]\\t[lindex $values 1]"
}}
close $out
puts "SESSION DONE"
"""


# The sign-off's timing reads the kit's clock gates without the condition on
# their enabled CLK to GCLK fall arc. With the kit's files as they are, the shift
# mode (scan_en at 1) chose other reference registers at every corner.
GATE_CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def timing_liberty(libs, work):
    """The corner's Liberty as the sign-off's timing reads it."""
    folder = work / "liberty"
    folder.mkdir(parents=True, exist_ok=True)
    read = []
    for lib in libs:
        path = Path(lib)
        if path.suffix == ".gz":
            read.append(lib)
            continue
        lines = path.read_text().split("\n")
        depth, timing_at, gate_output, changed = 0, None, False, 0
        for number, line in enumerate(lines):
            if re.match(r"\s*pin\s*\(", line):
                gate_output = False
            elif re.match(r"\s*clock_gate_out_pin\s*:\s*true\b", line):
                gate_output = True
            elif timing_at is None and re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
                timing_at = depth
            elif timing_at is not None and gate_output and line.strip() == GATE_CONDITION:
                lines[number] = line[:len(line) - len(line.lstrip())]
                changed += 1
            depth += line.count("{") - line.count("}")
            if timing_at is not None and depth <= timing_at:
                timing_at = None
        if not changed:
            read.append(lib)
            continue
        copy = folder / path.name
        text = "\n".join(lines)
        if not copy.is_file() or copy.read_text() != text:
            copy.write_text(text)
        read.append(str(copy))
    return read


def run_session(tool, script, log, env=None):
    command = {"openroad": ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(script)],
               "sta": ["sta", "-no_splash", "-no_init", "-exit", str(script)]}[tool]
    start = time.time()
    try:
        done = subprocess.run(command, cwd=script.parent, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                              text=True, timeout=SESSION_TIMEOUT, env=env)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failure(f"{tool} did not finish {script}: {error}")
    log.write_text(done.stdout)
    return done.returncode, done.stdout, time.time() - start


def session_env(period):
    env = dict(os.environ)
    env["DOA_CORE_PERIOD"] = str(period)
    env.pop("DOA_SCAN_FREE", None)
    return env


# --- constraints as written by write_sdc ------------------------------------

def statements(path):
    """write_sdc's commands, one string each, continuation lines joined."""
    text = Path(path).read_text().replace("\\\n", " ")
    found = []
    for line in text.splitlines():
        line = " ".join(line.split())
        if line and not line.startswith("#"):
            found.append(line)
    return found


def words(statement):
    """Tcl words, with [get_X {name}] as 'X:name' and [list ...] flattened."""
    tokens = []
    i, n = 0, len(statement)

    def read_word():
        nonlocal i
        if statement[i] == "{":
            depth, start = 0, i
            while i < n:
                depth += {"{": 1, "}": -1}.get(statement[i], 0)
                i += 1
                if depth == 0:
                    break
            return [statement[start + 1:i - 1]]
        if statement[i] == "[":
            depth, start = 0, i
            while i < n:
                depth += {"[": 1, "]": -1}.get(statement[i], 0)
                i += 1
                if depth == 0:
                    break
            return command(statement[start + 1:i - 1])
        start = i
        while i < n and not statement[i].isspace():
            i += 1
        return [statement[start:i]]

    while i < n:
        if statement[i].isspace():
            i += 1
            continue
        tokens.extend(read_word())
    return tokens


def command(inner):
    parts = words(inner)
    if not parts:
        return []
    if parts[0] == "list":
        return parts[1:]
    match = re.fullmatch(r"get_(\w+)", parts[0])
    if match:
        kind = match.group(1)
        return [f"{kind}:{name}" for name in parts[1:] if not name.startswith("-")]
    return ["[" + inner + "]"]


DELAY_FLAGS = {"-min", "-max", "-rise", "-fall", "-add_delay", "-clock_fall",
               "-source_latency_included", "-network_latency_included"}


def port_delays(found):
    """{port: Counter of (command, clock, reference pin, flags, value)} and the other statements."""
    delays, others = defaultdict(Counter), Counter()
    for statement in found:
        parts = words(statement)
        if parts[0] not in ("set_input_delay", "set_output_delay"):
            others[statement] += 1
            continue
        clock = reference = value = None
        flags, targets = [], []
        k = 1
        while k < len(parts):
            part = parts[k]
            if part == "-clock":
                clock = parts[k + 1]
                k += 2
                continue
            if part == "-reference_pin":
                reference = parts[k + 1]
                k += 2
                continue
            if part in DELAY_FLAGS:
                flags.append(part)
            elif part.startswith(("ports:", "pins:")):
                targets.append(part.split(":", 1)[1])
            elif value is None:
                value = part
            else:
                raise Failure(f"unread word {part!r} in: {statement}")
            k += 1
        for target in targets:
            delays[target][(parts[0], clock, reference, " ".join(sorted(flags)), value)] += 1
    return delays, others


def read_slacks(path):
    slacks = {}
    for line in Path(path).read_text().splitlines():
        port, worst_setup, worst_hold = line.split("\t")
        slacks[port] = (worst_setup, worst_hold)
    return slacks


def describe(entry):
    command_name, clock, reference, flags, value = entry
    text = f"{command_name} {value} -clock {str(clock).split(':', 1)[-1]}"
    if reference:
        text += f" -reference_pin {reference.split(':', 1)[-1]}"
    return text + (f" {flags}" if flags else "")


def compare(label, theirs_name, ours, theirs, failures, tolerance_ps=None, our_slacks=None, their_slacks=None):
    """Constraints (and slacks) of the hand-off read against another reading; appends failures."""
    our_delays, our_others = port_delays(ours)
    their_delays, their_others = port_delays(theirs)
    ports = sorted(set(our_delays) | set(their_delays))
    differing = 0
    for port in ports:
        if our_delays.get(port) == their_delays.get(port):
            continue
        differing += 1
        missing = their_delays.get(port, Counter()) - our_delays.get(port, Counter())
        extra = our_delays.get(port, Counter()) - their_delays.get(port, Counter())
        for entry in sorted(missing):
            failures.append(f"{label}: {port}: {theirs_name} has '{describe(entry)}', the hand-off read has not")
        for entry in sorted(extra):
            failures.append(f"{label}: {port}: the hand-off read has '{describe(entry)}', {theirs_name} has not")
    for statement in sorted((their_others - our_others).elements()):
        failures.append(f"{label}: {theirs_name} holds '{statement[:160]}', the hand-off read does not")
    for statement in sorted((our_others - their_others).elements()):
        failures.append(f"{label}: the hand-off read holds '{statement[:160]}', {theirs_name} does not")
    if not ports:
        failures.append(f"{label}: no port has an input or output delay")

    references = defaultdict(set)
    for port_entries in our_delays.values():
        for command_name, clock, reference, _, _ in port_entries:
            references[clock].add(reference)
    summary = (f"{label}: {len(ports)} constrained ports against {theirs_name}, {differing} differ; "
               f"{sum(our_others.values())} other constraints, "
               f"{len(their_others - our_others) + len(our_others - their_others)} differ")

    slack_note = ""
    if tolerance_ps is not None and our_slacks is not None and their_slacks is not None:
        worst, compared = 0.0, 0
        for port in ports:
            if port not in our_slacks or port not in their_slacks:
                failures.append(f"{label}: {port}: no slack in {'the hand-off read' if port not in our_slacks else theirs_name}")
                continue
            for side, own, other in zip(("setup", "hold"), our_slacks[port], their_slacks[port]):
                try:
                    gap = abs(float(own) - float(other)) * 1000
                except ValueError:
                    gap = 0.0 if own == other else float("inf")
                compared += 1
                worst = max(worst, gap)
                if gap > tolerance_ps:
                    failures.append(f"{label}: {port} {side} slack {own} ns in the hand-off read, {other} ns in "
                                    f"{theirs_name}")
        slack_note = f"; {compared} port slacks, largest difference {worst:.3f} ps"
    return summary + slack_note, references


# --- resolve ------------------------------------------------------------------

def corners_of(args, work):
    corners = {}
    for name, spef, libs in args.corner:
        corners[name] = (Path(spef).resolve(), timing_liberty([str(Path(lib).resolve()) for lib in libs.split()], work))
    return corners


def modes_of(args):
    return {name: (ROOT / sdc).resolve() if not Path(sdc).is_absolute() else Path(sdc) for name, sdc in args.mode}


def signoff_way(mode, corner, sdc, spef, libs, args, work):
    tag = f"{mode}_{corner}"
    effective, slacks = work / f"{tag}.signoff.sdc", work / f"{tag}.signoff.slacks"
    for stale in (effective, slacks):
        stale.unlink(missing_ok=True)
    script = work / f"{tag}.signoff.tcl"
    script.write_text(signoff_way_script(libs, [str(Path(lef).resolve()) for lef in args.lefs],
                                         Path(args.def_file).resolve(), spef, sdc, mode, corner, effective, slacks))
    code, output, seconds = run_session("openroad", script, work / f"{tag}.signoff.log", session_env(args.period))
    if code != 0 or "SESSION DONE" not in output:
        said = [line for line in output.splitlines() if line.startswith(("SDC FAILED", "Error", "[ERROR"))]
        raise Failure(f"{tag}: the sign-off's way of reading {sdc.name} failed (exit {code}): "
                      f"{'; '.join(said[:3]) or 'see ' + str(work / (tag + '.signoff.log'))}")
    return effective, slacks, seconds


def resolve(args):
    grade_sdc = load_grade_sdc()
    out = Path(args.out).resolve()
    work = out / "sdc"
    work.mkdir(parents=True, exist_ok=True)
    corners, modes = corners_of(args, work), modes_of(args)
    jobs = [(mode, corner) for mode in modes for corner in corners]

    def one(job):
        mode, corner = job
        spef, libs = corners[corner]
        effective, _, seconds = signoff_way(mode, corner, modes[mode], spef, libs, args, work)
        delays, _ = port_delays(statements(effective))
        asked = AT_MEAN.findall(modes[mode].read_text())
        references = {}
        for clock in asked:
            pins = {reference for entries in delays.values()
                    for (_, entry_clock, reference, _, _) in entries if entry_clock == f"clocks:{clock}"}
            if pins == {None}:
                raise Failure(f"{mode} {corner}: at_mean_arrival gave {clock}'s budgets no reference pin; "
                              "are the clocks propagated and ::clock_tree_built set?")
            if len(pins) != 1 or None in pins:
                raise Failure(f"{mode} {corner}: {clock}'s budgets have {len(pins)} references: {sorted(map(str, pins))}")
            references[clock] = pins.pop().split(":", 1)[1]
        title = (f"Hand-off constraints of the doa block: {mode} mode, {corner} corner, {args.label}.\n"
                 "Written by make views with the core period and this layout's reference registers\n"
                 "of this mode and corner, which differ between corners.")
        try:
            text = grade_sdc.grade(modes[mode].read_text(), str(modes[mode]), str(args.period), references, title)
        except grade_sdc.Failure as error:
            raise Failure(str(error))
        target = out / f"doa_{mode}_{corner}.sdc"
        target.write_text(text)
        return mode, corner, references, seconds

    failures, results = [], []
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for future in [pool.submit(one, job) for job in jobs]:
            try:
                results.append(future.result())
            except Failure as error:
                failures.append(str(error))
    lines = [f"{mode}\t{corner}\t{clock}\t{pin}" for mode, corner, references, _ in sorted(results)
             for clock, pin in sorted(references.items())]
    (work / "references.tsv").write_text("".join(line + "\n" for line in lines))
    for mode, corner, references, seconds in sorted(results):
        for clock, pin in sorted(references.items()):
            print(f"{mode:6} {corner:8} {clock:9} {pin}")
        print(f"{mode:6} {corner:8} written: doa_{mode}_{corner}.sdc ({seconds:.0f} s)")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"handoff_sdc resolve: FAIL, {len(failures)} faults")
        return 1
    return 0


# --- check --------------------------------------------------------------------

FORBIDDEN = [
    (re.compile(r"^\s*source\b", re.MULTILINE), "sources a file"),
    (re.compile(r"::env\b|\benv\("), "reads the environment"),
    (re.compile(r"clock_tree_built"), "names ::clock_tree_built"),
    (re.compile(r"\b(at_mean_arrival|mean_clock_arrival)\b"), "calls the sign-off's SDC procedures"),
]


def check(args):
    views, work = Path(args.views).resolve(), Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    corners, modes = corners_of(args, work), modes_of(args)
    jobs = [(mode, corner) for mode in modes for corner in corners
            if not args.only or f"{mode}_{corner}" in args.only]
    if not jobs:
        raise Failure(f"no mode and corner left by --only {' '.join(args.only)}")
    netlist = views / "doa.v"
    if not netlist.is_file():
        raise Failure(f"no hand-off netlist {netlist}")

    def plain(mode, corner):
        tag = f"{mode}_{corner}"
        sdc = views / f"doa_{mode}_{corner}.sdc"
        failures = []
        if not sdc.is_file():
            return [f"{tag}: no hand-off SDC {sdc}"], None
        text = sdc.read_text()
        for pattern, what in FORBIDDEN:
            found = pattern.search(text)
            if found:
                failures.append(f"{tag}: {sdc.name} {what} (line {text.count(chr(10), 0, found.start()) + 1})")
        spef, libs = corners[corner]
        effective, slacks = work / f"{tag}.plain.sdc", work / f"{tag}.plain.slacks"
        for stale in (effective, slacks):
            stale.unlink(missing_ok=True)
        script = work / f"{tag}.plain.tcl"
        script.write_text(plain_script(libs, netlist, spef, sdc, effective, slacks))
        # the integrator's environment: none of the flow's variables
        env = {key: value for key, value in os.environ.items() if not key.startswith(("DOA_", "SIGNOFF"))}
        code, output, seconds = run_session("sta", script, work / f"{tag}.plain.log", env)
        for line in output.splitlines():
            if line.startswith("SDC SAID: "):
                failures.append(f"{tag}: reading {sdc.name} said: {line[len('SDC SAID: '):]}")
            elif line.startswith("SDC FAILED: "):
                failures.append(f"{tag}: reading {sdc.name} stopped: {line[len('SDC FAILED: '):]}")
        if code != 0 or "SESSION DONE" not in output:
            failures.append(f"{tag}: the plain session ended early (exit {code}), see {work / (tag + '.plain.log')}")
            return failures, None
        return failures, (effective, slacks, seconds)

    def one(job):
        mode, corner = job
        tag = f"{mode}_{corner}"
        spef, libs = corners[corner]
        with ThreadPoolExecutor(max_workers=2) as both:
            ours = both.submit(plain, mode, corner)
            theirs = both.submit(signoff_way, mode, corner, modes[mode], spef, libs, args, work)
            failures, read = ours.result()
            try:
                reference = theirs.result()
            except Failure as error:
                return failures + [str(error)], []
        if read is None:
            return failures, []
        notes = []
        summary, references = compare(tag, "the sign-off's way", statements(read[0]), statements(reference[0]),
                                      failures, args.tolerance_ps, read_slacks(read[1]), read_slacks(reference[1]))
        notes.append(summary + f" ({read[2]:.0f} s and {reference[2]:.0f} s)")
        for clock, pins in sorted(references.items()):
            notes.append(f"{tag}: {clock.split(':', 1)[1]} budgets count from "
                         f"{', '.join(sorted(str(pin).split(':', 1)[-1] for pin in pins))}")
        if args.signoff:
            folder = Path(args.signoff) / "timing" / mode / SIGNOFF_CORNERS[corner][0]
            if not (folder / "effective.sdc").is_file():
                failures.append(f"{tag}: no {folder / 'effective.sdc'} in the sign-off run")
            else:
                summary, _ = compare(tag, f"sign-off run {args.signoff}", statements(read[0]),
                                     statements(folder / "effective.sdc"), failures)
                notes.append(summary)
        return failures, notes

    failures = []
    with ThreadPoolExecutor(max_workers=max(1, args.jobs // 2)) as pool:
        for future in [pool.submit(one, job) for job in jobs]:
            found, notes = future.result()
            for note in notes:
                print(note)
            failures.extend(found)
    for failure in failures[:args.max_listed]:
        print(f"FAIL: {failure}")
    if len(failures) > args.max_listed:
        print(f"FAIL: ... and {len(failures) - args.max_listed} more")
    if failures:
        print(f"check_handoff_sdc: FAIL, {len(failures)} faults in {len(jobs)} modes and corners")
        return 1
    print(f"check_handoff_sdc: pass, {len(jobs)} hand-off SDCs of {views} read alone and equal to the sign-off's way")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="action", required=True)
    for name in ("resolve", "check"):
        part = sub.add_parser(name)
        part.add_argument("--def", dest="def_file", required=True, help="the routed layout's DEF")
        part.add_argument("--lefs", nargs="+", required=True, help="technology, cell and macro LEF")
        part.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "SPEF", "LIBS"),
                          help="corner name (slow, typical, fast), its SPEF and its Liberty files, space-separated")
        part.add_argument("--mode", nargs=2, action="append", required=True, metavar=("NAME", "SDC"),
                          help="mode name and the project's SDC of it")
        part.add_argument("--period", type=int, required=True, help="the core period in ps")
        part.add_argument("--jobs", type=int, default=6, help="timing sessions side by side")
    resolve_part, check_part = sub.choices["resolve"], sub.choices["check"]
    resolve_part.add_argument("--out", required=True, help="the views folder; doa_MODE_CORNER.sdc go there")
    resolve_part.add_argument("--label", required=True, help="revision and grade, for the files' first line")
    check_part.add_argument("--views", required=True, help="folder of doa.v and doa_MODE_CORNER.sdc")
    check_part.add_argument("--work", required=True)
    check_part.add_argument("--only", nargs="*", default=[], metavar="MODE_CORNER", help="e.g. func_slow")
    check_part.add_argument("--tolerance-ps", type=float, default=0.05,
                            help="largest difference of a port's slack between the two readings")
    check_part.add_argument("--signoff", help="a sign-off run folder whose effective.sdc to compare with too")
    check_part.add_argument("--max-listed", type=int, default=40)
    args = parser.parse_args()
    try:
        return resolve(args) if args.action == "resolve" else check(args)
    except Failure as error:
        print(f"FAIL: {error}")
        print(f"{'handoff_sdc resolve' if args.action == 'resolve' else 'check_handoff_sdc'}: FAIL, 1 faults")
        return 1


if __name__ == "__main__":
    sys.exit(main())
