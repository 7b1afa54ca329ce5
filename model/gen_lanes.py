#!/usr/bin/env python3
# Writes tests/cases/lanes2.hex and tests/cases/lanes3.hex for the core bench
# at 2 and 3 lanes (tests/lanes/core_lanes_tb.sv).
#
# Every token is one 32-bit hex word and every record is one line, its first
# token the record code:
#
#   00000001 slot d0 d1 d2 d3              descriptor, d0 carrying bits 31:0
#   00000002 queue gap n w0 .. w(n-1)      queue words, at most one every gap + 1 cycles
#   00000003 tag chan n w0 .. w(n-1)       expected result words of one tag, in order
#   00000004 n w0 .. w(n-1)                expected cascade words, in order
#   00000005 bank addr high low            bank word placed in the SRAM before a phase
#   00000006 bank addr high low            expected bank word after the last phase
#   00000007 switches                      run the phase, needing that many changes of
#                                          written bank between consecutive bank writes
#   00000000                               end
#
# Lines starting with // are comments.  The records of a phase come before
# its run record, and no operation of a phase reads or writes a word that
# another operation of the same phase writes, so the model may run them one
# after another.

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import mti_model as model

COMMAND = "python3 model/gen_lanes.py"
REPOSITORY = pathlib.Path(__file__).resolve().parents[1]

DESCRIPTOR = 1
QUEUE_WORDS = 2
EXPECT_RESULT = 3
EXPECT_CASCADE = 4
PRELOAD = 5
EXPECT_BANK = 6
RUN = 7
RESET = 8
END = 0


# OPERANDS AND DESTINATIONS

def bank(number, address, stride=1):
    return ("bank", number, address, stride)


def queue(number, gap=0):
    return ("queue", number, gap)


ONE = ("one",)
CASCADE = ("cascade",)


def fabric(tag, channel=0):
    return ("fabric", tag, channel)


def descriptor_of(a, b, destination, length, count):
    fields = model.Descriptor(len_m1=length - 1, count_m1=count - 1)
    for prefix, operand in (("a", a), ("b", b)):
        if operand[0] == "bank":
            setattr(fields, f"{prefix}_src", model.Source.BANK)
            setattr(fields, f"{prefix}_bank", operand[1])
            setattr(fields, f"{prefix}_addr", operand[2])
            setattr(fields, f"{prefix}_stride", operand[3])
        elif operand[0] == "queue":
            setattr(fields, f"{prefix}_src", model.Source.QUEUE)
            setattr(fields, f"{prefix}_queue", operand[1])
        else:
            setattr(fields, f"{prefix}_src", model.Source.ONE)
    if destination[0] == "bank":
        fields.dst = model.Destination.BANK
        fields.d_bank, fields.d_addr, fields.d_stride = destination[1:]
    elif destination[0] == "fabric":
        fields.dst = model.Destination.FABRIC
        fields.tag, fields.chan = destination[1:]
    else:
        fields.dst = model.Destination.CASCADE
    return fields


# VALUES

def value(generator):
    """A normal BF16 value of moderate size, or now and then zero."""
    if generator.random() < 0.06:
        return 0x0000
    return (generator.getrandbits(1) << 15) | (generator.randint(112, 140) << 7) \
        | generator.getrandbits(7)


def vector_words(generator, lanes):
    """Fabric words of one random vector; at 3 lanes bits 63:48 carry garbage."""
    bits = model.pack_vector([value(generator) for _ in range(lanes)], lanes)
    words = model.vector_to_words(bits, lanes)
    if lanes == 3:
        words[1] |= generator.randint(1, 0xFFFF) << 16
    return words


# PHASES

class Bench:

    def __init__(self, lanes, seed):
        self.lanes = lanes
        self.generator = random.Random(seed)
        self.core = model.Core(0, lanes)
        self.lines = []
        self.touched = set()
        self.regions = []
        self.tags = iter(range(1, model.TAGS))

    def comment(self, text):
        self.lines.append(f"// {text}")

    def record(self, *words):
        self.lines.append(" ".join(f"{word & 0xFFFFFFFF:08x}" for word in words))

    def preload(self, number, address, word):
        self.core.banks[number][address] = word
        self.touched.add((number, address))
        self.record(PRELOAD, number, address, word >> 32, word)

    def vectors_read(self, operand, steps):
        if operand[0] != "bank":
            return set()
        _, number, address, stride = operand
        return {(number, self.core.bank_address(address, stride, step)) for step in range(steps)}

    def phase(self, title, operations, switches=0):
        """Run the operations (slot, a, b, destination, LEN, COUNT) in the model and write the phase."""
        self.comment(title)
        reads = []
        writes = []
        cascade = []
        for slot, a, b, destination, length, count in operations:
            fields = descriptor_of(a, b, destination, length, count)
            steps = length * count
            for operand in (a, b):
                if operand[0] == "queue":
                    words = [word for _ in range(steps) for word in vector_words(self.generator, self.lanes)]
                    self.core.queues[operand[1]].words.extend(words)
                    self.record(QUEUE_WORDS, operand[1], operand[2], len(words), *words)

            outcome = self.core.execute(fields)
            assert outcome.complete and not outcome.reads_own_writes
            assert all(stream.available() == 0 for stream in self.core.queues)
            reads.append(self.vectors_read(a, steps) | self.vectors_read(b, steps))
            written = {(number, address) for number, address, _ in outcome.bank_writes}
            assert len(written) == len(outcome.bank_writes), "a word written twice"
            writes.append(written)
            self.touched |= written
            if destination[0] == "bank":
                words = len(outcome.bank_writes)
                self.regions.append((destination[1], destination[2], destination[3], words))

            self.record(DESCRIPTOR, slot, *fields.to_words())
            if outcome.fabric_words:
                self.record(EXPECT_RESULT, destination[1], destination[2], len(outcome.fabric_words),
                            *[word for _, _, word in outcome.fabric_words])
            cascade.extend(outcome.cascade_words)

        for index, written in enumerate(writes):
            for other in range(len(operations)):
                if other != index:
                    assert not written & (reads[other] | writes[other]), f"{title}: operations overlap"
            assert not written & reads[index], f"{title}: an operation reads its own result"
        if cascade:
            self.record(EXPECT_CASCADE, len(cascade), *cascade)
        self.record(RUN, switches)

    def reset(self):
        """rst_n alone between phases: the banks keep their words, and every operation has ended."""
        assert all(stream.available() == 0 for stream in self.core.queues)
        self.comment("reset from rst_n alone; the words written so far must read back unchanged")
        self.record(RESET)

    def read_back(self):
        """Every written region through the constant-one source to the fabric, eight slots a phase."""
        per_word = 2 if self.lanes == 2 else 1
        regions = list(self.regions)
        while regions:
            batch, regions = regions[:model.SLOTS], regions[model.SLOTS:]
            operations = [(slot, bank(number, address, stride), ONE,
                           fabric(next(self.tags), slot % 2), 1, words * per_word)
                          for slot, (number, address, stride, words) in enumerate(batch)]
            self.phase("read-back of the written words", operations)

    def image(self):
        self.comment("bank words after the last phase")
        for number, address in sorted(self.touched):
            word = self.core.banks[number][address]
            self.record(EXPECT_BANK, number, address, word >> 32, word)

    def text(self, command):
        header = [
            f"// Generated by {command}: core bench stimulus and expected results at "
            f"{self.lanes} lanes from the reference model",
        ]
        return "\n".join(header + self.lines + [f"{END:08x}"]) + "\n"


def two_lanes():
    bench = Bench(2, "lanes 2")
    tags = bench.tags
    bench.phase("loads from the queues: two slots writing pairs into banks 1 and 2 by turns", [
        (0, queue(0, gap=2), ONE, bank(1, 0x10), 1, 13),
        (1, queue(1), ONE, bank(2, 0x40, 3), 1, 20),
        (2, queue(2), queue(3), bank(3, 0x00, 2), 2, 9),
    ], switches=4)
    bench.phase("bank-fed operations: halves, strides, LEN > 1, destination among the sources", [
        (0, bank(1, 0x10), bank(2, 0x40, 3), fabric(next(tags), 1), 1, 13),
        (1, bank(2, 0x40, 3), ONE, bank(4, 0x80, 5), 4, 5),
        (2, bank(3, 0x00, 2), bank(1, 0x10), bank(3, 0x81), 1, 9),
        (3, bank(1, 0x10), ONE, CASCADE, 3, 3),
        (4, bank(1, 0x10), bank(2, 0x40, 3), bank(5, 0xFD), 2, 7),
    ])
    bench.phase("two slots writing odd and even results into banks 6 and 7 by turns", [
        (0, queue(0, gap=1), bank(3, 0x81), bank(6, 0x20, 2), 1, 9),
        (1, bank(4, 0x80, 5), queue(1), bank(7, 0x60), 1, 6),
    ], switches=4)
    bench.reset()
    bench.read_back()
    bench.image()
    return bench


def three_lanes():
    bench = Bench(3, "lanes 3")
    tags = bench.tags
    bench.comment("bank 5 holds garbage in bits 63:48")
    for address in range(8):
        lanes = model.pack_vector([value(bench.generator) for _ in range(3)], 3)
        bench.preload(5, address, lanes | bench.generator.randint(1, 0xFFFF) << 48)
    bench.phase("loads from the queues, with garbage in bits 63:48 of each vector", [
        (0, queue(0, gap=2), ONE, bank(1, 0x20, 2), 1, 7),
        (1, queue(1), queue(2), bank(2, 0x30), 3, 4),
        (2, queue(3), ONE, fabric(next(tags), 1), 1, 6),
    ], switches=2)
    bench.phase("bank-fed operations reading the padded words", [
        (0, bank(5, 0x00), bank(1, 0x20, 2), fabric(next(tags), 0), 1, 7),
        (1, bank(5, 0x00), ONE, bank(6, 0x10), 1, 8),
        (2, bank(2, 0x30), ONE, bank(2, 0x50, 3), 2, 2),
        (3, bank(1, 0x20, 2), bank(5, 0x01), CASCADE, 2, 3),
    ])
    bench.regions.append((5, 0x00, 1, 8))
    bench.reset()
    bench.read_back()
    bench.image()
    return bench


def main():
    parser = argparse.ArgumentParser(description="Write the 2- and 3-lane core bench cases.")
    parser.add_argument("--output-dir", type=pathlib.Path, default=REPOSITORY / "tests" / "cases")
    arguments = parser.parse_args()
    arguments.output_dir.mkdir(parents=True, exist_ok=True)
    for lanes, build in ((2, two_lanes), (3, three_lanes)):
        path = arguments.output_dir / f"lanes{lanes}.hex"
        path.write_text(build().text(COMMAND))
        print(f"wrote {path}")


if __name__ == "__main__":
    main()
