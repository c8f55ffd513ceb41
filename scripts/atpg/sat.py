#!/usr/bin/env python3
# ============================================================================
# sat.py : SAT test generation for one stuck-at fault
# ============================================================================
from collections import deque

from pysat.solvers import Solver

AND, OR, XOR, NOT, ZERO, ONE, BUF = range(7)


class Circuit:
    def __init__(self, path, macro_inputs=()):
        with open(path) as handle:
            lines = handle.read().split("\n")
        position = 1
        self.nets = int(lines[position].split()[1])
        position += 1
        count = int(lines[position].split()[1])
        position += 1
        self.outputs_of = []
        self.inputs_of = []
        self.programs = []
        self.driver = [-1] * self.nets
        for index in range(count):
            fields = list(map(int, lines[position].split()[1:]))
            position += 1
            output, width = fields[0], fields[1]
            inputs = fields[2:2 + width]
            ops = fields[3 + width:]
            self.outputs_of.append(output)
            self.inputs_of.append(inputs)
            self.programs.append([tuple(ops[k:k + 3]) for k in range(0, len(ops), 3)])
            self.driver[output] = index
        count = int(lines[position].split()[1])
        position += 1
        self.input_kind = {}
        self.controls = {}
        for index in range(count):
            _, net, kind = lines[position].split()
            position += 1
            self.input_kind[int(net)] = kind
            if kind in ("free", "state"):
                self.controls[int(net)] = len(self.controls)
        count = int(lines[position].split()[1])
        position += 1
        self.observed = set()
        for index in range(count):
            _, net, observed = lines[position].split()
            if observed == "1":
                self.observed.add(int(net))
            position += 1
        count = int(lines[position].split()[1])
        position += 1
        self.faults = []
        for index in range(count):
            net, gate, pin, value, inject, members = map(int, lines[position].split()[1:])
            position += 1
            self.faults.append((net, gate, pin, value, inject))

        self.readers = [[] for _ in range(self.nets)]
        for index, inputs in enumerate(self.inputs_of):
            for net in set(inputs):
                self.readers[net].append(index)
        self.level = [0] * len(self.programs)
        for index in self.topological():
            self.level[index] = 1 + max((self.level[self.driver[net]] for net in self.inputs_of[index]
                                         if self.driver[net] >= 0), default=-1)
        self.macro_inputs = set(macro_inputs)

        # Nets that an unknown macro output can reach
        self.unknown = set()
        pending = [net for net, kind in self.input_kind.items() if kind == "x"]
        while pending:
            net = pending.pop()
            if net in self.unknown:
                continue
            self.unknown.add(net)
            pending += [self.outputs_of[reader] for reader in self.readers[net]]

    def topological(self):
        pending = [sum(1 for net in inputs if self.driver[net] >= 0) for inputs in self.inputs_of]
        ready = [index for index, count in enumerate(pending) if count == 0]
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            for reader in self.readers[self.outputs_of[index]]:
                pending[reader] -= sum(1 for net in self.inputs_of[reader] if net == self.outputs_of[index])
                if pending[reader] == 0:
                    ready.append(reader)
        return order


class Encoder:
    def __init__(self):
        self.clauses = []
        self.count = 1
        self.true = 1
        self.clauses.append([1])

    def new(self):
        self.count += 1
        return self.count

    def conjoin(self, a, b):
        if a == -self.true or b == -self.true:
            return -self.true
        if a == self.true:
            return b
        if b == self.true or a == b:
            return a
        if a == -b:
            return -self.true
        out = self.new()
        self.clauses += [[-out, a], [-out, b], [out, -a, -b]]
        return out

    def disjoin(self, a, b):
        return -self.conjoin(-a, -b)

    def exclusive(self, a, b):
        if abs(a) == self.true:
            return -b if a == self.true else b
        if abs(b) == self.true:
            return -a if b == self.true else a
        if a == b:
            return -self.true
        if a == -b:
            return self.true
        out = self.new()
        self.clauses += [[-out, a, b], [-out, -a, -b], [out, -a, b], [out, a, -b]]
        return out

    # Pairs (one, zero) for nets that may be unknown, single literals otherwise
    def gate(self, program, values, dual):
        registers = list(values)
        for op, a, b in program:
            if op not in (ZERO, ONE):
                x, y = registers[a], registers[b] if op in (AND, OR, XOR) else None
            if op == ZERO:
                out = -self.true if not dual else (-self.true, self.true)
            elif op == ONE:
                out = self.true if not dual else (self.true, -self.true)
            elif op == BUF:
                out = x
            elif op == NOT:
                out = -x if not dual else (x[1], x[0])
            elif not dual:
                out = (self.conjoin(x, y) if op == AND else self.disjoin(x, y) if op == OR
                       else self.exclusive(x, y))
            elif op == AND:
                out = (self.conjoin(x[0], y[0]), self.disjoin(x[1], y[1]))
            elif op == OR:
                out = (self.disjoin(x[0], y[0]), self.conjoin(x[1], y[1]))
            else:
                out = (self.disjoin(self.conjoin(x[0], y[1]), self.conjoin(x[1], y[0])),
                       self.disjoin(self.conjoin(x[0], y[0]), self.conjoin(x[1], y[1])))
            registers.append(out)
        return registers[-1]


def dual_of(value):
    return value if isinstance(value, tuple) else (value, -value)


def generate(circuit, fault, conflicts, free_macros=False, free_held=False, outputs_limit=None, scan_enable=0):
    """Returns ("detected", cube), ("untestable", None) or ("aborted", None)."""
    net, gate, pin, value, inject = fault

    # Forward cone of the fault
    cone = set()
    changed = {net} if gate < 0 else set()
    start = circuit.readers[net] if gate < 0 else [gate]
    pending = deque(start)
    while pending:
        index = pending.popleft()
        if index in cone:
            continue
        cone.add(index)
        output = circuit.outputs_of[index]
        changed.add(output)
        pending.extend(circuit.readers[output])
    observe = circuit.observed | (circuit.macro_inputs if free_macros else set())
    reached = [item for item in changed if item in observe]
    if not reached:
        return "untestable", None
    partial = False
    if outputs_limit and len(reached) > outputs_limit:
        reached.sort(key=lambda item: circuit.level[circuit.driver[item]] if circuit.driver[item] >= 0 else 0)
        reached = reached[:outputs_limit]
        partial = True

    # Fanin of everything the cone reads
    needed = set()
    pending = [circuit.driver[item] for item in reached if circuit.driver[item] >= 0]
    pending += [circuit.driver[item] for index in cone for item in circuit.inputs_of[index]
                if circuit.driver[item] >= 0]
    while pending:
        index = pending.pop()
        if index in needed:
            continue
        needed.add(index)
        pending.extend(circuit.driver[item] for item in circuit.inputs_of[index] if circuit.driver[item] >= 0)

    encoder = Encoder()
    good = {}
    unknown = circuit.unknown if not free_macros else set()

    def source(item):
        kind = circuit.input_kind.get(item)
        if kind in ("free", "state") or (free_held and kind in ("one", "zero", "scan_enable")) \
                or (free_macros and kind == "x"):
            return encoder.new()
        if kind == "one":
            return encoder.true
        if kind == "scan_enable":
            return encoder.true if scan_enable else -encoder.true
        if kind == "zero":
            return -encoder.true
        if kind == "x":
            return (-encoder.true, -encoder.true)
        raise ValueError(f"net {item} has no driver")

    def good_value(item):
        if item not in good:
            good[item] = source(item)
        return good[item]

    order = sorted(needed, key=lambda index: circuit.level[index])
    for index in order:
        values = [good_value(item) for item in circuit.inputs_of[index]]
        output = circuit.outputs_of[index]
        program = circuit.programs[index]
        if free_held and len(program) == 1 and program[0][0] in (ZERO, ONE) and not values:
            good[output] = encoder.new()
            continue
        dual = output in unknown
        if dual:
            values = [dual_of(item) for item in values]
        good[output] = encoder.gate(program, values, dual)

    # Faulty machine over the cone
    stuck = encoder.true if inject else -encoder.true
    faulty = {}
    if gate < 0:
        faulty[net] = (stuck, -stuck) if net in unknown else stuck
    for index in sorted(cone, key=lambda item: circuit.level[item]):
        output = circuit.outputs_of[index]
        dual = output in unknown
        values = []
        for position, item in enumerate(circuit.inputs_of[index]):
            if index == gate and position == pin:
                values.append((stuck, -stuck) if dual else stuck)
                continue
            item_value = faulty.get(item, good_value(item))
            values.append(dual_of(item_value) if dual else item_value)
        faulty[output] = encoder.gate(circuit.programs[index], values, dual)

    differences = []
    for item in reached:
        g, f = good_value(item), faulty.get(item, good_value(item))
        if isinstance(g, tuple) or isinstance(f, tuple):
            g, f = dual_of(g), dual_of(f)
            differences.append(encoder.disjoin(encoder.conjoin(g[0], f[1]), encoder.conjoin(g[1], f[0])))
        else:
            differences.append(encoder.exclusive(g, f))
    encoder.clauses.append(differences)

    with Solver(name="cadical153", bootstrap_with=encoder.clauses) as solver:
        solver.conf_budget(conflicts)
        answer = solver.solve_limited()
        if answer is None:
            return "aborted", None
        if not answer:
            if partial:
                return generate(circuit, fault, conflicts, free_macros, free_held, None, scan_enable)
            return "untestable", None
        model = solver.get_model()
    cube = []
    for item, literal in good.items():
        # A control that no clause holds is left to the random fill
        if item in circuit.controls and not isinstance(literal, tuple) and encoder.true < abs(literal) <= len(model):
            cube.append((circuit.controls[item], 1 if model[abs(literal) - 1] > 0 else 0))
    return "detected", cube
