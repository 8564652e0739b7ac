# Shader slice reference model

from collections import namedtuple

# Import both as a package member and from the model directory itself
try:
    from .fp import NEGATIVE_ZERO32, ONE32, fma32, fp16_to_fp32, fp32_to_fp16
except ImportError:
    from fp import NEGATIVE_ZERO32, ONE32, fma32, fp16_to_fp32, fp32_to_fp16

PROGRAM_SIZE = 128
PIXELS = 16
TEMPORARIES = 16
SCALARS = 8
CONSTANTS = 16
INSTRUCTION_LIMIT = 1024

CONSTANT_BASE = 0x100
PROGRAM_START_ADDRESS = 0x110

NOP = 0x0
FFMA = 0x1
FMUL = 0x2
FADD = 0x3
FETCH = 0x4
EXPORT = 0x5
SADD = 0x8
SSUB = 0x9
SAND = 0xA
SOR = 0xB
SXOR = 0xC
SSHL = 0xD
SSHR = 0xE
SMOV = 0xF

OPCODE_NAMES = {
    NOP: "nop",
    FFMA: "ffma",
    FMUL: "fmul",
    FADD: "fadd",
    FETCH: "fetch",
    EXPORT: "export",
    0x6: "reserved6",
    0x7: "reserved7",
    SADD: "sadd",
    SSUB: "ssub",
    SAND: "sand",
    SOR: "sor",
    SXOR: "sxor",
    SSHL: "sshl",
    SSHR: "sshr",
    SMOV: "smov",
}
OPCODES = {name: opcode for opcode, name in OPCODE_NAMES.items()}

FMA_CLASS = (FFMA, FMUL, FADD)
VECTOR_PIPE = (FFMA, FMUL, FADD, FETCH, EXPORT)
SCALAR_ALU = (SADD, SSUB, SAND, SOR, SXOR, SSHL, SSHR, SMOV)

# Operand selects
IMM = 0x30


def T(n):
    if not 0 <= n < TEMPORARIES:
        raise ValueError("temporary t%d out of range" % n)
    return n


def S(n):
    if not 0 <= n < SCALARS:
        raise ValueError("scalar register s%d out of range" % n)
    return 0x10 + n


def C(n):
    if not 0 <= n < CONSTANTS:
        raise ValueError("constant c%d out of range" % n)
    return 0x20 + n


class ModelError(Exception):
    pass


class ProgramError(ModelError):
    pass


class UndefinedTemporaryError(ModelError):
    pass


class PendingFetchError(ModelError):
    pass


Instruction = namedtuple(
    "Instruction",
    "opcode name phase end dst src_a src_b src_c neg_ab neg_c imm",
)


def decode(word):
    opcode = (word >> 60) & 0xF
    return Instruction(
        opcode=opcode,
        name=OPCODE_NAMES[opcode],
        phase=(word >> 59) & 1,
        end=(word >> 58) & 1,
        dst=(word >> 54) & 0xF,
        src_a=(word >> 48) & 0x3F,
        src_b=(word >> 42) & 0x3F,
        src_c=(word >> 36) & 0x3F,
        neg_ab=(word >> 35) & 1,
        neg_c=(word >> 34) & 1,
        imm=word & 0xFFFFFFFF,
    )


def assemble(opcode, dst=0, a=0, b=0, c=0, neg_ab=0, neg_c=0, phase=0, end=0, imm=0):
    if isinstance(opcode, str):
        opcode = OPCODES[opcode.lower()]

    # Check field widths
    fields = ((opcode, 4), (dst, 4), (a, 6), (b, 6), (c, 6), (neg_ab, 1), (neg_c, 1), (phase, 1), (end, 1))
    for value, width in fields:
        if not 0 <= value < (1 << width):
            raise ValueError("field value %#x does not fit in %d bits" % (value, width))

    word = opcode << 60
    word |= phase << 59
    word |= end << 58
    word |= dst << 54
    word |= a << 48
    word |= b << 42
    word |= c << 36
    word |= neg_ab << 35
    word |= neg_c << 34
    word |= imm & 0xFFFFFFFF
    return word


def source_name(select, imm):
    if select < 0x10:
        return "t%d" % select
    if select < 0x18:
        return "s%d" % (select - 0x10)
    if select < 0x20:
        return "zero"
    if select < 0x30:
        return "c%d" % (select - 0x20)
    return "#%#010x" % imm


def disassemble(word):
    fields = decode(word)
    name = fields.name
    flags = ""
    if fields.phase:
        flags += " phase"

    # Format by class
    if fields.opcode == FFMA:
        text = "%s t%d, %s%s * %s %s %s" % (
            name,
            fields.dst,
            "-" if fields.neg_ab else "",
            source_name(fields.src_a, fields.imm),
            source_name(fields.src_b, fields.imm),
            "-" if fields.neg_c else "+",
            source_name(fields.src_c, fields.imm),
        )
    elif fields.opcode == FMUL:
        text = "%s t%d, %s%s * %s" % (
            name,
            fields.dst,
            "-" if fields.neg_ab else "",
            source_name(fields.src_a, fields.imm),
            source_name(fields.src_b, fields.imm),
        )
    elif fields.opcode == FADD:
        text = "%s t%d, %s%s %s %s" % (
            name,
            fields.dst,
            "-" if fields.neg_ab else "",
            source_name(fields.src_a, fields.imm),
            "-" if fields.neg_c else "+",
            source_name(fields.src_c, fields.imm),
        )
    elif fields.opcode == FETCH:
        text = "%s g%d, %s, %s, sampler %d" % (
            name,
            fields.dst & 3,
            source_name(fields.src_a, fields.imm),
            source_name(fields.src_b, fields.imm),
            fields.imm & 0xF,
        )
    elif fields.opcode == EXPORT:
        text = "%s g%d" % (name, fields.dst & 3)
        if fields.end:
            flags += " end"
    elif fields.opcode == SMOV:
        text = "%s s%d, %s" % (name, fields.dst & 7, source_name(fields.src_a, fields.imm))
    elif fields.opcode in SCALAR_ALU:
        text = "%s s%d, %s, %s" % (
            name,
            fields.dst & 7,
            source_name(fields.src_a, fields.imm),
            source_name(fields.src_b, fields.imm),
        )
    else:
        text = name
    return text + flags


# Operands read, in the order a, b, c
OPERANDS_READ = {
    FFMA: (True, True, True),
    FMUL: (True, True, False),
    FADD: (True, False, True),
    FETCH: (True, True, False),
    SADD: (True, True, False),
    SSUB: (True, True, False),
    SAND: (True, True, False),
    SOR: (True, True, False),
    SXOR: (True, True, False),
    SSHL: (True, True, False),
    SSHR: (True, True, False),
    SMOV: (True, False, False),
}


def read_sources(word):
    fields = decode(word)
    used = OPERANDS_READ.get(fields.opcode, (False, False, False))
    selects = (fields.src_a, fields.src_b, fields.src_c)
    return tuple(select for select, read in zip(selects, used) if read)


def bank_multiplier(word):
    fields = decode(word)
    if fields.opcode not in (FFMA, FMUL, FADD, FETCH):
        return 1

    # Count different words per bank of the pair
    words = {0: set(), 1: set()}
    for select in read_sources(word):
        if select < 0x10:
            words[(select >> 1) & 1].add(select >> 2)
    return max(1, len(words[0]), len(words[1]))


def slot_cycles(word, lanes=4):
    return bank_multiplier(word) * (PIXELS // lanes)


def issue_distance(word, lanes=4):
    # Scalar-class words, NOP included, gate the next instruction of the wave.
    # Vector-pipe words gate only the wave's next vector-pipe instruction.
    if decode(word).opcode not in VECTOR_PIPE:
        return 2
    return 7 + (bank_multiplier(word) - 1) * (PIXELS // lanes)


def checked(value, limit, kind):
    if not 0 <= value < limit:
        raise ValueError("%s %d out of range" % (kind, value))
    return value


class Assembler:
    def ffma(self, dst, a, b, c, neg_ab=0, neg_c=0, phase=0, imm=0):
        return assemble(FFMA, dst=dst, a=a, b=b, c=c, neg_ab=neg_ab, neg_c=neg_c, phase=phase, imm=imm)

    def fmul(self, dst, a, b, neg_ab=0, phase=0, imm=0):
        return assemble(FMUL, dst=dst, a=a, b=b, neg_ab=neg_ab, phase=phase, imm=imm)

    def fadd(self, dst, a, c, neg_ab=0, neg_c=0, phase=0, imm=0):
        return assemble(FADD, dst=dst, a=a, c=c, neg_ab=neg_ab, neg_c=neg_c, phase=phase, imm=imm)

    def fetch(self, g, u, v, sampler, phase=0, imm=0):
        imm = (imm & ~0xF) | checked(sampler, 16, "sampler")
        return assemble(FETCH, dst=checked(g, 4, "group"), a=u, b=v, phase=phase, imm=imm)

    def export(self, g, end=0, phase=0):
        return assemble(EXPORT, dst=checked(g, 4, "group"), end=end, phase=phase)

    def nop(self, phase=0):
        return assemble(NOP, phase=phase)

    def scalar(self, opcode, dst, a, b, phase, imm):
        return assemble(opcode, dst=checked(dst, SCALARS, "scalar register"), a=a, b=b, phase=phase, imm=imm)

    def smov(self, dst, a, phase=0, imm=0):
        return self.scalar(SMOV, dst, a, 0, phase, imm)

    def sadd(self, dst, a, b, phase=0, imm=0):
        return self.scalar(SADD, dst, a, b, phase, imm)

    def ssub(self, dst, a, b, phase=0, imm=0):
        return self.scalar(SSUB, dst, a, b, phase, imm)

    def sand(self, dst, a, b, phase=0, imm=0):
        return self.scalar(SAND, dst, a, b, phase, imm)

    def sor(self, dst, a, b, phase=0, imm=0):
        return self.scalar(SOR, dst, a, b, phase, imm)

    def sxor(self, dst, a, b, phase=0, imm=0):
        return self.scalar(SXOR, dst, a, b, phase, imm)

    def sshl(self, dst, a, b, phase=0, imm=0):
        return self.scalar(SSHL, dst, a, b, phase, imm)

    def sshr(self, dst, a, b, phase=0, imm=0):
        return self.scalar(SSHR, dst, a, b, phase, imm)


asm = Assembler()


def ring_writes(words, first_index=0):
    writes = []
    for offset, word in enumerate(words):
        index = (first_index + offset) % PROGRAM_SIZE
        writes.append((2 * index, word & 0xFFFFFFFF))
        writes.append((2 * index + 1, (word >> 32) & 0xFFFFFFFF))
    return writes


def texel(u, v, sampler):
    red = (u >> 16) & 0xFFFF
    green = u & 0xFFFF
    blue = (v >> 16) & 0xFFFF
    alpha = (v & 0xFFFF) ^ (sampler & 0xF)
    return (alpha << 48) | (blue << 32) | (green << 16) | red


def scalar_result(opcode, a, b):
    if opcode == SADD:
        return (a + b) & 0xFFFFFFFF
    if opcode == SSUB:
        return (a - b) & 0xFFFFFFFF
    if opcode == SAND:
        return a & b
    if opcode == SOR:
        return a | b
    if opcode == SXOR:
        return a ^ b
    if opcode == SSHL:
        return (a << (b & 31)) & 0xFFFFFFFF
    if opcode == SSHR:
        return a >> (b & 31)
    return a


class ShaderModel:
    def __init__(self):
        self.program = [None] * PROGRAM_SIZE
        self.fetch_requests = []
        self.core_reset()

    # Configuration ring

    def write_config(self, address, data):
        address &= 0x1FF
        data &= 0xFFFFFFFF

        # Pair program halves
        if address < CONSTANT_BASE:
            index = address >> 1
            if address & 1 == 0:
                self.held_index = index
                self.held_low = data
                self.held_valid = True
                return

            # Commit a matching odd half
            if self.held_valid and self.held_index == index:
                self.program[index] = (data << 32) | self.held_low

            # Discard the held half on every odd half
            self.held_valid = False
            return

        # Constants and program start
        if address < CONSTANT_BASE + CONSTANTS:
            self.constants[address - CONSTANT_BASE] = data
        elif address == PROGRAM_START_ADDRESS:
            self.program_start = data & 0x7F

    def load_program(self, words, first_index=0):
        for address, data in ring_writes(words, first_index):
            self.write_config(address, data)

    def core_reset(self):
        self.constants = [0] * CONSTANTS
        self.program_start = 0
        self.held_index = 0
        self.held_low = 0
        self.held_valid = False

    def ring_reset(self):
        # A ring reset touches only the held even half. Whether a write that
        # was accepted around the reset still lands is up to the caller, which
        # calls write_config only for writes that completed.
        self.held_valid = False

    # Wave execution

    def run_wave(self, tag, beats):
        tag &= 0xFFFF
        temporaries = [[None] * TEMPORARIES for _ in range(PIXELS)]
        scalars = [tag] + [0] * (SCALARS - 1)
        pending = {}
        exports = []
        self.fetch_requests = []

        # Load attribute beats
        if not beats:
            raise ProgramError("a wave needs at least one attribute beat")
        for position, (pixel, group, data, last) in enumerate(beats):
            if bool(last) != (position == len(beats) - 1):
                raise ProgramError("attr_last must be set on the last beat only (beat %d)" % position)
            for k in range(4):
                temporaries[pixel & 0xF][4 * (group & 3) + k] = (data >> (32 * k)) & 0xFFFFFFFF

        # Run from the program start to the end EXPORT
        pc = self.program_start
        for _ in range(INSTRUCTION_LIMIT):
            word = self.program[pc]
            if word is None:
                raise ProgramError("instruction %d was never written" % pc)
            fields = decode(word)
            where = "pc %d (%s)" % (pc, disassemble(word))

            # Drain earlier fetches at a phase boundary
            if fields.phase:
                for temporary, values in pending.items():
                    for pixel in range(PIXELS):
                        temporaries[pixel][temporary] = values[pixel]
                pending = {}

            if fields.opcode in SCALAR_ALU:
                a = self.scalar_operand(fields.src_a, fields, scalars)
                b = self.scalar_operand(fields.src_b, fields, scalars)
                scalars[fields.dst & 7] = scalar_result(fields.opcode, a, b)

            elif fields.opcode in FMA_CLASS:
                self.check_write(fields.dst, pending, where)
                used = OPERANDS_READ[fields.opcode]
                selects = (fields.src_a, fields.src_b, fields.src_c)
                for pixel in range(PIXELS):
                    operands = [None, ONE32, NEGATIVE_ZERO32]
                    for position in range(3):
                        if used[position]:
                            operands[position] = self.vector_operand(selects[position], fields, scalars, temporaries[pixel], pending, pixel, where)
                    a, b, c = operands
                    neg_c = 0 if fields.opcode == FMUL else fields.neg_c
                    temporaries[pixel][fields.dst] = fma32(a, b, c, fields.neg_ab, neg_c)

            elif fields.opcode == FETCH:
                group = fields.dst & 3
                sampler = fields.imm & 0xF
                coordinates = []
                for pixel in range(PIXELS):
                    u = self.vector_operand(fields.src_a, fields, scalars, temporaries[pixel], pending, pixel, where)
                    v = self.vector_operand(fields.src_b, fields, scalars, temporaries[pixel], pending, pixel, where)
                    coordinates.append((u, v))

                # Record the quad requests
                for quad in range(4):
                    data = 0
                    for k in range(4):
                        u, v = coordinates[4 * quad + k]
                        data |= ((v << 32) | u) << (64 * k)
                    self.fetch_requests.append((sampler, quad, data))

                # Hold the texels until the next phase boundary
                for k in range(4):
                    self.check_write(4 * group + k, pending, where)
                for k in range(4):
                    values = []
                    for u, v in coordinates:
                        component = (texel(u, v, sampler) >> (16 * k)) & 0xFFFF
                        values.append(fp16_to_fp32(component))
                    pending[4 * group + k] = values

            elif fields.opcode == EXPORT:
                group = fields.dst & 3
                for quad in range(4):
                    data = 0
                    for k in range(4):
                        pixel = 4 * quad + k
                        color = 0
                        for component in range(4):
                            value = self.vector_operand(4 * group + component, fields, scalars, temporaries[pixel], pending, pixel, where)
                            color |= fp32_to_fp16(value) << (16 * component)
                        data |= color << (64 * k)
                    exports.append((tag, quad, data))
                if fields.end:
                    return exports

            pc = (pc + 1) % PROGRAM_SIZE

        raise ProgramError("no EXPORT with the end bit within %d instructions" % INSTRUCTION_LIMIT)

    def scalar_operand(self, select, fields, scalars):
        if select < 0x10:
            return 0
        if select < 0x18:
            return scalars[select - 0x10]
        if select < 0x20:
            return 0
        if select < 0x30:
            return self.constants[select - 0x20]
        return fields.imm

    def vector_operand(self, select, fields, scalars, pixel_temporaries, pending, pixel, where):
        if select >= 0x10:
            return self.scalar_operand(select, fields, scalars)
        if select in pending:
            raise PendingFetchError("%s reads t%d before a phase boundary after its FETCH" % (where, select))
        value = pixel_temporaries[select]
        if value is None:
            raise UndefinedTemporaryError("%s reads t%d of pixel %d, which nothing wrote" % (where, select, pixel))
        return value

    def check_write(self, temporary, pending, where):
        # A write to a FETCH destination before the phase boundary races the
        # drain, so the final value is not defined.
        if temporary in pending:
            raise PendingFetchError("%s writes t%d while a FETCH to it is pending" % (where, temporary))
