import argparse
import collections
import dataclasses
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ldc_model as model  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent

# TIMING ASSUMPTIONS (cycles)
HANDSHAKE = 20           # stripe start request to start done, through the ring domain
FRONT_LATENCY = 5        # stripe go to the first pair in the skid buffer: site, mesh 1-3, tags
ROW_START = 4            # mesh unit gap before the first pair of every row, padding rows included
SKID_DEPTH = 2
BEAT_BUFFER = 4
OUTPUT_DEPTH = 32
SAMPLE_READ = 3          # lookup to sample read
OUTPUT_LATENCY = 14      # lookup to the rgb transfer of the beat that the pair completes
DRAIN_TO_READY = 2       # drained flop, then the raw_ready flop
WINDOW_BLOCK_ROWS = 16


@dataclasses.dataclass
class Pair:
    blocks: tuple            # (key, bank) in the order the pair lists them
    row: int
    row_first: bool
    row_last: bool
    padding: bool
    makes_output: bool


@dataclasses.dataclass
class StripeWork:
    config: model.Config
    pairs: list
    window_low: list
    window_high: list


@dataclasses.dataclass
class Counters:
    cycles: int = 0
    rgb_beats: int = 0
    first_raw: int = 0
    last_rgb: int = 0
    stall_window: int = 0
    stall_credit: int = 0
    stall_claim: int = 0
    stall_bank: int = 0
    empty: int = 0
    fills: int = 0
    input_claims: int = 0


def block_list(geometry, y, x_pair):
    blocks = []
    for x in (x_pair, x_pair + 1):
        columns = (int(geometry.column_a[y, x]) >> 1, int(geometry.column_b[y, x]) >> 1)
        rows = (int(geometry.row_a[y, x]), int(geometry.row_b[y, x]))
        for row in rows:
            for column in columns:
                block = (row << 8 | column, (row & 1) << 1 | (column & 1))
                if block not in blocks:
                    blocks.append(block)
    return tuple(blocks)


def stripe_work(mesh, cfg):
    # the geometry's arrays start at the walk's first column
    geometry = model.stripe_geometry(mesh, cfg, check_stepping=False)
    walk_first, walk_end = cfg.walk_pairs
    output_first, output_end = cfg.output_pairs
    pairs = []
    for y in range(cfg.height + 2):
        padding = y >= cfg.height
        for pair in range(walk_first, walk_end):
            blocks = () if padding else block_list(geometry, y, 2 * (pair - walk_first))
            output = y >= 2 and output_first <= pair < output_end
            pairs.append(Pair(blocks, y, pair == walk_first, pair == walk_end - 1, padding, output))
    return StripeWork(cfg, pairs, [int(v) for v in geometry.window_low], [int(v) for v in geometry.window_high])


class Pipe:
    def __init__(self, entries):
        self.entries = entries
        self.tags = [None] * entries
        self.last_read = [-1] * entries
        self.where = {}
        self.pointer = 0
        self.credits = OUTPUT_DEPTH
        self.returns = collections.deque()
        self.counters = Counters()

    def invalidate(self, keep=None):
        for index, key in enumerate(self.tags):
            if key is not None and (keep is None or not keep(key >> 8)):
                del self.where[key]
                self.tags[index] = None

    def victim(self, protected, cycle):
        for step in range(self.entries):
            index = (self.pointer + step) % self.entries
            if index not in protected:
                self.pointer = (index + 1) % self.entries
                return index
        raise AssertionError("no victim among entries that the pair does not hit")

    def run_stripe(self, work, first_beat):
        cfg = work.config
        counters = self.counters
        block_columns = cfg.block_columns
        block_rows = cfg.block_rows
        total_beats = block_rows * block_columns
        pairs = work.pairs

        # input state
        accepted = 0
        written = 0
        buffer = collections.deque()
        raw_ready = True
        claim = None
        writes_from = first_beat + HANDSHAKE + 1
        input_done = None

        # front and lookup state
        next_pair = 0
        earliest = writes_from + FRONT_LATENCY + ROW_START
        skid = collections.deque()
        skid_ready = True
        window_low_prev = 0
        last_pass = None

        cycle = first_beat
        while last_pass is None or input_done is None:
            while self.returns and self.returns[0] <= cycle:
                self.returns.popleft()
                self.credits += 1
            rows_visible = written // block_columns

            # LOOKUP
            used_banks = 0
            window_update = None
            if skid:
                pair = pairs[skid[0]]
                stall = None
                if not pair.padding and pair.row_first and rows_visible <= work.window_high[pair.row] \
                        and rows_visible < block_rows:
                    stall = "window"
                elif pair.makes_output and self.credits == 0:
                    stall = "credit"
                elif not pair.padding:
                    protected = {self.where[key] for key, _ in pair.blocks if key in self.where}
                    for key, bank in pair.blocks:
                        if key in self.where:
                            continue
                        if bank == claim:
                            stall = stall or "claim"
                            continue
                        if used_banks >> bank & 1:
                            stall = stall or "bank"
                            continue
                        # the block is in its bank and not yet overwritten by block row + 16
                        row, column = key >> 8, key & 0xFF
                        assert row * block_columns + column < written
                        assert (row + WINDOW_BLOCK_ROWS) * block_columns + column >= written
                        index = self.victim(protected, cycle)
                        # a fill chosen now lands at the end of cycle + 2; every earlier pair has read by then
                        assert self.last_read[index] <= cycle + 2
                        if self.tags[index] is not None:
                            del self.where[self.tags[index]]
                        self.tags[index] = key
                        self.where[key] = index
                        protected.add(index)
                        used_banks |= 1 << bank
                        counters.fills += 1
                if stall:
                    setattr(counters, "stall_" + stall, getattr(counters, "stall_" + stall) + 1)
                else:
                    skid.popleft()
                    for key, _ in pair.blocks:
                        self.last_read[self.where[key]] = cycle + SAMPLE_READ
                    if pair.makes_output:
                        self.credits -= 1
                        transfer = cycle + OUTPUT_LATENCY
                        self.returns.append(transfer + 1)
                        counters.rgb_beats += 1
                        counters.last_rgb = max(counters.last_rgb, transfer)
                    if not pair.padding and pair.row_first:
                        low = work.window_low[pair.row]
                        self.invalidate(lambda row: low <= row < low + WINDOW_BLOCK_ROWS)
                    if not pair.padding and pair.row_last:
                        window_update = work.window_low[pair.row]
                        # No lookup reads the banks after the last row, so the rest of the input is let through.
                        if pair.row == cfg.height - 1:
                            window_update = block_rows
                    if pair.padding and pair.row_last and pair.row == cfg.height + 1:
                        last_pass = cycle
            elif next_pair < len(pairs):
                counters.empty += 1
            if cycle - first_beat > 64 * (len(pairs) + total_beats):
                raise AssertionError(f"no progress: {written} of {total_beats} beats written, "
                                     f"{next_pair} of {len(pairs)} pairs sent")

            # INPUT WRITE
            if buffer and cycle >= writes_from:
                block_row, block_column = divmod(buffer[0], block_columns)
                bank = (block_row & 1) << 1 | (block_column & 1)
                if claim is not None:
                    assert claim == bank and not used_banks >> bank & 1
                    write = True
                    counters.input_claims += 1
                elif block_row < WINDOW_BLOCK_ROWS or block_row - WINDOW_BLOCK_ROWS < window_low_prev:
                    write = not used_banks >> bank & 1
                else:
                    write = False
                if write:
                    buffer.popleft()
                    written += 1
                    if written == total_beats:
                        input_done = cycle

            # INPUT ACCEPT
            if raw_ready and accepted < total_beats:
                buffer.append(accepted)
                accepted += 1

            # FRONT
            if skid_ready and next_pair < len(pairs) and cycle >= earliest:
                skid.append(next_pair)
                next_pair += 1
                if next_pair < len(pairs):
                    earliest = cycle + 1 + (ROW_START if pairs[next_pair].row_first else 0)

            # END OF CYCLE
            if window_update is not None:
                window_low_prev = window_update
            raw_ready = len(buffer) < BEAT_BUFFER and accepted < total_beats
            skid_ready = len(skid) < SKID_DEPTH
            claim = None
            if len(buffer) == BEAT_BUFFER and cycle + 1 >= writes_from:
                block_row, block_column = divmod(buffer[0], block_columns)
                if block_row < WINDOW_BLOCK_ROWS or block_row - WINDOW_BLOCK_ROWS < window_low_prev:
                    claim = (block_row & 1) << 1 | (block_column & 1)
            cycle += 1

        self.invalidate()
        return max(last_pass + SAMPLE_READ, input_done) + DRAIN_TO_READY


def run(case_folder, entries):
    mesh, mesh2, stripes, _ = model.read_setup(case_folder)
    works = []
    current = mesh
    for stripe, (cfg, _) in zip(stripes, model.active_configs(stripes)):
        if stripe.flags & model.FLAG_MESH2:
            current = mesh2
        works.append(stripe_work(current, cfg))
    results = []
    for count in entries:
        pipe = Pipe(count)
        first_beat = 0
        next_beat = first_beat
        for work in works:
            next_beat = pipe.run_stripe(work, next_beat)
        counters = pipe.counters
        counters.first_raw = first_beat
        counters.cycles = counters.last_rgb - first_beat + 1
        results.append((count, counters, 2 * counters.rgb_beats / counters.cycles))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", type=Path, default=ROOT / "tests" / "cases" / "workload")
    parser.add_argument("--entries", type=int, nargs="+", default=[8, 12, 16])
    arguments = parser.parse_args()
    print(f"{'entries':>7} {'cycles':>7} {'figure':>6} {'fills':>6} {'window':>6} {'claim':>6} {'bank':>6} "
          f"{'empty':>6} {'claims':>6}")
    for count, counters, figure in run(arguments.case, arguments.entries):
        print(f"{count:7} {counters.cycles:7} {figure:6.3f} {counters.fills:6} {counters.stall_window:6} "
              f"{counters.stall_claim:6} {counters.stall_bank:6} {counters.empty:6} {counters.input_claims:6}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
