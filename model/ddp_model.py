# Chambal-DDP reference model

import math
import sys
from dataclasses import dataclass

TILES = 8
MAX_CHANNELS = 1024
SAMPLES_PER_BEAT = 4
SLOTS_PER_WORD = 3
SRAM_WORDS = 256

SAMPLE_BITS = 16
SUM_BITS = 32
COORD_BITS = 24
FRACTION_BITS = 12
WEIGHT_BITS = 16
WEIGHT_FRACTION_BITS = 15
LENGTH_BITS = 10
ROWS_BITS = 10
CHANNEL_BITS = 11

ONE = 1 << FRACTION_BITS
COORD_LIMIT = MAX_CHANNELS << FRACTION_BITS
SCALE_LIMIT = (1 << (COORD_BITS - 1)) - 1
SUM_MIN = -(1 << (SUM_BITS - 1))
SUM_MAX = (1 << (SUM_BITS - 1)) - 1


# Register and port values are masked to their field width on entry, so -4096
# and 0xFFF000 give the same scale. They come back raw (unsigned patterns),
# while values that have no port (Q, d, v) come back signed.

def raw(value, bits):
    return value & ((1 << bits) - 1)


def signed(value, bits):
    value = raw(value, bits)
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def fixed(value, fraction_bits, bits):
    return raw(round(value * (1 << fraction_bits)), bits)


def saturate(value):
    return min(max(value, SUM_MIN), SUM_MAX)


# View registers

@dataclass(frozen=True)
class View:
    channels: int
    geometry: int
    origin0: int
    origin_step: int
    scale_num: int
    denom0: int
    denom_step: int
    weight: int

    @classmethod
    def from_fields(cls, channels, rows, row_length, origin0, origin_step,
                    scale_num, denom0, denom_step, weight0, weight_step):
        geometry = raw(rows, ROWS_BITS) | raw(row_length, LENGTH_BITS) << 16
        weight = raw(weight0, WEIGHT_BITS) | raw(weight_step, WEIGHT_BITS) << 16
        return cls(raw(channels, CHANNEL_BITS), geometry,
                   raw(origin0, COORD_BITS), raw(origin_step, COORD_BITS),
                   raw(scale_num, COORD_BITS), raw(denom0, COORD_BITS),
                   raw(denom_step, COORD_BITS), weight)

    @property
    def rows(self):
        return raw(self.geometry, ROWS_BITS)

    @property
    def row_length(self):
        return raw(self.geometry >> 16, LENGTH_BITS)

    @property
    def weight0(self):
        return raw(self.weight, WEIGHT_BITS)

    @property
    def weight_step(self):
        return raw(self.weight >> 16, WEIGHT_BITS)

    def registers(self):
        return [self.channels, self.geometry, self.origin0, self.origin_step,
                self.scale_num, self.denom0, self.denom_step, self.weight]


@dataclass(frozen=True)
class RowParameters:
    origin: int
    scale: int
    weight: int
    length: int
    last: int


# Scale division

def divide(scale_num, denominator):
    numerator = signed(scale_num, COORD_BITS)
    denominator = raw(denominator, COORD_BITS)
    magnitude = abs(numerator)

    # limit the quotient, also for a zero denominator
    if denominator == 0:
        quotient = SCALE_LIMIT
    else:
        quotient = min((magnitude << FRACTION_BITS) // denominator, SCALE_LIMIT)

    if numerator < 0:
        quotient = -quotient
    return raw(quotient, COORD_BITS)


# Row generator

def row_denominator(view, row):
    return raw(view.denom0 + row * view.denom_step, COORD_BITS)


def row_parameters(view, row):
    origin = raw(view.origin0 + row * view.origin_step, COORD_BITS)
    scale = divide(view.scale_num, row_denominator(view, row))
    weight = raw(view.weight0 + row * view.weight_step, WEIGHT_BITS)
    last = 1 if row == view.rows - 1 else 0
    return RowParameters(origin, scale, weight, view.row_length, last)


# Detector load

def load_beats(samples, channels):
    channels = raw(channels, CHANNEL_BITS)
    beats = []
    for j in range(-(-channels // SAMPLES_PER_BEAT)):
        data = 0
        for slot in range(SAMPLES_PER_BEAT):
            channel = SAMPLES_PER_BEAT * j + slot
            if channel < len(samples):
                data |= raw(samples[channel], SAMPLE_BITS) << (SAMPLE_BITS * slot)
        beats.append(data)
    return beats


def integrate(beats, channels):
    channels = raw(channels, CHANNEL_BITS)
    words = []
    total = 0
    for j, data in enumerate(beats):
        sums = [total]

        # zero the channels at and past N
        for slot in range(SAMPLES_PER_BEAT):
            channel = SAMPLES_PER_BEAT * j + slot
            if channel < channels:
                total += signed(data >> (SAMPLE_BITS * slot), SAMPLE_BITS)
            sums.append(total)

        # pack words 2j and 2j+1
        for first in (0, 2):
            word = 0
            for slot in range(SLOTS_PER_WORD):
                word |= raw(sums[first + slot], SUM_BITS) << (SUM_BITS * slot)
            words.append(word)
    return words


def table_words(samples, channels):
    return integrate(load_beats(samples, channels), channels)


def prefix_sums(samples, channels):
    sums = [0]
    for channel in range(raw(channels, CHANNEL_BITS)):
        sums.append(sums[-1] + signed(samples[channel], SAMPLE_BITS))
    return sums


def sram_location(word_index):
    return word_index & 1, (word_index >> 1) & (SRAM_WORDS - 1)


def word_slot(word, slot):
    return raw(word >> (SUM_BITS * slot), SUM_BITS)


# Feeder reply

def read_word(channels, index):
    if index < channels:
        return index >> 1
    return (channels - 1) >> 1


def feeder_reply(words, channels, index):
    channels = raw(channels, CHANNEL_BITS)
    index = raw(index, CHANNEL_BITS)
    word = words[read_word(channels, index)]

    # repeat P[N] past the end
    if index >= channels:
        slot = 2 if channels % 2 == 0 else 1
        return word_slot(word, slot), word_slot(word, slot)

    slot = index & 1
    return word_slot(word, slot), word_slot(word, slot + 1)


# Edge mapping

def edge_position(origin, scale, edge):
    return signed(origin, COORD_BITS) + edge * signed(scale, COORD_BITS)


def edge_coordinate(origin, scale, edge):
    return min(max(edge_position(origin, scale, edge), 0), COORD_LIMIT)


def edge_index(coordinate):
    return coordinate >> FRACTION_BITS, coordinate & (ONE - 1)


# Interpolation and weighting

def interpolate(low, high, fraction):
    low = signed(low, SUM_BITS)
    high = signed(high, SUM_BITS)
    return low + (((high - low) * fraction + (ONE >> 1)) >> FRACTION_BITS)


def overlap(q_low, q_high, scale):
    difference = q_high - q_low
    if signed(scale, COORD_BITS) < 0:
        return -difference
    return difference


def weigh(difference, weight):
    weight = raw(weight, WEIGHT_BITS)
    half = 1 << (WEIGHT_FRACTION_BITS - 1)
    return (difference * weight + half) >> WEIGHT_FRACTION_BITS


def accumulate(partial_sum, contribution):
    return raw(saturate(signed(partial_sum, SUM_BITS) + contribution), SUM_BITS)


def edge_value(words, channels, origin, scale, edge):
    index, fraction = edge_index(edge_coordinate(origin, scale, edge))
    low, high = feeder_reply(words, channels, index)
    return interpolate(low, high, fraction)


def voxel_contribution(words, channels, parameters, voxel):
    q_low = edge_value(words, channels, parameters.origin, parameters.scale,
                       voxel)
    q_high = edge_value(words, channels, parameters.origin, parameters.scale,
                        voxel + 1)
    difference = overlap(q_low, q_high, parameters.scale)
    return weigh(difference, parameters.weight)


def row_contributions(words, channels, parameters, voxels):
    values = [edge_value(words, channels, parameters.origin, parameters.scale,
                         edge) for edge in range(voxels + 1)]
    return [weigh(overlap(values[j], values[j + 1], parameters.scale),
                  parameters.weight) for j in range(voxels)]


# Voxel stream

@dataclass(frozen=True)
class Beat:
    row: int
    low: int
    high: int


def stream_beats(sums, rows, row_length):
    if len(sums) != 2 * rows * row_length:
        raise ValueError("voxel count does not match the geometry")
    beats = []
    for position in range(rows * row_length):
        marker = 1 if position % row_length == 0 else 0
        beats.append(Beat(marker, raw(sums[2 * position], SUM_BITS),
                          raw(sums[2 * position + 1], SUM_BITS)))
    return beats


def beat_sums(beats):
    sums = []
    for beat in beats:
        sums.extend((beat.low, beat.high))
    return sums


# One tile on its view

def tile_stream(view, words, beats):
    row = -1
    parameters = None
    beat_in_row = 0
    row_errors = 0
    output = []
    for beat in beats:

        # take the next row at each marker
        if beat.row:
            if row >= 0 and beat_in_row < parameters.length:
                row_errors += 1
            row += 1
            if row >= view.rows:
                raise ValueError("stream has more rows than the view")
            parameters = row_parameters(view, row)
            beat_in_row = 0
        elif parameters is None:
            raise ValueError("stream does not begin with a row marker")
        elif beat_in_row >= parameters.length:
            row_errors += 1

        # add the view to voxels 2b and 2b+1
        voxel = 2 * beat_in_row
        low = voxel_contribution(words, view.channels, parameters, voxel)
        high = voxel_contribution(words, view.channels, parameters, voxel + 1)
        output.append(Beat(beat.row, accumulate(beat.low, low),
                           accumulate(beat.high, high)))
        beat_in_row += 1
    return output, row_errors


# Whole macro

def macro_stream(views, tables, beats):
    if len(views) != TILES or len(tables) != TILES:
        raise ValueError("the macro needs eight views and eight tables")
    row_errors = []
    for view, words in zip(views, tables):
        beats, errors = tile_stream(view, words, beats)
        row_errors.append(errors)
    return beats, row_errors


def macro_sums(views, samples, sums):
    tables = [table_words(s, v.channels) for v, s in zip(views, samples)]
    beats = stream_beats(sums, views[0].rows, views[0].row_length)
    output, _ = macro_stream(views, tables, beats)
    return beat_sums(output)


# Fan-beam workload

WORKLOAD_ANGLES = (-40.0, -25.0, -10.0, 5.0, 20.0, 35.0, 165.0, 195.0)
WORKLOAD_SLICE = 512
WORKLOAD_CHANNELS = 1024
SOURCE_DISTANCE = 800.0
DETECTOR_DISTANCE = 1200.0
CHANNEL_PITCH = 1.5
WORKLOAD_PHANTOM = (
    (0.0, 0.0, 230.0, 1.0),
    (-60.0, 40.0, 70.0, 0.5),
    (90.0, -80.0, 40.0, -0.8),
)
WORKLOAD_PEAK = 24000.0
WORKLOAD_WEIGHT = 0.5


def fit_line(values):
    count = len(values)
    mean_x = (count - 1) / 2
    mean_y = sum(values) / count
    spread = sum((x - mean_x) ** 2 for x in range(count))
    slope = sum((x - mean_x) * (y - mean_y)
                for x, y in enumerate(values)) / spread
    return mean_y - slope * mean_x, slope


def workload_view(angle):
    theta = math.radians(angle)
    rows = WORKLOAD_SLICE
    half = WORKLOAD_SLICE / 2

    # lengths in channel pitches at the detector
    gain = DETECTOR_DISTANCE / CHANNEL_PITCH ** 2
    numerator = gain * math.cos(theta)
    depths = [(row + 0.5 - half) * math.cos(theta) for row in range(rows)]
    denominators = [(SOURCE_DISTANCE - depth) / CHANNEL_PITCH
                    for depth in depths]

    # fit the origin of every row with a line
    origins = []
    for row, denominator in enumerate(denominators):
        start = (row + 0.5 - half) * math.sin(theta) - half * math.cos(theta)
        origins.append(WORKLOAD_CHANNELS / 2 + gain * start / denominator)
    origin0, origin_step = fit_line(origins)
    denom0, denom_step = fit_line(denominators)

    # weigh by path length over footprint
    weights = [WORKLOAD_WEIGHT * d / (abs(numerator) * abs(math.cos(theta)))
               for d in denominators]
    weight0, weight_step = fit_line(weights)

    return View.from_fields(
        WORKLOAD_CHANNELS, rows, WORKLOAD_SLICE // 2,
        fixed(origin0, FRACTION_BITS, COORD_BITS),
        fixed(origin_step, FRACTION_BITS, COORD_BITS),
        fixed(numerator, FRACTION_BITS, COORD_BITS),
        fixed(denom0, FRACTION_BITS, COORD_BITS),
        fixed(denom_step, FRACTION_BITS, COORD_BITS),
        fixed(weight0, WEIGHT_FRACTION_BITS, WEIGHT_BITS),
        fixed(weight_step, WEIGHT_FRACTION_BITS, WEIGHT_BITS))


def chord(point, direction, centre, radius):
    offset_x = point[0] - centre[0]
    offset_y = point[1] - centre[1]
    along = offset_x * direction[0] + offset_y * direction[1]
    distance_squared = offset_x ** 2 + offset_y ** 2 - along ** 2
    if distance_squared >= radius ** 2:
        return 0.0
    return 2.0 * math.sqrt(radius ** 2 - distance_squared)


def workload_samples(angle):
    theta = math.radians(angle)
    lateral = (math.cos(theta), math.sin(theta))
    normal = (-math.sin(theta), math.cos(theta))
    source = (SOURCE_DISTANCE * normal[0], SOURCE_DISTANCE * normal[1])
    detector = SOURCE_DISTANCE - DETECTOR_DISTANCE
    samples = []
    for channel in range(WORKLOAD_CHANNELS):

        # trace the ray through the channel centre
        offset = (channel + 0.5 - WORKLOAD_CHANNELS / 2) * CHANNEL_PITCH
        target = (offset * lateral[0] + detector * normal[0],
                  offset * lateral[1] + detector * normal[1])
        length = math.dist(source, target)
        direction = ((target[0] - source[0]) / length,
                     (target[1] - source[1]) / length)
        total = sum(density * chord(source, direction, (x, y), radius)
                    for x, y, radius, density in WORKLOAD_PHANTOM)

        value = round(total * WORKLOAD_PEAK / (2 * WORKLOAD_PHANTOM[0][2]))
        samples.append(raw(value, SAMPLE_BITS))
    return samples


def fan_beam_workload():
    views = [workload_view(angle) for angle in WORKLOAD_ANGLES]
    samples = [workload_samples(angle) for angle in WORKLOAD_ANGLES]
    return views, samples


def workload_row_ranges(view):
    for row in range(view.rows):
        parameters = row_parameters(view, row)
        first = edge_position(parameters.origin, parameters.scale, 0)
        last = edge_position(parameters.origin, parameters.scale,
                             2 * parameters.length)
        yield row, parameters, min(first, last), max(first, last)


# Print the workload registers

def main():
    views, samples = fan_beam_workload()
    names = ("CHANNELS", "GEOMETRY", "ORIGIN0", "ORIGIN_STEP", "SCALE_NUM",
             "DENOM0", "DENOM_STEP", "WEIGHT")
    print("feeder  angle   " + " ".join(f"{name:>11}" for name in names))
    for feeder, (angle, view) in enumerate(zip(WORKLOAD_ANGLES, views)):
        values = " ".join(f"{value:11x}" for value in view.registers())
        print(f"{feeder:6d} {angle:6.1f}   {values}")

    # report the scale and coordinate ranges
    for feeder, view in enumerate(views):
        scales = []
        low = COORD_LIMIT
        high = 0
        for _, parameters, first, last in workload_row_ranges(view):
            scales.append(abs(signed(parameters.scale, COORD_BITS)) / ONE)
            low = min(low, first)
            high = max(high, last)
        print(f"feeder {feeder}: |scale| {min(scales):.4f} to "
              f"{max(scales):.4f}, edges {low / ONE:.2f} to {high / ONE:.2f}, "
              f"peak sample {max(signed(s, SAMPLE_BITS) for s in samples[feeder])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
