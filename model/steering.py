import argparse
import time

import numpy as np

import spc_model as spc
import cancellation as cancel

NOMINAL_SAMPLE_NS = spc.PHASE_MODULUS / spc.PHASE_STEP
CHAINS = 4
ALL_CHAINS = (1 << CHAINS) - 1
GAINS = {"default": spc.DEFAULT_GAINS, "fast": spc.FAST_GAINS}


def sample_period(ppm):
    """Receive sample period for clocks ppm fast against clk_core's fixed ratio."""
    return NOMINAL_SAMPLE_NS / (1 + ppm * 1e-6)


def stream_times(rng, ppm, count, start=cancel.START_NS):
    period = sample_period(ppm)
    return start + rng.uniform(0.0, period) + period * np.arange(count, dtype=np.float64)


def take_mask(slot_lists, edges, enable):
    mask = np.zeros(edges, dtype=np.uint8)
    for c, slots in enumerate(slot_lists):
        edge = spc.take_edges(slots)
        edge = edge[(edge >= 0) & (edge < edges)]
        edge = edge[(enable[edge] >> c) & 1 == 1]
        mask[edge] |= 1 << c
    return mask


def claims(times):
    """Claimed slots of a stream's words, and whether each word waited before its claim."""
    slots = spc.claim_slots(times)
    return slots, spc.claim_waited(times, slots)


def steer_run(slot_lists, edges, steer, enable=None, levels=None, trace=False, times=False, waited_lists=None):
    if enable is None:
        enable = np.full(edges, ALL_CHAINS, dtype=np.uint8)
    take = take_mask(slot_lists, edges, enable)
    waited = None
    if waited_lists is not None:
        waited = take_mask([np.asarray(slots)[np.asarray(bits, dtype=bool)]
                            for slots, bits in zip(slot_lists, waited_lists)], edges, enable)
    block = spc.SteeringBlock(len(slot_lists))
    result = block.run(edges, enable, take, levels, steer, trace, times, waited)
    result["block"] = block
    result["take"] = take
    return result


def chain_events(result, chain):
    late = {edge for edge, c in result["events"]["late"] if c == chain}
    events = [(edge, "late" if edge in late else "lost") for edge, c in result["events"]["lost"] if c == chain]
    events += [(edge, "stop") for edge, c in result["events"]["stop"] if c == chain]
    return sorted(events)


def taken_slots(result, chain, slots):
    edges = spc.take_edges(slots)
    inside = edges < len(result["take"])
    keep = np.zeros(len(slots), dtype=bool)
    keep[inside] = (result["take"][edges[inside]] >> chain) & 1 == 1
    return np.asarray(slots)[keep]


def staging_slips(slots, counts, events, delay=spc.DELAY_RESET):
    """Slips of one chain's staging over its takes, as sample positions."""
    counts = counts.tolist() if isinstance(counts, np.ndarray) else counts
    staging = spc.Staging(delay)
    slips = []
    event = 0
    for position, slot in enumerate(np.asarray(slots).tolist()):
        edge_a = spc.CHAIN_GRID_ORIGIN + spc.SLOT_CYCLES * slot
        while event < len(events) and events[event][0] < edge_a:
            if events[event][1] == "stop":
                staging.disable()
            else:
                staging.lose()
            event += 1
        staging.take(spc.counter_at(edge_a + spc.FIRST_INDEX_EDGE, counts))
        # a lost word moved on late by this take counts in its decision
        if event < len(events) and events[event] == (edge_a + spc.STAGING_TAKE_EDGE, "late"):
            staging.lose()
            event += 1
        if staging.settle(spc.counter_at(edge_a + spc.SLIP_CHECK_EDGE, counts)):
            slips.append(position)
    return slips, staging


def first_lock(result, after=0):
    for edge, lock in result["events"]["lock"]:
        if lock and edge >= after:
            return edge
    return None


def steered_cancellation(rng, freq_mhz, ppm, count, mu, gains, taps=spc.TAPS, extra=256):
    """Four chains with steering on from edge 0; per chain the residual, spur, valid and slips."""
    period = sample_period(ppm)
    edges = int(cancel.START_NS + period * count) + 64
    agg_phase = rng.uniform(0, 2 * np.pi)
    levels = cancel.aggressor_levels(freq_mhz, agg_phase, edges)
    streams = [cancel.receive_stream(rng, freq_mhz, agg_phase, count + extra, period) for _ in range(CHAINS)]
    slots, waited = zip(*[claims(times) for times, _, _, _ in streams])
    result = steer_run(slots, edges, [(0, spc.steer_word(1, *gains))], waited_lists=waited)
    ref_values = spc.interpolate_at(levels, result["instant_edges"], result["remainders"])

    chains = []
    for c, (times, samples, spur, clean) in enumerate(streams):
        chain = spc.Chain(taps)
        chain.clear()
        chain.enable = 1
        chain.adapt = 1
        chain.mu = mu
        outputs, valid, _, slips, _ = spc.run_chain(
            chain, ref_values, samples[:count], times[:count],
            counts=result["counts"], staging_events=chain_events(result, c))
        residual = outputs / 16.0 - clean[:count]
        chains.append((residual, spur[:count], valid, slips))
    return chains, result


def tone_seed(seed, *keys):
    return np.random.default_rng([seed] + [int(round(1000 * key)) & 0x7FFFFFFF for key in keys])


# cancellation with steering
def cancellation_point(job):
    freq, ppm, count, mu, seed = job
    chains, result = steered_cancellation(tone_seed(seed, freq, ppm), freq, ppm, count, mu, spc.DEFAULT_GAINS)
    tail = slice(count - 10000, count)
    figures = []
    slips = 0
    for residual, spur, valid, chain_slips in chains:
        assert valid[tail].all()
        figures.append(cancel.power_db(spur[tail]) - cancel.power_db(residual[tail]))
        slips += len(chain_slips)
    return freq, ppm, figures, slips, first_lock(result)


def cancellation_table(pool, seed, count=60000, mu=6):
    offsets = (0.0, 10.0, -10.0, 100.0, -100.0, 11.5)
    jobs = [(freq, ppm, count, mu, seed) for freq in cancel.TONES_MHZ for ppm in offsets]
    print(f"cancellation with steering, default gains, TAPS = {spc.TAPS}, mu = {mu},"
          f" {count} samples per chain, last 10000 measured")
    print(f"{'tone MHz':>9} {'ppm':>7} {'chain 0':>8} {'chain 1':>8} {'chain 2':>8} {'chain 3':>8}"
          f" {'worst':>8} {'slips':>6} {'lock us':>8}")
    for freq, ppm, figures, slips, lock in pool.map(cancellation_point, jobs):
        row = " ".join(f"{value:8.1f}" for value in figures)
        print(f"{freq:9.1f} {ppm:+7.1f} {row} {min(figures):8.1f} {slips:6d} {lock / 1000:8.1f}")


# slips over a long run, steered and at the fixed rate
def slip_point(job):
    ppm, steered, count, seed = job
    rng = tone_seed(seed, ppm)
    edges = int(cancel.START_NS + sample_period(ppm) * count) + 64
    slots, waited = zip(*[claims(stream_times(rng, ppm, count + 256)) for _ in range(CHAINS)])
    result = steer_run(slots, edges, [(0, spc.steer_word(int(steered), *spc.DEFAULT_GAINS))], waited_lists=waited)
    lock = first_lock(result)
    rows = []
    for c in range(CHAINS):
        taken = taken_slots(result, c, slots[c])
        slips, _ = staging_slips(taken, result["counts"], chain_events(result, c))
        after = [s for s in slips if lock is not None and spc.take_edges(taken[s:s + 1])[0] > lock]
        rows.append((len(taken), slips[:3], len(slips), len(after), len(chain_events(result, c))))
    return ppm, steered, rows, lock


def slip_table(pool, seed, count=1000000):
    jobs = [(ppm, steered, count, seed) for ppm in (10.0, -10.0) for steered in (True, False)]
    print(f"staging slips over {count} samples per chain, D = {spc.DELAY_RESET}")
    print(f"{'ppm':>6} {'steering':>9} {'chain':>6} {'takes':>8} {'slips':>6} {'after lock':>11}"
          f" {'lost/stop':>10} first slips")
    for ppm, steered, rows, lock in pool.map(slip_point, jobs):
        for c, (takes, first, slips, after, events) in enumerate(rows):
            late = "-" if not steered else str(after)
            print(f"{ppm:+6.1f} {'on' if steered else 'off':>9} {c:6d} {takes:8d} {slips:6d} {late:>11}"
                  f" {events:10d} {first}")


# lock, F after lock and jitter
STEER_EDGE = 2000
SETTLED_EDGE = 400000


def timing_point(job):
    ppm, gains, count, seed = job
    rng = tone_seed(seed, ppm, gains[0], gains[1])
    edges = int(cancel.START_NS + sample_period(ppm) * count) + 64
    slots, waited = zip(*[claims(stream_times(rng, ppm, count + 256)) for _ in range(CHAINS)])
    result = steer_run(slots, edges, [(STEER_EDGE, spc.steer_word(1, *gains))], trace=True, times=True,
                       waited_lists=waited)
    lock = first_lock(result, STEER_EDGE)
    freq = np.array(result["trace"]["freq"][SETTLED_EDGE:])
    instants = result["instant_times"]
    start = int(np.searchsorted(instants, SETTLED_EDGE))
    measured = instants[start:]
    steps = result["instant_edges"][start:] - result["remainders"][start:] / spc.PHASE_STEP
    window = np.ones(256) / 256
    k = np.arange(len(measured), dtype=np.float64) - len(measured) / 2
    deviation = measured - np.polyval(np.polyfit(k, measured, 1), k)
    smooth = np.convolve(deviation, window, mode="same")
    fast = (deviation - smooth)[512:-512]
    truncated = steps - np.polyval(np.polyfit(k, steps, 1), k)
    slips = 0
    for c in range(CHAINS):
        slips += len(staging_slips(taken_slots(result, c, slots[c]), result["counts"], chain_events(result, c))[0])
    return {"ppm": ppm, "gains": gains, "lock": lock, "freq": freq, "slips": slips,
            "ideal": spc.ideal_freq(ppm),
            "jitter": 1000 * float(np.sqrt(np.mean(deviation ** 2))),
            "peak": 1000 * float(deviation.max() - deviation.min()),
            "fast": 1000 * float(np.sqrt(np.mean(fast ** 2))),
            "truncated": 1000 * float(np.sqrt(np.mean(truncated ** 2))),
            "instants": len(measured)}


def lock_table(pool, seed, count=200000):
    jobs = [(ppm, GAINS[name], count, seed) for name in ("default", "fast") for ppm in (100.0, -100.0)]
    jobs += [(ppm, GAINS["default"], count, seed) for ppm in (10.0, -10.0)]
    print(f"lock: STEER.enable written at edge {STEER_EDGE} with every chain running;"
          f" F over edges {SETTLED_EDGE} to the end ({count} samples)")
    print(f"{'ppm':>7} {'kp':>3} {'ki':>3} {'lock us':>8} {'F ideal':>9} {'F mean':>9} {'F min':>7}"
          f" {'F max':>7} {'slips':>6}")
    for point in pool.map(timing_point, jobs):
        freq = point["freq"]
        lock = (point["lock"] - STEER_EDGE) / 1000 if point["lock"] is not None else float("nan")
        print(f"{point['ppm']:+7.1f} {point['gains'][0]:3d} {point['gains'][1]:3d} {lock:8.1f}"
              f" {point['ideal']:9.1f} {freq.mean():9.1f} {freq.min():7d} {freq.max():7d} {point['slips']:6d}")


def jitter_table(pool, seed, count=200000):
    offsets = (0.0, 10.0, -10.0, 100.0, -100.0, 200.0, -200.0, 10.5, 11.0, 11.5, 12.0, -136.0, 155.0)
    jobs = [(ppm, GAINS[name], count, seed) for name in ("default", "fast") for ppm in offsets]
    print(f"reference instants after edge {SETTLED_EDGE} against their straight line, ps;"
          f" fast: less a 256-sample moving average; r: as the interpolator sees them")
    print(f"{'ppm':>7} {'kp':>3} {'ki':>3} {'instants':>9} {'rms':>7} {'p-p':>7} {'fast':>7} {'r':>7}")
    for point in pool.map(timing_point, jobs):
        print(f"{point['ppm']:+7.1f} {point['gains'][0]:3d} {point['gains'][1]:3d} {point['instants']:9d}"
              f" {point['jitter']:7.2f} {point['peak']:7.1f} {point['fast']:7.2f} {point['truncated']:7.2f}")


# change of source
def handover_point(job):
    ppm, freq_mhz, count, change_sample, mu, seed = job
    rng = tone_seed(seed, ppm, freq_mhz)
    period = sample_period(ppm)
    edges = int(cancel.START_NS + period * count) + 64
    agg_phase = rng.uniform(0, 2 * np.pi)
    levels = cancel.aggressor_levels(freq_mhz, agg_phase, edges)
    streams = [cancel.receive_stream(rng, freq_mhz, agg_phase, count + 256, period) for _ in range(CHAINS)]
    slots, waited = zip(*[claims(times) for times, _, _, _ in streams])
    change = int(cancel.START_NS + period * change_sample)
    enable = np.full(edges, ALL_CHAINS, dtype=np.uint8)
    enable[change:] = ALL_CHAINS & ~1
    result = steer_run(slots, edges, [(0, spc.steer_word(1, *spc.DEFAULT_GAINS))], enable=enable, times=True,
                       waited_lists=waited)
    ref_values = spc.interpolate_at(levels, result["instant_edges"], result["remainders"])

    # reference offset at the change, from straight lines before it and after the new source runs
    instants = result["instant_times"]
    run_edge = [edge for edge, state, _ in result["events"]["state"] if edge > change and state == spc.RUN][0]

    def line_at(low, high):
        pick = (instants >= low) & (instants < high)
        k = np.nonzero(pick)[0].astype(np.float64)
        fit = np.polyfit(k - k.mean(), instants[pick], 1)
        return fit, k.mean()

    before, before_mean = line_at(change - 100000, change)
    after, after_mean = line_at(run_edge + 20000, run_edge + 120000)
    at = float(np.searchsorted(instants, change))
    step_ps = 1000 * (np.polyval(after, at - after_mean) - np.polyval(before, at - before_mean))

    rows = []
    for c in range(1, CHAINS):
        times, samples, spur, clean = streams[c]
        chain = spc.Chain()
        chain.clear()
        chain.enable = 1
        chain.adapt = 1
        chain.mu = mu
        outputs, valid, _, slips, _ = spc.run_chain(
            chain, ref_values, samples[:count], times[:count],
            counts=result["counts"], staging_events=chain_events(result, c))
        residual = outputs / 16.0 - clean[:count]
        first = int(np.searchsorted(spc.take_edges(spc.claim_slots(times[:count])), change))
        windows = [(first - 1000, first), (first, first + 1000), (first + 1000, first + 2000)]
        figures = [cancel.power_db(spur[low:high]) - cancel.power_db(residual[low:high]) for low, high in windows]
        rows.append((c, figures, len(slips)))
    states = [(edge, state, source) for edge, state, source in result["events"]["state"] if edge >= change]
    return ppm, freq_mhz, change, states, step_ps, rows


def handover_table(pool, seed, count=80000, change_sample=60000, mu=6):
    jobs = [(ppm, freq, count, change_sample, mu, seed) for freq in (400.0, 100.0) for ppm in (10.0, -100.0)]
    print(f"change of source: chain 0 disabled after {change_sample} samples of {count}, default gains, mu = {mu}")
    for ppm, freq, change, states, step_ps, rows in pool.map(handover_point, jobs):
        moves = ", ".join(f"{['idle', 'average', 'run'][state]} source {source} at {(edge - change) / 1000:.3f} us"
                          for edge, state, source in states)
        print(f"{freq:.1f} MHz {ppm:+.1f} ppm: {moves}; reference offset moved {step_ps:+.2f} ps")
        for c, figures, slips in rows:
            print(f"   chain {c}: cancellation {figures[0]:.1f} dB in the 1000 samples before,"
                  f" {figures[1]:.1f} dB in the 1000 after, {figures[2]:.1f} dB in the next 1000; slips {slips}")


# hold after the source stops
def held_instants(block, edges):
    """Instants up to each edge (unwrapped P) after block's last edge, F and corr held."""
    step = spc.NOMINAL_STEP + block.freq + block.corr
    assert block.corr == 0
    done = block.count + sum(hit is not None for hit in block.hits)
    last = block.edge_index - 1
    return done + (block.acc + (np.asarray(edges, dtype=np.int64) - last) * step) // spc.ACC_MODULUS


def hold_point(job):
    ppm, seed, settle = job
    rng = tone_seed(seed, ppm)
    period = sample_period(ppm)
    count = int((settle - cancel.START_NS) / period) + 2000
    starts = [cancel.START_NS + rng.uniform(0.0, period) for _ in range(CHAINS)]
    streams = [claims(start + period * np.arange(count, dtype=np.float64)) for start in starts]
    slots = [claimed for claimed, _ in streams]
    waited = [bits for _, bits in streams]

    # the source's stream stops at the settle edge and the loop holds with STEER.enable cleared
    slots[0] = slots[0][spc.take_edges(slots[0]) < settle]
    waited[0] = waited[0][:len(slots[0])]
    edges = settle + 2000
    result = steer_run(slots, edges, [(0, spc.steer_word(1, *spc.DEFAULT_GAINS)), (settle, spc.steer_word(0, *spc.DEFAULT_GAINS))],
                       waited_lists=waited)
    block = result["block"]
    held = block.freq
    counts = result["counts"]

    def count_after(edge):
        return held_instants(block, edge - 2)

    rows = []
    for c in range(1, CHAINS):
        taken = taken_slots(result, c, slots[c])
        slips, staging = staging_slips(taken, counts, chain_events(result, c))
        assert not slips
        next_index = staging.next_index
        first_k = len(taken)

        # lag of take j after the simulated edges, the index moving by one per take
        def lags(j0, width):
            k = first_k + j0 + np.arange(width, dtype=np.int64)
            slot = spc.claim_slots(starts[c] + period * k.astype(np.float64))
            edge_a = spc.CHAIN_GRID_ORIGIN + spc.SLOT_CYCLES * slot
            p = count_after(edge_a + spc.SLIP_CHECK_EDGE - 1)
            return p - spc.DELAY_RESET - (next_index + j0 + np.arange(width) + 1), edge_a

        width = 20000
        low = 0
        high = width
        while np.abs(lags(high, width)[0]).max() <= spc.SLIP_LIMIT:
            low = high
            high *= 2
        while high - low > width:
            middle = (low + high) // 2
            if np.abs(lags(middle, width)[0]).max() > spc.SLIP_LIMIT:
                high = middle
            else:
                low = middle
        lag, edge_a = lags(max(low - 4 * width, 0), high - max(low - 4 * width, 0) + width)
        first = int(np.nonzero(np.abs(lag) > spc.SLIP_LIMIT)[0][0])
        rows.append((c, int(edge_a[first]) - settle, int(lag[first])))
    return ppm, held, spc.ideal_freq(ppm), block.integral / 4096, rows


def hold_table(pool, seed, settle=600000):
    jobs = [(ppm, seed, settle) for ppm in (100.0, -100.0, 10.0)]
    print(f"hold: the source (chain 0) stops at edge {settle} and STEER.enable is cleared there;"
          f" first slip of chains 1 to 3 with F held")
    for ppm, held, ideal, integral, rows in pool.map(hold_point, jobs):
        error = held - ideal
        print(f"{ppm:+.1f} ppm: F held {held}, ideal {ideal:.2f}, I/4096 {integral:.2f},"
              f" rate error {error * 1e6 / spc.NOMINAL_STEP:+.4f} ppm")
        for c, edges, lag in rows:
            print(f"   chain {c}: first slip {edges / 1e6:.1f} ms after the stop (L = {lag:+d})")


# lost words: the classification on clean streams and on dropped words
def monitor_point(job):
    ppm, seed, count, spacing = job
    rng = tone_seed(seed, ppm)
    period = sample_period(ppm)
    edges = int(cancel.START_NS + period * count) + 64
    times = [stream_times(rng, ppm, count + 256) for _ in range(CHAINS)]
    clean, waited = zip(*[claims(t) for t in times])
    steer = [(0, spc.steer_word(1, *spc.DEFAULT_GAINS))]
    result = steer_run(clean, edges, steer, waited_lists=waited)

    # slots from each regular empty slot of a chain to its next
    last = {}
    spaces = []
    for edge, c in result["events"]["regular"]:
        if c in last:
            spaces.append((edge - last[c]) // spc.SLOT_CYCLES)
        last[c] = edge
    clean_lost = len(result["events"]["lost"])

    # one word dropped every spacing samples, at a phase that moves through the take pattern
    dropped = []
    slots = []
    kept_waited = []
    for c in range(CHAINS):
        drop = np.arange(1000 + 7 * c, count - 1000, spacing)
        drop += np.arange(len(drop)) * 3
        keep = np.ones(len(times[c]), dtype=bool)
        keep[drop] = False
        slots.append(clean[c][keep])
        kept_waited.append(waited[c][keep])
        dropped.append(spc.take_edges(clean[c][drop]))
    result = steer_run(slots, edges, steer, waited_lists=kept_waited)
    lost = {c: [edge for edge, chain in result["events"]["lost"] if chain == c] for c in range(CHAINS)}
    drops = sum(len(d) for d in dropped)
    found = sum(len(lost[c]) for c in range(CHAINS))
    late = []
    for c in range(CHAINS):
        for edge in dropped[c]:
            later = [e for e in lost[c] if e >= edge]
            late.append((later[0] - edge) // spc.SLOT_CYCLES if later else None)
    slips = sum(len(staging_slips(taken_slots(result, c, slots[c]), result["counts"], chain_events(result, c))[0])
                for c in range(CHAINS))
    return ppm, min(spaces), max(spaces), len(spaces), clean_lost, drops, found, late, slips


def monitor_table(pool, seed, count=100000, spacing=500):
    jobs = [(ppm, seed, count, spacing) for ppm in (-200.0, -100.0, 0.0, 11.0, 100.0, 200.0)]
    print(f"take monitor: four clean streams of {count} samples, then one word in {spacing} dropped")
    print(f"{'ppm':>7} {'apart min':>10} {'apart max':>10} {'regular':>8} {'lost clean':>11}"
          f" {'dropped':>8} {'lost':>6} {'late':>6} {'late slots':>11} {'slips':>6}")
    for ppm, low, high, regular, clean_lost, drops, found, late, slips in pool.map(monitor_point, jobs):
        delays = [d for d in late if d]
        print(f"{ppm:+7.1f} {low:10d} {high:10d} {regular:8d} {clean_lost:11d} {drops:8d} {found:6d}"
              f" {len(delays):6d} {max(delays) if delays else 0:11d} {slips:6d}")


def lost_point(job):
    ppm, seed, settle, spacing, drops = job
    rng = tone_seed(seed, ppm)
    period = sample_period(ppm)
    count = int((settle - cancel.START_NS) / period) + spacing * drops + 1000
    edges = int(cancel.START_NS + period * (count - 500))
    times = [stream_times(rng, ppm, count) for _ in range(CHAINS)]
    clean, waited = zip(*[claims(t) for t in times])
    steer = [(0, spc.steer_word(1, *spc.DEFAULT_GAINS))]
    base = steer_run(clean, edges, steer, times=True, waited_lists=waited)

    first = int((settle - cancel.START_NS) / period)
    drop = first + spacing * np.arange(drops) + 4 * np.arange(drops)
    keep = np.ones(len(times[0]), dtype=bool)
    keep[drop] = False
    slots = [clean[0][keep]] + list(clean[1:])
    lossy = steer_run(slots, edges, steer, times=True, waited_lists=[waited[0][keep]] + list(waited[1:]))
    assert all(source == 0 for _, _, source in lossy["events"]["state"])

    size = min(len(base["instant_times"]), len(lossy["instant_times"]))
    moved = 1000 * (lossy["instant_times"][:size] - base["instant_times"][:size])
    lost = [edge for edge, c in lossy["events"]["lost"] if c == 0]
    rows = []
    for edge in spc.take_edges(clean[0][drop]):
        low = int(np.searchsorted(base["instant_times"], edge))
        window = moved[low:low + spacing]
        later = [e for e in lost if e >= edge]
        rows.append((int(later[0] - edge) // spc.SLOT_CYCLES, round(float(np.abs(window).max()), 2)))
    slips = len(staging_slips(taken_slots(lossy, 0, slots[0]), lossy["counts"], chain_events(lossy, 0))[0])
    return ppm, rows, slips


def lost_table(pool, seed, settle=300000, spacing=20000, drops=15):
    jobs = [(ppm, seed, settle, spacing, drops) for ppm in (10.0, -100.0)]
    print(f"lost words of the source: {drops} words of chain 0 dropped {spacing} samples apart after"
          f" edge {settle}; reference instants against the same run without drops, ps")
    for ppm, rows, slips in pool.map(lost_point, jobs):
        on_time = [moved for late, moved in rows if late == 0]
        delayed = [(late, moved) for late, moved in rows if late]
        print(f"{ppm:+.1f} ppm: {len(on_time)} found at their slot, largest move {max(on_time, default=0):.2f} ps;"
              f" {len(delayed)} found late {delayed}; slips of chain 0: {slips}")


FIGURES = {"cancellation": cancellation_table, "slips": slip_table, "lock": lock_table,
           "jitter": jitter_table, "handover": handover_table, "hold": hold_table,
           "monitor": monitor_table, "lost": lost_table}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("figures", nargs="*", choices=sorted(FIGURES) + [[]], default=[])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    from multiprocessing import Pool
    with Pool(args.jobs) as pool:
        for name in args.figures or list(FIGURES):
            started = time.time()
            FIGURES[name](pool, args.seed)
            print(f"{name}: run time {time.time() - started:.1f} s")
            print()
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
