#!/usr/bin/env python3
import argparse
import os
import random
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rmsc_model import (CONFIG_REGISTERS, CTRL, CTRL_COMMIT, CTRL_HOLD,
                        CTRL_IRQ_EN, GEOM, HEIGHT, KCLASS, KDATA, OKAY, SLVERR,
                        STATUS, STATUS_CORE_RESET, STATUS_EOL_ERR, STATUS_HELD,
                        STATUS_IDLE, STATUS_SOF_ERR, THRESH0, THRESH1, Config,
                        KernelStore, Rmsc, beats_to_rows, class_map,
                        frame_beats, kernel_to_words, render, split_class)

ROOT = Path(__file__).resolve().parent.parent
ERRORS = STATUS_SOF_ERR | STATUS_EOL_ERR

# Rough clk cycles of one AXI access with the ready held high, used only for
# the run-time estimate in the summary
AXI_CYCLES = 10
POLL_CYCLES = 40

# Input beats that the frame in progress must still have to go when hold is
# set with the next frame queued behind it. The CTRL write is answered within
# a few aclk cycles, and the block takes at most one beat a cycle.
HOLD_MARGIN = 64


class GeneratorError(Exception):
    pass


# SYNTHETIC IMAGES

DIRECTIONS = [(1, 0), (3, 1), (2, 1), (1, 1), (1, 2), (1, 3), (0, 1), (-1, 3),
              (-1, 2), (-1, 1), (-2, 1), (-3, 1)]
QUAD_COLOUR = ((0, 1), (1, 2))


def clamp(value, low=0, high=1023):
    return min(max(value, low), high)


def ramp(t, soft):
    if soft == 0:
        return int(t > 0)
    return clamp(t + soft, 0, 2 * soft) / (2 * soft)


def paint_band(rng, style, width, height):
    level = rng.randint(60, 900)
    band = [[level] * width for _ in range(height)]
    if style == "flat":
        for row in band:
            for c in range(width):
                row[c] += rng.randint(-2, 2)
    elif style == "ramp":
        slope_x = rng.randint(-40, 40)
        slope_y = rng.randint(-60, 60)
        for r, row in enumerate(band):
            for c in range(width):
                row[c] += slope_x * c + slope_y * r + rng.randint(-3, 3)
    elif style in ("edges", "lines"):
        for _ in range(rng.randint(1, 3)):
            dx, dy = rng.choice(DIRECTIONS)
            cx = rng.randint(0, width - 1)
            cy = rng.randint(0, height - 1)
            contrast = rng.choice((-1, 1)) * rng.randint(40, 700)
            soft = rng.randint(0, 5)
            thickness = rng.randint(1, 3) * max(abs(dx), abs(dy))
            for r, row in enumerate(band):
                for c in range(width):
                    t = dx * (c - cx) + dy * (r - cy)
                    if style == "edges":
                        row[c] += int(contrast * ramp(t, soft))
                    elif abs(t) < thickness:
                        row[c] += contrast
        for row in band:
            for c in range(width):
                row[c] += rng.randint(-4, 4)
    elif style == "texture":
        amplitude = rng.randint(30, 300)
        for r0 in range(0, height, 2):
            for c0 in range(0, width, 2):
                quad = rng.randint(-amplitude, amplitude)
                for r in range(r0, min(r0 + 2, height)):
                    for c in range(c0, min(c0 + 2, width)):
                        band[r][c] += quad + rng.randint(-amplitude // 4, amplitude // 4)
    elif style == "noise":
        for row in band:
            for c in range(width):
                row[c] = rng.randint(0, 1023)
    elif style == "saturated":
        for row in band:
            for c in range(width):
                row[c] += rng.randint(-8, 8)
        for _ in range(rng.randint(1, 3)):
            value = rng.choice((-4000, 4000))
            r0 = rng.randint(0, height - 1)
            c0 = rng.randint(0, width - 1)
            rows = rng.randint(3, 8)
            columns = rng.randint(3, 12)
            for r in range(r0, min(r0 + rows, height)):
                for c in range(c0, min(c0 + columns, width)):
                    band[r][c] = value
    else:
        raise GeneratorError(f"unknown style {style}")
    return band


def make_image(rng, width, height, styles=("flat", "ramp", "edges", "lines", "texture",
                                          "noise", "saturated"), bands=None):
    gains = [rng.randint(170, 290) for _ in range(3)]
    if bands is None:
        bands = rng.randint(1, max(1, min(4, width // 16)))
    cuts = sorted(rng.sample(range(4, width - 3, 4), bands - 1)) if bands > 1 else []
    edges = [0] + cuts + [width]
    scene = [[] for _ in range(height)]
    for start, stop in zip(edges, edges[1:]):
        band = paint_band(rng, rng.choice(styles), stop - start, height)
        for r in range(height):
            scene[r] += band[r]
    return [[clamp(scene[r][c] * gains[QUAD_COLOUR[r % 4 // 2][c % 4 // 2]] >> 8)
             for c in range(width)] for r in range(height)]


def crop(image, first, last):
    return [row[first:last + 1] for row in image]


# KERNELS

def make_kernel(rng, kind):
    if kind == "smooth":
        kernel = [rng.randint(-12, 12) for _ in range(25)]
        kernel[12] = 0
        kernel[12] = clamp(64 - sum(kernel), -128, 127)
        return kernel
    if kind == "random":
        return [rng.randint(-128, 127) for _ in range(25)]
    if kind == "extreme":
        return [rng.choice((-128, 127)) for _ in range(25)]
    if kind == "max":
        return [127] * 25
    if kind == "min":
        return [-128] * 25
    raise GeneratorError(f"unknown kernel kind {kind}")


def make_kernels(rng):
    kinds = ["smooth"] * 40 + ["random"] * 3 + ["extreme"] * 2 + ["max", "min"]
    return [make_kernel(rng, rng.choice(kinds)) for _ in range(256)]


def classes_of(plans):
    used = set()
    for image, config in plans:
        for row in class_map(image, config):
            used.update(row)
    return used


def rendered(image, config, kernels):
    store = KernelStore()
    for index, kernel in enumerate(kernels):
        store.write(index, kernel)
    return render(image, config, store)


# RUN BUILDER

class Run:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.model = Rmsc()
        self.kernels = make_kernels(self.rng)
        self.stim = []
        self.files = {}
        self.queued = 0
        self.sofs = []
        self.waited_in = 0
        self.rates = {}
        self.waited_out = 0
        self.counts_known = True
        self.pointer_known = True
        self.held_known = False
        self.coverage = None
        self.cycles = 0
        self.rate(inrate=100, outrate=100, brate=100, rrate=100)

    # STIMULUS LINES

    def say(self, text):
        self.stim.append(f"# {text}")

    def rate(self, **rates):
        for name in ("inrate", "outrate", "brate", "rrate"):
            if name in rates and self.rates.get(name) != rates[name]:
                self.rates[name] = rates[name]
                self.stim.append(f"{name} {rates[name]}")

    def _axi_cycles(self, channel):
        return AXI_CYCLES * 100 // max(self.rates[channel], 1)

    def write(self, address, data, strobe=0xF, post=False, either=False):
        self._check_race(address, data, strobe)
        self._check_pointer(address, write=True)
        if address & 0xFFC == CTRL and strobe & 1 and not data & CTRL_HOLD:
            self.held_known = False
        response = self.model.write(address, data, strobe)
        command = "post" if post else "write"
        line = f"{command} {address:03x} {data:08x} {strobe:x} {response:x}"
        # A response mask of 1 accepts OKAY and SLVERR alike
        self.stim.append(line + (" 1" if either else ""))
        self.cycles += self._axi_cycles("brate")
        if address & 0xFFC == KCLASS:
            self.pointer_known = True
        return response

    def read(self, address, mask=0xFFFF_FFFF, fetch=False, either=False):
        status_bits = STATUS_IDLE | STATUS_HELD | STATUS_CORE_RESET
        if address & 0xFFC == STATUS and mask & status_bits:
            # Idle and held are known to be 0 while the output is held back, and
            # while a frame whose beats were all taken still lacks its end
            known = self.model.busy or self._frame_open()
            if not known or mask & STATUS_CORE_RESET:
                raise GeneratorError("idle, held and core_reset are only polled")
        if address & 0xFFC == STATUS and mask & ERRORS:
            self._check_settled("error bits read")
        self._check_pointer(address)
        data, response = self.model.read(address)
        if either:
            mask = 0
        command = "fetch" if fetch else "read"
        line = f"{command} {address:03x} {data & mask:08x} {mask:08x} {response:x}"
        self.stim.append(line + (" 1" if either else ""))
        self.cycles += self._axi_cycles("rrate")
        return data, response

    def together(self):
        self.stim.append("together")

    def taken(self):
        self.stim.append("taken")

    def align(self):
        self.stim.append("align")

    def expect_valid(self):
        self.stim.append("expect_valid")

    def sync(self):
        self.stim.append("sync")

    def poll(self, mask, value, count=4000):
        if self.model.status & mask != value:
            raise GeneratorError(f"{self.name}: STATUS poll {mask:x}/{value:x} "
                                 f"never ends, model has {self.model.status:x}")
        if mask & ERRORS:
            self._check_settled("error bits polled")
        self.stim.append(f"poll {STATUS:03x} {mask:08x} {value:08x} {count}")
        self.cycles += POLL_CYCLES
        if mask & value & STATUS_HELD:
            self.held_known = True

    def cycles_wait(self, count):
        self.stim.append(f"cycles {count}")
        self.cycles += count

    def irq(self, value):
        if self.model.irq != value:
            raise GeneratorError(f"{self.name}: irq expected {value}, model has {self.model.irq}")
        self.stim.append(f"irq {value}")

    def wait_in(self, count):
        self._check_counts("wait_in")
        if count > self.queued:
            raise GeneratorError(f"{self.name}: wait_in {count} beyond {self.queued} queued")
        self.stim.append(f"wait_in {count}")
        self.waited_in = max(self.waited_in, count)

    def wait_all_in(self):
        self.wait_in(self.queued)

    def expect_in(self):
        # The count is the model's, so a beat that hold should keep out shows
        self._check_counts("expect_in")
        taken = self.queued - len(self.model.queue)
        if taken < self.waited_in:
            raise GeneratorError(f"{self.name}: expect_in {taken} below wait_in {self.waited_in}")
        self.stim.append(f"expect_in {taken}")

    def wait_out(self, count):
        self._check_counts("wait_out")
        self.stim.append(f"wait_out {count}")
        self.waited_out = max(self.waited_out, count)

    def wait_all_out(self):
        self.wait_out(self.model.output_count())
        if self.model.state == "expect" and not self.model.queue:
            self.waited_in = self.queued

    def figure(self, first, last):
        self.stim.append(f"figure {first} {last}")

    def end(self):
        if self.model.queue:
            raise GeneratorError(f"{self.name}: beats still held in the queue at the end")
        self.stim.append("end")

    # ORDERING RULES

    def _pending_sof(self):
        return bool(self.sofs) and self.sofs[-1] >= self.waited_in

    def _frame_open(self):
        return (self.model.state == "frame" and not self.model.queue
                and self.waited_in >= self.queued)

    def settle(self):
        # A commit must get its response after the SOF it must miss was taken
        # and before the SOF it must hit is offered. Commits are therefore
        # placed halfway into the last queued frame, and the next frame is
        # queued only after them.
        if not self._pending_sof():
            return
        if self.model.hold:
            raise GeneratorError(f"{self.name}: frame waits behind hold, commit would race its SOF")
        last = self.sofs[-1]
        self.wait_in(last + max(1, (self.queued - last) // 2))

    def _check_race(self, address, data, strobe):
        # GEOM, HEIGHT and THRESH0/1 reach the core only through a commit, so
        # only a commit and the setting of hold can race a queued SOF. Once
        # held was seen, no SOF is taken before hold is cleared.
        if not self._pending_sof() or self.held_known:
            return
        if address & 0xFFC != CTRL or not strobe & 1:
            return
        setting_hold = data & CTRL_HOLD and not self.model.hold
        if data & CTRL_COMMIT or setting_hold:
            raise GeneratorError(f"{self.name}: CTRL write {data:x} races a queued SOF")

    def _check_counts(self, what):
        if not self.counts_known:
            raise GeneratorError(f"{self.name}: {what} after a reset that cut the streams")

    def _check_pointer(self, address, write=False):
        if write and address & 0xFFC == KCLASS:
            return
        if not self.pointer_known and address & 0xFFC in (KCLASS, KDATA):
            raise GeneratorError(f"{self.name}: kernel pointer unknown, write KCLASS first")

    def _check_settled(self, what):
        if self.waited_in < self.queued:
            raise GeneratorError(f"{self.name}: {what} before every queued beat was taken")

    # FRAMES

    def configure(self, config):
        self.settle()
        self.write_set(config)
        if self.model.config() != config:
            self.commit()

    def write_set(self, config):
        for address, value in config.registers().items():
            if self.model.registers[address] != value:
                self.write(address, value)

    def commit(self):
        if not self.held_known:
            self.settle()
        self.write(CTRL, self.model.registers[CTRL] | CTRL_COMMIT)

    def beats(self, beats, note="", offer=True):
        name = f"f{len(self.files):02d}.beats"
        self.files[name] = "".join(f"{data:05x} {sof} {eol}\n" for data, sof, eol in beats)
        self.sofs += [self.queued + i for i, beat in enumerate(beats) if beat[1]]
        self.queued += len(beats)
        if note:
            self.say(note)
        self.stim.append(f"beats {name}")
        config = self.model.config()
        # A blocked stream is released by a later rate command, and the time
        # it stays blocked is counted with its cycles command
        pace = 100 / (min(self.rates["inrate"], self.rates["outrate"]) or 100)
        self.cycles += int(len(beats) * pace) + 3 * config.width // 2 + 20
        if offer:
            self.model.offer(beats)

    def send(self, image, config=None, note=""):
        if config is not None:
            self.configure(config)
        start = len(self.model.log)
        self.beats(frame_beats(image), note)
        return [entry[1:] for entry in self.model.log[start:] if entry[0] == "beat"]

    # KERNEL ACCESS

    def hold(self, on, count=4000, wait=True):
        ctrl = self.model.registers[CTRL] & ~CTRL_HOLD | (CTRL_HOLD if on else 0)
        if on:
            self.settle()
        self.write(CTRL, ctrl)
        if on and wait:
            self.poll(STATUS_HELD | STATUS_CORE_RESET, STATUS_HELD, count)

    def hold_behind(self, beats):
        # Sets hold in the frame in progress while the next frame, queued
        # with offer=False, waits right behind it. The model sees that frame
        # only after the write, as the block must.
        current, following = self.sofs[-2], self.sofs[-1]
        self.wait_in(max(self.waited_in, current + (following - current) // 2))
        if following - self.waited_in < HOLD_MARGIN:
            raise GeneratorError(f"{self.name}: hold set too close to the end of the frame")
        ctrl = self.model.registers[CTRL] | CTRL_HOLD
        self.stim.append(f"write {CTRL:03x} {ctrl:08x} f {self.model.write(CTRL, ctrl):x}")
        self.cycles += self._axi_cycles("brate")
        self.model.offer(beats)

    def load(self, classes, kernels=None):
        kernels = kernels or self.kernels
        for index in sorted(classes):
            if self.model.kernel_class != index or self.model.word != 0:
                self.write(KCLASS, index)
            for word in kernel_to_words(kernels[index]):
                if self.write(KDATA, word) != OKAY:
                    raise GeneratorError(f"{self.name}: kernel write refused")

    def load_for(self, plans, extra=()):
        classes = classes_of(plans) | set(extra)
        self.say(f"load the {len(classes)} classes the frames use")
        self.hold(True)
        self.load(classes)
        self.hold(False)
        return classes

    def readback(self, index, lane, words=7):
        self.write(KCLASS, index | lane << 8)
        for _ in range(words):
            self.read(KDATA)

    # RESETS

    def _core_reset_begin(self):
        if self._pending_sof() or self.model.queue:
            raise GeneratorError(f"{self.name}: core reset would cut a frame that is not whole")
        if self.waited_in < self.queued or self.waited_out < self.model.output_count():
            self.counts_known = False
        self.model.reset_core_begin()

    def rst_core(self, cycles):
        self._core_reset_begin()
        self.stim.append(f"rst_core {cycles}")
        self.model.reset_core_end()
        self.held_known = False
        if not self.model.registers[CTRL] & CTRL_HOLD:
            self.stim.append("expect_ready")
        self.cycles += cycles

    def rst_core_during(self, address, data=None, cycles=16, delay=None):
        # Without a delay the access is posted and rst_n falls at the next
        # edge, before the access can reach the core. With a delay rst_n falls
        # that many clk cycles after the access was taken, while it waits in
        # the core. The response can then be OKAY if the core was quicker, so
        # both are accepted and the pointer is rewritten before its next use.
        self._core_reset_begin()
        mask = " 1" if delay is not None else ""
        if data is None:
            _, response = self.model.read(address)
            self.stim.append(f"fetch {address:03x} 00000000 00000000 {response:x}{mask}")
        else:
            response = self.model.write(address, data)
            self.stim.append(f"post {address:03x} {data:08x} f {response:x}{mask}")
        if response != SLVERR:
            raise GeneratorError(f"{self.name}: access cut by rst_n must answer SLVERR")
        if delay is not None:
            self.taken()
            self.cycles_wait(delay)
            self.pointer_known = False
        self.stim.append(f"rst_core {cycles}")
        self.model.reset_core_end()
        self.held_known = False
        self.cycles += cycles + AXI_CYCLES

    def rst_axi(self, cycles):
        if self._pending_sof():
            raise GeneratorError(f"{self.name}: AXI reset races a queued SOF")
        self.stim.append(f"rst_axi {cycles}")
        self.model.reset_axi()
        self.held_known = False
        self.cycles += 2 * cycles

    def read_registers(self, label):
        self.say(label)
        for address in (GEOM, HEIGHT, THRESH0, THRESH1, CTRL, KCLASS):
            self.read(address)

    # OUTPUT

    def expect_text(self):
        lines = []
        for entry in self.model.log:
            if entry[0] == "frame":
                lines.append(f"frame {entry[1]}")
            elif entry[0] == "resync":
                lines.append("resync")
            else:
                lines.append(f"{entry[1]:05x} {entry[2]} {entry[3]}")
        return "\n".join(lines) + ("\n" if lines else "")

    def save(self, root):
        folder = root / self.name
        folder.mkdir(parents=True, exist_ok=True)
        for old in folder.iterdir():
            if old.is_file():
                old.unlink()
        for name, text in self.files.items():
            (folder / name).write_text(text)
        (folder / "stim.txt").write_text("\n".join(self.stim) + "\n")
        (folder / "expect.txt").write_text(self.expect_text())
        return sum(path.stat().st_size for path in folder.iterdir())


def frame_rows(beats, config):
    return beats_to_rows(beats, config.out_width)


def cut(beats, row, pair, width):
    return beats[:row * width // 2 + pair]


def set_eol(beats, row, pair, width, value):
    index = row * width // 2 + pair
    changed = list(beats)
    data, sof, _ = changed[index]
    changed[index] = (data, sof, value)
    return changed


def drop_sof(beats):
    data, _, eol = beats[0]
    return [(data, 0, eol)] + beats[1:]


# CASES

def case_workload():
    run = Run("workload", 101)
    config = Config(width=768, height=12, t0=80, t1=300, t2=1200, t3=150)
    image = make_image(run.rng, 768, 12, bands=6)
    run.load_for([(image, config)])
    run.say("one full-width frame, both streams at full rate")
    run.send(image, config)
    per_row = config.out_width // 2
    run.figure(2 * per_row, (config.height - 2) * per_row - 1)
    run.end()
    return run


def case_stalls():
    run = Run("stalls", 102)
    first = [Config(32, 8), Config(48, 12, right_edge=0, t3=90),
             Config(24, 8, left_edge=0, t0=40, t1=200), Config(40, 8, 0, 0, t2=700)]
    second = [Config(64, 8), Config(32, 12, t0=100, t1=150, t2=900, t3=60)]
    plans = [(make_image(run.rng, c.width, c.height), c) for c in first + second]

    run.rate(brate=50, rrate=50)
    run.load_for(plans)
    run.say("kernel read-back with R back pressure")
    run.hold(True)
    for index in sorted(classes_of(plans[:1]))[:2]:
        run.readback(index, 0)
    run.hold(False)

    run.say("frames with random back pressure on every channel")
    run.rate(inrate=65, outrate=55)
    for image, config in plans[:len(first)]:
        run.send(image, config)
        run.read(KCLASS)
        run.read(THRESH0, fetch=True)
        run.read(GEOM, fetch=True)
        run.sync()
    run.wait_all_out()

    run.say("readies held high, inputs at full rate")
    run.rate(inrate=100, outrate=100, brate=100, rrate=100)
    for image, config in plans[len(first):]:
        run.send(image, config)
        run.read(HEIGHT)
        run.read(THRESH1, fetch=True)
        run.read(KCLASS, fetch=True)
        run.sync()
    run.wait_all_in()
    run.read(STATUS, ERRORS)
    run.end()
    return run


def case_single():
    run = Run("single", 103)
    config = Config(48, 8)
    image = make_image(run.rng, 48, 8)
    paused = make_image(run.rng, 48, 12)
    paused_config = Config(48, 12, t0=90, t1=300, t2=800, t3=100)
    run.load_for([(image, config), (paused, paused_config)])
    run.say("a single frame, then silence until idle")
    run.send(image, config)
    run.wait_all_in()
    run.wait_all_out()
    run.poll(STATUS_IDLE, STATUS_IDLE, 200)
    run.read(STATUS, ERRORS)

    # Words 0 to 5 of another kernel are staged for the class the paused frame
    # uses most, so a word-6 write taken in mid-frame would change its output
    used = Counter(index for row in class_map(paused, paused_config) for index in row)
    target = used.most_common(1)[0][0]
    other = make_kernel(run.rng, "extreme")
    changed = list(run.kernels)
    changed[target] = other
    if rendered(paused, paused_config, changed) == rendered(paused, paused_config, run.kernels):
        raise GeneratorError("single: the staged kernel does not change the paused frame")
    words = kernel_to_words(other)
    run.say(f"words 0 to 5 of another kernel staged for class {target}")
    run.hold(True)
    run.write(KCLASS, target)
    for word in words[:6]:
        run.write(KDATA, word)
    run.hold(False)

    def refused():
        run.read(STATUS, STATUS_IDLE | STATUS_HELD)
        run.write(KDATA, words[6])
        run.read(KDATA)
        run.read(KCLASS)

    beats = frame_beats(paused)
    fill = 24 + 16
    steady = 5 * 24 + 10
    run.say("input paused in the fill rows, hold set: not idle, not held, kernel access refused")
    run.configure(paused_config)
    run.beats(beats[:fill], "SOF, row 0 and part of row 1")
    run.wait_all_in()
    run.cycles_wait(60)
    run.hold(True, wait=False)
    refused()
    run.hold(False)

    run.say("input paused in the steady phase until the pipeline, FIFO and output are empty")
    run.beats(beats[fill:steady], "up to part of row 5")
    run.wait_all_in()
    run.cycles_wait(150)
    run.hold(True, wait=False)
    refused()
    run.beats(beats[steady:], "rest of the frame, with the old kernels")
    run.wait_all_out()
    run.poll(STATUS_HELD | STATUS_CORE_RESET, STATUS_HELD, 200)

    run.say("held after the frame: word 6 completes the staged kernel")
    run.write(KDATA, words[6])
    run.read(KCLASS)
    run.readback(target, 1)
    run.hold(False)
    run.end()
    return run


def case_geometry():
    run = Run("geometry", 104)
    configs = [Config(16, 8), Config(768, 8), Config(16, 12, 0, 0), Config(20, 16, 0, 1),
               Config(24, 8, 1, 0), Config(16, 8, 0, 1), Config(28, 20), Config(16, 8, 1, 0),
               Config(32, 28, 0, 0), Config(16, 8)]
    plans = [(make_image(run.rng, c.width, c.height), c) for c in configs]
    run.load_for(plans)
    run.say("widths 16 to 768, heights 8 to 28, all edge flags, frames back to back")
    for image, config in plans:
        run.send(image, config, f"W {config.width} H {config.height} "
                                f"edges {config.left_edge}{config.right_edge}")
    run.end()
    return run


def case_stripes():
    run = Run("stripes", 105)
    frames = [
        (80, 12, [[(0, 35), (28, 59), (52, 79)], [(0, 43), (36, 79)]]),
        (96, 8, [[(0, 43), (36, 51), (44, 95)], [(0, 51), (44, 95)]]),
    ]
    images = [make_image(run.rng, width, height, bands=3) for width, height, _ in frames]
    plans = []
    for image, (width, height, splits) in zip(images, frames):
        plans.append((image, Config(width, height)))
        for split in splits:
            for first, last in split:
                plans.append((crop(image, first, last),
                              Config(last - first + 1, height, int(first == 0),
                                     int(last == width - 1))))
    broad = make_image(run.rng, 1272, 8, bands=5)
    left = crop(broad, 0, 767)
    right = crop(broad, 760, 1271)
    left_config = Config(768, 8, 1, 0, t0=40, t1=180, t2=900, t3=70)
    right_config = Config(512, 8, 0, 1, t0=120, t1=500, t2=1500, t3=200)
    mixed = Config(512, 8, 0, 1, left_config.t0, left_config.t1, left_config.t2, left_config.t3)
    if class_map(right, right_config) == class_map(right, mixed):
        raise GeneratorError("stripes: the split update's thresholds do not show in the classes")
    plans += [(left, left_config), (right, right_config)]
    run.load_for(plans)

    for image, (width, height, splits) in zip(images, frames):
        run.say(f"frame {width}x{height} whole, then as stripes")
        whole = frame_rows(run.send(image, Config(width, height)), Config(width, height))
        for split in splits:
            rows = [[] for _ in range(height)]
            for first, last in split:
                config = Config(last - first + 1, height, int(first == 0), int(last == width - 1))
                out = frame_rows(run.send(crop(image, first, last), config,
                                          f"columns {first} to {last}"), config)
                for r in range(height):
                    rows[r] += out[r]
            if rows != whole:
                raise GeneratorError("stripes differ from the whole frame")

    # The SOF of the 768 stripe falls between the GEOM write and the threshold
    # writes of the 512 stripe's update, so it must run with the commit before
    run.say("frame of 1272 columns as stripes of 768 and 512 back to back, "
            "the second stripe's update split around the first stripe's SOF")
    run.configure(left_config)
    run.write(GEOM, right_config.registers()[GEOM])
    run.read(GEOM)
    run.send(left, None, "columns 0 to 767 with the previous commit")
    run.configure(right_config)
    run.read(THRESH1)
    run.send(right, None, "columns 760 to 1271 with the new commit")
    run.end()
    return run


def case_classes():
    run = Run("classes", 106)
    plans = [
        (make_image(run.rng, 128, 16, bands=4), Config(128, 16)),
        (make_image(run.rng, 128, 12, ("edges", "lines"), bands=4),
         Config(128, 12, t0=30, t1=120, t2=600, t3=60)),
        (make_image(run.rng, 96, 12, ("texture", "flat", "saturated", "noise"), bands=4),
         Config(96, 12, t0=500, t1=100, t2=2000, t3=300)),
        (make_image(run.rng, 64, 12, ("edges", "lines", "ramp"), bands=2),
         Config(64, 12, left_edge=0)),
        (make_image(run.rng, 64, 8, ("saturated", "flat"), bands=3),
         Config(64, 8, right_edge=0, t0=8, t1=16, t2=32, t3=4)),
    ]
    # Flat windows land in classes 0, 64, 128 and 192, so give them the
    # extreme kernels to clamp at both ends on plain areas
    run.kernels[0] = [127] * 25
    run.kernels[64] = [-128] * 25
    run.kernels[128] = [127] * 24 + [-128]
    run.kernels[192] = [-128] * 12 + [127] + [-128] * 12
    run.load_for(plans)
    run.say("frames built to reach every bin")
    for image, config in plans:
        run.send(image, config)
    run.end()

    hit = {"angle": set(), "strength": set(), "texture": set(), "phase": set()}
    for index in run.model.stats["classes"]:
        for name, value in split_class(index).items():
            hit[name].add(value)
    sizes = {"angle": 8, "strength": 4, "texture": 2, "phase": 4}
    for name, size in sizes.items():
        if hit[name] != set(range(size)):
            raise GeneratorError(f"classes: {name} bins {sorted(hit[name])} of {size}")
    run.coverage = ", ".join(f"{name} {len(hit[name])}/{size}" for name, size in sizes.items())
    for side in ("left_edge", "right_edge"):
        if not any(getattr(config, side) for _, config in plans):
            raise GeneratorError(f"classes: no frame with {side}")
    return run


def case_shadow():
    run = Run("shadow", 107)
    configs = [Config(64, 12), Config(48, 16, 0, 1, t0=20, t1=90, t2=400, t3=40),
               Config(64, 8, 1, 0, t0=200, t1=900, t2=3000, t3=500),
               Config(32, 12, t0=1500, t1=300, t2=60, t3=90), Config(56, 12, 0, 0)]
    plans = [(make_image(run.rng, c.width, c.height), c) for c in configs]
    for (image, config), previous in zip(plans[1:], configs):
        other = Config(config.width, config.height, config.left_edge, config.right_edge,
                       previous.t0, previous.t1, previous.t2, previous.t3)
        if class_map(image, config) == class_map(image, other):
            raise GeneratorError("shadow: threshold change does not show in the classes")
    unused = Config(16, 20, 0, 0, t0=1, t1=2, t2=3, t3=4)
    again, kept = plans[2]
    if class_map(again, kept) == class_map(again, Config(kept.width, kept.height, kept.left_edge,
                                                         kept.right_edge, 1, 2, 3, 4)):
        raise GeneratorError("shadow: uncommitted thresholds do not show in the classes")
    run.load_for(plans)
    run.say("each frame's values are written halfway through the frame before it")
    for number, (image, config) in enumerate(plans):
        run.send(image, config, f"W {config.width} H {config.height} "
                                f"T {config.t0} {config.t1} {config.t2} {config.t3}")
        if number == 2:
            run.say("every register rewritten without a commit, reads return the new values")
            run.write_set(unused)
            for address in CONFIG_REGISTERS:
                run.read(address)
            run.send(again, None, "same frame again with the committed set")
    run.end()
    return run


def case_kernel():
    run = Run("kernel", 108)
    config = Config(64, 12)
    image = make_image(run.rng, 64, 12, bands=3)
    classes = run.load_for([(image, config)])
    run.send(image, config, "with the first kernel set")

    second = make_kernels(run.rng)
    second[255] = [127] * 25
    second[254] = [-128] * 25
    retuned = Config(64, 12, t0=30, t1=150, t2=600, t3=60)
    if rendered(image, retuned, second) in (rendered(image, config, second),
                                            rendered(image, config, run.kernels)):
        raise GeneratorError("kernel: the new kernels or thresholds do not change the frame")

    run.say("the frame queued again right behind, hold set in mid-frame, kernel write refused")
    following = frame_beats(image)
    run.beats(following, "queued behind, taken only after the load", offer=False)
    run.hold_behind(following)
    run.model.busy = True
    run.write(KDATA, 0x0102_0304)
    run.read(KCLASS)
    run.model.busy = False
    run.poll(STATUS_HELD | STATUS_CORE_RESET, STATUS_HELD)
    run.expect_in()
    run.say("load of all 256 classes while the next SOF waits")
    run.write(KCLASS, 0)
    run.load(range(256), second)
    run.read(KCLASS)
    run.say("read back both lanes, across the wrap from 255 to 0")
    for index, lane in [(0, 0), (1, 1), (127, 0), (sorted(classes)[-1], 1)]:
        run.readback(index, lane)
    run.write(KCLASS, 254 | 1 << 8)
    for _ in range(7 * 3):
        run.read(KDATA)
    run.read(KCLASS)

    run.say("KDATA write and read taken at one edge: the write goes first")
    first, after = 40, 90
    if kernel_to_words(second[first])[0] == kernel_to_words(second[first])[1]:
        raise GeneratorError("kernel: words 0 and 1 of the ordering class are equal")
    run.write(KCLASS, first)
    run.together()
    run.write(KDATA, 0x7F80_017F, post=True)
    run.read(KDATA, fetch=True)
    run.sync()
    run.read(KCLASS)
    words = kernel_to_words(second[after])
    run.write(KCLASS, after)
    for word in words[:6]:
        run.write(KDATA, word)
    run.together()
    run.write(KDATA, words[6], post=True)
    run.read(KDATA, fetch=True)
    run.sync()
    run.read(KCLASS)
    run.readback(after, 1)

    run.say("new thresholds written while held")
    run.write_set(retuned)
    run.poll(STATUS_IDLE | STATUS_HELD, STATUS_IDLE | STATUS_HELD, 10)
    run.expect_in()
    run.say("one write commits the thresholds and clears hold, with a KDATA read taken "
            "at the same edge, which may or may not be refused")
    run.together()
    run.write(CTRL, CTRL_COMMIT, post=True)
    run.read(KDATA, fetch=True, either=True)
    run.sync()
    run.pointer_known = False
    run.wait_all_out()

    run.say("kernel access without hold answers SLVERR and changes nothing")
    final = sorted(classes_of([(image, retuned)]))
    target = final[len(final) // 2]
    run.write(KCLASS, target)
    run.write(KDATA, 0x5A5A5A5A)
    run.read(KDATA)
    run.read(KCLASS)
    run.hold(True)
    run.readback(target, 0)

    run.say("staging survives a refused write")
    third = make_kernel(run.rng, "random")
    words = kernel_to_words(third)
    run.write(KCLASS, target)
    for word in words[:3]:
        run.write(KDATA, word)
    run.hold(False)
    run.poll(STATUS_HELD, 0, 200)
    run.write(KDATA, 0xDEADBEEF)
    run.read(KDATA)
    run.read(KCLASS)
    run.hold(True)
    for word in words[3:]:
        run.write(KDATA, word)
    run.readback(target, 1)
    run.hold(False)
    run.send(image, None, "uses the rewritten class")
    run.end()
    return run


def case_errors():
    run = Run("errors", 109)
    plain = Config(32, 8)
    inner = Config(24, 12, left_edge=0)
    images = [make_image(run.rng, 32, 8) for _ in range(14)]
    narrow = [make_image(run.rng, 24, 12) for _ in range(4)]
    behind = make_image(run.rng, 32, 8)
    stripe = Config(24, 8, 0, 0, t0=30, t1=150, t2=700, t3=60)
    follower = make_image(run.rng, 24, 8)
    run.load_for([(image, plain) for image in images + [behind]]
                 + [(image, inner) for image in narrow] + [(follower, stripe)])
    beats = [frame_beats(image) for image in images]

    run.say("good frame")
    run.send(images[0], plain)

    run.say("missing SOF: the whole frame is dropped")
    run.beats(drop_sof(beats[1]), "no SOF")
    run.wait_all_in()
    run.poll(ERRORS, STATUS_SOF_ERR)
    run.read(STATUS, ERRORS)
    run.cycles_wait(10)
    run.irq(0)
    run.write(CTRL, CTRL_IRQ_EN)
    run.cycles_wait(10)
    run.irq(1)
    run.write(STATUS, ERRORS, 0x1)
    run.read(STATUS, ERRORS)
    run.write(STATUS, STATUS_SOF_ERR, 0x2)
    run.read(STATUS, ERRORS)
    run.cycles_wait(10)
    run.irq(0)

    run.say("good frame after the error")
    run.send(images[2])

    run.say("SOF in mid-frame, input row 6 pair 5")
    run.beats(cut(beats[3], 6, 5, 32), "cut")
    run.send(images[4])
    run.wait_all_in()
    run.poll(ERRORS, STATUS_SOF_ERR)
    run.cycles_wait(10)
    run.irq(1)
    run.write(STATUS, STATUS_SOF_ERR)
    run.cycles_wait(10)
    run.irq(0)

    run.say("EOL early at input row 5 pair 3, rest of the frame dropped")
    run.beats(set_eol(beats[5], 5, 3, 32, 1), "early EOL")
    run.send(images[6])
    run.wait_all_in()
    run.poll(ERRORS, STATUS_EOL_ERR)
    run.cycles_wait(10)
    run.irq(1)
    run.write(STATUS, STATUS_EOL_ERR, 0x3)
    run.read(STATUS, ERRORS)

    run.say("EOL missing on the last beat of input row 3")
    run.beats(set_eol(beats[7], 3, 15, 32, 0), "missing EOL")
    run.send(images[8])
    run.wait_all_in()
    run.poll(ERRORS, STATUS_EOL_ERR)

    run.say("interior left side, EOL on pair 0 of input row 7: output row 4 ends without EOL")
    run.configure(inner)
    inner_beats = frame_beats(narrow[0])
    run.beats(set_eol(inner_beats, 7, 0, 24, 1), "EOL on first pair")
    run.send(narrow[1])

    run.say("SOF during the fill rows: nothing comes out of the cut frame")
    run.beats(cut(frame_beats(narrow[2]), 1, 2, 24), "cut in fill")
    run.send(narrow[3])
    run.wait_all_in()
    run.poll(ERRORS, ERRORS)
    run.cycles_wait(10)
    run.irq(1)
    run.say("both bits set: clear one, then the other")
    run.write(STATUS, STATUS_SOF_ERR)
    run.read(STATUS, ERRORS)
    run.cycles_wait(10)
    run.irq(1)
    run.write(STATUS, STATUS_EOL_ERR)
    run.read(STATUS, ERRORS)

    run.say("SOF at the start of input row 5")
    run.configure(plain)
    run.beats(cut(beats[9], 5, 0, 32), "cut at row start")
    run.send(images[10])

    run.say("SOF in the first output row, input row 3 pair 4")
    run.beats(cut(beats[11], 3, 4, 32), "cut in row 3")
    run.send(images[12])

    # With out_ready low the credits run out in the stall phase, so the last
    # two beats of the cut frame and the next SOF wait together in the input
    # buffer while the next frame's geometry is loaded
    run.say("SOF at input row 4 pair 2 behind a blocked output, next stripe with other geometry")
    run.wait_all_out()
    run.rate(outrate=0)
    run.beats(cut(frame_beats(behind), 4, 2, 32), "cut behind back pressure")
    run.configure(stripe)
    run.send(follower)
    run.rate(outrate=100)

    run.say("EOL missing on the last beat of the frame")
    run.configure(plain)
    run.beats(set_eol(beats[13], 7, 15, 32, 0), "missing last EOL")
    run.beats(drop_sof(beats[0])[:16], "dropped until SOF")
    run.send(images[0])
    run.wait_all_in()
    run.poll(ERRORS, ERRORS)
    run.read(STATUS, ERRORS)
    run.write(STATUS, STATUS_EOL_ERR)
    run.read(STATUS, ERRORS)
    run.write(STATUS, ERRORS)
    run.write(CTRL, 0)
    run.read(STATUS, ERRORS)
    run.cycles_wait(10)
    run.irq(0)
    run.end()
    return run


def case_resets():
    run = Run("resets", 110)
    config = Config(48, 12, t0=70, t1=260, t2=900, t3=110)
    images = [make_image(run.rng, 48, 12) for _ in range(4)]
    wide = make_image(run.rng, 768, 8, bands=4)
    wide_config = Config(768, 8)
    # drawn apart, so that the kernels drawn later stay as they were
    after = make_image(random.Random(1110), 32, 8)
    after_config = Config(32, 8, 0, 1, t0=50, t1=220, t2=700, t3=90)
    run.load_for([(image, config) for image in images] + [(wide, wide_config), (after, after_config)],
                 extra=(3, 200))
    size = 48 * 12 // 2

    # Each error toggles a level in the core, which the core reset returns to
    # 0. A reset of one cycle between two aclk edges must not show that step
    # as an error.
    run.say("one SOF and one EOL error, both cleared, then a one-cycle core reset")
    run.send(images[0], config)
    run.beats(drop_sof(frame_beats(images[0]))[:8], "no SOF")
    run.beats(set_eol(frame_beats(images[1]), 1, 0, 48, 1)[:30], "early EOL")
    run.wait_all_in()
    run.wait_all_out()
    run.poll(ERRORS, ERRORS)
    run.write(STATUS, ERRORS)
    run.read(STATUS, ERRORS)
    if run.model.toggles != {"sof": 1, "eol": 1}:
        raise GeneratorError("resets: error levels are not both high before the short reset")
    run.align()
    run.rst_core(1)
    run.poll(STATUS_CORE_RESET, 0, 50)
    run.read(STATUS, ERRORS)

    run.say("sticky SOF error, then a core reset with no traffic")
    run.beats(drop_sof(frame_beats(images[0]))[:8], "no SOF")
    run.wait_all_in()
    run.poll(ERRORS, STATUS_SOF_ERR)
    run.rst_core(10)
    run.poll(STATUS_CORE_RESET, 0, 50)
    run.read(STATUS, ERRORS)
    run.write(STATUS, ERRORS)

    # After one error the level is high, and the reset returns it to 0
    run.write(CTRL, CTRL_IRQ_EN)
    errors = {"sof": (STATUS_SOF_ERR, drop_sof(frame_beats(images[0]))[:8]),
              "eol": (STATUS_EOL_ERR, set_eol(frame_beats(images[1]), 1, 0, 48, 1)[:30])}
    for kind, (bit, beats) in errors.items():
        run.say(f"irq enabled, one {kind.upper()} error cleared, then a core reset alone")
        run.beats(beats, f"one {kind.upper()} error")
        run.wait_all_in()
        run.poll(ERRORS, bit)
        run.cycles_wait(10)
        run.irq(1)
        run.write(STATUS, bit)
        run.read(STATUS, ERRORS)
        run.cycles_wait(10)
        run.irq(0)
        if run.model.toggles != {"sof": int(kind == "sof"), "eol": int(kind == "eol")}:
            raise GeneratorError(f"resets: {kind} level is not the only one high before the reset")
        run.rst_core(10)
        run.poll(STATUS_CORE_RESET, 0, 50)
        run.read(STATUS, ERRORS)
        run.cycles_wait(10)
        run.irq(0)
    run.write(CTRL, 0)

    run.say("core reset while a word-6 write waits for the core")
    run.hold(True)
    target = 3
    replacement = make_kernel(run.rng, "random")
    run.write(KCLASS, target)
    for word in kernel_to_words(replacement)[:6]:
        run.write(KDATA, word)
    run.rst_core_during(KDATA, kernel_to_words(replacement)[6])
    run.sync()
    run.poll(STATUS_HELD | STATUS_CORE_RESET, STATUS_HELD, 100)
    run.read(KCLASS)
    run.say("rewrite the class, whose content is old or new")
    run.kernels[target] = replacement
    run.write(KCLASS, target)
    run.load([target])
    run.readback(target, 0)
    run.readback(target, 1)

    run.say("core reset three cycles after a word-6 write was taken, while the core stores it")
    other = make_kernel(run.rng, "extreme")
    run.write(KCLASS, target)
    for word in kernel_to_words(other)[:6]:
        run.write(KDATA, word)
    run.rst_core_during(KDATA, kernel_to_words(other)[6], delay=3)
    run.sync()
    run.poll(STATUS_HELD | STATUS_CORE_RESET, STATUS_HELD, 100)
    run.say("rewrite the class, whose content is old or new")
    run.kernels[target] = other
    run.write(KCLASS, target)
    run.load([target])
    run.readback(target, 1)

    run.say("core reset while a KDATA read waits for the core")
    run.write(KCLASS, 200 | 1 << 8)
    run.read(KDATA)
    run.read(KDATA)
    run.rst_core_during(KDATA)
    run.sync()
    run.poll(STATUS_HELD | STATUS_CORE_RESET, STATUS_HELD, 100)
    run.read(KCLASS)
    run.read(KDATA)

    run.say("core reset four cycles after a KDATA read was taken")
    run.rst_core_during(KDATA, delay=4)
    run.sync()
    run.poll(STATUS_HELD | STATUS_CORE_RESET, STATUS_HELD, 100)
    run.readback(200, 1, words=3)
    run.hold(False)

    run.say("sticky error with irq, then an AXI reset in mid-frame")
    run.write(CTRL, CTRL_IRQ_EN)
    run.beats(drop_sof(frame_beats(images[0]))[:8], "no SOF")
    run.wait_all_in()
    run.poll(ERRORS, STATUS_SOF_ERR)
    run.cycles_wait(10)
    run.irq(1)
    run.send(images[1], note="finishes with its own copies")
    run.wait_in(run.queued - size // 2)
    run.rst_axi(4)
    run.read(GEOM)
    run.read_registers("reset values after the AXI reset")
    run.wait_all_in()
    run.read(STATUS, ERRORS)
    run.cycles_wait(10)
    run.irq(0)
    run.wait_all_out()
    run.say("next frame takes the reset geometry and thresholds, height rewritten and committed")
    run.write(HEIGHT, 8)
    run.commit()
    if run.model.config() != wide_config:
        raise GeneratorError("resets: wide frame does not use the reset values")
    run.send(wide)
    run.wait_all_out()

    run.say("registers written, then each reset alone with no traffic")
    values = {CTRL: CTRL_IRQ_EN, GEOM: 0x0002_0124, HEIGHT: 0x1FF0,
              THRESH0: 0x0ABC_1234, THRESH1: 0x1DEF_0567, KCLASS: 0x155}
    for address, value in values.items():
        run.write(address, value)
    run.rst_core(8)
    run.read_registers("written values kept through the core reset")
    run.read(STATUS, ERRORS)
    run.rst_axi(3)
    run.read_registers("reset values after the AXI reset")
    run.read(STATUS, ERRORS)
    run.irq(0)
    run.send(after, after_config, "first frame after the AXI reset, committed width 32")
    run.wait_all_out()

    # Input and output counts are unknown after a reset that cuts a frame,
    # so this part comes last and uses no wait_in or wait_out after the cut
    run.say("core reset in mid-frame, SOF offered in the first cycle after release")
    run.send(images[2], config)
    run.wait_in(run.queued - size + 6 * 24 + 5)
    run.rst_core(12)
    run.send(images[3])
    run.poll(STATUS_CORE_RESET, 0, 50)
    run.read_registers("registers keep their values through a core reset")
    run.end()
    return run


def case_fifo():
    run = Run("fifo", 111)
    configs = [Config(64, 12), Config(64, 12), Config(32, 8), Config(48, 12), Config(48, 12)]
    plans = [(make_image(run.rng, c.width, c.height), c) for c in configs]
    run.load_for(plans)

    run.say("out_ready low from the start: FIFO fills, input stalls, out_valid waits")
    run.rate(outrate=0)
    run.send(*plans[0])
    run.cycles_wait(600)
    run.expect_valid()
    run.model.busy = True
    run.read(STATUS, STATUS_IDLE | STATUS_HELD)
    run.model.busy = False
    run.rate(outrate=100)
    run.wait_all_out()

    # Beats leave the FIFO in order through its 17 entries. Stopping the output
    # when the next beat to leave sits in entry 0 lets the FIFO fill with its
    # write pointer on the head.
    run.say("out_ready low in the steady phase, with the head in FIFO entry 0, and in the flush")
    run.send(*plans[1])
    stop = run.model.output_count() - 6 * 32
    stop += -(stop + 2) % 17
    run.wait_out(stop)
    run.rate(outrate=0)
    run.cycles_wait(300)
    run.rate(outrate=100)
    run.wait_all_in()
    run.rate(outrate=0)
    run.cycles_wait(200)
    run.rate(outrate=100)
    run.wait_all_out()

    run.say("sparse out_ready")
    run.rate(outrate=20)
    run.send(*plans[2])
    run.wait_all_out()

    # The flush fills the FIFO, so the last two beats follow each other once
    # out_ready is high again, and the last one stays in the output register
    run.say("last beat of a frame held in the output register, hold set meanwhile")
    run.rate(outrate=100)
    run.send(plans[2][0])
    run.wait_all_in()
    run.rate(outrate=0)
    run.cycles_wait(100)
    run.rate(outrate=100)
    run.wait_out(run.model.output_count() - 2)
    run.rate(outrate=0)
    run.model.busy = True
    run.cycles_wait(40)
    run.expect_valid()
    run.read(STATUS, STATUS_IDLE | STATUS_HELD)
    run.write(CTRL, CTRL_HOLD)
    run.cycles_wait(20)
    run.read(STATUS, STATUS_IDLE | STATUS_HELD)
    run.write(KCLASS, 0)
    run.write(KDATA, 0x0506_0708)
    run.read(KDATA)
    run.read(KCLASS)
    run.model.busy = False
    run.rate(outrate=100)
    run.wait_all_out()
    run.poll(STATUS_IDLE | STATUS_HELD, STATUS_IDLE | STATUS_HELD, 200)
    run.readback(sorted(classes_of(plans[2:3]))[0], 1, words=2)
    run.hold(False)

    run.say("two frames queued behind a blocked output")
    run.rate(outrate=0, inrate=100)
    run.send(*plans[3])
    run.send(plans[4][0])
    run.cycles_wait(500)
    run.rate(outrate=100)
    run.end()
    return run


def case_axi():
    run = Run("axi", 112)
    config = Config(16, 8)
    image = make_image(run.rng, 16, 8)
    classes = classes_of([(image, config)])

    run.say("reset values with both readies held high")
    for address in (CTRL, GEOM, HEIGHT, THRESH0, THRESH1, KCLASS):
        run.read(address)
    run.read(STATUS, ERRORS)

    run.say("unmapped addresses")
    for address in (0x020, 0x024, 0x100, 0x800, 0xFFC):
        run.read(address)
        run.write(address, 0xFFFFFFFF)
    run.read(GEOM)

    run.say("address bits 1:0 ignored")
    run.read(GEOM | 3)
    run.write(THRESH0 | 1, 0x0123_0456)
    run.read(THRESH0)

    run.say("byte strobes and unused bits")
    run.write(GEOM, 0xFFFF_FFFF)
    run.read(GEOM)
    run.write(GEOM, 0x0000_0010, 0x1)
    run.read(GEOM)
    run.write(GEOM, 0x0000_0000, 0x4)
    run.read(GEOM)
    run.write(HEIGHT, 0xFFFF_FFFF, 0x2)
    run.read(HEIGHT)
    run.write(THRESH1, 0xAAAA_5555, 0x9)
    run.read(THRESH1)
    run.write(THRESH0, 0xFFFF_FFFF, 0x0)
    run.read(THRESH0)
    run.write(CTRL, 0xFFFF_FFFE)
    run.read(CTRL)
    run.write(CTRL, 0x0000_0001, 0xE)
    run.read(CTRL)
    run.cycles_wait(10)
    run.irq(0)

    run.say("read-only and W1C bits of STATUS")
    run.write(STATUS, 0xFFFF_FFFF)
    run.read(STATUS, ERRORS)
    run.write(KCLASS, 0x0007_01AB)
    run.read(KCLASS)
    run.write(KCLASS, 0x0000_0055, 0x1)
    run.read(KCLASS)
    run.write(KCLASS, 0x0000_0000, 0x2)
    run.read(KCLASS)
    run.write(HEIGHT, 0x0000_3FFF, 0x1)
    run.read(HEIGHT)

    run.say("kernel window refused without hold")
    run.write(KDATA, 0x1234_5678)
    run.read(KDATA)
    run.read(KCLASS)

    run.say("bready and rready toggled, overlapping requests")
    run.rate(brate=30, rrate=30)
    for address, value in [(GEOM, 0x0003_0040), (HEIGHT, 0x0000_0010), (THRESH0, 0x0050_0030)]:
        run.write(address, value, post=True)
        run.read(CTRL, fetch=True)
        run.sync()
        run.read(address)
    run.write(THRESH1, 0x0100_0200, post=True)
    run.write(0x040, 0, post=True)
    run.sync()
    run.read(0x044, fetch=True)
    run.read(THRESH1, fetch=True)
    run.sync()
    run.say("runs of posted writes and fetched reads, some offered before the previous response")
    for value in range(10):
        run.write(THRESH0, 0x0010_0020 + value * 0x0101_0101, post=True)
    run.sync()
    for address in (THRESH0, GEOM, HEIGHT, CTRL, 0x028, KCLASS, THRESH1, GEOM | 2, 0x7FC):
        run.read(address, fetch=True)
    run.sync()

    run.say("kernel load with partial strobes on KDATA")
    run.hold(True)
    run.write(KCLASS, 0)
    loaded = sorted(classes)
    for position, index in enumerate(loaded):
        if run.model.kernel_class != index:
            run.write(KCLASS, index)
        words = kernel_to_words(run.kernels[index])
        for n, word in enumerate(words):
            strobe = (0x1, 0x2, 0x4, 0x8, 0x0, 0x5, 0xA)[(n + position) % 7]
            run.write(KDATA, word | (0xFFFF_FF00 if n == 6 else 0), strobe)
    run.readback(loaded[0], 0)
    run.readback(loaded[-1], 1)
    run.rate(brate=100, rrate=100)
    run.read(KCLASS)
    run.hold(False)

    run.say("geometry for a small frame, then the frame")
    run.configure(Config(16, 8, t0=config.t0, t1=config.t1, t2=config.t2, t3=config.t3))
    run.say("other values written, and a commit without byte 0 of CTRL, which is ignored")
    run.write_set(Config(20, 12, 0, 1, t0=1, t1=2, t2=3, t3=4))
    run.write(CTRL, CTRL_COMMIT, 0xE)
    run.send(image)
    run.wait_all_out()
    run.write(CTRL, 0)
    run.end()
    return run


CASES = [case_workload, case_stalls, case_single, case_geometry, case_stripes, case_classes,
         case_shadow, case_kernel, case_errors, case_resets, case_fifo, case_axi]

CYCLE_BUDGET = 400_000
BYTE_BUDGET = 5_000_000


def main():
    parser = argparse.ArgumentParser(description="write the test cases of rmsc")
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    args = parser.parse_args()
    out = Path(args.out)

    total = {"in": 0, "out": 0, "cycles": 0, "bytes": 0}
    low = high = 0
    coverage = "no bin coverage recorded"
    print(f"{'case':10} {'frames':>6} {'in':>7} {'out':>7} {'classes':>7} {'~cycles':>8} {'KB':>6}")
    for build in CASES:
        run = build()
        size = run.save(out)
        stats = run.model.stats
        outputs = run.model.output_count()
        print(f"{run.name:10} {run.model.frames:6} {run.queued:7} {outputs:7} "
              f"{len(stats['classes']):7} {run.cycles:8} {size / 1024:6.0f}")
        total["in"] += run.queued
        total["out"] += outputs
        total["cycles"] += run.cycles
        total["bytes"] += size
        low += stats["clamp_low"]
        high += stats["clamp_high"]
        if run.coverage:
            coverage = f"{run.name} bins hit: {run.coverage}"
    print(f"{'total':10} {'':6} {total['in']:7} {total['out']:7} {'':7} "
          f"{total['cycles']:8} {total['bytes'] / 1024:6.0f}")
    print(coverage)
    print(f"clamped outputs: {low} at 0, {high} at 1023")

    if not low or not high:
        raise GeneratorError("no output was clamped at one end")
    if total["cycles"] > CYCLE_BUDGET:
        raise GeneratorError(f"estimated {total['cycles']} clk cycles over {CYCLE_BUDGET}")
    if total["bytes"] > BYTE_BUDGET:
        raise GeneratorError(f"{total['bytes']} bytes of cases over {BYTE_BUDGET}")


if __name__ == "__main__":
    main()
