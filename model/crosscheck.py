#!/usr/bin/env python3
"""Second, decoder-style implementation that recomputes every case and compares it with the files."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import weaver_model as wm

# Written apart from weaver_model: flat buffers with strides, samples held less 8192 from the
# first filter stage on, a padded prefetch buffer, closed-form division and the 32-bit style of
# BDOF. Only the filter tables, the case file reader and the beat packing are shared.

OFFSET = 8192


class Shape:
    """Subblock of w x h samples with its (w + 11) x (h + 11) window and (w + 2) x (h + 2) grid."""

    def __init__(self, w, h):
        self.w = w
        self.h = h
        self.stride = w + 11
        self.rows = h + 11
        self.per_row = (w + 16) // 6
        self.words = self.per_row * self.rows
        self.grid = w + 2


def word_shape(word):
    return Shape(8 if word >> 62 & 1 else 16, 8 if word >> 61 & 1 else 16)


def command_shape(word):
    width = 8 if word >> 87 & 1 else 16 << (word >> 72 & 3)
    height = 8 if word >> 88 & 1 else 16 << (word >> 74 & 3)
    return width, height


def unpack(words, shape):
    picture = []
    for row in range(shape.rows):
        for column in range(shape.stride):
            word = words[shape.per_row * row + column // 6]
            picture.append(0 if word is None else (word >> (10 * (column % 6))) & 1023)
    return picture


def frame(stream):
    slots = [[None] * 135, [None] * 135]
    current = 0
    count = 0
    length = 0
    shape = None
    windows = []
    for word in stream:
        first = word >> 63
        if first and count:
            windows.append((list(slots[current]), True, shape))
            current ^= 1
            count = 0
        if not first and not count:
            continue
        if not count:
            shape = word_shape(word)
            length = shape.words
        slots[current][count] = word
        count += 1
        if count == length:
            windows.append((list(slots[current]), False, shape))
            current ^= 1
            count = 0
    return windows


def bilinear(picture, frac_x, frac_y, shape):
    """(w + 4) x (h + 4) block, flat, sample (x, y) for x = -2..w+1, y = -2..h+1 at (y + 2) * (w + 4) + x + 2."""
    width = shape.w + 4
    height = shape.h + 4
    stride = shape.stride
    cx = (16 - frac_x, frac_x)
    cy = (16 - frac_y, frac_y)
    origin = 3 * stride + 3
    if frac_y == 0:
        return [picture[origin + y * stride + x] if frac_x == 0 else
                (cx[0] * picture[origin + y * stride + x] + cx[1] * picture[origin + y * stride + x + 1] + 8) >> 4
                for y in range(height) for x in range(width)]
    if frac_x == 0:
        return [(cy[0] * picture[origin + y * stride + x] + cy[1] * picture[origin + (y + 1) * stride + x] + 8) >> 4
                for y in range(height) for x in range(width)]
    rows = [(cx[0] * picture[origin + y * stride + x] + cx[1] * picture[origin + y * stride + x + 1] + 8) >> 4
            for y in range(height + 1) for x in range(width)]
    return [(cy[0] * rows[y * width + x] + cy[1] * rows[(y + 1) * width + x] + 8) >> 4
            for y in range(height) for x in range(width)]


def sad(block0, block1, hor, ver, shape):
    total = 0
    width = shape.w + 4
    centre = 2 * width + 2
    for row in range(0, shape.h, 2):
        base0 = centre + (row + ver) * width + hor
        base1 = centre + (row - ver) * width - hor
        for x in range(shape.w):
            total += abs(block0[base0 + x] - block1[base1 + x])
    return (total << 1) >> 1


def parabola(sads, centre, step):
    minus = sads[centre - step]
    middle = sads[centre]
    plus = sads[centre + step]
    denominator = minus + plus - 2 * middle
    if denominator == 0:
        return 0
    if minus == middle or plus == middle:
        return -8 if minus == middle else 8
    quotient = min(7, (16 * abs(minus - plus)) // (2 * denominator))
    return quotient if minus > plus else -quotient


def search(block0, block1, dmvr, bdof, shape):
    if not dmvr:
        return 0, 0, bdof, 0
    area = shape.w * shape.h
    sads = [0] * 25
    centre_raw = sad(block0, block1, 0, 0, shape)
    cost = centre_raw - (centre_raw >> 2)
    if cost < area:
        return 0, 0, 0, 1
    sads[12] = cost
    best = (0, 0)
    for ver in range(-2, 3):
        for hor in range(-2, 3):
            if hor or ver:
                sads[(ver + 2) * 5 + hor + 2] = sad(block0, block1, hor, ver, shape)
            if sads[(ver + 2) * 5 + hor + 2] < cost:
                cost = sads[(ver + 2) * 5 + hor + 2]
                best = (hor, ver)
    delta_x = 16 * best[0]
    delta_y = 16 * best[1]
    if abs(best[0]) < 2 and abs(best[1]) < 2:
        position = (best[1] + 2) * 5 + best[0] + 2
        delta_x += parabola(sads, position, 1)
        delta_y += parabola(sads, position, 5)
    return delta_x, delta_y, bdof if cost >= 2 * area else 0, 0


def prefetch(picture, shape):
    """Padded buffer of the (w + 7) x (h + 7) block at window rows and columns 2 on, two samples
    replicated around."""
    buffer = []
    for row in range(shape.rows):
        source_row = min(max(row, 2), shape.h + 8)
        for column in range(shape.stride):
            buffer.append(picture[source_row * shape.stride + min(max(column, 2), shape.w + 8)])
    return buffer


def coefficients(frac, hpel):
    return wm.ALT_HALF_FILTER if hpel and frac == 8 else wm.LUMA_FILTER[frac]


def predict(picture, merge, refined, hpel, shape):
    """Intermediates less 8192 on a (w + 2) x (h + 2) grid with the border samples around, flat."""
    shift_x = (refined[0] >> 4) - (merge[0] >> 4)
    shift_y = (refined[1] >> 4) - (merge[1] >> 4)
    frac_x = refined[0] & 15
    frac_y = refined[1] & 15

    # moved blocks read the padded buffer, the rest the window itself
    source = prefetch(picture, shape) if shift_x or shift_y else picture
    stride = shape.stride
    origin = (5 + shift_y) * stride + 5 + shift_x
    w = shape.w
    h = shape.h
    g = shape.grid

    cx = coefficients(frac_x, hpel)
    cy = coefficients(frac_y, hpel)
    grid = [0] * (g * (h + 2))
    if frac_x == 0 and frac_y == 0:
        for y in range(h):
            for x in range(w):
                grid[(y + 1) * g + x + 1] = (source[origin + y * stride + x] << 4) - OFFSET
    elif frac_y == 0 or frac_x == 0:
        step = 1 if frac_y == 0 else stride
        taps = cx if frac_y == 0 else cy
        for y in range(h):
            for x in range(w):
                base = origin + y * stride + x - 3 * step
                total = sum(taps[i] * source[base + i * step] for i in range(8))
                grid[(y + 1) * g + x + 1] = (total - (OFFSET << 2)) >> 2
    else:
        rows = []
        for y in range(-3, h + 4):
            for x in range(w):
                base = origin + y * stride + x - 3
                total = sum(cx[i] * source[base + i] for i in range(8))
                rows.append((total - (OFFSET << 2)) >> 2)
        for y in range(h):
            for x in range(w):
                total = sum(cy[j] * rows[(y + j) * w + x] for j in range(8))
                grid[(y + 1) * g + x + 1] = total >> 6

    # border at the integer sample nearest the refined position
    row_shift = 0 if frac_y < 8 else 1
    column_shift = 0 if frac_x < 8 else 1
    for y in range(h):
        row = origin + (y + row_shift) * stride + column_shift
        grid[(y + 1) * g] = (source[row - 1] << 4) - OFFSET
        grid[(y + 1) * g + w + 1] = (source[row + w] << 4) - OFFSET
    for x in range(-1, w + 1):
        top = origin + (row_shift - 1) * stride + column_shift + x
        bottom = origin + (h + row_shift) * stride + column_shift + x
        grid[x + 1] = (source[top] << 4) - OFFSET
        grid[(h + 1) * g + x + 1] = (source[bottom] << 4) - OFFSET
    return grid


def msb_shift(numerator, denominator):
    shift = 0
    while denominator >= (1 << (shift + 1)):
        shift += 1
    return numerator >> shift


def edge_copy(array, shape):
    """Fills the frame of a grid from the nearest inner row or column."""
    g = shape.grid
    h = shape.h
    for y in range(1, h + 1):
        array[y * g] = array[y * g + 1]
        array[y * g + g - 1] = array[y * g + g - 2]
    array[0:g] = array[g:2 * g]
    array[(h + 1) * g:(h + 2) * g] = array[h * g:(h + 1) * g]


def optical_flow(grid0, grid1, shape):
    w = shape.w
    h = shape.h
    g = shape.grid
    gradients = []
    for grid in (grid0, grid1):
        gx = [0] * (g * (h + 2))
        gy = [0] * (g * (h + 2))
        for y in range(1, h + 1):
            for x in range(1, w + 1):
                gx[y * g + x] = (grid[y * g + x + 1] >> 6) - (grid[y * g + x - 1] >> 6)
                gy[y * g + x] = (grid[(y + 1) * g + x] >> 6) - (grid[(y - 1) * g + x] >> 6)
        edge_copy(gx, shape)
        edge_copy(gy, shape)
        gradients.append((gx, gy))

    # after the gradients, the sample border takes the nearest inner samples
    padded = []
    for grid in (grid0, grid1):
        copy = list(grid)
        edge_copy(copy, shape)
        padded.append(copy)

    (gx0, gy0), (gx1, gy1) = gradients
    src0, src1 = padded
    output = [0] * (w * h)
    for block_y in range(h // 4):
        for block_x in range(w // 4):
            abs_gx = abs_gy = di_x = di_y = sign_gy_gx = 0
            for y in range(6):
                for x in range(6):
                    index = (4 * block_y + y) * g + 4 * block_x + x
                    tmp_gx = (gx0[index] + gx1[index]) >> 1
                    tmp_gy = (gy0[index] + gy1[index]) >> 1
                    tmp_di = (src1[index] >> 4) - (src0[index] >> 4)
                    abs_gx += abs(tmp_gx)
                    abs_gy += abs(tmp_gy)
                    di_x += -tmp_di if tmp_gx < 0 else (0 if tmp_gx == 0 else tmp_di)
                    di_y += -tmp_di if tmp_gy < 0 else (0 if tmp_gy == 0 else tmp_di)
                    sign_gy_gx += -tmp_gx if tmp_gy < 0 else (0 if tmp_gy == 0 else tmp_gx)
            vx = 0 if abs_gx == 0 else max(-15, min(15, msb_shift(di_x << 2, abs_gx)))
            vy = 0 if abs_gy == 0 else max(-15, min(15, msb_shift((di_y << 2) - ((vx * sign_gy_gx) >> 1), abs_gy)))
            for y in range(4):
                for x in range(4):
                    index = (4 * block_y + y + 1) * g + 4 * block_x + x + 1
                    b = vx * (gx0[index] - gx1[index]) + vy * (gy0[index] - gy1[index])
                    value = (grid0[index] + grid1[index] + b + 16 + 2 * OFFSET) >> 5
                    output[(4 * block_y + y) * w + 4 * block_x + x] = max(0, min(1023, value))
    return output


def plain_average(grid0, grid1, shape):
    output = []
    for y in range(shape.h):
        for x in range(shape.w):
            index = (y + 1) * shape.grid + x + 1
            output.append(max(0, min(1023, (grid0[index] + grid1[index] + 16 + 2 * OFFSET) >> 5)))
    return output


def clip_mv(value):
    return max(-(1 << 17), min((1 << 17) - 1, value))


def recompute(case):
    windows0 = frame(case["win0"])
    windows1 = frame(case["win1"])
    pred = []
    mv = []
    skip = []
    number = 0
    for word in case["cmd"]:
        command = wm.Command(word)
        width, height = command_shape(word)
        shape = Shape(min(width, 16), min(height, 16))
        plain = width == 8 and height == 8
        for index in range((width // shape.w) * (height // shape.h)):
            words0, short0, shape0 = windows0[number]
            words1, short1, shape1 = windows1[number]
            number += 1
            tag = (index << 8) | command.tag
            if short0 or short1 or (shape0.w, shape0.h, shape1.w, shape1.h) != (shape.w, shape.h) * 2:
                skip.append(tag)
                continue
            picture0 = unpack(words0, shape)
            picture1 = unpack(words1, shape)
            if plain:
                delta_x = delta_y = bdof = refined = 0
            else:
                block0 = bilinear(picture0, command.mv0[0] & 15, command.mv0[1] & 15, shape)
                block1 = bilinear(picture1, command.mv1[0] & 15, command.mv1[1] & 15, shape)
                delta_x, delta_y, bdof, _ = search(block0, block1, command.dmvr, command.bdof, shape)
                refined = command.dmvr
            refined0 = (clip_mv(command.mv0[0] + delta_x), clip_mv(command.mv0[1] + delta_y))
            refined1 = (clip_mv(command.mv1[0] - delta_x), clip_mv(command.mv1[1] - delta_y))
            grid0 = predict(picture0, command.mv0, refined0, command.hpel, shape)
            grid1 = predict(picture1, command.mv1, refined1, command.hpel, shape)
            samples = optical_flow(grid0, grid1, shape) if bdof else plain_average(grid0, grid1, shape)
            for row in range(shape.h):
                for quad in range(shape.w // 4):
                    start = row * shape.w + 4 * quad
                    pred.append(wm.pred_beat(tag, row, quad, samples[start:start + 4]))
            mv.append(tag | refined << 14 | (delta_x & 0x7F) << 15 | (delta_y & 0x7F) << 22)
    return pred, mv, skip


def ring_free(case, seed):
    """The model must give the same beats whatever the outer ring of each window holds."""
    rng = random.Random(seed)
    streams = []
    for stream in (case["win0"], case["win1"]):
        changed = []
        for word in stream:
            for lane in range(6):
                if rng.random() < 0.5:
                    word ^= rng.randint(1, 1023) << (10 * lane)
            changed.append(word)
        streams.append(changed)

    # only ring samples may change: rebuild every framed window with its inner samples restored
    result = wm.run_stream(case["cmd"], case["win0"], case["win1"])
    shuffled = wm.run_stream(case["cmd"], *[ring_only(original, changed)
                                            for original, changed in zip((case["win0"], case["win1"]), streams)])
    return result.pred == shuffled.pred and result.mv == shuffled.mv


def ring_only(original, changed):
    mixed = []
    count = 0
    shape = Shape(16, 16)
    for old, new in zip(original, changed):
        if old >> 63:
            count = 0
            shape = word_shape(old)
        row, word_index = divmod(count, shape.per_row)
        word = old
        for lane in range(6):
            column = 6 * word_index + lane
            if column < shape.stride and (row in (0, 1, shape.rows - 2, shape.rows - 1)
                                          or column in (0, 1, shape.stride - 2, shape.stride - 1)):
                mask = 1023 << (10 * lane)
                word = (word & ~mask) | (new & mask)
        mixed.append(word)
        count = count + 1 if count < shape.words - 1 else 0
    return mixed


def ring_marked(case):
    """Every sample of a complete window's outer ring differs from the padded sample it would replace."""
    bad = 0
    for stream in (case["win0"], case["win1"]):
        for words, short, shape in frame(stream):
            if short:
                continue
            picture = unpack(words, shape)
            for row in range(shape.rows):
                for column in range(shape.stride):
                    inner_row = min(max(row, 2), shape.h + 8)
                    inner_column = min(max(column, 2), shape.w + 8)
                    if (inner_row, inner_column) != (row, column) and \
                            picture[row * shape.stride + column] == picture[inner_row * shape.stride + inner_column]:
                        bad += 1
    return bad


def main():
    parser = argparse.ArgumentParser(description="recompute the cases with a second implementation")
    parser.add_argument("cases", nargs="+", metavar="CASE_DIR")
    args = parser.parse_args()

    failed = 0
    for directory in args.cases:
        problems = []
        try:
            case = wm.read_case(directory)
            pred, mv, skip = recompute(case)
            if pred != case["pred"]:
                problems.append("pred beats differ")
            if mv != case["mv"]:
                problems.append("mv beats differ")
            if skip != case["skip"]:
                problems.append("skipped tags differ")
            if not ring_free(case, 1):
                problems.append("model output depends on the outer ring")
            marked = ring_marked(case)
            if marked:
                problems.append("%d outer ring samples equal their padded sample" % marked)
        except (OSError, ValueError, IndexError) as error:
            problems.append("%s: %s" % (type(error).__name__, error))
        print("%s %s %s" % ("FAIL" if problems else "PASS", directory, "; ".join(problems)))
        failed += bool(problems)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
