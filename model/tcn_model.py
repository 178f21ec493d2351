# Blustery-TCN register model

import math

ROWS = 1536
ENTRIES = 16
REVISION = 1

CTRL = 0x0000
STATUS = 0x0001
HOP_COUNT = 0x0002
INFO = 0x0003
CLIP = 0x0004
DESC = 0x0100
PARAM = 0x2000
WEIGHT = 0x4000

MEM_C0, MEM_C1, MEM_C2, MEM_S = 0, 1, 2, 3
SKIP_WORDS = 192

WINDOW = tuple(round(32767 * math.sin(math.pi * (j + 0.5) / 32)) for j in range(32))

# Descriptor fields: name, word, low bit, width
FIELDS = (
    ("valid", 0, 0, 1),
    ("period", 0, 1, 2),
    ("groups", 0, 3, 2),
    ("row_base", 0, 5, 6),
    ("param_base", 0, 11, 4),
    ("param_mask", 0, 15, 2),
    ("relu", 0, 17, 1),
    ("residual", 0, 18, 1),
    ("wide", 0, 19, 1),
    ("window", 0, 20, 1),
    ("in_mem", 1, 0, 2),
    ("in_base", 1, 2, 8),
    ("in_step_words", 1, 10, 1),
    ("in_slots", 1, 11, 5),
    ("in_rate", 1, 16, 2),
    ("in_lag", 1, 18, 3),
    ("kernel", 1, 21, 2),
    ("dilation", 1, 23, 2),
    ("skip_in", 2, 0, 1),
    ("skip_in_base", 2, 1, 6),
    ("skip_in_slots", 2, 7, 1),
    ("skip_in_rate", 2, 8, 2),
    ("skip_in_lag", 2, 10, 1),
    ("out_mem", 3, 0, 2),
    ("out_base", 3, 2, 8),
    ("out_step_words", 3, 10, 2),
    ("out_slots", 3, 12, 5),
    ("skip_out", 3, 17, 1),
    ("skip_out_base", 3, 18, 6),
    ("skip_out_slots", 3, 24, 1),
)

DESC_MASKS = [0, 0, 0, 0]
for _name, _word, _low, _width in FIELDS:
    DESC_MASKS[_word] |= ((1 << _width) - 1) << _low


class ConfigError(ValueError):
    pass


def rhe(v, s):
    if s == 0:
        return v
    q = v >> s
    r = v - (q << s)
    half = 1 << (s - 1)
    if r > half or (r == half and q & 1):
        return q + 1
    return q


def sat(v, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, v))


def clip_count(sums):
    return sum(1 for v in sums if v != sat(v, 16))


def signed(v, bits):
    v &= (1 << bits) - 1
    return v - (1 << bits) if v >> (bits - 1) else v


def requantize(acc, scale, shift, wide=0, relu=0, residual=None):
    v = sat(rhe(acc * scale, shift & 31), 16 if wide else 8)
    if relu:
        v = max(v, 0)
    if residual is not None:
        v = sat(v + residual, 8)
    return v


def window_bytes(x, i):
    return sat(rhe(x * WINDOW[16 + i], 23), 8), sat(rhe(x * WINDOW[i], 23), 8)


def encode(fields):
    words = [0, 0, 0, 0]
    for name, word, low, width in FIELDS:
        value = fields.get(name, 0)
        if value >> width:
            raise ConfigError(f"field {name} = {value} does not fit {width} bits")
        words[word] |= value << low
    return words


def decode(words):
    return {name: (words[word] >> low) & ((1 << width) - 1) for name, word, low, width in FIELDS}


def word_bytes(word):
    return [signed(word >> (8 * b), 8) for b in range(8)]


def bytes_word(values):
    return sum((v & 0xFF) << (8 * b) for b, v in enumerate(values))


def power_of_two(count, what):
    if count & (count - 1):
        raise ConfigError(f"{what} of {count} slots is not a power of two")
    return count


class TcnModel:
    def __init__(self, lanes=32):
        self.lanes = lanes
        self.weights = [[0] * 32 for _ in range(ROWS)]
        self.memories = [[0] * 256 for _ in range(4)]
        self.descriptors = [[0] * 4 for _ in range(ENTRIES)]
        self.trace = None
        self.core_reset()

    # Clear core state, keep weights, descriptors and parameters
    def core_reset(self):
        self.enable = 0
        self.refused = 0
        self.hop = 0
        self.older = [[0] * 16, [0] * 16]
        self.newer = [[0] * 16, [0] * 16]
        self.overlap = [0] * 16
        self.clipped = 0
        for mem in (MEM_C0, MEM_C1, MEM_C2):
            self.memories[mem] = [0] * 256
        self.memories[MEM_S][SKIP_WORDS:] = [0] * (256 - SKIP_WORDS)

    def idle(self, running):
        return not self.enable and not running

    def reg_write(self, addr, data, running=False):
        data &= 0xFFFFFFFF
        config = self.config_target(addr)
        if addr == CTRL:
            self.enable = data & 1
        elif addr == STATUS:
            if data & 2:
                self.refused = 0
        elif config and not self.idle(running):
            self.refused = 1
        elif config == "desc":
            entry, word = (addr >> 2) & 15, addr & 3
            self.descriptors[entry][word] = data & DESC_MASKS[word]
        elif config == "param":
            index, half = (addr - PARAM) >> 1, addr & 1
            table = self.memories[MEM_S]
            table[index] = (table[index] & ~(0xFFFFFFFF << (32 * half))) | (data << (32 * half))
        elif config == "weight":
            row, word = (addr - WEIGHT) >> 3, addr & 7
            self.weights[row][4 * word:4 * word + 4] = [signed(data >> (8 * b), 8) for b in range(4)]

    def reg_read(self, addr, running=False):
        config = self.config_target(addr)
        if addr == CTRL:
            return self.enable
        if addr == STATUS:
            return int(self.idle(running)) | self.refused << 1 | int(bool(running)) << 3
        if addr == HOP_COUNT:
            return self.hop & 0xFFFFFFFF
        if addr == INFO:
            return self.lanes | ENTRIES << 8 | REVISION << 16
        if addr == CLIP:
            return self.clipped
        if config == "desc":
            return self.descriptors[(addr >> 2) & 15][addr & 3]
        if config and not self.idle(running):
            self.refused = 1
            return 0
        if config == "param":
            return (self.memories[MEM_S][(addr - PARAM) >> 1] >> (32 * (addr & 1))) & 0xFFFFFFFF
        if config == "weight":
            row, word = (addr - WEIGHT) >> 3, addr & 7
            return bytes_word(self.weights[row][4 * word:4 * word + 4])
        return 0

    @staticmethod
    def config_target(addr):
        if DESC <= addr < DESC + 4 * ENTRIES:
            return "desc"
        if PARAM <= addr < PARAM + 2 * SKIP_WORDS:
            return "param"
        if WEIGHT <= addr < WEIGHT + 8 * ROWS:
            return "weight"
        return None

    def run_hop(self, samples):
        if not self.enable:
            raise ConfigError("a hop cannot start while CTRL.ENABLE is 0")
        if len(samples) != 16:
            raise ConfigError("a hop takes 16 samples")
        n = self.hop
        parity = n & 1

        # Convert each sample for this hop and the next
        for i, x in enumerate(samples):
            self.newer[parity][i], self.older[parity][i] = window_bytes(signed(x, 16), i)
        activations = self.older[parity ^ 1] + self.newer[parity]

        # Walk the descriptor table
        frames = []
        for entry in range(ENTRIES):
            desc = decode(self.descriptors[entry])
            period = (1 << desc["period"]) - 1
            if not desc["valid"] or n & period != period:
                continue
            taps = activations if desc["window"] else self.gather(desc, n)
            for g in range(desc["groups"] + 1):
                values = self.compute_group(entry, desc, g, taps)
                if desc["wide"]:
                    frames.append(values)
                else:
                    self.write_group(desc, g, n, values)
        if len(frames) != 1:
            raise ConfigError(f"hop {n} ran {len(frames)} WIDE groups, not one")

        # Overlap-add, counting the output sums that saturate
        o = frames[0]
        sums = [o[i] + self.overlap[i] for i in range(16)]
        output = [sat(v, 16) for v in sums]
        self.clipped = (self.clipped + clip_count(sums)) & 0xFFFF
        self.overlap = o[16:]
        self.hop += 1
        return output

    def read_step(self, mem, base, words):
        taps = []
        for w in range(words):
            taps += word_bytes(self.memories[mem][(base + w) & 0xFF])
        return taps

    def gather(self, desc, n):
        taps = []
        if desc["skip_in"]:
            slot = ((n >> desc["skip_in_rate"]) - desc["skip_in_lag"]) % (desc["skip_in_slots"] + 1)
            taps += self.read_step(MEM_S, SKIP_WORDS + desc["skip_in_base"] + 4 * slot, 4)
        slots = power_of_two(desc["in_slots"] + 1, "main input")
        step_words = 8 if desc["in_step_words"] else 4
        for j in range(desc["kernel"] + 1):
            back = desc["in_lag"] + (desc["kernel"] - j) * (1 << desc["dilation"])
            slot = ((n >> desc["in_rate"]) - back) % slots
            taps += self.read_step(desc["in_mem"], desc["in_base"] + slot * step_words, step_words)
        return taps

    def compute_group(self, entry, desc, g, taps):
        count = len(taps)
        first = 32 * desc["row_base"] + g * count
        if first + count > ROWS:
            raise ConfigError(f"entry {entry} reads weight rows up to {first + count - 1}")
        table = self.memories[MEM_S]

        # Accumulate one row per tap
        acc = [0] * 32
        for t in range(count):
            a = taps[t]
            if a:
                row = self.weights[first + t]
                for l in range(32):
                    acc[l] += row[l] * a

        # Requantize with the group's parameter channels
        values = []
        for l in range(32):
            channel = 32 * desc["param_base"] + 32 * (g & desc["param_mask"]) + l
            if channel >= 4 * 128:
                raise ConfigError(f"entry {entry} uses parameter channel {channel}")
            scale = signed(table[channel >> 2] >> (16 * (channel & 3)), 16)
            shift = (table[128 + (channel >> 3)] >> (8 * (channel & 7))) & 31
            residual = taps[count - 32 + l] if desc["residual"] else None
            v = requantize(acc[l], scale, shift, desc["wide"], desc["relu"], residual)
            if self.trace:
                self.trace(entry, channel, acc[l], residual, v)
            values.append(v)
        return values

    def write_group(self, desc, g, n, values):
        slots = power_of_two(desc["out_slots"] + 1, "output")
        slot = (n >> desc["period"]) % slots
        skip_slot = (n >> desc["period"]) % (desc["skip_out_slots"] + 1)
        step_words = 4 << desc["out_step_words"]
        for w in range(4):
            word = bytes_word(values[8 * w:8 * w + 8])
            address = desc["out_base"] + slot * step_words + 4 * g + w
            self.memories[desc["out_mem"]][address & 0xFF] = word
            if desc["skip_out"]:
                address = SKIP_WORDS + desc["skip_out_base"] + 4 * skip_slot + 4 * g + w
                self.memories[MEM_S][address & 0xFF] = word
