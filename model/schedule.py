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
CT_WORDS          = 512
CT_BANKS          = 8
CT_WORDS_PER_STEP = 3
CT_READ_EVERY     = 4
CT_READS_STEADY   = 4
SRV_HALF_WORDS    = 64
RO_WORDS          = 256
RO_BANKS          = 4
RO_WORD_SAMPLES   = 16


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


def read_package(path=PACKAGE):
    text = re.sub(r"//.*", "", Path(path).read_text())
    constants = {}
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        constants[name] = _evaluate(expression, constants)
    return constants


# ================================================================ latencies

@dataclass
class Latency:
    sram_read: int = 2          # steps
    feed: tuple = (0, 3)        # real-cycle stages, top to tile
    ret: tuple = (0, 3)         # real-cycle stages, tile to survivor write
    tb_lead: tuple = (0, 2)     # steps from survivor read to traceback use
    pack: tuple = (1, 3)        # steps from a word's last symbol to its write


@dataclass
class Rule:
    name: str
    margin: int
    worst: str

    @property
    def ok(self):
        return self.margin >= 0


# ================================================================ schedule

class Schedule:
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
        self.pair_spacing = self.window_steps // self.tiles
        self.pairs = periods * self.tiles
        self.windows = self.engines * self.pairs

        if self.engines != 2:
            raise SystemExit("schedule.py models two engines per tile only")
        if periods < 8:
            raise SystemExit("simulate at least 8 periods")

    # ---------------------------------------------------------- timetable
    def tile(self, pair):
        return pair % self.tiles

    def start(self, pair):
        return self.constants["S0"] + self.pair_spacing * pair + pair % CT_READ_EVERY

    def tb_start(self, pair, engine):
        return (self.constants["S0"] + self.pair_spacing * pair + self.window_steps
                + self.constants["TB_BASE"] + self.engines * self.tile(pair) + engine)

    def tile_step(self, pair, step):
        return self.start(pair) + self.latency.sram_read + step + self.constants["TILE_STEPS"]

    def entry_written(self, pair, step):
        """Step range in which the survivor entry of a window step is written.

        A real-cycle stage may fall in a gap between steps, so it adds no step
        to the early bound and one step to the late bound.
        """
        early = self.tile_step(pair, step)
        late = early + 1 + self.latency.feed[1] + self.latency.ret[1]
        return early, late

    def ct_word(self, window, index):
        return (self.kept * window - self.head) // self.word_samples + index

    # ---------------------------------------------------------- corner-turn
    @staticmethod
    def ct_slot(word):
        word %= CT_WORDS
        return (word + word // 8) % CT_BANKS, (word // 8) % (CT_WORDS // CT_BANKS)

    def ct_reads(self):
        reads = []
        for pair in range(self.pairs):
            for engine in range(self.engines):
                window = self.engines * pair + engine
                for index in range(self.window_steps // CT_READ_EVERY):
                    step = self.start(pair) + CT_READ_EVERY * index
                    reads.append((step, self.ct_word(window, index)))
        return reads

    def check_corner_turn(self):
        rules = []
        reads = self.ct_reads()
        horizon = max(step for step, _ in reads) + 1

        # write banks
        worst = 0
        for step in range(horizon):
            banks = Counter(self.ct_slot(CT_WORDS_PER_STEP * step + k)[0]
                            for k in range(CT_WORDS_PER_STEP))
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

        # exactly four reads per step while every tile is busy
        first = max(self.start(pair) for pair in range(self.tiles))
        last = min(self.start(pair) + self.window_steps - 1
                   for pair in range(self.pairs - self.tiles, self.pairs))
        counts = [sum(per_step[step].values()) for step in range(first, last + 1)]
        exact = min(counts) == max(counts) == CT_READS_STEADY
        rules.append(Rule(f"corner-turn reads per step, steps {first} to {last}",
                          0 if exact else -1, f"{min(counts)} to {max(counts)} reads"))

        # written before read
        last_read = defaultdict(int)
        margin, worst = None, ""
        for step, word in reads:
            if word < 0:
                continue
            written = word // CT_WORDS_PER_STEP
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
            overwritten = (word + CT_WORDS) // CT_WORDS_PER_STEP
            slack = overwritten - step - 1
            if margin is None or slack < margin:
                margin, worst = slack, f"word {word} read {step}, overwritten {overwritten}"
        rules.append(Rule("corner-turn overwrite after last read", margin, worst))

        # span from the oldest word still to be read to the newest written
        oldest = [None] * (horizon + 1)
        for word, step in last_read.items():
            if word < safe and (oldest[step] is None or word < oldest[step]):
                oldest[step] = word
        for step in range(horizon - 1, -1, -1):
            if oldest[step] is None or (oldest[step + 1] is not None and oldest[step + 1] < oldest[step]):
                oldest[step] = oldest[step + 1]
        span = max(CT_WORDS_PER_STEP * (step + 1) - oldest[step + 1] for step in range(first, last))
        self.ct_in_flight = self.word_samples * span
        return rules

    # ---------------------------------------------------------- survivor memory
    def survivor_half(self, pair):
        return (pair // self.tiles) % 2

    def check_survivor(self):
        rules = []
        lead_low, lead_high = self.latency.tb_lead
        words_read = range(self.head // 2, self.window_steps // 2)

        # ports: engine 0 on even offsets, engine 1 on odd
        reads = defaultdict(Counter)
        writes = defaultdict(Counter)
        for pair in range(self.pairs):
            tile = self.tile(pair)
            for step in range(self.window_steps):
                writes[tile][self.entry_written(pair, step)[0]] += 1
            for engine in range(self.engines):
                for word in words_read:
                    offset = self.window_steps - 2 - 2 * word
                    reads[tile][self.tb_start(pair, engine) + offset] += 1
        worst = max(max(steps.values()) for steps in reads.values())
        rules.append(Rule("survivor reads, one per macro per step", 1 - worst,
                          f"{worst} reads in one step"))
        worst = max(max(steps.values()) for steps in writes.values())
        rules.append(Rule("survivor writes, one per macro per step", 1 - worst,
                          f"{worst} writes in one step"))

        # entries written before the traceback reads them
        margin, worst = None, ""
        for pair in range(self.pairs):
            for engine in range(self.engines):
                for word in words_read:
                    offset = self.window_steps - 2 - 2 * word
                    read = self.tb_start(pair, engine) + offset - lead_high
                    written = self.entry_written(pair, 2 * word + 1)[1]
                    slack = read - written - 1
                    if margin is None or slack < margin:
                        margin = slack
                        worst = f"pair {pair} engine {engine} word {word}: written {written}, read {read}"
        rules.append(Rule("survivor read after write", margin, worst))

        # not rewritten by the next pair on the same half before the last read
        margin, worst = None, ""
        for pair in range(self.pairs):
            follower = pair + self.tiles
            while follower < self.pairs and self.survivor_half(follower) != self.survivor_half(pair):
                follower += self.tiles
            if follower >= self.pairs:
                continue
            for word in words_read:
                offset = self.window_steps - 2 - 2 * word
                last = max(self.tb_start(pair, engine) for engine in range(self.engines)) + offset - lead_low
                rewritten = self.entry_written(follower, 2 * word)[0]
                slack = rewritten - last - 1
                if margin is None or slack < margin:
                    margin = slack
                    worst = f"pair {pair} word {word}: read {last}, pair {follower} writes {rewritten}"
        rules.append(Rule("survivor overwrite after last read", margin, worst))

        # best state present and still held when traceback starts
        margin, worst = None, ""
        last_step = self.window_steps - 1
        for pair in range(self.pairs - self.tiles):
            ready = self.entry_written(pair, last_step)[1] + 1
            replaced = self.entry_written(pair + self.tiles, last_step)[0] + 1
            for engine in range(self.engines):
                begin = self.tb_start(pair, engine)
                slack = min(begin - ready - 1, replaced - begin - 1)
                if margin is None or slack < margin:
                    margin = slack
                    worst = f"pair {pair} engine {engine}: ready {ready}, taken {begin}, replaced {replaced}"
        rules.append(Rule("survivor best state held at traceback start", margin, worst))
        return rules

    # ---------------------------------------------------------- reorder buffer
    def ro_complete(self, word):
        """Traceback step that decides the first (last decided) sample of a stream word."""
        words_per_window = self.kept // RO_WORD_SAMPLES
        window = word // words_per_window
        step = self.head + RO_WORD_SAMPLES * (word % words_per_window)
        return self.tb_start(window // self.engines, window % self.engines) + self.window_steps - 1 - step

    def ro_group_words(self, group):
        first = self.group * group
        return range(first // RO_WORD_SAMPLES, (first + self.group - 1) // RO_WORD_SAMPLES + 1)

    def check_reorder(self):
        rules = []
        pack_low, pack_high = self.latency.pack
        d_out = self.constants["D_OUT"]
        words = self.windows * self.kept // RO_WORD_SAMPLES
        groups = self.windows * self.kept // self.group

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
                last_read[word] = group + d_out
        rules.append(Rule("reorder reads, one per bank per step", 1 - worst,
                          f"{worst} reads in one bank"))

        # written before the output reads it, and the D_OUT range that works
        margin, worst = None, ""
        self.d_out_min = 0
        for group in range(groups):
            for word in self.ro_group_words(group):
                written = self.ro_complete(word) + pack_high
                slack = group + d_out - written - 1
                self.d_out_min = max(self.d_out_min, written + 1 - group)
                if margin is None or slack < margin:
                    margin, worst = slack, f"group {group} word {word}: written {written}, read {group + d_out}"
        rules.append(Rule("reorder read after write", margin, worst))

        # not overwritten before the output has read it
        margin, worst = None, ""
        self.d_out_max = None
        for word in range(words - RO_WORDS):
            overwritten = self.ro_complete(word + RO_WORDS) + pack_low
            slack = overwritten - last_read[word] - 1
            room = overwritten - 1 - (last_read[word] - d_out)
            if self.d_out_max is None or room < self.d_out_max:
                self.d_out_max = room
            if margin is None or slack < margin:
                margin, worst = slack, f"word {word} read {last_read[word]}, overwritten {overwritten}"
        rules.append(Rule("reorder overwrite after read", margin, worst))
        return rules

    # ---------------------------------------------------------- throughput
    def throughput(self):
        """Kept decisions per step per engine over whole periods of steady state."""
        periods = self.pairs // self.tiles - 4
        first = self.tb_start(2 * self.tiles, 0)
        last = first + periods * self.window_steps
        decided = 0
        for pair in range(self.pairs):
            for engine in range(self.engines):
                begin = self.tb_start(pair, engine)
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
    print(f"constants        S0 = {constants['S0']}, TB_BASE = {constants['TB_BASE']}, "
          f"D_OUT = {constants['D_OUT']}, TILE_STEPS = {constants['TILE_STEPS']}", file=out)
    print(f"latencies        SRAM read {latency.sram_read} steps, feed {latency.feed[0]} to {latency.feed[1]} "
          f"and return {latency.ret[0]} to {latency.ret[1]} real stages, "
          f"traceback read lead {latency.tb_lead[0]} to {latency.tb_lead[1]} steps, "
          f"pack and write {latency.pack[0]} to {latency.pack[1]} steps", file=out)
    print(f"simulated        {schedule.pairs} window pairs, "
          f"steps 0 to {schedule.tb_start(schedule.pairs - 1, 1) + schedule.window_steps}", file=out)
    print(file=out)
    print(f"{'rule':52} {'margin':>6}  worst case", file=out)
    for rule in rules:
        flag = "" if rule.ok else "  VIOLATED"
        print(f"{rule.name:52} {rule.margin:6d}  {rule.worst}{flag}", file=out)
    print(file=out)

    engine = schedule.throughput()
    blocks = schedule.tiles * schedule.engines
    print(f"{'D_OUT range that works':52} {schedule.d_out_min} to {schedule.d_out_max}", file=out)
    print(f"{'corner-turn samples in flight':52} {schedule.ct_in_flight} of "
          f"{CT_WORDS * schedule.word_samples}", file=out)
    print(f"{'engine throughput, decisions per step':52} {engine:.4f}", file=out)
    print(f"{'block throughput, decisions per step':52} {engine * blocks:.2f}", file=out)

    failed = [rule for rule in rules if not rule.ok]
    print("SCHEDULE " + ("FAIL" if failed else "PASS"), file=out)
    return not failed


def main(argv=None):
    parser = argparse.ArgumentParser(description="Prove the bank and overwrite rules of the schedule.")
    parser.add_argument("--package", default=str(PACKAGE))
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="override a package constant")
    parser.add_argument("--periods", type=int, default=24,
                        help="128-step periods to simulate (addresses repeat every 8)")
    parser.add_argument("--sram-read", type=int, default=2)
    parser.add_argument("--feed", type=int, nargs=2, default=(0, 3), metavar=("MIN", "MAX"))
    parser.add_argument("--return", dest="ret", type=int, nargs=2, default=(0, 3), metavar=("MIN", "MAX"))
    parser.add_argument("--tb-lead", type=int, nargs=2, default=(0, 2), metavar=("MIN", "MAX"))
    parser.add_argument("--pack", type=int, nargs=2, default=(1, 3), metavar=("MIN", "MAX"))
    args = parser.parse_args(argv)

    constants = read_package(args.package)
    for item in args.set:
        name, value = item.split("=")
        constants[name] = int(value)

    latency = Latency(args.sram_read, tuple(args.feed), tuple(args.ret),
                      tuple(args.tb_lead), tuple(args.pack))
    schedule, rules = prove(constants, latency, args.periods)
    return 0 if report(schedule, rules) else 1


if __name__ == "__main__":
    sys.exit(main())
