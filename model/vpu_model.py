WORDS = 1024
ELEMENTS = 16
REGISTERS = 8
THREADS = 4

OPCODES = {
    "SETVL": 0x01, "SETMASK": 0x02,
    "VADD": 0x10, "VSUB": 0x11, "VCONJ": 0x12, "VSPLAT": 0x13, "VSHR": 0x14,
    "VCMPLT": 0x15, "VCMPEQ": 0x16, "VPERM": 0x17,
    "VMUL": 0x20, "VMULC": 0x21, "VMAC": 0x22, "VMACC": 0x23, "VMACZ": 0x24, "VMACCZ": 0x25,
    "ACCRET": 0x28, "ACCRETS": 0x29, "ACCWR": 0x2A, "ACCWRS": 0x2B,
    "VLD": 0x30, "VLDS": 0x31, "VLDX": 0x32, "VST": 0x34, "VSTS": 0x35, "VSTX": 0x36,
}
NAMES = {code: name for name, code in OPCODES.items()}


# ARITHMETIC

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(x):
    return max(-32768, min(32767, x))


def rnd(x, k):
    return (x + (1 << (k - 1))) >> k if k else x


def cmul(a, b, conj=False):
    b_im = -b[1] if conj else b[1]
    return (a[0] * b[0] - a[1] * b_im, a[0] * b_im + a[1] * b[0])


def readout(x):
    # Python integers are unbounded, so the 41-bit rounding add cannot overflow here.
    return sat16(rnd(signed(x, 40), 15))


# PACKING

def pack_element(element):
    return (element[1] & 0xFFFF) << 16 | element[0] & 0xFFFF


def unpack_element(word):
    return (signed(word, 16), signed(word >> 16, 16))


def pack_beat(even, odd):
    return pack_element(odd) << 32 | pack_element(even)


def unpack_beat(beat):
    return unpack_element(beat), unpack_element(beat >> 32)


def encode(thread, opcode, vd=0, vs1=0, vs2=0, mask_en=0, mask_sel=0, scalar=0, reserved=0):
    if isinstance(opcode, str):
        opcode = OPCODES[opcode]
    return (thread << 94 | opcode << 88 | vd << 85 | vs1 << 82 | vs2 << 79
            | mask_en << 78 | mask_sel << 77 | reserved << 64 | scalar)


def decode(word):
    return {
        "thread": word >> 94 & 3,
        "opcode": word >> 88 & 0x3F,
        "vd": word >> 85 & 7,
        "vs1": word >> 82 & 7,
        "vs2": word >> 79 & 7,
        "mask_en": word >> 78 & 1,
        "mask_sel": word >> 77 & 1,
        "scalar": word & (1 << 64) - 1,
    }


class UndefinedElement(Exception):
    pass


class ThreadState:
    def __init__(self):
        self.registers = [[None] * ELEMENTS for _ in range(REGISTERS)]  # not defined after reset
        self.vl = 16
        self.masks = [0xFFFF, 0xFFFF]
        self.acc = [[0, 0], [0, 0]]  # [even, odd] x [re, im]


class Vpu:
    def __init__(self, memory=None):
        self.memory = list(memory) if memory is not None else [0] * WORDS
        assert len(self.memory) == WORDS
        self.threads = [ThreadState() for _ in range(THREADS)]
        self.error = False
        self.error_thread = 0
        self.returns = []

    # MEMORY

    def read_element(self, thread, address):
        word = self.memory[address >> 1]
        return unpack_element(word >> 32 * (address & 1))

    def write_element(self, thread, address, element):
        shift = 32 * (address & 1)
        word = self.memory[address >> 1] & ~(0xFFFFFFFF << shift)
        self.memory[address >> 1] = word | pack_element(element) << shift

    # REGISTERS

    def element(self, thread, register, e):
        value = self.threads[thread].registers[register][e]
        if value is None:
            raise UndefinedElement(f"thread {thread} v{register}[{e}] read before written")
        return value

    def enables(self, state, op):
        mask = state.masks[op["mask_sel"]] if op["mask_en"] else 0xFFFF
        return [e < state.vl and bool(mask >> e & 1) for e in range(ELEMENTS)]

    def addresses(self, thread, op):
        opcode = op["opcode"]
        s = op["scalar"]
        base = s & 0x7FF
        stride = s >> 16 & 0x7FF
        enabled = self.enables(self.threads[thread], op)
        result = {}
        for e in range(ELEMENTS):
            if not enabled[e]:
                continue
            if opcode in (0x30, 0x34):
                offset = e
            elif opcode in (0x31, 0x35):
                offset = e * stride
            else:
                offset = self.element(thread, op["vs2"], e)[0] & 0x7FF
            result[e] = (base + offset) & 0x7FF
        return result

    # EXECUTION

    def execute(self, word):
        op = decode(word)
        thread = op["thread"]
        opcode = op["opcode"]
        s = op["scalar"]
        state = self.threads[thread]
        vd, vs1, vs2 = op["vd"], op["vs1"], op["vs2"]
        enabled = self.enables(state, op)
        lanes = [e for e in range(ELEMENTS) if enabled[e]]

        def a(e):
            return self.element(thread, vs1, e)

        def b(e):
            return self.element(thread, vs2, e)

        def write(e, value):
            state.registers[vd][e] = value

        if opcode == 0x01:
            state.vl = (s & 0xF) + 1
        elif opcode == 0x02:
            state.masks[op["mask_sel"]] = s & 0xFFFF

        # ALU
        elif opcode in (0x10, 0x11):
            sign = 1 if opcode == 0x10 else -1
            for e in lanes:
                write(e, (sat16(a(e)[0] + sign * b(e)[0]), sat16(a(e)[1] + sign * b(e)[1])))
        elif opcode == 0x12:
            for e in lanes:
                write(e, (a(e)[0], sat16(-a(e)[1])))
        elif opcode == 0x13:
            for e in lanes:
                write(e, unpack_element(s))
        elif opcode == 0x14:
            for e in lanes:
                write(e, (rnd(a(e)[0], s & 0xF), rnd(a(e)[1], s & 0xF)))
        elif opcode in (0x15, 0x16):
            bits = 0
            for e in lanes:
                hit = a(e)[0] < b(e)[0] if opcode == 0x15 else a(e) == b(e)
                bits |= hit << e
            state.masks[vd & 1] = bits
        elif opcode == 0x17:
            source = {}
            for e in lanes:
                index = s >> 4 * e & 0xF
                if index not in source:
                    source[index] = a(index) if index < state.vl else (0, 0)
            for e in lanes:
                write(e, source[s >> 4 * e & 0xF])

        # MAC
        elif opcode in (0x20, 0x21):
            for e in lanes:
                product = cmul(a(e), b(e), conj=opcode == 0x21)
                write(e, (sat16(rnd(product[0], 15)), sat16(rnd(product[1], 15))))
        elif opcode in (0x22, 0x23, 0x24, 0x25):
            if opcode in (0x24, 0x25):
                state.acc = [[0, 0], [0, 0]]
            for e in lanes:
                product = cmul(a(e), b(e), conj=opcode in (0x23, 0x25))
                acc = state.acc[e & 1]
                acc[0] = signed(acc[0] + product[0], 40)
                acc[1] = signed(acc[1] + product[1], 40)
        elif opcode in (0x28, 0x29, 0x2A, 0x2B):
            even, odd = state.acc
            if opcode in (0x28, 0x2A):
                beat = ((readout(even[0]), readout(even[1])), (readout(odd[0]), readout(odd[1])))
            else:
                total = (readout(even[0] + odd[0]), readout(even[1] + odd[1]))
                beat = (total, (0, 0))
            if opcode in (0x28, 0x29):
                self.returns.append((thread, pack_beat(*beat)))
            else:
                state.registers[vd][2 * (s & 7)] = beat[0]
                state.registers[vd][2 * (s & 7) + 1] = beat[1]

        # LSU
        elif opcode in (0x30, 0x31, 0x32):
            targets = self.addresses(thread, op)
            for e, address in targets.items():
                write(e, self.read_element(thread, address))
        elif opcode in (0x34, 0x35, 0x36):
            targets = self.addresses(thread, op)
            data = {e: a(e) for e in targets}
            for e in sorted(targets):
                self.write_element(thread, targets[e], data[e])

        # ILLEGAL
        else:
            if not self.error:
                self.error_thread = thread
            self.error = True

    def run(self, words):
        for word in words:
            self.execute(word)
        return self
