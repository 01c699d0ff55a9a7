#!/usr/bin/env python3
# ============================================================================
# schedule.py: bank and overwrite proofs of the block schedule
# ============================================================================

import argparse
import ast
import re
import sys
from collections import Counter, defaultdict
from dataclasses import dataclass
from pathlib import Path

REPO    = Path(__file__).resolve().parents[1]
PACKAGE = REPO / "rtl" / "mlse_pkg.sv"

# ---------------------------------------------------------------- memories
CT_WORDS           = 512
CT_BANKS           = 8
CT_WORDS_PER_CYCLE = 3
CT_READ_EVERY      = 4
RO_WORDS           = 256
RO_BANKS           = 4
RO_WORD_SAMPLES    = 16

# ---------------------------------------------------------------- rates by engines per tile
STEPS_PER_CYCLE    = {1: 2, 2: 1}
ACCEPT_SPACING     = {1: 2, 2: 1}


# ================================================================ package constants

def _evaluate(text, known):
    def value(node):
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name):
            return known[node.id]
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
            return -value(node.operand)
        if isinstance(node, ast.BinOp):
            left, right = value(node.left), value(node.right)
            if isinstance(node.op, ast.Add):
                return left + right
            if isinstance(node.op, ast.Sub):
                return left - right
            if isinstance(node.op, ast.Mult):
                return left * right
            if isinstance(node.op, (ast.Div, ast.FloorDiv)):
                return left // right
        raise ValueError(f"cannot evaluate '{text}'")

    return value(ast.parse(text.strip(), mode="eval").body)


def read_package(path=PACKAGE, overrides=None):
    """Package constants, with overrides applied as they are read.

    Derived constants such as ENGINES then follow an overridden value.
    """
    overrides = dict(overrides or {})
    text = re.sub(r"//.*", "", Path(path).read_text())
    constants = {}
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        if name in overrides:
            constants[name] = int(overrides.pop(name))
        else:
            constants[name] = _evaluate(expression, constants)
    if overrides:
        raise ValueError(f"not in the package: {', '.join(sorted(overrides))}")
    return constants


# ================================================================ latencies

@dataclass
class Latency:
    sram_read: int = 2          # steps
    feed: tuple = (0, 3)        # real-cycle stages, top to tile
    ret: tuple = (0, 3)         # real-cycle stages, tile to survivor write
    tb_lead: tuple = (0, 2)     # steps from survivor read to traceback use
    pack: tuple = (1, 4)        # steps from a word's last symbol to its write


@dataclass
class Rule:
    name: str
    margin: int
    worst: str

    @property
    def ok(self):
        return self.margin >= 0


def ceil_div(value, divisor):
    return -(-value // divisor)


# ================================================================ schedule

class Schedule:
    """Timetable of the block in steps.

    Start slot s goes to tile s mod 8 and carries windows E s to E s + E - 1,
    one per engine, where E is ENGINES_PER_TILE. With one engine a slot is a
    window, with two it is a window pair.
    """

    def __init__(self, constants, latency, periods):
        self.constants = constants
        self.latency = latency
        self.tiles = constants["TILES"]
        self.engines = constants["ENGINES_PER_TILE"]
        self.window_steps = constants["WINDOW_STEPS"]
        self.head = constants["HEAD_STEPS"]
        self.kept = constants["KEPT_STEPS"]
        self.group = constants["GROUP_SAMPLES"]
        self.word_samples = constants["WORD_SAMPLES"]
        self.slot_spacing = self.window_steps // self.tiles
        self.slots = periods * self.tiles
        self.windows = self.engines * self.slots

        if self.engines not in STEPS_PER_CYCLE:
            raise SystemExit("schedule.py models one or two engines per tile")
        if periods < 8:
            raise SystemExit("simulate at least 8 periods")
        self.steps_per_cycle = STEPS_PER_CYCLE[self.engines]

    # ---------------------------------------------------------- timetable
    def tile(self, slot):
        return slot % self.tiles

    def start(self, slot):
        return self.constants["S0"] + self.slot_spacing * slot + slot % CT_READ_EVERY

    def tb_start(self, slot, engine):
        base = (self.constants["S0"] + self.slot_spacing * slot + self.window_steps
                + self.constants["TB_BASE"] + 2 * self.tile(slot))
        if self.engines == 1:
            return base - slot % CT_READ_EVERY
        return base + engine

    def slot_of(self, window):
        return divmod(window, self.engines)

    def tile_step(self, slot, step):
        return self.start(slot) + self.latency.sram_read + step + self.constants["TILE_STEPS"]

    def entry_written(self, slot, step):
        """Step range in which the survivor entry of a window step is written.

        A real-cycle stage may fall in a gap between steps, so it adds no step
        to the early bound and one step to the late bound.
        """
        early = self.tile_step(slot, step)
        late = early + 1 + self.latency.feed[1] + self.latency.ret[1]
        return early, late

    def output_step(self, group, d_out):
        """Step in which output group g is read, the first step of its accepted cycle."""
        return self.steps_per_cycle * (group + d_out)

    # ---------------------------------------------------------- corner-turn
    @staticmethod
    def ct_slot(word):
        word %= CT_WORDS
        return (word + word // 8) % CT_BANKS, (word // 8) % (CT_WORDS // CT_BANKS)

    def ct_word(self, window, index):
        return (self.kept * window - self.head) // self.word_samples + index

    def ct_written(self, word):
        """Step that writes a word, the first step of its accepted cycle."""
        return self.steps_per_cycle * (word // CT_WORDS_PER_CYCLE)

    def ct_reads(self):
        reads = []
        for slot in range(self.slots):
            for engine in range(self.engines):
                window = self.engines * slot + engine
                for index in range(self.window_steps // CT_READ_EVERY):
                    step = self.start(slot) + CT_READ_EVERY * index
                    reads.append((step, self.ct_word(window, index)))
        return reads

    def check_corner_turn(self):
        rules = []
        reads = self.ct_reads()

        # write banks over the whole address period
        worst = 0
        for cycle in range(CT_WORDS):
            banks = Counter(self.ct_slot(CT_WORDS_PER_CYCLE * cycle + k)[0]
                            for k in range(CT_WORDS_PER_CYCLE))
            worst = max(worst, max(banks.values()))
        rules.append(Rule("corner-turn writes, one per bank per step", 1 - worst,
                          f"{worst} writes in one bank"))

        # read banks, counting the zero words of window 0 as reads
        per_step = defaultdict(Counter)
        for step, word in reads:
            per_step[step][self.ct_slot(word)[0]] += 1
        worst = max(max(banks.values()) for banks in per_step.values())
        rules.append(Rule("corner-turn reads, one per bank per step", 1 - worst,
                          f"{worst} reads in one bank"))

        # exactly 2E reads per step while every tile is busy
        steady = CT_READ_EVERY * self.engines // 2
        first = max(self.start(slot) for slot in range(self.tiles))
        last = min(self.start(slot) + self.window_steps - 1
                   for slot in range(self.slots - self.tiles, self.slots))
        counts = [sum(per_step[step].values()) for step in range(first, last + 1)]
        exact = min(counts) == max(counts) == steady
        rules.append(Rule(f"corner-turn reads per step, steps {first} to {last}",
                          0 if exact else -1, f"{min(counts)} to {max(counts)} reads"))

        # written before read
        last_read = defaultdict(int)
        margin, worst = None, ""
        for step, word in reads:
            if word < 0:
                continue
            written = self.ct_written(word)
            slack = step - written - 1
            if margin is None or slack < margin:
                margin, worst = slack, f"word {word} written {written}, read {step}"
            last_read[word] = max(last_read[word], step)
        rules.append(Rule("corner-turn read after write", margin, worst))

        # overwrite after the last read
        # Words also read by windows past the simulated ones are left out.
        safe = self.ct_word(self.windows - 2, 0)
        margin, worst = None, ""
        for word, step in last_read.items():
            if word >= safe:
                continue
            overwritten = self.ct_written(word + CT_WORDS)
            slack = overwritten - step - 1
            if margin is None or slack < margin:
                margin, worst = slack, f"word {word} read {step}, overwritten {overwritten}"
        rules.append(Rule("corner-turn overwrite after last read", margin, worst))

        # span from the oldest word still to be read to the newest written
        horizon = max(step for step, _ in reads) + 1
        oldest = [None] * (horizon + 1)
        for word, step in last_read.items():
            if word < safe and (oldest[step] is None or word < oldest[step]):
                oldest[step] = word
        for step in range(horizon - 1, -1, -1):
            if oldest[step] is None or (oldest[step + 1] is not None and oldest[step + 1] < oldest[step]):
                oldest[step] = oldest[step + 1]
        span = max(CT_WORDS_PER_CYCLE * (step // self.steps_per_cycle + 1) - oldest[step + 1]
                   for step in range(first, last))
        self.ct_in_flight = self.word_samples * span
        return rules

    # ---------------------------------------------------------- survivor memory
    def survivor_half(self, slot):
        return (slot // self.tiles) % 2

    def survivor_reads(self, slot, engine):
        """(word, step) of each traceback read; word j holds window steps 2j and 2j+1."""
        for word in range(self.head // 2, self.window_steps // 2):
            offset = self.window_steps - 2 - 2 * word
            yield word, self.tb_start(slot, engine) + offset

    def check_survivor(self):
        rules = []
        lead_low, lead_high = self.latency.tb_lead

        # ports
        reads = defaultdict(Counter)
        writes = defaultdict(Counter)
        for slot in range(self.slots):
            tile = self.tile(slot)
            for step in range(self.window_steps):
                writes[tile][self.entry_written(slot, step)[0]] += 1
            for engine in range(self.engines):
                for _, step in self.survivor_reads(slot, engine):
                    reads[tile][step] += 1
        worst = max(max(steps.values()) for steps in reads.values())
        rules.append(Rule("survivor reads, one per macro per step", 1 - worst,
                          f"{worst} reads in one step"))
        worst = max(max(steps.values()) for steps in writes.values())
        rules.append(Rule("survivor writes, one per macro per step", 1 - worst,
                          f"{worst} writes in one step"))

        # entries written before the traceback reads them
        margin, worst = None, ""
        for slot in range(self.slots):
            for engine in range(self.engines):
                window = self.engines * slot + engine
                for word, step in self.survivor_reads(slot, engine):
                    read = step - lead_high
                    written = self.entry_written(slot, 2 * word + 1)[1]
                    slack = read - written - 1
                    if margin is None or slack < margin:
                        margin = slack
                        worst = f"window {window} word {word}: written {written}, read {read}"
        rules.append(Rule("survivor read after write", margin, worst))

        # not rewritten by the tile's next slot on the same half before the last read
        margin, worst = None, ""
        for slot in range(self.slots):
            follower = slot + self.tiles
            while follower < self.slots and self.survivor_half(follower) != self.survivor_half(slot):
                follower += self.tiles
            if follower >= self.slots:
                continue
            last = defaultdict(int)
            for engine in range(self.engines):
                for word, step in self.survivor_reads(slot, engine):
                    last[word] = max(last[word], step - lead_low)
            for word, read in last.items():
                rewritten = self.entry_written(follower, 2 * word)[0]
                slack = rewritten - read - 1
                if margin is None or slack < margin:
                    margin = slack
                    worst = (f"window {self.engines * slot} word {word}: read {read}, "
                             f"window {self.engines * follower} writes {rewritten}")
        rules.append(Rule("survivor overwrite after last read", margin, worst))

        # best state present and still held when traceback starts
        margin, worst = None, ""
        last_step = self.window_steps - 1
        for slot in range(self.slots - self.tiles):
            ready = self.entry_written(slot, last_step)[1] + 1
            replaced = self.entry_written(slot + self.tiles, last_step)[0] + 1
            for engine in range(self.engines):
                begin = self.tb_start(slot, engine)
                slack = min(begin - ready - 1, replaced - begin - 1)
                if margin is None or slack < margin:
                    margin = slack
                    worst = (f"window {self.engines * slot + engine}: ready {ready}, "
                             f"taken {begin}, replaced {replaced}")
        rules.append(Rule("survivor best state held at traceback start", margin, worst))
        return rules

    # ---------------------------------------------------------- reorder buffer
    def ro_complete(self, word):
        """Traceback step that decides the first (last decided) sample of a stream word."""
        words_per_window = self.kept // RO_WORD_SAMPLES
        slot, engine = self.slot_of(word // words_per_window)
        step = self.head + RO_WORD_SAMPLES * (word % words_per_window)
        return self.tb_start(slot, engine) + self.window_steps - 1 - step

    def ro_group_words(self, group):
        first = self.group * group
        return range(first // RO_WORD_SAMPLES, (first + self.group - 1) // RO_WORD_SAMPLES + 1)

    def check_reorder(self):
        rules = []
        pack_low, pack_high = self.latency.pack
        d_out = self.constants["D_OUT"]
        words = self.windows * self.kept // RO_WORD_SAMPLES
        groups = self.windows * self.kept // self.group
        cycle = self.steps_per_cycle

        # word writes, one per step over all banks
        worst = 0
        for pack in range(pack_low, pack_high + 1):
            steps = Counter(self.ro_complete(word) + pack for word in range(words))
            worst = max(worst, max(steps.values()))
        rules.append(Rule("reorder writes, one per step", 1 - worst,
                          f"{worst} writes in one step"))

        # group reads
        worst = 0
        last_read = {}
        for group in range(groups):
            banks = Counter(word % RO_BANKS for word in self.ro_group_words(group))
            worst = max(worst, max(banks.values()))
            for word in self.ro_group_words(group):
                last_read[word] = (group, self.output_step(group, d_out))
        rules.append(Rule("reorder reads, one per bank per step", 1 - worst,
                          f"{worst} reads in one bank"))

        # written before the output reads it, and the D_OUT range that works
        margin, worst = None, ""
        self.d_out_min = 0
        for group in range(groups):
            read = self.output_step(group, d_out)
            for word in self.ro_group_words(group):
                written = self.ro_complete(word) + pack_high
                slack = read - written - 1
                self.d_out_min = max(self.d_out_min, ceil_div(written + 1, cycle) - group)
                if margin is None or slack < margin:
                    margin, worst = slack, f"group {group} word {word}: written {written}, read {read}"
        rules.append(Rule("reorder read after write", margin, worst))

        # not overwritten before the output has read it
        margin, worst = None, ""
        self.d_out_max = None
        for word in range(words - RO_WORDS):
            group, read = last_read[word]
            overwritten = self.ro_complete(word + RO_WORDS) + pack_low
            slack = overwritten - read - 1
            room = (overwritten - 1) // cycle - group
            if self.d_out_max is None or room < self.d_out_max:
                self.d_out_max = room
            if margin is None or slack < margin:
                margin, worst = slack, f"word {word} read {read}, overwritten {overwritten}"
        rules.append(Rule("reorder overwrite after read", margin, worst))
        return rules

    # ---------------------------------------------------------- throughput
    def throughput(self):
        """Kept decisions per step per engine over whole periods of steady state."""
        periods = self.slots // self.tiles - 4
        first = self.tb_start(2 * self.tiles, 0)
        last = first + periods * self.window_steps
        decided = 0
        for slot in range(self.slots):
            for engine in range(self.engines):
                begin = self.tb_start(slot, engine)
                for offset in range(self.window_steps - 1 - (self.head + self.kept - 1),
                                    self.window_steps - self.head):
                    decided += first <= begin + offset < last
        return decided / (self.tiles * self.engines * (last - first))

    def check(self):
        return self.check_corner_turn() + self.check_survivor() + self.check_reorder()


# ================================================================ report

def prove(constants, latency=None, periods=24):
    schedule = Schedule(constants, latency or Latency(), periods)
    rules = schedule.check()
    return schedule, rules


def report(schedule, rules, out=sys.stdout):
    constants, latency = schedule.constants, schedule.latency
    print(f"constants        ENGINES_PER_TILE = {schedule.engines}, S0 = {constants['S0']}, "
          f"TB_BASE = {constants['TB_BASE']}, D_OUT = {constants['D_OUT']}, "
          f"TILE_STEPS = {constants['TILE_STEPS']}", file=out)
    print(f"latencies        SRAM read {latency.sram_read} steps, feed {latency.feed[0]} to {latency.feed[1]} "
          f"and return {latency.ret[0]} to {latency.ret[1]} real stages, "
          f"traceback read lead {latency.tb_lead[0]} to {latency.tb_lead[1]} steps, "
          f"pack and write {latency.pack[0]} to {latency.pack[1]} steps", file=out)
    last_slot = schedule.slots - 1
    print(f"simulated        {schedule.windows} windows, {schedule.steps_per_cycle} steps per accepted cycle, "
          f"steps 0 to {schedule.tb_start(last_slot, schedule.engines - 1) + schedule.window_steps}",
          file=out)
    print(file=out)
    print(f"{'rule':52} {'margin':>6}  worst case (steps)", file=out)
    for rule in rules:
        flag = "" if rule.ok else "  VIOLATED"
        print(f"{rule.name:52} {rule.margin:6d}  {rule.worst}{flag}", file=out)
    print(file=out)

    engine = schedule.throughput()
    block = engine * schedule.tiles * schedule.engines
    full_rate = schedule.steps_per_cycle / ACCEPT_SPACING[schedule.engines]
    print(f"{'D_OUT range that works, accepted cycles':52} {schedule.d_out_min} to {schedule.d_out_max}",
          file=out)
    print(f"{'corner-turn samples in flight':52} {schedule.ct_in_flight} of "
          f"{CT_WORDS * schedule.word_samples}", file=out)
    print(f"{'engine throughput, decisions per step':52} {engine:.4f}", file=out)
    print(f"{'block throughput, decisions per step':52} {block:.2f}", file=out)
    print(f"{'block throughput, decisions per accepted cycle':52} "
          f"{block * schedule.steps_per_cycle:.2f}", file=out)
    print(f"{'block throughput at full input rate, per cycle':52} {block * full_rate:.2f} "
          f"(one accepted cycle in {ACCEPT_SPACING[schedule.engines]})", file=out)

    failed = [rule for rule in rules if not rule.ok]
    print("SCHEDULE " + ("FAIL" if failed else "PASS"), file=out)
    return not failed


def main(argv=None):
    parser = argparse.ArgumentParser(description="Prove the bank and overwrite rules of the schedule.")
    parser.add_argument("--package", default=str(PACKAGE))
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="override a package constant")
    parser.add_argument("--periods", type=int, default=24,
                        help="128-step periods to simulate (24 cover every address pattern)")
    parser.add_argument("--sram-read", type=int, default=2)
    parser.add_argument("--feed", type=int, nargs=2, default=(0, 3), metavar=("MIN", "MAX"))
    parser.add_argument("--return", dest="ret", type=int, nargs=2, default=(0, 3), metavar=("MIN", "MAX"))
    parser.add_argument("--tb-lead", type=int, nargs=2, default=(0, 2), metavar=("MIN", "MAX"))
    parser.add_argument("--pack", type=int, nargs=2, default=(1, 4), metavar=("MIN", "MAX"))
    args = parser.parse_args(argv)

    overrides = dict(item.split("=") for item in args.set)
    constants = read_package(args.package, overrides)

    latency = Latency(args.sram_read, tuple(args.feed), tuple(args.ret),
                      tuple(args.tb_lead), tuple(args.pack))
    schedule, rules = prove(constants, latency, args.periods)
    return 0 if report(schedule, rules) else 1


if __name__ == "__main__":
    sys.exit(main())
