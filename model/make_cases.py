#!/usr/bin/env python3
import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import crsic_model as model
from crsic_model import (BLOCK_SAMPLES, BUFFER_STATE, CAPTURE_SKIPS, CELL_TIMING, FREQUENCY, INTEGRATOR,
                         MBSFN_MASK, NORMAL_MASK, PATTERN_HIGH, PATTERN_LOW, PREFIXES, SKIPPED_SYMBOLS,
                         STREAM_CONTROL, SUBFRAME_SAMPLES, SYMBOL_LENGTHS, SYMBOL_STARTS, TIMING, UPDATES,
                         stream_register, tap_register)

# Every file under tests/cases/ is written by this script, and the folders are committed with it.
# Regenerate them with make cases rather than editing them; the seeds make the output repeat.
#
# The model has no timing inside the block, so each scenario keeps timing out of the result:
#   - all configuration is written before the transmitters start,
#   - waveforms are loaded before traffic or at least 200 samples away from any event of their
#     stream, and ring accesses at least 100 samples away from any change of what they touch,
#   - resets and lane errors fall where no capture window or correlation is running, and the
#     words just before them are flagged as possibly missing,
#   - runs with an outage keep every stream's committed frequency at 0 until it is over,
#     because the oscillators only advance on words that leave,
#   - an outage ends at a subframe grid that the transmitters restart during it, and its steps
#     end before that marker.
# The script stops with an error when a scenario breaks one of these rules.

STREAMS = 4
RING_SLOTS = 30
LOAD_SLOTS = 245
SLOTS_PER_SAMPLE = model.BLOCK_SLOTS / BLOCK_SAMPLES
LOAD_MARGIN = 200
RING_MARGIN = 100
SAMPLE_RATE = 30.72e6

# The tracker ECO adds ring writes of a stream's timing and loop registers around its update to
# the taps run. The frozen case folders are written without them.
ECO_STEPS = False

# Outage runs restart the subframe grid at these samples. A real PHY's next marker would come a
# full subframe after the first, and the runs would wait for it with nothing left to check.
LANE_RESET_MARKER = 8064
CORE_RESET_MARKER = 7040
LANE_ERRORS_MARKER = 6656

SERVING_LEVEL = 1600.0
NOISE_LEVEL = 40.0
PILOT_LEVEL = 2048.0

# A corr_shift of 23 brings a correlation against a 2048 rms pilot back to 2048 for a gain of 1.0.
LOOP_GAIN = 23 | 2 << 8 | 10 << 16 | 13 << 24

# Tap 0 sits on the main path, because the frequency error is taken from tap 0 alone.
TAP_OFFSETS = (0, -1, 1, 2, 3, 5, 7, 11)

# MASKS
PORT01_MASK = 0x0891
PORT23_MASK = 0x0102
FILL_MASK_A = 0x1224
FILL_MASK_B = 0x2448


def hertz(frequency):
    return int(round(frequency / SAMPLE_RATE * 2 ** 32))


def clip16(value):
    return max(-32768, min(32767, int(round(value))))


def hex_word(value, digits):
    return format(value & ((1 << (4 * digits)) - 1), "0%dx" % digits)


# INTERFERER STREAMS
class Pilot:

    def __init__(self, generator, cell_timing, normal_mask, mbsfn_mask=0, pattern=0, main_delay=10,
                 far_delay=None, frequency=0.0, configured_frequency=None, timing_error=0):
        self.generator = generator
        self.cell_timing = cell_timing
        self.normal_mask = normal_mask
        self.mbsfn_mask = mbsfn_mask
        self.pattern = pattern
        self.main_delay = main_delay
        self.frequency = hertz(frequency)
        self.configured_frequency = self.frequency if configured_frequency is None else configured_frequency
        self.offsets = list(TAP_OFFSETS)
        if far_delay is not None:
            self.offsets[-1] = far_delay
        self.timing = main_delay + timing_error
        self.tap_delays = [self.timing + offset for offset in self.offsets]
        shape = {0: 0.45, -1: 0.35, 3: 0.1, 7: 0.05}
        if far_delay is not None:
            shape[far_delay] = 0.3

        # The paths one sample early and late carry the same gain, so that the early-late sums of
        # the timing loop balance and only a real timing error moves the delays.
        self.paths = []
        for _ in range(4):
            gains = {offset: magnitude * cmath.exp(2j * math.pi * generator.random())
                     for offset, magnitude in shape.items()}
            gains[1] = gains[-1]
            self.paths.append([(main_delay + offset, gain) for offset, gain in sorted(gains.items())])
        self.instances = []
        self.origin = None

    def is_reference(self, subframe, symbol):
        mask = self.mbsfn_mask if (self.pattern >> subframe) & 1 else self.normal_mask
        return (mask >> symbol) & 1

    # reference symbols around the run
    def build(self, first_subframe, markers):
        for ordinal, marker in enumerate(markers, -1):
            subframe = (first_subframe + ordinal) % 40
            base = self.cell_timing + marker
            for symbol in range(14):
                if not self.is_reference(subframe, symbol):
                    continue
                if (ordinal + 2 < len(markers)
                        and base + SYMBOL_STARTS[symbol] + SYMBOL_LENGTHS[symbol] > self.cell_timing + markers[ordinal + 2]):
                    continue
                waveform = [(clip16(self.generator.gauss(0, PILOT_LEVEL)), clip16(self.generator.gauss(0, PILOT_LEVEL)))
                            for _ in range(2048)]
                self.instances.append({"start": base + SYMBOL_STARTS[symbol], "symbol": symbol,
                                       "subframe": subframe, "waveform": waveform, "index": None})
        self.origin = min(instance["start"] for instance in self.instances if instance["start"] >= 0)

    def next_instance(self, after):
        later = [instance for instance in self.instances if instance["start"] > after]
        return min(later, key=lambda instance: instance["start"])

    def taps(self, generator, error):
        """Tap words near the channel, placed on the configured grid, which is off by the timing error."""
        words = []
        for antenna in range(4):
            gains = dict(self.paths[antenna])
            word = []
            for offset, delay in zip(self.offsets, self.tap_delays):
                gain = gains.get(self.main_delay + offset, 0j) * 2048
                tap_i = max(-2048, min(2047, int(round(gain.real + generator.gauss(0, error)))))
                tap_q = max(-2048, min(2047, int(round(gain.imag + generator.gauss(0, error)))))
                word.append((delay, tap_q, tap_i))
            words.append(word)
        return words

    def add_to(self, signal, length):
        for instance in self.instances:
            start = instance["start"]
            symbol = instance["symbol"]
            symbol_length = SYMBOL_LENGTHS[symbol]
            prefix = PREFIXES[symbol]
            waveform = instance["waveform"]
            for antenna in range(4):
                for delay, gain in self.paths[antenna]:
                    first = max(0, start + delay)
                    last = min(length, start + delay + symbol_length)
                    for sample in range(first, last):
                        position = sample - start - delay
                        wave_i, wave_q = waveform[(position - prefix) % 2048]
                        turn = self.frequency * (sample - delay - self.origin) / 2 ** 32
                        signal[sample][antenna] += gain * complex(wave_i, wave_q) * cmath.exp(2j * math.pi * turn)


# CASE BUILDER
class Case:
    def __init__(self, name, seed, length, lanes, first_subframe, frame_start=None):
        assert length % BLOCK_SAMPLES == 0
        assert frame_start is None or (frame_start % BLOCK_SAMPLES == 0 and 0 < frame_start < length)
        self.name = name
        self.generator = random.Random(seed)
        self.length = length
        self.lanes = lanes
        self.first_subframe = first_subframe
        self.frame_start = frame_start
        self.errors = {}
        self.pilots = []
        self.script = []
        self.waves = []
        self.steps = []
        self.cursor = -model.PREAMBLE_SLOTS
        self.started = False
        self.finished = False
        self.last_wait = None
        self.previous_reset = None
        self.loads = []
        self.next_owner = 1
        self.crsic = None
        self.signal = None
        self.interference = None

    # SIGNALS
    def add_pilot(self, *arguments, **options):
        pilot = Pilot(self.generator, *arguments, **options)
        pilot.build(self.first_subframe, self.markers())
        self.pilots.append(pilot)
        return pilot

    # Subframe starts from the one before the run to past its end. A moved grid cuts the first
    # subframe short.
    def markers(self):
        if self.frame_start is None:
            return [SUBFRAME_SAMPLES * ordinal for ordinal in range(-1, self.length // SUBFRAME_SAMPLES + 3)]
        starts = [-SUBFRAME_SAMPLES, 0, self.frame_start]
        while starts[-1] < self.length + SUBFRAME_SAMPLES:
            starts.append(starts[-1] + SUBFRAME_SAMPLES)
        return starts

    def synthesize(self):
        generator = self.generator
        length = self.length
        interference = [[0j] * 4 for _ in range(length)]
        for pilot in self.pilots:
            pilot.add_to(interference, length)
        clean = []
        received = []
        for sample in range(length):
            clean_word = []
            word = []
            for antenna in range(4):
                value = complex(generator.gauss(0, SERVING_LEVEL) + generator.gauss(0, NOISE_LEVEL),
                                generator.gauss(0, SERVING_LEVEL) + generator.gauss(0, NOISE_LEVEL))
                total = value + interference[sample][antenna]
                clean_word.append((clip16(value.real), clip16(value.imag)))
                word.append((clip16(total.real), clip16(total.imag)))
            clean.append(tuple(clean_word))
            received.append(tuple(word))
        self.interference = interference
        self.clean = clean
        self.signal = received

    def silence(self, first, last):
        """Zeros where the lanes are unaligned and no check sees the samples, because noise-like
        samples would not compress in the committed files."""
        zero = ((0, 0),) * 4
        for sample in range(first, last):
            self.signal[sample] = zero
            self.interference[sample] = [0j] * 4

    def build_model(self):
        self.crsic = model.Crsic(self.signal, STREAMS, self.errors, self.frame_start)

    # SCRIPT STEPS
    def emit(self, opcode, a=0, b=0, c=0):
        self.script.append((opcode, a & 0xFFFFFF, b & 0xFFFFFFFF, c & 0xFFFFFFFF))

    def record(self, start, finish, tags, margin, owner=None):
        if self.started and not self.finished:
            self.steps.append({"start": start, "finish": finish, "tags": tags, "margin": margin,
                               "owner": owner, "anchor": self.last_wait})

    def move(self, slot):
        self.cursor = max(self.cursor, slot)
        if self.started:
            self.crsic.advance(self.cursor)

    def wait_resets(self, core=True):
        if core and self.crsic.core_reset_until is not None:
            self.move(self.crsic.core_reset_until + 1)
        if self.crsic.ring_reset_until is not None:
            self.move(self.crsic.ring_reset_until + 1)

    def write(self, address, value):
        self.wait_resets()
        self.move(self.cursor)
        self.crsic.ring_write(address, value)
        self.record(self.cursor, self.cursor + RING_SLOTS, register_tags(address, True), RING_MARGIN)
        self.cursor += RING_SLOTS
        self.emit(0x02, 0, address, value)

    def read(self, address, mask=0xFFFFFF):
        self.wait_resets()
        self.move(self.cursor)
        status, value = self.crsic.ring_read(address)
        if status != 0 or value is None:
            raise model.ModelError("%s: read of 0x%04x has no defined value" % (self.name, address))
        if self.started and not self.finished and address in (model.REG_ECC_CORRECTED, model.REG_ECC_UNCORRECTABLE):
            raise model.ModelError("%s: ECC counters move during traffic" % self.name)
        self.record(self.cursor, self.cursor + RING_SLOTS, register_tags(address, False), RING_MARGIN)
        self.cursor += RING_SLOTS
        self.emit(0x03, mask, address, value if mask == 0xFFFFFF else value & mask)
        return value

    def figure(self, kind, address):
        self.wait_resets()
        self.cursor += RING_SLOTS
        self.emit(0x07, kind, address)

    def load(self, stream, instance=None, kind=0, cut=False, waveform=None):
        self.wait_resets()
        self.move(self.cursor)
        if waveform is None:
            if instance["index"] is None:
                instance["index"] = len(self.waves)
                self.waves.append(instance["waveform"])
            waveform = instance["index"]
        owner = self.next_owner
        self.next_owner += 1
        beats = 1023 if kind == 1 else 1024
        if self.started:
            finish = self.cursor + LOAD_SLOTS
            load = self.crsic.load(stream, self.waves[waveform], beats, waveform, finish, owner)
        else:
            load = {"stream": stream, "waveform": self.waves[waveform], "beats": beats, "tag": waveform,
                    "owner": owner}
            self.crsic.core.load_start(load, self.crsic.slot, 0)
            self.crsic.core.load_end(load, self.crsic.slot, 0)
            finish = self.cursor
        self.loads.append((load, self.cursor, finish, cut))
        if not cut:
            self.record(self.cursor, finish, (("stream", stream),), LOAD_MARGIN, owner)
        self.cursor = finish
        self.emit(0x04, kind, stream, waveform)
        return load

    def reset(self, domain, hold_ns):
        self.move(self.cursor)
        if domain < 4:
            release = self.crsic.reset_lane(domain, hold_ns)
        elif domain == 4:
            release = self.crsic.reset_core(hold_ns)
        else:
            release = self.crsic.reset_ring(hold_ns)
        self.previous_reset = release
        self.emit(0x05, domain, int(hold_ns))

    def access_after_reset(self, address):
        self.move(self.previous_reset + 1)
        self.wait_resets()
        status, value = self.crsic.ring_read(address)
        if status != 0 or value is None:
            raise model.ModelError("%s: read of 0x%04x after a reset has no defined value" % (self.name, address))
        self.record(self.cursor, self.cursor + RING_SLOTS, register_tags(address, False), RING_MARGIN)
        self.cursor += RING_SLOTS
        self.emit(0x0A, 1, address, value)

    def tracker_span(self, window_start, streams):
        """Reads and clears update_cycles after the update of the capture of the window at
        window_start, which served exactly the given streams."""
        self.wait_resets()
        self.move(self.cursor)
        core = self.crsic.core
        sequences = {core.streams[stream].sequence for stream in streams}
        others = [stream for stream in range(STREAMS) if stream not in streams
                  and core.streams[stream].sequence in sequences]
        if len(sequences) != 1 or 0 in sequences or others or core.engine is not None:
            raise model.ModelError("%s: the capture before step 0x10 did not serve just streams %s" % (
                self.name, tuple(streams)))
        self.crsic.ring_write(model.REG_UPDATE_CYCLES, 0)
        self.cursor += 2 * RING_SLOTS
        self.emit(0x10, len(streams), window_start)

    def unmapped(self, address, write=False, value=0):
        self.wait_resets()
        self.move(self.cursor)
        status, _ = self.crsic.ring_read(address)
        if status != 2:
            raise model.ModelError("%s: 0x%04x holds a register" % (self.name, address))
        self.cursor += RING_SLOTS
        self.emit(0x0C, int(write), address, value if write else 0)

    def cut_access(self, address, edge, value=None, hold_ns=300):
        """A ring access cut by a ring reset in the edge-th core cycle of its hand-over. It gets no
        answer, and a write (of 16 bits at most) is not done."""
        self.wait_resets()
        self.move(self.cursor)
        status, _ = self.crsic.ring_read(address)
        if status != 0 or (value is not None and value >> 16):
            raise model.ModelError("%s: no cut access to 0x%04x" % (self.name, address))
        self.cursor += RING_SLOTS
        self.previous_reset = self.crsic.reset_ring(hold_ns + 200)
        write = value is not None
        self.emit(0x0E, hold_ns, (value or 0) << 16 | address, write << 8 | edge)

    def frame_in_reset(self, address):
        """A read whose first byte enters the node in the last cycle of the ring reset before it. The
        node drops the frame, so no answer leaves."""
        if self.previous_reset is None or self.crsic.ring_reset_until != self.previous_reset:
            raise model.ModelError("%s: no ring reset comes before the frame" % self.name)
        self.move(self.previous_reset + 1)
        self.cursor += RING_SLOTS
        self.emit(0x0A, 3, address, 0)

    def access_in_reset(self, address):
        if not self.crsic.core.in_reset:
            raise model.ModelError("%s: no core reset is held" % self.name)
        self.emit(0x0A, 2, address, 0)

    def beat_after_reset(self, stream, instance):
        self.move(self.previous_reset + 1)
        self.wait_resets()
        if instance["index"] is None:
            instance["index"] = len(self.waves)
            self.waves.append(instance["waveform"])
        owner = self.next_owner
        self.next_owner += 1
        finish = self.cursor + LOAD_SLOTS
        load = self.crsic.load(stream, instance["waveform"], 1024, instance["index"], finish, owner)
        self.loads.append((load, self.cursor, finish, False))
        self.record(self.cursor, finish, (("stream", stream),), LOAD_MARGIN, owner)
        self.cursor = finish
        self.emit(0x0B, 0, stream, instance["index"])

    def start(self, idles=32):
        self.started = True
        self.cursor = 0
        self.emit(0x08, idles)
        if self.frame_start is not None:
            self.emit(0x0F, self.frame_start)

    def lane_error(self, lane, kind, sample):
        self.emit(0x06, kind, lane, sample)

    def invalid_codes(self, lane, first, last):
        self.emit(0x0D, lane, first, last)

    def wait(self, sample):
        self.last_wait = model.sample_slot(sample)
        self.move(self.last_wait)
        self.emit(0x01, sample)

    def before_marker(self):
        """The steps of an outage must end before the moved subframe grid realigns the lanes."""
        if self.cursor > model.sample_slot(self.frame_start) - RING_MARGIN * SLOTS_PER_SAMPLE:
            raise model.ModelError("%s: the steps run up to the marker at sample %d" % (self.name, self.frame_start))

    def finish(self, hold_ns=2000):
        self.crsic.finish()
        self.cursor = self.crsic.slot
        self.finished = True
        self.emit(0x09, 0, hold_ns)

    def end(self):
        self.emit(0x00)
        self.check()

    # STREAM SETUP
    def configure(self, stream, pilot, taps, timing=None, enable=True):
        self.write(stream_register(stream, CELL_TIMING), pilot.cell_timing)
        self.write(stream_register(stream, NORMAL_MASK), pilot.normal_mask)
        self.write(stream_register(stream, MBSFN_MASK), pilot.mbsfn_mask)
        if pilot.pattern:
            self.write(stream_register(stream, PATTERN_LOW), pilot.pattern & 0xFFFFFFFF)
            self.write(stream_register(stream, PATTERN_HIGH), pilot.pattern >> 32)
        self.write(stream_register(stream, TIMING), pilot.timing if timing is None else timing)
        self.write(stream_register(stream, FREQUENCY), pilot.configured_frequency)
        self.write(stream_register(stream, INTEGRATOR), pilot.configured_frequency)
        for antenna in range(4):
            for tap, (delay, tap_q, tap_i) in enumerate(taps[antenna]):
                self.write(tap_register(4 * stream + antenna, tap), tap_value(delay, tap_q, tap_i))
        if enable:
            self.write(stream_register(stream, STREAM_CONTROL), 1)

    # A stream with no waveform and no taps, which only takes part in the capture look-ahead. Its
    # eligible windows must come after the run, because one that finds no waveform may or may not
    # count in capture_skips.
    def look_ahead_stream(self, stream, cell_timing, normal_mask):
        self.write(stream_register(stream, CELL_TIMING), cell_timing)
        self.write(stream_register(stream, NORMAL_MASK), normal_mask)
        self.write(stream_register(stream, STREAM_CONTROL), 1)

    def read_stream(self, stream, offsets=(UPDATES, SKIPPED_SYMBOLS, CAPTURE_SKIPS, BUFFER_STATE, TIMING,
                                           FREQUENCY, INTEGRATOR)):
        return [self.read(stream_register(stream, offset)) for offset in offsets]

    def read_taps(self, words, taps=range(8)):
        for word in words:
            for tap in taps:
                self.read(tap_register(word, tap))

    def read_health(self, status, lanes_with_errors=()):
        value = self.read(model.REG_STATUS, 0x11F1) & 0x11F1
        if value != status:
            raise model.ModelError("%s: status reads 0x%x, planned 0x%x" % (self.name, value, status))
        self.read(model.REG_DESKEW_ERRORS)
        self.read(model.REG_LOAD_DISCARDS)
        for lane in range(4):
            value = self.read(model.REG_LANE_ERRORS + lane)
            if value and lane not in lanes_with_errors:
                raise model.ModelError("%s: lane %d counts errors" % (self.name, lane))

    # CHECKS
    def check(self):
        crsic = self.crsic
        events = crsic.core.events
        for step in self.steps:
            margin = step["margin"] * SLOTS_PER_SAMPLE
            spread = 0 if step["anchor"] is None else 0.5 * max(0, step["start"] - step["anchor"])
            low = step["start"] - margin - spread
            high = step["finish"] + margin + spread
            # Script loads end before the next step starts, so only traffic can race a step.
            for slot, finish, word, tag, owner in events:
                if tag in step["tags"] and owner is None and finish >= low and slot <= high:
                    raise model.ModelError("%s: step at slot %d (%s) meets %s at word %d" % (
                        self.name, step["start"], step["tags"], tag, word))

        for load, start, finish, cut in self.loads:
            if cut:
                if not load.get("abandoned"):
                    raise model.ModelError("%s: the load planned to be cut was not" % self.name)
                hits = [slot for slot, _, _, tag, owner in events
                        if tag == ("stream", load["stream"]) and owner is None and start <= slot <= finish]
                if not hits or min(hits) - start < 20 * SLOTS_PER_SAMPLE or finish - min(hits) < 20 * SLOTS_PER_SAMPLE:
                    raise model.ModelError("%s: the cut load is too close to its symbol start" % self.name)

        for first, last, frequencies in crsic.maybe_ranges:
            if any(frequencies):
                raise model.ModelError("%s: a stream oscillator runs across an outage" % self.name)
            for slot, finish, word, tag, owner in events:
                if tag[0] == "stream" and first <= word < last:
                    raise model.ModelError("%s: stream event in possibly missing word %d" % (self.name, word))

        # Whether such a window counts in capture_skips can be read two ways, so none is planned.
        if crsic.core.idle_misses:
            raise model.ModelError("%s: an eligible window finds its buffer not in use" % self.name)

        for stream, index in self.stream_pilots.items():
            state = crsic.core.streams[stream]
            if state.updates and state.timing != self.pilots[index].main_delay:
                raise model.ModelError("%s: stream %d ends with timing %d, the channel's is %d" % (
                    self.name, stream, state.timing, self.pilots[index].main_delay))

        for stream, word, subframe, symbol, tag in crsic.core.cancel_log:
            pilot = self.pilots[self.stream_pilots[stream]]
            sample = crsic.words[word]["sample"]
            matches = [instance for instance in pilot.instances if instance["start"] == sample]
            if not matches or matches[0]["index"] != tag:
                raise model.ModelError("%s: stream %d cancels sample %d with waveform %s" % (
                    self.name, stream, sample, tag))

    # OUTPUT
    def write_files(self, folder):
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "lanes.hex"), "w") as handle:
            for offset, phase, skew, bit_offset in self.lanes:
                for value in (offset, phase, skew, bit_offset):
                    handle.write(hex_word(value, 8) + "\n")
        with open(os.path.join(folder, "samples.hex"), "w") as handle:
            for samples in self.signal:
                handle.write(hex_word(model.pack_word(samples), 32) + "\n")
        with open(os.path.join(folder, "waves.hex"), "w") as handle:
            for waveform in self.waves:
                for sample in waveform:
                    handle.write(hex_word(model.pack_sample(sample), 8) + "\n")
        with open(os.path.join(folder, "script.hex"), "w") as handle:
            for opcode, a, b, c in self.script:
                handle.write(hex_word(opcode, 2) + hex_word(a, 6) + hex_word(b, 8) + hex_word(c, 8) + "\n")
        with open(os.path.join(folder, "expected.hex"), "w") as handle:
            for word in self.crsic.words:
                flags = word["maybe"] | word["frame"] << 1
                handle.write(hex_word(flags, 2) + "00" + hex_word(word["sample"], 4)
                             + hex_word(model.pack_word(word["output"]), 32) + "\n")
            handle.write("80" + "0" * 38 + "\n")

    # cancellation depth in dB
    def depth(self):
        interference = 0.0
        residual = 0.0
        for word in self.crsic.words:
            if not any(any(total) for total in word["estimate"]):
                continue
            for antenna in range(4):
                truth = self.interference[word["sample"]][antenna]
                estimate = complex(*word["estimate"][antenna])
                interference += abs(truth) ** 2
                residual += abs(truth - estimate) ** 2
        return 10 * math.log10(interference / residual) if residual else float("inf")

    def summary(self):
        words = self.crsic.words
        maybe = sum(word["maybe"] for word in words)
        return "%-13s %6d samples %6d words (%d may be missing) %3d waveforms %4d steps, depth %.1f dB" % (
            self.name, self.length, len(words), maybe, len(self.waves), len(self.script), self.depth())


def register_tags(address, write):
    if address in (model.REG_ID, model.REG_CONFIG):
        return ()
    if address == model.REG_SUBFRAME:
        return (("subframe",),)
    if address == model.REG_LOOP_GAIN:
        return (("gain",),) if write else ()
    if address == model.REG_ECC_INJECT:
        return (("ecc",),) if write else ()
    if address == model.REG_STATUS:
        return (("status",),)
    if address == model.REG_DESKEW_ERRORS:
        return (("deskew_errors",),)
    if address == model.REG_LOAD_DISCARDS:
        return (("load_discards",),)
    if model.REG_LANE_ERRORS <= address < model.REG_LANE_ERRORS + 4:
        return (("lane_errors", address - model.REG_LANE_ERRORS),)
    if model.REG_STREAM <= address < model.REG_STREAM + 16 * STREAMS:
        stream = (address - model.REG_STREAM) // 16
        return (("stream", stream),)
    if model.REG_TAP <= address < model.REG_TAP + 512:
        stream = (address - model.REG_TAP) // 32
        if stream >= STREAMS:
            return ()
        return (("taps", stream), ("cancel", stream)) if write else (("taps", stream),)
    return ()


def tap_value(delay, tap_q, tap_i):
    return delay << 24 | (tap_q & 0xFFF) << 12 | (tap_i & 0xFFF)


# COMMON SETUP
def lanes_typical():
    return [(1500, 0, 2, 0), (-2200, 2710, 6, 3), (3100, 5340, 0, 7), (-800, 7125, 11, 9)]


def prepare(case, plan, signal=None, silence=None):
    case.stream_pilots = {stream: case.pilots.index(pilot) for stream, pilot in plan}
    case.synthesize()
    if signal is not None:
        case.signal = signal
    if silence is not None:
        case.silence(*silence)
    case.build_model()
    case.read(model.REG_ID, 0xFFFFFF)
    case.read(model.REG_CONFIG)
    case.write(model.REG_LOOP_GAIN, LOOP_GAIN)
    case.write(model.REG_SUBFRAME, case.first_subframe)
    for stream, pilot in plan:
        case.configure(stream, pilot, pilot.taps(case.generator, 12))
    for stream, pilot in plan:
        case.load(stream, pilot.next_instance(pilot.cell_timing - 1))


def final_streams(case, streams):
    for stream in streams:
        case.read_stream(stream)


# RUNS
def run_workload(signal=None):
    lanes = [(2000, 0, 3, 0), (-3500, 2500, 0, 4), (5000, 5100, 9, 7), (-1000, 7300, 5, 2)]
    case = Case("workload", 101, 15616, lanes, 6)
    port0 = case.add_pilot(0, PORT01_MASK, main_delay=12, frequency=45.0)
    port2 = case.add_pilot(0, PORT23_MASK, main_delay=12, frequency=45.0)
    fill_a = case.add_pilot(0, FILL_MASK_A, main_delay=30, frequency=-60.0)
    fill_b = case.add_pilot(0, FILL_MASK_B, main_delay=20, frequency=25.0)
    for pilot in (port0, port2, fill_a, fill_b):
        pilot.configured_frequency = pilot.frequency + case.generator.randint(-400, 400)

    # masks cover all 14 symbols
    plan = [(0, port0), (1, port2), (2, fill_a), (3, fill_b)]
    prepare(case, plan, signal)
    case.start()

    case.wait(3000)
    case.read(stream_register(1, BUFFER_STATE))
    case.read(stream_register(1, CAPTURE_SKIPS))
    case.wait(5600)
    case.load(0, port0.next_instance(5600))
    case.wait(7400)
    case.load(2, fill_a.next_instance(7400))
    case.wait(12000)
    case.load(3, fill_b.next_instance(12000))
    case.wait(13600)
    case.load(0, port0.next_instance(13600))

    case.finish()
    case.figure(1, model.REG_SAMPLE_CYCLES)
    case.figure(2, model.REG_UPDATE_CYCLES)
    case.read_health(0x00F1)
    case.read(model.REG_ECC_CORRECTED)
    case.read(model.REG_ECC_UNCORRECTABLE)
    case.read(model.REG_SUBFRAME, 0x3FF)
    final_streams(case, range(4))
    case.read_taps(range(16))
    case.end()
    return case


def run_deskew():
    lanes = [(10000, 0, 0, 0), (-10000, 1930, 16, 3), (4000, 4410, 7, 7), (-6500, 6870, 12, 9)]
    case = Case("deskew", 202, 6000, lanes, 17)
    port0 = case.add_pilot(0, PORT01_MASK, main_delay=9, frequency=-35.0)
    port1 = case.add_pilot(0, PORT01_MASK, main_delay=9, frequency=-35.0)
    prepare(case, [(0, port0), (1, port1)])
    case.start()

    case.wait(5200)
    case.load(0, port0.next_instance(5200))
    case.load(1, port1.next_instance(5200))

    case.finish()
    case.read_health(0x00F1)
    case.read(model.REG_SUBFRAME, 0x3FF)
    final_streams(case, range(2))
    case.read_taps(range(8), (0, 1, 2))
    case.end()
    return case


def run_mbsfn():
    case = Case("mbsfn", 303, 9024, lanes_typical(), 39)
    mbsfn_cell = sum(1 << subframe for subframe in (1, 2, 6, 11, 12, 16, 21, 26, 27, 31, 36, 39))
    other_cell = sum(1 << subframe for subframe in (3, 8, 13, 18, 23, 28, 33, 38))
    port0 = case.add_pilot(0, PORT01_MASK, 0x0001, mbsfn_cell, main_delay=16, frequency=30.0)
    port2 = case.add_pilot(0, PORT23_MASK, 0x0002, mbsfn_cell, main_delay=16, frequency=30.0)
    normal = case.add_pilot(0, PORT01_MASK, 0x0001, other_cell, main_delay=6, frequency=-20.0)
    prepare(case, [(1, port0), (2, normal), (3, port2)])

    # Stream 0 has never been captured. Its only eligible window (symbol 3) starts 4808 samples after
    # the normal cell's window of symbol 4, just past the horizon, so stream 2 is still captured there.
    # Stream 0 is then in symbol 0, so the 16 extra samples of a long symbol decide the case.
    fourth_window = normal.cell_timing + SYMBOL_STARTS[4] + PREFIXES[4]
    case.look_ahead_stream(0, fourth_window + 4808 - SYMBOL_STARTS[3] - PREFIXES[3], 1 << 3)
    case.start()

    case.wait(5400)
    case.load(1, port0.next_instance(5400))
    case.load(2, normal.next_instance(5400))
    case.load(3, port2.next_instance(5400))

    case.finish()
    case.read_health(0x01F1)
    case.read(model.REG_SUBFRAME, 0x3FF)
    final_streams(case, range(4))
    for stream in range(1, 4):
        case.read(stream_register(stream, PATTERN_LOW))
        case.read(stream_register(stream, PATTERN_HIGH))
    case.read_taps(range(4, 12), (0, 1))
    case.end()
    return case


def run_late_cell():
    case = Case("late_cell", 404, 10240, lanes_typical(), 21)

    # The late cell's timing estimate is one sample early, so its capture steps the delays.
    late0 = case.add_pilot(1000, PORT01_MASK, main_delay=12, far_delay=150, frequency=55.0, timing_error=-1)
    late1 = case.add_pilot(1000, PORT01_MASK, main_delay=12, far_delay=150, frequency=55.0, timing_error=-1)
    synchronized = case.add_pilot(0, PORT23_MASK, main_delay=15, frequency=-10.0)
    prepare(case, [(0, late0), (1, late1), (2, synchronized)])

    # Stream 3 starts its subframe in the word of the late cell's second window, with symbol 2 as its
    # first eligible window, 4544 samples later. It has never been captured, so that window is skipped.
    second_window = late0.cell_timing + SYMBOL_STARTS[4] + PREFIXES[4]
    case.look_ahead_stream(3, second_window, 1 << 2)
    case.start()

    case.wait(5000)
    case.load(2, synchronized.next_instance(5000))
    case.wait(6300)
    case.load(0, late0.next_instance(6300))
    case.load(1, late1.next_instance(6300))

    case.finish()
    case.read_health(0x00F1)
    final_streams(case, range(4))
    case.read_taps(range(12))
    case.end()
    return case


def run_offset_cells():
    case = Case("offset_cells", 505, 16752, lanes_typical(), 11)
    first0 = case.add_pilot(0, PORT01_MASK, main_delay=10, frequency=40.0)
    first1 = case.add_pilot(0, PORT01_MASK, main_delay=10, frequency=40.0)
    second0 = case.add_pilot(3000, PORT01_MASK, main_delay=14, frequency=-25.0)
    second1 = case.add_pilot(3000, PORT01_MASK, main_delay=14, frequency=-25.0)
    prepare(case, [(0, first0), (1, first1), (2, second0), (3, second1)])
    case.start()

    case.wait(5300)
    case.load(0, first0.next_instance(5300))
    case.load(1, first1.next_instance(5300))
    case.wait(5900)
    case.load(2, second0.next_instance(5900))
    case.load(3, second1.next_instance(5900))
    case.wait(12400)
    case.load(0, first0.next_instance(12400))
    case.load(1, first1.next_instance(12400))

    case.finish()
    case.read_health(0x00F1)
    final_streams(case, range(4))
    case.read_taps(range(16), (0, 1, 2))
    case.end()
    return case


def run_competing():
    # Streams 2 and 3 on one grid, one symbol apart: the first window is a tie and goes to stream 2, whose next
    # window must then give way to stream 3, now the older. Stream 1 is a second port of stream 2's cell.
    case = Case("competing", 1212, SUBFRAME_SAMPLES + 128, lanes_typical(), 14)
    early = case.add_pilot(0, 0x0204, main_delay=9, frequency=15.0)
    late = case.add_pilot(0, 0x0408, main_delay=13, frequency=-30.0)
    early_other_port = case.add_pilot(0, 0x0204, main_delay=9, frequency=15.0)

    # Lane 3 sends invalid codes for 65,600 data symbols while the lanes stay aligned, which takes
    # its code error count to the limit. The symbols decode as 0 and go out in the words.
    invalid = (12992, 29392)
    case.errors = {3: [(3,) + invalid]}
    prepare(case, [(2, early), (3, late), (1, early_other_port)])
    case.start()
    case.invalid_codes(3, *invalid)

    # The first capture serves streams 1 and 2 and the second stream 3 alone, whose update must end
    # earlier after its correlation.
    early_window = SYMBOL_STARTS[2] + PREFIXES[2]
    late_window = SYMBOL_STARTS[10] + PREFIXES[10]
    case.wait(early_window + 4800 + 64)
    case.tracker_span(early_window, (1, 2))
    case.wait(9600)
    case.load(2, early.next_instance(9600))
    case.load(3, late.next_instance(9600))
    case.load(1, early_other_port.next_instance(9600))
    case.wait(late_window + 4800 + 64)
    case.tracker_span(late_window, (3,))

    case.finish()
    case.read_health(0x00F1, lanes_with_errors=(3,))
    if case.crsic.core.lane_errors[3][0] < 0xFFFF:
        raise model.ModelError("competing: lane 3 counts %d code errors" % case.crsic.core.lane_errors[3][0])
    case.write(model.REG_LANE_ERRORS + 3, 0)
    case.read(model.REG_LANE_ERRORS + 3)
    final_streams(case, (1, 2, 3))
    case.read_taps(range(4, 16), (0, 1))
    case.end()
    return case


def run_lane_reset():
    case = Case("lane_reset", 606, LANE_RESET_MARKER + 256, lanes_typical(), 3, frame_start=LANE_RESET_MARKER)
    pilots = [case.add_pilot(0, PORT01_MASK, main_delay=11, frequency=1.5, configured_frequency=0),
              case.add_pilot(0, PORT23_MASK, main_delay=11, frequency=1.5, configured_frequency=0),
              case.add_pilot(1000, PORT01_MASK, main_delay=5, frequency=-2.0, configured_frequency=0),
              case.add_pilot(1000, PORT01_MASK, main_delay=5, frequency=-2.0, configured_frequency=0)]
    prepare(case, list(enumerate(pilots)), silence=(5600, LANE_RESET_MARKER - 512))
    case.start()

    # Each lane is reset twice, once followed by a ring access and once by a waveform beat.
    plan = [(5200, 0, "ring", model.REG_ID), (5500, 1, "beat", 0), (5800, 2, "ring", stream_register(2, CELL_TIMING)),
            (6100, 3, "beat", 1), (6400, 0, "beat", 2), (6700, 1, "ring", model.REG_CONFIG),
            (7000, 2, "beat", 3), (7300, 3, "ring", model.REG_LOOP_GAIN)]
    for sample, lane, kind, target in plan:
        case.wait(sample)
        case.reset(lane, 400)
        if kind == "ring":
            case.access_after_reset(target)
        else:
            case.beat_after_reset(target, pilots[target].next_instance(LANE_RESET_MARKER - 1))
    case.wait(7600)
    case.read(model.REG_STATUS, 0x11F1)
    case.read(model.REG_DESKEW_ERRORS)
    for stream in range(4):
        case.read(stream_register(stream, BUFFER_STATE))
    case.before_marker()

    case.finish()
    case.read_health(0x00F1)
    case.read(model.REG_SUBFRAME, 0x3FF)
    final_streams(case, range(4))
    case.read_taps(range(4), (0, 1, 2, 3))
    case.end()
    return case


def run_core_reset():
    case = Case("core_reset", 707, CORE_RESET_MARKER + 256, lanes_typical(), 28, frame_start=CORE_RESET_MARKER)
    port0 = case.add_pilot(0, PORT01_MASK, main_delay=13, frequency=2.5, configured_frequency=0)
    port2 = case.add_pilot(0, PORT23_MASK, main_delay=13, frequency=2.5, configured_frequency=0)

    # Lane 3 sends invalid codes from inside the second core reset to the first block boundary that
    # comes at least 32 symbols after the reset ends. The receiver is held in reset and then waits
    # for that boundary's comma, so lane 3 must count none of them.
    second_reset = 5990
    second_release = model.sample_slot(second_reset) + int(math.ceil(2000 / model.SYMBOL_NS))
    comma_block = (second_release + 32 + model.BLOCK_SLOTS - 1) // model.BLOCK_SLOTS
    invalid = (second_reset + 24, model.BLOCK_SAMPLES * comma_block)
    case.errors = {3: [(3,) + invalid]}
    prepare(case, [(0, port0), (1, port2)], silence=(5600, CORE_RESET_MARKER - 512))
    case.start()

    case.wait(5200)
    case.reset(4, 3000)
    case.access_in_reset(model.REG_ID)
    case.access_after_reset(model.REG_LOOP_GAIN)
    case.wait(second_reset)
    case.reset(4, 2000)
    if case.previous_reset != second_release:
        raise model.ModelError("core_reset: the second reset ends at slot %d, not %d" % (case.previous_reset,
                                                                                         second_release))
    case.invalid_codes(3, *invalid)
    case.beat_after_reset(0, port0.next_instance(CORE_RESET_MARKER - 1))

    # reset values and kept taps
    case.wait(6400)
    case.read(model.REG_SUBFRAME, 0x3FF)
    case.read(model.REG_STATUS, 0x11F1)
    case.read(model.REG_DESKEW_ERRORS)
    case.read_stream(0, (UPDATES, BUFFER_STATE, TIMING, FREQUENCY, INTEGRATOR))
    case.read(stream_register(0, STREAM_CONTROL))
    case.read_taps(range(2), (0, 1))

    # set up again
    case.write(model.REG_LOOP_GAIN, LOOP_GAIN)
    case.write(model.REG_SUBFRAME, (case.first_subframe + 1) % 40)
    for stream, pilot in ((0, port0), (1, port2)):
        case.write(stream_register(stream, CELL_TIMING), pilot.cell_timing)
        case.write(stream_register(stream, NORMAL_MASK), pilot.normal_mask)
        case.write(stream_register(stream, TIMING), pilot.timing)
        case.write(stream_register(stream, STREAM_CONTROL), 1)
    case.load(1, port2.next_instance(CORE_RESET_MARKER - 1))
    case.before_marker()

    case.finish()
    case.read_health(0x01F1)
    case.read(model.REG_SUBFRAME, 0x3FF)
    final_streams(case, range(2))
    case.read_taps(range(4), (0, 1))
    case.end()
    return case


def run_ring_reset():
    case = Case("ring_reset", 808, 5120, lanes_typical(), 33)
    port0 = case.add_pilot(0, PORT01_MASK, main_delay=7, frequency=15000.0, timing_error=1)
    port1 = case.add_pilot(0, PORT01_MASK, main_delay=7, frequency=15000.0)
    prepare(case, [(0, port0), (1, port1)])

    # Loop gains at their limits: the channel estimates clip at 12 bits, and the integrators,
    # started near opposite ends of their range, clip at 24 bits in the update.
    case.write(model.REG_LOOP_GAIN, 18)
    case.write(stream_register(0, INTEGRATOR), 0x600000)
    case.write(stream_register(1, INTEGRATOR), -0x7C0000)

    # Stream 1's tap 0 starts 45 degrees ahead of the channel, which makes its phase error negative.
    for antenna in range(4):
        delay, tap_q, tap_i = case.crsic.core.taps[4 + antenna][0]
        turned = complex(tap_i, tap_q) * cmath.exp(0.25j * math.pi)
        case.write(tap_register(4 + antenna, 0), tap_value(delay, int(round(turned.imag)), int(round(turned.real))))

    # Every captured sample carries a single error in bit 0. At this corr_shift a missed correction
    # moves the taps that no path feeds.
    case.write(model.REG_ECC_INJECT, 0x001)
    case.start()

    case.wait(1200)
    case.reset(5, 300)
    case.access_after_reset(stream_register(0, TIMING))

    # Ring resets cut two writes while the core decodes and executes them, and a read while it
    # waits for the tap store. The writes go to stream 3, which is not used.
    case.wait(1600)
    case.cut_access(stream_register(3, CELL_TIMING), 3, 0x1234)
    case.access_after_reset(stream_register(3, CELL_TIMING))
    case.cut_access(stream_register(3, NORMAL_MASK), 4, 0x0891)
    case.access_after_reset(stream_register(3, NORMAL_MASK))
    case.cut_access(tap_register(2, 5), 5)
    case.access_after_reset(tap_register(2, 5))

    case.wait(3600)
    case.reset(5, 300)
    case.access_after_reset(model.REG_CONFIG)
    case.reset(5, 300)
    case.frame_in_reset(model.REG_ID)

    case.finish()
    case.read_health(0x00F1)
    final_streams(case, range(2))
    case.read_taps(range(8))
    case.end()
    limits = [(stream.integrator, stream.pending_frequency) for stream in case.crsic.core.streams[:2]]
    if limits != [(0x7FFFFF, 0x7FFFFF), (-0x800000, -0x800000)]:
        raise model.ModelError("ring_reset: the loops end at %s, not at the limits" % limits)
    return case


def run_loads():
    case = Case("loads", 909, 5120, lanes_typical(), 0)
    near = case.add_pilot(0, PORT01_MASK, main_delay=10, frequency=35.0)
    far = case.add_pilot(3000, PORT01_MASK, main_delay=6, frequency=-45.0)
    case.stream_pilots = {0: 0, 1: 1}
    case.synthesize()
    case.build_model()
    case.write(model.REG_LOOP_GAIN, LOOP_GAIN)
    case.write(model.REG_SUBFRAME, case.first_subframe)
    for stream, pilot in ((0, near), (1, far)):
        case.configure(stream, pilot, pilot.taps(case.generator, 12))

    # empty, full and missing stream
    first = near.next_instance(-20)
    case.load(0, first)
    case.read(stream_register(0, BUFFER_STATE))
    case.load(0, near.next_instance(first["start"]))
    case.read(stream_register(0, BUFFER_STATE))
    case.read(model.REG_LOAD_DISCARDS)
    case.load(5, kind=2, waveform=0)
    case.read(model.REG_LOAD_DISCARDS)
    case.start()

    # load cut by its symbol
    case.wait(2970)
    case.load(1, far.next_instance(0), cut=True)
    case.wait(3350)
    case.read(stream_register(1, BUFFER_STATE))
    case.read(stream_register(1, SKIPPED_SYMBOLS))
    case.read(model.REG_LOAD_DISCARDS)

    # early wave_last, then good load
    case.wait(3700)
    case.load(1, far.next_instance(3700), kind=1)
    case.wait(4100)
    case.read(stream_register(1, BUFFER_STATE))
    case.read(model.REG_LOAD_DISCARDS)
    case.wait(4400)
    case.load(1, far.next_instance(4400))

    case.finish()
    case.read_health(0x00F1)
    final_streams(case, range(2))
    case.read_taps(range(4), (0, 1))
    case.end()
    return case


def run_lane_errors():
    lanes = [(0, 0, 2, 5), (0, 3020, 6, 1), (0, 5540, 0, 8), (0, 1260, 11, 3)]
    probe = Case("lane_errors", 1010, LANE_ERRORS_MARKER + 256, lanes, 39, frame_start=LANE_ERRORS_MARKER)
    port0 = probe.add_pilot(0, PORT01_MASK, main_delay=9, frequency=-1.0, configured_frequency=0)
    port1 = probe.add_pilot(0, PORT01_MASK, main_delay=9, frequency=-1.0, configured_frequency=0)
    probe.stream_pilots = {0: 0, 1: 1}
    probe.synthesize()

    # The slip comes first, with the lanes aligned. The D28.5 follows while they are not, because
    # the byte it decodes to depends on the transmitter's disparity, which the model cannot know.
    slip, flip = None, None
    for sample in range(5536, 6400, BLOCK_SAMPLES):
        if slip is None and usable_error(probe.signal, 2, 2, sample):
            slip = sample
        elif slip is not None and sample >= slip + 48 and usable_error(probe.signal, 1, 1, sample):
            flip = sample
            break
    case = probe
    case.errors = {2: [(2, slip)], 1: [(1, flip)]}
    case.silence(flip + 256, LANE_ERRORS_MARKER - 512)
    case.build_model()
    case.read(model.REG_ID, 0xFFFFFF)
    case.write(model.REG_LOOP_GAIN, LOOP_GAIN)
    case.write(model.REG_SUBFRAME, case.first_subframe)
    for stream, pilot in ((0, port0), (1, port1)):
        case.configure(stream, pilot, pilot.taps(case.generator, 12))
    for stream, pilot in ((0, port0), (1, port1)):
        case.load(stream, pilot.next_instance(-20))
    case.start()
    case.lane_error(2, 2, slip)
    case.lane_error(1, 1, flip)

    # The outage stops the stream timers, so these waveforms serve the first symbol after it.
    case.wait(5200)
    case.load(0, port0.next_instance(LANE_ERRORS_MARKER - 1))
    case.load(1, port1.next_instance(LANE_ERRORS_MARKER - 1))
    case.wait(flip + 400)
    case.read(model.REG_DESKEW_ERRORS)
    case.read(model.REG_STATUS, 0x11F1)
    case.before_marker()

    case.finish()
    case.read_health(0x01F1, lanes_with_errors=(1, 2))
    if not any(case.crsic.core.lane_errors[1]):
        raise model.ModelError("lane_errors: lane 1 counts %s" % case.crsic.core.lane_errors[1])
    case.read(model.REG_SUBFRAME, 0x3FF)
    case.write(model.REG_DESKEW_ERRORS, 1)
    case.write(model.REG_LANE_ERRORS + 1, 0)
    case.read(model.REG_DESKEW_ERRORS)
    case.read(model.REG_LANE_ERRORS + 1)
    case.read(model.REG_LANE_ERRORS + 2)
    final_streams(case, range(2))
    case.read_taps(range(8), (0, 1))
    case.end()
    case.slip, case.flip = slip, flip
    return case


def usable_error(signal, lane, kind, sample):
    """True where the disparity error that a lane error causes cannot be read two ways.

    After the error the receiver's running disparity is the opposite of the transmitter's until
    the first sub-block that is not a plain neutral one. That sub-block must be unbalanced,
    because a receiver may count the other kind (D.x.3 or D.7 in the wrong column) either way."""
    if model.marker_block(sample // BLOCK_SAMPLES, LANE_ERRORS_MARKER):
        return False
    block = signal[sample:sample + BLOCK_SAMPLES]
    values = []
    for samples in block:
        in_phase, quadrature = samples[lane]
        values.extend(value & 0xFF for value in (in_phase, in_phase >> 8, quadrature, quadrature >> 8))
    if kind == 2:
        dropped = values.pop(0)
        six_unbalanced = bin(model.SIX_NEGATIVE[dropped & 31]).count("1") != 3
        four_unbalanced = dropped >> 5 in (0, 4, 7)
        if six_unbalanced == four_unbalanced:
            return True
    for value in values:
        for special, unbalanced in ((value & 31 == 7, bin(model.SIX_NEGATIVE[value & 31]).count("1") != 3),
                                    (value >> 5 == 3, value >> 5 in (0, 4, 7))):
            if unbalanced:
                return True
            if special:
                return False
    return False


def run_taps():
    case = Case("taps", 1111, 5632, lanes_typical(), 8)
    near = case.add_pilot(0, PORT01_MASK, main_delay=10, frequency=20.0)
    far = case.add_pilot(3000, PORT01_MASK, main_delay=4, frequency=-40.0)
    case.stream_pilots = {0: 0, 1: 1}
    case.synthesize()
    case.build_model()
    case.write(model.REG_LOOP_GAIN, LOOP_GAIN)
    case.write(model.REG_SUBFRAME, case.first_subframe)
    case.configure(0, near, near.taps(case.generator, 12))
    case.configure(1, far, far.taps(case.generator, 12))

    # single and double errors
    case.write(model.REG_ECC_INJECT, 0x100)
    case.load(0, near.next_instance(-20))
    case.write(model.REG_ECC_INJECT, 0x300)
    case.load(1, far.next_instance(0))
    case.write(model.REG_ECC_INJECT, 0x001)
    case.read(model.REG_ECC_INJECT)
    spare = [(20, 3), (37, 0), (63, 7)]
    for word, tap in spare:
        case.write(tap_register(word, tap), tap_value(200 + tap, -1000 + word, 1500 - 3 * word))
    case.start()

    # taps during stream 0 cancel
    case.wait(900)
    case.read_taps((0, 3), (0, 5))
    for tap, (delay, tap_q, tap_i) in enumerate(far.taps(case.generator, 40)[1]):
        case.write(tap_register(5, tap), tap_value(delay, tap_q, tap_i))
    case.write(tap_register(9, 2), tap_value(17, 333, -444))
    case.read(tap_register(9, 2))
    case.read(tap_register(20, 3))

    # timing, integrator and frequency before stream 0's update
    if ECO_STEPS:
        case.wait(2300)
        case.write(stream_register(0, TIMING), 12)
        case.write(stream_register(0, INTEGRATOR), 3200)
        case.write(stream_register(0, FREQUENCY), -1500)

    case.wait(2600)
    case.write(model.REG_ECC_INJECT, 0)

    # taps during stream 0 update
    case.wait(3300)
    case.read_taps((4, 5, 6, 7), (0, 7))
    case.write(tap_register(50, 1), tap_value(3, -2048, 2047))
    case.read(tap_register(50, 1))
    case.write(tap_register(14, 6), tap_value(99, 1, -1))
    case.read(tap_register(14, 6))
    case.wait(4100)
    case.read(tap_register(37, 0))
    case.read(tap_register(63, 7))
    case.read_taps((5,), range(8))

    # The update moves the written timing, adds its error to the written integrator and replaces the
    # written frequency, and writes after it stand. At a timing of 12 the early lag sits on the path
    # one sample late and the late lag on a weak one, so the step is -1 and moves every delay of the
    # stream. The second write puts the timing back on the channel.
    if ECO_STEPS:
        case.wait(5100)
        updated = case.read_stream(0, (TIMING, INTEGRATOR, FREQUENCY))
        if updated[0] == 12 or updated[1] == 3200 or updated[2] == -1500 & 0xFFFFFF:
            raise model.ModelError("taps: stream 0's update leaves %s, as the ring wrote it" % updated)
        case.write(stream_register(0, TIMING), 10)
        case.write(stream_register(0, INTEGRATOR), 2600)
        case.write(stream_register(0, FREQUENCY), 2500)
        case.read_stream(0, (TIMING, INTEGRATOR, FREQUENCY))

    case.finish()
    case.read_health(0x00F1)
    case.read(model.REG_ECC_CORRECTED)
    case.read(model.REG_ECC_UNCORRECTABLE)
    case.read(model.REG_ECC_INJECT)

    # counters clear on any write
    case.write(model.REG_ECC_CORRECTED, 0x1234)
    case.write(model.REG_ECC_UNCORRECTABLE, 0)
    case.write(model.REG_LOAD_DISCARDS, 7)
    case.read(model.REG_ECC_CORRECTED)
    case.read(model.REG_ECC_UNCORRECTABLE)
    case.read(model.REG_LOAD_DISCARDS)

    # The measured figures are only known after a clear, once the traffic is over.
    case.write(model.REG_SAMPLE_CYCLES, 0)
    case.write(model.REG_UPDATE_CYCLES, 0x5A5A)
    case.read(model.REG_SAMPLE_CYCLES)
    case.read(model.REG_UPDATE_CYCLES)

    # addresses with no register
    for address in (0x0005, 0x0014, stream_register(0, 0xD), stream_register(STREAMS, STREAM_CONTROL),
                    tap_register(64, 0), 0x0100):
        case.unmapped(address)
    case.unmapped(0x000F, write=True, value=0x12345678)
    case.unmapped(stream_register(STREAMS, CELL_TIMING), write=True, value=100)

    final_streams(case, range(2))
    case.read_taps(range(8))
    case.end()
    return case


RUNS = {
    "workload": run_workload,
    "deskew": run_deskew,
    "mbsfn": run_mbsfn,
    "late_cell": run_late_cell,
    "offset_cells": run_offset_cells,
    "competing": run_competing,
    "lane_reset": run_lane_reset,
    "core_reset": run_core_reset,
    "ring_reset": run_ring_reset,
    "loads": run_loads,
    "lane_errors": run_lane_errors,
    "taps": run_taps,
}


# BAD INPUTS
# The bench must fail on each of these folders, which run no traffic: an access expected to find
# no register at the ID register, a read whose ring reset comes after its answer has started, a
# write whose ring reset comes after it was done, with a read that expects it undone, and a
# subframe grid moved to a block that the transmitters have already sent.
BAD_SCRIPTS = {
    "bad_unmapped": [(0x0C, 0, model.REG_ID, 0)],
    "bad_cut": [(0x0E, 300, model.REG_ID, 70), (0x09, 0, 1000, 0)],
    "bad_cut_write": [(0x0E, 300, 0x1234 << 16 | stream_register(3, CELL_TIMING), 0x106),
                      (0x0A, 1, stream_register(3, CELL_TIMING), 0)],
    "bad_frame": [(0x08, 32, 0, 0), (0x01, 160, 0, 0), (0x0F, 64, 0, 0)],
}


def write_bad_case(folder, script):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "lanes.hex"), "w") as handle:
        for lane in lanes_typical():
            for value in lane:
                handle.write(hex_word(value, 8) + "\n")
    for name in ("samples.hex", "waves.hex"):
        open(os.path.join(folder, name), "w").close()
    with open(os.path.join(folder, "script.hex"), "w") as handle:
        for opcode, a, b, c in script + [(0, 0, 0, 0)]:
            handle.write(hex_word(opcode, 2) + hex_word(a, 6) + hex_word(b, 8) + hex_word(c, 8) + "\n")
    with open(os.path.join(folder, "expected.hex"), "w") as handle:
        handle.write("80" + "0" * 38 + "\n")


# SELF-CHECK
def self_check():
    """The workload with its interferers replaced by the model's own estimate must cancel exactly.

    Only the words before stream 0's second symbol are compared, because from there on the taps
    come from correlations of the received signal, which differs between the two passes."""
    first = run_workload()
    limit = 8784
    estimate = {word["sample"]: word["estimate"] for word in first.crsic.words}
    clean = first.clean
    signal = []
    overflow = 0
    for sample in range(first.length):
        word = []
        for antenna in range(4):
            value = clean[sample][antenna]
            if sample < limit:
                value = (value[0] + estimate[sample][antenna][0], value[1] + estimate[sample][antenna][1])
            overflow += any(abs(part) > 32767 for part in value)
            word.append((max(-32768, min(32767, value[0])), max(-32768, min(32767, value[1]))))
        signal.append(tuple(word))
    second = run_workload(signal)
    mismatches = 0
    interference = 0.0
    for word in second.crsic.words:
        sample = word["sample"]
        if sample >= limit:
            continue
        if word["output"] != clean[sample]:
            mismatches += 1
        interference += sum(abs(complex(*part)) ** 2 for part in estimate[sample])
    noise = 2 * NOISE_LEVEL ** 2 * 4 * limit
    print("self-check: %d words, interference %.1f dB over the noise, %d words differ from the clean signal,"
          " %d saturated" % (limit, 10 * math.log10(interference / noise), mismatches, overflow))
    return mismatches == 0 and overflow == 0


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="*", help="runs to write, all by default")
    repository = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--out", default=os.path.join(repository, "tests", "cases"))
    parser.add_argument("--check", action="store_true", help="run the model self-check and write nothing")
    parser.add_argument("--eco", action="store_true", help="add the tracker ECO's steps to the taps run")
    arguments = parser.parse_args()

    global ECO_STEPS
    ECO_STEPS = arguments.eco

    if not self_check():
        return 1
    if arguments.check:
        return 0
    names = arguments.runs or list(RUNS)
    for name in names:
        if name not in RUNS:
            parser.error("no run named %s" % name)
    for name in names:
        case = RUNS[name]()
        case.write_files(os.path.join(arguments.out, name))
        print(case.summary())
    if not arguments.runs:
        for name, script in BAD_SCRIPTS.items():
            write_bad_case(os.path.join(arguments.out, name), script)
    return 0


if __name__ == "__main__":
    sys.exit(main())
