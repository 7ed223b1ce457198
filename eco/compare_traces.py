#!/usr/bin/env python3
# ----------------------------------------------------------------------
# compare_traces.py
# Port traces of the revision against the base
# ----------------------------------------------------------------------

import argparse
import gzip
import os
import sys

CEILING_BITS = "1111"


# ----------------------------------------------------------------------
# Trace reading
# ----------------------------------------------------------------------

class Group:
    """Transfers of one burst, from its first sample or header on."""

    def __init__(self, time):
        self.start = time
        self.items = []
        self.cut = False


class Trace:
    """Transfers, resets and ring writes of one run."""

    def __init__(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        self.core = []
        self.samples = []
        self.beats = []
        self.resets = []
        self.ring_resets = []
        self.reset_times = []
        self.frames = []
        self.holds = 0
        core_low = 0
        ring_low = 0
        hold = "0"
        frame = None
        with opener(path, "rt") as handle:
            for line in handle:
                fields = line.split()
                time = int(fields[0])

                # core edge
                if fields[1] == "C":
                    rst_n, valid, ready, first, i, q, soft_valid, soft_ready, last, data = fields[2:12]
                    self.core.append(fields[2:])
                    if valid == "1" and ready == "1":
                        self.samples.append((time, (first, i, q)))
                    if soft_valid == "1" and soft_ready == "1":
                        self.beats.append((time, (last, data)))
                    if rst_n == "0":
                        core_low += 1
                        self.reset_times.append(time)
                    elif core_low:
                        self.resets.append(core_low)
                        core_low = 0
                    continue

                # ring edge
                ring_rst_n, ring_hold, ring_en, ring_in = fields[2:6]
                if ring_en == "1" and ring_rst_n == "1":
                    if frame is None:
                        frame = {"start": time, "bits": "", "held": ring_hold == "1"}
                    frame["bits"] += ring_in
                    frame["end"] = time
                elif frame is not None:
                    self.frames.append(frame)
                    frame = None
                if ring_rst_n == "0":
                    ring_low += 1
                    self.reset_times.append(time)
                elif ring_low:
                    self.ring_resets.append(ring_low)
                    ring_low = 0
                if ring_hold == "1" and hold == "0":
                    self.holds += 1
                hold = ring_hold
        if frame is not None:
            self.frames.append(frame)
        self.group()

    def reset_between(self, start, end):
        return any(start < time < end for time in self.reset_times)

    def group(self):
        """Samples split at each chan_first, beats after each soft_last,
        and both at a reset, which cuts the burst in progress."""
        self.sample_groups = []
        for time, sample in self.samples:
            if sample[0] == "1" or not self.sample_groups:
                self.sample_groups.append(Group(time))
            self.sample_groups[-1].items.append(sample)
        for group, following in zip(self.sample_groups, self.sample_groups[1:]):
            group.cut = self.reset_between(group.start, following.start)

        self.beat_groups = []
        previous = None
        for time, beat in self.beats:
            if previous is None or previous[1][0] == "1" or self.reset_between(previous[0], time):
                if self.beat_groups and previous[1][0] != "1":
                    self.beat_groups[-1].cut = True
                self.beat_groups.append(Group(time))
            self.beat_groups[-1].items.append(beat)
            previous = (time, beat)

    def unknown_bursts(self):
        """Bursts that a ring shift without hold overlaps, whose values the
        bench leaves unchecked; None where bursts can't be paired with
        their beats."""
        shifts = [frame for frame in self.frames if not frame["held"]]
        if not shifts:
            return set()
        bursts = [group for group in self.sample_groups if group.items[0][0] == "1"]
        if len(bursts) != len(self.beat_groups) or self.resets[1:] or self.ring_resets[1:]:
            return None
        unknown = set()
        for index, (burst, beats) in enumerate(zip(bursts, self.beat_groups)):
            if any(shift["start"] <= beats.start and shift["end"] >= burst.start for shift in shifts):
                unknown.add(index)
        return unknown

    def masked_cycle(self, cycle):
        """Core ports of one edge, with data left out while its valid is low."""
        rst_n, valid, ready, first, i, q, soft_valid, soft_ready, last, data, *test = self.core[cycle]
        sample = (first, i, q) if valid == "1" else None
        beat = (last, data) if soft_valid == "1" else None
        return (rst_n, valid, ready, sample, soft_valid, soft_ready, beat, tuple(test))

    def first_sample_cycle(self):
        for cycle, fields in enumerate(self.core):
            if fields[1] == "1" and fields[2] == "1":
                return cycle
        return None


# ----------------------------------------------------------------------
# Comparison of one run
# ----------------------------------------------------------------------

def compare_groups(kind, base_groups, revision_groups, skipped, faults):
    """Groups pairwise. A group followed by a reset in both runs compares
    on its common length, since the reset falls on a stimulus edge that
    the bench places by its own clock. Returns the groups cut at
    different lengths."""
    cuts = []
    if len(base_groups) != len(revision_groups):
        faults.append("%s: %d bursts, base %d" % (kind, len(revision_groups), len(base_groups)))
    for index, (old, new) in enumerate(zip(base_groups, revision_groups)):
        if index in skipped:
            continue
        if old.cut or new.cut:
            length = min(len(old.items), len(new.items))
            if not (old.cut and new.cut) or old.items[:length] != new.items[:length]:
                faults.append("%s: burst %d cut by a reset differs" % (kind, index))
            elif len(old.items) != len(new.items):
                cuts.append("%s of burst %d cut after %d, base %d"
                            % (kind, index, len(new.items), len(old.items)))
        elif old.items != new.items:
            faults.append("%s: burst %d differs (%d and %d transfers)"
                          % (kind, index, len(new.items), len(old.items)))
    return cuts


def compare(name, base, revision):
    faults = []

    # bursts left unchecked by the bench in either run
    base_unknown = base.unknown_bursts()
    revision_unknown = revision.unknown_bursts()
    if base_unknown is None or revision_unknown is None:
        faults.append("bursts overlapping a shift without hold cannot be paired with their beats")
        base_unknown = revision_unknown = set()
    unknown = base_unknown | revision_unknown

    # channelizer and stream transfers
    sample_cuts = compare_groups("chan transfers", base.sample_groups, revision.sample_groups, set(), faults)
    beat_cuts = compare_groups("soft beats", base.beat_groups, revision.beat_groups, unknown, faults)

    # resets and hold requests
    if base.resets != revision.resets:
        faults.append("rst_n pulses differ: %s and %s" % (revision.resets, base.resets))
    if base.ring_resets != revision.ring_resets:
        faults.append("ring_rst_n pulses differ: %s and %s" % (revision.ring_resets, base.ring_resets))
    if base.holds != revision.holds:
        faults.append("ring_hold requests differ: %d and %d" % (revision.holds, base.holds))

    # A revision frame is the base frame followed by the ceiling, which is
    # shifted in last. A frame cut short by a ring reset compares on its
    # common length.
    if len(base.frames) != len(revision.frames):
        faults.append("ring writes: %d, base %d" % (len(revision.frames), len(base.frames)))
    for index, (old, new) in enumerate(zip(base.frames, revision.frames)):
        expected = old["bits"] + CEILING_BITS
        if len(new["bits"]) < len(expected):
            expected = old["bits"][:len(new["bits"])]
        if new["bits"] != expected:
            faults.append("ring write %d: %d bits, base %d bits, contents differ"
                          % (index, len(new["bits"]), len(old["bits"])))

    # Edge by edge after aligning the first transfers, for information.
    alignment = "no transfer"
    base_first = base.first_sample_cycle()
    revision_first = revision.first_sample_cycle()
    if base_first is not None and revision_first is not None:
        shift = revision_first - base_first
        span = min(len(base.core) - base_first, len(revision.core) - revision_first)
        equal = span
        for offset in range(span):
            if base.masked_cycle(base_first + offset) != revision.masked_cycle(revision_first + offset):
                equal = offset
                break
        if equal == span:
            alignment = "edge-exact %+d cycles on, %d edges" % (shift, span)
        else:
            alignment = "%+d cycles on, equal for %d of %d edges" % (shift, equal, span)

    bursts = len(revision.beat_groups)
    skipped = " (%d framing only)" % len(unknown) if unknown else ""
    print("%s %s: %d samples, %d beats, %d bursts compared%s, %d ring writes; %s"
          % ("FAIL" if faults else "PASS", name, len(revision.samples), len(revision.beats),
             bursts - len(unknown), skipped, len(revision.frames), alignment))
    for note in sample_cuts + beat_cuts:
        print("  note: " + note)
    for fault in faults:
        print("  " + fault)
    return not faults


# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="folder of the base's recorded traces")
    parser.add_argument("revision", help="folder of the revision's recorded traces")
    arguments = parser.parse_args()

    names = sorted(name for name in os.listdir(arguments.base) if name.endswith(".trace.gz"))
    passed = 0
    failed = 0
    for name in names:
        path = os.path.join(arguments.revision, name)
        if not os.path.exists(path):
            print("FAIL %s: the revision has no trace" % name)
            failed += 1
        elif compare(name[:-len(".trace.gz")], Trace(os.path.join(arguments.base, name)), Trace(path)):
            passed += 1
        else:
            failed += 1
    if not names:
        print("no base traces in %s" % arguments.base)
        failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
