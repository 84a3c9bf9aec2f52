import heapq
import math

# FRAME
SUBFRAME_SAMPLES = 30720
SUBFRAME_COUNT = 40
SYMBOL_LENGTHS = tuple(2208 if symbol in (0, 7) else 2192 for symbol in range(14))
SYMBOL_STARTS = tuple(sum(SYMBOL_LENGTHS[:symbol]) for symbol in range(14))
PREFIXES = tuple(length - 2048 for length in SYMBOL_LENGTHS)
WINDOW_SAMPLES = 2048
CANCEL_TAIL = 255
HORIZON = 4800
CORRELATION_OFFSET = 2304
LAGS = 10

SYMBOL_AT = []
OFFSET_AT = []
for _symbol, _length in enumerate(SYMBOL_LENGTHS):
    SYMBOL_AT.extend([_symbol] * _length)
    OFFSET_AT.extend(range(_length))

# LANES
BLOCK_SAMPLES = 16
BLOCK_SLOTS = 65
SUBFRAME_BLOCKS = SUBFRAME_SAMPLES // BLOCK_SAMPLES
SYMBOL_NS = 1000.0 / 124.8
DATA, IDLE, MARKER = 0, 1, 2
DESKEW_DEPTH = 32
PREAMBLE_SLOTS = 16

# The marker writes of all lanes within one FIFO depth of symbols are one marker
MARKER_WINDOW_SLOTS = DESKEW_DEPTH

# A lane is taken as up again this many symbols after its reset ends. It covers the two-flop
# release, a comma at most one block away and the elastic buffer filling to four.
LOCK_SLOTS = 200

# BUFFER STATES
EMPTY, LOADING, FULL, IN_USE = 0, 1, 2, 3

# REGISTERS
REG_ID = 0x0000
REG_CONFIG = 0x0001
REG_SUBFRAME = 0x0002
REG_LOOP_GAIN = 0x0003
REG_ECC_INJECT = 0x0004
REG_STATUS = 0x0008
REG_SAMPLE_CYCLES = 0x0009
REG_UPDATE_CYCLES = 0x000A
REG_DESKEW_ERRORS = 0x000B
REG_ECC_CORRECTED = 0x000C
REG_ECC_UNCORRECTABLE = 0x000D
REG_LOAD_DISCARDS = 0x000E
REG_LANE_ERRORS = 0x0010
REG_STREAM = 0x0020
REG_TAP = 0x1000

STREAM_CONTROL = 0x0
CELL_TIMING = 0x1
NORMAL_MASK = 0x2
MBSFN_MASK = 0x3
PATTERN_LOW = 0x4
PATTERN_HIGH = 0x5
TIMING = 0x6
FREQUENCY = 0x7
INTEGRATOR = 0x8
UPDATES = 0x9
SKIPPED_SYMBOLS = 0xA
CAPTURE_SKIPS = 0xB
BUFFER_STATE = 0xC

BLOCK_ID = 0x43525349
LOOP_GAIN_RESET = 0x07040227
COUNTER_LIMIT = 0xFFFF


def stream_register(stream, offset):
    return REG_STREAM + 16 * stream + offset


def tap_register(word, tap):
    return REG_TAP + 8 * word + tap


# ARITHMETIC
def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return -high - 1 if value < -high - 1 else high if value > high else value


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


SINE_TABLE = tuple(round_half_away(32767 * math.sin(2 * math.pi * index / 1024)) for index in range(257))


def sine(angle):
    quadrant, offset = angle >> 8, angle & 255
    if quadrant == 0:
        return SINE_TABLE[offset]
    if quadrant == 1:
        return SINE_TABLE[256 - offset]
    if quadrant == 2:
        return -SINE_TABLE[offset]
    return -SINE_TABLE[256 - offset]


def rotate(sample, phase):
    angle = (phase & 0xFFFFFFFF) >> 22
    sin_value = sine(angle)
    cos_value = sine((angle + 256) & 1023)
    in_phase, quadrature = sample
    return (saturate((in_phase * cos_value - quadrature * sin_value + 16384) >> 15, 16),
            saturate((in_phase * sin_value + quadrature * cos_value + 16384) >> 15, 16))


def pack_sample(sample):
    return ((sample[1] & 0xFFFF) << 16) | (sample[0] & 0xFFFF)


def unpack_sample(value):
    return signed(value, 16), signed(value >> 16, 16)


def pack_word(samples):
    word = 0
    for antenna, sample in enumerate(samples):
        word |= pack_sample(sample) << (32 * antenna)
    return word


def sample_slot(sample):
    """Slot of the first symbol of a sample on an undisturbed lane."""
    return BLOCK_SLOTS * (sample // BLOCK_SAMPLES) + 1 + 4 * (sample % BLOCK_SAMPLES)


# SECDED
DATA_POSITIONS = tuple(position for position in range(1, 39) if position & (position - 1))


def secded_encode(data):
    check = 0
    for bit, position in enumerate(DATA_POSITIONS):
        if (data >> bit) & 1:
            check ^= position
    parity = bin(data).count("1") + bin(check).count("1")
    return ((parity & 1) << 38) | (check << 32) | data


def secded_decode(word):
    """Returns the data as used, and 0, 1 or 2 for no, corrected or uncorrectable error."""
    data = word & 0xFFFFFFFF
    check = (word >> 32) & 0x3F
    syndrome = check
    for bit, position in enumerate(DATA_POSITIONS):
        if (data >> bit) & 1:
            syndrome ^= position
    odd = bin(word).count("1") & 1
    if syndrome == 0:
        return data, 1 if odd else 0
    if not odd:
        return data, 2
    if syndrome in DATA_POSITIONS:
        data ^= 1 << DATA_POSITIONS.index(syndrome)
    return data, 1


def stored_sample(sample, inject):
    """What a decoder hands on for a sample written with the given injected data bits."""
    data = pack_sample(sample)
    data, error = secded_decode(secded_encode(data) ^ inject)
    return unpack_sample(data), error


# 8B/10B
SIX_NEGATIVE = (0b100111, 0b011101, 0b101101, 0b110001, 0b110101, 0b101001, 0b011001, 0b111000,
                0b111001, 0b100101, 0b010101, 0b110100, 0b001101, 0b101100, 0b011100, 0b010111,
                0b011011, 0b100011, 0b010011, 0b110010, 0b001011, 0b101010, 0b011010, 0b111010,
                0b110011, 0b100110, 0b010110, 0b110110, 0b001110, 0b101110, 0b011110, 0b101011)
FOUR_NEGATIVE = (0b1011, 0b1001, 0b0101, 0b1100, 0b1101, 0b1010, 0b0110, 0b1110)
K28_SIX = 0b001111
K28_FOUR = {3: 0b1100, 5: 0b0101}

# 6b 111100 is in no table; with x.0 after it the symbol is balanced, by running disparity
INVALID_CODE = {-1: 0b1111000100, 1: 0b0000111011}


def disparity_after(code, width, disparity):
    ones = bin(code).count("1")
    rising, falling = (0b000111, 0b111000) if width == 6 else (0b0011, 0b1100)
    if 2 * ones > width or code == rising:
        return 1
    if 2 * ones < width or code == falling:
        return -1
    return disparity


def encode_symbol(kind, value, disparity):
    """10-bit code, bit 9 first on the line, and the running disparity after it."""
    low, high = value & 31, value >> 5
    control = kind != DATA
    six = K28_SIX if control else SIX_NEGATIVE[low]
    if disparity > 0 and (bin(six).count("1") != 3 or (low == 7 and not control)):
        six ^= 0b111111
    disparity = disparity_after(six, 6, disparity)
    if control:
        four = K28_FOUR[high]
    elif high == 7 and ((disparity < 0 and low in (17, 18, 20)) or (disparity > 0 and low in (11, 13, 14))):
        four = 0b0111
    else:
        four = FOUR_NEGATIVE[high]
    if disparity > 0 and (control or bin(four).count("1") != 2 or high in (3, 7)):
        four ^= 0b1111
    disparity = disparity_after(four, 4, disparity)
    return (six << 4) | four, disparity


SIX_VALID = set()
FOUR_VALID = set()
for _value in range(256):
    for _disparity in (-1, 1):
        _code, _ = encode_symbol(DATA, _value, _disparity)
        SIX_VALID.add(_code >> 4)
        FOUR_VALID.add(_code & 15)
for _high in (3, 5):
    for _disparity in (-1, 1):
        _code, _ = encode_symbol(IDLE if _high == 5 else MARKER, _high << 5 | 28, _disparity)
        SIX_VALID.add(_code >> 4)
        FOUR_VALID.add(_code & 15)


def disparity_misfit(code, width, disparity):
    ones = bin(code).count("1")
    rising, falling = (0b000111, 0b111000) if width == 6 else (0b0011, 0b1100)
    if disparity < 0:
        return 2 * ones < width or code == rising
    return 2 * ones > width or code == falling


def check_symbol(code, disparity):
    """Code error, disparity error and the running disparity after a received code."""
    six, four = code >> 4, code & 15
    code_error = six not in SIX_VALID or four not in FOUR_VALID
    disparity_error = disparity_misfit(six, 6, disparity)
    disparity = disparity_after(six, 6, disparity)
    disparity_error = disparity_error or disparity_misfit(four, 4, disparity)
    disparity = disparity_after(four, 4, disparity)
    return code_error, disparity_error, disparity


def lane_error_flags(symbols, start_disparity):
    """Code and disparity errors that a lane receiver raises, by slot, on one lane's symbols.

    A symbol with line_error 1 is a K28.5 sent with bit i flipped, so the transmitter keeps the
    disparity of the K28.5 that it meant to send. One with line_error 2 is an invalid code that
    keeps the disparity."""
    transmit = start_disparity
    receive = None
    flags = {}
    line = 0
    for slot, kind, value, _, line_error in symbols:
        if line_error == 2:
            code = INVALID_CODE[transmit]
        else:
            code, transmit = encode_symbol(IDLE if line_error else kind, value, transmit)
            if line_error:
                code ^= 0b0000010000

        # A comma off the symbol boundary would move the receiver's word boundary, so none may appear.
        line = ((line << 10) | code) & 0xFFFFF
        for offset in range(1, 10):
            if (line >> (13 - offset)) & 0x7F in (0b0011111, 0b1100000):
                raise ModelError("a comma appears %d bits into the symbol at slot %d" % (offset, slot))

        if receive is None:
            if code >> 3 not in (0b0011111, 0b1100000):
                continue
            receive = -1 if code >> 3 == 0b0011111 else 1
        code_error, disparity_error, receive = check_symbol(code, receive)
        if code_error or disparity_error:
            flags[slot] = (int(code_error), int(disparity_error))
    return flags


def marker_block(block, frame_start=None):
    """True for a block that the transmitter opens with K28.3. With frame_start (a sample on a block
    boundary), the subframe grid restarts there and the subframe before it is cut short."""
    if frame_start is not None and block >= frame_start // BLOCK_SAMPLES:
        block -= frame_start // BLOCK_SAMPLES
    return block % SUBFRAME_BLOCKS == 0


def lane_symbols(samples, lane, errors=(), frame_start=None):
    """Symbols of one lane as (slot, kind, byte, sample, line_error), from the preamble on.

    errors holds (kind, sample) pairs with the sample on a block boundary: kind 1 sends the
    K28.5 there as D28.5, kind 2 drops the first data symbol after it. A triple (3, first, last)
    sends every data symbol of samples first to last - 1 as an invalid code, which decodes as 0."""
    error_at = {error[1] // BLOCK_SAMPLES: error[0] for error in errors if error[0] != 3}
    invalid = [(error[1], error[2]) for error in errors if error[0] == 3]
    symbols = [(slot, IDLE, 0xBC, -1, 0) for slot in range(-PREAMBLE_SLOTS, 0)]
    blocks = (len(samples) + BLOCK_SAMPLES - 1) // BLOCK_SAMPLES
    for block in range(blocks):
        base = BLOCK_SLOTS * block
        first = BLOCK_SAMPLES * block
        kind = error_at.get(block, 0)
        if marker_block(block, frame_start):
            symbols.append((base, MARKER, 0x7C, first, 0))
        elif kind == 1:
            symbols.append((base, DATA, 0xBC, -2, 1))
        else:
            symbols.append((base, IDLE, 0xBC, first, 0))
        for position in range(64):
            sample = first + position // 4
            if sample >= len(samples):
                symbols.append((base + 1 + position, IDLE, 0xBC, -1, 0))
                continue
            if kind == 2 and position == 0:
                continue
            if any(first <= sample < last for first, last in invalid):
                symbols.append((base + 1 + position, DATA, 0, sample, 2))
                continue
            in_phase, quadrature = samples[sample][lane]
            value = (in_phase, in_phase >> 8, quadrature, quadrature >> 8)[position % 4] & 0xFF
            symbols.append((base + 1 + position, DATA, value, sample, 0))
    return symbols


# STREAM STATE
class Stream:
    def __init__(self):
        self.buffer = [(0, 0)] * WINDOW_SAMPLES
        self.buffer_errors = [0] * WINDOW_SAMPLES
        self.buffer_tag = None
        self.reset()

    def reset(self):
        self.enable = False
        self.cell_timing = 0
        self.normal_mask = 0
        self.mbsfn_mask = 0
        self.pattern = 0
        self.timing = 1
        self.pending_frequency = 0
        self.frequency = 0
        self.integrator = 0
        self.updates = 0
        self.skipped = 0
        self.capture_skips = 0
        self.state = EMPTY
        self.load = None
        self.sequence = 0
        self.phase = 0
        self.running = False
        self.time = 0
        self.subframe = 0
        self.cancel = None

    def mask(self, subframe):
        return self.mbsfn_mask if (self.pattern >> subframe) & 1 else self.normal_mask

    def is_reference(self, subframe, symbol):
        return (self.mask(subframe) >> symbol) & 1

    def is_eligible(self, subframe, symbol):
        if not self.is_reference(subframe, symbol):
            return False
        for step in (1, 2):
            later = symbol + step
            later_subframe = subframe
            if later >= 14:
                later -= 14
                later_subframe = (subframe + 1) % SUBFRAME_COUNT
            if self.is_reference(later_subframe, later):
                return False
        return True

    def windows_ahead(self, limit):
        """Offsets (1 to limit) from now of the eligible windows by the current timer."""
        offsets = []
        for ahead in (0, 1):
            subframe = (self.subframe + ahead) % SUBFRAME_COUNT
            for symbol in range(14):
                offset = SUBFRAME_SAMPLES * ahead + SYMBOL_STARTS[symbol] + PREFIXES[symbol] - self.time
                if 1 <= offset <= limit and self.is_eligible(subframe, symbol):
                    offsets.append(offset)
        return offsets


class Cancel:
    def __init__(self, symbol, start_word, phase, frequency, waveform, waveform_errors):
        self.length = SYMBOL_LENGTHS[symbol]
        self.prefix = PREFIXES[symbol]
        self.start_word = start_word
        self.phase = phase
        self.frequency = frequency
        self.waveform = waveform
        self.waveform_errors = waveform_errors
        self.position = 0
        self.captured = False
        self.rotated = [rotate(waveform[(position - self.prefix) % WINDOW_SAMPLES], phase + frequency * position)
                        for position in range(self.length)]


# CORE
class Core:
    def __init__(self, streams):
        self.stream_count = streams
        self.streams = [Stream() for _ in range(streams)]
        self.taps = [[None] * 8 for _ in range(64)]
        self.events = []
        self.cancel_log = []
        self.reset()

    def reset(self):
        for stream in self.streams:
            stream.reset()
        self.loop_gain = LOOP_GAIN_RESET
        self.ecc_inject = 0
        self.subframe = 0
        self.subframe_valid = False
        self.subframe_load = None
        self.marker_count = 0
        self.sample_index = 0
        self.deskew_errors = 0
        self.ecc_corrected = [0, 0]
        self.ecc_uncorrectable = [0, 0]
        self.load_discards = 0
        self.lane_errors = [[0, 0] for _ in range(4)]
        self.sequence_counter = 0
        self.idle_misses = 0
        self.engine = None
        self.overrun = False
        self.in_reset = False

        # sample_cycles and update_cycles are not modelled, only known to be 0 after a clear
        self.figures_cleared = {REG_SAMPLE_CYCLES, REG_UPDATE_CYCLES}

    def log(self, slot, word, tag, finish=None, owner=None):
        self.events.append((slot, slot if finish is None else finish, word, tag, owner))

    @staticmethod
    def bump(value, amount=1):
        return min(COUNTER_LIMIT, value + amount)

    # GAINS
    def gains(self):
        gain = self.loop_gain
        return gain & 63, (gain >> 8) & 15, (gain >> 16) & 31, (gain >> 24) & 31

    # WORD
    def process_word(self, samples, marker, word, slot):
        streams = self.streams
        started = set()

        # frame timer and subframe number
        if marker:
            self.sample_index = 0
            if self.subframe_load is not None:
                self.subframe = self.subframe_load
                self.subframe_load = None
                self.subframe_valid = True
            elif self.subframe_valid:
                self.subframe = (self.subframe + self.marker_count) % SUBFRAME_COUNT
            self.marker_count = 0
            self.log(slot, word, ("subframe",))
        else:
            self.sample_index += 1

        # a stream's subframe starts in each word whose index matches its cell timing
        for index, stream in enumerate(streams):
            if self.sample_index == stream.cell_timing:
                if self.subframe_valid:
                    started.add(index)
                else:
                    stream.running = False

        # stream timers
        for index, stream in enumerate(streams):
            if index in started:
                stream.running = True
                stream.time = 0
                stream.subframe = self.subframe
            elif stream.running:
                stream.time += 1
                if stream.time == SUBFRAME_SAMPLES:
                    stream.time = 0
                    stream.subframe = (stream.subframe + 1) % SUBFRAME_COUNT

        # reference symbols
        for index, stream in enumerate(streams):
            if not (stream.enable and stream.running):
                continue
            symbol = SYMBOL_AT[stream.time]
            if OFFSET_AT[stream.time] != 0 or not stream.is_reference(stream.subframe, symbol):
                continue
            stream.frequency = stream.pending_frequency
            self.log(slot, word, ("stream", index))
            if stream.state == FULL:
                stream.state = IN_USE
                stream.cancel = Cancel(symbol, word, stream.phase, stream.frequency, stream.buffer,
                                       stream.buffer_errors)
                self.cancel_log.append((index, word, stream.subframe, symbol, stream.buffer_tag))
            else:
                stream.skipped = self.bump(stream.skipped)
                if stream.state == LOADING:
                    stream.load["abandoned"] = True
                    stream.state = EMPTY
                    self.load_discards = self.bump(self.load_discards)
                    self.log(slot, word, ("load_discards",))

        # numerically controlled oscillators
        serving = [index for index, _ in self.engine["served"]] if self.engine is not None else []
        for index, stream in enumerate(streams):
            if stream.enable or index in serving:
                stream.phase = (stream.phase + stream.frequency) & 0xFFFFFFFF

        # cancellation and combiner
        totals = [[0, 0] for _ in range(4)]
        for index, stream in enumerate(streams):
            cancel = stream.cancel
            if cancel is None:
                continue
            self.figures_cleared.discard(REG_SAMPLE_CYCLES)
            position = cancel.position
            rotated = cancel.rotated
            length = cancel.length
            for antenna in range(4):
                taps = self.taps[4 * index + antenna]
                if None in taps:
                    raise ModelError("stream %d cancels with tap word %d never written" % (index, 4 * index + antenna))
                sum_i = 0
                sum_q = 0
                for delay, tap_q, tap_i in taps:
                    shifted = position - delay
                    if 0 <= shifted < length:
                        wave_i, wave_q = rotated[shifted]
                        sum_i += tap_i * wave_i - tap_q * wave_q
                        sum_q += tap_i * wave_q + tap_q * wave_i
                    if cancel.waveform_errors is not None:
                        self.count_cancel_read(cancel, shifted, 0 <= shifted < length)
                # a stream disabled during its cancel subtracts nothing
                if stream.enable:
                    totals[antenna][0] += saturate((signed(sum_i, 32) + 1024) >> 11, 16)
                    totals[antenna][1] += saturate((signed(sum_q, 32) + 1024) >> 11, 16)
        output = tuple((saturate(sample[0] - signed(total[0], 19), 16), saturate(sample[1] - signed(total[1], 19), 16))
                       for sample, total in zip(samples, totals))

        # engine release
        engine = self.engine
        released = engine is not None and word == engine["start"] + HORIZON
        if released:
            self.release_engine(slot, word)

        # capture choice
        windows = self.choose_capture(word, slot)
        if released and windows:
            raise ModelError("an eligible window starts in the word where the engine goes idle (%d)" % word)
        engine = self.engine

        # capture writes and correlation
        if engine is not None:
            offset = word - engine["start"]
            if offset < WINDOW_SAMPLES:
                inject = self.ecc_inject & 3
                for antenna in range(4):
                    stored, error = stored_sample(samples[antenna], inject) if inject else (samples[antenna], 0)
                    engine["samples"][antenna].append(stored)
                    engine["errors"][antenna].append(error)
            elif offset == CORRELATION_OFFSET:
                self.correlate(slot, word)

        # cancel progress
        for index, stream in enumerate(streams):
            cancel = stream.cancel
            if cancel is None:
                continue
            if cancel.position == 0:
                cancel.start_slot = slot
            cancel.position += 1
            if cancel.position == cancel.length + CANCEL_TAIL:
                stream.cancel = None
                if not cancel.captured:
                    stream.state = EMPTY
                self.log(slot, word, ("stream", index))
                self.log(cancel.start_slot, word, ("cancel", index), slot)

        return output, totals

    def count_cancel_read(self, cancel, shifted, inside):
        error = cancel.waveform_errors[(shifted - cancel.prefix) % WINDOW_SAMPLES]
        if error == 1:
            self.ecc_corrected[1] += 1
            self.ecc_corrected[0] += inside
        elif error == 2:
            self.ecc_uncorrectable[1] += 1
            self.ecc_uncorrectable[0] += inside

    # CAPTURE
    def choose_capture(self, word, slot):
        windows = []
        for index, stream in enumerate(self.streams):
            if not (stream.enable and stream.running):
                continue
            symbol = SYMBOL_AT[stream.time]
            if OFFSET_AT[stream.time] == PREFIXES[symbol] and stream.is_eligible(stream.subframe, symbol):
                windows.append(index)
        if not windows:
            return windows
        chosen = [index for index in windows
                  if self.streams[index].cancel is not None and self.streams[index].cancel.start_word
                  == word - PREFIXES[SYMBOL_AT[self.streams[index].time]]]
        captured = []
        if self.engine is None and len(chosen) < len(windows):
            self.idle_misses += len(windows) - len(chosen)
        if self.engine is None and chosen:
            ahead = [index for index, stream in enumerate(self.streams)
                     if index not in chosen and stream.enable and stream.running and stream.windows_ahead(HORIZON - 1)]
            oldest_chosen = min(self.streams[index].sequence for index in chosen)
            if not ahead or min(self.streams[index].sequence for index in ahead) >= oldest_chosen:
                captured = chosen
        for index in windows:
            self.log(slot, word, ("stream", index))
            if index not in captured:
                self.streams[index].capture_skips = self.bump(self.streams[index].capture_skips)
        if not captured:
            return windows
        self.sequence_counter += 1
        served = []
        for index in captured:
            stream = self.streams[index]
            stream.sequence = self.sequence_counter
            stream.cancel.captured = True
            served.append((index, stream.cancel))
        self.engine = {"start": word, "served": served, "samples": [[] for _ in range(4)],
                       "errors": [[] for _ in range(4)]}
        self.log(slot, word, ("status",))
        self.log(slot, word, ("ecc",), slot + WINDOW_SAMPLES * 4)
        self.log(slot, word, ("gain",), slot + HORIZON * BLOCK_SLOTS // BLOCK_SAMPLES)
        return windows

    def release_engine(self, slot, word):
        for index, _ in self.engine["served"]:
            stream = self.streams[index]
            if stream.state == IN_USE and stream.cancel is None:
                stream.state = EMPTY
            self.log(slot, word, ("stream", index))
        self.engine = None
        self.log(slot, word, ("status",))

    def correlate(self, slot, word):
        engine = self.engine
        finish = slot + (HORIZON - CORRELATION_OFFSET) * BLOCK_SLOTS // BLOCK_SAMPLES
        for index, _ in engine["served"]:
            self.log(slot, word, ("taps", index), finish)
            self.log(slot, word, ("stream", index), finish)
        correlation_shift, tap_shift, proportional_shift, integral_shift = self.gains()
        samples = engine["samples"]
        sample_errors = sum(error == 1 for errors in engine["errors"] for error in errors)
        sample_double = sum(error == 2 for errors in engine["errors"] for error in errors)
        self.ecc_corrected = [count + LAGS * sample_errors for count in self.ecc_corrected]
        self.ecc_uncorrectable = [count + LAGS * sample_double for count in self.ecc_uncorrectable]

        for index, cancel in sorted(engine["served"]):
            stream = self.streams[index]
            timing = stream.timing
            prefix = cancel.prefix
            low = prefix - 256
            rotated = [rotate(cancel.waveform[(position - prefix) % WINDOW_SAMPLES],
                              cancel.phase + cancel.frequency * position)
                       for position in range(low, prefix + WINDOW_SAMPLES + 2)]
            estimates = {}
            for antenna in range(4):
                delays = [tap[0] for tap in self.taps[4 * index + antenna]]
                lags = [timing - 1, timing + 1] + delays
                received = samples[antenna]
                for lag_index, lag in enumerate(lags):
                    base = prefix - lag - low
                    sum_i = 0
                    sum_q = 0
                    for position in range(WINDOW_SAMPLES):
                        sample_i, sample_q = received[position]
                        wave_i, wave_q = rotated[base + position]
                        sum_i += sample_i * wave_i + sample_q * wave_q
                        sum_q += sample_q * wave_i - sample_i * wave_q
                    if cancel.waveform_errors is not None:
                        for position in range(WINDOW_SAMPLES):
                            error = cancel.waveform_errors[(position - lag) % WINDOW_SAMPLES]
                            if error == 1:
                                self.ecc_corrected = [count + 1 for count in self.ecc_corrected]
                            elif error == 2:
                                self.ecc_uncorrectable = [count + 1 for count in self.ecc_uncorrectable]
                    estimates[antenna, lag_index] = (signed(sum_i, 44), signed(sum_q, 44))
            self.track(index, estimates, correlation_shift, tap_shift, proportional_shift, integral_shift)

    # TRACKER
    def track(self, index, estimates, correlation_shift, tap_shift, proportional_shift, integral_shift):
        stream = self.streams[index]
        self.figures_cleared.discard(REG_UPDATE_CYCLES)
        rounding = 1 << (correlation_shift - 1)
        early = 0
        late = 0
        error = 0
        for antenna in range(4):
            word = self.taps[4 * index + antenna]
            for lag_index in range(LAGS):
                value_i, value_q = estimates[antenna, lag_index]
                channel_i = saturate((value_i + rounding) >> correlation_shift, 12)
                channel_q = saturate((value_q + rounding) >> correlation_shift, 12)
                if lag_index == 0:
                    early += abs(channel_i) + abs(channel_q)
                elif lag_index == 1:
                    late += abs(channel_i) + abs(channel_q)
                else:
                    delay, tap_q, tap_i = word[lag_index - 2]
                    if lag_index == 2:
                        error += channel_q * tap_i - channel_i * tap_q
                    word[lag_index - 2] = (delay,
                                           saturate(tap_q + ((channel_q - tap_q) >> tap_shift), 12),
                                           saturate(tap_i + ((channel_i - tap_i) >> tap_shift), 12))
        step = 1 if late > early + (early >> 3) else -1 if early > late + (late >> 3) else 0
        stream.timing = min(254, max(1, stream.timing + step))
        for antenna in range(4):
            word = self.taps[4 * index + antenna]
            for tap in range(8):
                delay, tap_q, tap_i = word[tap]
                word[tap] = (min(255, max(0, delay + step)), tap_q, tap_i)
        stream.integrator = saturate(stream.integrator + (error >> integral_shift), 24)
        stream.pending_frequency = saturate(stream.integrator + (error >> proportional_shift), 24)
        stream.updates = self.bump(stream.updates)

    # LOADS
    def load_start(self, load, slot, word):
        stream_index = load["stream"]
        owner = load.get("owner")
        load["start_slot"] = slot
        if stream_index >= self.stream_count:
            return
        stream = self.streams[stream_index]
        if stream.state == EMPTY:
            stream.state = LOADING
            stream.load = load
            load["accepted"] = True

    def load_end(self, load, slot, word):
        stream_index = load["stream"]
        owner = load.get("owner")
        self.log(load["start_slot"], word, ("ecc",), slot, owner)
        self.log(slot, word, ("load_discards",), owner=owner)
        if load.get("accepted") and not load.get("abandoned"):
            stream = self.streams[stream_index]
            stream.load = None
            if load["beats"] == 1024:
                inject = (self.ecc_inject >> 8) & 3
                decoded = [stored_sample(sample, inject) if inject else (sample, 0) for sample in load["waveform"]]
                stream.buffer = [sample for sample, _ in decoded]
                errors = [error for _, error in decoded]
                stream.buffer_errors = errors if any(errors) else None
                stream.buffer_tag = load["tag"]
                stream.state = FULL
                return
            stream.state = EMPTY
        if not load.get("abandoned"):
            self.load_discards = self.bump(self.load_discards)

    # ALIGNMENT LOSS
    def leave_alignment(self, slot, word):
        for index, stream in enumerate(self.streams):
            stream.running = False
            if stream.cancel is not None:
                stream.cancel = None
                self.log(slot, word, ("stream", index))
        engine = self.engine
        if engine is not None:
            raise ModelError("alignment lost while the capture engine is busy at word %d" % word)
        for stream in self.streams:
            if stream.state == IN_USE:
                stream.state = EMPTY
        self.log(slot, word, ("status",))


class ModelError(Exception):
    pass


# LANE DESKEW
class Lane:
    def __init__(self):
        self.up = True
        self.up_at = None
        self.seen_control = True
        self.count = 0
        self.pending = 1
        self.error_pending = False
        self.fifo = []
        self.head = 0

    def size(self):
        return len(self.fifo) - self.head

    def pop(self):
        entry = self.fifo[self.head]
        self.head += 1
        if self.head > 4096:
            del self.fifo[:self.head]
            self.head = 0
        return entry

    def flush(self):
        self.fifo = []
        self.head = 0


class Crsic:
    def __init__(self, samples, streams=4, errors=None, frame_start=None):
        errors = errors or {}
        self.core = Core(streams)
        self.lanes = [Lane() for _ in range(4)]
        self.symbols = []
        self.error_flags = []
        for lane in range(4):
            symbols = lane_symbols(samples, lane, errors.get(lane, ()), frame_start)
            self.symbols.append({slot: (kind, value, sample) for slot, kind, value, sample, _ in symbols})

            # The transmitter's disparity at the first marker depends on how many idles the bench
            # sent before it, so a lane error is only modelled where both starting values agree.
            flags = lane_error_flags(symbols, -1) if lane in errors else {}
            if lane in errors and flags != lane_error_flags(symbols, 1):
                raise ModelError("lane %d errors depend on the starting disparity" % lane)
            self.error_flags.append(flags)
        self.end_slot = BLOCK_SLOTS * ((len(samples) + BLOCK_SAMPLES - 1) // BLOCK_SAMPLES)
        self.slot = -PREAMBLE_SLOTS
        self.scheduled = []
        self.order = 0
        self.aligned = False
        self.words = []
        self.maybe_ranges = []
        self.realigned_at = 0
        self.frame_words = 0
        self.window_slot = None
        self.window_lanes = set()
        self.core_reset_until = None
        self.ring_reset_until = None

    # TIMELINE
    def schedule(self, slot, action):
        heapq.heappush(self.scheduled, (slot, self.order, action))
        self.order += 1

    def advance(self, slot_limit):
        while self.slot < slot_limit:
            while self.scheduled and self.scheduled[0][0] <= self.slot:
                _, _, action = heapq.heappop(self.scheduled)
                action(self.slot)
            if self.window_slot is not None and self.slot >= self.window_slot + MARKER_WINDOW_SLOTS:
                self.close_window()
            for lane_index, lane in enumerate(self.lanes):
                symbol = self.symbols[lane_index].get(self.slot)
                if symbol is not None:
                    self.write_symbol(lane_index, lane, symbol)
            self.read_side()
            self.slot += 1
        while self.scheduled and self.scheduled[0][0] < slot_limit:
            _, _, action = heapq.heappop(self.scheduled)
            action(self.slot)

    def finish(self):
        self.advance(self.end_slot + 4 * BLOCK_SLOTS)

    # MARKER COUNT
    def marker_written(self, lane_index):
        if self.window_slot is None:
            self.window_slot = self.slot
            self.window_lanes = set()
        self.window_lanes.add(lane_index)

    def close_window(self):
        framed = {index for index, lane in enumerate(self.lanes) if lane.up and lane.seen_control}
        if 2 * len(self.window_lanes) >= len(self.window_lanes | framed):
            self.core.marker_count += 1
        self.window_slot = None

    # WRITE SIDE

    def framing_error(self, lane_index):
        core = self.core
        core.deskew_errors = core.bump(core.deskew_errors)
        core.log(self.slot, len(self.words), ("deskew_errors",))
        if self.aligned:
            self.unalign(12)

    def write_symbol(self, lane_index, lane, symbol):
        kind, value, sample = symbol
        if not lane.up:
            return
        flags = self.error_flags[lane_index].get(self.slot)
        if flags is not None:
            counts = self.core.lane_errors[lane_index]
            counts[0] += flags[0]
            counts[1] += flags[1]
            self.core.log(self.slot, len(self.words), ("lane_errors", lane_index))
        if not lane.seen_control:
            if kind == DATA:
                return
            lane.seen_control = True
            lane.count = 0
        if kind != DATA:
            if lane.count in (0, 64):
                lane.pending = 2 if kind == MARKER or lane.pending == 2 else 1
            else:
                lane.pending = 3
                self.framing_error(lane_index)
            lane.count = 0
            return
        if lane.count == 0:
            flag = lane.pending
            lane.pending = 0
            lane.count = 1
        elif lane.count == 64:
            flag = 1
            lane.count = 1
        else:
            flag = 0
            lane.count += 1
        if lane.error_pending:
            flag = 3
            lane.error_pending = False
        if lane.size() >= DESKEW_DEPTH:
            lane.error_pending = True
            self.framing_error(lane_index)
            return
        lane.fifo.append((flag, value, sample))
        if flag == 2:
            self.marker_written(lane_index)

    # READ SIDE
    def read_side(self):
        lanes = self.lanes
        if not self.aligned:
            if self.core.in_reset:
                return
            for lane in lanes:
                while lane.size() and lane.fifo[lane.head][0] != 2:
                    lane.pop()
                if lane.size() >= DESKEW_DEPTH:
                    lane.pop()
            if all(lane.up and lane.size() >= 4 and lane.fifo[lane.head][0] == 2 for lane in lanes):
                self.aligned = True
                self.frame_words = 0
                self.realigned_at = len(self.words)
                self.core.log(self.slot, len(self.words), ("status",))
            else:
                return
        while all(lane.size() >= 4 for lane in lanes):
            entries = [[lane.pop() for _ in range(4)] for lane in lanes]
            flags = [entry[0] for lane_entries in entries for entry in lane_entries]
            first = entries[0][0][0]
            expect_marker = self.frame_words % SUBFRAME_SAMPLES == 0
            good = (3 not in flags
                    and all(entry[0] == 0 for lane_entries in entries for entry in lane_entries[1:])
                    and all(lane_entries[0][0] == first for lane_entries in entries)
                    and (first == 2) == expect_marker)
            if not good:
                core = self.core
                core.deskew_errors = core.bump(core.deskew_errors)
                core.log(self.slot, len(self.words), ("deskew_errors",))
                self.unalign(0)
                return
            self.frame_words += 1
            self.emit(entries, first == 2)

    def emit(self, entries, marker):
        samples = []
        for lane_entries in entries:
            values = [entry[1] for entry in lane_entries]
            samples.append((signed(values[1] << 8 | values[0], 16), signed(values[3] << 8 | values[2], 16)))
        if any(entry[2] == -2 for lane_entries in entries for entry in lane_entries):
            raise ModelError("a D28.5 byte would leave, and its value depends on the transmitter's disparity")
        tags = sorted(lane_entries[0][2] for lane_entries in entries)
        tag = tags[1] if tags[1] == tags[2] else tags[0]
        word = len(self.words)

        # every lane wrote the marker of an aligned marker word, so its window counts at once
        if marker and self.window_slot is not None:
            self.core.marker_count += 1
            self.window_slot = None
        output, totals = self.core.process_word(tuple(samples), marker, word, self.slot)
        self.words.append({"sample": tag, "output": output, "estimate": totals,
                           "frame": self.core.sample_index == 0, "maybe": False})

    def unalign(self, recent):
        self.aligned = False
        first = max(self.realigned_at, len(self.words) - recent)
        for word in self.words[first:]:
            word["maybe"] = True
        if first < len(self.words):
            frequencies = [stream.frequency for stream in self.core.streams if stream.enable]
            self.maybe_ranges.append((first, len(self.words), frequencies))
        self.core.leave_alignment(self.slot, len(self.words))

    # LANE AND CORE RESETS
    def lane_down(self, lane_index, release_slot, maybe_words):
        lane = self.lanes[lane_index]
        lane.up = False
        lane.flush()
        self.core.log(self.slot, len(self.words), ("status",))
        if self.aligned:
            self.core.deskew_errors = self.core.bump(self.core.deskew_errors)
            self.core.log(self.slot, len(self.words), ("deskew_errors",))
            self.unalign(maybe_words)
        lane.up_at = release_slot + LOCK_SLOTS
        self.schedule(lane.up_at, lambda slot, index=lane_index: self.lane_up(index))

    def lane_up(self, lane_index):
        lane = self.lanes[lane_index]
        if lane.up or self.slot < lane.up_at or self.core.in_reset:
            return
        lane.up = True
        lane.seen_control = False
        lane.count = 0
        lane.pending = 1
        lane.error_pending = False
        self.core.log(self.slot, len(self.words), ("status",))

    def reset_lane(self, lane_index, hold_ns, maybe_words=16):
        self.advance(self.slot)
        release = self.slot + int(math.ceil(hold_ns / SYMBOL_NS))
        self.lane_down(lane_index, release, maybe_words)
        return release

    def reset_core(self, hold_ns, maybe_words=16):
        self.advance(self.slot)
        release = self.slot + int(math.ceil(hold_ns / SYMBOL_NS))
        if self.aligned:
            self.unalign(maybe_words)
        self.core.reset()
        self.core.in_reset = True
        self.window_slot = None
        self.core.log(self.slot, len(self.words), ("status",))
        for lane in self.lanes:
            lane.up = False
            lane.flush()
            lane.up_at = release + LOCK_SLOTS
        self.core_reset_until = release

        def end_reset(slot):
            self.core.in_reset = False
            for index in range(4):
                self.schedule(self.lanes[index].up_at, lambda slot, lane_index=index: self.lane_up(lane_index))

        self.schedule(release, end_reset)
        return release

    def reset_ring(self, hold_ns):
        self.advance(self.slot)
        release = self.slot + int(math.ceil(hold_ns / SYMBOL_NS))
        self.ring_reset_until = release
        return release

    # RING
    def ring_write(self, address, value):
        core = self.core
        if core.in_reset:
            raise ModelError("ring write during a core reset")
        value &= 0xFFFFFFFF
        if address == REG_SUBFRAME:
            core.subframe_load = value & 63
        elif address == REG_LOOP_GAIN:
            core.loop_gain = value & 0x1F1F0F3F
        elif address == REG_ECC_INJECT:
            core.ecc_inject = value & 0x303
        elif address in (REG_SAMPLE_CYCLES, REG_UPDATE_CYCLES):
            core.figures_cleared.add(address)
        elif address == REG_DESKEW_ERRORS:
            core.deskew_errors = 0
        elif address == REG_ECC_CORRECTED:
            core.ecc_corrected = [0, 0]
        elif address == REG_ECC_UNCORRECTABLE:
            core.ecc_uncorrectable = [0, 0]
        elif address == REG_LOAD_DISCARDS:
            core.load_discards = 0
        elif REG_LANE_ERRORS <= address < REG_LANE_ERRORS + 4:
            core.lane_errors[address - REG_LANE_ERRORS] = [0, 0]
        elif REG_STREAM <= address < REG_STREAM + 16 * core.stream_count:
            stream = core.streams[(address - REG_STREAM) // 16]
            offset = (address - REG_STREAM) % 16
            if offset == STREAM_CONTROL:
                stream.enable = bool(value & 1)
            elif offset == CELL_TIMING:
                stream.cell_timing = value & 0x7FFF
            elif offset == NORMAL_MASK:
                stream.normal_mask = value & 0x3FFF
            elif offset == MBSFN_MASK:
                stream.mbsfn_mask = value & 0x3FFF
            elif offset == PATTERN_LOW:
                stream.pattern = (stream.pattern & ~0xFFFFFFFF) | value
            elif offset == PATTERN_HIGH:
                stream.pattern = (stream.pattern & 0xFFFFFFFF) | ((value & 0xFF) << 32)
            elif offset == TIMING:
                stream.timing = value & 0xFF
            elif offset == FREQUENCY:
                stream.pending_frequency = signed(value, 24)
            elif offset == INTEGRATOR:
                stream.integrator = signed(value, 24)
            elif offset == UPDATES:
                stream.updates = 0
            elif offset == SKIPPED_SYMBOLS:
                stream.skipped = 0
            elif offset == CAPTURE_SKIPS:
                stream.capture_skips = 0
        elif REG_TAP <= address < REG_TAP + 512:
            tap = address - REG_TAP
            core.taps[tap // 8][tap % 8] = ((value >> 24) & 0xFF, signed(value >> 12, 12), signed(value, 12))
        else:
            raise ModelError("write to 0x%04x is not modelled" % address)

    def ring_read(self, address):
        """Returns (status, value); value is None where the block's figure is not modelled."""
        core = self.core
        if core.in_reset:
            return 1, 0
        if address == REG_ID:
            return 0, BLOCK_ID
        if address == REG_CONFIG:
            return 0, core.stream_count
        if address == REG_SUBFRAME:
            return 0, (core.subframe | core.subframe_valid << 8 | (core.subframe_load is not None) << 9)
        if address == REG_LOOP_GAIN:
            return 0, core.loop_gain
        if address == REG_ECC_INJECT:
            return 0, core.ecc_inject
        if address == REG_STATUS:
            lanes_up = sum(lane.up << index for index, lane in enumerate(self.lanes))
            return 0, self.aligned | lanes_up << 4 | (core.engine is not None) << 8 | core.overrun << 12
        if address in (REG_SAMPLE_CYCLES, REG_UPDATE_CYCLES):
            return 0, 0 if address in core.figures_cleared else None
        if address == REG_DESKEW_ERRORS:
            return 0, core.deskew_errors
        if address in (REG_ECC_CORRECTED, REG_ECC_UNCORRECTABLE):
            low, high = core.ecc_corrected if address == REG_ECC_CORRECTED else core.ecc_uncorrectable
            low, high = min(COUNTER_LIMIT, low), min(COUNTER_LIMIT, high)
            return 0, low if low == high else None
        if address == REG_LOAD_DISCARDS:
            return 0, core.load_discards
        if REG_LANE_ERRORS <= address < REG_LANE_ERRORS + 4:
            code, disparity = core.lane_errors[address - REG_LANE_ERRORS]
            return 0, min(COUNTER_LIMIT, code) | min(COUNTER_LIMIT, disparity) << 16
        if REG_STREAM <= address < REG_STREAM + 16 * core.stream_count:
            stream = core.streams[(address - REG_STREAM) // 16]
            offset = (address - REG_STREAM) % 16
            values = {STREAM_CONTROL: int(stream.enable), CELL_TIMING: stream.cell_timing,
                      NORMAL_MASK: stream.normal_mask, MBSFN_MASK: stream.mbsfn_mask,
                      PATTERN_LOW: stream.pattern & 0xFFFFFFFF, PATTERN_HIGH: stream.pattern >> 32,
                      TIMING: stream.timing, FREQUENCY: stream.pending_frequency & 0xFFFFFF,
                      INTEGRATOR: stream.integrator & 0xFFFFFF, UPDATES: stream.updates,
                      SKIPPED_SYMBOLS: stream.skipped, CAPTURE_SKIPS: stream.capture_skips,
                      BUFFER_STATE: stream.state}
            return (0, values[offset]) if offset in values else (2, 0)
        if REG_TAP <= address < REG_TAP + 512:
            tap = address - REG_TAP
            entry = core.taps[tap // 8][tap % 8]
            if entry is None:
                return 0, None
            delay, tap_q, tap_i = entry
            return 0, delay << 24 | (tap_q & 0xFFF) << 12 | (tap_i & 0xFFF)
        return 2, 0

    # WAVEFORM LOADS
    def load(self, stream, waveform, beats, tag, finish_slot, owner=None):
        load = {"stream": stream, "waveform": waveform, "beats": beats, "tag": tag, "owner": owner}
        self.advance(self.slot)
        self.core.load_start(load, self.slot, len(self.words))
        self.schedule(finish_slot, lambda slot: self.core.load_end(load, slot, len(self.words)))
        return load
