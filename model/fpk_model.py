#!/usr/bin/env python3
"""Reference model of Shyok-FPK's ownership rules.

It follows the sequential model of the Interface document (section
Ownership): per cycle, the accepted quads in lane order, then the accepted
writeback requests. Run as a script, it replays a testbench trace
(+trace) and checks every kill and verdict in it.
"""

import argparse
import sys
from dataclasses import dataclass

PIXELS = 4
AGE_MASK = 0x7FF


def _field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


@dataclass(frozen=True)
class Quad:
    age: int
    qx: int
    qy: int
    buffer: int
    coverage: int
    tile_start: bool = False

    @classmethod
    def from_word(cls, word):
        return cls(age=_field(word, 0, 11), qx=_field(word, 11, 5), qy=_field(word, 16, 5),
                   buffer=_field(word, 21, 1), coverage=_field(word, 22, 4),
                   tile_start=bool(_field(word, 26, 1)))

    def word(self):
        return (self.age | self.qx << 11 | self.qy << 16 | self.buffer << 21 | self.coverage << 22
                | int(self.tile_start) << 26)

    @property
    def slice(self):
        return (self.qy & 1) << 2 | (self.qx & 3)


@dataclass(frozen=True)
class Writeback:
    age: int
    qx: int
    qy: int
    buffer: int
    tag: int

    @classmethod
    def from_word(cls, word):
        return cls(age=_field(word, 0, 11), qx=_field(word, 11, 5), qy=_field(word, 16, 5),
                   buffer=_field(word, 21, 1), tag=_field(word, 22, 10))

    def word(self):
        return self.age | self.qx << 11 | self.qy << 16 | self.buffer << 21 | self.tag << 22


@dataclass(frozen=True)
class Kill:
    age: int
    pixels: int
    no_live: bool

    @classmethod
    def from_word(cls, word):
        return cls(age=_field(word, 0, 11), pixels=_field(word, 11, 4), no_live=bool(_field(word, 15, 1)))

    def word(self):
        return self.age | self.pixels << 11 | int(self.no_live) << 15

    def __str__(self):
        return f"kill age {self.age} pixels {self.pixels:04b} no_live {int(self.no_live)}"


@dataclass(frozen=True)
class Verdict:
    pixels: int
    tag: int

    @classmethod
    def from_word(cls, word):
        return cls(pixels=_field(word, 0, 4), tag=_field(word, 4, 10))

    def word(self):
        return self.pixels | self.tag << 4

    def __str__(self):
        return f"verdict tag {self.tag} pixels {self.pixels:04b}"


class OwnershipModel:
    """Owner tags per buffer, location and pixel, and the live pixels of
    every outstanding quad."""

    def __init__(self):
        self.owner = {}
        self.outstanding = {}
        self.serial = 0

    def reset(self):
        self.owner.clear()
        self.outstanding.clear()

    def claim(self, quad):
        """Claims one quad. Returns its kills in output order, each with the
        serial number of its victim, and the quad's own serial number."""
        # Quads of the old tile can still be outstanding. They keep their live
        # pixels, because no quad of the new tile finds their tags.
        if quad.tile_start:
            for place in [p for p in self.owner if p[0] == quad.buffer]:
                del self.owner[place]

        place = (quad.buffer, quad.qx, quad.qy)
        tags = self.owner.setdefault(place, [None] * PIXELS)

        # one group per tag, in order of its lowest covered pixel
        groups = {}
        for pixel in range(PIXELS):
            if quad.coverage >> pixel & 1 and tags[pixel] is not None:
                groups[tags[pixel]] = groups.get(tags[pixel], 0) | 1 << pixel

        kills = []
        for age, group in groups.items():
            victim = self.outstanding.get(place + (age,))
            if victim is None:
                continue
            taken = group & victim["live"]
            if not taken:
                continue
            victim["live"] &= ~taken
            kills.append((Kill(age, taken, victim["live"] == 0), victim["serial"]))

        for pixel in range(PIXELS):
            if quad.coverage >> pixel & 1:
                tags[pixel] = quad.age
        serial = self.serial
        self.serial += 1
        self.outstanding[place + (quad.age,)] = {"live": quad.coverage, "serial": serial}
        return kills, serial

    def writeback(self, request):
        """Retires the quad that a writeback request names. Returns the
        verdict and the quad's serial number, or None when it is not
        outstanding."""
        entry = self.outstanding.pop((request.buffer, request.qx, request.qy, request.age), None)
        if entry is None:
            return Verdict(0, request.tag), None
        return Verdict(entry["live"], request.tag), entry["serial"]


class PortChecker:
    """Compares what the block sent with the model, in order. A kill may be
    missing only when its victim's writeback was accepted before it came."""

    def __init__(self):
        self.model = OwnershipModel()
        self.kills = []
        self.verdicts = []
        self.errors = []
        self.counts = {"quads": 0, "writebacks": 0, "kills": 0, "verdicts": 0, "dropped": 0}

    def reset(self):
        self.model.reset()
        self.kills.clear()
        self.verdicts.clear()

    def quad(self, quad, cycle):
        self.counts["quads"] += 1
        kills, _ = self.model.claim(quad)
        for kill, victim in kills:
            self.kills.append({"kill": kill, "victim": victim, "droppable": False, "cycle": cycle})

    def writeback(self, request, cycle):
        self.counts["writebacks"] += 1
        verdict, serial = self.model.writeback(request)
        self.verdicts.append({"verdict": verdict, "cycle": cycle})
        if serial is not None:
            for entry in self.kills:
                if entry["victim"] == serial:
                    entry["droppable"] = True

    def kill_out(self, kill, cycle):
        self.counts["kills"] += 1
        while self.kills:
            head = self.kills.pop(0)
            if head["kill"] == kill:
                return
            if head["droppable"]:
                self.counts["dropped"] += 1
                continue
            self.errors.append(f"cycle {cycle}: got {kill}, expected {head['kill']} "
                               f"(claimer accepted in cycle {head['cycle']})")
            return
        self.errors.append(f"cycle {cycle}: got {kill}, expected no kill")

    def verdict_out(self, verdict, cycle):
        self.counts["verdicts"] += 1
        if not self.verdicts:
            self.errors.append(f"cycle {cycle}: got {verdict}, expected no verdict")
            return
        head = self.verdicts.pop(0)
        if head["verdict"] != verdict:
            self.errors.append(f"cycle {cycle}: got {verdict}, expected {head['verdict']} "
                               f"(request of cycle {head['cycle']})")

    def finish(self):
        for entry in self.kills:
            if entry["droppable"]:
                self.counts["dropped"] += 1
            else:
                self.errors.append(f"end: {entry['kill']} of the claim in cycle {entry['cycle']} never sent")
        for entry in self.verdicts:
            self.errors.append(f"end: {entry['verdict']} of the request in cycle {entry['cycle']} never sent")
        self.kills.clear()
        self.verdicts.clear()


def read_trace(lines):
    """Groups the bench's TRACE lines by cycle: {cycle: {'R', 'Q', 'W', 'K', 'V'}}."""
    cycles = {}
    for line in lines:
        words = line.split()
        if len(words) < 3 or words[0] != "TRACE":
            continue
        cycle = int(words[1])
        events = cycles.setdefault(cycle, {"R": False, "Q": [], "W": [], "K": [], "V": []})
        if words[2] == "R":
            events["R"] = True
        else:
            events[words[2]].append((int(words[3]), int(words[4], 16)))
    return cycles


def check_trace(lines):
    """Replays a trace through the model and returns the checker."""
    checker = PortChecker()
    for cycle, events in sorted(read_trace(lines).items()):
        if events["R"]:
            checker.reset()
            continue
        for _, word in sorted(events["K"]):
            checker.kill_out(Kill.from_word(word), cycle)
        for _, word in sorted(events["V"]):
            checker.verdict_out(Verdict.from_word(word), cycle)
        for _, word in sorted(events["Q"]):
            checker.quad(Quad.from_word(word), cycle)
        for _, word in sorted(events["W"]):
            checker.writeback(Writeback.from_word(word), cycle)
    checker.finish()
    return checker


def main():
    parser = argparse.ArgumentParser(description="Check a testbench trace against the reference model.")
    parser.add_argument("trace", help="bench output with +trace")
    arguments = parser.parse_args()
    with open(arguments.trace) as handle:
        checker = check_trace(handle)
    counts = checker.counts
    print(f"{counts['quads']} quads, {counts['writebacks']} writebacks, {counts['kills']} kills "
          f"({counts['dropped']} dropped), {counts['verdicts']} verdicts")
    for error in checker.errors[:20]:
        print(error)
    print(f"{len(checker.errors)} mismatches")
    return 1 if checker.errors else 0


if __name__ == "__main__":
    sys.exit(main())
