# ============================================================================
# labeler_ref.py : reference labeler and case writer for the unit bench
# ============================================================================
"""Reference for one labeler level, written from the specification's rules.

Usage: labeler_ref.py OUTDIR        writes every unit case into OUTDIR
"""
import random
import sys
from pathlib import Path

LINE_PIXELS = 2048
X_LAST = LINE_PIXELS - 1
RUNS_MAX = 256
LABELS = 256
LINE_CYCLES = 2100
AREA_MAX = 65535
CHILD_MAX = 65535
COUNT_MAX = 15
SUM_MAX = (1 << 22) - 1

ITEM_RUN, ITEM_MARK, ITEM_LINE_START, ITEM_LINE_END = 0, 1, 2, 3
FOLD_DEFECT, FOLD_SEVERE = 0, 1


# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
class Region:
    def __init__(self):
        self.link = None
        self.area = 0
        self.x_min = X_LAST
        self.x_max = 0
        self.sum = 0
        self.peak = 0
        self.parent = 0
        self.reach = 0
        self.last_line = -1
        self.defect_area = 0
        self.severe_area = 0
        self.count = 0
        self.child_peak = 0
        self.closed = False

    def root(self):
        node = self
        while node.link is not None:
            node = node.link
        return node


class Level:
    """One level of labeling over a list of lines of runs (s, e, sum, peak, parent)."""

    def __init__(self, object_level):
        self.object_level = object_level
        self.prev = []
        self.open = 0
        self.given_up = {}
        self.runs_dropped = 0
        self.exhausted = 0
        self.saturated = 0
        self.child_dropped = 0
        self.closes = []
        self.run_nodes = {}

    def _in_use(self, line):
        return self.open + self.given_up.get(line - 1, 0) + self.given_up.get(line, 0)

    def _give_up(self, line):
        self.open -= 1
        self.given_up[line] = self.given_up.get(line, 0) + 1

    def _contribute(self, region, run, line):
        s, e, total, peak, parent = run
        over = region.area + (e - s + 1) > AREA_MAX or region.sum + total > SUM_MAX
        region.area = min(AREA_MAX, region.area + e - s + 1)
        region.sum = min(SUM_MAX, region.sum + total)
        region.peak = max(region.peak, peak)
        region.parent = parent
        region.x_min = min(region.x_min, s)
        region.x_max = max(region.x_max, e)
        region.reach = e
        region.last_line = line
        return over

    def _merge(self, root, other):
        over = (root.area + other.area > AREA_MAX or root.sum + other.sum > SUM_MAX
                or root.defect_area + other.defect_area > CHILD_MAX
                or root.severe_area + other.severe_area > CHILD_MAX
                or root.count + other.count > COUNT_MAX)
        root.area = min(AREA_MAX, root.area + other.area)
        root.sum = min(SUM_MAX, root.sum + other.sum)
        root.peak = max(root.peak, other.peak)
        root.x_min = min(root.x_min, other.x_min)
        root.x_max = max(root.x_max, other.x_max)
        root.defect_area = min(CHILD_MAX, root.defect_area + other.defect_area)
        root.severe_area = min(CHILD_MAX, root.severe_area + other.severe_area)
        root.count = min(COUNT_MAX, root.count + other.count)
        root.child_peak = max(root.child_peak, other.child_peak)
        other.link = root
        return over

    def fold(self, kind, line, index, area, peak):
        node = self.run_nodes.get((line, index))
        if node is None:
            self.child_dropped += 1
            return
        root = node.root()
        if kind == FOLD_DEFECT:
            over = root.defect_area + area > CHILD_MAX or root.count + 1 > COUNT_MAX
            root.defect_area = min(CHILD_MAX, root.defect_area + area)
            root.count = min(COUNT_MAX, root.count + 1)
            root.child_peak = max(root.child_peak, peak)
        else:
            over = root.severe_area + area > CHILD_MAX
            root.severe_area = min(CHILD_MAX, root.severe_area + area)
        if over:
            self.saturated += 1

    def line(self, line, runs):
        """Label one line; returns the closes it proves, in order."""
        accepted = runs[:RUNS_MAX]
        self.runs_dropped += len(runs) - len(accepted)
        current = []
        for index, run in enumerate(accepted):
            s, e = run[0], run[1]
            roots = []
            for p, q, node in self.prev:
                if node is not None and p <= e + 1 and q + 1 >= s:
                    root = node.root()
                    if root not in roots:
                        roots.append(root)
            if roots:
                # The run and its merges are one record update, counted once
                region = roots[0]
                over = self._contribute(region, run, line)
                for other in roots[1:]:
                    over = self._merge(region, other) or over
                    self._give_up(line)
                self.saturated += int(over)
            elif self._in_use(line) < LABELS:
                region = Region()
                self.open += 1
                self.saturated += int(self._contribute(region, run, line))
            else:
                region = None
                self.exhausted += 1
            current.append((s, e, region))
            self.run_nodes[(line, index)] = region

        closing = []
        for p, q, node in self.prev:
            if node is None:
                continue
            root = node.root()
            if root.last_line == line - 1 and not root.closed and q == root.reach:
                root.closed = True
                closing.append(root)
        closes = []
        for root in closing:
            x = X_LAST if root.reach == X_LAST else root.reach + 1
            self._give_up(line)
            closes.append((line, x, root))
        self.closes.extend(closes)
        self.prev = current
        return closes


# ----------------------------------------------------------------------------
# Streams
# ----------------------------------------------------------------------------
def stream_items(lines, mark_every=16):
    """Item list [(time, type, start, end, sum, peak, parent)] as a run coder sends it."""
    items = []
    for line, runs in enumerate(lines):
        base = line * LINE_CYCLES
        items.append((base, ITEM_LINE_START, 0, 0, 0, 0, 0))
        ends = {run[1]: run for run in runs}
        starts = {run[0] for run in runs}
        open_run = False
        for x in range(LINE_PIXELS):
            if x in starts:
                open_run = True
            if x - 1 in ends:
                s, e, total, peak, parent = ends[x - 1]
                items.append((base + x + 1, ITEM_RUN, s, e, total, peak, parent))
            if open_run:
                pass
            elif mark_every and (x % mark_every == 0 or x - 1 in ends):
                items.append((base + x + 2, ITEM_MARK, 0, x, 0, 0, 0))
            if x in ends:
                open_run = False
        if X_LAST in ends:
            s, e, total, peak, parent = ends[X_LAST]
            items.append((base + LINE_PIXELS + 1, ITEM_RUN, s, e, total, peak, parent))
        items.append((base + LINE_PIXELS + 2, ITEM_LINE_END, 0, 0, 0, 0, 0))
    return items


def make_runs(spans, rng, parents=None):
    runs = []
    for k, (s, e) in enumerate(spans):
        peak = rng.randint(1, 255)
        length = e - s + 1
        total = min((1 << 19) - 1, sum(rng.randint(1, peak) for _ in range(min(length, 8))) * max(1, length // 8))
        parent = parents[k] if parents else 0
        runs.append((s, e, total, peak, parent))
    return runs


def spans_from_mask(mask):
    spans = []
    x = 0
    while x < len(mask):
        if mask[x]:
            s = x
            while x < len(mask) and mask[x]:
                x += 1
            spans.append((s, x - 1))
        else:
            x += 1
    return spans


# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------
def shape_lines(name, rng):
    """Returns a list of span lists, one per line."""
    if name == "shapes":
        lines = [[] for _ in range(50)]
        # region widening on both sides
        for k in range(8):
            lines[1 + k].append((300 - 10 * k, 310 + 10 * k))
        # V joined at its bottom
        for k in range(10):
            lines[2 + k].append((500 + 3 * k, 503 + 3 * k))
            lines[2 + k].append((600 - 3 * k, 603 - 3 * k))
        lines[12].append((520, 590))
        # three roots merged by one run
        for k in range(3):
            lines[15].append((800 + 40 * k, 810 + 40 * k))
        lines[16].append((795, 905))
        # stale labels two merges deep: a comb whose teeth join left to right
        for k in range(6):
            for t in range(4):
                lines[20 + k].append((1000 + 30 * t, 1005 + 30 * t))
        lines[26].append((1000, 1040))
        lines[26].append((1058, 1070))
        lines[26].append((1088, 1100))
        lines[27].append((1000, 1070))
        lines[27].append((1088, 1100))
        lines[28].append((1000, 1100))
        lines[29].append((1000, 1000))
        # a close at q = 2047 and a neighbour at 2046
        lines[30].append((2040, 2047))
        lines[31].append((2030, 2044))
        lines[33].append((2000, 2046))
        lines[34].append((2047, 2047))
        # same-label operations 1 to 4 cycles apart
        for gap in range(1, 6):
            base = 1300 + 60 * gap
            lines[35].append((base, base + 2))
            lines[36].append((base - 1, base))
            lines[36].append((base + 1 + gap, base + 2 + gap))
        # stale labels two merges deep: U region A holds island X, X absorbs A
        # after A's left arm is written, and Y absorbs X on the next line
        lines[40] += [(50, 55), (100, 200)]
        for line in range(41, 45):
            lines[line] += [(50, 55), (100, 105), (195, 200)]
        for line in range(42, 45):
            lines[line].append((150, 155))
        lines[45] += [(50, 55), (100, 105), (150, 200)]
        lines[46] += [(50, 200)]
        lines[47] += [(50, 60)]
        for line in lines:
            line.sort()
        return [merge_touching(line) for line in lines]
    if name in ("random", "dense"):
        lines = []
        new_runs, new_width, keep = (12, 60, 0.75) if name == "random" else (40, 25, 0.9)
        for line in range(120 if name == "random" else 60):
            mask = [False] * LINE_PIXELS
            prev = lines[-1] if lines else []
            for s, e in prev:
                if rng.random() < keep:
                    s2 = max(0, s + rng.randint(-6, 6))
                    e2 = min(X_LAST, max(s2, e + rng.randint(-6, 6)))
                    for x in range(s2, e2 + 1):
                        mask[x] = True
            for _ in range(rng.randint(0, new_runs)):
                s = rng.randint(0, X_LAST)
                e = min(X_LAST, s + rng.randint(0, new_width))
                for x in range(s, e + 1):
                    mask[x] = True
            spans = spans_from_mask(mask)
            lines.append(spans[:300])
        return lines
    if name == "speckle":
        lines = []
        for line in range(12):
            offset = line % 2
            lines.append([(offset + 2 * k, offset + 2 * k) for k in range(256)])
        lines.append([])
        return lines
    if name == "recycle":
        # a second field of 256 specks takes only labels freed by the first,
        # one NEW every second pixel
        lines = [[] for _ in range(9)]
        lines[1] = [(2 * k, 2 * k) for k in range(256)]
        lines[2] = [(2 * k + 1, 2 * k + 1) for k in range(256)]
        lines[6] = [(1024 + 2 * k, 1024 + 2 * k) for k in range(256)]
        return lines
    if name == "exhaust":
        # 200 specks joined by a scratch keep their labels given up for a line,
        # so a field of new specks exhausts the labels and recovers two lines on
        lines = [[] for _ in range(14)]
        lines[1] = [(8 * k, 8 * k + 1) for k in range(200)]
        lines[2] = [(0, 8 * 199 + 1)]
        lines[3] = [(4 * k, 4 * k) for k in range(200, 256)] + [(1900, 1901)]
        lines[3] = sorted(lines[3])
        lines[5] = [(8 * k, 8 * k + 2) for k in range(256)]
        lines[7] = [(8 * k, 8 * k + 2) for k in range(256)]
        lines[8] = [(8 * k + 1, 8 * k + 1) for k in range(256)]
        lines[10] = [(8 * k, 8 * k + 2) for k in range(256)]
        return lines
    if name == "limits":
        lines = [[] for _ in range(8)]
        lines[1] = [(7 * k, 7 * k + 2) for k in range(270)]
        lines[2] = [(7 * k + 1, 7 * k + 3) for k in range(270)]
        # saturation of the area by a wide long region
        for line in range(3, 8):
            lines[line].append((0, X_LAST))
        return [l for l in lines] + [[(0, X_LAST)] for _ in range(30)] + [[]]
    raise ValueError(name)


def merge_touching(spans):
    out = []
    for s, e in spans:
        if out and s <= out[-1][1] + 1:
            out[-1] = (out[-1][0], max(out[-1][1], e))
        else:
            out.append((s, e))
    return out


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------
def write_hex(path, words, width):
    digits = (width + 3) // 4
    with open(path, "w") as handle:
        handle.write("// generated by tests/unit/labeler/labeler_ref.py, do not edit\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def pack(fields, total):
    """Packs fields MSB first, left-aligned in a word of total bits."""
    value = 0
    used = 0
    for field, width in fields:
        assert 0 <= field < (1 << width), (field, width)
        value = (value << width) | field
        used += width
    return value << (total - used)


def write_case(outdir, name, lines, object_level, rng, mark_every=16, fold_share=0.3, late_bound=0):
    level = Level(object_level)
    runs_per_line = [make_runs(spans, rng, [0] * len(spans)) for spans in lines]
    if not object_level:
        runs_per_line = [[(s, e, t, p, rng.randint(0, 255)) for s, e, t, p, _ in runs] for runs in runs_per_line]

    folds = []
    events = []
    for line, runs in enumerate(runs_per_line):
        closes = level.line(line, runs)
        if object_level:
            # children proved on this line, inside object runs of the line before
            line_folds = []
            if line >= 1:
                for index, (s, e, *_rest) in enumerate(runs_per_line[line - 1][:RUNS_MAX]):
                    if rng.random() < fold_share:
                        q = rng.randint(s, e)
                        x = X_LAST if q == X_LAST else q + 1
                        kind = rng.choice([FOLD_DEFECT, FOLD_SEVERE])
                        line_folds.append((line, x, q, kind, line - 1, index, rng.randint(1, e - s + 1), rng.randint(1, 255)))
            line_folds.sort()
            pending = list(line_folds)
            for close_line, x, root in closes:
                while pending and (pending[0][0], pending[0][1]) <= (close_line, x):
                    fold = pending.pop(0)
                    level.fold(fold[3], fold[4], fold[5], fold[6], fold[7])
                    folds.append(fold)
                events.append((close_line, x, root.area, root.x_min, root.x_max, root.defect_area,
                               root.severe_area, root.count, root.child_peak, 0, 0, 0))
            for fold in pending:
                level.fold(fold[3], fold[4], fold[5], fold[6], fold[7])
                folds.append(fold)
        else:
            for close_line, x, root in closes:
                events.append((close_line, x, root.area, root.x_min, root.x_max, 0, 0, 0, 0,
                               root.parent, root.sum, root.peak))

    items = stream_items(runs_per_line, mark_every)
    item_words = [pack([(t, 32), (k, 2), (s, 11), (e, 11), (total, 19), (p, 8), (parent, 8)], 96)
                  for t, k, s, e, total, p, parent in items]
    event_words = [pack([(l % 256, 8), (x, 11), (area, 16), (xmin, 11), (xmax, 11), (da, 16), (sa, 16),
                         (count, 4), (peak, 8), (parent, 8), (total, 22), (rpeak, 8)], 160)
                   for l, x, area, xmin, xmax, da, sa, count, peak, parent, total, rpeak in events]
    fold_words = [pack([(pl, 16), (px, 12), (kind, 2), (fl % 256, 8), (index, 8), (area, 16), (peak, 8)], 72)
                  for pl, px, _q, kind, fl, index, area, peak in folds]
    header = [len(lines), len(items), len(events), len(folds),
              level.runs_dropped, level.exhausted, level.saturated, level.child_dropped, level.open,
              late_bound]
    out = Path(outdir)
    write_hex(out / f"{name}.hdr.hex", header, 32)
    write_hex(out / f"{name}.items.hex", item_words or [0], 96)
    write_hex(out / f"{name}.events.hex", event_words or [0], 160)
    write_hex(out / f"{name}.folds.hex", fold_words or [0], 72)
    print(f"{name}: lines {len(lines)} items {len(items)} closes {len(events)} folds {len(folds)} "
          f"dropped {level.runs_dropped} exhausted {level.exhausted} saturated {level.saturated} "
          f"child_dropped {level.child_dropped} open {level.open}")


def main():
    outdir = Path(sys.argv[1])
    outdir.mkdir(parents=True, exist_ok=True)
    for level_name, object_level in (("object", True), ("defect", False)):
        for shape in ("shapes", "random", "dense", "speckle", "exhaust", "limits", "recycle"):
            rng = random.Random(f"{shape}-{level_name}")
            lines = shape_lines(shape, rng)
            mark_every = 2 if shape in ("speckle", "recycle") else 16
            fold_share = {"shapes": 1.0, "recycle": 0.0}.get(shape, 0.3)
            # Paced runs of the recycle case must keep up with the stream
            late_bound = 16 if shape == "recycle" else 0
            write_case(outdir, f"{level_name}_{shape}", lines, object_level, rng, mark_every, fold_share,
                       late_bound)


if __name__ == "__main__":
    main()
