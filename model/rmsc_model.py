from collections import Counter, deque
from dataclasses import dataclass


# REGISTER MAP

CTRL = 0x000
STATUS = 0x004
GEOM = 0x008
HEIGHT = 0x00C
THRESH0 = 0x010
THRESH1 = 0x014
KCLASS = 0x018
KDATA = 0x01C
EVENTS = 0x02C

OKAY = 0
SLVERR = 2

RESET_VALUES = {
    CTRL: 0x0000_0000,
    GEOM: 0x0003_0300,
    HEIGHT: 0x0000_0BB8,
    THRESH0: 0x0100_0040,
    THRESH1: 0x0080_0400,
    KCLASS: 0x0000_0000,
}

FIELD_MASKS = {
    CTRL: 0x0000_0003,
    GEOM: 0x0003_03FC,
    HEIGHT: 0x0000_3FFC,
    THRESH0: 0x1FFF_1FFF,
    THRESH1: 0x1FFF_1FFF,
    KCLASS: 0x0000_01FF,
}

CTRL_HOLD = 0x1
CTRL_IRQ_EN = 0x2
CTRL_COMMIT = 0x4
STATUS_IDLE = 0x001
STATUS_HELD = 0x002
STATUS_CORE_RESET = 0x004
STATUS_SOF_ERR = 0x100
STATUS_EOL_ERR = 0x200
EVENTS_HELD_IRQ_EN = 0x001
EVENTS_HELD_EVENT = 0x100

CLASSES = 256
TAPS = 25
KERNEL_WORDS = 7
PIXEL_MAX = 1023

CONFIG_REGISTERS = (GEOM, HEIGHT, THRESH0, THRESH1)


class ModelError(Exception):
    pass


# GEOMETRY AND THRESHOLDS

@dataclass(frozen=True)
class Config:
    width: int = 768
    height: int = 3000
    left_edge: int = 1
    right_edge: int = 1
    t0: int = 64
    t1: int = 256
    t2: int = 1024
    t3: int = 128

    @classmethod
    def from_registers(cls, registers):
        geom = registers[GEOM]
        thresh0 = registers[THRESH0]
        thresh1 = registers[THRESH1]
        return cls(width=geom & 0x3FC,
                   height=registers[HEIGHT] & 0x3FFC,
                   left_edge=geom >> 16 & 1,
                   right_edge=geom >> 17 & 1,
                   t0=thresh0 & 0x1FFF,
                   t1=thresh0 >> 16 & 0x1FFF,
                   t2=thresh1 & 0x1FFF,
                   t3=thresh1 >> 16 & 0x1FFF)

    def registers(self):
        return {
            GEOM: self.width | self.left_edge << 16 | self.right_edge << 17,
            HEIGHT: self.height,
            THRESH0: self.t0 | self.t1 << 16,
            THRESH1: self.t2 | self.t3 << 16,
        }

    def check(self):
        if not (16 <= self.width <= 768 and self.width % 4 == 0):
            raise ModelError(f"width {self.width} out of range, pixels undefined")
        if not (8 <= self.height <= 16380 and self.height % 4 == 0):
            raise ModelError(f"height {self.height} out of range, pixels undefined")

    @property
    def first_column(self):
        return 4 * (1 - self.left_edge)

    @property
    def last_column(self):
        return self.width - 1 - 4 * (1 - self.right_edge)

    @property
    def out_width(self):
        return self.last_column - self.first_column + 1

    def is_output_pair(self, pair):
        return 2 * pair >= self.first_column and 2 * pair + 1 <= self.last_column


# EDGE RULE

def mirror(position, size):
    if position < -2 or position > size + 1:
        raise ModelError(f"position {position} beyond the window reach of size {size}")
    if position < 0:
        return position + 4
    if position >= size:
        return position - 4
    return position


def window(fetch, r, c, config):
    rows = [mirror(r + i - 2, config.height) for i in range(5)]
    columns = []
    for j in range(5):
        x = c + j - 2
        if x < 0 or x >= config.width:
            edge = config.left_edge if x < 0 else config.right_edge
            if not edge:
                raise ModelError(f"column {x} read beyond an interior side")
            x = mirror(x, config.width)
        columns.append(x)
    return [[fetch(y, x) for x in columns] for y in rows]


# CLASSIFIER

def terms(w, r, c):
    qi = 2 - r % 2
    qj = 2 - c % 2
    a = w[qi][qj]
    b = w[qi][qj + 1]
    cc = w[qi + 1][qj]
    d = w[qi + 1][qj + 1]
    return {
        "dh": sum(abs(w[i][0] - w[i][4]) for i in range(5)),
        "dv": sum(abs(w[0][j] - w[4][j]) for j in range(5)),
        "dd": abs(w[0][0] - w[4][4]),
        "da": abs(w[0][4] - w[4][0]),
        "qh": abs(a - b) + abs(cc - d),
        "qv": abs(a - cc) + abs(b - d),
        "qd": abs(a - d),
        "qa": abs(b - cc),
    }


def gradients(w, r, c):
    t = terms(w, r, c)
    g = [t["dh"] + t["qh"],
         4 * t["dd"] + 3 * t["qd"],
         t["dv"] + t["qv"],
         4 * t["da"] + 3 * t["qa"]]
    return g, t["qh"] + t["qv"]


def angle_bin(g):
    m = min(range(4), key=lambda i: (g[i], i))
    hi = (m + 1) % 4
    lo = (m + 3) % 4
    n = hi if g[hi] <= g[lo] else lo
    o = (m + 2) % 4
    if 2 * g[n] < g[m] + g[o]:
        return 2 * m + 1 if n == hi else (2 * m + 7) % 8
    return 2 * m


def strength_bin(g, t0, t1, t2):
    s = max(g)
    return (s >= t0) + (s >= t1) + (s >= t2)


def texture_bin(tx, t3):
    return int(tx >= t3)


def phase(r, c):
    return ((r >> 1 ^ r) & 1) << 1 | ((c >> 1 ^ c) & 1)


def class_index(angle, strength, texture, phase_bits):
    return phase_bits << 6 | texture << 5 | strength << 3 | angle


def classify(w, r, c, config):
    g, tx = gradients(w, r, c)
    return class_index(angle_bin(g),
                       strength_bin(g, config.t0, config.t1, config.t2),
                       texture_bin(tx, config.t3),
                       phase(r, c))


def split_class(index):
    return {"angle": index & 7, "strength": index >> 3 & 3,
            "texture": index >> 5 & 1, "phase": index >> 6 & 3}


# TAP LANE

def lane_sum(w, kernel):
    return sum(w[i][j] * kernel[5 * i + j] for i in range(5) for j in range(5))


def lane_output(w, kernel):
    # Python's >> on a negative int floors, which is the arithmetic shift
    y = (lane_sum(w, kernel) + 32) >> 6
    return min(max(y, 0), PIXEL_MAX)


# KERNEL FORMATS

def signed_byte(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def kernel_to_words(kernel):
    words = []
    for n in range(KERNEL_WORDS):
        word = 0
        for byte, t in enumerate(range(4 * n, min(4 * n + 4, TAPS))):
            word |= (kernel[t] & 0xFF) << 8 * byte
        words.append(word)
    return words


def words_to_kernel(words):
    return [signed_byte(words[t // 4] >> 8 * (t % 4)) for t in range(TAPS)]


def kernel_to_macros(kernel):
    a = 0
    b = 0
    for t in range(13):
        a |= (kernel[t] & 0xFF) << 8 * t
    for t in range(13, TAPS):
        b |= (kernel[t] & 0xFF) << 8 * (t - 13)
    return a, b


def macros_to_kernel(a, b):
    if a >> 104 or b >> 96:
        raise ModelError("macro bits above the taps must be zero")
    return ([signed_byte(a >> 8 * t) for t in range(13)]
            + [signed_byte(b >> 8 * (t - 13)) for t in range(13, TAPS)])


def check_kernel(kernel):
    if len(kernel) != TAPS or any(not -128 <= k <= 127 for k in kernel):
        raise ModelError("kernel must be 25 signed 8-bit coefficients")


# KERNEL STORE

class KernelStore:
    def __init__(self, lanes=2):
        self.lanes = lanes
        # None marks a word that is undefined (power-up, or a write cut by rst_n)
        self.macro_a = [[None] * CLASSES for _ in range(lanes)]
        self.macro_b = [[None] * CLASSES for _ in range(lanes)]
        self.cache = {}

    def write(self, index, kernel):
        check_kernel(kernel)
        a, b = kernel_to_macros(kernel)
        for lane in range(self.lanes):
            self.macro_a[lane][index] = a
            self.macro_b[lane][index] = b
            self.cache[lane, index] = list(kernel)

    def invalidate(self, index):
        for lane in range(self.lanes):
            self.macro_a[lane][index] = None
            self.macro_b[lane][index] = None
            self.cache.pop((lane, index), None)

    def defined(self, index):
        return all(self.macro_a[lane][index] is not None for lane in range(self.lanes))

    def kernel(self, lane, index):
        lane = min(lane, self.lanes - 1)
        if (lane, index) not in self.cache:
            a = self.macro_a[lane][index]
            b = self.macro_b[lane][index]
            if a is None or b is None:
                raise ModelError(f"class {index} of lane {lane} is undefined")
            self.cache[lane, index] = macros_to_kernel(a, b)
        return self.cache[lane, index]

    def word(self, lane, index, n):
        return kernel_to_words(self.kernel(lane, index))[n]


# PIXEL PIPELINE

def output_pixel(fetch, r, c, config, store, stats=None):
    w = window(fetch, r, c, config)
    index = classify(w, r, c, config)
    kernel = store.kernel(c & 1, index)
    total = lane_sum(w, kernel)
    y = lane_output(w, kernel)
    if stats is not None:
        stats["classes"][index] += 1
        stats["reads"].append((c & 1, index))
        if (total + 32) >> 6 < 0:
            stats["clamp_low"] += 1
        elif (total + 32) >> 6 > PIXEL_MAX:
            stats["clamp_high"] += 1
    return y


def class_map(image, config):
    config.check()
    fetch = lambda y, x: image[y][x]
    return [[classify(window(fetch, r, c, config), r, c, config)
             for c in range(config.first_column, config.last_column + 1)]
            for r in range(config.height)]


def render(image, config, store, stats=None):
    config.check()
    fetch = lambda y, x: image[y][x]
    return [[output_pixel(fetch, r, c, config, store, stats)
             for c in range(config.first_column, config.last_column + 1)]
            for r in range(config.height)]


def new_stats():
    return {"classes": Counter(), "clamp_low": 0, "clamp_high": 0, "reads": []}


# KERNEL HOLD
# A lane keeps the latest class of each column phase (class bit 6), one on the
# macro outputs and one in the held register. A read of a kept class is a hit
# and clocks no macro. Any kernel access to the lane's store, and the core
# reset, forget both.

class KernelHold:
    def __init__(self):
        self.clear()
        self.reads = 0
        self.hits = 0
        self.history = []                  # (class, hit) of every read, in order

    def clear(self):
        self.kept = [None, None]

    def read(self, index):
        slot = index >> 6 & 1
        hit = self.kept[slot] == index
        self.kept[slot] = index
        self.reads += 1
        self.hits += hit
        self.history.append((index, hit))
        return hit


# FRAME

class Frame:
    def __init__(self, number, config):
        config.check()
        self.number = number
        self.config = config
        self.rows = []
        self.row = 0
        self.pair = 0

    @property
    def pairs_per_row(self):
        return self.config.width // 2

    @property
    def complete(self):
        return self.row == self.config.height

    def expects_eol(self):
        return self.pair == self.pairs_per_row - 1

    def accept(self, data):
        if self.pair == 0:
            self.rows.append([])
        self.rows[-1] += [data & 0x3FF, data >> 10 & 0x3FF]
        self.pair += 1
        if self.pair == self.pairs_per_row:
            self.pair = 0
            self.row += 1

    def pixel(self, y, x):
        if y >= len(self.rows) or x >= len(self.rows[y]):
            raise ModelError(f"frame {self.number}: pixel ({y}, {x}) read before it was taken")
        return self.rows[y][x]

    def writes(self):
        # Column-pair writes that belong to output rows. Input rows 0 to 2 only
        # fill the buffers. Input row 3 writes output row 0, the stall phase
        # writes all of output row 1 from the buffers, and input row j >= 4
        # writes output row j-2. The flush rows need no input, so they count
        # only for a complete frame.
        pairs = self.pairs_per_row
        if self.complete:
            return self.config.height * pairs
        if self.row < 3:
            return 0
        if self.row == 3:
            return self.pair
        return (self.row - 2) * pairs + self.pair

    def released(self):
        # Each write releases the pair before it in raster order over all
        # column pairs, overlap pairs included: pair p-1 of its own row, or the
        # last pair of the previous row for the write of pair 0. The first
        # write releases nothing. A complete frame adds the release without a
        # write for the last pair of row H-1, so it releases every pair. A frame
        # that ends early releases one pair fewer than its writes, and only the
        # output pairs among them reach the stream.
        if self.complete:
            return self.config.height * self.pairs_per_row
        return max(0, self.writes() - 1)

    def output_beats(self, store, stats=None):
        config = self.config
        last_pair = config.last_column // 2
        beats = []
        for index in range(self.released()):
            r, pair = divmod(index, self.pairs_per_row)
            if not config.is_output_pair(pair):
                continue
            left = output_pixel(self.pixel, r, 2 * pair, config, store, stats)
            right = output_pixel(self.pixel, r, 2 * pair + 1, config, store, stats)
            beats.append((left | right << 10, int(not beats), int(pair == last_pair)))
        return beats


# BLOCK

class Rmsc:
    def __init__(self, lanes=2):
        self.lanes = lanes
        self.store = KernelStore(lanes)
        self.queue = deque()
        self.state = "expect"  # expect, frame or drop
        self.frame = None
        self.frames = 0
        self.offered = 0  # beats offered so far, which numbers them
        self.frame_ends = []  # numbers of the beats that completed a frame
        self.core_in_reset = False
        self._busy = False  # set by the caller while it keeps the output blocked
        self.held_seen = False  # held at the last change of the block's state
        self.held_rises = 0
        self.toggles = {"sof": 0, "eol": 0}
        self.log = []
        self.stats = new_stats()
        self.holds = [KernelHold() for _ in range(lanes)]
        self.reset_axi()

    # REGISTER BLOCK

    def reset_axi(self):
        self.registers = dict(RESET_VALUES)
        self.committed = {address: RESET_VALUES[address] for address in CONFIG_REGISTERS}
        self.word = 0
        self.staging = [None] * KERNEL_WORDS
        self.sof_err = 0
        self.eol_err = 0
        # Hold is clear now, so a held that was high before the reset gives no event
        self.held_irq_en = 0
        self.held_event = 0
        self._drain()

    @property
    def hold(self):
        return self.registers[CTRL] & CTRL_HOLD

    @property
    def busy(self):
        return self._busy

    @busy.setter
    def busy(self, value):
        self._busy = value
        self._sample_held()

    @property
    def idle(self):
        return self.state != "frame" and not self.busy

    @property
    def held(self):
        return bool(self.hold and self.idle and not self.core_in_reset)

    @property
    def status(self):
        return (int(self.idle) | int(self.held) << 1 | int(self.core_in_reset) << 2
                | self.sof_err << 8 | self.eol_err << 9)

    @property
    def events(self):
        return self.held_irq_en | self.held_event << 8

    @property
    def irq(self):
        errors = bool(self.registers[CTRL] & CTRL_IRQ_EN) and bool(self.sof_err or self.eol_err)
        return int(errors or bool(self.held_irq_en and self.held_event))

    def _sample_held(self):
        # Every rise of held sets the event, and a fall leaves it alone
        if self.held and not self.held_seen:
            self.held_event = 1
            self.held_rises += 1
        self.held_seen = self.held

    @property
    def kernel_class(self):
        return self.registers[KCLASS] & 0xFF

    @property
    def kernel_lane(self):
        return self.registers[KCLASS] >> 8 & 1

    def config(self):
        return Config.from_registers(self.committed)

    def written_config(self):
        return Config.from_registers(self.registers)

    def commit(self):
        for address in CONFIG_REGISTERS:
            self.committed[address] = self.registers[address]

    def write(self, address, data, strobe=0xF):
        address &= 0xFFC
        data &= 0xFFFF_FFFF
        if address == KDATA:
            return self._kdata_write(data)
        if address == EVENTS:
            if strobe & 1:
                self.held_irq_en = data & EVENTS_HELD_IRQ_EN
            if strobe & 2 and data & EVENTS_HELD_EVENT:
                self.held_event = 0
            return OKAY
        if address != STATUS and address not in FIELD_MASKS:
            return SLVERR
        bytes_on = 0
        for byte in range(4):
            if strobe >> byte & 1:
                bytes_on |= 0xFF << 8 * byte
        if address == STATUS:
            clear = data & bytes_on
            if clear & STATUS_SOF_ERR:
                self.sof_err = 0
            if clear & STATUS_EOL_ERR:
                self.eol_err = 0
            return OKAY
        old = self.registers[address]
        self.registers[address] = (old & ~bytes_on | data & bytes_on) & FIELD_MASKS[address]
        if address == KCLASS:
            self.word = 0
        if address == CTRL:
            # The commit lands at the same edge as a change of hold, so a frame
            # released by this write already takes the new set
            if strobe & 1 and data & CTRL_COMMIT:
                self.commit()
            self._drain()
        return OKAY

    def read(self, address):
        address &= 0xFFC
        if address == STATUS:
            return self.status, OKAY
        if address == KCLASS:
            return self.registers[KCLASS] | self.word << 16, OKAY
        if address == KDATA:
            return self._kdata_read()
        if address == EVENTS:
            return self.events, OKAY
        if address in self.registers:
            return self.registers[address], OKAY
        return 0, SLVERR

    def _advance(self):
        if self.word == KERNEL_WORDS - 1:
            self.word = 0
            self.registers[KCLASS] = self.registers[KCLASS] & 0x100 | (self.kernel_class + 1) % CLASSES
        else:
            self.word += 1

    def _kdata_write(self, data):
        if self.core_in_reset and self.hold and self.word == KERNEL_WORDS - 1:
            # A word-6 write that meets rst_n leaves its class old or new
            self.store.invalidate(self.kernel_class)
        if not self.held:
            return SLVERR
        if self.word == KERNEL_WORDS - 1:
            data &= 0xFF
        self.staging[self.word] = data
        if self.word == KERNEL_WORDS - 1:
            for hold in self.holds:
                hold.clear()
            if None in self.staging:
                self.store.invalidate(self.kernel_class)
            else:
                self.store.write(self.kernel_class, words_to_kernel(self.staging))
        self._advance()
        return OKAY

    def _kdata_read(self):
        if not self.held:
            return 0, SLVERR
        data = self.store.word(self.kernel_lane, self.kernel_class, self.word)
        self.holds[min(self.kernel_lane, self.lanes - 1)].clear()
        self._advance()
        return data, OKAY

    # PIXEL STREAM

    def offer(self, beats, first=None):
        # Each beat carries its number in the input stream, so that the beat
        # that completes a frame can be named
        first = self.offered if first is None else first
        self.queue.extend((data, sof, eol, first + i) for i, (data, sof, eol) in enumerate(beats))
        self.offered = max(self.offered, first + len(beats))
        self._drain()

    def _drain(self):
        while self.queue and not self.core_in_reset:
            if self.state != "frame" and self.hold:
                break
            self._take(*self.queue.popleft())
        self._sample_held()

    def _error(self, kind):
        # The core signals each error by toggling a level, which a core reset
        # returns to 0
        setattr(self, f"{kind}_err", 1)
        self.toggles[kind] ^= 1

    def _take(self, data, sof, eol, number=None):
        if sof:
            if self.state == "frame":
                self._error("sof")
                self._end_frame()
            self.frame = Frame(self.frames, self.config())
            self.frames += 1
            self.state = "frame"
        elif self.state == "expect":
            self._error("sof")
            self.state = "drop"
            return
        elif self.state == "drop":
            return
        if bool(eol) != self.frame.expects_eol():
            self._error("eol")
            self._end_frame()
            self.state = "drop"
            return
        self.frame.accept(data)
        if self.frame.complete:
            self.frame_ends.append(number)
            self._end_frame()
            self.state = "expect"

    def _end_frame(self):
        first = len(self.stats["reads"])
        beats = self.frame.output_beats(self.store, self.stats)
        # With one lane the lane reads a pair's left pixel, then its right one
        for column_parity, index in self.stats["reads"][first:]:
            self.holds[column_parity if self.lanes == 2 else 0].read(index)
        if beats:
            self.log.append(("frame", self.frame.number))
            self.log += [("beat",) + beat for beat in beats]
        self.frame = None

    # CORE RESET

    def reset_core_begin(self):
        # The expected stream resumes after the resync marker. A frame still
        # open here ends as one cut by an error would, with no error bit: the
        # block can give no more than the beats released so far, and the bench
        # takes any part of them before it skips to the marker.
        if self.state == "frame":
            self._end_frame()
        self.log.append(("resync",))
        self.core_in_reset = True
        for hold in self.holds:
            hold.clear()
        self.toggles = {"sof": 0, "eol": 0}
        self.queue.clear()
        self.state = "expect"
        self._sample_held()

    def reset_core_end(self):
        self.core_in_reset = False
        self._drain()

    def reset_core(self):
        self.reset_core_begin()
        self.reset_core_end()

    # EXPECTED STREAM

    def output_count(self):
        return sum(1 for entry in self.log if entry[0] == "beat")


def frame_beats(image):
    beats = []
    for r, row in enumerate(image):
        pairs = len(row) // 2
        for pair in range(pairs):
            data = row[2 * pair] | row[2 * pair + 1] << 10
            beats.append((data, int(r == 0 and pair == 0), int(pair == pairs - 1)))
    return beats


def beats_to_rows(beats, out_width):
    pixels = []
    for data, _, _ in beats:
        pixels += [data & 0x3FF, data >> 10 & 0x3FF]
    return [pixels[i:i + out_width] for i in range(0, len(pixels), out_width)]
