#!/usr/bin/env python3
"""Time the block's Liberty models against the locked port budgets and compare with its sign-off timing."""

import argparse
import fnmatch
import json
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path


class Failure(Exception):
    pass


def budget_entries(limits_path, mode):
    """[[timing.port]] entries of the mode, in file order."""
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)
    entries = limits.get("timing", {}).get("port", [])
    if not entries:
        raise Failure(f"{limits_path} has no [[timing.port]] entry")
    return [entry for entry in entries if mode in entry.get("modes", [mode])]


def port_setting(entries, port, key):
    """The first entry that matches the port and has the key binds, as the sign-off reads them."""
    for entry in entries:
        if fnmatch.fnmatchcase(port, entry["name"]) and key in entry:
            return entry[key]
    return None


def read_signoff_corner(folder):
    """Ports, constraints as the sign-off read them, reference latencies and slack lines of one mode and corner."""
    table = folder / "sta.tsv"
    if not table.is_file():
        raise Failure(f"no sign-off timing table {table}")
    corner = {"ports": {}, "clocks": {}, "uncertainty": {}, "delays": defaultdict(dict),
              "drivers": {}, "loads": {}, "reference": {}, "slack": defaultdict(list)}
    for number, line in enumerate(open(table), 1):
        fields = line.rstrip("\n").split("\t")
        kind = fields[0]
        try:
            if kind == "port":
                corner["ports"][fields[1]] = fields[2]
            elif kind == "reference":
                corner["reference"][fields[1]] = {"pin": fields[2], "mean": float(fields[3])}
            elif kind == "slack":
                check, value, end, start = fields[2], float(fields[4]), fields[5], fields[6]
                corner["slack"][(check, end, start)].append(value)
            elif kind == "sdc":
                read_constraint(corner, fields[1:])
        except (IndexError, ValueError) as error:
            raise Failure(f"{table}:{number}: unread line ({error}): {line.strip()[:120]}")
    for key in ("ports", "clocks", "reference"):
        if not corner[key]:
            raise Failure(f"{table} holds no {key}")
    return corner


def read_constraint(corner, words):
    command = words[0]
    ports = [word[len("ports:"):] for word in words if word.startswith("ports:")]
    if command == "create_clock":
        corner["clocks"][words[words.index("-name") + 1]] = {
            "period": float(words[words.index("-period") + 1]),
            "source": ports[0] if ports else None}
    elif command == "set_clock_uncertainty":
        side = "setup" if "-setup" in words else "hold"
        corner["uncertainty"][(words[-1], side)] = float(words[2])
    elif command in ("set_input_delay", "set_output_delay"):
        clock = words[words.index("-clock") + 1][len("clocks:"):]
        bound = "max" if "-max" in words else "min"
        for port in ports:
            corner["delays"][port][(command, bound)] = (clock, float(words[1]))
    elif command == "set_driving_cell":
        for port in ports:
            corner["drivers"][port] = words[words.index("-lib_cell") + 1]
    elif command == "set_load":
        for port in ports:
            corner["loads"][port] = float(words[words.index("-pin_load") + 1])


def signoff_slacks(corner, port, direction):
    """Worst setup and hold slack that the sign-off reports for paths from or to the port."""
    result = {}
    for check in ("setup", "hold"):
        if direction == "input":
            values = [min(found) for (kind, _, start), found in corner["slack"].items()
                      if kind == check and start == port]
        else:
            values = [min(found) for (kind, end, _), found in corner["slack"].items()
                      if kind == f"output {check}" and end == port]
        result[check] = min(values) if values else None
    return result


def signoff_session_files(folder):
    """Liberty, database and SPEF that the sign-off's own timing session of this mode and corner read."""
    script = folder / "sta.tcl"
    if not script.is_file():
        raise Failure(f"no sign-off timing script {script}")
    text = script.read_text()
    settings = {}
    for name in ("here", "odb", "spef", "libs"):
        match = re.search(rf"^set ::so::{name} (.+)$", text, re.MULTILINE)
        if not match:
            raise Failure(f"{script}: no ::so::{name}")
        settings[name] = re.findall(r'"([^"]+)"', match.group(1))

    # The run's script names the folder it ran in. The run may have been copied
    # since, so its files are looked for below the folder given here.
    here = settings["here"][0]
    if "/timing/" not in here:
        raise Failure(f"{script}: unexpected ::so::here {here}")
    origin = here.rsplit("/timing/", 1)[0]
    run = folder.resolve().parents[2]
    moved = {name: [Path(item.replace(origin, str(run), 1)) for item in items]
             for name, items in settings.items() if name != "here"}
    for item in [*moved["libs"], *moved["odb"], *moved["spef"], folder / "effective.sdc"]:
        if not item.is_file():
            raise Failure(f"{script} names {item}, which is missing")
    return moved["libs"], moved["odb"][0], moved["spef"][0]


def reference_arrivals(folder, references, work, openroad):
    """Early and late clock arrival of each clock's reference register, from the sign-off's own layout,
    parasitics and constraints of this mode and corner; the mean must equal the table's."""
    libs, database, spef = signoff_session_files(folder)
    lines = ["suppress_message STA 1212"]
    lines += [f"read_liberty {{{lib}}}" for lib in libs]
    lines += [f"read_db {{{database}}}", f"read_spef {{{spef}}}", "set_cmd_units -time ns -capacitance fF",
              f"read_sdc {{{folder / 'effective.sdc'}}}"]
    for clock, reference in sorted(references.items()):
        lines += [f"with_output_to_variable text {{report_arrival -digits 6 [get_pins {{{reference['pin']}}}]}}",
                  f"if {{![regexp {{\\({clock} \\^\\) r ([-0-9.]+):([-0-9.]+)}} $text -> early late]}} {{",
                  f"  error {{no rising arrival of {clock} at {reference['pin']}}}",
                  "}",
                  f"puts \"REFERENCE {clock} $early $late\""]
    lines.append("puts DONE")
    tag = f"reference_{folder.parent.name}_{folder.name}"
    script = work / f"{tag}.tcl"
    script.write_text("\n".join(lines) + "\n")
    try:
        done = subprocess.run([openroad, "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                              capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failure(f"the reference session did not finish on {script}: {error}")
    log = work / f"{tag}.log"
    log.write_text(done.stdout + done.stderr)
    if done.returncode != 0 or "DONE" not in done.stdout.split():
        raise Failure(f"the reference session failed on {script} (exit {done.returncode}), see {log}")

    arrivals = {}
    for match in re.finditer(r"^REFERENCE (\S+) (\S+) (\S+)$", done.stdout, re.MULTILINE):
        arrivals[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    for clock, reference in references.items():
        if clock not in arrivals:
            raise Failure(f"the reference session printed no arrival of {clock}, see {log}")
        early, late = arrivals[clock]
        if abs((early + late) / 2 - reference["mean"]) > 1e-4:
            raise Failure(f"{clock}: early {early:.6f} and late {late:.6f} ns at {reference['pin']} do not give "
                          f"the sign-off's mean arrival of {reference['mean']:.6f} ns, see {log}")
    return arrivals


def model_pins(model):
    """Pin names and directions of the model's cell."""
    text = Path(model).read_text()
    pins = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;', text):
        pins[match.group(1)] = match.group(2)
    if not pins:
        raise Failure(f"no pins found in {model}")
    return pins


def write_wrapper(pins, path):
    """A top with the block's ports, one instance of the block and nothing else."""
    buses = defaultdict(list)
    directions = {}
    for name, direction in pins.items():
        base, _, index = name.partition("[")
        buses[base].append(int(index.rstrip("]")) if index else None)
        directions[base] = direction
    lines = [f"module doa_ports ({', '.join(buses)});"]
    for base, indices in buses.items():
        width = "" if indices == [None] else f"[{max(indices)}:{min(indices)}] "
        lines.append(f"  {directions[base]} {width}{base};")
    connections = ", ".join(f".{base}({base})" for base in buses)
    lines += [f"  doa block ({connections});", "endmodule", ""]
    path.write_text("\n".join(lines))


def sta_script(corner_name, model, driver_libs, wrapper, signoff, entries, budgeted, arrivals, derate):
    """Tcl for one sta session: the model in the wrapper under the locked budgets."""
    lines = [f"read_liberty {lib}" for lib in driver_libs]
    lines += [f"read_liberty {model}", f"read_verilog {wrapper}", "link_design doa_ports",
              "set_cmd_units -time ns -capacitance fF", ""]

    for clock, setting in signoff["clocks"].items():
        lines.append(f"create_clock -name {clock} -period {setting['period']} [get_ports {setting['source']}]")
        for side in ("setup", "hold"):
            if (clock, side) in signoff["uncertainty"]:
                lines.append(f"set_clock_uncertainty -{side} {signoff['uncertainty'][(clock, side)]} "
                             f"[get_clocks {clock}]")
    lines.append("set_propagated_clock [all_clocks]")

    # The model's clock-to-output arcs carry no derate, its check arcs do. The
    # top derates the instance's cell delays, which reaches only the former.
    if derate:
        lines.append(f"set_timing_derate -cell_delay -late {1 + derate:.4f} [get_cells block]")
        lines.append(f"set_timing_derate -cell_delay -early {1 - derate:.4f} [get_cells block]")

    for port, direction in sorted(signoff["ports"].items()):
        driver = port_setting(entries, port, "driver")
        load = port_setting(entries, port, "load_ff")
        if direction == "input" and driver:
            lines.append(f"set_driving_cell -lib_cell {driver} -pin Y [get_ports {{{port}}}]")
        if direction == "output" and load is not None:
            lines.append(f"set_load {load} [get_ports {{{port}}}]")

    # The sign-off counts each budget from its reference register, the late
    # arrival for -max (setup) and the early one for -min (hold). The model's
    # arcs start at the clock pin, so those arrivals are added here.
    for port, (direction, clock, (low, high)) in sorted(budgeted.items()):
        early, late = arrivals[clock]
        if direction == "input":
            lines.append(f"set_input_delay -clock {clock} -max {high + late:.6f} [get_ports {{{port}}}]")
            lines.append(f"set_input_delay -clock {clock} -min {low + early:.6f} [get_ports {{{port}}}]")
        else:
            lines.append(f"set_output_delay -clock {clock} -max {high - late:.6f} [get_ports {{{port}}}]")
            lines.append(f"set_output_delay -clock {clock} -min {low - early:.6f} [get_ports {{{port}}}]")

    lines += ["", "proc worst {side args} {",
              "  set slacks {}",
              "  foreach path [find_timing_paths -path_delay $side {*}$args] {",
              "    lappend slacks [get_property $path slack]",
              "  }",
              "  if {$slacks eq {}} { return none }",
              "  return [tcl::mathfunc::min {*}$slacks]",
              "}"]
    for port, (direction, _, _) in sorted(budgeted.items()):
        side = "-from" if direction == "input" else "-to"
        lines.append(f"puts \"PORT {{{port}}} [worst max {side} [get_ports {{{port}}}]] "
                     f"[worst min {side} [get_ports {{{port}}}]]\"")
    lines.append(f"puts \"DONE {corner_name}\"")
    return "\n".join(lines) + "\n"


def run_sta(script, log, corner_name, sta):
    try:
        done = subprocess.run([sta, "-no_init", "-no_splash", "-exit", str(script)],
                              capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failure(f"sta did not finish on {script}: {error}")
    log.write_text(done.stdout + done.stderr)
    if done.returncode != 0 or f"DONE {corner_name}" not in done.stdout:
        raise Failure(f"sta failed on {script} (exit {done.returncode}), see {log}")
    if re.search(r"^(Error|\[ERROR)", done.stdout + done.stderr, re.MULTILINE):
        raise Failure(f"sta reported an error on {script}, see {log}")
    slacks = {}
    for line in done.stdout.splitlines():
        match = re.match(r"PORT \{?([^}\s]+)\}? (\S+) (\S+)$", line)
        if match:
            slacks[match.group(1)] = {"setup": None if match.group(2) == "none" else float(match.group(2)),
                                      "hold": None if match.group(3) == "none" else float(match.group(3))}
    return slacks


def check_run(signoff_dir, mode, corners):
    """The sign-off run must hold a slack check that ran, for the mode and every corner."""
    report = signoff_dir / "report.json"
    if not report.is_file():
        raise Failure(f"no sign-off report {report}")
    checks = json.loads(report.read_text()).get("checks", {})
    slack = checks.get("slack")
    if not slack or slack.get("status") not in ("pass", "fail"):
        raise Failure(f"{report}: the slack check did not run")
    names = {item["name"] for item in slack.get("items", [])}
    for corner in corners:
        if f"setup/{mode}/{corner}" not in names:
            raise Failure(f"{report}: no setup/{mode}/{corner} item in the slack check")
    return slack["status"]


def budgeted_ports(signoff, entries, pins, model, signoff_corner, failures):
    """Ports with a budget, each with its direction, the clock that the sign-off gave it and the locked window."""
    budgeted = {}
    for port, direction in signoff["ports"].items():
        window = port_setting(entries, port, "input_ns" if direction == "input" else "output_ns")
        if window is None:
            continue
        command = "set_input_delay" if direction == "input" else "set_output_delay"
        applied = signoff["delays"].get(port, {})
        if (command, "max") not in applied or (command, "min") not in applied:
            failures.append(f"{port}: the sign-off applied no {command} at {signoff_corner}")
            continue
        clock = applied[(command, "max")][0]
        low, high = applied[(command, "min")][1], applied[(command, "max")][1]
        if abs(low - window[0]) > 1e-6 or abs(high - window[1]) > 1e-6:
            failures.append(f"{port}: the sign-off applied {low}/{high} ns, the locked budget is "
                            f"{window[0]}/{window[1]} ns")
        if port_setting(entries, port, "driver") not in (None, signoff["drivers"].get(port)) \
                and direction == "input":
            failures.append(f"{port}: the sign-off drove it with {signoff['drivers'].get(port)}")
        if port not in pins:
            failures.append(f"{port}: not a pin of {model.name}")
            continue
        if clock not in signoff["reference"]:
            failures.append(f"{port}: the sign-off's table gives no reference register of {clock}")
            continue
        budgeted[port] = (direction, clock, tuple(window))
    return budgeted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, type=Path, help="folder of the revision's views")
    parser.add_argument("--signoff", required=True, type=Path, help="output folder of a sign-off run with the slack check")
    parser.add_argument("--limits", required=True, type=Path)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", action="append", required=True,
                        help="MODEL=SIGNOFF=LIB[,LIB]: model corner, sign-off corner and the kit Liberty of the drivers")
    parser.add_argument("--tolerance-ps", type=float, required=True,
                        help="largest amount by which the model's slack may exceed the sign-off's")
    parser.add_argument("--derate", type=float, required=True,
                        help="cell derate that the top sets on the block's instance, each way (0.05 for 5%%)")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()

    failures = []
    try:
        corners = [item.split("=", 2) for item in args.corner]
        if any(len(corner) != 3 for corner in corners):
            raise Failure("--corner takes MODEL=SIGNOFF=LIB[,LIB]")
        status = check_run(args.signoff, args.mode, [signoff for _, signoff, _ in corners])
        entries = budget_entries(args.limits, args.mode)
        args.work.mkdir(parents=True, exist_ok=True)
        print(f"sign-off run {args.signoff}: slack check {status}")
        print(f"instance derate {args.derate * 100:.1f}% each way, tolerance {args.tolerance_ps} ps")

        setups = []
        for model_corner, signoff_corner, libs in corners:
            model = args.views / f"doa_{args.mode}_{model_corner}.lib"
            if not model.is_file():
                raise Failure(f"no timing model {model}")
            folder = args.signoff / "timing" / args.mode / signoff_corner
            signoff = read_signoff_corner(folder)
            pins = model_pins(model)
            budgeted = budgeted_ports(signoff, entries, pins, model, signoff_corner, failures)
            if not budgeted:
                raise Failure(f"no port has a budget in mode {args.mode}")
            references = {clock: signoff["reference"][clock] for _, clock, _ in budgeted.values()}
            setups.append((model_corner, libs, model, folder, signoff, pins, budgeted, references))

        # reference arrivals, both corners side by side
        with ThreadPoolExecutor(max_workers=len(setups)) as pool:
            pending = [pool.submit(reference_arrivals, setup[3], setup[7], args.work, args.openroad)
                       for setup in setups]
            all_arrivals = [job.result() for job in pending]

        print(f"{'port':16} {'corner':7} {'check':6} {'model':>9} {'sign-off':>9} {'diff ps':>8}  result")
        extremes = {}
        for (model_corner, libs, model, folder, signoff, pins, budgeted, references), arrivals \
                in zip(setups, all_arrivals):
            wrapper = args.work / "doa_ports.v"
            write_wrapper(pins, wrapper)
            script = args.work / f"{args.mode}_{model_corner}.tcl"
            script.write_text(sta_script(model_corner, model, libs.split(","), wrapper, signoff, entries,
                                         budgeted, arrivals, args.derate))
            measured = run_sta(script, args.work / f"{args.mode}_{model_corner}.log", model_corner, args.sta)

            for clock, (early, late) in sorted(arrivals.items()):
                print(f"{clock:16} {model_corner:7} reference {references[clock]['pin']}: "
                      f"early {early * 1000:.1f} ps, late {late * 1000:.1f} ps")
            optimistic = pessimistic = None
            for port, (direction, _, _) in sorted(budgeted.items()):
                if port not in measured:
                    failures.append(f"{port}: sta printed no slack at {model_corner}")
                    continue
                reference = signoff_slacks(signoff, port, direction)
                for check in ("setup", "hold"):
                    own, theirs = measured[port][check], reference[check]
                    if own is None and theirs is None:
                        print(f"{port:16} {model_corner:7} {check:6} {'none':>9} {'none':>9} {'':>8}  no path")
                        continue
                    if own is None or theirs is None:
                        print(f"{port:16} {model_corner:7} {check:6} {own!s:>9} {theirs!s:>9} {'':>8}  FAIL")
                        failures.append(f"{port} {check} at {model_corner}: "
                                        f"{'the model' if own is None else 'the sign-off'} has no path")
                        continue
                    difference = (own - theirs) * 1000
                    verdict = "ok" if difference <= args.tolerance_ps else "FAIL"
                    print(f"{port:16} {model_corner:7} {check:6} {own:9.4f} {theirs:9.4f} {difference:8.1f}  {verdict}")
                    if verdict == "FAIL":
                        failures.append(f"{port} {check} at {model_corner}: the model is {difference:.1f} ps "
                                        f"more optimistic than the sign-off, beyond {args.tolerance_ps} ps")
                    if optimistic is None or difference > optimistic[0]:
                        optimistic = (difference, port, check)
                    if pessimistic is None or difference < pessimistic[0]:
                        pessimistic = (difference, port, check)
            extremes[model_corner] = (optimistic, pessimistic)

        for model_corner, (optimistic, pessimistic) in extremes.items():
            if optimistic is None:
                failures.append(f"no comparison at {model_corner}")
                continue
            print(f"{args.mode} {model_corner}: most optimistic {optimistic[0]:+.1f} ps ({optimistic[1]} "
                  f"{optimistic[2]}), most pessimistic {pessimistic[0]:+.1f} ps ({pessimistic[1]} {pessimistic[2]})")
    except Failure as error:
        failures.append(str(error))

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"port_budgets: FAIL, {len(failures)} faults")
        sys.exit(1)
    print(f"port_budgets: pass, no budgeted port more than {args.tolerance_ps} ps more optimistic than the sign-off")


if __name__ == "__main__":
    main()
