# ============================================================================
# ccl_model.py : line-granular reference model of the labeler
# ============================================================================
"""Reference model of bajada-ccl, written from the specification.

It labels the object, defect and severe classes line by line and gives the reject events and counters."""

import re
from pathlib import Path

import numpy as np

LINE_PIXELS       = 2048
LABELS            = 256
RUNS_PER_LINE     = 256
AREA_MAX          = 0xFFFF
COUNT_MAX         = 15
SUM_MAX           = (1 << 22) - 1
EVENT_QUEUE_DEPTH = 32
CLK_PS            = 8696
EVENT_CLK_CYCLES  = 4

LEVELS = ("object", "defect", "severe")

# ---- Register map ------------------------------------------------------------
REG_ID           = 0x00
REG_CONTROL      = 0x01
REG_STATUS       = 0x02
REG_IRQ_STATUS   = 0x03
REG_IRQ_ENABLE   = 0x04
REG_BIST_FAIL    = 0x05
REG_BIST_INJECT  = 0x06
REG_THRESH       = {"object": 0x08, "defect": 0x09, "severe": 0x0A}
REG_REJECT_MASK  = 0x0B
REG_RULE_BASE    = 0x10
REG_COUNTER_BASE = 0x20
CHIP_ID          = 0xCC10

CONTROL_CAM_EN     = 0x1
CONTROL_SOFT_RESET = 0x2
CONTROL_BIST_START = 0x4

COUNTERS = ("LINES", "OBJECTS", "REJECTS", "EVENTS_DROPPED", "RUNS_DROPPED",
            "LABELS_EXHAUSTED", "QUEUE_FULL", "SATURATED", "PIXELS_DROPPED",
            "LINES_CUT", "CHILDREN_DROPPED", "BIST_LINES_LOST", "BIST_OBJECTS_LOST")
IRQ_BITS = {"EVENTS_DROPPED": 0, "RUNS_DROPPED": 1, "LABELS_EXHAUSTED": 2,
            "QUEUE_FULL": 3, "SATURATED": 4, "LINES_CUT": 5, "CHILDREN_DROPPED": 6}
IRQ_BIST_DONE = 7

EXACT       = 1
AT_LEAST    = 2
NOT_CHECKED = 0

# Closes near a reset may or may not leave the chip, so they become optional.
RESET_MARGIN = 64


class CaseError(Exception):
    """A case whose expected result would depend on timing the model does not know."""


def read_rule_count(package=Path(__file__).resolve().parent.parent / "rtl" / "ccl_pkg.sv"):
    text = Path(package).read_text()
    match = re.search(r"localparam\s+int\s+RULE_COUNT\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise CaseError(f"no RULE_COUNT in {package}")
    return int(match.group(1))


# ============================================================================
# Classes and runs
# ============================================================================

class Threshold:

    def __init__(self, register):
        self.value = register & 0xFF
        self.polarity = (register >> 8) & 1

    def compare(self, pixels):
        if self.polarity:
            return pixels < self.value
        return pixels > self.value

    def contrast(self, pixels):
        if self.polarity:
            return self.value - pixels
        return pixels - self.value


def classify(pixels, thresholds):
    values = pixels.astype(np.int32)
    members = {}
    contrasts = {}
    inside = np.ones(LINE_PIXELS, dtype=bool)
    for level in LEVELS:
        inside = inside & thresholds[level].compare(values)
        members[level] = inside
        contrasts[level] = np.where(inside, thresholds[level].contrast(values), 0)
    return members, contrasts


class Run:

    def __init__(self, start, end, total, peak, parent=None):
        self.start = start
        self.end = end
        self.total = total
        self.peak = peak
        self.parent = parent

    @property
    def length(self):
        return self.end - self.start + 1

    def touches(self, other):
        return other.start <= self.end + 1 and other.end + 1 >= self.start


def find_runs(member, contrast):
    padded = np.concatenate(([False], member, [False]))
    edges = np.flatnonzero(padded[1:] != padded[:-1])
    runs = []
    for start, stop in zip(edges[0::2], edges[1::2]):
        piece = contrast[start:stop]
        runs.append(Run(int(start), int(stop) - 1, int(piece.sum()), int(piece.max())))
    return runs


# ============================================================================
# Regions and saturation
# ============================================================================

class Update:
    """Saturating additions of one record write, counted once in SATURATED."""

    def __init__(self):
        self.fields = 0

    def add(self, value, amount, maximum):
        total = value + amount
        if total > maximum:
            self.fields += 1
            return maximum
        return total


class Region:

    def __init__(self, line):
        self.area = 0
        self.x_min = LINE_PIXELS
        self.x_max = -1
        self.contrast_sum = 0
        self.peak = 0
        self.parent = None
        self.defect_area = 0
        self.severe_area = 0
        self.defect_count = 0
        self.child_peak = 0
        self.alias = None
        self.seen_line = line
        self.merge_line = None
        self.merge_saturated_line = None

    def root(self):
        region = self
        while region.alias is not None:
            region = region.alias
        return region

    def add_run(self, run, update):
        self.area = update.add(self.area, run.length, AREA_MAX)
        self.x_min = min(self.x_min, run.start)
        self.x_max = max(self.x_max, run.end)
        self.contrast_sum = update.add(self.contrast_sum, run.total, SUM_MAX)
        self.peak = max(self.peak, run.peak)
        self.parent = run.parent

    def absorb(self, other, update):
        self.area = update.add(self.area, other.area, AREA_MAX)
        self.x_min = min(self.x_min, other.x_min)
        self.x_max = max(self.x_max, other.x_max)
        self.contrast_sum = update.add(self.contrast_sum, other.contrast_sum, SUM_MAX)
        self.peak = max(self.peak, other.peak)
        self.defect_area = update.add(self.defect_area, other.defect_area, AREA_MAX)
        self.severe_area = update.add(self.severe_area, other.severe_area, AREA_MAX)
        self.defect_count = update.add(self.defect_count, other.defect_count, COUNT_MAX)
        self.child_peak = max(self.child_peak, other.child_peak)


class Close:

    def __init__(self, level, region, line, x, reach):
        self.level = level
        self.region = region
        self.line = line
        self.x = x
        self.reach = reach


# ============================================================================
# Labelers, one per level
# ============================================================================

class LevelLabeler:
    """Runs of one level to regions, with label capacity and closes."""

    def __init__(self, level, chip):
        self.level = level
        self.chip = chip
        self.previous = []
        self.open_labels = 0
        self.given_up = {}
        self.line = -1

    def free_labels(self):
        return LABELS - self.open_labels - sum(self.given_up.values())

    def give_up(self, close=False):
        # A child region's label is free again one line after its close
        line = self.line - 1 if close and self.level != "object" else self.line
        self.open_labels -= 1
        self.given_up[line] = self.given_up.get(line, 0) + 1

    def start_line(self):
        self.line += 1
        self.given_up.pop(self.line - 2, None)

    def label_line(self, runs, bench_line):
        current = []
        for run in runs:
            roots = []
            for previous_run, previous_region in self.previous:
                if previous_region is not None and run.touches(previous_run):
                    root = previous_region.root()
                    if root not in roots:
                        roots.append(root)

            if not roots:
                if self.free_labels() == 0:
                    self.chip.count("LABELS_EXHAUSTED", bench_line, run.end)
                    current.append((run, None))
                    continue
                self.open_labels += 1
                roots = [Region(self.line)]

            survivor = roots[0]
            update = Update()
            for absorbed in roots[1:]:
                survivor.absorb(absorbed, update)
                absorbed.alias = survivor
                self.give_up()
            if len(roots) > 1:
                survivor.merge_line = self.line
            survivor.add_run(run, update)
            survivor.seen_line = self.line
            if update.fields and len(roots) > 1:
                survivor.merge_saturated_line = self.line
            self.chip.count_update(update, bench_line, run.end)
            current.append((run, survivor))

        closes = {}
        for previous_run, previous_region in self.previous:
            if previous_region is None:
                continue
            root = previous_region.root()
            if root.seen_line != self.line:
                closes[root] = max(closes.get(root, -1), previous_run.end)
        result = []
        for region, reach in closes.items():
            self.give_up(close=True)
            x = min(reach + 1, LINE_PIXELS - 1)
            result.append(Close(self.level, region, bench_line, x, reach))
        self.previous = current
        return result

    def open_regions(self):
        return {region.root() for _, region in self.previous if region is not None}


class ObjectLabeler(LevelLabeler):
    """The object level, which also takes the child folds and evaluates closes."""

    def fold(self, close, parents, bench_line):
        child = close.region
        _, parent = parents[child.parent]
        if parent is None:
            self.chip.count("CHILDREN_DROPPED", bench_line, close.x)
            return
        target = parent.root()
        update = Update()
        if close.level == "defect":
            target.defect_area = update.add(target.defect_area, child.area, AREA_MAX)
            target.defect_count = update.add(target.defect_count, 1, COUNT_MAX)
            target.child_peak = max(target.child_peak, child.peak)
        else:
            target.severe_area = update.add(target.severe_area, child.area, AREA_MAX)
        if target.merge_line == self.line and (update.fields or target.merge_saturated_line == self.line):
            self.chip.order_sensitive = True
        self.chip.count_update(update, bench_line, close.x)


# ============================================================================
# Rules
# ============================================================================

def rule_fires(rule, region):
    kind = (rule >> 14) & 0x3
    value = rule & 0xFF
    if kind == 0:
        return region.defect_area * 256 > value * region.area
    if kind == 1:
        return region.severe_area * 256 > value * region.area
    if kind == 2:
        return region.defect_count > value
    return region.child_peak > value


def rejects(region, rules, mask):
    return any(mask >> index & 1 and rule_fires(rule, region) for index, rule in enumerate(rules))


# ============================================================================
# Register file
# ============================================================================

class RegisterFile:

    def __init__(self, rule_count):
        self.rule_count = rule_count
        self.reset()

    def reset(self):
        self.cam_enable = 0
        self.irq_enable = 0
        self.bist_inject = 0
        self.thresholds = {level: 0 for level in LEVELS}
        self.reject_mask = 0
        self.rules = [0] * self.rule_count

    def write(self, address, data):
        if address == REG_IRQ_ENABLE:
            self.irq_enable = data & 0x1FF
        elif address == REG_BIST_INJECT:
            self.bist_inject = data & 0x1F
        elif address == REG_REJECT_MASK:
            self.reject_mask = data & ((1 << self.rule_count) - 1)
        elif REG_RULE_BASE <= address < REG_RULE_BASE + self.rule_count:
            self.rules[address - REG_RULE_BASE] = data & 0xC0FF
        for level, register in REG_THRESH.items():
            if address == register:
                self.thresholds[level] = data & 0x1FF

    def read(self, address):
        if address == REG_ID:
            return CHIP_ID
        if address == REG_CONTROL:
            return self.cam_enable
        if address == REG_IRQ_ENABLE:
            return self.irq_enable
        if address == REG_BIST_INJECT:
            return self.bist_inject
        if address == REG_REJECT_MASK:
            return self.reject_mask
        if REG_RULE_BASE <= address < REG_RULE_BASE + self.rule_count:
            return self.rules[address - REG_RULE_BASE]
        for level, register in REG_THRESH.items():
            if address == register:
                return self.thresholds[level]
        return 0


# ============================================================================
# Chip
# ============================================================================

class ChipModel:
    """The chip at line granularity.

    Steps are tuples (kind, line, ...), applied around the pixels of that line:
      ("write", line, address, data, x_from)  lands during the line, counts from the next one
      ("check", line, address, x_until)       read sampled during the line, before x_until
      ("rstn", line, x)                       RSTN falls at pixel x, the configuration is written again
      ("soft_reset", line, x)                 the CLK datapath reset lands at or after pixel x
      ("cam_off", line, x)                    CAM_EN cleared, the line is cut at or after pixel x
      ("cam_on", line)                        capture starts again with this line
      ("bist", line)                          intake stops after this line and BIST runs
    """

    def __init__(self, rule_count=None, pclk_ps=CLK_PS, blanking=52):
        self.rule_count = read_rule_count() if rule_count is None else rule_count
        self.pclk_ps = pclk_ps
        self.blanking = blanking
        self.registers = RegisterFile(self.rule_count)
        self.events = []
        self.closes = []
        self.log = []
        self.checks = []
        self.order_sensitive = False
        self.saturated_fields = 0
        self.unknown = set()
        self.clear_counters()
        self.bist_done = 0
        self.bist_pass = 0
        self.bist_fail = 0
        self.doubt_windows = []
        self.reset_datapath()

    # ---- Counters ----------------------------------------------------------

    def clear_counters(self):
        self.counters = {name: 0 for name in COUNTERS}
        self.doubt = {name: 0 for name in COUNTERS}
        self.irq_status = 0

    def doubtful(self, line, x):
        return any(start <= (line, x) <= end for start, end in self.doubt_windows)

    def count(self, name, line, x, amount=1):
        certain = not self.doubtful(line, x)
        self.log.append((line, x, name, amount, certain))
        if certain:
            self.counters[name] = min(self.counters[name] + amount, 0xFFFF)
            if name in IRQ_BITS:
                self.irq_status |= 1 << IRQ_BITS[name]
        else:
            self.doubt[name] += amount

    def count_update(self, update, line, x):
        if update.fields:
            self.saturated_fields += update.fields
            self.count("SATURATED", line, x)

    # ---- Datapath ----------------------------------------------------------

    def reset_datapath(self):
        self.object = ObjectLabeler("object", self)
        self.defect = LevelLabeler("defect", self)
        self.severe = LevelLabeler("severe", self)

    def take_line(self, bench_line, pixels):
        thresholds = {level: Threshold(self.registers.thresholds[level]) for level in LEVELS}
        members, contrasts = classify(pixels, thresholds)
        self.count("LINES", bench_line, 0)

        object_runs = find_runs(members["object"], contrasts["object"])
        for run in object_runs:
            # Object records keep no contrast, so nothing of it may saturate
            run.total = 0
            run.peak = 0
        for run in object_runs[RUNS_PER_LINE:]:
            self.count("RUNS_DROPPED", bench_line, run.end)
        object_runs = object_runs[:RUNS_PER_LINE]
        starts = np.array([run.start for run in object_runs] + [LINE_PIXELS], dtype=np.int64)

        child_runs = {}
        for level in ("defect", "severe"):
            accepted = []
            for index, run in enumerate(find_runs(members[level], contrasts[level])):
                parent = int(np.searchsorted(starts, run.start, side="right")) - 1
                if parent >= len(object_runs) or run.start > object_runs[parent].end:
                    self.count("CHILDREN_DROPPED", bench_line, run.end)
                elif index >= RUNS_PER_LINE:
                    self.count("RUNS_DROPPED", bench_line, run.end)
                else:
                    run.parent = parent
                    accepted.append(run)
            child_runs[level] = accepted

        parents = self.object.previous
        for labeler in (self.object, self.defect, self.severe):
            labeler.start_line()
        closes = self.object.label_line(object_runs, bench_line)
        closes += self.defect.label_line(child_runs["defect"], bench_line)
        closes += self.severe.label_line(child_runs["severe"], bench_line)

        closes.sort(key=lambda close: (close.x, close.reach, close.level == "object"))
        for close in closes:
            if close.level == "object":
                self.evaluate(close)
            else:
                self.object.fold(close, parents, bench_line)

    def evaluate(self, close):
        region = close.region
        optional = self.doubtful(close.line, close.x)
        self.count("OBJECTS", close.line, close.x)
        rejected = rejects(region, self.registers.rules, self.registers.reject_mask)
        self.closes.append((close.line, close.x, rejected, optional))
        if rejected:
            self.count("REJECTS", close.line, close.x)
            self.events.append({"line": close.line, "x": close.x, "x_min": region.x_min,
                                "x_max": region.x_max, "optional": optional})

    # ---- Register access ---------------------------------------------------

    def write(self, address, data):
        if address == REG_IRQ_STATUS:
            self.irq_status &= ~data
        elif REG_COUNTER_BASE <= address < REG_COUNTER_BASE + len(COUNTERS):
            name = COUNTERS[address - REG_COUNTER_BASE]
            if self.doubt[name] or name in self.unknown:
                raise CaseError(f"{name} cleared while its value is uncertain")
            self.counters[name] = 0
        else:
            self.registers.write(address, data)

    def read(self, address):
        if address == REG_STATUS:
            return self.bist_done << 2 | self.bist_pass << 3 | self.registers.cam_enable << 5
        if address == REG_IRQ_STATUS:
            if any(self.doubt[name] for name in IRQ_BITS):
                raise CaseError("IRQ_STATUS read while a source is uncertain")
            return self.irq_status
        if address == REG_BIST_FAIL:
            return self.bist_fail
        if REG_COUNTER_BASE <= address < REG_COUNTER_BASE + len(COUNTERS):
            name = COUNTERS[address - REG_COUNTER_BASE]
            if name == "LINES" or self.doubt[name] or name in self.unknown:
                raise CaseError(f"{name} read while its value depends on timing")
            return self.counters[name]
        return self.registers.read(address)

    def configure(self, config):
        for address, data in config:
            if address == REG_CONTROL:
                self.registers.cam_enable = data & CONTROL_CAM_EN
            else:
                self.write(address, data)

    # ---- Guards ------------------------------------------------------------

    def changed_since(self, line, x, names):
        return [entry for entry in self.log
                if entry[0] == line and entry[1] >= x and entry[2] in names]

    def guard_write(self, line, address, x_from):
        if REG_RULE_BASE <= address < REG_RULE_BASE + self.rule_count or address == REG_REJECT_MASK:
            late = [close for close in self.closes if close[0] == line and close[1] >= x_from]
            if late:
                raise CaseError(f"rule write on line {line} lands near the close at x {late[0][1]}")
        names = ()
        if address == REG_IRQ_STATUS:
            names = tuple(IRQ_BITS)
        elif REG_COUNTER_BASE <= address < REG_COUNTER_BASE + len(COUNTERS):
            names = (COUNTERS[address - REG_COUNTER_BASE],)
        if self.changed_since(line, x_from, names):
            raise CaseError(f"write to {address:#04x} on line {line} lands near a counter change")

    def guard_check(self, line, address, x_until):
        names = ()
        if address == REG_IRQ_STATUS:
            names = tuple(IRQ_BITS)
        elif REG_COUNTER_BASE <= address < REG_COUNTER_BASE + len(COUNTERS):
            names = (COUNTERS[address - REG_COUNTER_BASE],)
        if [entry for entry in self.changed_since(line, 0, names) if entry[1] <= x_until]:
            raise CaseError(f"read of {address:#04x} on line {line} meets a counter change")

    # ---- Run ---------------------------------------------------------------

    def run(self, lines, config, steps=()):
        steps = sorted(steps, key=lambda step: step[1])
        for step in steps:
            if step[0] in ("rstn", "soft_reset"):
                line, x = step[1], step[2]
                self.doubt_windows.append(((line - 1, LINE_PIXELS - RESET_MARGIN),
                                           (line - 1, LINE_PIXELS)))
                self.doubt_windows.append(((line, max(x - RESET_MARGIN, 0)), (line, LINE_PIXELS)))
        self.configure(config)
        capturing = bool(self.registers.cam_enable)

        for bench_line, pixels in enumerate(lines):
            here = [step for step in steps if step[1] == bench_line]

            for step in here:
                if step[0] == "cam_on":
                    self.registers.cam_enable = 1
                    capturing = True
                elif step[0] == "check":
                    self.checks.append((bench_line, step[2], self.read(step[2]), step[3]))

            cut = [step for step in here if step[0] == "cam_off"]
            if capturing:
                if cut:
                    x = cut[0][2]
                    thresholds = Threshold(self.registers.thresholds["object"])
                    if thresholds.compare(pixels[x:].astype(np.int32)).any():
                        raise CaseError(f"line {bench_line} is cut by CAM_EN but has objects after x {x}")
                self.take_line(bench_line, pixels)
                if cut:
                    self.count("LINES_CUT", bench_line, cut[0][2])
            if cut:
                self.registers.cam_enable = 0
                capturing = False

            for step in here:
                kind = step[0]
                if kind == "write":
                    self.guard_write(bench_line, step[2], step[4])
                    self.write(step[2], step[3])
                elif kind == "rstn":
                    self.registers.reset()
                    self.clear_counters()
                    self.unknown = set()
                    self.bist_done = self.bist_pass = self.bist_fail = 0
                    self.reset_datapath()
                    self.configure(config)
                    capturing = bool(self.registers.cam_enable)
                elif kind == "soft_reset":
                    self.reset_datapath()
                    if capturing:
                        self.counters["LINES"] -= 1
                        self.doubt["LINES"] += 1
                    self.doubt["LINES_CUT"] += 1
                    self.unknown.add("PIXELS_DROPPED")
                elif kind == "bist":
                    lost = len(self.object.open_regions())
                    self.count("BIST_OBJECTS_LOST", bench_line, LINE_PIXELS, lost)
                    self.reset_datapath()
                    inject = self.registers.bist_inject
                    self.bist_fail = 1 << (inject & 0xF) if inject & 0x10 else 0
                    self.bist_done = 1
                    self.bist_pass = int(self.bist_fail == 0)
                    self.irq_status |= 1 << IRQ_BIST_DONE

            for step in here:
                if step[0] == "check":
                    self.guard_check(bench_line, step[2], step[3])

        self.mark_queue_overflow()
        return self.result()

    # ---- Event queue -------------------------------------------------------

    def mark_queue_overflow(self):
        """Marks events that may find the 32-entry queue full, and bounds EVENTS_DROPPED.

        Events enter at their proving pixel and leave one per four CLK cycles. An event with no
        more than 32 events in the line before it never meets a full queue."""
        line_time = (LINE_PIXELS + self.blanking) * self.pclk_ps
        times = [(event["line"] * (LINE_PIXELS + self.blanking) + event["x"]) * self.pclk_ps
                 for event in self.events]
        crowded = False
        for index, time in enumerate(times):
            recent = sum(1 for other in times[:index + 1] if time - line_time < other <= time)
            if recent > EVENT_QUEUE_DEPTH:
                self.events[index]["optional"] = True
                crowded = True

        queue = []
        dropped = 0
        for time in times:
            while queue and queue[0] <= time:
                queue.pop(0)
            if len(queue) >= EVENT_QUEUE_DEPTH:
                dropped += 1
                continue
            leave = max(time, queue[-1] if queue else time) + EVENT_CLK_CYCLES * CLK_PS
            queue.append(leave)

        if not crowded:
            self.queue_mode = (EXACT, 0)
        elif dropped >= 16:
            self.queue_mode = (AT_LEAST, 1)
        else:
            self.queue_mode = (NOT_CHECKED, 0)

    # ---- Result ------------------------------------------------------------

    def result(self):
        counters = {}
        for name in COUNTERS:
            if name in self.unknown:
                counters[name] = (NOT_CHECKED, 0)
            elif self.doubt[name]:
                counters[name] = (AT_LEAST, self.counters[name])
            else:
                counters[name] = (EXACT, self.counters[name])
        counters["EVENTS_DROPPED"] = self.queue_mode
        counters["QUEUE_FULL"] = (NOT_CHECKED, 0)
        return {"events": self.events, "counters": counters, "checks": self.checks,
                "closes": self.closes, "order_sensitive": self.order_sensitive,
                "saturated_fields": self.saturated_fields}
