import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rht_model as rm

failures = []


def check(name, got, expected):
    if got != expected:
        failures.append(f"{name}: got {got}, expected {expected}")


def cyan_block(length, low=0, high=255):
    """One ink in use, one entry at 0 and one at 255, both enabled."""
    block = rm.Regulus(10)
    config = rm.Config()
    config.line_length = length
    config.entry_enable = 0b11
    config.low[0] = low
    config.high[0] = high
    config.color[1][0] = 255
    config.code[0] = 0x000
    config.code[1] = 0x003
    for addr, data in config.words():
        block.reg_write(addr, data)
    block.reg_write(rm.APPLY, 1)
    block.reg_write(rm.CTRL, 1)
    return block


def send_line(block, values, sof=False):
    codes = []
    errors = []
    length = len(values)
    for j, value in enumerate(values):
        line = block.line
        x = j if line % 2 == 0 else length - 1 - j
        codes.append(block.pixel(value, j == 0, j == length - 1, sof and j == 0))
        errors.append((x, block.current_errors[x] if j < length - 1 else block.previous_errors[x]))
    return codes, errors


# WEIGHTED TERMS, ROUNDED TOWARD MINUS INFINITY
check("t7(100)", rm.weighted(7, 100), 88)
check("t5(-111)", rm.weighted(5, -111), -69)
check("t3(-111)", rm.weighted(3, -111), -42)
check("t1(100)", rm.weighted(1, 100), 13)
check("t1(-4)", rm.weighted(1, -4), 0)
check("t1(-5)", rm.weighted(1, -5), -1)
check("t1(4)", rm.weighted(1, 4), 1)
check("t5(-2)", rm.weighted(5, -2), -1)
check("t7(-255)", rm.weighted(7, -255), -223)
check("t5(255)", rm.weighted(5, 255), 159)
check("t7(-111)", rm.weighted(7, -111), -97)

# WORKED EXAMPLE FROM DOWN ERRORS
block = cyan_block(2)
codes, errors = send_line(block, [100, 100], sof=True)
check("line 0 codes", codes, [(0x000, True, False, True), (0x003, False, True, False)])
check("line 0 errors", [(x, e[0]) for x, e in errors], [(0, 100), (1, -111)])
codes, errors = send_line(block, [100, 100])
check("line 1 codes", codes, [(0x000, True, False, False), (0x003, False, True, False)])
check("line 1 errors", [(x, e[0]) for x, e in errors], [(1, 72), (0, -113)])

# ODD SUM ROUNDS HALF UP
# Line 0 of length 3 at 100: x = 2 gets fb = t7(-111) = -97, s = 103, v = 52.
block = cyan_block(3)
codes, errors = send_line(block, [100, 100, 100], sof=True)
check("odd sum error", errors[2], (2, [52, 0, 0, 0, 0, 0]))

# CLAMP AFTER ROUNDING
block = cyan_block(3, low=60)
codes, errors = send_line(block, [100, 100, 100], sof=True)
check("clamped error", errors[2][1][0], 60)

# TIES AND DISABLED ENTRIES
block = rm.Regulus(8)
config = rm.Config()
config.line_length = 1
config.entry_enable = 0b1110
config.color[0] = [50] * 6
config.color[1] = [10] * 6
config.color[2] = [30] * 6
config.color[3] = [30] * 6
config.code = [0x111, 0x222, 0x333, 0x444] + [0] * 8
for addr, data in config.words():
    block.reg_write(addr, data)
block.reg_write(rm.APPLY, 1)
block.reg_write(rm.CTRL, 1)
check("tie to lower index", block.pixel(rm.pack_inks([20] * 6), 1, 1, 1)[0], 0x222)
check("disabled entry never wins", block.pixel(rm.pack_inks([50] * 6), 1, 1, 0)[0], 0x333)

# REFUSED APPLIES AND THE STAGING LOCK
block = rm.Regulus(11)
block.reg_write(rm.ENTRY_ENABLE, 0x800)
check("enable above N_COMB reads 0", block.reg_read(rm.ENTRY_ENABLE)[0], 0)
block.reg_write(rm.APPLY, 1)
check("refused status", block.reg_read(rm.STATUS)[0] & 0x0F, rm.STATUS_APPLY_REFUSED)
block.reg_write(rm.ENTRY_ENABLE, 0x001)
block.reg_write(rm.LOW_CMYK, 200)
block.reg_write(rm.HIGH_CMYK, 0xFFFFFF00 | 100)
block.reg_write(rm.APPLY, 1)
check("low above high refused", block.reg_read(rm.STATUS)[0] & 0x0F, rm.STATUS_APPLY_REFUSED)
block.reg_write(rm.HIGH_CMYK, 0xFFFFFFFF)
block.reg_write(rm.APPLY, 1)
check("accepted apply", block.reg_read(rm.STATUS)[0] & 0x0F, 0)
check("working low", block.working.low[0], 200)
block.reg_write(rm.CTRL, 1)
block.pixel(0, 1, 0, 1)
block.reg_write(rm.APPLY, 1)
block.reg_write(rm.LINE_LENGTH, 7)
check("locked status", block.reg_read(rm.STATUS)[0] & 0x0F,
      rm.STATUS_APPLY_PENDING | rm.STATUS_STAGING_LOCKED)
check("locked write ignored", block.reg_read(rm.LINE_LENGTH)[0], 2048)
check("entry at N_COMB reads 0", block.reg_read(rm.entry_cmyk(11)), (0, 0xFFFFFFFF))
check("N_COMB field", block.reg_read(rm.STATUS)[0] >> 8, 11)

if failures:
    for line in failures:
        print("FAIL", line)
    sys.exit(1)
print("model checks passed")
