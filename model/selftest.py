import os
import re
import sys

import numpy as np

import spc_model as spc

failures = []


def check(name, got, expected):
    if got != expected:
        failures.append(f"{name}: got {got}, expected {expected}")


# interpolation
check("a at r = 384", (384 * spc.INTERP_SCALE) >> 10, 31)
check("sample r = 384, +1 to -1", spc.interpolate(384, 1, -1), -2)
check("sample r = 767, +1 to -1", spc.interpolate(767, 1, -1), 62)
check("sample r = 0", spc.interpolate(0, 1, -1), -64)

# reference rate and first instant
values, edges = spc.ref_generate(np.ones(3125 * 2, dtype=np.int64))
check("samples in 3125 cycles", int(np.sum(edges < 3125)), 768)
check("first instant edge", int(edges[0]), 4)
check("P after 3124 and 3125 edges", [spc.produced_by(3124), spc.produced_by(3125)], [767, 768])
check("instant 768", int(edges[767]), 3124)
check("P seen at edges 6 and 7", [spc.counter_at(6), spc.counter_at(7)], [0, 1])

levels = np.zeros(40, dtype=np.int64)
levels[13:] = 1
values, edges = spc.ref_generate(levels)
check("instants", [int(e) for e in edges[:4]], [4, 8, 12, 16])
check("step between edges 15 and 16, r = 556", [int(v) for v in values[2:5]], [-64, -28, 64])

# cycle model against the vector model
rng = np.random.default_rng(7)
random_levels = rng.integers(0, 2, 5000)
vector_values, vector_edges = spc.ref_generate(random_levels)
generator = spc.RefGen()
cycle_values = []
cycle_edges = []
for edge, level in enumerate(random_levels):
    sample = generator.edge(int(level))
    if sample is not None:
        cycle_values.append(sample)
        cycle_edges.append(edge)
check("cycle model values", cycle_values, [int(v) for v in vector_values])
check("cycle model edges", cycle_edges, [int(e) for e in vector_edges])

# output, error and update
check("out d = 100, y = 64000", spc.cancel_output(100, 64000), 600)
check("e d = 100, y = 64000", spc.cancel_error(100, 64000), 38)
check("e d = -5, y = 0", spc.cancel_error(-5, 0), -5)
check("out rounding y = -33", spc.cancel_output(0, -33), 1)
check("out saturates", spc.cancel_output(2047, -(1 << 25)), 32767)
check("e saturates", spc.cancel_error(2047, -(1 << 25)), 127)
check("e from the unsaturated out", spc.cancel_error(-2048, 1 << 23), -128)
check("e just inside", spc.cancel_error(0, 127 * 1024), -127)
check("update", spc.weight_update(5, -3, 7, 2), -79)
check("update saturates", spc.weight_update(0x7FFFFFF0, 127, 64, 15), 0x7FFFFFFF)
check("coefficient of -32768", spc.coefficient(spc.to_signed(0xFFFF8000, 32)), -1)
check("coefficient of 65536", spc.coefficient(65536), 1)

# three slots through a chain
chain = spc.Chain(16)
chain.enable = 1
chain.adapt = 1
chain.mu = 0
chain.weights[0][0][0] = 2 << 16
first = chain.step(0, True, (10, 0), 64)
check("slot 0 out", first["out"], (158, 0))
check("slot 0 e", first["e"], (10, 0))
second = chain.step(0, False)
check("slot 1 no output", (second["out"], second["writes"]), (None, []))
third = chain.step(0, True, (0, 0), 32)
check("slot 2 out, weights before the update", third["out"], (-1, 0))
check("slot 2 writes", len(third["writes"]), 16)
check("tap 0 after the update", chain.weights[0][0][0], (2 << 16) + 10 * 64)
check("tap 1 after the update", chain.weights[0][1][0], 0)

words = [[0, 0] for _ in range(16)]
words[0] = [2 << 16, -(3 << 16)]
window = [32, 64] + [0] * 16
stateless = spc.slot_compute(words, window, 16, (0, 0), (10, -2), 1, 1)
check("stateless y", stateless["y"], (64, -96))
check("stateless out", stateless["out"], (-1, 1))
check("stateless tap 0 write", stateless["writes"][0], (0, (2 << 16) + 1280, -(3 << 16) - 256))

set_change = spc.Chain(16)
set_change.enable = 1
set_change.adapt = 1
set_change.step(0, True, (10, 0), 64)
set_change.step(0, False)
check("no update across a set change", set_change.step(1, True, (0, 0), 32)["writes"], [])

# default size, as the RTL package sets it
package = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "spc_pkg.sv")
try:
    with open(package) as source:
        found = re.search(r"parameter\s+int\s+TAPS\s*=\s*(\d+)", source.read())
    check("TAPS of the RTL package", int(found.group(1)) if found else None, spc.TAPS)
except OSError as error:
    failures.append(f"TAPS of the RTL package: {error}")
default = spc.Chain()
check("default TAPS", (default.taps, default.nw, len(default.window), len(default.weights)), (20, 5, 22, 16))
check("TAPS register of the default map", spc.RegisterMap().transfer(False, (5 << 7) | 1), 20)

# tap layout
wide = spc.Chain(20)
check("tap 13 at TAPS 20", wide.weight_address(13), (3, 2))
check("word of tap 13, set 5", wide.read_weight_word(3, (5 << 2) | 2) is wide.weights[5][13], True)
check("tap 11 at TAPS 12", spc.Chain(12).weight_address(11), (2, 3))
check("taps of SRAM 0 at TAPS 20", [t for t in range(20) if wide.weight_address(t)[0] == 0], [0, 5, 10, 15])
check("taps of SRAM 4 at TAPS 20", [t for t in range(20) if wide.weight_address(t)[0] == 4], [4, 9, 14, 19])

# staging slip rule
staging = spc.Staging(16)
check("q0", staging.take(100), 84)
check("no slip at L = 2", staging.settle(103), 0)
check("skip at L = 3", staging.settle(104), 1)
check("after the skip", staging.take(105), 86)
check("repeat at L = -3", staging.settle(100), -1)
check("slips counted", staging.slips, 2)

# claims: one word per slot, at the first boundary far enough after the write
check("claims", spc.claim_slots([0.5, 1.0, 4.2, 30.0]).tolist(), [2, 3, 4, 9])
check("claims of words written at edges 3 and 4", [spc.claim_slots([3.0]).tolist(), spc.claim_slots([4.0]).tolist()], [[2], [3]])
written = [0.5, 2.0, 3.0, 4.0, 4.2]
check("waited of single words", [bool(spc.claim_waited([t], spc.claim_slots([t]))[0]) for t in written],
      [True, False, False, True, True])
check("waited of a word held back a slot", spc.claim_waited([2.0, 3.0], spc.claim_slots([2.0, 3.0])).tolist(),
      [False, True])

# a stream 5.7% slow through a chain at D = 16, from its first take
stream = spc.Chain()
stream.delay = 16
stream.enable = 1
arrivals = 100.0 + 4.3 * np.arange(120)
_, _, indices, slips, _ = spc.run_chain(stream, list(range(400)), [(0, 0)] * 120, arrivals)
check("first references of the stream", indices[:3].tolist(), [8, 9, 10])
check("slips of the stream", slips, [51, 64, 77, 104, 117])

single = spc.Chain()
single.delay = 16
single.enable = 1
_, _, indices, _, _ = spc.run_chain(single, list(range(400)), [(0, 0)], [119.5])
check("reference of a word written at 119.5 ns", indices.tolist(), [13])

# register map, and a write pending across a core reset
registers = spc.RegisterMap(16)
ctrl = (0 << 10) | (7 << 7)
delay = ctrl | 1
status = ctrl | (1 << 1)
check("ID", registers.transfer(False, 5 << 7), 0x53504301)
check("ID of chain 1", registers.transfer(False, (1 << 10) | (5 << 7)), 0)
check("DELAY at reset", registers.transfer(False, delay), 64)
registers.transfer(True, delay, 15)
check("DELAY 15 refused", (registers.transfer(False, delay), registers.transfer(False, status)), (64, 2))
registers.transfer(True, status, 2)
registers.transfer(True, delay, 1001)
check("DELAY 1001 refused", (registers.transfer(False, delay), registers.transfer(False, status)), (64, 2))
registers.transfer(True, status, 2)
registers.transfer(True, delay, 16)
check("DELAY 16", registers.transfer(False, delay), 16)
registers.transfer(True, delay, 1000)
check("DELAY 1000", registers.transfer(False, delay), 1000)
registers.transfer(True, ctrl, 0x51)
check("CTRL", registers.transfer(False, ctrl), 0x51)
weight = (2 << 7) | (((3 << 2) | 1) << 1) | 1
check("weight read while enabled", (registers.transfer(False, weight), registers.transfer(False, status)), (0, 2))
registers.transfer(True, ctrl, 5)
check("clear with enable refused", registers.transfer(False, ctrl), 0x51)
registers.transfer(True, ctrl, 0)
registers.transfer(True, weight, 0xFFFF0000)
check("weight of tap 6, set 3, Q", registers.chains[0].weights[3][6][1], -65536)
registers.transfer(True, delay, 200, core_reset="before")
check("write met by a core reset is applied after it", registers.transfer(False, delay), 200)
registers.transfer(True, delay, 300, core_reset="after")
check("write acknowledged before a core reset is lost with it", registers.transfer(False, delay), 64)

# steering registers
registers = spc.RegisterMap()
steer = (0 << 10) | (5 << 7) | (1 << 1)
check("STEER at reset", registers.transfer(False, steer), 0x00000B40)
registers.transfer(True, steer, 0xFFFFFFFF)
check("STEER keeps its fields", registers.transfer(False, steer), 0x00000FF1)
registers.transfer(True, steer | 1, 5)
check("FREQ ignores writes", registers.transfer(False, steer | 1), 0)
registers.steering.freq = -3
check("FREQ sign-extended", registers.transfer(False, steer | 1), 0xFFFFFFFD)
registers.steering.state = spc.AVERAGE
registers.steering.source = 2
check("LOOP while averaging", registers.transfer(False, (5 << 7) | (2 << 1)), 0b01110)
lost = (3 << 10) | (6 << 7) | (1 << 1)
registers.steering.lost_count[3] = 9
check("LOST of chain 3", registers.transfer(False, lost), 9)
registers.transfer(True, lost, 0)
check("LOST cleared by a write", registers.transfer(False, lost), 0)
registers.transfer(True, steer, 0x301, core_reset="after")
check("STEER after a core reset", (registers.transfer(False, steer), registers.transfer(False, steer | 1)), (0x00000B40, 0))


def takes_at(ppm, count, start=600.0, drop=()):
    period = spc.PHASE_MODULUS / spc.PHASE_STEP / (1 + ppm * 1e-6)
    arrivals = start + period * np.arange(count, dtype=np.float64)
    slots = spc.claim_slots(arrivals)
    keep = np.ones(count, dtype=bool)
    keep[list(drop)] = False
    return spc.take_edges(slots[keep]), spc.take_edges(slots[list(drop)])


def waited_at(ppm, count, start=600.0, drop=()):
    """Take edges of the words of takes_at that waited before their claim."""
    period = spc.PHASE_MODULUS / spc.PHASE_STEP / (1 + ppm * 1e-6)
    arrivals = start + period * np.arange(count, dtype=np.float64)
    slots = spc.claim_slots(arrivals)
    keep = spc.claim_waited(arrivals, slots)
    keep[list(drop)] = False
    return spc.take_edges(slots[keep])


def edge_masks(edges, take_lists):
    mask = np.zeros(edges, dtype=np.int64)
    for c, takes in enumerate(take_lists):
        mask[takes[takes < edges]] |= 1 << c
    return mask


def block_run(edges, take_lists, steer=(), enable=None, levels=None, trace=False, block=None, waited_lists=None):
    take = edge_masks(edges, take_lists)
    waited = edge_masks(edges, waited_lists) if waited_lists is not None else None
    if enable is None:
        enable = np.full(edges, (1 << len(take_lists)) - 1)
    block = block or spc.SteeringBlock(len(take_lists))
    return block, block.run(edges, enable, take, levels, steer, trace, waited=waited)


# steered generator with F = 0 against the frozen generator
levels = rng.integers(0, 2, 6000)
frozen_values, frozen_edges = spc.ref_generate(levels)
block, result = block_run(6000, [np.array([], dtype=np.int64)], levels=levels, trace=True)
check("steered instants at F = 0", result["instant_edges"].tolist(), frozen_edges.tolist())
check("steered P at F = 0", [int(result["counts"][n]) for n in (5, 6, 100, 5999)],
      [spc.counter_at(6), spc.counter_at(7), spc.counter_at(101), spc.counter_at(6000)])
registered = [s for s in result["trace"]["sample"] if s is not None]
check("steered samples at F = 0", registered, frozen_values[:len(registered)].tolist())

# paired count: P with ph_d2 never steps back, P with ph does
takes, _ = takes_at(150.0, 9000)
block, result = block_run(36000, [takes], [(100, spc.steer_word(1, *spc.FAST_GAINS))], trace=True,
                          waited_lists=[waited_at(150.0, 9000)])
trace = result["trace"]
kicked = sum(1 for corr in trace["corr"] if corr)
check("corrections seen in the pairing run", kicked > 1000, True)
check("P + ph_d2 / 3125 never steps back", spc.first_step_back(trace["count"], trace["ph_d2"]), None)
check("P + ph / 3125 steps back", spc.first_step_back(trace["count"], trace["ph"]) is not None, True)
registered = [s for s in trace["sample"] if s is not None]
check("samples of the steered run", registered,
      spc.interpolate_at([], result["instant_edges"], result["remainders"]).tolist()[:len(registered)])

# the loop's edges: the source's stage register captured at its take T, e at T + 1, eps at T + 2,
# corr and I at T + 3, F at T + 4
block = spc.SteeringBlock(1)
block.steer = spc.steer_word(1, 0, 0)
block.state = spc.RUN
block.take_count = 5
block.set_point = 3072 * 1000
block.stage_count = 5
block.stage_phase = 400
block.stopped = [0]
block.last_take = [-4]
_, result = block_run(8, [np.array([0])], block=block, trace=True)
trace = result["trace"]
eps = 3072 * 600
check("corr only at T + 3", trace["corr"], [0, 0, 0, eps >> 4, 0, 0, 0, 0])
check("F from T + 4", trace["freq"], [0, 0, 0, 0] + [(eps + 2048) >> 12] * 4)

# take monitor: a stream that stops after a take whose word did not wait
# gives a slot taken as regular, 15 lost words and a stop; after one that
# waited, 16 lost words
takes = np.arange(4, 44, 4)
block, result = block_run(200, [takes], trace=True)
check("lost words before a stop", [edge for edge, _ in result["events"]["lost"]], list(range(48, 108, 4)))
check("stop after 16 empty slots", result["events"]["stop"], [(104, 0)])
check("stopped flag", [result["trace"]["stopped"][n] for n in (0, 4, 103, 104)], [1, 0, 0, 1])
block, result = block_run(200, [takes], waited_lists=[takes[-1:]])
check("lost words before a stop after a waited take", [edge for edge, _ in result["events"]["lost"]],
      list(range(44, 108, 4)))
takes = np.concatenate([np.arange(4, 44, 4), [120]])
block, result = block_run(124, [takes])
check("a restart moves on by no word", (len(result["events"]["lost"]), result["events"]["late"]), (15, []))

# an empty slot after a waited take is a lost word at its own slot; after a
# take that did not wait, the one at space 52 is taken as regular, and it
# stands when the next take waited and is moved on late by one that did not
for waited, empty, lost_words, late in (((4, 8), 1, [12], []), ((16,), 1, [], []), ((), 1, [16], [16]),
                                       ((20,), 2, [16], []), ((), 2, [16, 20], [20]),
                                       ((4, 8), 2, [12, 16], []), ((8, 20), 2, [12, 16], [])):
    takes = np.array([4, 8, 8 + 4 * (empty + 1)])
    block, result = block_run(int(takes[-1]) + 4, [takes], waited_lists=[np.array(waited, dtype=np.int64)])
    check(f"{empty} empty slots, waited takes {list(waited)}",
          ([edge for edge, _ in result["events"]["lost"]], [edge for edge, _ in result["events"]["late"]]),
          (lost_words, late))

# waited words on a stream: those claimed within 28 slots after a regular empty slot
for ppm in (-200.0, 200.0):
    period = spc.PHASE_MODULUS / spc.PHASE_STEP / (1 + ppm * 1e-6)
    arrivals = 600.0 + period * np.arange(3000, dtype=np.float64)
    slots = spc.claim_slots(arrivals)
    waited = spc.claim_waited(arrivals, slots)
    after = np.nonzero(np.diff(slots) == 2)[0][1:-1] + 1
    check(f"words waited up to 28 slots after a regular slot at {ppm:+.0f} ppm",
          bool(all(waited[k:k + 28].all() for k in after)), True)
    check(f"words not waited just before a regular slot at {ppm:+.0f} ppm",
          bool(all(not waited[k - 10:k].any() for k in after)), True)

# a start one slot after a regular slot that the next one follows by 60
# slots, the word after its first take lost: one lost word, at its own slot
period = spc.PHASE_MODULUS / spc.PHASE_STEP / (1 + 200e-6)
arrivals = 600.0 + period * np.arange(3000, dtype=np.float64)
slots = spc.claim_slots(arrivals)
waited = spc.claim_waited(arrivals, slots)
before = np.nonzero(np.diff(slots) == 2)[0]
pair = int(np.nonzero(np.diff(slots[before + 1]) == 60)[0][0])
first = int(before[pair]) + 1
words = np.arange(first, int(before[pair + 1]) + 10)
kept = words[words != first + 1]
takes = spc.take_edges(slots[kept])
block, result = block_run(int(takes[-1]) + 4, [takes], waited_lists=[spc.take_edges(slots[kept[waited[kept]]])])
check("start one slot after a regular slot, the next word lost, regular slots 60 apart",
      (bool(waited[first]), [edge for edge, _ in result["events"]["lost"]]),
      (True, spc.take_edges(slots[first + 1:first + 2]).tolist()))

# below space 52 an empty slot is a lost word even after a take that did not wait
takes = np.concatenate([[4, 8], np.arange(16, 176, 4), [180]])
block, result = block_run(184, [takes], waited_lists=[np.array([16])])
check("a lost word at space 40", ([edge for edge, _ in result["events"]["lost"]], result["events"]["late"]), ([176], []))

# lost words on clean and dropped streams at -200, 0 and +200 ppm
for ppm in (-200.0, 0.0, 200.0):
    clean, _ = takes_at(ppm, 20000)
    block, result = block_run(int(clean[-1]) - 8, [clean], waited_lists=[waited_at(ppm, 20000)])
    apart = np.diff([edge for edge, _ in result["events"]["regular"]]) // spc.SLOT_CYCLES
    check(f"no lost word on a clean stream at {ppm:+.0f} ppm", result["events"]["lost"], [])
    check(f"regular empty slots 58 to 60 slots apart at {ppm:+.0f} ppm", (int(apart.min()) >= 58, int(apart.max()) <= 60),
          (True, True))
    drops = list(range(500, 19500, 397))
    lossy, dropped = takes_at(ppm, 20000, drop=drops)
    block, result = block_run(int(clean[-1]) - 8, [lossy], waited_lists=[waited_at(ppm, 20000, drop=drops)])
    check(f"one lost word per dropped word at {ppm:+.0f} ppm", len(result["events"]["lost"]), len(drops))
    check(f"lost words at or after their drop at {ppm:+.0f} ppm",
          all(lost >= drop for (lost, _), drop in zip(result["events"]["lost"], dropped.tolist())), True)

# lock on a constant drift at the fast gains, and F against its ideal value
takes, _ = takes_at(50.0, 30000)
block, result = block_run(120000, [takes], [(1000, spc.steer_word(1, *spc.FAST_GAINS))], trace=True,
                          waited_lists=[waited_at(50.0, 30000)])
locks = [edge for edge, lock in result["events"]["lock"] if lock]
check("lock at the first block after averaging", bool(locks) and locks[0] < 1000 + 2 * 12600, True)
mean_freq = float(np.mean(result["trace"]["freq"][60000:]))
check("F after lock within 1% of its ideal value", abs(mean_freq - spc.ideal_freq(50.0)) < 0.01 * spc.ideal_freq(50.0), True)
check("loop source and state", (block.state, block.source, block.lock), (2, 0, 1))
check("LOOP word in lock", spc.loop_word(block.state, 3, block.lock), 0b10111)

# widths and limits of the loop
check("nominal step and modulus", (spc.NOMINAL_STEP, spc.ACC_MODULUS), (50331648, 204800000))
check("F of +100 ppm", round(spc.ideal_freq(100.0), 2), 5033.16)
check("take edges of slots 0 and 1", spc.take_edges([0, 1]).tolist(), [0, 4])


def loop_at(take_count, snap_count, phase=0, takes=0, total=0, set_point=0, integral=0, steer=None):
    block = spc.SteeringBlock(1)
    block.steer = steer if steer is not None else spc.steer_word(1, *spc.DEFAULT_GAINS)
    block.state = spc.RUN
    block.take_count = take_count
    block.stage_count = snap_count
    block.stage_phase = phase
    block.stopped = [0]
    block.last_take = [-4]
    block.takes = takes
    block.total = total
    block.set_point = set_point
    block.integral = integral
    _, result = block_run(6, [np.array([0])], block=block)
    block.moves = result["events"]["state"]
    return block


check("ph after edge 0", block_run(1, [np.array([], dtype=np.int64)], trace=True)[1]["trace"]["ph"], [768])
check("take 7 samples ahead in range", loop_at(100, 107).state, spc.RUN)
check("take 8 samples ahead out of range", loop_at(100, 108).moves[:2], [(1, spc.IDLE, 0), (2, spc.AVERAGE, 0)])
check("take 8 samples behind in range", loop_at(100, 92).state, spc.RUN)
check("take 9 samples behind out of range", loop_at(100, 91).moves[:1], [(1, spc.IDLE, 0)])
check("take count wraps at 1024", loop_at(1020, 2).state, spc.RUN)
check("lock at 599999", loop_at(0, 0, 0, 3071, 599999).lock, 1)
check("no lock at 600000", loop_at(0, 0, 0, 3071, 600000).lock, 0)
check("no lock at -600000", loop_at(0, 0, 0, 3071, -600000).lock, 0)
high = loop_at(0, 0, set_point=3072 * 24000, integral=16383 * 4096 - 5, steer=spc.steer_word(1, 0, 0))
check("integrator clamped high", (high.integral, high.freq), (16383 * 4096, 16383))
low = loop_at(0, 7, set_point=-3072 * 24000, integral=-16383 * 4096 + 5, steer=spc.steer_word(1, 0, 0))
check("integrator clamped low", (low.integral, low.freq), (-16383 * 4096, -16383))

# LOST saturating
block = spc.SteeringBlock(1)
block.lost_count = [0xFFFF]
block_run(80, [np.array([4, 8, 16, 24])], block=block)
check("LOST saturates", block.lost_count, [0xFFFF])

for failure in failures:
    print("FAIL", failure)
print(f"selftest: {len(failures)} failed")
sys.exit(1 if failures else 0)
