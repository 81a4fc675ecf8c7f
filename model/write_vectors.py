import argparse
import os

import numpy as np

import spc_model as spc


def write_ref_gen(path, edges, seed):
    rng = np.random.default_rng(seed)
    levels = []
    while len(levels) < edges:
        levels += [int(rng.integers(0, 2))] * int(rng.integers(1, 6))
    levels = np.array(levels[:edges])
    values, instants = spc.ref_generate(levels)

    # agg_in level captured at each edge, and the sample due at that edge
    due = dict(zip((instants + spc.COUNTER_LATENCY).tolist(), values.tolist()))
    with open(path, "w") as out:
        for edge, level in enumerate(levels.tolist()):
            sample = due.get(edge)
            out.write(f"{edge} {level} {'-' if sample is None else sample}\n")


def write_chain_slots(path, taps, slots, seed):
    rng = np.random.default_rng(seed)
    chain = spc.Chain(taps)
    for weight_set in (0, 1):
        for tap in range(taps):
            chain.weights[weight_set][tap][0] = int(rng.integers(-(1 << 26), 1 << 26))
            chain.weights[weight_set][tap][1] = int(rng.integers(-(1 << 26), 1 << 26))
    # set 1 starts near the rails and is driven into them while it is in use
    for tap in range(taps):
        chain.weights[1][tap][0] = (1 << 31) - int(rng.integers(1, 1 << 16))
        chain.weights[1][tap][1] = -(1 << 31) + int(rng.integers(1, 1 << 16))
    chain.enable = 1
    chain.adapt = 1
    chain.mu = 7

    with open(path, "w") as out:
        for weight_set in (0, 1):
            for tap in range(taps):
                wi, wq = chain.weights[weight_set][tap]
                out.write(f"weight {weight_set} {tap} {wi} {wq}\n")

        weight_set = 0
        for slot in range(slots):
            if slot in (slots // 3, slots // 3 + 40):
                weight_set ^= 1
            if slot == slots // 2:
                chain.mu = 15
            if slot == 2 * slots // 3:
                chain.adapt = 0
            if slot == 2 * slots // 3 + 20:
                chain.adapt = 1
                chain.mu = 3
            carried = bool(rng.random() > 0.1)
            cancelled = carried and slot == slots - 30
            sample = (int(rng.integers(-2048, 2048)), int(rng.integers(-2048, 2048)))
            reference = int(rng.integers(-64, 65))
            if weight_set == 1:
                sample = (2047, -2048)
                reference = 1
            result = chain.step(weight_set, carried, sample, reference, cancelled)
            out_i, out_q = result["out"] if result["out"] else (0, 0)
            error_i, error_q = result["e"] if result["e"] else (0, 0)
            out.write(
                f"slot {slot} {weight_set} {int(carried)} {sample[0]} {sample[1]} {reference}"
                f" {int(cancelled)} {chain.enable} {chain.adapt} {chain.mu}"
                f" {int(result['out'] is not None)} {out_i} {out_q} {error_i} {error_q}"
                f" {len(result['writes'])}\n")

        for weight_set in (0, 1):
            for tap in range(taps):
                wi, wq = chain.weights[weight_set][tap]
                out.write(f"final {weight_set} {tap} {wi} {wq}\n")


def stream_times(ppm, start, count):
    period = spc.PHASE_MODULUS / spc.PHASE_STEP / (1 + ppm * 1e-6)
    return start + period * np.arange(count, dtype=np.float64)


def stream_slots(ppm, start, count):
    return spc.claim_slots(stream_times(ppm, start, count))


def stream_waited(ppm, start, count):
    """Per word, whether it waited in the FIFO before its claim (ref_waited with its take)."""
    times = stream_times(ppm, start, count)
    return spc.claim_waited(times, spc.claim_slots(times))


def stream_takes(ppm, start, count, drop=(), waited=False):
    """Take edges of a stream's words less the dropped ones, with waited only of words that waited."""
    slots = stream_slots(ppm, start, count)
    keep = np.ones(count, dtype=bool)
    keep[list(drop)] = False
    if waited:
        keep &= stream_waited(ppm, start, count)
    return spc.take_edges(slots[keep])


def regular_word(ppm, start, count, after, spacing=None):
    """Index of the last word before the first regular empty slot after word 'after'.

    spacing: only a regular slot that the next one follows by this many slots.
    """
    slots = stream_slots(ppm, start, count)
    k = after
    while True:
        if slots[k + 1] - slots[k] == 2:
            following = k + 1
            while slots[following + 1] - slots[following] != 2:
                following += 1
            if spacing is None or slots[following + 1] - slots[k + 1] == spacing:
                return k
            k = following
        else:
            k += 1


def expect_lost(result, chain, low, high, expected):
    """The lost words of a chain between two edges must be those expected."""
    found = [edge for edge, c in result["events"]["lost"] if c == chain and low <= edge < high]
    if found != list(expected):
        raise SystemExit(f"rate loop vectors: chain {chain} lost words at edges {found}"
                         f" between {low} and {high}, expected {list(expected)}")


def write_rate_loop(path, edges, seed):
    rng = np.random.default_rng(seed)
    levels = []
    while len(levels) < edges:
        levels += [int(rng.integers(0, 2))] * int(rng.integers(1, 6))
    levels = np.array(levels[:edges])

    # chains 1 and 2 from the start, chain 3 until its stream stops and
    # disabled twice before that, chain 0 enabled under source 1, which is
    # then disabled so that chain 0 takes over
    ppm = 120.0
    count = int(edges / 4.0) + 64
    starts = rng.uniform(40.0, 60.0, 4)
    # lost words: runs that end at a regular empty slot (13 words on chain 2,
    # 12 on the locked source), and a run of 17 across one that stops chain 2
    # with a lost word just after its restart
    run_a = regular_word(ppm, starts[2], count, 1500)
    run_b = regular_word(ppm, starts[2], count, 3500)
    locked = regular_word(ppm, starts[1], count, 4500)

    # starts. chain 0 starts one slot after a regular slot that the next one
    # follows by 60 slots, and the word after its first take is lost. chain 3
    # starts three times: two slots after a regular slot, waited, with lost
    # words 5 and 16 slots after the start; five slots after a regular slot,
    # waited, with a lost word 17 slots after the start; 40 slots after a
    # regular slot, not waited, with a lost word 3 slots after the start,
    # taken as regular and moved on late by the next take
    takes0 = stream_takes(ppm, starts[0], count)
    first0 = regular_word(ppm, starts[0], count, int(np.searchsorted(takes0, 26700)), spacing=60) + 1
    takes3 = stream_takes(ppm, starts[3], count)
    first3 = [regular_word(ppm, starts[3], count, 200) + 2,
              regular_word(ppm, starts[3], count, 800) + 5,
              regular_word(ppm, starts[3], count, 1400) + 40]
    waited0 = stream_waited(ppm, starts[0], count)
    waited3 = stream_waited(ppm, starts[3], count)
    assert waited0[first0] and waited3[first3[0]] and waited3[first3[1]] and not waited3[first3[2]]

    drop0 = [first0 + 1, 10850]
    drop1 = list(range(locked - 11, locked + 1))
    drop2 = list(range(run_a - 12, run_a + 1)) + list(range(run_b - 13, run_b + 4)) + [run_b + 5, 5000]
    drop3 = [first3[0] + 5, first3[0] + 16, first3[1] + 17, first3[2] + 3]
    streams = [(starts[0], count, drop0), (starts[1], count, drop1), (starts[2], count, drop2),
               (starts[3], 2400, drop3)]
    takes = [stream_takes(ppm, start, words, drop) for start, words, drop in streams]
    waited_takes = [stream_takes(ppm, start, words, drop, waited=True) for start, words, drop in streams]

    enable = np.zeros(edges, dtype=np.int64)
    enable[30:] |= 0b0110
    enable[int(takes3[first3[0]]) - 2:] |= 0b1000
    enable[int(takes3[first3[0] + 300]):int(takes3[first3[1]]) - 2] &= ~0b1000
    enable[int(takes3[first3[1] + 300]):int(takes3[first3[2]]) - 2] &= ~0b1000
    enable[int(takes0[first0]) - 2:] |= 0b0001
    enable[30000:] &= ~0b0010
    take = np.zeros(edges, dtype=np.int64)
    waited = np.zeros(edges, dtype=np.int64)
    for mask, edge_lists in ((take, takes), (waited, waited_takes)):
        for c, edge in enumerate(edge_lists):
            edge = edge[edge < edges]
            edge = edge[(enable[edge] >> c) & 1 == 1]
            mask[edge] |= 1 << c

    fast_kp, fast_ki = spc.FAST_GAINS
    steer = [(100, spc.steer_word(1, fast_kp, fast_ki)),
             (26000, spc.steer_word(1, fast_kp, fast_ki + 1)),
             (45000, spc.steer_word(0, fast_kp, fast_ki + 1)),
             (45500, spc.steer_word(1, fast_kp, fast_ki))]
    block = spc.SteeringBlock()
    result = block.run(edges, enable, take, levels, steer, trace=True, waited=waited)
    trace = result["trace"]

    # each start's lost words up to its first regular slot: at their own
    # slots, and the one taken as regular at the next take
    boundary = spc.SLOT_CYCLES
    next0 = regular_word(ppm, starts[0], count, first0)
    expect_lost(result, 0, int(takes0[first0]), int(takes0[next0]) + 2 * boundary,
                [int(takes0[first0 + 1])])
    next3 = [regular_word(ppm, starts[3], count, first) for first in first3]
    expect_lost(result, 3, int(takes3[first3[0]]), int(takes3[next3[0]]) + 2 * boundary,
                [int(takes3[first3[0] + 5]), int(takes3[first3[0] + 16])])
    expect_lost(result, 3, int(takes3[first3[1]]), int(takes3[next3[1]]) + 2 * boundary,
                [int(takes3[first3[1] + 17])])
    expect_lost(result, 3, int(takes3[first3[2]]), int(takes3[next3[2]]) + 2 * boundary,
                [int(takes3[first3[2] + 4])])

    # inputs as seen at each edge, outputs after it
    with open(path, "w") as out:
        lost_before = 0
        stopped_before = 0b1111
        for n in range(edges):
            kp_ki = spc.steer_fields(trace["steer"][n])
            sample = trace["sample"][n]
            out.write(f"{n} {levels[n]} {enable[n]:04b} {take[n]:04b} {lost_before:04b} {stopped_before:04b}"
                      f" {kp_ki[0]} {kp_ki[1]} {kp_ki[2]}"
                      f" {trace['freq'][n]} {trace['corr'][n]} {trace['state'][n]} {trace['source'][n]}"
                      f" {trace['lock'][n]} {trace['ph'][n]} {trace['count'][n] & 1023}"
                      f" {'-' if sample is None else sample}\n")
            lost_before = trace["lost"][n]
            stopped_before = trace["stopped"][n]
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    write_ref_gen(os.path.join(args.out, "ref_gen.txt"), 4000, 11)
    for taps in spc.TAPS_ACCEPTED:
        write_chain_slots(os.path.join(args.out, f"chain_slots_taps{taps}.txt"), taps, 600, 20 + taps)
    write_rate_loop(os.path.join(args.out, "rate_loop.txt"), 48000, 31)


if __name__ == "__main__":
    main()
