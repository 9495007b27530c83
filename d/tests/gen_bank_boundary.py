import argparse
import multiprocessing
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import gen_cases as cases
import rht_model as rm

N_COMB_RANGE = range(8, 13)
HEADER = "// Written by d/tests/gen_bank_boundary.py from model/rht_model.py.\n"
BANK_SPAN = 1024


class Vectors:
    """Commands, offered pixels and expected codes of the bank-boundary bench, for one N_COMB."""

    def __init__(self, n_comb):
        self.model = rm.Regulus(n_comb)
        self.commands = []
        self.pixels = []
        self.expected = []
        self.case_count = 0
        self.page_number = 0
        self.open_case = None

    # COMMANDS

    def op(self, name, a=0, b=0, c=0, note="-"):
        self.commands.append(f"{name} {a & 0xFFFFFFFF:x} {b & 0xFFFFFFFF:x} {c & 0xFFFFFFFF:x} {note}")

    def case(self, name, codes):
        """Opens a case after a pixel reset; codes is the number of drop codes that it expects."""
        self.close()
        self.model.reset_pixel()
        self.page_number = 0
        self.open_case = (name, len(self.expected) + codes)
        self.op("case", len(self.pixels), len(self.expected), len(self.expected) + codes, name)
        self.case_count += 1

    def close(self):
        if self.open_case is None:
            return
        name, end = self.open_case
        assert end == len(self.expected), f"{name}: {len(self.expected)} codes against {end} announced"
        self.feed()
        self.op("done", len(self.expected), note=name)
        self.open_case = None

    def write(self, addr, data):
        self.model.reg_write(addr, data)
        self.op("write", addr, data, note=cases.register_name(addr))

    def read(self, addr):
        value, mask = self.model.reg_read(addr)
        self.op("read", addr, value, mask, cases.register_name(addr))

    def start(self, config):
        for addr, data in config.words():
            self.write(addr, data)
        self.write(rm.APPLY, 1)
        self.op("wait_cycles", 40)
        self.read(rm.STATUS)
        self.write(rm.CTRL, 1)
        self.read(rm.STATUS)

    def rate(self, valid_percent, ready_percent):
        self.op("rate", valid_percent, ready_percent)

    def stall(self, code, delay, length):
        """drop_out_ready low for length cycles, from delay cycles after code is offered."""
        self.op("stall", code, delay, length)

    def gap(self, pixel, length):
        """pix_in_valid low for length cycles before pixel is offered."""
        self.op("gap", pixel, length)

    def feed(self):
        self.op("feed", len(self.pixels))

    def wait_accepted(self, count):
        self.op("wait_accepted", count)

    def require(self, name, count):
        """A floor on a count of the bench's bank probes for the open case."""
        self.op("require", count, note=name)

    # PIXELS

    def page(self, length, lines, image, cut=None):
        """Sends a page in arrival order, up to cut pixels. Returns the code index of every line end."""
        line_ends = []
        page = self.page_number
        self.page_number += 1
        sent = 0
        for line in range(lines):
            for j in range(length):
                if cut is not None and sent == cut:
                    return line_ends
                x = j if line % 2 == 0 else length - 1 - j
                data = image(x, line)
                self.pixels.append((data, j == 0, j == length - 1, line == 0 and j == 0))
                code, sol, eol, sof = self.model.pixel(data, j == 0, j == length - 1, line == 0 and j == 0)
                where = (page << 36) | (line << 24) | (j << 12) | x
                self.expected.append((where, code, sol, eol, sof))
                sent += 1
            line_ends.append(len(self.expected) - 1)
        return line_ends

    # FILES

    def files(self, folder):
        self.close()
        self.op("end", len(self.expected), self.case_count)
        n = self.model.n_comb
        with open(os.path.join(folder, f"bank_boundary.n{n}.cmd"), "w") as handle:
            handle.write("\n".join(self.commands) + "\n")
        with open(os.path.join(folder, f"bank_boundary.n{n}.exp.hex"), "w") as handle:
            handle.write(HEADER)
            handle.write("// {page[7:0], line[11:0], j[11:0], x[11:0], sof, eol, sol, code[11:0]} per drop code\n")
            for where, code, sol, eol, sof in self.expected:
                word = (where << 15) | (int(sof) << 14) | (int(eol) << 13) | (int(sol) << 12) | code
                handle.write(f"{word:015x}\n")

    def pixel_text(self):
        lines = [HEADER, "// {sof, eol, sol, data[47:0]} per offered pixel\n"]
        for data, sol, eol, sof in self.pixels:
            word = (int(sof) << 50) | (int(eol) << 49) | (int(sol) << 48) | data
            lines.append(f"{word:013x}\n")
        return "".join(lines)


# CASES

def lengths(vectors, rng, length):
    """Five lines at full rate, then four with random stalls on both streams."""
    vectors.case(f"length_{length}", 9 * length)
    vectors.start(cases.fine_table(rng, length))
    vectors.rate(100, 100)
    vectors.page(length, 5, cases.cluster_image(rng))
    vectors.feed()
    vectors.op("wait_outputs", len(vectors.expected))
    vectors.rate(85, 70)
    vectors.page(length, 4, cases.random_image(rng))
    if length <= BANK_SPAN:
        vectors.require("bank1_accesses", 0)


def turn_stalls(vectors, rng, length, offsets, delays, stall_lengths, lines_a_page):
    """One drop_out_ready stall at each line turn, swept over its start and length.

    A stall is placed by the code it follows: offset 0 is the last code of a
    line, positive offsets come before it and negative ones after it. The
    three delays cover the three cycles of a pixel slot.
    """
    sweep = [(offset, delay, stall) for stall in stall_lengths for offset in offsets for delay in delays]
    pages = -(-len(sweep) // (lines_a_page - 1))
    vectors.case(f"turns_{length}", pages * lines_a_page * length)
    vectors.start(cases.fine_table(rng, length))
    vectors.rate(100, 100)
    for page in range(pages):
        line_ends = vectors.page(length, lines_a_page, cases.cluster_image(rng))
        # The last line of a page is cut by the next sof, so it has no turn.
        for line_end in line_ends[:-1]:
            if not sweep:
                break
            offset, delay, stall = sweep.pop(0)
            vectors.stall(line_end - offset, delay, stall)


def turn_gaps(vectors, rng, length, offsets, gap_lengths, lines_a_page):
    """An input gap at each line turn, with the output always ready."""
    sweep = [(offset, gap) for gap in gap_lengths for offset in offsets]
    pages = -(-len(sweep) // (lines_a_page - 1))
    vectors.case(f"turn_gaps_{length}", pages * lines_a_page * length)
    vectors.start(cases.fine_table(rng, length))
    vectors.rate(100, 100)
    for page in range(pages):
        line_ends = vectors.page(length, lines_a_page, cases.cluster_image(rng))
        for line_end in line_ends[:-1]:
            if not sweep:
                break
            offset, gap = sweep.pop(0)
            vectors.gap(line_end - offset, gap)


def cuts(vectors, rng, name, length, plan, valid_percent=100, ready_percent=100):
    """Pages that the next sof cuts, one page for each (line, j, gap) of the plan.

    The sof takes the place of pixel j of the given line, after an input gap
    of that many cycles. A last page of three whole lines then reads what its
    own first line wrote.
    """
    codes = sum(line * length + j for line, j, _ in plan) + 3 * length
    vectors.case(name, codes)
    vectors.start(cases.fine_table(rng, length))
    vectors.rate(valid_percent, ready_percent)
    for line, j, gap in plan:
        vectors.page(length, line + 1, cases.cluster_image(rng), cut=line * length + j)
        if gap:
            vectors.gap(len(vectors.pixels), gap)
    vectors.page(length, 3, cases.cluster_image(rng))
    vectors.require("cut_bank1", len(plan))


def cuts_with_apply(vectors, rng):
    """Cuts whose sof waits for an apply that changes the line length."""
    plan = [(2048, 1, 100), (1027, 2, 1024), (2048, 2, 1500), (1025, 2, 1023)]
    codes = sum(line * length + j for length, line, j in plan) + 3 * 2048
    vectors.case("cuts_apply", codes)
    config = cases.fine_table(rng, plan[0][0])
    vectors.start(config)
    vectors.rate(100, 100)
    next_lengths = [length for length, _, _ in plan[1:]] + [2048]
    for (length, line, j), next_length in zip(plan, next_lengths):
        cut = line * length + j
        vectors.page(length, line + 1, cases.cluster_image(rng), cut=cut)
        vectors.feed()
        # Staged while this page still runs, so that its sof finds the apply pending
        vectors.wait_accepted(len(vectors.pixels) - 400)
        vectors.write(rm.LINE_LENGTH, next_length)
        vectors.write(rm.APPLY, 1)
        vectors.read(rm.STATUS)
    vectors.page(2048, 3, cases.cluster_image(rng))
    vectors.feed()
    vectors.op("wait_outputs", len(vectors.expected))
    vectors.read(rm.STATUS)
    vectors.require("cut_bank1", len(plan))


def build(n_comb):
    vectors = Vectors(n_comb)
    rng = random.Random(27)
    for length in (1023, 1024, 1025, 1027, 2048):
        lengths(vectors, rng, length)

    turn_stalls(vectors, rng, 2048, offsets=range(-3, 9), delays=(0, 1, 2), stall_lengths=(1, 2, 3, 5), lines_a_page=9)
    vectors.require("held_bank1", 1)
    vectors.require("read_write_bank1", 1)
    turn_stalls(vectors, rng, 1027, offsets=range(-2, 7), delays=(0, 1, 2), stall_lengths=(1, 3), lines_a_page=9)
    turn_gaps(vectors, rng, 2048, offsets=range(-3, 7), gap_lengths=(7, 9, 12), lines_a_page=9)

    # Line 1 runs right to left and reads x = 2,044 down, bank 1 until j = 1,020.
    positions = (1, 2, 3, 4, 5, 6, 7, 9, 13, 40, 400, 1000)
    cuts(vectors, rng, "cuts_right_to_left", 2048, [(1, j, 0) for j in positions])
    # Line 2 runs left to right, and its reads reach x = 1,024 as pixel 1,022 or so is taken.
    positions = (1024, 1025, 1500, 2040, 2043, 2045, 2047)
    cuts(vectors, rng, "cuts_left_to_right", 2048, [(2, j, 0) for j in positions])
    # Line 2 of 1,027 pixels reads x = 1,024 to 1,026 last.
    cuts(vectors, rng, "cuts_1027", 1027, [(2, j, 0) for j in (1022, 1023, 1024, 1025, 1026)])
    cuts(vectors, rng, "cuts_stalled", 2048, [(1, j, 0) for j in (2, 5, 11, 300)], valid_percent=90, ready_percent=60)
    # The last pixels of a left-to-right line, when the next line's first
    # reads in bank 1 have just been let go, so that reads are in flight at
    # the cut. A cut in line 0 is followed by one in line 2, whose line 1
    # reads whatever those reads left in the queue. The skid takes up an
    # input gap of up to six cycles, so the longer gaps are the ones that
    # move the sof.
    plan = []
    for gap in (0, 6, 7, 8, 9, 10, 12, 15):
        for j in (2046, 2047):
            plan += [(0, j, gap), (2, j, gap)]
    cuts(vectors, rng, "cuts_at_turn", 2048, plan)
    cuts_with_apply(vectors, rng)
    return vectors


def write_one(job):
    n_comb, folder = job
    vectors = build(n_comb)
    vectors.files(folder)
    return n_comb, vectors.pixel_text(), len(vectors.pixels), len(vectors.expected), vectors.case_count


def main():
    parser = argparse.ArgumentParser(description="Write the bank-boundary bench's vectors from the reference model.")
    parser.add_argument("--out", required=True, help="folder for the vectors")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    with multiprocessing.Pool(min(args.jobs, len(N_COMB_RANGE))) as pool:
        results = pool.map(write_one, [(n, args.out) for n in N_COMB_RANGE])
    texts = {text for _, text, _, _, _ in results}
    assert len(texts) == 1, "pixels depend on N_COMB"
    with open(os.path.join(args.out, "bank_boundary.pix.hex"), "w") as handle:
        handle.write(texts.pop())
    _, _, pixels, codes, count = results[0]
    print(f"bank_boundary: {count} cases, {pixels} pixels, {codes} codes, N_COMB {N_COMB_RANGE[0]} to {N_COMB_RANGE[-1]}")


if __name__ == "__main__":
    main()
