#!/usr/bin/env python3
"""Bit-exact reference model of weaver_dmvr (DMVR, BDOF and luma interpolation, 10-bit)."""

import argparse
import os
import sys
from types import SimpleNamespace

BIT_DEPTH = 10
SAMPLE_MAX = (1 << BIT_DEPTH) - 1
WINDOW_SIZE = 27
WINDOW_WORDS = 135
WORD_SAMPLES = 6
FIRST_WORD_FLAG = 1 << 63
WIDTH8_FLAG = 1 << 62
HEIGHT8_FLAG = 1 << 61
SUBBLOCK = 16
NARROW = 8
SEARCH_RANGE = 2
PAD_LOW = 2
PAD_BEYOND = 8
PRED_OFFSET = 8192
BDOF_LIMIT = 15
MV_MIN = -(1 << 17)
MV_MAX = (1 << 17) - 1
SIZE_CODES = (16, 32, 64, 128)
SHAPES = ((16, 16), (16, 8), (8, 16), (8, 8))

# 8-tap luma filter, one row per 1/16 phase
LUMA_FILTER = (
    (0, 0, 0, 64, 0, 0, 0, 0),
    (0, 1, -3, 63, 4, -2, 1, 0),
    (-1, 2, -5, 62, 8, -3, 1, 0),
    (-1, 3, -8, 60, 13, -4, 1, 0),
    (-1, 4, -10, 58, 17, -5, 1, 0),
    (-1, 4, -11, 52, 26, -8, 3, -1),
    (-1, 3, -9, 47, 31, -10, 4, -1),
    (-1, 4, -11, 45, 34, -10, 4, -1),
    (-1, 4, -11, 40, 40, -11, 4, -1),
    (-1, 4, -10, 34, 45, -11, 4, -1),
    (-1, 4, -10, 31, 47, -9, 3, -1),
    (-1, 3, -8, 26, 52, -11, 4, -1),
    (0, 1, -5, 17, 58, -10, 4, -1),
    (0, 1, -4, 13, 60, -8, 3, -1),
    (0, 1, -3, 8, 62, -5, 2, -1),
    (0, 1, -2, 4, 63, -3, 1, 0),
)

ALT_HALF_FILTER = (0, 3, 9, 20, 20, 9, 3, 0)

BILINEAR_FILTER = tuple((16 - phase, phase) for phase in range(16))


def clip(low, high, value):
    return low if value < low else high if value > high else value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def floor_log2(value):
    return value.bit_length() - 1


# Subblock shapes: sbW x sbH with windows of (sbW + 11) x (sbH + 11) samples

def words_per_row(sb_width):
    return (sb_width + 11 + WORD_SAMPLES - 1) // WORD_SAMPLES


def window_length(sb_width, sb_height):
    return words_per_row(sb_width) * (sb_height + 11)


def flag_shape(word):
    """Subblock shape that the flags of a window's first word announce."""
    return (NARROW if word & WIDTH8_FLAG else SUBBLOCK, NARROW if word & HEIGHT8_FLAG else SUBBLOCK)


# Command

class Command:
    def __init__(self, word):
        self.word = word
        self.mv0 = (signed(word, 18), signed(word >> 18, 18))
        self.mv1 = (signed(word >> 36, 18), signed(word >> 54, 18))
        width_code = (word >> 72) & 3
        height_code = (word >> 74) & 3
        width8 = (word >> 87) & 1
        height8 = (word >> 88) & 1
        self.width = NARROW if width8 else SIZE_CODES[width_code]
        self.height = NARROW if height8 else SIZE_CODES[height_code]
        self.dmvr = (word >> 76) & 1
        self.bdof = (word >> 77) & 1
        self.hpel = (word >> 78) & 1
        self.tag = (word >> 79) & 0xFF

        # the size bits win over the code, and a non-zero code beside them sets the sticky error
        self.size_error = bool((width8 and width_code) or (height8 and height_code))

        self.sb_width = min(self.width, SUBBLOCK)
        self.sb_height = min(self.height, SUBBLOCK)
        self.shape = (self.sb_width, self.sb_height)
        self.searched = self.shape != (NARROW, NARROW)
        self.columns = self.width // self.sb_width
        self.rows = self.height // self.sb_height
        self.subblocks = self.columns * self.rows


def pack_command(mv0, mv1, width, height, dmvr, bdof, hpel, tag, width_code=0, height_code=0):
    """Width or height 8 sets bit 87 or 88 beside the given code, which is 0 for a well-formed command."""
    mask = (1 << 18) - 1
    word = mv0[0] & mask
    word |= (mv0[1] & mask) << 18
    word |= (mv1[0] & mask) << 36
    word |= (mv1[1] & mask) << 54
    word |= (width_code if width == NARROW else SIZE_CODES.index(width)) << 72
    word |= (height_code if height == NARROW else SIZE_CODES.index(height)) << 74
    word |= (width == NARROW) << 87
    word |= (height == NARROW) << 88
    word |= (dmvr & 1) << 76
    word |= (bdof & 1) << 77
    word |= (hpel & 1) << 78
    word |= (tag & 0xFF) << 79
    return word


# Window stream framing

class Window:
    def __init__(self, words, short, slot, shape):
        self.words = words
        self.short = short
        self.slot = slot
        self.shape = shape


class WindowWriter:
    """Follows one list's stream as win_write does: two slots used in turn, each window framed
    by the length that its first word's flags give."""

    def __init__(self):
        self.slots = [[None] * WINDOW_WORDS, [None] * WINDOW_WORDS]
        self.slot = 0
        self.count = 0
        self.length = WINDOW_WORDS
        self.shape = (SUBBLOCK, SUBBLOCK)
        self.short = False
        self.dropped = 0
        self.error = False
        self.windows = []

    def _complete(self):
        self.windows.append(Window(list(self.slots[self.slot]), self.short, self.slot, self.shape))
        self.slot ^= 1
        self.count = 0
        self.short = False

    def push(self, word):
        flagged = bool(word & FIRST_WORD_FLAG)

        # early flag closes a short window, and the word opens the next one
        if flagged and self.count != 0:
            self.short = True
            self.error = True
            self._complete()

        if not flagged and self.count == 0:
            self.dropped += 1
            self.error = True
            return

        if self.count == 0:
            self.shape = flag_shape(word)
            self.length = window_length(*self.shape)
        self.slots[self.slot][self.count] = word
        self.count += 1
        if self.count == self.length:
            self._complete()


def frame_windows(words):
    writer = WindowWriter()
    for word in words:
        writer.push(word)
    return writer


# Stage 1: window words to samples

def window_samples(words, sb_width=SUBBLOCK, sb_height=SUBBLOCK):
    width = sb_width + 11
    height = sb_height + 11
    per_row = words_per_row(sb_width)
    samples = [[0] * width for _ in range(height)]
    for row in range(height):
        for word_index in range(per_row):
            word = words[per_row * row + word_index]
            if word is None:
                word = 0
            for lane in range(WORD_SAMPLES):
                column = WORD_SAMPLES * word_index + lane
                if column < width:
                    samples[row][column] = (word >> (10 * lane)) & SAMPLE_MAX
    return samples


def window_words(samples, first=True):
    """Words of a window, with the shape flags on the first word taken from the window's size."""
    height = len(samples)
    width = len(samples[0])
    shape = (width - 11, height - 11)
    if shape not in SHAPES:
        raise ValueError("no subblock shape has a %dx%d window" % (width, height))
    per_row = words_per_row(shape[0])
    words = []
    for row in range(height):
        for word_index in range(per_row):
            word = 0
            for lane in range(WORD_SAMPLES):
                column = WORD_SAMPLES * word_index + lane
                if column < width:
                    word |= (samples[row][column] & SAMPLE_MAX) << (10 * lane)
            words.append(word)
    if first:
        words[0] |= FIRST_WORD_FLAG
        if shape[0] == NARROW:
            words[0] |= WIDTH8_FLAG
        if shape[1] == NARROW:
            words[0] |= HEIGHT8_FLAG
    return words


# Stage 2: bilinear search samples, rows -2 to sbH + 1 and columns -2 to sbW + 1 of the subblock

def bilinear_block(window, frac_x, frac_y, sb_width=SUBBLOCK, sb_height=SUBBLOCK):
    coef_x = BILINEAR_FILTER[frac_x]
    coef_y = BILINEAR_FILTER[frac_y]
    block = []
    for y in range(-2, sb_height + 2):
        row = []
        for x in range(-2, sb_width + 2):
            base_row = 5 + y
            base_column = 5 + x
            if frac_x == 0 and frac_y == 0:
                value = window[base_row][base_column]
            elif frac_y == 0:
                value = (coef_x[0] * window[base_row][base_column]
                         + coef_x[1] * window[base_row][base_column + 1] + 8) >> 4
            elif frac_x == 0:
                value = (coef_y[0] * window[base_row][base_column]
                         + coef_y[1] * window[base_row + 1][base_column] + 8) >> 4
            else:
                upper = (coef_x[0] * window[base_row][base_column]
                         + coef_x[1] * window[base_row][base_column + 1] + 8) >> 4
                lower = (coef_x[0] * window[base_row + 1][base_column]
                         + coef_x[1] * window[base_row + 1][base_column + 1] + 8) >> 4
                value = (coef_y[0] * upper + coef_y[1] * lower + 8) >> 4
            row.append(value)
        block.append(row)
    return block


# Stage 3: SAD on rows 0, 2, ... sbH - 2 for the 25 mirrored offsets

def sad_list(block0, block1, sb_width=SUBBLOCK, sb_height=SUBBLOCK):
    sads = []
    for dy in range(-SEARCH_RANGE, SEARCH_RANGE + 1):
        for dx in range(-SEARCH_RANGE, SEARCH_RANGE + 1):
            total = 0
            for y in range(0, sb_height, 2):
                row0 = block0[y + 2 + dy]
                row1 = block1[y + 2 - dy]
                for x in range(sb_width):
                    total += abs(row0[x + 2 + dx] - row1[x + 2 - dx])
            sads.append(total)
    return sads


def centre_cost(raw_centre):
    return raw_centre - (raw_centre >> 2)


# Stage 4: minimum, early exit, error surface, subblock BDOF enable

def surface_offset(minus, centre, plus):
    denominator = minus + plus - 2 * centre
    if denominator == 0:
        return 0
    if minus == centre:
        return -8
    if plus == centre:
        return 8
    numerator = (minus - plus) << 4
    negative = numerator < 0
    remainder = -numerator if negative else numerator
    divisor = denominator << 3
    quotient = 0
    for _ in range(3):
        quotient <<= 1
        if remainder >= divisor:
            remainder -= divisor
            quotient += 1
        divisor >>= 1
    return -quotient if negative else quotient


def refine(raw_sads, dmvr_enable, bdof_enable, sb_width=SUBBLOCK, sb_height=SUBBLOCK):
    early_exit_threshold = sb_width * sb_height
    bdof_threshold = 2 * sb_width * sb_height
    result = SimpleNamespace()
    costs = list(raw_sads)
    costs[12] = centre_cost(raw_sads[12])
    result.costs = costs
    result.int_x = 0
    result.int_y = 0
    result.sub_x = 0
    result.sub_y = 0
    result.early_exit = 0
    result.min_cost = costs[12]

    if not dmvr_enable:
        result.dx = 0
        result.dy = 0
        result.bdof = bdof_enable
        return result

    if costs[12] < early_exit_threshold:
        result.early_exit = 1
    else:
        best = 12
        for index in range(25):
            if costs[index] < costs[best]:
                best = index
        result.min_cost = costs[best]
        result.int_x = best % 5 - SEARCH_RANGE
        result.int_y = best // 5 - SEARCH_RANGE

        # no sub-sample step when the minimum sits on the edge of the search
        if abs(result.int_x) != SEARCH_RANGE and abs(result.int_y) != SEARCH_RANGE:
            result.sub_x = surface_offset(costs[best - 1], costs[best], costs[best + 1])
            result.sub_y = surface_offset(costs[best - 5], costs[best], costs[best + 5])

    result.dx = 16 * result.int_x + result.sub_x
    result.dy = 16 * result.int_y + result.sub_y
    result.bdof = bdof_enable if result.min_cost >= bdof_threshold else 0
    return result


def forced_result():
    """8x8 CU: not searched, offset 0, no BDOF, whatever the command's enables say."""
    result = SimpleNamespace()
    result.costs = None
    result.int_x = result.int_y = 0
    result.sub_x = result.sub_y = 0
    result.early_exit = 0
    result.min_cost = None
    result.dx = result.dy = 0
    result.bdof = 0
    return result


# Stage 5: 8-tap interpolation at the refined vector

def refined_vector(merge, dx, dy):
    return (clip(MV_MIN, MV_MAX, merge[0] + dx), clip(MV_MIN, MV_MAX, merge[1] + dy))


def pad(index, size=SUBBLOCK):
    """Clamp to rows or columns 2 to size + 8 of the window."""
    return clip(PAD_LOW, size + PAD_BEYOND, index)


def interpolate(window, merge, refined, hpel, sb_width=SUBBLOCK, sb_height=SUBBLOCK):
    offset_x = (refined[0] >> 4) - (merge[0] >> 4)
    offset_y = (refined[1] >> 4) - (merge[1] >> 4)
    frac_x = refined[0] & 15
    frac_y = refined[1] & 15
    coef_x = ALT_HALF_FILTER if hpel and frac_x == 8 else LUMA_FILTER[frac_x]
    coef_y = ALT_HALF_FILTER if hpel and frac_y == 8 else LUMA_FILTER[frac_y]

    pred = [[0] * sb_width for _ in range(sb_height)]
    for y in range(sb_height):
        rows = [window[pad(5 + offset_y + y + tap - 3, sb_height)] for tap in range(8)]
        for x in range(sb_width):
            columns = [pad(5 + offset_x + x + tap - 3, sb_width) for tap in range(8)]
            if frac_x == 0 and frac_y == 0:
                value = rows[3][columns[3]] << 4
            elif frac_y == 0:
                value = sum(c * rows[3][k] for c, k in zip(coef_x, columns)) >> 2
            elif frac_x == 0:
                value = sum(c * row[columns[3]] for c, row in zip(coef_y, rows)) >> 2
            else:
                partial = [sum(c * row[k] for c, k in zip(coef_x, columns)) >> 2 for row in rows]
                value = sum(c * h for c, h in zip(coef_y, partial)) >> 6
            pred[y][x] = value

    # border samples at the integer position nearest the refined one
    base_x = 5 + offset_x + (frac_x >> 3)
    base_y = 5 + offset_y + (frac_y >> 3)
    # in the order column -1, column sbW, row -1, row sbH
    border = []
    for y in range(sb_height):
        border.append(window[pad(base_y + y, sb_height)][pad(base_x - 1, sb_width)] << 4)
    for y in range(sb_height):
        border.append(window[pad(base_y + y, sb_height)][pad(base_x + sb_width, sb_width)] << 4)
    for x in range(sb_width):
        border.append(window[pad(base_y - 1, sb_height)][pad(base_x + x, sb_width)] << 4)
    for x in range(sb_width):
        border.append(window[pad(base_y + sb_height, sb_height)][pad(base_x + x, sb_width)] << 4)

    interp = SimpleNamespace()
    interp.offset_x = offset_x
    interp.offset_y = offset_y
    interp.frac_x = frac_x
    interp.frac_y = frac_y
    interp.alt_x = int(coef_x is ALT_HALF_FILTER)
    interp.alt_y = int(coef_y is ALT_HALF_FILTER)
    interp.pred = pred
    interp.border = border
    return interp


# Stage 6: BDOF

def extended_block(pred, border):
    """Array indexed [y + 1][x + 1] for x from -1 to sbW and y from -1 to sbH; corners stay None."""
    height = len(pred)
    width = len(pred[0])
    block = [[None] * (width + 2) for _ in range(height + 2)]
    for y in range(height):
        for x in range(width):
            block[y + 1][x + 1] = pred[y][x]
    for index in range(height):
        block[index + 1][0] = border[index]
        block[index + 1][width + 1] = border[height + index]
    for index in range(width):
        block[0][index + 1] = border[2 * height + index]
        block[height + 1][index + 1] = border[2 * height + width + index]
    return block


def gradients(block):
    height = len(block) - 2
    width = len(block[0]) - 2
    grad_x = [[0] * width for _ in range(height)]
    grad_y = [[0] * width for _ in range(height)]
    for y in range(height):
        for x in range(width):
            grad_x[y][x] = (block[y + 1][x + 2] >> 6) - (block[y + 1][x] >> 6)
            grad_y[y][x] = (block[y + 2][x + 1] >> 6) - (block[y][x + 1] >> 6)
    return grad_x, grad_y


def sign(value):
    return (value > 0) - (value < 0)


def bdof(pred0, border0, pred1, border1):
    block0 = extended_block(pred0, border0)
    block1 = extended_block(pred1, border1)
    grad_x0, grad_y0 = gradients(block0)
    grad_x1, grad_y1 = gradients(block1)
    height = len(pred0)
    width = len(pred0[0])

    flows = []
    correction = [[0] * width for _ in range(height)]
    for block_y in range(height // 4):
        for block_x in range(width // 4):
            sum_gx2 = 0
            sum_gy2 = 0
            sum_gxdi = 0
            sum_gydi = 0
            sum_gxgy = 0

            # 6x6 window, positions outside the subblock take the nearest inside one
            for y in range(4 * block_y - 1, 4 * block_y + 5):
                for x in range(4 * block_x - 1, 4 * block_x + 5):
                    cx = clip(0, width - 1, x)
                    cy = clip(0, height - 1, y)
                    temp_h = (grad_x0[cy][cx] + grad_x1[cy][cx]) >> 1
                    temp_v = (grad_y0[cy][cx] + grad_y1[cy][cx]) >> 1
                    diff = (pred1[cy][cx] >> 4) - (pred0[cy][cx] >> 4)
                    sum_gx2 += abs(temp_h)
                    sum_gy2 += abs(temp_v)
                    sum_gxdi += sign(temp_h) * diff
                    sum_gydi += sign(temp_v) * diff
                    sum_gxgy += sign(temp_v) * temp_h

            vx = 0
            if sum_gx2 > 0:
                vx = clip(-BDOF_LIMIT, BDOF_LIMIT, (sum_gxdi << 2) >> floor_log2(sum_gx2))
            vy = 0
            if sum_gy2 > 0:
                high = sum_gxgy >> 12
                low = sum_gxgy & 0xFFF
                cross = ((vx * high << 12) + vx * low) >> 1
                vy = clip(-BDOF_LIMIT, BDOF_LIMIT, ((sum_gydi << 2) - cross) >> floor_log2(sum_gy2))

            flows.append({
                "sum_gx2": sum_gx2, "sum_gy2": sum_gy2, "sum_gxdi": sum_gxdi,
                "sum_gydi": sum_gydi, "sum_gxgy": sum_gxgy, "vx": vx, "vy": vy,
            })

            for y in range(4 * block_y, 4 * block_y + 4):
                for x in range(4 * block_x, 4 * block_x + 4):
                    correction[y][x] = (vx * (grad_x0[y][x] - grad_x1[y][x])
                                        + vy * (grad_y0[y][x] - grad_y1[y][x]))

    result = SimpleNamespace()
    result.flows = flows
    result.correction = correction
    result.grad_x0 = grad_x0
    result.grad_y0 = grad_y0
    result.grad_x1 = grad_x1
    result.grad_y1 = grad_y1
    return result


# Stage 7: average

def average(pred0, pred1, correction):
    height = len(pred0)
    width = len(pred0[0])
    output = [[0] * width for _ in range(height)]
    for y in range(height):
        for x in range(width):
            corr = correction[y][x] if correction else 0
            output[y][x] = clip(0, SAMPLE_MAX, (pred0[y][x] + pred1[y][x] + corr + 16) >> 5)
    return output


# Subblock and stream

def run_subblock(command, index, words0, words1):
    width, height = command.shape
    sb = SimpleNamespace()
    sb.command = command
    sb.index = index
    sb.tag = (index << 8) | command.tag
    sb.window0 = window_samples(words0, width, height)
    sb.window1 = window_samples(words1, width, height)

    if command.searched:
        sb.bilinear0 = bilinear_block(sb.window0, command.mv0[0] & 15, command.mv0[1] & 15, width, height)
        sb.bilinear1 = bilinear_block(sb.window1, command.mv1[0] & 15, command.mv1[1] & 15, width, height)
        sb.sads = sad_list(sb.bilinear0, sb.bilinear1, width, height)
        sb.refine = refine(sb.sads, command.dmvr, command.bdof, width, height)
        sb.refined_flag = command.dmvr
    else:
        sb.bilinear0 = sb.bilinear1 = sb.sads = None
        sb.refine = forced_result()
        sb.refined_flag = 0

    sb.refined0 = refined_vector(command.mv0, sb.refine.dx, sb.refine.dy)
    sb.refined1 = refined_vector(command.mv1, -sb.refine.dx, -sb.refine.dy)
    sb.interp0 = interpolate(sb.window0, command.mv0, sb.refined0, command.hpel, width, height)
    sb.interp1 = interpolate(sb.window1, command.mv1, sb.refined1, command.hpel, width, height)

    sb.bdof = None
    if sb.refine.bdof:
        sb.bdof = bdof(sb.interp0.pred, sb.interp0.border, sb.interp1.pred, sb.interp1.border)
    correction = sb.bdof.correction if sb.bdof else None
    sb.output = average(sb.interp0.pred, sb.interp1.pred, correction)
    return sb


def pred_beat(tag, row, quad, samples):
    word = 0
    for lane in range(4):
        word |= samples[lane] << (10 * lane)
    word |= (tag & 0xFF) << 40
    word |= ((tag >> 8) & 0x3F) << 48
    word |= row << 54
    word |= quad << 58
    return word


def mv_beat(sb):
    word = sb.tag & 0x3FFF
    word |= sb.refined_flag << 14
    word |= (sb.refine.dx & 0x7F) << 15
    word |= (sb.refine.dy & 0x7F) << 22
    return word


def run_stream(command_words, words0, words1):
    commands = [Command(word) for word in command_words]
    writer0 = frame_windows(words0)
    writer1 = frame_windows(words1)
    needed = sum(command.subblocks for command in commands)
    if len(writer0.windows) < needed or len(writer1.windows) < needed:
        raise ValueError("window streams hold %d and %d windows, commands need %d"
                         % (len(writer0.windows), len(writer1.windows), needed))

    result = SimpleNamespace()
    result.subblocks = []
    result.pred = []
    result.mv = []
    result.skip = []
    result.writers = (writer0, writer1)

    # causes of the sticky error (STATUS bit 1) that the stream should leave set
    result.errors = []
    if writer0.error or writer1.error:
        result.errors.append("window framing")
    if any(command.size_error for command in commands):
        result.errors.append("size bits with a non-zero size code")

    number = 0
    for command in commands:
        for index in range(command.subblocks):
            window0 = writer0.windows[number]
            window1 = writer1.windows[number]
            sb = run_subblock(command, index, window0.words, window1.words)
            sb.number = number
            sb.mismatched = window0.shape != command.shape or window1.shape != command.shape
            sb.spoiled = window0.short or window1.short or sb.mismatched
            result.subblocks.append(sb)
            number += 1

            if sb.mismatched and "window shape" not in result.errors:
                result.errors.append("window shape")
            if sb.spoiled:
                result.skip.append(sb.tag)
                continue
            for row in range(command.sb_height):
                for quad in range(command.sb_width // 4):
                    samples = sb.output[row][4 * quad:4 * quad + 4]
                    result.pred.append(pred_beat(sb.tag, row, quad, samples))
            result.mv.append(mv_beat(sb))
    return result


# Case files

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def read_case(directory):
    counts = read_hex(os.path.join(directory, "count.hex"))
    if len(counts) != 6:
        raise ValueError("%s: count.hex holds %d numbers, not 6" % (directory, len(counts)))
    case = {
        "counts": counts,
        "cmd": read_hex(os.path.join(directory, "cmd.hex")),
        "win0": read_hex(os.path.join(directory, "win0.hex")),
        "win1": read_hex(os.path.join(directory, "win1.hex")),
        "pred": read_hex(os.path.join(directory, "pred.hex")),
        "mv": read_hex(os.path.join(directory, "mv.hex")),
        "skip": read_hex(os.path.join(directory, "skip.hex")),
    }
    lengths = [len(case["cmd"]), len(case["win0"]), len(case["win1"]),
               len(case["pred"]), len(case["mv"]), counts[5]]
    if counts[:5] != lengths[:5]:
        raise ValueError("%s: count.hex says %s, files hold %s" % (directory, counts[:5], lengths[:5]))
    skip_lines = len(case["skip"])
    if counts[5] == 0:
        if case["skip"] != [0]:
            raise ValueError("%s: skip.hex must hold one line 0000 when no tag is skipped" % directory)
        case["skip"] = []
    elif skip_lines != counts[5]:
        raise ValueError("%s: count.hex says %d skipped tags, skip.hex holds %d"
                         % (directory, counts[5], skip_lines))
    return case


def check_case(directory):
    case = read_case(directory)
    result = run_stream(case["cmd"], case["win0"], case["win1"])
    problems = []
    if result.pred != case["pred"]:
        bad = [i for i in range(min(len(result.pred), len(case["pred"])))
               if result.pred[i] != case["pred"][i]]
        problems.append("pred differs (%d model beats, %d in file, first mismatch at %s)"
                        % (len(result.pred), len(case["pred"]), bad[0] if bad else "length"))
    if result.mv != case["mv"]:
        problems.append("mv differs")
    if result.skip != case["skip"]:
        problems.append("skip differs")
    return problems, result.errors


# Trace

def format_grid(grid, width=6):
    return "\n".join(" ".join("%*d" % (width, value) for value in row) for row in grid)


def trace(directory, number):
    case = read_case(directory)
    result = run_stream(case["cmd"], case["win0"], case["win1"])
    if number is not None and not 0 <= number < len(result.subblocks):
        raise SystemExit("subblock %d is not in this case (0 to %d)" % (number, len(result.subblocks) - 1))
    chosen = result.subblocks if number is None else [result.subblocks[number]]
    for sb in chosen:
        print_subblock(sb)


def print_subblock(sb):
    command = sb.command
    refinement = sb.refine
    width, height = command.shape
    notes = ""
    if sb.mismatched:
        notes += "  WINDOW SHAPE DIFFERS FROM THE COMMAND"
    if sb.spoiled:
        notes += "  SPOILED WINDOW, not checked"
    print("=== subblock %d: tag %04x (CU tag %02x, index %d), %dx%d subblock%s"
          % (sb.number, sb.tag, command.tag, sb.index, width, height, notes))
    print("command %024x: %dx%d mv0 (%d, %d) mv1 (%d, %d) dmvr %d bdof %d hpel %d%s"
          % (command.word, command.width, command.height, command.mv0[0], command.mv0[1],
             command.mv1[0], command.mv1[1], command.dmvr, command.bdof, command.hpel,
             "  SIZE BITS WITH A NON-ZERO CODE" if command.size_error else ""))
    if command.searched:
        for name, block in (("list 0", sb.bilinear0), ("list 1", sb.bilinear1)):
            print("\nbilinear %s, rows -2 to %d, columns -2 to %d:" % (name, height + 1, width + 1))
            print(format_grid(block, 5))
        print("\nSAD, index (dy+2)*5+(dx+2), rows dy = -2..2, centre raw %d, with its weight %d:"
              % (sb.sads[12], refinement.costs[12]))
        print(format_grid([refinement.costs[5 * r:5 * r + 5] for r in range(5)], 8))
        print("\nrefine: integer (%d, %d) sub (%d, %d) dx %d dy %d early exit %d min cost %d subblock bdof %d"
              % (refinement.int_x, refinement.int_y, refinement.sub_x, refinement.sub_y, refinement.dx,
                 refinement.dy, refinement.early_exit, refinement.min_cost, refinement.bdof))
    else:
        print("\n8x8 CU: not searched, offset 0, BDOF off")
    for name, vector, interp in (("list 0", sb.refined0, sb.interp0), ("list 1", sb.refined1, sb.interp1)):
        print("\n%s refined vector (%d, %d): window offset (%d, %d) phase (%d, %d) alternative filter x %d y %d"
              % (name, vector[0], vector[1], interp.offset_x, interp.offset_y, interp.frac_x,
                 interp.frac_y, interp.alt_x, interp.alt_y))
        print("intermediate samples (stored less 8192 in the prediction buffer):")
        print(format_grid(interp.pred, 6))
        border = interp.border
        parts = (("column -1", 0, height), ("column %d" % width, height, 2 * height),
                 ("row -1", 2 * height, 2 * height + width),
                 ("row %d" % height, 2 * height + width, 2 * height + 2 * width))
        for label, start, end in parts:
            print("border %-10s " % (label + ":") + " ".join(str(v) for v in border[start:end]))
    if sb.bdof:
        print("\nBDOF per 4x4 block (raster):")
        for position, flow in enumerate(sb.bdof.flows):
            print("  block %2d: vx %3d vy %3d  sGx2 %6d sGy2 %6d sGxdI %7d sGydI %7d sGxGy %7d"
                  % (position, flow["vx"], flow["vy"], flow["sum_gx2"], flow["sum_gy2"],
                     flow["sum_gxdi"], flow["sum_gydi"], flow["sum_gxgy"]))
        print("BDOF offsets:")
        print(format_grid(sb.bdof.correction, 7))
    else:
        print("\nBDOF off for this subblock")
    print("\noutput samples:")
    print(format_grid(sb.output, 5))
    print()


# Value ranges of the intermediates, over every phase pair

def ranges():
    def pass_range(coefs, low, high):
        top = sum(c * (high if c > 0 else low) for c in coefs)
        bottom = sum(c * (low if c > 0 else high) for c in coefs)
        return bottom, top

    filters = [("phase %d" % p, LUMA_FILTER[p]) for p in range(1, 16)] + [("alternative", ALT_HALF_FILTER)]
    horizontal = (0, 0)
    both = (0, 0)
    for _, coef_x in filters:
        low, high = pass_range(coef_x, 0, SAMPLE_MAX)
        h_low, h_high = low >> 2, high >> 2
        horizontal = (min(horizontal[0], h_low), max(horizontal[1], h_high))
        for _, coef_y in filters:
            v_low, v_high = pass_range(coef_y, h_low, h_high)
            both = (min(both[0], v_low >> 6), max(both[1], v_high >> 6))
    for width, height in SHAPES[:3]:
        print("SAD of one offset, %dx%d: 0 to %d" % (width, height, width * height // 2 * SAMPLE_MAX))
    print("one pass (horizontal or vertical only): %d to %d" % horizontal)
    print("two passes: %d to %d" % both)
    print("integer position: 0 to %d" % (SAMPLE_MAX << 4))
    print("stored less %d: %d to %d" % (PRED_OFFSET, both[0] - PRED_OFFSET, both[1] - PRED_OFFSET))
    gradient = (both[0] >> 6) - (both[1] >> 6)
    print("gradient: %d to %d" % (gradient, -gradient))
    difference = (both[1] >> 4) - (both[0] >> 4)
    print("BDOF sample difference: %d to %d" % (-difference, difference))


def case_folders(paths):
    """Each path is a case folder, or a folder whose subfolders are cases."""
    folders = []
    for path in paths:
        if os.path.isfile(os.path.join(path, "count.hex")) or not os.path.isdir(path):
            folders.append(path)
            continue
        inside = sorted(os.path.join(path, name) for name in os.listdir(path)
                        if os.path.isfile(os.path.join(path, name, "count.hex")))
        folders.extend(inside or [path])
    return folders


def main():
    parser = argparse.ArgumentParser(description="weaver_dmvr reference model")
    parser.add_argument("--trace", metavar="CASE_DIR", help="print a case's intermediates")
    parser.add_argument("--sb", type=int, help="subblock number in stream order, from 0")
    parser.add_argument("--check", nargs="+", metavar="CASE_DIR", help="recompute cases and compare")
    parser.add_argument("--ranges", action="store_true", help="print the intermediate value ranges")
    args = parser.parse_args()

    if args.trace:
        trace(args.trace, args.sb)
    elif args.check:
        failed = 0
        for directory in case_folders(args.check):
            errors = []
            try:
                problems, errors = check_case(directory)
            except (OSError, ValueError) as error:
                problems = [str(error)]
            status = "FAIL" if problems else "PASS"
            note = "sticky error expected (%s)" % ", ".join(errors) if errors else ""
            print("%s %s %s" % (status, directory, "; ".join(problems + ([note] if note else []))))
            failed += bool(problems)
        sys.exit(1 if failed else 0)
    elif args.ranges:
        ranges()
    else:
        parser.print_help()
        sys.exit(2)


if __name__ == "__main__":
    main()
