#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_sdc.py
# Stand-alone hand-off constraints, written and checked
# ----------------------------------------------------------------------

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from handoff_manifest import source_state  # noqa: E402

# ======================================================================
# SDC language
# ======================================================================

# Commands of SDC 2.1 that a stand-alone file may hold. Tcl's own set,
# expr, source and the like are left out, so every value is resolved.
COMMANDS = {
    "current_design", "set_hierarchy_separator", "set_units",
    "create_clock", "create_generated_clock", "group_path", "set_clock_gating_check", "set_clock_groups",
    "set_clock_latency", "set_clock_sense", "set_clock_transition", "set_clock_uncertainty",
    "set_data_check", "set_disable_timing", "set_false_path", "set_ideal_latency", "set_ideal_network",
    "set_ideal_transition", "set_input_delay", "set_max_delay", "set_max_time_borrow", "set_min_delay",
    "set_min_pulse_width", "set_multicycle_path", "set_output_delay", "set_propagated_clock", "set_sense",
    "set_case_analysis", "set_drive", "set_driving_cell", "set_fanout_load", "set_input_transition",
    "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_area", "set_max_capacitance",
    "set_max_fanout", "set_max_transition", "set_min_capacitance", "set_operating_conditions",
    "set_port_fanout_number", "set_resistance", "set_timing_derate", "set_wire_load_min_block_size",
    "set_wire_load_mode", "set_wire_load_model", "set_wire_load_selection_group",
}

# Object queries that may stand inside brackets.
QUERIES = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "current_design", "get_cells", "get_clocks",
    "get_lib_cells", "get_lib_pins", "get_libs", "get_nets", "get_pins", "get_ports", "list",
}

REFERENCE = re.compile(r"-clock \[get_clocks \{([^}]+)\}\].*?-reference_pin \[get_pins \{([^}]+)\}\]")
LIBRARY_OPTION = re.compile(r" -library \S+")
MODE_NAMES = {"func": "functional", "func_82p5mhz": "82.5 MHz functional", "func_90mhz": "90 MHz functional", "shift": "scan shift"}


def statements(text):
    """Every command of an SDC text as (first line, lines), with its continuation lines."""
    lines = []
    first = 0
    for number, line in enumerate(text.splitlines(), 1):
        if not lines:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            first = number
        lines.append(line)
        if not line.endswith("\\"):
            yield first, lines
            lines = []
    if lines:
        yield first, lines


def joined(lines):
    return " ".join(line[:-1] if line.endswith("\\") else line for line in lines)


def problems(command):
    """What keeps one command from standing alone."""
    found = []
    first = command.split(None, 1)[0]
    if first == "source":
        found.append("sources another file")
    elif first not in COMMANDS:
        found.append(f"{first} is not an SDC command")

    depth = 0
    index = 0
    while index < len(command):
        char = command[index]
        if char == "\\":
            index += 2
            continue
        if depth:
            depth += {"{": 1, "}": -1}.get(char, 0)
        elif char == "{":
            depth = 1
        elif char == "$":
            found.append("reads a variable")
        elif char == ";":
            found.append("holds a second command")
        elif char == "[":
            word = re.match(r"\[\s*([^\s\[\]{}]*)", command[index:]).group(1)
            if word == "source":
                found.append("sources another file")
            elif word not in QUERIES:
                found.append(f"[{word} is not an object query")
        index += 1
    if depth:
        found.append("leaves a brace open")
    return found


def lint(path):
    """The problems of a file as (line, text); empty when it stands alone."""
    text = Path(path).read_text()
    found = []
    count = 0
    for first, lines in statements(text):
        count += 1
        if lines[-1].endswith("\\"):
            found.append((first, "ends in a continuation"))
        for problem in problems(joined(lines)):
            found.append((first, problem))
    if count == 0:
        found.append((0, "holds no command"))
    return count, found


# ======================================================================
# Writing
# ======================================================================

def read_arrivals(path):
    """{clock: {"pin": name, corner: (mean, early, late)}} from the writing session."""
    table = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        for line in stream:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            clock = table.setdefault(row["clock"], {"pin": row["reference_pin"]})
            if clock["pin"] != row["reference_pin"]:
                raise ValueError(f"{path}: {row['clock']} has two reference pins")
            clock[row["corner"]] = tuple(float(row[key]) for key in ("mean_ns", "early_ns", "late_ns"))
    return table


def header_lines(name, mode, revision, arrivals, commit, tree):
    lines = [
        "# " + "-" * 70,
        f"# {name}",
        f"# Stand-alone {MODE_NAMES.get(mode, mode)} mode constraints of the final layout",
        "# " + "-" * 70,
        "",
        f"# Revision {revision}, commit {commit}, tree {tree}.",
        "",
        "# Port budgets count from the mean arrival of each clock at its",
        "# registers, midway between early and late arrival and taken over every",
        "# register that the clock tree reaches, SRAMs and clock gates left out.",
        "# Each budgeted port delay therefore names a reference pin, the register",
        "# clock pin nearest that mean at all three corners, and the timer adds",
        "# the clock arrival at that pin to the budget. The latency is not written",
        "# as a number, so a session must read this revision's parasitics to get",
        "# the arrivals below. A port slack differs from timing against the mean",
        "# itself by about the pin's offset.",
        "#",
    ]
    corners = [corner for corner in next(iter(arrivals.values())) if corner != "pin"]
    lines.append(f"# {'Clock':<10}{'Corner':<15}{'Mean ns':>10}{'Early ns':>10}{'Late ns':>10}{'Offset ps':>11}")
    for clock, values in sorted(arrivals.items()):
        for corner in corners:
            mean, early, late = values[corner]
            offset = ((early + late) / 2 - mean) * 1000
            lines.append(f"# {clock:<10}{corner:<15}{mean:>10.4f}{early:>10.4f}{late:>10.4f}{offset:>11.1f}")
    lines.append("#")
    for clock, values in sorted(arrivals.items()):
        lines.append(f"# {clock:<10}{values['pin']}")
    lines.append("")
    return lines


def write(options):
    raw = Path(options.raw).read_text()
    arrivals = read_arrivals(options.arrivals)

    # The raw file names the library of the port driver, which exists at
    # one corner only, and repeats the SRAM derates once for every corner.
    body = []
    seen = set()
    for first, lines in statements(raw):
        lines = [LIBRARY_OPTION.sub("", line) if line.startswith("set_driving_cell") else line for line in lines]
        command = joined(lines)
        if command in seen:
            continue
        seen.add(command)
        for clock, pin in REFERENCE.findall(command):
            if clock not in arrivals or arrivals[clock]["pin"] != pin:
                print(f"write: line {first} references {clock} at {pin}, which the arrival table does not hold")
                return 1
        body.extend(lines)

    commit, tree = source_state()
    out = Path(options.out)
    text = "\n".join(header_lines(out.name, options.mode, options.revision, arrivals, commit, tree) + body) + "\n"
    out.write_text(text)
    print(f"Wrote {out}: {len(seen)} commands")
    return 0


# ======================================================================
# Timing sessions
# ======================================================================

# Worst setup and hold slack of the paths from every input and to every
# output, in the session's time unit; none where no path is timed.
PORT_SLACKS = r"""
proc report_port {out name args} {
  foreach {side delay} {setup max hold min} {
    set worst none
    foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args] {
      set slack [get_property $end slack]
      if {$worst eq "none" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst ne "none"} {
      set worst [format %.6f $worst]
    }
    puts $out "slack\t$name\t$side\t$worst"
  }
}

proc report_ports {out} {
  foreach port [all_inputs] {
    report_port $out [get_full_name $port] -from $port
  }
  foreach port [all_outputs] {
    report_port $out [get_full_name $port] -to $port
  }
}
"""

ARRIVAL = r"""
proc report_pin {out clock role pin} {
  with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at $pin"
  }
  puts $out "pin\t$clock\t$role\t$pin\t$early\t$late"
}
"""


def tcl_list(items):
    return " ".join("{" + str(item) + "}" for item in items)


def run_session(program, script_text, log, timeout):
    """Runs one script in a fresh timing session; returns the exit status, or None on a time-out."""
    log = Path(log)
    script = log.with_suffix(".tcl")
    script.write_text(script_text)
    command = [program, "-no_init", "-no_splash", "-exit", str(script)]
    with open(log, "w") as stream:
        try:
            return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None


def reference(options):
    """Port slacks of the original constraints, read as sign-off reads them."""
    out = Path(options.out)
    written = dict(REFERENCE.findall(Path(options.written).read_text()))
    script = f"""
foreach lef [list {tcl_list(options.lef)}] {{
  read_lef $lef
}}
foreach lib [list {tcl_list([options.lib] + options.macro_lib)}] {{
  read_liberty $lib
}}
read_def {{{options.def_file}}}
read_spef {{{options.spef}}}

set ::clock_tree_built 1
read_sdc {{{options.original}}}
{PORT_SLACKS}
{ARRIVAL}
set out [open {{{out}.partial}} w]
foreach clock [all_clocks] {{
  set name [get_name $clock]
  puts $out "clock\\t$name\\tmean\\t[format %.6f [mean_clock_arrival $name]]"
  set words [at_mean_arrival $name]
  if {{[llength $words] == 4}} {{
    report_pin $out $name original [get_full_name [lindex $words 3]]
  }}
}}
foreach {{name pin}} [list {tcl_list(item for pair in written.items() for item in pair)}] {{
  report_pin $out $name written $pin
}}
report_ports $out
close $out
file rename -force {{{out}.partial}} {{{out}}}
"""
    started = time.time()
    status = run_session(options.openroad, script, out.with_suffix(".log"), options.timeout)
    if status != 0 or not out.is_file():
        print(f"reference: the session ended with status {status}, see {out.with_suffix('.log')}")
        return 1
    print(f"Reference {out}: {time.time() - started:.0f} s")
    return 0


def candidate(options, corner, library, spef, folder):
    """Reads the written file into a fresh session of the open timer; returns (read problems, slack file)."""
    slacks = folder / f"{corner}.tsv"
    log = folder / f"{corner}.log"
    script = f"""
foreach lib [list {tcl_list([library] + options.macro_lib)}] {{
  read_liberty $lib
}}
read_verilog {{{options.netlist}}}
link_design {options.top}
read_spef {{{spef}}}

puts "== read_sdc"
if {{[catch {{read_sdc {{{options.sdc}}}}} message]}} {{
  puts "Error: $message"
  exit 1
}}
puts "== read"
{PORT_SLACKS}
set out [open {{{slacks}}} w]
report_ports $out
close $out
"""
    slacks.unlink(missing_ok=True)
    status = run_session(options.sta, script, log, options.timeout)
    text = log.read_text(errors="replace") if log.is_file() else ""
    found = []
    if status is None:
        found.append(f"timed out after {options.timeout} s")
    elif status != 0:
        found.append(f"exit status {status}")
    if "== read\n" not in text:
        found.append("did not finish reading")
    reading = text.split("== read_sdc\n", 1)[-1].split("== read\n", 1)[0]
    for line in reading.splitlines():
        if re.match(r"\s*(\[?(Warning|Error|ERROR|WARNING))", line):
            found.append(line.strip())
    if not slacks.is_file():
        found.append("wrote no slacks")
    return found, slacks


def read_slacks(path):
    """({(port, side): slack or None}, {clock: mean}, {(clock, role): (pin, early, late)})."""
    slacks, means, pins = {}, {}, {}
    for line in Path(path).read_text().splitlines():
        kind, *fields = line.split("\t")
        if kind == "slack":
            port, side, value = fields
            slacks[port, side] = None if value == "none" else float(value)
        elif kind == "clock":
            means[fields[0]] = float(fields[2])
        elif kind == "pin":
            clock, role, pin, early, late = fields
            pins[clock, role] = (pin, float(early), float(late))
    return slacks, means, pins


def allowed_difference(pins):
    """The written file fixes one reference pin for all corners, where the
    original constraints take the nearest pin at each corner on its own, so
    slacks may differ by the gap between the two pins' arrivals."""
    gap = 0.0
    for (clock, role), (pin, early, late) in pins.items():
        if role != "written":
            continue
        if (clock, "original") not in pins:
            raise ValueError(f"the reference session has no pin of {clock}")
        _, original_early, original_late = pins[clock, "original"]
        gap = max(gap, abs(early - original_early), abs(late - original_late))
    return gap + 0.0005


def shown(value):
    if value is None:
        return "none"
    return f"{value:.6f}" if isinstance(value, float) else value


def compare(reference_file, candidate_file, corner, table):
    original, means, pins = read_slacks(reference_file)
    written, _, _ = read_slacks(candidate_file)
    allowed = allowed_difference(pins)
    found = []
    worst = 0.0
    for key in sorted(set(original) | set(written)):
        before = original.get(key, "absent")
        after = written.get(key, "absent")
        if not isinstance(before, float) or not isinstance(after, float):
            table.append([corner, *key, shown(before), shown(after), ""])
            if before != after:
                found.append(f"{key[0]} {key[1]}: {shown(before)} with the original constraints, "
                             f"{shown(after)} with the written")
            continue
        difference = after - before
        worst = max(worst, abs(difference))
        table.append([corner, *key, shown(before), shown(after), f"{difference * 1000:+.2f}"])
        if abs(difference) > allowed:
            found.append(f"{key[0]} {key[1]}: {shown(before)} with the original constraints, "
                         f"{shown(after)} with the written")
    ports = len({port for port, _ in original})
    summary = (f"{ports} ports, worst difference {worst * 1000:.2f} ps, allowed {allowed * 1000:.2f} ps; "
               + ", ".join(f"mean {clock} {mean:.4f} ns" for clock, mean in sorted(means.items())))
    return found, summary


def check(options):
    folder = Path(options.out)
    folder.mkdir(parents=True, exist_ok=True)
    verdicts = []

    count, found = lint(options.sdc)
    detail = "; ".join(f"line {line}: {text}" for line, text in found[:5])
    verdicts.append((not found, f"stand-alone: {count} commands" + (f", {detail}" if found else ", only SDC")))

    table = [["corner", "port", "side", "original_ns", "written_ns", "difference_ps"]]
    if not found:
        for corner, library, spef in options.corner:
            read_found, slacks = candidate(options, corner, library, spef, folder)
            verdicts.append((not read_found, f"read {corner}: " + ("; ".join(read_found[:5]) or "clean")))
            if read_found:
                continue
            reference_file = Path(options.reference) / f"{corner}.tsv"
            if not reference_file.is_file():
                verdicts.append((False, f"slacks {corner}: no reference {reference_file}"))
                continue
            slack_found, summary = compare(reference_file, slacks, corner, table)
            detail = "; ".join(slack_found[:3])
            verdicts.append((not slack_found, f"slacks {corner}: {summary}" + (f"; {detail}" if detail else "")))

    with open(folder / "port_slacks.tsv", "w") as stream:
        for row in table:
            stream.write("\t".join(row) + "\n")

    for passed, text in verdicts:
        print(f"{'PASS' if passed else 'FAIL'}  {text}")
    passed = sum(1 for verdict, _ in verdicts if verdict)
    print(f"{passed} passed, {len(verdicts) - passed} failed")
    return 0 if passed == len(verdicts) else 1


# ======================================================================
# Command line
# ======================================================================

def arguments():
    parser = argparse.ArgumentParser(description="Write and check the stand-alone constraints of one mode.")
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("write", help="post-process the written constraints and add their header")
    step.add_argument("--raw", required=True, help="constraints as the timer wrote them")
    step.add_argument("--arrivals", required=True, help="mean and reference pin arrivals of each clock")
    step.add_argument("--mode", required=True)
    step.add_argument("--revision", required=True)
    step.add_argument("--out", required=True)

    step = steps.add_parser("reference", help="port slacks of the original constraints at one corner")
    step.add_argument("--def", dest="def_file", required=True, help="final layout")
    step.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    step.add_argument("--lib", required=True, help="cell library of the corner")
    step.add_argument("--macro-lib", nargs="*", default=[], help="macro libraries")
    step.add_argument("--spef", required=True, help="parasitics of the corner")
    step.add_argument("--original", required=True, help="the mode's constraints as committed")
    step.add_argument("--written", required=True, help="the stand-alone constraints, for their reference pins")
    step.add_argument("--out", required=True, help="slack table")
    step.add_argument("--openroad", default="openroad")
    step.add_argument("--timeout", type=int, default=900, help="seconds")

    step = steps.add_parser("check", help="lint, read and time the written constraints")
    step.add_argument("--sdc", required=True, help="stand-alone constraints")
    step.add_argument("--netlist", required=True, help="hand-off netlist without power pins")
    step.add_argument("--top", default="sova")
    step.add_argument("--corner", nargs=3, action="append", default=[], metavar=("NAME", "LIB", "SPEF"),
                      help="a corner, its cell library and its parasitics")
    step.add_argument("--macro-lib", nargs="*", default=[], help="macro libraries")
    step.add_argument("--reference", required=True, help="folder of the reference slack tables, CORNER.tsv")
    step.add_argument("--out", required=True, help="folder for the session logs and the slack table")
    step.add_argument("--sta", default="sta")
    step.add_argument("--timeout", type=int, default=900, help="seconds")
    return parser.parse_args()


def main():
    options = arguments()
    try:
        return {"write": write, "reference": reference, "check": check}[options.step](options)
    except (OSError, ValueError, subprocess.SubprocessError) as error:
        print(f"{options.step}: {error}")
        if options.step == "check":
            print("0 passed, 1 failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
