# Gate netlist for the proofs

import json
import subprocess
import sys

def stop(message):
    """Stop with exit 2, so that a check that cannot run is never read as a failed proof."""
    print(message, file=sys.stderr, flush=True)
    sys.exit(2)


GATES = {
    '$_AND_': '(bvand {A} {B})',
    '$_OR_': '(bvor {A} {B})',
    '$_XOR_': '(bvxor {A} {B})',
    '$_XNOR_': '(bvnot (bvxor {A} {B}))',
    '$_NAND_': '(bvnot (bvand {A} {B}))',
    '$_NOR_': '(bvnot (bvor {A} {B}))',
    '$_ANDNOT_': '(bvand {A} (bvnot {B}))',
    '$_ORNOT_': '(bvor {A} (bvnot {B}))',
    '$_NOT_': '(bvnot {A})',
    '$_BUF_': '{A}',
    '$_MUX_': '(ite (= {S} #b1) {B} {A})',
}


def elaborate(sources, top, parameters, json_path, log_path, keep=()):
    """Read the RTL with the open synthesis tool and write a flat gate netlist."""
    reads = ' '.join(f'-G {name}={value}' for name, value in parameters.items())
    script = [
        f'read_slang {reads} --top {top} ' + ' '.join(sources),
        'proc',
    ]
    if keep:
        script.append('setattr -set keep 1 ' + ' '.join(f'w:{name}' for name in keep))
    script += ['flatten', 'techmap', 'opt_clean', f'write_json {json_path}']
    with open(log_path, 'w') as log:
        status = subprocess.run(['yosys', '-q', '-p', '; '.join(script)], stdout=log, stderr=subprocess.STDOUT)
    if status.returncode != 0:
        stop(f'netlist: the RTL did not read, see {log_path}')


class Netlist:
    def __init__(self, json_path, top):
        module = json.load(open(json_path))['modules'][top]
        self.names = {name: net['bits'] for name, net in module['netnames'].items()}
        self.ports = {name: port for name, port in module['ports'].items()}
        self.inputs = {}
        for name, port in self.ports.items():
            if port['direction'] == 'input':
                for index, bit in enumerate(port['bits']):
                    if not isinstance(bit, str):
                        self.inputs[bit] = (name, index)
        self.driver = {}
        self.registers = {}
        for name, cell in module['cells'].items():
            kind = cell['type']
            pins = {pin: bits[0] for pin, bits in cell['connections'].items()}
            if kind in GATES:
                self.driver[pins['Y']] = (kind, pins)
            elif kind.startswith('$_DFF'):
                self.registers[pins['Q']] = (kind, pins)
            else:
                stop(f'netlist: cell {name} of type {kind} is not a gate')

    def bits(self, name, low=0, width=None):
        if name not in self.names:
            stop(f'netlist: no net named {name}')
        bits = self.names[name]
        width = len(bits) - low if width is None else width
        return bits[low:low + width]

    def cone(self, targets, cuts):
        """Gates from the targets back to the cut bits, inputs first."""
        order = []
        seen = set()
        leaves = set()
        stack = [(bit, False) for bit in targets]
        while stack:
            bit, expanded = stack.pop()
            if isinstance(bit, str) or bit in seen:
                continue
            if expanded:
                seen.add(bit)
                order.append(bit)
                continue
            if bit in cuts or bit in self.inputs:
                seen.add(bit)
                leaves.add(bit)
                continue
            if bit in self.registers:
                stop(f'netlist: the cone reaches register output {bit}')
            if bit not in self.driver:
                stop(f'netlist: bit {bit} has no driver')
            stack.append((bit, True))
            for pin, source in self.driver[bit][1].items():
                if pin != 'Y':
                    stack.append((source, False))
        return order, leaves


def term(bit):
    if bit == '0':
        return '#b0'
    if bit == '1':
        return '#b1'
    if isinstance(bit, str):
        stop(f'netlist: bit {bit} is neither 0 nor 1')
    return f'n{bit}'


def word(bits):
    """A vector term from bits, least significant first."""
    if len(bits) == 1:
        return term(bits[0])
    return '(concat ' + ' '.join(term(bit) for bit in reversed(bits)) + ')'


def definitions(netlist, order, leaves, cut_names):
    """SMT-LIB lines that declare the leaves and define the gates."""
    lines = []
    ports = {}
    for bit in leaves:
        if bit in netlist.inputs and bit not in cut_names:
            name, index = netlist.inputs[bit]
            ports.setdefault(name, len(netlist.ports[name]['bits']))
    for name, width in sorted(ports.items()):
        lines.append(f'(declare-const {name} (_ BitVec {width}))')
    for bit in sorted(leaves):
        if bit in cut_names:
            lines.append(f'(declare-const n{bit} (_ BitVec 1))')
        else:
            name, index = netlist.inputs[bit]
            lines.append(f'(define-fun n{bit} () (_ BitVec 1) ((_ extract {index} {index}) {name}))')
    for bit in order:
        kind, pins = netlist.driver[bit]
        operands = {pin: term(source) for pin, source in pins.items() if pin != 'Y'}
        lines.append(f'(define-fun n{bit} () (_ BitVec 1) {GATES[kind].format(**operands)})')
    return lines, sorted(ports)


def solve(lines, path, timeout, values=(), logic='QF_BV'):
    """Run the solver on the lines and return its answer and any values."""
    text = [f'(set-logic {logic})'] + lines + ['(check-sat)']
    with open(path, 'w') as handle:
        handle.write('\n'.join(text) + '\n')
        if values:
            handle.write('(get-value (' + ' '.join(values) + '))\n')
    command = ['z3', f'-T:{timeout}', path]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout + 30)
    except subprocess.TimeoutExpired:
        return 'timeout', ''
    output = result.stdout.strip().splitlines()
    answer = output[0].strip() if output else 'no answer'
    return answer, '\n'.join(output[1:])
