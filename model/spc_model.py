import numpy as np

# taps per chain in the default build; 12 and 16 are the other accepted sizes
TAPS = 20
TAPS_ACCEPTED = (12, 16, 20)

# reference generator
PHASE_STEP = 768
PHASE_MODULUS = 3125
INTERP_SCALE = 85
REF_FULL = 64
AGG_SYNC_STAGES = 3

# delay line and staging
DELAY_MIN = 16
DELAY_MAX = 1000
DELAY_RESET = 64
SLIP_LIMIT = 2

# staging edges, relative to the take edge A; the staging's own register of
# P puts both one edge before the frozen design's
COUNTER_LATENCY = 2
FIRST_INDEX_EDGE = -4
SLIP_CHECK_EDGE = -1
STAGING_TAKE_EDGE = 1

# rate steering
ACC_FRACTION = 16
ACC_MODULUS = PHASE_MODULUS << ACC_FRACTION
NOMINAL_STEP = PHASE_STEP << ACC_FRACTION
FREQ_LIMIT = 16383
INTEGRATOR_FRACTION = 12
INTEGRATOR_LIMIT = FREQ_LIMIT << INTEGRATOR_FRACTION
COUNT_BITS = 10
TAKE_ERROR_MIN = -8
TAKE_ERROR_MAX = 7
AVERAGE_TAKES = 3072
LOCK_LIMIT = 600000
PROPORTIONAL_SHIFT = 4
STEER_RESET = 0x00000B40
STEER_MASK = 0x00000FF1
DEFAULT_GAINS = (4, 11)
FAST_GAINS = (0, 3)

# take monitor: after a take whose word waited (ref_waited) every empty slot
# of the run is a lost word; after one that did not, the empty slot at which
# space reaches REGULAR_SPACE is taken as regular, and a take that ends that
# run without a wait moves on by it late. DUE_SPACE after a late move, a stop
# and a disable
SPACE_LIMIT = 63
REGULAR_SPACE = 52
DUE_SPACE = 52
STOP_RUN = 16
# slot boundaries seen after a take
BOUNDARY_SLOTS = 31
LOST_LIMIT = 0xFFFF

# loop states
IDLE = 0
AVERAGE = 1
RUN = 2

# the top's blocks take one more register of the core reset than the chains,
# so the chains' slot 0 starts one edge before the reference generator's edge 0
CHAIN_GRID_ORIGIN = -1

# core slot
SLOT_CYCLES = 4
GROUPS = 4
SET_COUNT = 16

# FIFO claims, in core cycles after the first core edge that samples a write.
# the count shows the word 3 edges later (second synchronizer flop, gray
# pointer register, count register)
VISIBLE_CYCLES = 3
# the slot decides in the cycle before edge A, and waited reads the count two
# cycles before that
CLAIM_CYCLES = VISIBLE_CYCLES + 1
WAITED_CYCLES = CLAIM_CYCLES + 2

CHAIN_ID = 0x53504301


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    if value > top:
        return top
    if value < -top - 1:
        return -top - 1
    return value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def coefficient(accumulator):
    return accumulator >> 16


def cancel_wide(d, y):
    return (d << 4) - ((y + 32) >> 6)


def cancel_output(d, y):
    return sat(cancel_wide(d, y), 16)


def cancel_error(d, y):
    return sat((cancel_wide(d, y) + 8) >> 4, 8)


def weight_update(weight, error, reference, mu):
    return sat(weight + ((error * reference) << mu), 32)


def interpolate(r, s_prev, s_cur):
    # a correction over one phase unit can give r above 768, which is taken as 768
    a = (min(r, PHASE_STEP) * INTERP_SCALE) >> 10
    return s_prev * a + s_cur * (REF_FULL - a)


def ref_generate(agg_levels):
    """Reference samples from agg_in as seen at core edges 0, 1, 2, ...

    agg_levels[n] is the level that the first synchronizer flop captures at
    edge n (edge 0 is the first edge after the reset release). Returns the
    sample values and the edge at which each one is produced.
    """
    levels = np.asarray(agg_levels, dtype=np.int64)
    count = len(levels)
    signs = np.where(levels != 0, 1, -1)

    # the synchronizer output seen at edge n, -1 while its flops still hold reset
    sync = np.full(count, -1, dtype=np.int64)
    sync[AGG_SYNC_STAGES:] = signs[:count - AGG_SYNC_STAGES]
    sync_prev = np.full(count, -1, dtype=np.int64)
    sync_prev[1:] = sync[:-1]

    edge = np.arange(count, dtype=np.int64)
    phase = (PHASE_STEP * (edge + 1)) % PHASE_MODULUS
    instant = phase < PHASE_STEP
    return interpolate_at(levels, edge[instant], phase[instant]), edge[instant]


def interpolate_at(agg_levels, instant_edges, remainders):
    """Samples of instants found at the given edges with remainders r."""
    levels = np.asarray(agg_levels, dtype=np.int64)
    edges = np.asarray(instant_edges, dtype=np.int64)
    r = np.asarray(remainders, dtype=np.int64)

    # synchronizer output at edge n is the level captured at n - 3, -1 before that
    def sign_at(at):
        source = at - AGG_SYNC_STAGES
        inside = (source >= 0) & (source < len(levels))
        value = np.full(len(at), -1, dtype=np.int64)
        value[inside] = np.where(levels[source[inside]] != 0, 1, -1)
        return value

    a = (np.minimum(r, PHASE_STEP) * INTERP_SCALE) >> 10
    return sign_at(edges - 1) * a + sign_at(edges) * (REF_FULL - a)


class RefGen:
    """Cycle model of the reference generator, one call per core edge."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.sync = [0] * AGG_SYNC_STAGES
        self.sign_prev = -1
        self.phase = 0
        self.count = 0

    def edge(self, agg_level):
        sign_cur = 1 if self.sync[-1] else -1
        sample = None
        total = self.phase + PHASE_STEP
        if total >= PHASE_MODULUS:
            self.phase = total - PHASE_MODULUS
            sample = interpolate(self.phase, self.sign_prev, sign_cur)
            self.count += 1
        else:
            self.phase = total
        self.sign_prev = sign_cur
        self.sync = [1 if agg_level else 0] + self.sync[:-1]
        return sample


def steer_word(enable, kp, ki):
    return (enable & 1) | ((kp & 15) << 4) | ((ki & 15) << 8)


def steer_fields(word):
    return word & 1, (word >> 4) & 15, (word >> 8) & 15


def ideal_freq(ppm):
    """F that matches a receive rate ppm above 245.76 Msps against clk_core."""
    return NOMINAL_STEP * ppm * 1e-6


def loop_word(state, source, lock):
    return (source & 3) | (int(state != IDLE) << 2) | (int(state == AVERAGE) << 3) | (lock << 4)


def first_step_back(counts, phases):
    """First edge at which P + phase/3125 is below its value one edge earlier, or None."""
    formed = np.asarray(counts, dtype=np.int64) * PHASE_MODULUS + np.asarray(phases, dtype=np.int64)
    back = np.nonzero(np.diff(formed) < 0)[0]
    return int(back[0]) + 1 if len(back) else None


class SteeringBlock:
    """Steered generator, staging registers, take monitors and rate loop.

    One step per core edge on the generator's axis. run() takes per edge the
    agg_in level captured by the first synchronizer flop, the chains' enables
    and takes as the staging sees them (bit c for chain c; a take at edge T is
    the edge at which the staging registers ref_take) and STEER as decoded.
    """

    def __init__(self, chains=4):
        self.chains = chains
        self.reset()

    def reset(self):
        self.edge_index = 0
        self.steer = STEER_RESET

        # generator
        self.acc = 0
        self.ph_d1 = 0
        self.ph_d2 = 0
        self.count = 0
        self.hits = [None, None]
        self.sync = [0] * AGG_SYNC_STAGES
        self.sign_prev = -1
        self.stage_count = 0
        self.stage_phase = 0

        # take monitors and snapshots
        self.snapshots = [None] * self.chains
        self.last_take = [None] * self.chains
        self.space = [DUE_SPACE] * self.chains
        self.last_low = [0] * self.chains
        self.taken = [0] * self.chains
        self.run_length = [0] * self.chains
        self.stopped = [1] * self.chains
        self.lost = [0] * self.chains
        self.lost_count = [0] * self.chains

        # rate loop
        self.selected = None
        self.selected_lost = 0
        self.state = IDLE
        self.source = 0
        self.lock = 0
        self.freq = 0
        self.corr = 0
        self.integral = 0
        self.take_count = 0
        self.first = 0
        self.error = 0
        self.error_valid = 0
        self.eps = 0
        self.eps_valid = 0
        self.total = 0
        self.takes = 0
        self.set_point = 0

    def run(self, length, enable, take, levels=None, steer=(), trace=False, times=False, waited=None):
        """Advance length edges from self.edge_index.

        enable, take: arrays of chain masks, one per edge. waited: chain masks
        of the takes whose word waited in the FIFO (ref_waited), or None for
        none. levels: agg_in levels or None for 0. steer: (edge, STEER word)
        changes, the word being in effect from that edge on. Returns a dict of arrays: counts
        (P after each edge, not wrapped), instant edges and remainders r, and
        per-edge traces when asked. Events: lost words (those moved on late by
        the take that ends their run also under late), regular empty slots,
        stops, state changes and lock decisions.
        """
        chains = self.chains
        base = self.edge_index
        enable = enable.tolist() if isinstance(enable, np.ndarray) else enable
        take = take.tolist() if isinstance(take, np.ndarray) else take
        waited = waited.tolist() if isinstance(waited, np.ndarray) else waited
        levels = levels.tolist() if isinstance(levels, np.ndarray) else levels
        changes = sorted(steer)
        change = 0
        steer_enable, kp, ki = steer_fields(self.steer)

        acc = self.acc
        ph_d1 = self.ph_d1
        ph_d2 = self.ph_d2
        count = self.count
        hit_a, hit_b = self.hits
        sync = list(self.sync)
        sign_prev = self.sign_prev
        stage_count = self.stage_count
        stage_phase = self.stage_phase
        freq = self.freq
        corr = self.corr

        snapshots = list(self.snapshots)
        last_take = list(self.last_take)
        space = list(self.space)
        last_low = list(self.last_low)
        taken_regular = list(self.taken)
        run_length = list(self.run_length)
        stopped = list(self.stopped)
        lost = list(self.lost)

        selected = self.selected
        selected_lost = self.selected_lost
        state = self.state
        source = self.source
        lock = self.lock
        integral = self.integral
        take_count = self.take_count
        first = self.first
        error = self.error
        error_valid = self.error_valid
        eps = self.eps
        eps_valid = self.eps_valid
        total = self.total
        takes = self.takes
        set_point = self.set_point

        counts = np.zeros(length, dtype=np.int64)
        instant_edges = []
        remainders = []
        instant_times = []
        events = {"lost": [], "late": [], "regular": [], "stop": [], "state": [], "lock": []}
        columns = ("freq", "corr", "state", "source", "lock", "ph", "ph_d2", "count",
                   "lost", "stopped", "sample", "steer")
        record = {name: [] for name in columns} if trace else None

        for i in range(length):
            n = base + i
            while change < len(changes) and changes[change][0] <= n:
                self.steer = changes[change][1] & STEER_MASK
                steer_enable, kp, ki = steer_fields(self.steer)
                change += 1
            enabled = int(enable[i])
            taken = int(take[i])
            take_waited = int(waited[i]) if waited is not None else 0
            level = int(levels[i]) if levels is not None else 0

            # generator, with F and corr as registered before the edge
            sign_cur = 1 if sync[-1] else -1
            step = NOMINAL_STEP + freq + corr
            following = acc + step
            hit = None
            if following >= ACC_MODULUS:
                following -= ACC_MODULUS
                r = following >> ACC_FRACTION
                hit = interpolate(r, sign_prev, sign_cur)
                instant_edges.append(n)
                remainders.append(r)
                if times:
                    instant_times.append(n - following / step)
            sample = hit_b
            count_before = count
            if hit_b is not None:
                count += 1
            ph = acc >> ACC_FRACTION
            old_stage_count = stage_count
            old_stage_phase = stage_phase
            stage_count = count_before
            stage_phase = ph_d2
            ph_d2 = ph_d1
            ph_d1 = ph
            acc = following
            hit_b = hit_a
            hit_a = hit
            sign_prev = sign_cur
            sync = [1 if level else 0] + sync[:-1]
            counts[i] = count

            # staging: snapshots and take monitors, outputs as registered before the edge
            old_lost = lost
            old_stopped = stopped
            snapshots = [None] * chains
            lost = [0] * chains
            stopped = list(old_stopped)
            for c in range(chains):
                if not (enabled >> c) & 1:
                    space[c] = DUE_SPACE
                    run_length[c] = 0
                    if not stopped[c]:
                        events["stop"].append((n, c))
                    stopped[c] = 1
                elif (taken >> c) & 1:
                    snapshots[c] = (old_stage_count, old_stage_phase)
                    last_take[c] = n
                    word_waited = (take_waited >> c) & 1
                    if not stopped[c] and taken_regular[c] and not word_waited:
                        lost[c] = 1
                        events["lost"].append((n, c))
                        events["late"].append((n, c))
                        self.lost_count[c] = min(self.lost_count[c] + 1, LOST_LIMIT)
                        space[c] = DUE_SPACE
                    else:
                        space[c] = min(space[c] + 1, SPACE_LIMIT)
                    last_low[c] = 1 - word_waited
                    taken_regular[c] = 0
                    run_length[c] = 0
                    stopped[c] = 0
                elif last_take[c] is not None:
                    gap = n - last_take[c]
                    boundary = gap & 3 == 0 and 4 <= gap <= 4 * BOUNDARY_SLOTS
                    if boundary and not stopped[c]:
                        if last_low[c] and space[c] >= REGULAR_SPACE:
                            events["regular"].append((n, c))
                            space[c] = 0
                            taken_regular[c] = 1
                        else:
                            lost[c] = 1
                            events["lost"].append((n, c))
                            self.lost_count[c] = min(self.lost_count[c] + 1, LOST_LIMIT)
                            space[c] = min(space[c] + 1, SPACE_LIMIT)
                        run_length[c] += 1
                        if run_length[c] == STOP_RUN:
                            stopped[c] = 1
                            space[c] = DUE_SPACE
                            events["stop"].append((n, c))

            # rate loop, from the registers before the edge; the loop captures
            # the source's stage register at its take and registers its lost word
            old_state = state
            if old_state != IDLE:
                new_selected = snapshots[source]
                new_selected_lost = old_lost[source]
            else:
                new_selected = None
                new_selected_lost = 0
            new_freq = (integral + (1 << (INTEGRATOR_FRACTION - 1))) >> INTEGRATOR_FRACTION
            new_corr = 0
            new_error_valid = 0
            new_eps_valid = 0
            if old_state != IDLE:
                leave = (not steer_enable or not (enabled >> source) & 1 or old_stopped[source])
                snapshot = selected
                if not leave and snapshot is not None:
                    reference = snapshot[0] if first else take_count
                    d = to_signed(snapshot[0] - reference, COUNT_BITS)
                    if d > TAKE_ERROR_MAX or d < TAKE_ERROR_MIN:
                        leave = True
                    else:
                        error_next = d * PHASE_MODULUS + snapshot[1]
                        new_error_valid = 1
                        take_count = (reference + 1) & ((1 << COUNT_BITS) - 1)
                        first = 0
                elif not leave and selected_lost:
                    take_count = (take_count + 1) & ((1 << COUNT_BITS) - 1)
                if leave:
                    state = IDLE
                    lock = 0
                    new_error_valid = 0
                else:
                    if error_valid and old_state == AVERAGE:
                        if takes == AVERAGE_TAKES - 1:
                            set_point = total + error
                            total = 0
                            takes = 0
                            state = RUN
                        else:
                            total += error
                            takes += 1
                    elif error_valid and old_state == RUN:
                        eps_next = set_point - AVERAGE_TAKES * error
                        new_eps_valid = 1
                        if takes == AVERAGE_TAKES - 1:
                            lock = int(abs(total + error - set_point) < LOCK_LIMIT)
                            events["lock"].append((n, lock))
                            total = 0
                            takes = 0
                        else:
                            total += error
                            takes += 1
                    if eps_valid and old_state == RUN:
                        integral = min(max(integral + (eps >> ki), -INTEGRATOR_LIMIT), INTEGRATOR_LIMIT)
                        new_corr = eps >> (PROPORTIONAL_SHIFT + kp)
                if new_error_valid:
                    error = error_next
                if new_eps_valid:
                    eps = eps_next
            elif steer_enable:
                eligible = [c for c in range(chains) if (enabled >> c) & 1 and not old_stopped[c]]
                if eligible:
                    source = eligible[0]
                    state = AVERAGE
                    takes = 0
                    total = 0
                    first = 1
            error_valid = new_error_valid
            eps_valid = new_eps_valid
            selected = new_selected
            selected_lost = new_selected_lost
            freq = new_freq
            corr = new_corr
            if state != old_state:
                events["state"].append((n, state, source))

            if trace:
                record["freq"].append(freq)
                record["corr"].append(corr)
                record["state"].append(state)
                record["source"].append(source)
                record["lock"].append(lock)
                record["ph"].append(acc >> ACC_FRACTION)
                record["ph_d2"].append(ph_d2)
                record["count"].append(count)
                record["lost"].append(sum(bit << c for c, bit in enumerate(lost)))
                record["stopped"].append(sum(bit << c for c, bit in enumerate(stopped)))
                record["sample"].append(sample)
                record["steer"].append(self.steer)

        self.edge_index = base + length
        self.acc = acc
        self.ph_d1 = ph_d1
        self.ph_d2 = ph_d2
        self.count = count
        self.hits = [hit_a, hit_b]
        self.sync = sync
        self.sign_prev = sign_prev
        self.stage_count = stage_count
        self.stage_phase = stage_phase
        self.freq = freq
        self.corr = corr
        self.snapshots = snapshots
        self.last_take = last_take
        self.space = space
        self.last_low = last_low
        self.taken = taken_regular
        self.run_length = run_length
        self.stopped = stopped
        self.lost = lost
        self.selected = selected
        self.selected_lost = selected_lost
        self.state = state
        self.source = source
        self.lock = lock
        self.integral = integral
        self.take_count = take_count
        self.first = first
        self.error = error
        self.error_valid = error_valid
        self.eps = eps
        self.eps_valid = eps_valid
        self.total = total
        self.takes = takes
        self.set_point = set_point

        result = {"counts": counts,
                  "instant_edges": np.array(instant_edges, dtype=np.int64),
                  "remainders": np.array(remainders, dtype=np.int64),
                  "events": events}
        if times:
            result["instant_times"] = np.array(instant_times, dtype=np.float64)
        if trace:
            result["trace"] = record
        return result


class Staging:
    """Sample index that one chain's staging presents, by the slip rule."""

    def __init__(self, delay=DELAY_RESET):
        self.delay = delay
        self.next_index = None
        self.slips = 0

    def disable(self):
        self.next_index = None

    def take(self, counter):
        if self.next_index is None:
            self.next_index = counter - self.delay
        index = self.next_index
        self.next_index = index + 1
        return index

    def settle(self, counter):
        lag = (counter - self.delay) - self.next_index
        step = 0
        if lag > SLIP_LIMIT:
            step = 1
        elif lag < -SLIP_LIMIT:
            step = -1
        if step:
            self.next_index += step
            self.slips = min(self.slips + 1, 0xFFFF)
        return step

    def lose(self):
        """A lost word: the index moves on by one sample, not counted as a slip."""
        if self.next_index is not None:
            self.next_index += 1


def filter_sums(words, window, taps):
    yi = 0
    yq = 0
    for t in range(taps):
        yi += coefficient(words[t][0]) * window[t]
        yq += coefficient(words[t][1]) * window[t]
    return yi, yq


def slot_compute(words, window, taps, sample, older_error, shift, mu):
    """Stateless slot: filter, output and update for one weight set.

    words: (wi, wq) per tap as read in the slot. window: after the slot's take.
    sample: (di, dq), or None when the slot gives no output. older_error:
    (e_i, e_q) of slot m-2, or None when no update applies. shift: takes in
    slots m-1 and m.
    """
    yi, yq = filter_sums(words, window, taps)
    out = None
    error = None
    if sample is not None:
        out = (cancel_output(sample[0], yi), cancel_output(sample[1], yq))
        error = (cancel_error(sample[0], yi), cancel_error(sample[1], yq))

    writes = []
    if older_error is not None:
        for t in range(taps):
            reference = window[t + shift]
            writes.append((t,
                           weight_update(words[t][0], older_error[0], reference, mu),
                           weight_update(words[t][1], older_error[1], reference, mu)))
    return {"out": out, "e": error, "y": (yi, yq), "writes": writes}


class Chain:
    """Slot model of one chain: window, filter, canceller and LMS update."""

    def __init__(self, taps=TAPS):
        assert taps in TAPS_ACCEPTED
        self.taps = taps
        self.nw = taps // GROUPS
        self.weights = [[[0, 0] for _ in range(taps)] for _ in range(SET_COUNT)]
        self.enable = 0
        self.adapt = 0
        self.mu = 0
        self.delay = DELAY_RESET
        self.reset()

    def reset(self):
        self.window = [0] * (self.taps + 2)
        self.history = [None, None]
        self.takes = [0, 0]
        self.enable = 0
        self.adapt = 0
        self.mu = 0
        self.delay = DELAY_RESET

    def clear(self):
        for words in self.weights:
            for word in words:
                word[0] = 0
                word[1] = 0

    def take(self, ref_sample):
        self.window = [ref_sample] + self.window[:-1]

    def filter(self, words):
        return filter_sums(words, self.window, self.taps)

    def step(self, weight_set, carried, sample=(0, 0), ref_sample=0, cancelled=False):
        """One slot. Returns out (or None), e (or None), take and the weight writes.

        carried: the slot claimed a FIFO word. ref_sample: the staging's
        value at the take. cancelled: a reset emptied the FIFO before the pop.
        """
        take = 1 if carried and self.enable else 0
        if take:
            self.take(ref_sample)

        older = self.history[1]
        apply = (older is not None and older[1] is not None
                 and self.adapt and self.enable and older[0] == weight_set)
        result = slot_compute(
            self.weights[weight_set], self.window, self.taps,
            sample if take and not cancelled else None,
            older[1] if apply else None, self.takes[0] + take, self.mu)
        words = self.weights[weight_set]
        for t, wi, wq in result["writes"]:
            words[t][0] = wi
            words[t][1] = wq

        self.history = [(weight_set, result["e"]), self.history[0]]
        self.takes = [take, self.takes[0]]
        result["take"] = take
        result["writes"] = [(weight_set, t, wi, wq) for t, wi, wq in result["writes"]]
        return result

    # weight layout and register view
    def weight_address(self, tap):
        sram = tap % self.nw
        group = tap // self.nw
        return sram, group

    def read_weight_word(self, sram, word):
        weight_set = word >> 2
        group = word & 3
        tap = self.nw * group + sram
        return self.weights[weight_set][tap]


def claim_slots(arrival_ns, slot_origin=CHAIN_GRID_ORIGIN, claim_cycles=CLAIM_CYCLES):
    """Slot index claimed by each FIFO word, in order of arrival.

    A word is claimed at the first slot boundary at least claim_cycles core
    cycles after the core edge that follows its write, and never in a slot
    already claimed by an earlier word.
    """
    arrival = np.asarray(arrival_ns, dtype=np.float64)
    ready = np.ceil(arrival - 1e-9) + claim_cycles
    first = np.ceil((ready - slot_origin) / SLOT_CYCLES - 1e-9).astype(np.int64)
    first = np.maximum(first, 0)
    order = np.arange(len(first), dtype=np.int64)
    return np.maximum.accumulate(first - order) + order


def claim_waited(arrival_ns, slots, slot_origin=CHAIN_GRID_ORIGIN):
    """Whether each word was in the FIFO count in the second cycle of the slot that claims it.

    This is the chain's ref_waited with the take of the word: the word waited
    three cycles or more before its claim at edge A.
    """
    sampled = np.ceil(np.asarray(arrival_ns, dtype=np.float64) - 1e-9)
    edge_a = slot_origin + SLOT_CYCLES * np.asarray(slots, dtype=np.int64)
    return edge_a >= sampled + WAITED_CYCLES


def produced_by(edge):
    return (PHASE_STEP * edge) // PHASE_MODULUS if edge > 0 else 0


def counter_at(edge, counts=None):
    """P as sampled at a core edge: instants counted two edges after they occur.

    counts: P after each edge of a steered run (counts[n] after edge n), or
    None for the fixed rate.
    """
    if counts is None:
        return produced_by(edge - COUNTER_LATENCY)
    return int(counts[edge - 1]) if edge >= 1 else 0


def take_edges(slots, slot_origin=CHAIN_GRID_ORIGIN):
    """Edges at which the staging registers the takes of the given slots."""
    return slot_origin + SLOT_CYCLES * np.asarray(slots, dtype=np.int64) + STAGING_TAKE_EDGE


def run_chain(chain, ref_values, samples, arrival_ns, weight_set=0,
              slot_origin=CHAIN_GRID_ORIGIN, on_slot=None, counts=None, staging_events=()):
    """Stream samples through one enabled chain with its staging.

    Samples are (di, dq) pairs written into the FIFO at arrival_ns on the core
    time axis (edge n at n ns, edge 0 the reference generator's first edge out
    of reset). counts: P after each edge of a steered run. staging_events:
    (edge, "lost", "late" or "stop") of this chain's take monitor, in edge
    order, "late" for a lost word that the take at that edge moves on.
    """
    slots = claim_slots(arrival_ns, slot_origin)
    staging = Staging(chain.delay)
    outputs = np.zeros((len(samples), 2), dtype=np.int64)
    valid = np.zeros(len(samples), dtype=bool)
    ref_index = np.zeros(len(samples), dtype=np.int64)
    slips = []
    sample_list = [(int(i), int(q)) for i, q in samples]
    ref_list = [int(v) for v in ref_values]
    sets = [weight_set] * len(sample_list) if np.isscalar(weight_set) else list(weight_set)

    position = 0
    last_slot = int(slots[-1]) if len(slots) else -1
    slot_list = slots.tolist()
    current_set = sets[0] if sets else 0
    events = list(staging_events)
    event = 0
    for slot in range(last_slot + 1):
        edge_a = slot_origin + SLOT_CYCLES * slot
        while event < len(events) and events[event][0] < edge_a:
            if events[event][1] == "stop":
                staging.disable()
            else:
                staging.lose()
            event += 1
        carried = position < len(slot_list) and slot_list[position] == slot
        if carried:
            current_set = sets[position]
            index = staging.take(counter_at(edge_a + FIRST_INDEX_EDGE, counts))
            ref_index[position] = index
            reference = ref_list[index] if 0 <= index < len(ref_list) else 0
            result = chain.step(current_set, True, sample_list[position], reference)
            # a lost word that this take moves on late counts in its slip decision
            if event < len(events) and events[event] == (edge_a + STAGING_TAKE_EDGE, "late"):
                staging.lose()
                event += 1
            if staging.settle(counter_at(edge_a + SLIP_CHECK_EDGE, counts)):
                slips.append(position)
            if result["out"] is not None:
                outputs[position] = result["out"]
                valid[position] = True
            position += 1
        else:
            result = chain.step(current_set, False)
        if on_slot is not None:
            on_slot(slot, carried, result)

    return outputs, valid, ref_index, slips, staging


def run_block(agg_levels, streams, chains=None, taps=TAPS):
    """Whole block: one reference for four chains, each with its own stream.

    streams: per chain (samples, arrival_ns) or None for an idle chain.
    Chains not given are built enabled and adapting with mu = 6 and cleared
    weights. Returns per chain the tuple of run_chain.
    """
    ref_values, _ = ref_generate(agg_levels)
    if chains is None:
        chains = []
        for _ in streams:
            chain = Chain(taps)
            chain.clear()
            chain.enable = 1
            chain.adapt = 1
            chain.mu = 6
            chains.append(chain)
    results = []
    for chain, stream in zip(chains, streams):
        if stream is None:
            results.append(None)
            continue
        samples, arrival_ns = stream
        results.append(run_chain(chain, ref_values, samples, arrival_ns))
    return ref_values, results


class RegisterMap:
    """Register map of the block at transfer level, with the chains' weights."""

    def __init__(self, taps=TAPS):
        self.taps = taps
        self.chains = [Chain(taps) for _ in range(4)]
        self.steering = SteeringBlock(len(self.chains))
        self.core_reset()

    def core_reset(self):
        self.scratch = 0
        self.steering.reset()
        for chain in self.chains:
            chain.reset()
        self.status = [[0, 0] for _ in self.chains]
        self.slips = [0] * len(self.chains)
        self.drops = [0] * len(self.chains)

    def transfer(self, write, address, data=0, core_reset=None):
        """One register transfer. Returns the read data (0 on a write).

        core_reset: None, "before" (a core reset meets the pending transfer,
        which is withdrawn and issued again after it) or "after" (the
        acknowledge was seen first, so the transfer completed before the reset).
        """
        if core_reset == "before":
            self.core_reset()
        value = self._access(write, address, data)
        if core_reset == "after":
            self.core_reset()
        return value

    def _access(self, write, address, data):
        chain_index = (address >> 10) & 3
        sram = (address >> 7) & 7
        word = (address >> 1) & 63
        half = address & 1
        chain = self.chains[chain_index]
        status = self.status[chain_index]

        steering = self.steering
        if sram == 6 and word == 1 and half == 0:
            if write:
                steering.lost_count[chain_index] = 0
                return 0
            return steering.lost_count[chain_index]
        if sram == 5 and chain_index == 0 and word in (1, 2):
            if write:
                if word == 1 and half == 0:
                    steering.steer = data & STEER_MASK
                return 0
            if word == 1:
                return steering.steer if half == 0 else steering.freq & 0xFFFFFFFF
            return loop_word(steering.state, steering.source, steering.lock) if half == 0 else 0

        if sram in (5, 6):
            if chain_index or word:
                return 0
            if sram == 5:
                return (CHAIN_ID if half == 0 else self.taps) if not write else 0
            if half == 0:
                if write:
                    self.scratch = data & 0xFFFFFFFF
                    return 0
                return self.scratch
            return 0

        if sram < chain.nw:
            if chain.enable:
                status[1] = 1
                return 0
            tap = chain.nw * (word & 3) + sram
            entry = chain.weights[word >> 2][tap]
            if write:
                entry[half] = to_signed(data, 32)
                return 0
            return entry[half] & 0xFFFFFFFF

        if sram != 7:
            return 0
        if word == 0 and half == 0:
            if write:
                enable = data & 1
                clear = (data >> 2) & 1
                if clear and enable:
                    status[1] = 1
                    return 0
                chain.enable = enable
                chain.adapt = (data >> 1) & 1
                chain.mu = (data >> 4) & 15
                if clear:
                    chain.clear()
                return 0
            return chain.enable | (chain.adapt << 1) | (chain.mu << 4)
        if word == 0 and half == 1:
            if write:
                value = data & 0x3FF
                if chain.enable or not DELAY_MIN <= value <= DELAY_MAX:
                    status[1] = 1
                else:
                    chain.delay = value
                return 0
            return chain.delay
        if word == 1 and half == 0:
            if write:
                if data & 1:
                    status[0] = 0
                if data & 2:
                    status[1] = 0
                return 0
            return status[0] | (status[1] << 1)
        if word == 1 and half == 1:
            if write:
                self.slips[chain_index] = 0
                return 0
            return self.slips[chain_index]
        if word == 2 and half == 0:
            return 0 if write else self.drops[chain_index]
        return 0
