# Model case generator, writes the generated file tests/cases/model_case.hex

import random
import sys
from pathlib import Path

import ddp_model as model

MAGIC = 0xDD9C0001
ROWS = 8
ROW_LENGTH = 16
SEED = 1
CASE_PATH = (Path(__file__).resolve().parents[1] / "tests" / "cases"
             / "model_case.hex")


def coordinate(value):
    return model.fixed(value, model.FRACTION_BITS, model.COORD_BITS)


def weight(value):
    return model.fixed(value, model.WEIGHT_FRACTION_BITS, model.WEIGHT_BITS)


def view(channels, origin0, origin_step, scale_num, denom0, denom_step,
         weight0, weight_step):
    return model.View.from_fields(channels, ROWS, ROW_LENGTH, origin0,
                                  origin_step, scale_num, denom0, denom_step,
                                  weight0, weight_step)


def case_views():
    return [
        # full detector, rows past both ends
        view(1024, coordinate(-25.5), coordinate(148.75), coordinate(1.9),
             coordinate(1.0), coordinate(0.05), weight(1.0), weight(-0.03)),

        # five channels, rows mostly past N
        view(5, coordinate(-3.3), coordinate(1.1), coordinate(0.37),
             coordinate(1.0), coordinate(0.1), weight(0.75), weight(0.01)),

        # falling coordinate from past N to below 0
        view(600, coordinate(640.25), coordinate(-88.0), coordinate(-1.75),
             coordinate(1.0), coordinate(0.0625), weight(0.9), 0),

        # scale 2.0, an edge at k = N with a fraction
        view(1023, coordinate(999.75), coordinate(-145.0), coordinate(2.0),
             coordinate(1.0), 0, weight(0.5), 0),

        # one channel, weight wraps past 0xFFFF, scale 0 on rows 4 to 6
        view(1, coordinate(-8.0), coordinate(2.0), coordinate(0.5),
             coordinate(1.0), coordinate(600.0), 0xFFF0, 0x0008),

        # zero denominator on row 0
        view(256, coordinate(100.3), coordinate(25.1), coordinate(1.5),
             0, coordinate(0.75), weight(0.6), weight(0.05)),

        # truncated negative quotients, largest weight
        view(999, coordinate(500.5), coordinate(3.7), coordinate(-0.3333),
             coordinate(0.3), coordinate(0.0371), 0xFFFF, 0),

        # denominator wraps modulo 2^24 on rows 6 and 7
        view(1024, coordinate(3.0), coordinate(140.0), coordinate(1500.0),
             coordinate(3500.0), coordinate(100.0), weight(0.3),
             weight(0.01)),
    ]


def case_samples(views, generator):
    samples = []
    for feeder, item in enumerate(views):
        # alternate the extremes on feeder 3
        if feeder == 3:
            values = [32767 if c % 2 else -32768 for c in range(item.channels)]
        else:
            values = [generator.randint(-32768, 32767)
                      for _ in range(item.channels)]
        values += [0] * (model.MAX_CHANNELS - item.channels)
        samples.append([model.raw(v, model.SAMPLE_BITS) for v in values])
    return samples


def case_input_sums(generator):
    sums = []
    for row in range(ROWS):
        for _ in range(2 * ROW_LENGTH):
            # put rows 2 and 5 next to the limits
            if row == 2:
                value = model.SUM_MAX - generator.randint(0, 40000)
            elif row == 5:
                value = model.SUM_MIN + generator.randint(0, 40000)
            else:
                value = generator.randint(-(1 << 28), 1 << 28)
            sums.append(model.raw(value, model.SUM_BITS))
    return sums


def case_data():
    generator = random.Random(SEED)
    views = case_views()
    samples = case_samples(views, generator)
    sums = case_input_sums(generator)
    return views, samples, sums


def case_words(views, samples, sums):
    words = [MAGIC, ROWS, ROW_LENGTH]
    for item in views:
        words.extend(item.registers())

    # pack two samples a word
    for values in samples:
        for i in range(model.MAX_CHANNELS // 2):
            words.append(values[2 * i] | values[2 * i + 1] << 16)

    words.extend(sums)
    words.extend(model.macro_sums(views, samples, sums))
    return words


def coverage(views, samples, sums):
    counts = dict.fromkeys((
        "edge below 0", "edge at 1024 with N = 1024", "k >= N, odd N < 1024",
        "k >= N, even N < 1024", "k = N with a fraction", "negative scale",
        "scale 0",
        "zero denominator", "denominator wrap", "weight wrap",
        "positive saturation", "negative saturation",
        "saturation between tiles"), 0)

    # count the corners of the edge mapping
    for item in views:
        for row in range(item.rows):
            parameters = model.row_parameters(item, row)
            denominator = model.row_denominator(item, row)
            counts["zero denominator"] += denominator == 0
            counts["denominator wrap"] += (
                item.denom0 + row * item.denom_step >= 1 << model.COORD_BITS)
            counts["weight wrap"] += (
                item.weight0 + row * item.weight_step >= 1 << model.WEIGHT_BITS)
            counts["negative scale"] += model.signed(parameters.scale,
                                                     model.COORD_BITS) < 0
            counts["scale 0"] += parameters.scale == 0
            for edge in range(2 * item.row_length + 1):
                position = model.edge_position(parameters.origin,
                                               parameters.scale, edge)
                index, fraction = model.edge_index(model.edge_coordinate(
                    parameters.origin, parameters.scale, edge))
                counts["edge below 0"] += position < 0
                if item.channels == model.MAX_CHANNELS:
                    counts["edge at 1024 with N = 1024"] += (
                        index == model.MAX_CHANNELS)
                elif index >= item.channels:
                    parity = "odd" if item.channels % 2 else "even"
                    counts[f"k >= N, {parity} N < 1024"] += 1
                counts["k = N with a fraction"] += (
                    index == item.channels and fraction != 0)

    # run tile by tile and look for saturation
    tables = [model.table_words(s, v.channels) for v, s in zip(views, samples)]
    beats = model.stream_beats(sums, ROWS, ROW_LENGTH)
    unsaturated = [model.signed(s, model.SUM_BITS) for s in sums]
    for item, words in zip(views, tables):
        before = [model.signed(s, model.SUM_BITS)
                  for s in model.beat_sums(beats)]
        beats, _ = model.tile_stream(item, words, beats)
        after = [model.signed(s, model.SUM_BITS)
                 for s in model.beat_sums(beats)]
        for voxel, (old, new) in enumerate(zip(before, after)):
            row, position = divmod(voxel, 2 * ROW_LENGTH)
            parameters = model.row_parameters(item, row)
            contribution = model.voxel_contribution(words, item.channels,
                                                    parameters, position)
            unsaturated[voxel] += contribution
            counts["positive saturation"] += old + contribution > model.SUM_MAX
            counts["negative saturation"] += old + contribution < model.SUM_MIN
    final = [model.signed(s, model.SUM_BITS) for s in model.beat_sums(beats)]
    counts["saturation between tiles"] = sum(
        model.saturate(total) != result
        for total, result in zip(unsaturated, final))
    return counts


def main():
    views, samples, sums = case_data()
    words = case_words(views, samples, sums)

    # report the corners that the case reaches
    counts = coverage(views, samples, sums)
    missing = 0
    for name, count in counts.items():
        print(f"{name:28s} {count:6d}")
        if count == 0:
            missing += 1

    if missing:
        print(f"FAIL: {missing} corners not reached, no file written")
        return 1

    CASE_PATH.write_text("".join(f"{word:08X}\n" for word in words))
    print(f"wrote {len(words)} words to {CASE_PATH}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
