#!/usr/bin/env python3
"""Standard-cell power with every port in L1 against the sustained full-load run."""

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
import textwrap

DESIGN_SCOPE = ("rxb_power_tb", "tb", "dut")
PORTS = 8
LANES = 64
CORE_PERIOD_PS = 888.8
IDLE_LIMIT = 0.15
MIN_FLOP_SHARE = 0.99


class SaifError(Exception):
    pass


# SAIF reading and writing
# Verilator writes one net a line and one opening or closing parenthesis a line otherwise, and
# the window files below are written the same way. Anything else is refused.

NET_LINE = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\)(?: \(TB \d+\))? \(TC (\d+)\)\)\s*$")


def unescape(name):
    return name.replace("\\", "")


def read_saif(path):
    """Return the duration (ps) and a map from (scope, net) to [T0, T1, TX, TC]."""
    nets = {}
    duration = None
    scope = []
    depth_of_scope = []
    depth = 0
    with open(path) as saif:
        for number, line in enumerate(saif, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            match = NET_LINE.match(line)
            if match:
                name, t0, t1, tz, tx, tc = match.groups()
                nets[(tuple(scope), unescape(name))] = [int(t0), int(t1), int(tx) + int(tz), int(tc)]
                continue
            if text.startswith("(DURATION"):
                duration = int(re.match(r"\(DURATION (\d+)\)", text).group(1))
            elif text.startswith("(INSTANCE"):
                scope.append(unescape(text.split()[1]))
                depth += 1
                depth_of_scope.append(depth)
            elif text in ("(NET", "(SAIFILE"):
                depth += 1
            elif re.match(r"^\((SAIFVERSION|DIRECTION|PROGRAM_NAME|DIVIDER|TIMESCALE)\b", text):
                if text.startswith("(TIMESCALE") and text != "(TIMESCALE 1ps)":
                    raise SaifError(f"{path}:{number}: timescale {text} is not 1ps")
            elif text == ")":
                if depth_of_scope and depth_of_scope[-1] == depth:
                    depth_of_scope.pop()
                    scope.pop()
                depth -= 1
            else:
                raise SaifError(f"{path}:{number}: unparsed line: {text[:80]}")
    if duration is None:
        raise SaifError(f"{path}: no DURATION")
    if depth != 0:
        raise SaifError(f"{path}: unbalanced parentheses, file cut short?")
    if not nets:
        raise SaifError(f"{path}: no nets")
    return duration, nets


def saif_name(name):
    return re.sub(r"\[(\d+)\]$", r"\\[\1\\]", name)


def write_saif(path, duration, nets, note):
    by_scope = {}
    for (scope, name), values in nets.items():
        by_scope.setdefault(scope, []).append((name, values))
    with open(path, "w") as saif:
        saif.write(f"// window: {note}\n")
        saif.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n")
        saif.write("(PROGRAM_NAME \"idle_power.py window\")\n(DIVIDER / )\n(TIMESCALE 1ps)\n")
        saif.write(f"(DURATION {duration})\n")
        open_scope = []
        for scope in sorted(by_scope):
            common = 0
            while common < min(len(open_scope), len(scope)) and open_scope[common] == scope[common]:
                common += 1
            for level in range(len(open_scope), common, -1):
                saif.write(" " * level + ")\n")
            for level in range(common, len(scope)):
                saif.write(" " * (level + 1) + f"(INSTANCE {scope[level]}\n")
            open_scope = list(scope)
            indent = " " * (len(scope) + 1)
            saif.write(indent + "(NET\n")
            for name, (t0, t1, tx, tc) in by_scope[scope]:
                saif.write(f"{indent} ({saif_name(name)} (T0 {t0}) (T1 {t1}) (TZ 0) (TX {tx}) (TC {tc}))\n")
            saif.write(indent + ")\n")
        for level in range(len(open_scope), 0, -1):
            saif.write(" " * level + ")\n")
        saif.write(")\n")


def make_window(start_path, end_path, out_path, log_path):
    """The activity of the window between two runs of the same seed, one stopped at its start."""
    start_duration, start_nets = read_saif(start_path)
    end_duration, end_nets = read_saif(end_path)
    window = end_duration - start_duration
    if window <= 0:
        raise SaifError(f"{end_path} ends before {start_path}")
    if set(start_nets) != set(end_nets):
        raise SaifError("the two runs trace different nets")
    nets = {}
    for key, end in end_nets.items():
        if key[0][:len(DESIGN_SCOPE)] != DESIGN_SCOPE:
            continue
        start = start_nets[key]
        values = [end[index] - start[index] for index in range(4)]
        if min(values) < 0:
            raise SaifError(f"{'/'.join(key[0])}/{key[1]} goes backwards between the runs, which are not the same run")
        nets[key] = values
    note = None
    with open(log_path) as log:
        for line in log:
            if line.startswith("POWER_WINDOW"):
                note = line.split(None, 1)[1].strip()
    if note is None:
        raise SaifError(f"{log_path} holds no window")
    write_saif(out_path, window, nets, note)
    print(f"{out_path}: {note}, {len(nets)} net bits")


# Run checks

def design_nets(nets):
    """Nets below the design top, by dotted name."""
    table = {}
    for (scope, name), values in nets.items():
        if scope[:len(DESIGN_SCOPE)] != DESIGN_SCOPE:
            continue
        table[".".join(scope[len(DESIGN_SCOPE):] + (name,))] = values
    return table


def check_run(kind, duration, table):
    """Problems that make the window unfit for its run, as sentences."""
    problems = []
    needed = [f"pm_l1[{port}]" for port in range(PORTS)] + [f"lane_clk[{lane}]" for lane in range(LANES)] + ["core_clk"]
    missing = [name for name in needed if name not in table]
    if missing:
        return [f"the activity holds no {', '.join(missing[:4])} at the design top"]
    if any(table[name][2] for name in needed):
        problems.append("pm_l1, lane_clk or core_clk is unknown (X or Z) in the window")
    core_edges = table["core_clk"][3]
    expected = 2 * duration / CORE_PERIOD_PS
    if abs(core_edges - expected) > 2:
        problems.append(f"core_clk toggles {core_edges} times, {expected:.0f} expected at {CORE_PERIOD_PS} ps")
    in_l1 = [port for port in range(PORTS) if table[f"pm_l1[{port}]"][1] == duration]
    awake = [port for port in range(PORTS) if table[f"pm_l1[{port}]"][1] == 0]
    lanes_running = [lane for lane in range(LANES) if table[f"lane_clk[{lane}]"][3] > 0]
    if kind == "idle":
        if len(in_l1) != PORTS:
            problems.append(f"pm_l1 is not asserted throughout on ports {sorted(set(range(PORTS)) - set(in_l1))}")
        if lanes_running:
            problems.append(f"{len(lanes_running)} lane clocks toggle (lanes {lanes_running[:8]}...), so the lanes are not in L1")
    else:
        if len(awake) != PORTS:
            problems.append(f"pm_l1 is asserted on ports {sorted(set(range(PORTS)) - set(awake))}")
        slow = [lane for lane in range(LANES) if table[f"lane_clk[{lane}]"][3] < 1.9 * duration / 1000]
        if slow:
            problems.append(f"{len(slow)} lane clocks do not run at 1 GHz throughout")
    return problems


def write_table(path, duration, table):
    with open(path, "w") as out:
        out.write(f"window_ps {duration}\n")
        for name, (t0, t1, tx, tc) in table.items():
            if " " in name or "{" in name or "}" in name:
                raise SaifError(f"net name {name!r} cannot be written to the table")
            out.write(f"{name} {tc} {t1}\n")


# Power jobs

def run_job(job):
    environment = dict(os.environ)
    environment.update(job["environment"])
    log = job["log"]
    command = shlex.split(job["tool"]) + ["-no_splash", "-exit", "-threads", "1", job["script"]]
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=environment,
                                timeout=job["timeout"]).returncode
    return job, status


def read_result(path):
    result = {}
    with open(path) as text:
        for line in text:
            key, _, value = line.rstrip("\n").partition(" ")
            result[key] = value
    for key in ("internal_w", "switching_w", "leakage_w", "window_ps", "sram_internal_w", "sram_switching_w",
                "sram_leakage_w"):
        result[key] = float(result[key])
    result["srams"] = int(result["srams"])
    for key in ("inputs", "flops", "gates", "block_outputs"):
        result[key] = [int(value) for value in result[key].split()]
    result["output_origins"] = dict(zip(result["output_origins"].split(), result["output_counts"].split()))
    return result


def level_settings(arguments, level):
    prefix = "port" if level == "rxb_port" else "top"
    netlist = getattr(arguments, f"{prefix}_netlist")
    spef = getattr(arguments, f"{prefix}_spef") or ""
    if not os.path.isfile(netlist):
        raise FileNotFoundError(f"{level}: netlist {netlist} does not exist")
    if spef and not os.path.isfile(spef):
        raise FileNotFoundError(f"{level}: parasitics {spef} do not exist")
    if not netlist.endswith(".def") and not spef:
        raise FileNotFoundError(f"{level}: a Verilog netlist needs its SPEF")
    for item in ("lefs", "libs", "sdc", "rc"):
        for path in getattr(arguments, f"{prefix}_{item}").split():
            if not os.path.isfile(path):
                raise FileNotFoundError(f"{level}: {path} does not exist")
    return {
        "POWER_LEVEL": level,
        "POWER_NETLIST": netlist,
        "POWER_SPEF": spef,
        "POWER_LEFS": getattr(arguments, f"{prefix}_lefs"),
        "POWER_LIBS": getattr(arguments, f"{prefix}_libs"),
        "POWER_SDC": getattr(arguments, f"{prefix}_sdc"),
        "POWER_RC": getattr(arguments, f"{prefix}_rc"),
    }


def watts(value):
    return f"{value * 1e3:.3f}"


def report(arguments):
    out_dir = arguments.out
    os.makedirs(out_dir, exist_ok=True)
    runs = {"full": arguments.full_load, "idle": arguments.idle}
    failures = []

    # Windows
    durations = {}
    for kind, path in runs.items():
        duration, nets = read_saif(path)
        table = design_nets(nets)
        problems = check_run(kind, duration, table)
        for problem in problems:
            failures.append(f"{kind} activity {path}: {problem}")
        durations[kind] = duration
        write_table(os.path.join(out_dir, f"{kind}.activity"), duration, table)
    if failures:
        return finish(arguments, failures, None)

    # One job for the top and one for each partition, for both runs
    levels = [("rxb_top", "", "rxb_top")]
    levels += [("rxb_port", f"g_host[{port}].u_port.", f"rxb_port_{port}") for port in range(PORTS)]
    jobs = []
    for kind in runs:
        for level, scope, label in levels:
            name = f"{kind}_{label}"
            environment = level_settings(arguments, level)
            environment.update({
                "POWER_SCOPE": scope,
                "POWER_ACTIVITY": os.path.abspath(os.path.join(out_dir, f"{kind}.activity")),
                "POWER_RESULT": os.path.abspath(os.path.join(out_dir, "jobs", f"{name}.result")),
            })
            jobs.append({"name": name, "kind": kind, "level": level, "scope": scope, "environment": environment,
                         "tool": arguments.layout_tool, "script": arguments.script,
                         "log": os.path.join(out_dir, "jobs", f"{name}.log"), "timeout": arguments.timeout})
    os.makedirs(os.path.join(out_dir, "jobs"), exist_ok=True)
    for job in jobs:
        if os.path.exists(job["environment"]["POWER_RESULT"]):
            os.remove(job["environment"]["POWER_RESULT"])

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for job, status in pool.map(run_job, jobs):
            result_path = job["environment"]["POWER_RESULT"]
            if status != 0 or not os.path.exists(result_path):
                failures.append(f"{job['name']}: the power run failed (exit {status}), see {job['log']}")
                continue
            try:
                results[job["name"]] = (job, read_result(result_path))
            except (KeyError, ValueError) as error:
                failures.append(f"{job['name']}: unreadable result {result_path} ({error})")
                continue
            print(f"{job['name']}: done")
    if len(results) != len(jobs):
        return finish(arguments, failures, None)

    # Annotation
    for name, (job, result) in sorted(results.items()):
        found, total = result["flops"]
        if total == 0 or found < MIN_FLOP_SHARE * total:
            failures.append(f"{name}: {found} of {total} flops have simulated activity, under {MIN_FLOP_SHARE:.0%}")
        for item, label in (("gates", "clock gates"), ("block_outputs", "block outputs"), ("inputs", "input ports")):
            found, total = result[item]
            if found != total:
                failures.append(f"{name}: {total - found} of {total} {label} have no simulated activity")
        if result["window_ps"] != durations[job["kind"]]:
            failures.append(f"{name}: the power run read a window of {result['window_ps']} ps")
    return finish(arguments, failures, (results, durations))


WINDOWS = {
    "full": "workload run, 1,000 core cycles from 400 cycles after all four streams first hold a beat together",
    "idle": "l1 run, 400 core cycles from 50 cycles after every port is in L1 with its lane clocks stopped",
}


def window_note(path):
    """The window line that the window step keeps at the head of its SAIF."""
    with open(path) as saif:
        for line in saif:
            if line.startswith("// window:"):
                return line[len("// window:"):].strip()
            if not line.startswith("//"):
                break
    return "times not recorded"


def power_table(results, durations):
    lines = []
    header = f"{'run':<6}{'window':<12}{'level':<22}{'internal mW':>12}{'switching mW':>14}{'leakage mW':>12}{'total mW':>10}"
    lines += [header, "-" * len(header)]
    totals = {}
    for kind in ("full", "idle"):
        design = [0.0, 0.0, 0.0]
        for level, label in (("rxb_top", "rxb_top own cells"), ("rxb_port", "rxb_port, all eight")):
            values = [0.0, 0.0, 0.0]
            for job, result in results.values():
                if job["kind"] == kind and job["level"] == level:
                    values = [values[0] + result["internal_w"], values[1] + result["switching_w"],
                              values[2] + result["leakage_w"]]
            design = [design[index] + values[index] for index in range(3)]
            lines.append(f"{kind:<6}{durations[kind] / 1000:>7.1f} ns  {label:<22}{watts(values[0]):>12}"
                         f"{watts(values[1]):>14}{watts(values[2]):>12}{watts(sum(values)):>10}")
        lines.append(f"{kind:<6}{durations[kind] / 1000:>7.1f} ns  {'design':<22}{watts(design[0]):>12}"
                     f"{watts(design[1]):>14}{watts(design[2]):>12}{watts(sum(design)):>10}")
        totals[kind] = sum(design)
    return lines, totals


def annotation_table(results):
    lines = []
    header = f"{'job':<18}{'flops':>14}{'clock gates':>13}{'block outputs':>15}{'inputs':>11}  driver pins by source"
    lines += [header, "-" * len(header)]
    for name, (job, result) in sorted(results.items()):
        pins = sum(int(count) for count in result["output_origins"].values())
        origins = " ".join(f"{origin} {int(count) / pins:.0%}" for origin, count in sorted(result["output_origins"].items()))
        lines.append(f"{name:<18}{'{}/{}'.format(*result['flops']):>14}{'{}/{}'.format(*result['gates']):>13}"
                     f"{'{}/{}'.format(*result['block_outputs']):>15}{'{}/{}'.format(*result['inputs']):>11}  {origins}")
        stopped = result["stopped_clocks"].split()
        if stopped:
            lines.append(f"{'':<18}stopped clocks: {len(stopped)} ({stopped[0]} ...)")
        missing = result["flops_missing"].split()
        if missing:
            lines.append(f"{'':<18}flops without activity: {' '.join(missing[:3])} ...")
        if int(result["renumbered_vectors"]):
            lines.append(f"{'':<18}vectors renumbered from their lowest netlist bit: {result['renumbered_vectors']}")
        if int(result["latches"]):
            lines.append(f"{'':<18}latches without an RTL name (scan lockup), propagated: {result['latches']}")
    return lines


def level_sums(results, kind, level, keys=("internal_w", "switching_w", "leakage_w")):
    values = [0.0] * len(keys)
    for job, result in results.values():
        if job["kind"] == kind and job["level"] == level:
            values = [values[index] + result[key] for index, key in enumerate(keys)]
    return values


def rst_table(rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def paragraph(text):
    return textwrap.fill(text, 100).split("\n") + [""]


def write_rst(arguments, results, durations, failures):
    """The committed report: what was measured, on which layouts, from which runs."""
    srams = {kind: level_sums(results, kind, "rxb_top", ("sram_internal_w", "sram_switching_w", "sram_leakage_w"))
             for kind in ("full", "idle")}
    sram_count = max(result["srams"] for _, result in results.values())
    cells = {}
    for kind in ("full", "idle"):
        top = level_sums(results, kind, "rxb_top")
        ports = level_sums(results, kind, "rxb_port")
        cells[kind] = {"top": top, "ports": ports, "block": [top[index] + ports[index] for index in range(3)]}
    ratio = sum(cells["idle"]["block"]) / sum(cells["full"]["block"])
    parasitics = {job["level"]: result["parasitics"] for job, result in results.values()}

    title = "Idle power"
    lines = [title, "=" * len(title), ""]
    lines += paragraph(f"Generated by ``make {arguments.target}`` (``scripts/idle_power.py`` and "
                       f"``scripts/idle_power.tcl``) at commit {arguments.commit}, on {arguments.top_layout} "
                       f"with {arguments.port_layout}. Do not edit by hand.")
    lines += paragraph("The specification (Power) limits the standard-cell power with every port in L1 "
                       "(lane clocks stopped, core_clk running) to 15% of the sustained full-load figure, "
                       "leakage included. Both figures are taken at the typical corner, with the TT Liberty "
                       "of every flavour and the same extracted parasitics, and with the activity of every "
                       "register and port from the testbench. The partitions' and SRAMs' own power is left "
                       "out of the standard-cell figures and the SRAMs are given apart.")
    lines += rst_table([
        ["Activity", "Testbench run", "Window"],
        ["Full load", arguments.full_name, f"{WINDOWS['full'].split(', ', 1)[1]} ({durations['full'] / 1000:.1f} ns)"],
        ["Idle (L1)", arguments.idle_name, f"{WINDOWS['idle'].split(', ', 1)[1]} ({durations['idle'] / 1000:.1f} ns)"],
    ])
    lines += rst_table([
        ["Level", "Netlist", "Parasitics"],
        ["rxb_top", f"``{arguments.top_netlist}``",
         f"``{os.path.normpath(arguments.top_spef)}``" if arguments.top_spef else parasitics["rxb_top"]],
        ["rxb_port", f"``{arguments.port_netlist}``",
         f"``{os.path.normpath(arguments.port_spef)}``" if arguments.port_spef else parasitics["rxb_port"]],
    ])

    heading = "Standard cells"
    lines += [heading, "-" * len(heading), ""]
    verdict = "within" if ratio <= IDLE_LIMIT and not failures else "over"
    lines += paragraph(f"With all eight ports in L1 the block's standard cells draw "
                       f"{sum(cells['idle']['block']) * 1e3:.2f} mW against {sum(cells['full']['block']) * 1e3:.1f} mW "
                       f"at full load, {ratio:.2%}, {verdict} the limit of {IDLE_LIMIT:.0%}.")
    rows = [["Run", "Level", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)"]]
    for kind, label in (("full", "full load"), ("idle", "idle")):
        for part, name in (("top", "rxb_top's own cells"), ("ports", "rxb_port, 8 x"), ("block", "block")):
            values = cells[kind][part]
            rows.append([label, name] + [watts(value) for value in values] + [watts(sum(values))])
    lines += rst_table(rows)
    lines += paragraph("The eight partitions are each annotated with the activity of their own instance, "
                       "so the partition row is their sum, not eight times one of them.")

    heading = "SRAMs"
    lines += [heading, "-" * len(heading), ""]
    lines += paragraph(f"The power of the {sram_count} SRAMs comes from the kit's model view, which is "
                       "characterized at the typical corner only and gives each clock pin one fixed energy "
                       "per edge, whether or not the macro is enabled, and the macro one fixed leakage. "
                       "These figures are therefore estimates, and the chip should take the SRAM vendor's "
                       "figures where it has them. The SRAM clocks are not gated in L1, so the model charges "
                       "the same clock energy in both runs.")
    rows = [["Run", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)"]]
    for kind, label in (("full", "full load"), ("idle", "idle")):
        rows.append([label] + [watts(value) for value in srams[kind]] + [watts(sum(srams[kind]))])
    lines += rst_table(rows)
    with_srams = {kind: sum(cells[kind]["block"]) + sum(srams[kind]) for kind in ("full", "idle")}
    lines += paragraph(f"With the SRAM estimates added, the block draws {with_srams['idle'] * 1e3:.2f} mW idle "
                       f"and {with_srams['full'] * 1e3:.1f} mW at full load ({with_srams['idle'] / with_srams['full']:.1%}).")

    heading = "Annotation"
    lines += [heading, "-" * len(heading), ""]
    flops = [result["flops"] for _, result in results.values()]
    found = sum(pair[0] for pair in flops)
    total = sum(pair[1] for pair in flops)
    lines += paragraph(f"{found:,} of {total:,} flop annotations over the 18 power runs come from the simulation, "
                       "and so do every clock gate, input port and block output. The rest of the nets take "
                       "activity derived through the cell functions. In the idle run the lane clocks are "
                       "deleted as stopped clocks.")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    if failures:
        lines.append("")
    with open(arguments.rst, "w") as out:
        out.write("\n".join(lines).rstrip("\n") + "\n")


def finish(arguments, failures, measured):
    lines = ["Idle power", "==========", ""]
    lines.append("Standard cells only (internal, switching and leakage), partitions' and SRAMs' own power")
    lines.append("excluded, at the typical corner (TT Liberty of every flavour).")
    lines.append("")
    lines.append(f"full  {arguments.full_load}: {WINDOWS['full']} ({window_note(arguments.full_load)})")
    lines.append(f"idle  {arguments.idle}: {WINDOWS['idle']} ({window_note(arguments.idle)})")
    lines.append("")
    annotated = not failures
    if measured:
        results, durations = measured
        parasitics = {job["level"]: result["parasitics"] for job, result in results.values()}
        lines.append("Parasitics: " + ", ".join(f"{level} {parasitics[level]}" for level in ("rxb_top", "rxb_port")))
        if "placement estimate" in parasitics.values():
            lines.append("Placement estimates have no clock tree: the clock nets from the ports carry no switching power.")
        lines.append("")
        table, totals = power_table(results, durations)
        lines += table
        lines.append("")
        lines.append("Annotation: user is the simulation, propagated is derived from it through the cell")
        lines.append("functions, clock is an ideal clock waveform, unknown is none (zero).")
        lines.append("")
        lines += annotation_table(results)
        lines.append("")
        ratio = totals["idle"] / totals["full"] if totals["full"] > 0 else float("inf")
        if not annotated:
            lines.append("Idle over full load: not judged, the annotation is incomplete")
        else:
            verdict = "PASS" if ratio <= IDLE_LIMIT else "FAIL"
            lines.append(f"Idle over full load: {ratio:.2%} (limit {IDLE_LIMIT:.0%})  {verdict}")
            if ratio > IDLE_LIMIT:
                failures.append(f"idle power is {ratio:.1%} of full load, over {IDLE_LIMIT:.0%}")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append("idle_power: " + ("FAIL" if failures else "PASS"))
    if measured and arguments.rst:
        write_rst(arguments, *measured, failures)
    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as out:
        out.write(text)
    print(text, end="")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    window = commands.add_parser("window", help="activity of a window from two runs of one seed")
    window.add_argument("--start", required=True)
    window.add_argument("--end", required=True)
    window.add_argument("--log", required=True, help="log of the run that ends at the window's end")
    window.add_argument("--out", required=True)

    power = commands.add_parser("report", help="power of both runs and the idle ratio")
    power.add_argument("--full-load", required=True)
    power.add_argument("--idle", required=True)
    power.add_argument("--out", required=True)
    power.add_argument("--report", required=True)
    power.add_argument("--layout-tool", required=True, help="command that runs an OpenROAD Tcl script")
    power.add_argument("--script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "idle_power.tcl"))
    power.add_argument("--jobs", type=int, default=4)
    power.add_argument("--rst", default="", help="committed report, written when both runs were measured")
    power.add_argument("--full-name", default="workload", help="testbench run of the full-load activity")
    power.add_argument("--idle-name", default="l1", help="testbench run of the idle activity")
    power.add_argument("--port-layout", default="the partition")
    power.add_argument("--top-layout", default="the top")
    power.add_argument("--commit", default="unknown")
    power.add_argument("--target", default="idle-power")
    power.add_argument("--timeout", type=int, default=1800)
    for level in ("port", "top"):
        power.add_argument(f"--{level}-netlist", required=True)
        power.add_argument(f"--{level}-spef", default="")
        power.add_argument(f"--{level}-lefs", required=True)
        power.add_argument(f"--{level}-libs", required=True)
        power.add_argument(f"--{level}-sdc", required=True)
        power.add_argument(f"--{level}-rc", required=True)

    arguments = parser.parse_args()
    try:
        if arguments.command == "window":
            make_window(arguments.start, arguments.end, arguments.out, arguments.log)
            return 0
        return report(arguments)
    except (SaifError, FileNotFoundError, subprocess.TimeoutExpired) as error:
        print(f"idle_power: FAIL {error}")
        if arguments.command == "report":
            with open(arguments.report, "w") as out:
                out.write(f"FAIL {error}\nidle_power: FAIL\n")
        return 1


if __name__ == "__main__":
    sys.exit(main())
