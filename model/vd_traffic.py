"""Input schedules and transmitted data for the model's checks and the test cases."""

import vd_model as vd


class Schedule:
    """A cycle stream at the input pins, with data beats left empty until transmit()."""

    def __init__(self):
        self.cycles = []

    @property
    def now(self):
        return len(self.cycles)

    def reset(self, count=10, beats=False):
        if not beats:
            self.cycles.extend([vd.reset_cycle()] * count)
            return

        # beats offered during reset, which must be ignored
        for number in range(count):
            if number % 3 == 2:
                self.cycles.append(vd.Cycle(0, 1, 1, vd.config_word(vd.OP_ALPHA, alpha=(63, 63, 63, 63))))
            else:
                self.cycles.append(vd.Cycle(0, 1, 0, None))

    def idle(self, count=1):
        self.cycles.extend([vd.idle_cycle()] * count)

    def data(self, count=1):
        self.cycles.extend([vd.Cycle(1, 1, 0, None)] * count)

    def config(self, op, **fields):
        self.cycles.append(vd.config_cycle(op, **fields))

    def alpha(self, alpha):
        self.config(vd.OP_ALPHA, alpha=alpha)

    def clip(self, clip):
        self.config(vd.OP_CLIP, clip=clip)

    def flush(self):
        self.config(vd.OP_FLUSH)

    def table_write(self, address, entry):
        self.config(vd.OP_TABLE, address=address, entry=entry)

    def load_table(self, table):
        # Highest address first: entry 255 is not zero, so a design that drops
        # the first beat after reset fails from a zero start too.
        for address in reversed(range(len(table))):
            self.table_write(address, table[address])

    def idle_until(self, cycle):
        self.idle(max(0, cycle - self.now))


def placeholders(cycles):
    """The cycles with every empty data beat set to zero samples."""
    return [vd.Cycle(c.rst_n, c.valid, c.cfg, 0 if c.data is None else c.data) for c in cycles]


def transmit(cycles, rng, channel_alpha, sigma=0.0, mask=None, chosen=None):
    """Fill the empty data beats with encoded symbols through the channel.

    channel_alpha(cycle) and sigma (a number or a function of the cycle) give
    the channel of every beat. mask(cycle), if given, is ANDed into the
    information bits of the beat's symbols, to keep some points out of a
    stretch of traffic. chosen, if given, maps the cycle of a stream's first
    beat to a function (encoder state, symbols) -> information bits, which
    then replace the random ones of that stream. The channel memory starts at
    level 0 with every stream, as the detector assumes, and the encoder runs
    on across streams. Returns the filled cycles and the information bits of
    every stream, keyed by (segment, stream).
    """
    placeholder = placeholders(cycles)
    lay = vd.layout(placeholder)
    filled = list(placeholder)
    information = {}
    state = 0
    for stream in lay.streams:
        symbols = vd.SYMBOLS_PER_BEAT * len(stream.beats)
        if chosen is not None and stream.beats[0] in chosen:
            qs = list(chosen[stream.beats[0]](state, symbols))
        else:
            qs = [rng.bits(7) for _ in range(symbols)]
            if mask is not None:
                qs = [q & mask(stream.beats[n // vd.SYMBOLS_PER_BEAT]) for n, q in enumerate(qs)]
        points, state = vd.encode(qs, state)
        previous = (0, 0, 0, 0)
        for number, cycle in enumerate(stream.beats):
            noise = sigma(cycle) if callable(sigma) else sigma
            levels = [vd.point_levels(s, i) for s, i in points[3 * number:3 * number + 3]]
            samples = vd.channel(levels, channel_alpha(cycle), noise, rng, previous)
            previous = levels[-1]
            filled[cycle] = vd.data_word(samples)
        information[stream.segment, stream.index] = qs

    # beats taken in reset carry noise, to show that they are ignored
    for cycle, original in enumerate(cycles):
        if original.data is None and not original.rst_n:
            filled[cycle] = vd.Cycle(0, 1, 0, rng.bits(64) | (rng.bits(32) << 64))
    return filled, information


def piecewise(changes):
    """A channel parameter that takes each value from its cycle on: [(cycle, value), ...]."""
    def value_at(cycle):
        current = changes[0][1]
        for start, value in changes:
            if cycle >= start:
                current = value
        return current
    return value_at


def beat_decisions(beats):
    labels = []
    for beat in beats:
        labels.extend([beat & 0x7F, (beat >> 7) & 0x7F, (beat >> 14) & 0x7F])
    return labels
