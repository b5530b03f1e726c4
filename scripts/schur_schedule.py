#!/usr/bin/env python3
# Schur lane schedule and its program table
#
# Usage: schur_schedule.py [--write FILE | --check FILE]
# The schedule is a list schedule of the link-system operations on one lane, with the
# lane's timing: fused multiply-add latency 4, its result forwarded at the issue (distance 4)
# and at the read (distance 5), the flop array read from distance 6; the reciprocal
# starts 5 cycles after its pivot issues, takes RECIP_LATENCY cycles, and its result is
# forwarded at that distance and the next.

import argparse
import collections
import sys

N = 8
RHS_BASE = 36
TEMP_BASE = 44
TEMPS = 5
WAIT_STEP = 156
READ_LANE, READ_RECIP, ISSUE_LANE, ISSUE_RECIP, MINUS_ZERO = 56, 57, 58, 59, 60
RECIP_LATENCY = 7
CODE_NAMES = {READ_LANE: 'READ_LANE', READ_RECIP: 'READ_RECIP', ISSUE_LANE: 'ISSUE_LANE',
              ISSUE_RECIP: 'ISSUE_RECIP', MINUS_ZERO: 'MINUS_ZERO'}


def triangle(i, j):
    return i * N - i * (i - 1) // 2 + (j - i)


class Operation:
    def __init__(self, name, result, a, b, c, kind):
        self.name = name
        self.result = result
        self.operands = (a, b, c)
        self.kind = kind
        self.issue = None
        self.codes = None
        self.destination = None
        self.pivot = False
        self.broadcast = False


# operations in the order of the specification; values are tuples
def build():
    ops = []

    def entry(i, j, version):
        return ('A', i, j, version)

    for k in range(N):
        r = ('r', k)
        for i in range(k + 1, N):
            ops.append(Operation('P%d_%d' % (k, i), ('P', k, i), entry(k, i, k), entry(k, i, k), None, 'product'))
            ops.append(Operation('D%d_%d' % (k, i), entry(i, i, k + 1), ('P', k, i), r, entry(i, i, k), 'diagonal'))
        for i in range(k + 1, N - 1):
            ops.append(Operation('Q%d_%d' % (k, i), ('Q', k, i), entry(k, i, k), entry(k, i + 1, k), None, 'product'))
            ops.append(Operation('O%d_%d' % (k, i), entry(i, i + 1, k + 1), ('Q', k, i), r, entry(i, i + 1, k), 'update'))
        for i in range(k + 1, N):
            ops.append(Operation('L%d_%d' % (i, k), ('L', i, k), entry(k, i, k), r, None, 'factor'))
        for i in range(k + 1, N):
            for j in range(i + 2, N):
                ops.append(Operation('U%d_%d_%d' % (k, i, j), entry(i, j, k + 1), ('L', i, k), entry(k, j, k),
                                     entry(i, j, k), 'update'))
    for k in range(N):
        for i in range(k + 1, N):
            ops.append(Operation('F%d_%d' % (k, i), ('y', i, k + 1), ('L', i, k), ('y', k, k), ('y', i, k), 'forward'))
    for k in range(N):
        ops.append(Operation('S%d' % k, ('z', k), ('r', k), ('y', k, k), None, 'scale'))

    def current(i, version):
        return ('z', i) if version == 0 else ('x', i, version)

    for k in range(N - 1, -1, -1):
        for i in range(k):
            ops.append(Operation('B%d_%d' % (k, i), current(i, N - k), ('L', k, i), current(k, N - 1 - k),
                                 current(i, N - 1 - k), 'backward'))
    return ops


def home(value):
    kind = value[0]
    if kind == 'A':
        return triangle(value[1], value[2])
    if kind == 'r':
        return triangle(value[1], value[1])
    if kind == 'L':
        return triangle(value[2], value[1])
    if kind in ('y', 'z', 'x'):
        return RHS_BASE + value[1]
    return None


def negated(op):
    return op.kind in ('diagonal', 'update', 'forward', 'backward')


def schedule():
    ops = build()
    producer = {op.result: op for op in ops}
    readers = collections.defaultdict(list)
    for op in ops:
        for value in op.operands:
            if value is not None:
                readers[value].append(op)

    # l[i,k] replaces A[k,i] and z[k] replaces y[k] once every other reader has issued
    replaces = {}
    for op in ops:
        if op.result[0] == 'L':
            replaces[op] = ('A', op.result[2], op.result[1], op.result[2])
        if op.result[0] == 'z':
            replaces[op] = ('y', op.result[1], op.result[1])

    # priority: the earliest pivot that needs the operation, then the longest path
    successors = collections.defaultdict(list)
    for op in ops:
        for value in op.operands:
            if value is None:
                continue
            if value in producer:
                successors[producer[value]].append((op, 4))
            if value[0] == 'r' and value[1] > 0:
                successors[producer[('A', value[1], value[1], value[1])]].append((op, 11))
    sys.setrecursionlimit(10000)
    length = {}
    need = {}

    def path(op):
        if op not in length:
            length[op] = max([4] + [latency + path(s) for (s, latency) in successors[op]])
        return length[op]

    def first_pivot(op):
        if op not in need:
            best = 99
            if op.kind == 'diagonal' and op.result[1] == op.result[2] == op.result[3]:
                best = op.result[1]
            for (s, _) in successors[op]:
                best = min(best, first_pivot(s))
            need[op] = best
        return need[op]

    def tie(op):
        if op.kind == 'backward':
            return -op.result[1]
        if op.kind == 'forward':
            return op.result[1]
        return 0

    recip_start = {0: -1}
    pivot_issue = {0: -6}
    temp_free = [True] * TEMPS
    temp_of = {}
    pending = set(ops)
    program = {}
    t = 0
    while pending:
        candidates = []
        for op in pending:
            codes = []
            ready = True
            for port, value in zip('abc', op.operands):
                if value is None:
                    codes.append(MINUS_ZERO if port == 'c' else None)
                    continue
                if value[0] == 'r':
                    k = value[1]
                    if k not in recip_start:
                        ready = False
                        break
                    start = recip_start[k]
                    # no forwarding across the wait step, which may stretch
                    crossing = pivot_issue[k] < WAIT_STEP <= t
                    if t == start + RECIP_LATENCY and not crossing:
                        codes.append(ISSUE_RECIP)
                    elif t == start + RECIP_LATENCY + 1 and not crossing:
                        codes.append(READ_RECIP)
                    elif t >= start + RECIP_LATENCY + 2:
                        codes.append(home(value))
                    else:
                        ready = False
                        break
                    continue
                if value in producer:
                    source = producer[value]
                    if source.issue is None:
                        ready = False
                        break
                    crossing = source.issue < WAIT_STEP <= t
                    if t == source.issue + 4 and not crossing:
                        codes.append(ISSUE_LANE)
                    elif t == source.issue + 5 and not crossing:
                        codes.append(READ_LANE)
                    elif t >= source.issue + 6:
                        codes.append(source.destination)
                    else:
                        ready = False
                        break
                    continue
                if value[0] == 'y' and t < WAIT_STEP:
                    ready = False
                    break
                codes.append(home(value))
            if not ready:
                continue
            if op in replaces and any(r is not op and r.issue is None for r in readers[replaces[op]]):
                continue
            if op.kind == 'product' and not any(temp_free):
                continue
            candidates.append(((first_pivot(op), -path(op), tie(op), op.name), op, codes))
        if candidates:
            candidates.sort(key=lambda c: c[0])
            _, op, codes = candidates[0]
            op.issue = t
            op.codes = codes
            pending.discard(op)
            if op.kind == 'product':
                n = temp_free.index(True)
                temp_free[n] = False
                temp_of[op] = n
                op.destination = TEMP_BASE + n
            else:
                op.destination = home(op.result)
            for value in op.operands:
                if value is not None and value in producer and producer[value].kind == 'product':
                    temp_free[temp_of[producer[value]]] = True
            if op.kind == 'diagonal' and op.result[1] == op.result[2] == op.result[3]:
                op.pivot = True
                recip_start[op.result[1]] = t + 5
                pivot_issue[op.result[1]] = t
            if op.kind == 'backward' and op.result[2] == N - 1 - op.result[1]:
                op.broadcast = True
            if op.kind == 'scale' and op.result[1] == N - 1:
                op.broadcast = True
            program[t] = op
        t += 1
    return ops, program, recip_start


def table(program):
    steps = max(program) + 1
    lines = ['// Schur lane program\n',
             '\n',
             'module schur_program (\n',
             '  input  logic [7:0]  pc,\n',
             '  output logic        finished,\n',
             '  output logic [28:0] word\n',
             ');\n',
             '\n',
             '  // operand codes beyond the flop array\n']
    for code in sorted(CODE_NAMES):
        lines.append("  localparam logic [5:0] %s = 6'd%d;\n" % (CODE_NAMES[code], code))
    lines.append('\n')
    lines.append('  // Generated by scripts/schur_schedule.py --write rtl/schur_program.sv\n')
    lines.append('  // valid, wait, a, b, c, negate, destination, pivot, broadcast\n')
    lines.append('  always_comb begin\n')
    lines.append('    case (pc)\n')

    def name(code):
        if code is None:
            return "6'd0"
        return CODE_NAMES.get(code, "6'd%d" % code)

    for t in range(steps):
        op = program.get(t)
        wait = int(t == WAIT_STEP)
        if op is None:
            if wait:
                lines.append("      8'd%d: word = {1'b0, 1'b1, 6'd0, 6'd0, 6'd0, 1'b0, 6'd0, 1'b0, 1'b0};\n" % t)
            continue
        a, b, c = op.codes
        lines.append("      8'd%d: word = {1'b1, 1'b%d, %s, %s, %s, 1'b%d, 6'd%d, 1'b%d, 1'b%d};\n"
                     % (t, wait, name(a), name(b), name(c), int(negated(op)), op.destination,
                        int(op.pivot), int(op.broadcast)))
    lines.append("      default: word = 29'h0000000;\n")
    lines.append('    endcase\n')
    lines.append('  end\n')
    lines.append('\n')
    lines.append("  assign finished = pc == 8'd%d;\n" % steps)
    lines.append('\n')
    lines.append('endmodule\n')
    return ''.join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--write')
    parser.add_argument('--check')
    arguments = parser.parse_args()
    ops, program, recip_start = schedule()
    steps = max(program) + 1
    broadcasts = sorted((op.issue + 4, op.result[1]) for op in ops if op.broadcast)
    print('program steps %d, lane operations %d, idle steps %d' % (steps, len(ops), steps - len(program)))
    print('reciprocal starts %s' % [recip_start[k] for k in range(N)])
    print('pivot spacing %s' % [recip_start[k + 1] - recip_start[k] for k in range(N - 1)])
    print('link currents (step, link) %s' % broadcasts)
    text = table(program)
    if arguments.write:
        with open(arguments.write, 'w') as handle:
            handle.write(text)
        print('wrote %s' % arguments.write)
    if arguments.check:
        with open(arguments.check) as handle:
            if handle.read() != text:
                print('%s differs from the schedule' % arguments.check)
                sys.exit(1)
        print('%s matches the schedule' % arguments.check)


if __name__ == '__main__':
    main()
