# ============================================================================
# gpe_model.py : bit-exact reference model of the grand-product engine
# ============================================================================

from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Field and batch geometry
# ----------------------------------------------------------------------------

P            = 0x78000001
WORD_MASK    = 0xFFFFFFFF
TILES        = 8
SEGMENTS     = 8
SEGMENT_ROWS = 32
TILE_ROWS    = SEGMENTS * SEGMENT_ROWS
BATCH_ROWS   = TILES * TILE_ROWS
BATCH_BEATS  = TILE_ROWS

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

ADDR_SEED         = 0x00
ADDR_JOB_BATCHES  = 0x04
ADDR_STATUS       = 0x08
ADDR_BATCHES_DONE = 0x0C
ADDR_CARRY_NUM    = 0x10
ADDR_CARRY_DEN    = 0x14

STATUS_ZERO_DEN       = 1 << 0
STATUS_NONCANON       = 1 << 1
STATUS_FRAMING        = 1 << 2
STATUS_BUSY           = 1 << 3
STATUS_CONFIG_PENDING = 1 << 4
STATUS_STICKY         = STATUS_ZERO_DEN | STATUS_NONCANON | STATUS_FRAMING

SEED_RESET        = 1
JOB_BATCHES_RESET = 0

# ----------------------------------------------------------------------------
# Field arithmetic
# ----------------------------------------------------------------------------


def reduce_word(word):
    if not 0 <= word <= WORD_MASK:
        raise ValueError(f"input word {word:#x} is wider than 32 bits")
    return word % P, word >= P


def modmul(a, b):
    return a * b % P


# Inversion chain for the exponent p - 2 = 0x77FFFFFF, one multiplier
# operation per entry: (destination, operand a, operand b), a squaring when
# a == b. Register "x" holds the operand, "out" the inverse. The exponents
# held are x: 1, s8: 0x100, a: 0x101, b: 0x10000, c: 0x10101, d: 0x80808,
# f: 0x1010100, g: 0x1010101, h: 0x1090909, i: 0x2020202, j: 0x30B0B0B,
# k: 0x4040404, l: 0x70F0F0F, m: 0x70F0F0F0, out: 0x77FFFFFF.
INVERSE_CHAIN = (
    [("s8", "x", "x")] + [("s8", "s8", "s8")] * 7
    + [("a", "s8", "x")]
    + [("b", "s8", "s8")] + [("b", "b", "b")] * 7
    + [("c", "b", "a")]
    + [("d", "c", "c")] + [("d", "d", "d")] * 2
    + [("f", "d", "d")] + [("f", "f", "f")] * 4
    + [("g", "f", "x")]
    + [("h", "g", "d")]
    + [("i", "g", "g")]
    + [("j", "i", "h")]
    + [("k", "i", "i")]
    + [("l", "k", "j")]
    + [("m", "l", "l")] + [("m", "m", "m")] * 3
    + [("out", "m", "l")]
)


def run_chain(chain, start, multiply):
    registers = {"x": start}
    for destination, operand_a, operand_b in chain:
        registers[destination] = multiply(registers[operand_a], registers[operand_b])
    return registers["out"]


def chain_exponent(chain):
    return run_chain(chain, 1, lambda a, b: a + b)


def modinv(x):
    # Fermat inverse, so 0 maps to 0 as in the tile
    return run_chain(INVERSE_CHAIN, x % P, modmul)


# ----------------------------------------------------------------------------
# Stream orders
# ----------------------------------------------------------------------------


def input_tile_row(beat):
    return SEGMENT_ROWS * (beat % SEGMENTS) + beat // SEGMENTS


def output_tile_row(beat):
    return SEGMENT_ROWS * (beat % SEGMENTS) + SEGMENT_ROWS - 1 - beat // SEGMENTS


def pack_input_beat(pairs):
    if len(pairs) != TILES:
        raise ValueError("an input beat holds exactly 8 (n, d) pairs")
    data = 0
    for tile, (numerator, denominator) in enumerate(pairs):
        for word in (numerator, denominator):
            if not 0 <= word <= WORD_MASK:
                raise ValueError(f"input word {word:#x} is wider than 32 bits")
        data |= numerator << (64 * tile)
        data |= denominator << (64 * tile + 32)
    return data


def unpack_input_beat(data):
    if not 0 <= data < 1 << 512:
        raise ValueError("an input beat is 512 bits")
    return [((data >> (64 * tile)) & WORD_MASK, (data >> (64 * tile + 32)) & WORD_MASK)
            for tile in range(TILES)]


def pack_output_beat(results):
    data = 0
    for tile, result in enumerate(results):
        data |= result << (32 * tile)
    return data


def unpack_output_beat(data):
    return [(data >> (32 * tile)) & WORD_MASK for tile in range(TILES)]


# ----------------------------------------------------------------------------
# One batch
# ----------------------------------------------------------------------------


def batch_results(rows, carry):
    """Results of one batch. rows holds 2048 canonical (n, d) pairs in batch
    row order and carry is (C_N, C_D). Returns the results in batch row
    order and the carry for the next batch."""
    carry_num, carry_den = carry
    results = [0] * BATCH_ROWS

    # Numerator prefixes and the running denominator prefix
    prefix_num = [0] * BATCH_ROWS
    running_num = carry_num
    running_den = carry_den
    for tile in range(TILES):
        base = tile * TILE_ROWS
        for row in range(base, base + TILE_ROWS):
            numerator, denominator = rows[row]
            prefix_num[row] = running_num
            running_num = modmul(running_num, numerator)
            running_den = modmul(running_den, denominator)

        # One inversion of G per tile, then the backward pass
        inverse = modinv(running_den)
        for row in range(base + TILE_ROWS - 1, base - 1, -1):
            inverse = modmul(inverse, rows[row][1])
            results[row] = modmul(prefix_num[row], inverse)

    return results, (running_num, running_den)


# ----------------------------------------------------------------------------
# Engine at the stream and register level
# ----------------------------------------------------------------------------


@dataclass
class BatchReport:
    job:          int
    batches_done: int
    carry_num:    int
    carry_den:    int
    status:       int
    beats:        list = field(repr=False)


class GpeModel:
    """Untimed model of one engine. Configuration transfers are taken as
    complete at once, so CONFIG_PENDING reads 0, and a batch's outputs and
    register update appear when its 256th input beat is pushed."""

    def __init__(self, seed=SEED_RESET, job_batches=JOB_BATCHES_RESET):
        self.jobs = 0
        self.reports = []
        self.fabric_reset()
        self.core_reset()
        self.write(ADDR_SEED, seed)
        self.write(ADDR_JOB_BATCHES, job_batches)

    # Resets

    def fabric_reset(self):
        self.seed = SEED_RESET
        self.job_batches = JOB_BATCHES_RESET
        self.flags = 0
        self.batches_done = 0
        self.carry_num = 0
        self.carry_den = 0
        self.carry_den_shadow = 0

    def core_reset(self):
        self.job_active = False
        self.job_seed = 0
        self.job_limit = 0
        self.job_count = 0
        self.carry = (0, 0)
        self.rows = [None] * BATCH_ROWS
        self.beat = 0

    # Register access

    def write(self, address, value):
        value &= WORD_MASK
        if address == ADDR_SEED:
            self.seed = value
        elif address == ADDR_JOB_BATCHES:
            self.job_batches = value
        elif address == ADDR_STATUS:
            self.flags &= ~(value & STATUS_STICKY)

    def read(self, address):
        if address == ADDR_SEED:
            return self.seed
        if address == ADDR_JOB_BATCHES:
            return self.job_batches
        if address == ADDR_STATUS:
            return self.status()
        if address == ADDR_BATCHES_DONE:
            return self.batches_done
        if address == ADDR_CARRY_NUM:
            self.carry_den_shadow = self.carry_den
            return self.carry_num
        if address == ADDR_CARRY_DEN:
            return self.carry_den_shadow
        return 0

    def status(self):
        busy = STATUS_BUSY if self.beat else 0
        return self.flags | busy

    # Input stream

    def push(self, beat, tlast=None):
        """Accept one input beat, a 512-bit int or a list of 8 (n, d) pairs.
        tlast None means the correct framing bit. Returns the 256 output
        beats (data, tlast) when the beat completes a batch, else []."""
        pairs = unpack_input_beat(beat) if isinstance(beat, int) else list(beat)
        if len(pairs) != TILES:
            raise ValueError("an input beat holds exactly 8 (n, d) pairs")
        last_beat = self.beat == BATCH_BEATS - 1
        if tlast is None:
            tlast = last_beat

        # Job start
        if not self.job_active:
            self.job_active = True
            self.job_seed = self.seed % P
            self.job_limit = self.job_batches
            self.job_count = 0
            self.carry = (self.job_seed, 1)
            self.jobs += 1

        # Reduction, flags and load
        if bool(tlast) != last_beat:
            self.flags |= STATUS_FRAMING
        tile_row = input_tile_row(self.beat)
        for tile, (numerator, denominator) in enumerate(pairs):
            numerator, numerator_high = reduce_word(numerator)
            denominator, denominator_high = reduce_word(denominator)
            if numerator_high or denominator_high:
                self.flags |= STATUS_NONCANON
            if denominator == 0:
                self.flags |= STATUS_ZERO_DEN
            self.rows[tile * TILE_ROWS + tile_row] = (numerator, denominator)
        self.beat += 1
        if self.beat < BATCH_BEATS:
            return []

        # Batch complete
        results, self.carry = batch_results(self.rows, self.carry)
        self.beat = 0
        self.job_count += 1
        beats = []
        for beat_index in range(BATCH_BEATS):
            tile_row = output_tile_row(beat_index)
            data = pack_output_beat([results[tile * TILE_ROWS + tile_row] for tile in range(TILES)])
            beats.append((data, int(beat_index == BATCH_BEATS - 1)))

        # Register report
        self.batches_done = self.job_count & WORD_MASK
        self.carry_num, self.carry_den = self.carry
        self.reports.append(BatchReport(self.jobs, self.batches_done, self.carry_num,
                                        self.carry_den, self.flags, beats))
        if self.job_limit and self.job_count == self.job_limit:
            self.job_active = False
        return beats

    def run(self, beats, tlasts=None):
        outputs = []
        for index, beat in enumerate(beats):
            outputs += self.push(beat, None if tlasts is None else tlasts[index])
        return outputs
