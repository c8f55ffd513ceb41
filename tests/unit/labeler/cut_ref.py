#!/usr/bin/env python3
# ============================================================================
# cut_ref.py : labeler unit cases of lines cut short
# ============================================================================
# Usage: cut_ref.py <case folder>
#
# Extends the reference of labeler_ref.py, which writes the unit cases of the
# specification with every line 2,048 pixels long. Two rules of release 1.5
# are added here: a line can end early, with the end field of its LINE_END
# set, and a defect or severe region that closes on line M frees its label at
# the start of line M + 1 rather than M + 2.
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import labeler_ref as ref  # noqa: E402

BLANKING = 52

CUT_LENGTHS = {"cut": {4: 1100, 10: 600, 15: 700, 16: 300},
               "random_cut": {line: random.Random(f"cut-{line}").randint(1, 2047)
                              for line in range(120) if random.Random(f"line-{line}").random() < 0.35}}


# ---- Child close rule -------------------------------------------------------

class Level(ref.Level):
    def line(self, line, runs):
        closes = super().line(line, runs)
        # A child level's closes count against the line before, so their
        # labels are free from the next line start.
        if closes and not self.object_level:
            self.given_up[line] -= len(closes)
            self.given_up[line - 1] = self.given_up.get(line - 1, 0) + len(closes)
        return closes


# ---- Streams ------------------------------------------------------------------

def stream_items(lines, mark_every=16, lengths=None):
    """Items as the run coder sends them, with lines that end early and the least blanking after them."""
    items = []
    base = 0
    for line, runs in enumerate(lines):
        length = lengths[line] if lengths else ref.LINE_PIXELS
        items.append((base, ref.ITEM_LINE_START, 0, 0, 0, 0, 0))
        ends = {run[1]: run for run in runs}
        starts = {run[0] for run in runs}
        open_run = False
        for x in range(length):
            if x in starts:
                open_run = True
            if x - 1 in ends:
                s, e, total, peak, parent = ends[x - 1]
                items.append((base + x + 1, ref.ITEM_RUN, s, e, total, peak, parent))
            if not open_run and mark_every and (x % mark_every == 0 or x - 1 in ends):
                items.append((base + x + 2, ref.ITEM_MARK, 0, x, 0, 0, 0))
            if x in ends:
                open_run = False
        if length - 1 in ends:
            s, e, total, peak, parent = ends[length - 1]
            items.append((base + length + 1, ref.ITEM_RUN, s, e, total, peak, parent))
        items.append((base + length + 2, ref.ITEM_LINE_END, 0, int(length < ref.LINE_PIXELS), 0, 0, 0))
        base += length + BLANKING
    return items


# ---- Shapes -------------------------------------------------------------------

def cut_lines():
    """A comb over a base, specks past a cut, short lines in a row and a lone last run."""
    lines = [[] for _ in range(22)]
    # A U whose left arm past the cut at 1,100 is written before an island
    # absorbs it
    lines[0] = [(0, 500), (2010, 2030)]
    lines[1] = [(8 * k, 8 * k) for k in range(63)] + [(2010, 2012), (2028, 2030)]
    lines[2] = [(8 * k, 8 * k) for k in range(63)] + [(2010, 2012), (2019, 2021), (2028, 2030)]
    lines[3] = ([(8 * k, 8 * k) for k in range(63)] + [(1105 + 8 * k, 1105 + 8 * k) for k in range(112)]
                + [(2010, 2012), (2018, 2030)])
    # the short line, whose runs the next line passes while the specks retire
    lines[4] = [(6 * j, 6 * j + 4) for j in range(183)]
    lines[5] = [(2 * k, 2 * k) for k in range(101)]
    # a full comb, a short line under part of it, and a dense line that needs
    # run-buffer entries while the comb's entries are still kept
    lines[8] = [(0, 1021)]
    lines[9] = [(4 * k, 4 * k) for k in range(256)]
    lines[10] = [(4 * k, 4 * k) for k in range(150)]
    lines[11] = [(2 * k, 2 * k) for k in range(256)]
    lines[14] = [(0, 20)] + [(40 + 8 * k, 40 + 8 * k) for k in range(200)]
    lines[15] = [(0, 20)] + [(40 + 8 * k, 40 + 8 * k) for k in range(83)]
    lines[16] = [(6 * k, 6 * k) for k in range(50)]
    lines[18] = [(2040, 2047)]
    for line in lines:
        line.sort()
    return [ref.merge_touching(line) for line in lines]


def random_cut_lines(rng):
    """The random texture, denser, with about a third of its lines cut short."""
    lines = []
    cuts = CUT_LENGTHS["random_cut"]
    for line in range(120):
        mask = [False] * ref.LINE_PIXELS
        prev = lines[-1] if lines else []
        for s, e in prev:
            if rng.random() < 0.9:
                s2 = max(0, s + rng.randint(-6, 6))
                e2 = min(ref.X_LAST, max(s2, e + rng.randint(-6, 6)))
                for x in range(s2, e2 + 1):
                    mask[x] = True
        for _ in range(rng.randint(0, 40)):
            s = rng.randint(0, ref.X_LAST)
            e = min(ref.X_LAST, s + rng.randint(0, 30))
            for x in range(s, e + 1):
                mask[x] = True
        spans = ref.spans_from_mask(mask)
        if line in cuts:
            spans = [(a, min(b, cuts[line] - 1)) for a, b in spans if a < cuts[line]]
        lines.append(spans[:300])
    return lines


# ---- Cases --------------------------------------------------------------------

def main():
    outdir = Path(sys.argv[1])
    outdir.mkdir(parents=True, exist_ok=True)
    # write_case looks up Level and stream_items in the reference module
    ref.Level = Level
    for level_name, object_level in (("object", True), ("defect", False)):
        for shape in ("cut", "random_cut"):
            rng = random.Random(f"{shape}-{level_name}")
            lines = cut_lines() if shape == "cut" else random_cut_lines(rng)
            lengths = [CUT_LENGTHS[shape].get(line, ref.LINE_PIXELS) for line in range(len(lines))]
            ref.stream_items = lambda runs, mark_every, lengths=lengths: stream_items(runs, mark_every, lengths)
            ref.write_case(outdir, f"{level_name}_{shape}", lines, object_level, rng, 16, 0.3, 0)


if __name__ == "__main__":
    main()
