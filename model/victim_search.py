import argparse
import random
import sys
from functools import partial
from multiprocessing import Pool
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ldc_cycles as cycles  # noqa: E402

ENTRIES = 12   # the top's PATCH_ENTRIES
SLOPES = (1.0, 1.25, 1.5, 1.75, 2.0, 2.25, 2.5, 2.75, 3.0)
LATERAL = tuple(range(-48, 49, 4))
VERTICAL = (-2.5, -2.0, -1.5, -1.0, -0.5, 0.0, 0.5, 1.0, 1.5, 2.0, 2.5)


# CYCLE MODEL WITH THE RTL'S VICTIM ORDER
# The RTL gives the victims, in pointer order, to the fills in bank order. Each pair's blocks are listed by
# bank, with a stable sort so that each bank still fetches the block listed first, and the cycle model's own
# victim order then matches the RTL's.
# A victim counts when its entry was chosen one or two cycles before (SPACINGS), the fill of that choice being
# still on its way.
class VictimPipe(cycles.Pipe):
    def __init__(self, entries, spacings=(1, 2)):
        super().__init__(entries)
        self.chosen = [None] * entries
        self.spacings = spacings
        self.in_flight = 0

    def victim(self, protected, cycle):
        index = super().victim(protected, cycle)
        if self.chosen[index] is not None and cycle - self.chosen[index] in self.spacings:
            self.in_flight += 1
        self.chosen[index] = cycle
        return index


def stripe_work(mesh, cfg):
    work = cycles.stripe_work(mesh, cfg)
    for pair in work.pairs:
        pair.blocks = tuple(sorted(pair.blocks, key=lambda block: block[1]))
    return work


def count_in_flight(mesh, configs, entries=ENTRIES, spacings=(1, 2)):
    # victims chosen while a fill chosen one or two cycles earlier is still on its way, per stripe
    pipe = VictimPipe(entries, spacings)
    counts = []
    beat = 0
    for cfg in configs:
        before = pipe.in_flight
        beat = pipe.run_stripe(stripe_work(mesh, cfg), beat)
        counts.append(pipe.in_flight - before)
    return counts


# SEARCH
# Each trial draws a horizontal stretch per channel about the image centre, with lateral and vertical offsets,
# and runs one 64 x 16 stripe at each Bayer phase.
def trial(number, entries=ENTRIES, spacings=(1, 2)):
    import gen_cases  # not at the top, because gen_cases imports this module

    draw = random.Random(number)
    sign = draw.choice((1, -1))
    slopes = tuple(sign * draw.choice(SLOPES) for _ in range(3))
    lateral = tuple(float(draw.choice(LATERAL)) for _ in range(3))
    vertical = tuple(draw.choice(VERTICAL) for _ in range(3))
    mesh = gen_cases.build_mesh(0, gen_cases.stretch(slopes, lateral, vertical))
    counts = [count_in_flight(mesh, [gen_cases.config(64, 16, 224, 64, 0, bayer)], entries, spacings)[0]
              for bayer in range(4)]
    return number, counts, slopes, lateral, vertical


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--first", type=int, default=0)
    parser.add_argument("--trials", type=int, default=12000)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--show", type=int, default=10)
    parser.add_argument("--entries", type=int, default=ENTRIES)
    parser.add_argument("--spacing", type=int, choices=(1, 2),
                        help="count only victims chosen this many cycles after the earlier choice")
    arguments = parser.parse_args()

    spacings = (arguments.spacing,) if arguments.spacing else (1, 2)
    work = partial(trial, entries=arguments.entries, spacings=spacings)
    with Pool(arguments.jobs) as pool:
        results = pool.map(work, range(arguments.first, arguments.first + arguments.trials), chunksize=50)
    found = [result for result in results if any(result[1])]
    found.sort(key=lambda result: (-sum(1 for count in result[1] if count), -sum(result[1]), result[0]))

    print(f"{len(found)} of {len(results)} trials choose a victim with its fill in flight")
    print(f"{'trial':>6}  {'per Bayer phase':16}  slopes / lateral / vertical")
    for number, counts, slopes, lateral, vertical in found[:arguments.show]:
        print(f"{number:6}  {str(counts):16}  {slopes} / {lateral} / {vertical}")
    return 0 if found else 1


if __name__ == "__main__":
    sys.exit(main())
