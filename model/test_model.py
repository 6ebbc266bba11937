import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rmsc_model import (CTRL, CTRL_COMMIT, CTRL_HOLD, CTRL_IRQ_EN, EVENTS,
                        GEOM, HEIGHT, KCLASS, KDATA, OKAY, SLVERR, STATUS,
                        THRESH0, THRESH1, Config,
                        KernelStore, ModelError, Rmsc, angle_bin,
                        beats_to_rows, class_index, classify, frame_beats,
                        gradients, kernel_to_macros, kernel_to_words,
                        lane_output, mirror, phase, render, strength_bin,
                        terms, texture_bin, window, words_to_kernel)


def identity_kernel(center=64):
    kernel = [0] * 25
    kernel[12] = center
    return kernel


def full_store(kernel_of_class):
    store = KernelStore()
    for index in range(256):
        store.write(index, kernel_of_class(index))
    return store


def ramp_image(width, height):
    return [[(37 * r + 11 * c + (r * c) % 23) % 1024 for c in range(width)]
            for r in range(height)]


# CLASSIFIER

def test_flat_window():
    w = [[100] * 5 for _ in range(5)]
    g, tx = gradients(w, 4, 4)
    assert g == [0, 0, 0, 0] and tx == 0
    assert angle_bin(g) == 0
    assert strength_bin(g, 64, 256, 1024) == 0
    for r, c, expected in [(4, 4, 0), (5, 4, 2), (4, 6, 1), (6, 5, 3)]:
        assert phase(r, c) == expected
        assert classify(w, r, c, Config()) == expected << 6


def test_horizontal_edge():
    # rows 0 to 2 at 100, rows 3 and 4 at 500, pixel at an even row and column
    w = [[100] * 5 for _ in range(3)] + [[500] * 5 for _ in range(2)]
    t = terms(w, 4, 4)
    assert t == {"dh": 0, "dv": 2000, "dd": 400, "da": 400,
                 "qh": 0, "qv": 800, "qd": 400, "qa": 400}
    g, tx = gradients(w, 4, 4)
    assert g == [0, 2800, 2800, 2800] and tx == 800
    assert angle_bin(g) == 0
    assert strength_bin(g, 64, 256, 1024) == 3
    assert texture_bin(tx, 128) == 1
    assert classify(w, 4, 4, Config()) == 56


def test_horizontal_edge_odd_row_quad():
    # the quad moves up one row for an odd pixel row: rows 1 and 2, all 100
    w = [[100] * 5 for _ in range(3)] + [[500] * 5 for _ in range(2)]
    t = terms(w, 5, 4)
    assert t["qh"] == 0 and t["qv"] == 0 and t["qd"] == 0 and t["qa"] == 0
    g, tx = gradients(w, 5, 4)
    assert g == [0, 1600, 2000, 1600] and tx == 0
    assert classify(w, 5, 4, Config()) == 2 << 6 | 3 << 3


def test_diagonal_edge():
    # constant along the top-left to bottom-right direction
    w = [[300 + 50 * (j - i) for j in range(5)] for i in range(5)]
    t = terms(w, 4, 4)
    assert t == {"dh": 1000, "dv": 1000, "dd": 0, "da": 400,
                 "qh": 100, "qv": 100, "qd": 0, "qa": 100}
    g, tx = gradients(w, 4, 4)
    assert g == [1100, 0, 1100, 1900] and tx == 200
    assert angle_bin(g) == 2
    assert classify(w, 4, 4, Config()) == 58
    assert classify(w, 4, 4, Config(t0=2000, t1=1000, t2=1900, t3=201)) == 2 << 3 | 2


def test_angle_between_bins():
    assert angle_bin([100, 200, 1000, 900]) == 1
    assert angle_bin([100, 900, 1000, 200]) == 7
    assert angle_bin([900, 200, 1000, 100]) == 6
    assert angle_bin([1000, 900, 1000, 100]) == 6
    assert angle_bin([1000, 300, 100, 900]) == 3
    assert angle_bin([1000, 900, 100, 300]) == 5
    assert angle_bin([5, 5, 9, 5]) == 1
    assert angle_bin([5, 5, 5, 5]) == 0
    # tie on the smallest gradient takes the lowest index
    assert angle_bin([7, 3, 9, 3]) == 2


def test_strength_unordered_thresholds():
    assert strength_bin([10, 20, 30, 40], 64, 256, 1024) == 0
    assert strength_bin([64, 0, 0, 0], 64, 256, 1024) == 1
    assert strength_bin([1024, 0, 0, 0], 64, 256, 1024) == 3
    assert strength_bin([300, 0, 0, 0], 1000, 100, 200) == 2
    assert class_index(7, 3, 1, 3) == 255


# EDGE RULE

def test_mirror_both_ends():
    assert mirror(-1, 16) == 3 and mirror(-2, 16) == 2
    assert mirror(16, 16) == 12 and mirror(17, 16) == 13
    assert mirror(0, 16) == 0 and mirror(15, 16) == 15
    for bad in (-3, 18):
        try:
            mirror(bad, 16)
        except ModelError:
            continue
        raise AssertionError("position beyond two must fail")


def test_window_edges():
    image = [[100 * r + c for c in range(16)] for r in range(8)]
    fetch = lambda y, x: image[y][x]
    config = Config(width=16, height=8)
    w = window(fetch, 0, 0, config)
    assert [row[0] for row in w] == [202, 302, 2, 102, 202]
    assert w[2] == [2, 3, 0, 1, 2]
    w = window(fetch, 7, 15, config)
    assert [row[4] for row in w] == [513, 613, 713, 413, 513]
    assert w[2] == [713, 714, 715, 712, 713]
    try:
        window(fetch, 0, 1, Config(width=16, height=8, left_edge=0))
    except ModelError:
        pass
    else:
        raise AssertionError("interior side must not be mirrored")


# TAP LANE

def test_lane_rounding_and_clamp():
    w = [[32] * 5 for _ in range(5)]
    assert lane_output(w, identity_kernel(64)) == 32
    assert lane_output(w, identity_kernel(1)) == 1
    w = [[31] * 5 for _ in range(5)]
    assert lane_output(w, identity_kernel(1)) == 0
    w = [[32] * 5 for _ in range(5)]
    assert lane_output(w, identity_kernel(-1)) == 0
    w = [[33] * 5 for _ in range(5)]
    assert lane_output(w, identity_kernel(-1)) == 0
    w = [[96] * 5 for _ in range(5)]
    assert lane_output(w, identity_kernel(1)) == 2
    w = [[1023] * 5 for _ in range(5)]
    assert lane_output(w, [127] * 25) == 1023
    assert lane_output(w, [-128] * 25) == 0
    assert lane_output(w, identity_kernel(64)) == 1023
    kernel = identity_kernel(65)
    assert lane_output(w, kernel) == 1023
    kernel = identity_kernel(63)
    assert lane_output(w, kernel) == (1023 * 63 + 32) >> 6
    w = [[0] * 5 for _ in range(5)]
    assert lane_output(w, [127] * 25) == 0


def test_kernel_formats():
    kernel = [(-128 + 11 * t) % 256 - 128 for t in range(25)]
    kernel[0] = -128
    kernel[24] = 127
    words = kernel_to_words(kernel)
    assert len(words) == 7 and words[6] == 0x7F
    assert words[0] & 0xFF == 0x80
    assert words_to_kernel(words) == kernel
    a, b = kernel_to_macros(kernel)
    assert a >> 104 == 0 and b >> 96 == 0
    assert a & 0xFF == 0x80 and b >> 88 == 0x7F


# REGISTERS

def test_register_reset_and_masks():
    block = Rmsc()
    assert block.read(GEOM) == (0x00030300, OKAY)
    assert block.read(HEIGHT) == (0xBB8, OKAY)
    assert block.read(THRESH0) == (0x01000040, OKAY)
    assert block.read(THRESH1) == (0x00800400, OKAY)
    assert block.read(STATUS)[0] & 0x303 == 0x001
    assert block.write(GEOM, 0xFFFFFFFF) == OKAY
    assert block.read(GEOM)[0] == 0x000303FC
    assert block.write(GEOM + 2, 0x00000013, 0x1) == OKAY
    assert block.read(GEOM)[0] == 0x00030310
    assert block.write(0x020, 1) == SLVERR and block.read(0x020) == (0, SLVERR)
    assert block.read(0xFFF) == (0, SLVERR)
    assert block.write(CTRL, 0, 0) == OKAY


def test_w1c_and_irq():
    block = Rmsc()
    block.write(CTRL, 2)
    block.offer([(0, 0, 0)])
    assert block.read(STATUS)[0] & 0x300 == 0x100 and block.irq == 1
    block.write(STATUS, 0x300, 0x1)
    assert block.read(STATUS)[0] & 0x300 == 0x100
    block.write(STATUS, 0x100, 0x2)
    assert block.read(STATUS)[0] & 0x300 == 0 and block.irq == 0


def test_kernel_access_rules():
    block = Rmsc()
    assert block.write(KCLASS, 0x1FE) == OKAY
    assert block.write(KDATA, 0x12345678) == SLVERR
    assert block.read(KDATA) == (0, SLVERR)
    assert block.read(KCLASS)[0] == 0x1FE
    block.write(CTRL, 1)
    kernel = [t - 12 for t in range(25)]
    for n, word in enumerate(kernel_to_words(kernel)):
        assert block.write(KDATA, word | 0xAB00 if n == 6 else word, 0x1) == OKAY
        assert block.read(KCLASS)[0] == 0x1FE | ((n + 1) % 7) << 16 | (n == 6)
    assert block.read(KCLASS)[0] == 0x1FF
    block.write(KCLASS, 0x0FE)
    for n, word in enumerate(kernel_to_words(kernel)):
        assert block.read(KDATA) == (word, OKAY)
    assert block.read(KCLASS)[0] == 0x0FF
    block.write(CTRL, 0)
    assert block.write(KDATA, 0) == SLVERR


def test_commit_rule():
    block = Rmsc()
    config = Config(width=40, height=12, left_edge=0, t0=5, t1=6, t2=7, t3=8)
    for address, value in config.registers().items():
        assert block.write(address, value) == OKAY
        assert block.read(address) == (value, OKAY)
    assert block.config() == Config()
    assert block.written_config() == config

    # commit needs byte 0 of the CTRL write, and reads 0
    block.write(CTRL, CTRL_COMMIT, 0xE)
    assert block.config() == Config()
    block.write(CTRL, CTRL_COMMIT | CTRL_HOLD)
    assert block.config() == config
    assert block.read(CTRL) == (CTRL_HOLD, OKAY)

    # a later write changes only the written set
    block.write(THRESH0, 0x00100020)
    assert block.config() == config and block.read(THRESH0)[0] == 0x00100020

    block.reset_axi()
    assert block.config() == Config() and block.written_config() == Config()


def test_sof_between_writes():
    store = full_store(lambda index: identity_kernel())
    old = Config(width=24, height=8)
    new = Config(width=16, height=8, right_edge=0, t0=10, t1=20, t2=30, t3=40)
    block = Rmsc()
    block.store = store
    run_frame(block, ramp_image(24, 8), old)
    block.write(GEOM, new.registers()[GEOM])
    block.offer(frame_beats(ramp_image(24, 8)))
    block.write(THRESH0, new.registers()[THRESH0])
    block.write(THRESH1, new.registers()[THRESH1])
    block.write(CTRL, CTRL_COMMIT)
    block.offer(frame_beats(ramp_image(16, 8)))
    assert block.sof_err == 0 and block.eol_err == 0
    assert block.output_count() == 2 * 12 * 8 + 6 * 8


def test_commit_clears_hold():
    store = full_store(lambda index: [(index + t) % 5 - 2 for t in range(24)] + [64])
    image = ramp_image(16, 8)
    old = Config(width=16, height=8)
    new = Config(width=16, height=8, t0=3000, t1=3000, t2=3000, t3=3000)
    block = Rmsc()
    block.store = store
    run_frame(block, image, old)
    block.write(CTRL, CTRL_HOLD)
    block.offer(frame_beats(image))
    assert block.held and len(block.queue) == 64
    block.write(THRESH0, new.registers()[THRESH0])
    block.write(THRESH1, new.registers()[THRESH1])
    assert len(block.queue) == 64
    block.write(CTRL, CTRL_COMMIT)
    assert not block.queue
    beats = [entry[1:] for entry in block.log if entry[0] == "beat"]
    assert beats_to_rows(beats[64:], 16) == render(image, new, store)
    assert beats_to_rows(beats[64:], 16) != render(image, old, store)


def test_core_reset_after_odd_errors():
    block = Rmsc()
    block.offer([(0, 0, 0)])
    assert block.toggles == {"sof": 1, "eol": 0}
    block.write(STATUS, 0x100)
    block.reset_core()
    assert block.read(STATUS)[0] & 0x300 == 0 and block.toggles == {"sof": 0, "eol": 0}


def test_core_reset_inside_frame():
    block = Rmsc()
    beats = frame_beats(ramp_image(16, 8))
    for address, value in Config(16, 8).registers().items():
        block.write(address, value)
    block.write(CTRL, CTRL_COMMIT)
    block.offer(beats[:8])
    block.offer(beats[:1])
    assert block.read(STATUS)[0] & 0x300 == 0x100
    block.reset_core()
    assert block.log[-1] == ("resync",) and block.state == "expect"
    assert not any(entry[0] == "beat" for entry in block.log)
    assert block.read(STATUS)[0] & 0x300 == 0x100


def test_word6_write_cut_by_core_reset():
    block = Rmsc()
    block.write(CTRL, 1)
    block.write(KCLASS, 9)
    for word in kernel_to_words([1] * 25)[:6]:
        block.write(KDATA, word)
    block.reset_core_begin()
    assert block.write(KDATA, 1) == SLVERR
    block.reset_core_end()
    assert block.read(KCLASS)[0] == 9 | 6 << 16
    assert not block.store.defined(9)


# STREAM

def run_frame(block, image, config):
    for address, value in config.registers().items():
        block.write(address, value)
    block.write(CTRL, block.read(CTRL)[0] | CTRL_COMMIT)
    block.offer(frame_beats(image))
    return [entry for entry in block.log if entry[0] == "beat"]


def test_stream_matches_render_and_flags():
    store = full_store(lambda index: [(index + t) % 7 - 3 for t in range(24)] + [60])
    image = ramp_image(24, 8)
    for left, right in [(1, 1), (0, 1), (1, 0), (0, 0)]:
        config = Config(width=24, height=8, left_edge=left, right_edge=right)
        block = Rmsc()
        block.store = store
        beats = run_frame(block, image, config)
        per_row = config.out_width // 2
        assert len(beats) == per_row * 8
        assert [b[2] for b in beats] == [1] + [0] * (len(beats) - 1)
        assert [b[3] for b in beats] == ([0] * (per_row - 1) + [1]) * 8
        rows = beats_to_rows([b[1:] for b in beats], config.out_width)
        assert rows == render(image, config, store)


def test_stripes_equal_whole_frame():
    store = full_store(lambda index: [((index * 7 + t * 5) % 21) - 10 for t in range(25)])
    image = ramp_image(40, 12)
    whole = render(image, Config(width=40, height=12), store)
    left = render([row[0:24] for row in image], Config(width=24, height=12, right_edge=0), store)
    right = render([row[16:40] for row in image], Config(width=24, height=12, left_edge=0), store)
    for r in range(12):
        assert left[r] + right[r] == whole[r]


def test_early_end_releases():
    store = full_store(lambda index: identity_kernel())
    image = ramp_image(16, 8)
    beats = frame_beats(image)
    config = Config(width=16, height=8)

    # SOF error at input row 5, pair 3: rows 0 to 2 whole, row 3 up to pair 1
    block = Rmsc()
    block.store = store
    for address, value in config.registers().items():
        block.write(address, value)
    block.write(CTRL, CTRL_COMMIT)
    block.offer(beats[:5 * 8 + 3] + beats)
    out = [entry for entry in block.log if entry[0] == "beat"]
    assert len(out) == 3 * 8 + 2 + 64
    assert [b[3] for b in out[:26]] == ([0] * 7 + [1]) * 3 + [0, 0]
    assert out[26][2] == 1
    assert block.sof_err == 1 and block.eol_err == 0

    # EOL on pair 0 of input row 6: row 3 loses its last pair and its eol
    block = Rmsc()
    block.store = store
    for address, value in config.registers().items():
        block.write(address, value)
    block.write(CTRL, CTRL_COMMIT)
    broken = list(beats)
    data, sof, _ = broken[6 * 8]
    broken[6 * 8] = (data, sof, 1)
    block.offer(broken)
    out = [entry for entry in block.log if entry[0] == "beat"]
    assert len(out) == 4 * 8 - 1 and out[-1][3] == 0
    assert block.eol_err == 1 and block.sof_err == 0

    # missing EOL on the last beat of input row 3: row 0 up to pair 5
    block = Rmsc()
    block.store = store
    for address, value in config.registers().items():
        block.write(address, value)
    block.write(CTRL, CTRL_COMMIT)
    broken = list(beats)
    data, sof, _ = broken[3 * 8 + 7]
    broken[3 * 8 + 7] = (data, sof, 0)
    block.offer(broken)
    out = [entry for entry in block.log if entry[0] == "beat"]
    assert len(out) == 6


def test_hold_blocks_next_frame():
    block = Rmsc()
    block.write(CTRL, 1)
    assert block.held
    block.offer(frame_beats(ramp_image(16, 8)))
    assert len(block.queue) == 64 and block.held
    block.store = full_store(lambda index: identity_kernel())
    block.write(HEIGHT, 8)
    block.write(GEOM, 16 | 3 << 16)
    assert len(block.queue) == 64
    block.write(CTRL, CTRL_COMMIT)
    assert not block.queue and block.output_count() == 64


# HELD EVENT

def test_events_register():
    block = Rmsc()
    assert block.read(EVENTS) == (0, OKAY)
    assert block.write(EVENTS, 0xFFFF_FFFF) == OKAY
    assert block.read(EVENTS) == (0x001, OKAY)
    assert block.read(EVENTS + 3) == (0x001, OKAY)
    assert block.write(EVENTS, 0, 0xE) == OKAY
    assert block.read(EVENTS)[0] == 0x001
    assert block.write(EVENTS + 2, 0, 0x1) == OKAY
    assert block.read(EVENTS)[0] == 0
    for address in (0x028, 0x030, 0x06C, 0x82C):
        assert block.write(address, 0xFFFF_FFFF) == SLVERR
        assert block.read(address) == (0, SLVERR)
    assert block.read(EVENTS)[0] == 0 and block.read(HEIGHT)[0] == 0xBB8


def test_held_rise_sets_event():
    block = Rmsc()
    block.write(CTRL, CTRL_HOLD)
    assert block.held and block.read(EVENTS)[0] == 0x100 and block.irq == 0
    assert block.read(STATUS)[0] == 0x003

    # a write without byte 1 leaves the event, one with it clears the event
    block.write(EVENTS, 0xFFFF_FFFF, 0xD)
    assert block.read(EVENTS)[0] == 0x101 and block.irq == 1
    block.write(EVENTS, 0x0000_0100, 0x2)
    assert block.read(EVENTS)[0] == 0x001 and block.irq == 0

    # the fall keeps the event, the next rise sets it again
    block.write(CTRL, 0)
    assert block.read(STATUS)[0] == 0x001 and block.read(EVENTS)[0] == 0x001
    block.write(EVENTS, 0x0000_0101)
    block.write(CTRL, CTRL_HOLD)
    assert block.read(EVENTS)[0] == 0x101 and block.irq == 1
    block.write(CTRL, 0)
    assert block.read(EVENTS)[0] == 0x101 and block.irq == 1
    assert block.held_rises == 2


def test_held_rise_after_frame():
    block = Rmsc()
    block.store = full_store(lambda index: identity_kernel())
    block.write(EVENTS, 0x001)
    for address, value in Config(width=16, height=8).registers().items():
        block.write(address, value)
    block.write(CTRL, CTRL_COMMIT)

    # the output is blocked, so the block is not idle until it is released
    block.busy = True
    block.offer(frame_beats(ramp_image(16, 8)))
    block.write(CTRL, CTRL_HOLD)
    assert not block.held and block.read(EVENTS)[0] == 0x001 and block.irq == 0
    block.busy = False
    assert block.held and block.read(EVENTS)[0] == 0x101 and block.irq == 1


def test_ones_to_ctrl_and_status_leave_events():
    block = Rmsc()
    block.write(CTRL, CTRL_HOLD)
    block.write(CTRL, 0)
    assert block.read(EVENTS)[0] == 0x100
    block.write(CTRL, 0xFFFF_FFFE)
    block.write(STATUS, 0xFFFF_FFFF)
    assert block.read(EVENTS)[0] == 0x100 and block.irq == 0
    block.write(CTRL, 0x0000_0000)
    assert block.read(CTRL)[0] == 0 and block.read(EVENTS)[0] == 0x100


def test_events_across_resets():
    block = Rmsc()
    block.write(CTRL, CTRL_HOLD)
    block.write(EVENTS, 0x101)
    assert block.read(EVENTS)[0] == 0x001

    # the core reset drops held, and the rise after it is an event
    block.reset_core_begin()
    assert not block.held and block.read(EVENTS)[0] == 0x001
    block.reset_core_end()
    assert block.read(EVENTS)[0] == 0x101 and block.irq == 1

    # without hold the core reset keeps the register as it is
    block.write(CTRL, 0)
    block.reset_core()
    assert block.read(EVENTS)[0] == 0x101

    # the AXI reset clears both bits and records no event for held
    block.write(CTRL, CTRL_HOLD)
    block.reset_axi()
    assert block.read(EVENTS)[0] == 0 and block.irq == 0 and not block.held
    block.write(EVENTS, 0x001)
    assert block.irq == 0


def test_error_and_event_together():
    block = Rmsc()
    block.write(CTRL, CTRL_IRQ_EN)
    block.offer([(0, 0, 0)])
    block.write(EVENTS, 0x101)
    block.write(CTRL, CTRL_IRQ_EN | CTRL_HOLD)
    assert block.sof_err and block.held_event and block.irq == 1
    block.write(STATUS, 0x100)
    assert block.irq == 1
    block.write(EVENTS, 0x100, 0x2)
    assert block.irq == 0
    block.write(CTRL, CTRL_IRQ_EN)
    block.offer([(0, 0, 0)])
    block.write(CTRL, CTRL_IRQ_EN | CTRL_HOLD)
    block.write(CTRL, CTRL_HOLD)
    assert block.irq == 1
    block.write(EVENTS, 0, 0x1)
    assert block.irq == 0 and block.read(EVENTS)[0] == 0x100


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
    print(f"{len(tests)} model tests passed")


if __name__ == "__main__":
    main()
