# ----------------------------------------------------------------------------
# serow_model.py      Serow-MXU engine reference model
# ----------------------------------------------------------------------------

COLUMNS = 4
MANTISSAS = 16
HALF_ROWS = 8
BLOCK_BITS = 136
RING_BITS = 285
QUEUE_DEPTH = 4
CREDIT_MAX = 15

PASS_BLOCKS_RANGE = (4, 64)
LFSR_TAPS = 0xB400

STATUS_NAMES = (
    "lone_valid",
    "hdr_missing",
    "hdr_overrun",
    "pass_short",
    "no_pass",
    "exp_above",
    "cfg_range",
    "out_drop",
    "credit_overflow",
    "out_range",
    "sweep_short",
    "update_lost",
)
STATUS_BIT = {name: bit for bit, name in enumerate(STATUS_NAMES)}
COMPUTE_STATUS_MASK = (1 << 11) - 1
STATUS_FIELD_MASK = (1 << 12) - 1


# ----------------------------------------------------------------------------
# Bit helpers
# ----------------------------------------------------------------------------

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap32(value):
    return to_signed(value, 32)


def pack_block(mantissas, exponent):
    assert len(mantissas) == MANTISSAS
    assert 0 <= exponent <= 255
    word = exponent << 128
    for i, m in enumerate(mantissas):
        assert -128 <= m <= 127
        word |= (m & 0xFF) << (8 * i)
    return word


def unpack_block(word):
    mantissas = [to_signed(word >> (8 * i), 8) for i in range(MANTISSAS)]
    return mantissas, (word >> 128) & 0xFF


def pack_blocks(blocks):
    word = 0
    for index, block in enumerate(blocks):
        word |= block << (BLOCK_BITS * index)
    return word


def unpack_blocks(word, count):
    mask = (1 << BLOCK_BITS) - 1
    return [(word >> (BLOCK_BITS * index)) & mask for index in range(count)]


def status_word(names):
    word = 0
    for name in names:
        word |= 1 << STATUS_BIT[name]
    return word


def status_names(word):
    return [name for bit, name in enumerate(STATUS_NAMES) if word >> bit & 1]


# ----------------------------------------------------------------------------
# Tile arithmetic
# ----------------------------------------------------------------------------

def dot(act_mantissas, wgt_mantissas):
    return sum(a * w for a, w in zip(act_mantissas, wgt_mantissas))


def shift_distance(header_act, header_wgt, exp_act, exp_wgt):
    above = exp_act > header_act or exp_wgt > header_wgt
    distance = max(0, header_act - exp_act) + max(0, header_wgt - exp_wgt)
    return min(31, distance), above


def beat_term(product, distance):
    # Python's >> on a negative int floors, as the arithmetic shift does.
    return wrap32(product << 6) >> distance


# ----------------------------------------------------------------------------
# Requantizer
# ----------------------------------------------------------------------------

def lfsr_step(state):
    return (state >> 1) ^ (LFSR_TAPS if state & 1 else 0)


def round_shift(value, shift, round_mode, random):
    quotient = value >> shift
    dropped = value & ((1 << shift) - 1)
    if shift == 0:
        up = 0
    elif round_mode == 0:
        half = 1 << (shift - 1)
        up = int(dropped > half or (dropped == half and quotient & 1 == 1))
    else:
        if shift >= 16:
            top = dropped >> (shift - 16)
        else:
            top = dropped << (16 - shift)
        up = int(top + random >= 1 << 16)
    return max(-127, min(127, quotient + up))


def requantize(values, scale_upper, scale_lower, round_mode, randoms):
    """Return (output block word, out_range) for one 16-row column."""
    assert len(values) == MANTISSAS and len(randoms) == MANTISSAS
    scale = max(scale_upper, scale_lower)
    deltas = []
    for k in range(MANTISSAS):
        own = scale_upper if k < HALF_ROWS else scale_lower
        deltas.append(min(48, scale - own))

    largest = max(abs(v >> delta) for v, delta in zip(values, deltas))
    shift = max(0, largest.bit_length() - 7)
    exponent = scale + shift - 133

    out_range = False
    saturate_high = False
    if exponent > 254:
        out_range = True
        saturate_high = True
        exponent_out = 254
        total_shift = shift
    elif exponent < 0:
        out_range = True
        exponent_out = 0
        total_shift = shift - exponent
    else:
        exponent_out = exponent
        total_shift = shift

    # A shift of 48 leaves q and the top 16 dropped bits at their sign
    # values, as every longer shift does, so 48 stands for all of them.
    mantissas = []
    for k in range(MANTISSAS):
        t = min(48, deltas[k] + total_shift)
        m = round_shift(values[k], t, round_mode, randoms[k])
        if saturate_high:
            m = 127 if m > 0 else (-127 if m < 0 else 0)
        mantissas.append(m)
    return pack_block(mantissas, exponent_out), out_range


# ----------------------------------------------------------------------------
# Configuration and ring
# ----------------------------------------------------------------------------

def reset_seed(lane):
    return 0xACE1 ^ (0x0101 * lane)


def sweep_groups_range(columns):
    return (1, 256 // columns)


class Config:
    def __init__(self, columns=COLUMNS):
        self.columns = columns
        self.pass_blocks = 4
        self.sweep_groups = 1
        self.round_mode = 0
        self.seeds = [reset_seed(k) for k in range(MANTISSAS)]


def chain_pack(pass_blocks, sweep_groups, round_mode, seeds, status=0):
    assert 0 <= pass_blocks < 1 << 7 and 0 <= sweep_groups < 1 << 9
    chain = pass_blocks | sweep_groups << 7 | (round_mode & 1) << 16
    for k, seed in enumerate(seeds):
        chain |= (seed & 0xFFFF) << (16 * k + 17)
    chain |= (status & STATUS_FIELD_MASK) << 273
    return chain


def chain_unpack(chain):
    return {
        "pass_blocks": chain & 0x7F,
        "sweep_groups": chain >> 7 & 0x1FF,
        "round_mode": chain >> 16 & 1,
        "seeds": [chain >> (16 * k + 17) & 0xFFFF for k in range(MANTISSAS)],
        "status": chain >> 273 & STATUS_FIELD_MASK,
    }


CONFIG_FIELDS_MASK = (1 << 273) - 1


class Ring:
    """Ring-domain chain, shadow and update_lost, one ring_clk edge at a time."""

    def __init__(self):
        self.chain = 0
        self.shadow = None
        self.update_lost = False

    def reset(self):
        self.chain = 0
        self.update_lost = False

    def edge(self, ring_in=0, shift=0, capture=0, update=0, busy=False, status=0):
        """Return the shadow value when an update is accepted, else None."""
        old_chain = self.chain
        old_shadow = self.shadow
        accepted = None

        if update:
            if busy:
                self.update_lost = True
            else:
                self.shadow = old_chain
                accepted = old_chain
                if old_chain >> STATUS_BIT["update_lost"] + 273 & 1:
                    self.update_lost = False

        if capture:
            shadow_fields = (old_shadow or 0) & CONFIG_FIELDS_MASK
            full_status = (status & COMPUTE_STATUS_MASK) | (int(self.update_lost) << STATUS_BIT["update_lost"])
            self.chain = shadow_fields | full_status << 273
        elif shift:
            self.chain = (old_chain >> 1) | (ring_in & 1) << (RING_BITS - 1)
        return accepted

    @property
    def ring_out(self):
        return self.chain & 1


# ----------------------------------------------------------------------------
# Credits
# ----------------------------------------------------------------------------

class Credits:
    def __init__(self):
        self.count = 0

    def reset(self):
        self.count = 0

    def cycle(self, credit, send, active=True):
        """One clk cycle; return True when the credit overflows."""
        if send:
            assert self.count >= 1, "send without a credit"
        if not active:
            assert not send
            return False
        total = self.count - int(bool(send)) + int(bool(credit))
        if total > CREDIT_MAX:
            self.count = total - 1
            return True
        self.count = total
        return False


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

class Pass:
    def __init__(self, index, sweep, groups, blocks, round_mode, header_act, header_wgt):
        self.index = index
        self.sweep = sweep
        self.upper = index < groups
        self.group = index if self.upper else index - groups
        self.blocks = blocks
        self.round_mode = round_mode
        self.scale = header_act + header_wgt
        self.header_act = header_act
        self.header_wgt = header_wgt
        self.beats = 0


class Output:
    def __init__(self, word, column, sweep, defined, out_range):
        self.word = word
        self.column = column
        self.sweep = sweep
        self.defined = defined
        self.out_range = out_range


class Engine:
    """Compute domain of serow_mxu at the level of port cycles and output order.

    step() is one clk cycle with the engine out of reset (out_active high).
    Output blocks are listed in order, as if the output queue never fills.
    """

    def __init__(self, columns=COLUMNS):
        self.columns = columns
        self.sram = {}
        self.scale_store = {}
        self.sweep = -1
        self.accumulators = [[0] * columns for _ in range(HALF_ROWS)]
        self.outputs = []
        self.reset()

    def reset(self):
        self.live = Config(self.columns)
        self.lfsr = list(self.live.seeds)
        self.status = 0
        self.set_this_cycle = 0
        self.open_pass = None
        self.pending_act = None
        self.pending_sweep = 0
        self.pending_wgt = None
        self.next_index = 0
        self.groups = 1
        self.blocks = 4
        self.round_mode = 0
        self.cycle = 0
        self.last_load = None
        self.outputs.append("reset")

    def flag(self, name):
        bit = 1 << STATUS_BIT[name]
        self.status |= bit
        self.set_this_cycle |= bit

    # configuration copy, at the end of the current cycle
    def copy(self, shadow):
        if self.last_load is not None and self.cycle - self.last_load < self.columns:
            raise ValueError("a copy during a drain is not modelled")
        fields = chain_unpack(shadow)
        low, high = PASS_BLOCKS_RANGE
        blocks = min(high, max(low, fields["pass_blocks"]))
        low_groups, high_groups = sweep_groups_range(self.columns)
        groups = min(high_groups, max(low_groups, fields["sweep_groups"]))

        clear = fields["status"] & COMPUTE_STATUS_MASK & ~self.set_this_cycle
        self.status &= ~clear

        if blocks != fields["pass_blocks"] or groups != fields["sweep_groups"]:
            self.flag("cfg_range")
        self.live.pass_blocks = blocks
        self.live.sweep_groups = groups
        self.live.round_mode = fields["round_mode"]
        self.live.seeds = [seed or 1 for seed in fields["seeds"]]
        self.lfsr = list(self.live.seeds)

    # one clk cycle
    def step(self, act_valid=0, act_data=0, act_header=None, act_sweep=0,
             wgt_valid=0, wgt_data=0, wgt_header=None):
        self.set_this_cycle = 0
        consumed = False

        if act_valid and wgt_valid:
            consumed = self.beat(act_data, wgt_data)
        elif act_valid or wgt_valid:
            self.flag("lone_valid")

        if act_header is not None:
            if self.pending_act is not None and not consumed:
                self.flag("hdr_overrun")
            self.pending_act = act_header
            self.pending_sweep = act_sweep
        if wgt_header is not None:
            if self.pending_wgt is not None and not consumed:
                self.flag("hdr_overrun")
            self.pending_wgt = wgt_header
        self.cycle += 1

    def beat(self, act_data, wgt_data):
        both = self.pending_act is not None and self.pending_wgt is not None
        one = (self.pending_act is None) != (self.pending_wgt is None)

        if not both and self.open_pass is None:
            self.flag("hdr_missing" if one else "no_pass")
            return False

        act_blocks = [unpack_block(w) for w in unpack_blocks(act_data, HALF_ROWS)]
        wgt_blocks = [unpack_block(w) for w in unpack_blocks(wgt_data, self.columns)]

        first = False
        if both:
            # The short pass's sums are dropped, because its result load
            # could overlap the drain of the pass that follows.
            if self.open_pass is not None:
                self.flag("pass_short")
            self.open(self.pending_act, self.pending_wgt, self.pending_sweep)
            self.pending_act = None
            self.pending_wgt = None
            first = True

        current = self.open_pass
        for row in range(HALF_ROWS):
            act_mantissas, exp_act = act_blocks[row]
            for column in range(self.columns):
                wgt_mantissas, exp_wgt = wgt_blocks[column]
                distance, above = shift_distance(current.header_act, current.header_wgt,
                                                 exp_act, exp_wgt)
                if above:
                    self.flag("exp_above")
                term = beat_term(dot(act_mantissas, wgt_mantissas), distance)
                if first:
                    self.accumulators[row][column] = term
                else:
                    self.accumulators[row][column] = wrap32(self.accumulators[row][column] + term)

        current.beats += 1
        if current.beats == current.blocks:
            self.result_load(current, self.snapshot())
            self.open_pass = None
        return both

    def open(self, header_act, header_wgt, sweep_start):
        index = self.next_index
        if sweep_start and index != 0:
            self.flag("sweep_short")
            index = 0
        if index == 0:
            self.sweep += 1
            self.groups = self.live.sweep_groups
            self.blocks = self.live.pass_blocks
            self.round_mode = self.live.round_mode
        self.open_pass = Pass(index, self.sweep, self.groups, self.blocks, self.round_mode,
                              header_act, header_wgt)
        self.next_index = (index + 1) % (2 * self.groups)

    def snapshot(self):
        return [list(row) for row in self.accumulators]

    # drain
    def result_load(self, finished, results):
        self.last_load = self.cycle
        self.drain(finished, results)

    def drain(self, finished, results):
        for j in range(self.columns):
            address = self.columns * finished.group + j
            column = [results[row][j] for row in range(HALF_ROWS)]
            if finished.upper:
                self.sram[address] = (finished.sweep, column)
                if j == 0:
                    self.scale_store[finished.group] = (finished.sweep, finished.scale)
                continue

            stored_sweep, upper = self.sram.get(address, (None, [0] * HALF_ROWS))
            scale_sweep, scale_upper = self.scale_store.get(finished.group, (None, 0))
            defined = stored_sweep == finished.sweep and scale_sweep == finished.sweep
            word, out_range = requantize(upper + column, scale_upper, finished.scale,
                                         finished.round_mode, self.lfsr)
            self.lfsr = [lfsr_step(x) for x in self.lfsr]
            if out_range:
                self.flag("out_range")
            self.outputs.append(Output(word, address, finished.sweep, defined, out_range))

    def output_words(self):
        return [o.word for o in self.outputs if isinstance(o, Output)]
