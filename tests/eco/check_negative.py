#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_negative.py
# ECO checks must reject broken inputs
# ----------------------------------------------------------------------

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "eco"))

from change_list import read_changes
from check_clock_wires import read_def as read_clock_def
from check_spares import read_spares, scope_of
from def_reader import plain, read_def, read_lef_pins, read_wiring

HEAD = "u_config_ring.chain[187]$"
SEGMENT = re.compile(r"^(\s*NEW met\d+ \( )(\d+)( \d+ \) \( \* \d+ \))\s*$")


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
# Broken copies
# ======================================================================

def rewrite(source, target, edit=None, add_components=(), add_nets=()):
    """Copy of a DEF with lines edited by section, as edit(section, line),
    and components and nets added at the end of their sections."""
    section = None
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            keyword = line.split(None, 1)[0] if line.strip() else ""
            if keyword in ("COMPONENTS", "SPECIALNETS", "NETS"):
                section = keyword
            elif line.startswith("END COMPONENTS"):
                writer.writelines(add_components)
                section = None
            elif line.startswith("END NETS"):
                writer.writelines(add_nets)
                section = None
            elif line.startswith("END SPECIALNETS"):
                section = None
            elif section and edit:
                line = edit(section, line)
            writer.write(line)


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


def first_net(path, wanted):
    """Name and lines of the first net statement for which wanted(name, lines) holds."""
    lines = []
    section = False
    with open(path) as reader:
        for line in reader:
            if line.startswith("NETS"):
                section = True
            elif line.startswith("END NETS"):
                break
            elif section:
                lines.append(line)
                if line.rstrip().endswith(";"):
                    if wanted(lines[0].split()[1], lines):
                        return lines[0].split()[1], lines
                    lines = []
    return None, None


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


def change_copy(source, target, drop=(), add=(), rename=None):
    """Copy of a change list without the rows for which drop(fields) holds,
    with rows added as field lists, and with each spare's own count
    notes raised by the spares that add marks as used."""
    lines = Path(source).read_text().splitlines()
    raised = {}
    for fields in add:
        if fields[0] == "used":
            for scope in ("all", scope_of(fields[1])):
                raised[(scope, fields[2])] = raised.get((scope, fields[2]), 0) + 1
    out = [lines[0]]
    for line in lines[1:]:
        fields = line.split("\t")
        if any(rule(fields) for rule in drop):
            continue
        if fields[0].startswith("spares_") and (fields[0][7:], fields[2]) in raised:
            taken, total = re.match(r"(\d+) used of (\d+)", fields[5]).groups()
            fields[5] = f"{int(taken) + raised[(fields[0][7:], fields[2])]} used of {total}"
        if rename:
            fields = rename(fields)
        out.append("\t".join(fields))
    out += ["\t".join(fields) for fields in add]
    Path(target).write_text("\n".join(out) + "\n")
    return str(target)


def ceiling_flop(changes, design, bit):
    """DEF name in the ECO of the ceiling flop of a ring bit, after its rename."""
    wanted = changes.eco_name(changes.ceiling.get(bit))
    return next((name for name in design.components if plain(name) == wanted), None)


def clean(work):
    for copy in list(work.glob("*.def")) + list(work.glob("*.tsv")):
        copy.unlink()


# ======================================================================
# Spares
# ======================================================================

def spare_cases(options, runner):
    work = runner.work / "spares"
    work.mkdir(parents=True, exist_ok=True)
    changes = read_changes(options.changes)
    base = read_spares(options.base_def)
    pins = read_lef_pins(options.lef)
    free = [name for name in sorted(base.masters) if name not in changes.used]

    def check(eco_def=options.eco_def, change_list=options.changes):
        return ["python3", "eco/check_spares.py", "--base", options.base_def, "--eco", str(eco_def),
                "--changes", str(change_list)]

    runner.run("spares_as_built", check(), expect_pass=True)

    # The fewest further spares of one master that leave less than half of
    # it in the reliability groups, or over the block for a master that no
    # reliability group holds. Each is used by a new net on its output.
    def totals(scope, master):
        names = [name for name in base.masters if base.masters[name] == master
                 and (scope == "all" or scope_of(name) == scope)]
        return len(names), sum(1 for name in names if name in changes.used)

    def overdraw(scope):
        best = None
        for master in sorted(set(base.masters.values())):
            in_groups = totals("reliability", master)[0]
            if (scope == "all") == bool(in_groups):
                continue
            total, taken = totals(scope, master)
            extra = (2 * (total - taken) - total) // 2 + 1
            block_total, block_taken = totals("all", master)
            if scope == "reliability" and 2 * (block_total - block_taken - extra) < block_total:
                continue
            candidates = [name for name in free if base.masters[name] == master
                          and (scope == "all" or scope_of(name) == scope)]
            if len(candidates) >= extra and (best is None or extra < len(best)):
                best = candidates[:extra]
        return best

    for scope, item in (("all", "half_block"), ("reliability", "half_reliability")):
        taken = overdraw(scope)
        if not taken:
            runner.broken(f"spares_{item}", f"no master can be drawn below half ({scope})")
            continue
        master = base.masters[taken[0]]
        output = sorted(pin for pin, direction in pins[master].items() if direction == "OUTPUT")[0]
        eco_def = work / f"{item}.def"
        rewrite(options.eco_def, eco_def, add_nets=[f"    - negative_used_{index} ( {name} {output} ) + USE SIGNAL ;\n"
                                                    for index, name in enumerate(taken)])
        listed = change_copy(options.changes, work / f"{item}.tsv",
                             add=[["used", name, master, "0.000", "0.000", "negative test"] for name in taken])
        runner.run(f"spares_{item}_{master.split('__')[-1]}_{len(taken)}_more", check(eco_def, listed),
                   failing={item})
    clean(work)

    # the change list against the layouts
    dropped = next(name for name in sorted(changes.used) if name not in changes.ceiling.values())
    runner.run("spares_unlisted", check(change_list=change_copy(
        options.changes, work / "unlisted.tsv", drop=[lambda fields: fields[:2] == ["used", dropped]])),
        failing={"change_list"})
    runner.run("spares_listed_unused", check(change_list=change_copy(
        options.changes, work / "listed.tsv",
        add=[["used", free[0], base.masters[free[0]], "0.000", "0.000", "negative test"]])),
        failing={"change_list"})
    runner.run("spares_count_note", check(change_list=change_copy(
        options.changes, work / "count.tsv",
        rename=lambda fields: fields[:5] + [re.sub(r"^\d+", lambda m: str(int(m[0]) + 1), fields[5])]
        if fields[0] == "spares_all" and fields[2] == base.masters[dropped] else fields)),
        failing={"change_list"})
    garbled = work / "garbled.tsv"
    lines = Path(options.changes).read_text().splitlines()
    garbled.write_text("\n".join(lines[:2] + ["used\tonly_three\tfields"] + lines[2:]) + "\n")
    runner.run("spares_garbled_list", check(change_list=garbled), failing={"read"})

    # a spare in one layout only, and a missing layout
    eco_def = work / "extra_spare.def"
    rewrite(options.eco_def, eco_def, add_components=[
        f"    - spare_reliability0_99 {base.masters[free[0]]} + PLACED ( 0 0 ) N ;\n"])
    runner.run("spares_only_in_eco", check(eco_def), failing={"spares"})
    eco_def = work / "lost_spare.def"
    rewrite(options.eco_def, eco_def,
            edit=lambda section, line: "" if section == "COMPONENTS" and line.split()[1:2] == [free[0]] else line)
    runner.run("spares_only_in_base", check(eco_def), failing={"spares"})
    runner.run("spares_no_def", check(work / "absent.def"), failing={"read"})
    clean(work)


# ======================================================================
# Renamed spares
# ======================================================================

def rename_cases(options, runner):
    work = runner.work / "renamed"
    work.mkdir(parents=True, exist_ok=True)
    changes = read_changes(options.changes)
    base = read_spares(options.base_def)
    spare, other = changes.ceiling.get(191), changes.ceiling.get(190)
    name = changes.eco_name(spare)
    free = [item for item in sorted(base.masters) if item not in changes.used
            and base.masters[item] == base.masters.get(spare)]
    if name == spare or changes.eco_name(other) == other or not free:
        runner.broken("renamed", f"ceiling flops chain[191] {spare} and chain[190] {other} not both renamed, "
                                 f"{len(free)} free spares of their master")
        return

    def spares(eco_def=options.eco_def, change_list=options.changes):
        return ["python3", "eco/check_spares.py", "--base", options.base_def, "--eco", str(eco_def),
                "--changes", str(change_list)]

    def leaves(change_list):
        return ["python3", "eco/check_leaves.py", "--base", options.base_def, "--eco", options.eco_def,
                "--lef", *options.lef, "--changes", str(change_list)]

    def clock_wires(change_list):
        return ["python3", "eco/check_clock_wires.py", "--base", options.base_def, "--eco", options.eco_def,
                "--lef", *options.lef, "--changes", str(change_list)]

    def chains(change_list):
        return ["python3", "eco/check_chains.py", "--base", options.base_chains, "--eco", options.eco_chains,
                "--changes", str(change_list)]

    def renamed_from(source, note):
        def edited(fields):
            return fields[:5] + [note] if fields[0] == "renamed" and fields[5] == f"spare {source}" else fields
        return edited

    # the rename of chain[191] from a free spare of its master, or with a
    # note that cannot be read
    listed = change_copy(options.changes, work / "unused.tsv", rename=renamed_from(spare, f"spare {free[0]}"))
    runner.run("renamed_unused_spare", spares(change_list=listed), failing={"read"},
               says=r"^eco spares: \S+\.tsv:\d+: .* which is not a used spare$")
    listed = change_copy(options.changes, work / "bad_note.tsv", rename=renamed_from(spare, f"from {spare}"))
    runner.run("renamed_bad_note", spares(change_list=listed), failing={"read"},
               says=r"^eco spares: \S+\.tsv:\d+: cannot parse rename note")

    # the renamed flop moved by one site, or of another master
    def component(edit):
        def edited(section, line):
            fields = line.split()
            return edit(line) if section == "COMPONENTS" and len(fields) > 1 and plain(fields[1]) == name else line
        return edited
    moved = work / "moved.def"
    rewrite(options.eco_def, moved, edit=component(
        lambda line: re.sub(r"\( (\d+) (\d+) \)", lambda match: f"( {int(match[1]) + 460} {match[2]} )", line)))
    runner.run("renamed_moved", spares(moved), failing={"renamed"})
    master = base.masters[spare]
    larger = re.sub(r"_\d+$", "_2" if not master.endswith("_2") else "_4", master)
    resized = work / "resized.def"
    rewrite(options.eco_def, resized, edit=component(lambda line: line.replace(f" {master} ", f" {larger} ")))
    runner.run("renamed_other_master", spares(resized), failing={"renamed"})
    clean(work)

    # The ECO holds the new name of chain[191], which the change list no
    # longer gives. Every check that matches instances must fail.
    listed = change_copy(options.changes, work / "unlisted.tsv",
                         drop=[lambda fields: fields[0] == "renamed" and fields[5] == f"spare {spare}"])
    runner.run("renamed_unlisted_spares", spares(change_list=listed), failing={"spares"},
               says=rf"{re.escape(spare)} only in the base, {re.escape(name)} stands in its place")
    runner.run("renamed_unlisted_leaves", leaves(listed), failing={"ceiling_flops"})
    runner.run("renamed_unlisted_clock_wires", clock_wires(listed), failing={"ring_leaf"})
    runner.run("renamed_unlisted_chains", chains(listed), failing={"ring_chain"})

    # chain[191] and chain[190] each given the other's ring field
    def swapped(fields):
        if fields[0] == "renamed" and fields[5] in (f"spare {spare}", f"spare {other}"):
            return fields[:5] + [f"spare {other if fields[5] == f'spare {spare}' else spare}"]
        return fields
    listed = change_copy(options.changes, work / "swapped.tsv", rename=swapped)
    runner.run("renamed_swapped_leaves", leaves(listed), failing={"ceiling_flops"})
    runner.run("renamed_swapped_chains", chains(listed), failing={"ring_chain"})
    clean(work)


# ======================================================================
# Clock leaves
# ======================================================================

def leaf_cases(options, runner):
    work = runner.work / "leaves"
    work.mkdir(parents=True, exist_ok=True)
    changes = read_changes(options.changes)

    def check(eco_def=options.eco_def, change_list=options.changes):
        return ["python3", "eco/check_leaves.py", "--base", options.base_def, "--eco", str(eco_def),
                "--lef", *options.lef, "--changes", str(change_list)]

    # the ceiling flop chain[190], its leaf net, the leaf's buffer and one base flop on it
    eco = read_def(options.eco_def)
    flop = ceiling_flop(changes, eco, 190)
    leaf = eco.pin_net.get((flop, "CLK"))
    if leaf is None:
        runner.broken("leaves", f"no ceiling flop chain[190] on a clock net in {options.eco_def}")
        return
    _, _, x, y, _ = eco.components[flop]
    buffers = [instance for instance, pin in eco.nets[leaf] if pin in ("X", "Y")]
    victims = [instance for instance, pin in eco.nets[leaf] if pin == "CLK" and not instance.startswith("spare_")
               and plain(instance) not in changes.renamed]
    others = sorted(name for name in eco.nets if re.match(r"^clknet_leaf_\d+_clk$", name))
    core_spares = sorted(name for name in eco.components if name.startswith("spare_coarse")
                         and eco.pin_net.get((name, "CLK")) and name not in changes.used)
    if len(buffers) != 1 or not victims or not others or not core_spares:
        runner.broken("leaves", f"{leaf} has {len(buffers)} drivers and {len(victims)} base flops, "
                                f"{len(others)} clk leaves, {len(core_spares)} core spare flops")
        return
    buffer = buffers[0]
    pin = f"( {flop} CLK )"

    # chain[190] on a new clock net behind a new buffer on its old leaf
    eco_def = work / "new_clock_net.def"
    rewrite(options.eco_def, eco_def,
            edit=lambda section, line: line.replace(pin, "( clkbuf_negative A )") if section == "NETS" else line,
            add_components=[f"    - clkbuf_negative sky130_fd_sc_hd__clkbuf_4 + PLACED ( {x} {y} ) N ;\n"],
            add_nets=[f"    - clknet_negative ( clkbuf_negative X ) {pin} + USE CLOCK ;\n"])
    runner.run("leaves_new_clock_net", check(eco_def), failing={"leaf_net", "clock_cells", "clock_loads"})

    # chain[190] moved to a leaf of the core clock
    other = others[0]

    def move(section, line):
        if section != "NETS":
            return line
        line = line.replace(pin, "")
        return line.replace(f"- {other} ", f"- {other} {pin} ", 1) if line.split()[:2] == ["-", other] else line
    eco_def = work / "other_leaf.def"
    rewrite(options.eco_def, eco_def, edit=move)
    runner.run("leaves_other_leaf", check(eco_def), failing={"leaf_net", "clock_loads"})

    # the leaf's buffer moved by one site
    buffer_master, _, buffer_x, buffer_y, _ = eco.components[buffer]
    place = f"( {buffer_x} {buffer_y} )"
    eco_def = work / "moved_buffer.def"
    rewrite(options.eco_def, eco_def,
            edit=lambda section, line: line.replace(place, f"( {buffer_x + 460} {buffer_y} )")
            if section == "COMPONENTS" and line.split()[1:2] == [buffer] else line)
    runner.run("leaves_moved_buffer", check(eco_def), failing={"clock_cells"})

    # the same buffer in another size
    resized = re.sub(r"_\d+$", "_16" if not buffer_master.endswith("_16") else "_8", buffer_master)
    eco_def = work / "resized_buffer.def"
    rewrite(options.eco_def, eco_def,
            edit=lambda section, line: line.replace(f" {buffer_master} ", f" {resized} ")
            if section == "COMPONENTS" and line.split()[1:2] == [buffer] else line)
    runner.run("leaves_resized_buffer", check(eco_def), failing={"clock_cells"})

    # a base flop taken off that leaf
    victim = re.compile(r"\( " + re.escape(victims[0]) + r" CLK \) ?")
    eco_def = work / "lost_sink.def"
    rewrite(options.eco_def, eco_def, edit=lambda section, line: victim.sub("", line) if section == "NETS" else line)
    runner.run("leaves_lost_sink", check(eco_def), failing={"clock_loads"})
    clean(work)

    # The change list names a core spare flop as chain[190], renamed as
    # before, or lists no chain[188] and no rename of it.
    def core_spare_named(fields):
        if fields[0] == "used" and fields[5].startswith("ceiling flop chain[190]"):
            return [fields[0], core_spares[0]] + fields[2:]
        if fields[0] == "renamed" and fields[5] == f"spare {changes.ceiling[190]}":
            return fields[:5] + [f"spare {core_spares[0]}"]
        return fields
    listed = change_copy(options.changes, work / "core_spare.tsv", rename=core_spare_named)
    runner.run("leaves_core_spare_named", check(change_list=listed), failing={"ceiling_flops"})
    listed = change_copy(options.changes, work / "no_188.tsv",
                         drop=[lambda fields: fields[5].startswith("ceiling flop chain[188]"),
                               lambda fields: fields[0] == "renamed" and fields[5] == f"spare {changes.ceiling[188]}"])
    runner.run("leaves_ceiling_unlisted", check(change_list=listed), failing={"ceiling_flops"})
    clean(work)


# ======================================================================
# Clock wiring
# ======================================================================

def clock_wire_cases(options, runner):
    work = runner.work / "clock_wires"
    work.mkdir(parents=True, exist_ok=True)
    changes = read_changes(options.changes)

    def check(eco_def, change_list=options.changes):
        return ["python3", "eco/check_clock_wires.py", "--base", options.base_def, "--eco", str(eco_def),
                "--lef", *options.lef, "--changes", str(change_list)]

    # clock nets of both layouts and the ring leaf at the ring's head
    base = read_clock_def(options.base_def)
    eco = read_clock_def(options.eco_def)
    clocks = sorted(name for name, net in eco.nets.items() if net.properties.get("USE") == "CLOCK")
    heads = [name for name in eco.components if plain(name).startswith(HEAD)]
    leaf = eco.pin_net.get((heads[0], "CLK")) if len(heads) == 1 else None
    held = [name for name in clocks if name != leaf and name in base.nets]
    if leaf not in clocks or not held:
        runner.broken("clock_wires", f"{len(heads)} flops {HEAD}, leaf {leaf}, {len(held)} other clock nets")
        return
    base_lines = net_statements(options.base_def, set(held) | {leaf})
    eco_lines = net_statements(options.eco_def, set(held) | {leaf})

    # every clock net but the leaf wired as in the base, whatever the stage did
    eco_def = work / "leaf_only.def"
    replace_nets(options.eco_def, eco_def, {name: base_lines[name] for name in held})
    runner.run("clock_wires_leaf_only", check(eco_def), expect_pass=True)

    # one segment of a held clock net behind a cell moved by a site
    victim = next((name for name in held if all(instance != "PIN" for instance, _ in eco.nets[name].connections)
                   and any(SEGMENT.match(line) for line in eco_lines[name])), None)
    if victim is None:
        runner.broken("clock_wires_moved_segment", "no vertical segment on any held clock net")
        return
    lines = list(eco_lines[victim])
    index = next(index for index, line in enumerate(lines) if SEGMENT.match(line))
    match = SEGMENT.match(lines[index])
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

    # The leaf gains the core spare flop farthest from the head, with no
    # wire to it.
    _, head_x, head_y, _ = eco.components[heads[0]]
    spare = max((name for name in eco.components if name.startswith("spare_coarse")
                 and eco.pin_net.get((name, "CLK")) in held and name not in changes.used),
                key=lambda name: abs(eco.components[name][1] - head_x) + abs(eco.components[name][2] - head_y))
    pin = f"( {spare} CLK )"

    def join(section, line):
        if section != "NETS":
            return line
        line = line.replace(pin, "")
        return line.replace(f"- {leaf} ", f"- {leaf} {pin} ", 1) if line.split()[:2] == ["-", leaf] else line
    eco_def = work / "leaf_unwired.def"
    rewrite(options.eco_def, eco_def, edit=join)
    runner.run("clock_wires_leaf_unwired", check(eco_def), failing={"ring_leaf"})

    # a held clock net left out, and one added behind a new buffer
    eco_def = work / "lost_net.def"
    replace_nets(options.eco_def, eco_def, {victim: []})
    runner.run("clock_wires_lost_net", check(eco_def), failing={"clock_nets"})

    flop = ceiling_flop(changes, eco, 191)
    _, x, y, _ = eco.components[flop]
    pin = f"( {flop} CLK )"
    eco_def = work / "new_net.def"
    rewrite(options.eco_def, eco_def,
            edit=lambda section, line: line.replace(pin, "( clkbuf_negative A )") if section == "NETS" else line,
            add_components=[f"    - clkbuf_negative sky130_fd_sc_hd__clkbuf_4 + PLACED ( {x} {y} ) N ;\n"],
            add_nets=[f"    - clknet_negative ( clkbuf_negative X ) {pin} + USE CLOCK ;\n"])
    runner.run("clock_wires_new_net", check(eco_def), failing={"clock_nets"})

    # a DEF cut off in its nets, and no DEF at all
    eco_def = work / "cut.def"
    replace_nets(options.eco_def, eco_def, {}, cut_at=len(eco.nets) // 2)
    runner.run("clock_wires_cut_def", check(eco_def), failing={"read"})
    runner.run("clock_wires_no_def", check(work / "absent.def"), failing={"read"})
    clean(work)


# ======================================================================
# Held wiring
# ======================================================================

def held_wire_cases(options, runner):
    work = runner.work / "held_wires"
    work.mkdir(parents=True, exist_ok=True)
    changes = read_changes(options.changes)

    def check(eco_def=options.eco_def, change_list=options.changes):
        return ["python3", "eco/check_held_wires.py", "--base", options.base_def, "--eco", str(eco_def),
                "--changes", str(change_list)]

    # one segment of a held signal net moved by a site
    def held_signal(name, lines):
        return (plain(name) not in changes.rerouted and "USE SIGNAL" in " ".join(lines)
                and any(SEGMENT.match(line) for line in lines))
    victim, lines = first_net(options.eco_def, held_signal)
    if victim is None:
        runner.broken("held_wires", f"no held signal net with a vertical segment in {options.eco_def}")
        return
    index = next(index for index, line in enumerate(lines) if SEGMENT.match(line))
    match = SEGMENT.match(lines[index])
    lines[index] = f"{match[1]}{int(match[2]) + 460}{match[3]}\n"
    eco_def = work / "moved_segment.def"
    replace_nets(options.eco_def, eco_def, {victim: lines})
    runner.run("held_wires_moved_segment", check(eco_def), failing={"held_wiring"})

    # one via of a supply stripe moved by a site
    stripe = re.compile(r"^(\s*NEW met\d+ \d+ \+ SHAPE STRIPE \( )(\d+)( \d+ \) \S+\s*)$")
    moved = []

    def move_stripe(section, line):
        found = stripe.match(line) if section == "SPECIALNETS" and not moved else None
        if not found:
            return line
        moved.append(line)
        return f"{found[1]}{int(found[2]) + 460}{found[3]}"
    eco_def = work / "moved_stripe.def"
    rewrite(options.eco_def, eco_def, edit=move_stripe)
    if moved:
        runner.run("held_wires_moved_stripe", check(eco_def), failing={"held_wiring"})
    else:
        runner.broken("held_wires_moved_stripe", f"no stripe via in the special nets of {options.eco_def}")

    # a held net left out of the ECO
    eco_def = work / "lost_net.def"
    replace_nets(options.eco_def, eco_def, {victim: []})
    runner.run("held_wires_lost_net", check(eco_def), failing={"held_nets"})
    clean(work)

    # a rerouted net that the change list no longer names
    base, _ = read_wiring(options.base_def)
    eco, _ = read_wiring(options.eco_def)
    rerouted = sorted(plain(name) for section, name in base
                      if plain(name) in changes.rerouted and (section, name) in eco
                      and base[(section, name)] != eco[(section, name)])
    if not rerouted:
        runner.broken("held_wires_unlisted", "no rerouted net of the base whose wiring changed")
        return
    listed = change_copy(options.changes, work / "unlisted.tsv",
                         drop=[lambda fields: fields[0] == "rerouted"
                               and re.sub(r"\\(.)", r"\1", fields[1]) == rerouted[0]])
    runner.run("held_wires_unlisted_reroute", check(change_list=listed), failing={"held_wiring"})
    runner.run("held_wires_no_def", check(eco_def=work / "absent.def"), failing={"read"})
    clean(work)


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
    changes = read_changes(options.changes)
    rows = {}
    for line in Path(options.eco_chains).read_text().splitlines()[1:]:
        fields = line.split("\t")
        rows.setdefault(int(fields[0]), []).append(fields)
    ring = max(rows)
    names = [plain(fields[5]) for fields in rows[ring]]
    ceiling = [names.index(changes.eco_name(changes.ceiling[bit])) for bit in (191, 190, 189, 188)
               if changes.eco_name(changes.ceiling.get(bit)) in names]
    head = next((index for index, name in enumerate(names) if plain(name).startswith(HEAD)), None)
    core_spare = next((line.split()[1] for line in open(options.netlist)
                       if re.match(r"^\s*sky130_fd_sc_hd__sdfxtp_\d+ spare_coarse", line)), None)
    if len(ceiling) != 4 or head is None or core_spare is None:
        runner.broken("chains", f"{len(ceiling)} ceiling flops and {'no' if head is None else 'a'} head "
                                f"in chain {ring} of {options.eco_chains}, core spare flop {core_spare}")
        return

    def check(record):
        return ["python3", "eco/check_chains.py", "--base", options.base_chains, "--eco", str(record),
                "--changes", options.changes]

    def variant(name, edit):
        copy = {chain: [list(fields) for fields in members] for chain, members in rows.items()}
        edit(copy)
        path = work / f"{name}.tsv"
        write_record(copy, path)
        return path

    def swap(members, first, second):
        members[first][5], members[second][5] = members[second][5], members[first][5]

    def behind_head(copy):
        members = copy[ring]
        block = [members[index] for index in ceiling]
        rest = [fields for index, fields in enumerate(members) if index not in ceiling]
        at = next(index for index, fields in enumerate(rest) if plain(fields[5]).startswith(HEAD)) + 1
        copy[ring] = rest[:at] + block + rest[at:]

    def core_spare_in(copy):
        copy[ring][ceiling[1]][5] = core_spare

    runner.run("chains_base_order", check(variant("base_order", lambda copy: swap(copy[ring], 10, 11))),
               failing={"ring_chain"})
    missing = variant("missing", lambda copy: copy[ring].pop(ceiling[2]))
    runner.run("chains_ceiling_missing", check(missing), failing={"ring_chain"})
    runner.run("chains_behind_head", check(variant("behind", behind_head)), failing={"ring_chain"})
    runner.run("chains_core_spare", check(variant("core_spare", core_spare_in)), failing={"ring_chain"})
    runner.run("chains_other_chain", check(variant("other", lambda copy: swap(copy[1], 20, 21))),
               failing={"other_chains"})

    # A used spare flop off the chains is no spare left out: the shift
    # fails on the netlist.
    shift = ["python3", "scripts/scan_shift.py", "--netlist", options.netlist, "--simulator", options.simulator,
             "--models", *options.models]
    runner.run("scan_shift_ceiling_missing", shift + ["--chains", str(missing), "--out", str(work / "missing")],
               says=rf"^scan shift: .*{re.escape(names[ceiling[2]])} \(\S+\) is in no chain")

    # ceiling flops in the wrong order, in the record and in the shift
    wrong = variant("ceiling_order", lambda copy: swap(copy[ring], ceiling[1], ceiling[2]))
    runner.run("chains_ceiling_order", check(wrong), failing={"ring_chain"})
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
    changes = Path(options.changes).read_text().splitlines()
    far = [line.split("\t")[1] for line in changes if line.startswith("used\t")
           and line.split("\t")[5].startswith("ceiling[3] far buffer")]
    if len(far) != 1:
        runner.broken("ceiling_tied_bit", f"{len(far)} far buffers of ceiling bit 3 in {options.changes}")
        return
    text = Path(options.netlist).read_text()
    tied, count = re.subn(rf"(\b{re.escape(far[0])} \(\.A\()[^)]*\)", r"\g<1>1'b1)", text)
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
    for cases in (spare_cases, rename_cases, leaf_cases, clock_wire_cases, held_wire_cases, chain_cases,
                  ceiling_cases):
        try:
            cases(options, runner)
        except (OSError, ValueError, IndexError, KeyError, StopIteration) as error:
            runner.broken(cases.__name__, f"{type(error).__name__}: {error}")
    passed = sum(runner.results)
    print(f"{passed} passed, {len(runner.results) - passed} failed")
    return 0 if passed == len(runner.results) else 1


if __name__ == "__main__":
    sys.exit(main())
