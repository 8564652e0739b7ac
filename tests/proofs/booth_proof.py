#!/usr/bin/env python3
# Booth rows' sum of the 1 GHz multiply-add

import argparse
import os
import sys
import time

from netlist import Netlist, definitions, elaborate, solve, stop, word

DIGITS = 13
LEVELS = 5
WIDTH = 48
MODULUS = 1 << WIDTH

# Radix-4 digit and negation of each (b[2i+1], b[2i], b[2i-1]) pattern
DIGIT_VALUE = {0: 0, 1: 1, 2: 1, 3: 2, 4: -2, 5: -1, 6: -1, 7: 0}
DIGIT_NEGATIVE = {0: 0, 1: 0, 2: 0, 3: 0, 4: 1, 5: 1, 6: 1, 7: 0}

parser = argparse.ArgumentParser()
parser.add_argument('--rtl', default='rtl/fma_lane.sv')
parser.add_argument('--work', default='build/proofs/booth')
parser.add_argument('--timeout', type=int, default=600)
arguments = parser.parse_args()
os.makedirs(arguments.work, exist_ok=True)
started = time.time()
failures = []


def report(name, answer, detail=''):
    verdict = 'proved' if answer == 'unsat' else 'FAILED'
    print(f'booth: {name}: {verdict} ({answer}, {time.time() - started:.1f} s)', flush=True)
    if answer != 'unsat':
        failures.append(name)
        if detail:
            print(detail)


def row(level, index):
    # tree[level][index] of tree[LEVELS + 1][DIGITS], packed with [0][0] on top
    offset = ((LEVELS - level) * DIGITS + DIGITS - 1 - index) * WIDTH
    return netlist.bits('g_grade.tree', offset, WIDTH)


def shifted(value, places):
    return f'(bvshl {value} (_ bv{places} {WIDTH}))'


def constant(value):
    return f'(_ bv{value % MODULUS} {WIDTH})'


def pattern(index):
    """The recoded triple of digit index as a 3-bit term of B."""
    bits = []
    for position in (2 * index + 1, 2 * index, 2 * index - 1):
        bits.append(f'((_ extract {position} {position}) B)' if 0 <= position < 24 else '#b0')
    return '(concat ' + ' '.join(bits) + ')'


def table(index, values):
    """A digit's entry of a table over its triple, as a nested choice."""
    term = values[7]
    for key in range(6, -1, -1):
        term = f'(ite (= {pattern(index)} #b{key:03b}) {values[key]} {term})'
    return term


# Read the grade's RTL
print(f'booth: reading {arguments.rtl} with GRADE_1GHZ = 1', flush=True)
netlist_path = os.path.join(arguments.work, 'fma_lane.json')
elaborate([arguments.rtl], 'fma_lane', {'GRADE_1GHZ': 1}, netlist_path, os.path.join(arguments.work, 'yosys.log'),
          keep=('a_significand', 'b_significand', 'g_grade.tree', 'product', 'g_grade.x1_product_carry'))
netlist = Netlist(netlist_path, 'fma_lane')
a_bits = netlist.bits('a_significand')
b_bits = netlist.bits('b_significand')
if len(a_bits) != 24 or len(b_bits) != 24:
    stop('booth: the significands are not 24 bits wide')
spec = [f'(define-fun A () (_ BitVec {WIDTH}) ((_ zero_extend {WIDTH - 24}) {word(a_bits)}))',
        f'(define-fun B () (_ BitVec 24) {word(b_bits)})']


# Each Booth row against its digit times A
# The row holds its digit times A at 4^i, less its own negation one at 4^i,
# plus the previous row's at 4^(i-1), plus a constant of its sign bits. The
# constant is read from the rows at A = B = 2^23 and proved for all inputs.
def row_value(index):
    products = {key: shifted(f'(bvmul {constant(value)} A)', 2 * index) for key, value in DIGIT_VALUE.items()}
    own = {key: constant(value << (2 * index)) for key, value in DIGIT_NEGATIVE.items()}
    value = f'(bvsub {table(index, products)} {table(index, own)})'
    if index > 0:
        previous = {key: constant(value << (2 * index - 2)) for key, value in DIGIT_NEGATIVE.items()}
        value = f'(bvadd {value} {table(index - 1, previous)})'
    return value


constants = []
for index in range(DIGITS):
    order, leaves = netlist.cone(row(0, index) + a_bits + b_bits, set())
    lines, ports = definitions(netlist, order, leaves, set())
    lines += spec
    lines.append(f'(define-fun row () (_ BitVec {WIDTH}) {word(row(0, index))})')
    lines.append(f'(define-fun recoded () (_ BitVec {WIDTH}) {row_value(index)})')
    path = os.path.join(arguments.work, f'row_{index}_constant.smt2')
    probe = lines + ['(assert (= in_a #x00000000))', '(assert (= in_b #x00000000))']
    answer, values = solve(probe, path, arguments.timeout, values=['(bvsub row recoded)'])
    if answer != 'sat':
        stop(f'booth: row {index} has no value at A = B = 2^23 ({answer})')
    sign_constant = int(values.split('#x')[1].split(')')[0], 16)
    constants.append(sign_constant)
    lines.append(f'(assert (not (= row (bvadd recoded {constant(sign_constant)}))))')
    answer, values = solve(lines, os.path.join(arguments.work, f'row_{index}.smt2'), arguments.timeout,
                           values=['in_a', 'in_b', 'row', 'recoded'])
    report(f'row {index} is its digit times A at 4^{index}, constant 0x{sign_constant:012x}', answer, values)

total = sum(constants) % MODULUS
print(f'booth: the sign constants add to 0x{total:012x} modulo 2^48', flush=True)
if total != 0:
    failures.append('sign constants')

# The digits and negation ones against B
# The digits weighted by 4^i add to B, and the negation ones cancel between
# neighboring rows because the top digit is never negative.
lines = ['(declare-const B (_ BitVec 24))']
digits = ' '.join(shifted(table(index, {key: constant(value) for key, value in DIGIT_VALUE.items()}), 2 * index)
                  for index in range(DIGITS))
ones = []
for index in range(DIGITS):
    own = table(index, {key: constant(value << (2 * index)) for key, value in DIGIT_NEGATIVE.items()})
    ones.append(f'(bvneg {own})')
    if index > 0:
        ones.append(table(index - 1, {key: constant(value << (2 * index - 2)) for key, value in DIGIT_NEGATIVE.items()}))
lines.append(f'(assert (not (and (= (bvadd {digits}) ((_ zero_extend {WIDTH - 24}) B)) (= (bvadd {" ".join(ones)}) {constant(0)}))))')
answer, values = solve(lines, os.path.join(arguments.work, 'recoding.smt2'), arguments.timeout, values=['B'])
report('the digits add to B and the negation ones cancel', answer, values)

# Distribute A over the digits
lines = ['(declare-const A Int)'] + [f'(declare-const d{index} Int)' for index in range(DIGITS)]
left = ' '.join(f'(* d{index} A {4 ** index})' for index in range(DIGITS))
right = ' '.join(f'(* d{index} {4 ** index})' for index in range(DIGITS))
lines.append(f'(assert (not (= (+ {left}) (* A (+ {right})))))')
answer, values = solve(lines, os.path.join(arguments.work, 'distribute.smt2'), arguments.timeout, logic='QF_NIA')
report('the rows times A add to A times the digits', answer, values)

# Each carry-save level keeps the sum modulo 2^48
# The rows of a level are split into the groups that the netlist links, one
# carry-save adder or a row passed down, and each group is proved apart.
for level in range(LEVELS):
    row_of = {}
    for index in range(DIGITS):
        for bit in row(level, index):
            if not isinstance(bit, str):
                row_of[bit] = index
    groups = []
    for index in range(DIGITS):
        order, leaves = netlist.cone(row(level + 1, index), set(row_of))
        stray = [bit for bit in leaves if bit not in row_of]
        if stray:
            stop(f'booth: tree[{level + 1}][{index}] reads {len(stray)} bits from outside level {level}')
        sources = {row_of[bit] for bit in leaves}
        joined = [group for group in groups if group[0] & sources]
        group = (sources.union(*(group[0] for group in joined)), {index}.union(*(group[1] for group in joined)))
        groups = [old for old in groups if old not in joined] + [group]
    unread = set(range(DIGITS)).difference(*(group[0] for group in groups))
    for sources, results in sorted(groups, key=lambda group: min(group[1])):
        if not sources:
            continue
        targets = [bit for index in results for bit in row(level + 1, index)]
        order, leaves = netlist.cone(targets, set(row_of))
        lines, ports = definitions(netlist, order, leaves, set(row_of))
        for bit in row_of:
            if row_of[bit] in sources and bit not in leaves:
                lines.append(f'(declare-const n{bit} (_ BitVec 1))')
        before = ' '.join(word(row(level, index)) for index in sorted(sources))
        after = ' '.join(word(row(level + 1, index)) for index in sorted(results))
        lines.append(f'(assert (not (= (bvadd {before} {constant(0)}) (bvadd {after} {constant(0)}))))')
        name = f'level_{level + 1}_rows_{min(results)}'
        answer, values = solve(lines, os.path.join(arguments.work, f'{name}.smt2'), arguments.timeout)
        report(f'tree[{level + 1}] rows {sorted(results)} add to tree[{level}] rows {sorted(sources)}', answer, values)

    # The rows left over on either side must be empty
    for index in sorted(unread):
        if set(row(level, index)) != {'0'}:
            print(f'booth: FAILED: tree[{level}][{index}] is not zero and no row of tree[{level + 1}] reads it')
            failures.append(f'tree[{level}][{index}] dropped')
    for sources, results in groups:
        for index in results if not sources else ():
            if set(row(level + 1, index)) != {'0'}:
                print(f'booth: FAILED: tree[{level + 1}][{index}] is not zero and reads no row of tree[{level}]')
                failures.append(f'tree[{level + 1}][{index}] constant')
    print(f'booth: tree[{level}] rows {sorted(unread)} and tree[{level + 1}] rows '
          f'{sorted(index for sources, results in groups if not sources for index in results)} are zero', flush=True)

# The X1 registers load the two rows out of the tree
outputs = [row(LEVELS, 0), row(LEVELS, 1)]
loads = []
for name, rows in zip(('x1_product', 'g_grade.x1_product_carry'), outputs):
    for bit in netlist.bits(name):
        if bit not in netlist.registers:
            stop(f'booth: {name} is not a register')
        loads.append(netlist.registers[bit][1]['D'])
held = netlist.bits('x1_product') + netlist.bits('g_grade.x1_product_carry')
cuts = {bit for rows in outputs for bit in rows if not isinstance(bit, str)} | set(held)
order, leaves = netlist.cone(loads, cuts)
lines, ports = definitions(netlist, order, leaves, cuts)
if 'advance' in ports:
    lines.append('(assert (= advance #b1))')
lines.append(f'(assert (not (= {word(loads)} {word(outputs[0] + outputs[1])})))')
answer, values = solve(lines, os.path.join(arguments.work, 'x1_load.smt2'), arguments.timeout)
report('X1 loads tree[5][0] and tree[5][1] on advance', answer, values)

# The two rows add to the product without a carry past bit 47
order, leaves = netlist.cone(outputs[0] + outputs[1], set())
lines, ports = definitions(netlist, order, leaves, set())
lines.append(f'(assert (not (= ((_ extract 48 48) (bvadd ((_ zero_extend 1) {word(outputs[0])}) '
             f'((_ zero_extend 1) {word(outputs[1])}))) #b0)))')
answer, values = solve(lines, os.path.join(arguments.work, 'no_carry.smt2'), arguments.timeout, values=['in_a', 'in_b'])
report('the two rows add to less than 2^48', answer, values)

print(f'booth: {time.time() - started:.1f} s in all', flush=True)
if failures:
    print(f'booth: FAILED: {", ".join(failures)}')
    sys.exit(1)
print('booth: the rows add to A times B for every pair of significands with the leading one set')
