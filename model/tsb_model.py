#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# tsb_model.py  Transaction-level reference model of Clonmel-TSB
# ---------------------------------------------------------------------------
"""Transaction-level reference model of Clonmel-TSB.

Run with --self-test to play every case in tests/cases through the model and
compare its verdicts and error bits with those that the cases expect. Run with
--case FILE to print what the model gives for one case.
"""

import argparse
import pathlib
import sys

ROW_BYTES = 64
GRANULES = 8
TAGS = 64
FULL = (1 << (8 * ROW_BYTES)) - 1

# Configuration registers
REG_CTRL = 0x00
REG_WATERMARK = 0x01
REG_AGE_LIMIT = 0x02
REG_ERROR = 0x04
FORWARD_ENABLE = 0x1
DRAIN_ENABLE = 0x2
FLUSH = 0x4
ERROR_FILL_NOT_PENDING = 0x1
ERROR_LOAD_TAG_PENDING = 0x2

# Case records, one 256-bit word a line, as the testbench reads them
OP_END, OP_STORE, OP_LOAD, OP_FILL, OP_CLOSE, OP_DRAIN = 0x00, 0x01, 0x02, 0x03, 0x04, 0x05
OP_RELEASE, OP_CFG, OP_WAIT, OP_ERRORS, OP_FLUSH, OP_HOLD = 0x06, 0x07, 0x08, 0x09, 0x0A, 0x0B
OP_DRAINED = 0x0C
FILL_AT_VERDICT, FILL_BY_CASE = 0xFF, 0xFE
EXPECT_REPLAY, EXPECT_EXACT, EXPECT_REUSE = 0x01, 0x02, 0x04
VERDICT_CYCLES = 6
BLOCKING = (OP_CLOSE, OP_RELEASE, OP_CFG, OP_ERRORS, OP_FLUSH, OP_DRAINED)
BLOCKING_CYCLES = 1000


# ---------------------------------------------------------------------------
# Row data
# ---------------------------------------------------------------------------
def byte_bits(mask):
    bits = 0
    for b in range(ROW_BYTES):
        if mask >> b & 1:
            bits |= 0xFF << (8 * b)
    return bits


def granule_mask(g):
    return 0xFF << (8 * g)


def overlay(row, mask, data):
    bits = byte_bits(mask)
    return (row & ~bits & FULL) | (data & bits)


def seed_data(seed):
    return sum(((seed * 37 + b * 101 + 90) & 0xFF) << (8 * b) for b in range(ROW_BYTES))


def mix32(value):
    x = value & 0xFFFFFFFF
    x ^= x >> 16
    x = (x * 0x7FEB352D) & 0xFFFFFFFF
    x ^= x >> 15
    x = (x * 0x846CA68B) & 0xFFFFFFFF
    x ^= x >> 16
    return x


def l1_initial(addr):
    base = (addr & 0xFFFFFFFF) ^ (((addr >> 32) & 0x3FF) << 22)
    return sum(mix32(base ^ ((word * 0x9E3779B9) & 0xFFFFFFFF)) << (32 * word) for word in range(16))


def slice_of(addr):
    index = 0
    for shift in range(0, 12, 2):
        index ^= (addr >> shift) & 3
    return index


# ---------------------------------------------------------------------------
# Model
# ---------------------------------------------------------------------------
class Row:
    def __init__(self, addr, order):
        self.addr = addr
        self.mask = 0
        self.data = 0
        self.order = order
        self.draining = False


class Entry:
    def __init__(self, mask, data, replay):
        self.mask = mask
        self.data = data
        self.replay = replay


class TsbModel:
    """Rows per address, the forward buffer's tag flags, an L1 and the memory image."""

    def __init__(self):
        self.open = {}
        self.draining = {}
        self.l1 = {}
        self.memory = {}
        self.ctrl = FORWARD_ENABLE | DRAIN_ENABLE
        self.watermark = 16
        self.age_limit = 32
        self.errors = 0
        self.pending = [False] * TAGS
        self.double = [False] * TAGS
        self.entry = [None] * TAGS
        self.allocations = 0
        self.drained = []

    def touch(self, addr):
        if addr not in self.l1:
            self.l1[addr] = l1_initial(addr)
            self.memory[addr] = self.l1[addr]

    # Stores coalesce into the open row of their address or allocate one
    def store(self, addr, mask, data):
        self.touch(addr)
        self.memory[addr] = overlay(self.memory[addr], mask, data)
        row = self.open.get(addr)
        if row is None:
            row = Row(addr, self.allocations)
            self.allocations += 1
            self.open[addr] = row
        row.data = overlay(row.data, mask, data)
        row.mask |= mask

    # Per granule, the open row wins, uncovered bytes come from the draining
    # row, and a granule needing both rows replays the load.
    def verdict(self, addr, same_cycle_stores=()):
        open_row = self.open.get(addr)
        draining_row = self.draining.get(addr)
        o_mask = open_row.mask if open_row else 0
        d_mask = draining_row.mask if draining_row else 0
        if not self.ctrl & FORWARD_ENABLE:
            return 0, 0, (o_mask | d_mask) != 0
        mask = 0
        data = 0
        from_open = 0
        for g in range(GRANULES):
            o = o_mask & granule_mask(g)
            d = d_mask & granule_mask(g)
            if o and d & ~o:
                return 0, 0, True
            if o:
                mask |= o
                data |= open_row.data & byte_bits(o)
                from_open |= granule_mask(g)
            elif d:
                mask |= d
                data |= draining_row.data & byte_bits(d)
        # A store of the same cycle that coalesces into the open row writes its
        # granules at the edge at which the load reads them (DR-1).
        if open_row is not None:
            for store_addr, store_mask in same_cycle_stores:
                written = 0
                for g in range(GRANULES):
                    if store_mask & granule_mask(g):
                        written |= granule_mask(g)
                if store_addr == addr and written & from_open:
                    return 0, 0, True
        return mask, data, False

    def load(self, addr, tag, same_cycle_stores=()):
        self.touch(addr)
        mask, data, replay = self.verdict(addr, same_cycle_stores)
        if self.pending[tag]:
            self.errors |= ERROR_LOAD_TAG_PENDING
            self.double[tag] = True
        self.pending[tag] = True
        self.entry[tag] = Entry(mask, data, replay)
        return mask, replay, self.memory[addr], self.l1[addr]

    # Returns ("row", data), ("none", None) or ("unspecified", None)
    def fill(self, tag, data):
        if not self.pending[tag]:
            self.errors |= ERROR_FILL_NOT_PENDING
            return "row", data
        self.pending[tag] = False
        entry = self.entry[tag]
        if self.double[tag]:
            self.double[tag] = False
            return "unspecified", None
        if entry.replay:
            return "none", None
        return "row", overlay(data, entry.mask, entry.data)

    def close_all(self):
        if not self.ctrl & DRAIN_ENABLE:
            return
        for addr, row in sorted(self.open.items(), key=lambda item: item[1].order):
            if addr not in self.draining:
                row.draining = True
                self.draining[addr] = row
                del self.open[addr]

    def drain(self, addr):
        row = self.draining.pop(addr, None)
        if row is None:
            return None
        self.l1[addr] = overlay(self.l1[addr], row.mask, row.data)
        self.drained.append((addr, row.mask, row.data))
        return row

    def release(self):
        for addr in list(self.draining):
            self.drain(addr)

    def flush(self):
        while self.open or self.draining:
            self.release()
            self.close_all()
            if not self.ctrl & DRAIN_ENABLE:
                break

    def write_register(self, addr, value):
        if addr == REG_CTRL:
            self.ctrl = value & 0x7
        elif addr == REG_WATERMARK:
            self.watermark = value & 0x3F
        elif addr == REG_AGE_LIMIT:
            self.age_limit = value & 0xFF
        elif addr == REG_ERROR:
            self.errors &= ~value


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------
FIELDS = (("op", 8), ("delay", 16), ("addr", 48), ("tag", 8), ("mask", 64), ("seed", 16),
          ("expect_mask", 64), ("fill", 8), ("flags", 8), ("spare", 16))


def read_case(path):
    """The records of a case file, each a dict of FIELDS with its line number."""
    records = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        text = line.split("//")[0].strip().replace("_", "")
        if not text:
            continue
        if len(text) != 64:
            raise ValueError(f"{path}:{number}: a record has 64 hex digits, not {len(text)}")
        word = int(text, 16)
        record = {"line": number}
        shift = 256
        for name, width in FIELDS:
            shift -= width
            record[name] = word >> shift & ((1 << width) - 1)
        records.append(record)
    return records


def play(records, name="case"):
    """Plays a case through the model. Returns the list of mismatches."""
    model = TsbModel()
    problems = []
    cycle = 0
    timed = []
    for record in records:
        if record["op"] == OP_END:
            break
        cycle += record["delay"]
        timed.append((cycle, record))
        if record["op"] in BLOCKING:
            cycle += BLOCKING_CYCLES
    fills = []
    last_load = {}

    def where(record):
        return f"{name}:{record['line']}"

    def merge(tag, data, source, image):
        kind, merged = model.fill(tag, data)
        if kind == "row" and image is not None and merged != image:
            problems.append(f"{source}: merged row of tag {tag} differs from the stores before the load")

    index = 0
    while True:
        pending_cycles = [c for c, _ in timed[index:]] + [due for due, _, _ in fills]
        if not pending_cycles:
            break
        now = min(pending_cycles)
        group = []
        while index < len(timed) and timed[index][0] == now:
            group.append(timed[index][1])
            index += 1
        stores = [(r["addr"], r["mask"]) for r in group if r["op"] == OP_STORE]

        # Loads see the state before every other event of their cycle
        for record in group:
            if record["op"] != OP_LOAD:
                continue
            if record["flags"] & EXPECT_REUSE and model.pending[record["tag"]]:
                problems.append(f"{where(record)}: tag {record['tag']} reused before the fill of its earlier load")
            mask, replay, image, l1_row = model.load(record["addr"], record["tag"], stores)
            last_load[record["tag"]] = (l1_row, image)
            if record["flags"] & EXPECT_EXACT:
                want_replay = bool(record["flags"] & EXPECT_REPLAY)
                if mask != record["expect_mask"] or replay != want_replay:
                    problems.append(f"{where(record)}: verdict mask {mask:016x} replay {int(replay)}, "
                                    f"the case expects {record['expect_mask']:016x} replay {int(want_replay)}")
            if record["fill"] != FILL_BY_CASE:
                offset = VERDICT_CYCLES if record["fill"] == FILL_AT_VERDICT else record["fill"]
                fills.append((now + offset, record, (l1_row, image)))

        # Drains of this cycle were still seen by its loads
        for record in group:
            if record["op"] == OP_DRAIN:
                if model.drain(record["addr"]) is None:
                    problems.append(f"{where(record)}: no draining row of {record['addr']:x} to drain")
            elif record["op"] == OP_RELEASE:
                model.release()
        for record in group:
            if record["op"] == OP_STORE:
                model.store(record["addr"], record["mask"], seed_data(record["seed"]))

        # Fills, those of the cases and those that follow a load
        due = [item for item in fills if item[0] == now]
        fills = [item for item in fills if item[0] != now]
        for _, record, (l1_row, image) in due:
            merge(record["tag"], l1_row, where(record), image)
        for record in group:
            if record["op"] == OP_FILL:
                l1_row, _ = last_load.get(record["tag"], (seed_data(record["seed"]), None))
                merge(record["tag"], l1_row, where(record), None)

        for record in group:
            op = record["op"]
            if op == OP_CLOSE:
                model.close_all()
            elif op == OP_CFG:
                model.write_register(record["addr"] & 0x3F, record["mask"] & 0xFFFFFFFF)
            elif op == OP_ERRORS:
                if model.errors != record["mask"] & 0xFFFFFFFF:
                    problems.append(f"{where(record)}: ERROR {model.errors:x}, the case expects {record['mask']:x}")
                model.errors = 0
            elif op == OP_FLUSH:
                problems += final_check(model, where(record))
            elif op == OP_DRAINED:
                if not model.ctrl & DRAIN_ENABLE:
                    problems.append(f"{where(record)}: nothing drains with DRAIN_ENABLE 0")
                model.flush()
                if record["addr"] in model.open or record["addr"] in model.draining:
                    problems.append(f"{where(record)}: rows of {record['addr']:x} left after FLUSH")
            elif op not in (OP_STORE, OP_LOAD, OP_FILL, OP_DRAIN, OP_RELEASE, OP_WAIT, OP_HOLD):
                problems.append(f"{where(record)}: unknown operation {op:#x}")
    problems += final_check(model, f"{name}:end")
    return problems


def final_check(model, where):
    model.ctrl |= DRAIN_ENABLE
    model.flush()
    problems = [f"{where}: L1 row {addr:x} differs from the stores after the flush"
                for addr in model.memory if model.l1[addr] != model.memory[addr]]
    model.ctrl &= ~FLUSH
    return problems


def describe(records, name):
    """Prints the mismatches of one case."""
    problems = play(records, name)
    for line in problems:
        print(line)
    print(f"{name}: {len(problems)} mismatches")
    return problems


def self_test(folder):
    cases = sorted(pathlib.Path(folder).glob("*.hex"))
    if not cases:
        print(f"no cases in {folder}")
        return 1
    failed = 0
    for path in cases:
        records = read_case(path)
        problems = play(records, path.name)
        loads = sum(1 for r in records if r["op"] == OP_LOAD and r["flags"] & EXPECT_EXACT)
        print(f"{path.name}: {len(records)} records, {loads} verdicts checked, {len(problems)} mismatches")
        for line in problems:
            print(f"  {line}")
        failed += bool(problems)

    # The comparison itself must fail on a wrong expectation
    records = read_case(cases[0])
    target = next((r for r in records if r["op"] == OP_LOAD and r["flags"] & EXPECT_EXACT), None)
    if target is None:
        print("no checked verdict to corrupt for the negative test")
        return 1
    target["expect_mask"] ^= 1
    if not play(records, cases[0].name):
        print("a corrupted expectation passed")
        return 1
    print(f"a corrupted expectation in {cases[0].name} fails as it should")
    if failed:
        print(f"MODEL FAIL: {failed} of {len(cases)} cases")
        return 1
    print(f"MODEL PASS: {len(cases)} cases")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--self-test", action="store_true", help="play every case and compare")
    parser.add_argument("--case", help="play one case file")
    parser.add_argument("--cases", default=str(pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"))
    arguments = parser.parse_args()
    if arguments.case:
        return 1 if describe(read_case(arguments.case), pathlib.Path(arguments.case).name) else 0
    if arguments.self_test:
        return self_test(arguments.cases)
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
