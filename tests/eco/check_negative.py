#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_negative.py
# ECO checks must reject broken inputs
# ----------------------------------------------------------------------

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "eco"))

from check_clock_wires import read_def as read_clock_def
from def_reader import read_def

CEILING_FLOP = re.compile(r"^u_config_ring\.chain\\\[(\d+)\\\]\$")


def is_ceiling(name, bits=(188, 189, 190, 191)):
    match = CEILING_FLOP.match(name)
    return bool(match) and int(match[1]) in bits


def arguments():
    parser = argparse.ArgumentParser(description="Feed each ECO check a broken input and require a failure.")
    parser.add_argument("--work", required=True, help="folder for the broken inputs and logs")
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--changes", required=True, help="change list of the layout ECO")
    parser.add_argument("--base-chains", required=True)
    parser.add_argument("--eco-chains", required=True)
    parser.add_argument("--netlist", required=True, help="final netlist of the ECO")
    parser.add_argument("--tree", required=True, help="patched copy")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    return parser.parse_args()


class Runner:
    def __init__(self, work):
        self.work = work
        self.results = []

    def run(self, label, command, expect_pass=False, failing=None, says=None):
        """Runs a check; it must fail (on the named items, saying so), or pass for a control run."""
        log = self.work / f"{label}.log"
        with open(log, "w") as stream:
            status = subprocess.call(command, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT)
        text = log.read_text()
        failed_items = {match[1] for match in re.finditer(r"^FAIL  ([\w]+)", text, re.M)}
        if expect_pass:
            passed = status == 0
            detail = f"exit {status}"
        else:
            passed = status != 0 and (failing is None or failing <= failed_items)
            detail = f"exit {status}, failing items {', '.join(sorted(failed_items)) or 'none'}"
            if says:
                line = re.search(says, text, re.M)
                passed = passed and bool(line)
                detail = f"exit {status}, {line[0].strip()[:100] if line else 'no line ' + repr(says)}"
        kind = "control" if expect_pass else "negative test"
        print(f"{'PASS' if passed else 'FAIL'}  {kind} {label}: {detail}")
        self.results.append(passed)
        return text

    def output(self, label, command):
        """Runs a command for the lines that a later verdict compares, with no verdict of its own."""
        log = self.work / f"{label}.log"
        with open(log, "w") as stream:
            subprocess.call(command, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT)
        return log.read_text()

    def broken(self, label, text):
        print(f"FAIL  negative test {label}: {text}")
        self.results.append(False)


# ======================================================================
# Cell count
# ======================================================================

def cell_cases(options, runner):
    work = runner.work / "cells"
    work.mkdir(parents=True, exist_ok=True)
    lines = Path(options.changes).read_text().splitlines()
    added = sum(1 for line in lines[1:] if line.split("\t")[0] == "added")

    def report(name, figures):
        path = work / f"{name}.json"
        path.write_text(json.dumps({"verdict": "PARTIAL", "figures": figures,
                                    "checks": {"frozen": {"status": "pass"}}}))
        return str(path)

    def check(report_path, changes=options.changes):
        return ["python3", "eco/check_cells.py", "--report", report_path, "--changes", changes]

    full = {"cells_added": added, "cells_moved": 0, "cells_removed": 0, "cells_resized": 0, "nets_rerouted": 10}
    runner.run("cells_within_limit", check(report("within", full)), expect_pass=True)
    runner.run("cells_301", check(report("over", dict(full, cells_moved=301 - added))),
               failing={"added_and_moved"})
    runner.run("cells_moved_missing", check(report("missing", {k: v for k, v in full.items()
                                                                if k != "cells_moved"})), failing={"figures"})
    runner.run("cells_no_report", check(str(work / "absent.json")), failing={"report"})
    runner.run("cells_disagree", check(report("disagree", dict(full, cells_added=added + 1))),
               failing={"added_agree"})
    garbled = work / "garbled.tsv"
    garbled.write_text("\n".join(lines[:2] + ["added\tonly_three\tfields"] + lines[2:]) + "\n")
    runner.run("cells_garbled_list", check(report("within", full), str(garbled)), failing={"change_list"})


# ======================================================================
# Clock leaves
# ======================================================================

def rewrite(source, target, edit_component=None, edit_net=None, add_components=(), add_nets=()):
    """Copy of a DEF with components and net statements edited line by line."""
    section = None
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END COMPONENTS"):
                writer.writelines(add_components)
                section = None
            elif line.startswith("END NETS"):
                writer.writelines(add_nets)
                section = None
            elif section == "components" and edit_component:
                line = edit_component(line)
            elif section == "nets" and edit_net:
                line = edit_net(line)
            writer.write(line)


def leaf_cases(options, runner):
    work = runner.work / "leaves"
    work.mkdir(parents=True, exist_ok=True)

    def check(eco_def):
        return ["python3", "eco/check_leaves.py", "--base", options.base_def, "--eco", str(eco_def),
                "--lef", *options.lef]

    # the ceiling flop chain[190], its leaf net, the leaf's buffer and one base flop on it
    eco = read_def(options.eco_def)
    flops = [name for name in eco.components if is_ceiling(name, [190])]
    leaf = eco.pin_net.get((flops[0], "CLK")) if flops else None
    if leaf is None:
        runner.broken("leaves", f"no ceiling flop chain[190] on a clock net in {options.eco_def}")
        return
    flop = flops[0]
    _, _, x, y, _ = eco.components[flop]
    buffers = [instance for instance, pin in eco.nets[leaf] if pin in ("X", "Y")]
    victims = [instance for instance, pin in eco.nets[leaf]
               if pin == "CLK" and not is_ceiling(instance)]
    if len(buffers) != 1 or not victims:
        runner.broken("leaves", f"{leaf} has {len(buffers)} drivers and {len(victims)} base flops")
        return
    buffer = buffers[0]
    pin = f"( {flop} CLK )"

    # chain[190] on a new clock net behind a new buffer on its old leaf
    eco_def = work / "new_clock_net.def"
    rewrite(options.eco_def, eco_def,
            edit_net=lambda line: line.replace(pin, "( clkbuf_negative A )"),
            add_components=[f"    - clkbuf_negative sky130_fd_sc_hd__clkbuf_4 + PLACED ( {x} {y} ) N ;\n"],
            add_nets=[f"    - clknet_negative ( clkbuf_negative X ) {pin} + USE CLOCK ;\n"])
    runner.run("leaves_new_clock_net", check(eco_def), failing={"leaf_nets", "clock_cells"})

    # the leaf's buffer moved by one site
    buffer_master, _, buffer_x, buffer_y, _ = eco.components[buffer]
    place = f"( {buffer_x} {buffer_y} )"
    eco_def = work / "moved_buffer.def"
    rewrite(options.eco_def, eco_def,
            edit_component=lambda line: line.replace(place, f"( {buffer_x + 460} {buffer_y} )")
            if line.split()[1:2] == [buffer] else line)
    runner.run("leaves_moved_buffer", check(eco_def), failing={"clock_cells"})

    # the same buffer in another size
    other = re.sub(r"_\d+$", "_16" if not buffer_master.endswith("_16") else "_8", buffer_master)
    eco_def = work / "resized_buffer.def"
    rewrite(options.eco_def, eco_def,
            edit_component=lambda line: line.replace(f" {buffer_master} ", f" {other} ")
            if line.split()[1:2] == [buffer] else line)
    runner.run("leaves_resized_buffer", check(eco_def), failing={"clock_cells"})

    # a base flop taken off that leaf
    victim = re.compile(r"\( " + re.escape(victims[0]) + r" CLK \) ?")
    eco_def = work / "lost_sink.def"
    rewrite(options.eco_def, eco_def, edit_net=lambda line: victim.sub("", line))
    runner.run("leaves_lost_sink", check(eco_def), failing={"leaf_loads"})

    for copy in work.glob("*.def"):
        copy.unlink()


# ======================================================================
# Clock wiring
# ======================================================================

def net_statements(path, names):
    """Lines of the named net statements of a DEF."""
    found = {}
    current = None
    section = False
    with open(path) as reader:
        for line in reader:
            if line.startswith("NETS"):
                section = True
            elif line.startswith("END NETS"):
                break
            elif section:
                if current is None and line.strip().startswith("- "):
                    name = line.split()[1]
                    current = name if name in names else ""
                    if current:
                        found[current] = []
                if current:
                    found[current].append(line)
                if current is not None and line.rstrip().endswith(";"):
                    current = None
    return found


def replace_nets(source, target, replacements, cut_at=None):
    """Copy of a DEF with net statements replaced, or left out where the
    replacement is empty; cut_at ends the copy after that many nets."""
    current = None
    section = False
    count = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("NETS"):
                section = True
            elif line.startswith("END NETS"):
                section = False
            elif section and current is None and line.strip().startswith("- "):
                count += 1
                if cut_at is not None and count > cut_at:
                    return
                name = line.split()[1]
                current = name if name in replacements else None
                if current is not None:
                    writer.writelines(replacements[current])
            if current is None:
                writer.write(line)
            elif line.rstrip().endswith(";"):
                current = None


def clock_wire_cases(options, runner):
    work = runner.work / "clock_wires"
    work.mkdir(parents=True, exist_ok=True)

    def check(eco_def):
        return ["python3", "eco/check_clock_wires.py", "--base", options.base_def, "--eco", str(eco_def),
                "--lef", *options.lef]

    # clock nets of both layouts and the leaf that takes the new flops
    base = read_clock_def(options.base_def)
    eco = read_clock_def(options.eco_def)
    clocks = sorted(name for name, net in eco.nets.items() if net.properties.get("USE") == "CLOCK")
    leaves = [name for name in clocks if name in base.nets and any(
        instance not in base.components for instance, _ in set(eco.nets[name].connections)
        - set(base.nets[name].connections))]
    held = [name for name in clocks if name not in leaves and name in base.nets]
    if len(leaves) != 1 or not held:
        runner.broken("clock_wires", f"{len(leaves)} clock nets take new sinks, {len(held)} others")
        return
    leaf = leaves[0]
    base_lines = net_statements(options.base_def, set(held) | {leaf})
    eco_lines = net_statements(options.eco_def, set(held) | {leaf})

    # every clock net but the leaf wired as in the base, whatever the stage did
    eco_def = work / "leaf_only.def"
    replace_nets(options.eco_def, eco_def, {name: base_lines[name] for name in held})
    runner.run("clock_wires_leaf_only", check(eco_def), expect_pass=True)

    # one segment of a held clock net behind a cell moved by a site
    segment = re.compile(r"^(\s*NEW met\d+ \( )(\d+)( \d+ \) \( \* \d+ \))\s*$")
    victim = next((name for name in held if all(instance != "PIN" for instance, _ in eco.nets[name].connections)
                   and any(segment.match(line) for line in eco_lines[name])), None)
    if victim is None:
        runner.broken("clock_wires_moved_segment", "no vertical segment on any held clock net")
        return
    lines = list(eco_lines[victim])
    index = next(index for index, line in enumerate(lines) if segment.match(line))
    match = segment.match(lines[index])
    lines[index] = f"{match[1]}{int(match[2]) + 460}{match[3]}\n"
    eco_def = work / "moved_segment.def"
    replace_nets(options.eco_def, eco_def, {victim: lines})
    runner.run("clock_wires_moved_segment", check(eco_def), failing={"clock_wiring"})

    # a wire of a rule net drawn at the layer's default width
    ruled = next((name for name in held if "NONDEFAULTRULE" in eco_lines[name][0]
                  and any(line.lstrip().startswith("NEW met") and "TAPER" not in line
                          for line in eco_lines[name])), None)
    if ruled is None:
        runner.broken("clock_wires_taper", "no held clock net with a non-default rule")
        return
    lines = list(eco_lines[ruled])
    index = next(index for index, line in enumerate(lines)
                 if line.lstrip().startswith("NEW met") and "TAPER" not in line)
    lines[index] = re.sub(r"NEW (met\d+) ", r"NEW \1 TAPER ", lines[index], count=1)
    eco_def = work / "taper.def"
    replace_nets(options.eco_def, eco_def, {ruled: lines})
    runner.run("clock_wires_taper", check(eco_def), failing={"clock_wiring"})

    # the same net without its rule
    lines = [re.sub(r" \+ NONDEFAULTRULE \S+", "", eco_lines[ruled][0])] + eco_lines[ruled][1:]
    eco_def = work / "no_rule.def"
    replace_nets(options.eco_def, eco_def, {ruled: lines})
    runner.run("clock_wires_no_rule", check(eco_def), failing={"clock_wiring"})

    # the leaf with its base wiring, which leaves the new flops unwired
    eco_def = work / "leaf_unwired.def"
    wiring = ("+ ROUTED", "NEW")
    header = [line for line in eco_lines[leaf] if not line.lstrip().startswith(wiring)]
    routing = [line for line in base_lines[leaf] if line.lstrip().startswith(wiring)]
    replace_nets(options.eco_def, eco_def, {leaf: header + routing})
    runner.run("clock_wires_leaf_unwired", check(eco_def), failing={"ring_leaf"})

    # a held clock net left out, and one added behind a new buffer
    eco_def = work / "lost_net.def"
    replace_nets(options.eco_def, eco_def, {victim: []})
    runner.run("clock_wires_lost_net", check(eco_def), failing={"clock_nets"})

    flop = next(instance for instance, pin in eco.nets[leaf].connections if instance not in base.components)
    _, x, y, _ = eco.components[flop]
    pin = f"( {flop} CLK )"
    eco_def = work / "new_net.def"
    rewrite(options.eco_def, eco_def,
            edit_net=lambda line: line.replace(pin, "( clkbuf_negative A )"),
            add_components=[f"    - clkbuf_negative sky130_fd_sc_hd__clkbuf_4 + PLACED ( {x} {y} ) N ;\n"],
            add_nets=[f"    - clknet_negative ( clkbuf_negative X ) {pin} + USE CLOCK ;\n"])
    runner.run("clock_wires_new_net", check(eco_def), failing={"clock_nets"})

    # a DEF cut off in its nets, and no DEF at all
    eco_def = work / "cut.def"
    replace_nets(options.eco_def, eco_def, {}, cut_at=len(eco.nets) // 2)
    runner.run("clock_wires_cut_def", check(eco_def), failing={"read"})
    runner.run("clock_wires_no_def", check(work / "absent.def"), failing={"read"})

    for copy in work.glob("*.def"):
        copy.unlink()


# ======================================================================
# Chain record, scan shift and the ceiling run
# ======================================================================

def write_record(rows, path):
    """Rows as {chain: [fields]}, with positions numbered again."""
    lines = ["chain\tposition\tclock\tscan_in\tscan_out\tinstance"]
    for chain in sorted(rows):
        for position, fields in enumerate(rows[chain]):
            lines.append("\t".join([fields[0], str(position)] + fields[2:]))
    path.write_text("\n".join(lines) + "\n")


def chain_cases(options, runner):
    work = runner.work / "chains"
    work.mkdir(parents=True, exist_ok=True)
    rows = {}
    for line in Path(options.eco_chains).read_text().splitlines()[1:]:
        fields = line.split("\t")
        rows.setdefault(int(fields[0]), []).append(fields)
    ring = max(rows)
    ceiling = [index for index, fields in enumerate(rows[ring]) if is_ceiling(fields[5])]
    if len(ceiling) != 4:
        runner.broken("chains", f"{len(ceiling)} ceiling flops in chain {ring} of {options.eco_chains}")
        return

    def check(record):
        return ["python3", "eco/check_chains.py", "--base", options.base_chains, "--eco", str(record)]

    def variant(name, edit):
        copy = {chain: [list(fields) for fields in members] for chain, members in rows.items()}
        edit(copy)
        path = work / f"{name}.tsv"
        write_record(copy, path)
        return path

    def swap(members, first, second):
        members[first][5], members[second][5] = members[second][5], members[first][5]

    runner.run("chains_base_order", check(variant("base_order", lambda copy: swap(copy[ring], 10, 11))),
               failing={"ring_chain"})
    runner.run("chains_ceiling_missing", check(variant("missing", lambda copy: copy[ring].pop(ceiling[2]))),
               failing={"ring_chain"})
    runner.run("chains_other_chain", check(variant("other", lambda copy: swap(copy[1], 20, 21))),
               failing={"other_chains"})

    # ceiling flops in the wrong order: the record still holds the base's
    # order, so only the shift through the netlist finds it
    wrong = variant("ceiling_order", lambda copy: swap(copy[ring], ceiling[1], ceiling[2]))
    shift = ["python3", "scripts/scan_shift.py", "--netlist", options.netlist, "--simulator", options.simulator,
             "--models", *options.models]
    good = runner.output("scan_shift_record", shift + ["--chains", options.eco_chains, "--out", str(work / "good")])
    bad = runner.output("scan_shift_ceiling_order", shift + ["--chains", str(wrong), "--out", str(work / "bad")])
    chain_line = re.compile(rf"^(PASS|FAIL)  chain {ring} ", re.M)
    before, after = chain_line.search(good), chain_line.search(bad)
    passed = bool(before and after) and before[1] == "PASS" and after[1] == "FAIL"
    print(f"{'PASS' if passed else 'FAIL'}  negative test scan_shift_chain_{ring}: chain {ring} "
          f"{before and before[1]} with the record, {after and after[1]} with the ceiling flops swapped")
    runner.results.append(passed)


def ceiling_cases(options, runner):
    work = runner.work / "ceiling"
    work.mkdir(parents=True, exist_ok=True)
    text = Path(options.netlist).read_text()
    tied, count = re.subn(r"(eco_ceiling_far_buffer3 \(\.A\()[^)]*\)", r"\g<1>1'b1)", text)
    if count != 1:
        runner.broken("ceiling_tied_bit", f"no far buffer of ceiling bit 3 in {options.netlist}")
        return
    netlist = work / "tied.v"
    netlist.write_text(tied)
    runner.run("ceiling_tied_bit", ["python3", "eco/ceiling_gates.py", "--netlist", str(netlist),
                                    "--tree", options.tree, "--simulator", options.simulator,
                                    "--out", str(work / "run"), "--models", *options.models],
               says=r"^BENCH FAIL")

    # the same netlist against the patched RTL
    runner.run("equivalence_tied_bit", ["make", "--no-print-directory", "eco-equivalence",
                                        f"ECO_NETLIST={netlist}", f"ECO_EQUIV_DIR={work / 'equivalence'}"],
               says=r"Verdict: (?!EQUIVALENT).*")


def main():
    options = arguments()
    work = Path(options.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    runner = Runner(work)
    for cases in (cell_cases, leaf_cases, clock_wire_cases, chain_cases, ceiling_cases):
        try:
            cases(options, runner)
        except (OSError, ValueError, IndexError) as error:
            runner.broken(cases.__name__, str(error))
    passed = sum(runner.results)
    print(f"{passed} passed, {len(runner.results) - passed} failed")
    return 0 if passed == len(runner.results) else 1


if __name__ == "__main__":
    sys.exit(main())
